SHG integration notes
=====================

SHG is hardened as one flat block, ``shg``, and placed by the chip with its
long north edge against the link neighbor. This page gives what the chip
needs to place, power, clock and time the block, and what the block leaves
to the chip. The ports and registers are in :doc:`interface`, and the sizes
are derived in :doc:`plan`.

Revisions
---------

The block exists in three revisions, a speed grade, a compact derivative
and a low-power revision of the derivative. The base is the
layout of run 36, which carries 77 groups of spare cells in its base
layers. The ECO revision (run 37) is made from the base's routed database
by a change of pins, port buffers and wires that moves the readout bus to
the west slot and meets the link neighbor's final budgets of 6.9 ns. The
metal-only revision (run M2) is made from the ECO revision's routed
database in metal alone, with 77 of the spares, and rejects a pair whose
crystals share a transaxial index (:doc:`plan`, "Bin mapping"). The speed
grade ``shg_fast`` (run FP5) is the metal-only revision's RTL laid out anew
for a ``clk`` of 10.0 ns (:doc:`plan`, "Speed grade"), and the compact
derivative ``shg_compact`` (run C6) the same RTL laid out at 75 MHz on an
outline a quarter smaller (:doc:`plan`, "Compact derivative"). The
low-power revision ``shg_lowpower`` (run L11) is the derivative with clock
gates on its macro ports and on its register groups that seldom load, on
the derivative's outline and pins (Low-power revision, below). All six
layouts are new in release 1.5, built from the mended RTL, and were signed
off in its release run.

===========  ==========================  =========  ===========  ==================
Revision     Readout bus                 ``clk``    Lane and     Sign-off
                                                    readout
                                                    budgets
===========  ==========================  =========  ===========  ==================
Base         East slot of the north      13.333 ns  4.7 ns       S14, SIGNOFF PASS
             edge
ECO          West slot of the north      13.333 ns  6.9 ns       E12, SIGNOFF PASS
             edge
Metal-only   As the ECO                  13.333 ns  6.9 ns       M-S9, SIGNOFF
                                                                 PASS
Speed grade  As the ECO                  10.0 ns    5.2 ns       F-S8, SIGNOFF
                                                                 PASS
Compact      As the ECO, on a shorter    13.333 ns  6.9 ns       K-S5, SIGNOFF
             north edge                                          PASS
Low-power    As the compact derivative   13.333 ns  6.9 ns       L-S5, SIGNOFF
                                                                 PASS
===========  ==========================  =========  ===========  ==================

The chip integrates the metal-only revision, because of the 75 MHz
revisions only it has the neighbor's final pin order and budgets and the
range rule of its final coincidence sorter. Its pins, abstract, outline, supply straps and cells
are the ECO revision's, so a chip that has placed the ECO revision takes it
with new interconnect masks only. The base and the ECO revision are kept as
the references that the pin checks and the frozen checks compare against.
At 100 MHz the speed grade goes into the same slot (Speed grade, below).
All six levels passed the release run of release 1.5 (S14, E12, M-S9,
F-S8, K-S5 and L-S5). Release 1.5 changes every view that
the chip reads but the pins, outlines, supply straps and port budgets:
every level has new base layers, a new netlist and new timing views. The
pin sections of the base's, the ECO's and the metal-only revision's DEF
equal release 1.4's, and the abstract checks hold the other levels' pins
to the ECO revision's and the derivative's as before.

Outline and pins
----------------

The die is 3,320.28 um by 1,672.80 um, with the core 10 um inside it. Every
signal pin is on the die edge.

===============  ========  ==============================  =================
Group            Layer     Position, x from the west edge  Order
===============  ========  ==============================  =================
free slot        met2      0 to 553.4 um (north)           none in the base
lane 0           met2      553.4 to 1,106.8 um (north)     data 0..31, valid,
                                                           ready
lane 1           met2      1,106.8 to 1,660.1 um (north)   as lane 0
lane 2           met2      1,660.1 to 2,213.5 um (north)   as lane 0
lane 3           met2      2,213.5 to 2,766.9 um (north)   as lane 0
readout          met2      2,766.9 to 3,320.3 um (north)   data 0..31, valid,
                                                           last, ready
