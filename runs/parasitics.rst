Run 33: the flow's final slack against sign-off's
=================================================

On run 27's routed base, the flow's final report read a setup slack of
+0.999 ns at the slow corner, and sign-off S6 read +1.087 ns on the same
layout. The metal-only ECO is judged in the flow before sign-off, so the
two must agree. Every session below reads run 27's databases as release
1.0 left them. ``scripts/timing_compare.tcl`` times one step at a time,
each step keeping the ones before it, and step 0 gives back the flow's
own figures to the picosecond.

Cause
-----

The two reports disagree on the worst endpoint itself. The flow's worst
was ``u_timebase_rx.count_cur[0]`` (+0.999 ns), which sign-off reads at
+1.314 ns, and sign-off's worst is ``u_set_manager.in_flight[15]``
(+1.087 ns), which the flow read at +1.067 ns. Along that path:

==================================  ==========  ===========  ==========
Figure (ns)                         Flow        Step 4       Sign-off
==================================  ==========  ===========  ==========
Launch clock at ``map_bank[1]``     0 (ideal)   2.888        2.816
Data path, clock pin to D           11.182      11.245       11.061
Capture clock at ``in_flight[15]``  0 (ideal)   2.628        2.587
Clock reconvergence pessimism       0           0.098        0.092
Library setup time                  0.685       0.648        0.648
Slack                               +1.067      +0.877       +1.087
==================================  ==========  ===========  ==========

Two things make up the gap. The final report timed the clocks as ideal,
because ``flow/setup.tcl`` reads the constraints before the tree exists
and the routed stages never set them propagated again. The port budgets
then count from the clock edge as well. Second, the place-and-route tool
extracts with an engine of its own, one model for both corners, and it
guesses the cut resistances from the via sizes. On the same rules its
SPEF holds 4.3% more capacitance and 2.7% less resistance than sign-off's
at the slow corner (9.1% more on the 442 clock nets), and 1.3% more
capacitance at the fast corner.

=====  ============================================  ==========  ==========  ==========
Step   Change                                        Setup ss    Hold ff     Share
=====  ============================================  ==========  ==========  ==========
0      flow's final report, as in release 1.0        +0.9994     +0.1668
1      clocks propagated, budgets from the tree      +0.8723     +0.1039     -127.1 ps
2      constraints as sign-off reads them            +0.8723     +0.1039     0
3      sky130A's cut resistances                     +0.8772     +0.1038     +4.9 ps
4      each corner extracted on its own (min at ff)  +0.8772     +0.0896     0
5      sign-off's extraction (OpenROAD)              +1.0868     +0.0874     +209.6 ps
6      one corner loaded per session                 +1.0868     +0.0887     0
7      the SRAM Liberty of the kit                   +1.0868     +0.0887     0
S6     sign-off                                      +1.0874     +0.0887     +0.6 ps
=====  ============================================  ==========  ==========  ==========

Step 2 holds scan enable and test mode low, times on-chip variation and
sets the recovery checks. The derates come from the same SDC in both, and
step 5 agrees with sign-off once the SPEF is the same, so they count for
nothing. The minimum rules at the fast corner (step 4) take 14 ps off
fast hold and leave setup alone. Loading both corners in one session
moves hold by 1.3 ps. The residue of 0.6 ps against S6 was not traced.

Clock estimate at placement
---------------------------

The placed stages estimate clock nets with ``set_wire_rc -clock -layer
met4``. The technology LEF gives met4 0.047 ohm per square at 0.3 um, so
0.157 ohm/um, and about 0.076 fF/um. Sign-off's SPEF of run 27 at the slow
corner, over the routed lengths of the clock nets:

=======================  =======  ==========  ==========
Clock nets               Length   fF/um       ohm/um
=======================  =======  ==========  ==========
Trunk (30 nets)          12.1 mm  0.135       0.54
Leaves (312 nets)        41.1 mm  0.171       3.01
Rest of the tree         27.6 mm  0.175       0.92
Estimate (met4)                   0.076       0.16
=======================  =======  ==========  ==========

