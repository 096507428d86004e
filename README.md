# Viviers-CCS

Viviers-CCS is the collective chunk scheduler of an eight-rail AI training NIC.
It takes all-reduce steps as 128-bit descriptors, splits them into chunks,
waits in eight scoreboard banks for each chunk's receive completions, and
issues every ready chunk, oldest first, to the least-loaded enabled rail. A
chunk that outlives its rail's timeout is taken back and issued on another
rail, and a finished step leaves on the report port. The block is flat ASAP7
with ten SRAMs, two clock domains (core and APB) and eight scan chains. A0
is signed off at 770 MHz. B0 is the same routed database taken to 800 MHz by
one timing ECO round, and C0 is B0 taken to 900 MHz by five more. A further
configuration, the 1,024-slot derivative, is the same RTL with twice the
chunks in flight, laid out fresh at 800 MHz, and the compact derivative is
the 512-slot design laid out fresh at 800 MHz in 80% of A0's die.

![Placed cells of A0 coloured by unit, with the SRAMs outlined](doc/images/layout.png)

![Placed cells of the compact derivative coloured by unit, on the same scale](doc/images/layout_compact.png)

**A0, B0, C0, the 1,024-slot derivative and the compact derivative are
signed off (release 1.4).** `make release` on a clean clone of commit
`c81a1c9`, with `build/` linked to an empty cache folder and 8 threads,
rebuilt every stage of the five configurations in 11,263 s (3 h 8 min), with A0 and its
rounds and the two derivatives side by side. It ran the whole sign-off
command with `--record` on each, one at a time, their own checks and
hand-off views, then `signoff run --release` on each. All five gave SIGNOFF
PASS in both runs. The final DEFs of A0, B0, C0 and the 1,024-slot
derivative are those of release 1.3 byte for byte, and `signoff/pending` is
empty. `signoff lock` in this checkout gave LOCK PASS. The figures below
come from that run and runs/signoff.csv, the C0 round figures from the runs
named in the C0 section and the compact derivative's layout figures from
runs/2026-12-26-compact-first-pass.rst, on the same DEF. Figures that touch
an SRAM rest on its typical-only view and are estimates.

**Risk of C0: the SRAM-launched paths.** The worst C0 paths start at the step
table's read data, whose timing view is typical only. The kit's cells slow by
1.35 to 1.40 times from typical to the slow corner, so the memory's real
access could take 55 to 66 ps more than the derated view. C0 keeps at least
61.7 ps on every path that starts at an SRAM at sign-off (5 endpoints below
66 ps), and at least 91.5 ps on the paths that end at one, against the 20 ps
that a 40% longer setup time of the memory would take. A real slow access
more than 61.7 ps longer than the derated view would fail C0's selector loop
at 900 MHz; only a slow-corner view of the step table can close this risk.

## Targets and results

