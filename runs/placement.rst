Runs 1 to 6: synthesis to global placement
==========================================

These runs took the RTL from its first full synthesis to a placed design
with scan chains. All of them are timed at the slow corner
(``ss_100C_1v60``, SRAM typical view derated by 10 %), on 8 threads, with
wires estimated from sky130A's max extraction rules and ideal clocks unless
a trial tree is named. Figures that involve the SRAM timing rest on its
typical-only Liberty and are estimates. The RTL changed between most runs,
since its units were still landing.

=====  ============================================  ================  =======  ==========  ========  ======
Run    Change before it                              Synthesis cells   Placed   Util. (%)   WNS (ns)  TNS
                                                     (registers)       cells    fp, placed
=====  ============================================  ================  =======  ==========  ========  ======
1      first run on the full RTL, flat synthesis,    13,797 (3,487)    56,760   45.0, 46.6  +0.401    0
       repair of slew and load only                                    (taps)
2      cells grouped by module in synthesis          13,667 (3,487)    16,321   45.0, 46.6  +0.188    0
3      new RTL (router queues, streamer,             13,687 (3,512)    16,349   45.0, 46.6  -2.482    -2.482
       configuration)
4      setup repair after the timing-driven pass     13,627 (3,512)    16,286   45.0, 46.6  +1.170    0
5      SRAM abstract copy with supply bars to the    13,560 (3,521)    16,283   45.0, 46.6  +0.986    0
       macro edges
6      clean rebuild, RTL of 740c1fb                 13,617 (3,521)    16,234   45.0, 46.6  +0.859    0
=====  ============================================  ================  =======  ==========  ========  ======

Placed cells count everything but taps and macros, except in run 1, whose
count held the taps. Synthesis counts include the eight macros. The
floorplan utilization is cells and macros over the core, from the
synthesized area, and the placed one also counts taps, scan flops and
repair buffers.

Run 3: the bin mapper's first stage
-----------------------------------

Run 3 missed by 2.48 ns on one path, from ``u_intake0.head_data[24]`` to
``u_mapper0.s1_ring_ok``, with an arrival of 15.8 ns against 11.9 ns
required::

   1.225    4.040 v u_mapper0._275_/COUT (sky130_fd_sc_hd__fa_1)
   1.102    5.142 v u_mapper0._276_/COUT (sky130_fd_sc_hd__fa_1)
   1.277    6.419 v u_mapper0._277_/COUT (sky130_fd_sc_hd__fa_1)
   1.086    7.505 v u_mapper0._278_/COUT (sky130_fd_sc_hd__fa_1)
   1.234    8.739 v u_mapper0._279_/COUT (sky130_fd_sc_hd__fa_1)
   ...
   0.843   11.957 ^ rebuffer3132/X (sky130_fd_sc_hd__buf_1)
   0.763   13.210 ^ rebuffer3141/X (sky130_fd_sc_hd__buf_1)
  -1.018   11.915   library setup time (sky130_fd_sc_hd__sedfxtp_1)

Five full adders in a ripple take 6 ns at this corner, the repair of slew
left weak buffers on the path, and the scan twin of an enable flop needs
1.0 ns of setup. Setup repair after the timing-driven placement resized the
path and gave run 4 a WNS of +1.17 ns. The mapper still has the longest
arithmetic of the intake side.

Run 6: figures
--------------

=====================  ========================================================
Item                   Figure
=====================  ========================================================
Core (die)             3287.62 x 1642.88 um (3307.86 x 1664.64 um), 604 rows
                       of 7147 sites
Cell area              154,062 um2 synthesized, with 2,276,308 um2 of macros
Utilization            45.00 % from synthesis, 46.34 % at the floorplan with
                       taps and scan flops, 46.62 % placed
Placed                 WNS +0.859 ns, TNS 0, hold +0.497 ns, 16,234 cells
Scan chains            432, 432, 432, 431, 432, 432, 432, 431 flops on
                       ``clk``, 67 on ``timebase_clk``
