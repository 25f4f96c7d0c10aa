import json
from pathlib import Path

import pytest

import builders as b
import messages as m
import reference as ref

CASES = Path(__file__).resolve().parents[2] / "tests" / "cases" / "murphi"
# state has no in-service bit, and with every enable at its reset value live ([1]) means in service
STATE_FIELDS = {"epoch": (4, 4), "in_service": (1, 1), "live": (1, 1), "hold": (2, 1), "link": (0, 1)}


def case_files():
    return sorted(CASES.glob("*.json"))


def case_runs():
    runs = []
    for path in case_files():
        case = json.loads(path.read_text())
        runs += [pytest.param(path, variant, id=f"{path.stem}-{variant}") for variant in case["variants"]]
    return runs


def test_cases_present():
    """Specification, Protocol models: every counterexample is kept as a directed case."""
    assert case_files(), f"no cases in {CASES}"


def key_of(case, name):
    key = case["keys"][name]
    return b.ip4(key["address"]), int(key["teid"], 16)


def frame_of(case, event, sequence):
    length = event["length"] - 4
    key = key_of(case, event["key"])
    if event["frame"] == "gpdu":
        return m.user(key, event["length"])
    if event["frame"] == "bind":
        assert event["message"] == b.CREATE_SESSION_RESPONSE
        elements = [b.cause_element(16)] + [m.fteid(key_of(case, name), interface=11) for name in event["fteids"]]
        frame = b.control_frame(m.SGW, key[0], b.CREATE_SESSION_RESPONSE, key[1], sequence, elements)
        return b.pad(frame, length)
    raise AssertionError(f"unknown frame kind {event['frame']}")


def read_counter(run, name):
    parts = name.split(".")
    if parts[0] == "analyzer":
        value = run.counter("analyzer", parts[2], int(parts[1]))
        if len(parts) == 4:
            low, width = STATE_FIELDS[parts[3]]
            value = (value >> low) & ((1 << width) - 1)
        return value
    assert len(parts) == 2, name
    return run.counter(parts[0], parts[1])


def replay(harness, case, variant):
    run = harness(variant)
    arrivals = {}
    counters = sorted((check for check in case["expect"] if check["check"] == "counter"),
                      key=lambda check: check["at_us"])
    failures = []

    def read_until(time):
        while counters and counters[0]["at_us"] <= time:
            check = counters.pop(0)
            run.advance(check["at_us"])
            value = read_counter(run, check["register"])
            if value != check["value"]:
                failures.append(f"{check['register']} at {check['at_us']} us is {value}, not {check['value']}")

    for sequence, event in enumerate(case["events"]):
        time = event["time_us"]
        read_until(time - 1e-9)
        if "register" in event:
            run.write(time, reference_address(event["register"]), event["value"])
        elif "link" in event:
            assert event["state"] in ("up", "down")
            run.link(time, event["link"], event["state"] == "up")
        elif "frame" in event:
            for number in range(event.get("count", 1)):
                at = time + number * event.get("interval_us", 0)
                ident = f"{event['id']}#{sequence}.{number}"
                run.frame(at, event["tap"], frame_of(case, event, sequence + 1), ident)
                arrivals[ident] = (event["id"], at, event["tap"], event.get("key"))
        else:
            raise AssertionError(f"unknown event {event}")
    read_until(float("inf"))
    run.finish()
    return run, arrivals, failures


def reference_address(name):
    return ref.GLOBAL[name]


def case_failures(harness, case, variant):
    run, arrivals, failures = replay(harness, case, variant)
    sent = [(record["analyzer"], arrivals[record["id"]]) for record in run.tx() if record["id"] in arrivals]
    named = {arrival[0] for arrival in arrivals.values()}

    for check in case["expect"]:
        kind = check["check"]
        after = check.get("after_us", -1)
        if kind in ("order", "same_analyzer", "not_on"):
            assert set(check["ids"]) <= named, check
        if kind == "order":
            key = check["key"]
            seen = [arrival[0] for _, arrival in sent
                    if arrival[2] == check["tap"] and arrival[3] == key and arrival[0] in check["ids"]]
            collapsed = [ident for number, ident in enumerate(seen) if number == 0 or seen[number - 1] != ident]
            if collapsed != check["ids"]:
                failures.append(f"order on tap {check['tap']}: {collapsed[:12]}")
        elif kind == "same_analyzer":
            places = {analyzer for analyzer, arrival in sent if arrival[0] in check["ids"] and arrival[1] > after}
            if len(places) != 1:
                failures.append(f"{check['ids']} on analyzers {sorted(places)}")
        elif kind == "not_on":
            bad = [arrival[0] for analyzer, arrival in sent
                   if analyzer == check["analyzer"] and arrival[0] in check["ids"] and arrival[1] > after]
            if bad:
                failures.append(f"{sorted(set(bad))} on analyzer {check['analyzer']}")
        elif kind == "bucket":
            buckets = {ref.bucket_of(ref.key_mix(*key_of(case, name))) for name in check["keys"]}
            if len(buckets) != 1:
                failures.append(f"keys {check['keys']} in buckets {sorted(buckets)}")
        elif kind != "counter":
            raise AssertionError(f"unknown check {kind}")
    return failures


@pytest.mark.parametrize("path, variant", case_runs())
def test_murphi_case(harness, path, variant):
    """Specification, Protocol models: each counterexample replayed on the model with its checks."""
    case = json.loads(path.read_text())
    assert case["name"] == path.stem
    assert case_failures(harness, case, variant) == []


def test_replay_reports_broken_expectations(harness):
    """A case whose order and counter checks are wrong is reported, not passed."""
    case = json.loads((CASES / "r8_bind_during_handover.json").read_text())
    for check in case["expect"]:
        if check["check"] == "order":
            check["ids"] = list(reversed(check["ids"]))
        if check["check"] == "counter":
            check["value"] += 1
    failures = case_failures(harness, case, "4x4")
    assert any(failure.startswith("order on tap") for failure in failures)
    assert sum("pending." in failure for failure in failures) == 2
