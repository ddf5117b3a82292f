Release 1.3 sign-off
====================

Release 1.3 was signed off by one ``make signoff`` on 8 threads, in a
fresh clone of commit 4ed4fd4 with an empty build folder. It rebuilt all
five levels from the RTL to the merged GDS and ran their five whole
sign-offs with the release bars (``--release``), each followed by the
project's own checks. All five gave SIGNOFF PASS. Every own check passed
but the metal-only revision's clock report, as in releases 1.1 to 1.2.1,
so ``make signoff`` ended with exit status 2 on that listed miss. The run
took 177 minutes (``real 177m4.563s``).

Release 1.3 adds the compact derivative ``shg_compact`` and changes the
flow's floorplan stage, its check and the tree stage so that they take
their scripts and settings from variables, whose defaults are the
released values.

Layouts
-------

The final DEF of each level, against release 1.2.1's release run (commit
8862389) and, for the derivative, run C5 in the working build:

==============  ==========  ================================================================
Level           Layout      sha256 of the final DEF, equal in both builds
==============  ==========  ================================================================
shg             run 34      a24577d3c9a9e3d6673fb24f57bf5e3fa109022206e603e05090baaf0fc6cfd1
shg_eco         run 35      eb4504403ab6b2d184514ccad7bc62bb7c0e5051e4eb15c98f2b5c3595db524d
shg_metal_eco   run M1      1ec11594f1f6ec499c83fe66773e7ee1154120942dda5e8bf985bc4cea0fa0b8
shg_fast        run FP4     10bb2ce0352e6e712b3b4849e538a47be2340acd69d1f38a1c61abee43c71c52
shg_compact     run C5      0a288ed48ea3e30c03887ec9063efc7d629358e9f0b53cc442edddfae99822b7
==============  ==========  ================================================================

Verdicts
--------

::

   SIGNOFF PASS shg: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS shg_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS shg_metal_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS shg_fast: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS shg_compact: 31 passed; not applicable: frozen, rebuilt, levels

S11 took 25:22 (drc 1,368 s), E9 20:29 (drc 1,229 s), M-S6 22:50 (drc
1,369 s), F-S5 25:30 (drc 1,309 s) and K-S2 23:04 (drc 1,368 s), from the
creation of each sign-off folder to its report. Each record check passed
against ``runs/signoff.csv``, the derivative's against the rows that K-S1
wrote, so no row was renewed. The four released levels' slack, power and
drop equal release 1.2.1's, and the derivative's equal K-S1's:

==============  ==============  ==============  ==========  ===============
Level           Setup, ss (ns)  Hold, ff (ns)   Power (mW)  Drop, worse rail
==============  ==============  ==============  ==========  ===============
shg (S11)       +1.226          +0.107          104.20      0.18% ``VPWR``
shg_eco (E9)    +0.870          +0.108          104.25      0.18% ``VPWR``
shg_metal_eco   +0.864          +0.109          104.32      0.18% ``VPWR``
(M-S6)
shg_fast        +0.766          +0.133          140.05      0.25% ``VPWR``
(F-S5)
shg_compact     +1.052          +0.110          105.07      0.19% ``VPWR``
(K-S2)
==============  ==============  ==============  ==========  ===============

The derivative's bench, gate-level runs, coverage (660 of 660 lines, 291
of 291 branches) and mutants (28 of 30, and 19 of 20 in control logic)
passed, with the same three survivors as every level, and both watchdog
faults were caught::

   readout_stalled caught by bench:run/test=workload
   timebase_stopped caught by bench:run/test=switches: watchdog after 14700
     time-base periods, 110244 cycles

Own checks
----------

The clock report gave on the five layouts::

   corner         mode     sinks  macro insertion     skew  port_regs  port_mean port_off
   ss_100C_1v60   func      3834     16    3.005    0.394        308      2.805    0.062   base
   ff_n40C_1v95   func      3834     16    1.150    0.156        308      1.062    0.022   base
   ss_100C_1v60   func      3834     16    3.000    0.379        308      2.814    0.060   ECO
   ff_n40C_1v95   func      3834     16    1.148    0.151        308      1.064    0.021   ECO
   ss_100C_1v60   func      3834     16    2.999    0.377        308      2.817    0.061   metal-only
   ff_n40C_1v95   func      3834     16    1.148    0.150        308      1.066    0.022   metal-only
   ss_100C_1v60   func      3834     16    2.999    0.385        308      2.847    0.229   speed grade
   ff_n40C_1v95   func      3834     16    1.144    0.144        308      1.083    0.080   speed grade
   ss_100C_1v60   func      3834     16    3.138    0.479        308      2.955    0.295   derivative
   ff_n40C_1v95   func      3834     16    1.199    0.182        308      1.123    0.106   derivative

Each level's report now read its own mode constraints, and the released
levels' figures are release 1.2.1's. The clock report's failing case
(``make clock-report-test``, one macro's ``clk1`` taken off the tree)
failed as it must::

   FAIL ss_100C_1v60 func: u_set0_bank0.u_macro/clk1 is not connected
   clock-report-test: the report fails on clk1 with exit 1, as it must

The scan flush of all nine chains, the floorplan checks, the pipeline and
spare reports, the feed points, the four-state reset checks, the phase
unit benches, the rates (3.48, 3.59 and 3.78 in the base, 3.47, 3.58 and
3.76 in the metal-only revision, the speed grade and the derivative), the
pin check, both abstract comparisons and the derivative's pin order
passed. The floorplan check failed, as it must, on the base's floorplan
held to the derivative's outline::

   FAIL die of 3320.28 um by 1672.80 um, not the frozen 3019.44 um by 1384.48 um
   FAIL utilization 46.38 % is not within 60 +- 2 %
   FAIL core aspect ratio 1.999 is not within 2.20 +- 0.05
   compact-floorplan-test: the check fails on the base's floorplan, as it must

The one failing check is release 1.1's: the metal-only revision's clock
figures move by up to 3 ps against the ECO revision's, and it stands in
``signoff/pending``.

Disk and CI
-----------

The file system's use rose from 51,105 MB to at most 71,015 MB, 19.9 GB,
of which 2.5 GB was the clone of the CI dry run below, left beside it. The
build folder ends at 15.9 GB, and the faults checks copied up to 4.7 GB
into ``/var/tmp`` for a few minutes. Give ``make signoff`` 25 GB of free
disk.

A dry run of ``.ci/run`` on commit 4ed4fd4, in a fresh clone with an
empty ``HOME`` and a stripped environment, passed in 477 s (7 min 57 s)
beside the first minutes of the release run, and again on commit
26785bf (documents since 4ed4fd4) in 492 s (8 min 12 s) on a quiet
machine. Its eight jobs run four at a time, where release 1.2.1's CI ran
them one after another in 22.5 minutes.
