SHG verification
================

SHG is verified at its ports. A self-checking testbench drives the four
lanes, the triggers, the time base and both resets of ``shg``, takes every
word from the readout bus, and hands each lane word, tick, trigger and
readout word to a reference model. The model is written from the *SHG
specification* and the *SHG interface*, not from the RTL. It predicts
every bin of every frame packet, the three header words, and both words of
every reply. The bench itself checks the handshakes: no port is ready or
valid in reset or during the clear, ``readout_valid`` never falls and the
readout word never changes before it has moved, ``readout_last`` marks the
last word of each packet, and no control output is unknown after the first
reset. Every run has its own watchdog (see "Watchdogs" below).

Sign-off builds the bench in Verilator and runs it once for each of the
twelve ``+test`` arguments below. The same bench runs in the team's
four-state simulator, where all twelve runs pass as well, with no control
output unknown after reset.

How the model scores a run
--------------------------

Where the specification leaves an outcome free, the model keeps a range.
An event taken within 32 cycles of a start, a stop or a switch may count
in either set, or in none where a start or stop is involved. It must count
exactly once in total, so a count that falls out of one packet must turn up
in the next. Counters read during traffic are held to a range in the same
way, and a read of ``ACCEPTED`` or ``REJECTED`` counts every lane 0 event
ahead of it that is still in flight as the low end of its range, unless
its set is discarded or a later start clears the counters. Near a frame
table end the model leaves that out, since the RTL may still discard such
an event. Everything else is exact. Events on lane 0 and configuration packets
are ordered by their position on the lane, because the specification orders
them.

The window is counted from the cycle in which a word is taken at the port,
while the RTL tags an event as it leaves the intake. Lanes that meet at one
bank are pushed in lane order, so a lower lane that always has a word for
that bank keeps a higher lane's words in its skid buffer for as long as it
goes on. Tests that fill a queue near a switch therefore let every lane
through now and then.

The bench delays the model's view of the clock crossings so that a tick, a
trigger edge and a word taken on lane 0 all reach the model one edge before
the RTL acts on them. A tick reaches the model five cycles after its
time-base edge and a trigger three cycles after it is set, since the time
count passes two more flop stages than a trigger. The ``tbreset`` run
measures this to the cycle: the first lane 0 event that counts in the next
frame is taken one cycle after the model's frame-end tick, with and without
a time-base reset in the frame. This alignment is what lets the ``handover``
and ``bankloop`` runs place a word in an exact cycle. A tick reaches the
frame timer one edge before its label change reaches the sets, so the model
does not count a tick that it takes in the cycle of a start or the next. Lane words can be given
the cycle at which they must be taken, and the bench fails a run in which
such a word is taken in any other cycle.

Runs
----

The review items are those of the *Design review*. The interface cases are
the rows of the table "Where requests meet" in the *SHG interface*. Times
are Verilator's wall time for each run in sign-off S14 of release 1.5.

