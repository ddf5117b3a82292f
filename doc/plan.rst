SHG specification
=================

SHG bins the coincidence events of one angular sector of the PET scanner
into sinograms, one sinogram per cardiac gate, respiratory gate and dynamic
frame. It is one flat sky130hd block named ``shg``, clocked at 75 MHz, with
about 16,500 standard cells and eight ``sky130_sram_2kbyte_1rw1r_32x512_8``
macros. The chip places it with its long north edge against the link
neighbor, which sends the events and takes the readout stream.

This document is the specification that the RTL, the reference model and the
testbench are written from. The port and register tables are in
:doc:`interface`, and the review of this plan is in :doc:`design_review`.

Data flow
---------

Events arrive on four lanes of 32-bit words with valid/ready. Each lane has
its own intake, bin mapper and path into the bank router, so four events can
be taken in every cycle. The router sends each increment to the queue of its
bank, and each of the four increment pipelines adds one to a 16-bit bin in
its macro. Two frame sets of four macros each hold the sinograms: new events
go to the open set, while the closed set drains, is streamed out on the
readout bus and is cleared.

=====================  =====  ==============================================
Unit                   Count  Function
=====================  =====  ==============================================
Intake                 4      Two-entry skid buffer at the port, so that
                              ``laneN_ready`` comes from a flop. Lane 0
                              splits configuration words from events.
Configuration          1      Decodes configuration packets, holds the
                              register map, queues one reply per packet.
Bin mapper             4      Crystal pair to 12-bit bin index, pipelined.
Gate and frame         1      Cardiac and respiratory phase, dynamic frame
selector                      timer and table. Gives the set label.
Time base              1      ``timebase_clk`` domain counter, Gray coded.
Bank router            1      Lanes to four bank queues of ``QUEUE_DEPTH``.
Increment pipeline     4      Read, merge, saturating add, write back.
Set manager            1      Open and closed set, in-flight counts, flips.
Streamer               1      Header, 2,048 words, clear, replies.
=====================  =====  ==============================================

The planned size is about 16,500 standard cells, and the cell limit of
33,000 is twice that. The first estimate of this plan was about 36,000. It
was replaced by the first synthesis of the whole RTL at full size, at the
slow corner with every register kept: 16,138 cells, and 16,452 once the
configuration unit was complete. Every unit came out smaller than the
estimate assumed. A bin mapper is a few adders and compares, a queue entry
holds 11 bits, and the configuration registers and the frame table are the
only large stores outside the macros. The count by unit is kept with the
run records.

Event words
-----------

Every lane carries 32-bit words. Bit 31 tells an event from a configuration
word. Configuration words are only decoded on lane 0; on lanes 1 to 3 they
are discarded and counted in ``REJECTED``.

=======  ===========  =====================================================
Bits     Field        Meaning
=======  ===========  =====================================================
31       ``kind``     0 for an event, 1 for a configuration word
30       ``delayed``  0 for a prompt, 1 for a delayed coincidence
29:24    ``ring_a``   Axial ring of crystal A, 0 to 63
23:15    ``trans_a``  Transaxial index of crystal A around the ring, 0 to 511
14:9     ``ring_b``   Axial ring of crystal B
8:0      ``trans_b``  Transaxial index of crystal B
=======  ===========  =====================================================

Bin mapping
-----------

The mapper computes a view, a radial bin and a mashed plane from the crystal
pair, using the mapping registers. All sums are exact (no wrap) unless a
modulus is stated.

==========================  ===============================================
Quantity                    Definition
==========================  ===============================================
view ``v``                  ``((trans_a + trans_b) >> 1) - VIEW_BASE``,
                            modulo 512
radial bin ``r``            ``(trans_a - trans_b + RADIAL_OFFSET) >>
                            RADIAL_SHIFT``, as a signed number (arithmetic
                            shift)
ring difference ``d``       ``ring_a - ring_b``, signed
plane ``p``                 ``(ring_a + ring_b) >> PLANE_SHIFT``
==========================  ===============================================

An event is in range when ``v < 16``, ``0 <= r <= 31``, ``|d| <=
MAX_RING_DIFF`` and ``p <= 3``. An event out of range is discarded in the
mapper and counted in ``REJECTED``.

The metal-only revision ``shg_metal_eco`` adds one more term, because the
link neighbor's final coincidence sorter no longer drops a pair whose two
crystals share a transaxial index. Such a line of response runs along the
detector face and never crosses the field of view. In that revision an
event with ``trans_a == trans_b`` is out of range whatever its rings and
the other terms, on every lane, so it is discarded and counted in
``REJECTED``. In the base and ECO revisions it is binned like any other
event, at radial bin ``RADIAL_OFFSET >> RADIAL_SHIFT``. The mapper tests the
pair in its second stage, where ``trans_a`` and ``trans_b`` are no longer
held: the registered 12-bit sum ``trans_a - trans_b + RADIAL_OFFSET`` cannot
wrap, so it equals ``RADIAL_OFFSET`` sign-extended exactly when the two
indices are equal. For example, ``trans_a = trans_b = 300`` with
``RADIAL_OFFSET = 16`` gives a sum of 16 and is rejected, while
``trans_a = 301`` gives 17 and is binned at ``r = 17 >> RADIAL_SHIFT``.

The 12-bit bin index of an event in range is
``I = {p[1:0], v[3:0], r[4:0], delayed}``, so every set holds a prompt and a
delayed sinogram of 2,048 bins each, side by side in the same 32-bit word.
The index is placed in the memory as follows.

==============  ====  ==================================================
Field           Bits  Value
==============  ====  ==================================================
half            1     ``I[0]``: 0 is bits 15:0, 1 is bits 31:16
bank            2     ``I[2:1] ^ I[7:6]``, that is ``r[1:0] ^ v[1:0]``
word address    9     ``I[11:3]``, that is ``{p, v, r[4:2]}``
==============  ====  ==================================================

Four neighbouring radial bins of one view therefore go to four different
banks, and the fold moves the pattern from one view to the next. The
sinogram-shaped workload puts most counts near the centre of each view, so
the fold spreads that peak over the banks. For example, crystals
``trans_a = 300`` and ``trans_b = 290`` with the reset values of the
registers give ``v = 295 - 0 = 295`` (out of range), while with
``VIEW_BASE = 288`` they give ``v = 7`` and ``r = 10 + 16 = 26``.

Configuration packets
---------------------

A configuration packet is two words on lane 0, the command and the data.
Events may stand between them and are handled as usual.

=======  ============================================================
Bits     Command word (``C0``)
=======  ============================================================
31:30    ``2'b10``
29:28    ``op``: 0 read, 1 write, 2 start, 3 stop
27:16    zero
15:8     register address
7:0      tag, returned in the reply
=======  ============================================================

=======  ============================================================
Bits     Data word (``C1``)
=======  ============================================================
31:30    ``2'b11``
29:0     write data (ignored by read, start and stop)
=======  ============================================================

A data word with no command word ahead of it is discarded and counted in
``REJECTED``. A command word that follows a command word replaces it, and the
first is counted in ``REJECTED`` with no reply. Every complete packet gets
exactly one reply.

Each packet takes effect when its data word leaves the intake, in lane
order. Events on lane 0 behind a stop are never counted, and events on lane 0
behind a start that has taken effect are counted. A read of ``ACCEPTED`` or
``REJECTED`` counts every word ahead of it on lane 0, an event still in the
mapper included, and none behind it. Events on lanes 1 to 3 in the cycles
around a start or stop may fall on either side of it, and so may words on
lanes 1 to 3 around a read of a counter.

