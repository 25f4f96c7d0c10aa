import json

import pytest

import cases
from checker import judge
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
