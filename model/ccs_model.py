"""Chunk scheduler reference model"""

from dataclasses import dataclass, field

RAILS = 8
STEPS = 128
LAP_MASK = 0x7FF
ATTEMPTS = 8
TICK_MASK = 0xFFF
MAX_LOAD = 255

IDLE, PENDING, ISSUED, TIMED_OUT = range(4)
DONE, MALFORMED, GAVE_UP = range(3)


def bits(value, low, width):
    return (value >> low) & ((1 << width) - 1)


def encode_descriptor(base, size, count, deps, peer, cookie, reserved=0):
    return (base | size << 48 | count << 56 | deps << 60 | peer << 64
            | cookie << 80 | reserved << 104)


def encode_completion(sent, step, lap, index, number, reserved=0):
    return int(sent) | step << 1 | lap << 8 | index << 19 | number << 22 | reserved << 25


def decode_issue(data):
    return {
        "address": bits(data, 0, 48),
        "length": bits(data, 48, 8),
        "peer": bits(data, 56, 16),
        "step": bits(data, 72, 7),
        "lap": bits(data, 79, 11),
        "index": bits(data, 90, 3),
        "attempt": bits(data, 93, 3),
    }


def decode_report(data):
    return {
        "step": bits(data, 0, 7),
        "lap": bits(data, 7, 11),
        "status": bits(data, 18, 2),
        "count": bits(data, 20, 4),
        "peer": bits(data, 24, 16),
        "cookie": bits(data, 40, 24),
    }


@dataclass
class Entry:
    state: int = IDLE
    rail: int = 0
    attempt: int = 0
    timestamp: int = 0
    lap: int = 0
    remaining: int = 0
    seen: int = 0
    rail_mask: int = 0
    deps: int = 0


@dataclass
class Step:
    lap: int
    base: int
    size: int
    count: int
    deps: int
    peer: int
    cookie: int
    malformed: bool
    gave_up: bool = False
    live: list = field(default_factory=list)