* A read returns the register's value.
* A write while acquisition is running is refused (status 1), whatever its
  address. A write while stopped is held, with lane 0 behind it, until both
  sets are free, that is until no increment is in flight and the last
  packet has been sent. It then takes effect, so the mapping never changes
  under events in flight.
* A start while running, or a stop while stopped, is refused (status 3).
  A start is held like a write until both sets are free.
* A write while stopped to a read-only register or to an unused address
  gives status 2.

The register map is in :doc:`interface`. All writable registers are mapping
or frame-table registers, so all writes follow the rule above.

Readout stream
--------------

The readout bus carries two kinds of packet, with ``readout_last`` on the
last word of each. A word moves when ``readout_valid`` and ``readout_ready``
are both high. ``readout_valid`` never falls before its word has moved,
except in a reset.

A frame packet is three header words and 2,048 data words.

=====  ===========================================================
Word   Contents
=====  ===========================================================
H0     ``[31:24] = 8'hF5``, ``[23]`` end of run, ``[22]`` set,
       ``[21:17]`` frame, ``[16:14]`` respiratory gate,
       ``[13:10]`` cardiac gate, ``[9:0]`` zero
H1     ``[15:0]`` sequence number, frame packets since the start
       (first is 0); ``[31:16]`` zero
H2     increments of this set that saturated, saturating at
       ``2^32 - 1``
D0 to  word ``w`` is ``{bin 2w+1, bin 2w}``, the delayed and the prompt
D2047  count of sinogram bin ``w = {p, v, r}``; ``readout_last`` on D2047
=====  ===========================================================

End of run is set in the packet of the set that a stop or the end of the
frame table closed.

A reply packet is two words.

=====  ===========================================================
Word   Contents
=====  ===========================================================
R0     ``[31:24] = 8'hC5``, ``[23:20]`` status, ``[19:18]`` op,
       ``[17:16]`` zero, ``[15:8]`` address, ``[7:0]`` tag
R1     ``[29:0]``: for a read, the value; for a write, the register's
       value after the packet; otherwise zero. ``[31:30]`` zero.
       ``readout_last`` is set.
=====  ===========================================================

Status is 0 for done, 1 for a write refused while running, 2 for a bad
address or a read-only register, 3 for a start while running or a stop while
stopped. Replies leave in packet order, and never inside a frame packet: a
reply that is ready while a frame packet goes out waits for its end. The reply
queue holds two replies, and lane 0 stalls when it is full.

Acquisition, sets and switches
------------------------------

Each set is free, open, closed or streaming. After reset both sets are free
and acquisition is stopped.

* A start opens set 0 with the selector's current label, and clears the
  frame timer, the sequence number and the counters ``ACCEPTED``,
  ``REJECTED`` and ``TB_RESTARTS``.
* An event is tagged with the open set, and counted in flight for that set,
  in the cycle it leaves the intake for the mapper. Words waiting in a skid
  buffer belong to no set. The count falls when the increment is written,
  or when the mapper discards the event.
* Outside a run every lane accepts event words and discards them before
  tagging. Lane 0 still decodes configuration packets.
* The label of a set is its cardiac gate, respiratory gate and frame. Any
  change of the selector's label while running is a switch. If the other set
  is free, the sets flip at once: the other set opens with the label current
  at the flip, and the old set closes.
* If the other set is not free, one flip is held pending, and every lane
  stalls (no word leaves an intake) until it is free. The flip then takes the
  label current at that moment. Labels that came and went while the flip was
  pending send no packet.
* A stop, or the end of the frame table, closes the open set like a switch
  and opens none.
* A closed set starts streaming when none of its increments is in flight and
  the streamer is idle. Sets stream in the order they closed. The streamer
  reads each word on port 1 and writes zero to it on port 0 at a later edge.
  After the last word the set is free.
* The set's saturation count is cleared when the set opens.

An event taken in the cycle in which a switch is decided may count in either
set, but it counts exactly once.

A few rules follow from these.

* The end of the frame table stops acquisition exactly as a stop does, so a
  later stop is refused with status 3.
* A set is free only once the last word of its packet has moved on the bus,
  so "both sets free" means that the last packet has been sent.
* If the frame table ends while a flip is pending, the flip is dropped and
  the open set closes with end of run set.
* A stop that meets the end of the frame table in one cycle closes the set
  once, and the stop gets status 0. The end of the frame table never closes
  a later run, because it is only seen while acquisition runs.
* A flip that was held takes the label current at the flip, even where that
  equals the closing set's label.
* If a frame packet and a reply are both ready while the streamer is idle,
  the frame packet goes first. Every packet leaves the bus before the next one
  starts.
* The sequence number counts up after each frame packet and wraps at 16 bits.
* A label change in the cycle in which the frame table ends sends no packet
  for the new label.

Gate and frame selector
-----------------------

The selector works in time-base ticks of 100 ns, which the core takes from
the time base (see below). Both triggers are asynchronous and pass through
two-flop synchronizers, and their rising edges are used. A trigger that is
high when ``rst_n`` is released, or that rises before the third rising edge
of ``clk`` after the release, gives no edge until it has been low.

The cardiac and the respiratory phase follow one rule, each with its own
gate count ``N`` (``CARDIAC_GATES`` or ``RESP_GATES``, where 0 counts as 1,
and a value above 16 or 8, the most that the header can carry, counts as 16
or 8)
and its own registers ``t`` (ticks since the last trigger, 26 bits,
saturating), ``avg`` (running average interval, 26 bits, reset 0), ``acc``
and ``gate``.

* On a trigger edge: if a trigger was seen before, the interval is
  ``t``, and ``avg`` becomes ``t`` when ``avg`` is 0, else
  ``avg + ((t - avg) >>> 3)`` (signed, arithmetic shift). Then ``t``,
  ``acc`` and ``gate`` become 0.
* On each tick: ``t`` counts up. If ``avg`` is not 0 and ``gate < N - 1``,
  ``acc + N`` is compared with ``avg``. When it is at least ``avg``,
  ``acc`` becomes ``acc + N - avg`` and ``gate`` counts up, else ``acc``
  becomes ``acc + N``.

So, while ``avg`` is at least ``N``, ``gate = floor(t * N / avg)``, held at
``N - 1``. A shorter average moves the gate by one a tick. After a write of
``N``, a gate above ``N - 1`` is held at ``N - 1``. The gates run whether
or not acquisition is running. A trigger edge that meets a tick is applied
one cycle later, so the tick counts in the interval that the trigger ends.

An interval of more than 2^26 - 1 ticks (6.7 s) counts as 2^26 - 1 ticks.
``t`` stops at that value, and the trigger that ends the interval updates
``avg`` with it as above, so a first interval that long sets ``avg`` to
2^26 - 1. ``gate`` and ``acc`` are not affected, because ``avg`` never
exceeds 2^26 - 1 and the gate reaches ``N - 1`` within ``avg`` ticks.

The dynamic frame timer runs only while acquisition is running. It counts
ticks up to ``FRAME_UNIT + 1``, which makes one frame unit, and counts frame
units up to ``FRAME_LENGTH[frame]``, which ends the frame. A length of 0
never ends. A tick in the cycle of a start does not count, because the start
clears the timer. A gate step in the cycle of a start may come before or
after it, so set 0 may open with the earlier label and switch at once. At
the end of a frame the frame number counts up. When it reaches
``FRAME_COUNT`` (where 0 counts as 1, and a value above 32 as 32), the frame table has ended, which
closes the open set like a stop.

Time base
---------

