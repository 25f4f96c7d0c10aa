# SRAM budget of the chosen session table

The budgets chapter costed a key bind at 7 words and a lookup at 1.25
buckets, took 12% of the keys as guests in one place and 10.4% in another,
charged control's line time on top of a full line, and gave the engine
3.00 us for a binding message without deriving it (design review rows S3,
S6, S8 and S10). This run measures the chosen table (`CHURN_OPTIONS`) under
churn in the reference model, follows the saturated overflow count until
every bucket has it, measures the SRAM controller's read round trip, and
derives the chapter's costs, mixes and engine time again. The tree is
7574154 with the chapter and review rows edited, and no RTL, specification
or model file was changed.

## Cause and fix

A saturated overflow count never falls, so the miss cost does not level off
short of 2 buckets. About 1.4% of the buckets not yet saturated saturate in
each turnover of the keys, and every bucket of the 4,096-key table was
saturated from turnover 570 to the end at 1,000. At 150,000 replacements a
second that is about 17 minutes after a flush. The chapter now takes a miss
at 2 buckets. Inserts get cheaper at that level (no count writes, and step 3
finds the alternate bucket already read), so a key bind costs 11.10 words,
against 8.98 two turnovers after a flush and 7 in the chapter before.

The worst binding message is a create session request with an unknown
header key: eight lookups of absent keys (header, IMSI and sender F-TEID to
find the session, then IMSI and four F-TEIDs again to bind) and six inserts,
82.60 words. It was 48 before. With the guest share of the model (12.8%)
and control's line time taken from the bound frames, no mix fits at 70%
(93.33M) and all three fit at the controller's measured 89.79% (119.7M).

The engine reads one bucket at a time, at 17 clocks a bucket (14 to 15 at
the controller, measured here, and 2 in the engine). The worst message,
six keys of 17 bucket reads, takes 19.64 us with the frame's own lookup,
against 3.00 us. It does not fit, and no read order makes it fit, because
the 408 words take 3.06 us at the pins alone.

## Commands

Two at a time on two cores. `table_costs.py` is new. It drives the chosen
table as `table_figures.py --chosen` does, records each insert's lookup,
further reads and distinct pairs written, the pairs of each move home, and
can shrink the table or set every count to 3 after the fill. `sram_mixes.py`
turns one of its rows into the chapter's costs and mixes.

```
python3 model/tools/table_costs.py --turnovers 2 --rows 2 --json full_t28.json
python3 model/tools/table_costs.py --turnovers 2 --rows 2 --saturate --json full_t28_sat.json
python3 model/tools/table_costs.py --bits 15 --traffic 0 --turnovers 8 --rows 1 --absent 5000 --json b15_t0_8.json
python3 model/tools/table_costs.py --bits 12 --traffic 28 --turnovers 1000 --rows 0.1 --absent 5000 --json b12_t28_1000.json
python3 model/tools/table_costs.py --bits 12 --seed 2 --traffic 28 --turnovers 300 --rows 0.1 --absent 5000 --json b12_t28_300_seed2.json
python3 model/tools/table_costs.py --bits 14 --traffic 28 --turnovers 300 --rows 0.1 --absent 5000 --json b14_t28_300.json
python3 model/tools/sram_mixes.py full_t28.json
python3 model/tools/sram_mixes.py full_t28_sat.json
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --top-module round_trip_tb \
  rtl/pkg/npb_pkg.sv rtl/shell/sram_reset_bridge.sv rtl/shell/sram_async_fifo.sv rtl/shell/sram_controller.sv \
  sim/sram/sram_model.sv runs/2026-12-23-budgets/round_trip_tb.sv
```

The defaults of `table_costs.py` are seed 1, 28 lookups a round and 150,000
replacements a second at 262,144 keys, scaled for a smaller table to the
same share of a turnover a scrubber pass (2,344 rounds at 4,096 keys). The
full-size runs took 390 s and 445 s, the 1,000 turnovers of 4,096 keys
about 43 minutes. The text output of each model run is in this directory
(the `b*.txt` and `full*.txt` files, written by `table_costs.py`), with the
output of `sram_mixes.py` (`mixes_two_turnovers.txt`, `mixes_saturated.txt`)
and of the round-trip probe (`round_trip.txt`). The probe was built with
`-Mdir` in the build directory and its binary run there.

