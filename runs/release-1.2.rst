Release 1.2 sign-off
====================

Release 1.2 was signed off by one ``make signoff`` on 8 threads, in a fresh
clone of commit dd25eb7 with an empty build folder. It rebuilt the block
from the RTL to the merged GDS of all four levels and ran their four whole
sign-offs with the release bars (``--release``), each with the project's
own checks. The three revisions of release 1.1 gave SIGNOFF PASS with the
figures of release 1.1. The speed grade gave SIGNOFF FAIL, on the locked
testbench's ``switches`` run alone, whose rows stand in the pending list.
Every own check passed but the metal-only revision's clock report, as in
release 1.1.

A first attempt of the same run stopped when the build disk filled up (the
base's fault check could not copy the project); old build folders were
removed and the run was started again from the empty folder. It is not
counted.

Layouts
-------

The final DEF of each level, against release 1.1's release run (commit
85b0b8d) and the speed grade's working build (run FP4):

==============  ==========  ================================================================
Level           Layout      sha256 of the final DEF, equal in both builds
==============  ==========  ================================================================
shg             run 34      a24577d3c9a9e3d6673fb24f57bf5e3fa109022206e603e05090baaf0fc6cfd1
shg_eco         run 35      eb4504403ab6b2d184514ccad7bc62bb7c0e5051e4eb15c98f2b5c3595db524d
shg_metal_eco   run M1      1ec11594f1f6ec499c83fe66773e7ee1154120942dda5e8bf985bc4cea0fa0b8
shg_fast        run FP4     10bb2ce0352e6e712b3b4849e538a47be2340acd69d1f38a1c61abee43c71c52
==============  ==========  ================================================================

So the flow changes of release 1.2 (the hook points, the core period taken
from the mode file, the scan cut balancing) leave the released layouts as
they were.

Verdicts
--------

