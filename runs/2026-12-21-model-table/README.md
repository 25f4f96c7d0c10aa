# Session table and pending log figures from the reference model

These figures come from the Python reference model, with the table and the
pending log held as SRAM words exactly as the data formats chapter lays them
out. Everything was run with `make -j3 model-figures`, which runs the commands
below with fixed seeds and writes its results under `build/model-py/`. The
table runs take about 30 s each and the log runs 1 to 60 s each.

## Bucket reads and insert failures

```
python3 model/tools/table_figures.py --pattern random --seed 1
python3 model/tools/table_figures.py --pattern sequential --seed 1
```

The table is filled with 262,144 distinct keys through the insert rules of
the specification (primary, alternate, one relocation, 16-entry stash) and
measured at each quarter. A hit lookup is a lookup of every inserted key. A
miss lookup is one of 20,000 keys that were never inserted. The random
pattern draws both key halves at random. The sequential pattern uses 16 node
addresses handing out TEIDs in order, as gateways do.

```
pattern random, seed 1, stash 16, depth 1, overflow bits sticky, stash return off, 20000 absent keys, 26 s
    keys    load  insert_fails  relocations  stash  hit_reads  hit_alternate  miss_reads  overflow_buckets
   65536   0.125             0           12      0     1.0090         0.0090      1.0021            0.0021
  131072   0.25              0          268      0     1.0336         0.0336      1.0144            0.0149
  196608   0.375             0         1570      3     1.0701         0.0701      1.0433            0.0437
  262144   0.5              45         5890     16     1.1180         0.1180      1.0911            0.0927
```

| Figure at 262,144 keys | Random | Sequential TEIDs | SRAM budget |
|---|---|---|---|
| Buckets read per hit lookup | 1.118 | 1.119 | at most 1.25 |
| Buckets read per miss lookup | 1.091 | 1.090 | |
| Slot 0 overflow bits set | 9.27% | 9.28% | |
| Relocations | 5,890 | 5,924 | |
| Stash entries in use | 16 of 16 | 16 of 16 | |
| Insert failures | 45 | 60 | |

For a table that was only filled, the lookup cost meets the 1.25 buckets that
the SRAM budget assumes, with a tenth to spare. Churn changes that (below).
The Feistel mix makes sequential TEIDs behave like random keys.

The table does not hold its full 256K keys. At 262,144 keys the stash is
full, and 45 random keys (60 sequential) have found both buckets full, no
resident that can move, and no free stash entry, so they are steered by
fallback and counted in INSERT_FAILS. That is 0.02% of the keys at full
load, and none at three quarters (row C7 of the Design review). A second
relocation step or a stash of 64 entries closes it for a fill, but not under
churn (below).

## Churn at full load

```
python3 model/tools/table_figures.py --pattern random --seed 1 --churn 262144
```

After the fill, each step removes a random resident key and inserts a fresh
random key, so the table stays full while its keys turn over once. This is
what steady traffic does to the table, since sessions come and go.

```
   churn     keys  insert_fails  relocations  stash  hit_reads  miss_reads  overflow_buckets
       0   262144            45         5890     16     1.1180      1.0911            0.0927
   65536   261866           278        11995     16     1.1625      1.1433            0.1470
  131072   261601           543        17618     16     1.1957      1.1925            0.1959
  196608   261305           839        22918     16     1.2202      1.2372            0.2406
  262144   260982          1162        28129     16     1.2383      1.2778            0.2815
```

The overflow bit is set whenever a key goes to its alternate bucket and is
cleared only by a flush, so it accumulates. After one turnover 28% of buckets
carry it. A lookup of a missing key then costs 1.278 buckets, above the 1.25
that the SRAM budget assumes, and a hit 1.238. Both were still rising at the
end of the run. Insert failures also grow, to 1,162 in one turnover, because
the stash stays full and the failed keys are lost from the table. The run
took about 100 s.

## Candidate fixes under churn

