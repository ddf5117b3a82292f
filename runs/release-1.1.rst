Release 1.1 sign-off
====================

Release 1.1 was signed off by one ``make signoff`` on 8 threads, in a fresh
clone of commit 85b0b8d with an empty build folder. It rebuilt the block
from the RTL to the merged GDS of the base (run 34's layout, with the spare
groups), the ECO revision (run 35's) and the metal-only revision (run
M1's), each the same DEF byte for byte as the working build, and ran the
three whole sign-offs with the release bars (``--release``) and the
project's own checks between them. The three levels gave SIGNOFF PASS.
Every own check passed but the metal-only revision's clock report, which
stands in the pending list.

The record file was first renewed on the same layouts by three runs with
``--record`` on the checks that give the main figures (bench, size,
placement, routing, power, slack, sdc, constrained, exceptions, goals and,
for the later levels, frozen), because the spares, the ECO's new timing and
the new level moved them: R2 on the base, R3 on the ECO revision and R4 on
the metal-only revision.

Verdicts
--------

::

   SIGNOFF PASS shg: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS shg_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS shg_metal_eco: 31 passed; not applicable: rebuilt, levels, faults

S8 took 27:37 (drc 1,491 s), E6 22:24 (drc 1,345 s) and M-S3 26:22 (drc 1,582 s).
The base's crossings fault (a trigger synchronizer of one stage) is caught
in S8.

Timing
------

Worst slack in ns in the ``func`` mode. TNS was 0 at every corner in all
three, and the ``shift`` mode keeps more than 15 ns of setup.

=============  ==========  ==========  ==========  ==========  ==========  ==========
Corner         Base setup  Base hold   ECO setup   ECO hold    Metal       Metal hold
                                                               setup
=============  ==========  ==========  ==========  ==========  ==========  ==========
ss_100C_1v60   +1.226      +0.542      +0.870      +0.578      +0.864      +0.578
tt_025C_1v80   +4.049      +0.220      +3.262      +0.227      +3.259      +0.226
ff_n40C_1v95   +4.721      +0.107      +4.346      +0.108      +4.344      +0.109
=============  ==========  ==========  ==========  ==========  ==========  ==========

The worst paths are quoted in *Sign-off excerpts*. The
worst readout output keeps +3.163 ns in the base and +1.149 ns in the ECO
revision at the slow corner (+1.152 ns in the metal-only revision). Paths
that touch the SRAM rest on its typical-only view and are estimates.

Clocks, power and drop
----------------------

The project's clock report on the three final layouts::

   corner         mode     sinks  macro insertion     skew  port_regs  port_mean port_off
   ss_100C_1v60   func      3834     16    3.005    0.394        308      2.805    0.062   base
   ff_n40C_1v95   func      3834     16    1.150    0.156        308      1.062    0.022   base
   ss_100C_1v60   func      3834     16    3.000    0.379        308      2.814    0.060   ECO
   ff_n40C_1v95   func      3834     16    1.148    0.151        308      1.064    0.021   ECO
   ss_100C_1v60   func      3834     16    2.999    0.377        308      2.817    0.061   metal-only
   ff_n40C_1v95   func      3834     16    1.148    0.150        308      1.066    0.022   metal-only

Sign-off's own port window reads 0.073 ns at the slow corner in the base,
and the clock slew 115 ps against 150 ps at the typical corner. Power over
the workload run is 104.20 mW at the typical corner in the base (81.3 mW
of it the macros' estimate), 104.25 mW in the ECO revision and 104.32 mW
in the metal-only revision. The static drop is 3.32 mV (0.18%) on
``VPWR`` and 2.53 mV (0.14%) on ``VGND`` in all three revisions, at the
432 and 401 feed points of the chip's assumed met5 straps.

Function and size
-----------------

The twelve bench runs pass in Verilator and in every gate-level start, with
the frozen bench on the base and the ECO revision and the patched bench on
the metal-only revision. Coverage reaches all 660 lines and 291 branches in
each. Mutants: 28 of 30 caught over all modules and 19 of 20 in control
logic, with the same three survivors in all three levels. The base netlist
has 16,433 cells with buffers and ties aside (16,444 by synthesis), and
the patched RTL's synthesis 16,673. The ECO disturbed 216 cells (181 added,
35 moved) of the 2,000 allowed, and its frozen check passed on logic, clock
tree, outline, ports, pins and placement. The metal-only revision's frozen
check passed on base layers, placement, clock tree, outline, ports and
pins, with no cell added, removed, resized or moved.

Own checks
----------

``make signoff`` ran the project's own checks after S8 and before E6 and
M-S3. Each passed but one::

   clock_report: build/flow/6_final.def meets 3.5 ns insertion, 0.6 ns skew and 0.5 ns at the port registers
   scan flush: every chain shifts its pattern
   check_floorplan: build/flow/2_floorplan.def meets the floorplan targets
   check_floorplan: build/flow/3_place.def meets the floorplan targets
   check_floorplan: build/flow/6_final.def meets the floorplan targets
   pipeline_report: 24 paths and 12 groups measured on build/flow/6_final.def
   spare groups 73, 1022 cells, 4.84 % of 21117 cells; logic cells: nearest group largest 124.3 um, 95th percentile 86.0 um
   xcheck: PASS
   depth 6: 3.48 increments per cycle
   depth 8: 3.59 increments per cycle
   depth 16: 3.78 increments per cycle
   views: fast clock-to-output 0.336 to 0.356 of the slow over 46 outputs
   views: fast clock-to-output 0.336 to 0.362 of the slow over 46 outputs
   check_pins: passed
   spares used: 77 cells in 12 groups; complete groups left in the block: 61
   nets rerouted: 83 of 21228, new nets: 77
   clock nets: 561 compared, 0 with other wiring
   compare_wiring: only the 160 change nets differ
   gds_xor: only interconnect layers differ
   FAIL the clock figures differ from the ECO revision's
   hold at ff, func: 0.112 ns
   compare_lef: build/metal/views/shg.lef equals build/eco/views/shg.lef, 199 pins and the obstructions
   check_registers: PASS
   xcheck: PASS
   depth 6: 3.47 increments per cycle
   depth 8: 3.58 increments per cycle
   depth 16: 3.76 increments per cycle

The failing check compares the metal-only revision's clock report with the
ECO revision's line by line. The clock wiring is equal net by net, but the
new and rerouted wires beside the clock wires change their coupling in the
extraction, and the figures move by up to 3 ps. It stands in
``signoff/pending``.

Time
----

The whole of ``make signoff``, from the empty folder to the end of M-S3,
took 108 minutes on 8 threads, with a dry run of CI on 6 other cores
during its first 21 minutes. The three sign-offs took 22 to 28 minutes
each (74 in all), the flow to the base's GDS about 2 minutes, and the own
checks, the ECO, the metal-only revision and the views of all three the
remaining 32. Release 1.0's whole run, for two levels, took 59 minutes
in its release run and 87 minutes from a clean checkout of its last
commit, so one run of ``make signoff`` now takes between about 1.5 and 2
hours on 8 threads, depending on the machine's other load.
