SHG release 1.5
===============

Release 1.5 mends three faults of the RTL that show at the ports of every
level: a trigger high at the release of ``rst_n`` counted as a rising edge,
a read of ``ACCEPTED`` or ``REJECTED`` on lane 0 missed the lane 0 words
just ahead of it, and a gate above a newly written ``N - 1`` stayed there.
Every level has a new layout from the mended RTL, signed off again with
the release bars (Release 1.5, below).

Release 1.4.1 tidied release 1.4's hand-off and changes no RTL,
constraint, flow setting or layout: every level's final DEF is release
1.4's byte for byte. The place-and-route tool's own commands that the
metal-only revision's route used moved to the tool's hook file, ``make
signoff`` builds every layout one at a time and then runs the six whole
sign-offs side by side (Release 1.4.1, below), and the README is a short
page whose detail is kept here and in the integration notes.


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
Release 1.4.1's release run, at commit 874530e on an empty build folder
(run record *Release 1.4.1 sign-off*), rebuilt all six layouts byte for
byte as release 1.4's, and gave SIGNOFF PASS with the release bars for
each (S13, E11, M-S8, F-S7, K-S4 and L-S4), with every figure of release
1.4's run (S12, E10, M-S7, F-S6, K-S3 and L-S3, run record *Release 1.4
sign-off*). The released levels' figures are those of release 1.3, and
the revision's those of L-S1. Release 1.2.1 had changed the testbench's watchdogs and
added two faults to the sign-off (a stopped time base and a stalled
readout), which the derivative's and the revision's sign-offs plant too.

Release 1.3 also times each level's clock report with its own mode
constraints and counts the macro clock pins by name, with a failing case
(``make clock-report-test``), and corrects what the speed grade's notes
said of its clock estimate after the tree (run record *Speed grade: wire
figures and correlation*).

Targets and results in full
---------------------------

The figures below come from release 1.5's release run at commit 49d4d8f
(run record *Release 1.5 sign-off*): sign-off's from S14, E12, M-S9,
F-S8, K-S5 and L-S5, and the clock figures, utilization, rates and pin
checks from the own checks of the same run, on layouts 36, 37, M2, FP5,
C6 and L11.

