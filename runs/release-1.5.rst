Release 1.5 sign-off
====================

Release 1.5 mends three faults of the RTL that show at the ports of every
level, so every level has a new layout, built from the RTL by the flow:
base run 36, ECO run 37, metal-only M2, speed grade FP5, derivative C6 and
low-power L11. Each was signed off again with the release bars by one
``make signoff`` (``NUM_THREADS=8``) in a fresh clone of commit 49d4d8f
with an empty build folder, whose record file was renewed at 45f57ac
before the sign-offs (Record, below). All six gave SIGNOFF PASS, every own
check passed but the metal-only revision's clock report, which stays
listed in ``signoff/pending``, and the power breakdown passed.
``make signoff`` ended with exit status 2, from that listed miss. The run
took 109 minutes (``real 109m9.933s``): 63 for the layouts and own checks,
46 for the six sign-offs, three at a time on 5 cores each.

The faults and their tests
--------------------------

The three faults, and the test of each, which the bench runs after an
existing test in the same run (sign-off takes twelve runs at most):

1. A trigger that was high when ``rst_n`` was released counted as a rising
   edge, because the synchronizer stages and the edge register reset to 0.
   The phase unit then marked a trigger as seen and started an interval at
   the release, so ``RR_AVERAGE`` and the gates started from a partial
   interval and a respiratory trigger could switch sets where no switch was
   due. The three flops now reset to 1. Test ``triggerreset`` (run
   ``corereset,triggerreset``) holds both triggers high through core resets
   of 4 and 9 edges and the clear, then gives 10 ticks low and a first
   edge.
2. A read of ``ACCEPTED`` or ``REJECTED`` on lane 0 missed the lane 0 words
   just ahead of it: the counters add each cycle's counts one edge later,
   and the mapper discards an out-of-range event two edges after it leaves
   the intake. A read now returns the counter with the counts not yet
   added, and ``REJECTED`` also this cycle's discards and lane 0's discard
   still in the mapper's first stage (``lane0_staged_discard``). Test
   ``counterread`` (run ``config,counterread``) reads both counters with a
   replaced command, an event between command and data word, or an event
   just ahead of the command, one to three cycles ahead of the data word,
   and an event just behind it.
3. After a write lowered ``CARDIAC_GATES`` or ``RESP_GATES`` below the
   current gate, the gate stayed at N or more, and the next run's header
   carried it. Each phase unit now holds a gate above ``N - 1`` at
   ``N - 1``. Test ``gatewrite`` (run ``frames,gatewrite``) writes 4 to
   each count and then 0 to ``CARDIAC_GATES`` while both gates stand at 7.

On the RTL before the mend (commit cec1a5c), with the new bench and model,
sign-off's bench check failed the three runs and passed the nine others;
on the mended RTL all twelve passed (``signoff run --only design,bench``):

==========================  ==========================================================  ========
Run                         First error before the mend                                 After
==========================  ==========================================================  ========
``config,counterread``      12 errors, ``reply c5001015 word 1 is 00000000,             pass
                            expected 00000001``
``frames,gatewrite``        3 errors, ``frame packet 16: H0 is f581dc00, expected       pass
                            f581cc00``
``corereset,triggerreset``  6 errors, ``reply c500131c word 1 is 0000005b, expected     pass
                            00000000``
==========================  ==========================================================  ========

On the RTL before the mend ``RR_AVERAGE`` read 91 ticks after the first edge
(``0x5b``), not 0, since the false edge two cycles after the release came
91 ticks before the first true one (the 512-cycle clear alone takes 68
ticks). Removing one mend at a time fails only its own test. A case
with lane 0's mapper held by a full bank queue could not be built, since
lane 0 is served first and its bank queue frees an entry every cycle.

The layouts
-----------

The new RTL moved every placement, and four things needed closure work
before the layouts met their targets. Each was found on a layout, fixed in
a script or the RTL, and judged on the next layout:

* The metal-only change could not be built on the first new ECO layout.
  The four bin mappers now lie within 100 um of one another, and lanes 2
  and 3 took spare groups 190 to 346 um away; the change's nets broke 18
  slew and load limits and its timing read -0.497 ns at the slow corner
  (``eco/metal_timing.tcl``). The path ran from the radial offset through
  the new same-index gates of lane 0's staged discard into the counter
  read's carry. Two changes fixed it: the base now places two spare groups
  beside each mapper's stage flops after the cover (``flow/spares.tcl``,
  77 groups), which brought every lane's groups within 75 um, and the
  counter read takes the staged discard only as the select between two
  finished sums. The metal-only change then met every limit, with +0.055 ns
  of setup at ss on its own timing, whose worst path was then the ECO's
  readout input; with the ECO's repair margins below it reads +0.302 ns
  on run M2.
* The metal-only change takes lane 0's staged discard as a NAND4 of
  ``s1_valid`` and both compare halves and a multiplexer onto
  ``lane0_staged_discard``. Offset bit 9's nearest copy of its own polarity
  lay 632 um from the repeater, and the long branch broke an antenna ratio,
  so a repeater can now be a spare ``inv_2`` on an inverted copy. 77 spare
  cells in 12 groups are used.
* The ECO's repair left ``port_readout_last``'s input at a slew of 1.537 ns
  against 1.5 after the detailed route, so its repair keeps a fifth of slew
  and load in hand.
* The speed grade's clock missed both limits (3.646 ns insertion, 0.973 ns
  skew at ss) and the derivative's skew (0.632 ns). The table gives the
  speed grade's steps, each on a routed layout.

=================================================  =========  ======
Speed grade clock, ss                              Insertion  Skew
=================================================  =========  ======
First layout, release 1.4's trunk                  3.646      0.973
Configuration registers' gate to their median,     3.568      0.587
taps balanced after the tree
Latest tap's clkbuf_8 cells sized to clkbuf_16     3.540      0.578
Its clkbuf_4 cells too (not kept)                  3.542      0.604
West hub of the trunk removed                      3.502      0.442
clkbuf_8 of the latest tap's gated branches too    3.497      0.466
=================================================  =========  ======

The derivative takes the low-power revision's tap balance, which moved to
``flow/tap_balance.tcl`` unchanged: its skew came to 0.445 ns at an
insertion of 3.468 ns. The low-power revision's layout reads the same
with the moved procedure. Every layout is the same on 4 and on 8 threads.

The final DEF of each level, the same in the release run, in the second
clone that renewed the record, and in the working builds on 4 threads:

==============  ==========  ================================================================
Level           Layout      sha256 of the final DEF
==============  ==========  ================================================================
shg             run 36      e2c7493f74e64238492f37c0f585febf006e6eb4d37bb6268e8ff38b9e60eb9b
shg_eco         run 37      0501593e7bddc4243194df18f13928fbce01e0503f59eec75cbd98cbfa1e90d8
shg_metal_eco   run M2      910c39838a29c89f056e4a87ae6cb3bea919f579d6e2aeb007e31f1e37294479
shg_fast        run FP5     b91aa7eaa155c9507549f7ae0af1f3a4789408dd407d1d31193ba97a1ce58336
shg_compact     run C6      dc9c847605baa08f4f89344fd18b24f6713e3b57037b8ac3b0a9d27642681416
shg_lowpower    run L11     9aa503b6dbf315dec58e15730fd48c58324948446410c69a562be898479786cf
==============  ==========  ================================================================

The pin sections of the base's, the ECO's and the metal-only revision's
DEF equal those of release 1.4's layouts rebuilt at commit cec1a5c.
Commits ea702e3 and 8b419b7, after the release run, fold the metal-only
change's repeater search and its two same-index NAND4 gates into
procedures, and the metal-only layout they give is the same to the byte.

Record
------

The new layouts move the main figures, the derivative's setup slack
beyond the record's 2% of the period (+1.052 to +0.601 ns) and its
synthesized cells by 2.5%. Before the release run's sign-offs, one run of
each level with ``--record`` on the checks that give the main figures
(bench, size, placement, routing, power, slack, constrained, exceptions,
frozen) renewed ``runs/signoff.csv`` on the same layouts, built in a
second clone of commit 49d4d8f, and the file was committed as 45f57ac.
The release clone took that commit before its sign-offs began, and only
that file changed.

