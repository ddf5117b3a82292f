Metal-only revision: same-index pairs out of range
===================================================

``shg_metal_eco`` rejects an event whose two crystals share a transaxial
index (:doc:`../doc/plan`, "Bin mapping"). We made the change in metal alone
on the ECO revision's routed database, rebuilt on the spares base of commit
c108cbd, using only spare cells of that base. ``make metal`` runs
``eco/metal_eco.tcl``, ``eco/metal_route.tcl``, ``eco/metal_splice.tcl``,
``eco/metal_timing.tcl`` and ``eco/metal_finish.tcl`` on
``build/eco/6_eco.odb`` in about three minutes on 4 threads, and
``make metal-check`` runs the own checks below. Every figure here comes
from the run at commit 99553a9 unless a row says otherwise.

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

Two changes to that mapping came from the first timing of the nets, and
both add drive, not logic. A ``nor4_2`` drives 37 fF at most at the slow
corner, and with k in another group g1 reached 47 fF and 1.82 ns of slew in
lane 2. Where a NOR4 lies over 40 um from k, its output now goes through
the ``buf_4`` of its own group, which four of the eight NOR4s needed. The
copies of offset bits 9 and 10 near the mappers are inverted or end at
lane 0. In a trial on the release ECO database, with groups placed by hand
beside the mappers, branches of some 400 um gave ``net1083`` (bit 10,
driven by a ``buf_2``) 2.39 ns of slew and 0.315 pF against its 0.199 pF
limit. Inputs farther than 150 um from every copy of their bit now share
one ``buf_4`` placed next to a copy. The patch uses 78 cells: 72 for the mapping, four
NOR4 buffers and two offset repeaters. sign-off's equivalence check proves
the netlist equal to the resynthesized patched RTL, register by register.

Spares and route
----------------

The three nearest complete groups to each lane's flops were taken, 12 of
the base's 73. ``spare_g3_nor4_1`` was left out in the second round, since
the held wires shut its pins in. The route holds 21,151 nets as special
wiring (451,294 shapes) and routes the 161 change nets: 78 new, 67 that
gained a pin and keep their wire, and 16 that lost one and were routed
afresh (the 12 tie nets and four old D nets). New wire keeps to met1 and
met2. The router's check of the whole spliced layout found no violation,
and ``check_antennas`` none.

Every change net is within Liberty's and the SDC's slew and capacitance
limits at the slow corner. The closest were ``net3104`` (offset bit 3,
1.229 ns of slew against 1.5) and ``net1080`` (0.284 of 0.361 pF).

``eco/metal_timing.tcl`` times the functional mode at each corner in a
session of its own, with the sign-off extraction. Run on the ECO
revision's DEF as well, it gives the figures before the change (ns):

==============  ============  ============  ============  ============
Corner          Setup, ECO    Setup, metal  Hold, ECO     Hold, metal
==============  ============  ============  ============  ============
ss_100C_1v60    +0.751        +0.746        +0.561        +0.561
ff_n40C_1v95    +4.290        +4.288        +0.110        +0.110
==============  ============  ============  ============  ============

The shift mode keeps +15.942 ns of setup at ss and +18.058 ns at ff, with
the same hold as the functional mode.

Own checks
----------

==================  =========================================  ========
Check               Figure                                     Result
==================  =========================================  ========
``metal-spares``    78 cells in 12 groups; farthest cell       pass
                    119, 138, 105 and 152 um from the flops
                    of lanes 0 to 3; 5, 4, 0 and 0 complete
                    groups left within 200 um; 61 in the block
``metal-wiring``    83 existing nets rerouted, 78 new, only    pass
                    the change nets; 561 clock nets and the
                    special nets equal
``metal-xor``       mcon, met1, via, met2, via2, met3, via3    pass
                    and met4 differ; no other layer
``metal-clock-      see below                                  fail
report``
``metal-hold``      +0.110 ns at ff in both modes              pass
==================  =========================================  ========

Each check was seen to fail once on a bad input: ``metal-wiring`` on a
list of change nets without ``u_mapper3.s1_radial_sum[9]``,
``metal-spares`` with the ECO revision's DEF as the final layout (78
chosen cells not in use), ``metal-xor`` on the base's GDS against the ECO
revision's (li1, the pin layers and the layers below differ, since the ECO
moved and added cells), ``metal-hold`` on a timing report whose fast hold
read -0.012 ns, the abstract check of ``metal-views`` with the base's
release abstract in place of the ECO revision's (51 pins differ), and
``eco/metal_timing.tcl`` on the first mapping (the NOR4 and offset nets
above).

Clock figures
-------------

The clock nets keep their wiring exactly, but the new wire beside them adds
coupling in the extraction, and the clock figures move by a few ps:

==============  ======  =========  ======  ==========  ==============
Layout          Corner  Insertion  Skew    Port mean   Port farthest
==============  ======  =========  ======  ==========  ==============
ECO revision    ss      2.997      0.379   2.811       0.060
Metal-only      ss      2.997      0.379   2.814       0.062
ECO revision    ff      1.147      0.151   1.064       0.021
Metal-only      ff      1.147      0.151   1.065       0.022
==============  ======  =========  ======  ==========  ==============

Both modes give the same figures. ``scripts/clock_report.tcl`` ran on both
DEF files in ``make metal-clock-report``, with 3,834 sinks and 308 port
registers in each.

With new wire on met3 and met4 as well, the north trunk's nets gained up to
13 fF, and arrivals moved by up to 46 ps (the mean by 10 ps). Keeping new
wire to met1 and met2 brought the added coupling on the 81 touched clock
nets down to 52 fF. Keep-outs around the clock wires in the scratch route
shut in the pins of the tie nets and of ``rebuffer2293``, or left over
30,000 router violations at 1 um on met2, so they were not kept. The
clock-report check therefore still fails, as it should: the figures are not
equal to the ECO revision's.

Sign-off
--------

@SIGNOFF@
