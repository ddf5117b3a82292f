SHG release 1.4
===============

Release 1.4 adds a sixth level to the five of release 1.3: the low-power
revision ``shg_lowpower`` of the compact derivative, which draws 82.71 mW
on the workload at tt against the derivative's 105.07 mW (Release 1.4,
below). The five released levels keep their RTL, constraints and layouts,
and the release run rebuilt their layouts byte for byte.

Release 1.3 added a fifth level to the four of release 1.2.1: the compact
derivative ``shg_compact``, which gives the chip back a quarter of the
block's area. It has the metal-only revision's function, the ECO
revision's pin order and final port budgets, the same clocks and modes,
and a new outline at 60% starting utilization, 3,019.44 um by 1,384.48 um
(4,180,354 um2, against 5,554,164 um2). Its layout is new (run C5), built
from the RTL by the base's flow with its own macro rows, channels and
clock trunk (specification, Compact derivative). The four released levels
keep their RTL, constraints and layouts: the floorplan stage, its check
and the tree stage now take their scripts and settings from variables
whose defaults are the released values, and the release run rebuilt the
four layouts byte for byte. No view that the chip reads for them changes.

The base has the readout bus in the east slot of the north edge and port
budgets of 4.7 ns. The ECO revision is made from the base's routed
database, moves the readout bus to the west slot and meets the link
neighbor's final budgets of 6.9 ns. The metal-only revision
``shg_metal_eco`` is made from the ECO revision's routed database in metal
alone, and adds the same-index rule of the bin mappers (specification, Bin
mapping), which the link neighbor's final coincidence sorter needs. The
chip integrates the metal-only revision. Its pins, abstract and base layers
are the ECO revision's, so a chip that has placed the ECO revision takes it
with new metal masks only.

The speed grade ``shg_fast`` runs ``clk`` at 10.0 ns instead of 13.333 ns
(specification, Speed grade) and goes into the chip's slot of the
metal-only revision. It has the ECO revision's outline, pins and abstract
and the metal-only revision's function, so the chip only swaps views to
take it. Its RTL, model and testbench are the metal-only revision's, with
no change of their own. Its layout is new (run FP4). The base's flow builds
it from the RTL with the ECO revision's pin slots, two hook files and the
speed grade's constraints, which give the lanes and the readout bus
budgets of 5.2 ns in both directions. ``fast/wire_rc.tcl`` gives
placement and the estimate after the clock tree the signal wire figures
measured on the extracted layout, and has route repair time on propagated
clocks with the port budgets taken from the built tree.
``fast/clock_trunk.tcl`` takes one delay stage out of the designed clock
trunk. The placer places the logic freely, as in the released revisions.

Release 1.1 also designed spare cells into the base layers, 73 groups of
14 cells (specification, Spare cells), so that both later revisions carry
them. The metal-only revision uses 77 of them. The speed grade's own layout
carries 66 groups, 924 cells, none of them used.

``make signoff`` signs off all six levels, each with its own checks.
Release 1.4's release run, at commit b64d8c0 on an empty build folder
(run record *Release 1.4 sign-off*), rebuilt the five released layouts
byte for byte and the low-power revision's run L10, and gave SIGNOFF PASS
with the release bars for each (S12, E10, M-S7, F-S6, K-S3 and L-S3). The
released levels' figures are those of release 1.3, and the revision's
those of L-S1. Release 1.2.1 had changed the testbench's watchdogs and
added two faults to the sign-off (a stopped time base and a stalled
readout), which the derivative's and the revision's sign-offs plant too.

Release 1.3 also times each level's clock report with its own mode
constraints and counts the macro clock pins by name, with a failing case
(``make clock-report-test``), and corrects what the speed grade's notes
said of its clock estimate after the tree (run record *Speed grade: wire
figures and correlation*).

Speed grade
-----------

========================================  ==========  ==================================
Figure                                    Limit       Speed grade, run FP4
========================================  ==========  ==================================
Setup slack, ``ss_100C_1v60``             0           +0.766 ns
Hold slack, ``ff_n40C_1v95``              0           +0.133 ns
Clock insertion delay, ss and ff          3.5 ns      2.999 ns, 1.144 ns
Clock skew, macro pins included           0.6 ns      0.385 ns, 0.144 ns
Port registers from the mean arrival      0.5 ns      0.229 ns, 0.080 ns
Static IR drop, worse rail                3%          0.25% (``VPWR``), 8 mW per macro
Power, workload at tt                     none        140.05 mW
Sustained rate, ``QUEUE_DEPTH`` 16        3           3.76 increments per cycle
Synthesized cells                         33,000      16,916
Cell area                                             247,993 um2
Utilization, routed                                   47.26% (47.10% without spares)
Wire length                                           1.837 m
Timed endpoints                                       21,248
========================================  ==========  ==================================

