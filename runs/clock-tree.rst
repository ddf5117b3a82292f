Runs 15 to 25: the clock insertion delay
========================================

Run 14's tree reaches its latest sink, the ``clk0`` pin of
``u_set1_bank0`` in the south-west corner, 3.351 ns after the ``clk`` pin
at the slow corner, against 3.5 ns. Run 13 read 3.733 ns on another
placement, so the margin is not robust. Every attempt below starts from
run 14's placement, so that only the tree differs, and is judged on the
tree stage (the clock report on the placed layout, with estimated wires).
Two of them were also routed and extracted, to see whether the tree
stage predicts the routed figure.

Cause
-----

The path from the pin to that macro passes eight buffers over about
2.9 mm, and three of them drive a single load. The routed path, with the
arrival at each buffer's output at the slow corner::

   clkbuf_0_clk        clkbuf_16  fanout 1  (1654, 1659)  0.378 ns
   clkbuf_1_0_0_clk    clkbuf_16  fanout 3  (1663, 1009)  0.780 ns
   clkbuf_2_0_0_clk    clkbuf_16  fanout 1  (1686,  884)  1.208 ns
   clkbuf_3_0_0_clk    clkbuf_8   fanout 2  ( 997,  808)  1.584 ns
   clkbuf_4_0_0_clk    clkbuf_8   fanout 1  ( 868,  764)  1.839 ns
   clkbuf_5_0_0_clk    clkbuf_8   fanout 3  ( 856,  704)  2.238 ns
   clkbuf_6_1__f_clk   clkbuf_16  fanout 5  ( 369,  699)  2.780 ns
   clkbuf_leaf_13_clk  clkbuf_4   fanout 1  ( 269,  131)  3.348 ns

The same path reads 2.542 ns on the placed layout. The wire delays stay
under 50 ps on every net, so the difference lies in the stages: each
buffer is 0.02 to 0.17 ns slower once routed, and its output slew
doubles (0.150 to 0.337 ns at ``clkbuf_6_1__f_clk``). The routed clock
nets carry 0.17 fF/um on average, where the estimate takes met4 at
0.076 fF/um, and 41 of their 72 mm run on met1 and met2. The tree is
therefore sized for about half the load that it drives, and a placement
that lengthens the nets near the far corner moves the insertion delay by
tenths of a nanosecond.

Attempts
--------

Run 15 put a root buffer at the pin and a ``clkbuf_16`` tap in the middle
of each bank column, in the north band and in the middle channel, handed
every sink to its nearest tap and let the tree builder build below the
eight taps and behind the 33 clock gates. The builder then balances no
branch against another, and the registers behind the clock gates came
2.2 ns after the earliest sink.

Run 16 gave the tree builder the clock wire figures of run 14's routed
tree (2.13 ohm/um and 0.170 fF/um) in place of met4's. It built 211
buffers where it had built 402, with all paths nine deep, and the routed
insertion delay rose by 0.6 ns.

Run 17 kept clock nets on met3 and met4, whose resistance and capacitance
are close to the estimate. Skew fell from 0.422 to 0.259 ns, but the
insertion delay rose by 0.15 ns.

Settings of the tree builder alone were tried on the tree stage too: a
buffer distance of 2 mm built the same tree, and larger sink clusters
(30 sinks, 150 um), leaves of ``clkbuf_8`` and up, or a slew aim of
0.12 ns each made it later by 0.27 to 0.43 ns in the builder's own figure.

Results
-------

Insertion delay, skew and the port registers' offset from the mean
arrival, in ns, at the slow and fast corners:

======  ====================  ======================  ======================  ======================
Run     Tree                  Tree stage, slow        Tree stage, fast        Routed, slow
======  ====================  ======================  ======================  ======================
14      as built              2.662  0.270  0.066     1.020  0.091  0.026     3.351  0.422  0.114
15      own trunk, 8 taps     3.723  2.195  0.531     1.443  0.843  0.206     not routed
16      extracted wire RC     2.956  0.139  0.051     1.159  0.051  0.021     3.971  0.301  0.073
17      clock on met3, met4   2.769  0.320  0.064     1.071  0.101  0.011     3.502  0.259  0.129
======  ====================  ======================  ======================  ======================

