import json
from collections import Counter, defaultdict

from stimulus import CROSS_TAP_WINDOW_NS, STATUS_NAMES, TABLE_FILL
from npbmodel.core import CYCLE, FLUSH_TIME, Model, ModelError
from npbmodel.layout import NPB, REGISTERS, VARIANTS, register_address
from npbmodel.table import CHURN_OPTIONS, pack_slot

DOMAINS = {"core": 0, "sram": 1, "tx": 2, "base": 3, **{f"rx{p}": 8 + p for p in range(8)}}

# a frame's last byte reaches the tap port up to about a microsecond before the
# receive FIFO hands it on, so the cross-tap rule is applied with that margin
CROSS_TAP_MARGIN_NS = 1000

RESET_ADDRESS = register_address("global", "RESET")

TIMING_REGISTERS = [("pending", "LOG_USED"), ("pending", "RECORD_DROPS"), ("pending", "EARLY_TIMEOUTS")]

# the engine takes a drain end after the copy of the queue's last record has
# begun, which waits for egress room and for older records of other queues,
# so it can trail the model's drain end by far more than a record's time. The
# window is in core clocks, 200 us against the 165 us seen for a queue whose
# last record waited behind seven others on one busy analyzer.
DRAIN_END_CYCLES = 200 * 90

FIELDS = {
    "A": 4, "U": 3, "Q": 5, "RST": 4, "S": 5, "T": 4, "TXCUT": 3, "R": 4, "P": 5, "L": 4, "C": 4,
    "Z": 3, "Y": 4, "H": 4, "I": 3, "M": 3, "E": 2, "G": 2, "W": 4, "X": 3, "V": 4, "K": 3,
    "MDIO": 6, "J": 5, "INT": 4,
}


class Log:
    def __init__(self, lines):
        self.events = []
        self.problems = []
        self.ended = False
        for number, line in enumerate(lines, 1):
            parts = line.split()
            if not parts:
                continue
            kind = parts[0]
            if kind in ("TX_ERROR", "MDIO_ERROR"):
                self.events.append((kind, parts[1:]))
                continue
            if kind not in FIELDS or len(parts) - 1 < FIELDS[kind]:
                self.problems.append(f"log line {number} not understood: {line.strip()[:120]}")
                continue
            fields = parts[1:]
            try:
                if kind in ("A", "U", "RST", "L", "C", "Z", "E", "G", "V"):
                    fields = [int(value) for value in fields]
                elif kind in ("Q",):
                    fields = [int(value) for value in fields[:4]] + [fields[4] if len(fields) > 4 else ""]
                elif kind == "S":
                    fields = [int(value) for value in fields[:4]] + [fields[4] if len(fields) > 4 else ""]
                elif kind == "T":
                    fields = [int(fields[0]), int(fields[1]), int(fields[2]), fields[3]]
                elif kind == "TXCUT":
                    fields = [int(value) for value in fields]
                elif kind in ("R", "P", "W"):
                    fields = [int(fields[0]), int(fields[1]), int(fields[2], 16), int(fields[3], 16)] + fields[4:]
                elif kind in ("Y", "H", "I", "M", "X", "K"):
                    fields = [int(fields[0]), int(fields[1])] + fields[2:]
            except ValueError:
                self.problems.append(f"log line {number} not understood: {line.strip()[:120]}")
                continue
            if kind == "E":
                self.ended = True
            self.events.append((kind, fields))
        if not self.ended:
            self.problems.append("simulation ended without its E line")


def fill_model(model):
    """The table fill of the testbench, applied to the model's table and stash."""
    slot = {"tag": TABLE_FILL["tag"], "handle": 0, "generation": 0, "state": NPB.SLOT_BOUND, "alternate": 0,
            "overflow": 0}
    packed = pack_slot(slot)
    for pair in range(1 << (NPB.BUCKET_BITS + 1)):
        model.sram.write_pair(pair, packed)
    for index in range(len(model.table.stash)):
        model.table.stash[index] = (TABLE_FILL["stash_mix"] | index, dict(slot))