In the ``timebase_clk`` domain a 32-bit counter counts every edge and is
handed out in Gray code, together with a flag that says the count is
running. The reset synchronizer releases the domain at the second
``timebase_clk`` edge after ``timebase_rst_n`` rises. At the third edge the
flag rises while the count still reads 0, and from the fourth edge on the
count steps by one at every edge. The flag is thus stable before the first
step, so the first step after a reset is a tick. Both cross to ``clk``
through two-flop synchronizers.

The core compares each sampled count with the one before it.

* A step of exactly one with the flag high is a tick.
* No change counts toward a watchdog. After 16 core cycles without a change
  the time base is taken as stopped, because a stopped ``timebase_clk`` can't
  clear its own flag.
* Any other change is a restart: it is counted in ``TB_RESTARTS``, and gives
  no tick. The frame timer and the gates simply see no ticks until the next
  step of one.

The first sample after a core reset gives no tick and no restart.

Increment pipeline
------------------

Each bank has a four-stage loop that is never stalled in the middle.

=====  ======================================================================
Stage  Work
=====  ======================================================================
A      The queue head drives ``addr1`` and ``csb1`` of the macro of its set,
       which registers them at the end of the cycle.
R      The macro reads. Data leaves ``dout1`` after the falling edge and is
       registered at the end of the cycle.
M      The word address and set are compared with the three older
       increments whose writes the read could not have seen. The newest
       match, or the read data, is taken, the selected half gets a
       saturating add of one, and the result is registered.
W      The result drives ``din0``, ``addr0``, ``wmask0``, ``csb0`` and
       ``web0``, which the macro registers at the end of the cycle.
=====  ======================================================================

The oldest of the three older increments set up its write at the same edge
as this read. The macro gives no defined result for a read and a write of one
address at one edge, so that case is always forwarded. An add that finds
``16'hFFFF`` leaves it and counts one saturated increment for its set.

The router takes up to four pushes per queue in one cycle, in lane order. A
lane stalls only when its bank's queue has no free entry, counted after this
cycle's pop and the pushes of lower-numbered lanes in the same cycle. Each
queue pops one entry per cycle into its pipeline. The lane order is a fixed
priority, so a lane can wait for as long as lower lanes keep its bank's
queue full. Its word then waits in the mapper's last stage, tagged with the
set that was open when it left the intake, and the lane's later words wait
in the intake. A set that closes meanwhile streams once that word has
reached its queue.

``QUEUE_DEPTH`` is 16 in every level. The RTL supports 6 to 16, and we took
the deepest because the sustained rate on the workload rises with the depth
while a queue entry costs only 11 bits.

Resets and test
---------------

Each clock domain has its own active-low reset. Each is asserted
asynchronously and released through a two-flop reset synchronizer in its
domain.

==================  ===========================  =============================
Reset               Minimum length               What it does alone
==================  ===========================  =============================
``rst_n``           low for 4 rising edges of    Clears the whole ``clk``
                    ``clk``                      domain: registers to their
                                                 reset values, acquisition
                                                 stopped, both sets free,
                                                 replies and packets in
                                                 progress dropped. After the
                                                 release all 512 words of all
                                                 eight macros are zeroed in
                                                 parallel, 512 cycles, before
                                                 any ``laneN_ready`` rises.
``timebase_rst_n``  low for 2 rising edges of    Clears the time-base count
                    ``timebase_clk``             and flag. The core sees a
                                                 restart and no ticks until
                                                 the count steps again.
                                                 Acquisition goes on.
==================  ===========================  =============================

While ``rst_n`` is low and during the clear, every ``laneN_ready`` and
``readout_valid`` is low, so no port takes a transfer while the logic behind
it is in reset. The first cycle in which ``laneN_ready`` is high takes a word
normally.

The scan ports are ``scan_in[8:0]``, ``scan_out[8:0]``, ``scan_en`` and
``test_mode``. Chains 0 to 7 hold the ``clk`` flops and chain 8 the
``timebase_clk`` flops. ``scan_en`` drives the test enable of every clock
gate. ``test_mode`` bypasses the reset synchronizers and holds every macro's
chip selects inactive. Register reads still work with it high. In
functional use both are low.

Clocks
------

=================  =========  ==============================================
Clock              Period     Source
=================  =========  ==============================================
``clk``            13.333 ns  Chip tree, at the middle of the north edge
``timebase_clk``   100 ns     Scanner time reference, asynchronous to
                              ``clk``
=================  =========  ==============================================

In scan shift both clocks run at 40 ns. The modes are ``func`` and
``shift``, timed at ``ss_100C_1v60`` and at the fast corner. Setup
uncertainty is 0.4 ns and hold uncertainty 0.05 ns. The crossings are the
two triggers, the time count and its flag, and both resets, each through a
synchronizer.

The tree of ``clk`` starts with a trunk of ``clkbuf_16`` buffers that the
layout places from the macro and core outlines. A root buffer at the pin
feeds a hub for the logic at the middle of the block and one buffer each
for the west and east halves of the middle band. From these, taps in the
five channels beside the macro columns drive the macro clock pins (one tap
for each macro row and channel, at the height of the ``clk0`` pins) and the
flops of the middle band, and taps in the north and middle bands drive the
rest of the flops. The inputs of all 33 clock gates hang on one tap, so
that every gated branch starts from the same edge. The wires between trunk
buffers run on met3 and met4 at twice the width and spacing. The tree
builder adds the levels below each tap and behind each gate, about four
below the register taps and one below a pin tap. Whole ``clkbuf_16`` stages
ahead of some pin and middle-band taps, and one behind each gate whose
leaves come early, bring those sinks level with the rest.

Budgets
-------

=========================  ============  ===================================
Item                       Budget        Derivation
=========================  ============  ===================================
Lane input path            7.2 ns base,  13.333 ns less the input delay (4.7
                           5.0 ns ECO    or 6.9 ns), 0.4 ns uncertainty, the
                                         flop's setup and 5% derate
Readout output path        7.2 ns base,  The same sum with the output delay
                           5.0 ns ECO
Stage R, falling edge to   about 5.5 ns  Half a period less the macro's read
read flop                                time with 10% derate, and 0.4 ns
Stage M                    12.9 ns       A whole cycle less uncertainty
Clock insertion delay      3.5 ns        At the slow corner, to every
                                         register and macro clock pin
Clock skew                 0.6 ns        Across all sinks, macro pins
                                         included
Port registers             0.5 ns        From the mean arrival, both corners
Static IR drop             3% per rail   8 macros at 6 mW plus the logic
=========================  ============  ===================================

Floorplan
---------

The outline follows from a starting utilization of 45%, counting standard
cells and macros over the core area. The plan's estimate of about 0.40 mm2
of cells gave a core of about 5.95 mm2. The first synthesis replaced it:
175,520 um2 of cells with scan flops, and 2,276,308 um2 for the eight
macros of 683.1 um by 416.54 um, make 2.452 mm2, so the core is
2.452 / 0.45 = 5.449 mm2. At 2:1 that is 3,301 um by 1,651 um, which the
floorplan rounds to whole sites and rows.

================  ======================  ====================================
Item              Size                    Derivation
================  ======================  ====================================
Core              3,300.04 um by          7,174 sites of 0.46 um, 607 rows of
                  1,651.04 um             2.72 um
Die               3,320.28 um by          Core with about 10 um on each side
                  1,672.80 um             for the pins and the grid's ends
Macro columns     683.1 um, 150 um        Four columns and three channels
                  channels                centred, 58.8 um left at each end
Free height       817.96 um               Core less two macro rows, shared
                                          140 : 300 : 450 as planned
================  ======================  ====================================

The macro rows and the bands between them, from north to south:

