Release 1.4 sign-off
====================

Release 1.4 was signed off by one ``make signoff`` on 8 threads, in a
fresh clone of commit b64d8c0 with an empty build folder. It rebuilt all
six levels from the RTL to the merged GDS and ran their six whole
sign-offs with the release bars (``--release``), each followed by the
project's own checks. All six gave SIGNOFF PASS. Every own check passed
but the metal-only revision's clock report, as in releases 1.1 to 1.3,
and for one check of the revision that the run itself showed to stand in
the wrong place (below). ``make signoff`` ended with exit status 2. The
run took 256 minutes (``real 255m41.507s``).

Release 1.4 adds the low-power revision ``shg_lowpower`` and changes the
clock trunk and tree scripts so that they take the gates' taps and the
pin heights from ``CLOCK_GATE_TAPS`` and ``CLOCK_PIN_HEIGHTS``, whose
defaults are the released behaviour, and moves the level rules of the
speed grade and the derivative into ``flow/level.mk``.

Layouts
-------

The final DEF of each level, against release 1.3's release run (commit
4ed4fd4) and, for the revision, run L10 in the working build:

==============  ==========  ================================================================
Level           Layout      sha256 of the final DEF, equal in both builds
==============  ==========  ================================================================
shg             run 34      a24577d3c9a9e3d6673fb24f57bf5e3fa109022206e603e05090baaf0fc6cfd1
shg_eco         run 35      eb4504403ab6b2d184514ccad7bc62bb7c0e5051e4eb15c98f2b5c3595db524d
shg_metal_eco   run M1      1ec11594f1f6ec499c83fe66773e7ee1154120942dda5e8bf985bc4cea0fa0b8
shg_fast        run FP4     10bb2ce0352e6e712b3b4849e538a47be2340acd69d1f38a1c61abee43c71c52
shg_compact     run C5      0a288ed48ea3e30c03887ec9063efc7d629358e9f0b53cc442edddfae99822b7
shg_lowpower    run L10     43f7315d2bd494b1061f187ddd91577437e35d9c0b59f5db78e409b2657bb5dd
==============  ==========  ================================================================

The five released layouts are release 1.3's, so the variables' defaults
and the shared level rules left them as they were, now confirmed from an
empty build folder.

Verdicts
--------

::

   SIGNOFF PASS shg: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS shg_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS shg_metal_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS shg_fast: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS shg_compact: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS shg_lowpower: 31 passed; not applicable: frozen, rebuilt, levels

S12 took 28:42 (drc 1,535 s), E10 28:37 (drc 1,716 s), M-S7 28:59 (drc
1,738 s), F-S6 31:35 (drc 1,628 s), K-S3 24:54 (drc 1,228 s) and L-S3
25:23 (drc 1,205 s), from the creation of each sign-off folder to its
report. On the same layouts, the design rule check of the four levels
of release 1.2.1 took 12 to 40% longer than in release 1.3's run, and the
derivative's 10% less. Each record check passed against
``runs/signoff.csv``, the revision's against the rows that L-S1 wrote, so
no row was renewed. Slack, power and drop of the five released levels
equal release 1.3's, and the revision's equal L-S1's:

==============  ==============  ==============  ==========  ===============
Level           Setup, ss (ns)  Hold, ff (ns)   Power (mW)  Drop, worse rail
==============  ==============  ==============  ==========  ===============
shg (S12)       +1.226          +0.107          104.20      0.18% ``VPWR``
shg_eco (E10)   +0.870          +0.108          104.25      0.18% ``VPWR``
shg_metal_eco   +0.864          +0.109          104.32      0.18% ``VPWR``
(M-S7)
shg_fast        +0.766          +0.133          140.05      0.25% ``VPWR``
(F-S6)
shg_compact     +1.052          +0.110          105.07      0.19% ``VPWR``
(K-S3)
shg_lowpower    +1.098          +0.038          82.71       0.19% ``VPWR``
(L-S3)
==============  ==============  ==============  ==========  ===============

The revision's bench, gate-level runs, coverage (100% of lines and of
branches) and mutants (28 of 30, and 17 of 20 in control logic) passed,
with survivors 20, 24, 91, 96 and 104, as in L-S1 and L-S2, and its three
faults were caught, the macro gates without their held cycle among them.
Its port skew was 0.313 ns over the port registers, and the router left
no violation.

Own checks
----------

The clock report gave on the six layouts::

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
   ss_100C_1v60   func      3850     16    3.494    0.523        308      3.161    0.181   low-power
   ff_n40C_1v95   func      3850     16    1.328    0.227        308      1.167    0.078   low-power

The clock report's failing case, the scan flush of all nine chains of
each level, the floorplan checks, the pipeline and spare reports, the
feed points, the four-state reset checks (the revision's with every gate
enable and macro select, and its failing case on unknown enables), the
phase unit benches, the rates (3.48, 3.59 and 3.78 in the base, 3.47,
3.58 and 3.76 in the other levels), the pin check, the abstract
comparisons (the revision's 199 pins equal to the derivative's) and the
derivative's pin order passed.

Two own checks failed:

* The metal-only revision's clock report, release 1.1's listed miss: its
  clock figures move by up to 3 ps against the ECO revision's, and it
  stands in ``signoff/pending``.
* The revision's power breakdown, which ``make signoff`` ran among the
  revision's own checks, before its sign-off, so the report it reads did
  not exist yet in the empty build folder::

     power_breakdown: build/signoff/lowpower/report.json: no such file
     lowpower-own-checks: lowpower-power-breakdown failed

  In the working build it had passed on L-S1's report. Commit b43e763
  moves it after the revision's sign-off in ``make signoff``, and ``make
  lowpower-power-breakdown`` at that commit, on this run's build folder,
  passed: 105.069 mW for the derivative (K-S3) and 82.711 mW for the
  revision (L-S3), by kind and unit as in the power record. The whole
  ``make signoff`` was not run again with the new order.

Disk and CI
-----------

The file system's use rose from 50,947 MB to at most 71,071 MB, 20.1 GB.
The build folder ends at 18.9 GB, and the faults checks copied up to
4.7 GB into ``/var/tmp`` for a few minutes. Give ``make signoff`` 25 GB of
free disk.

A dry run of ``.ci/run`` on commit ca7f0d0 (the order fix above and
documents since b64d8c0), in a fresh clone with an empty ``HOME`` and a
stripped environment, passed in 527 s (8 min 47 s) on a quiet machine.
