#!/usr/bin/env python3
import argparse
import json
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import bench  # noqa: E402
import cases  # noqa: E402
import checker  # noqa: E402
from stimulus import BYTE_NS, FCS, PREAMBLE  # noqa: E402
from cases_corner import RESET_BEFORE_START  # noqa: E402
from npbmodel.core import CYCLE, FLUSH_TIME, MICROSECOND, Model, ModelError  # noqa: E402
from npbmodel.hashing import alternate_bucket  # noqa: E402
from npbmodel.layout import NPB  # noqa: E402
from npbmodel.table import CHURN_OPTIONS, Table, overflow_count  # noqa: E402

OPTION_SETS = {"CHURN_OPTIONS": CHURN_OPTIONS}

# insert steps by the index that Table.steps keeps them under
STEP_EVENTS = {0: "primary_insert", 5: "guest_step", 1: "alternate_insert", 2: "relocation",
               3: "two_relocations", 4: "stash_insert"}


class ReachError(Exception):
    pass


class CountingTable(Table):
    def __init__(self, *arguments, events, **options):
        super().__init__(*arguments, **options)
        self.events = events

    def count_of(self, bucket):
        return overflow_count(self.peek(bucket))

    def move_home(self, probe, other, index):
        found = super().move_home(probe, other, index)
        if found is not None:
            self.events["hit_move"] += 1
        return found

    def return_resident(self, bucket, new, primary):
        returns, drops = self.returns, self.drops
        placed = super().return_resident(bucket, new, primary)
        self.events["guest_move"] += self.returns - returns
        self.events["guest_drop"] += self.drops - drops
        return placed

    def lower_count(self, bucket, slots=None):
        before = self.count_of(bucket)
        super().lower_count(bucket, slots)
        if self.count_of(bucket) < before:
            self.events["count_fall"] += 1

    # a guest emptied through the engine (remove) or the scrubber, counted when its primary's count fell
    def clear(self, bucket, index, scrubber=False):
        slot = self.peek(bucket)[index]
        guest = slot["state"] != NPB.SLOT_EMPTY and slot["alternate"]
        primary = alternate_bucket(bucket, slot["tag"])
        before = self.count_of(primary) if guest else 0
        super().clear(bucket, index, scrubber)
        if guest and self.count_of(primary) < before:
            self.events["scrubber_guest_clear" if scrubber else "engine_guest_removal"] += 1

    def return_home(self, bucket, index):
        moved = super().return_home(bucket, index)
        self.events["scrubber_return"] += moved
        return moved

    def return_stash(self, number):
        moved = super().return_stash(number)
        self.events["stash_return"] += moved
        return moved

    def reinsert_stash(self, number):
        moved = super().reinsert_stash(number)
        self.events["stash_return"] += moved
        return moved

    def place_key(self, probe, new, stash=True):
        steps = list(self.steps)
        placed = super().place_key(probe, new, stash)
        for index, name in STEP_EVENTS.items():
            self.events[name] += self.steps[index] - steps[index]
        return placed


class CountingModel(Model):
    def __init__(self, *arguments, **keywords):
        super().__init__(*arguments, **keywords)
        # a core reset runs __init__ again, and the events carry over
        self.events = getattr(self, "events", None) or Counter()
        self.table = CountingTable(self.sram, self.session_live, events=self.events, **self.table_options)


# the checker's replay, with the table options given and the events counted
def replay(config, body, options):
    model = CountingModel(config["variant"], config["links"], control_rate=True, origin=config["start"] * CYCLE,
                          flush=config["flush"], table_options=options,
                          table_flush_time=FLUSH_TIME if config["flush"] or config.get("host_flush") else 0,
                          drain_traced=config.get("traced", False))
    end = None
    for record in body:
        kind = record["type"]
        if kind == "frame":
            model.frame(record["time"], record["tap"], bytes.fromhex(record["data"]), record["id"],
                        record.get("status", "good"), record.get("drop"))
        elif kind == "write":
            model.write(record["time"], record["address"], record["data"])
        elif kind == "drained":
            model.drained(record["time"])
        elif kind == "link":
            model.link(record["time"], record["analyzer"], record["up"])
        elif kind == "fill":
            model.advance(record["time"] * CYCLE)
            checker.fill_model(model)
        elif kind == "end":
            end = record["time"]
    if end is None:
        model.run_out()
    else:
        model.advance(end * CYCLE)
    output = list(model.output)
    output.append({"type": "registers", "values": model.registers()})
    output.append({"type": "state", **model.state()})
    return model.events, output