=============  ===========  ================================================
Band           Height       Contents
=============  ===========  ================================================
North band     413.6 um     Intakes, mappers, router and its four queues,
                            time base and its receiver, nearly all between
                            x = 1,300 um and 1,900 um
Set 0 row      416.54 um    Four macros, mirrored about the x axis, port 1
                            facing south
Middle         275.7 um     Increment unit of each bank below its column,
channel                     and configuration, selector, set manager and
                            streamer between x = 1,270 um and 2,100 um
Set 1 row      416.54 um    Four macros unmirrored, port 1 facing north
South strip    128.7 um     About 50 cells: repair buffers and a few of
                            set 1's select gates
=============  ===========  ================================================

Bank ``b`` of both sets sits in column ``b`` from the west. The macros are
placed by the floorplan, and the placer chooses where the logic goes. It
keeps each increment unit (stages R, M and W, and the old writes) in the
middle channel under its own column, where port 1 of both macro rows faces.
Everything else is drawn to the middle of the block. The four queues stay
together beside the mappers and the router, because every queue takes a push
from every lane, so queues 0 and 3 lie about 1.15 mm to the side of their
columns. The intakes sit with the queues, so the intakes of lanes 0
and 3 lie 0.67 to 0.95 mm from their pins. The trigger synchronizers and the
time base's synchronizers sit in the channel between columns 0 and 1, about
0.8 mm in from their pins on the west edge.

Placement regions along the data flow were tried and rejected. With each
queue fenced above its column and each intake under its pin slot, the lane
paths gained up to 1.1 ns, but the read address paths lost up to 2.2 ns and
global routing ended with 1,869 tracks of overflow. Fencing only the intakes, or the intakes
and the increment units, moved the worst path of each segment by a few
tenths of a nanosecond either way and cost the block 0.17 to 0.28 ns of
worst slack at placement, so the placement stays free.

The offsets below are the mean distance of a unit's cells from its column's
centre line, and for an intake also from the middle of its pin slot on the
north edge (horizontal plus vertical distance). Column centres lie at
x = 410.6, 1,243.6, 2,076.7 and 2,909.7 um, and the lane slots' centres at
x = 830.1, 1,383.5, 1,936.8 and 2,490.2 um. The figures are from run 27,
routed.

================  ===========  ===========  =========
Unit              Centre (um)  From column  From slot
================  ===========  ===========  =========
``u_increment0``  509, 804     128 um
``u_increment1``  1241, 796    54 um
``u_increment2``  1925, 742    152 um
``u_increment3``  2666, 783    243 um
Queue 0           1577, 1512   1,166 um
Queue 1           1592, 1374   348 um
Queue 2           1725, 1515   351 um
Queue 3           1766, 1360   1,144 um
``u_intake0``     1441, 1332   1,030 um     951 um
``u_intake1``     1523, 1621   280 um       191 um
``u_intake2``     1847, 1630   230 um       133 um
``u_intake3``     1914, 1583   996 um       667 um
================  ===========  ===========  =========

The worst slack of each segment of the bank
loops and of each lane's ports at ``ss_100C_1v60`` on run 27's extracted
layout, in ns, is as follows. The read address runs from the queue head to
``addr1`` and ``csb1``, the SRAM read from the falling edge at ``clk1``
through ``dout1`` to the read flop, and the write port from stage W to
``addr0``, ``din0`` and ``csb0``.

=====  ============  =========  ===========  ==========
Bank   Read address  SRAM read  Merge, add   Write port
=====  ============  =========  ===========  ==========
0      4.030         3.962      2.366        5.215
1      5.208         3.797      2.888        7.084
2      2.979         4.197      2.360        7.613
3      3.994         3.880      2.598        7.912
=====  ============  =========  ===========  ==========

=====  ==============  ============
Lane   Input to flop   Ready output
=====  ==============  ============
0      4.315           5.793
1      5.281           6.914
2      4.685           6.480
3      4.333           5.301
=====  ==============  ============

The merge and add binds the loop at every placement tried. It runs within
the increment unit, so the unit's distance from its column does not enter
it. The farthest lanes, 0 and 3, have the least input slack, and still keep about
4 ns. ``make pipeline-report`` gives these figures for any layout.

The north edge is split into six equal slots of 553.4 um, from west to east
a free slot, lane 0 to lane 3 and the readout bus, each bus with its bits in
ascending order on met2. ``clk`` and ``rst_n`` stand at the middle of the
north edge, between the slots of lane 1 and lane 2. The ECO moves the
readout bus into the free west slot, so no lane pin, ``clk`` or ``rst_n``
moves. The west edge carries the triggers, the time base and the scan ports
on met3.

The power grid has met1 rails and met4 straps, since met5 belongs to the
chip grid. The block's supply pins are its met4 straps, and each macro's
supply bars join the straps inside the block. The static drop is analysed
with feed points every 180 um along the met4 straps, where the chip's met5
straps will cross them, and with 6 mW for each macro.

Spare cells
-----------

From release 1.1 the base layers carry groups of spare gates, so that a
later change of logic needs new metal masks only. The first user is the
metal-only revision ``shg_metal_eco`` (Bin mapping), whose compare of the
registered 12-bit sum with ``RADIAL_OFFSET`` takes about 6 ``xor2``, 6
``xnor2``, two ``nor4``, two ``nand4``, a ``nand2`` and a ``mux2`` in each
lane, next to each mapper's stage-2 flop ``u_mapperN.s2_in_range``. Lane 0
takes one more ``nand4`` and ``mux2``, because a counter read also counts
the discard that waits in its mapper's first stage (net
``lane0_staged_discard``, which the RTL keeps as a net of its own).

Every group holds the same 14 cells:

====================  =====  ================================================
Cell                  Count  Reason
====================  =====  ================================================
``xor2_2``            2      Bit compares: a bit that differs, or a sum bit
``xnor2_2``           2      Bit compares: a bit that agrees, so that an
                             equality needs no inverters
``nand4_2``           1      Four compare bits into one, the first level of
                             a wide AND
``nor4_2``            1      Four difference bits into one, the first level
                             of a wide NOR
``nand2_2``           1      Joins two partial results, or gates a term
``nor2_2``            1      Its dual, for the other polarity
``a21oi_2``           1      AND-OR-invert: a new term into an existing
                             condition in one cell
``mux2_2``            1      Selects or bypasses a register's input, such as
                             the range bit
``inv_2``             1      Polarity
``buf_4``             1      The strongest driver, for the legs between
                             groups and to a far register
``diode_2``           1      Antenna protection for a new long route, which
                             a metal-only change cannot otherwise add
``conb_1``            1      Ties every other input of the group to its LO;
                             its HI gives the revision a constant 1
====================  =====  ================================================

All gates are drive 2, and the buffer drive 4, because a drive-1 compare
gate reaches little beyond the next group at the slow corner, and a
drive-1 ``nor4`` not past its own group (table below).
Every input, the diode's pin too, is tied to the group's ``conb_1`` LO and
every output is open. The spares are ``dont_touch``, so repair neither
uses, resizes nor removes them, and they join no scan chain. Their names
carry the group and the kind: ``spare_g17_xor2_1`` and ``spare_g17_xor2_2``,
the tie cell ``spare_g17_tie``, and its nets ``spare_g17_tie_lo`` and
``spare_g17_tie_hi``, so that a script finds them by a pattern.

There are no spare flops. A spare flop would have to be a sink of the clock
tree and a link of a scan chain from the base on: it would move the tree's
insertion and skew and the chains' lengths, and a ``dont_touch`` flop stops
the tree builder. The compare of ``shg_metal_eco`` is combinational into the
existing ``s2_in_range`` flop and into ``lane0_staged_discard``, so this
release has none.

