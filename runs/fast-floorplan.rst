Speed grade: floorplan trials
=============================

At 10 ns the speed grade ``shg_fast`` keeps the released flow's free
placement (run F1). In F1 the port stages lie far from their pins. The
streamer's port flops and word queue sit in the middle channel at about
(1,290, 770) um, about 1.3 mm east and 0.9 mm south of the readout pins at
the west end of the north edge, and the intakes of lanes 0 and 3 lie 705
and 878 um from their pin slots on average. The bank loops are not at
risk: every segment keeps 3.9 to 7.7 ns in F1's pipeline report, and the
increment units already lie under their columns. (The pipeline report
read the base's constraints until it was changed to read the speed
grade's, so its slack figures in this record are at 13.333 ns with 4.7 ns
budgets, 3.333 ns and 0.5 ns easier than the speed grade's. They compare
the trials with each other. At 10 ns, run FP4's segments keep +1.25 ns
or more and its lane inputs +1.23 ns or more.) So we guided the port
stages alone and left the queues, increment units and streamer core to
the placer.

The placer takes every region as a fence, whatever its type. A probe on
F1's floorplan gave the same result for a suggested and an inclusive
region around ``u_intake0``, with no other cell inside the box. The
regions were therefore kept small (sized from the members' area at 50%
and no less than six rows), laid along the north edge just below the
low-density strip, and removed again before repair, so that port
buffers, repair buffers and the clock tree are placed freely.

Trials
------

Both trials ran the speed grade's flow on 4 threads from synthesis, each
with a trial hook file of its own as the only hook file (neither is
kept), so that like F1 they ran without the wire RC settings of
``fast/wire_rc.tcl``. They have the same placement (the placed DEFs are
equal).

FP1 fenced five groups during global placement, each across the x extent
of its pins, found by port name:

==============  ==========  ===================  ==============================================
Region          Cells       Size (um)            Members
==============  ==========  ===================  ==============================================
readout_port    375         537.4 by 32.6        ``u_streamer`` port flops, word queue and its
                                                 pointers, with the logic that feeds only them
lane0_port to   107 to 111  537.4 by 16.3        every cell of ``u_intakeN``
lane3_port
==============  ==========  ===================  ==============================================

At placement the worst slack rose from +0.427 to +0.831 ns (ideal
clocks), and in the final layout the intakes lie 136 to 158 um from their
slot centres. The tree then broke all three clock limits. The trunk hands
each register to the nearest register tap by Manhattan distance, and from
the west and east ends of the north edge a tap of the middle band is
nearer than the north tap. By that rule the readout stage goes to
``middle_0`` and the intakes of lanes 0 and 3 to ``middle_1`` and
``middle_3``. Each such tap then moves to the middle
of its flops, so ``clock_trunk_middle_0`` stood at (300, 1257) um, over
set 0's row, with sinks on both sides of it::

   ss_100C_1v60   func      3834     16    4.093    1.580        308      3.184    0.904
   FAIL ss_100C_1v60 func: insertion delay 4.093 ns is over 3.5 ns
   FAIL ss_100C_1v60 func: skew 1.580 ns is over 0.6 ns

This is run 32's failure in another form: the fence itself was small and
routing stayed clean, but the port stages' flops pulled tap trees across
a macro row.

FP2 is FP1 with a ``before_tree`` hook. Every register north of set 0's
row that the trunk gave to another register tap moves to the north tap
(399 registers), and each tap that changed goes to the middle of its
flops again. The port window is then the best seen on the speed grade
(0.090 ns at ss, 0.029 ns at ff), but the tree is still too late and too
wide. Its latest sinks are the flops of ``u_increment3`` at 3.807 ns, on
the ``middle_3`` tap that the hook placed again, and its earliest the
``clk1`` pins of the eastern macros at 2.80 ns. The north tap's tree now
spans the whole north edge, and the mean arrival rose from 2.843 to
3.210 ns.

Results
-------

The flow's final report (setup at the slow corner, hold at the fast one,
extracted, propagated clocks), the clock report on the final DEF, and the
global router. Overflow is the router's last figure, and its final
congestion report shows none in any run.

