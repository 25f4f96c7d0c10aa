import importlib.util
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
SPEC = importlib.util.spec_from_file_location("check_report", ROOT / "flow" / "check_report.py")
check_report = importlib.util.module_from_spec(SPEC)
SPEC.loader.exec_module(check_report)

# one net name and driver cell that each crossing pattern takes, and the sink
# cell of those taken at their sink
SINKS = {"receive FIFO data": "port[{i}].unit.mac.rx_buffer.fifo.ram_data_TRELLIS_FF_Q_{i}"}
EXAMPLES = {
    "port FIFO pointers": ("port[{i}].unit.mac.tx_buffer.fifo.write_gray[{i}]", "gray_ff"),
    "SRAM queue pointers": ("sram.command_queue.read_gray[{i}]", "gray_ff"),
    "clock presence": ("presence[{i}].monitor.divider[2]", "divider_ff"),
    "receive FIFO data": ("port.rx_data_{i}", "port[{i}].unit.mac.rx_buffer.fifo.memory.0.{i}_DO_LUT4_Z"),
    "SRAM command queue data": ("command_data_{i}", "sram.command_queue.storage.0.{i}$DPRAM_COMB0"),
    "SRAM reply queue data": ("reply_data_{i}", "sram.reply_queue.storage.1.{i}$DPRAM_COMB3"),
    "SPI word": ("host.word[{i}]", "word_ff"),
    "SPI word toggle": ("host.word_toggle", "toggle_ff"),
    "SPI read data": ("host.read_data[{i}]", "read_ff"),
    "SRAM reset handshake to sram_core_clk": ("sram.{a}", "request_ff"),
    "SRAM reset handshake to core_clk": ("sram.bridge.b_{k}", "acknowledge_ff"),
}


def report(delay_of=lambda name, limit: limit / 2, leave_out=()):
    nets = {}
    for name, _, _, limit, fewest in check_report.CROSSINGS:
        if name in leave_out:
            continue
        net, driver = EXAMPLES[name]
        for i in range(fewest):
            names = {"i": i, "k": ("request", "acknowledge")[i % 2], "a": ("bridge.a_request", "sram_reset_seen")[i % 2]}
            nets[net.format(**names)] = {"driver": driver.format(**names),
                                         "endpoints": [{"cell": SINKS.get(name, "sink").format(**names), "port": "DI",
                                                        "delay": delay_of(name, limit)},
                                                       {"cell": "local", "port": "DI", "delay": 0.5}]}
    return {"nets": nets}


def test_every_crossing_in_bounds_passes():
    lines, failures = check_report.check_crossings(report(), "report.json")
    assert failures == []
    assert len(lines) == len(check_report.CROSSINGS)


def test_patterns_match_their_examples():
    found = check_report.crossing_delays(report())
    for name, _, _, _, fewest in check_report.CROSSINGS:
        assert len(found[name]) >= fewest, name


@pytest.mark.parametrize("crossing", [entry[0] for entry in check_report.CROSSINGS])
def test_one_slow_crossing_fails(crossing):
    slow = report(lambda name, limit: limit + 0.01 if name == crossing else limit / 2)
    _, failures = check_report.check_crossings(slow, "report.json")
    assert failures and all("routed delay" in failure for failure in failures)


def test_sram_pointer_limit_is_the_sram_period():
    at_eight = report(lambda name, limit: 7.9 if name == "SRAM queue pointers" else limit / 2)
    _, failures = check_report.check_crossings(at_eight, "report.json")
    assert failures


@pytest.mark.parametrize("crossing", ["SPI word", "SRAM reply queue data", "SRAM reset handshake to core_clk"])
def test_missing_crossing_cannot_pass(crossing):
    with pytest.raises(check_report.ReportError):
        check_report.check_crossings(report(leave_out=(crossing,)), "report.json")


def test_renamed_pointer_net_is_taken_by_its_register():
    renamed = report()
    renamed["nets"]["sram.reply_queue.load_output_LUT4_Z_D[0]"] = {
        "driver": "sram.reply_queue.read_gray_TRELLIS_FF_Q_2",
        "endpoints": [{"cell": "sink", "port": "DI", "delay": 9.0}]}
    _, failures = check_report.check_crossings(renamed, "crossings.json")
    assert any("load_output" in failure for failure in failures)


def test_crossings_without_nets_section_cannot_pass():
    with pytest.raises(check_report.ReportError):
        check_report.check_crossings({"detailed_net_timings": []}, "crossings.json")