The slack, drop, power, rate and size come from F-S2, and F-S4 repeated
them, and the clock figures and utilization from the own checks. DRC, LVS,
antennas, IR drop, the electrical and clock checks, the crossings,
equivalence with the synthesized netlist and with the RTL all passed in
F-S2 and F-S4. F-S4 also passed the bench, gate-level runs, coverage (660
of 660 lines, 291 of 291 branches) and mutants (28 of 30, and 19 of 20 in
control logic) at 10 ns. The earlier whole
sign-off F-S1, on the first layout of the speed grade (run F1, built
without hook files), read +0.343 ns setup and +0.095 ns hold. It failed on
the same ``switches`` run, whose rows were not yet pending, and on the
record, which had no row for the speed grade yet.

Compact derivative
------------------

========================================  ==============  ==================================
Figure                                    Limit           Derivative, run C5
========================================  ==============  ==================================
Setup slack, ``ss_100C_1v60``             0               +1.052 ns
Hold slack, ``ff_n40C_1v95``              0               +0.110 ns
Readout outputs at 6.9 ns, ss             0               +1.908 ns
Clock insertion delay, ss and ff          3.5 ns          3.138 ns, 1.199 ns
Clock skew, macro pins included           0.6 ns          0.479 ns, 0.182 ns
Port registers from the mean arrival      0.5 ns          0.295 ns, 0.106 ns
Static IR drop, worse rail                3%              0.19% (``VPWR``), 6 mW per macro
Power, workload at tt                     none            105.07 mW
Sustained rate, ``QUEUE_DEPTH`` 16        3               3.76 increments per cycle
Die area                                  4.10 to 4.20    4,180,354 um2
                                          mm2
Utilization, floorplan and routed         60%             60.00%, 62.29% routed (62.07%
                                                          without spares)
Global route overflow                     0               0
Synthesized cells                         33,000          16,441
Cell area                                                 241,562 um2
Wire length                                               1.836 m
========================================  ==============  ==================================

The slack, drop, power, rate and size come from sign-off K-S1, which gave
SIGNOFF PASS with ``--record`` on run C5, and the clock figures, the
readout slack aside, and the utilization from the own checks. DRC, LVS,
antennas, the electrical and clock checks, the crossings, equivalence
with the synthesized netlist and with the RTL, the bench, gate-level
runs, coverage and mutants all passed in K-S1, and the two watchdog
faults were caught.

Deliverables
------------

Every view is built from the repository by ``make``, into ``build/``.

.. list-table::
   :header-rows: 1
   :widths: 16 17 17 17 17 16

   * - Deliverable
     - Base
     - ECO
     - Metal-only
     - Speed grade
     - Derivative
   * - Merged GDS
     - ``build/views/shg.gds``
     - ``build/eco/views/shg.gds``
     - ``build/metal/views/shg.gds``
     - ``build/fast/views/shg.gds``
     - ``build/compact/views/shg.gds``
   * - Abstract (LEF)
     - ``build/views/shg.lef``
     - ``build/eco/views/shg.lef``
     - ``build/metal/views/shg.lef``, equal to the ECO's
     - ``build/fast/views/shg.lef``, equal to the ECO's but for the
       antenna figures of the pins
     - ``build/compact/views/shg.lef``, the ECO's pin order, edges and
       layers on its own outline
   * - Netlist
     - ``build/views/shg.v``
     - ``build/eco/views/shg.v``
     - ``build/metal/views/shg.v``
     - ``build/fast/views/shg.v``
     - ``build/compact/views/shg.v``
   * - Liberty at ss, tt and ff
     - ``build/views/shg_*.lib``
     - ``build/eco/views/shg_*.lib``
     - ``build/metal/views/shg_*.lib``
     - ``build/fast/views/shg_*.lib``
     - ``build/compact/views/shg_*.lib``
   * - SPEF at ss, tt and ff
     - ``build/views/shg_*.spef``
     - ``build/eco/views/shg_*.spef``
     - ``build/metal/views/shg_*.spef``
     - ``build/fast/views/shg_*.spef``
     - ``build/compact/views/shg_*.spef``
   * - SDC of ``func`` and ``shift``
     - 4.7 ns budgets
     - 6.9 ns budgets
     - 6.9 ns budgets
     - 10.0 ns clock, 5.2 ns budgets
     - 6.9 ns budgets
   * - Made by
     - ``make views``
     - ``make eco-views``
     - ``make metal-views``
     - ``make fast-views``
     - ``make compact-views``
   * - Sign-off configuration
     - ``signoff/shg.toml``
     - ``signoff/shg_eco.toml``
     - ``signoff/shg_metal_eco.toml``
     - ``signoff/shg_fast.toml``
     - ``signoff/shg_compact.toml``