``clk``          met2      1,658.8 um (north)              at the middle
``rst_n``        met2      1,661.5 um (north)              at the middle
west group       met3      west edge, north to south       triggers, time
                                                           base, scan_in,
                                                           scan_out,
                                                           scan_en,
                                                           test_mode
===============  ========  ==============================  =================

Each group's pins are spread evenly over its slot, in ascending bit order
from west to east. In the ECO revision the readout group takes the free
west slot and the east slot is free. The metal-only revision and the
speed grade keep the ECO revision's pins, and no lane pin, ``clk`` or
``rst_n`` moves between any of them.

Power
-----

The block's supply pins are its met4 straps, ``VPWR`` and ``VGND``, 1.6 um
wide at a pitch of 50 um, running north to south, with further met4 bars
along the west and east sides of each SRAM. The block draws nothing on
met5, which belongs to the chip grid. The chip joins the straps where its
met5 straps cross them, and the via stacks from met5 down to met4 are the
chip's.

The block's IR drop was analysed with the chip's met5 straps assumed to
run east to west, ``VPWR`` and ``VGND`` alternating every 90 um, so each
net has a strap every 180 um. Measured from the south edge of the die, the
``VPWR`` straps lie at y = 90 um, 270 um and so on up to 1,530 um, and the
``VGND`` straps at y = 180 um, 360 um and so on up to 1,620 um. The feed
points are where these cross the block's met4 straps of the same net,
which gives 432 points on 72 ``VPWR`` straps and 401 points on 75 ``VGND``
straps. Straps that stop at an SRAM get fewer points than those that run
the full height. The speed grade's grid gives the same points
(``make fast-power-sources``, run FP5). The analysis holds every feed point
at its ideal voltage and counts 6 mW for each macro at 75 MHz and 8 mW in
the speed grade, whose macros are accessed a third more often.

==========  ==================  ==================  ==================  ==================
Rail        S14 (base)          E12 (ECO)           M-S9 (metal-only)   F-S8 (speed grade)
==========  ==================  ==================  ==================  ==================
``VPWR``    3.32 mV, 0.18%      3.32 mV, 0.18%      3.32 mV, 0.18%      4.43 mV, 0.25%
``VGND``    2.53 mV, 0.14%      2.53 mV, 0.14%      2.53 mV, 0.14%      3.37 mV, 0.19%
==========  ==================  ==================  ==================  ==================

The three revisions therefore use 0.18% of the 3% budget on the worse
rail, and the chip keeps 2.82% for its own grid, from the supply pads down
to the crossing points. The speed grade uses 0.25%, which leaves the chip
2.75%. If the chip's met5 straps end up at another pitch or
offset, the figure no longer holds. The pitch and offsets must then be
changed in ``scripts/power_sources.tcl``, the feed points written again
with ``make power-sources``, and sign-off's drop analysis run again.

Metal fill
----------

The block contains standard-cell fill only (``sky130_fd_sc_hd__fill_*``,
no decap cells) and no metal fill shapes on any layer. The sign-off DRC
ran the kit's KLayout deck on the merged GDS with its density rules off,
since the sign-off configurations of all six levels leave them disabled.
At the release sign-offs of release 1.5 (S14, E12, M-S9, F-S8, K-S5 and
L-S5) the deck gave no marker, and each notes that density was not
checked. The deck's front-end, back-end and
grid rules were checked, with pin shapes counted as metal, but neither the
minimum nor the maximum density of any layer was. The SRAMs were black
boxes in every run, so their insides were not checked either.

Metal fill and the density check are left to the chip. The abstract
obstructs the whole block on every layer from nwell to met4, so a fill
step that works from the abstract leaves the block empty. Fill must be
added on the merged GDS, where the block's own shapes are visible, and the
density rules must be run on the chip's final GDS.

Clocks
------