The groups are placed by ``flow/spares.tcl``, which ``flow/place.tcl``
runs after the timing-driven pass of global placement and before repair.
The rule works on the placed logic cells, that is gates, flops and clock
gates; repeaters, inverters, diodes and ties, which repair and the tree
spread along wires across the whole block, are left out. A cell that global
placement left over a macro counts at the row where legalization will put
it, on both sides of the macro where the two lie nearly as far. The cover is
greedy on bins of 10 um: each round takes the bin with the most uncovered
logic cells within 125 um (rectilinear, as a wire runs) and lets its group
cover the nearest of them, at most 400, so that dense logic gets more
groups than sparse logic. The rounds end when every logic cell is covered.
The radius lies below the 150 um that the check allows, since legalization
and repair move cells afterwards. Then each bin mapper gets two groups of
its own, 15 um west and east of the centre of its stage-1 sum and stage-2
range flops. The four mappers can be placed within 100 um of one another,
and the cover alone then leaves too few groups within reach of their twelve
compares: the metal-only change took groups up to 346 um away from lanes 2
and 3, over the slew and load limits. After repair, a second pass adds groups
for any logic cell that repair put beyond the radius of every group. The 14
cells of a group stand in three rows of about 18 um around the group's
point, and the detailed placement of the clock tree stage legalizes them,
with ``conb_1`` padded by one site on each side, as at every legalization of
the flow and of the ECO.

On run 36 (commit 49d4d8f), the cover gave 69 groups of 14 and the
mappers' pass 8, 1,078 cells, of which the pass after repair added none.
They make 5.05% of the routed base's 21,351 cells and 4.49% of its cell
area. The routed utilization, cells, taps and macros over the core, is
47.13% with the spares and 46.93% without them. The floorplan's 45.00% is
measured before placement and does not change. The groups lie by band as
follows:

=========================  ======  ===========  ====================
Band                       Groups  Logic cells  Largest distance
=========================  ======  ===========  ====================
North band                 33      6,770        119.0 um
Set 0 row, channels        7       31           114.7 um
Middle channel             37      8,736        124.6 um
Set 1 row, channels        0       0
South strip                0       0
=========================  ======  ===========  ====================

No logic cell lies in the channels of set 1 or in the south strip, whose
88 and 80 cells are repeaters, so neither has a group. On the routed base,
the largest distance from a logic cell to the centre of its nearest group
is 124.6 um, the 95th percentile 85.3 um and the mean 45.7 um (``make
spare-report``, run 36). The ECO moves and resizes no spare. Repeaters are
not covered: their 95th percentile is 544 um, and the farthest, the port
cells of the readout bus at the east end of the north edge, lie 1.27 mm
from a group.

The metal-only change takes for each lane the complete groups nearest the
centre of its stage-1 sum and stage-2 range flops, lane after lane, until
the lane has the cells it needs. On run 37's ECO layout lane 0 takes groups
70, 71 and 11 (13.8 to 54.4 um), lane 1 groups 72, 73 and 14 (14.5 to 69.4
um), lane 2 groups 74, 75 and 76 (13.9 to 41.0 um) and lane 3 groups 77, 7
and 18 (18.3 to 75.1 um). Three groups give each lane the 6 ``xor2`` and 6
``xnor2`` of its compare and three each of ``nand4``, ``nor4``, ``nand2``
and ``mux2``.

The reach of each kind is the load at which its output transition reaches
the SDC's 1.5 ns limit at ``ss_100C_1v60``, from a 0.5 ns input slew,
capped by the pin's ``max_capacitance``, which binds for every kind but
``buf_4``. Less four input pins of 4.4 fF (the median input pin of the
mix), it is given as wire at 0.191 fF/um on met2 and 0.142 fF/um on met3:
sky130A's max extraction rules (``rules.openrcx.sky130A.max.calibre``) for
a wire between neighbours at the routing pitch on both sides, with metal
below and above. ``make spare-reach`` (``scripts/spare_reach.py``, commit
4592865) computes it from the kit's Liberty:

===========  ===============  ==========  ==========  ==========
Cell         Worst arc        Load (pF)   met2 (um)   met3 (um)
===========  ===============  ==========  ==========  ==========
``xor2_2``   A to X, rise     0.0806      329         443
``xnor2_2``  B to Y, rise     0.0760      305         411
``nand2_2``  A to Y, fall     0.1840      872         1,172
``nand4_2``  B to Y, fall     0.0870      363         488
``nor2_2``   A to Y, rise     0.0861      358         482
``nor4_2``   C to Y, rise     0.0366      99          133
``a21oi_2``  A1 to Y, rise    0.0778      315         424
``mux2_2``   S to X, rise     0.1868      886         1,191
``inv_2``    A to Y, rise     0.2097      1,006       1,352
``buf_4``    A to X, rise     0.3522      1,753       2,356
``xor2_1``   B to X, rise     0.0458      147         198
``nor4_1``   C to Y, rise     0.0202      13          17
===========  ===============  ==========  ==========  ==========

The last two rows are drive-1 cells, which are not spares, for comparison.
A ``nor4_2`` reaches about 100 um, within its group and a little beyond.
The drive-1 compare gates (``xor2_1``, ``xnor2_1``, ``nor2_1``,
``nand4_1``, ``a21oi_1``) reach 120 to 170 um, about to the next group, and
``nor4_1`` 13 um. Every other drive-2 gate reaches 300 um
or more of met2: more than the leg from a group to its nearest neighbour
(26 to 540 um on run 36, median 90 um) in all but the sparsest places, and
more than the farthest of the twelve groups that the mappers take. A longer
leg, such as one to an isolated group or from the middle channel to the
south strip, needs the ``buf_4`` (1.75 mm of met2) or a ``nand2_2``,
``mux2_2`` or ``inv_2`` (0.87 to 1.0 mm). These figures bound slew alone;
the delay of a long leg still comes off the path's slack.

Speed grade
-----------

The scanner's next model needs more count rate per sector than 75 MHz
gives, so the block has a speed grade ``shg_fast`` at 100 MHz. It goes into
the chip's slot of the integrated revision: it has the ECO revision's
outline, pins and abstract, and the function of the metal-only revision, so
a pair whose crystals share a transaxial index is rejected (Bin mapping).
Its layout is new and built from the same RTL. The three revisions of
release 1.1 keep their RTL, scripts and layouts.

=================================  ==========================================
Target                             Limit
=================================  ==========================================
``clk``                            10.0 ns at ``ss_100C_1v60``, 0.4 ns setup
                                   and 0.05 ns hold uncertainty
``timebase_clk``                   100 ns, asynchronous to ``clk``
Scan shift                         40 ns on both clocks
Lane and readout ports             5.2 ns input and output delay in
                                   ``func``, both directions
Clock insertion delay              3.5 ns, at ss and ff
Clock skew, macro pins included    0.6 ns, at ss and ff
Port registers                     0.5 ns from the mean arrival, at ss and ff
Static IR drop                     3% per rail, with 8 mW per macro
Sustained rate                     3 increments per cycle on the workload at
                                   ``QUEUE_DEPTH`` 6, 8 and 16, that is 300
                                   million increments a second
Die area                           5,540,000 to 5,570,000 um2, the outline of
                                   release 1.1
Size                               33,000 cells
=================================  ==========================================

Every rule of release 1.1 on the floorplan, scan, clock gating, spare
cells and routing layers holds as well.

