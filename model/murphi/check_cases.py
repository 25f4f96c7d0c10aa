#!/usr/bin/env python3
"""Check the directed cases drawn from the Murphi counterexamples."""

import json
import pathlib
import sys

FEISTEL = (0x9E3779B9, 0x7F4A7C15, 0xF39CC060, 0x5CEDC834)
MASK = 0xFFFFFFFF
TAPS = {"4x4": 4, "2x6": 2}
ANALYZERS = {"4x4": 4, "2x6": 6}
FRAMES = {"gpdu", "bind", "delete"}
CHECKS = {"order", "not_on", "same_analyzer", "counter", "bucket"}


def rotl(x, n):
    return ((x << n) | (x >> (32 - n))) & MASK


def key_mix(address, teid):
    left, right = address, teid
    for c in FEISTEL:
        left, right = right, left ^ (rotl(right, 5) ^ rotl(right, 11) ^ ((right + c) & MASK))
    return (left << 32) | right


def address_value(text):
    parts = [int(p) for p in text.split(".")]
    if len(parts) != 4 or any(p < 0 or p > 255 for p in parts):
        raise ValueError(f"bad address {text}")
    return (parts[0] << 24) | (parts[1] << 16) | (parts[2] << 8) | parts[3]


def check_case(path):
    case = json.loads(path.read_text())
    errors = []

    for field in ("name", "origin", "variants", "keys", "events", "expect"):
        if field not in case:
            errors.append(f"missing {field}")
    if errors:
        return errors

    keys = {}
    for name, key in case["keys"].items():
        keys[name] = (address_value(key["address"]), int(key["teid"], 16))

    taps = min(TAPS[v] for v in case["variants"])
    analyzers = min(ANALYZERS[v] for v in case["variants"])
    ids = set()
    last_time = -1.0
    for number, event in enumerate(case["events"]):
        where = f"event {number}"
        time = event.get("time_us")
        if not isinstance(time, (int, float)):
            errors.append(f"{where}: time_us is not a number")
            continue
        if time < last_time:
            errors.append(f"{where}: time goes backwards")
        last_time = time

        if "frame" in event:
            if event["frame"] not in FRAMES:
                errors.append(f"{where}: unknown frame {event['frame']}")
            if not 0 <= event.get("tap", -1) < taps:
                errors.append(f"{where}: tap out of range")
            if not 64 <= event.get("length", 0) <= 1518:
                errors.append(f"{where}: length out of range")
            for name in [event.get("key")] + event.get("fteids", []):
                if name is not None and name not in keys:
                    errors.append(f"{where}: unknown key {name}")
            if "count" in event and not (isinstance(event["count"], int) and event["count"] > 0
                                         and isinstance(event.get("interval_us"), (int, float))):
                errors.append(f"{where}: a stream needs a count and an interval")
            if "id" in event:
                if event["id"] in ids:
                    errors.append(f"{where}: id {event['id']} used twice")
                ids.add(event["id"])
        elif "link" in event:
            if not 0 <= event["link"] < analyzers or event.get("state") not in ("up", "down"):
                errors.append(f"{where}: bad link event")
        elif "register" in event:
            if not isinstance(event.get("value"), int):
                errors.append(f"{where}: register value is not a number")
        else:
            errors.append(f"{where}: neither frame, link nor register")

    if "sweep" in case:
        sweep = case["sweep"]
        if not 0 <= sweep.get("event", -1) < len(case["events"]):
            errors.append("sweep: event out of range")
        elif not (sweep["from_us"] < sweep["to_us"] and sweep["step_us"] > 0):
            errors.append("sweep: empty range")
        elif case["events"][sweep["event"]]["time_us"] != sweep["from_us"]:
            errors.append("sweep: the swept event does not start at from_us")

    for number, expect in enumerate(case["expect"]):
        where = f"expect {number}"
        if expect.get("check") not in CHECKS:
            errors.append(f"{where}: unknown check {expect.get('check')}")
            continue
        for frame in expect.get("ids", []):
            if frame not in ids:
                errors.append(f"{where}: unknown id {frame}")
        if expect["check"] == "bucket":
            buckets = {key_mix(*keys[name]) & 0x3FFFF for name in expect["keys"]}
            if len(buckets) != 1:
                errors.append(f"{where}: keys do not share a primary bucket")

    return errors


def main(arguments):
    paths = []
    for argument in arguments:
        path = pathlib.Path(argument)
        paths.extend(sorted(path.glob("*.json")) if path.is_dir() else [path])
    if not paths:
        print("check_cases: no case files", file=sys.stderr)
        return 1

    failed = 0
    for path in paths:
        try:
            errors = check_case(path)
        except (ValueError, KeyError, TypeError, json.JSONDecodeError) as problem:
            errors = [f"unreadable: {problem!r}"]
        for error in errors:
            print(f"{path}: {error}", file=sys.stderr)
        failed += bool(errors)
    print(f"check_cases: {len(paths)} cases, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