.. list-table::
   :header-rows: 1
   :widths: 14 14 12 12 12 12 12 12

   * - Target
     - Limit
     - Base
     - ECO
     - Metal-only
     - Speed grade
     - Derivative
     - Low-power
   * - Core clock at ss, 1.60 V, 100 C
     - 13.333 ns, 0.4 ns setup and 0.05 ns hold uncertainty
     - setup +1.089 ns, hold +0.094 ns (fast corner)
     - setup +0.611 ns, hold +0.108 ns (fast corner)
     - setup +0.611 ns, hold +0.107 ns (fast corner)
     - 10.0 ns: setup +0.678 ns, hold +0.055 ns (fast corner)
     - setup +0.601 ns, hold +0.056 ns (fast corner)
     - setup +1.031 ns, hold +0.069 ns (fast corner)
   * - Time-base clock
     - 100 ns, asynchronous
     - crossings checked
     - crossings checked
     - crossings checked
     - crossings checked
     - crossings checked
     - crossings checked
   * - Lane input delay
     - 4.7 ns base, 6.9 ns ECO, 5.2 ns speed grade
     - met, +3.939 ns
     - met
     - met
     - met, +1.188 ns
     - 6.9 ns: met, +2.762 ns
     - 6.9 ns: met, +2.496 ns
   * - Readout output delay
     - 4.7 ns base, 6.9 ns ECO, 5.2 ns speed grade
     - met
     - met, +0.727 ns
     - met, +0.728 ns
     - met, +1.409 ns
     - 6.9 ns: met, +1.877 ns
     - 6.9 ns: met, +2.015 ns
   * - Clock insertion delay
     - 3.5 ns
     - 3.089 ns slow, 1.178 ns fast
     - 3.095 ns slow, 1.180 ns fast
     - 3.091 ns slow, 1.178 ns fast
     - 3.497 ns slow, 1.315 ns fast
     - 3.468 ns slow, 1.312 ns fast
     - 3.462 ns slow, 1.292 ns fast
   * - Clock skew, macro pins included
     - 0.6 ns
     - 0.516 ns slow, 0.200 ns fast
     - 0.515 ns slow, 0.200 ns fast
     - 0.514 ns slow, 0.200 ns fast
     - 0.466 ns slow, 0.191 ns fast
     - 0.445 ns slow, 0.187 ns fast
     - 0.360 ns slow, 0.156 ns fast
   * - Port registers from the mean arrival
     - 0.5 ns
     - 0.147 ns slow, 0.054 ns fast
     - 0.146 ns slow, 0.054 ns fast
     - 0.144 ns slow, 0.054 ns fast
     - 0.222 ns slow, 0.096 ns fast
     - 0.236 ns slow, 0.091 ns fast
     - 0.083 ns slow, 0.050 ns fast
   * - Die area
     - 5,540,000 to 5,570,000 um2
     - 5,554,164 um2
     - 5,554,164 um2
     - 5,554,164 um2
     - 5,554,164 um2
     - 4,100,000 to 4,200,000 um2: 4,180,354 um2
     - 4,180,354 um2
   * - Starting utilization
     - 45%
     - 45.03% at the floorplan, 47.13% routed (46.93% without spares)
     - 47.15% routed
     - as the ECO
     - 45.07% at the floorplan, 47.43% routed (47.23% without spares)
     - 60%: 60.04% at the floorplan, 62.34% routed (62.07% without spares)
     - 60%: 59.81% at the floorplan, 62.27% routed (61.99% without spares)
   * - Static IR drop per rail
     - 3%, at 6 mW per macro (8 mW for the speed grade)
     - 0.18% VPWR, 0.14% VGND
     - 0.18% VPWR, 0.14% VGND
     - 0.18% VPWR, 0.14% VGND
     - 0.25% VPWR, 0.19% VGND
     - 0.19% VPWR, 0.17% VGND
     - 0.19% VPWR, 0.10% VGND
   * - Sustained rate, sinogram workload
     - 3 increments per cycle
     - 3.78 at queue depth 16 (3.48 at 6, 3.59 at 8)
     - same RTL
     - 3.76 at 16 (3.47 at 6, 3.58 at 8), patched RTL and bench
     - 3.76 at 16 (3.47 at 6, 3.58 at 8), at 10 ns
     - 3.76 at 16 (3.47 at 6, 3.58 at 8), patched RTL and bench
     - 3.76 at 16 (3.47 at 6, 3.58 at 8), gated RTL and bench
   * - ECO disturbance
     - 2,000 cells
     - n/a
     - 212 (177 added, 35 moved)
     - none added, removed, resized or moved; 77 spares used, 163 nets routed
     - n/a, a new layout
     - n/a, a new layout
     - n/a, a new layout
   * - Size
     - 33,000 cells, twice the planned 16,500
     - 16,732 synthesized, plus 1,078 spares (5.05% of the placed cells)
     - same netlist plus 177 cells
     - 16,856 in the patched RTL's synthesis
     - 17,210 synthesized at 10 ns, plus 1,092 spares
     - 16,857 synthesized, plus 1,106 spares
     - 15,600 synthesized, plus 1,120 spares
   * - Power, workload at tt
     - none
     - 104.0 mW
     - 104.1 mW
     - 104.1 mW
     - 140.94 mW
     - 105.43 mW
     - 85.0 mW: 82.57 mW
   * - DRC, LVS, antennas, routing
     - clean
     - clean
     - clean
     - clean
     - clean
     - clean, no global route overflow
     - clean, no global route overflow


