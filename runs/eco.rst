ECO: readout bus to the west slot, 6.9 ns port budgets
======================================================

The ECO takes the base's final database (run 14's flow) and moves the 35
readout pins from the east slot of the north edge to the free west slot.
The lane inputs and readout outputs get the link neighbor's final budget of
6.9 ns, in place of 4.7 ns. The RTL, the macros, the clock tree and every
register stay as they are. ``make eco`` runs ``eco/eco.tcl`` on
``build/flow/6_final.odb`` in about 15 seconds on 6 threads, and
``make eco-signoff`` signs off the result with ``signoff/shg_eco.toml``.

The base under the new budgets
------------------------------

Timed with the ECO constraints, the base layout already missed setup by
0.33 ns at the slow corner, on the path from ``readout_ready`` into the
streamer's ``queue_used`` count. The readout outputs kept 2.84 ns and the lanes
at least 1.80 ns, so the tighter lane budget needed no repair::

   Startpoint: readout_ready (input port clocked by clk)
   Endpoint: u_streamer.queue_used[2]$_DFF_PP0_
     6.900    9.871 ^ input external delay
     ...
    -0.330   slack (VIOLATED)

With the pins moved, and before any repair, the global routes of the
readout nets gave a worst slack of -2.63 ns and a TNS of -23.2 ns. Each readout
output now runs about 2.5 mm from the port stage in
the middle of the block to the west end, and ``readout_ready`` about 3 mm
into the streamer. These figures come from the router's own estimates.

The change
----------

Only the pins whose slot changed are placed again, and the script stops if
any other pin's shape differs afterwards. The port buffer of each readout
pin moves with its pin, so that no port hangs on a long wire, and the one
antenna diode on the old ``readout_ready`` route is removed. Every other
cell is locked, and the clock nets, clock cells, registers and the
synchronizer links are ``dont_touch``. ``repair_design`` then buffered 36
nets (34 slew and 26 capacitance faults), ``repair_timing`` sized and
buffered the ``readout_ready`` cone back to +0.45 ns, and hold repair added
six buffers on lane inputs at the fast corner. Only new and resized cells
were legalized. The wires of every touched net were routed again, with one
new antenna diode and no router violation.

The frozen check of sign-off first failed, as expected, on the 35 readout
pins, on the 35 port buffers that moved with them, and on the edge's order,
since ``lane0_data[0]`` now follows ``readout_ready``. The readout pins and
their buffers are listed under ``except``, and the edge order is left to
``scripts/check_pins.tcl``, which compares every lane, ``clk`` and
``rst_n`` pin of the two abstracts.

Results
-------

Slack in ns from the whole sign-off of the ECO, against the base's whole
sign-off of run 14 under its own 4.7 ns budgets. TNS was 0 at every corner
in both.

===========  =============  =============  =============  =============
Mode and     Base setup     ECO setup      Base hold      ECO hold
corner
===========  =============  =============  =============  =============
func, ss     +1.223         +0.584         +0.463         +0.515
func, tt     +4.135         +3.148         +0.151         +0.186
func, ff     +4.764         +4.187         +0.062         +0.085
shift, ss    +15.887        +15.889        +0.463         +0.515
shift, tt    +17.468        +17.468        +0.151         +0.186
shift, ff    +18.098        +18.096        +0.062         +0.085
===========  =============  =============  =============  =============

The worst setup path of the ECO is still ``readout_ready`` into the
streamer (to ``u_streamer.readout_data[13]``), and the worst readout output
keeps +0.744 ns at the slow corner.

==========================  =====
Disturbance                 Cells
==========================  =====
Added                       158
Resized                     0
Moved                       35
Removed                     0
Goal (added+resized+moved)  193 of at most 2,000
==========================  =====

The frozen check passed on logic, clock tree, outline, ports, pins and
placement, and counted 538 nets routed again. Routing, antennas, DRC and
LVS passed. The pin check passed with 138 of 138 fixed pins unchanged and
35 readout pins in each revision's slot. The project's own checks of the
layout passed on the ECO too:

==================  ==========  ======  ==========  ===============
Corner              Insertion   Skew    Port regs   Off the mean
==================  ==========  ======  ==========  ===============
ss_100C_1v60        3.355       0.422   308         0.116
ff_n40C_1v95        1.266       0.170   308         0.041
==================  ==========  ======  ==========  ===============

The clock figures are the base's, since the tree did not change, and all
nine scan chains shift their pattern on the ECO netlist.

Whole sign-offs
---------------

=====  ================  ===========================================  ========
Run    Verdict           Failed                                       Time
=====  ================  ===========================================  ========
E1     SIGNOFF FAIL      record: ``runs/signoff.csv`` had no row      29 min
                         for ``shg_eco``
E2     SIGNOFF PASS      none (30 passed, 4 not applicable)           28 min
=====  ================  ===========================================  ========

Both ran on 8 threads on the same ECO layout. E2 ran with ``--record`` and
wrote the ``shg_eco`` rows of ``runs/signoff.csv``.

Unchecked
---------

The ECO was run and signed off on the base of run 14. It must run again on
whatever base ``make gds`` builds last, and the port buffers named under
``except`` in ``signoff/shg_eco.toml`` follow the base's instance names:
``make eco-check`` fails when a moved buffer is not listed there.
