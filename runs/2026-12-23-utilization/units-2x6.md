## 2x6 (ANALYZERS=6)

| Unit | Instance | LUT4 | CCU2C | DPR16X4 | LUT4 total | FF | DP16KD | Budget LUT4 | Ratio | Budget EBR |
|---|---|---:|---:|---:|---:|---:|---:|---:|---:|---:|
| parser lane 0 | core.lanes[0].parser | 2,755 | 295 | 60 | 3,705 | 2,605 | 4 | 3,066 (OOC) | 1.21 | 4 |
| parser lane 1 | core.lanes[1].parser | 2,751 | 295 | 60 | 3,701 | 2,605 | 4 | 3,066 (OOC) | 1.21 | 4 |
| table engine, own logic | core.engine | 12,154 | 440 | 476 | 15,890 | 6,369 | 0 |  |  |  |
| session map | core.engine.map | 3,445 | 763 | 0 | 4,971 | 1,953 | 64 |  |  | 64 |
| health monitor | core.engine.health | 425 | 130 | 9 | 739 | 299 | 0 |  |  |  |
| scrubber | core.engine.scrub | 1,004 | 91 | 0 | 1,186 | 780 | 0 |  |  |  |
| table SRAM port | core.engine.port | 658 | 32 | 104 | 1,346 | 549 | 0 |  |  |  |
| table stash | core.engine.stash | 1,420 | 3 | 39 | 1,660 | 1,370 | 0 |  |  |  |
| fragment table | core.engine.fragments | 797 | 0 | 184 | 1,901 | 258 | 0 |  |  |  |
| pending queue manager | core.pending | 6,469 | 585 | 267 | 9,241 | 5,823 | 35 | 8,184 (OOC) | 1.13 | 35 |
| egress crossbar | core.crossbar | 2,037 | 0 | 0 | 2,037 | 1,297 | 0 | 1,808 (OOC) | 1.13 |  |
| egress queue 0 | core.queues[0].queue | 429 | 89 | 17 | 709 | 529 | 12 | 758 (OOC) | 0.94 | 12 |
| egress queue 1 | core.queues[1].queue | 431 | 89 | 17 | 711 | 529 | 12 | 758 (OOC) | 0.94 | 12 |
| egress queue 2 | core.queues[2].queue | 429 | 89 | 17 | 709 | 529 | 12 | 758 (OOC) | 0.94 | 12 |
| egress queue 3 | core.queues[3].queue | 429 | 89 | 17 | 709 | 529 | 12 | 758 (OOC) | 0.94 | 12 |
| egress queue 4 | core.queues[4].queue | 430 | 89 | 17 | 710 | 529 | 12 | 758 (OOC) | 0.94 | 12 |
| egress queue 5 | core.queues[5].queue | 430 | 89 | 17 | 710 | 529 | 12 | 758 (OOC) | 0.94 | 12 |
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
| sum of the units |  | 46,856 | 5,142 | 1,732 | 67,532 | 38,201 | 187 |  |  |  |
| flattened netlist | npb_top | 46,856 | 5,142 | 1,732 | 67,532 | 38,201 | 187 |  |  |  |

Subtotal, not added again: table engine with its submodules (core.engine), 27,693 LUT4 total, 11,578 FF, 64 DP16KD, budget 23,406 (OOC), ratio 1.18.
Other cells by unit: MULT18X18D: session map 3; $_TBUF_: SRAM controller 36.
