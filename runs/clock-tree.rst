Runs 15 to 17: the clock insertion delay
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

None of the three lowered the insertion delay, so the tree stays as run 14
built it, with 0.149 ns to the target at the slow corner. The limit is
still met, but a new placement can take that margin. An own trunk with
the gated branches balanced by hand was not tried.