| Target | Limit | A0, 770 MHz | B0, 800 MHz | C0, 900 MHz | 1,024-slot derivative, 800 MHz | Compact derivative, 800 MHz (release 1.4, `c81a1c9`) | Source |
|---|---|---|---|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV | 1.2987 ns, 1.25 ns and 1.1111 ns | setup +106.1 ps | setup +96.0 ps | setup +26.4 ps; the flow's timer +16.9 ps on sign-off's parasitics | setup +67.9 ps | setup +58.7 ps | sign-off `slack`, `make c0-flow-timing` |
| Hold, FF and SS, both modes | 0 | +8.4 ps | +8.4 ps | +6.3 ps | +9.8 ps | +10.4 ps | sign-off `slack` |
| APB clock, scan shift | 100 MHz | met | met | met | met | met | sign-off `slack` |
| Uncertainty | setup 3% of the period, hold 8 ps | 39 ps, 8 ps | 39 ps, 8 ps | 39 ps, 8 ps | 39 ps, 8 ps | 39 ps, 8 ps | sign-off `sdc` |
| Port budgets | 35 / 45 / 40 / 40%, APB 40% | from the mean clock arrival | the same shares of 1.25 ns | the same shares of 1.1111 ns; `presetn` wire bounded in the `pclk` domain | the same shares of 1.25 ns | the same shares of 1.25 ns | sign-off `sdc`, `clocks` |
| Outline | 2.5:1, 48% at start; die at most 22,220 um2 (A0, B0, C0) and 24,840 um2 (derivative); compact: 2.5:1, die at most 17,776 um2 | core 228.15 x 91.26 um, die 22,219 um2 | frozen, the same | frozen, the same | core 241.65 x 96.66 um (48.1%), die 24,838 um2 | core 203.20 x 81.27 um (60.6%), die 17,762 um2 against 17,776 um2 | sign-off `goals`, `scripts/check_floorplan.py` |
| Pins | wide ports north in order, APB, scan, clocks west | met | frozen, the same | frozen, the same | met | met; west pins 0.768 um apart | `scripts/check_floorplan.py`, sign-off `frozen` |
| Layers | signals M1 to M7, power M8 and M9 | met | M8 and M9 frozen | M8 and M9 frozen | met | met | sign-off `routing`, `frozen` |
| SLVT share | at most 28% | 3.8% | 3.9% | 5.9% | 4.7% | 4.9% | `scripts/check_targets.py`, `scripts/count_eco.py` |
| Static IR drop (estimate) | at most 2.5% a rail | 1.50% (VSS) at 68.1 mW | 1.54% (VSS) at 70.1 mW | 1.68% (VSS) at 76.9 mW | 1.22% at 71.2 mW | 1.55% (VSS) at 70.2 mW | sign-off `ir`, `power` |
| ECO changes | at most 5% of A0's cells | | 60 of 63,306 (0.09%) | 2,438 of 63,306 (3.85%), B0's 60 included | |  | `scripts/count_eco.py`, `scripts/check_unmoved.py` |
| Equivalence with the frozen RTL | proved | equiv and rtl pass; placed and final netlists EQUIVALENT | equiv and rtl pass, final netlist EQUIVALENT | equiv and rtl pass, each round's netlist EQUIVALENT | equiv and rtl pass; placed and final netlists EQUIVALENT | equiv and rtl pass; placed and final netlists EQUIVALENT | sign-off `equiv`, `rtl`; `make equiv`, `equiv-final`, `equiv-b0`, `equiv-c0` |
| Latency, completion to issue | at most 9 cycles | 8, and 8 at worst over seeds 1 to 16 | 8 | 8 | 8, and 8 at worst over seeds 1 to 16 | 8 | testbench `test=latency`, `make bench-latency-seeds` |
| Sustained issue rate | 1,000 per 1,000 cycles | 1,000 | 1,000 | 1,000 | 1,000 | 1,000 | `test=workload`, `make bench-sizes` |
| Completions, eight banks, issue idle | 8,000 per 1,000 cycles | 8,000 | 8,000 | 8,000 | 8,000 | 8,000 | `test=burst`, `make bench-sizes` |
| Cells | about 50,000; limits plan 100,000 and allow 150,000 | 52,760 after synthesis, 63,306 placed, taps and fill aside | 63,306 | 64,403 | 60,624 after synthesis, 70,395 placed | 52,357 after synthesis, 60,746 placed | sign-off `size` |
| Mutants, at each configuration's period | 85% of all, 70% of control | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | sign-off `mutants` |
| Coverage, at each configuration's period | 90% lines and branches | 99.1% lines, 98.7% branches | 99.1% lines, 98.7% branches | 99.5% lines, 98.7% branches | 99.1% lines, 98.7% branches | 99.1% lines, 98.7% branches | sign-off `coverage` |

The IR-drop figure holds under the bump plan of
[doc/integration.rst](doc/integration.rst): 24 bumps for each net on a
30 x 32 um grid, 10 um pads, with the lowest row of each net over the SRAM
row. The sign-off feed points are generated from that plan by
`scripts/bump_sources.py`.

The size is `CHUNK_SLOTS = 512`, chosen because its first synthesis came
nearest the planned 50,000 cells (runs/2026-12-25-first-synthesis.rst). The
one-chunk step rate is limited by the single-port step table to 398 chunks
per 1,000 cycles (`test=rates`), as doc/interface.rst states.

## B0 ECO rounds

B0 keeps the A0 netlist's logic, clock tree, pins, outline, macros and the
M8 and M9 mesh, which the sign-off `frozen` check and
`scripts/check_frozen.py` compare with the A0 database. Each round is a
stage of `make b0` on the routed A0 database.