::

   SIGNOFF PASS shg: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS shg_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS shg_metal_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF FAIL shg_fast (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim; not applicable: frozen, rebuilt, levels, faults

S9 took 26:36 (drc 1,447 s), E7 23:00 (drc 1,379 s), M-S4 21:18 (drc
1,278 s) and F-S3 19:46 (drc 1,186 s). The base's crossings fault is
caught in S9. F-S3's record check passed against the row that F-S2 wrote
on the same layout.

F-S3's four failed checks come from one run. The ``switches`` run of the
locked bench stops at its watchdog of 110,000 core cycles (1.100 ms at
10 ns) with no mismatch, because it waits for 11,600 time-base edges
(1.160 ms). The bench check fails that run, the gate-level check fails it
on the synthesized and the final netlist from every start, and coverage
and mutants cannot run, since they need every run to pass. Without the
release bars these rows are open (F-S2 gave SIGNOFF OPEN), and with them
they fail. The RTL and bench are the metal-only revision's, whose coverage
and mutants passed in M-S4.

Timing
------

Worst slack in ns in the ``func`` mode. TNS was 0 at every corner.

=============  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========
Corner         Base setup  Base hold   ECO setup   ECO hold    Metal       Metal hold  Fast setup  Fast hold
                                                               setup
=============  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========
ss_100C_1v60   +1.226      +0.542      +0.870      +0.578      +0.864      +0.578      +0.766      +0.514
ff_n40C_1v95   +4.721      +0.107      +4.346      +0.108      +4.344      +0.109      +3.185      +0.133
=============  ==========  ==========  ==========  ==========  ==========  ==========  ==========  ==========

The speed grade's worst setup path runs from ``u_intake0.head_data`` to
``u_mapper0.s1_view`` at the slow corner, its worst readout output keeps
+1.221 ns and its lane inputs +1.337 ns against the 5.2 ns budgets. The
worst paths are quoted in *Sign-off excerpts*. Paths that touch the SRAM
rest on its typical-only view and are estimates.

Clocks, power and drop
----------------------

The project's clock report on the four final layouts::

   corner         mode     sinks  macro insertion     skew  port_regs  port_mean port_off
   ss_100C_1v60   func      3834     16    3.005    0.394        308      2.805    0.062   base
   ff_n40C_1v95   func      3834     16    1.150    0.156        308      1.062    0.022   base
   ss_100C_1v60   func      3834     16    3.000    0.379        308      2.814    0.060   ECO
   ff_n40C_1v95   func      3834     16    1.148    0.151        308      1.064    0.021   ECO
   ss_100C_1v60   func      3834     16    2.999    0.377        308      2.817    0.061   metal-only
   ff_n40C_1v95   func      3834     16    1.148    0.150        308      1.066    0.022   metal-only
   ss_100C_1v60   func      3834     16    2.999    0.385        308      2.847    0.229   speed grade
   ff_n40C_1v95   func      3834     16    1.144    0.144        308      1.083    0.080   speed grade

Power over the workload run at the typical corner is 104.20, 104.25 and
104.32 mW in the three revisions and 140.05 mW in the speed grade. The
static drop is 0.18% on ``VPWR`` and 0.14% on ``VGND`` in the three
revisions, at 6 mW a macro, and 0.25% (4.43 mV) and 0.19% (3.37 mV) in the
speed grade, at 8 mW a macro.

Own checks
----------

``make signoff`` ran the project's own checks after each level's
sign-off, and before the next. Each passed but one::

   clock_report: build/flow/6_final.def meets 3.5 ns insertion, 0.6 ns skew and 0.5 ns at the port registers
   scan flush: every chain shifts its pattern
   check_floorplan: build/flow/6_final.def meets the floorplan targets
   spare groups 73, 1022 cells; logic cells: nearest group largest 124.3 um, 95th percentile 86.0 um
   xcheck: PASS
   depth 6: 3.48, depth 8: 3.59, depth 16: 3.78 increments per cycle
   check_pins: passed
   spares used: 77 cells in 12 groups; complete groups left in the block: 61
   clock nets: 561 compared, 0 with other wiring
   compare_wiring: only the 160 change nets differ
   gds_xor: only interconnect layers differ
   FAIL the clock figures differ from the ECO revision's
   hold at ff, func: 0.112 ns
   compare_lef: build/metal/views/shg.lef equals build/eco/views/shg.lef, 199 pins and the obstructions
   check_registers: PASS
   xcheck: PASS
   depth 6: 3.47, depth 8: 3.58, depth 16: 3.76 increments per cycle (metal-only, 13.333 ns)
   clock_report: build/fast/flow/6_final.def meets 3.5 ns insertion, 0.6 ns skew and 0.5 ns at the port registers
   scan flush: every chain shifts its pattern
   check_floorplan: build/fast/flow/6_final.def meets the floorplan targets
   spare groups 66, 924 cells; logic cells: nearest group largest 128.0 um, 95th percentile 88.0 um
   fast-power-sources: the feed points equal signoff/shg_power_sources.toml
   xcheck: PASS
   depth 6: 3.47, depth 8: 3.58, depth 16: 3.76 increments per cycle (speed grade, 10 ns)
   compare_lef: build/fast/views/shg.lef equals build/eco/views/shg.lef, 199 pins without their antenna figures and the obstructions

The failing check is release 1.1's: the metal-only revision's clock figures
move by up to 3 ps through the coupling of the new wires beside the clock
wires, and it stands in ``signoff/pending``.

Time
----

The whole of ``make signoff``, from the empty folder to the end of F-S3,
took 134 minutes on 8 threads, 26 more than release 1.1's three levels.
The four sign-offs took 20 to 27 minutes each (91 in all), and the flows,
own checks, ECO, metal-only revision and the views of all four the
remaining 43.

Not checked
-----------

The speed grade's coverage and mutants were not measured at 10 ns. Metal
fill and the density rules are left to the chip, as in release 1.1, and the
SRAM's timing and power are estimates from its typical-only view.
