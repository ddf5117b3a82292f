Speed grade: wire figures and correlation
=========================================

The speed grade ``shg_fast`` runs the base's flow at 10 ns. On run F1, its
first routed layout, the stages before routing read much less slack than
the final report (+0.051 ns after the tree against +0.343 ns routed), and
the route repair still worked on ideal clocks with port budgets from the
clock edge. ``fast/wire_rc.tcl`` holds the speed grade's hooks: measured
wire figures for the placed estimates, and route repair on propagated
clocks. Runs W1 to W3 were built from the RTL on 4 threads, each in a
build folder of its own. F1 ran on 8 threads.

Measured wire figures
---------------------

``scripts/wire_rc_figures.tcl`` reads F1's final DEF and the SPEF that the
final report extracted from it (``spef/6_final``, the max rules at
``ss_100C_1v60`` and the min rules at ``ff_n40C_1v95``). A net's length is
the centre-line length of its routed segments, and its capacitance and
resistance are the SPEF's total capacitance and the sum of its resistors,
vias included. Clock nets are those whose driver the timer sees as a clock
pin. Each kind's figure is its total over its total length:

=============  =====  ==========  ===========  ==========  ===========  ==========
Nets           Count  Length      ss fF/um     ss ohm/um   ff fF/um     ff ohm/um
=============  =====  ==========  ===========  ==========  ===========  ==========
Signal         21043  1,747.1 mm  0.178        1.80        0.148        1.32
Clock trunk    30     12.4 mm     0.145        0.52        0.127        0.39
Clock leaves   306    42.2 mm     0.170        2.99        0.136        2.36
Rest of tree   144    28.4 mm     0.175        0.96        0.144        0.70
All clock      480    83.0 mm     0.168        1.93        0.138        1.50
=============  =====  ==========  ===========  ==========  ===========  ==========

The signal nets run 27% on met1, 31% on met2, 29% on met3 and 13% on
met4, and the leaves 81% on met1 and met2. W1's own layout gave the same
signal and clock figures at ss within 0.001 fF/um and 0.01 ohm/um. The hook file sets the signal
and clock figures of each corner with ``set_wire_rc -corner``.

The flow's estimate was not met2's and met4's LEF figures, though. The
tool settings in ``tools/`` read sky130A's extraction rules after
``flow/setup.tcl`` has set met2 and met4, and the estimates then follow
the rules. On F1's tree-stage database, ``cardiac_trigger`` (602 um routed
on met3, 0.068 pF extracted at ss) was estimated at 0.08 pF with the
flow's setting, 0.05 pF with met2 alone and 0.11 pF with the measured
figure. A ``set_wire_rc`` in a hook comes after the rules and replaces
them.

Hooks
-----

``hook_before_placement`` sets the measured figures for placement and its
repair. The tree stage is a session of its own, so the tree builder and
the gated-branch step keep the flow's own setting with no hook at all.
Setting met4 again in ``hook_before_tree`` would have replaced the rules
and changed the builder's input, so that hook is left out.
``hook_after_tree`` sets the measured figures, estimates again and reads
the SDC again, so that the port budgets take their reference register
from the estimate that the repair uses. ``hook_before_route_repair``
estimates on the global routes, prints the slack, sets
``::clock_tree_built``, reads the SDC again with propagated clocks,
estimates again and prints the slack. The global-route estimate itself
keeps the flow's setting.

Results
-------

W1 uses the first version of ``fast/wire_rc.tcl``, with the measured
signal and clock figures. W2 is the route-repair hook alone, so its
placement and tree are the flow's own. It does not repeat F1's placement
(+0.554 ns against +0.427 ns), because the scan chains were balanced in
between (a change of ``flow/scan_stitch.tcl`` that leaves the released
revisions as they were): run W2b, with no hook at all on 8 threads, gave
the same +0.554 ns at placement. W3 is the trial of the builder's
setting, with the measured clock figure also set before the tree. Setup
slack in ns at ss, hold at ff. The global-route figures are the route
hook's printout, taken before the route repair.

=====================================  =========  =========  =========  =========
Figure                                 F1         W2         W1         W3
=====================================  =========  =========  =========  =========
Placement (ideal clocks)               +0.427     +0.554     +0.601     +0.601
Tree stage                             +0.051     +0.260     +0.285     +0.553
Global route, ideal clocks             n/a        +0.357     -0.156     -0.063
Global route, propagated clocks        n/a        +0.245     -0.291     -0.061
Final setup                            +0.343     +0.810     +1.043     +0.937
Final hold                             +0.095     +0.105     +0.127     +0.122
Final setup at ff                      +3.156     +3.266     +3.197     +3.118
Cells                                  21,829     21,495     21,784     21,979
Utilization                            47.18%     47.22%     47.27%     47.23%
Last global-route overflow             1          3          2          1
Router violations                      0          0          0          0
=====================================  =========  =========  =========  =========

