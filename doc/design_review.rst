Design review
=============

The plan was worked through with concrete cases before design work began:
rates, buffer depths, clock crossings, resources and pins. Each fault found is
listed with its failing case, its severity, the fix or the reason for none,
and the test or run that must show the fix. Rows R1 to R13 are the faults
found in the first plan, C1 to C5 those found in the corrected plan, and C6
onward those found by the derivations of the budgets chapter and the model's
measurements. Row C16 comes from the parse rate derived in the specification.
Rows M1 onward are the findings of the protocol models. Rows S1 to S10 come
from a review of the grouped SRAM writes, the pending reads ahead of the lock
and the session table chosen in run 2026-12-22-table-churn, given only the
requirements, the budgets, the formats, the SRAM timing budget and the
specification's table, pending and SRAM controller sections.

A name that begins with ``test_`` is a pytest test of the reference model in
tests/model. A top-level case runs in both variants in the top-level
testbench. A unit testbench case is named by the selection that runs it
alone (``+only`` or ``+test``), and a run by its directory under runs. A
Murphi case is a directed case in tests/cases/murphi, taken from a model's
counterexample. The model tests replay all ten of them, the pending queue
manager's testbench replays the five that concern the manager, and the
top-level testbench replays none yet. In run 2026-12-21-murphi every
protocol model passes, and every copy of a model with one of its rules
switched off fails.

The last column gives the result of each covering test or run. For rows R1
to R13 and M1 to M5 it is the result on commit 4a22f03, from run
2026-12-22-review-status unless the entry names another run. There the model
tests are those of ``make test-model`` (117 pass), and the top-level cases
those of ``make test-top-all`` on that commit (104 of 104 runs pass). For rows
C1 to C16 and S1 to S10 it is the present result. A result given on 9beb111
was run on that commit and is listed in run 2026-12-23-review-status, and
every other figure names the run that made it. The RTL has not changed since
9d0439e, so a figure of 9d0439e, ac46915 or 72ac443 is one of the present RTL.
The last CI run, from a fresh clone of 95e3188, passed 124 of the 126 top-level runs, and the
other two are the strict expected failure ``freed_session_reserved`` in both
variants. An entry marked not run was not run on the present tree, and the
figure beside it comes from the run it names. An entry marked planned does not
exist yet.