## Results

Full table, 262,144 keys, seed 1, 28 lookups a round, engine removal. Rows
are half turnovers, and the insert figures are the means over each half.

```
turnover 2.00 saturated 0.0329 overflow 0.1163 miss 1.1127 hit 1.1276 guests 0.1276 insert 8.98 words (lookup 1.112, further 0.432, pairs 1.403) fails 0
turnover 2.00 saturated 1.0000 overflow 1.0000 miss 2.0000 hit 1.1276 guests 0.1276 insert 11.10 words (lookup 2.000, further 0.224, pairs 1.103) fails 0
```

| Figure | After two turnovers | Every count at 3 |
|---|---|---|
| lookup of a bound key, buckets | 1.127 | 1.127 |
| moves home, share of lookups, pairs a move | 0.66%, 2.5 | 0.66%, 2.0 |
| lookup of an absent key, buckets | 1.113 | 2.000 |
| insert beyond its lookup, buckets and pairs | 0.432, 1.403 | 0.224, 1.103 |
| key bind, words | 8.98 | 11.10 |
| worst binding message, words | 62.80 | 82.60 |
| create session request without a header key, words | 53.82 | 71.50 |
| inserts that find the primary full | 31.3% | 31.3% |
| longest insert seen | 11 buckets beyond the lookup, 60 words | 10 buckets, 54 words |
| scrubber returns and the engine's reads and writes for them | 0.16M words/s | 0.16M words/s |

The saturated run's slot contents follow the other run's exactly (same step
counts, hits and guests in every row), as expected, since no step depends on
a count except through whether it is zero.

Saturated share and miss cost (share of buckets with a count, plus one):

| Turnovers | 4,096 keys, seed 1 | 4,096 keys, seed 2 | 16,384 keys | 262,144 keys |
|---|---|---|---|---|
| 2 | 3.3% | | | 3.3% |
| 10 | 12.5%, 1.200 | 12.9%, 1.198 | 13.7%, 1.208 | |
| 50 | 50.1%, 1.540 | 49.9%, 1.543 | 50.5%, 1.545 | |
| 100 | 75.7%, 1.776 | 75.5%, 1.774 | 75.3%, 1.775 | |
| 200 | 93.8%, 1.943 | 93.6%, 1.943 | 93.4%, 1.940 | |
| 300 | 98.5%, 1.986 | 98.3%, 1.984 | 98.4%, 1.985 | |
| 570 to 1,000 | 100%, 2.000 | | | |

Without lookups between the rounds, 32,768 keys gave 11.22% saturated and a
miss cost of 1.210 after eight turnovers, against 11.2% and 1.209 at
262,144 keys in run 2026-12-22-table-churn. The share follows
`1 - exp(-0.014 t)` (0.0139 to 0.0142 from the rows at 50, 100, 200 and 300
turnovers). No insert failed in any run, and every key was found again at
every row.

SRAM controller read round trip, behavioural SRAM with tCO 4.2 ns and the
forwarded clock at 5.4375 ns, client 0 alone, 45 requests at phases spread
over the clocks' 27:40 pattern:

```
pair read, idle controller: 13 to 13 core clocks, mean 13.00
bucket read, idle controller: 14 to 15 core clocks, mean 14.20
1 buckets asked for at once: 15 core clocks to the last response
4 buckets asked for at once: 23 core clocks to the last response
17 buckets asked for at once: 59 core clocks to the last response
102 buckets asked for at once: 288 core clocks to the last response
```

Clocks run from the clock the first pair is taken to the clock its last
response is seen. A burst of n buckets takes about 13 + 2.7n clocks.

## Budget before and after

| Figure | Before | After |
|---|---|---|
| lookup of a bound key | 5 words (1.25 buckets) | 4.53 words (1.127 buckets, moves home) |
| lookup of an absent key | 5 words | 8 words |
| key bind | 7 words | 11.10 words |
| worst binding message | 48 words (create session response) | 82.60 words (create session request, unknown header) |
| create session request | 35 words | 71.50 words (no header key) |
| guest share | 12% (clears), 10.4% (lookups) | 12.8% in both |
| control and scrubbing | 11.17M | 16.42M |
| 4x4, 1 Gb/s of 1518-byte pending | 95.13M, 101.9% of 93.33M | 98.77M, 105.8%; 82.5% of 119.7M |
| 4x4, 1 Gb/s of 64-byte pending | 106.41M, 114.0% | 114.30M, 122.5%; 95.5% of 119.7M |
| 2x6, 1 Gb/s of 64-byte pending | 91.53M, 98.1% | 100.81M, 108.0%; 84.2% of 119.7M |
| engine, worst binding message | 3.00 us (allowance) | 19.64 us derived, 16.64 us over |
| bound frame latency behind it | 30.29 us | 46.93 us against 40 us |