Every final congestion report reads no congestion, and no run wrote a
``5_1_congestion.rpt``. W1's route repair took a layout that read
-0.291 ns at global route to +1.043 ns extracted. W2 gains 0.47 ns on
F1 with nothing changed ahead of routing but the thread count, so most of
the gain comes from the route repair on propagated clocks. W1 adds
another 0.23 ns on W2 and 289 cells. F1 and W2 differ by 0.13 ns at
placement with the same settings, so one placement of each does not show
how much of W1's gain comes from the wire figures.

Clock estimate
--------------

``scripts/placed_clock.tcl`` times a tree-stage database as the tree stage
does and gives the clock report's figures (insertion delay with the macro
pins, skew, and the farthest port register from the mean). Against the
routed clock report, in ns:

================================  ======================  ======================
Layout and wire setting           ss                      ff
================================  ======================  ======================
F1, flow's setting                2.944  0.453  0.235     1.201  0.203  0.097
F1, met4 (placed clock report)    2.451  0.409  0.217     0.975  0.164  0.085
F1, measured figures              3.430  0.885  0.333     1.360  0.415  0.149
F1 routed                         3.075  0.494  0.261     1.186  0.206  0.102
W2, flow's setting                2.956  0.459  0.193     1.206  0.207  0.075
W2 routed                         3.095  0.484  0.209     1.192  0.193  0.072
W1, measured (its tree stage)     3.442  0.907  0.299     1.365  0.415  0.131
W1, flow's setting                2.956  0.457  0.219     1.201  0.202  0.086
W1 routed                         3.081  0.488  0.235     1.188  0.198  0.085
W3 routed                         3.266  0.688  0.292     1.238  0.257  0.100
================================  ======================  ======================

The 0.6 ns shortfall is the placed clock report's (``scripts/clock_report.tcl``
on ``4_cts.def``, met4 wires). The tree stage's own estimate lies within
0.14 ns of the routed insertion delay and 0.05 ns of its skew. With the
measured figure, W1's tree stage read 0.36 ns late and nearly twice the
routed skew, because one figure gives the trunk, routed on met3 and met4 at
0.52 ohm/um, the leaves' resistance. W1's repair after the tree therefore
worked on a skew that the routed tree does not have.

W3 built its tree on the measured clock figure. Its routed skew at ss is
0.688 ns, over the 0.6 ns limit (the clock report fails), and its
insertion delay is 0.19 ns later than W1's, so the builder keeps its own
setting.

Decision
--------

The clock figure came out of the hook file, which now sets the measured
signal figure alone, and the tree stage keeps the extraction rules for
the clock wires. Runs W4 (this hook file) and W2b (no hook), both on 8
threads, which is the speed grade's pinned thread count:

=====================================  ===================  ===================
Figure                                 W2b                  W4
=====================================  ===================  ===================
Placement (ideal clocks)               +0.554               +0.493
Tree stage                             +0.260               +0.352
Final setup                            +0.785               +0.768
Final hold                             +0.106               +0.133
Insertion, skew, port registers (ss)   3.097, 0.498, 0.212  3.152, 0.529, 0.247
Insertion, skew, port registers (ff)   1.192, 0.197, 0.074  1.212, 0.209, 0.088
Cells                                  21,499               21,674
Last global-route overflow             3                    4
=====================================  ===================  ===================

With the measured signal figure the placed and tree-stage slack come
closer to the routed figure (the tree stage reads 0.42 ns short of it,
against 0.53 ns), and the final slack is the same within placement
scatter. The speed grade keeps both hooks.

Correlation
-----------

The flow's final report against sign-off's timing of the same layout, in
ns (setup at ``ss_100C_1v60``, hold at ``ff_n40C_1v95``):

=====  ==========  ==============  =========  ==============
Run    Flow setup  Sign-off setup  Flow hold  Sign-off hold
=====  ==========  ==============  =========  ==============
F1     +0.343      +0.343 (F-S1)   +0.095     +0.095 (F-S1)
FP4    +0.764      +0.766 (F-S2)   +0.132     +0.133 (F-S2)
=====  ==========  ==============  =========  ==============

