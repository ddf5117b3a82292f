Speed grade: the released layouts at 10 ns
==========================================

The speed grade ``shg_fast`` runs ``clk`` at 10.0 ns with 5.2 ns lane and
readout budgets. Before building a layout for it, we timed the two routed
layouts of release 1.1 against those constraints, to see which endpoints a
10 ns layout has to close and why. Run 34 is the base and run 35 its ECO.
Run F1 is the speed grade itself, synthesized and laid out at 10 ns by the
released flow and RTL, and timed the same way.

How it was run
--------------

``scripts/endpoint_groups.tcl`` reads a routed DEF and one slow-corner SPEF,
propagates the clocks, takes the port budgets from the built tree and
reports the worst setup path of every endpoint group. A group is a register
or port bus, the endpoint's name with its bit indices taken out. Ends counts
the timed pins of a group, the recovery checks of the reset pins included.
Every run used ``GROUP_SDC=fast/func.sdc`` and the kit's files as the
Makefile sets them::

   openroad -no_init -exit scripts/endpoint_groups.tcl

=====  ===================================  =======================================
Run    Layout                               ``GROUP_SPEF`` at ``ss_100C_1v60``
=====  ===================================  =======================================
34     the base of release 1.1              sign-off S8's extraction
35     the ECO revision of release 1.1      sign-off E6's extraction
F1     ``build/fast/flow/6_final.def``      ``flow/report.tcl``'s extraction of it
=====  ===================================  =======================================

S8 and E6 are the release sign-off of commit 85b0b8d (:doc:`release-1.1`).
F1 was built with ``make fast-gds`` on 8 threads before any hook file of the
speed grade existed, so the flow ran with none. Synthesis to placement took
23 s and the tree to the final database 1 min 42 s. The last lines of the
reports of runs 34, 35 and F1, in that order:

.. code-block:: text

   endpoint_groups: 324 groups, worst -2.107 ns
   endpoint_groups: 324 groups, worst -2.110 ns
   endpoint_groups: 324 groups, worst 0.343 ns

Failing groups
--------------

Of the 324 groups, 42 fail on run 34, and the same 42 fail on run 35. Slack
is in ns, sorted by run 34. The F1 column is the speed grade's layout,
described below. ``u_queue`` stands for ``u_bank_router.g_queue[*].u_queue``,
and a start drops the cell suffix and the ``u_gate_frame`` prefix.