.. list-table::
   :header-rows: 1
   :widths: 12 44 10 24 10

   * - Run
     - What it covers
     - Review
     - Interface cases
     - Time
   * - ``workload``
     - Sinogram-shaped events on all four lanes for 27,000 cycles. The rate
       is measured over 24,000 cycles and printed as a figure, 3.78
       increments per cycle.
     - R6, S2
     - Two lanes to one bank with a full queue
     - 0.17 s
   * - ``config,counterread``
     - Reset values and widths of every register, reads and writes of
       read-only and unused addresses, malformed packets, stray
       configuration words on lanes 1 to 3, refused packets, the counters
       that a start clears, an empty frame, and three other mappings with a
       wrapping view base and a negative offset. Then ``counterread``:
       reads of ``ACCEPTED`` and ``REJECTED`` with lane 0 words one to three
       cycles ahead of the data word (a replaced command, an event between
       command and data word, an event just ahead of the command) and one
       just behind it, stopped and running, with lanes 1 to 3 idle.
     - S2, S3
     - Events while stopped
     - 0.09 s
   * - ``collisions``
     - Two to four lanes to one bin in one cycle, one word one to four
       cycles apart, every lane on one bank with its queue full, and one bin
       in every bank driven past 65,535 in each set, with the header's
       saturation count. Between the two sets, bank 0's queue stays full
       across the switch.
     - R5
     - Two or more lanes to one bin, increments to one word back to back,
       two lanes to one bank with a full queue
     - 1.03 s
   * - ``switches``
     - Cardiac and respiratory gating from trigger trains, ``RR_AVERAGE``,
       and a held flip while the readout stalls near the end of a packet,
       with a second label change during the hold.
     - S4
     - A switch in the cycle of a take, a switch while the other set is
       closed or streaming
     - 0.42 s
   * - ``frames,gatewrite``
     - A respiratory gate count raised while the gate is held at its last
       value, a whole frame table and a refused stop after it, a stop inside
       frame 1 with a new run behind it, a frame of length 0, frame units of
       140 ticks and frames of 150 units. Then ``gatewrite``: with both
       gates at 7 of 8, writes of 4 to ``CARDIAC_GATES``, 4 to
       ``RESP_GATES`` and 0 to ``CARDIAC_GATES``, each followed by a run
       whose header carries the held gate.
     - R2
     - A stop followed by a mapping write
     - 0.31 s
   * - ``stopwrite``
     - A stop, then a mapping write with events behind it on lane 0, then a
       start, with traffic on lanes 1 to 3 throughout. Then a plain write.
     - R3, S1, S3
     - A stop followed by a mapping write, words on lane 0 behind a held
       write, events while stopped
     - 0.09 s
   * - ``corereset,triggerreset``
     - ``rst_n`` at its minimum length in mid-frame and while a packet
       streams, a word on every lane in the first ready cycle, and the next
       frames checked exactly. Then ``triggerreset``: both triggers high
       through core resets of 4 and 9 edges and the clear, then 10 ticks
       low and a first edge, with ``RR_AVERAGE`` read after it and after a
       second cardiac edge, and two runs whose headers carry respiratory
       gate 0.
     - R1
     - ``rst_n`` in mid-traffic, first cycle after ``rst_n`` clears
     - 0.19 s
   * - ``tbreset``
     - ``timebase_rst_n`` at its minimum length in eight phases of the core
       clock, the frame end measured to the cycle with and without a reset,
       a stopped ``timebase_clk`` with ``STATUS`` read meanwhile, the
       time base held in reset while the gates run, and a ``STATUS`` read
       with ``test_mode`` high.
     - R4
     - ``timebase_rst_n`` in mid-traffic, first tick after it,
       ``timebase_clk`` stops
     - 0.53 s
   * - ``bothresets``
     - Both resets together at their minimum lengths, from a running, a
       stopped and a stopping state, in each of eight core cycles of a
       time-base period.
     - R1, R4
     - Both resets together
     - 0.33 s
   * - ``backpressure``
     - Readout ready at 40 to 80%, replies during frame packets, a full
       reply queue that stalls lane 0 alone, and random stalls with replies.
     - none
     - A reply while a frame packet goes out
     - 0.22 s
   * - ``handover``
     - The four set handover counterexamples of the Murphi models (below).
     - R2, S1
     - A stop followed by a mapping write, a switch while the other set is
       closed or streaming
     - 0.34 s
   * - ``bankloop``
     - The five bank loop cases of the Murphi models on every bank and in
       both sets (below).
     - none
     - Increments to one word back to back, the streamer's clear and its
       read, the increment pipeline and the streamer
     - 0.06 s

All twelve runs take 3.8 s together. The limit is 40 s. Sign-off takes
twelve runs at most, so a run can name several tests, separated by commas.
Each test after the first starts from a core reset and its clear, with a
watchdog of its own.

Watchdogs
---------

A run ends with ``BENCH FAIL`` when its watchdog expires. The watchdog is
set in the unit of what the run waits for. A run that waits on the time
base at all (a count of ``timebase_clk`` edges, frame ends, or trigger
trains timed in time-base edges) has its limit in time-base periods of
100 ns. They are counted in simulated time, not in edges, so that a
stopped ``timebase_clk`` still ends the run. Such a run also does core
work, which only takes less time at a shorter core period, so one limit
serves 13.333 ns and 10 ns. A run that waits on core work alone has its
limit in core cycles, which do not depend on the period. Each time-base
limit is the cycle limit that the run had until release 1.2, taken at
13.333 ns, so the released levels' runs have the same time as before.
The metal-only revision and the speed grade run a patched copy of this
bench (``eco/range_bench.patch``), which applies to it unchanged, so they
have the same watchdogs.

The figures below come from sign-off's bench logs of release 1.2.1 (S10
for 13.333 ns, F-S4 for 10 ns), where every run prints its use as a
``WATCHDOG`` line. The ``config`` run of the metal-only revision and the
speed grade is longer than the base's, since the same-index pairs join
it, and its figure at 13.333 ns comes from M-S5. The other runs of M-S5
use within 1% of the base's, and its ``bothresets`` run 9,180 periods.

