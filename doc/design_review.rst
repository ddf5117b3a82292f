Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it. Each row gives the failing case that was shown, its severity,
the fix that went into the plan (or why none did), and the test or run that
covers it. Bench runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - After ``rst_n`` the sets hold random contents (all ones at gate
       level). The first event reads 0xFFFFFFFF and saturates, and a reset
       in mid-run carries old counts into the next frames.
     - high
     - The set manager zeroes all 512 words of all eight macros in
       parallel after every release, and no lane is ready until it ends.
     - Bench ``corereset`` (reset in mid-frame, next frames exact, a word
       in the first ready cycle); gate-level runs from all ones
   * - R2
     - A stop inside a dynamic frame is neither a gate nor a frame change,
       so its counts are never sent and join the next run's first frame.
     - high
     - A stop and the end of the frame table close the open set like a
       switch.
     - Bench ``frames``
   * - R3
     - A mapping write one cycle after a stop lands while events of lanes
       1 to 3 are still in the mapper.
     - medium
     - Writes after a stop are held, with lane 0 behind them, until both
       sets are free.
     - Bench ``stopwrite``
   * - R4
     - A time-base reset at a count of 2^25 can be sampled half done and
       decode as a jump of 6.7 s. A stopped ``timebase_clk`` leaves the
       flag high.
     - medium
     - Only a step of exactly one with the flag high is a tick. Anything
       else is a restart. A 16-cycle watchdog drops the running state.
     - Bench ``tbreset``
   * - R5
     - A 16-bit bin saturates within a second at the centre of a view, and
       the host can't see it.
     - medium
     - The add saturates and the header carries the count of saturated
       increments of the set.
     - Bench ``collisions``
   * - R6
     - A router that waits for four free entries in every queue gives 2.53
       increments per cycle at depth 6 and passes at depth 8.
     - medium
     - A lane stalls only when its own queue is full after this cycle's
       pop and pushes. The rate is measured at depths 6, 8 and 16.
     - ``scripts/queue_depth.sh`` in CI
   * - R7
     - With five groups spread over the north edge, the ECO's new order
       moves all 136 lane pins.
     - medium
     - Six slots, the west one free in the base, so the ECO moves only the
       readout group.
     - ``make eco-check`` (``scripts/check_pins.tcl``), comparing the base
       and ECO abstracts
   * - R8
     - A tree with the port registers 0.55 ns late passes the 0.6 ns skew
       budget and fails the 0.5 ns port-register window.
     - medium
     - The port registers get their own budget of 0.5 ns from the mean
       arrival at both corners.
     - ``scripts/clock_report.tcl``, failing on either figure
   * - R9
     - A cell limit set from an estimate that the netlist does not reach
       lets a netlist of twice the real size pass.
     - low
     - The planned size is corrected to about 16,500 cells from the first
       synthesis, and the limit is 33,000, twice that. The cell count is
       held through ``QUEUE_DEPTH`` and recorded by unit.
     - Cell counts by unit in the run records
   * - R10
     - Without a crossing entry a trigger with an input delay is taken as
       synchronous, and a single-flop sampler passes.
     - medium
     - Both triggers, the time count and its flag, and both resets are
       listed as synchronizers in the sign-off configuration.
     - Sign-off's crossings check, and its fault
       ``tests/faults/trigger_single_stage.patch``, which leaves the cardiac
       trigger one flop and must fail it
   * - S1
     - Lane 0 carries a stop, a held write and then an event. If the event
       were tagged at the port, it would be in flight behind the write that
       waits for it, and lane 0 would hang.
     - high
     - Events are tagged and counted when they leave the intake for the
       mapper, so words behind a held write belong to no set.
     - Bench ``stopwrite``
   * - S2
     - The prompt/delayed flag had no effect, so delayed events were added
       to the prompts.
     - high
     - The flag is bit 0 of the bin index. Every set holds a prompt and a
       delayed sinogram, side by side in one word.
     - Bench ``workload`` and ``config`` (both kinds checked per bin)
   * - S3
     - Events that arrive while stopped had no defined outcome: counted in
       the next run, stalling lane 0, or dropped.
     - medium
     - Outside a run every lane takes event words and discards them before
       tagging. Lane 0 still decodes configuration.
     - Bench ``stopwrite``
   * - S4
     - A second label change during a held switch could put events under
       the first change's header, or send an empty packet.
     - medium
     - One pending flip. The new set takes the label current at the flip,
       and skipped labels send no packet.
     - Bench ``switches``