The clock figures come from ``scripts/clock_report.tcl``, the utilization
from the floorplan's report and the spare report, the rates at depths 6
and 8 from ``scripts/queue_depth.sh``, the check that no lane pin, ``clk``
or ``rst_n`` moved in the ECO from ``scripts/check_pins.tcl``, and the
metal-only revision's comparison with the ECO revision from ``make
metal-check``, the speed grade's abstract against the ECO revision's
from ``make fast-views``, and the derivative's pin order against the ECO
revision's from ``make compact-views``. The lane input slacks come from
the pipeline reports and the readout output slacks from sign-off's worst
output path, which in the base is a scan output. The derivative's and the
low-power revision's rates come from ``make compact-rate`` and ``make
lowpower-rate``, and the
comparison of its power with the derivative's by kind and unit from
``make lowpower-power-breakdown``. Sign-off measured the rest. The block is flat, so
sign-off's timing is already flat timing across the whole design.

Every unit of the plan is built at full size. The first synthesis gave
16,138 cells at ``QUEUE_DEPTH`` 16, so the specification's planned size is
about 16,500 cells, where a first estimate had said 36,000. Nothing was
added to reach a size and nothing was cut (run record *Synthesis size and queue depth*).
The spares are placed after synthesis and serve later changes of logic
(specification, Spare cells). Every logic cell of the base lies within
124.6 um of a group, 85.3 um at the 95th percentile.

Levels
------

What each level and the project's checks close, with their records:

* The specification, the interface tables and the design review
  (``doc/``), the Murphi models of the set handover and the bank loop, the
  reference model, the RTL, the self-checking testbench, and a unit bench
  of the gate phase at heart and breath intervals up to and past the 26-bit
  tick count.
