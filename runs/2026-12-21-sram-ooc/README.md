# SRAM controller and host port, out-of-context and I/O placement runs

yosys 0.69 (read_slang) and nextpnr-ecp5 0.11.1 on the LFE5U-85F-8BG554.
Commands, from a checkout with `build/` writable:

```
make sram-ooc sram-io sram-io-fault host-ooc
```

`sram-ooc` and `host-ooc` place each unit out of context on seeds 1 to 3,
side by side. The SRAM controller is constrained at 177 MHz for `sram_clk`
and `sram_forward_clk` and at 120 MHz for `core_clk`, a third above
133.33 MHz and 90 MHz. The host port is constrained at 120 MHz for
`core_clk` and 25 MHz for `spi_sclk`, its fastest rate. `sram-io` places
the controller in a small harness on the SRAM pins of `constraints/npb.lpf`
and checks that every SRAM register is in an I/O cell. `sram-io-fault`
repeats it with synthesis left without `-iopad` and must fail.

## Results

| Unit, run | Seed | core_clk MHz | sram_clk MHz | spi_sclk MHz |
|---|---|---|---|---|
| SRAM controller, out of context | 1 | 167.08 | 229.73 | |
| SRAM controller, out of context | 2 | 170.91 | 241.49 | |
| SRAM controller, out of context | 3 | 173.31 | 214.82 | |
| SRAM controller, on its pins | 1 | 149.90 | 208.99 | |
| Host port, out of context | 1 | 234.30 | | 168.01 |
| Host port, out of context | 2 | 247.59 | | 162.81 |
| Host port, out of context | 3 | 232.45 | | 155.52 |

Every clock passes its target on every seed. The crossing paths between
`core_clk` and `sram_clk` are at most 1.18 ns in the out-of-context runs,
far inside the 7.5 ns of the faster clock.

```
Info: Max frequency for clock 'core_clk': 170.91 MHz (PASS at 120.00 MHz)
Info: Max frequency for clock 'sram_clk': 241.49 MHz (PASS at 177.02 MHz)
Info: Max delay posedge core_clk -> posedge sram_clk: 1.11 ns
Info: Max delay posedge sram_clk -> posedge core_clk: 1.13 ns
```

| I/O cell registers on the SRAM pins | Expected | In I/O cells |
|---|---|---|
| Output (address, CE#, WE#, OE#, CEN#, DQ) | 61 | 61 |
| Tristate (DQ) | 36 | 36 |
| Input (DQ) | 36 | 36 |
| ODDRX1F for `sram_clk` | 1 | 1 |

```
Info: IOLOGIC component controller.clock_out connected to PIO Bel X4/Y0/PIOB
Info:            SIOLOGIC:      62/    141    43%
```

ODDRX1F is accepted on the top banks and packed as I/O logic mode
IDDRX1_ODDRX1, so the forwarded clock needs no other scheme.

| Utilisation after packing | LUT4 | of which RAM | Flip-flops | Block RAM |
|---|---|---|---|---|
| SRAM controller | 857 | 180 (45 TRELLIS_DPR16X4) | 858 | 0 |
| Host port | 220 | 0 | 289 | 0 |

The out-of-context LUT count includes 36 LUTs that stand in for the DQ
tristate buffers. Both crossing queues are 16 deep in distributed RAM, so
the controller uses none of its four block RAMs.

## Cause and fix

The first placement on pins failed packing. Synthesis had merged the 36 DQ
output-enable registers, which have one input, into one register driving
36 pads:

```
ERROR: Failed to pack flipflop 't_r_TRELLIS_FF_Q' with 'syn_useioff' set into IOLOGIC.
```

Each I/O register now has its own `always_ff` with `(* keep *)`. The
tristate registers also need the pad to be mapped by yosys (`synth_ecp5
-iopad`). Without it nextpnr puts an inverter between the register and the
pad's T input, and the same error follows. That is the planted flow fault
of `sram-io-fault`.

The first placement on pins, with a pin list of the harness's own, then
missed 177 MHz on `sram_clk` at 122.99 MHz. The path ran from the domain
reset through the hold logic, the command start, the data multiplexer and
the 35-bit parity tree. The parity moved one stage later and the sequencer
now follows a registered copy of the hold. On the pins of the project pin
plan the same design reached only 172.12 MHz, through the routing from the
sequencer to the I/O cells, which lie along the whole top edge, so one more
register stage now sits in front of them. The core side missed its margin
on seed 3 out of context (120.25 MHz) through the combinational full flag of
the command queue, and the flag is now registered. It can rise one clock
early, never late.

| Run | Before | After |
|---|---|---|
| Harness pin list, `sram_clk` | 122.99 MHz, fail | 181.65 MHz |
| Project pin plan, `sram_clk` | 172.12 MHz, fail | 208.99 MHz |
| Out of context, `core_clk`, worst of three seeds | 120.25 MHz | 167.08 MHz |

## Host port read timing

A read starts at the 24th rising SCLK edge, and its first data bit is
loaded into MISO on the falling edge after the 32nd. Times are after the
24th edge, at 25 MHz SCLK and the worst phase of the 90 MHz core clock.

| Step | Core clocks | Time |
|---|---|---|
| Toggle through the first synchronizer flop | 1 | 11.1 ns |
| Toggle through the second synchronizer flop | 2 | 22.2 ns |
| Register request out of the host port | 3 | 33.3 ns |
| Every unit loads its read data | 4 | 44.4 ns |
| Host port loads the OR of all read data | 5 | 55.6 ns |
| MISO register loads the read data | | 300 ns |
| Margin | 22 | 244 ns |

## Not checked

nextpnr has no I/O timing, so the pad-side windows of the SRAM budget rest on
assumed figures only. nextpnr reports no hold check for these runs. The
out-of-context SRAM netlist drops ODDRX1F and turns each DQ tristate into a
gate, so its DQ path from output to input register is artificial. The
project synthesis script keeps `sram_controller` as its own hierarchy and
does not use `-iopad`, and with either the DQ registers fail to pack. This
was reproduced by running the harness through the same `read_slang
--keep-hierarchy` and `setattr keep_hierarchy` steps, with and without
`-iopad`. The full design has not been placed
with this controller.