The ECO is the script ``eco/eco.tcl`` with its constraints in ``eco/``, run
by ``make eco`` on the base's final database. ``make eco-check`` compares
the base and ECO abstracts and shows that no lane pin, ``clk`` or ``rst_n``
moved. The metal-only revision is the script ``eco/metal_eco.tcl`` with
its routing, splice and timing steps beside it, run by ``make metal`` on
the ECO revision's final database, and the patches ``eco/range_rtl.patch``
and ``eco/range_bench.patch``, which ``make range-src`` applies to copies of
the frozen RTL, model and bench. ``make metal-check`` compares its layout
with the ECO revision's: the spares it used, the wiring of every net, a
layer-by-layer XOR of the two GDS and the clock figures.

The derivative's targets are in ``compact/compact.mk``. ``make
compact-gds`` applies the same two patches to copies of the frozen sources
and runs the base's flow on them in ``build/compact`` with the ECO
revision's constraints and pin slots, ``compact/macros.tcl`` and
``compact/clock_trunk.tcl``. ``make compact-views`` fails unless every pin
of its abstract lies on the ECO revision's edge and layer, in the same
order along the edge.

The speed grade's targets are in ``fast/fast.mk``. ``make fast-src``
applies the same two patches to copies of the frozen sources, and ``make
fast-gds`` runs the base's flow on them in ``build/fast`` with
``fast/func.sdc``, ``fast/shift.sdc`` and the two hook files. ``make fast-views`` fails
unless the speed grade's abstract equals the ECO revision's pin by pin.
The antenna figures of the pins are left out of that comparison, because
they follow the wiring behind each pin, which is new. The integration
notes (*SHG integration notes*) give the pins, power, clocks, port timing,
test access and what the block leaves to the chip.

Known limits
------------

The derivative:

* It is a new layout with its own outline and pin positions, so the chip
  takes it only at a new placement of the block, with the neighbor's
  port registers and wiring moved to its pins.
* Its spare groups lie mostly in the middle channel (57 of 65). With three
  groups for each mapper, the farthest lies 109.3 to 141.7 um from the
  stage-2 flops of mappers 0 and 1, but 276.8 um for mapper 2 and 624.5 um
  for mapper 3, so a metal change in those mappers needs long legs.
* The clock trunk's delay stages were set from the routed arrivals of run
  C4's placement. A new placement of the derivative must be judged again
  on its routed clock figures.
* Its channels were sized from the nets of the released base. On its own
  routed layout the channel count reads up to 74% in the channel between
  columns 0 and 1 beside set 0 and 72% in the middle channel, above the
  70% of the plan, though global routing has no overflow and the router
  no violation.

The speed grade:

* The port stages are not under their pins. The placer places them
  freely, and the intakes lie 328 to 887 um on average from their pin
  slots. Three trials fenced them under their pins (runs FP1 to FP3), and
  each broke the insertion delay or skew limit of the clock tree.
* The trunk stage that ``fast/clock_trunk.tcl`` removes was chosen from
  the routed arrivals of one placement. Any new placement of the speed
  grade must be judged again on its routed clock figures before the hook
  is kept.
