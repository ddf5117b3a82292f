Runs
====

Every run of the flow that decided something has a line here, and a short
record beside this file. The flow runs from a clean build on 8 threads; a
run from synthesis to the merged GDS takes about a minute. From run 7 on,
every stage loads the slow (``ss_100C_1v60``) and the fast
(``ff_n40C_1v95``) corner, and the routed runs are extracted with
sky130A's rules. Setup slack is the slow corner's, hold slack the worse of
the two, which is always the fast one. Area is the standard-cell area
without taps, fill and macros. Figures that involve the SRAM timing rest
on its typical-only view and are estimates.

=====  ==========  ===============  ========  =====  =========  ========  ======  ==========  ==============================
Run    Stage       Record           WNS (ns)  TNS    Hold (ns)  Overflow  DRC     Area (um2)  Change
=====  ==========  ===============  ========  =====  =========  ========  ======  ==========  ==============================
1      placement   placement_       +0.401    0      n/a        n/a       n/a     n/a         first run on the full RTL
2      placement   placement_       +0.188    0      n/a        n/a       n/a     n/a         cells grouped by module
3      placement   placement_       -2.482    -2.48  n/a        n/a       n/a     n/a         new RTL
4      placement   placement_       +1.170    0      n/a        n/a       n/a     n/a         setup repair after placement
5      placement   placement_       +0.986    0      n/a        n/a       n/a     n/a         SRAM supply bars to the edges
6      placement   placement_       +0.859    0      +0.497     n/a       n/a     154,062     clean rebuild, trial tree
7      route       route-closing_   +0.817    0      +0.167     0         55      227,488     first route
8      route       route-closing_   +0.850    0      +0.167     0         350     226,241     wider cut, straps pulled back
9      GDS         route-closing_   +1.109    0      +0.166     0         0       227,540     supply pins made again
10     GDS         signoff-1_       +1.097    0      +0.166     0         0       226,151     port buffers, macro nets
                                                                                                        below met4
11     GDS         signoff-1_       +1.121    0      +0.167     0         0       n/a         test pins held in sign-off
12     GDS         signoff-1_       +1.000    0      +0.166     0         0       n/a         bare synchronizer wires
13     GDS         signoff-1_       +1.015    0      +0.166     0         0       228,394     fill cells only
14     GDS         signoff-1_       +1.361    0      +0.167     0         0       226,223     sign-off's cell abstracts
15     clock tree  clock-tree_      n/a       n/a    n/a        n/a       n/a     n/a         own trunk with eight taps
16     route       clock-tree_      +1.236    0      +0.167     1         0       221,203     extracted clock wire RC
17     route       clock-tree_      +1.582    0      +0.167     2         0       226,869     clock nets on met3 and met4
18     GDS         clock-tree_      +1.466    0      +0.167     2         0       229,433     designed trunk, no stages
19     GDS         clock-tree_      +1.882    0      +0.167     1         0       229,835     delay stages at pin taps
20     GDS         clock-tree_      +1.701    0      +0.167     3         0       230,373     more stages at pin taps
21     GDS         clock-tree_      +1.662    0      +0.167     2         0       230,211     stages at middle taps
22     GDS         clock-tree_      +1.687    0      +0.167     3         0       230,401     early gated branches delayed
23     GDS         clock-tree_      +1.998    0      +0.167     3         0       230,032     stages set on true figures
24     GDS         clock-tree_      +1.863    0      +0.167     2         0       229,500     clk1 pins to middle taps
25     GDS         clock-tree_      +1.181    0      +0.167     5         0       229,501     empty tap removed
26     GDS         clock-tree_      +1.858    0      +0.167     n/a       0       227,164     port cells named
27     GDS         clock-tree_      +0.999    0      +0.167     2         0       227,916     run 25's trunk, no and2_0
30     route       placement_       +1.036    0      +0.121     1         0       235,146     regions: increments, intakes
31     route       placement_       +1.056    0      +0.167     7         0       227,105     regions: intakes
32     clock tree  placement_       -1.274    -7.39  +0.010     1,869     n/a     244,899     regions: the plan's floorplan
33     ECO         parasitics_      +0.275    0      +0.092     n/a       0       n/a         ECO timed on sign-off's SPEF
34     GDS         spares_          +1.140    0      +0.167     17        0       238,899     73 spare groups of 14 cells
35     ECO         release-1.1_     +0.869    0      +0.109     n/a       0       240,596     run 34's base, ECO on sign-off's SPEF
M1     metal-only  metal-eco_       +0.876    0      +0.112     n/a       0       n/a         same-index rule on 77 spares
F1     GDS         fast-timing_     +0.343    0      +0.095     1         0       243,632     speed grade at 10 ns, released flow
W1     route       fast-wire_       +1.043    0      +0.127     2         0       248,242     measured signal and clock RC
W2     route       fast-wire_       +0.810    0      +0.105     3         0       245,477     route repair on the built tree
W2b    route       fast-wire_       +0.785    0      +0.106     3         0       245,013     no hook, balanced scan chains
W3     route       fast-wire_       +0.937    0      +0.122     1         0       246,340     builder on the measured RC
W4     route       fast-wire_       +0.768    0      +0.133     4         0       245,468     measured signal RC, route repair
FP1    route       fast-floor_      +0.472    0      +0.003     4         0       247,238     port stages fenced under pins
FP2    route       fast-floor_      +0.743    0      +0.080     1         0       247,176     FP1, north registers to north tap
FP3    route       fast-floor_      +0.491    0      +0.111     7         0       246,406     FP1, taps at both edge ends
FP4    GDS         fast-floor_      +0.764    0      +0.132     3         0       247,993     W4, trunk stage delay_m0 removed
C1     global      compact-floor_   +1.197    0      +0.104     268       n/a     239,306     derivative, channels even
       route
