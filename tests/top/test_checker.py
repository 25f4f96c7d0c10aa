import json

import pytest

import cases
from checker import DRAIN_END_CYCLES, drain_slack, judge
from stimulus import STATUS_NAMES, wire_ns

STATUS = {name: number for number, name in STATUS_NAMES.items()}


def perfect_log(case, directory):
    """A log that a correct design would give for the case, built around the model's own answer."""
    meta = case.meta()
    lines = ["RST 1000 0 0 0", "G 2000 90"]
    for ident, frame in sorted(meta["frames"].items(), key=lambda item: item[1]["time"]):
        length = len(frame["data"]) // 2
        end = 2000 + frame["time"] + wire_ns(length) - 96
        cycle = (end - 1000) * 90 // 1000
        lines.append(f"S {end - wire_ns(length) + 96} {end} {frame['port']} 0 {frame['data']}")
        lines.append(f"Q {end + 100} {cycle + 9} {frame['tap']} {STATUS[frame['status']]} {frame['data']}")
        if frame["status"] == "good":
            lines.append(f"A {end + 300} {cycle + 27} {frame['tap']} 0")
    judge(meta, lines + ["M 9000000 8099100 dump", "E 9900000 8909100"], directory)
    output = [json.loads(line) for line in (directory / "model-output-0.jsonl").read_text().splitlines()]
    ports = case.analyzer_ports
    time = 8000000
    for record in output:
        if record["type"] == "tx":
            lines.append(f"T {time} {time + 1000} {ports[record['analyzer']]} {record['data']}")
            time += 1000
    lines.append("M 9000000 8099100 dump")
    for record in output:
        if record["type"] == "registers":
            for address, value in record["values"].items():
                lines.append(f"R 9000100 8099190 {int(address, 16):04x} {value:08x}")
    lines.append("E 9900000 8909100")
    return meta, lines


@pytest.fixture(scope="module")
def perfect(tmp_path_factory):
    case = cases.make("gtpc_session", "4x4")
    meta, lines = perfect_log(case, tmp_path_factory.mktemp("perfect"))
    return meta, lines


def first_tx(lines):
    return next(index for index, line in enumerate(lines) if line.startswith("T "))


def test_perfect_log_passes(perfect):
    meta, lines = perfect
    problems, info = judge(meta, lines)
    assert problems == []
    assert info["expected_frames"] == info["observed_frames"] > 50


def test_corrupted_frame_fails(perfect):
    meta, lines = perfect
    index = first_tx(lines)
    kind, start, end, port, data = lines[index].split()
    bad = list(lines)
    bad[index] = f"{kind} {start} {end} {port} {data[:-2]}{int(data[-2:], 16) ^ 1:02x}"
    problems, _ = judge(meta, bad)
    assert any("no tap sent" in problem for problem in problems)
    assert any("expected and not sent" in problem for problem in problems)


def test_wrong_expectation_fails(perfect):
    meta, lines = perfect
    wrong = json.loads(json.dumps(meta))
    ident = next(ident for ident, frame in wrong["frames"].items() if frame["status"] == "good")
    data = wrong["frames"][ident]["data"]
    wrong["frames"][ident]["data"] = data[:-2] + f"{int(data[-2:], 16) ^ 0x80:02x}"
    problems, _ = judge(wrong, lines)
    assert problems


def test_missing_frame_fails(perfect):
    meta, lines = perfect
    bad = list(lines)
    del bad[first_tx(bad)]
    problems, _ = judge(meta, bad)
    assert any("expected and not sent" in problem for problem in problems)


def test_duplicate_frame_fails(perfect):
    meta, lines = perfect
    bad = list(lines)
    bad.insert(first_tx(bad), bad[first_tx(bad)])
    problems, _ = judge(meta, bad)
    assert any("sent and not expected" in problem for problem in problems)


def test_order_within_key_fails(perfect):
    meta, lines = perfect
    by_key = {}
    for index, line in enumerate(lines):
        if line.startswith("T "):
            data = line.split()[4]
            ident = next(i for i, frame in meta["frames"].items() if frame["data"] == data)
            by_key.setdefault((line.split()[3], meta["frames"][ident]["tap"], data[60:76]), []).append(index)
    pair = next(indices for indices in by_key.values() if len(indices) >= 2)
    bad = list(lines)
    first, second = pair[0], pair[1]
    head, tail = bad[first].split()[:4], bad[second].split()[:4]
    bad[first] = " ".join(head + [lines[second].split()[4]])
    bad[second] = " ".join(tail + [lines[first].split()[4]])
    problems, _ = judge(meta, bad)
    assert any("order differs" in problem for problem in problems)


