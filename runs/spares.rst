Run 34: spare cells in the base
===============================

Release 1.0 has no spare cells. Run 34 places groups of spare gates in the
base of release 1.1, so that the metal-only revision ``shg_metal_eco`` (a
12-bit compare beside each mapper's ``s2_in_range`` flop) and any later
one need new metal masks only. The specification's section *Spare cells*
(``doc/plan.rst``) gives the mix, the rule and the figures; this record
gives what was run.

Build
-----

The build folder started empty. Synthesis and the floorplan were copied
from the release build of run 27, whose input
checksums equal this commit's for every stage, so that ``make`` took them as
built: the netlist, the floorplan and its 45.00% are release 1.0's. Every
stage from placement on ran on this commit, on 4 threads (``make gds
NUM_THREADS=4``, then ``make eco NUM_THREADS=4 ECO_THREADS=4``). Placement
to the merged GDS takes about a minute, the ECO about 25 seconds.

``flow/spares.tcl`` (commit c108cbd) runs after the timing-driven pass of
global placement. These versions came before it:

================  ======  =====  ========  =======================================
Rule              Groups  Cells  Largest   Outcome
================  ======  =====  ========  =======================================
all cells,        164     2,296  n/a       the pass leaves 2,887 repeaters
capacity 900                               (``rebuffer``) across the block, and
                                           each far one takes a group of its own
logic cells,      52      728    n/a       3.5% of the routed cells expected,
capacity 900                               too few
logic cells,      57      798    214.5 um  cells that global placement left over
capacity 600                               a macro counted there; legalization
                                           took two of them 200 um away
nearest row,      71      994    217.6 um  ``remap4313``, which repair made from
capacity 400                               a gate over a macro, went to the row
                                           south of it, the cover to the north
both sides,       73      1,022  124.3 um  run 34
capacity 400
================  ======  =====  ========  =======================================

Largest is the largest distance from a logic cell to its nearest group on
the routed base. Global placement leaves a few cells over the macros, and
legalization moves them to a row beside the macro, north or south; a gate
in the middle of a macro can go either way. The rule of run 34 counts such a
cell on both sides when they lie within a quarter of each other, and a
second pass after repair adds groups for logic beyond the radius (none in
run 34).

Figures before and after
------------------------

Release 1.0 is run 27 with its sign-offs S6 and E4 (:doc:`release-1.0`).
Run 34's sign-off figures come from ``signoff run ... --only
slack,electrical,placement,structure`` (base, commit c108cbd) and
``--only slack,electrical,placement,structure,frozen,goals,bench`` (ECO,
commit f3a5bd7), on 4 threads, and the whole sign-offs S7 and E5 below
read the same; the clock figures come from ``make clock-report`` and
``make eco-check``.

==================================  ============  ============  =========
Figure                              Release 1.0   Run 34        Limit
==================================  ============  ============  =========
Base setup, ss_100C_1v60            +1.087 ns     +1.226 ns     0
Base hold, ff_n40C_1v95             +0.089 ns     +0.107 ns     0
ECO setup, ss_100C_1v60             +0.316 ns     +0.740 ns     0
ECO hold, ff_n40C_1v95              +0.097 ns     +0.107 ns     0
Clock insertion, base (ECO)         3.049 ns      3.005 ns      3.5 ns
                                    (3.055)       (2.997)
Clock skew, base (ECO)              0.433 ns      0.394 ns      0.6 ns
                                    (0.433)       (0.379)
Port registers, base (ECO)          0.087 ns      0.062 ns      0.5 ns
                                    (0.087)       (0.060)
ECO disturbance                     240           222           2,000
Cells of the routed base            20,059        21,117
Cell area, routed base (flow)       227,916 um2   238,899 um2
Router violations, base and ECO     0, 0          0, 0          0
Global route overflow (last)        2             17
==================================  ============  ============  =========

The ECO's figures are those of its rebuild at commit f3a5bd7 (below, *The
padding of conb_1*); the first ECO, of commit c108cbd, read +0.741 ns of
setup and +0.107 ns of hold, with the same disturbance (187 cells added,
35 moved, none resized or removed), and passed the same checks. The base's
figures are of commit c108cbd, whose layout the later commits leave as it
is. At the other corners the base keeps +4.049 ns (typical) and +4.721 ns
(fast) of setup and the ECO +3.210 and +4.293 ns; the slow corner's hold
is +0.542 ns in the base and +0.570 ns in the ECO.

