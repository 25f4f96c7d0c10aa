`timescale 1ns / 1ps

module EHXPLLL #(
  parameter int    CLKI_DIV = 1,
  parameter int    CLKFB_DIV = 1,
  parameter int    CLKOP_DIV = 8,
  parameter int    CLKOS_DIV = 8,
  parameter int    CLKOS2_DIV = 8,
  parameter int    CLKOS3_DIV = 8,
  parameter string CLKOP_ENABLE = "ENABLED",
  parameter string CLKOS_ENABLE = "DISABLED",
  parameter string CLKOS2_ENABLE = "DISABLED",
  parameter string CLKOS3_ENABLE = "DISABLED",
  parameter int    CLKOP_CPHASE = 0,
  parameter int    CLKOS_CPHASE = 0,
  parameter int    CLKOS2_CPHASE = 0,
  parameter int    CLKOS3_CPHASE = 0,
  parameter int    CLKOP_FPHASE = 0,
  parameter int    CLKOS_FPHASE = 0,
  parameter int    CLKOS2_FPHASE = 0,
  parameter int    CLKOS3_FPHASE = 0,
  parameter string FEEDBK_PATH = "CLKOP",
  parameter string CLKOP_TRIM_POL = "RISING",
  parameter int    CLKOP_TRIM_DELAY = 0,
  parameter string CLKOS_TRIM_POL = "RISING",
  parameter int    CLKOS_TRIM_DELAY = 0,
  parameter string OUTDIVIDER_MUXA = "DIVA",
  parameter string OUTDIVIDER_MUXB = "DIVB",
  parameter string OUTDIVIDER_MUXC = "DIVC",
  parameter string OUTDIVIDER_MUXD = "DIVD",
  parameter int    PLL_LOCK_MODE = 0,
  parameter int    PLL_LOCK_DELAY = 200,
  parameter string STDBY_ENABLE = "DISABLED",
  parameter string REFIN_RESET = "DISABLED",
  parameter string SYNC_ENABLE = "DISABLED",
  parameter string INT_LOCK_STICKY = "ENABLED",
  parameter string DPHASE_SOURCE = "DISABLED",
  parameter string PLLRST_ENA = "DISABLED",
  parameter string INTFB_WAKE = "DISABLED",
  // simulation only: input cycles of a steady reference before LOCK rises
  parameter int    SIM_LOCK_CYCLES = 250
) (
  input  logic CLKI,
  input  logic CLKFB,
  input  logic PHASESEL1,
  input  logic PHASESEL0,
  input  logic PHASEDIR,
  input  logic PHASESTEP,
  input  logic PHASELOADREG,
  input  logic STDBY,
  input  logic PLLWAKESYNC,
  input  logic RST,
  input  logic ENCLKOP,
  input  logic ENCLKOS,
  input  logic ENCLKOS2,
  input  logic ENCLKOS3,
  output logic CLKOP,
  output logic CLKOS,
  output logic CLKOS2,
  output logic CLKOS3,
  output logic LOCK,
  output logic INTLOCK,
  output logic REFCLK,
  output logic CLKINTFB
);

  // the vco runs at the input frequency times CLKFB_DIV times CLKOP_DIV over CLKI_DIV
  realtime input_period = 0.0;
  realtime last_edge = 0.0;
  realtime origin = 0.0;
  int      steady = 0;
  logic    running = 1'b0;
  logic    locked = 1'b0;

  initial begin
    if (FEEDBK_PATH != "CLKOP") $fatal(1, "EHXPLLL model: only FEEDBK_PATH CLKOP is modelled");
  end

  always @(posedge CLKI or posedge RST) begin
    if (RST) begin
      steady  <= 0;
      locked  <= 1'b0;
      running <= 1'b0;
    end else begin
      if (last_edge > 0.0) begin
        if (input_period > 0.0 && ($realtime - last_edge > input_period * 1.01 ||
                                   $realtime - last_edge < input_period * 0.99)) begin
          steady <= 0;
          locked <= 1'b0;
        end else if (steady < SIM_LOCK_CYCLES) begin
          steady <= steady + 1;
        end else begin
          locked <= 1'b1;
        end
        input_period = $realtime - last_edge;
        if (!running) begin
          origin  = $realtime;
          running <= 1'b1;
        end
      end
      last_edge = $realtime;
    end
  end

  function automatic realtime vco_period();
    return input_period * CLKI_DIV / (CLKFB_DIV * CLKOP_DIV);
  endfunction

  function automatic int divider_of(input int index);
    case (index)
      0: return CLKOP_DIV;
      1: return CLKOS_DIV;
      2: return CLKOS2_DIV;
      default: return CLKOS3_DIV;
    endcase
  endfunction

  function automatic real phase_of(input int index);
    case (index)
      0: return (CLKOP_CPHASE - (CLKOP_DIV - 1)) + CLKOP_FPHASE / 8.0;
      1: return (CLKOS_CPHASE - (CLKOS_DIV - 1)) + CLKOS_FPHASE / 8.0;
      2: return (CLKOS2_CPHASE - (CLKOS2_DIV - 1)) + CLKOS2_FPHASE / 8.0;
      default: return (CLKOS3_CPHASE - (CLKOS3_DIV - 1)) + CLKOS3_FPHASE / 8.0;
    endcase
  endfunction

  localparam bit [3:0] ENABLED = {CLKOS3_ENABLE == "ENABLED", CLKOS2_ENABLE == "ENABLED",
                                  CLKOS_ENABLE == "ENABLED", CLKOP_ENABLE == "ENABLED"};

  // each output has edges at fixed offsets from the origin, so nothing accumulates
  for (genvar index = 0; index < 4; index++) begin : output_clock
    logic clock = 1'b0;

    initial begin : run
      realtime offset, half, next;
      longint  edge_index;
      if (ENABLED[index]) forever begin
        wait (running);
        offset = phase_of(index) * vco_period();
        half = vco_period() * divider_of(index) / 2.0;
        edge_index = 0;
        while (origin + offset + edge_index * half < $realtime) edge_index++;
        while (running) begin
          next = origin + offset + edge_index * half;
          #(next - $realtime);
          if (!running) break;
          clock = (edge_index % 2) == 0;
          edge_index++;
        end
        clock = 1'b0;
      end
    end
  end

  assign CLKOP  = output_clock[0].clock;
  assign CLKOS  = output_clock[1].clock;
  assign CLKOS2 = output_clock[2].clock;
  assign CLKOS3 = output_clock[3].clock;

  assign LOCK     = locked;
  assign INTLOCK  = locked;
  assign REFCLK   = CLKI;
  assign CLKINTFB = 1'b0;

endmodule
