#!/usr/bin/env python3
"""Compare the lane testbench log with the expected results."""

import argparse
import json
import sys
from pathlib import Path

from lane_frames import NPB

REQUEST_FIELDS = (["kind", "key_address", "key_teid", "flow_hash", "message", "accepted", "fteid_count"]
                  + [f"fteid{i}_{part}" for i in range(4) for part in ("address", "teid")]
                  + ["has_sender", "has_imsi", "imsi", "bearer", "sequence_number", "fragment", "fragment_id"])
COUNTERS = ["FRAMES", "BAD", "FULL", "GTPU", "GTPC", "OTHER", "FRAGMENTS", "FTEID_OVERFLOW"]
CLASS_COUNTER = {1: "GTPU", 2: "GTPC", 3: "FRAGMENTS"}


class Results:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, condition, text):
        if condition:
            self.passed += 1
        else:
            self.failed += 1
            print(f"FAIL {text}")


def read_log(path):
    log = {"requests": [], "egress": [], "counters": {}, "snapshots": [], "errors": [], "done": None,
           "outside": None}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        parts = line.split()
        if not parts:
            continue
        tag = parts[0]
        try:
            if tag == "request":
                values = [int(v) for v in parts[1:]]
                request = dict(zip(["cycle", "lane", "frame"] + REQUEST_FIELDS, values))
                if len(values) != 3 + len(REQUEST_FIELDS):
                    raise ValueError("field count")
                log["requests"].append(request)
            elif tag == "egress":
                cycle, destination, queue, length, source = (int(v) for v in parts[1:6])
                data = bytes.fromhex(parts[6]) if len(parts) > 6 else b""
                log["egress"].append({"cycle": cycle, "destination": destination, "queue": queue,
                                      "length": length, "source": source, "data": data})
            elif tag == "counter":
                log["counters"][COUNTERS[int(parts[1])]] = int(parts[2])
            elif tag == "snapshot":
                values = [int(v) for v in parts[1:]]
                if len(values) != 1 + len(COUNTERS):
                    raise ValueError("field count")
                log["snapshots"].append(dict(zip(["frames"] + COUNTERS, values)))
            elif tag == "outside":
                log["outside"] = int(parts[1])
            elif tag == "error":
                log["errors"].append(line)
            elif tag == "done":
                log["done"] = (int(parts[1]), int(parts[2]))
            elif tag != "sent":
                raise ValueError("unknown line")
        except (ValueError, IndexError) as error:
            raise SystemExit(f"{path}:{number}: cannot parse ({error}): {line[:80]}")
    return log


