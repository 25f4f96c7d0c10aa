# Egress queue and crossbar out of context

The egress queue and the crossbar were synthesized with yosys 0.69
(`synth_ecp5`) and placed and routed alone with nextpnr-ecp5 0.11 in
out-of-context mode on the LFE5U-85F, CABGA554, speed grade 8, at 120 MHz,
a third above the 90 MHz core clock. `make egress-ooc` runs seed 1. Seeds 2
and 3 were run by hand with the same command line.

## Results

| Unit | Fmax seed 1 | Fmax seed 2 | Fmax seed 3 | TRELLIS_COMB | FF | DP16KD |
|---|---|---|---|---|---|---|
| egress_queue | 135.01 MHz | 137.95 MHz | 142.69 MHz | 758 | 492 | 12 |
| egress_crossbar, 4 taps, 4 analyzers | 148.99 MHz | 145.75 MHz | 152.70 MHz | 1,808 | 106 | 0 |
| egress_crossbar, 2 taps, 6 analyzers | 159.92 MHz | 159.31 MHz | 151.72 MHz | 1,619 | 86 | 0 |

The requirements estimate one egress queue at 2,200 LUTs and 12 block RAMs.
The queue uses 434 LUT4, 90 carry cells and 17 distributed RAM cells in
yosys, 758 logic cells after packing, and 12 DP16KD for its 3072 x 68-bit
store. The crossbar is mostly the 83-bit data multiplexer from
the lanes and the release source to each destination.

```
egress_queue_pnr.log:      Max frequency for clock 'clk': 135.01 MHz (PASS at 120.00 MHz)
egress_crossbar_4_pnr.log: Max frequency for clock 'clk': 148.99 MHz (PASS at 120.00 MHz)
egress_crossbar_6_pnr.log: Max frequency for clock 'clk': 159.92 MHz (PASS at 120.00 MHz)
```

## Failed first runs

The first crossbar granted in one clock: each free destination picked a lane
and each lane accepted one of the destinations that picked it, in series,
after busy flags decoded from the owner registers. The two-tap run
failed with the path from `owner` through both round-robin stages into the
clock enable of `source_mask`.

```
ERROR: Max frequency for clock 'clk': 76.71 MHz (FAIL at 120.00 MHz)
```

The grant was split into two registered steps. An idle lane first names one
idle destination it has a frame for, and on the next clock each idle
destination grants one of the lanes that named it. Busy flags are now
registers. A lane cannot be named by two destinations, so the accept stage
disappeared. The cost is one more clock of grant latency.

The unit testbench then showed that the release source, which requested
without the register, took the port again at every frame boundary before the
lanes' choices arrived. A lane frame waited up to 1,088 clocks in the
4x4 variant against a bound of 792 for one frame from each other writer. The
release request now passes through a register too, and the longest wait is
460 clocks. The register also removed the release decode from the slowest
crossbar path.

The queue then closed at 125.17 MHz with the frame length adder, the
admission compare and the reservation update in one path. The word count of
a frame is now computed in the input register stage.

| Unit, seed 1 | Before | After |
|---|---|---|
| egress_crossbar, 2 taps, 6 analyzers | 76.71 MHz (fail) | 159.92 MHz |
| egress_queue | 125.17 MHz | 135.01 MHz |

## Whole core synthesis

`make core-synth` synthesized `npb_core` with `synth_ecp5` for both variants
from the core sources present on this date. The pending queue manager is not
yet part of the core, so its logic and its 32 block RAMs are missing from
these figures.

| Variant | LUT4 | CCU2C | TRELLIS_DPR16X4 | TRELLIS_FF | DP16KD |
|---|---|---|---|---|---|
| 4 taps, 4 analyzers | 29,972 | 2,705 | 335 | 19,213 | 134 |
| 2 taps, 6 analyzers | 23,824 | 2,307 | 311 | 15,591 | 150 |

## Not checked here

Out-of-context timing covers register-to-register paths inside each unit
only. The data path from the lane output registers through the crossbar
multiplexer to the queue input register, and the grant and ready paths back
to the lanes, cross the unit boundary and are timed only when the whole
design is placed. Hold was not reported separately. The whole-core figures
are after synthesis only. One out-of-context place and route of the whole
4x4 core at 120 MHz, without region constraints, was stopped at 1,700 s in
the router with about 42,000 overused wires left, so it gives no figure.
