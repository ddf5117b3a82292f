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

The ECO on run 27
-----------------

The base was built again as run 27, with a designed clock trunk and with
each port cell named after its port (``port_readout_data_18`` for
``readout_data[18]``), and the ECO ran again on it unchanged. The frozen
check now excepts the moved buffers by the pattern ``port_readout*`` in
place of 35 generated names, and ``make eco-check`` matches each moved
cell against the patterns of the except list. It was seen to fail on a
list without ``port_readout*``, with all 35 buffers reported.

On run 27, ``repair_design`` buffered 38 nets, ``repair_timing`` removed
54 buffers, inserted 120 and resized 66 cells, and hold repair added ten
buffers. Sign-off counted 205 cells added and 35 moved, 240 of the 2,000
allowed, and 633 nets routed again. The tree of run 27 reaches the
``readout_ready`` capture flops 0.3 ns earlier than run 14's, so the ECO's
worst setup path, still from ``readout_ready`` into the streamer, keeps
less than it did on run 14.

=====================  ================  ================
Figure                 ECO on run 14     ECO on run 27
                       (E2)              (E3)
=====================  ================  ================
Setup at ss            +0.584 ns         +0.316 ns
Hold at ff             +0.085 ns         +0.097 ns
Readout output at ss   +0.744 ns         +0.618 ns
Disturbance            193               240
Insertion, ss          3.355 ns          3.055 ns
Skew, ss               0.422 ns          0.433 ns
Port registers, ss     0.116 ns          0.087 ns
=====================  ================  ================

The clock figures come from ``make eco-clock-report``. The frozen check
passed on logic, clock tree, outline, ports, pins and placement, and the
pin check found 138 of 138 fixed pins unchanged. E3 is a whole sign-off
of the ECO with ``--record`` at commit 8031bfb, and it gave SIGNOFF PASS
in 20 minutes on 12 threads. The release sign-off that followed is
recorded in :doc:`release-1.0`.
