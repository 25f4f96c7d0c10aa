#!/usr/bin/env python3
import argparse
import heapq
import json
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from npbmodel import build  # noqa: E402
from npbmodel.core import CYCLE, MICROSECOND, Model  # noqa: E402
from npbmodel.egress import BYTE_TIME, WIRE_OVERHEAD  # noqa: E402
from npbmodel.frames import parse_frame  # noqa: E402
from npbmodel.hashing import choose_live  # noqa: E402
from npbmodel.layout import NPB, register_address  # noqa: E402
from npbmodel.pending import LOG_PAIRS, PAIR_BYTES  # noqa: E402



def cycles(units):
    return units // CYCLE


def gpdu(teid, length):
    frame = build.gtpu_frame("10.1.0.1", "10.0.0.2", teid, payload=bytes(max(0, length - 50)))
    return frame[:length] if len(frame) > length else frame


def reserved_analyzer(flow_hash, analyzers):
    return choose_live((flow_hash & (NPB.RESERVED_SESSIONS - 1)) << 10, analyzers)


def key_for(loaded, start, length, analyzers):
    teid = start
    while True:
        frame = gpdu(teid, length)
        if (reserved_analyzer(parse_frame(frame).flow_hash, analyzers) == 0) == loaded:
            return teid, frame
        teid += 1


def direct_frame(length, analyzers, target):
    port = 1024
    while True:
        packet = build.udp(bytes(max(0, length - 42)), port, 5000)
        frame = build.ethernet(build.ipv4(packet, "192.168.0.1", "192.168.0.2"), 0x0800)[:length]
        if choose_live(parse_frame(frame).flow_hash, analyzers) == target:
            return frame
        port += 1


def scenario(args):
    model = Model("4x4")
    analyzers = list(range(len(model.analyzers)))
    model.write(1, register_address("global", "PENDING_TIMEOUT"), args.timeout_us)
    wire = (args.length + WIRE_OVERHEAD) * BYTE_TIME
    pending_gap = int(wire / args.pending_rate)
    direct_gap = int(wire / args.direct_rate) if args.direct_rate else None
    horizon = int(args.duration_ms * 1000) * MICROSECOND
    lifetime = int(args.key_life_ms * 1000) * MICROSECOND
    streams = args.streams
    stagger = lifetime // streams

    # one stream in every `share` releases into the loaded analyzer
    keys = {}
    next_teid = [0x10000]

    def key_of(stream, generation):
        if (stream, generation) not in keys:
            loaded = stream % args.share == 0
            teid, frame = key_for(loaded, next_teid[0], args.length, analyzers)
            next_teid[0] = teid + 1
            keys[(stream, generation)] = frame
        return keys[(stream, generation)]

    events = []
    slot = 0
    while slot * pending_gap < horizon:
        at = slot * pending_gap
        stream = slot % streams
        slot += 1
        if args.start == "together":
            generation = (at + stream * stagger) // lifetime
        elif at >= stream * stagger:
            generation = (at - stream * stagger) // lifetime
        else:
            continue
        events.append((at, 0, stream, generation))
    if direct_gap:
        frame = direct_frame(args.length, analyzers, 0)
        at = 0
        while at < horizon:
            events.append((at, 1, None, None))
            at += direct_gap
    heapq.heapify(events)

    serial = 0
    warm = 2 * lifetime
    model.steady_peak = None
    while events:
        at, tap, stream, generation = heapq.heappop(events)
        data = key_of(stream, generation) if tap == 0 else frame
        model.frame(cycles(at), tap, data, serial)
        serial += 1
        if at >= warm:
            model.steady_peak = max(model.steady_peak or 0, model.log.used)
    model.run_out()
    return model


def summarize(model, args):
    arrival = {}
    for record in model.output:
        if record["type"] == "decision" and record["disposition"] == "pending":
            arrival[record["id"]] = record["time"]
    longest = 0
    released = 0
    for record in model.output:
        if record["type"] == "tx" and record["path"] in ("release", "timeout"):
            released += 1
            longest = max(longest, record["time"] - arrival[record["id"]])
    registers = model.registers()

    def value(group, name, index=0):
        return registers[f"0x{register_address(group, name, index):04X}"]

    return {
        "length": args.length, "pending_rate": args.pending_rate, "direct_rate": args.direct_rate,
        "timeout_us": args.timeout_us, "streams": args.streams, "share": args.share,
        "duration_ms": args.duration_ms,
        "start": args.start, "log_pairs": LOG_PAIRS, "peak_pairs": model.log.peak,
        "peak_bytes": model.log.peak * PAIR_BYTES, "steady_peak_pairs": model.steady_peak,
        "longest_life_us": round(longest / (MICROSECOND // CYCLE), 1),
        "released": released, "enqueued": value("pending", "ENQUEUED"),
        "timeouts": value("pending", "TIMEOUTS"), "early_timeouts": value("pending", "EARLY_TIMEOUTS"),
        "record_drops": value("pending", "RECORD_DROPS"),
        "egress_drops": sum(value("analyzer", "DROPS", a) for a in range(len(model.analyzers))),
    }


def main():
    parser = argparse.ArgumentParser(description="span of the pending log under sustained pending traffic")
    parser.add_argument("--length", type=int, default=1514, help="frame bytes without FCS")
    parser.add_argument("--pending-rate", type=float, default=1.0, help="pending traffic on tap 0, share of line rate")
    parser.add_argument("--direct-rate", type=float, default=0.9, help="direct traffic to analyzer 0 from tap 1")
    parser.add_argument("--timeout-us", type=int, default=30000)
    parser.add_argument("--streams", type=int, default=20, help="keys pending at once")
    parser.add_argument("--share", type=int, default=10, help="one stream in this many releases into analyzer 0")
    parser.add_argument("--key-life-ms", type=float, default=30.0, help="time each key keeps sending")
    parser.add_argument("--duration-ms", type=float, default=150.0)
    parser.add_argument("--start", choices=("together", "staggered"), default="staggered",
                        help="every stream starts at once, or one stream per key-life / streams")
    parser.add_argument("--json", help="append the result to this file")
    args = parser.parse_args()

    started = time.time()
    model = scenario(args)
    result = summarize(model, args)
    result["run_seconds"] = round(time.time() - started)
    print(json.dumps(result))
    if args.json:
        with open(args.json, "a") as target:
            target.write(json.dumps(result) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
