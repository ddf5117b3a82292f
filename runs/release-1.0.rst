Release sign-off of run 27
==========================

Run 27 is the block's layout for release 1.0: run 14's netlist and
placement with each port cell named after its port, the designed clock
trunk of the fourth clock tree attempt, and ``and2_0`` left out of repair
(:doc:`clock-tree`). Every figure below comes from a build in an empty
folder, whose final DEF equals that of run 27 byte for byte.

Runs
----

=====  =========  ================  ========  ================================  ========  ========
Run    Revision   Arguments         Commit    Verdict                           Time      Memory
=====  =========  ================  ========  ================================  ========  ========
S5     base       ``--record``      8031bfb   SIGNOFF PASS, 30 passed           19:38     8.6 GB
E3     ECO        ``--record``      8031bfb   SIGNOFF PASS, 30 passed           19:55     8.6 GB
S6     base       ``--release``     c76b264   SIGNOFF PASS, 31 passed           23:29     8.6 GB
E4     ECO        ``--release``     c76b264   SIGNOFF PASS, 31 passed           23:20     8.6 GB
=====  =========  ================  ========  ================================  ========  ========

S5 and E3 ran on 12 threads and wrote the figures of ``runs/signoff.csv``.
S6 and E4 are the two sign-offs of ``make signoff`` on 8 threads, in a
build folder made empty first, and its release bars. They compare their
figures with that record, and every figure agreed. Between the commits
only documents and the run record changed. Memory is the largest process.

Two runs before these were not counted. A run with ``--release`` on run
14's layout was spoiled, because the layout was built again in the same
folder while it ran: its LVS stopped in the tool on a GDS that changed
under it, and its DRC read the new layout (run 26), where it found the
``npc.2`` marker that a DRC of its own then confirmed. The first ``make
signoff`` passed ``--release --record`` together, which sign-off refuses
(SIGNOFF ERROR, "write it in a run of your own"), so the record is written
by a run of its own and ``make signoff`` passes ``--release`` alone.

Verdicts
--------

Base, S6::

   PASS  crossings    5 of 5 items passed
   PASS  slack        45 of 45 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed, 684 s
   PASS  lvs          10 of 10 items passed, 693 s
   PASS  drc          3 of 3 items passed, 1321 s
   PASS  faults       1 of 1 items passed, 88 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS shg: 31 passed; not applicable: frozen, rebuilt, levels

ECO, E4::

   PASS  crossings    5 of 5 items passed, 138 s
   PASS  frozen       7 of 7 items passed, 242 s
   PASS  slack        45 of 45 items passed, 344 s
   PASS  mutants      2 of 2 items passed, 615 s
   PASS  ir           2 of 2 items passed, 635 s
   PASS  lvs          10 of 10 items passed, 786 s
   PASS  drc          3 of 3 items passed, 1400 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS shg_eco: 31 passed; not applicable: rebuilt, levels, faults

Timing
------

Worst slack in ns, in the ``func`` mode. TNS was 0 at every corner in both
revisions, and the ``shift`` mode keeps more than 15 ns of setup.

=============  ===========  ===========  ===========  ===========
Corner         Base setup   Base hold    ECO setup    ECO hold
=============  ===========  ===========  ===========  ===========
ss_100C_1v60   +1.087       +0.513       +0.316       +0.516
tt_025C_1v80   +4.122       +0.198       +2.998       +0.200
ff_n40C_1v95   +4.734       +0.089       +4.197       +0.097
=============  ===========  ===========  ===========  ===========

The base's worst setup path runs from ``u_mapper0.map_bank[1]`` to
``u_set_manager.in_flight[15]``, and the ECO's from ``readout_ready`` to
``u_streamer.readout_data[19]``. Both worst hold paths start at a lane
input. The worst readout output keeps +3.640 ns in the base and +0.618 ns
in the ECO at the slow corner. Paths that touch the SRAM rest on its
typical-only view and are estimates.

Clocks, power and drop
----------------------

Sign-off puts the port registers within 0.083 ns of their mean arrival
at the slow corner (mean 2.702 ns) and 0.034 ns at the fast one, and the
clock slew at 106 ps against 150 ps at the typical corner. The project's
clock report, on the final layouts::

   corner         mode     sinks  macro insertion     skew  port_regs  port_mean port_off
   ss_100C_1v60   func      3834     16    3.049    0.433        308      2.837    0.087
   ff_n40C_1v95   func      3834     16    1.143    0.145        308      1.075    0.027

The ECO reads 3.055, 0.433 and 0.087 ns at the slow corner and 1.144,
0.144 and 0.027 ns at the fast one. Power over the workload run is
104.1 mW at the typical corner in the base (81.3 mW of it the macros'
estimate) and 104.2 mW in the ECO. The static drop is 3.32 mV (0.18%) on
``VPWR`` and 2.53 mV (0.14%) on ``VGND`` in both, at the 432 and 401 feed
points of the chip's assumed met5 straps.

Function and size
-----------------

The twelve bench runs pass in Verilator and in every gate-level start.
Coverage reaches all 660 lines and 291 branches. Mutants: 28 of 30 caught
over all modules (one more proved equivalent) and 19 of 20 in control
logic, with the three survivors that the verification record explains.
The crossings fault, a trigger synchronizer of one stage, is caught. The
netlist has 16,433 cells with buffers and ties aside (16,444 by
synthesis), and the die area is 5,554,164 um2, inside the goal of
5,540,000 to 5,570,000 um2. The ECO disturbed 240 cells (205 added, 35
moved) of the 2,000 allowed, and its frozen check passed on logic, clock
tree, outline, ports, pins and placement.

Own checks
----------

Between S6 and E4, ``make signoff`` ran the project's own checks on the
base, and ``make eco-check`` on the ECO before E4. Each passed::

   clock_report: build/flow/6_final.def meets 3.5 ns insertion, 0.6 ns skew and 0.5 ns at the port registers
   scan flush: every chain shifts its pattern
   chain lengths 478 477 477 477 478 477 477 477 67
   check_floorplan: build/flow/2_floorplan.def meets the floorplan targets
   check_floorplan: build/flow/3_place.def meets the floorplan targets
   check_floorplan: build/flow/6_final.def meets the floorplan targets
   pipeline_report: 24 paths and 12 groups measured on build/flow/6_final.def
   xcheck: PASS
   depth 6: 3.48 increments per cycle
   depth 8: 3.59 increments per cycle
   depth 16: 3.78 increments per cycle
   views: fast clock-to-output 0.334 to 0.359 of the slow over 46 outputs
   views: fast clock-to-output 0.334 to 0.357 of the slow over 46 outputs
   fixed pins unchanged: 138 of 138
   check_pins: passed

The floorplan check reads a die of 3,320.28 um by 1,672.80 um on each
layout, the frozen outline. The whole of ``make signoff``, from the empty
folder to the end of E4, took 59 minutes on 8 threads.