C2     route       compact-floor_   +0.801    0      +0.093     56        0       242,112     centre channel 80 um
C3     GDS         compact-floor_   +0.586    0      +0.078     0         0       243,119     set 0's edge on the 6.9 um grid
C4     GDS         compact-floor_   +1.048    0      +0.087     0         0       242,813     channels from the net counts
C5     GDS         compact-floor_   +1.050    0      +0.110     0         0       241,562     the derivative's clock trunk
L1     route       lowpower-tree_   -0.130    -0.33  +0.040     0         0       243,871     gated RTL, gates on the pin
                                                                                                        and register taps
L3     route       lowpower-tree_   +0.816    0      +0.068     0         0       239,342     gates' trees first, gates taps
L4     route       lowpower-tree_   +1.177    0      +0.025     0         0       240,767     macro gates locked at pins
L5     route       lowpower-tree_   +1.440    0      +0.065     0         0       242,589     more gates taps, large clusters
L6     route       lowpower-tree_   +1.152    0      +0.035     0         0       241,110     clock buffers alone
L7     route       lowpower-tree_   n/a       n/a    -0.047     0         0       n/a         20 more register gates
L8     route       lowpower-tree_   +0.921    0      +0.029     0         0       239,616     three root buffers
L9     route       lowpower-tree_   +0.770    0      +0.057     0         0       241,786     mapper stages ungated
L10    GDS         lowpower-tree_   +1.098    0      +0.038     0         0       241,538     no far-west gates tap
36     GDS         release-1.5_     +1.088    0      +0.092     2         0       240,482     mended RTL, groups at mappers
37     ECO         release-1.5_     +0.490    0      +0.102     n/a       0       241,691     run 36's base, repair margins
M2     metal-only  release-1.5_     +0.302    0      +0.114     n/a       0       n/a         lane 0's staged discard too
FP5    GDS         release-1.5_     +0.678    0      +0.055     1         0       256,829     gate moved, west hub removed,
                                                                                                        taps balanced
C6     GDS         release-1.5_     +0.598    0      +0.056     1         0       243,597     taps balanced after the tree
L11    GDS         release-1.5_     +1.031    0      +0.070     6         0       240,467     mended RTL
=====  ==========  ===============  ========  =====  =========  ========  ======  ==========  ==============================