.. list-table::
   :header-rows: 1
   :widths: 14 30 18 19 19

   * - Run
     - Waits on
     - Watchdog
     - Used at 13.333 ns
     - Used at 10 ns
   * - ``workload``
     - core work
     - 90,000 cycles
     - 29,780 (33%)
     - 29,789 (33%)
   * - ``config``
     - core work
     - 120,000 cycles
     - 18,733 (16%), 31,640 (26%) with the same-index pairs
     - 31,648 (26%)
   * - ``collisions``
     - core work
     - 240,000 cycles
     - 143,876 (60%)
     - 143,965 (60%)
   * - ``switches``
     - 11,600 time-base edges, trigger trains
     - 14,700 periods (1.47 ms)
     - 11,969 (81%)
     - 11,824 (80%)
   * - ``frames``
     - frame ends, trigger trains
     - 12,000 periods
     - 7,308 (61%)
     - 6,296 (52%)
   * - ``stopwrite``
     - core work
     - 60,000 cycles
     - 17,984 (30%)
     - 17,993 (30%)
   * - ``corereset``
     - core work
     - 90,000 cycles
     - 31,012 (34%)
     - 30,806 (34%)
   * - ``tbreset``
     - frame ends, time-base edges, trigger trains
     - 18,700 periods
     - 13,488 (72%)
     - 12,082 (65%)
   * - ``bothresets``
     - frame ends, time-base edges
     - 20,000 periods
     - 8,909 (45%)
     - 6,859 (34%)
   * - ``backpressure``
     - core work
     - 120,000 cycles
     - 41,304 (34%)
     - 41,624 (35%)
   * - ``handover``
     - frame ends, trigger trains
     - 16,000 periods
     - 7,663 (48%)
     - 5,899 (37%)
   * - ``bankloop``
     - frame ends
     - 8,000 periods
     - 1,661 (21%)
     - 1,566 (20%)

A few waits inside the runs have limits of their own, which fail the run
with a message that names the wait: 200,000 cycles for the lanes to
drain and 60,000 cycles for an expected packet or reply, both core work,
and 53,300 time-base periods for the label to stay quiet before a
configuration packet, which depends on the frame table and the triggers.

Two faults show the watchdogs at work in each sign-off. Each is a patch of
the bench in ``tests/faults``, which sign-off's ``faults`` check plants in a
copy of the project, once at 13.333 ns in ``shg`` and once at 10 ns in
``shg_fast``. The named run must then fail.

.. list-table::
   :header-rows: 1
   :widths: 24 36 40

   * - Fault
     - Stall
     - Run that must fail, and how it ends
   * - ``timebase_stopped.patch``
     - ``timebase_clk`` stops before the ``switches`` run waits for its
       edges
     - ``switches``, by its watchdog of 14,700 time-base periods
   * - ``readout_stalled.patch``
     - ``readout_ready`` held low
     - ``workload``, by its watchdog of 90,000 cycles, after the wait for
       the first reply has failed

Murphi models and their replays
-------------------------------

The *Murphi models* document describes two models: the set handover between
intake, set manager and streamer, and one bank's increment loop. Its section
"Counterexamples" lists four traces of the set handover model and five cases
of the bank loop. Each is replayed at the ports as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Counterexample
     - Bench case
   * - End of the frame table meets STOP
     - ``handover``: the data word of a stop reaches the set manager one
       cycle before, in and one cycle after the cycle in which the end of
       the frame table does. The replies have status 0, 0 and 3, and each
       run sends one packet.
   * - End strobe closes the next run
     - ``handover``: start, a stop in the cycle of the end of the table and
       a start right behind it. The second run must still be open 600
       cycles after the first packet, and closes only at its own stop.
   * - Clear done before stream done
     - ``handover``: start, a frame change that closes set 0 (once empty,
       once with events), a stop while set 0 streams, then a mapping write,
       a start and events on lane 0. The last word of the second packet is
       held back for a few hundred cycles. The write's reply must follow both
       packets, and lane 0 must take no word behind the held write
       meanwhile.
   * - Next set streamed too early
     - ``handover``: a cardiac trigger changes the label one cycle before
       the end of the table, so both sets close and stream in that order
       with their own counts. The same trigger in the cycle of the end, and
       one cycle later, must give one packet.
   * - One bin in cycles 1 and 4
     - ``bankloop``: one word at distances 1 to 4, the distance of 3 being
       the read that meets the first write at one edge.
   * - One bin in cycles 1, 2 and 3
     - ``bankloop``: three increments to one bin in consecutive cycles.
   * - Half 0, half 1, half 0 of one word
     - ``bankloop``: the same in consecutive cycles.
   * - One word of set 0 at a switch, set 1 in the next cycle
     - ``bankloop``: word 0 at each of the three frame switches, in the
       model's switch cycle and the one after.
   * - Last increment of the closed set in stage W as streaming may begin
     - ``bankloop``: that last increment to word 0 is the closing set's last
       in flight, and word 0 is the first that the streamer reads.

Every bank loop case first gives both halves of its word a count, so that a
forward from the wrong stage, half or set changes a count and is seen. Lane
0 carries these events alone, so the cycle at which a word is taken fixes the
cycle at which it reaches stage A, three cycles later.

Queue depth and four-state checks
---------------------------------

The queue depth script (``scripts/queue_depth.sh``) builds the bench with
``QUEUE_DEPTH`` at 6, 8 and 16 and runs ``workload`` at each. It fails below
3.0 increments per cycle, the specification's sustained rate. At commit
4c18c95 it gave the following.