* The flow from RTL to a merged GDS on the frozen outline of 607 rows of
  7,174 sites, with scan chains, spare groups placed after global
  placement, a designed clock trunk, routing on met1 to met4 and fill.
  Equivalence of the placed netlist with the RTL is proved with every x of
  the reference free. The flow's final report and the ECO scripts time
  with parasitics extracted as sign-off extracts them, and agree with
  sign-off within a few ps (run record *Run 33: the flow's final slack against
  sign-off's*).
* The ECO revision, a script on the base's routed database
  (``eco/eco.tcl``, run by ``make eco``), whose frozen check excepts the
  moved port buffers by the pattern ``port_readout*``.
* The metal-only revision (``make metal``): the same-index rule mapped onto
  spares, only the change's nets routed with every other net held, no cell
  added, removed, resized or moved, and the clock and supply wiring equal
  net by net. Its patched RTL keeps the layout's registers exactly, and
  its bench checks the new pairs in the ``config`` run on every lane. From
  release 1.5 the change also gives lane 0's staged discard, which a
  counter read counts, the same-index rule.
* The release sign-off of all six levels (``make signoff``, S14, E12,
  M-S9, F-S8, K-S5 and L-S5 in release 1.5's run), with the
  crossings fault caught and, at 13.333 ns and at 10 ns, a stopped time
  base and a stalled readout each ended by the affected run's watchdog, and
  the project's own checks: clock report, scan
  shift of all nine chains, floorplan checks, pipeline report, spare
  report, four-state reset check, the rate at each queue depth, the pin
  check of the abstracts, and the metal-only revision's comparison with
  the ECO revision.
* The hand-off views of all six levels and the integration notes.
* The speed grade ``shg_fast`` (``fast/``): the released layouts timed at
  10 ns endpoint group by endpoint group (run record *Speed grade: the
  released layouts at 10 ns*), which showed that synthesis at 10 ns closes
  the paths that the plan expected to need RTL work, so the RTL is the
  metal-only revision's. Its flow is the base's with the ECO revision's
  pins, signal wire figures measured on the extracted layout for the placed
  timing, route repair on propagated clocks, and a clock trunk with a
  delay stage and the west hub fewer, a widely spread gate moved to its
  registers, the taps balanced after the tree and the latest tap's
  ``clkbuf_8`` cells sized up; the flow's final slack agrees with
  sign-off's. Its own checks, views and abstract comparison pass, and CI runs its
  flow through placement with the floorplan check, equivalence and the
  early sign-off. It is signed off with its bench, gate-level runs,
  coverage and mutants at 10 ns (F-S4, and F-S5 in release 1.3).
* The testbench's watchdogs: a run that waits on the time base counts its
  limit in time-base periods of simulated time, and a run that waits on
  core work in core cycles, so no limit moves with the core period
  (verification record, "Watchdogs").
* The compact derivative ``shg_compact`` (``compact/``): the outline at
  60% and 2.2:1, channels and bands sized from the nets that cross them on
  the routed base (``make channel-count``, which fails on the 2.0:1
  outline), macro rows and a clock trunk of its own, and global routing
  with no overflow (run record *Compact derivative: floorplan runs*). Its
  own checks, views and pin-order comparison pass, CI runs its flow
  through placement with the floorplan check, equivalence and the early
  sign-off, and it is signed off with its bench, gate-level runs, coverage
  and mutants (K-S1, and K-S2 with the release bars). The floorplan stage, its check and the tree stage
  take the derivative's scripts and settings from variables whose defaults
  rebuild the four released layouts byte for byte, and the floorplan
  check fails on the base's floorplan held to the derivative's outline.
* The clock report of each level reads that level's own mode constraints,
  and counts the macro clock pins by the macro's pin names, so a macro
  clock pin left off the tree fails it (``make clock-report-test``).
* The placed clock estimate with the speed grade's wire figures reads
  2.454 ns at ss on run FP4's tree stage against 2.903 ns with the flow's
  setting, because any ``set_wire_rc`` after the extraction rules ends
  them for the clock wires too, which then take met4's figures. The
  script and the speed grade's hook now say so (run record *Speed grade:
  wire figures and correlation*).
* CI runs the landing checks as independent jobs, four at a time.
* The low-power revision ``shg_lowpower`` (``lowpower/``): the measured
  power of the derivative by kind and unit and the select counts of every
  macro port (run record *Low-power revision: where the derivative's power
  goes*), 161 clock gates, each macro port held open for the cycle after
  its select, a clock trunk with gates taps and a balancing step after the
  tree, 82.57 mW on the workload (goal 85.0 mW), its own checks, views and
  abstract comparison, a planted fault without the held cycle caught by
  the ``collisions`` run, and L-S5 in release 1.5's run. The derivative
  balances its taps the same way from release 1.5. CI runs
  its flow through placement with the floorplan check, equivalence and the
  early sign-off. The trunk and tree scripts take the gates' taps and the
  pin heights from ``CLOCK_GATE_TAPS`` and ``CLOCK_PIN_HEIGHTS``, whose
  defaults rebuild the five released layouts byte for byte.
* The level rules of the speed grade, the derivative and the low-power
  revision are shared in ``flow/level.mk``, and the specification's
  channel table gives the fills measured on the derivative's own layout.

Speed grade
-----------

========================================  ==========  ==================================
Figure                                    Limit       Speed grade, run FP5
========================================  ==========  ==================================
Setup slack, ``ss_100C_1v60``             0           +0.678 ns
Hold slack, ``ff_n40C_1v95``              0           +0.055 ns
Clock insertion delay, ss and ff          3.5 ns      3.497 ns, 1.315 ns
Clock skew, macro pins included           0.6 ns      0.466 ns, 0.191 ns
Port registers from the mean arrival      0.5 ns      0.222 ns, 0.096 ns
Static IR drop, worse rail                3%          0.25% (``VPWR``), 8 mW per macro
Power, workload at tt                     none        140.94 mW
Sustained rate, ``QUEUE_DEPTH`` 16        3           3.76 increments per cycle
Synthesized cells                         33,000      17,210
Cell area                                             256,829 um2
Utilization, routed                                   47.43% (47.23% without spares)
Wire length                                           1.898 m
Timed endpoints                                       21,248
========================================  ==========  ==================================

The slack, drop, power, rate and size come from F-S8 in release 1.5's run,
and the clock figures and utilization from the own checks. DRC, LVS,
antennas, IR drop, the electrical and clock checks, the crossings,
equivalence with the synthesized netlist and with the RTL, the bench,
gate-level runs, coverage (664 of 664 lines, 295 of 295 branches) and
mutants (28 of 30, and 19 of 20 in control logic) at 10 ns all passed in
F-S8. The earlier whole sign-off F-S1, on the first layout of the speed
grade (run F1, built without hook files), read +0.343 ns setup and +0.095
ns hold. It failed on the ``switches`` run, whose rows were not yet
pending, and on the record, which had no row for the speed grade yet.

Compact derivative
------------------

========================================  ==============  ==================================
Figure                                    Limit           Derivative, run C6
========================================  ==============  ==================================
Setup slack, ``ss_100C_1v60``             0               +0.601 ns
Hold slack, ``ff_n40C_1v95``              0               +0.056 ns
Readout outputs at 6.9 ns, ss             0               +1.877 ns
Clock insertion delay, ss and ff          3.5 ns          3.468 ns, 1.312 ns
Clock skew, macro pins included           0.6 ns          0.445 ns, 0.187 ns
Port registers from the mean arrival      0.5 ns          0.236 ns, 0.091 ns
Static IR drop, worse rail                3%              0.19% (``VPWR``), 6 mW per macro
Power, workload at tt                     none            105.43 mW
Sustained rate, ``QUEUE_DEPTH`` 16        3               3.76 increments per cycle
Die area                                  4.10 to 4.20    4,180,354 um2
                                          mm2
Utilization, floorplan and routed         60%             60.04%, 62.34% routed (62.07%
                                                          without spares)
Global route overflow                     0               0
Synthesized cells                         33,000          16,857
Cell area                                                 243,597 um2
Wire length                                               1.780 m
========================================  ==============  ==================================

The slack, drop, power, rate and size come from sign-off K-S5 in release
1.5's run, and the clock figures, the readout slack aside, and the
utilization from the own checks. DRC, LVS, antennas, the electrical and
clock checks, the crossings, equivalence with the synthesized netlist and
with the RTL, the bench, gate-level runs, coverage and mutants all passed
in K-S5, and the two watchdog faults were caught.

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

Make targets
------------

============================  =====================================================
Command                       What it does
============================  =====================================================
``make test``                 The landing checks, run by CI as independent jobs,
                              four at a time: sign-off's function checks of the
                              base and of the metal-only revision's patched
                              sources, the rate at each queue depth, the
                              four-state reset check, the phase unit bench, and
                              the flow through global placement with its
                              floorplan check, equivalence and the early sign-off
                              of every level, the speed grade's, the
                              derivative's and the low-power revision's
                              included (10 minutes 3 s in a dry run of commit
                              874530e in a fresh clone with an empty
                              ``HOME``, 8 minutes 47 s on commit ca7f0d0). Their function checks run in their
                              sign-offs in ``make signoff``, and in ``make
                              fast-function``, ``make compact-function`` and
                              ``make lowpower-function``
``make phase-bench``          The gate phase unit alone at heart and breath
                              intervals, in about 45 s
``make gds``                  Synthesis to the merged GDS in ``build/flow``
``make pipeline-report``      Each bank's loop and each lane's port paths on the
                              final layout, with the distance of their cells
                              from their column and pin slot
``make spare-report``         The spare groups of the final layout: their mix,
                              ties and ``dont_touch``, each logic cell's distance
                              to its nearest group (150 um at most), and the
                              utilization with and without them
                              (``eco-spare-report`` for the ECO)
``make spare-reach``          The reach of each spare kind at the slow corner
``make signoff``              Every layout and the project's own checks one
                              make at a time, then the release sign-off of all
                              six levels three at a time, then the low-power
                              revision's power breakdown (time, memory and
                              disk in the run record *Release 1.4.1 sign-off*)