The port budgets keep the link neighbor's share of the period. In the ECO
revision the neighbor's final stage takes 6.9 ns, 52% of 13.333 ns. Its
logic runs on the same clock and scales with it, so its share stays 52%:
5.18 ns of 10 ns, rounded up to 5.2 ns. The block's own budgets follow as
in Budgets.

=========================  ============  ===================================
Item                       Budget        Derivation
=========================  ============  ===================================
Lane input path            about 3.5 ns  10.0 ns less the input delay (5.2
                                         ns), 0.4 ns uncertainty, the
                                         flop's setup and 5% derate
Readout output path        about 3.5 ns  The same sum with the output delay
Stage R, falling edge to   about 3.8 ns  Half a period less the macro's read
read flop                                time with 10% derate, and 0.4 ns
Stage M                    9.6 ns        A whole cycle less uncertainty
=========================  ============  ===================================

At 75 MHz the sum leaves about 1.0 ns for the flop's setup and the derate
(13.333 - 4.7 - 0.4 - 7.2 ns). The derate shrinks with the period, from
0.67 to 0.5 ns, so setup and derate take about 0.9 ns at 10 ns, and the
lane input path keeps 10.0 - 5.2 - 0.4 - 0.9 = 3.5 ns. In the same way the
macro's read time and the uncertainty take about 1.2 ns of stage R's half
period at 75 MHz, which leaves about 3.8 ns of the 5.0 ns half period.

The macros are accessed a third more often, so each is analysed at 8 mW,
the 6 mW of 75 MHz scaled by 100/75, with the feed points of Floorplan.

Against the metal-only revision, the speed grade changes the period and
budgets of its constraints, the layout and the pins:

=====================  ===============================  ===================================
Item                   Metal-only revision              Speed grade
=====================  ===============================  ===================================
RTL, model, testbench  release 1.1's with the two       the same
                       same-index patches
Constraints            13.333 ns, ports 6.9 ns          10.0 ns, ports 5.2 ns
Layout                 a metal change on the ECO        new, by the base's flow from
                       revision's routed database       synthesis
Pins and abstract      the ECO revision's               the ECO revision's pin slots
Macro power            6 mW                             8 mW
=====================  ===============================  ===================================

``fast/fast.mk`` copies the RTL, model and testbench, applies the metal-only
revision's patches ``eco/range_rtl.patch`` and ``eco/range_bench.patch``,
and then a patch of the speed grade's own, ``fast/rtl.patch``, if one
exists. None does. It runs the base's flow in a build folder of its own,
with ``fast/func.sdc`` and ``fast/shift.sdc``, which set the core period
and the port budgets and then read ``constraints/shg.sdc``, and with the
ECO revision's pin slots (readout, lanes 0 to 3, free).

The RTL is unchanged, because no path of the layout at 10 ns needs a
change. Judged from the slack of the 75 MHz netlists, the Gray decode and
the R-R average looked as if they would need a stage after the
synchronizer and a carry-save average. Those netlists were synthesized for
13.333 ns, though. Run F1, synthesized and laid out at 10 ns by the released
flow, reads +1.115 ns at the Gray decode, +0.968 ns at the cardiac average
and +0.867 ns at the in-flight count, which stays an adder, and +0.343 ns
at its worst endpoint (run record *Speed grade: the released layouts at
10 ns*).

The speed grade adds no register stage between the router and the queues.
Any later stage there must count its own entries. A lane's room is counted
from the registered counts with the stage's entries taken, and the drained
decision counts them in flight. Otherwise a full queue takes more entries
than it holds. For example, at ``QUEUE_DEPTH`` 6 with all four lanes on
bank 0 and the queue at 4, a router that counts only the queue's occupancy
and this cycle's pop takes 3, 4 and 2 entries in three cycles, and the queue
then holds eight entries in six slots.

The floorplan is the released one: the same outline, macro rows, channels,
grid, blockages and spare rule, with the pins in the ECO revision's slots,
and the placer places the logic freely. We tried to put the port stages
under their pins (the readout port stage at the west end, each intake under
its lane) with small fences during global placement. The trunk then hands
those flops to taps of the middle band, which move over set 0's row, and
every such layout broke the insertion or skew limit, with taps of their own
for the port stages too (run record *Speed grade: floorplan trials*). In
the free placement of run FP4 the lane input paths keep +1.23 ns or more
at 10 ns and every segment of the bank loops +1.25 ns or more (pipeline
report), so nothing at the ports asks for the fences.

The clock tree keeps the designed trunk of Clocks, with steps of the speed
grade's own (``fast/clock_trunk.tcl``). The register tap at the west
margin loses its delay stage, because its flops were the latest sinks of
the routed tree, and the west hub goes as well, because on the placement
of release 1.5 the west register tap's tree took four levels and came
last. A clock gate whose registers spread over more than 400 um moves to
their median point before the tree is built: at 100 MHz the
configuration's mapping registers spread towards the four mappers, and
with their gate at one corner their tree came 0.7 ns after the others.
After the tree the taps are balanced as in the low-power revision, and the
latest tap's ``clkbuf_8`` cells, in its gated branches too, become
``clkbuf_16``. On run FP5 this gives 3.497 ns of insertion and 0.466 ns of
skew at ss, against 3.646 and 0.973 ns with release 1.4's trunk. The tree
builder keeps the extraction rules for its wires.

Placement and the estimate after the tree use the resistance and
capacitance per micron of signal wires measured on the extracted layout
(1.80 ohm/um and 0.178 fF/um at ss, ``fast/wire_rc.tcl``), and the route
repair times with the built tree's clocks and port budgets, as sign-off
does. One measured figure for the clock wires gives the met3 and met4
trunk the leaves' resistance and read twice the routed skew, so no clock
figure is set. Note that the signal figures still end the extraction rules
for the clock wires, which then take met4's figures, so the repair after
the tree sees the insertion delay about 0.45 ns early at ss (run record
*Speed grade: wire figures and correlation*, section "Placed clock
estimate with the measured wire figures").

Compact derivative
------------------

The released outline follows from a 45% starting utilization, and its
routed layouts leave most of the core between the macro columns empty. The
derivative ``shg_compact`` gives the chip back a quarter of that area. It
has the integrated revision's function (the metal-only revision's patched
RTL, so same-index pairs are rejected), the ECO revision's pin order and
final port budgets, the same clocks and modes, and an outline at 60%
starting utilization. Its layout is new and built from the RTL by the
base's flow, with the floorplan, macro rows and clock trunk of its own. The
four released levels keep their RTL, scripts and layouts.

=================================  ==========================================
Target                             Limit
=================================  ==========================================
``clk``                            13.333 ns at ``ss_100C_1v60``, 0.4 ns
                                   setup and 0.05 ns hold uncertainty
``timebase_clk``, scan shift       100 ns asynchronous, 40 ns
Lane and readout ports             6.9 ns on the lane inputs and readout
                                   outputs, 4.7 ns on ``laneN_ready`` and
                                   ``readout_ready``
Clock                              3.5 ns insertion, 0.6 ns skew with the
                                   macro pins, port registers within 0.5 ns
                                   of the mean, at ss and ff
Outline                            60% starting utilization, 2.2:1, die
                                   area 4,100,000 to 4,200,000 um2
Static IR drop                     3% per rail, 6 mW per macro, on the
                                   derivative's own feed points
Sustained rate                     3 increments per cycle at ``QUEUE_DEPTH``
                                   6, 8 and 16
Size                               33,000 cells
=================================  ==========================================

Nine scan chains, clock gating, spare groups within 150 um of every logic
cell, routing on met1 to met4, and clean DRC, LVS and antennas hold as in
the released levels.