The leaves run mostly on met1 and met2, so they carry more than twice the
estimate's capacitance and twenty times its resistance. The tree is sized
for about half its real load, and the routed insertion delay (3.049 ns in
S6's run) lies about 0.6 ns past the placed estimate
(``clock-tree.rst``). The placed clock report was not run again here, and
the tree and placement settings are left as they are.

Fix
---

``scripts/corner_parasitics.tcl`` extracts each corner in an OpenROAD
session of its own, with the maximum rules at ``ss_100C_1v60``, the
minimum rules at ``ff_n40C_1v95`` and the cut resistances of
``scripts/layout_parasitics.tcl``, whose extraction it calls. Its SPEF
files equal sign-off's in every net's capacitance and resistance. The
routed stages' report (``flow/report.tcl``) now reads them into their
corners, propagates the clocks and takes the port budgets from the tree.

``eco/eco.tcl`` reads the start's SPEF files (``make eco-start-spefs``)
before its first timing, so the start and its port budgets are read as
sign-off reads them, and the routed ECO is reported on its own extraction.
A second ECO script can do the same with ``read_corner_spefs``. After the
repair, the untouched nets take the start's extracted figures again.
Before it, they keep the global-route estimates. A trial that read the
SPEF ahead of the repair too left the readout paths at -0.915 ns, because
on extracted nets the repair keeps to a few cell changes (one resize, see
``tools/README.rst``).

Results
-------

The flow's figures after the fix, first on release 1.0's databases as they
stand, then on the ECO built again on run 27's base (run 33), against
sign-off. The ECO's sign-off ran with ``--only
slack,electrical,frozen,goals``.

====================  ==========  ==========  ==========  ==========  ===========
Layout and report     Setup ss    Hold ss     Setup ff    Hold ff     Disturbance
====================  ==========  ==========  ==========  ==========  ===========
Base, flow before     +0.999      +0.595      +4.329      +0.167
Base, flow after      +1.087      +0.515      +4.734      +0.087
Base, S6              +1.087      +0.513      +4.733      +0.089
ECO, flow before      +0.301      +0.520      +3.946      +0.092      240
ECO, flow after       +0.312      +0.517      +4.123      +0.095
ECO, E4               +0.316      +0.516      +4.191      +0.097      240
Run 33 ECO, flow      +0.275      +0.515      +4.119      +0.092
Run 33 ECO, sign-off  +0.276      +0.517      +4.127      +0.092      226
====================  ==========  ==========  ==========  ==========  ===========

Run 33's ECO is not release 1.0's: sign-off reads +0.276 ns against
E4's +0.316 ns. Its only new input is the start's SPEF, read before the
port budgets are set, so the budgets and the repair start from other
figures. It adds 191 cells and moves 35, a disturbance of
226. Sign-off passed slack, electrical and frozen on it. Its goals check
ended in an error, since that check needs figures (the bench rate, the die
area) that only the checks left out by ``--only`` measure.

Not checked
-----------

The ECO's fast setup still reads 68 ps under E4 on the release layout. Its
worst endpoint is the output ``readout_data[11]``, whose budget counts
from a reference register. Sign-off's own session picks
``u_config.g_frame_table[1].length[9]`` at the fast corner and another
register at the slow one, and the flow's session takes one register for
both, through the place-and-route tool's copy of sign-off's SDC
procedures. A session
with the fast corner alone still read +4.124 ns, so the choice of register
and not the corner count makes the gap. On run 33's ECO the flow and sign-off
agree within 8 ps at both corners. Fast setup is 4 ns above its limit on
every layout so far.

The routed stage before the final one (``5_route``) and the base flow as a
whole were not run again, since ``flow/report.tcl`` is an input of every
stage and the base was reused from release 1.0. The repair in
``flow/route.tcl`` still runs on ideal clocks.