The base's worst setup path runs from ``u_mapper0.map_bank[0]`` to
``u_set_manager.in_flight[7]``, next to release 1.0's (``map_bank[1]`` to
``in_flight[15]``), and the ECO's from ``readout_ready`` to
``u_streamer.queue_used[2]``, as in release 1.0. The worst hold path of
both starts at the lane input ``lane1_data[6]``. The base's setup rose by
0.14 ns and the ECO's by 0.42 ns. Repair and legalization work on a
different design once the groups stand among the logic, so their paths
differ; why these came out better was not studied, and no target moved the
wrong way.

Checks
------

All passed on the base and the ECO of run 34:

- ``make check-floorplan check-final clock-report scan-flush
  pipeline-report``: the floorplan check reads 46.38% at the floorplan, as
  before (cells, taps and macros), the chains 478 477 477 477 478 477 477
  477 67, and every chain shifts its pattern.
- ``make eco-check``: the pins check, 138 of 138 fixed pins unchanged, the
  ECO's clock report and scan flush.
- ``make equivalence``: EQUIVALENT, with the spares in the placed netlist.
- ``make early``: SIGNOFF PARTIAL, 5 passed (lock, constrained, exceptions,
  sdc, placement), which is the early run's whole set.
- ``signoff run signoff/shg.toml -j 4 --only
  slack,electrical,placement,structure --out build/signoff-spares-base``:
  4 passed.
- ``signoff run signoff/shg_eco.toml -j 4 --only
  slack,electrical,placement,structure,frozen,goals,bench --out
  build/signoff-spares-eco``: 7 passed. Frozen passed on logic, clock
  tree, outline, ports, pins and placement with the release's except list
  (``readout*``, ``port_readout*``) alone: the ECO moved and resized no
  spare, and its 1,168 spare components and tie nets read the same in both
  DEFs.
- ``make spare-report`` and ``make eco-spare-report``: 73 whole groups,
  every input on its group's tie LO, every spare ``dont_touch``, none on a
  scan net, largest distance 124.3 um, 95th percentile 86.0 um.

What failed
-----------

The whole sign-off S7 of the base failed on ``record`` alone, since the
spares put the cell area beyond release 1.0's record (below, *Whole
sign-off*).

The first ECO sign-off with ``--only ...,frozen,goals`` ended in ERROR on
goals: the goal ``bench_increments_per_cycle`` has no figure unless the
bench runs. With ``bench`` added, goals passed 4 of 4.

``make spare-test`` shows the spare report failing on bad input, as it
must: on a copy of the routed base in which group 17 lost its first
``xor2`` and input A of ``spare_g18_nand4_1`` was taken off its tie, the
report fails on the group's mix and on the open input (DEF copy), and on a
database copy also on the nand4 that lost ``dont_touch``. At a limit of
50 um it fails on the distance::

   FAIL group 17 holds a21oi_2 1 buf_4 1 conb_1 1 diode_2 1 inv_2 1 mux2_2 1 nand2_2 1 nand4_2 1 nor2_2 1 nor4_2 1 xnor2_2 2 xor2_2 1, not the mix ...
   FAIL spare_g18_nand4_1 is not dont_touch
   FAIL spare_g18_nand4_1/A is open
   FAIL logic cells lie farther than 50 um from every group (largest 124.3 um)

Destroying a spare or disconnecting its pin in the place-and-route tool
stops with ODB-0362 and ODB-0372 while it is ``dont_touch``, so the test clears the flag first.

The padding of ``conb_1``
-------------------------

