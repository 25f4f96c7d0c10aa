# Top-level testbench

The testbench (`sim/top/tb_top.sv`) runs `npb_top` with the ECP5 simulation
models, the behavioural SRAM, one RGMII PHY model per port and an SPI host.
The Python side writes a stimulus for each case, runs the simulation, replays
the engine's acceptance order through the reference model and compares.

```
make test-top VARIANT=4x4      # one variant, 22 cases
make test-top-all              # both variants
make test-top-checker          # the checker against logs with planted faults
tests/top/runner.py 2x6 r10_burst link_loss
```

The stimulus of each case is generated at test time into
`build/top/<variant>/cases/<case>/`, beside the log, the model traces and a
`result.txt` with the problems found. Nothing under `tests/cases/` is needed.
Each simulation binary is rebuilt only when the content of an input file or
the Verilator command line changes. `NPB_TOP_JOBS` sets how many simulations
run at once (3 by default).

## Stimulus

One command a line. Times are in ns, from power-up before the `G` line and
from the `G` line after it. `D`, `F` and `B` lines are read before the run
starts, and the other commands run in file order, each waiting for its time.

| Line | Meaning |
|---|---|
| `D t port ppm` | receive clock of a port (or the reference oscillator for port -1) offset by ppm |
| `F t port hex`, `B t port hex` | frame from the PHY at time t, good FCS or inverted FCS |
| `N t port hex` | frame sent as soon as the commands before it have run |
| `W t address data`, `R t address` | SPI register write and read (hexadecimal) |
| `P t address mask value limit` | read until the masked value matches, up to the time limit |
| `H t domain R/W address data` | SPI access held before its decoding bit until the domain leaves reset |
| `O t domain`, `Y t domain limit` | mark a domain reset, then wait until it has ended |
| `L t port level`, `C t port running`, `Z t level` | PHY link, receive clock, board reset |
| `G t` | start the timed frames and the time base |
| `I t quiet limit` | wait until every port has been idle for the quiet time |
| `M t label`, `E t` | label for the next read, end of the run |

Domains are `core`, `sram`, `tx`, `base` and `rx0` to `rx7`.

## Log

| Line | Meaning |
|---|---|
| `A ns cycle lane frame` | the table engine accepted a request |
| `Q ns cycle tap status hex` | a frame left the receive FIFO of a tap |
| `U ns cycle lane` | a lane dropped a frame at ingress (FULL) |
| `S start end port cut hex` | a PHY sent a frame to a tap or analyzer port |
| `T start end port hex` | a frame left an analyzer port, preamble, SFD and FCS checked |
| `TXCUT start end port`, `TX_ERROR ns port reason` | a frame ended by TX_ER, a transmit check that failed |
| `W ns cycle address data` | a register write on the register bus |
| `RST ns cycle domain level` | a domain reset changed (0 core, 1 SRAM, 2 transmit, 3 base, 8 + p receive) |
| `R`, `P`, `H`, `Y`, `I`, `L`, `C`, `Z`, `G`, `M`, `X`, `E` | results of the commands above, `X` for testbench notes |

`cycle` counts core clocks from the first release of the core reset, which is
the model's time. A core reset starts a new model segment whose `start` is
the cycle of its release.

## Checks

A case fails on any of these:

* a frame sent on a tap that never reaches its lane, or reaches it twice, or
  a good frame at a lane that no PHY sent;
* an ingress drop that the case does not provoke;
* for each analyzer, a frame the model sends that is missing, or a frame that
  the model does not send;
* a different order of the frames of one key from one tap, of the frames of
  one key from two taps whose last bytes are more than 21 us apart, or of the
  direct and fallback frames of one tap;
* any counter that differs from the model at the end, except the analyzer
  DROPS, LOG_USED, RECORD_DROPS and EARLY_TIMEOUTS unless the case makes them
  exact;
* a labelled read with the wrong value, or a latency above its limit;
* a TX_ERROR line, or a frame cut by TX_ER outside a core reset;
* a poll or reset wait that times out, a simulation without its E line, a
  nonzero exit, or a run longer than 900 s.

Reset cases may lose frames that reach their tap within a window around the
reset, and a transmit or board reset may end the frame on the line short.
A frame that is delivered must still be the right frame on the right port.

The fast flush (`+fast_flush`) clears the session map and the table half of
the SRAM when a flush starts and moves the flush to its last word, and the
model is then told that no flush is running. The contents after the flush are
the same, but the flush time itself is not simulated.