======  =========================
Depth   Increments per cycle
======  =========================
6       3.48
8       3.59
16      3.78
======  =========================

The four-state check (``scripts/xcheck.sh``) runs ``corereset`` in the
four-state simulator, with core resets in mid-frame and while a packet
streams. It fails if a lane ready, ``readout_valid`` or ``readout_last`` is
unknown in any cycle after the first reset, or if the bench fails. It
passes at commit 4c18c95.

Phase unit bench
----------------

The top-level runs keep every trigger interval to a few thousand ticks, so
the upper bits of the tick count ``t``, the average and the accumulator of
the gate and frame selector never move there. The phase unit bench
(``tb/phase``, ``make phase-bench``) therefore takes ``shg_trigger_phase``
alone, once with the cardiac parameters (16 gates) and once with the
respiratory ones (8 gates), and gives it a tick in every cycle, so that a
1 s interval takes ten million cycles. Both units see the same triggers.
In every cycle the bench compares ``gate``, ``average``, ``t`` and ``acc``
with the gate counter of the reference model, and ``gate`` also with
``floor(t * N / avg)`` held at ``N - 1``. The model is given the gate count
as the header limits it (0 as 1, above 16 or 8 as 16 or 8).

The unit takes a trigger only in a cycle without a tick, so the bench drops
the tick in each trigger's cycle. Every other trigger is raised in the last
tick of its interval and is taken one cycle later. Gate counts change only
in a trigger's cycle, because the unit registers the count.

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - Part
     - Intervals in order
     - Gate counts, cardiac and respiratory
   * - Heart, from reset
     - 1 s twice, 0.3 s, 2 s, 0.4 s four times, 1 s three times
     - 16 and 8, 8 and 4, 0 and 0, 1 and 1, 16 and 8, 31 and 15
   * - Breath, from a second reset
     - 6.8 s, 6 s, 4 s, 2 s, 6.8 s
     - 16 and 8, 16 and 8, 17 and 9, 12 and 5, 16 and 8

The first 6.8 s interval is longer than the tick count can hold, so its
trigger sets the average to 2^26 - 1 (67,108,863). The last one moves the
average from 57,574,882 to 58,766,629. At commit c71b68b the bench passes
in 38 to 44 s of the four-state simulator on one thread (two runs on a
loaded machine). It runs 345 million cycles, sees 130 cardiac and 66
respiratory gate changes, and saturates both tick counts twice.

Each of the following mutated copies of the unit, kept outside the
repository and passed with ``PHASE_RTL``, fails the bench at commit
c71b68b.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - First mismatch
   * - Bit 18 of the respiratory accumulator stuck at 0 (the seed-2
       survivor)
     - 65,536 ticks into the second 1 s interval, with 4 gates, ``acc``
       reads 0 instead of 262,144. The respiratory gate never leaves 0.
   * - The tick count without its saturation
     - ``t`` wraps to 0 at 2^26 ticks in the first 6.8 s interval.
   * - The sum of the average cut to 26 bits before the shift
     - The first update of the 1 s average gives 1,611,392 instead of
       10,000,000.

Coverage and mutants
--------------------

The figures below come from the release sign-off S14 of release 1.5 at
commit 49d4d8f, with the default mutant seed. The release bars count the
top-level bench alone. The default draw of the mended RTL gave the same
three survivors as before (17, 21 and 93 by its numbering).

=======================================  ============  ============
Figure                                   Result        Sign-off bar
=======================================  ============  ============
RTL lines reached                        100% (664)    90%
RTL branches reached                     100% (295)    90%
Mutants caught, drawn over all modules   28 of 30      85%
Mutants caught in control logic          19 of 20      70%
=======================================  ============  ============

With ``--seed 2``, at commit 6ae2f14, four mutants survived. Three of them
are caught by the ``collisions`` and ``tbreset`` cases added since, each
seen to fail on that draw's mutated RTL. A draw with ``--seed 2`` at commit
b473c23 caught 29 of 30 over all modules and 20 of 20 in control logic,
and only the accumulator bit below survived. The survivors of both draws
that remain are listed below, each with the reason why no top-level run
shows it. The first three change no output under any input that the
specification allows, and the last needs far more time than the bench has.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Survivor
     - Reason
   * - Queue of bank 0: ``push[0]`` stuck at 1 as the condition that writes
       an entry's set (default seed)
     - Without a push the write lands in the tail slot. That slot is free,
       or, in a full queue, it is the head, which pops in the same cycle
       because a queue pops in every cycle in which it holds an entry.
   * - Increment pipeline of bank 1: ``m_valid`` without its reset (default
       seed)
     - ``m_valid`` takes ``r_valid``, which the reset holds at 0, at every
       edge. With ``rst_n`` low for at least four ``clk`` edges, as
       specified, it is 0 before the release either way.
   * - Streamer: ``stream_set == s`` stuck at 1 in the port 1 read enables
       (default seed)
     - The streamer then also reads the open set's macro, but only in
       cycles in which the pipeline does not read that macro. The pipeline
       uses port 1's data only in the cycle after its own read, so nothing
       reaches an output.
   * - Respiratory phase: bit 18 of the accumulator stuck at 0 (seed 2)
     - The bit is set only with a respiratory average above 2^18 ticks
       (26 ms). Two such intervals and the steps after them take about four
       million core cycles, far beyond the 40 s that all runs may take.
       The phase unit bench catches it. Sign-off draws its mutants in
       ``shg`` and runs them only against benches of that top, so its own
       count still lists this survivor.