Outline
~~~~~~~

The patched RTL's synthesis has 175,901 um2 of cells with scan flops, and
the macros take 2,276,308 um2, so cells and macros make 2.452 mm2 and 60%
gives a core of 4.087 mm2. At 2.2:1 that is 2,999 um by 1,363 um, which
the floorplan rounds to 6,520 sites and 501 rows.

================  ======================  ====================================
Item              Size                    Derivation
================  ======================  ====================================
Core              2,999.20 um by          6,520 sites of 0.46 um, 501 rows of
                  1,362.72 um             2.72 um, 60.00% full at the
                                          floorplan
Die               3,019.44 um by          The base's margins of 10.12 um and
                  1,384.48 um             10.88 um for the pins and the
                                          grid's ends: 4,180,354 um2, 24.7%
                                          less than 5,554,164 um2
Across            266.8 um                Core width less four columns of
                                          683.1 um, for three channels and
                                          two end margins
Down              529.64 um               Core height less two rows of
                                          416.54 um, for three bands
================  ======================  ====================================

At 2.0:1 the same core is about 2,860 um by 1,430 um, and only about
125 um are left across the columns. That cannot carry the nets of the
channels (below), and the die area cap leaves no room to widen them, so
the outline is 2.2:1.

Channels and bands
~~~~~~~~~~~~~~~~~~

The macros block met1 to met4, so every net between the north band, the
middle channel and the south strip runs beside the columns. Each macro has
``clk0``, ``csb0``, ``web0`` and seven address bits of port 0 on its west
side, ``csb1`` and five address bits of port 1 on its east side, and the
write data on its outer long side, so each column's write bus goes round
its macros through a channel. We sized every channel and band from the
nets that cross it on the routed base (run 34's layout of release 1.2.1),
not by scaling the released widths. For a channel beside a macro row the
demand is the number of nets across the horizontal cut of highest fill,
and for a band the number across the vertical cut of highest fill. Nets
into macro inputs count against met2 alone, because the route keeps them
off met4 to protect the antennas, and the rest against met2 and met4 (met1
and met3 in a band). The tracks are those left by the supply straps, and a
channel that holds a pin tap of the clock trunk also loses the width of
its buffer, 9.2 um. ``make channel-count`` measures a layout and, with
``CHANNEL_PLAN``, holds a new outline's widths to a fill of 70%. With the
2.0:1 plan it fails in twelve of thirteen regions.

The widths below are the derivative's, and the counts the routed base's.
The write column counts the write bus (``din0``, ``addr0`` and ``csb0``),
and the macro-input column all nets into macro pins. The last column is the
fill that ``make compact-channel-count`` measures on the derivative's own
routed layout (run C5). Channel 0-1 beside set 0 (74%) and the middle
channel (72%) came out above the plan's 70%, and both routed with no
overflow and no violation. On run C6 of release 1.5 the same channel beside
set 0 reads 131% (144 nets) and the middle channel 66%, again with no
overflow and no violation.

==========================  =======  =======  ==========  ======  ===========  =====  ========
Region                      Base um  Width    Nets (cut)  Write   Macro input  Fill   Routed
==========================  =======  =======  ==========  ======  ===========  =====  ========
West margin, set 0 row      58.88    44       48          42      42           62%    52%
Channel 0-1, set 0 row      149.96   48       67          25      25           59%    74%
Channel 1-2, set 0 row      149.96   100      172         15      16           65%    67%
Channel 2-3, set 0 row      149.96   68       112         20      20           66%    30%
East margin, set 0 row      58.88    6.8      8           0       4            57%    32%
West margin, set 1 row      58.88    44       49          21      21           50%    47%
Channel 0-1, set 1 row      149.96   48       52          28      34           46%    46%
Channel 1-2, set 1 row      149.96   100      51          30      37           21%    19%
Channel 2-3, set 1 row      149.96   68       54          23      27           32%    30%
East margin, set 1 row      58.88    6.8      4           0       4            40%    32%
South strip                 127.84   30       33          33      33           33%    31%
Middle channel              277.06   244.4    571         0       1            70%    72%
North band                  413.06   255.24   505         0       0            60%    21%
==========================  =======  =======  ==========  ======  ===========  =====  ========

The set 0 row's channels bind, because the configuration, readout and
queue traffic of the north band reaches the middle channel there, and
channel 1-2 takes the clock trunk from the pin as well. The set 1 row's
channels carry little more than the write buses. So the centre channel is
twice as wide as its neighbours, and the east margin, which holds only
column 3's port 1 address pins and no clock tap, is 6.8 um wide and has no
rows. The middle channel takes the read data of all eight macros and is
the fullest band. The south strip carries set 1's write buses along the
macros' edge.

The macros sit 44 um from the west edge of the core, in columns with
channels of 48, 100 and 68 um. Set 1 stands on the row 29.92 um above the
core's south edge, and set 0 244.42 um above set 1. Set 0's north edge,
where its write data pins are, then lies 0.5 um above a multiple of the
router's 6.9 um cell. With that edge 4.48 um above, global routing
overflowed on 56 cell edges along it, and 0.7 um above it routed clean
(run record *Compact derivative: floorplan runs*). The bands are 29.92 um
(south strip), 244.42 um (middle channel) and 255.30 um (north band).

Both rows keep the released orientations: set 0 mirrored about the x axis,
set 1 unmirrored, so both read ports face the middle channel and each
column holds one bank. A mirror about the y axis would move the write data
from the west half of the outer edge to the east half and shorten no bus,
since a column's write bus can take either channel.

``compact/macros.tcl`` places the rows from the west margin, the three
channels and the two lower bands (``MACRO_WEST_UM``, ``MACRO_GAPS_UM`` and
``MACRO_BANDS_UM`` in ``compact/compact.mk``), and the floorplan check holds
the layout to the outline, the aspect ratio, the 60% utilization, the
channel widths and the orientations.

Pins, grid and clock
~~~~~~~~~~~~~~~~~~~~

The pins follow the ECO revision's slot list, from west to east the
readout bus, lanes 0 to 3 and a free slot, on six slots of 503.24 um along
the 3,019.44 um north edge, with ``clk`` and ``rst_n`` at its middle. The
west edge keeps its order. The port stages are placed freely, as in every
released level. An intake fenced under its pins would hand its flops to a
tap of the north band far from the trunk, which broke the clock limits in
the speed grade's trials, and the free placement already keeps every lane
input path above +2.2 ns.

The grid is the released one (``flow/pdn.tcl``): met1 rails, met4 straps
over each macro's supply bars, found from the macro positions, and
1.6 um straps every 50 um. The feed points of the IR analysis lie every
180 um along the derivative's own straps (``signoff/shg_compact_power_sources.toml``,
made by ``make compact-power-sources``), since the released list reaches
above this die.

The clock trunk keeps the structure of Clocks, with its places found from
the new channels and bands (``compact/clock_trunk.tcl``). Distances are
shorter, and with the released stages the north band's flops came 0.7 ns
ahead of the median sink and the port registers 0.585 ns from the mean. So
the north tap gets two delay stages, and the centre tap and column 2's pin
taps one each. The east margin has no rows and no tap. After the tree the
taps are balanced as in the low-power revision (``flow/tap_balance.tcl``):
on the placement of release 1.5 the skew read 0.632 ns at ss without it,
and 0.445 ns with it. The hub nets of the trunk
are routed ahead of all other nets, so the write buses in the same
channels give way to them.

Low-power revision
------------------

