Low-power revision: where the derivative's power goes
=====================================================

The low-power revision ``shg_lowpower`` starts from the compact derivative
``shg_compact``, which draws 105.07 mW on the workload at tt in its release
sign-off K-S2. Before anything changes we split that figure by kind and by
unit, and count how often each macro port and each register group does
useful work on the same workload run. The split comes from K-S2's
``report.json`` and ``power/instances.tsv``, read by
``scripts/power_breakdown.py``. The counts come from
``scripts/port_activity.sh``, which binds the monitors of
``scripts/port_activity.sv`` into the derivative's RTL and runs the locked
testbench unchanged (``+test=workload +seed=1``, 13.333 ns)::

   scripts/power_breakdown.py --registers <K-S2 result folder>
   DESIGN=designs/shg_compact.json scripts/port_activity.sh

The same two commands take the revision's result folder and design file
later, and ``power_breakdown.py`` prints two result folders side by side
with their differences. It stops with exit status 1 on a missing file,
column or figure, on a row it cannot parse, and on an instance table that
does not add up to the report's internal, switching and leakage figures.
On K-S2's instance table cut short at 7 MB it printed
``instances.tsv:125597: last line has no end, the file may be cut short``.

Power by kind
-------------

The power check adds the specification's 6 mW to each macro, so 48.000 mW
of the macro figure is not in the instance table. The rest of the macro
figure is the macros' Liberty power, and 33.138 mW of that is the internal
power of the 16 clock pins (4.142 mW a macro).

==========================  ========
Kind (K-S2)                 mW
==========================  ========
Total                       105.069
Internal                    47.603
Switching                   9.324
Leakage                     0.142
Clock                       6.811
Sequential                  11.205
Combinational               5.751
Macro                       81.301
Macro, Liberty              33.301
Macro, added by the check   48.000
==========================  ========

The workload window is 397,107.5 ns, 29,782 rising edges of ``clk``.

Power by unit
-------------

The script groups every instance by its first level of hierarchy, with
each bank queue, the two gate trackers and the frame table kept apart, and
the clock tree cells (``clkbuf_*``, ``clock_trunk_*``, ``gate_delay*``) in
rows of their own. Its kinds come from the cell names, so its sequential
column holds the 33 clock gates that the report counts as clock, and the
clock tree buffers are in the combinational column. The table below sums
the rows of the four banks and lanes, which the script prints one by one.

==================================  =========  ==========  =============  ======  =======
Unit (K-S2, mW)                     Registers  Sequential  Combinational  Macro   Total
==================================  =========  ==========  =============  ======  =======
Set 0 macros (``u_set0_bank*``)     0          0           0.287          16.661  16.948
Set 1 macros (``u_set1_bank*``)     0          0           0.004          16.640  16.644
Bank queues (``g_queue[0..3]``)     756        2.424       0.678          0       3.102
Lane crossbar (``u_bank_router``)   0          0           0.290          0       0.290
Increments (``u_increment*``)       744        2.799       0.276          0       3.075
Intakes (``u_intake*``)             268        1.217       0.071          0       1.288
Mappers (``u_mapper*``)             172        0.847       0.275          0       1.122
Streamer                            307        1.115       0.020          0       1.134
Configuration                       293        0.870       0.031          0       0.901
Frame table                         768        0.151       0.000          0       0.151
Gates and frames                    229        0.813       0.011          0       0.824
Time-base receiver                  143        0.515       0.012          0       0.527
Set manager                         136        0.483       0.007          0       0.489
Time base, reset synchronizer       69         0.040       0.001          0       0.041
Repair buffers                      0          0           3.192          0       3.192
Port buffers                        0          0           0.347          0       0.347
Top-level logic                     0          0           0.295          0       0.295
Clock leaves on ``clk``             0          0           5.733          0       5.733
Clock leaves, gated and time base   0          0           0.027          0       0.027
Clock trunk                         0          0           0.938          0       0.938
Instances                           3,885      11.273      12.495         33.301  57.069
Added by the check                                                        48.000  48.000
Total                                                                     81.301  105.069
==================================  =========  ==========  =============  ======  =======

Spare cells, fill, taps and diodes draw less than 0.001 mW. Of the
logic's 23.77 mW, about three quarters (17.97 mW) is registers and clock
tree. The frame table shows what a clock gate does to a register that
seldom loads. Its 768 flops behind 32 gates draw 0.11 uW each, against
3.1 uW for a queue entry flop on the free-running clock.

Macro ports
-----------