| Round | Changed | Setup WNS at 1.25 ns | Setup TNS | Hold WNS | Changed instances |
|---|---|---|---|---|---|
| A0 layout, no change | | +57.4 ps | 0 | +8.4 ps | 0 |
| 1 | 50 threshold swaps, 10 sizes, on the selector loop and the scoreboard paths | +96.0 ps | 0 | +8.4 ps | 60 (0.09%) |

A0 already met 1.25 ns, so round 1 aims at the setup margin that A0 signed
off with, because the worst paths start at the step table's typical-only
view. Slack figures are the sign-off command's, at the slow corner for
setup and the fast corner for hold.

## C0 ECO rounds

C0 starts from the routed B0 database and keeps B0's rules: the A0 netlist's
logic, clock tree, pins, outline, macros and M8 and M9 mesh are compared
with A0 by the sign-off `frozen` check and `scripts/check_frozen.py`, cells
that a round leaves alone keep their place (`scripts/check_unmoved.py`), and
the moves are sizes, threshold swaps and buffers on signal nets. Each round
is a stage of `make c0` (eco/c0_round1.tcl to eco/c0_round5.tcl), and each
round's netlist is proved equivalent to the frozen RTL (`make equiv-c0`).
Setup is at SS and hold at FF, from the sign-off command's `--only slack`
run on each round's DEF (round 5: the whole run); changed instances are counted from A0 with B0's 60
included.

| Round | Moves and aim | Setup WNS at 1.1111 ns | Setup TNS | Hold WNS | Changed instances, from A0 | SLVT |
|---|---|---|---|---|---|---|---|
| B0 layout, no change | | -42.9 ps, 75 endpoints failing | -1,218 ps | +8.4 ps | 60 (0.09%) | 3.9% |
| 1 | sizes and swaps on the 77 failing endpoints (243 cells) | +3.2 ps | 0 | +7.6 ps | 298 (0.47%) | 4.0% |
| 2 | sizes and swaps toward the SRAMs' slow-corner margin (104 cells) | +7.2 ps | 0 | +7.5 ps | 385 (0.61%) | 4.1% |
| 3 | buffers alone on the SRAM-launched paths (721 added) | +12.8 ps | 0 | +7.7 ps | 1,106 (1.75%) | 4.0% |
| 4 | sizes, swaps and buffers on them (239 added, 916 resized) | +15.4 ps | 0 | +6.3 ps | 2,149 (3.39%) | 5.6% |
| 5 | the same, until no move paid (137 added, 176 resized) | +26.4 ps | 0 | +6.3 ps | 2,438 (3.85%) | 5.9% |

![Cells that B0 and the C0 rounds changed, by unit, with the unchanged A0 cells grey](doc/images/layout_c0.png)

Rounds 2 to 5 aim the paths that start or end at an SRAM at the memory's
slow-corner access, by derating the SRAM cells by 1.40 instead of 1.10 in the
repair session alone. They stopped when the repair found no further move that
paid, at any price of area, with 727 changes of the allowance left. The
rounds, their causes and the trials that were not taken are in
runs/2026-12-26-c0-rounds.rst.

## Compact derivative

The compact derivative (`make layout-compact`, `make signoff-compact`,
`signoff/viviers_ccs_compact.toml`) is the released RTL at 512 slots in a
die of 207.52 x 85.59 um, 80% of A0's, at 800 MHz. Its outline, densities,
regions, pins and bumps are derived in the plan's section on it. The
report does not fit near its pins in the smaller die, so only its output
registers stay under them, and the rest has a column of its own at the west
end over the centre strip and the crossbar band. Two other places for that
box overflowed in a trial global route, and a third diverged in detailed
routing (runs/2026-12-26-compact-first-pass.rst). The layout met 800 MHz
without ECO: +73.2 ps placed, +4.4 ps at global route, +58.7 ps at
sign-off. The paths that start at an SRAM keep 98.7 ps in the flow's timer
on sign-off's parasitics, against B0's 96 ps; the placement kept 85.1 ps on
them, 43 ps short of the plan's 128 ps, which was taken as a risk. These
figures rest on the typical-only SRAM views.

## RTL freeze

The RTL is frozen at commit `72d21c2`, the last change to `rtl/`, which the
crossing check called for. A later RTL change needs a reason from a report,
a review or a failing test, and is recorded in `runs/`.

## Using the repository

