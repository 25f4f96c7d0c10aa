# Registered register read path and status word

The register read data now reach the host port from register to register.
Each floorplan region ORs the read words of its units into a register of its
own one clock after the units load them, and the host port ORs these eight
words with its own registers' word and loads the result into its read
register. The status unit keeps a registered copy of the flush busy bit and
the eight receive clock present bits, which it used to pass straight into
STATUS. The runs were made on the tree of 9587e23 with the changes of this
record, on two cores (`taskset -c 13,14`), with Verilator 5.046 and yosys with
read_slang. The figures before the change come from a copy of 9587e23 built
the same way.

## Cause

At 9587e23 every unit drove `reg_rdata` from a register, and npb_top and
npb_core ORed all of them, eight port words, four or six queue words, the
lanes, the engine, the pending queue manager, the SRAM controller, the MDIO
master and the host port's own word, into the host port's read register in
one clock. The tree took 166 LUTs at the top level and 97 in npb_core (4x4)
and spanned every region of the device, from the port columns to the host
region in the bottom right corner. The boundary check did not count it,
because it lies outside the units. The status unit built STATUS[24] and
STATUS[15:8] from `flush_busy` of the table engine and `rx_clock_present` of
the clock monitors through wires, so 9 bits of its `status` output were not
driven by a register.

## Change

| Region | Words gathered | Register | Placed by name in |
|---|---|---|---|
| ports 0 to 3 | `port_rdata[0..3]` | `port[0].gather.read_data` | ports_left |
| ports 4 to 7 | `port_rdata[4..7]` | `port[4].gather.read_data` | ports_right |
| SRAM controller | `sram_rdata` | `sram_read_data` | core |
| MDIO master | `mdio_rdata` | `mdio_read_data` | core |
| parser lanes | `lane_rdata` of every lane | `core.reg_rdata[0]` | core |
| table engine | `engine_rdata` | `core.reg_rdata[1]` | core |
| pending queue manager | `pending_rdata` | `core.reg_rdata[2]` | core |
| egress queues | `queue_rdata` of every queue | `core.reg_rdata[3]` | core |
| host port | ID, VARIANT, RESET, STATUS, IRQ_STATUS, IRQ_ENABLE | `own_read_data` | host |

The floorplan assigns a cell by the instance path in its name, so the port
registers are declared in the generate block of ports 0 and 4, and their ORs
(one LUT4 a bit) take the same names. The SRAM and MDIO registers are at the
top level and therefore in the core region. Each has a single source and no
logic in front of it, so its path from the unit is register to register. `npb_core` now has four 32-bit read outputs and `host_port` a
parameter `READ_WORDS` and a `reg_rdata` input of that many words. Its OR of
nine words is two LUT levels inside the host region. The host port no longer
exports `own_rdata`.

`host_port` loads its read register on the third clock after the request
instead of the second (`read_wait` is three stages). A unit loads its word on
the clock of the request, the region register on the next, and the host port
on the one after. Every unit holds its word until the next request, and the
next request comes at least one SPI transaction later, so the data are
stable when the host port takes them.

`shell_status` registers `flush_busy` and `rx_clock_present` under
`base_reset` before STATUS. The only consumer of these copies is the STATUS
register, so STATUS[24] and STATUS[15:8] follow their sources one core clock
later. The reset domains and the status LEDs still take `rx_clock_present`
and `analyzer_live` directly.

## SPI read timing

The word toggle of a read changes on the rising edge of bit 40. It passes two
synchronizer flops, the register bus request, the unit's read register, the
region register and the host port's read register. The clock counts below are
taken from the RTL, and the first core edge after bit 40 comes 0 to 1 clock
after it.

| | Core clocks after bit 40 | ns at 90 MHz |
|---|---|---|
| read register loaded, 9587e23 | 4 to 5 | 44.4 to 55.6 |
| read register loaded, now | 5 to 6 | 55.6 to 66.7 |
| the same, first synchronizer flop resolving late | 6 to 7 | 66.7 to 77.8 |
| bit 31 loaded into the shift register (falling edge after the 32nd rising edge, 8.5 bit times) | | 340 at 25 MHz |
| margin, now | | 273.3 (262.2 with a late flop) |
| margin, 9587e23 | | 284.4 |