def replay(config, body):
    """The model over one segment in trace mode, with the testbench's table fill where the log has it."""
    # the fast flush clears the table where it starts, so the model's table
    # flush takes no time. The manager's flush walk still runs after it, so a
    # case sends no GTP frame until CONTROL[0] reads 0.
    model = Model(config["variant"], config["links"], control_rate=True, origin=config["start"] * CYCLE,
                  flush=config["flush"], table_options=CHURN_OPTIONS,
                  table_flush_time=FLUSH_TIME if config["flush"] or config.get("host_flush") else 0, drain_traced=config.get("traced", False))
    end = None
    for record in body:
        kind = record["type"]
        if record["time"] < config["start"]:
            raise ModelError(f"record at cycle {record['time']} before the start of the segment")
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
            fill_model(model)
        elif kind == "end":
            end = record["time"]
    if end is None:
        model.run_out()
    else:
        model.advance(end * CYCLE)
    output = list(model.output)
    output.append({"type": "registers", "values": model.registers()})
    output.append({"type": "state", **model.state()})
    return output


def reset_windows(log):
    """Assertion and release times of every domain reset, in ns."""
    windows = defaultdict(list)
    asserted = {}
    for kind, fields in log.events:
        if kind == "RST":
            ns, _, domain, level = fields
            if level:
                asserted.setdefault(domain, ns)
            elif domain in asserted:
                windows[domain].append((asserted.pop(domain), ns))
    for domain, start in asserted.items():
        windows[domain].append((start, None))
    return windows


