# Reference model

`npbmodel` is the bit-exact Python model of the distributor core. It decides
the analyzer of every frame, the order of every release from the pending log
and the value of every counter register, following the Specification chapter
as if the engine applied requests one at a time in engine order. It uses the
standard library only.

At import the model reads the two SystemVerilog packages (`rtl/pkg/npb_pkg.sv`
and `rtl/pkg/gtp_pkg.sv`), the register map chapter, and the port table and
session map entry of the data formats chapter. Message codes, element
layouts, hash constants, field widths, SRAM bases, queue counts, limits,
register addresses, register field widths and reset values come from there
and are never restated in the model. A declaration or table row that the
reader cannot parse raises `PackageError`.

The table, stash contents, pending log, record headers and queue descriptors
are held as 36-bit SRAM words with even parity in `dq[35]`, laid out as in the
data formats chapter. They match the RTL's words wherever the same requests
have been applied in the same order, which for the log holds only where the
order of records is fixed. A table slot that fails parity reads as empty.

## Running it

```
model/tools/run_model.py stimulus.jsonl -o expected.jsonl
model/tools/run_model.py --arrival stimulus.jsonl -o expected.jsonl
model/tools/compare_output.py expected.jsonl observed.jsonl
make model-selftest                   # a few smoke checks, a few seconds
make model-hash-check                 # key_mix, alternate_step and costs against the package, under Icarus
make -j3 model-figures                # table and log measurements, a few minutes
```

`make test` runs the smoke checks and the hash check. The hash check fails
when Icarus is missing.

`run_model.py` exits with status 1 and a message on a malformed line, an
unknown record type, a missing field, a time that goes backwards in trace
mode, a frame that is not valid hexadecimal, or an internal inconsistency
(`ModelError`). It never writes a partial output file.

## Time

Every time in a stimulus or an output is an integer count of core clock
cycles (90 MHz) since the core first left reset. A core soft reset does not
restart that count. The schedules that run from reset (scrubber, age sweep,
timeout tick, control tokens, flush) and the microsecond used by the timeout
and the record header count from the end of the last reset, the microsecond
being cycles divided by 90. The end of the first reset is cycle 0 unless the
`config` record gives another `start`. Internally the model keeps time in
units of 1/9 ns, so the core cycle (100 units), the byte time of an analyzer
link (72 units) and the microsecond (9,000 units) are all exact.

## Stimulus

The stimulus is JSON lines, one object per line, each with a `type`. Blank
lines and lines starting with `#` are ignored.

| type | Fields | Meaning |
|---|---|---|
| `config` | `variant` ("4x4" or "2x6", default "4x4"), `links` (one boolean per analyzer, default all up), `start` (cycle on which the core left reset, default 0), `flush` (boolean, default true) | Optional, and then the first record. An analyzer whose link is up at reset is in service at once. With `flush` the run begins with the table flush that every core reset starts. No record may be earlier than `start`. |
| `frame` | `time`, `tap`, `data` (hexadecimal, without FCS), optional `id` (any JSON value, default the line number), optional `status` ("good", "fcs", "length", "overrun", default "good"), optional `drop` ("full" or "control") | One frame from a tap. A frame with another status only moves the port and lane counters. A frame with `drop` "full" was discarded by its lane at ingress for a full lane buffer, and only moves counters. `drop` is for trace mode only. |
| `write` | `time`, `address`, `data` | A register write, applied on that cycle. RESET[0] restarts every core unit of the model, 16 cycles long; the other RESET bits are not modelled. |
| `link` | `time`, `analyzer`, `up` (boolean) | The synchronized `analyzer_link` input changes. The 10 us filter is applied by the model. |
| `end` | `time` | Stop at this time. Without it the model runs until every pending queue and egress queue is empty. |

There are two modes.

- **Trace mode** (default). `frame` records are in engine order and `time`
  is the cycle on which the engine accepted the request. Times must not
  decrease. The testbench builds this file from the engine's request port,
  so the model follows the RTL's interleaving of lanes. Frames dropped at
  ingress for a full lane buffer are given with `drop` "full" at the cycle
  the lane dropped them.