Verdicts
--------

::

   SIGNOFF PASS shg_metal_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS shg_fast: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS shg: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS shg_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS shg_lowpower: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS shg_compact: 31 passed; not applicable: frozen, rebuilt, levels

The sign-offs are S14 (``shg``), E12 (``shg_eco``), M-S9
(``shg_metal_eco``), F-S8 (``shg_fast``), K-S5 (``shg_compact``) and L-S5
(``shg_lowpower``), timed from the creation of each folder to its report:

==========  ========  ========  ======  ==========  ==============
Sign-off    Start     Report    Time    drc         Release 1.4.1
==========  ========  ========  ======  ==========  ==============
F-S8        18:09:15  18:32:55  23:40   1,111 s     F-S7 36:43
M-S9        18:09:15  18:29:58  20:43   1,243 s     M-S8 30:24
S14         18:09:15  18:34:36  25:21   1,267 s     S13 33:31
E12         18:30:01  18:50:35  20:34   1,234 s     E11 30:59
L-S5        18:33:00  18:53:31  20:31   747 s       L-S4 36:44
K-S5        18:34:38  18:55:04  20:26   828 s       K-S4 33:15
==========  ========  ========  ======  ==========  ==============

Lines of S14's report, as ``make signoff`` printed them::

   PASS  rtl          6 of 6 items passed, 335 s
   PASS  bench        16 of 16 items passed, 709 s
   PASS  coverage     3 of 3 items passed, 710 s
   PASS  slack        45 of 45 items passed, 748 s
   PASS  clocks       16 of 16 items passed, 804 s
   PASS  gatesim      24 of 24 items passed, 844 s
   PASS  ir           2 of 2 items passed, 877 s
   PASS  mutants      2 of 2 items passed, 979 s
           note: survivor 17 (all): rtl/shg_bank_queue.sv:103: u_bank_router.g_queue[0].u_queue.push[0] stuck at 1 ...
           note: survivor 21 (all): rtl/shg_increment.sv:95: u_increment1.m_valid is never reset
           note: survivor 93 (control): rtl/shg_streamer.sv:206: 'stream_set == s[0]' stuck at 1, in the logic of u_streamer.bank_read
   PASS  drc          3 of 3 items passed, 1267 s
           note: density was not checked
   PASS  faults       3 of 3 items passed, 253 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS shg: 31 passed; not applicable: frozen, rebuilt, levels

and from its report, coverage 664 of 664 lines and 295 of 295 branches,
mutants 28 of 30 and 19 of 20 in control logic, and a drop of 0.18461%
(3.32 mV) on ``VPWR`` and 0.14044% (2.53 mV) on ``VGND``.

The bench's runs, coverage and mutants passed in every level. The
survivors are the same as in release 1.4: 17, 21 and 93 in the five
levels of the same RTL, and 20, 24, 91, 96 and 104 in the low-power
revision.

Figures
-------

==============  ==============  ==============  ==========  ================  =========
Level           Setup, ss (ns)  Hold, ff (ns)   Power (mW)  Drop, worse rail  Cells
==============  ==============  ==============  ==========  ================  =========
shg (S14)       +1.089          +0.094          104.04      0.18% ``VPWR``    16,732
shg_eco (E12)   +0.611          +0.108          104.09      0.18% ``VPWR``    16,732
shg_metal_eco   +0.611          +0.107          104.13      0.18% ``VPWR``    16,856
(M-S9)
shg_fast        +0.678          +0.055          140.94      0.25% ``VPWR``    17,210
(F-S8)
shg_compact     +0.601          +0.056          105.43      0.19% ``VPWR``    16,857
(K-S5)
shg_lowpower    +1.031          +0.069          82.57       0.19% ``VPWR``    15,600
(L-S5)
==============  ==============  ==============  ==========  ================  =========