Trial tree             insertion delay 3.325 ns, skew 0.214 ns over 3,470
                       sinks with 16 macro clock pins
Port registers         308, arriving 3.154 to 3.265 ns, at most 0.063 ns
                       from the mean of 3.218 ns
After the trial tree   WNS +0.427 ns, TNS 0, hold +0.228 ns (slow corner only)
Equivalence            placed netlist equal to the RTL, ``scan_en`` held at 0
Early sign-off         lock, constrained, exceptions, sdc and taps pass in
                       both modes on the placed DEF (78 s)
Runtime                synthesis 2.6 s, floorplan 1.8 s, placement 8.5 s,
                       trial tree 3.0 s, floorplan check 4.5 s, equivalence
                       3.8 s
=====================  ========================================================

The design synthesized to 13,609 standard cells, well under the planned
36,000, so the outline came out at 3288 x 1643 um against the plan's
3450 x 1725 um.

Worst placed paths:

=========  ==========================================  ==========================================  =======================================
Slack      From                                        To                                          On the path
=========  ==========================================  ==========================================  =======================================
+0.859     ``u_timebase_rx.u_sync.stage2[31]``         ``u_timebase_rx.count_cur[1]``              Gray decode, about 20 XOR gates
+0.864     ``u_gate_frame.u_respiratory.average[1]``   ``u_gate_frame.u_respiratory.average[25]``  running R-R average, 26-bit ripple
+1.114     ``u_gate_frame.u_cardiac.average[3]``       ``u_gate_frame.u_cardiac.average[25]``      the same in the cardiac unit
+1.235     ``u_increment0.w_set``                      ``u_set_manager.in_flight[7]``              in-flight count of a set
=========  ==========================================  ==========================================  =======================================

What was not checked
--------------------

The trial tree was timed at the slow corner alone, with estimated wires, so
hold at the fast corner was not known. Its insertion delay left 0.175 ns to
the 3.5 ns limit. The SRAM abstract copy draws its met4 supply bars out to
the macro edges and cuts its met4 obstructions back around the bar ends,
where the macro's GDS holds no met4; DRC and LVS of that joint were first
run in the sign-off of run 9. The floorplan stage times the unplaced
netlist, so its slack means nothing and serves only the constraint checks.
The equivalence check then took every x of the reference as a don't-care.
From commit 806b035 on it takes each x as free, so that the netlist must
agree whatever the x holds, and the placed netlist of run 14 passes. The
reference's x are the unused default arms of the multiplexers built for an
``if`` and ``else if`` that load a register, and the streamer's queue is
written and read through a compare per entry, so no index past entry 4
reaches it (commit 8498038, which left the netlist unchanged).

Pipeline placement
------------------

The specification's floorplan put each bank's queue and increment pipeline
under its column and each lane's intake under its pins, while run 14's
placer gathered the queues, mappers and intakes in the middle of the north
band. Runs 30 to 32 fenced these units with placement regions (inclusive
``dbRegion`` boxes, made by a script sourced ahead of global placement and
not kept) and were judged on the placed layout, the tree stage and global
route. All start from run 14's floorplan, on 4 threads. The placed figures
come from ``make pipeline-report`` on ``3_place.def`` (estimated wires,
ideal clocks), so they read higher than the routed ones.

The regions were these. An increment unit's box was its column plus 75 um
on each side across the middle channel (555.3 to 832.3 um). A queue's box
was the same width across the north band (1,248.9 to 1,640.2 um). An
intake's box was its pin slot, 553.4 um wide, down to 150 um below the
north band's top.

=====  ======================  ========  ========  ========  ========  ========  ========
Run    Regions                 Read      SRAM      Merge,    Write     Lane      Lane
                               address   read      add       port      input     ready
