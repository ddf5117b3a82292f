Release 1.2.1 sign-off
======================

Release 1.2.1 was signed off by one ``make signoff`` on 8 threads, in a
fresh clone of commit 8862389 with an empty build folder. It rebuilt all
four levels from the RTL to the merged GDS and ran their four whole
sign-offs with the release bars (``--release``), each followed by the
project's own checks. All four gave SIGNOFF PASS. Every own check passed
but the metal-only revision's clock report, as in releases 1.1 and 1.2, so
``make signoff`` ended with exit status 2 on that listed miss.

Release 1.2.1 changes the testbench's watchdogs (commit b2de3e2), adds
two faults of the bench to the sign-off of ``shg`` and ``shg_fast``
(commit 8862389), and shares the clock figures of two scripts (commit
212758f). Nothing that the flow reads changed.

Layouts
-------

The final DEF of each level, against release 1.2's release run (commit
dd25eb7), which had the same DEFs as release 1.1's:

==============  ==========  ================================================================
Level           Layout      sha256 of the final DEF, equal in both builds
==============  ==========  ================================================================
shg             run 34      a24577d3c9a9e3d6673fb24f57bf5e3fa109022206e603e05090baaf0fc6cfd1
shg_eco         run 35      eb4504403ab6b2d184514ccad7bc62bb7c0e5051e4eb15c98f2b5c3595db524d
shg_metal_eco   run M1      1ec11594f1f6ec499c83fe66773e7ee1154120942dda5e8bf985bc4cea0fa0b8
shg_fast        run FP4     10bb2ce0352e6e712b3b4849e538a47be2340acd69d1f38a1c61abee43c71c52
==============  ==========  ================================================================

Verdicts
--------

::

   SIGNOFF PASS shg: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS shg_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS shg_metal_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS shg_fast: 31 passed; not applicable: frozen, rebuilt, levels

S10 took 23:04 (drc 1,245 s), E8 23:16 (drc 1,395 s), M-S5 25:20 (drc
1,520 s) and F-S4 27:35 (drc 1,423 s). Each record check passed against
``runs/signoff.csv`` as release 1.2 left it, so no row was renewed. The
figures of every level equal release 1.2's exactly, the slack of every
mode and corner, the power, the drop and the clock figures among them,
except the bench's run time and, in F-S4, the coverage and mutant
figures, which F-S3 could not measure.

The speed grade's function checks, which F-S3 failed in release 1.2, now
pass at 10 ns::

   PASS  coverage     3 of 3 items passed, 368 s
   PASS  bench        16 of 16 items passed, 375 s
   PASS  gatesim      24 of 24 items passed, 646 s
   PASS  mutants      2 of 2 items passed, 741 s
   PASS  faults       2 of 2 items passed, 232 s

Coverage reached 660 of 660 lines and 291 of 291 branches, and the
mutants 28 of 30 over all modules and 19 of 20 in control logic, in all
four levels. The three survivors are those of the three revisions, listed
with their reasons in the verification record. The ``switches`` run took
118,239 cycles at 10 ns, 11,824 of its 14,700 time-base periods.

Watchdogs seen failing
----------------------

Each of the two new faults is planted by sign-off's ``faults`` check in a
copy of the project, where the named run must fail. At 13.333 ns (S10)::

   timebase_stopped caught by bench:run/test=switches: BENCH FAIL: 1 errors,
     first: watchdog after 14700 time-base periods, 110244 cycles
   readout_stalled caught by bench:run/test=workload: BENCH FAIL: 2 errors,
     first: 1 replies never came, first c5040300

and at 10 ns (F-S4)::

   timebase_stopped caught by bench:run/test=switches: BENCH FAIL: 1 errors,
     first: watchdog after 14700 time-base periods, 147000 cycles
   readout_stalled caught by bench:run/test=workload: BENCH FAIL: 2 errors,
     first: 1 replies never came, first c5040300

The stalled readout first fails the wait for the first reply, after 60,000
cycles, and the run then ends by its watchdog. The F-S4 log of that run
reads::

   ERROR 605866000 cycle 60586: 1 replies never came, first c5040300
   ERROR 900006000 cycle 90000: watchdog after 90000 cycles
   WATCHDOG 90000 of 90000 cycles
   BENCH FAIL: 2 errors, first: 1 replies never came, first c5040300

With the time base stopped, the ``switches`` run ends at 1.47 ms of
simulated time at both periods, 110,244 cycles at 13.333 ns and 147,000 at
10 ns. Before the release run, the stalled-readout bench also ran at
13.333 ns outside the faults check, on all twelve runs, and every run
ended by its watchdog with ``BENCH FAIL``.

Own checks
----------

``make signoff`` ran the project's own checks after each level's
sign-off. Their figures equal release 1.2's. The clock report, now built
on the shared ``scripts/clock_figures.tcl``, gave on the four layouts::

   corner         mode     sinks  macro insertion     skew  port_regs  port_mean port_off
   ss_100C_1v60   func      3834     16    3.005    0.394        308      2.805    0.062   base
   ff_n40C_1v95   func      3834     16    1.150    0.156        308      1.062    0.022   base
   ss_100C_1v60   func      3834     16    3.000    0.379        308      2.814    0.060   ECO
   ff_n40C_1v95   func      3834     16    1.148    0.151        308      1.064    0.021   ECO
   ss_100C_1v60   func      3834     16    2.999    0.377        308      2.817    0.061   metal-only
   ff_n40C_1v95   func      3834     16    1.148    0.150        308      1.066    0.022   metal-only
   ss_100C_1v60   func      3834     16    2.999    0.385        308      2.847    0.229   speed grade
   ff_n40C_1v95   func      3834     16    1.144    0.144        308      1.083    0.080   speed grade

The scan flush, the floorplan checks, the spare reports, the feed points,
the four-state reset checks, the phase unit benches, the rates (3.48,
3.59 and 3.78 in the base, 3.47, 3.58 and 3.76 in the metal-only revision
and the speed grade), the pin check and both abstract comparisons passed.
The one failing check is release 1.1's: the metal-only revision's clock
figures move by up to 3 ps against the ECO revision's, and it stands in
``signoff/pending``::

   FAIL the clock figures differ from the ECO revision's

Time and disk
-------------

The whole of ``make signoff``, from the empty folder to the end of F-S4,
took 141 min 54 s on 8 threads, 8 minutes more than release 1.2's, most
of it the speed grade's gate-level runs, coverage and mutants, which now
run to the end. The four sign-offs took 99 minutes together.

The disk use of the file system was sampled every 20 s. It rose by at
most 13.5 GB over the start. The build folder ended at 12.7 GB, and
sign-off's fault check of the base held up to 4.7 GB in ``/var/tmp`` for
a few minutes, while it copied the project with its build folder.

Not checked
-----------

The figures rest on the same estimates as release 1.2: the SRAM's
typical-only view for its paths and the specification's 6 or 8 mW for
each macro. Metal fill and the density rules are left to the chip. The CI
dry run is recorded in the README, not here.