def judge(meta, lines, directory=None):
    log = Log(lines)
    problems = list(log.problems)
    info = {}
    variant = meta["variant"]
    geometry = VARIANTS[variant]
    tap_ports = list(geometry["tap_ports"])
    analyzer_ports = list(geometry["analyzer_ports"])
    analyzer_of_port = {port: number for number, port in enumerate(analyzer_ports)}
    frames = meta["frames"]
    by_data = {}
    sent_data = {}
    for ident, frame in frames.items():
        sent_data[frame["data"]] = ident
        if frame["status"] == "good":
            by_data[frame["data"]] = ident
    windows = reset_windows(log)

    # tap arrivals from the PHY drivers
    arrival = {}
    arrival_start = {}
    cut = set()
    for kind, fields in log.events:
        if kind == "S":
            start, end, port, was_cut, data = fields
            ident = sent_data.get(data)
            if ident is None or frames[ident]["port"] != port:
                problems.append(f"port {port} sent a frame the case does not have")
                continue
            arrival[ident] = end
            arrival_start[ident] = start
            if was_cut:
                cut.add(ident)

    loss_windows = []
    for rule in meta["loss"]:
        for start, end in windows.get(DOMAINS[rule["domain"]], []):
            loss_windows.append((start - rule["before"], (end if end is not None else 1 << 62) + rule["after"]))
    cut_windows = []
    for rule in meta["cuts"]:
        for start, end in windows.get(DOMAINS[rule["domain"]], []):
            cut_windows.append((start, (end if end is not None else 1 << 62) + rule["after"]))

    truncation = [start for start, _ in windows.get(DOMAINS[meta["truncated"]], [])] if meta["truncated"] else []

    def truncated_allowed(fields):
        # a transmit reset cuts the frame on the line, which then ends short and fails its FCS
        try:
            ns = int(fields[0])
        except (ValueError, IndexError):
            return False
        reason = " ".join(fields[2:])
        short = reason == "bad FCS" or reason.startswith("frame of ")
        return short and any(start <= ns <= start + 2000 for start in truncation)

    for name, count in meta["resets"].items():
        seen = len(windows.get(DOMAINS[name], []))
        if seen != count:
            problems.append(f"the {name} domain was reset {seen} times, expected {count}")

    def may_lose(ident):
        if ident in cut:
            return True
        time = arrival.get(ident, frames[ident]["time"])
        return any(low <= time <= high for low, high in loss_windows)

    # split the run at every release of the core reset
    segments = []
    core_reset = True
    pins = [1] * 8
    current = None
    for kind, fields in log.events:
        if kind == "RST" and fields[2] == 0:
            if fields[3]:
                core_reset = True
                if current is not None:
                    current["end_cycle"] = fields[1]
                    current = None
            else:
                core_reset = False
                current = {"start_ns": fields[0], "start_cycle": fields[1], "events": [],
                           "links": [bool(pins[p]) for p in analyzer_ports], "end_cycle": None, "dump_cycle": None}
                segments.append(current)
            continue
        if kind == "L":
            pins[fields[2]] = fields[3]
        if kind == "M" and fields[2] == "dump" and current is not None:
            current["dump_cycle"] = fields[1]
        if current is not None and not (core_reset and kind in ("A", "U", "Q", "W")):
            current["events"].append((kind, fields))
    netlist = meta.get("netlist", False)
    if netlist:
        # the netlist has no engine port to watch, so the frames go to the model in
        # arrival order, which only a case of flow-hash traffic allows
        dump_cycle = next((fields[1] for kind, fields in log.events if kind == "M" and fields[2] == "dump"), None)
        segments = [{"start_ns": 0, "start_cycle": 0, "events": [], "links": [True] * len(analyzer_ports),
                     "end_cycle": None, "dump_cycle": dump_cycle, "frames": []}]
        for ident in sorted(arrival, key=lambda ident: (arrival[ident], frames[ident]["tap"])):
            frame = frames[ident]
            if frame["tap"] is None or ident in cut:
                continue
            record = {"type": "frame", "time": arrival[ident] * 90 // 1000 + 200, "tap": frame["tap"], "id": ident,
                      "data": frame["data"]}
            if frame["status"] != "good":
                record["status"] = frame["status"]
                record["id"] = f"bad.{ident}"
                if len(frame["data"]) // 2 < 60:
                    record["status"] = "length"
            segments[0]["frames"].append(record)
    if not segments:
        problems.append("the core never left reset")
        return problems, info

    # tap boundary: each good frame sent must reach its lane once, outside the reset windows
    seen_at_boundary = Counter()
    status_seen = defaultdict(Counter)
    for kind, fields in log.events:
        if kind == "Q":
            _, _, tap, status, data = fields
            if status == 0:
                ident = by_data.get(data)
                if ident is None or frames[ident]["tap"] != tap:
                    problems.append(f"tap {tap}: a good frame at the lane matches nothing sent on that tap "
                                    f"({data[:48]}...)")
                else:
                    seen_at_boundary[ident] += 1
            else:
                status_seen[tap][STATUS_NAMES[status]] += 1
    for ident, count in seen_at_boundary.items():
        if count > 1:
            problems.append(f"frame {ident} reached its lane {count} times")
    status_sent = defaultdict(Counter)
    for port in range(8):
        for ident in (ident for ident, frame in frames.items() if frame["port"] == port):
            frame = frames[ident]
            if frame["tap"] is None:
                continue
            if ident not in arrival:
                if not may_lose(ident):
                    problems.append(f"frame {ident} never left its PHY driver")
                continue
            if ident in cut:
                continue
            if netlist:
                continue
            if frame["status"] == "good":
                if seen_at_boundary[ident] == 0 and not may_lose(ident):
                    problems.append(f"frame {ident} sent on port {port} never reached its lane")
            else:
                status_sent[frame["tap"]][frame["status"]] += 1
    if not loss_windows and not cut and not netlist:
        for tap in range(len(tap_ports)):
            for status in ("fcs", "length", "overrun"):
                if status_sent[tap][status] != status_seen[tap][status]:
                    problems.append(f"tap {tap}: {status_sent[tap][status]} frames sent with {status} status, "
                                    f"{status_seen[tap][status]} marked so at the lane")

    # replay each segment through the model in the engine's order
    outputs = []
    for number, segment in enumerate(segments):
        # with the fast flush the design's flush is over before any frame, as if it took no time
        records = [{"type": "config", "variant": variant, "links": segment["links"],
                    "start": segment["start_cycle"], "flush": not meta["fast_flush"], "traced": not netlist}]
        # only the flush after power-up is shortened, so a CONTROL[0] flush runs in full
        if meta["fast_flush"] == "reset":
            records[0]["host_flush"] = True
        good = defaultdict(list)
        bad = 0
        records += segment.get("frames", [])
        for kind, fields in segment["events"]:
            if kind == "Q":
                ns, cycle, tap, status, data = fields
                if status == 0:
                    ident = by_data.get(data)
                    if ident is not None:
                        good[tap].append({"id": ident, "cycle": cycle, "state": None, "data": data})
                else:
                    bad += 1
                    records.append({"type": "frame", "time": cycle, "tap": tap, "id": f"bad.{number}.{bad}",
                                    "data": data if len(data) % 2 == 0 else data[:-1],
                                    "status": STATUS_NAMES[status]})
            elif kind == "U":
                ns, cycle, lane = fields
                waiting = [entry for entry in good[lane] if entry["state"] is None]
                if not waiting:
                    problems.append(f"lane {lane} dropped a frame at {ns} ns that never reached it")
                    continue
                entry = waiting[-1]
                entry["state"] = "dropped"
                if not meta["full_drops"]:
                    problems.append(f"lane {lane} dropped frame {entry['id']} at ingress at {ns} ns (FULL)")
                records.append({"type": "frame", "time": cycle, "tap": lane, "id": entry["id"],
                                "data": entry["data"], "drop": "full"})
            elif kind == "A":
                ns, cycle, lane, _ = fields
                waiting = [entry for entry in good[lane] if entry["state"] is None]
                if not waiting:
                    problems.append(f"lane {lane}: acceptance at {ns} ns without a frame at the lane")
                    continue
                entry = waiting[0]
                entry["state"] = "accepted"
                records.append({"type": "frame", "time": cycle, "tap": lane, "id": entry["id"],
                                "data": entry["data"]})
            elif kind == "W":
                ns, cycle, address, data = fields
                if address != RESET_ADDRESS:
                    records.append({"type": "write", "time": cycle, "address": address, "data": data})
            elif kind == "L":
                ns, cycle, port, level = fields
                if port in analyzer_of_port:
                    records.append({"type": "link", "time": cycle, "analyzer": analyzer_of_port[port],
                                    "up": bool(level)})
            elif kind == "K":
                records.append({"type": "fill", "time": fields[1]})
            elif kind == "X" and fields[2] == "queues_drained":
                records.append({"type": "drained", "time": fields[1]})
        for tap, entries in good.items():
            for entry in entries:
                if entry["state"] is None and not may_lose(entry["id"]):
                    problems.append(f"frame {entry['id']} reached lane {tap} and was never accepted or dropped")
        # the last segment runs out, so every queue the model still holds drains
        end = None if number == len(segments) - 1 else segment["end_cycle"]
        if number == len(segments) - 1 and segment["dump_cycle"] is None:
            problems.append("no register dump in the last segment")
        body = sorted(records[1:], key=lambda record: record["time"])
        if end is not None:
            body.append({"type": "end", "time": max([end] + [record["time"] for record in body])})
        trace = [json.dumps(record) for record in [records[0]] + body]
        if directory is not None:
            (directory / f"model-trace-{number}.jsonl").write_text("\n".join(trace) + "\n")
        try:
            output = replay(records[0], body)
        except ModelError as error:
            problems.append(f"segment {number}: the model refused the trace: {error}")
            return problems, info
        outputs.append(output)
        if directory is not None:
            (directory / f"model-output-{number}.jsonl").write_text(
                "\n".join(json.dumps(record) for record in output) + "\n")
        info[f"segment{number}_records"] = len(body)

    # analyzer ports, by segment
    boundaries = [segment["start_ns"] for segment in segments] + [1 << 62]
    observed = [defaultdict(list) for _ in segments]
    departure = {}
    for kind, fields in log.events:
        if kind == "T":
            start, end, port, data = fields
            if port not in analyzer_of_port:
                problems.append(f"tap port {port} transmitted a frame")
                continue
            ident = by_data.get(data)
            if ident is None:
                problems.append(f"analyzer port {port} sent a frame that no tap sent ({data[:48]}...)")
                continue
            departure[ident] = end
            for number in range(len(segments)):
                if boundaries[number] <= start < boundaries[number + 1]:
                    observed[number][analyzer_of_port[port]].append(ident)
                    break
            else:
                problems.append(f"analyzer port {port} sent frame {ident} before the core left reset")
        elif kind == "TXCUT":
            start, end, port = fields
            if not any(low <= start <= high or low <= end <= high for low, high in cut_windows):
                problems.append(f"port {port}: frame cut by TX_ER at {start} ns outside a core reset")
        elif kind == "TX_ERROR":
            if not truncated_allowed(fields):
                problems.append("TX_ERROR " + " ".join(fields))
        elif kind == "P" and fields[4] != "ok":
            problems.append(f"poll of 0x{fields[2]:04x} timed out at {fields[0]} ns, last read 0x{fields[3]:08x}")
        elif kind == "Y" and fields[3] != "ok":
            problems.append(f"reset of {fields[2]} did not end by {fields[0]} ns")
        elif kind == "I" and fields[2] != "quiet":
            problems.append(f"traffic still flowing at the end, {fields[0]} ns")

    expected_tx = []
    free = meta.get("free_analyzer", {})
    for number, output in enumerate(outputs):
        sent = defaultdict(list)
        for record in output:
            if record["type"] == "tx":
                sent[record["analyzer"]].append(record)
        expected_tx.append(sent)
        either, slack = drain_slack(output)
        info["drain_either_frames"] = info.get("drain_either_frames", 0) + len(either)
        for analyzer in range(len(analyzer_ports)):
            held = [record for record in sent[analyzer] if record["id"] not in free]
            seen = [ident for ident in observed[number][analyzer] if ident not in free]
            problems += compare_frames(number, analyzer, held, seen, may_lose, arrival, either,
                                       meta.get("order_stalls", []))
        problems += free_problems(number, free, sent, observed[number], frames, may_lose)
    problems += placement_problems(meta, observed)
    info["expected_frames"] = sum(len(records) for sent in expected_tx for records in sent.values())
    info["observed_frames"] = sum(len(idents) for group in observed for idents in group.values())

    # counters at the end, against the last segment
    final = {}
    for record in outputs[-1]:
        if record["type"] == "registers":
            final = {int(address, 16): value for address, value in record["values"].items()}
    dump = {}
    in_dump = False
    labelled = {}
    label = None
    for kind, fields in log.events:
        if kind == "M":
            if fields[2] == "dump":
                in_dump = True
            else:
                label = fields[2]
        elif kind == "R":
            if in_dump:
                dump[fields[2]] = fields[3]
            elif label is not None:
                labelled[label] = (fields[2], fields[3], fields[0])
                label = None
    skip = set()
    for group, name in TIMING_REGISTERS:
        if name not in meta["exact"]:
            skip.add(register_address(group, name))
    if "DROPS" not in meta["exact"]:
        block = REGISTERS["analyzer"]
        skip |= {block["base"] + block["stride"] * index + block["fields"]["DROPS"][0]
                 for index in range(len(analyzer_ports))}
    # counters that a case leaves free, each with its reason in the case
    for group, name, index in meta.get("loose", []):
        skip.add(register_address(group, name, index))
    port_block = REGISTERS["port"]
    # a frame cut by a transmit reset counts in its analyzer but not in its port
    last_start = segments[-1]["start_ns"]
    for kind, fields in log.events:
        if kind == "V" and fields[0] >= last_start:
            _, _, analyzer, length = fields
            if not 0 <= analyzer < len(analyzer_ports):
                problems.append(f"cut frame on analyzer {analyzer}, which the variant does not have")
                continue
            base = port_block["base"] + port_block["stride"] * analyzer_ports[analyzer]
            frames_address = base + port_block["fields"]["TX_FRAMES"][0]
            bytes_address = base + port_block["fields"]["TX_BYTES"][0]
            final[frames_address] = final.get(frames_address, 0) - 1
            final[bytes_address] = final.get(bytes_address, 0) - length
            info["cut_frames"] = info.get("cut_frames", 0) + 1
    for port in meta["partial_ports"]:
        overruns = port_block["base"] + port_block["stride"] * port + port_block["fields"]["RX_OVERRUNS"][0]
        partial = port_block["base"] + port_block["stride"] * port + port_block["fields"]["RX_PARTIAL"][0]
        final[partial] = final.get(partial, 0) + final.get(overruns, 0)
        final[overruns] = 0
    if log.ended:
        for address in sorted(final):
            if address in skip:
                continue
            if address not in dump:
                problems.append(f"register 0x{address:04X} was not read at the end")
            elif address in slack:
                low, high = final[address] - slack[address][0], final[address] + slack[address][1]
                if not low <= dump[address] <= high:
                    problems.append(f"register 0x{address:04X}: model {final[address]}, {low} to {high} with the "
                                    f"frames around drain ends, read {dump[address]}")
            elif dump[address] != final[address]:
                problems.append(f"register 0x{address:04X}: model {final[address]}, read {dump[address]}")

    for expectation in meta["expect"]:
        name = expectation["label"]
        if name not in labelled:
            problems.append(f"read '{name}' did not happen")
            continue
        address, value, ns = labelled[name]
        info[f"read {name}"] = f"0x{value:08x} at {ns} ns"
        if expectation["value"] is not None and (value & expectation["mask"]) != (expectation["value"] &
                                                                                  expectation["mask"]):
            problems.append(f"read '{name}' of 0x{address:04X} at {ns} ns gave 0x{value:08x}, "
                            f"expected 0x{expectation['value']:08x} under mask 0x{expectation['mask']:08x}")

    for rule in meta["latency"]:
        ident = rule["id"]
        if ident not in arrival_start or ident not in departure:
            problems.append(f"latency of {ident}: frame not both received and sent")
            continue
        delay = departure[ident] - arrival_start[ident]
        info[f"latency {ident}"] = f"{delay} ns"
        if delay > rule["limit"]:
            problems.append(f"frame {ident} left {delay} ns after it arrived, limit {rule['limit']} ns")

    problems += management_problems(meta, log)
    problems += pin_problems(meta, log, info)

    for requirement in meta["require"]:
        sent = expected_tx[-1]
        if requirement == "every_analyzer":
            for analyzer in range(len(analyzer_ports)):
                if not sent[analyzer]:
                    problems.append(f"case defect: the model sends nothing to analyzer {analyzer}")
        elif requirement.startswith("path:"):
            path = requirement.split(":", 1)[1]
            if not any(record["path"] == path for records in sent.values() for record in records):
                problems.append(f"case defect: the model sends no frame by path {path}")
        elif requirement.startswith("nonzero:"):
            _, group, name, *index = requirement.split(":")
            number = int(index[0]) if index else 0
            if not final.get(register_address(group, name, number), 0):
                problems.append(f"case defect: the model leaves {group} {name}{' ' + index[0] if index else ''} "
                                f"at zero")
        elif requirement.startswith("same:"):
            wanted = requirement.split(":", 1)[1].split(",")
            where = {record["id"]: analyzer for analyzer, records in sent.items() for record in records}
            places = {where.get(ident) for ident in wanted}
            if len(places) != 1 or None in places:
                problems.append(f"case defect: the model does not send {wanted[0]} and its {len(wanted) - 1} "
                                f"related frames all to one analyzer ({sorted(map(str, places))})")
        elif requirement.startswith("analyzer:"):
            _, ident, number = requirement.split(":")
            where = [analyzer for analyzer, records in sent.items() for record in records if record["id"] == ident]
            if where != [int(number)]:
                problems.append(f"case defect: the model sends {ident} to analyzers {where}, not {number}")
        else:
            problems.append(f"case defect: unknown requirement {requirement}")
    return problems, info