``make channel-count``        The nets across each macro channel and band of a
                              routed layout (``CHANNEL_DEF``), and with
                              ``CHANNEL_PLAN`` their fill at a new outline's
                              widths, which fails over 70%
``make clock-report-test``    The clock report on a copy of the final layout
                              with one macro clock pin off the tree, which must
                              fail
``make eco``                  The ECO on the base's routed database, in
                              ``build/eco``
``make eco-signoff``          The ECO's whole sign-off
``make views``                The hand-off views of the base, in ``build/views``
``make eco-views``            The hand-off views of the ECO, in
                              ``build/eco/views``
``make metal``                The metal-only revision on the ECO's routed
                              database, in ``build/metal``
``make metal-check``          Its own checks against the ECO: spares, wiring,
                              GDS XOR, clock figures and hold
``make metal-views``          Its hand-off views, in ``build/metal/views``
``make metal-signoff``        Its whole sign-off, one run on the machine at a
                              time
``make range-function``       Sign-off's function checks on the patched sources
                              (``range-rate``, ``range-xcheck`` and
                              ``range-registers`` for the rates, the reset check
                              and the registers against the layout)
``make fast-gds``             The speed grade from its sources to the merged GDS,
                              in ``build/fast/flow`` (``fast-place``,
                              ``fast-final`` and the other stages likewise)