``clk`` enters at the middle of the north edge and ``timebase_clk`` on the
west edge. The tree of ``clk`` reaches every register and the sixteen
macro clock pins. The port registers are the lane intake flops, the
``laneN_ready`` flops, the readout port stage and the ``readout_ready``
capture, 308 in all. The neighbor balances its own port registers to the
mean arrival at these.

Neither the ECO nor the metal-only change touched the tree, and their
figures differ from the base's by 8 ps at most. The figures come from
``make clock-report`` and ``make metal-clock-report`` (which reports the
ECO revision too) in the release run of release 1.5. Times are in ns from
the ``clk`` pin.

===============================  ========  ========  ========  ========  ==========  ==========
Figure                           Base ss   Base ff   ECO ss    ECO ff    Metal ss    Metal ff
===============================  ========  ========  ========  ========  ==========  ==========
Insertion delay, largest         3.089     1.178     3.095     1.180     3.091       1.178
Skew, macro pins included        0.516     0.200     0.515     0.200     0.514       0.200
Port registers, mean arrival     2.754     1.048     2.762     1.050     2.759       1.049
Port registers, farthest from    0.147     0.054     0.146     0.054     0.144       0.054
the mean
===============================  ========  ========  ========  ========  ==========  ==========

The slow corner is ``ss_100C_1v60`` and the fast one ``ff_n40C_1v95``.

The speed grade has a tree of its own, built on its new placement from the
designed trunk less the delay stage of the register tap at the west margin
and the west hub, with the configuration's widely spread gate moved to its
registers, the taps balanced after the tree and the latest tap's
``clkbuf_8`` cells sized up. Its figures come from ``make
fast-clock-report`` in the own checks on run FP5, with the same 308 port
registers.

===============================  ==============  ==============
Figure                           Speed grade ss  Speed grade ff
===============================  ==============  ==============
Insertion delay, largest         3.497           1.315
Skew, macro pins included        0.466           0.191
Port registers, mean arrival     3.275           1.221
Port registers, farthest from    0.222           0.096
the mean
===============================  ==============  ==============

The speed grade's mean arrival is 0.52 ns later than the metal-only
revision's at the slow corner, and its port registers spread about half as
far again around it. The farthest is ``u_intake0.head_data[30]`` at both
corners. A chip that takes the speed grade must balance the neighbor's
port registers to the speed grade's own mean arrival.

The two clocks are unrelated. The triggers, the time count and both resets
cross through synchronizers inside the block, so the chip times none of
them against a clock.

Port timing
-----------

The port budgets count from the mean clock arrival at the port registers.

==========================  ========  ===========  ===========  ==============
Ports                       Base      ECO and      Speed grade  Kind
                                      metal-only
==========================  ========  ===========  ===========  ==============
``laneN_data``,             4.7 ns    6.9 ns       5.2 ns       input delay
``laneN_valid``
``laneN_ready``             4.7 ns    6.9 ns       5.2 ns       output delay
``readout_data``,           4.7 ns    6.9 ns       5.2 ns       output delay
``readout_valid``,
``readout_last``
``readout_ready``           4.7 ns    6.9 ns       5.2 ns       input delay
==========================  ========  ===========  ===========  ==============

The neighbor's final list raises only the lane inputs and the readout
outputs to 6.9 ns, and keeps 4.7 ns on the handshakes that run the other
way. The ECO's functional constraints apply 6.9 ns to ``laneN_ready`` and
``readout_ready`` as well, because they share the lane and readout budgets
of the block's constraints. The block therefore meets a tighter budget on
the four ``laneN_ready`` outputs and on ``readout_ready`` than the list
asks for, and the chip may give the neighbor up to 6.9 ns on those paths
too. Sign-off only requires the constraints to be no easier than the
list, so the 6.9 ns budgets on the handshakes pass it.