- **Arrival mode** (`--arrival`). `time` is the cycle on which the last word
  of the frame left the receive FIFO, and records may be in any order. The
  model sorts frames by time, then tap, then line, and takes that as engine
  order. Use it only for directed tests where frames of different taps are
  more than the specification's cross-tap window apart.

In both modes the model applies the control-rate token bucket (full at
reset) at the frame's time, as the engine does, so a control message without
a token is answered discard and counted in the lane's FRAMES and GTPC and in
CONTROL_DROPS. A trace should therefore give such a message as an ordinary
`frame` record. `drop` "control" describes a discard by the lane before the
engine, which the specification no longer has. It is still read, moves only
the port counters and CONTROL_DROPS, and is meant only for older traces.

A run that the testbench splits at a core reset is given to the model as one
stimulus per segment. The `config` record of a later segment names the cycle
on which the core left that reset as `start` and the `links` as they were at
that moment, and keeps `flush` true, because the specification has every
core reset start a flush. The first segment also begins with the flush,
since the power-up reset is a core reset, so GTP frames in the first 524,288
cycles (5.8 ms) are steered by fallback and bind nothing. A directed test that
wants to bind sooner can give `flush` false, and then no longer describes the
RTL's first 5.8 ms.

A short stimulus, with the frame data cut for the example:

```
{"type": "config", "variant": "2x6"}
{"type": "write", "time": 10, "address": 5, "data": 2000}
{"type": "frame", "time": 900, "tap": 0, "id": "gpdu-1", "data": "020000000002..."}
{"type": "frame", "time": 1400, "tap": 1, "id": "create-1", "data": "020000000002..."}
{"type": "link", "time": 90000, "analyzer": 2, "up": false}
{"type": "end", "time": 900000}
```

`npbmodel.build` has small functions that build Ethernet, IPv4, IPv6, UDP,
GTP-U and GTPv2-C frames with the elements the model reads, for writing such
files.

Directed tests in Python can drive `npbmodel.core.Model` directly through
`frame`, `write`, `link`, `advance` and `run_out`. Its constructor leaves the
token bucket and the starting flush off (`control_rate=False`, `flush=False`)
unless asked, so a test can bind keys from the first microsecond and send
control messages faster than the control rate. `run_model.py` turns both on.

A `write`, `link` or `end` record takes effect at its time, after every frame
with a smaller time and before every frame with the same or a larger time.
Internal events (transmission, release, timeout, link filter, hold time,
rebind pass, scrubber, age sweep) due at the same time as a record happen
before it.

## Expected output

The output is JSON lines, in the order in which the model produced them.

| type | Fields | Meaning |
|---|---|---|
| `decision` | `id`, `tap`, `time`, `disposition` ("direct", "pending", "fallback", "discard"), `analyzer` (or null), `queue` (or null) | One per good frame accepted by the engine, in engine order, as `engine_response_t` would give it, including control messages discarded for want of a token. |
| `tx` | `analyzer`, `port`, `index` (0, 1, ... per analyzer), `id`, `tap`, `path` ("direct", "fallback", "release", "timeout"), `key` ([address, TEID] or null), `time` (cycle on which the frame entered the egress queue), `data` (hexadecimal) | One per frame sent, in the order in which the analyzer port sends it. |
| `egress_drop` | `analyzer` (or null), `id`, `tap`, `time`, `reason` ("full", "log" or "reset") | A lane frame dropped by a full egress queue, a record dropped from a full log, or a frame lost in an egress queue or the log by a core reset. |
| `lane_drop` | `id`, `tap`, `time`, `reason` | A control message that found no token (reason "control"), after its `decision` record. |
| `queue` | `event` ("open", "bind", "timeout", "early_timeout", "done", "dropped"), `queue`, `key`, `time` | Pending queue history, for debugging and for choosing safe times in a test. |
| `registers` | `values`: object from register address (`"0x0400"`) to value | Every counter register, the analyzer SESSIONS, VIRTUAL_LOAD and STATE registers, and the pending QUEUES and LOG_USED registers at the end of the run. |
| `state` | free-form | Sessions, queues, log peak and analyzer state at the end. Not for comparison. |