Spare cells and the metal-only revision
---------------------------------------

Release 1.1 adds spare cells to the base and one metal-only change on the
ECO revision. Its plan was reviewed in the same way, and each finding below
was fixed in the plan before the work started.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - ``trans_a`` and ``trans_b`` exist only in mapper stage 1, and the
       range decision is made in stage 2 from registered fields. A 9-bit
       compare of the indices needs a new flop in every lane, which a
       metal-only change can't add, and a patch with one fails equivalence
       against the layout's registers.
     - high
     - The term is the equality of the registered 12-bit radial sum with
       ``RADIAL_OFFSET`` sign-extended, in stage 2, which holds exactly
       when the indices are equal. The RTL patch is written in that form.
     - The register check of the patched synthesis against the layout
       (``make range-registers``), and sign-off's equivalence and RTL
       checks of ``shg_metal_eco``
   * - M2
     - A budget of 2% of the cells is 329 spares. A group within 150 um of
       every logic cell then holds about 4 cells against a mix of 14
       kinds, and only 26 to 34 spares lie near the mappers against 68
       needed, 48 of them XOR-class.
     - high
     - Fixed groups of 14 cells with XOR2 and XNOR2 in pairs, placed
       denser where the logic is, about 4 to 5% of the cells.
     - The spare report on the routed base (``make spare-report``), and
       the metal-only script's count of spares used and left near each
       mapper
   * - M3
     - A drive-1 four-input NOR reaches the 1.5 ns slew limit at about
       21 fF at the slow corner, 85 to 134 um of wire. A 150 um leg between
       groups gives 1.6 to 2.3 ns, and a metal-only change can't upsize.
     - medium
     - Every spare gate has drive 2, each group has a drive-4 buffer, and
       the specification states the reach of each kind.
     - The slew and load check of every new net at the slow corner in the
       metal-only script, and sign-off's slack and electrical checks of
       ``shg_metal_eco``
   * - M4
     - A long return leg to a flop input breaks the antenna rule (about
       91 um on met1 and met2 or 40 um on met3 and met4 without a diode),
       and an added diode changes the base layers. The router also moves
       neighbouring and clock wires, as release 1.0's ECO did (insertion
       delay 3.049 to 3.055 ns).
     - high
     - A diode in every group and layer changes first. Only the change's
       nets are routed, with every other net held as special wiring, and
       their wiring is spliced back.
     - Sign-off's frozen check (base layers) and antenna check of
       ``shg_metal_eco``, the net-by-net comparison of the clock wiring
       (equal), and the clock report at ss and ff against the start's,
       which differs by up to 3 ps through the coupling of the new wires
       and stands in the pending list
   * - M5
     - The bench already has the twelve runs that sign-off allows, so a
       thirteenth run for the new pairs fails the bench check.
     - medium
     - The same-index pairs join an existing run, on every lane, alone and
       mixed with events in range, and the sustained rate is measured again
       on the patched RTL.
     - Sign-off's design and bench checks of ``shg_metal_eco``, and the
       rate at depths 6, 8 and 16 on the patched RTL

Release 1.2: the 100 MHz speed grade
------------------------------------

