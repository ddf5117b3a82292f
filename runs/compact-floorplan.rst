Compact derivative: floorplan runs
==================================

The derivative ``shg_compact`` runs the base's flow on 8 threads, with the
metal-only revision's patched RTL, the ECO revision's constraints and pin
slots, and a core of 2,999.20 um by 1,362.72 um (60.00% at the
floorplan, 2.2:1). Runs C1 to C5 changed the macro rows and the clock
trunk, and each ran from synthesis. WNS and hold are the flow's own final
figures (ss setup, ff hold), the overflow is global routing's final count
of congested cell edges, and the clock figures come from
``scripts/clock_report.tcl`` at ss on the routed layout.

=====  ======================  ==================  ======  =====  ========  ====  ==========================
Run    Channels, west to east  South, middle (um)  WNS     Hold   Overflow  DRC   Clock at ss (ins, skew,
       (um)                                        (ns)    (ns)                   port offset, ns)
=====  ======================  ==================  ======  =====  ========  ====  ==========================
C1     52, 56, 56, 56, 46.8    64, 220             n/a     n/a    268       n/a   not built
C2     48, 48, 80, 48, 42.8    64, 220             +0.801  0.093  56        0     not measured
C3     48, 48, 80, 48, 42.8    64, 196             +0.586  0.078  0         0     3.540, 1.095, 0.482
C4     44, 48, 100, 68, 6.8    30, 244.4           +1.048  0.087  0         0     3.213, 0.927, 0.585
C5     44, 48, 100, 68, 6.8    30, 244.4           +1.050  0.110  0         0     3.138, 0.479, 0.295
=====  ======================  ==================  ======  =====  ========  ====  ==========================

C1 and C2: the centre channel 
-----------------------------

C1 split the 266.8 um across the columns evenly.  Global routing stopped
with 268 congested cell edges (``GRT-0116``), 189 of them in channel 1-2
beside the set 0 row and none beside set 1. That channel takes the clock
trunk from the pin and the traffic between the north band and the middle
of the block::

  violation type: Vertical congestion
    comment: capacity:26 usage:28 congestion:2
    bbox = (1518.0000, 710.7000) - (1524.9000, 717.6000) on Layer -

C2 widened the centre channel to 80 um at the co st of the others and
routed clean in the detailed router, but global routing still left 56
congested cell edges, all vertical and all along set 0's north edge, in
the cell row from 1,124.7 um to 1,131.6 um that the macro edge at
1,129.18 um cuts. The write data pins of set 0 stand on that edge, and the
cut row keeps only two or three tracks.

C3: set 0's edge on the routing grid
------------------------------------

With the middle channel at 196 um, set 0's north edge moved to 1,104.70
um, 0.7 um above a multiple of the router's 6.9 um cell, and global
routing ended with no overflow. The clock tree of the base's trunk failed
every clock limit at ss on this outline: 3.540 ns of insertion, 1.095 ns
of skew. C1 to C3 chose their widths by hand from the congestion report,
and the channel count below replaced that.

C4: widths from the measured counts
-----------------------------------

``make channel-count`` on the routed base (release 1.2.1) counted the nets
across each channel and band. Against a fill of 70% they ask for about 40,
43, 95 and 65 um for the west margin and the three channels beside set 0
(the clock tap's 9.2 um included) and a few um for the east margin, and
for about 14, 244 and 217 um for the south strip, middle channel and north
band. C4 took 44, 48, 100, 68 and 6.8 um, and 30 and 244.4 um, which puts
set 0's north edge 0.5 um above a multiple of 6.9 um. Every region of the
plan fills to 70% or less, and the 2.0:1 plan fails in twelve regions.
Global routing had no overflow, and the flow's setup slack rose to +1.048
ns.

The clock tree of the base's trunk still failed. The arrival of each
trunk tap's sinks on C4 at ss, in ns:

===========================  =====  ===========
Tap                          Sinks  Arrival
===========================  =====  ===========
North band registers         387    2.29 - 2.31
Centre registers             975    2.60 - 2.64
Middle band, column 1        876    3.09 - 3.21
Middle band, column 3        618    2.99 - 3.02
Middle band, west margin     132    3.04 - 3.05
Gated branches               830    2.96 - 3.18
Macro pins, column 2         4      2.56 - 2.60
Macro pins, columns 0, 1, 3  12     2.76 - 2.95
===========================  =====  ===========

The north band's flops lie closest to the clock pin, and the stages that
hold back the middle taps in the base are too many for the shorter
distances. The intakes hang on the north tap, so the port registers
spread 0.585 ns from their mean.

C5: the derivative's trunk
--------------------------

``compact/clock_trunk.tcl`` keeps the base's structure and adds two
``clkbuf_16`` stages ahead of the north tap, and one each ahead of the
centre tap and column 2's pin taps. The east margin has no rows, so it
gets no tap. The hub nets are ranked ahead of all other nets in the
router. The routed tree meets every clock limit:

=============  =========  =====  ===============  ==============
Corner         Insertion  Skew   Port registers   Mean arrival
=============  =========  =====  ===============  ==============
ss_100C_1v60   3.138      0.479  0.295            2.955
ff_n40C_1v95   1.199      0.182  0.106            1.123
=============  =========  =====  ===============  ==============

Ranking the hub nets first left the routed layout byte for byte equal to
the run without it, so the router already routed them ahead of the write
buses. Sign-off's slack and electrical checks passed on C5 (setup +1.052
ns, hold +0.110 ns). The channel count on C5's own routed layout reads
fills of 30% to 74% beside the rows and 72% in the middle channel, where
the detailed router left no violation.

Paths to watch
--------------

The smaller outline could lengthen the half-cycle read of stage R and the
readout outputs at 6.9 ns, so we read those first. On C5 the pipeline
report gives stage R (the falling edge at ``clk1`` through ``dout1`` to
the read flop) +2.999 ns at worst (bank 1) and the merge and add +2.228
ns (bank 2), and sign-off K-S1 gives the readout outputs +1.908 ns at ss,
against +1.152 ns in the metal-only revision. The worst setup path of the
block is the set manager's in-flight count (+1.052 ns), the same path as
in the base. The picture shows the logic in the middle channel and in the
north band above channel 1-2, and the spare report counts five logic
cells in the channels beside the set 0 row and none beside set 1. No path failed at routing, so no ECO
stage on the routed database was needed.

Not tried
---------

No port stage was moved toward its pins, so no trial tree with north taps
assigned by band was run. The free placement keeps every lane input above
+2.2 ns and the port registers 0.295 ns from the mean at ss.