These mutants, survivors of earlier sign-off runs, are now caught:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Mutant
     - Test that catches it
   * - Respiratory phase: the step condition stuck at 1 for the
       accumulator
     - ``frames``: two respiratory gates, the gate held at 1 for 40 ticks,
       then four gates. The next steps come about 20 ticks early.
   * - Frame timer: bit 7 of the tick count, in the tick count and in the
       unit count
     - ``frames``: frame units of 140 ticks, and frames of 150 and 131
       units of one tick. The frames never end.
   * - Intake of lane 2: a stray configuration word never leaves the skid
       buffer
     - ``config``: stray words on lanes 1 to 3. Lane 2 stalls.
   * - Intake of lane 1: the hold inverted in the stray condition
     - ``config``: the same. Lane 1 stalls.
   * - Set manager: one bank's saturation term inverted in the count of
       saturated increments (seed 2)
     - ``collisions``: a bin in every bank saturates in each set. H2 is
       wrong.
   * - Queue of bank 0: the write enable of entry 8's set stuck at 1 (seed
       2)
     - ``collisions``: bank 0's queue is full across a switch while lane 3
       carries the new set's tag. The old set never drains.
   * - Time base: its reset synchronizer held in reset under ``test_mode``
       (seed 2)
     - ``tbreset``: ``STATUS`` read with ``test_mode`` high shows the time
       base stopped.

The intake survivors had a cause in the bench. The stray words were built
34 bits wide and cut to 32, which cleared bit 31, so lanes 1 to 3 only ever
received events. They are now configuration words.

Metal-only revision
-------------------

