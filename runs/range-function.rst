Metal-only revision: function checks of the same-index rule
===========================================================

The metal-only revision rejects every event whose two crystals share a
transaxial index (*SHG specification*, "Bin mapping"). These runs check
the patched RTL against a model and bench that were patched from the
specification, and show that the patch keeps the layout's registers and
the sustained rate. They were made on the sources of commit c386520, on 4
threads, with the make targets of ``eco/range.mk``.

The bench against the frozen RTL
--------------------------------

We first built the patched bench and model with the frozen RTL in
Verilator, as sign-off builds them, and ran all twelve runs. Only
``config`` fails, on the first ``REJECTED`` read after a same-index pair
alone, and then on the frame bins of those pairs::

   ERROR 251754000 cycle 18881: reply c5001019 word 1 is 00000000, expected 00000001
   ERROR 252954000 cycle 18971: reply c500101a word 1 is 00000000, expected 00000002
   ERROR 296876000 cycle 22265: frame packet 5: packet 0 bin 32 (word 16) is 1, expected 0, 117 bins wrong
   BENCH FAIL: 45 errors, first: reply c5001019 word 1 is 00000000, expected 00000001

The other eleven runs pass on the frozen RTL, because their stimulus avoids
the bins that only same-index pairs reach.

A gap in the first bench
------------------------

The first version of the bench drove pairs one index apart but none
further apart. A copy of the patched RTL that compared only the low 5 bits
of the radial sum with the offset passed ``config``, and only ``stopwrite``
caught it, through a sinogram event 32 indices apart under its radial
shift of 1. We added binned pairs 32, 64 and 128 apart to the mixed part
and a fourth mapping with pairs 256 apart. Each of six mutated copies of
the test then failed ``config``:

===================================  =============  =============
Same-index test in the copy          First bench    Final bench
===================================  =============  =============
Shifted radial bin                   fails          fails
Bit 0 of the offset inverted         fails          fails
Low 5 bits of the sum                passes         fails
Low 6 bits                           not run        fails
Low 7 bits                           not run        fails
Low 8 bits                           not run        fails
===================================  =============  =============

Sign-off's function checks
--------------------------

``make range-function`` gave::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  coverage     3 of 3 items passed, 216 s
   PASS  bench        16 of 16 items passed, 217 s
   PASS  mutants      2 of 2 items passed, 442 s
   figures: bench_increments_per_cycle=3.76
   SIGNOFF PARTIAL shg_metal_eco (not signed off): 5 passed; not run: gatesim, ...

The same checks on ``signoff/shg.toml`` give the base's figures.

=========================  ===============  ===============
Figure                     Base             Metal-only
=========================  ===============  ===============
Lines                      660 of 660       660 of 660
Branches                   291 of 291       291 of 291
Mutants, all modules       28 of 30         28 of 30
Mutants, control logic     19 of 20         19 of 20
Simulation of all runs     4.8 s            5.7 s
``config`` run             0.08 s           0.25 s
Workload rate              3.78             3.76
Wall time                  355 s            443 s
=========================  ===============  ===============

The draw is the same in both, and the survivors are the three of the
default draw that the verification record explains. Both metal-only runs
shared the machine with other jobs of ours (418 s with the first bench, 443 s
with the final one), so part of the difference in wall time is load.

Registers, rates and the phase unit
-----------------------------------

With the ECO revision's final netlist of the release 1.0 build as the
layout netlist (its build folder is shown as ``release-1.0`` below), ``make
range-registers`` passed in 4 s::

   build/synth/shg.v: 3885 flip-flops, 0 latches, 33 clock gates
   build/range/synth/shg.v: 3885 flip-flops, 0 latches, 33 clock gates
   release-1.0/eco/6_eco.v: 3885 flip-flops, 0 latches, 33 clock gates
   build/range/synth/shg.v against build/synth/shg.v: 0 added, 0 removed, 0 of another kind
   release-1.0/eco/6_eco.v against build/synth/shg.v: 0 added, 0 removed, 0 of another kind
   check_registers: PASS

It failed on a copy of the RTL patch that registers the same-index test in
stage 1 (``u_mapper0.s1_same_index$_DFFE_PP_`` and three more added), on a
copy of the ECO netlist without ``u_mapper2.s1_valid`` (one removed), on
one with that flop renamed (one added, one removed), and on a netlist that
does not exist.

``make range-rate`` ran the workload at each queue depth with the patched
RTL, model and bench in 347 s::

   depth 6: 3.47 increments per cycle
   depth 8: 3.58 increments per cycle
   depth 16: 3.76 increments per cycle

The base gives 3.48, 3.59 and 3.78 with the same script and no ``DESIGN``.
The patched workload draws again every event that would fall in radial bin
16, the centre of each view, so its traffic is not the base's, and each
rate is within 0.02 of the base's.

``make range-phase-bench`` passed in 36 s with the base's counts.

Not checked
-----------

* The four-state reset check runs the frozen model and bench, which bin
  same-index pairs, so on the patched RTL its bench fails although no
  control output is unknown. It was not run with the patched bench.
* No layout of the metal-only revision exists yet, so its gate-level
  runs, equivalence and the register check against its own netlist wait
  for it.
* CI does not run these targets. ``range-function`` and ``range-rate``
  together take about 13 minutes on 4 threads, which would take
  ``make test`` from about 11 to about 24 minutes.