.. list-table::
   :header-rows: 1
   :widths: 5 26 7 22 20 20

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
     - Result
   * - R1
     - A 50 Mb/s key waits 20 ms and has 125 KB queued. Released at the lane
       copy rate into an idle analyzer, the 24 KB egress queue drops about
       38 KB although the analyzer is offered 50 Mb/s on average. With
       0.9 Gb/s of bound traffic on the analyzer, any backlog above 27 KB
       drops.
     - high
     - Releases wait for egress space and never drop, and the egress queue is
       work-conserving. Record lifetime is derived again under C2.
     - ``test_r1_release_into_idle_analyzer``,
       ``test_r1_release_into_loaded_analyzer``, egress testbench ``backlog``
     - model tests pass; egress testbench ``backlog`` passes
       (``make egress-test``, 4 and 6 analyzers)
   * - R2
     - An analyzer goes down at 0, the pass starts at 10 us, the link is back
       at 210 us. A pass testing "analyzer down" leaves 11K old sessions on
       it, one testing "analyzer equal" moves sessions made after recovery.
       Three losses in turn need 1.29 ms with one pass each.
     - high
     - Down-epoch per analyzer stamped into each session, one pass that moves
       stale sessions and extends for a full turn at each loss, and a hold
       time longer than a pass (at least 1,000 us).
     - ``test_r2_link_back_during_pass``, ``test_r2_three_losses_2x6``,
       ``test_r2_each_loss_cleared_within_1ms``, top-level cases ``link_loss``,
       ``link_flap`` and ``three_losses``, long case ``rebind_full_length``,
       table testbench ``link`` and ``rebind``, run 2026-12-21-rebind
     - model tests pass; ``link_loss``, ``link_flap`` and ``three_losses`` pass
       in both variants, SESSIONS of each lost analyzer 0 at its 1 ms read;
       ``rebind_full_length`` passes in both variants, 158 (4x4) and 108 (2x6)
       sessions moved and SESSIONS 0 at the read 1 ms after the loss; table
       testbench ``link`` passes (seeds 1 and 2, both variants);
       ``make rebind-test`` passes (both variants, the last of 600 moves within
       1,820 clocks in 4x4); the 689 us of 2026-12-21-rebind was not run again
   * - R3
     - A tap cable is pulled with both receive FIFO pointers at 200. The
       receive side restarts at 0 and the core reads 824 words of old frames.
       SRAM FIFOs fail the same way, and lookups in flight never return.
     - high
     - Every crossing FIFO resets as a whole through a reset handshake, the
       reader drops and counts a partial frame, and SRAM clients reissue.
     - top-level cases ``reset_rx``, ``rxc_stop``, ``reset_sram`` and
       ``lane_backpressure``, port loopback testbench (receive reset
       mid-frame), SRAM controller testbench (SRAM reset mid-traffic),
       pending testbench ``restart``, table testbench ``restart``
     - the four top-level cases pass in both variants; table testbench
       ``restart`` passes (seeds 1 and 2, both variants); pending testbench
       ``restart`` passes (seeds 1 to 5); SRAM controller testbench passes
       (``make sram-test``); port loopback testbench passes
       (``make sim-shell``)
   * - R4
     - The first SPI word after board reset is shifted by two bits and can
       write the wrong register. A core reset alone while the toggle is high
       replays the last word, and a repeated core soft reset never ends.
     - high
     - Chip select clears the shift logic, and each toggle reference is
       loaded from its synchronized input when its reset ends.
     - top-level cases ``first_spi_word``, ``reset_core`` and
       ``reset_board``, host port testbench (first word after board reset,
       core reset during a word, core soft reset)
     - the three top-level cases pass in both variants; host port testbench
       passes (``make host-test``, 62 checks)
   * - R5
     - Weight 1 with 5,000 sessions gives load 60,000. Raised to weight 4,
       the load falls only to 45,000 when all those sessions end, so the
       analyzer gets no new session. Lowered, the load underflows.
     - medium
     - True session count per analyzer, and the virtual load recomputed from
       it by shift and add at every weight write.
     - ``test_r5_weight_change_with_live_sessions``, top-level cases
       ``weight_live`` and ``weights``
     - model tests pass; both top-level cases pass in both variants
   * - R6
     - A phone holds an internet and an IMS connection on one pair of S11
       TEIDs. Deleting the internet connection frees the session, and every
       IMS G-PDU then waits the timeout and leaves by fallback.
     - high
     - PDN connections counted per session, freed at zero or by ageing, and a
       bind of a bound key moves the key. Made idempotent under C5.
     - ``test_r6_two_connections_one_deleted``,
       ``test_r6_sgw_relocation_session_follows``, top-level case
       ``pdn_connections``
     - model tests pass; ``pdn_connections`` passes in both variants
   * - R7
     - Release access bearers and downlink data notification were hashed on
       the node five-tuple, create bearer messages did not bind, and End
       Markers and later fragments were hashed, so three subscribers in four
       reached the wrong analyzer and every VoLTE G-PDU waited the timeout.
     - high
     - Every GTPv2-C message with a header TEID is steered by key, bearer
       messages bind their F-TEIDs, End Markers go by key, and later
       fragments follow a 64-entry fragment table.
     - ``test_r7_subscriber_messages_by_key``, top-level cases
       ``bearer_idle``, ``gpdu_fragments`` and ``gtpc_session`` (end marker),
       table testbench ``fragments``
     - model tests pass; the three top-level cases pass in both variants; table
       testbench ``fragments`` passes (seeds 1 and 2, both variants)
   * - R8
     - A binding lands at t0, frames f3 and f4 are answered pending at
       t0 + 0.5 us and t0 + 1.2 us, the drain reads the last linked record at
       t0 + 4.3 us and binds the key, and f5 goes direct ahead of them.
     - high
     - In-flight count per queue, and the key is bound only by a drain end
       that the engine sees with a zero count, on the same ordered path as
       the logged reports.
     - ``test_r8_direct_frame_after_bind_keeps_order``, Murphi cases
       ``r8_bind_during_handover``, ``r8_timeout_during_handover`` and
       ``count_update_same_clock`` (model and pending testbench), top-level
       cases ``user_before_control``, ``user_between_control`` and
       ``drain_race``
     - model tests pass, including the three Murphi cases; pending testbench
       ``murphi`` passes; the three top-level cases pass in both variants with
       no expected-failure mark, with 108 of the 152 frames of ``drain_race``
       in the checker's drain-end window
   * - R9
     - Each DQ pin needs output registers on the SRAM clock and an input
       register on a capture clock, which an ECP5 I/O cell cannot hold.
     - high
     - Every SRAM I/O register on ``sram_clk``, and the forwarded clock from
       its own output register on a second PLL output.
     - SRAM timing budget chapter, run 2026-12-21-sram-ooc, runs
       2026-12-21-shell-2x6 and 2026-12-22-core-loop
     - not run; ``sram_core_clk`` met at 145.90 MHz in the 2x6 route of
       d0d2fbc, the RTL of this tree (run 2026-12-22-core-loop)
   * - R10
     - Four taps send three 1518-byte frames each to analyzer B, then lane 3
       gets a bound frame for idle analyzer A, which leaves 47.4 us after it
       arrived.
     - high
     - 64-bit egress write ports, lanes that pass a busy queue, the MAC passing
       frames through, and egress starting once the copy begins. 30.29 us in
       the budgets chapter.
     - top-level case ``r10_burst``, long case ``line_rate_1518``, egress
       testbench ``burst``
     - ``r10_burst`` passes in both variants, frame out 26.04 us after arrival
       (26,039 ns in 4x4, 26,041 ns in 2x6); ``line_rate_1518`` passes in both
       variants, probes out 26.03 to 26.05 us after arrival with the other taps
       at line rate; egress testbench ``burst`` passes (``make egress-test``, 4
       and 6 analyzers)
   * - R11
     - A tap full of two-F-TEID modify bearer requests is 899K messages a
       second, 17.1M accesses, and with other traffic reaches 95.3M to 103M
       of 93.3M.
     - medium
     - The 93.3M figure is kept. The control rate is 150,000 messages a
       second with a token bucket, and messages above it are dropped at
       ingress and counted.
     - top-level cases ``control_rate`` and ``control_rate_full_length`` (1.5
       ms), full-length cases ``control_rate_with_user`` and
       ``control_above_rate`` (``make test-top-long``)
     - ``control_rate`` and ``control_rate_full_length`` pass in both variants
       with no expected-failure mark; ``control_rate_with_user`` and
       ``control_above_rate`` pass in both variants over their 2 ms windows,
       the first with no drop and the second with no drop other than 257
       CONTROL_DROPS of 600 messages
   * - R12
     - With the source VLAN tag, an analyzer offered exactly 1 Gb/s of
       64-byte frames must send 1.048 Gb/s and drops 4.5% once its queue is
       full.
     - medium
     - None in the first release. The tagged limit is 95.5% of line rate for
       64-byte frames and is recorded with the tag change.
     - ``vlan_95_percent`` (planned, with the tag change)
     - not built: no such case exists, and the tag change has not been made
   * - R13
     - The rebind pass and a lookup both read a stale session before either
       writes, both move it, and the old analyzer's count drops twice.
     - medium
     - Every change to a session map entry goes through one
       read-modify-write port.
     - ``test_r13_lookups_meet_the_pass``, top-level case
       ``stale_lookups``, Murphi case ``pass_meets_lookup`` (model)
     - model tests pass, including the Murphi case; ``stale_lookups`` passes in
       both variants
   * - C1
     - One subscriber's PDN connections on S5/S8, or S11 and S5/S8 tapped
       together, each have their own sender F-TEID, so the subscriber is split
       over several sessions and analyzers.
     - high
     - The IMSI of a create session request is bound as a key. The session
       is that of the IMSI key, else of the sender F-TEID key, else new. The
       SRAM budget counts the IMSI key.
     - ``test_c1_imsi_key_across_s11_and_s5``,
       ``test_imsi_reuse_two_pdn_on_s5``, top-level case ``imsi_sessions``
     - model tests pass, and ``imsi_sessions`` passes in both variants with no
       expected-failure mark, on 9beb111
   * - C2
     - A release fills the egress queue, and bound frames to the same
       analyzer are dropped below 1 Gb/s.
     - high
     - A release starts a record only while the egress queue holds at most
       two maximum frames, which leaves more than one maximum frame per lane
       plus one. The rule of one frame per lane plus one still dropped 1 to 4
       of about 800 direct frames in the 2x6 variant at 0.9 Gb/s of jittered
       direct traffic, and the tighter threshold dropped none on the same six
       seeds. The release sends the oldest record first, so each record
       leaves the log within the timeout, as derived in the budgets chapter.
     - ``test_c2_release_waits_for_two_frames``,
       ``test_c2_release_beside_bound_traffic_drops_nothing``, egress
       testbench ``release`` (0.6 Gb/s direct, no drop), pending testbench
       ``pacing``
     - model tests pass. Egress testbench ``release`` passes with 4 and 6
       analyzers, 552 and 548 frames with no drop (``make egress-test``), and
       pending testbench ``pacing`` passes in both builds. All three run on
       9beb111 and in CI
   * - C3
     - Keys bound by fallback exhaust the session map, or are never rebound
       or freed.
     - high
     - Sessions 0 to 63 are reserved for timed-out keys, moved by the rebind
       pass, and their slots count idle scrubber passes and are cleared at
       AGE_LIMIT.
     - ``test_c3_fallback_key_moved_by_pass_and_aged``, pending testbench
       ``timeout``, top-level cases ``control_long_after_user`` and
       ``pending_timeouts``
     - model tests pass, pending testbench ``timeout`` passes in both builds,
       and both top-level cases pass in both variants with no expected-failure
       mark, on 9beb111
   * - C4
     - 4,096 pending queues run out within the stated rate: 5,000 unbound
       64-byte keys arrive in 3.4 ms.
     - high
     - 45,056 queues with descriptors in the SRAM, allocated as a ring in
       creation order, with an on-chip state per queue. The log keeps
       958,464 words, which holds 30.2 ms of any frame size.
     - ``test_c4_five_thousand_new_keys``,
       ``test_queue_pool_full_times_out_the_oldest``,
       ``test_log_full_drops_oldest_records``, pending testbench ``pool_full``
       and ``log_full``, run 2026-12-21-model-table (log span), top-level case
       ``pending_store_full`` (``make test-top-long``)
     - model tests pass, and pending testbench ``pool_full`` and ``log_full``
       pass, on 9beb111. ``pending_store_full`` last passed in both variants on
       4a22f03 (2,534 frames each, run 2026-12-22-review-status) and has not
       been run on the present pending queue manager. The log span of
       2026-12-21-model-table was not run again
   * - C5
     - A retransmitted accepted delete session response frees a session
       still in use.
     - high
     - Connection keys inserted by accepted create session responses and
       removed through the delete key of the request. A repeated response
       finds no delete key and changes nothing.
     - ``test_c5_retransmitted_delete_response``, top-level case
       ``pdn_connections`` (repeated response)
     - model tests pass, and ``pdn_connections`` passes in both variants, on
       9beb111
   * - C6
     - In the 4x4 variant, 4 Gb/s of 64-byte frames with 1 Gb/s of them
       pending needs 106.41M SRAM accesses of 93.33M. The lane buffers fill
       and frames are dropped at ingress.
     - high
     - The SRAM controller holds up to four writes and sends them in runs,
       so the budget's mixes reach 89.79% to 93.78% of the SRAM clock in the
       controller's unit testbench, which gives 119.7M words a second at the
       lowest. The row stays open until the mix runs at the top level.
     - ``make sram-rate`` (in CI), long case ``pending_mix_64``
       (``make test-top-long``)
     - open at the 70% floor. ``make sram-rate`` passes on 9beb111, where the
       4x4 mixes of 64-byte pending frames give 89.35% to 91.27% of the SRAM
       clock. ``pending_mix_64`` passes in both variants on 9d0439e with no
       drop (run 2026-12-23-pending-lock). Its table is never full, so it does
       not load the pins at the chapter's word rate, and in a counting copy of
       the testbench on 7574154 the SRAM pins were busy in 59.7% of the SRAM
       clocks in 4x4 (run 2026-12-23-release-checks). With inserts and misses
       at saturated counts the mix needs 114.30M, 122.5% of 93.33M and 95.5% of
       119.7M (run 2026-12-23-budgets)
   * - C7
     - At 256K random keys the model finds 45 insert failures (60 with
       sequential TEIDs), so the table does not hold the 256K keys required.
     - medium
     - Open. Under one turnover of the keys at full load the failures grow
       to 1,162. The model measured a second relocation step (91 failures a
       turnover, none in the fill), a 64-entry stash (1,088), and a second
       step with stash return and the overflow count together (53). The
       returns of C12 are to be measured before a choice is made.
     - run 2026-12-21-model-table, ``test_stash_then_full_table``, top-level
       case ``full_table``
     - open. In the model the chosen table of run 2026-12-22-table-churn loses
       no key in the fill and two turnovers of 262,144 keys at 150,000
       replacements a second, and loses 38 at 900,000 a second with freed
       sessions. The RTL has every insert step and the stash return since
       9d8be9a (run 2026-12-23-table-steps). ``test_stash_then_full_table``
       passes, and ``full_table`` passes in both variants with INSERT_FAILS 51
       (4x4) and 81 (2x6), the model's figures, on 9beb111. The 262,144-key
       figures were not run on the RTL
   * - C8
     - A handle freed and reallocated 16 times between two scrubber visits of
       one of its old slots matches that slot again. At 150,000 allocations a
       second this needs fewer than 9,375 free handles.
     - medium
     - At most seven laps of the handle ring per scrubber pass. Further
       allocations are refused and counted until the pass ends.
     - table unit testbench ``generation_wrap`` (``make table-test``, in CI)
     - fixed. ``generation_wrap`` passes on seeds 1 and 2 of both variants on
       9beb111. Six create exchanges take handle 64 within seven wraps, the
       next five are refused with SESSION_MAP_FULL 10, and handle 64 is taken
       again after a scrubber pass. With the seven-wrap limit taken out of a
       copy of the engine the test fails with 28 failures, among them 6 wraps
       and SESSION_MAP_FULL 0 (run 2026-12-23-review-status).
       ``test_allocation_laps`` of ``make model-selftest`` passes (24 of 24)
   * - C9
     - The mix of 1518-byte pending traffic, 2.80 Gb/s of 64-byte bound
       frames and control at its rate needs 95.13M at the plan's 1.25 buckets
       a lookup.
     - medium
     - Fits at up to 1.14 buckets. The model measures 1.118 on a filled
       table. The overflow count (C11) and the scrubber's return of keys
       (C12) are meant to hold that under churn. The model's ratio of
       alternate reads to lookups at a full table under churn must stay at
       or below 0.14.
     - run 2026-12-21-model-table (1.118 filled, 0.238 alternate reads a hit
       after one turnover, above 0.14), run 2026-12-22-table-churn (the chosen
       table, with returns)
     - open. With returns the model reads 1.126 to 1.132 buckets a hit through
       two turnovers at 150,000 replacements a second, within 1.14, and 1.149
       (engine removal) and 1.160 (freed sessions) at 900,000 a second (run
       2026-12-22-table-churn). Once the overflow counts saturate a miss reads
       2 buckets (row S3), and the mix of this row then needs 98.77M, 105.8% of
       93.33M and 82.5% of 119.7M (run 2026-12-23-budgets)
   * - C10
     - One analyzer carries no direct load. 64 keys of 15.6 Mb/s each are
       bound after waiting 30 ms, 58.5 KB of backlog each, and fill the active
       set. Together with a 65th key of 1 Mb/s the analyzer is offered
       0.999 Gb/s, so their backlogs shrink at 0.6 Mb/s and the set stays
       full for about 50 s. The 65th key waits for an entry, its records stay
       in the log, and the log fills.
     - medium
     - Open. The record lifetime bound of the budgets chapter holds while at
       most 64 queues drain at once. A candidate fix returns the active queue
       with the youngest head to waiting whenever a waiting queue's first
       record is older.
     - top-level cases ``many_long_releases`` with eight queues and
       ``active_set_full`` with 64, which fills the active set but has no 65th
       key
     - open. ``many_long_releases`` and ``active_set_full`` pass in both
       variants on 9beb111. No case builds the 65th key, and the candidate fix
       is not built
   * - C11
     - The overflow bit is set when a key goes to its alternate bucket and was
       cleared only by a flush. In the model, one turnover of 262,144 keys at
       a full table leaves 28% of buckets flagged, and a lookup reads 1.238
       buckets for a hit and 1.278 for a miss, above the SRAM budget, and
       still rising.
     - high
     - The overflow bits of slots 0 and 1 form a 2-bit count of the bucket's
       keys in their alternate bucket, saturating at 3. It goes down when
       such a key is removed or cleared, and a stale slot in an alternate
       bucket is reused only after the scrubber has cleared it.
     - run 2026-12-21-model-table (2-bit count, 1.188 buckets a miss after
       one turnover), ``test_overflow_count_two_bits``,
       ``test_overflow_count_falls_when_scrubber_clears``,
       ``test_stale_alternate_slot_is_not_reused``
     - fixed. The RTL keeps the 2-bit count (run 2026-12-22-table-rtl). The
       model tests pass, and ``bucket_overflow``, ``overflow_count``,
       ``scrubber_return``, ``hit_move_home``, ``insert_guest_move``,
       ``insert_guest_drop`` and ``guest_removal`` pass in both variants
       against the model on 9beb111. The reach check, which replays each
       run's engine order through the model, finds the count falling in each
       of the last four, in ``guest_removal`` after a removal by the engine and
       after a clear by the scrubber. A count of 3 never falls (row S3)
   * - C12
     - Keys never left their alternate bucket. In the model one turnover of
       262,144 keys at a full table raised hit lookups to 1.238 buckets, and
       the overflow count alone, a second relocation step and a 64-entry
       stash did not lower the hit cost.
     - high
     - The scrubber returns a key in its alternate bucket to its primary
       when a slot there is free, and a stash entry to the table. The cost
       is at most 0.26M reads a second. Open until the model measures it.
     - run 2026-12-21-model-table with stash return only (hit cost unchanged),
       run 2026-12-22-table-churn with key returns
     - fixed at 150,000 replacements a second. With key returns (the chosen
       table) the model reads 1.126 to 1.132 buckets a hit through two
       turnovers at that rate and 1.149 at 900,000 a second, above the 1.14 of
       row C9 (run 2026-12-22-table-churn). The RTL returns keys by the
       scrubber, by hit moves and by insert step 2, and stash entries through
       the insert order since 9d8be9a (run 2026-12-23-table-steps).
       ``scrubber_return``, ``hit_move_home``, ``insert_guest_move`` and
       ``two_relocations`` pass in both variants with the reach check on
       9beb111. ``stash_return`` (``make test-top-long``) passed in both
       variants on 72ac443 according to the Status section of the overview,
       and no run record gives that run
   * - C13
     - SGW relocation. The subscriber is on SGW1 with EBI 5. The MME sends a
       create session request with the same IMSI to SGW2, which joins the
       session through the IMSI key, and SGW2's accepted response also has
       EBI 5, so the connection key is already live and the count stays at
       1. The MME then deletes on SGW1, the accepted response removes the
       connection key, the count reaches 0 and the session is freed, and the
       subscriber's traffic through SGW2 goes pending and leaves by fallback.
     - high
     - A connection key also carries a 12-bit tag of the gateway that holds
       the connection (the sender F-TEID of the create session response, the
       header key of the delete request), so the two connections are counted
       apart. The delete key, now state 3, saves the tag with the EBI.
     - ``test_r6_sgw_relocation_traffic_stays``
     - model test passes on 9beb111
   * - C14
     - 1 Gb/s of 64-byte pending frames needs an enqueue and a release every
       60 core clocks. The pending queue manager's single sequencer takes
       about 14 clocks a 64-byte enqueue when the descriptor is cached and
       35 to 45 otherwise, and 30 to 45 clocks a record released, so random
       keys at that rate fall behind and the lane buffers fill.
     - high
     - The descriptor and tail header of a frame are read ahead of the
       lock, up to two frames ahead, and read again under the lock only when
       a write has met either pair. The head header of every active queue is
       kept on chip, and the release sweep reads four entries a clock and
       carries on across a record instead of starting again.
     - ``make pending-rate``, in CI, fails above 60 clocks
     - met. ``make pending-rate`` passes on 9beb111 with 44.1 clocks a 64-byte
       enqueue and 44.9 a released record, and ``rate_mix`` holds the lock 53.9
       clocks a frame with both at once, against 60. These are the figures of
       run 2026-12-23-pending-lock. The margin is small. In ``pending_mix_64``
       (9d0439e) QUEUES still rises from 14 to 36 through the 2 ms window in
       4x4
   * - C15
     - The units measured out of context sum, with the estimates of the
       others, to 68,514 LUTs in the 4x4 variant and 63,898 in the 2x6,
       against the target near 51,000. The table engine with assignment,
       health and in-flight tracking measures 23,406 against 8,500, the
       parser lane 3,066 against 2,400 and the pending queue manager 6,304
       against 5,000.
     - high
     - Open. The device would hold both variants, but the 4x4 core needs
       about 45,000 of the 53,416 LUTs of its region in placement, and
       the netlists of 18:39 on 2026-12-21 did not route for congestion.
       The run records of the units list their reductions.
     - run 2026-12-22-full-size (placement), run 2026-12-21-refinement-stall,
       run 2026-12-22-core-loop (routing), out-of-context runs of the units
     - open for 4x4, met for 2x6. Six function-keeping cuts take the
       netlist from 72,643 to 66,799 LUT4 total (4x4) and from 67,532 to
       62,807 (2x6), and the core region's fill from 96.4% to 85.7% (4x4)
       and from 89.0% to 80.1% (2x6), on aa0389e (run 2026-12-23-core-cuts).
       The 2x6 routes of 8c6eb5b meet every clock on seeds 1 to 4 (core_clk
       92.09, 90.29, 92.74, 92.41 MHz). No 4x4 route of 8c6eb5b had finished
       after about 6,100 s of router1 (run 2026-12-23-release-2)
   * - C16
     - A 1514-byte GTPv2-C message of 365 zero-length elements at 1 Gb/s
       delivers its elements in 1,051 clocks. The parser takes an element in
       four clocks (header, decode, dispatch, skip), 1,460 clocks for the
       message, so the 268 bytes of slack in front of it are spent about 950
       bytes into the elements, the receive FIFO overruns and the frame is cut.
       A message of 292 1-byte elements is parsed in about 1,224 clocks against
       a line time of 1,107, so the second of two such messages back to back
       overruns.
     - medium
     - An element with at most 7 bytes of value that the lane does not
       capture is decided in its header clock and skipped in its decode
       clock, 2 clocks in all, and bearer contexts are entered in 2 clocks.
       The section Parse rate of the specification derives the bound.
     - ``make lane-line-rate`` (in CI) and ``make lane-parse-rate``
     - met. ``make lane-line-rate`` (in CI) and ``make lane-parse-rate`` pass
       on 9beb111. The 29 messages of short elements at 1 Gb/s give no overrun
       in either variant, elements of 0 and 1 bytes take 1.98 to 2.01 clocks,
       and the slowest message, contexts of an empty element and a byte, goes
       at 1.50 bytes a clock
   * - M1
     - A key's queue timed out and its record A1 was released, so the log
       was empty, and the manager sent a drain end while A2 was still in the
       lane hand-over. A2 was logged, and its logged report, behind the drain
       end on the ordered path, was applied as it arrived. The drain end
       then read a count of zero, the slot was rewritten and the queue freed,
       and A2's record was orphaned.
     - high
     - The drain end takes the in-flight count when it leaves the ordered
       path, and logged reports behind it wait until it has left.
     - Murphi case ``drain_end_overtaken_by_logged_report`` (model and
       pending testbench)
     - model test passes; pending testbench ``murphi`` passes
   * - M2
     - A binding found an empty log with A1 in hand-over, and the drain end
       went at once. A1 was logged and released before the busy answer came
       back, the manager waited for records still to come, none came, and
       the queue stayed draining for ever (deadlock).
     - high
     - After a busy answer the manager sends a new drain end as soon as the
       queue is empty again when a record was logged meanwhile, otherwise
       after the next record.
     - Murphi case ``busy_answer_after_late_record`` (model and pending
       testbench)
     - model test passes; pending testbench ``murphi`` passes
   * - M3
     - A lookup decided direct to analyzer 0, and the link loss advanced the
       epoch before its write-back. The frame was copied to analyzer 0's port
       after the loss.
     - medium
     - None in the design, because the port sends whatever the link state.
       The specification bounds it: frames answered after the epoch advance
       go to a survivor, and the testbench allows 1 us after the filtered
       loss.
     - Murphi case ``link_drop_after_decision`` (model)
     - model test passes
   * - M4
     - The specification read each record's analyzer from the map without
       saying whether a release moves a stale session. Reading only, a
       draining queue keeps sending to a lost analyzer until the pass reaches
       its session, up to 0.8 ms.
     - medium
     - A release that meets a stale session moves it through the map port as
       a lookup does.
     - top-level case ``release_during_link_loss``
     - ``release_during_link_loss`` passes in both variants
   * - M5
     - With a 1-bit epoch in the model, down, up and down again during the
       hold time brought the epoch back to the value stamped in a stale
       reserved session, which then named a lost analyzer without being
       stale. The pass length also depends on lookup load.
     - medium
     - The epoch advances only for an analyzer in service, the hold time is
       at least 1,000 us, and a pass takes at most 0.8 ms at full lookup
       load.
     - Murphi cases ``link_flap_in_hold`` and ``hold_floor`` (model)
     - model tests pass
   * - S1
     - Frames F1 and F2 of an uncached, inactive queue with tail R0 are both
       read ahead (descriptor, then header R0). F1 links R1 after R0. F2
       finds both pairs written and reads the descriptor again (tail R1), but
       if it links from the header it read ahead, R0 is given next R2 and R1
       is lost. In a second case F6 of a waiting queue is read ahead, the
       queue then enters the active set, F6 writes R6 as the tail in the
       SRAM, and F7 takes tail R5 from the active entry and links R7 after
       R5, so R6 is lost.
     - high
     - The specification (Pending queues, Enqueue) now says that the enqueue
       takes the queue's state under the lock, takes an active queue's tail
       from its active entry and moves it there, reads again a descriptor
       written after its read ahead, and uses the header read ahead only when
       it is the header of that tail and was not written since. The RTL
       already did so.
     - pending unit testbench cases ``ahead_stale`` and ``ahead_activated``,
       which build the two timelines, with the planted faults
       ``ahead_header`` and ``ahead_link`` (``make pending-faults``), and the
       pipeline Murphi model (planned)
     - fixed. ``ahead_stale`` and ``ahead_activated`` pass in both builds on
       9beb111, in 40 of 40 and 45 of 48 trials on the failing timeline, and
       ``make pending-faults`` catches ``ahead_header`` and ``ahead_link`` in
       both cases. The pipeline Murphi model does not cover the reads ahead and
       was not extended
   * - S2
     - 2x6, 1 Gb/s of 64-byte pending frames, every frame a new key, keys
       bound out of arrival order. Each released record then costs a tail
       header read (+2 words) and each read ahead of an empty queue is lost
       (+2 words), 48 words a frame against the budget's 44, 97.48M words a
       second against 93.33M at 70%.
     - high at the 70% floor, medium at the measured 89.79%
     - New queues are not read ahead while their open waits for the walk,
       and have only the descriptor read ahead until their first record is
       logged. The unit testbench measures 46.96 words of the manager a
       frame against the 44 of the budget's table of operations, which
       leaves out the descriptor write of a queue's first enqueue and the
       descriptor read and write of its binding. With the measured figure
       the 2x6 mix needs 105.21M words a second (112.7% of the 70% floor,
       87.9% of the measured 119.7M). Open at the 70% floor.
     - pending unit testbench cases ``fresh_queue`` and ``new_keys``, with the
       planted faults ``fresh_mark`` and ``opening_mark``, the combined 2x6
       mixes in ``make sram-rate``, and a full-length top-level run of this mix
       (planned)
     - open at the 70% floor. On 9beb111 ``fresh_queue`` passes in both builds
       and fails on both planted faults, and ``new_keys`` gives 46.75 words of
       the manager a frame (22.00 logged, 24.75 bound and released). The
       budgets chapter takes the 46.96 of run 2026-12-23-pending, for 105.21M
       (112.7% of 93.33M). ``make sram-rate`` gives 88.70% to 90.41% for the
       2x6 mixes, offered at 91.53M, the chapter's figure before this row.
       ``pending_mix_64`` passes in 2x6 on 9d0439e (run
       2026-12-23-pending-lock), but it opens 333 queues for its 3,200 pending
       frames, so no top-level run offers this row's mix
   * - S3
     - Five keys with primary bucket B make B's overflow count 3, and the
       count stays 3 after all five are deleted, so every miss on B reads
       the alternate bucket. At 900,000 new keys a second about half of the
       buckets are saturated after a minute, and a new key's lookup costs 8
       words instead of 5.
     - medium, high for 2x6 at the 70% floor
     - Open. The budget takes a miss at 2 buckets, the level that every
       count reaches, and the mixes are costed with it (budgets chapter,
       Table under churn). A scrubber recount of one slice of 4,096 buckets
       a pass, which would write back exact counts, is not built.
     - run 2026-12-23-budgets: 1,000 turnovers of a table of 4,096 keys,
       300 of 16,384 keys, and the full table with every count set to 3
     - open. The saturation runs of 4,096 and 16,384 keys in run
       2026-12-23-budgets were not repeated. The saturated share grows as
       1 - exp(-0.014 t) over t turnovers and does not level off short of every
       bucket. It is 50.1% after 50 turnovers, 93.8% after 200, 98.5% after 300
       and every bucket from 570 to 1,000 (4,096 keys), so at 150,000
       replacements a second every miss reads 2 buckets about 17 minutes after
       a flush. 16,384 keys, a second seed and the full table agree where they
       overlap. At that level the mixes need 98.77M, 114.30M and 100.81M, none
       within 93.33M and all within 119.7M, which the full-table run with every
       count at 3 gives again on 9beb111
   * - S4
     - The budgets chapter says 89.79% covers the 4x4 mix of 64-byte pending
       frames and also lists that mix as a missed target (C6).
       ``make sram-rate`` gates the pending mix alone, keeps the command
       queue full, and no run offers the combined mix. The sequence R(A)
       W(B) R(B) W(C) R(C) makes every write leave alone through the hazard
       rule, 66.67%, so 70% is not a floor for every interleaving.
     - medium
     - ``make sram-rate`` offers the combined 4x4 and 2x6 mixes with whole
       operations, with requests mixed, with reads of pairs just written,
       and offered at their word rates through one port for each client,
       so that the queues fill and empty. Every 4x4 mix is gated at 85.73%
       (114.30M of 133.33M) and every 2x6 mix at 78.91% (105.21M), what the
       mixes need with misses at saturated counts. C6 is to be closed only at
       the lowest 4x4 figure. The sequence R(A) W(B) R(B) W(C) R(C) is not
       offered.
     - combined mixes in ``make sram-rate``
     - ``make sram-rate`` passes on e2e3d3d (27 checks). The 4x4 mixes give
       89.35% to 91.27%, and offered at 114.30M the mix is carried at 90.28%
       efficiency, 86.98% of the clock. Whole operations (91.27%) and the
       offered mix reach the 89.79% of the budgets chapter, and the two mixed
       forms (89.35% and 89.38%) do not. The 2x6 mixes give 88.72% to 90.41%,
       and offered at 105.21M 89.10%, 78.51% of the clock. Every figure is
       above its gate. The mix compositions are those of run
       2026-12-23-sram-margin, only the rates and gates were raised. The
       sequence R(A) W(B) R(B) W(C) R(C) is not offered
   * - S5
     - The engine's write W(P0) is held while reads R1 to R7 of other pairs
       pass it and are answered, then the SRAM domain is reset and W(P0) is
       lost. The engine has no unanswered request, so it reissues nothing,
       and the key's next frame opens a second queue.
     - medium
     - The sequencer takes no new command once the reset is asserted but
       still sends its held writes and finishes a half-sent pair, and CEN#
       rises only once nothing is held.
     - SRAM unit testbench, a write held at the reset at the first answer
       behind it and after four reads passed it, and the planted fault
       ``held_lost_at_reset``
     - fixed. ``make sram-test`` passes on 9beb111 in its timed, zero-delay and
       Icarus runs (20,177, 19,969 and 20,189 checks), each with the held write
       reset at the first answer behind it and after four reads passed it, and
       the planted fault ``held_lost_at_reset`` fails it (3 failed). Both run
       in CI. The case failed on the RTL before the fix (runs
       2026-12-23-sram-boundary, 2026-12-23-sram-margin)
   * - S6
     - A create session request with an unknown header key binds six keys
       at a full table whose slots and stash hold live keys of full
       sessions. Each key fails after step 5: 14 buckets in three round
       trips after its primary, and 44 session map reads in the free slot
       checks and the stash search. The message takes far longer than the
       3.00 us that the latency budget allows the engine, and it holds the
       engine past the 60 clocks within which every lane must be served.
     - medium
     - Open. The reads of each insert step are issued together, but the
       steps of a key wait for each other, the keys run one after another,
       and the map reads are made one at a time. The relocation work and
       the stash search are not capped (budgets chapter, Engine time of a
       binding message).
     - unit testbench ``binding_clocks``, which fails above 4,106 clocks
       with the testbench SRAM's 20 to 30 clocks; budgets chapter; bucket
       read of the SRAM controller measured in run 2026-12-23-budgets
     - open, and it does not fit. ``binding_clocks`` passes on seeds 1 and 2 of
       both variants on 9beb111 with 3,844 and 3,807 clocks at the testbench
       SRAM's 20 to 30 clocks. Its bound of 4,106 clocks is derived from the
       present engine and is not the 3.00 us (270 clocks) allowed. At the idle
       controller's round trip the message took 3,536 to 3,543 clocks (39.29 to
       39.37 us), against 3,550 clocks (39.44 us) derived, 36.44 us over the
       allowance, of which the map reads are 2,479 clocks. The test fails on
       the engine of 9d8be9a. A bound frame behind the message takes 66.73 us
       against 40 us, and the order window grows to 50.73 us against 20 us.
       With fallback slots, which need no map read, the message still takes
       1,060 to 1,065 clocks, 11.78 to 11.83 us (run 2026-12-23-binding-time).
       ``make table-control`` fails on 9beb111, as its known-miss entry
       expects, with a longest lane wait of 495 clocks (4x4) and 249 (2x6)
       against 60
   * - S7
     - The block RAM table's rows add to 175 (4x4) and 191 (2x6) against
       the printed totals of 167 and 187.
     - medium
     - The SRAM controller's FIFOs are in distributed RAM, so its row is 0,
       and the totals are those of synthesis of a838750, 171 and 187, with
       margins of 37 and 21.
     - budgets chapter
     - corrected. Synthesis of ac46915 gave 171 (4x4) and 187 (2x6) DP16KD
       (run 2026-12-23-utilization). After the block RAM cuts of run
       2026-12-23-core-cuts the budgets chapter gives 184 and 200, the figures
       of ``make utilization`` on aa0389e
   * - S8
     - At a full table at least 26.4% of inserts find the primary full, and
       an insert into the alternate costs 12 to 14 words, so a key bind
       averages at least 8.6 words against 7, and a create session request
       at saturated counts about 54 words, which takes the 1518-byte mix to
       100.2% at 70%. A guest moved home on a hit writes 4 to 6 words that
       are not costed.
     - medium
     - Binds are costed from the insert steps at full load, and moves home
       with the lookup of a bound key. The worst binding message is a
       create session request with an unknown header key, eight lookups of
       absent keys and six inserts.
     - budgets chapter, run 2026-12-23-budgets
     - corrected. The two full-table runs of run 2026-12-23-budgets were
       repeated on 9beb111 and give the same lines and mixes. A key bind is
       8.98 words two turnovers after a flush and 11.10 with every count
       saturated (lookup 2 buckets, 0.224 more and 1.103 pairs). 31.3% of
       inserts find the primary full, and a move home writes 2.5 pairs (2
       saturated) on 0.66% of lookups. The worst binding message is 82.60 words
       and a create session request without a header key 71.50. The mixes need
       98.77M, 114.30M and 100.81M, none within 93.33M and all within 119.7M,
       which leaves rows C6, C9 and S2 open
   * - S9
     - Bucket P has count 1 for a guest g in bucket A. P's slot 0 fails
       parity and is taken as empty, its count bit read as 0, so a lookup of
       g reads only P and misses, and g is inserted a second time.
     - medium
     - A primary bucket with a parity error in either slot makes the
       lookup read the alternate, as a count of 3 would. The damaged slot is
       still taken as empty, so the guest moves home into it.
     - table unit test ``parity_guest`` (a top-level case is not built)
     - fixed. ``parity_guest`` passes on seeds 1 and 2 of both variants on
       9beb111 (``make table-test``, in CI), with no insert and one alternate
       read. It failed on the RTL of 7574154 (run 2026-12-23-table-steps). No
       top-level case damages a bucket
   * - S10
     - The control traffic section assumes 12% of keys are guests where the
       lookup estimate derives 10.4%, and the mixes count control's line
       time on top of a full line (1.52M words a second too many).
     - low
     - The guest share is the model's under churn, 12.8%, both for lookups
       and for scrubber clears, and the mixes take control's 204 Mb/s of
       line time from their bound frames.
     - budgets chapter, run 2026-12-23-budgets
     - corrected. In the same runs, repeated on 9beb111, the guest share is
       12.8%, scrubber clears in alternate buckets cost 0.92M, and the 4x4 and
       2x6 mixes of 64-byte pending frames carry 4.16 and 1.18 Mpps of bound
       frames beside control