The metal-only revision ``shg_metal_eco`` adds one term to the range test
of every bin mapper: an event with ``trans_a == trans_b`` is out of range,
so it is discarded and counted in ``REJECTED`` (*SHG specification*, "Bin
mapping"). The frozen RTL, model and bench are not touched. The RTL change
is ``eco/range_rtl.patch``, the model and bench changes are
``eco/range_bench.patch``, and ``make range-src`` applies both to copies in
``build/range/src``, which ``designs/shg_metal_eco.json`` names. The model
gains the new term in its range test and nothing else.

Same-index pairs join the ``config`` run, because it already changes the
mapping registers and reads ``REJECTED`` back, and it was the shortest run
but one. After its other mappings it runs four more, each in a run of its
own, so that every frame packet is checked word by word against the model.

.. list-table::
   :header-rows: 1
   :widths: 8 36 18 38

   * - Mapping
     - ``VIEW_BASE``, ``RADIAL_OFFSET``, ``RADIAL_SHIFT``, ``PLANE_SHIFT``,
       ``MAX_RING_DIFF``
     - Radial bin of a same-index pair
     - Binned pairs beside them
   * - 1
     - 288, 16, 0, 5, 63
     - 16, which no other pair reaches
     - one index apart, in bins 15 and 17
   * - 2
     - 440, 40, 1, 4, 12
     - 20
     - one apart, in bins 19 and 20, and 32 apart
   * - 3
     - 96, 200, 3, 6, 5
     - 25
     - one apart, in bins 24 and 25, and 32, 64 and 128 apart
   * - 4
     - 200, 300, 3, 5, 20
     - 37, out of range in every revision
     - 256 apart, in bin 5

Under each of the first three mappings every lane gets one same-index pair
alone, then twelve back to back on each lane in turn and on all four at
once. Then, in 40 rounds, each lane gets eight words at one view, drawn from
same-index pairs, pairs one index apart on either side, the pairs further
apart in the table where they are binned, and events in the radial bins
within two of the same-index bin. Rings are drawn in range and, where the
mapping allows, unequal, except that one mixed same-index pair in eight
takes any rings. ``REJECTED`` is read after each pair alone, after each
back-to-back group and after every ten rounds, and ``ACCEPTED`` after each
back-to-back group and at the end. The fourth mapping sends 64 words over the four lanes, a
third of them same-index pairs and the rest pairs 256 apart. A test that
compared only the low 5 to 8 bits of the radial sum would reject one of the
far pairs, and every compare of 9 bits or more is exact, because two
indices differ by at most 511. The run prints one ``SAMEINDEX`` line for
each of the first three mappings.

Without a radial shift, the bin at the offset is reached by same-index
pairs alone. The patched stimulus functions therefore aim at the bin four
radial bins on, which lies in the same bank, and the sinogram workload
draws such an event again. The workload of this revision carries no
same-index pair, and its rate still counts binned events.

The runs below were made on the patches of commit c386520, on 4 threads.

.. list-table::
   :header-rows: 1
   :widths: 28 32 40

   * - Check
     - Run
     - Result
   * - Patched bench and model on the frozen RTL
     - All twelve runs in Verilator, built as sign-off builds them
     - ``config`` fails with 45 errors, the first ``reply c5001019 word 1
       is 00000000, expected 00000001``, the ``REJECTED`` read after the
       first pair alone. The other eleven runs pass.
   * - Sign-off's function checks
     - ``make range-function``
     - SIGNOFF PARTIAL, with lock, design, bench, coverage and mutants
       passed and none failed, in 443 s
   * - Run times
     - the same
     - 5.7 s for all twelve runs, ``config`` 0.25 s (0.08 s in the base's
       run)
   * - Coverage
     - the same
     - 664 of 664 lines and 295 of 295 branches in M-S9 of release 1.5,
       as in the base
   * - Mutants
     - the same
     - 28 of 30 over all modules, 19 of 20 in control logic, as in the base
   * - Registers
     - ``make range-registers``
     - 3,885 flip-flops and 33 clock gates, with the names of the base's
       synthesis, in the patched synthesis and in the release ECO netlist
   * - Phase unit bench
     - ``make range-phase-bench``
     - BENCH PASS, 345 million cycles with 130 cardiac and 66 respiratory
       gate changes, as in the base, in 36 s. The patch leaves the unit
       unchanged.
   * - Sustained rate
     - ``make range-rate``
     - see below

The base's function checks, run the same way on ``signoff/shg.toml``, took
355 s. Sign-off drew the same 30 mutants from the patched RTL as from the
base, with only the line numbers in the mapper moved, and none of them lies
in the new term. The survivors are the three of the default draw listed
above. The new term was therefore mutated by hand in copies of the patched
RTL, each built with the patched bench, and each copy fails ``config``.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Same-index test in the copy
     - First error in ``config``
   * - The shifted radial bin against the shifted offset
     - ``reply c5001043 word 1 is 000001b5, expected 00000102 to
       00000182``: pairs one index apart in the same-index bin are
       rejected
   * - Bit 0 of the offset inverted
     - ``frame packet 0: packet 0 bin 34 (word 17) is 0, expected 6``
   * - The low 5 bits of the sum
     - ``reply c5001044 word 1 is 000001e2, expected 00000161 to
       000001e1``
   * - The low 6 bits
     - ``reply c5001061 word 1 is 00000218, expected 000001e2``
   * - The low 7 bits
     - ``reply c5001061 word 1 is 000001ff, expected 000001e2``
   * - The low 8 bits
     - ``reply c500106a word 1 is 00000040, expected 00000006 to
       00000016``: the pairs 256 apart are rejected

Before the far pairs were added, the 5-bit copy passed ``config``, and only
``stopwrite`` caught it, by chance.

``scripts/queue_depth.sh`` takes the revision from ``DESIGN``, and ``make
range-rate`` gives it ``designs/shg_metal_eco.json``.

======  ============  ===================
Depth   Base          Metal-only revision
======  ============  ===================
6       3.48          3.47
8       3.59          3.58
16      3.78          3.76
======  ============  ===================

The base column is the script's default run, and both columns come from
commit c386520.

The register check (``scripts/check_registers.py``) reads which cells are
flip-flops, latches and clock gates from the Liberty files, and compares
instance names and counts. It does not compare cell types, because the
layout's flops are scan flops of other types. ``RANGE_LAYOUT_NETLIST``
names the layout netlist. It is the release ECO netlist for now, and will
be the metal-only revision's own once that is routed. The check was seen to
fail on a copy of the RTL patch that registers the same-index test (four
flops ``u_mapper*.s1_same_index`` added), and on copies of the release ECO
netlist with one flop removed or renamed.

The four-state reset check runs on this revision's patched RTL, model and
bench (``make range-xcheck``, with ``designs/shg_metal_eco.json``), and
passed in the release sign-off of release 1.1. Given only the patched RTL
through ``XCHECK_DESIGN``, with the frozen model and bench, its ``XCHECK``
line passes but the bench fails, since the frozen model bins the
same-index pairs of the run's sinogram traffic (``frame packet 0: packet 0
bin 32 (word 16) is 0, expected 8``).

Speed grade
-----------