``make fast-own-checks``      The speed grade's own checks: clock report, scan
                              shift, floorplan checks, pipeline and spare
                              reports, feed points, reset check, phase unit,
                              rates and views with the abstract comparison
``make fast-signoff``         Its whole sign-off
``make fast-function``        Sign-off's function checks on its sources, at 10 ns
``make compact-gds``          The compact derivative from its sources to the
                              merged GDS, in ``build/compact/flow``
``make compact-own-checks``   Its own checks: those of the speed grade, the pin
                              order against the ECO revision's, and the floorplan
                              check's failing case
``make compact-signoff``      Its whole sign-off
``make lowpower-gds``         The low-power revision from its gated sources to the
                              merged GDS, in ``build/lowpower/flow``
``make lowpower-own-checks``  Its own checks: those of the derivative, the
                              abstract against the derivative's, and the
                              four-state check of every gate enable and macro
                              select
``make lowpower-signoff``     Its whole sign-off. After it, ``make
                              lowpower-power-breakdown`` gives its power against
                              the derivative's by kind and unit from both
                              levels' sign-off reports
``make model``                The Murphi models, outside CI (Debian package
                              ``rumur``)
============================  =====================================================

``make base-signoff``, ``make eco-signoff``, ``make metal-signoff`` and
the other levels' ``X-signoff`` build their level and then run its whole
sign-off alone, under a lock that keeps a second whole sign-off off the
machine. ``make signoff`` runs the same sign-offs through the
``X-signoff-run`` targets, which build nothing, ``SIGNOFF_JOBS`` at a time
(3 unless set) on ``SIGNOFF_JOB_THREADS`` cores each (5 unless set), once
every layout and own check is done.

Known limits
------------

The derivative:

* It is a new layout with its own outline and pin positions, so the chip
  takes it only at a new placement of the block, with the neighbor's
  port registers and wiring moved to its pins.
* Its spare groups lie mostly in the middle channel (60 of 79). With three
  groups for each mapper, the farthest lies 73.1 to 179.5 um from a
  mapper's stage-2 flop (mapper 1), against 64.9 to 122.7 um in the base.
* The clock trunk's delay stages were set from the routed arrivals of run
  C4's placement, and the taps are balanced after the tree from run C6.
  A new placement of the derivative must be judged again on its routed
  clock figures.
* Its port stages are placed freely, as in every released level. No
  routed trial tree with the port stages at their pins was run.
* Its channels were sized from the nets of the released base. On run C6
  the channel count reads 131% in the channel between columns 0 and 1
  beside set 0 (144 nets, of which 25 configuration nets and 97 others
  that serve neither the macros nor the clock) and 66% in the middle
  channel, against 74% and 72% on run C5 and the 70% of the plan, though
  global routing has no overflow and the router no violation.