The speed grade keeps the neighbor's share of the period. Its final stage
takes 6.9 ns of 13.333 ns, 52%, and its logic scales with the clock, so at
10.0 ns the share is 5.2 ns. The speed grade's constraints apply it to all
four kinds of port, in both directions. On run FP5 the worst slacks at the
slow corner are these (lanes from the pipeline report, readout outputs
from sign-off F-S8's worst output path).

==========================  ===========  ===============================================
Ports                       Slack        Worst path
==========================  ===========  ===============================================
``laneN_data``,             +1.188 ns    ``lane3_data[15]`` to ``u_intake3.head_data``
``laneN_valid``
``laneN_ready``             +2.190 ns    ``u_intake3.ready_q`` to ``lane3_ready``
``readout_data``,           +1.409 ns    ``u_streamer.readout_data`` to
``readout_valid``,                       ``readout_data[26]``
``readout_last``
``readout_ready``           +0.678 ns    at least the block's worst setup slack; not
                                         reported apart
==========================  ===========  ===============================================

Every input is driven as by a ``sky130_fd_sc_hd__buf_4``, and every output
carries 20 fF. Each port has its own buffer inside the block.

Test
----

Scan has nine chains. Chains 0 to 7 hold the ``clk`` flops (477 or 478
each) and chain 8 the 67 ``timebase_clk`` flops. Shift runs both clocks at
40 ns with ``scan_en`` and ``test_mode`` high. In use both are held low.
The speed grade has the same chains and lengths, and the scan flush of its
final netlist shifts every chain's pattern without error (run FP5).

Views
-----

``make views`` writes the hand-off views of the base into ``build/views``,
``make eco-views`` those of the ECO into ``build/eco/views``, ``make
metal-views`` those of the metal-only revision into ``build/metal/views``,
and ``make fast-views`` those of the speed grade into ``build/fast/views``.
The folders hold the same files, made the same way from each revision's
database and its own constraints (the ECO's with the 6.9 ns budgets, which
the metal-only revision shares, and the speed grade's with the 10.0 ns
clock and the 5.2 ns budgets). Each timing model is written in a session
of its own with only its corner loaded, from the functional constraints
without the driving cell, so every view carries its own corner. Arcs
through the SRAM rest on its typical-only timing view and are estimates.

=======================================  =====================================================
File                                     Contents
=======================================  =====================================================
``shg.gds``                              Merged layout, pin shapes on the drawing datatype
``shg.lef``                              Abstract: signal pins, obstructions from nwell to
                                         met4, ``VPWR`` and ``VGND`` as met4 strap pins
``shg.v``                                Final netlist without fill, decap and tap cells
``shg_ss_100C_1v60.lib`` and the         Timing models of the slow, typical and fast corners
``tt_025C_1v80`` and ``ff_n40C_1v95``
models
``shg_ss_100C_1v60.spef`` and the        Parasitics extracted with sky130A's maximum, nominal
typical and fast ones                    and minimum rules
``shg_func.sdc``, ``shg_shift.sdc``      Constraints of each mode, port delays resolved
                                         against the built tree
=======================================  =====================================================

As a check of the models, we read the rising clock-to-output of
``readout_valid`` at its smallest clock slew and load from each Liberty
file. The figures come from the views of the layouts of commit 49d4d8f
(runs 36, 37, M2 and FP5), built by ``make views``, ``make eco-views``,
``make metal-views`` and ``make fast-views``.

==============  ============  ============  ============
Revision        ss_100C_1v60  tt_025C_1v80  ff_n40C_1v95
==============  ============  ============  ============
Base            6.36 ns       3.39 ns       2.17 ns
ECO             6.97 ns       3.74 ns       2.41 ns
Metal-only      6.97 ns       3.74 ns       2.41 ns
Speed grade     5.27 ns       2.82 ns       1.84 ns
==============  ============  ============  ============

Over all 46 outputs timed on ``clk``, the fast model's clock-to-output is
0.341 to 0.364 times the slow model's in the revisions and the speed
grade. The targets stop with an error if any output's fast figure exceeds
0.8 of its slow one. The ECO's ``readout_valid`` is 0.61 ns slower at the
slow corner than the base's, since the readout outputs now run to the west
end of the block. The speed grade's is 1.70 ns faster than the metal-only
revision's, on the same pins.

Metal-only revision
-------------------

Release 1.1 adds ``shg_metal_eco``, in which a pair whose crystals share a
transaxial index is out of range (:doc:`plan`, "Bin mapping"). It is made
on the ECO revision's routed database by ``make metal``, from spare gates
that the base places for this purpose, and changes only interconnect: every
cell, fill included, stays where the ECO revision placed it. Each of the
four mappers compares its registered radial sum with the offset in 18
spare gates, lane 0 gives its staged discard the same rule in two more,
and a further three spares add drive on the longer new nets, 77 in all.
The change is drawn over the layout in ``layout_metal_eco.png``.

.. image:: layout_metal_eco.png
   :width: 600
   :alt: The mappers' area of the routed block with the change's wires in
         red and the 77 spare cells used in green

For the chip, nothing changes at the boundary. ``make metal-views`` writes
the same files as ``make eco-views`` into ``build/metal/views``, and fails
unless the metal-only abstract equals the ECO revision's pin by pin, with
the same obstructions. The pins, the outline, the supply straps and the
port budgets are the ECO revision's. The chip takes these views in place of
the ECO revision's when it integrates ``shg_metal_eco``:

==========================================  ====================================
File in ``build/metal/views``               Differs from the ECO revision's
==========================================  ====================================
``shg.lef``                                 no
``shg.gds``                                 met1 to met4, their cuts and mcon
                                            only
``shg.v``                                   the 77 spares' connections and
                                            the driver of
                                            ``lane0_staged_discard``
``shg_*.lib``                               port arcs move with the clock
                                            arrivals
``shg_*.spef``                              the change's nets and their neighbours
``shg_func.sdc``, ``shg_shift.sdc``         no
==========================================  ====================================

The clock nets keep their wiring exactly, but the new wire beside them
changes their coupling, so the mean clock arrival, from which the port
budgets count, is 3 ps earlier at the slow corner (2.759 ns) and 1 ps
earlier at the fast one (1.049 ns). Insertion delay moves by 4 ps and skew
by 1 ps at most. A chip that
balances the neighbor's port registers to the ECO revision's mean arrival
is off by that much. The figures and the open items are in the run record
*Metal-only revision: same-index pairs out of range*.

Speed grade
-----------

Release 1.2 adds ``shg_fast``, which runs ``clk`` at 10.0 ns. It is the
metal-only revision's RTL, with the same-index rule, laid out anew by the
base's flow (run FP5 in release 1.5) with the speed grade's constraints
and the ECO revision's pin slots. The placer places the logic freely, and
the clock tree is the designed trunk with the speed grade's own steps
(Clocks, above). The speed grade's figures on this page come from its
whole sign-off F-S8 and from the own checks on run FP5 (``make
fast-own-checks``), both in release 1.5's release run.

.. image:: layout_fast.png
   :width: 600
   :alt: The speed grade's routed block: logic gathered at the middle of
         the north band and of the middle channel, pins on the north and
         west edges

For the chip, the outline, the pins, the supply straps and the abstract
are those of the ECO and metal-only revisions, so the chip swaps views to
take the speed grade and moves nothing. What changes is timing and power.
The chip must run ``clk`` at 10.0 ns, give the neighbor 5.2 ns on the lane
and readout ports in both directions, balance the neighbor's port registers
to the speed grade's mean arrival (3.275 ns at the slow corner), and count
8 mW for each macro. ``make fast-views`` fails unless the speed grade's
abstract equals the ECO revision's pin by pin, with the same obstructions.
The antenna figures of the pins are left out of that comparison, since
they follow the wiring behind each pin, and the chip's antenna check must
therefore read them from the speed grade's own abstract. The chip takes
these views in place of the metal-only revision's:

==========================================  ====================================
File in ``build/fast/views``                Differs from the metal-only
                                            revision's
==========================================  ====================================
``shg.lef``                                 the antenna figures of the pins only
``shg.gds``                                 every layer, a new layout in the
                                            same outline
``shg.v``                                   a new netlist, 17,210 cells by
                                            synthesis
``shg_*.lib``                               every arc, from the new layout
``shg_*.spef``                              every net
``shg_func.sdc``, ``shg_shift.sdc``         a 10.0 ns ``clk`` in ``func``, 5.2 ns
                                            budgets in both modes, resolved
                                            against the new tree
==========================================  ====================================

On the workload at the typical corner the speed grade draws 140.94 mW
(F-S8), against 104.1 mW for the metal-only revision, most of it the
macros' estimate. Its static drop is given under Power, and its clock and
port figures under Clocks and Port timing. It is signed off in F-S8, with
its bench, gate-level runs, coverage and mutants at 10 ns.

The speed grade carries 78 spare groups of 14 cells, placed by the same
rule as the base's 77, but its logic is packed closer around the middle
channel, so fewer groups lie near the bin mappers. Mappers 0 and 1 have
two and three groups within 150 um of their ``s2_in_range`` flop, against
eight or nine in the base. With three groups for each mapper, taken in
turn as for the metal-only revision, the farthest lies 145.7 to 232.3 um
from its mapper's flop, against 64.9 to 122.7 um in the base (``make
fast-spare-report`` and ``make spare-report``).