```
python3 model/tools/table_figures.py --pattern random --seed 1 --churn 262144 --stash 64
python3 model/tools/table_figures.py --pattern random --seed 1 --churn 262144 --depth 2
python3 model/tools/table_figures.py --pattern random --seed 1 --churn 262144 --depth 2 --stash 64
python3 model/tools/table_figures.py --pattern random --seed 1 --churn 262144 --stash-return
python3 model/tools/table_figures.py --pattern random --seed 1 --churn 262144 --overflow-bits 2
python3 model/tools/table_figures.py --pattern random --seed 1 --churn 262144 --depth 2 --stash-return --overflow-bits 2
```

These options exist only in the measurement. `--depth 2` adds a second
relocation step: when no resident can move to its alternate bucket, one
resident of that alternate bucket moves on to its own alternate first.
`--stash-return` moves a stash entry into a bucket slot as soon as one of its
two buckets frees a slot. `--overflow-bits 2` replaces the sticky bit with a
2-bit count of the bucket's keys that live elsewhere, decremented when one of
them is removed and sticky once it reaches 3.

| Table | Fails in the fill | Fails in one turnover | Hit reads after | Miss reads after | Flagged buckets after |
|---|---|---|---|---|---|
| as specified (stash 16, one step, sticky bit) | 45 | 1,162 | 1.238 | 1.278 | 28.2% |
| stash 64 | 0 | 1,088 | 1.239 | 1.278 | 28.2% |
| two relocation steps | 0 | 91 | 1.245 | 1.286 | 28.7% |
| two steps, stash 64 | 0 | 36 | 1.244 | 1.288 | 28.7% |
| stash return | 45 | 1,124 | 1.238 | 1.279 | 28.2% |
| 2-bit overflow count | 45 | 1,162 | 1.238 | 1.188 | 18.9% |
| two steps, stash return, 2-bit count | 0 | 53 | 1.244 | 1.190 | 19.3% |

A larger stash only delays the failures, and returning stash entries hardly
helps, because the stash refills faster than its buckets free slots. The
second relocation step removes most failures, and the 2-bit count brings the
cost of a miss back under 1.25. No option tried here lowers the cost of a
hit, which rises with churn because keys that went to their alternate bucket
never move back while their primary bucket has room. After one turnover the
share of hit lookups that read the alternate bucket is 0.238 to 0.245, above
the 0.21 that the SRAM budget can take (row C9 of the Design review), and it was
still rising at the end of the run.

## Pending log span

```
python3 model/tools/log_span.py --length 1514 --direct-rate 0.9 --duration-ms 150
python3 model/tools/log_span.py --length 1514 --direct-rate 0.0 --duration-ms 150
python3 model/tools/log_span.py --length 60 --direct-rate 0.9 --duration-ms 100
python3 model/tools/log_span.py --length 1514 --direct-rate 0.9 --duration-ms 150 --start together
python3 model/tools/log_span.py --length 1514 --direct-rate 0.0 --duration-ms 150 --start together
python3 model/tools/log_span.py --length 1514 --pending-rate 0.05 --direct-rate 0.9 --streams 1 \
    --share 1 --timeout-us 20000 --key-life-ms 60 --duration-ms 60
```

Tap 0 of the 4x4 variant carries 1 Gb/s of G-PDUs of keys that no message
ever binds, 20 keys at a time at 50 Mb/s each. Each key sends for 30 ms and is
then replaced, so every record waits for the 30 ms timeout and leaves by the
fallback release. The keys are chosen so that one in ten releases into
analyzer 0. Tap 1 sends analyzer 0 another 0.9 Gb/s of hashed frames
directly, so analyzer 0 is offered exactly 1 Gb/s. In the staggered runs the
keys start one every 1.5 ms. In the together runs all 20 start on the same
cycle, as after a flush or a restart with traffic running, and their queues
time out together.

The log holds 479,232 pairs. A 1,514-byte frame takes 192 pairs (header, 190
data pairs, and one pair to reach the next 4-word unit), and a 60-byte frame
10 pairs.