=============================================  ====  ======  ======  ======  ===================================
Group                                          Ends  Run 34  Run 35  F1      Worst start, run 34
=============================================  ====  ======  ======  ======  ===================================
``u_set_manager.in_flight[*]``                 48    -2.107  -2.110  +0.867  ``u_mapper0.map_bank[0]``
``u_gate_frame.u_cardiac.average[*]``          78    -1.972  -1.972  +0.968  ``u_cardiac.average[0]``
``u_timebase_rx.count_cur[*]``                 96    -1.910  -1.912  +1.115  ``u_timebase_rx.u_sync.stage2[31]``
``u_config.reply_head[*]``                     150   -1.821  -1.828  +1.175  ``u_set_manager.pending``
``u_mapper2.s1_radial_sum[*]``                 36    -1.796  -1.801  +0.837  ``u_config.radial_offset[0]``
``u_gate_frame.u_respiratory.average[*]``      78    -1.755  -1.751  +1.038  ``u_respiratory.ticks[4]``
``u_gate_frame.u_cardiac.accumulator[*]``      78    -1.580  -1.581  +1.046  ``u_cardiac.gates[1]``
``u_queue.used[*]``                            60    -1.572  -1.573  +1.394  ``u_mapper0.map_bank[0]``
``u_gate_frame.u_respiratory.accumulator[*]``  78    -1.548  -1.552  +1.320  ``u_respiratory.gates[0]``
``u_queue.entry_set[*]``                       128   -1.546  -1.554  +1.070  ``u_mapper1.map_bank[1]``
``u_gate_frame.u_cardiac.gate[*]``             12    -1.528  -1.529  +1.105  ``u_cardiac.gates[1]``
``u_gate_frame.u_respiratory.gate[*]``         9     -1.389  -1.392  +1.701  ``u_respiratory.gates[0]``
``u_mapper2.s1_view[*]``                       27    -1.360  -1.368  +1.076  ``u_intake2.head_data[16]``
``u_mapper0.s1_radial_sum[*]``                 36    -1.357  -1.359  +1.043  ``u_intake0.head_data[15]``
``u_config.reply_next[*]``                     150   -1.356  -1.362  +1.546  ``u_set_manager.pending``
``u_timebase_rx.restart``                      3     -1.335  -1.337  +1.031  ``u_timebase_rx.count_prev[0]``
``u_queue.entry_half[*]``                      128   -1.296  -1.302  +1.118  ``u_mapper1.map_bank[1]``
``u_streamer.queue_used[*]``                   9     -1.293  -0.758  +1.093  ``readout_ready``
``u_mapper0.s1_view[*]``                       27    -1.264  -1.274  +0.828  ``u_intake0.head_data[2]``
``u_mapper1.s1_radial_sum[*]``                 36    -1.260  -1.262  +0.948  ``u_config.radial_offset[0]``
``u_mapper3.s1_radial_sum[*]``                 36    -1.197  -1.201  +0.343  ``u_config.radial_offset[0]``
``u_set_manager.saturated_count[*]``           192   -1.189  -1.174  +0.857  ``u_increment0.w_saturated``
``u_timebase_rx.tick``                         3     -1.128  -1.129  +1.290  ``u_timebase_rx.count_prev[0]``
``u_gate_frame.frame_units[*]``                72    -1.108  -1.107  +1.607  ``frame[0]``
``u_queue.entry_addr[*]``                      1152  -1.099  -1.105  +1.421  ``u_mapper1.map_bank[1]``
``u_mapper3.s1_view[*]``                       27    -1.076  -1.080  +0.463  ``u_config.view_base[0]``
``u_mapper1.s1_view[*]``                       27    -0.999  -1.001  +1.191  ``u_intake1.head_data[16]``
``u_gate_frame.frame[*]``                      15    -0.885  -0.885  +1.103  ``frame[0]``
``u_streamer.readout_data[*]``                 96    -0.862  -0.763  +0.768  ``readout_ready``
``u_increment2.w_data[*]``                     64    -0.676  -0.678  +2.130  ``u_increment2.w_addr[2]``
``readout_data[*]``                            32    -0.670  -0.484  +0.820  ``u_streamer.readout_data[11]``
``u_gate_frame.table_ended``                   3     -0.637  -0.637  +1.379  ``frame[0]``
``u_mapper0.s1_ring_ok``                       3     -0.462  -0.466  +1.758  ``u_intake0.head_data[9]``
``u_gate_frame.end_of_table``                  3     -0.423  -0.422  +1.592  ``frame[0]``
``u_mapper1.s1_ring_ok``                       3     -0.399  -0.407  +0.697  ``u_intake1.head_data[9]``
``u_config.rejected[*]``                       90    -0.391  -0.392  +0.926  ``u_config.reject_delta[0]``
``u_config.accepted[*]``                       90    -0.312  -0.320  +1.165  ``u_config.accepted[0]``
``u_set_manager.state[*]``                     12    -0.197  -0.197  +1.641  ``u_config.command_op[1]``
``u_set1_bank2.u_macro/addr1[*]``              9     -0.187  -0.193  +1.668  ``g_queue[2].head[1]``
``u_increment0.w_data[*]``                     64    -0.184  -0.184  +1.478  ``u_increment0.m_addr[4]``
``u_increment1.w_data[*]``                     64    -0.065  -0.078  +1.316  ``u_increment1.m_addr[0]``
``u_queue.tail[*]``                            48    -0.011  -0.011  +1.226  ``u_mapper0.map_bank[0]``
=============================================  ====  ======  ======  ======  ===================================

Causes
------