At the fast corner run 14's routed tree reads 1.265 ns, with 0.170 ns of
skew and 0.038 ns at the port registers, run 16's 1.510, 0.118 and 0.038,
and run 17's 1.317, 0.118 and 0.046.

None of the three lowered the insertion delay, so run 14's tree stayed,
with 0.149 ns to the target at the slow corner. An own trunk with the
gated branches balanced by hand was left untried; the fourth attempt below
is that trunk.

Fourth attempt: a designed trunk
--------------------------------

Runs 18 to 25 replace the top of the tree with a trunk that
``flow/clock_trunk.tcl`` builds before the tree builder runs. Its buffers
are all ``clkbuf_16``, placed at points computed from the macro and core
boxes: the middle of the north band, the middle of the middle band, the
five channels (the gaps between the macro columns and the two margins),
and the heights of the macros' ``clk0`` pins. A root buffer at the pin
drives a hub for the logic at the centre and two buffers that feed the
middle band to the west and to the east. Fifteen taps are planned below
it:

==============  =====  ============================================================
Taps            Count  Loads
==============  =====  ============================================================
Register taps   6      the flops nearest to each, in the north band or the middle
                       band; each tap is then moved to the middle of its flops
Pin taps        8      the macro clock pins nearest to each, from beside the
                       ``clk0`` pins in the channels
Gate tap        1      the inputs of all 33 clock gates, directly
==============  =====  ============================================================

From run 25 on, a tap that no sink is nearest to goes, with the hubs that
only fed it. That removes the register tap at the east margin, which has
no flops near it, and its delay stage.