Two turnovers after a flush the mixes need 95.65M, 108.21M and 94.70M. At
93.33M, beside the bound frames and control, 1518-byte pending traffic is
lossless to 0.91 Gb/s, and 64-byte pending traffic to 0.73 Gb/s (4x4) and
0.91 Gb/s (2x6). The 1518-byte mix would fit at 70% with the worst message
at 46.3 words, and not with every lookup at one bucket (96.54M).

## Caps on relocation work

The specification was not changed. Against the engine's 3.00 us (270
clocks), less 34 clocks for the frame's own lookup:

- One bucket read at a time, as the engine is built, leaves 13 reads of 17
  clocks for the message. Six keys that each read both buckets (in the
  lookup, or in step 3 when the count is zero) take 12, so the cap that
  closes the gap is one bucket read beyond each key's two buckets in the
  whole message, 255 clocks (2.83 us) without the writes.
- If the engine read every bucket of one level at once across the six keys
  (both buckets of every key, then the guests' primaries of step 2 with the
  targets of step 4, then the buckets of step 5), the levels take about
  47, 112 and 145 clocks (13 + 2.7n + 2 for n buckets). Steps 2 and 4 fit
  (193 clocks with the frame's own lookup, 2.14 us), and step 5 at its
  worst does not (338 clocks, 3.76 us), so the cap is about 23 bucket reads
  of step 5 a message.

Either cap leaves keys unplaced. About 10% of inserts use steps 2, 4 or 5
(0.4%, 9.3% and 0.3%), some 90,000 keys a second at six keys a message, far
more than the 16-entry stash returned 64 times a pass can take, so a cap
needs the rest of the insert to run later as an internal request.

## Check of the tool

`table_costs.py` fails (status 1) when an inserted key is not found again.
`planted_fault.py` plants a fault in the table shrink, an alternate bucket
that is not its own inverse, and runs the tool on 1,024 keys for one
turnover. It stopped with `table_figures: key (1125212836, 1973071598) lost`
and status 1 (`planted.txt`).

## Not run, and weaknesses

- The binding costs count every lookup that the specification's LOOKUPS
  counts. The engine prefetches the primary buckets of a control message and
  may read fewer; that was not measured.
- Every binding message is charged at the worst (82.60 words), as before.
- The long saturation runs use small tables. The argument that the share
  after a number of turnovers does not depend on size rests on the local
  nature of the steps and on the agreement of 4,096, 16,384, 32,768 and
  262,144 keys where they overlap, not on a full-size run past eight
  turnovers. The small tables keep the 16-entry stash, which is large for
  them; it held at most one entry at any row.
- Only engine removal was run. Freed sessions saturated faster in run
  2026-12-22-table-churn (4.2% against 3.3% after two turnovers), which
  reaches the same level sooner.
- The 64-byte mixes insert 1,488,095 pending keys a second. The table was
  measured at 150,000 new keys a second. At 900,000 a second a lookup of a
  bound key read 1.149 buckets in run 2026-12-22-table-churn, which the
  mixes do not use.
- The pending rows of the cost table (record, enqueue, release, queue) and
  the 62.74M and 65.48M of the mixes are those of the chapter as it stood.
  A pending frame of a new key adds 9.10 words beyond them here.
- The engine time is derived, not simulated. The 17 clocks a read add the
  engine's stage register and registered compare to the controller's
  measured 14 to 15; the RTL does not build step 5 yet. Writes were not
  counted in it (at most 0.63 us).
- The round-trip probe runs the controller alone, idle, with the
  behavioural SRAM. It has no I/O delays and no other client.
- The miss figures of the small tables are the share of buckets with a
  count plus one, not lookups of absent keys (those agree within 0.006 at
  5,000 keys).
- No RTL was simulated beyond the controller probe, and no model test or
  self-test was run, since no model file changed.