Runs 1 to 5 timed the placement at the slow corner alone, and run 6's area
is the synthesized one. Runs 15 to 25 start from run 14's placement and
change only the clock tree. Runs 15 to 24 were not kept, and run 25's trunk
replaces run 14's tree. Run 26 names the port cells after their ports, and
run 27, which adds run 25's trunk, is the block's layout. Runs 30 to 32 start from run 14's floorplan and
fence the pipelines with placement regions, and none of them was kept.
Run 34 starts from the release's synthesis and floorplan (run 27's, whose
checksums it shares) and places 73 groups of spare cells for release 1.1
(:doc:`spares`); its area holds the spares' 10,230 um2 (140.1 um2 a
group), and its ECO routes clean too. The overflow of runs 15 to 25 and
30 to 34 is the global router's last figure,
which reads 2 on run 14's layout as well, and the final congestion report
of runs 18 to 25 shows none. Run 32's global route stopped on its overflow,
so its slack is the tree stage's. Run 33 builds the ECO again on run 27's
base, timed on parasitics extracted as sign-off extracts them, and run 35
does the same on run 34's base; run 34's base and run 35's ECO are the
layouts of release 1.1. Runs 7 and 8 estimate slack from the placement,
since their routes did not close. The area of runs 11 and 12 was not kept.
DRC counts the router's violations; the kit's KLayout deck ran in the whole
sign-offs of runs 9 and 14 only.

Whole sign-offs
---------------

=====  ======  ==============  ============================================  ========  ========
Run    Layout  Verdict         Failed                                        Time      Memory
=====  ======  ==============  ============================================  ========  ========
S1     9       SIGNOFF FAIL    bench, coverage, mutants, gatesim,            23:52     8.0 GB
                               crossings, antenna, drc, electrical, record
S2     14      SIGNOFF FAIL    only the pending rows that nothing failed     24:02     8.6 GB
                               under any more
S3     14      SIGNOFF PASS    none; ``runs/signoff.csv`` written            23:00     8.6 GB
S4     14      SIGNOFF PASS    none; the crossings fault is caught           29:54     8.6 GB
S5     27      SIGNOFF PASS    none; ``runs/signoff.csv`` written            19:38     8.6 GB
S6     27      SIGNOFF PASS    none, with the release bars                   23:29     8.6 GB
S7     34      SIGNOFF FAIL    record: the spares' cell area, 4.8% over      27:25     n/a
                               release 1.0's
M-S1   M1      SIGNOFF FAIL    record: no ``shg_metal_eco`` row yet          23:51     n/a
M-S2   M1      SIGNOFF PASS    none; ``runs/signoff.csv`` written            26:35     n/a
S8     34      SIGNOFF PASS    none, with the release bars                   27:37     n/a
E6     35      SIGNOFF PASS    none, with the release bars                   22:24     n/a
M-S3   M1      SIGNOFF PASS    none, with the release bars                   26:22     n/a
F-S1   F1      SIGNOFF FAIL    bench, gatesim (the switches watchdog),       22:39     n/a
                               coverage, mutants, record
F-S2   FP4     SIGNOFF OPEN    none but the pending switches rows;           23:40     n/a
                               ``runs/signoff.csv`` written
S9     34      SIGNOFF PASS    none, with the release bars                   26:36     n/a
E7     35      SIGNOFF PASS    none, with the release bars                   23:00     n/a
M-S4   M1      SIGNOFF PASS    none, with the release bars                   21:18     n/a
F-S3   FP4     SIGNOFF FAIL    bench, coverage, mutants, gatesim: the        19:46     n/a
                               pending switches rows, with the release bars