The nets between trunk buffers get a rule of double width and spacing on
met3 and met4 and are held to those two layers (a setting of the router,
in the tools' hook). The tree builder then builds only below the taps and
behind each gate (``-clk_nets``).

Below the north and centre taps the builder puts four levels, about 1.5 ns
routed at the slow corner, and below a pin tap a single buffer. Whole
``clkbuf_16`` stages (the ``delay_`` hubs of the script) therefore hold the
macro pins and the flops of the middle band back to the leaves of the
centre. The builder does not balance the gated branches against each
other either: their latest leaves spread over 0.45 ns in run 21. From run
22 on, a gate whose latest leaf comes 0.1 ns or more before the median of
the 33 gates (estimated, right after the tree) gets a ``clkbuf_16`` behind
it. Four or five gates got one in each run, and the spread fell to about
0.31 ns.

A measurement fault
~~~~~~~~~~~~~~~~~~~

Runs 18 to 22 named each trunk net exactly like the buffer that drives it.
When the clock report reads back its SPEF, the nodes of such a net are
taken for pins of the instance (STA-1652, "pin not found"), and the net is
timed with its pin loads and no wire. Sign-off's parasitics lost them the
same way: its fast-corner hold path of run 20 shows 23.9 fF on
``clock_trunk_root``, which is the input pins of its three loads. The
first readings of these runs were therefore about 0.9 ns low (run 18 read
2.377 ns with 0.911 ns of skew), and the delay stages of runs 19 to 22
were set against them. From run 23 on, the trunk nets end in ``_out``. The
routed figures of runs 19 to 22 below were measured again on their own
layouts, with the nets renamed in the DEF. Run 18's layout was not kept.

The routed trunk nets carry about 0.16 fF/um (0.148 pF on the 910 um of
``clock_trunk_to_west_out`` in run 25), where the estimate takes met4 at
0.076 fF/um, so the estimate still reads the tree about 0.6 ns early, as
it did for run 14. The wide rule did not close that gap. The long nets run
along the middle band on met3, with a short step up to met4 every 25 um.

Runs
~~~~

Run 18 was the trunk with no delay stages. Runs 19 and 20 added stages at
the pin taps and at the west register tap, against the faulty readings.
Run 21 added a stage ahead of each register tap of the middle band, and
run 22 the buffers behind the early gates. Measured again, all four miss
the skew target or come close to it (0.524 to 0.688 ns), with the macro
pins of the outer columns and the middle band's flops latest.

Run 23 set the stages again from the corrected figures: one stage ahead of
the pin taps of columns 1 and 2, and one ahead of the middle band's
register taps at the west margin, the east channel and the east margin.
The pin taps of columns 0 and 3 and the register tap in the west channel
have none. Its
latest sink is the ``clk1`` pin of ``u_set0_bank3``, which its pin tap
reaches through two buffers of the builder. The far corner of run 14 now
comes 0.57 ns earlier, at the slow corner with the final layout's
extraction::

   clock_trunk_root          clkbuf_16  fanout 3  (1657, 1651)  0.452 ns
   clock_trunk_to_west       clkbuf_16  fanout 1  (1657,  699)  0.964 ns
   clock_trunk_west          clkbuf_16  fanout 3  ( 827,  696)  1.491 ns
   clock_trunk_far_west      clkbuf_16  fanout 2  (  39,  696)  1.850 ns
   clock_trunk_column_0      clkbuf_16  fanout 2  (  39,  694)  2.248 ns
   clock_trunk_pin_0s        clkbuf_16  fanout 1  (  40,  180)  2.571 ns
   u_set1_bank0 clk0                                            2.782 ns

Run 24 moved the ``clk1`` pins, which face the middle band, from the pin
taps to the register taps there, and left out the stages ahead of those
taps. The tap at the east margin then drove the two ``clk1`` pins of
column 3 alone and reached them at 2.016 ns, and the builder went one
level deeper below the tap in the west channel (3.164 ns), so skew rose to
1.148 ns.

Run 25 is run 23 without the empty east tap and its delay stage. The
builder's tree below the centre tap came out 0.16 ns earlier this time,
and the latest sinks are now the flops behind ``g_frame_table[4]``'s gate
(3.027 ns); the far corner of run 14 comes at 2.740 ns.

Results of the fourth attempt
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Insertion delay, skew and the port registers' offset from the mean
arrival, in ns, as in the table above:

======  ====================  ======================  ======================  ======================
Run     Tree                  Tree stage, slow        Tree stage, fast        Routed, slow
======  ====================  ======================  ======================  ======================
14      as built              2.662  0.270  0.066     1.020  0.091  0.026     3.351  0.422  0.114
18      trunk, no stages      2.455  0.520  0.077     0.964  0.191  0.032     not kept
19      stages at pin taps    2.590  0.432  0.061     1.033  0.186  0.030     3.277  0.686  0.103
20      more at pin taps      2.673  0.515  0.061     1.060  0.213  0.022     3.304  0.688  0.084
21      stages at middle      2.640  0.490  0.126     1.046  0.202  0.055     3.255  0.650  0.125
22      early gates delayed   2.640  0.414  0.121     1.046  0.175  0.053     3.267  0.524  0.131
23      stages set again      2.454  0.312  0.141     0.973  0.122  0.060     3.082  0.439  0.148
24      ``clk1`` to middle    2.515  0.930  0.138     1.006  0.371  0.050     3.164  1.148  0.174
25      empty tap removed     2.454  0.368  0.153     0.964  0.126  0.051     3.027  0.372  0.084
======  ====================  ======================  ======================  ======================

At the fast corner, routed, run 25 reads 1.145 ns, with 0.132 ns of skew
and 0.031 ns at the port registers (run 14: 1.265, 0.170 and 0.038), and
run 23 1.179, 0.174 and 0.066. Runs
19 to 22 read 1.243 to 1.263 ns there, with 0.212 to 0.281 ns of skew, and
run 24 1.212 ns with 0.439 ns.

The flow's own figures on the final layout, setup at the slow corner and
hold at the fast one, in ns:

======  =========  =========  ==========  ========  ==========
Run     Setup      Hold       Router DRC  Overflow  Area (um2)
======  =========  =========  ==========  ========  ==========
14      +1.361     +0.167     0           2         226,223
18      +1.466     +0.167     0           2         229,433
19      +1.882     +0.167     0           1         229,835
20      +1.701     +0.167     0           3         230,373
21      +1.662     +0.167     0           2         230,211
22      +1.687     +0.167     0           3         230,401
23      +1.998     +0.167     0           3         230,032
24      +1.863     +0.167     0           2         229,500
25      +1.181     +0.167     0           5         229,501
======  =========  =========  ==========  ========  ==========

Overflow is the global router's last figure; its final congestion report
shows none on any layer, in every run. The area grows by about 3,300 um2,
most of it in the ``clkbuf_16`` cells that the builder puts at the root of
each tap's and each gate's tree. The flow's setup figure is timed with
ideal clocks (the launching clock pin reads 0.000 ns), so it moves with
what repair does to the data paths: run 25's worst path, inside
``u_gate_frame.u_respiratory``, reads +1.181 ns there, 0.18 ns below run
14's figure, and +1.405 ns at sign-off.

Sign-off's slack and electrical checks pass on the layouts of runs 23 and
25, in ns:

======  ================  ================
Run     Setup at ss       Hold at ff
======  ================  ================
14      +1.223            +0.062
23      +1.962            +0.089
25      +1.405            +0.078
======  ================  ================

Run 25's worst setup path is the one above inside
``u_gate_frame.u_respiratory``, and its worst hold path runs from the
``lane1_data[23]`` input to ``u_intake1.skid_data[23]``. Run 23's were
``u_mapper0.s2_in_range`` to ``u_set_manager.in_flight[7]`` and a scan
path within ``u_streamer.queue_data``.

The floorplan check passes on both final layouts, and all nine scan chains
shift. The quick sign-offs of runs 20 and 21 are not counted, since they
lost the trunk's wires too.

Run 25's trunk replaces run 14's tree. It reaches its latest sink
3.027 ns after the pin at the slow corner, routed, against the aim of
3.2 ns, with 0.372 ns of skew and 0.084 ns at the port registers. Its
latest sinks lie within 0.15 ns of each other (the latest gated branches,
the flops at the west end of the middle band and the macro pins of the
outer columns), so a lower figure needs a faster path through the hubs
rather than another delay stage.

Runs 26 and 27: the trunk in the final flow
-------------------------------------------

Run 26 is run 14's flow with every port cell named after its port, so
that the ECO's frozen check can except the readout buffers by a pattern.
The placement is run 14's to the cell, but the tree builder meets the
cells in another order and built another tree, 3.379 ns at the slow
corner with 0.453 ns of skew and 0.118 ns at the port registers (run 14:
3.351, 0.422 and 0.114). Sign-off's DRC then found one ``npc.2`` marker
at (1272.44, 752.34), where repair had put an ``and2_0`` against an
``o21ai_0``. The ``npc`` shape of ``and2_0`` is taller than that of its
neighbours, and the two shapes meet in a notch narrower than the rule
allows. Run 14 held 17 of these cells without a marker, so the fault
depends on the neighbour. Synthesis does not use ``and2_0``, and the
layout now leaves it out of repair.

Run 27 adds run 25's trunk to run 26 and leaves ``and2_0`` out. It is the
block's layout. A clean build from synthesis gives the same final DEF,
byte for byte.

======  ====================  ====================  =====================
Run     Routed, slow          Routed, fast          Sign-off setup, hold
======  ====================  ====================  =====================
14      3.351  0.422  0.114   1.265  0.170  0.038   +1.223, +0.062
25      3.027  0.372  0.084   1.145  0.132  0.031   +1.405, +0.078
26      3.379  0.453  0.118   1.282  0.186  0.038   not run
27      3.049  0.433  0.087   1.143  0.145  0.027   +1.087, +0.089
======  ====================  ====================  =====================

The columns give insertion delay, skew and the port registers' offset
from the mean, in ns. Run 27's setup and hold come from sign-off's slack
check alone, run together with its DRC, LVS, antenna, routing and
electrical checks, which all passed. The whole sign-offs of run 27 are
recorded in the table of runs. Against run 14, run 27 is 0.30 ns earlier
at its latest sink and 0.12 ns better at the fast corner, with skew and
the port registers inside their targets, and its hold slack is 27 ps
better. Its worst setup slack is 0.136 ns lower, within the tree's
run-to-run spread (runs 23 and 25 gave +1.962 and +1.405 with the same
trunk), and still leaves more than a nanosecond.
