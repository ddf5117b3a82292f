Metal-only revision: same-index pairs out of range
===================================================

``shg_metal_eco`` rejects an event whose two crystals share a transaxial
index (:doc:`../doc/plan`, "Bin mapping"). We made the change in metal alone
on the ECO revision's routed database, using only spare cells of the spares
base. ``make metal`` runs ``eco/metal_eco.tcl``, ``eco/metal_route.tcl``,
``eco/metal_splice.tcl``, ``eco/metal_timing.tcl`` and
``eco/metal_finish.tcl`` on ``build/eco/6_eco.odb``, and ``make
metal-check`` runs the own checks below. The figures come from the build
at commit bf4e9ac (main merged, base and ECO built again with ``make gds
eco``, 4 threads) unless a paragraph says otherwise.

The change
----------

Each lane compares its registered radial sum with the offset and clears
``s2_in_range``'s next state when the two agree and ``advance`` is high:

======  =========================================================  ========
Step    Function                                                   Cells
======  =========================================================  ========
x, e    XOR2 of bits 0 to 3, 8 and 9, XNOR2 of bits 4 to 7, 10      12
        and 11 (offset bit 11 is bit 10)
h1, h2  NAND4 of e4 to e7, NAND2 of e10 and e11                     2
g0, g1  NOR4 of x0 to x3, NOR4 of x8, x9, h1 and h2                 2
k       NAND4 of ``advance``, g0, g1 and the group's HI             1
D       MUX2 with A0 on the group's LO, A1 on the old D net,        1
        S on k
======  =========================================================  ========

Two changes to that mapping came from the timing of the nets, and both add
drive, not logic. A ``nor4_2`` drives 37 fF at most at the slow corner. In
the first run on the spares base, with k in another group, g1 of lane 2
reached 47 fF and 1.82 ns of slew. Where a NOR4 lies over 40 um from k, its
output now goes through the ``buf_4`` of its own group, which three of the
eight NOR4s need. The copies of offset bits 9 and 10 near the mappers are
inverted or end at lane 0. In a trial on the release ECO database, with
groups placed by hand beside the mappers, branches of some 400 um gave
``net1083`` (bit 10, driven by a ``buf_2``) 2.39 ns of slew and 0.315 pF
against its 0.199 pF limit. Inputs farther than 150 um from every copy of
their bit now share one ``buf_4`` placed next to a copy. The patch uses 77
cells: 72 for the mapping, three NOR4 buffers and two offset repeaters.

Spares and route
----------------

The three nearest complete groups to each lane's flops were taken, 12 of
the base's 73:

======  ==========================================  ==========
Lane    Groups (distance from the flops' centre)    Cells used
======  ==========================================  ==========
0       g24 (22 um), g69 (100 um), g54 (105 um)     21
1       g16 (18 um), g53 (92 um), g25 (128 um)      19
2       g27 (54 um), g12 (68 um), g3 (96 um)        18
3       g58 (110 um), g29 (138 um), g46 (141 um)    19
======  ==========================================  ==========

The route holds 21,145 nets as special wiring (451,489 shapes) and routes
the 160 change nets: 77 new, 67 that gained a pin and keep their wire, and
16 that lost one and were routed afresh (the 12 tie nets and four old D
nets). It closed in the first round. In the run before the merge, one
round left out ``spare_g3_nor4_1``, whose pins the held wires shut in. The
router's check of the whole spliced layout found no violation, and
``check_antennas`` none.

New wire keeps to met1 and met2. With met3 and met4 allowed as well (first
run on the spares base), the extraction gave the north trunk's clock nets
up to 13 fF more coupling, which moved clock arrivals at ss by up to 46 ps
and the mean by 10 ps. Keep-outs beside the clock wires in the route
session shut in the pins of the tie nets and of ``rebuffer2293``, or left
over 30,000 router violations at 1 um on met2, so they were not kept.

Every change net is within Liberty's and the SDC's slew and capacitance
limits at the slow corner. The closest were ``net3104`` (offset bit 3,
1.218 ns of slew against 1.5) and ``net1080`` (0.283 of 0.361 pF).
``eco/metal_timing.tcl`` times each corner in a session of its own, with
the sign-off extraction, and was run on the ECO revision's DEF as well
(ns, functional mode):

==============  ============  ============  ============  ============
Corner          Setup, ECO    Setup, metal  Hold, ECO     Hold, metal
==============  ============  ============  ============  ============
ss_100C_1v60    +0.880        +0.876        +0.568        +0.568
ff_n40C_1v95    +4.343        +4.340        +0.112        +0.112
==============  ============  ============  ============  ============

The shift mode keeps +15.944 ns of setup at ss and +18.056 ns at ff, with
the same hold as the functional mode.

Own checks
----------

==================  =========================================  ========
Check               Figure                                     Result
==================  =========================================  ========
``metal-spares``    77 cells in 12 groups, the farthest 119,   pass
                    138, 105 and 152 um from the flops of
                    lanes 0 to 3; 5, 4, 0 and 0 complete
                    groups left within 200 um, 61 in the
                    block
``metal-wiring``    83 existing nets rerouted and 77 new,      pass
                    only change nets; 561 clock nets and the
                    special nets equal
``metal-xor``       mcon, met1, via, met2, via2, met3, via3    pass
                    and met4 differ, no other layer
``metal-clock-      mean arrival 3 ps later at ss, see below   fail
report``
``metal-hold``      +0.112 ns at ff in both modes              pass
abstract            199 pins and the obstructions equal        pass
(``metal-views``)
==================  =========================================  ========

Each check was seen to fail once on a bad input: ``metal-wiring`` on a
list of change nets without ``u_mapper3.s1_radial_sum[9]``,
``metal-spares`` with the ECO revision's DEF as the final layout (78
chosen cells not in use), ``metal-xor`` on the base's GDS against the ECO
revision's (12 layers other than interconnect differ, since the ECO moved
and added cells), ``metal-hold`` on a timing report whose fast hold read
-0.012 ns, the abstract check with the base's release abstract in place of
the ECO revision's (51 pins differ), and ``eco/metal_timing.tcl`` on the
first mapping (the NOR4 and offset nets above). These runs were made on the
layout before the merge.

Clock figures
-------------

The clock nets keep their wiring exactly, but the new wire beside them adds
coupling in the extraction, and the figures of ``scripts/clock_report.tcl``
move by up to 3 ps (both modes alike, 3,834 sinks and 308 port registers
in each):

==============  ======  =========  ======  ==========  ==============
Layout          Corner  Insertion  Skew    Mean        Port farthest
==============  ======  =========  ======  ==========  ==============
ECO revision    ss      3.000      0.379   2.814       0.060
Metal-only      ss      2.999      0.377   2.817       0.061
ECO revision    ff      1.148      0.151   1.064       0.021
Metal-only      ff      1.148      0.150   1.066       0.022
==============  ======  =========  ======  ==========  ==============

All figures stay within the targets (3.5 ns insertion, 0.6 ns skew, 0.5 ns
at the port registers), but the check requires them equal to the ECO
revision's, and it fails. Before the merge the mean moved by the same
3 ps (2.811 to 2.814 ns at ss).

Sign-off
--------

A quick run before the merge (``--only logic,timing,layout``, on the layout
with new wire on met1 to met4) passed every check but power and ir, whose
workload ran the frozen bench against the patched netlist and found 128
bins wrong, as the netlist now rejects same-index pairs. A first whole run
on the layout before the merge was stopped after 19 minutes, once main
brought the patched bench; by then structure, equiv, crossings, frozen,
placement, routing, grid, antenna, electrical, slack, rtl and macros had
passed, and bench, coverage, power and ir had failed on the frozen bench.
The whole runs on the merged build, under the machine's lock on 4 threads:

=====  ===============  ===========================================  ========
Run    Verdict          Failed                                       Time
=====  ===============  ===========================================  ========
M-S1   SIGNOFF FAIL     record: ``runs/signoff.csv`` had no row for  24 min
                        ``shg_metal_eco``
M-S2   SIGNOFF PASS     none (30 passed, 4 not applicable; record    27 min
                        wrote 14 figures)
=====  ===============  ===========================================  ========

M-S1 passed the other 30 checks, bench, equiv, frozen, drc and lvs among
them, with setup +0.864 ns at ss, hold +0.109 ns, 104.32 mW and 3.76
increments per cycle. Its frozen check kept base layers, placement, clock
tree, outline, ports and pins. M-S2 ran the same with ``--record`` to
write the ``shg_metal_eco`` rows of ``runs/signoff.csv``.
