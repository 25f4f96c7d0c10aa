#!/usr/bin/env python3
"""Compare the expected lane requests with the Python model's frame parser."""

import argparse
import json
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

from npbmodel.frames import parse_frame  # noqa: E402
from npbmodel.layout import NPB  # noqa: E402

CLASSES = {"other": 0, "gtpu": 1, "gtpc": 2, "fragment": 3}


def model_fields(request):
    fields = {
        "kind": request.kind, "key_address": request.key[0], "key_teid": request.key[1],
        "flow_hash": request.flow_hash, "message": request.message, "accepted": int(request.accepted),
        "fteid_count": len(request.fteids), "has_sender": int(request.has_sender),
        "has_imsi": int(request.has_imsi), "imsi": request.imsi, "bearer": request.bearer,
        "sequence_number": request.sequence_number, "fragment": request.fragment,
        "fragment_id": request.fragment_id[0] << 48 | request.fragment_id[1] << 16 | request.fragment_id[2],
    }
    # entries past the count are zero
    keys = list(request.fteids) + [(0, 0)] * (NPB.MAX_FTEIDS - len(request.fteids))
    for i, key in enumerate(keys):
        fields[f"fteid{i}_address"], fields[f"fteid{i}_teid"] = key
    return fields


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("expected", type=Path)
    arguments = parser.parse_args()
    frames = json.loads(arguments.expected.read_text())["frames"]
    passed = failed = 0
    for frame in frames:
        request = parse_frame(bytes.fromhex(frame["data"]))
        fields = model_fields(request)
        fields["class"] = CLASSES[request.lane_class]
        fields["overflow"] = int(request.fteid_overflow)
        wanted = dict(frame["expected"], **{"class": frame["class"], "overflow": frame["overflow"]})
        differ = {name: (value, fields.get(name)) for name, value in wanted.items() if fields.get(name) != value}
        if differ:
            failed += 1
            print(f"FAIL frame {frame['index']} ({frame['note']}): lane, model {differ}")
        else:
            passed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