Every legalization runs with ``conb_1`` padded by a site on each side:
placement has none, the clock tree stage and the routing stage set the
padding at their start, and ``eco/eco.tcl`` before its first
``detailed_placement``. Repeating the call in ``flow/cts.tcl`` and
``flow/route.tcl`` just ahead of their legalizations and of
``repair_antennas`` left both stages' DEFs the same byte for byte, so the
first call holds there. ``eco/eco.tcl`` now repeats it ahead of its second
``detailed_placement`` too (commit f3a5bd7). That changed the ECO's DEF:
not a single cell's place, which equals the earlier ECO's for all
components, but the detailed routes of 115 nets. The commit message's
reading, that the first call did not hold, is therefore wrong; the call
perturbs the router, and the ECO was built and checked again after it.

Whole sign-off
--------------

S7 is the whole sign-off of run 34's base, on 4 threads, with no other
whole sign-off on the machine (``signoff run signoff/shg.toml -j 4 --out
build/signoff-spares-full``, commit 4592865,
whose base layout is c108cbd's). It took 27:25. Every check passed but
``record``::

   PASS  equiv        6 of 6 items passed, 186 s
   PASS  lvs          10 of 10 items passed, 788 s
   PASS  slack        45 of 45 items passed, 814 s
   PASS  drc          3 of 3 items passed, 1557 s
   FAIL  record       15 of 16 items passed, 0 s
           fail cell_area_um2: 2.389e+05, recorded as 2.2792e+05 (within 4.56e+03)
   SIGNOFF FAIL shg (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, levels

The record (``runs/signoff.csv``) holds release 1.0's figures, and the
spares' 10,230 um2 put the cell area 4.8% over it, where 2% is allowed.
Nothing else moved beyond the record's bounds: the wire length reads
1,775,764 um (1,770,310 recorded), power 104.2 mW (104.1), setup +1.226 ns
and hold +0.107 ns. LVS finds no open, short or port fault with the 1,022
spares and their 146 tie nets, and the KLayout deck no DRC marker. The
port registers lie within 0.073 ns of their mean at the slow corner, the
clock slew is 114.7 ps (at most 150) and the static drop 0.18% on
``VPWR``.

The change that moved the area is the one this release makes, so the
record is renewed for release 1.1 rather than bent to pass. E5, a whole
sign-off of the ECO with ``--record`` under the lock (commit f3a5bd7),
passed and wrote the ECO's figures. A whole base run with ``--record`` was
queued behind it, but the lock then went to the metal-only revision's own
whole sign-off, so the base's figures were renewed by a run of the two
checks that give them, without the lock (``signoff run signoff/shg.toml -j
4 --only placement,slack --record``, run R1):

=====  ========  ======================  ===========================  ========
Run    Revision  Arguments               Verdict                      Time
=====  ========  ======================  ===========================  ========
S7     base      (none)                  SIGNOFF FAIL, 30 passed;     27:25
                                         record failed
E5     ECO       ``--record``            SIGNOFF PASS, 30 passed      27:16
R1     base      ``--only                SIGNOFF PARTIAL, 2 passed,   2:12
                 placement,slack         6 figures written
                 --record``
=====  ========  ======================  ===========================  ========

E5 passed every check of the ECO with the spares, frozen among them (7 of
7, with the release's except list alone), and wrote the ECO's figures:
cell area 240,663 um2 (229,174 in release 1.0), setup +0.740 ns (+0.316),
hold +0.107 ns (+0.097), power 104.24 mW (104.18), wire length
1,864,150 um (1,859,840) and a disturbance of 222 (240).

R1 (commit f3a5bd7) renewed the base's die, core and cell area (238,899
um2, 227,916 before), period, setup (+1.226 ns, +1.087 before) and hold
(+0.107 ns, +0.089 before). The base's wire length and power stay as
release 1.0 recorded them, 1,770,310 um and 104.13 mW, within 0.3% and
0.1% of S7's readings, and bench, cells and constraint figures did not
change. ``runs/signoff.csv`` holds these figures from the commit that
follows this record's runs.