S10    34      SIGNOFF PASS    none, with the release bars                   23:04     n/a
E8     35      SIGNOFF PASS    none, with the release bars                   23:16     n/a
M-S5   M1      SIGNOFF PASS    none, with the release bars                   25:20     n/a
F-S4   FP4     SIGNOFF PASS    none, with the release bars                   27:35     n/a
K-S1   C5      SIGNOFF PASS    none; ``runs/signoff.csv`` written            18:58     n/a
S11    34      SIGNOFF PASS    none, with the release bars                   25:22     n/a
E9     35      SIGNOFF PASS    none, with the release bars                   20:29     n/a
M-S6   M1      SIGNOFF PASS    none, with the release bars                   22:50     n/a
F-S5   FP4     SIGNOFF PASS    none, with the release bars                   25:30     n/a
K-S2   C5      SIGNOFF PASS    none, with the release bars                   23:04     n/a
L-S1   L10     SIGNOFF PASS    none; ``runs/signoff.csv`` written            22:47     n/a
L-S2   L10     SIGNOFF PASS    none, with the release bars                   19:10     n/a
S12    34      SIGNOFF PASS    none, with the release bars                   28:42     n/a
E10    35      SIGNOFF PASS    none, with the release bars                   28:37     n/a
M-S7   M1      SIGNOFF PASS    none, with the release bars                   28:59     n/a
F-S6   FP4     SIGNOFF PASS    none, with the release bars                   31:35     n/a
K-S3   C5      SIGNOFF PASS    none, with the release bars                   24:54     n/a
L-S3   L10     SIGNOFF PASS    none, with the release bars                   25:23     n/a
S13    34      SIGNOFF PASS    none, with the release bars                   33:31     n/a
E11    35      SIGNOFF PASS    none, with the release bars                   30:59     n/a
M-S8   M1      SIGNOFF PASS    none, with the release bars                   30:24     n/a
F-S7   FP4     SIGNOFF PASS    none, with the release bars                   36:43     n/a
K-S4   C5      SIGNOFF PASS    none, with the release bars                   33:15     n/a
L-S4   L10     SIGNOFF PASS    none, with the release bars                   36:44     n/a
R5     36      SIGNOFF         none; ``--record`` on the checks of the       6:06      n/a
               PARTIAL         main figures
R6     37      SIGNOFF         none; as R5                                   6:33      n/a
               PARTIAL
R7     M2      SIGNOFF         none; as R5                                   7:22      n/a
               PARTIAL
R8     FP5     SIGNOFF         none; as R5                                   7:42      n/a
               PARTIAL
R9     C6      SIGNOFF         none; as R5                                   7:13      n/a
               PARTIAL
R10    L11     SIGNOFF         none; as R5                                   6:19      n/a
               PARTIAL
S14    36      SIGNOFF PASS    none, with the release bars                   25:21     n/a
E12    37      SIGNOFF PASS    none, with the release bars                   20:34     n/a
M-S9   M2      SIGNOFF PASS    none, with the release bars                   20:43     n/a
F-S8   FP5     SIGNOFF PASS    none, with the release bars                   23:40     n/a
K-S5   C6      SIGNOFF PASS    none, with the release bars                   20:26     n/a
L-S5   L11     SIGNOFF PASS    none, with the release bars                   20:31     n/a
=====  ======  ==============  ============================================  ========  ========

Time is the wall time of ``signoff run`` on 8 threads (S5 on 12, M-S1 and
M-S2 on 4), memory the largest process. F-S1 to F-S4 sign off the speed
grade ``shg_fast``, and S9, E7, M-S4 and F-S3 are the release sign-off of
:doc:`release-1.2`, from one ``make signoff`` on an empty build folder.
S10, E8, M-S5 and F-S4 are the release sign-off of :doc:`release-1.2.1`,
the same four layouts with the testbench's new watchdogs;
the speed grade's verdicts are recorded in :doc:`fast-correlation` and
there. K-S1 signs off the compact derivative ``shg_compact`` on run C5
(its time includes the make steps ahead of it). S11, E9, M-S6, F-S5 and
K-S2 are the release sign-off of :doc:`release-1.3`, from one ``make
signoff`` on an empty build folder, timed from the creation of each
sign-off folder to its report. S12, E10, M-S7, F-S6, K-S3 and L-S3 are
the release sign-off of :doc:`release-1.4`, timed likewise. S13, E11,
M-S8, F-S7, K-S4 and L-S4 are the release sign-off of
:doc:`release-1.4.1`, timed likewise, three at a time on 5 cores each.
R5 to R10 renewed ``runs/signoff.csv`` on the layouts of release 1.5, each
in a clone of its own on 4 threads with ``--record`` on the checks that
give the main figures, and S14, E12, M-S9, F-S8, K-S5 and L-S5 are the
release sign-off of :doc:`release-1.5`, timed as release 1.4.1's. The records are :doc:`signoff-1`, :doc:`signoff-2`,
:doc:`signoff-excerpts` and, for S5 and S6, :doc:`release-1.0`. The ECO's
runs are recorded in :doc:`eco`, and its whole sign-offs E3 and E4 on run
27 in :doc:`release-1.0` too. S7 ran on 4 threads; it, the ECO's whole
sign-off E5 on run 34 (SIGNOFF PASS with ``--record``), and the base's
renewed record are in :doc:`spares`. The record file of release 1.1 was
written on run 34, run 35 and M1 by runs R2, R3 and R4, each with
``--record`` on the checks that give the main figures, and S8, E6 and M-S3
are the release sign-off of :doc:`release-1.1`, from one ``make signoff``
on an empty build folder; their memory was not recorded.

