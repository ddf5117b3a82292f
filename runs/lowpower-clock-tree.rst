Low-power revision: clock tree runs L1 to L10
=============================================

The low-power revision ``shg_lowpower`` runs the derivative's flow on its
floorplan, pins and grid, with clock gates on every macro port and on the
register groups that hold for most cycles. Runs L1 to L10 built it from the
gated RTL on 8 threads, each from synthesis or from the stage that changed,
and were judged by ``make lowpower-clock-report`` on the routed layout
(insertion, skew with the macro pins, port registers from the mean, at ss
and ff). Slack and hold come from the flow's final report. The figures at
the tree stage are the placed estimate of the tap balancing step in
``lowpower/tree.tcl``.

What we learned first is that gating changes the clock tree more than the
plan expected. Behind the 161 gates sit 3,022 of the 3,834 registers on
``clk`` (L10), and a gate's registers can spread over 300 um (a frame
table entry of 24 flops runs from x = 520 to 836 um), so a gated branch
is 0.6 to 1.8 ns deep from the gate's clock pin to its flops. The plan hung every gate on the
register or pin tap of its band.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 8 8 8 11 10

   * - Run
     - Tree
     - Insertion, ss (ns)
     - Skew, ss (ns)
     - Port registers, ss (ns)
     - Skew, ff (ns)
     - Setup, hold at ff (ns)
     - Verdict
   * - L1
     - the plan: gates on the pin and register taps, one pass of the tree builder
     - 4.783
     - 2.254
     - 1.211
     - 0.817
     - -0.130, +0.040
     - rejected
   * - L2
     - gates' trees built first, then the taps (tree stage estimate only)
     - 3.97
     - n/a
     - n/a
     - n/a
     - n/a
     - rejected at the tree
   * - L3
     - gates taps per band ahead of the register taps, macro gates moved to their pins at the tree
     - 3.426
     - 0.474
     - 0.241
     - 0.183
     - +0.816, +0.068
     - spares fail
   * - L4
     - L3 with the macro gates locked at their pins before global placement
     - 3.802
     - 0.637
     - 0.305
     - 0.200
     - +1.177, +0.025
     - rejected
   * - L5
     - L4 with gates taps between the columns and larger clusters behind the gates
     - 3.564
     - 0.552
     - 0.260
     - 0.228
     - +1.440, +0.065
     - rejected
   * - L6
     - L4 with clock buffers alone in the trees
     - 3.553
     - 0.552
     - 0.134
     - 0.206
     - +1.152, +0.035
     - rejected
   * - L7
     - L6 with 20 more register gates, gates taps north and centre off the root
     - 3.958
     - 0.571
     - 0.308
     - 0.247
     - n/a, -0.047
     - rejected
   * - L8
     - three root buffers: core, west hubs, and the west gates taps
     - 3.522
     - 0.486
     - 0.230
     - 0.212
     - +0.921, +0.029
     - rejected
   * - L9
     - L8 with the mapper stages left ungated
     - 3.728
     - 0.527
     - 0.180
     - 0.238
     - +0.770, +0.057
     - rejected
   * - L10
     - L9 without the far-west gates tap
     - 3.494
     - 0.523
     - 0.181
     - 0.227
     - +1.098, +0.037
     - taken

L1: one pass
------------

In one pass the builder treats a gate like a register, so on every tap
the gated registers came about 1 ns after the free ones (centre tap: free
flops 2.52 to 2.54 ns, gated 3.15 to 3.87 ns at the tree stage). The
released step that delays early gated branches pushed 60 of 149 gates
later still. Routed, the tree missed all three clock limits and setup
(-0.130 ns).

L2 and L3: the gates' trees first, and gates taps
-------------------------------------------------

Built first, the gates' trees let the builder count the time behind each
gate when it balances the tap trees above them, and gated and free flops
on one tap then arrived within 0.1 ns of each other. But each tap became
as late as its deepest gated branch, 3.97 ns at the estimate (L2). So the
gates got taps of their own, one per band and one stage ahead of the
register taps, and a step after the tree delays every tap whose latest
sink comes 0.25 ns or more before the latest of all, with a buffer ahead
of the tap buffer. L3 met every clock limit, but its macro gates, moved
to their pins only at the tree stage, lay up to 658 um from any spare
group, and the spare report failed.

L4 to L7: the placement moves the deepest branch
------------------------------------------------

With the macro gates locked at their pins before global placement the
spare groups cover them (every logic cell within 124.5 um), but the
placement of everything else changed, and so did the deepest branch
(L4, 3.802 ns). More gates taps, larger clusters behind the gates and
clock buffers alone in the trees each moved the latest tap without
bringing it under 3.5 ns (L5, L6). The clock buffers alone were kept for
power: the builder had sized the gated trees with 288 buf_16 and 118
buf_12, and the tree then drew 9.05 mW of clock power against the
derivative's 6.81 mW. L7 added the second set of register gates, and
the west gates taps, behind the west hubs, came 3.73 ns at the estimate.

