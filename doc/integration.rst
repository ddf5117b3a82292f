SHG integration notes
=====================

SHG is hardened as one flat block, ``shg``, and placed by the chip with its
long north edge against the link neighbor. This page gives what the chip
needs to place, power, clock and time the block. The ports and registers
are in :doc:`interface`, and the sizes are derived in :doc:`plan`.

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
west slot and the east slot is free. No lane pin, ``clk`` or ``rst_n``
moves between the revisions.

Power
-----

The block's supply pins are its met4 straps, ``VPWR`` and ``VGND``, 1.6 um
wide at a pitch of 50 um, running north to south. The block draws nothing
on met5, which belongs to the chip grid. The chip joins the straps where
its met5 straps cross them. The block's IR drop was analysed with feed
points every 180 um along every strap and 6 mW for each macro. It came to
0.18% on ``VPWR`` and 0.14% on ``VGND`` on the bench's workload. The chip's
own drop adds to this, so the chip keeps its share of the 3% budget
outside the block.

Clocks
------

``clk`` enters at the middle of the north edge and ``timebase_clk`` on the
west edge. The tree of ``clk`` reaches every register and the sixteen
macro clock pins. At the slow corner its insertion delay is 3.351 ns at
most and its skew 0.422 ns. The port registers (the lane intake flops,
the ``laneN_ready`` flops, the readout port stage and the
``readout_ready`` capture) arrive 3.045 ns after the pin on average at the
slow corner and 1.143 ns at the fast corner, all within 0.114 ns of that
mean. The neighbor balances its own port registers to these arrivals.

The two clocks are unrelated. The triggers, the time count and both resets
cross through synchronizers inside the block, so the chip times none of
them against a clock.

Port timing
-----------

The port budgets count from the mean clock arrival at the port registers.

==========================  ============  ============  =====================
Ports                       Base          ECO           Kind
==========================  ============  ============  =====================
``laneN_data``,             4.7 ns        6.9 ns        input delay
``laneN_valid``
``laneN_ready``             4.7 ns        6.9 ns        output delay
``readout_data``,           4.7 ns        6.9 ns        output delay
``readout_valid``,
``readout_last``
``readout_ready``           4.7 ns        6.9 ns        input delay
==========================  ============  ============  =====================

Every input is driven as by a ``sky130_fd_sc_hd__buf_4``, and every output
carries 20 fF. Each port has its own buffer inside the block.

Test
----

Scan has nine chains. Chains 0 to 7 hold the ``clk`` flops (477 or 478
each) and chain 8 the 67 ``timebase_clk`` flops. Shift runs both clocks at
40 ns with ``scan_en`` and ``test_mode`` high. In use both are held low.

Views
-----

``make views`` writes the hand-off views of the base revision into
``build/views``, and ``make eco-views`` those of the ECO into
``build/eco``. Each timing model is written in a session of its own with
only its corner loaded, from the functional constraints without the
driving cell, so every view carries its own corner. Arcs through the SRAM
rest on its typical-only timing view and are estimates.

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

As a check of the models, the clock-to-output of ``readout_valid`` at its
smallest load reads 6.24 ns at the slow corner, 3.33 ns at the typical one
and 2.13 ns at the fast one.
