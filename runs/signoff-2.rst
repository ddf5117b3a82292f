Sign-off S4: the crossings fault, the hand-off views and the picture
====================================================================

This round left the layout of run 14 as it was (the clock attempts in
:doc:`clock-tree` were not kept) and added what the hand-off still lacked.
The fourth whole sign-off ran on it with ``--record`` and passed.

Crossings fault
---------------

The crossings entries list both triggers as two-flop synchronizers, but
nothing showed that sign-off would notice a trigger sampled once. The
fault ``tests/faults/trigger_single_stage.patch`` now does that: the
cardiac trigger passes a single flop before its edge detector, while the
respiratory trigger keeps its synchronizer. Its build is ``make final``,
which remakes the DEF that the crossings check reads, from synthesis on,
in about two minutes. On the patched copy the check fails::

   FAIL  crossings    4 of 5 items passed, 26 s
           fail synchroniser/cardiac_trigger: cardiac_trigger to u_gate_frame.cardiac_sample: stage 1 of 2 (u_gate_frame.cardiac_sample) must feed one flip-flop of its own clock and nothing else, and feeds u_gate_frame.trigger_last[0], u_gate_frame.u_cardiac.accumulator[0], u_gate_frame.u_cardiac.accumulator[10] and 82 more

and the clean copy passes (``PASS  crossings    5 of 5 items passed``),
so the fault item passes.

Hand-off views
--------------

``make views`` writes the views of the final layout into ``build/views``.
Each corner's Liberty and SPEF come from a session with that corner alone,
extracted with sky130A's rules of that corner (max, nom, min), and the
timing models are written from the functional SDC without its
``set_driving_cell`` line. The clock-to-output of ``readout_valid`` at the
smallest load reads 6.24 ns at the slow corner, 3.33 ns typical and
2.13 ns fast, so each model carries its own corner. The SRAM has a typical
view only, so every model rests on it for the macro paths, and those
arcs are estimates.

Picture
-------

``doc/layout.png`` showed mostly the met4 supply straps. It is now drawn
from the final DEF without the supply nets: the eight macros with their
names, the standard cells as a density map in tiles of 30 um, the pins on
the north and west edges, and the signal wires in light grey.

Whole sign-off
--------------

=====  ======  ==============  ==========================  ========  ========
Run    Layout  Verdict         Failed                      Time      Memory
=====  ======  ==============  ==========================  ========  ========
S4     14      SIGNOFF PASS    none                        29:54     8.6 GB
=====  ======  ==============  ==========================  ========  ========

Time is the wall time of ``signoff run`` on 8 threads, memory the largest
process. The project's own checks that follow it passed, and the whole of
``make signoff`` took 40.6 minutes. The figures equal those of S3, since
the layout is the same, and ``runs/signoff.csv`` came out unchanged. :doc:`signoff-excerpts` gives the
report's lines.