def test_counter_fails(perfect):
    meta, lines = perfect
    bad = [line for line in lines]
    index = next(i for i, line in enumerate(bad) if line.startswith("R ") and line.split()[3] == "0104")
    parts = bad[index].split()
    bad[index] = " ".join(parts[:4] + [f"{int(parts[4], 16) + 1:08x}"])
    problems, _ = judge(meta, bad)
    assert any("register 0x0104" in problem for problem in problems)


def test_missing_end_fails(perfect):
    meta, lines = perfect
    problems, _ = judge(meta, [line for line in lines if not line.startswith("E ")])
    assert "simulation ended without its E line" in problems


def test_transmit_error_fails(perfect):
    meta, lines = perfect
    problems, _ = judge(meta, lines + ["TX_ERROR 8500000 2 bad FCS"])
    assert any(problem.startswith("TX_ERROR") for problem in problems)


def test_unparsed_line_fails(perfect):
    meta, lines = perfect
    problems, _ = judge(meta, lines + ["A twelve"])
    assert any("not understood" in problem for problem in problems)


def test_unexpected_ingress_drop_fails(perfect):
    meta, lines = perfect
    index = next(i for i, line in enumerate(lines) if line.startswith("Q ") and line.split()[4] == "0")
    ns, cycle, tap = lines[index].split()[1:4]
    bad = list(lines)
    bad.insert(index + 1, f"U {ns} {cycle} {tap}")
    drop = next(i for i in range(index + 2, len(bad)) if bad[i].startswith(f"A ") and bad[i].split()[3] == tap)
    del bad[drop]
    problems, _ = judge(meta, bad)
    assert any("(FULL)" in problem for problem in problems)


def test_cut_frame_leaves_port_counters(perfect):
    meta, lines = perfect
    index = next(i for i, line in enumerate(lines) if line.startswith("R ") and line.split()[3] == "0225")
    cut = list(lines)
    cut.insert(first_tx(cut), "V 7000000 6299100 0 64")
    problems, _ = judge(meta, cut)
    assert any("register 0x0225" in problem for problem in problems)
    assert any("register 0x0226" in problem for problem in problems)
    index = next(i for i, line in enumerate(cut) if line.startswith("R ") and line.split()[3] == "0225")
    parts = cut[index].split()
    cut[index] = " ".join(parts[:4] + [f"{int(parts[4], 16) - 1:08x}"])
    index = next(i for i, line in enumerate(cut) if line.startswith("R ") and line.split()[3] == "0226")
    parts = cut[index].split()
    cut[index] = " ".join(parts[:4] + [f"{int(parts[4], 16) - 64:08x}"])
    problems, _ = judge(meta, cut)
    assert problems == []


def test_table_fill_reaches_the_model(perfect):
    meta, lines = perfect
    filled = list(lines)
    filled.insert(2, "K 2100 99 table_full")
    problems, _ = judge(meta, filled)
    assert any("register 0x0403" in problem for problem in problems)


def test_case_defects_fail(perfect):
    meta, lines = perfect
    wrong = json.loads(json.dumps(meta))
    wrong["require"] = ["nonzero:table:INSERT_FAILS", "path:timeout",
                        "same:gtpc_session.0.0,gtpc_session.0.4", "every_analyser"]
    problems, _ = judge(wrong, lines)
    assert any("leaves table INSERT_FAILS at zero" in problem for problem in problems)
    assert any("no frame by path timeout" in problem for problem in problems)
    assert any("all to one analyzer" in problem for problem in problems)
    assert any("unknown requirement" in problem for problem in problems)


# management bus rules
def with_management(meta):
    wanted = json.loads(json.dumps(meta))
    wanted["management"] = [{"side": 0, "kind": "R", "phy": 2, "register": 2, "data": 0x4102},
                            {"side": 1, "kind": "W", "phy": 3, "register": 17, "data": 0xA5C3}]
    return wanted


MANAGEMENT_LINES = ["MDIO 7100000 0 R 2 2 4102", "MDIO 7200000 1 W 3 17 a5c3"]


def test_management_frames_pass(perfect):
    meta, lines = perfect
    problems, _ = judge(with_management(meta), lines + MANAGEMENT_LINES)
    assert problems == []


def test_management_data_fails(perfect):
    meta, lines = perfect
    problems, _ = judge(with_management(meta), lines + ["MDIO 7100000 0 R 2 2 4103", MANAGEMENT_LINES[1]])
    assert any("left MDIO frame 0" in problem for problem in problems)


def test_management_extra_frame_fails(perfect):
    meta, lines = perfect
    problems, _ = judge(meta, lines + ["MDIO 7100000 1 W 3 16 1234"])
    assert any("right MDIO frame 0: expected none" in problem for problem in problems)