| Case | Peak pairs | Of the log | Longest record life | Early timeouts | Record drops | Egress drops |
|---|---|---|---|---|---|---|
| 1,514 bytes, analyzer 0 at 0.9 Gb/s | 468,288 | 97.7% | 30,006.9 us | 0 | 0 | 0 |
| 1,514 bytes, no direct traffic | 468,288 | 97.7% | 30,006.9 us | 0 | 0 | 0 |
| 60 bytes, analyzer 0 at 0.9 Gb/s | 446,530 | 93.2% | 30,006.9 us | 0 | 0 | 0 |
| 1,514 bytes, together, analyzer 0 at 0.9 Gb/s | 470,208 | 98.1% | 30,129.8 us | 0 | 0 | 0 |
| 1,514 bytes, together, no direct traffic | 468,480 | 97.8% | 30,016.0 us | 0 | 0 | 0 |
| one 50 Mb/s key, 20 ms timeout, analyzer at 0.9 Gb/s | 15,744 | 3.3% | 20,000.0 us | 0 | 0 | 0 |

The log holds 30 ms of 1 Gb/s pending traffic in every case, and a record
never outlives the timeout by more than 130 us. The margin is thin. At 1,514
bytes the log has 9,000 to 11,000 pairs to spare, which is 0.6 to 0.7 ms of
line rate. Frame lengths just under 1,514 bytes pad slightly worse (1,497
bytes takes 190 pairs for 1,521 bytes on the wire), so the worst length needs
about 0.1% more than the figures above.

The last row is the case of row R1 of the Design review: a key waiting 20 ms
and released into an analyzer that already carries 0.9 Gb/s. The release
takes only the spare 0.1 Gb/s, while the key keeps arriving at 0.05 Gb/s, so
its queue took a further 17 ms to drain (152 records). Each record still leaves within the
timeout of its own arrival, because the queue is served in order, and no
frame was dropped.

## Release order, before and after

The first runs used a release that served each analyzer's draining queues
oldest queue first, with a queue's blocked head holding back younger queues
of the same analyzer, and records that were not aligned to 4-word units. When
all 20 queues time out together, the queues of one analyzer then leave one
after another, and the records of the last of them pin the tail of the
circular log for up to 4 ms past the timeout. The log filled.

The specification's release sends, among the 64 active queues, the record
that arrived first of those whose analyzer has room. The oldest record in the
log is then always among the next to leave, so the tail follows the timeout.

| Case (1,514 bytes) | Before: peak pairs | Early timeouts | Record drops | Longest life | After: peak pairs | Early timeouts | Record drops | Longest life |
|---|---|---|---|---|---|---|---|---|
| together, analyzer 0 at 0.9 Gb/s | 479,219 (full) | 32 | 164 | 34,067.0 us | 470,208 | 0 | 0 | 30,129.8 us |
| together, no direct traffic | 479,219 (full) | 22 | 123 | 30,934.8 us | 468,480 | 0 | 0 | 30,016.0 us |
| staggered, analyzer 0 at 0.9 Gb/s | 465,849 | 0 | 0 | 30,000.0 us | 468,288 | 0 | 0 | 30,006.9 us |

The staggered peak grew by 2,439 pairs because each record now rounds up to a
whole 4-word unit.

## Not checked

- The model releases a record as soon as egress space allows, with no SRAM
  latency and no lane hand-over time. The RTL will hold records slightly
  longer, and the thin margin above has to cover that.
- The egress model frees a frame's space when its last byte leaves, which
  makes releases slower than with the RTL's cut-through, not faster.
- Only the 4x4 variant was run. The 2x6 variant has more analyzers to spread
  releases over and fewer taps, and is not expected to be worse.
- Only one turnover of churn was run, and no keys from a real capture.
- No rule that moves a key back to its primary bucket was tried, so the
  rising cost of a hit under churn has no measured fix.