The speed grade ``shg_fast`` runs the metal-only revision's RTL at 10 ns in
a new layout (specification, Speed grade). Its plan was reviewed in the
same way.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - A register stage after the router, whose room counts only the
       queue's occupancy and this cycle's pop, overruns a full queue. At
       ``QUEUE_DEPTH`` 6, with all four lanes on bank 0 and the queue at 4,
       the router takes 3, 4 and 2 entries in three cycles, and the queue
       ends with eight entries in six slots. Two increments are
       overwritten, the 3-bit occupancy wraps, and the closed set never
       drains.
     - high
     - The specification states the rule for any such stage: a lane's
       room counts the stage's entries as taken, and the drained decision
       counts them in flight. No stage was added, because the routed
       layout at 10 ns closes the lane-to-queue paths. On run F1 the queue
       groups read +1.070 ns (``entry_set``), +1.118 ns (``entry_half``),
       +1.226 ns (``tail``), +1.394 ns (``used``) and +1.421 ns
       (``entry_addr``).
     - The locked bench's workload at depths 6, 8 and 16 through
       ``scripts/queue_depth.sh``, and sign-off's slack check of
       ``shg_fast``. No stage exists, so the proof of its room count that
       the review asked for has nothing to prove.
   * - G2
     - The first list of paths to close at 10 ns was read from the 75 MHz
       slack and left out the Gray decode (+1.314 ns at 13.333 ns on run
       27, so -2.02 ns at 10 ns), the respiratory R-R average (+1.405 ns on
       run 25, -1.93 ns) and the ECO's readout outputs (+1.149 ns at
       6.9 ns on E6, -0.48 ns at 5.2 ns).
     - high
     - The released layouts were timed at 10 ns with every endpoint group.
       Synthesis at 10 ns closes all three without RTL work: on run F1 the
       Gray decode reads +1.115 ns, the respiratory average +1.038 ns and
       the readout outputs +0.820 ns.
     - The run record *Speed grade: the released layouts at 10 ns*, and
       sign-off's slack check of ``shg_fast``
   * - G3
     - The plan's clock and region choices repeated trials that had broken
       limits. Run 16 gave the tree builder extracted wire figures and
       routed at 3.971 ns of insertion delay, and run 32 fenced the
       pipelines and gave 0.751 ns of skew and 1,869 tracks of overflow.
     - medium
     - Measured figures go to the placed timing only. The tree builder's
       setting and every region are accepted only on a routed trial tree
       with the designed trunk, judged on slack, insertion delay, skew,
       the port window and overflow together. So judged, the builder on
       measured figures (run W3, 0.688 ns of skew) and three fenced
       floorplans (runs FP1 to FP3) were turned down, and one delay stage
       fewer in the trunk (run FP4) was taken. The tree stage's clock
       estimate keeps the extraction rules, which came within 0.14 ns of
       the routed insertion delay, while one measured clock figure read
       twice the routed skew. After the tree, though, the measured signal
       figures end the rules for the clock wires too, and the repair sees
       the insertion about 0.45 ns early at ss.
     - The run records *Speed grade: wire figures and correlation* and
       *Speed grade: floorplan trials*
   * - K1
     - At 60% and 2.0:1 the core is about 2,858 um by 1,431 um and leaves
       about 125 um beside the four columns, and the 4.20 mm2 cap allows
       at most about 134 um. The trunk's pin taps take about 29 um in each
       inner channel and 19 um at the west end. Each inner channel then
       carries its bank's write bus and seven bits of the next bank's
       ``addr1``, all macro inputs that the route keeps off met4, and the
       plan's count of met2 and met4 tracks overstated their room by half.
     - high
     - The outline is 2.2:1. Every channel and band is sized from the
       nets across it on the routed base, with macro-input nets against
       met2 alone and the width of a clock tap taken off, to a fill of
       70% at most: 44, 48, 100, 68 and 6.8 um across, 30, 244.4 and
       255.3 um down. The 2.0:1 plan fails in twelve of thirteen regions.
     - The channel table in the specification (Compact derivative,
       Channels and bands), ``make channel-count``, and global routing
       with no overflow on runs C3 to C5 (run record *Compact derivative:
       floorplan runs*)
   * - K2
     - At 2.2:1 the readout stage at the west end would lie about 958 um
       from its nearest register tap, and intakes 0 and 3 about 762 um.
       The speed grade's trial FP1, whose taps moved over set 0's row, gave
       4.093 ns of insertion, 1.580 ns of skew and 0.904 ns at the port
       registers, and FP2 and FP3 failed too.
     - high
     - The port stages keep the free placement, and the derivative's
       trunk is tuned on its routed layout. No stage was moved toward its
       pins, so no trial tree with north taps by band was needed.
     - The clock report at ss and ff on run C5: insertion 3.138 and
       1.199 ns, skew 0.479 and 0.182 ns, port registers 0.295 and 0.106 ns
       from the mean
   * - K3
     - The floorplan stage had no hook, ``flow/macros.tcl`` fixed 150 um
       channels (at a core of 3,000 um the column margin is -91 um), the
       floorplan check failed any utilization outside 45 +- 2% and any
       orientation but MX and R0, and the released feed points reach
       y = 1,620 um, above a die of 1,384 um.
     - medium
     - The floorplan stage takes its scripts, the outline its utilization
       and aspect ratio, the tree stage its trunk script, and the
       floorplan check its utilization, aspect, channels and orientations,
       from variables whose defaults are the released values. The
       derivative has its own feed points.
     - The four released layouts rebuilt after the change with their
       final DEFs equal to release 1.2.1's, ``make compact-floorplan-test``
       (the check fails on the base's floorplan held to the derivative's
       outline), and sign-off's IR check on the derivative's own feed
       points
   * - K4
     - CI took 22.5 minutes with four levels, and the derivative adds a
       synthesis, a placement, a floorplan check, equivalence and an early
       sign-off, about 2 minutes more.
     - medium
     - The landing checks run as independent jobs, four at a time, and
       each level's checks run in one make of its own flow.
     - The recorded dry run of ``.ci/run`` in a fresh clone with an empty
       ``HOME``: 492 s on a quiet machine, 477 s beside the release run
       (run record *Release 1.3 sign-off*)