=========================  ==========  ==========  ==========
Figure                     F1          FP1         FP2
=========================  ==========  ==========  ==========
Setup WNS (ns)             +0.343      +0.472      +0.743
Hold WNS (ns)              +0.095      +0.003      +0.080
Insertion, ss (ns)         3.075       4.093       3.808
Skew, ss (ns)              0.494       1.580       1.006
Port registers, ss (ns)    0.261       0.904       0.090
Insertion, ff (ns)         1.186       1.572       1.432
Skew, ff (ns)              0.206       0.634       0.360
Port registers, ff (ns)    0.102       0.367       0.029
Overflow (tracks)          1           4           1
Router violations          0           0           0
Cells                      21,829      22,269      22,224
Utilization                47.18%      47.25%      47.25%
=========================  ==========  ==========  ==========

Worst setup paths at the final stage, in ns:

===  =======  ==============================================================
Run  Slack    Path
===  =======  ==============================================================
F1   +0.343   ``u_config.radial_offset`` to ``u_mapper3.s1_radial_sum``
FP1  +0.472   ``u_intake0.head_data`` to ``u_mapper0.s1_radial_sum``
FP2  +0.743   ``readout_ready`` to ``u_streamer.readout_data``
FP2  +0.886   ``u_intake0.head_data`` to ``u_mapper0.s1_view``
===  =======  ==============================================================

FP2's lane figures from the pipeline report, with F1's in brackets: lane
inputs +5.300 to +5.904 ns (+4.911 to +5.434), intakes 136 to 158 um from
their slot centres (320 to 878 um).

Diagnosis
---------

The setup gain of FP2 is mostly the tree's doing. F1's worst path is a
chain of full adders in ``u_mapper3``, launched from a gated branch at
2.871 ns and captured at 2.343 ns. In FP2 the north tap's wider tree
clocks ``u_mapper3.s1_view`` at 3.159 ns, which gives that path the time. The
readout path that the regions were meant to help is bound by its logic
(port buffer, ``nand2b``, ``and2``, a buffer to 19 loads, ``a22o`` and two
``a221o``, about 2.9 ns after the 5.2 ns input delay) and read +0.743 ns
in FP2 against +0.768 ns in F1. Moving intake 0 to its slot made its
output to ``u_mapper0`` the next path in FP1 and FP2 (+0.472 and
+0.886 ns). FP2's worst hold paths run from the lane data pins into the
skid flops (+0.080 ns), now that those lie under the pins.

Decision
--------

Neither trial is better than F1 on every figure: both break the insertion
and skew limits and lose hold slack, so the speed grade keeps the free
placement. Port stages under their pins
need a tree with a tap for each end of the north edge, or a trunk that
assigns registers by band rather than by distance. That is a change to
the clock trunk, which the released revisions share, and was not made.

Not checked
-----------

Each trial ran once, with the placer's first seed. FP1's pipeline report
was not run, since the make stopped at its failing clock report. No
sign-off was run on either layout, and no picture of them was made: the
layouts were read from the units' and trunk buffers' positions. Why
``u_increment3``'s flops came last in FP2 was not traced beyond the tap
that the hook placed again.

Run W4: a baseline with the wire figures
----------------------------------------

The runs below include ``fast/wire_rc.tcl`` in the version that sets the
measured figures on signal nets only and leaves the clock estimate to the
extraction rules (see "Speed grade: wire figures and correlation",
Hooks). F1 ran without that file, so a new baseline was built first. W4 is
the free placement with the wire RC file as its only hook. Like every run
below it was built from the RTL on 4 threads in a build folder of its own,
and its final DEF equals that of the 8-thread W4 of the correlation record
byte for byte. Its figures stand in the table of FP3.

W4 meets all clock limits, but its skew is set by two taps. The flops of
``middle_0``, behind its delay stage, are the latest sinks, and the north
tap, which takes every intake, is the earliest (routed, at ss)::

   clock_trunk_north      954 flops   2.622 to 2.665 ns
   clock_trunk_centre    1433 flops   2.928 to 2.991 ns
   clock_trunk_gates      830 flops   2.844 to 3.020 ns
   clock_trunk_middle_0   124 flops   3.146 to 3.152 ns