The host port testbench now measures the delay from the rising edge of bit 40
to the clock on which `read_wait[2]` loads the word in every read. It fails a
read that loads no word or more than one, or loads it after the falling edge
that shifts out bit 31. A read cut by a core reset is left out, because it
loads nothing. The figure follows `read_wait[2]`, not the load itself, and a
load later than the window shows as wrong data on MISO.

```
read words loaded at most 66.6 ns after bit 40, 273.4 ns before bit 31 leaves
108 passed, 0 failed
```

The interface chapter gives the read as ready about 56 ns after bit 40 and
244 ns before the falling edge of bit 31, which puts that edge 7.5 bit times
after bit 40. In the RTL the shift register loads when `bit_count` is 32, on
the falling edge after the 32nd rising edge, 8.5 bit times after bit 40.

## Boundary check

`flow/check_boundaries.py` now also follows every bit of the host port's
`reg_rdata` input back through wiring and module ports. The first cell must
be a register, and the data input of that register is followed through logic
to the registers behind it. These must all belong to one read region (the
port sides, the SRAM controller, the host port, the MDIO master, the status
unit, the lanes, the engine, the pending queue manager, the crossbar or the
queues, by instance path). Where logic lies in front of the register, the
register and that logic must carry names that the floorplan assigns to the
region of their sources (`region_of_cell` of `flow/regions.py`). A word that
breaks a rule is listed and counted in the result. The top level's I/O cells
are now a known cell type, because the walk enters npb_top.

Bad inputs, each refused with exit 1 and the finding shown:

| Input | Finding |
|---|---|
| netlist of 9587e23 (the OR tree) | word 0: `not from a register: LUT4 in npb_top (32 bits)` |
| one bit of the pending queue manager's register in npb_core turned into a LUT4 (`plant_boundary_fault.py --unit core --port reg_rdata --bit 35`, now in `make boundaries-wrong`) | word 6: `not from a register: LUT4 in core (1 bit)` |
| one bit of the engine register fed by an OR of the engine and lane words (edited netlist) | word 5: `register gathers engine, lanes` |
| the left port gather renamed outside the port generate block (edited netlist) | word 2: `npb_top is placed in floorplan region core, its words come from ports_left (64 cells)` |

The last two inputs were made by hand for this record and are not part of
`make boundaries-wrong`. The planted host output of `boundaries-wrong` moved
from `own_rdata`, which no longer exists, to `reg_request` bit 49.

## Results

`make boundaries` (the lines before the change are the present check run on
the netlists of 9587e23; the check of 9587e23 gives the same counts without
the read data clause):

```
before, 4x4: FAIL: 22 unit output ports not from a register, 10 of them on a combinational path from a unit input, 0 waived, 0 stale waivers, 1 of 1 read data words not registered for one region
before, 2x6: FAIL: 22 unit output ports not from a register, 10 of them on a combinational path from a unit input, 0 waived, 0 stale waivers, 1 of 1 read data words not registered for one region
after,  4x4: FAIL: 21 unit output ports not from a register, 9 of them on a combinational path from a unit input, 0 waived, 0 stale waivers, 0 of 8 read data words not registered for one region
after,  2x6: FAIL: 21 unit output ports not from a register, 9 of them on a combinational path from a unit input, 0 waived, 0 stale waivers, 0 of 8 read data words not registered for one region
```

| | 4x4 before | 4x4 after | 2x6 before | 2x6 after |
|---|---|---|---|---|
| unit outputs not from a register | 22 | 21 | 22 | 21 |
| status_unit | status (9 bits) | none | status (9 bits) | none |
| read data words not registered for one region | 1 (the OR tree) | 0 of 8 | 1 | 0 of 8 |
| LUT4 at the top level, outside units | 166 | 70 | 166 | 70 |
| LUT4 in npb_core, outside units | 97 | 65 | 98 | 98 |
| LUT4 in host_port | 152 | 246 | 149 | 246 |

Of the 70 LUTs at the top level after the change, 64 are the ORs of the two
port gathers. The OR of nine words in the host port adds 94 LUTs (4x4) and 97
(2x6) there, and the new registers hold 298 flip-flops (256 of read data in
the regions, 33 in the host port and 9 in the status unit). The 21 ports that
remain are the table engine's six and the pending queue manager's fifteen.