A port is selected in a cycle when its ``csb`` is low at the rising edge
of its pin. The gated column counts the edges that a gate enabled by the
select or by the select of the cycle before would pass, and accesses
counts the runs of selected cycles, each of which adds one held cycle.

================  ====  ========  ==========  =======  ========
Macro             Port  Selected  % of edges  Gated    Accesses
================  ====  ========  ==========  =======  ========
``u_set0_bank0``  0     26,319    88.4        27,808   1,489
``u_set0_bank0``  1     25,779    86.6        27,267   1,488
``u_set0_bank1``  0     26,490    88.9        27,890   1,400
``u_set0_bank1``  1     25,950    87.1        27,349   1,399
``u_set0_bank2``  0     26,457    88.8        27,865   1,408
``u_set0_bank2``  1     25,917    87.0        27,324   1,407
``u_set0_bank3``  0     26,256    88.2        27,800   1,544
``u_set0_bank3``  1     25,716    86.3        27,259   1,543
``u_set1_bank*``  0     540       1.8         541      1
``u_set1_bank*``  1     0         0           0        0
All 16 pins             211,044   44.3        222,726  11,682
================  ====  ========  ==========  =======  ========

Every pin saw 29,782 edges. Set 0 is the open set for the whole run (the
workload switches no set), so its read ports carry the bank's increments
plus the readout's 512 reads, and its write ports the increments, the
readout's 512 clears and the clear of both sets, which runs through reset
and 512 cycles after it (540 cycles). Set 1 does only that clear. So 7.09
of the 16 pins' cycles do work, and 7.48 with the held cycle. The selected
counts agree within one cycle with the ``csb`` activity that K-S2
annotated from its gate-level run. For example ``csb0`` of
``u_set0_bank0`` is high 11.6246% of the window there, which leaves 26,320
selected cycles.

Register group loads
--------------------

A group loads when its data is new: a queue entry when a lane pushes to
it, an increment stage when the stage before it is valid, a mapper stage
on an advance with a taken event or a valid stage 1, an intake word when
it takes a lane word, and a streamer stage when its input stage is valid.

===========================================  ====  ================  ============
Group                                        Bits  Loads             % of cycles
===========================================  ====  ================  ============
Queue entry (one of 16 per bank)             11    1,575 to 1,590    5.3
Increment R, M, W, history 1 and 2 (a bank)  181   25,204 to 25,438  84.6 to 85.4
Mapper stage 1 and result (a lane)           40    23,022 to 27,001  77.3 to 90.7
Intake head word (a lane)                    32    23,022 to 27,007  77.3 to 90.7
Intake skid word (a lane)                    32    0 to 996          0 to 3.3
Streamer read, capture and queue-in stages   63    2,057             6.9
Streamer queue word (one of 5)               33    411 to 412        1.4
Streamer readout                             34    2,061             6.9
===========================================  ====  ================  ============

All five increment stages of a bank load exactly as many times as its
queue was pushed (25,267, 25,438, 25,405 and 25,204). The mapper stages
load on every advance today, 25,803 to 29,782 times a lane.

Gating the macro clocks
-----------------------

Each pin's clock costs 13.81 pJ per transition whether the port is
selected or not, 2.07 mW at 75 MHz, so the 33.138 mW of macro clock power
scales with the pins' edges. A gate on each port, enabled by its select or
the select of the cycle before, passes 222,726 of the 476,512 edges:

   33.138 mW x 222,726 / 476,512 = 15.49 mW

