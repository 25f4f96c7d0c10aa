#!/usr/bin/env python3
"""Copy the unit sources to a build folder with one planted fault, and write
the testbench top and the file list beside them. A fault whose text is not
found exactly once is an error, so a rewritten line cannot silently drop it."""
import pathlib
import shutil
import sys

CONTROLLER = ["rtl/shell/sram_reset_bridge.sv", "rtl/shell/sram_async_fifo.sv",
              "rtl/shell/sram_controller.sv", "sim/sram/sram_model.sv",
              "sim/sram/sram_controller_tb.sv"]
RATE = ["rtl/shell/sram_reset_bridge.sv", "rtl/shell/sram_async_fifo.sv",
        "rtl/shell/sram_controller.sv", "sim/sram/sram_model.sv", "sim/sram/sram_rate_tb.sv"]
HOST = ["rtl/shell/host_port.sv", "sim/sram/host_port_tb.sv"]

# name: (files, top, file changed, text, replacement)
FAULTS = {
    "capture_early": (CONTROLLER, "sram_controller_tb", "rtl/shell/sram_controller.sv",
                      "localparam int CAPTURE_CYCLE = 4;", "localparam int CAPTURE_CYCLE = 3;"),
    "turnaround_none": (CONTROLLER, "sram_controller_tb", "rtl/shell/sram_controller.sv",
                        "localparam int TURNAROUND = 2;", "localparam int TURNAROUND = 0;"),
    "parity_dropped": (CONTROLLER, "sram_controller_tb", "rtl/shell/sram_controller.sv",
                       "reply_in.response.parity_error <= {^even_word, ^read_word};",
                       "reply_in.response.parity_error <= 2'b00;"),
    "bridge_no_wait": (CONTROLLER, "sram_controller_tb", "rtl/shell/sram_reset_bridge.sv",
                       "b_request          <= b_request & ~b_sees_acknowledge[1];",
                       "b_request          <= 1'b0;"),
    "hazard_ignored": (CONTROLLER, "sram_controller_tb", "rtl/shell/sram_controller.sv",
                       "assign start_read   = read_ready && command_hits == '0;",
                       "assign start_read   = read_ready;"),
    "hazard_same_clock": (CONTROLLER, "sram_controller_tb", "rtl/shell/sram_controller.sv",
                          "assign output_hits_command      = output_hits_command_kept;\n"
                          "  assign next_hits_command        = next_hits_command_kept;",
                          "assign output_hits_command      = 1'b0;\n"
                          "  assign next_hits_command        = 1'b0;"),
    "run_unbounded": (CONTROLLER, "sram_controller_tb", "rtl/shell/sram_controller.sv",
                      "assign run_spent_next    = !draining && (run_spent || (run_one_short && start_read && held_count != '0));",
                      "assign run_spent_next    = 1'b0;"),
    "start_term_late": (CONTROLLER, "sram_controller_tb", "rtl/shell/sram_controller.sv",
                        "read_ready   <= valid_next && !write_next && !start && !draining_next && !run_spent_next;",
                        "read_ready   <= valid_next && !write_next && !start && !run_spent_next;"),
    "held_lost_at_reset": (CONTROLLER, "sram_controller_tb", "rtl/shell/sram_controller.sv",
                           "    run_spent    <= run_spent_next;\n  end\n",
                           "    run_spent    <= run_spent_next;\n"
                           "    if (!sram_run) begin\n"
                           "      held_valid   <= '0;\n"
                           "      held_head    <= '0;\n"
                           "      held_tail    <= '0;\n"
                           "      held_count   <= '0;\n"
                           "      held_full    <= 1'b0;\n"
                           "      draining     <= 1'b0;\n"
                           "      reads_passed <= '0;\n"
                           "      run_spent    <= 1'b0;\n"
                           "    end\n  end\n"),
    "read_run_one": (RATE, "sram_rate_tb", "rtl/shell/sram_controller.sv",
                     "localparam int READ_RUN = 8;", "localparam int READ_RUN = 1;"),
    "rate_floor_raised": (RATE, "sram_rate_tb", "sim/sram/sram_rate_tb.sv",
                          "localparam real PENDING_NEED_PERCENT = 85.73;",
                          "localparam real PENDING_NEED_PERCENT = 90.00;"),
    "offered_beyond_capacity": (RATE, "sram_rate_tb", "sim/sram/sram_rate_tb.sv",
                                "localparam real NEED_4X4_WORDS = 114.30;",
                                "localparam real NEED_4X4_WORDS = 160.00;"),
    "host_reference_zero": (HOST, "host_port_tb", "rtl/shell/host_port.sv",
                            "toggle_seen <= toggle_sync[1];",
                            "toggle_seen <= 1'b0;"),
    "host_no_length_check": (HOST, "host_port_tb", "rtl/shell/host_port.sv",
                             "end else if (!frame_read && bit_count == 7'd63) begin",
                             "end else if (!frame_read && bit_count >= 7'd39) begin"),
    "host_count_kept": (HOST, "host_port_tb", "rtl/shell/host_port.sv",
                        "bit_count  <= '0;",
                        "bit_count  <= bit_count;"),
}


def main(name, target):
    if name not in FAULTS:
        raise SystemExit(f"unknown fault {name}")
    files, top, changed, text, replacement = FAULTS[name]
    root = pathlib.Path(__file__).resolve().parents[2]
    target = pathlib.Path(target)
    target.mkdir(parents=True, exist_ok=True)
    copies = []
    for source in files:
        copy = target / pathlib.Path(source).name
        shutil.copyfile(root / source, copy)
        copies.append(str(copy))
        if source == changed:
            body = copy.read_text()
            if body.count(text) != 1:
                raise SystemExit(f"{name}: the faulted text occurs {body.count(text)} times in {source}")
            copy.write_text(body.replace(text, replacement))
    (target / "top").write_text(top + "\n")
    (target / "files").write_text(" ".join(copies) + "\n")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        raise SystemExit("usage: plant.py FAULT FOLDER")
    main(sys.argv[1], sys.argv[2])