def test_management_missing_frame_fails(perfect):
    meta, lines = perfect
    problems, _ = judge(with_management(meta), lines + MANAGEMENT_LINES[:1])
    assert any("right MDIO frame 0" in problem and "seen none" in problem for problem in problems)


def test_management_fault_fails(perfect):
    meta, lines = perfect
    problems, _ = judge(meta, lines + ["MDIO_ERROR 7100000 0 timing MDC period of 360 ns"])
    assert any(problem.startswith("MDIO_ERROR") for problem in problems)
    problems, _ = judge(meta, lines + ["MDIO_ERROR 7100000 0 frame frame of 63 MDC cycles"])
    assert any(problem.startswith("MDIO_ERROR") for problem in problems)


def test_management_timing_left_to_another_case(perfect):
    meta, lines = perfect
    relaxed = dict(meta, mdc_timing=False)
    problems, _ = judge(relaxed, lines + ["MDIO_ERROR 7100000 0 timing MDC high for 11 ns"])
    assert problems == []
    problems, _ = judge(relaxed, lines + ["MDIO_ERROR 7100000 0 frame master drives MDIO in bit 50 of a read"])
    assert any(problem.startswith("MDIO_ERROR") for problem in problems)


def test_management_unparsed_fails(perfect):
    meta, lines = perfect
    problems, _ = judge(meta, lines + ["MDIO 7100000 0 R two 2 4102"])
    assert any("MDIO line not understood" in problem for problem in problems)


# output pin samples
def with_pin(meta):
    wanted = json.loads(json.dumps(meta))
    wanted["pins"] = [{"label": "irq_low", "pin": "host_irq_n", "value": 0, "mask": 1}]
    return wanted


def test_pin_sample_passes(perfect):
    meta, lines = perfect
    problems, _ = judge(with_pin(meta), lines + ["J 7100000 6390000 irq_low host_irq_n 00"])
    assert problems == []


def test_pin_sample_value_fails(perfect):
    meta, lines = perfect
    problems, _ = judge(with_pin(meta), lines + ["J 7100000 6390000 irq_low host_irq_n 01"])
    assert any("pin sample 'irq_low'" in problem for problem in problems)


def test_pin_sample_missing_fails(perfect):
    meta, lines = perfect
    problems, _ = judge(with_pin(meta), lines)
    assert any("did not happen" in problem for problem in problems)


def drain_output(times):
    """Model output of one queue bound at 1,000 and drained at 1,200, and frames of its key at the given times."""
    key = [1, 2]
    output = [{"type": "queue", "event": "open", "queue": 5, "key": key, "time": 0},
              {"type": "queue", "event": "bind", "queue": 5, "key": key, "time": 1000},
              {"type": "queue", "event": "done", "queue": 5, "key": key, "time": 1200}]
    for number, time in enumerate(times):
        pending = time <= 1200
        output.append({"type": "decision", "id": f"f{number}", "tap": 0, "time": time,
                       "disposition": "pending" if pending else "direct", "analyzer": None if pending else 1,
                       "queue": 5 if pending else None})
        output.append({"type": "tx", "analyzer": 1, "id": f"f{number}", "tap": 0, "key": key,
                       "path": "release" if pending else "direct", "time": time})
    return output


def test_drain_slack_window():
    late = 1200 + DRAIN_END_CYCLES
    either, slack = drain_slack(drain_output([500, 1100, 1300, late, late + DRAIN_END_CYCLES + 1]))
    assert either == {"f1", "f2", "f3"}
    assert slack[0x0501] == [1, 2]
    assert slack[0x0502] == [1, 2]
    assert slack[0x0117] == [1, 2]


@pytest.fixture(scope="module")
def drained(tmp_path_factory):
    directory = tmp_path_factory.mktemp("drained")
    meta, lines = perfect_log(cases.make("drain_race", "4x4"), directory)
    output = [json.loads(line) for line in (directory / "model-output-0.jsonl").read_text().splitlines()]
    return meta, lines, drain_slack(output)[1]


def raised(lines, address, step):
    index = next(i for i, line in enumerate(lines) if line.startswith("R ") and line.split()[3] == address)
    parts = lines[index].split()
    return lines[:index] + [" ".join(parts[:4] + [f"{int(parts[4], 16) + step:08x}"])] + lines[index + 1:]


def test_drain_end_counts_within_range(drained):
    meta, lines, slack = drained
    assert slack[0x0501][1] > 0
    problems, _ = judge(meta, raised(lines, "0501", slack[0x0501][1]))
    assert problems == []
    problems, _ = judge(meta, raised(lines, "0501", slack[0x0501][1] + 1))
    assert any("register 0x0501" in problem and "around drain ends" in problem for problem in problems)