L8 to L10: the trunk's drive, and the last two branches
-------------------------------------------------------

One root buffer drove the core hub, both middle hubs and any gates tap
hung on it, and every extra branch on it made the west 0.3 to 0.5 ns
later (a root driving six nets put the column 1 pins at 3.55 ns). L8
gives the west hubs and the two west gates taps a root buffer each, beside
the one of the core hub, all three on the clock pin. The latest sinks were
then mapper 0's first stage (3.522 ns routed), whose 27 flops spread
from the lane's intake to the router and made a branch of 1.81 ns. The
mapper stages load in 77% to 91% of cycles, so their gates saved little
and were taken out (L9). In L9 the far-west gates tap, behind two west
hubs, took increment 0's gates and came 0.4 ns after the rest. Without it
(L10) those gates hang on the west gates tap, and the routed tree meets
every limit:

::

   corner         mode     sinks  macro insertion     skew  port_regs  port_mean port_off
   ss_100C_1v60   func      3850     16    3.494    0.523        308      3.161    0.181
   ss_100C_1v60   shift     3850     16    3.494    0.523        308      3.161    0.181
   ff_n40C_1v95   func      3850     16    1.328    0.227        308      1.167    0.078
   ff_n40C_1v95   shift     3850     16    1.328    0.227        308      1.167    0.078

Note that the insertion delay meets 3.5 ns by 6 ps only. The figures
repeat exactly on a rebuild from the same sources, but any change to the
netlist or the placement moves the deepest branch by up to 0.3 ns, so a
later change to this level needs the tree stage's report read first.

What was not tried: placing each gate's flops together, which would make
the gated branches shallow and is the fix we would take first for a
further revision, and copies of a gate near each cluster of its flops.

Enable timing
-------------

A gate's enable must arrive before the clock edge at the gate, which lies
a gated branch ahead of its flops. On L10's extracted layout, with sign-off
L-S1's parasitics, ``make lowpower-gate-enables`` (``scripts/gate_enables.tcl``)
gives the worst enable slack of each group of gates, gathered here by kind. The queue entries, whose enables had the least slack
in the plan (+1.79 ns at ``entry_set``), are read first, then stage R,
which takes the head of the queue:

=============================  ======  ================  ===============
Gates                          Count   Setup at ss (ns)  Hold at ff (ns)
=============================  ======  ================  ===============
Queue entries                  64      +2.259            +0.504
Increment stage R              4       +7.891            +0.646
Increment stages M and W       8       +10.052           +0.472
Increment history              8       +9.884            +0.460
Macro port 0                   8       +5.572            +0.533
Macro port 1                   8       +4.426            +0.400
Streamer                       9       +4.891            +0.433
Intake skid words              4       +2.998            +0.484
Configuration and frame table  39      +3.529            +0.579
Time-base counts               2       +1.354            +0.695
Set manager                    5       +4.043            +0.600
Frame ticks and units          2       +7.328            +0.659
=============================  ======  ================  ===============

The tightest enable is the time-base receiver's count compare, +1.354 ns,
and the queue entries keep +2.259 ns. Every enable's hold is +0.400 ns or
more at the fast corner, so no enable needed a repair of its own.

Released layouts
----------------

The trunk and tree scripts that every level shares changed twice for this
revision: the gates' taps and the source of the pin heights behind
``CLOCK_GATE_TAPS`` and ``CLOCK_PIN_HEIGHTS``, and then gates taps of its
own for a ``sinks`` trunk and the released gated-branch step kept to the
one gates tap. After each change the five released levels were rebuilt in
the working build on 8 threads. Their tree stages ran again and wrote
databases equal to the earlier ones, so routing did not run again, and
the final DEFs kept release 1.3's checksums:

==============  ================================================================
Level           sha256 of the final DEF
==============  ================================================================
shg             a24577d3c9a9e3d6673fb24f57bf5e3fa109022206e603e05090baaf0fc6cfd1
shg_eco         eb4504403ab6b2d184514ccad7bc62bb7c0e5051e4eb15c98f2b5c3595db524d
shg_metal_eco   1ec11594f1f6ec499c83fe66773e7ee1154120942dda5e8bf985bc4cea0fa0b8
shg_fast        10bb2ce0352e6e712b3b4849e538a47be2340acd69d1f38a1c61abee43c71c52
shg_compact     0a288ed48ea3e30c03887ec9063efc7d629358e9f0b53cc442edddfae99822b7
==============  ================================================================

The revision's own final DEF (run L10) has the checksum
``43f7315d2bd494b1061f187ddd91577437e35d9c0b59f5db78e409b2657bb5dd``.