## What a checker may compare

The model is exact about decisions and order, and only approximate about
time. A checker should compare:

- for each analyzer, the multiset of frames sent (`id` and `data`);
- for each analyzer, the relative order of frames of one tap that share a
  `key`, and of frames of one `key` from different taps whose last bytes
  reached their tap ports at least the specification's cross-tap window
  apart;
- for each analyzer, the relative order of frames of one tap whose `path` is
  "direct" or "fallback";
- every counter register, except where a case below applies.

The order of frames of different keys, and of a release against direct
frames of other keys, is free, as the specification's order guarantees say.

`compare_output.py` applies these rules. The observed file holds `tx` records
(`analyzer`, `id`, `tap`, `data` are enough) and one `registers` record in the
formats above. It prints each difference and exits with status 1 on any
difference, on an unreadable file, or when the observed file has no
`registers` record and `--frames-only` is not given. The cross-tap order rule
needs arrival times, which the output does not carry, so the tool checks order
only within one tap. `--exact` adds the timing-dependent counters listed
below.

The model drains a bound queue as soon as egress space allows, with no SRAM
latency, and treats the lane hand-over as instantaneous (the in-flight count
is always zero). A frame of a key that arrives while the RTL is still
draining its queue is therefore answered pending by the RTL and direct by the
model. Its analyzer and its order are the same either way, but `path`,
ENQUEUED, RELEASED and the analyzer RELEASED differ. A test that compares
those should leave between a binding and the next frame of the key the
queue's time on the analyzer link (12.3 us per queued 1,518-byte frame) plus
50 us for SRAM and hand-over latency. The 50 us is a margin chosen for the
model, not a derived bound. The `queue` records show when the model's drain
ended.

Timers are placed at one point of their permitted window:

| Event | Model |
|---|---|
| Timeout | On the first 8 us tick at or after creation microsecond plus PENDING_TIMEOUT. |
| Link filter | Exactly 10 us after the input's last change. |
| Hold time | Exactly HOLD_TIME (at least 1,000 us) after the filtered link comes up. |
| Rebind pass | Two map entries a cycle, starting on the cycle the loss takes effect, with no cycles taken by the engine. |
| Age sweep | Every session at once, at each whole second from reset that is a multiple of AGE_PERIOD as it reads at that second. |
| Scrubber | Bucket `b` at `b`/262,144 of each second, the stash after the last bucket, changes and returns applied at once. |
| Flush | The table, map, stash, fragment table and queues change at once on the cycle of the CONTROL[0] write or at the end of a core reset. For exactly 524,288 cycles after that (one table pair a clock) GTP frames are steered by fallback, REQ_HASH frames and later fragments go direct by their own flow hash, the fragment table is neither read nor written, and a second CONTROL[0] write is ignored. |

A test should keep frames and control messages at least 10 us away from each
of these. A core reset loses whatever the core held. The model reports every
frame still in an egress queue or the log as lost, while the RTL may already
have passed the head of an egress queue to the MAC, so a test should let
egress drain before a core reset if it compares the frames around it.

The egress model drains at 1 Gb/s with 24 bytes of preamble, FCS
and gap per frame, and frees a frame's space only on the first clock after its
last byte has left. A release starts a record only while the egress queue
holds at most 380 words.
The RTL frees space earlier, so where the model shows no egress drop the RTL
must not drop either, but the converse does not hold. DROPS, RECORD_DROPS,
EARLY_TIMEOUTS and LOG_USED should be compared only in tests built to make
them exact (zero, or far beyond the limit).

## Measurements

`make -j3 model-figures` runs `tools/table_figures.py` and `tools/log_span.py`
with fixed seeds and writes their results under `build/model-py/`. The table
figures fill the table with 262,144 keys, then replace one key at a time for
one full turnover. The churn cases are the specified table with the
scrubber's returns at 150,000 replacements to one scrubber pass, the same
without returns, and the table with a 64-entry stash or a second relocation
step. The churn removes a key at once, where the design leaves a stale slot
for the scrubber, so its failure counts are a lower bound. The figures and
what they show are recorded under `runs/`.
