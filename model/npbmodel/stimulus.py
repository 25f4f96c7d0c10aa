import json

from .core import CYCLE, Model, ModelError

INTEGER_FIELDS = {"time", "tap", "analyzer", "address", "data"}


def read_records(lines):
    records = []
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        try:
            record = json.loads(text)
        except json.JSONDecodeError as error:
            raise ModelError(f"line {number}: {error}") from None
        if not isinstance(record, dict) or "type" not in record:
            raise ModelError(f"line {number}: record without a type")
        record["_line"] = number
        records.append(record)
    return records


def need(record, *names):
    for name in names:
        if name not in record:
            raise ModelError(f"line {record['_line']}: {record['type']} needs {name}")
        if name in INTEGER_FIELDS and not (record["type"] == "frame" and name == "data"):
            value = record[name]
            if not isinstance(value, int) or isinstance(value, bool) or value < 0:
                raise ModelError(f"line {record['_line']}: {name} must be a non-negative integer")


def order(records, arrival):
    if not arrival:
        last = 0
        for record in records:
            if "time" in record:
                need(record, "time")
                if record["time"] < last:
                    raise ModelError(f"line {record['_line']}: time goes backwards")
                last = record["time"]
        return records
    for record in records:
        if record["type"] != "config":
            need(record, "time")
    rank = {"frame": 1}
    return sorted(records, key=lambda r: (r.get("time", -1), rank.get(r["type"], 0),
                                         r.get("tap", 0) if r["type"] == "frame" else 0, r["_line"]))


def run(lines, arrival=False):
    records = read_records(lines)
    config = {}
    if records and records[0]["type"] == "config":
        config = records.pop(0)
    for record in records:
        if record["type"] == "config":
            raise ModelError(f"line {record['_line']}: config must be the first record")
    start = config.get("start", 0)
    if not isinstance(start, int) or isinstance(start, bool) or start < 0:
        raise ModelError(f"line {config['_line']}: start must be a non-negative integer")
    flush = config.get("flush", True)
    if not isinstance(flush, bool):
        raise ModelError(f"line {config['_line']}: flush must be true or false")
    model = Model(config.get("variant", "4x4"), config.get("links"), control_rate=True, origin=start * CYCLE,
                  flush=flush)
    end = None
    for record in order(records, arrival):
        if record.get("time", start) < start:
            raise ModelError(f"line {record['_line']}: time before the start of the run")
        kind = record["type"]
        if kind == "frame":
            need(record, "time", "tap", "data")
            try:
                data = bytes.fromhex(record["data"])
            except (TypeError, ValueError):
                raise ModelError(f"line {record['_line']}: data is not hexadecimal") from None
            if arrival and "drop" in record:
                raise ModelError(f"line {record['_line']}: drop is for trace mode only")
            model.frame(record["time"], record["tap"], data, record.get("id", record["_line"]),
                        record.get("status", "good"), record.get("drop"))
        elif kind == "write":
            need(record, "time", "address", "data")
            model.write(record["time"], record["address"], record["data"])
        elif kind == "link":
            need(record, "time", "analyzer", "up")
            if not 0 <= record["analyzer"] < len(model.analyzers):
                raise ModelError(f"line {record['_line']}: no analyzer {record['analyzer']}")
            model.link(record["time"], record["analyzer"], bool(record["up"]))
        elif kind == "end":
            need(record, "time")
            end = record["time"]
        else:
            raise ModelError(f"line {record['_line']}: unknown record type {kind}")
    if end is None:
        model.run_out()
    else:
        model.advance(end * CYCLE)
    output = list(model.output)
    output.append({"type": "registers", "values": model.registers()})
    output.append({"type": "state", **model.state()})
    return output