That leaves 15.49 mW and saves 17.65 mW. Gating by the select alone would
leave 14.68 mW, so the held cycle costs 11,682 edges, 0.81 mW. Almost all
of the saving is set 1's, whose 16.57 mW falls to 0.15 mW, while set 0's
falls only from 16.57 mW to 15.34 mW. The 16 gates draw about 0.03 mW
(2.03 uW each, as the frame table's gates draw in K-S2). The derivative
would then draw about 87.45 mW, and the register gates must find at least
2.45 mW more to reach the revision's 85.0 mW.

Gating register groups
----------------------

A bound on what a gate can save is the group's flop power and its share
of the clock leaves on ``clk``, times the fraction of cycles in which the
group holds, less the gate's own 2.03 uW. The leaves' share is 1.89 uW a
flop (5.733 mW over 3,037 sinks: 2,988 flops, 33 gates and 16 macro
pins). The bound takes a gated flop to draw nothing, so it is close only
for groups that seldom load, as the frame table shows.

=============================================  =====  ======  =========  ===========
Group (gates)                                  Bits   Flops   Loads (%)  Saving at
                                                      (mW)               most (mW)
=============================================  =====  ======  =========  ===========
Queue entries (64)                             704    2.154   5.3        3.17
Streamer stages and queue words (9)            262    0.954   1.4, 6.9   1.38
Intake skid words (4)                          128    0.511   2.1        0.73
Increment stages (20)                          724    2.725   85.0       0.57
Mapper stages (8)                              160    0.805   85.0       0.15
Intake head words (4)                          128    0.659   85.1       0.13
All                                            2,106  7.808              6.12
=============================================  =====  ======  =========  ===========

The queue entries alone could bring the 2.45 mW, but only near their
bound, so the streamer's groups will be needed too. The skid words take
the lane pins straight and count among the port registers, whose clock
must arrive within 0.5 ns of the mean, and a gate adds its delay to their
clock. The increment and mapper stages load in 85% of cycles and give
little. The groups whose loads were not counted draw, in flops, 0.370 mW
for the configuration's reply words (100 bits), 0.554 mW for the gate
trackers' tick, accumulator and average registers (156 bits), 0.226 mW for
the set manager's saturation counts (64 bits) and 0.228 mW for the
time-base receiver's two counts (64 bits).

After: the revision's power
---------------------------

Three routed layouts of the revision went through the power check, each
with ``signoff run --only power`` on 8 threads. The first gated the macro
ports, queue entries, increment stages, streamer stages and mapper stages
(run L3 of *Low-power revision: clock tree runs L1 to L10*) and gave 86.42
mW. Its macro clock pins fell by the estimate (17.64 mW), but its clock
tree drew 9.05 mW against the derivative's 6.81 mW, because the builder
sized the trees behind the gates with 288 ``buf_16`` and 118 ``buf_12``.
The second (L7) took clock buffers alone and gated 20 more groups that
seldom load, and gave 84.80 mW with a tree balanced to a late tap. The
third is the revision's layout, run L10, with the mapper stages back on
the free clock and a tree balanced to a tap 0.5 ns earlier, and gives
82.71 mW. ``scripts/power_breakdown.py`` on K-S2 and on L10's power check::

   power by kind (mW)           before     after   change
   total                       105.069    82.711  -22.357
   internal                     47.603    26.185  -21.418
   switching                     9.324     8.385   -0.940
   leakage                       0.142     0.142   +0.000
   clock                         6.811     7.357   +0.546
   sequential                   11.205     6.242   -4.964
   combinational                 5.751     5.441   -0.311
   macro                        81.301    63.672  -17.629

=================================  =======  =======  =======
Unit (mW)                          Before   After    Change
=================================  =======  =======  =======
Set 1 macros                       16.644   0.276    -16.368
Set 0 macros                       16.948   15.772   -1.176
Bank queues                        3.102    1.667    -1.435
Streamer                           1.134    0.282    -0.852
Configuration and frame table      1.052    0.261    -0.791
Set manager                        0.489    0.150    -0.340
Intakes                            1.288    0.824    -0.464
Time-base receiver                 0.527    0.339    -0.188
Increments                         3.075    2.915    -0.160
Repair buffers                     3.192    2.695    -0.497
Clock leaves on ``clk``            5.733    3.699    -2.033
Clock leaves behind gates          0.005    1.987    +1.982
Clock trunk                        0.938    0.816    -0.122
Top level, tap stages included     0.295    0.560    +0.265
=================================  =======  =======  =======

The macro clock pins gave 17.6 mW, as derived, and the register gates
4.96 mW of sequential power. Most of the register gates' saving was spent
again on the clock tree. The leaves behind the gates draw 1.99 mW, about
what the gated flops saved on ``clk``'s leaves, so the tree as a whole
gains nothing, and the increment stages, which load in 85% of cycles,
save 0.16 mW. The gate trackers' tick, accumulator and average registers
(0.63 mW) stay ungated, because the phase unit's own testbench compiles
the unit without the gate wrapper.

Not checked
-----------

The macro figures rest on the SRAM's typical-only Liberty and the
specification's 6 mW per macro, so every macro figure here and the
savings derived from them are estimates. The derivation's bounds were
made before any gated layout was built, and the clock leaves'
share and the gates' power are estimates from K-S2's ungated tree; the
section above gives the figures of the revision's layout. The activity of
every power check comes from a run without cell delays, so glitch power is
left out. Only the workload test at seed 1 was counted, and the loads of the
groups listed last were not.