A metal change in the speed grade's mappers is therefore possible, but
its wires are longer. Within the SDC's 1.5 ns slew limit at the slow
corner, a spare ``xor2_2`` drives about 330 um of met2 and an ``xnor2_2``
about 300 um, and a ``nor4_2`` only about 100 um (:doc:`plan`, "Spare
cells"). Such a change would take its reduction gates (``nor4_2``,
``nand4_2``) from the group nearest each flop, and run the legs to and
from the far groups on met3, where the compare gates reach 410 to 440 um,
or through a group's ``buf_4``. The delay of those legs comes
off the flop's setup slack at 10 ns, which was 2.91 to 4.75 ns on the four
``s2_in_range`` flops of release 1.4's layout FP4 and was not measured
again on FP5. The change would need its own route and sign-off, as the
metal-only revision had.

Compact derivative
------------------

The derivative ``shg_compact`` has the metal-only revision's function and
port behaviour, the ECO revision's pin order and budgets, and its own
outline of 3,019.44 um by 1,384.48 um (4,180,354 um2, 24.7% less than the
released 5,554,164 um2). It is a new layout with new base layers, so a chip
takes it in place of the metal-only revision only at a new placement of
the block, not by a change of masks. Its north edge is 300.84 um shorter
and its west edge 288.32 um shorter, and the neighbor's port registers and
wiring must follow the new pin positions.

