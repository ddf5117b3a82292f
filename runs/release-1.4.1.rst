Release 1.4.1 sign-off
======================

Release 1.4.1 was signed off by one ``make signoff`` (``NUM_THREADS=8``,
``SIGNOFF_JOBS`` 3 and ``SIGNOFF_JOB_THREADS`` 5 by default) in a fresh
clone of commit 874530e with an empty build folder. It built all six
levels from the RTL to the merged GDS and ran the project's own checks,
one make at a time, then ran the six whole sign-offs with the release bars
(``--release``) three at a time, then the low-power revision's power
breakdown. All six gave SIGNOFF PASS. Every own check passed but the
metal-only revision's clock report, as since release 1.1, and the power
breakdown passed in its new place after the sign-offs. ``make signoff``
ended with exit status 2, from the metal-only revision's listed miss. The run took 161 minutes, against 256 for release 1.4's run (``real 161m28.078s``).

Release 1.4.1 changes no RTL, constraint, flow setting or layout. Against
release 1.4 it moves the place-and-route tool's own commands of the
metal-only route into the tool's hook file, and changes the order of
``make signoff``: every layout and own check first, then the sign-offs side
by side (``Makefile``, "Sign-off of all six levels").

Layouts
-------

The final DEF of each level, against release 1.4's release run (commit
b64d8c0):

==============  ==========  ================================================================
Level           Layout      sha256 of the final DEF, equal in both runs
==============  ==========  ================================================================
shg             run 34      a24577d3c9a9e3d6673fb24f57bf5e3fa109022206e603e05090baaf0fc6cfd1
shg_eco         run 35      eb4504403ab6b2d184514ccad7bc62bb7c0e5051e4eb15c98f2b5c3595db524d
shg_metal_eco   run M1      1ec11594f1f6ec499c83fe66773e7ee1154120942dda5e8bf985bc4cea0fa0b8
shg_fast        run FP4     10bb2ce0352e6e712b3b4849e538a47be2340acd69d1f38a1c61abee43c71c52
shg_compact     run C5      0a288ed48ea3e30c03887ec9063efc7d629358e9f0b53cc442edddfae99822b7
shg_lowpower    run L10     43f7315d2bd494b1061f187ddd91577437e35d9c0b59f5db78e409b2657bb5dd
==============  ==========  ================================================================

The metal-only route now calls the hook's ``keep_on_met1_met2`` and
``wire_shape_iterator`` and sources the hook itself; its layout is the
same to the byte.

Verdicts
--------

::

   SIGNOFF PASS shg_metal_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS shg: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS shg_fast: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS shg_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS shg_compact: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS shg_lowpower: 31 passed; not applicable: frozen, rebuilt, levels

The sign-offs are S13 (``shg``), E11 (``shg_eco``), M-S8
(``shg_metal_eco``), F-S7 (``shg_fast``), K-S4 (``shg_compact``) and L-S4
(``shg_lowpower``). Each ran on 5 cores, with two others beside it, timed
from the creation of its folder to its report:

==========  ========  ========  ==========  ===========  ===========
Sign-off    Start     Report    Time        drc          Release 1.4
==========  ========  ========  ==========  ===========  ===========
F-S7        06:09:56  06:46:39  36:43       1,891 s      F-S6 31:35
M-S8        06:09:56  06:40:20  30:24       1,823 s      M-S7 28:59
S13         06:09:56  06:43:27  33:31       1,657 s      S12 28:42
E11         06:40:32  07:11:31  30:59       1,858 s      E10 28:37
L-S4        06:43:32  07:20:16  36:44       1,768 s      L-S3 25:23
K-S4        06:46:43  07:19:58  33:15       1,658 s      K-S3 24:54
==========  ========  ========  ==========  ===========  ===========

The faults checks took 354 s (S13), 313 s (F-S7), 336 s (K-S4) and 436 s
(L-S4), against 187 s for S12 on 8 cores alone.

Figures
-------

Every figure of the six reports (86 to 92 each) equals release 1.4's
report of the same level (S12, E10, M-S7, F-S6, K-S3, L-S3) but the wall
time of the RTL simulation (``rtl_simulation_s``, 5.8 to 10.9 s), and
each record check passed against ``runs/signoff.csv``, so no row was
renewed. Slack, power and drop:

==============  ==============  ==============  ==========  ===============
Level           Setup, ss (ns)  Hold, ff (ns)   Power (mW)  Drop, worse rail
==============  ==============  ==============  ==========  ===============
shg (S13)       +1.226          +0.107          104.20      0.18% ``VPWR``
shg_eco (E11)   +0.870          +0.108          104.25      0.18% ``VPWR``
shg_metal_eco   +0.864          +0.109          104.32      0.18% ``VPWR``
(M-S8)
shg_fast        +0.766          +0.133          140.05      0.25% ``VPWR``
(F-S7)
shg_compact     +1.052          +0.110          105.07      0.19% ``VPWR``
(K-S4)
shg_lowpower    +1.098          +0.038          82.71       0.19% ``VPWR``
(L-S4)
==============  ==============  ==============  ==========  ===============

Own checks
----------

The clock report gave on the six layouts, as in release 1.4::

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
phase unit benches, the rates (3.48, 3.59 and 3.78 at depths 6, 8 and 16
in the base, 3.47, 3.58 and 3.76 in the other levels), the pin check, the
abstract comparisons and the derivative's pin order passed. The metal-only
revision's clock report failed as listed in ``signoff/pending``: its
figures move by up to 3 ps against the ECO revision's.

The power breakdown ran after the six sign-offs and passed: 105.069 mW
for the derivative (K-S4) and 82.711 mW for the revision (L-S4), 22.357 mW
less, by kind and unit as in the power record.

Side by side against one after another
--------------------------------------

The layouts and own checks took 91 minutes (04:38:57 to 06:09:56), the
six sign-offs 70 minutes (06:09:56 to 07:20:16), and the power breakdown
seconds. In release 1.4's run the six sign-offs, one after another on 8
cores each, took 168 minutes between them, and the whole run 256. Each
sign-off now takes 2 to 11 minutes longer, because its design rule check,
which runs on two threads, shares the machine, and the faults check's
nested runs get fewer cores; the three at once still finish in less than
half the time.

A trial before the change ran three whole sign-offs at once on release
1.4's build folder, from a clone of commit f376c8a, with ``-j 5`` each: the
base in 35:59, the speed grade in 35:01 and the metal-only revision in
37:38 (38 minutes for the three), where S12, F-S6 and M-S7 had taken 89
minutes one after another. The largest process of each took 8.6 GB.
Every figure of the three reports equalled S12's, F-S6's and M-S7's but
the simulation wall time, and every check's verdict was the same. A
rebuild of the metal-only layout shared the machine for its first ten
minutes.

Memory, disk and CI
-------------------

The machine's memory in use peaked at 36.4 GB (of 48 GB) while the three
sign-offs of the first wave ran; the builds and own checks alone stayed
under 2.6 GB.
The file system's use rose from 59,981 MB to at most 79,537 MB, 19.6 GB,
and the build folder ends at 18.7 GB (19,172 MB). The faults checks
copied up to 2.3 GB into ``/var/tmp``. ``make signoff`` therefore needs
25 GB of free disk and 40 GB of memory with three sign-offs at once; on
a smaller machine ``SIGNOFF_JOBS=2`` or ``1`` lowers the memory.

A dry run of ``.ci/run`` on commit 874530e, in a fresh clone with an
empty ``HOME`` and a stripped environment, passed in 603 s (10 min 3 s),
started as the release run ended.