=====  ======================  ========  ========  ========  ========  ========  ========
14     none                    6.382     4.288     3.948     8.399     4.768     6.457
30     increments, intakes     5.641     4.147     3.373     7.382     5.193     6.386
31     intakes                 6.073     4.194     4.057     7.643     5.171     6.397
32     all twelve              4.460     3.792     3.578     8.223     5.490     6.768
=====  ======================  ========  ========  ========  ========  ========  ========

Each figure is the worst slack in ns of that segment over the four banks or
lanes, at ``ss_100C_1v60`` on the placed layout.

=====  ==============  ==============  ========  ================  ========  ==========
Run    Mean offset     Intake from     WNS       Tree stage,       Global    WNS
       from column     slot (um)       placed    slow (ns)         route     routed
       (um): incr.,                    (ns)      insertion, skew   overflow  (ns)
       queue, intake
=====  ==============  ==============  ========  ================  ========  ==========
14     148, 751, 657   514             +1.449    2.662, 0.270      2         +1.361
30     182, 750, 405   318             +1.166    2.724, 0.370      1         +1.036
31     181, 806, 496   361             +1.278    2.506, 0.329      7         +1.056
32     223, 310, 233   243             +0.555    3.353, 0.751      1,869     not routed
=====  ==============  ==============  ========  ================  ========  ==========

Offsets are averaged over the four units of a kind. The tree stage is the
clock report on ``4_cts.def`` with estimated wires. The tree builder's own
figure for its latest sink (``CTS-0901``) read 2.954, 3.266, 2.770 and
3.750 ns in runs 14, 30, 31 and 32.

Run 32 is the specification's floorplan. The lanes gained up to 1.1 ns, but
every read address path lost 1.5 to 2.2 ns, since the queue heads now lay
above set 0 while the ``addr1`` pins face the middle channel. Every queue
also takes a push from every lane, so the mappers' paths to the queues
spread over the whole north band. After the tree the block missed setup,
and the tree's skew broke its limit::

   slow_wns_ns -1.274
   slow_tns_ns -7.393
   FAIL ss_100C_1v60 func: skew 0.751 ns is over 0.6 ns

Global routing then stopped with ``GRT-0116`` and 1,869 tracks of overflow,
around set 1's macros of columns 1 and 2.

Runs 30 and 31 moved the worst path of each segment by a few tenths of a
nanosecond either way. Run 30 made the loop slower in every segment and the
tree later by 62 ps. Run 31 gained 0.11 ns in merge and add and 0.40 ns at
the lane inputs, but lost in the other four segments, raised the overflow
from 2 to 7 and left a port register 0.196 ns from the mean arrival, against
0.066 ns. Both cost the block 0.17 to 0.28 ns of worst slack at placement
and about 0.3 ns once routed.

No region met the rule of keeping it only where the loop and port figures
improve without overflow or a later tree, so the placement stays as run 14
built it and the floorplan section of the specification now describes that
layout. Run 14's routed figures, from ``make pipeline-report``::

   bank0  merge_add        2.702     9.171     27  u_increment0.w_valid$_DFF_PP0_/Q -> u_increment0.w_data[12]$_DFF_P_/D
   bank2  read_address     4.143     7.666     12  u_bank_router.g_queue[2].u_queue.head[1]$_DFF_PP0_/Q -> u_set1_bank2.u_macro/addr1[4]
   bank1  sram_read        3.830     1.591      3  u_set1_bank1.u_macro/dout1[25] -> u_increment1.m_read[25]$_DFF_P_/D
   lane3  input            3.993     3.220      6  lane3_valid -> u_intake3.skid_data[4]$_DFFE_PP_/DE

The columns are slack and the data path's delay from the launching output
or port (both in ns), and the cells on the path.
The flow at commit b473c23 remade run 14 exactly on 4 threads (same
slack, area and overflow at every stage), so runs 30 to 32 differ from it
in the regions alone.

Runs 30 and 31 were not taken to the GDS, and neither was measured with
the report on its routed layout or at the fast corner. Exclusive regions,
other box sizes and a fence for the router's own cells were not tried.