def drain_slack(output):
    """Frames of a draining key that the engine may answer either way, and the counter ranges they allow.

    A frame of the key taken from the drain's start (binding or timeout) to the model's drain end may
    still be answered pending or already direct, and so may a later frame within DRAIN_END_CYCLES of
    the drain end or of such a frame. Returns the frame ids and, per register address, how far below
    and above the model's count the design may read."""
    key_of = {record["id"]: record.get("key") for record in output if record["type"] == "tx"}
    sent = {record["id"]: record for record in output if record["type"] == "tx"}
    episodes = []
    current = {}
    for record in output:
        if record["type"] != "queue":
            continue
        queue = record["queue"]
        if record["event"] == "open":
            current[queue] = {"key": record["key"], "start": None, "done": None}
            episodes.append(current[queue])
        elif queue in current and record["event"] in ("bind", "timeout", "early_timeout"):
            if current[queue]["start"] is None:
                current[queue]["start"] = record["time"]
        elif queue in current and record["event"] == "done":
            current[queue]["done"] = record["time"]
    decisions = sorted((record for record in output if record["type"] == "decision" and record["id"] in sent),
                       key=lambda record: record["time"])
    either = set()
    slack = defaultdict(lambda: [0, 0])
    for episode in episodes:
        if episode["key"] is None or episode["start"] is None or episode["done"] is None:
            continue
        reach = episode["done"] + DRAIN_END_CYCLES
        for decision in decisions:
            if key_of.get(decision["id"]) != episode["key"] or decision["time"] < episode["start"]:
                continue
            if decision["time"] > episode["done"]:
                if decision["time"] > reach:
                    break
                reach = decision["time"] + DRAIN_END_CYCLES
            record = sent[decision["id"]]
            side = 0 if decision["disposition"] == "pending" else 1
            either.add(decision["id"])
            released = "TIMEOUT_FRAMES" if record["path"] in ("timeout", "fallback") else "RELEASED"
            for address in (register_address("pending", "ENQUEUED"), register_address("pending", released),
                            register_address("analyzer", "RELEASED", record["analyzer"])):
                slack[address][side] += 1
    return either, dict(slack)