The derivative draws 105.07 mW on the workload at tt, and most of it is
not logic. The power check adds the specification's 6 mW to each macro
(48 mW), and the macro's Liberty charges each of its two clock pins
13.81 pJ per transition whether the port is selected or not. At 75 MHz that
is 2 x 13.81 pJ x 75 MHz = 2.07 mW a pin, 33.1 mW for the sixteen pins,
every cycle. The low-power revision ``shg_lowpower`` stops the clocks where
nothing is stored. It has the derivative's function, outline, pins, grid,
port budgets and limits, and its RTL is the derivative's with the patch
``lowpower/rtl.patch``, which make applies to a copy, so no released
source changes. Its layout runs the derivative's flow with the trunk of
``lowpower/clock_trunk.tcl`` and the placement and tree steps of
``lowpower/gates.tcl`` and ``lowpower/tree.tcl``.

=================================  ==========================================
Target                             Limit
=================================  ==========================================
Power                              85.0 mW on the whole workload run at
                                   ``tt_025C_1v80`` in ``func``, with 6 mW
                                   added to each macro
Every other target                 The derivative's (Compact derivative)
=================================  ==========================================

Power derivation
~~~~~~~~~~~~~~~~

The workload run lasts 29,782 cycles of ``clk``. Counted by
``scripts/port_activity.sh`` on the derivative, the sixteen macro ports are
selected in 211,044 of the 476,512 pin cycles, 7.09 of the 16 pins on
average. Set 0 is open for the whole run, so its ports work in 86% to 89%
of cycles, and set 1 only clears after reset (540 cycles). A gate that
passes the select's cycle and the one after passes 222,726 edges, and
leaves 33.1 mW x 222,726 / 476,512 = 15.5 mW of macro clock power, a
saving of 17.6 mW. That brings the derivative to about 87.5 mW, so the
register gates must bring the last 2.5 mW and pay for the gates. Of the
3,885 registers, the 704 queue entry bits load in 5.3% of cycles, the
streamer's stages in 1.4% to 6.9%, and the configuration, set manager,
time-base receiver and frame counters in under 22%. The increment stages
load in 85% of cycles, and are gated because their enable flops become
plain flops. The mapper stages load in 77% to 91% of cycles and stay on
the free clock.

Clock gates
~~~~~~~~~~~

Every gate is the wrapper ``shg_clock_gate`` (``sdlclkp``), with its test
enable on ``scan_en``, so every clock runs in shift. A gated register holds
only where it would have reloaded its own value, or where nothing reads it
before its next load. Every enable is known in the first cycle after reset,
and a group with an asynchronous reset has its gate open while ``rst_n``
is low, so a start with reset already asserted clocks it.

.. list-table::
   :header-rows: 1
   :widths: 34 7 9 34 16

   * - Group (instance)
     - Gates
     - Registers
     - Enable
     - Duty
   * - Macro port 0 (``u_setS_bankB.u_write_gate``)
     - 8
     - --
     - write select, or the one before
     - 0.935 and 0.018
   * - Macro port 1 (``u_setS_bankB.u_read_gate``)
     - 8
     - --
     - read select, or the one before
     - 0.918 and 0.001
   * - Queue entry (``g_entry[E].u_entry_gate``)
     - 64
     - 11
     - a push to the entry
     - 0.053
   * - Increment stage R (``u_r_gate``)
     - 4
     - 11
     - ``inc_valid``
     - 0.85
   * - Increment stages M and W (``u_m_gate``, ``u_w_gate``)
     - 8
     - 43
     - ``r_valid``, ``m_valid``
     - 0.85
   * - Increment history (``u_old1_gate``, ``u_old2_gate``)
     - 8
     - 42
     - ``w_valid``, ``old1_valid``
     - 0.85
   * - Streamer read and capture stages
     - 2
     - 15
     - ``issue``, ``read_valid``
     - 0.069
   * - Streamer queue-in stage
     - 1
     - 33
     - ``capture_valid``
     - 0.069
   * - Streamer queue word (``g_queue_entry[E]``)
     - 5
     - 33
     - a write to the word
     - 0.014
   * - Streamer sequence number
     - 1
     - 16
     - start or ``stream_done``
     - 0.001
   * - Set manager labels (``u_label_gate``, ``g_label[S].u_set_gate``)
     - 3
     - 12
     - a new label, start or a flip
     - 0.001
   * - Set manager saturation counts
     - 2
     - 32
     - a hit for the set, or the set opens
     - 0.001
   * - Configuration command and write data
     - 2
     - 18 and 24
     - ``take_command``, ``write_strobe``
     - 0.001
   * - Configuration rejected count and restarts
     - 2
     - 30 and 16
     - start or a delta that is not zero
     - 0.001
   * - Configuration replies (``u_head_gate``, ``u_next_gate``)
     - 2
     - 50
     - a new head or a pop, a second reply
     - 0.000
   * - Intake skid word (``u_skid_gate``)
     - 4
     - 32
     - a push while the head is held
     - 0 to 0.033
   * - Time-base counts (``u_current_gate``, ``u_previous_gate``)
     - 2
     - 32
     - a new count
     - 0.134
   * - Frame ticks and units (``u_ticks_gate``, ``u_units_gate``)
     - 2
     - 16 and 24
     - a step or clear of the frame timer
     - 0.214 and 0.093
   * - Configuration registers and frame table
     - 33
     - 62 and 24
     - as in the derivative
     - --

Duty is the share of the workload's cycles in which the enable is high,
reset included. The macro rows give set 0 and set 1.

The macro registers its select on the rising edge, so a gate that closed
with the access would leave the select registered while the clock stood.
The macro model then keeps the write registered and turns the next read
of that word into a collision, and in the macro itself the word line of
the registered row stays on. So each macro port's enable is its select or
the select of the cycle before, held in a flop of the SRAM wrapper that
is set during reset. The macro then registers the deselect before its
clock stops, and in reset. Note that the testbench sees only the write
port's held cycle, since the macro model ignores a read registered while
its clock stands (``tests/faults/macro_gate_no_hold.patch`` drops both).
``test_mode`` still holds both selects inactive. Each macro gate is
locked beside its macro clock pin before global placement, port 0's on the
macro's west side and port 1's on its east side, so the spare groups
cover it.

Clock tree with the gates
~~~~~~~~~~~~~~~~~~~~~~~~~

Behind the 161 gates sit 3,022 of the 3,834 registers on ``clk``, and a
gate's flops can spread over a few hundred microns, so a gated branch is
0.6 to 1.6 ns deep. The trunk keeps the derivative's places and drops its
delay stages. Three root buffers at the pin drive the core hub, the west
hubs, and the two west gates taps of the middle band. Each band has gates
taps of its own that leave the trunk ahead of its register taps: the north
and centre taps from the core hub, two in the west half of the middle band
from their root, and two in the east half from the east hub. The far west
has none, and its gates reach the west gates tap. Macro gates hang on the
pin taps, now placed by their gates. The trunk scripts take this from
``CLOCK_GATE_TAPS = sinks`` and ``CLOCK_PIN_HEIGHTS = terminals``, whose
defaults keep the released trunks.

The tree stage builds the trees behind the gates first. The builder then
counts the time behind each gate when it balances the tap trees above
them, so gated and free registers on one tap arrive together. A step after
the tree then gives every tap whose latest sink comes 0.25 ns or more
before the latest of all a ``clkbuf_8`` ahead of its tap buffer, in
rounds, until none does. The gates' enables must arrive before the clock
edge at the gate, which lies about a gated branch ahead of its flops, so
the enable paths are timed with the gate's own check and repaired like
any other path. Run record *Low-power revision: clock tree runs L1 to
L10* gives the trees that were tried.