Run M1 is the metal-only revision ``shg_metal_eco`` of release 1.1, made on
run 35's ECO at commit bf4e9ac, and recorded in
:doc:`metal-eco`. Its slack comes from ``eco/metal_timing.tcl`` on 4
threads, and its DRC from the router's check of the whole layout.

Run F1 is the first layout of the speed grade ``shg_fast``, built at 10 ns
by the released flow and RTL with the speed grade's constraints and the ECO
revision's pin slots, and no hook. Its slack and hold come from the flow's
final report, its overflow is the global router's last figure, and its DRC
the router's violations. :doc:`fast-timing-list` times it and the layouts of
runs 34 and 35 at 10 ns, endpoint group by endpoint group.

Runs W1 to W4 and FP1 to FP4 build the speed grade from the RTL with its
hook files: W1 to W4 try the wire figures of the placed estimates and the
route repair on propagated clocks (:doc:`fast-correlation`), and FP1 to
FP4 the floorplan from the data flow and the clock trunk
(:doc:`fast-floorplan`). Their figures come from the flow's final report
and the global router, as F1's. Run FP4 is the speed grade's layout, and
every build of it from the RTL, on 4 or 8 threads, gives the same final
DEF.

Runs C1 to C5 build the compact derivative ``shg_compact`` from its
patched RTL on 8 threads (:doc:`compact-floorplan`). C1 stopped in global
routing on its overflow, so its slack, hold and area are the tree stage's.
The others' figures come from the flow's final report and the global
router. Run C4 was built a second time on 8 threads to read its area, and
gave the same slack, hold and clock figures. Run C5 is the derivative's
layout.

Runs 36, 37, M2, FP5, C6 and L11 are the layouts of release 1.5, built
from the mended RTL at commit 49d4d8f (:doc:`release-1.5`). Their figures
come from the flow's final report, the ECO's and the metal-only change's
own timing, and the global router's last figure; the final congestion
report of each shows no overflow. Every one of them is the same on 4 and
on 8 threads.

Runs L1 to L10 build the low-power revision ``shg_lowpower`` from its
gated RTL on 8 threads (:doc:`lowpower-clock-tree`), each judged by the
clock report on the routed layout. L2 was stopped at the tree stage, since
its estimate already read 3.97 ns of insertion, and has no row. L7's
final report was not kept, so its hold is the flow's last estimate. The
figures come from the flow's final report and the global router's final
congestion report. Run L10 is the revision's layout, L-S1 its sign-off
with ``--record`` at commit 8589df3 and L-S2 its sign-off with the
release bars at commit 0d59fbe, on the same layout (their times include
the make steps ahead of them). The power of L3, L7 and L10 is in :doc:`lowpower-power`.

The synthesis size at each queue depth is recorded in
:doc:`synthesis-size`, and the function checks of the metal-only revision
in :doc:`range-function`.

.. _placement: placement.rst
.. _route-closing: route-closing.rst
.. _signoff-1: signoff-1.rst
.. _clock-tree: clock-tree.rst
.. _parasitics: parasitics.rst
.. _metal-eco: metal-eco.rst
.. _spares: spares.rst
.. _release-1.1: release-1.1.rst
.. _fast-timing: fast-timing-list.rst
.. _fast-wire: fast-correlation.rst
.. _fast-floor: fast-floorplan.rst
.. _compact-floor: compact-floorplan.rst
.. _lowpower-tree: lowpower-clock-tree.rst
.. _release-1.5: release-1.5.rst
