# Full-size placement with the pending queue manager in the core

Both variants with the pending queue manager in the core, synthesized by
`make synth` and placed with HeAP on seed 1 with the floorplan of
`flow/regions.py`. Placement ran with `--no-route` and `--write`. Routing
then starts from the placed netlist with `--no-pack --no-place`, so that
other routers can share one placement. Logs stay outside the repository.

## Runs

| Run | Commit | Variant | Result | Cause | Fix |
|---|---|---|---|---|---|
| 1 | f362f73 | 4x4 | HeAP stopped in its first legalization, "Unable to find legal placement" for a table port LUT | 67,363 LUT4 packed; the core needed about 51,000 of the 53,416 LUTs of its region | smaller table engine and pending queue manager (runs 2026-12-22-table-size and 2026-12-22-pending-split) |
| 2 | f362f73 | 2x6 | placed (HeAP 768 s, refinement 669 s), 63,368 LUT4, 180 DP16KD | | |
| 3 | f362f73 | 2x6 | router1 from the placement of run 2: 216,783 of 302,455 arcs left after 2,807 s, 27 s for each 1,000 iterations, stopped | congestion in a full core region | smaller units, run 5 |
| 4 | 9f8c904 | 2x6 | HeAP stopped, "Unable to find legal placement" for a session map block RAM | the core needed 176 DP16KD and its region held 172 | the shell regions keep only the block RAM columns they use; the core region holds 187 (bc9596c) |
| 5 | bc9596c | 4x4 and 2x6 | both placed and refined, every cell in its region | | |

## Results of run 5

| Figure | 4x4 | 2x6 |
|---|---|---|
| LUT4 placed (of 83,640) | 60,901 (72 %) | 57,225 (68 %) |
| Flip-flops | 34,717 | 30,963 |
| DP16KD (of 208) | 168 | 184 |
| HeAP | 545 s | 541 s |
| Annealing refinement | 598 s | 541 s |
| `flow/check_routed.py` on the placement | no cell outside its region, 88 of 88 RGMII pins with their DDR register in the I/O cell | the same |

```
4x4: Info:     Total LUT4s:     60901/83640    72%
4x4: Info: 	              DP16KD:     168/    208    80%
2x6: Info:     Total LUT4s:     57225/83640    68%
2x6: Info: 	              DP16KD:     184/    208    88%
```

The port regions hold about 7,400 LUTs each and the SRAM and host regions
about 1,500 together, so the 4x4 core fills about 45,000 of the 53,416 LUTs
of its region. In both pictures the orange core leaves almost no gap, while
the port regions are about two thirds full.

![placement 4x4](placement-4x4-seed1.png)

![placement 2x6](placement-2x6-seed1.png)

Blue and green are ports 0 to 3 and 4 to 7, red the SRAM controller, purple
the host port and orange the core.

## Not done

Neither placement of run 5 has been routed. Router1 was started from both
placements and had not finished when this record was written, so there is no
timing figure and no bitstream on this commit. After about 1,040 s of
routing, 190,488 of 293,893 arcs were left in 4x4 and 177,089 of 274,795 in
2x6. The 2x6 run had taken over 200 s for some batches of 1,000 iterations
before that.

```
4x4: Info:     373000 |    88116     284841 |  251   749 |    190488|       2.17    1043.25|
2x6: Info:     154000 |    22990     130906 |  153   845 |    177089|       0.78    1041.88|
```
 Only seed 1 was run, and
`make implement` (four seeds) was not run. On the netlists of 18:39 on
2026-12-21, router1 and router2 did not converge (runs/2026-12-21-refinement-stall),
and the core regions of run 5 are about as full as those were.