* The spare groups of the speed grade lie farther from the mappers'
  stage-2 flops than in the base. It carries 66 groups, and mappers 1 and
  2 have one group within 150 um of their flop. With three groups for each
  mapper, taken in turn as for the metal-only revision, the farthest lies
  162 to 336 um from its mapper's flop, against 76 to 142 um in the base.
  A metal change in the speed grade's mappers would take its reduction
  gates from the nearest group and run the legs to the far groups on met3
  or through a group's ``buf_4``, since a ``nor4_2`` drives only about
  100 um within the slew limit. The four flops have 2.91 to 4.75 ns of
  setup slack at 10 ns for those legs (*SHG integration notes*, "Speed
  grade").
* The testbench's watchdogs set in time-base periods hold for a core
  period of 13.333 ns or less. A slower grade would need them checked
  again, since the core work of those runs would take longer.

Release 1.1's limits, which still hold:

* The SRAM macro has a typical-corner timing view only. Paths that touch
  it are timed with that view at every corner and derated, and the macro
  power is the specification's 6 mW for each macro in the three revisions
  and 8 mW in the speed grade. These figures are therefore estimates.
* The metal-only revision's clock figures differ from the ECO revision's
  by up to 3 ps (mean port register arrival 2.817 against 2.814 ns at the
  slow corner), although every clock net keeps its wiring exactly. The new
  and rerouted wires beside the clock wires change their coupling in the
  extraction. The project's check requires the figures equal, so it fails
  and stands in the pending list.
* The metal-only change reroutes 83 existing nets whole, and its XOR shows
  every layer from ``mcon`` to ``met4`` changed. A change of eight masks
  costs more than one confined to the lower metals.
* Near mappers 2 and 3 of the metal-only revision no complete spare group
  is left, and the farthest spare that lane 3 uses lies 152 um from its
  flops. A second change in those mappers would reach further.
* The spare rule covers gates, flops and clock gates. Repeaters and
  inverters that repair spread along long wires are not covered. The
  farthest lies 930 um from a group in the base and 1,081 um in the speed
  grade.
* The placed clock report reads about 0.6 ns early against the routed and
  extracted figure, because the routed clock wires carry about twice the
  capacitance per micron that it assumes. A new placement must therefore
  be judged on the routed figure.
* Three mutants of sign-off's default draw survive, and one of its second
  draw, in all three revisions. The verification record gives the reason
  for each.
* Metal fill and the density rules are left to the chip. Sign-off ran the
  kit's rules with density unchecked, and the SRAMs were checked at their
  pins as the kit's black boxes.
* Power comes from the workload run without cell delays, so glitch power is
  left out.
* The Murphi models run with ``make model``, outside CI and outside
  sign-off.

Release 1.4
-----------

Release 1.4 adds a sixth level, the low-power revision ``shg_lowpower`` of
the compact derivative (specification, Low-power revision). It has the
derivative's function, outline, pins, grid and port budgets, so the chip
takes it in the derivative's place by swapping views. Its RTL is the
derivative's with clock gates on all sixteen macro ports, each held open
for the cycle after its select so that the macro registers the deselect,
and on 112 more register groups that seldom load or whose enable flops become
plain flops. It draws 82.71 mW on the workload at tt against the
derivative's 105.07 mW (run record *Low-power revision: where the
derivative's power goes*). Its layout is run L10, with a clock trunk that
gives the gates taps of their own and delays the early taps from the
built tree (run record *Low-power revision: clock tree runs L1 to L10*).
Its sign-off L-S1 with ``--record`` gave SIGNOFF PASS, so did L-S2 with
the release bars and L-S3 in the release run, and its own checks pass.
The trunk and tree scripts that the released levels share take the new
behaviour only behind ``CLOCK_GATE_TAPS`` and ``CLOCK_PIN_HEIGHTS``, and
the release run rebuilt all five released layouts byte for byte.

In the release run the revision's power breakdown failed, because ``make
signoff`` ran it before the revision's sign-off, whose report it reads.
It now runs after it (commit b43e763), and passed on the release run's
build folder; the whole ``make signoff`` was not repeated with that order.

Known limits of the revision:

* Its insertion delay meets 3.5 ns by 6 ps at ss, and its worst hold is
  +0.038 ns at the fast corner, on a lane input into a gated skid word. A
  change to its netlist or placement must be judged on the routed clock
  report before anything else.
* The testbench sees only the write port's held cycle, so the read port's
  held cycle is covered by the design review's reasoning, not by a test.
* The gate trackers' tick, accumulator and average registers stay on the
  free clock, since the phase unit's testbench compiles the unit without
  the gate wrapper.