Run FP3: register taps for the port stages
------------------------------------------

FP3 places the port stages with FP1's regions and gives them a clock tree
that reaches them. Its hook file holds a copy of the regions and calls the wire RC file's placement hook before
its own. Its ``before_tree`` hook runs after the trunk has placed its
buffers and assigned the sinks. Every register above the north macro row
then goes to one of three taps of the north band by the pin slot above
it:

==========  ==========================  =========  ==========================
Tap         Slots                       Registers  Fed from
==========  ==========================  =========  ==========================
port_west   readout, lane 0             408        a hub beside the root
north       lane 1, lane 2              230        the trunk's core hub
port_east   lane 3, free                69         a hub beside the root
==========  ==========================  =========  ==========================

The band edges lie halfway between the pins of lanes 0 and 1 and of lanes
2 and 3, which the hook finds by port name. The macro rows and the trunk's
places come from the trunk's own variables. The new buffers are
``clkbuf_16`` like the rest of the trunk, and the nets between them get
its wide rule on met3 and met4. Each of the two end taps has a feed buffer
halfway between the clk pin and the tap. Every tap that gained or lost
registers then moves to the middle of its flops, as the trunk places its
taps. In all, 477 registers changed tap.

Three forms were judged at the tree stage, on FP3's placement, and the
third was routed. For that judgement the tree-stage DEF was timed with
the measured wire figures on the clock nets too. This reads the long
trunk nets late (W4: 3.462 ns insertion and 0.882 ns skew, against 3.152
and 0.529 ns routed), so the figures served only to compare taps with
each other.

* With both end taps fed from the root itself, the root drove two long
  nets more and reached its loads at 0.624 ns, against 0.439 ns with a hub
  beside it. Every tap came about 0.3 ns later, so the end taps hang from
  such a hub.
* With no delay stages, the north and east taps came 0.70 and 0.86 ns
  before the centre tap's flops, because their trees are shallow (three
  levels for 230 flops, two for 69).
* Two ``clkbuf_16`` stages ahead of the north tap and three ahead of the
  east tap brought the three taps of the band within 0.3 ns of each other
  at the tree stage. This is FP3.

Run FP4: a delay stage fewer
----------------------------

FP4 lowers the insertion delay of W4's tree. The trunk holds back four of
its taps by a whole ``clkbuf_16`` stage (``delay_1a``, ``delay_2a``,
``delay_m0`` and ``delay_m3``), while the gated-branch step of the tree
stage adds a stage only behind gates that come early. Only ``delay_m0``
lies on the path to the latest sinks, so ``fast/clock_trunk.tcl`` removes
that stage alone in a ``before_tree`` hook and hangs ``middle_0`` on
``far_west``. Taking out the other stages would lower arrivals that are
already early and widen the skew. The placement is W4's (the placed DEFs
are equal). The ``middle_0`` flops now arrive at 2.921 to 2.927 ns, and the
latest sinks are the gated branches at 2.999 ns.

Results of FP3 and FP4
----------------------

The flow's final report (setup at the slow corner, hold at the fast one),
the clock report on the final DEF, the global router's last overflow
figure and the detailed router's violations. The final congestion report
shows no overflow in any of the three runs.

=========================  ==========  ==========  ==========
Figure                     W4          FP3         FP4
=========================  ==========  ==========  ==========
Setup WNS (ns)             +0.768      +0.491      +0.764
Hold WNS (ns)              +0.133      +0.111      +0.132
Insertion, ss (ns)         3.152       3.435       2.999
Skew, ss (ns)              0.529       0.630       0.385
Port registers, ss (ns)    0.247       0.255       0.229
Insertion, ff (ns)         1.212       1.298       1.144
Skew, ff (ns)              0.209       0.229       0.144
Port registers, ff (ns)    0.088       0.088       0.080
Overflow (tracks)          4           7           3
Router violations          0           0           0
Cells                      21,674      22,106      21,639
Utilization                47.22%      47.24%      47.26%
=========================  ==========  ==========  ==========

