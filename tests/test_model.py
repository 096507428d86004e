"""Directed cases for the reference model"""

import json
import pathlib
import sys

import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1] / "model"))

import ccs_model  # noqa: E402

CASES = sorted((pathlib.Path(__file__).parent / "cases").glob("model_*.json"))


def check_fields(decoded, expected, where):
    for name, value in expected.items():
        assert decoded[name] == value, f"{where}: {name} is {decoded[name]}, expected {value}"


def run_step_through(model, count):
    # Push one-chunk steps through to move the id and lap counters on
    for _ in range(count):
        step_id = model.descriptor(ccs_model.encode_descriptor(0, 1, 1, 0, 0, 0))
        assert step_id is not None
        rail = next(r for r in range(ccs_model.RAILS) if model.presented(r) is not None)
        issue = ccs_model.decode_issue(model.take_issue(rail))
        data = ccs_model.encode_completion(True, step_id, issue["lap"], 0, issue["attempt"])
        assert model.completion(rail, data) == "accepted"
        assert model.take_report() is not None


def run_action(model, action, where):
    kind = action["do"]
    if kind == "write":
        model.write_register(action["register"], action["value"])
    elif kind == "read":
        value = model.read_register(action["register"])
        assert value == action["expect"], f"{where}: {action['register']} is {value}"
    elif kind == "descriptor":
        data = ccs_model.encode_descriptor(
            action.get("base", 0), action.get("size", 1), action.get("count", 1),
            action.get("deps", 0), action.get("peer", 0), action.get("cookie", 0),
            action.get("reserved", 0))
        step_id = model.descriptor(data)
        assert step_id == action.get("expect", step_id), f"{where}: took id {step_id}"
    elif kind in ("receive", "sent"):
        number = action["dep"] if kind == "receive" else action["attempt"]
        data = ccs_model.encode_completion(
            kind == "sent", action["step"], action.get("lap", 0), action.get("index", 0),
            number, action.get("reserved", 0))
        outcome = model.completion(action["rail"], data)
        assert outcome == action["expect"], f"{where}: completion was {outcome}"
    elif kind in ("presented", "take_issue"):
        if kind == "presented":
            data = model.presented(action["rail"])
        else:
            data = model.take_issue(action["rail"])
        if action["expect"] is None:
            assert data is None, f"{where}: rail {action['rail']} holds an issue"
        else:
            assert data is not None, f"{where}: rail {action['rail']} holds nothing"
            check_fields(ccs_model.decode_issue(data), action["expect"], where)
    elif kind == "advance":
        model.advance(action["ticks"])
    elif kind == "report":
        data = model.take_report()
        if action["expect"] is None:
            assert data is None, f"{where}: unexpected report {ccs_model.decode_report(data)}"
        else:
            assert data is not None, f"{where}: no report pending"
            check_fields(ccs_model.decode_report(data), action["expect"], where)
    elif kind == "run_steps":
        run_step_through(model, action["count"])
    else:
        raise ValueError(f"{where}: unknown action {kind}")


@pytest.mark.parametrize("path", CASES, ids=[path.stem for path in CASES])
def test_case(path):
    case = json.loads(path.read_text())
    model = ccs_model.Scheduler(case.get("chunk_slots", 1024))
    print(f"running {path.name}: {case['title']}")
    for number, action in enumerate(case["actions"]):
        run_action(model, action, f"{path.name} action {number}")


def test_cases_present():
    assert len(CASES) >= 5
