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
Synthesis warns that the streamer reads its reply queue past entry 4, so
the reference holds an x there and the equivalence check treats it as free.