The speed grade:

* The port stages are not under their pins. The placer places them
  freely, and the intakes lie 328 to 887 um on average from their pin
  slots. Three trials fenced them under their pins (runs FP1 to FP3), and
  each broke the insertion delay or skew limit of the clock tree.
* The trunk stages that ``fast/clock_trunk.tcl`` removes, the gate it
  moves and the buffers it sizes up were chosen from the routed arrivals
  of run FP5's placement, which meets the 3.5 ns insertion limit by 3 ps
  at ss. Any new placement of the speed grade must be judged again on its
  routed clock figures before the hook is kept.
* The spare groups of the speed grade lie farther from the mappers'
  stage-2 flops than in the base. It carries 78 groups, and mappers 0 and
  1 have two and three groups within 150 um of their flop. With three
  groups for each mapper, taken in turn as for the metal-only revision,
  the farthest lies 145.7 to 232.3 um from its mapper's flop, against 64.9
  to 122.7 um in the base.
  A metal change in the speed grade's mappers would take its reduction
  gates from the nearest group and run the legs to the far groups on met3
  or through a group's ``buf_4``, since a ``nor4_2`` drives only about
  100 um within the slew limit. The four flops have 2.91 to 4.75 ns of
  setup slack at 10 ns for those legs (*SHG integration notes*, "Speed
  grade").
* Its route repair after the tree sees clock arrivals about 0.45 ns
  earlier at ss than the extraction rules give, because its hook sets the
  signal wire figures after the rules, and any ``set_wire_rc`` after the
  rules ends them for the clock wires too (run record *Speed grade: wire
  figures and correlation*). Keeping the rules for the clock wires needs a
  clock figure per layer or a setting of the router's own. The layout is
  signed off as it is.
* The testbench's watchdogs set in time-base periods hold for a core
  period of 13.333 ns or less. A slower grade would need them checked
  again, since the core work of those runs would take longer.

Release 1.1's limits, which still hold:

* The SRAM macro has a typical-corner timing view only. Paths that touch
  it are timed with that view at every corner and derated, and the macro
  power is the specification's 6 mW for each macro in the three revisions
  and 8 mW in the speed grade. These figures are therefore estimates.
* The metal-only revision's clock figures differ from the ECO revision's
  by up to 4 ps (insertion 3.091 against 3.095 ns at the slow corner),
  although every clock net keeps its wiring exactly. The new
  and rerouted wires beside the clock wires change their coupling in the
  extraction. The project's check requires the figures equal, so it fails
  and stands in the pending list.
* The metal-only change reroutes 86 existing nets whole, and its XOR shows
  every layer from ``mcon`` to ``met4`` changed. A change of eight masks
  costs more than one confined to the lower metals.
* After the metal-only change, five to seven complete spare groups are
  left within 200 um of each mapper, and the farthest spare that a lane
  uses lies 78.9 um from its flops (lane 1).
* The spare rule covers gates, flops and clock gates. Repeaters and
  inverters that repair spread along long wires are not covered. The
  farthest lies 1,265 um from a group in the base and 1,151 um in the speed
  grade.
* The placed clock report reads about 0.6 ns early against the routed and
  extracted figure, because the routed clock wires carry about twice the
  capacitance per micron that it assumes. A new placement must therefore
  be judged on the routed figure. The flow's own tree-stage estimate, on
  the extraction rules, comes within 0.14 ns.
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
build folder. Release 1.4.1's release run ran the whole ``make signoff``
with that order, and the breakdown passed in it.

Known limits of the revision:

* Its insertion delay meets 3.5 ns by 38 ps at ss on run L11, and its
  worst hold is +0.069 ns at the fast corner, on a lane input into a skid
  word. A change to its netlist or placement must be judged on the routed
  clock report before anything else.
* The testbench sees only the write port's held cycle, so the read port's
  held cycle is covered by the design review's reasoning, not by a test.
* The gate trackers' tick, accumulator and average registers (0.63 mW)
  stay on the free clock, since the phase unit's testbench compiles the
  unit without the gate wrapper.

Release 1.5
-----------

Release 1.5 mends three faults of the RTL that show at the ports of every
level (run record *Release 1.5 sign-off*, "The faults and their tests"):

* A trigger that was high when ``rst_n`` was released counted as a rising
  edge. Both synchronizer stages and the edge register of the triggers now
  reset to 1 (the rule at the release is in the specification, "Gate and
  frame selector").
* A read of ``ACCEPTED`` or ``REJECTED`` missed the lane 0 words just
  ahead of it. The read now returns the counter with the counts not yet
  added, and ``REJECTED`` also this cycle's discards and lane 0's discard
  still in the mapper's first stage.
* A gate above a newly written ``N - 1`` stayed there. Each phase unit now
  holds it at ``N - 1``.

The bench has a test of each (``counterread``, ``triggerreset`` and
``gatewrite``), which runs after an existing test in the same run, and
each fails on the RTL before the mend. The low-power patch, the same-index
patches and the single-stage trigger fault are rebased on the mended
files, with their content unchanged. The specification and interface state
the mended behaviour, and settle nine points they had left open or stated
wrongly.

Every level has a new layout, built from the RTL by the flow: base run
36, ECO run 37, metal-only M2, speed grade FP5, derivative C6 and low-power
L11. Closing them took these changes:

* Two spare groups beside each bin mapper's stage flops, after the cover
  (specification, Spare cells), so that the metal-only change finds its
  groups within 75 um of every lane.
* The metal-only change also gives lane 0's staged discard the same-index
  rule, with one more ``nand4`` and ``mux2``, and may take a spare
  ``inv_2`` on an inverted copy of an offset bit as a repeater. It uses 77
  spare cells in 12 groups.
* The counter read takes the staged discard only as the select between two
  finished sums, since it arrives late through the metal-only revision's
  spare gates.
* The ECO's repair keeps a fifth of slew and load in hand.
* The derivative balances its clock trunk's taps after the tree, as the
  low-power revision does, and the speed grade moves a clock gate whose
  registers spread widely to their median, drops its trunk's west hub,
  balances its taps and sizes its latest tap's ``clkbuf_8`` cells up.

The scripts of release 1.4's ECO and metal-only change are not kept apart:
both are rerun on the new layouts by the same scripts, changed as above,
so release 1.4's layouts rebuild only at its own commit, cec1a5c.

Release 1.4.1
-------------

Release 1.4.1 changes no RTL, constraint, flow setting or layout, and its
release run rebuilt every level's final DEF byte for byte as release
1.4's (run record *Release 1.4.1 sign-off*). It changes three things of
the hand-off:

* The place-and-route tool's own commands that the metal-only revision's
  route used (its per-net layer setting and its wire shape iterator) are
  procedures of the tool's hook file in ``tools/``, and the comments that
  named the tool outside ``tools/`` name its role. Outside ``tools/`` the
  repository names none of the four tools, nor a command, option or
  message of one of them alone; OpenROAD's commands and message codes
  stay where the layout scripts use them.
* ``make signoff`` builds every layout and runs every own check one make
  at a time, each layout on its pinned 8 threads, then runs the six whole
  sign-offs side by side, ``SIGNOFF_JOBS`` at a time (3) on
  ``SIGNOFF_JOB_THREADS`` cores each (5), the longest first, then the
  power breakdown. The release run took 161 minutes against release
  1.4's 256: 91 for the layouts and own checks, 70 for the sign-offs,
  which had taken 168 one after another. It used at most 36.4 GB of
  memory and 19.6 GB of disk. Every verdict and figure is release 1.4's.
* The README is a short page. Its full table of targets and results, the
  story of each level and the full list of make targets are above
  ("Targets and results in full", "Levels", "Make targets").