def free_problems(number, free, expected, observed, frames, may_lose):
    """Frames that may leave any of their listed analyzers: each once, and those of one tap in arrival order."""
    problems = []
    where = defaultdict(list)
    for analyzer, idents in observed.items():
        for ident in idents:
            if ident in free:
                where[ident].append(analyzer)
    wanted = {record["id"] for records in expected.values() for record in records if record["id"] in free}
    for ident, allowed in free.items():
        if ident not in wanted and not where[ident]:
            continue
        if len(where[ident]) > 1:
            problems.append(f"segment {number}: frame {ident} left analyzers {where[ident]}")
        elif not where[ident]:
            if not may_lose(ident):
                problems.append(f"segment {number}: frame {ident} expected and not sent")
        elif where[ident][0] not in allowed:
            problems.append(f"segment {number}: frame {ident} left analyzer {where[ident][0]}, not one of {allowed}")
        elif ident not in wanted:
            problems.append(f"segment {number}: frame {ident} sent and not expected")
    for analyzer, idents in observed.items():
        for tap in {frames[ident]["tap"] for ident in idents if ident in free}:
            mine = [ident for ident in idents if ident in free and frames[ident]["tap"] == tap]
            if mine != sorted(mine, key=lambda ident: frames[ident]["time"]):
                problems.append(f"segment {number} analyzer {analyzer}: tap {tap} frames {mine} left out of "
                                f"arrival order")
    return problems