def checker_options():
    """Name and value of the table options that the checker's replay builds its model with."""
    names = [name for name in checker.replay.__code__.co_names if name.endswith("_OPTIONS")]
    if len(names) != 1 or not isinstance(getattr(checker, names[0], None), dict):
        raise ReachError(f"cannot tell which table options the checker replays with ({names})")
    return names[0], getattr(checker, names[0])


def run_traces(name, variant):
    """The engine-order traces that the checker wrote for the last run of a case."""
    directory = bench.BUILD / variant / "cases" / name
    paths = sorted(directory.glob("model-trace-*.jsonl"), key=lambda path: int(path.stem.rsplit("-", 1)[1]))
    if not paths:
        raise ReachError(f"no model trace in {directory}, the case has not been run")
    log = directory / "log.txt"
    if not log.exists() or any(path.stat().st_mtime < log.stat().st_mtime for path in paths):
        raise ReachError(f"the model traces in {directory} are not those of its last run")
    traces = []
    for path in paths:
        records = [json.loads(line) for line in path.read_text().splitlines() if line.strip()]
        if not records or records[0]["type"] != "config":
            raise ReachError(f"{path} does not begin with a config record")
        traces.append((records[0], records[1:]))
    return traces


# core clocks from the release of the core reset, for a time of the case
def cycles(ns):
    return (ns + RESET_BEFORE_START) * (MICROSECOND // CYCLE) // 1000


def stimulus_traces(case):
    """A single-segment trace of a case in arrival order, as the checker would build it without a run."""
    config = {"type": "config", "variant": case.variant, "links": [True] * case.analyzers, "start": 0,
              "flush": not case.fast_flush}
    body = []
    for ident, frame in case.frames.items():
        if frame["tap"] is None or frame["status"] != "good":
            continue
        # the engine sees a frame about 2 us after its last byte at the PHY
        end = frame["time"] + (PREAMBLE + len(frame["data"]) // 2 + FCS) * BYTE_NS
        body.append({"type": "frame", "time": cycles(end + 2000), "tap": frame["tap"], "id": ident,
                     "data": frame["data"]})
    for time, _, text, _ in case.commands:
        parts = text.split()
        if parts[0] == "W":
            body.append({"type": "write", "time": cycles(time), "address": int(parts[2], 16),
                         "data": int(parts[3], 16)})
    body.sort(key=lambda record: record["time"])
    return [(config, body)]


def reach(traces, options):
    events = Counter()
    for config, body in traces:
        found, _ = replay(config, body, options)
        events.update(found)
    return events


def shortfall(required, events):
    return [f"{event} reached {events[event]} times, the case needs {count}"
            for event, count in required.items() if events[event] < count]


def problems(name, variant):
    """Table events that a case needs and the model's replay of its last run does not reach."""
    case = cases.make(name, variant)
    required = getattr(case, "table_events", None)
    if not required:
        return []
    try:
        label, options = checker_options()
        traces = run_traces(name, variant)
        events = Counter()
        for config, body in traces:
            found, output = replay(config, body, options)
            # this replay must give what the checker's own did, or its counts prove nothing
            if json.dumps(output, sort_keys=True) != json.dumps(checker.replay(config, body), sort_keys=True):
                raise ReachError("the replay of the reach check differs from the checker's")
            events.update(found)
    except (ReachError, ModelError, OSError, ValueError) as error:
        return [f"table reach of {name} {variant}: {error}"]
    return [f"case defect: {problem} (model with {label})" for problem in shortfall(required, events)]


def main():
    parser = argparse.ArgumentParser(description="table events that the model reaches in runs of table cases")
    parser.add_argument("variant", choices=cases.VARIANTS)
    parser.add_argument("names", nargs="+")
    parser.add_argument("--stimulus", action="store_true", help="replay the stimulus in arrival order, not a run")
    args = parser.parse_args()
    failed = 0
    for name in args.names:
        case = cases.make(name, args.variant)
        required = getattr(case, "table_events", {})
        traces = stimulus_traces(case) if args.stimulus else run_traces(name, args.variant)
        for label, options in OPTION_SETS.items():
            events = reach(traces, options)
            shown = ", ".join(f"{event} {count}" for event, count in sorted(events.items()) if count)
            print(f"{name} {args.variant} {label}: {shown or 'no event'}")
            missing = shortfall(required, events)
            if missing:
                print("  short: " + "; ".join(missing))
        if not args.stimulus:
            found = problems(name, args.variant)
            for problem in found:
                print("  " + problem)
            print(f"{name} {args.variant}: reach {'FAIL' if found else 'pass'} with {checker_options()[0]}")
            failed += bool(found)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