===============  ========  ==============================  =================
Group            Layer     Position, x from the west edge  Order
===============  ========  ==============================  =================
readout          met2      0 to 503.2 um (north)           data 0..31, valid,
                                                           last, ready
lane 0           met2      503.2 to 1,006.5 um (north)     data 0..31, valid,
                                                           ready
lane 1           met2      1,006.5 to 1,509.7 um (north)   as lane 0
lane 2           met2      1,509.7 to 2,013.0 um (north)   as lane 0
lane 3           met2      2,013.0 to 2,516.2 um (north)   as lane 0
free slot        met2      2,516.2 to 3,019.4 um (north)   none
``clk``          met2      1,508.1 um (north)              at the middle
``rst_n``        met2      1,511.3 um (north)              at the middle
west group       met3      west edge, 1,329.1 um down to   as the ECO
                           55.4 um
===============  ========  ==============================  =================

``make compact-views`` writes its views into ``build/compact/views`` from
the ECO revision's constraints, and holds its abstract to the ECO
revision's: every pin is on the same edge and layer, and the pins of each
edge come in the same order (``scripts/compare_pin_order.tcl``). The pin
positions differ, since the slots divide the shorter edge.

Its supply pins are its own met4 straps. The IR drop was analysed on 266
``VPWR`` and 207 ``VGND`` feed points, where met5 straps every 180 um, as
in Power, cross them (``signoff/shg_compact_power_sources.toml``). Sign-off
K-S5 gave a static drop of 3.47 mV (0.19%) on ``VPWR`` and 3.13 mV
(0.17%) on ``VGND``, with 6 mW for each macro, and
105.43 mW on the workload at tt.

The tree is the derivative's own, with its taps balanced after the tree.
The clock report on run C6 gave:

================================  ==========  ==========
Figure                            Compact ss  Compact ff
================================  ==========  ==========
Insertion delay, largest          3.468       1.312
Skew, macro pins included         0.445       0.187
Port registers, mean arrival      3.203       1.202
Port registers, farthest from     0.236       0.091
mean
================================  ==========  ==========

The mean arrival at the port registers is 0.44 ns later at ss than the
metal-only revision's (2.759 ns), and the neighbor balances its own port
registers to it.

At the slow corner the readout outputs keep +1.877 ns at 6.9 ns (against
+0.728 ns in the metal-only revision) and the lane inputs +2.762 ns
(``lane2_valid``, pipeline report). The block's worst setup slack is
+0.601 ns, from stage W of bank 0 to the set manager's in-flight count,
and its worst hold slack +0.056 ns at the fast corner, on a scan path.

The scan chains, their lengths and the scan ports are the ECO revision's,
and the scan flush of the derivative's final netlist shifts every chain's
pattern without error. It carries 79 spare groups of 14 cells (1,106
cells), with every logic cell within 123.2 um of a group. With three
groups for each mapper, the farthest lies 73.1 to 179.5 um from its
mapper's stage-2 flop (mapper 1), and 60 of the groups lie in the middle
channel.

Low-power revision
------------------

The low-power revision ``shg_lowpower`` is the compact derivative with
clock gates on its macro ports and on the register groups that hold for
most cycles (:doc:`plan`, "Low-power revision"). Its ports, their behaviour
and latencies, its outline, pins, grid and port budgets are the
derivative's, so a chip that has placed the derivative takes it by
swapping views, with no change of placement or wiring at the top. It is
a new layout with new base layers (run L11 in release 1.5).

``make lowpower-views`` writes its views into ``build/lowpower/views`` from
the ECO revision's constraints, as for the derivative, and holds its
abstract to the derivative's pin by pin (``scripts/compare_lef.tcl``): all
199 pins and the obstructions are equal, leaving out the pins' antenna
figures, which follow the wiring behind them.

Its supply pins are the derivative's met4 straps, and its IR drop was
analysed on the derivative's 266 ``VPWR`` and 207 ``VGND`` feed points
(``make lowpower-power-sources`` checks that its grid gives the same
list). Sign-off L-S5 gave a static drop of 3.36 mV (0.19%) on ``VPWR`` and
1.86 mV (0.10%) on ``VGND`` with 6 mW for each macro, and 82.57 mW on the workload at tt, against the derivative's
105.43 mW. The chip's power budget for the block can drop by 22.9 mW. The macros' power is the
specification's 6 mW each plus what the SRAM's typical Liberty gives for
its clock pins, so every macro figure is an estimate.

The tree is the revision's own. The clock report on run L11 gave:

================================  ============  ============
Figure                            Low-power ss  Low-power ff
================================  ============  ============
Insertion delay, largest          3.462         1.292
Skew, macro pins included         0.360         0.156
Port registers, mean arrival      3.265         1.207
Port registers, farthest from     0.083         0.050
mean
================================  ============  ============

The mean arrival at the port registers is 62 ps later at ss than the
derivative's (3.203 ns), so the neighbor's port registers must be
balanced to the revision's figure when it takes the derivative's place.
At the slow corner the readout outputs keep +2.015 ns at 6.9 ns and the
lane inputs +2.496 ns (``lane0_valid``, pipeline report). The block's
worst setup slack is +1.031 ns, from lane 3's head word into its mapper's
first stage, and its
worst hold slack +0.069 ns at the fast corner, from ``lane3_data[15]``
into the gated skid word of lane 3, whose clock arrives behind a gate.

The scan chains keep their count, order rule and ports (nine chains, 480
flops at most), and the scan flush of the revision's final netlist shifts
every chain's pattern without error. Every clock gate's test enable is
``scan_en``, so in shift every register and macro port is clocked. It
carries 80 spare groups of 14 cells (1,120 cells), with every logic cell
within 127.6 um of a group, the macro clock gates beside the macros
included.