The test command is:

    make ci

It runs the sign-off command's design, testbench, coverage and mutant
checks, the reference model and script tests, synthesis through global
placement with the early sign-off and the floorplan check, and the
equivalence check of the placed netlist, first for A0 and then, for
synthesis through the equivalence check, for the 1,024-slot derivative and
the compact derivative.
`.ci/run` installs what it needs and calls it. With an empty `HOME` on a
clean clone of `3034ff2` it took 720 s while a release run shared the
machine.

| Target | What it does |
|---|---|
| `make bench` | the twelve testbench runs in Verilator |
| `make model` | the two protocol models (needs the `rumur` package; outside CI) |
| `make place` | synthesis, floorplan, power grid, scan, placement |
| `make layout` | the A0 flow to GDS |
| `make b0` | the B0 ECO rounds on the routed A0 database, to GDS |
| `make c0` | the C0 ECO rounds at 900 MHz on the routed B0 database, to GDS in `build/c0` |
| `make equiv-final`, `make equiv-b0`, `make equiv-c0` | the equivalence check of the final A0 netlist (`SLOTS=1024` for the derivative), of B0's, and of every C0 round's netlist against the RTL |
| `make c0-start-endpoints ENDPOINT_SPEF=...`, `make c0-flow-timing` | the B0 layout's endpoints at 1111.1 ps, and a check that fails where the flow's timer reads negative setup slack on C0 with sign-off's parasitics |
| `make handoff` | GDS, LEF, netlist, Liberty and SPEF for each corner and SDC for each mode, for A0, B0, C0 and both derivatives, in `build/handoff/a0`, `b0`, `c0`, `d1024` and `compact` |
| `make images` | the unit picture and the north band congestion picture |
| `make a0-endpoints ENDPOINT_SPEF=...` | worst setup endpoints by unit and class on a sign-off run's parasitics |
| `make layout-1024`, `make signoff-1024` | the 1,024-slot derivative to GDS in `build/d1024`, and its sign-off and own checks; any flow target also runs with `SLOTS=1024` |
| `make layout-compact`, `make signoff-compact`, `make own-checks-compact` | the compact derivative to GDS in `build/compact`, and its sign-off and own checks; any flow target also runs with `VARIANT=compact` |
| `make VARIANT=compact trial-route` | a global route of the placed design before the clock tree, which fails on any overflow |
| `make route-usage` | each layer's share of the router's capacity in the pin field, the crossbar band and the centre, from a global route of the repaired placement |
| `make unit-regions` | the placed area of each unit in each region of the final layout (`VARIANT=compact` adds the report's box) |
| `make compact-pitch-bad` | the floorplan check on the compact layout with A0's west pin pitch stated, which must fail |
| `make port-distance` | the distance of each port register from its pin, placed and final (`SLOTS=1024` for the derivative) |
| `make handoff-compare` | each release's Liberty views against its flat timing, by port group at both corners; `make handoff-compare-bad` shows it failing on a changed arc |
| `make bench-latency-seeds` | `test=latency` over seeds 1 to 16 at both sizes (about 7 minutes, outside CI) |
| `make reissue-copies` | the testbench on two altered copies of the stall monitor, which it must fail (about 9 minutes, outside CI) |
| `make bench-age-periods` | `test=errors,seed=5` at 1298.7, 1250 and 1111.1 ps and at 1000 and 800 ps probes, at both sizes, with the exact step-age check's read length, tick, edge window and count of exact ages (about 10 minutes, part of C0's own checks) |
| `make bench-age-copies` | `test=errors,seed=5` at 1111.1 ps on two copies of the RTL whose step age is one tick off, which must fail on an OLDEST_AGE misread (about 6 minutes, part of C0's own checks) |
| `make signoff` | A0 with B0 and C0, the 1,024-slot derivative and the compact derivative side by side from a clean checkout, the sign-off command and the own checks of each, and the hand-off views of all five; whole sign-off runs wait on one lock, one at a time |
| `make release` | a recorded `make signoff`, then `signoff run --release` on A0, B0, C0 and both derivatives |

You need the installed sign-off command `signoff` (the configurations are
`signoff/viviers_ccs.toml`, `signoff/viviers_ccs_b0.toml`,
`signoff/viviers_ccs_c0.toml`, `signoff/viviers_ccs_1024.toml` and
`signoff/viviers_ccs_compact.toml`), OpenROAD,
Yosys, Verilator, KLayout, the ASAP7 platform in `$FLOW_HOME`, and the
synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), which also says which tool runs each
step. Make `build/` a link to a cache folder if you want results to outlive
the checkout.