class Scheduler:
    def __init__(self, chunk_slots=1024):
        assert chunk_slots in (512, 1024)
        self.max_chunks = chunk_slots // STEPS
        self.sequence = 0
        self.now = 0
        self.enable = 1
        self.rail_enable = 0xFF
        self.timeout = [1024] * RAILS
        self.steps = {}
        self.entries = {}
        self.load = [0] * RAILS
        self.issue_queue = [[] for _ in range(RAILS)]
        self.reissue = []
        self.counters = dict.fromkeys(
            ("ISSUED", "COMPLETIONS", "STALE", "MALFORMED", "TIMEOUTS", "REPORTS"), 0)

    # Registers

    def write_register(self, name, value):
        if name == "CTRL":
            self.enable = value & 1
        elif name == "RAIL_EN":
            self.rail_enable = value & 0xFF
        elif name.startswith("TIMEOUT"):
            self.timeout[int(name[7:])] = value & 0x7FF
        else:
            raise KeyError(name)
        self._select()

    def read_register(self, name):
        if name in self.counters:
            return self.counters[name] & 0xFFFFFFFF
        if name.startswith("LOAD"):
            return self.load[int(name[4:])]
        if name == "ACTIVE":
            return len(self.steps)
        raise KeyError(name)

    # Descriptor port

    def next_id(self):
        return self.sequence % STEPS

    def desc_ready(self):
        return bool(self.enable) and self.next_id() not in self.steps

    def descriptor(self, data):
        if not self.desc_ready():
            return None
        step_id = self.next_id()
        lap = (self.sequence // STEPS) & LAP_MASK
        self.sequence = (self.sequence + 1) % (STEPS << 11)
        size = bits(data, 48, 8)
        count = bits(data, 56, 4)
        deps = bits(data, 60, 4)
        malformed = (size == 0 or count == 0 or count > self.max_chunks or deps > 8
                     or bits(data, 104, 24) != 0)
        step = Step(lap, bits(data, 0, 48), size, count, deps, bits(data, 64, 16),
                    bits(data, 80, 24), malformed)
        self.steps[step_id] = step
        if not malformed:
            step.live = [True] * count
            for index in range(count):
                self.entries[step_id, index] = Entry(PENDING, lap=lap, remaining=deps, deps=deps)
        self._select()
        return step_id

    # Completion ports

    def completion(self, rail, data):
        """Return accepted, stale or malformed."""
        sent = bits(data, 0, 1)
        step_id = bits(data, 1, 7)
        lap = bits(data, 8, 11)
        index = bits(data, 19, 3)
        number = bits(data, 22, 3)
        if bits(data, 25, 39) != 0 or index >= self.max_chunks:
            return self._count("MALFORMED")
        step = self.steps.get(step_id)
        entry = self.entries.get((step_id, index))
        if step is None or step.malformed or entry is None or entry.lap != lap:
            return self._count("STALE")
        if not sent:
            if number >= entry.deps:
                return self._count("MALFORMED")
            if entry.state != PENDING or entry.seen >> number & 1:
                return self._count("STALE")
            entry.seen |= 1 << number
            entry.rail_mask |= 1 << rail
            entry.remaining -= 1
        else:
            if entry.state != ISSUED or entry.attempt != number or entry.rail != rail:
                return self._count("STALE")
            self.load[rail] -= step.size
            entry.state = IDLE
            step.live[index] = False
        self._count("COMPLETIONS")
        self._select()
        return "accepted"

    def _count(self, name):
        self.counters[name] += 1
        return name.lower()

    # Issue ports

    def presented(self, rail):
        queue = self.issue_queue[rail]
        return queue[0] if queue else None

    def take_issue(self, rail):
        queue = self.issue_queue[rail]
        if not queue:
            return None
        issue = queue.pop(0)
        self.counters["ISSUED"] += 1
        self._select()
        return issue

    def _eligible(self, rail, size):
        return (self.rail_enable >> rail & 1 and len(self.issue_queue[rail]) < 2
                and self.load[rail] + size <= MAX_LOAD)

    def _choose_rail(self, size, excluded=None):
        only = bin(self.rail_enable).count("1") == 1
        best = None
        for rail in range(RAILS):
            if rail == excluded and not only:
                continue
            if self._eligible(rail, size) and (best is None or self.load[rail] < self.load[best]):
                best = rail
        return best

    def _oldest_order(self):
        if not self.steps:
            return []
        start = self.next_id()
        order = [(start + offset) % STEPS for offset in range(STEPS)]
        return [step_id for step_id in order if step_id in self.steps]

    def _pick(self):
        for step_id in self._oldest_order():
            step = self.steps[step_id]
            for index in range(step.count if not step.malformed else 0):
                entry = self.entries[step_id, index]
                if step.live[index] and entry.state == PENDING and entry.remaining == 0:
                    return step_id, index
        return None

    def _issue(self, step_id, index, rail, attempt):
        step = self.steps[step_id]
        entry = self.entries[step_id, index]
        entry.state = ISSUED
        entry.rail = rail
        entry.attempt = attempt
        entry.timestamp = self.now & TICK_MASK
        self.load[rail] += step.size
        address = (step.base + index * step.size) & ((1 << 48) - 1)
        data = (address | step.size << 48 | step.peer << 56 | step_id << 72
                | step.lap << 79 | index << 90 | attempt << 93)
        self.issue_queue[rail].append(data)

    def _select(self):
        while True:
            if self.reissue:
                step_id, index, attempt, old_rail = self.reissue[0]
                rail = self._choose_rail(self.steps[step_id].size, old_rail)
                if rail is not None:
                    self.reissue.pop(0)
                    self._issue(step_id, index, rail, attempt)
                    continue
            picked = self._pick()
            if picked is None:
                return
            rail = self._choose_rail(self.steps[picked[0]].size)
            if rail is None:
                return
            self._issue(*picked, rail, 0)

    # Stall monitor

    def advance(self, ticks):
        for _ in range(ticks):
            self.now += 1
            for (step_id, index), entry in sorted(self.entries.items()):
                if entry.state != ISSUED or not self.steps[step_id].live[index]:
                    continue
                limit = max(self.timeout[entry.rail], 1)
                if (self.now - entry.timestamp) & TICK_MASK >= limit:
                    self._timeout(step_id, index, entry)
            self._select()

    def _timeout(self, step_id, index, entry):
        step = self.steps[step_id]
        rail = entry.rail
        self.load[rail] -= step.size
        self.counters["TIMEOUTS"] += 1
        queue = self.issue_queue[rail]
        tag = step_id << 72 | step.lap << 79 | index << 90 | entry.attempt << 93
        mask = (1 << 96) - (1 << 72)
        if len(queue) > 1 and queue[1] & mask == tag:
            queue.pop(1)
        if entry.attempt < ATTEMPTS - 1:
            entry.state = TIMED_OUT
            self.reissue.append((step_id, index, entry.attempt + 1, rail))
        else:
            entry.state = IDLE
            step.live[index] = False
            step.gave_up = True

    # Report port

    def _held(self, step_id):
        return any(bits(data, 72, 7) == step_id for queue in self.issue_queue for data in queue)

    def _report_pending(self, step_id):
        step = self.steps[step_id]
        if step.malformed:
            return True
        return not any(step.live) and not self._held(step_id)

    def take_report(self):
        for step_id in self._oldest_order():
            if self._report_pending(step_id):
                step = self.steps.pop(step_id)
                for index in range(step.count if not step.malformed else 0):
                    del self.entries[step_id, index]
                status = MALFORMED if step.malformed else GAVE_UP if step.gave_up else DONE
                self.counters["REPORTS"] += 1
                self._select()
                return (step_id | step.lap << 7 | status << 18 | (step.count & 0xF) << 20
                        | step.peer << 24 | step.cookie << 40)
        return None