The speed grade ``shg_fast`` runs the metal-only revision's RTL at 10.0 ns
in a new layout (*SHG specification*, "Speed grade"). Its sources are
built by ``make fast-src``, which applies the same two patches to copies of
the frozen RTL, model and bench, and would apply a patch of the speed
grade's own if one existed. None does, so the RTL, model and bench are
exactly the metal-only revision's, and ``designs/shg_fast.json`` names
them.

Sign-off runs the bench at the design's clock periods, so F-S4 ran all
twelve runs with ``clk`` at 10 ns and ``timebase_clk`` at 100 ns, in
Verilator and at gate level on the synthesized and the final netlist from
every start, and all of them pass. The ``workload`` run gives 3.76
increments per cycle at 10 ns, the same as at 13.333 ns. The ``switches``
run waits for 11,600 time-base edges and takes 118,239 cycles at 10 ns.
Until release 1.2.1 its watchdog was 110,000 cycles, which ended it at
1.100 ms without a mismatch (F-S1 to F-S3). Its watchdog is now 14,700
time-base periods, of which it uses 11,824 (see "Watchdogs").

Coverage and mutants at 10 ns, from F-S8 of release 1.5, equal the
metal-only revision's at 13.333 ns on the same RTL and bench:

=======================================  ============  ============
Figure                                   Speed grade   Sign-off bar
=======================================  ============  ============
RTL lines reached                        664 of 664    90%
RTL branches reached                     295 of 295    90%
Mutants caught, drawn over all modules   28 of 30      85%
Mutants caught in control logic          19 of 20      70%
=======================================  ============  ============