## What is not checked

- The SRAMs have typical-only timing views and a fixed power from the
  limits, so every figure that touches them is an estimate, and their GDS
  cells are empty outlines of their LEF size.
- The DRC deck ran on 48 of A0's 240 windows, 55 of the 1,024-slot
  derivative's 275 and 38 of the compact derivative's 189, as the sign-off
  command draws them.
- The bump plan is the block's requirement on the package, not a checked
  bump technology.
- Four review cases rest on the transport engine's obligations (issue
  acceptance within 65,536 cycles on every rail, completions older than
  250 us discarded, receives only after the descriptor handshake, old
  traffic discarded before ENABLE is set after a core reset). The bench's
  engine obeys them, and nothing in the block can check them.
- In A0 and B0 the issue registers of rails 5 to 7 and most
  completion-port registers are placed near the centre of the die rather
  than in the north band that the plan draws (doc/design_review.rst, row
  W1): completion-port registers lie 47 to 156 um from their pins on
  average. The derivative holds them under their pins, 10 to 18 um on
  average, and the report's output registers 7 um (`make port-distance`).
- `make handoff-compare` fails on every release: the Liberty views' input
  hold differs from flat timing by more than its 2 ps tolerance at four
  ports of A0, B0 and C0 (up to 3.2 ps), eight of the 1,024-slot derivative
  (3.2 ps) and six of the compact derivative (4.4 ps, all completion data
  bits 1, 20 or 21), because the model keeps the full adder's CON to SN arc
  for hold paths, which the sign-off timer skips. That run was made on the
  views that `make handoff` wrote from the release 1.4 databases in the
  working build. The reset ports are not compared, because the block bounds
  them by exceptions to pins inside it (doc/integration.rst).
- In the compact derivative the report's column holds the north-west
  corner, so the descriptor registers lie 74 um from their pins on average
  (124 um at worst) and the APB registers 117 um (152 um). Their paths pass
  sign-off, and no check bounds these distances.
- The compact derivative's placement kept 85.1 ps on the SRAM-launched
  paths, 43 ps short of the 128 ps that the plan asked for at placement;
  the routed layout keeps 98.7 ps on them in the flow's timer.
- The loaded reissue bound catches both altered copies of the stall
  monitor in `test=timeout` at both sizes, but the every-fourth-sweep copy
  only in 2 of 8 parking rounds at 512 slots, `test=random` catches
  neither, and 4 reissues of `test=stall`, where the engine holds its port
  past the timeout, are not judged.

- The testbench's exact step-age check judges 259 ages a run, but 256 of
  them are age 0, read in the tick in which the step was taken; three reads
  judge ages of 2 and above. A step age wrong only at larger values or for
  some ids would rest on those three reads and on the withheld-receive check
  within 2 ticks (runs/2026-12-26-step-age-check.rst).
- The sign-off `rtl` check (the RTL against the synthesized netlist) notes
  that it is not a full proof: 7 to 9 of the 36,408 compare points of A0,
  B0 and C0, and 7 of the derivative's 39,523, all `count_malformed_q[*]`,
  rest on 20,000 random cycles (`--only rtl` runs on A0 and the derivative
  and the whole C0 run of 2026-12-26). The project's own equivalence check proves the final
  netlists of A0, B0, every C0 round and the derivative equal to the RTL
  (`make equiv-final`, `equiv-b0`, `equiv-c0`; EQUIVALENT, exit 0), with
  `scan_en` held at 0, registers matched by function rather than by name,
  and clock and reset glitches not looked for.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with sizes, pipeline, floorplan, clocking and the closure plan
- [doc/interface.rst](doc/interface.rst): ports, fields, registers and every outcome that verification needs
- [doc/integration.rst](doc/integration.rst): integration notes and the hand-off views
- [doc/design_review.rst](doc/design_review.rst): review findings and the tests that cover them
- [doc/release.rst](doc/release.rst): what releases 1.0 to 1.4 contain
- [runs/](runs/index.rst): the table of runs and the record of each run that decided something