| Test | Result |
|---|---|
| `make lint` | passes |
| Verilator `-Wall` lint of npb_top, both variants (by hand) | no warning in the changed files beyond those of 9587e23 |
| `make host-test` | 108 passed, 0 failed (62 before the read timing checks were added) |
| `make host-mutants` | the three planted faults are caught |
| `make sim-shell` | tb_clocking and tb_port_loopback pass (neither contains a changed file) |
| `make boundaries-wrong` | every bad input refused |
| `NPB_TOP_JOBS=2 make test-top-all` | 112 passed, 2 failed (reset_rx and rxc_stop in 2x6), 2 xfailed (freed_session_reserved in both variants), 3,902 s beside the synthesis runs |

A register read that returns the wrong data fails. With `read_wait[1]` in
place of `read_wait[2]` (the region register not counted), the host port
testbench reads the previous word:

```
FAIL at 5541000: ID: read 00000000, expected 4e504231
FAIL at 8221000: VARIANT: read 4e504231, expected 00000144
...
86 passed, 22 failed
```

With the engine's word delayed by a second register in npb_core, one clock
more than the host port waits, host_registers 4x4 fails:

```
host_registers 4x4: FAIL (66 s, 32 frames)
  register 0x0101: model 11, read 0
  register 0x0102: model 0, read 11
  read 'control_reset' of 0x0003 at 48520 ns gave 0x00000000, expected 0x00000002 under mask 0xffffffff
  read 'reset_reset' of 0x0002 at 51360 ns gave 0x00000002, expected 0x00000000 under mask 0xffffffff
```

reset_rx and rxc_stop fail in 2x6 on one register, and they fail the same
way on the copy of 9587e23 without the changes of this record
(`tests/top/runner.py 2x6 reset_rx rxc_stop`):

```
reset_rx 2x6: FAIL (33 s, 64 frames)
  register 0x0244: model 0, read 1
rxc_stop 2x6: FAIL (33 s, 77 frames)
  register 0x0244: model 0, read 1
```

Register 0x0244 is RX_OVERRUNS of port 4, the second tap of 2x6, whose
receive domain both cases take down. Because the read of 9587e23 gives the
same value through the old OR tree, the count comes from the port and not
from the read path. The cause was not looked into.

## Documents

These statements describe the timing before the change and were left as they
are: the SPI host port section of the interface chapter (56 ns and 244 ns),
the register rule of the interface chapter that a read returns the value on
the clock of its request (STATUS[24] and STATUS[15:8] are now one clock behind
their sources), the Register bus section of the data formats chapter (the
host port samples on the second clock) and its core boundary table
(`reg_rdata` 32 bits), and the host flush section of the specification
(STATUS[24] reads 1 until the flush ends, now one clock longer). The comment
of `read_register` in the egress testbench still names the second clock, which
is right for the unit alone.

## Commands

```
make lint host-test host-mutants sim-shell
make -j2 boundaries boundaries-wrong
NPB_TOP_JOBS=2 make test-top-all
python3 flow/check_boundaries.py --analyzers 4 --waivers tests/cases/boundary_waivers.txt <netlist>
tests/top/runner.py 4x4 host_registers     # on a copy with the engine word delayed twice
```

## Not run or not met

- A region that loses its register (one clock short) still reads correctly
  in simulation, because every unit holds its word until the next request.
  Only one clock too many, or a host wait one clock short, returns a wrong
  word. The region register itself is checked by `make boundaries` alone.
- The SRAM and MDIO read registers are in the core region, so the SRAM word
  now crosses two long register to register routes (SRAM rows to core, core
  to host) instead of one.
- The floorplan region of a cell is judged from its name in the netlist that
  keeps every module. The flat netlist that the floorplan reads was not
  synthesized, and the names of the port gathers there were checked only on
  a small test module.
- The read check follows the data input of a region register only. Its clock
  enable and reset inputs are not followed (the region registers have
  neither).
- Flat synthesis, `make utilization`, `host-ooc`, `sim-top-smoke`,
  placement and routing, the four-state run and the netlist smoke test were
  not run.
- The table engine's six ports and the pending queue manager's fifteen are
  still not registered.
- reset_rx and rxc_stop fail in 2x6 at 9587e23 and after this record (one
  RX_OVERRUNS count on port 4). They stay in the suite as misses.