def placement_problems(meta, observed):
    """Groups of frames that must leave one analyzer port, in the order given where the case says so."""
    problems = []
    where = {}
    for number, group in enumerate(observed):
        for analyzer, idents in group.items():
            for position, ident in enumerate(idents):
                where.setdefault(ident, []).append((number, analyzer, position))
    for rule in meta.get("placement", []):
        idents = rule["ids"]
        missing = [ident for ident in idents if len(where.get(ident, [])) != 1]
        if missing:
            problems.append(f"frame {missing[0]} of the group of {idents[0]} left an analyzer port "
                            f"{len(where.get(missing[0], []))} times")
            continue
        ports = [where[ident][0][:2] for ident in idents]
        if len(set(ports)) > 1:
            problems.append(f"the group of {idents[0]} left more than one analyzer: "
                            + ", ".join(f"{ident} on {analyzer}" for ident, (_, analyzer) in zip(idents, ports)))
            continue
        if rule["ordered"]:
            order = sorted(idents, key=lambda ident: where[ident][0][2])
            if order != idents:
                problems.append(f"analyzer {ports[0][1]}: the group of {idents[0]} left in the order "
                                f"{', '.join(order)}, expected {', '.join(idents)}")
    return problems


def compare_frames(number, analyzer, expected, observed, may_lose, arrival, either=frozenset(), stalls=()):
    problems = []
    where = f"segment {number} analyzer {analyzer}"
    want = Counter(record["id"] for record in expected)
    got = Counter(observed)
    for ident, count in (want - got).items():
        if not may_lose(ident):
            problems.append(f"{where}: frame {ident} expected and not sent")
    for ident, count in (got - want).items():
        problems.append(f"{where}: frame {ident} sent and not expected")
    if problems:
        return problems[:20] + ([f"{where}: {len(problems) - 20} more"] if len(problems) > 20 else [])

    position = {ident: index for index, ident in enumerate(observed)}
    groups = defaultdict(list)
    keys = defaultdict(list)
    for record in expected:
        if record["id"] not in position:
            continue
        if record.get("key") is not None:
            groups[("key", tuple(record["key"]), record["tap"])].append(record["id"])
            keys[tuple(record["key"])].append(record)
        # a frame around a drain end may have gone through the log instead
        if record.get("path") in ("direct", "fallback") and record["id"] not in either:
            groups[("flow", record["tap"])].append(record["id"])
    for group, idents in groups.items():
        order = sorted(idents, key=lambda ident: position[ident])
        if order != idents:
            first = next(index for index in range(len(idents)) if order[index] != idents[index])
            problems.append(f"{where}: order differs for {group[0]} {group[1:]}: expected {idents[first]} "
                            f"where {order[first]} was sent")
    for key, records in keys.items():
        if len({record["tap"] for record in records}) < 2 or len(records) > 2000:
            continue
        for i, early in enumerate(records):
            for late in records[i + 1:]:
                if early["tap"] == late["tap"]:
                    continue
                gap = abs(arrival.get(late["id"], 0) - arrival.get(early["id"], 0))
                if any(start <= arrival.get(record["id"], 0) <= end
                       for record in (early, late) for start, end in stalls):
                    continue
                if gap >= CROSS_TAP_WINDOW_NS + CROSS_TAP_MARGIN_NS and position[early["id"]] > position[late["id"]]:
                    problems.append(f"{where}: key {key}: {late['id']} left before {early['id']}, "
                                    f"{gap} ns apart at the taps")
    return problems


