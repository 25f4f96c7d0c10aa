## 2x6 (ANALYZERS=6)

| Unit | Instance | LUT4 | CCU2C | DPR16X4 | LUT4 total | FF | DP16KD | Budget LUT4 | Ratio | Budget EBR |
|---|---|---:|---:|---:|---:|---:|---:|---:|---:|---:|
| parser lane 0 | core.lanes[0].parser | 2,754 | 295 | 60 | 3,704 | 2,605 | 4 | 3,066 (OOC) | 1.21 | 4 |
| parser lane 1 | core.lanes[1].parser | 2,779 | 295 | 60 | 3,729 | 2,605 | 4 | 3,066 (OOC) | 1.22 | 4 |
| table engine, own logic | core.engine | 11,657 | 206 | 305 | 13,899 | 6,439 | 4 |  |  |  |
| session map | core.engine.map | 3,411 | 772 | 0 | 4,955 | 1,953 | 64 |  |  | 64 |
| health monitor | core.engine.health | 417 | 130 | 9 | 731 | 299 | 0 |  |  |  |
| scrubber | core.engine.scrub | 1,056 | 91 | 0 | 1,238 | 800 | 0 |  |  |  |
| table SRAM port | core.engine.port | 367 | 32 | 4 | 455 | 550 | 3 |  |  |  |
| table stash | core.engine.stash | 1,420 | 3 | 39 | 1,660 | 1,370 | 0 |  |  |  |
| fragment table | core.engine.fragments | 295 | 0 | 0 | 295 | 496 | 5 |  |  |  |
| pending queue manager | core.pending | 6,674 | 588 | 181 | 8,936 | 6,378 | 36 | 8,184 (OOC) | 1.09 | 35 |
| egress crossbar | core.crossbar | 2,045 | 0 | 0 | 2,045 | 1,297 | 0 | 1,808 (OOC) | 1.13 |  |
| egress queue 0 | core.queues[0].queue | 429 | 89 | 17 | 709 | 535 | 12 | 758 (OOC) | 0.94 | 12 |
| egress queue 1 | core.queues[1].queue | 429 | 89 | 17 | 709 | 535 | 12 | 758 (OOC) | 0.94 | 12 |
| egress queue 2 | core.queues[2].queue | 432 | 89 | 17 | 712 | 535 | 12 | 758 (OOC) | 0.94 | 12 |
| egress queue 3 | core.queues[3].queue | 430 | 89 | 17 | 710 | 535 | 12 | 758 (OOC) | 0.94 | 12 |
| egress queue 4 | core.queues[4].queue | 432 | 89 | 17 | 712 | 535 | 12 | 758 (OOC) | 0.94 | 12 |
| egress queue 5 | core.queues[5].queue | 431 | 89 | 17 | 711 | 535 | 12 | 758 (OOC) | 0.94 | 12 |
| core level | core, own cells | 98 | 0 | 0 | 98 | 128 | 0 |  |  |  |
| SRAM controller | sram | 1,442 | 46 | 63 | 1,912 | 1,896 | 0 | 1,500 (est.) | 1.27 | 0 |
| SPI host port | host | 246 | 4 | 0 | 254 | 322 | 0 | 1,800 (est.) | 0.14 |  |
| MDIO master | management | 142 | 10 | 0 | 162 | 147 | 0 |  |  |  |
| status and LEDs | status_unit | 177 | 170 | 0 | 517 | 273 | 0 |  |  |  |
| port 0 (tap) MAC, transmit FIFO | port[0].unit less rx_buffer | 751 | 195 | 10 | 1,201 | 828 | 1 | 2,000 (est.) | 0.60 | 1 |
| port 0 receive FIFO | port[0].unit.mac.rx_buffer | 251 | 16 | 36 | 499 | 171 | 0 | 300 (est.) | 1.66 |  |
| port 1 (analyzer) MAC, transmit FIFO | port[1].unit less rx_buffer | 751 | 195 | 10 | 1,201 | 828 | 1 | 2,000 (est.) | 0.60 | 1 |
| port 1 receive FIFO | port[1].unit.mac.rx_buffer | 251 | 16 | 36 | 499 | 171 | 0 | 300 (est.) | 1.66 |  |
| port 2 (analyzer) MAC, transmit FIFO | port[2].unit less rx_buffer | 751 | 195 | 10 | 1,201 | 828 | 1 | 2,000 (est.) | 0.60 | 1 |
| port 2 receive FIFO | port[2].unit.mac.rx_buffer | 251 | 16 | 36 | 499 | 171 | 0 | 300 (est.) | 1.66 |  |
| port 3 (analyzer) MAC, transmit FIFO | port[3].unit less rx_buffer | 751 | 195 | 10 | 1,201 | 828 | 1 | 2,000 (est.) | 0.60 | 1 |
| port 3 receive FIFO | port[3].unit.mac.rx_buffer | 251 | 16 | 36 | 499 | 171 | 0 | 300 (est.) | 1.66 |  |
| port 4 (tap) MAC, transmit FIFO | port[4].unit less rx_buffer | 751 | 195 | 10 | 1,201 | 828 | 1 | 2,000 (est.) | 0.60 | 1 |
| port 4 receive FIFO | port[4].unit.mac.rx_buffer | 251 | 16 | 36 | 499 | 171 | 0 | 300 (est.) | 1.66 |  |
| port 5 (analyzer) MAC, transmit FIFO | port[5].unit less rx_buffer | 751 | 195 | 10 | 1,201 | 828 | 1 | 2,000 (est.) | 0.60 | 1 |
| port 5 receive FIFO | port[5].unit.mac.rx_buffer | 251 | 16 | 36 | 499 | 171 | 0 | 300 (est.) | 1.66 |  |
| port 6 (analyzer) MAC, transmit FIFO | port[6].unit less rx_buffer | 751 | 195 | 10 | 1,201 | 828 | 1 | 2,000 (est.) | 0.60 | 1 |
| port 6 receive FIFO | port[6].unit.mac.rx_buffer | 251 | 16 | 36 | 499 | 171 | 0 | 300 (est.) | 1.66 |  |
| port 7 (analyzer) MAC, transmit FIFO | port[7].unit less rx_buffer | 751 | 195 | 10 | 1,201 | 828 | 1 | 2,000 (est.) | 0.60 | 1 |
| port 7 receive FIFO | port[7].unit.mac.rx_buffer | 251 | 16 | 36 | 499 | 171 | 0 | 300 (est.) | 1.66 |  |
| clocking and resets | clocks, resets, reset_watch, presence[0..7].monitor, core reset stages | 172 | 56 | 0 | 284 | 233 | 0 |  |  |  |
| top level | npb_top, own cells | 70 | 0 | 0 | 70 | 128 | 0 |  |  |  |
| sum of the units |  | 45,821 | 4,920 | 1,191 | 62,807 | 39,121 | 200 |  |  |  |
| flattened netlist | npb_top | 45,821 | 4,920 | 1,191 | 62,807 | 39,121 | 200 |  |  |  |

Subtotal, not added again: table engine with its submodules (core.engine), 23,233 LUT4 total, 11,907 FF, 76 DP16KD, budget 23,406 (OOC), ratio 0.99.
Other cells by unit: MULT18X18D: session map 3; $_TBUF_: SRAM controller 36.