def expected_counts(frames, delivered, dropped, before=None):
    """Counter values after the frames with an index below before."""
    def included(frame):
        return before is None or frame["index"] < before

    counts = {name: 0 for name in COUNTERS}
    counts["BAD"] = sum(1 for f in frames if f["status"] != 0 and included(f))
    counts["FULL"] = sum(1 for f in dropped if included(f))
    for frame in filter(included, delivered):
        counts["FRAMES"] += 1
        if frame["class"] in CLASS_COUNTER:
            counts[CLASS_COUNTER[frame["class"]]] += 1
        request = frame["expected"]
        if request["kind"] == NPB.REQ_HASH and request["fragment"] != NPB.FRAG_LATER:
            counts["OTHER"] += 1
        counts["FTEID_OVERFLOW"] += frame["overflow"]
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("expected", type=Path)
    parser.add_argument("log", type=Path)
    parser.add_argument("--lane", type=int, required=True)
    arguments = parser.parse_args()

    expected = json.loads(arguments.expected.read_text())
    log = read_log(arguments.log)
    results = Results()

    results.check(log["done"] is not None, "testbench did not finish")
    for line in log["errors"]:
        results.check(False, line)

    # requests in frame order; frames of drop segments may be missing
    frames = expected["frames"]
    good = [f for f in frames if f["status"] == 0]
    position = 0
    delivered = []
    dropped = []
    for request in log["requests"]:
        while position < len(good):
            frame = good[position]
            if frame["may_drop"] and any(request[k] != v for k, v in frame["expected"].items()):
                dropped.append(frame)
                position += 1
                continue
            break
        if position == len(good):
            results.check(False, f"request at cycle {request['cycle']} has no frame left")
            continue
        frame = good[position]
        position += 1
        delivered.append(frame)
        results.check(request["lane"] == arguments.lane, f"frame {frame['index']}: lane {request['lane']}")
        for name, value in frame["expected"].items():
            results.check(request[name] == value,
                          f"frame {frame['index']} ({frame['note']}): {name} is {request[name]:#x}, "
                          f"expected {value:#x}")
    for frame in good[position:]:
        if frame["may_drop"]:
            dropped.append(frame)
        else:
            results.check(False, f"frame {frame['index']} ({frame['note']}) got no request")
    for frame in dropped:
        results.check(frame["may_drop"], f"frame {frame['index']} dropped outside a drop segment")

    # egress copies: whole, once, to the right place, in order per destination
    by_source = {}
    for frame in delivered:
        by_source[bytes.fromhex(frame["data"])[6:12]] = frame
    seen = set()
    last_index = {}
    first_cycle = {}
    for copy in log["egress"]:
        frame = by_source.get(copy["data"][6:12])
        if frame is None:
            results.check(False, f"egress at cycle {copy['cycle']} matches no delivered frame")
            continue
        index = frame["index"]
        results.check(index not in seen, f"frame {index} sent twice")
        seen.add(index)
        first_cycle[index] = copy["cycle"]
        results.check(copy["data"] == bytes.fromhex(frame["data"]), f"frame {index}: egress data differ")
        results.check(copy["length"] == frame["length"], f"frame {index}: length {copy['length']}")
        results.check(copy["source"] == arguments.lane, f"frame {index}: source {copy['source']}")
        results.check(frame["disposition"] != 3, f"frame {index}: discarded frame was sent")
        results.check(copy["destination"] == frame["destination"],
                      f"frame {index}: destination {copy['destination']}, expected {frame['destination']}")
        if frame["destination"] == expected["analyzers"]:
            results.check(copy["queue"] == frame["queue"], f"frame {index}: queue {copy['queue']}")
        destination = copy["destination"]
        results.check(index > last_index.get(destination, -1),
                      f"frame {index} overtook frame {last_index.get(destination)} on destination {destination}")
        last_index[destination] = max(index, last_index.get(destination, -1))
    for frame in delivered:
        if frame["disposition"] != 3:
            results.check(frame["index"] in seen, f"frame {frame['index']} ({frame['note']}) never left")

    for passing, held in expected["overtakes"]:
        results.check(passing in first_cycle and held in first_cycle
                      and first_cycle[passing] < first_cycle[held],
                      f"frame {passing} for a free queue did not overtake frame {held}")

    # counters
    counts = expected_counts(frames, delivered, dropped)
    for name in COUNTERS:
        results.check(log["counters"].get(name) == counts[name],
                      f"counter {name} is {log['counters'].get(name)}, expected {counts[name]}")
    results.check(len(log["snapshots"]) == len(expected["snapshots"]),
                  f"{len(log['snapshots'])} counter snapshots, expected {len(expected['snapshots'])}")
    for snapshot, before in zip(log["snapshots"], expected["snapshots"]):
        results.check(snapshot["frames"] == before, f"snapshot after {snapshot['frames']} frames, expected {before}")
        counts = expected_counts(frames, delivered, dropped, before)
        for name in COUNTERS:
            results.check(snapshot[name] == counts[name],
                          f"counter {name} after {before} frames is {snapshot[name]}, expected {counts[name]}")
    results.check(log["outside"] == 0, f"read outside the lane block gave {log['outside']}")
    drop_segments = {f["segment"] for f in frames if f["may_drop"]}
    for segment in sorted(drop_segments):
        results.check(any(f["segment"] == segment for f in dropped), f"segment {segment} dropped nothing")

    print(f"{len(delivered)} frames delivered, {len(dropped)} dropped, {len(log['egress'])} egress copies")
    print(f"{results.passed} passed, {results.failed} failed")
    return 1 if results.failed else 0


if __name__ == "__main__":
    sys.exit(main())