def management_problems(meta, log):
    """MDIO frames seen on each bus against the case's list, and every fault of the bus monitor."""
    problems = []
    seen = {0: [], 1: []}
    for kind, fields in log.events:
        if kind == "MDIO_ERROR":
            # a case may leave MDC timing to a sibling case that is built to show it
            if fields[2:3] != ["timing"] or meta.get("mdc_timing", True):
                problems.append("MDIO_ERROR " + " ".join(fields))
        elif kind == "MDIO":
            try:
                side, kind_name, phy, register, data = int(fields[1]), fields[2], int(fields[3]), int(fields[4]), \
                    int(fields[5], 16)
                seen[side].append((kind_name, phy, register, data))
            except (ValueError, KeyError):
                problems.append("MDIO line not understood: " + " ".join(fields))
    wanted = {0: [], 1: []}
    for frame in meta.get("management", []):
        wanted[frame["side"]].append((frame["kind"], frame["phy"], frame["register"], frame["data"]))

    def text(frame):
        return f"{frame[0]} PHY {frame[1]} register {frame[2]} data 0x{frame[3]:04x}"

    for side, name in ((0, "left"), (1, "right")):
        for number in range(max(len(seen[side]), len(wanted[side]))):
            got = seen[side][number] if number < len(seen[side]) else None
            want = wanted[side][number] if number < len(wanted[side]) else None
            if got != want:
                problems.append(f"{name} MDIO frame {number}: expected "
                                f"{text(want) if want else 'none'}, seen {text(got) if got else 'none'}")
                break
    return problems


def pin_problems(meta, log, info):
    """Each labelled sample of an output pin against the case's value."""
    problems = []
    samples = {}
    for kind, fields in log.events:
        if kind == "J":
            try:
                samples[fields[2]] = (fields[3], int(fields[4], 16), int(fields[0]))
            except ValueError:
                problems.append("pin sample not understood: " + " ".join(map(str, fields)))
    for expectation in meta.get("pins", []):
        label = expectation["label"]
        if label not in samples:
            problems.append(f"pin sample '{label}' did not happen")
            continue
        pin, value, ns = samples[label]
        info[f"pin {label}"] = f"{pin} 0x{value:02x} at {ns} ns"
        if pin != expectation["pin"] or (value & expectation["mask"]) != (expectation["value"] & expectation["mask"]):
            problems.append(f"pin sample '{label}' of {pin} at {ns} ns gave 0x{value:02x}, expected "
                            f"{expectation['pin']} 0x{expectation['value']:02x} under mask 0x{expectation['mask']:02x}")
    return problems