Cells is sign-off's synthesized count. Against release 1.4.1's run, the
setup slack falls most in the ECO and metal-only revisions (+0.870 to
+0.611 ns), whose worst path is now the ``readout_ready`` input into the
streamer's queue count at 6.9 ns, and in the derivative (+1.052 to +0.601
ns). The low-power revision's hold rises
from +0.038 to +0.069 ns. The ECO disturbance is 212 cells (177 added, 35
moved) against 216. Every record check passed against the renewed
``runs/signoff.csv``.

Own checks
----------

The clock report gave on the six layouts::

   corner         mode     sinks  macro insertion     skew  port_regs  port_mean port_off
   ss_100C_1v60   func      3834     16    3.089    0.516        308      2.754    0.147   base
   ff_n40C_1v95   func      3834     16    1.178    0.200        308      1.048    0.054   base
   ss_100C_1v60   func      3834     16    3.095    0.515        308      2.762    0.146   ECO
   ff_n40C_1v95   func      3834     16    1.180    0.200        308      1.050    0.054   ECO
   ss_100C_1v60   func      3834     16    3.091    0.514        308      2.759    0.144   metal-only
   ff_n40C_1v95   func      3834     16    1.178    0.200        308      1.049    0.054   metal-only
   ss_100C_1v60   func      3834     16    3.497    0.466        308      3.275    0.222   speed grade
   ff_n40C_1v95   func      3834     16    1.315    0.191        308      1.221    0.096   speed grade
   ss_100C_1v60   func      3834     16    3.468    0.445        308      3.203    0.236   derivative
   ff_n40C_1v95   func      3834     16    1.312    0.187        308      1.202    0.091   derivative
   ss_100C_1v60   func      3850     16    3.462    0.360        308      3.265    0.083   low-power
   ff_n40C_1v95   func      3850     16    1.292    0.156        308      1.207    0.050   low-power

The clock report's failing case, the scan flush of all nine chains of
each level, the floorplan checks, the pipeline and spare reports, the
feed points, the four-state reset checks, the phase unit benches, the
rates (3.48, 3.59 and 3.78 at depths 6, 8 and 16 in the base, 3.47, 3.58
and 3.76 in the other levels), the pin check, the abstract comparisons and
the derivative's pin order passed. The metal-only revision's spare check
found every used spare within 78.9 um of its lane's flops, and its wiring
and GDS comparisons with the ECO revision found only the 163 change nets
and the interconnect layers changed. Its clock report failed as listed:
its figures move by up to 4 ps against the ECO revision's. The power
breakdown gave 105.430 mW for the derivative (K-S5) and 82.574 mW for the
revision (L-S5), 22.856 mW less.

``make compact-channel-count``, which ``make signoff`` does not run, read
131% in the channel between columns 0 and 1 beside set 0 of run C6 (144
nets) and 66% in the middle channel, on the second clone's copy of the
layout, against 74% and 72% on run C5. Global routing has no overflow and
the router no violation there.

Memory and disk
---------------

The machine's memory in use peaked at 38.3 GB, while the first three
sign-offs ran. The build folder ends at 19.0 GB (19,440 MB). The disk's
rise was not measured apart, since the second clone's build shared the
disk during the run.

CI
--

A dry run of ``.ci/run`` on commit 49d4d8f, in a fresh clone with an
empty ``HOME`` and a stripped environment, passed in 420 s, beside the
release run's layouts.

Not checked
-----------

* The metal-only revision's bench has no same-index pair just ahead of a
  ``REJECTED`` read, so the same-index term of lane 0's staged discard is
  covered by the rtl and equiv checks' proofs alone.
* A counter read while lane 0's mapper is held by a full bank queue cannot
  be built, since lane 0 never stalls.
* The speed grade's ``readout_ready`` input slack was not reported apart,
  and the setup slack of its four ``s2_in_range`` flops, which the
  integration notes gave for release 1.4's layout, was not measured again.
* The speed grade meets the insertion limit by 3 ps at ss; no second
  placement was tried to see how much of that margin is chance.