The same three mutants of the default draw survive as in the three
revisions (queue of bank 0 ``push[0]``, ``m_valid`` of bank 1's pipeline
without its reset, and the streamer's port 1 read enable), for the
reasons given under "Coverage and mutants". The period changes only how
many core cycles fall into a period of the time base (ten at 10 ns, 7.5
at 13.333 ns), and so how ticks and lane words interleave, and none of
the three depends on that.

The own checks run the project's scripts on the speed grade's sources
(``make fast-own-checks``, on run FP4).

.. list-table::
   :header-rows: 1
   :widths: 28 32 40

   * - Check
     - Run
     - Result
   * - Sustained rate
     - ``make fast-rate``, ``scripts/queue_depth.sh`` with
       ``designs/shg_fast.json``
     - 3.47, 3.58 and 3.76 increments per cycle at depths 6, 8 and 16, as
       the metal-only revision
   * - Four-state reset check
     - ``make fast-xcheck``, ``scripts/xcheck.sh`` with
       ``designs/shg_fast.json``
     - ``xcheck: PASS``, with the speed grade's model and bench
   * - Phase unit bench
     - ``make fast-phase-bench``
     - BENCH PASS, 345 million cycles with 130 cardiac and 66 respiratory
       gate changes, as in the base

Both scripts run the bench at the first clock period of the design file
they are given, so the speed grade's rates and four-state check are
measured at 10 ns. (Until release 1.2 the rate script passed 13.333 ns and
the four-state check the bench's default of 13.333 ns, whatever the design
file. The released levels run at 13.333 ns either way.) The phase unit
bench gives a tick in every cycle and does not depend on the period.

The speed grade changes no RTL, so it needs no new proof. The
specification's rule for a register stage between the router and the
queues applies to any such stage, and the speed grade adds none, so the
rule has nothing to prove here. Equivalence of the speed grade's netlist
with its RTL is proved by sign-off, as for every level.

Compact derivative
------------------

The derivative ``shg_compact`` runs the metal-only revision's RTL at
13.333 ns in a new layout on a smaller outline (*SHG specification*,
"Compact derivative"). ``make compact-src`` applies the same two patches
to copies of the frozen RTL, model and bench, so they are exactly the
metal-only revision's, and ``designs/shg_compact.json`` names them.

Sign-off K-S5 on run C6 of release 1.5 ran all twelve runs in Verilator,
and at gate level on the synthesized and the final netlist from three
random starts and from all ones, and every one passed. The two watchdog
faults (a stopped time base and a stalled readout) were caught by the
``switches`` and ``workload`` runs. Coverage and mutants equal the
metal-only revision's, with the same three survivors:

=======================================  ============  ============
Figure                                   Derivative    Sign-off bar
=======================================  ============  ============
RTL lines reached                        664 of 664    90%
RTL branches reached                     295 of 295    90%
Mutants caught, drawn over all modules   28 of 30      85%
Mutants caught in control logic          19 of 20      70%
=======================================  ============  ============

``make compact-rate`` gives 3.47, 3.58 and 3.76 increments per cycle at
depths 6, 8 and 16, and ``make compact-xcheck`` passes (``xcheck: PASS``),
both on the derivative's sources. The derivative changes no RTL, so it
needs no new proof, and sign-off proves its netlists equal to its RTL.

Low-power revision
------------------

The low-power revision ``shg_lowpower`` runs the derivative's sources with
``lowpower/rtl.patch`` on top (*SHG specification*, "Low-power
revision"), and the same bench unchanged. The gates change no port
behaviour, so every run's ``SUMMARY`` line is the derivative's, cycle for
cycle: every output of ``shg`` was also traced at every clock edge in all
twelve runs against the derivative's, with no difference.

Sign-off L-S5 on run L11 of release 1.5 ran all twelve runs in Verilator,
and at gate level on the synthesized and the final netlist from three
random starts and from all ones, and every one passed. Three faults were
planted and caught: the stopped time base and the stalled readout as for
the derivative, and macro gates without their held cycle
(``tests/faults/macro_gate_no_hold.patch``), which the ``collisions`` run
caught (``packet 0 bin 1044 (word 522) is 20842, expected 19``).

=======================================  ============  ============
Figure                                   Low-power     Sign-off bar
=======================================  ============  ============
RTL lines reached                        710 of 710    90%
RTL branches reached                     310 of 310    90%
Mutants caught, drawn over all modules   28 of 30      85%
Mutants caught in control logic          17 of 20      70%
=======================================  ============  ============

The gated RTL moves the draw, so its survivors differ from the derivative's
three. Survivor 20 (``u_increment1.m_valid`` never reset) and survivor 96
(``stream_set == s[0]`` stuck at 1 in the streamer's bank read) are the
released levels' survivors of the same kind. Survivor 24 holds bit 14 of
set 1's saturation count at 0, which only 16,384 saturated hits would show.
Survivor 91 leaves ``u_timebase_rx.restart`` without a reset, whose first
value after reset is overwritten before it is read. Survivor 104 inverts
``u_set0_bank2.read_held``, so the read gate closes with the access. The
macro model reads only on a falling edge of its clock, so a select
registered while the clock stands changes no output, and no run of the
bench can see it. A monitor bound into every SRAM wrapper, which fails when
a port keeps a registered select after a cycle without one, caught the
inverted held select in ``collisions`` in a plain simulation, but
sign-off's mutant runs simulate the design flattened into one module, so a
monitor bound to the wrapper has no instance there and was not kept. It
stays a survivor and a listed weakness, and the design review's row P1
covers the read port's held cycle by reasoning.

``make lowpower-rate`` gives 3.47, 3.58 and 3.76 increments per cycle at
depths 6, 8 and 16. ``make lowpower-xcheck`` runs the four-state check with
``scripts/xcheck_gates.sv`` bound into every clock gate and SRAM wrapper,
and prints ``XGATES 161 gate enables and 16 macro selects known in every
cycle after reset``. ``make lowpower-xcheck-test`` runs it on a copy
whose SRAM wrappers never load their held selects
(``tests/cases/held_unknown.patch``), and the check fails there on every
read gate's enable, as it must. The phase unit
bench passes on the revision's copy of the unit, which the gates leave
unchanged.

What is not verified
--------------------

* Gate-level runs, from random and all-ones starts, are sign-off's own
  check on the netlists and are not part of this record.
* The bench runs the RTL at the default ``QUEUE_DEPTH`` of 16. Depths 6 and
  8 run only the workload, in the queue depth script.
* ``scan_en`` stays low in every run, and ``test_mode`` rises only for one
  ``STATUS`` read in ``tbreset``, with no traffic, so the macros' chip
  selects in test mode are not checked. Scan is covered by the scan shift
  simulation on the final netlist, not here.
* No counter of the top-level runs reaches its top value except a 16-bit
  bin. ``ACCEPTED``, ``REJECTED``, ``TB_RESTARTS``, the header's saturation
  count, the 16-bit sequence number and the 32-bit time count would need
  minutes to hours of traffic. The 26-bit tick count since a trigger
  reaches its top only in the phase unit bench.
* Gate counts above 16 or 8 reach the RTL only in the phase unit bench.
  The reference model's selector takes the register value as it is, and
  the top-level runs keep it within those limits.
* The exact cycle in which events on lanes 1 to 3 fall around a start, a
  stop or a switch is not checked, because the specification leaves it
  free. Only the total is.
* A held flip whose label returns to that of the open set, which the
  specification says still flips, is not driven on purpose.
* A counter read while lane 0's mapper is held by a full bank queue is not
  run, since it cannot happen: lane 0 pushes first into a queue that has
  popped an entry in the same cycle. The staged discard of a held first
  stage is therefore covered by reasoning alone.
* The metal-only revision's bench has no same-index pair just ahead of a
  ``REJECTED`` read, so the same-index term of lane 0's staged discard is
  covered by sign-off's proof that the metal-only netlist equals its RTL,
  not by a run.
* The synchronizers' settling is not modelled. The crossings are checked by
  structure in sign-off.
* A run whose watchdog is set in time-base periods would need its limit
  checked again for a core period longer than 13.333 ns, since its core
  work then takes longer. No level runs slower than 13.333 ns.