So the flow's final report, which extracts each corner as sign-off does,
agrees with sign-off within 2 ps on the speed grade, as it did on the base
in run 33.

W1's final layout was timed again by ``scripts/timing_compare.tcl``
(step 6) on the SPEF of its final report: one corner loaded per session,
clocks propagated, budgets from the tree, and the functional constraints
as sign-off reads them. It read +1.0433 ns setup at ss and +0.1265 ns
hold at ff, against the final report's +1.043 and +0.127. W2 read +0.8097
and +0.1101, against +0.810 and +0.105.

Not checked
-----------

Sign-off did not run on W1 to W4. F1's global-route slack was not
measured, since F1 had no hook. Each setting ran on one placement. A run
with per-layer clock figures for the trunk and the leaves was not made.

Placed clock estimate with the measured wire figures
----------------------------------------------------

``scripts/placed_clock.tcl`` with ``WIRE_RC_FILE=fast/wire_rc.tcl`` read
the speed grade's tree stage earlier than the flow's own setting, where
the clock estimate table above has the measured setting later (3.430 ns
on F1). We ran the script on release 1.2.1's tree-stage database of the
speed grade (``4_1_tree``), first as committed (runs P1 and P2 at both
corners), then with one wire setting changed at a time in a copy of the
script (runs P3 to P7 and P10, ss only). P8 and P9 are the changed
script, and P11 a session set up as the flow's tree stage.

The order of the wire settings explains it. The flow sets met2 for the
signal wires and met4 for the clock wires, and the tool settings in
``tools/`` then read the extraction rules, which replace both.
``set_measured_wire_rc`` names only ``-signal`` and only the corner that
the session defines, as its comment says. Any ``set_wire_rc`` after the
rules ends them for both kinds of wire, though, so the clock wires fall
back to the met4 figures set ahead of the rules. Setting met2 again for
the signal wires after the rules (P5) gives exactly the estimate without
rules (P4), and the measured signal figures give the same 2.454 ns whether
the rules were read first (P2) or not at all (P3). The last 0.025 ns
between P2 and P4 comes from a few nets of the clock path that the
estimate counts as signal wires. Doubling the signal capacitance moved
the insertion by 0.04 ns (run P10).

Reading the rules after the measured figures (P6) gives the flow's
estimate to the picosecond, so the rules then hold for the signal wires
as well, and the two cannot be had in one estimate. F1's 3.430 ns came
from the first version of the hook file, which also set the measured
clock figure (P7 here).

The same holds in the flow. A session set up as ``flow/setup.tcl`` does,
with both corners defined, read 2.903 ns at ss before ``hook_after_tree``
and 2.454 ns after it (run P11). So the speed grade's repair after the
tree works on clock arrivals 0.45 ns earlier and a skew 0.05 ns smaller
than the extraction rules give, and the comment in ``fast/wire_rc.tcl``
that the clock keeps the rules does not hold.

The script now says what it does. Its header and the comment on the
measured setting state that the clock wires take met4's figures with
``WIRE_RC_FILE``, and the printed label is ``measured_signal_met4_clock``
instead of the hook file's name. Its figures are unchanged (P8, P9).
Insertion delay, skew and the farthest port register from the mean, in ns:

=====  ===============================  ===================  ===================
Run    Wire setting                     ss                   ff
=====  ===============================  ===================  ===================
P1     Extraction rules (flow's own)    2.903  0.406  0.206  1.157  0.158  0.079
P2     Rules, then measured signal      2.454  0.360  0.185  0.957  0.123  0.070
P3     Measured signal, no rules        2.454  0.360  0.185  n/a
P4     met2 and met4, no rules          2.429  0.375  0.192  n/a
P5     Rules, then met2 signal          2.429  0.375  0.192  n/a
P6     Measured signal, then rules      2.903  0.406  0.206  n/a
P7     Rules, then measured signal      3.346  0.793  0.308  n/a
       and measured clock
P8     Rules (changed script)           2.903  0.406  0.206  1.157  0.158  0.079
P9     Rules, then measured signal      2.454  0.360  0.185  0.957  0.123  0.070
       (changed script)
1.2.1  Routed (release clock report)    2.999  0.385  0.229  1.144  0.144  0.080
=====  ===============================  ===================  ===================

The hook file was not changed, and no layout was built, so we do not
know what the repair after the tree gains with the rules on the clock
wires. That needs either a clock figure per layer or a setting of the
tool in ``tools/`` that keeps the rules for clock wires. P3 to P7, P10
and P11 ran at ss only.