Release 1.4: the low-power revision
-----------------------------------

The low-power revision ``shg_lowpower`` gates the derivative's macro ports
and register groups. Its plan was reviewed in the same way, with the
derivative's RTL, trunk scripts, macro model and Liberty at hand.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The last increment of a frame writes word 0 of bank 0 and the port
       0 gate then closes, so the macro never registers the deselect. In
       the macro model the write stays registered, and the streamer's read
       of word 0 collides and returns random data. In the macro the
       registered row's word line stays on.
     - high
     - Each macro port's enable is its select or the select of the cycle
       before, held in a flop of the SRAM wrapper that is set in reset.
     - Bench ``collisions`` and ``bankloop``, and the planted fault
       ``tests/faults/macro_gate_no_hold.patch``, which drops the held
       cycle and which sign-off's faults check sees caught by
       ``collisions``. The bench sees only the write port's held cycle,
       since the macro model ignores a read registered while its clock
       stands.
   * - P2
     - Columns 0 and 3 have no delay stage to give up, so a gate of 0.30
       to 0.35 ns on every macro pin pushes skew to 0.59 to 0.70 ns.
     - high
     - The trunk drops its delay stages, and a step after the tree delays
       every tap that comes early by 0.25 ns or more, from the built tree.
       A tree is accepted only on a routed trial that meets insertion,
       skew, the port window and fast-corner hold. Measured, the gated
       registers, not the macro pins, set the tree: nearly four in five
       registers sit behind gates, and gated branches are 0.6 to 1.6 ns
       deep, so the gates got taps of their own ahead of the register
       taps.
     - ``make lowpower-clock-report`` on run L10 (3.494 ns insertion,
       0.523 ns skew, 0.181 ns at the port registers at ss), and runs L1
       to L10 in the run record *Low-power revision: clock tree runs L1
       to L10*
   * - P3
     - The trunk scripts find the pin taps' heights from ``clk0`` pins on
       ``clk``, so with gated macros the tree stage stops, and they send
       every gate to one gates tap, about 150 gates on one ``clkbuf_16``
       (2.0 ns of slew at ss).
     - high
     - ``CLOCK_PIN_HEIGHTS`` and ``CLOCK_GATE_TAPS`` choose the source of
       the pin heights and the gates' taps, with the released behaviour
       as their defaults. With ``sinks``, macro gates go to the pin taps
       and register gates to the gates taps of their band, each with a
       tree.
     - The five released layouts rebuilt after each change of the trunk
       and tree scripts, with final DEFs equal to release 1.3's, and the
       revision's tree stage and clock report
   * - P4
     - The streamer's capture and queue registers also carry the three
       header words and the two reply words, which set no bank read, so a
       stage gated by the read holds a stale word and the configuration
       run fails at its first reply.
     - medium
     - Each streamer stage is gated by its own valid.
     - Bench ``config``, ``switches`` and ``workload`` on the gated RTL