FP3's clock report::

   ss_100C_1v60   func      3834     16    3.435    0.630        308      3.060    0.255
   FAIL ss_100C_1v60 func: skew 0.630 ns is over 0.6 ns

Worst setup paths at the final stage, in ns:

===  =======  ==============================================================
Run  Slack    Path
===  =======  ==============================================================
W4   +0.768   ``u_intake0.head_data`` to ``u_mapper0.s1_view``
W4   +0.960   ``readout_ready`` to ``u_streamer.readout_data``
FP3  +0.491   ``readout_ready`` to ``u_streamer.readout_data``
FP4  +0.764   ``u_intake0.head_data`` to ``u_mapper0.s1_view``
FP4  +0.802   ``readout_ready`` to ``u_streamer.readout_data``
===  =======  ==============================================================

FP3's lane figures from the pipeline report, with W4's in brackets: lane
inputs +5.419 to +5.888 ns (+5.078 to +5.536), intakes 130 to 160 um from
their slot centres on average (328 to 887 um).

Diagnosis
---------

In FP3 the three taps of the north band came out close, with their flops
between 2.805 and 2.865 ns, and the port window stayed at 0.255 ns. Skew
broke elsewhere. The tree builder held the tree below ``middle_3`` back on
its own, five levels and 1.60 ns deep where a tap of that size takes three
levels and about 1.0 ns, to spare hold buffers on paths into later trees.
Its flops came last, at 3.435 ns. In FP3 that tap carries 75 flops of the
bank router besides ``u_increment3``, and they launch into the macros of
column 3 and into the centre tap's flops. This is the likely cause, but it
was not proved. The builder did the same in the first and third forms
judged at the tree stage and in the one described below, but not in the
second form or in W4.

Without that tree FP3 would still come later than W4. The regions push
the configuration logic into the middle band, and the gate tap follows
the clock gates' centre there, to (1252, 680) um from (1590, 1431) um in
W4. The gated branches end 0.3 ns later than in W4 (up to 3.325 ns).

FP3 also lost 0.28 ns of setup on the readout port. The input budget
counts from the reference register of the built tree, which is clocked at
3.067 ns in FP3, while the readout flops on ``port_west`` are clocked at
2.567 ns. In W4 these flops sit on ``middle_1``, 0.195 ns before the
reference. The logic from ``readout_ready`` also took 0.16 ns longer. One
more stage ahead of each of the three taps was judged at the tree stage.
The three taps moved by about 0.2 ns, but ``middle_3`` was held back
again and the estimated insertion stayed at 3.74 ns, so that form was
not routed.

FP4 does what it was meant to. Against W4 the insertion delay falls by
0.153 ns at ss and 0.068 ns at ff, and the skew by 0.144 and 0.065 ns.
Setup and hold stay within 4 ps and 1 ps of W4's. The earliest sinks are
still the north tap's flops at 2.614 ns, and the latest the gated branches
at 2.999 ns. A lower figure would need a faster path to the gates and the
centre, which have no delay stage to remove.

Decision
--------

FP4 improves every clock figure at both corners, and its slack, overflow
and size stay within 4 ps and 0.04 points of W4's. Its hook is therefore
the speed grade's ``fast/clock_trunk.tcl``, which the make include lists
after ``fast/wire_rc.tcl``. Builds from the RTL with that file, on 4 and
on 8 threads, gave FP4's final DEF byte for byte, and FP4 is the speed
grade's layout.

FP3 breaks the skew limit and loses 0.28 ns of setup against W4, so its
hook was not kept. The port stages under
their pins need, besides taps of their own, a tree below ``middle_3`` that
the builder leaves alone and a reference register for the port budgets
that the port flops do not precede.

Not checked
-----------

Each run used the placer's first seed, and no sign-off was run on FP3 or
FP4. No form of FP3 with fewer stages ahead of ``middle_3`` was tried. The
paths that made the builder hold ``middle_3`` back were listed on FP3's
tree-stage layout, not traced in the routed one. FP3's tree-stage forms
were timed with the measured wire figures only, not with the flow's own
estimate. The stage that FP4 removes was chosen from W4's routed
arrivals, so on another placement ``fast/clock_trunk.tcl`` must be judged
again.