=============================================  ======  ========  ========  ========
Cause                                          Groups  Run 34    Run 35    F1
=============================================  ======  ========  ========  ========
Counts and adders synthesized for 13.333 ns    22      -2.107    -2.110    +0.857
Mapper stage 1 sums                            10      -1.796    -1.801    +0.343
Packet decision, configuration to set manager  3       -1.821    -1.828    +1.175
Readout handshake across the block             3       -1.293    -0.763    +0.768
Stage M and stage A                            4       -0.676    -0.678    +1.316
=============================================  ======  ========  ========  ========

The released netlists were synthesized against 13.333 ns, so synthesis
chose small, slow structures (ripple adders, long XOR chains) wherever they
met that period. Those make up most of the list. The in-flight count of
each set adds the events tagged and takes off up to four writes and four
discards in every cycle. The cardiac and respiratory averages, accumulators
and gates are 26-bit adds and compares. The Gray decode of ``count_cur`` is
a 32-bit XOR chain behind the synchronizer, and ``tick`` and ``restart``
compare its step. The frame timer, ``saturated_count``, ``accepted`` and
``rejected`` are wide counters. The five queue groups are the router's room
count, which adds the pop and the lower lanes' pushes before a lane may
push.

The mapper's stage 1 sums the event's fields with a mapping register
(``RADIAL_OFFSET``, ``VIEW_BASE``) and compares the ring difference with
``MAX_RING_DIFF``. Four of the ten start at a configuration register, the
rest at the intake's head word.

The set manager's hold (a pending flip) decides whether configuration takes
a packet, which loads the 50-bit reply queue, and a command reaches the set
manager's state in the same cycle.

``readout_ready`` crosses from the north edge into the streamer in the
middle channel, and the readout words go back out the same way. The ECO's repair of those paths for its own pins leaves them
0.1 to 0.5 ns better than the base here, but they still fail. Stage M
(``w_data``, the forwarding compare and saturating add) fails in three
banks, and stage A in one, from queue 2 to the set 1 macro of its column.

The speed grade at 10 ns
------------------------

On run F1 every group passes. The worst is ``u_mapper3.s1_radial_sum`` at
+0.343 ns from ``u_config.radial_offset[0]``, then ``u_mapper3.s1_view`` at
+0.463 ns. Synthesis against 10 ns picks faster structures, and repair after
placement and after the tree works to 10 ns as well.

======================================  =========  ===============
Figure                                  Limit      Run F1
======================================  =========  ===============
Setup at ss, flow's final report        0          +0.343 ns
Hold at ff, flow's final report         0          +0.095 ns
Insertion delay, ss and ff              3.5 ns     3.075, 1.186 ns
Skew, macro pins included, ss and ff    0.6 ns     0.494, 0.206 ns
Port registers from the mean, ss, ff    0.5 ns     0.261, 0.102 ns
Cells, synthesized                      33,000     16,924
Cells, routed                                      21,829
Utilization, routed                                47.18%
Router violations                       0          0
======================================  =========  ===============

The plan expected the Gray decode and the R-R average to need RTL work at
10 ns. On F1 the Gray decode reads +1.115 ns and the cardiac average
+0.968 ns (respiratory +1.038 ns). The in-flight count, still one adder,
reads +0.867 ns, the ``readout_ready`` capture in
``u_streamer.readout_data`` +0.768 ns and the ``readout_data`` outputs
+0.820 ns. The queue groups read +1.070 ns (``entry_set``) to +1.421 ns
(``entry_addr``), and their worst start is now the queue's own ``used``
count, not a mapper's bank.

This list replaces the first list of paths in the speed grade's plan, which
was read from slack at 13.333 ns.

Not checked
-----------

The released layouts were not repaired for 10 ns, so their slack is no
forecast of a layout built at 10 ns. It only shows where the 13.333 ns
structures sit. Hold was not listed on any of the three layouts, nor setup
at the fast corner or in the shift mode. F1's hold figure is the flow's
final report alone. No sign-off has run on F1, and the SRAM paths rest on
its typical-only view.
