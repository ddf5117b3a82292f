Runs 10 to 14: the first whole sign-off and its fixes
=====================================================

The first whole sign-off ran on the routed block of run 9 and failed nine
checks. It took 23 min 52 s on 8 threads, with at most 8.0 GB in one
process, most of it in the kit's DRC deck (17 min). Timing, clocks, IR drop,
routing, placement, the grid and LVS passed::

   PASS  slack        45 of 45 items passed, 374 s
   PASS  clocks       16 of 16 items passed, 440 s
   PASS  ir           2 of 2 items passed, 502 s
   PASS  lvs          10 of 10 items passed, 763 s
   FAIL  drc          3 of 4 items passed, 1423 s
           fail rule/npc.2: 1 of 'npc.2 : min. npc spacing, should be manually merged if less than : 0.27um' at (926.98, 760.08) in shg
   FAIL  antenna      0 of 1 items passed, 253 s
           fail nets: 26 nets break an antenna rule: lane0_data[0] on met4 at rebuffer3163/A (ratio 3648.78, at most 2773.88), ...
   FAIL  electrical   18 of 19 items passed, 373 s
           fail port_buffers: 84 ports meet logic with no buffer or pad between: lane1_data[0], ...
   FAIL  crossings    3 of 5 items passed, 85 s
           fail unlisted/func: 1734 crossings with no [[crossing]] entry: test_mode (asynchronous) to u_timebase.running_flag (timebase_clk), ...
           fail reset/rst_n: rst_n reaches u_config.g_frame_table[0].u_entry_gate.u_cell.GATE, which is no flip-flop, ...

The bench failed its time-base reset run on the RTL (the frame end moved
8 cycles against the model), and coverage, mutants and the gate-level runs
failed with it. That was a fault of the RTL and bench of the time, outside
the layout, and it was gone by the second whole sign-off. Every miss went
into ``signoff/pending`` first, and the layout's causes were then mended one
at a time, each checked on a trial layout in its own folder.

Port buffers and antennas (run 10)
----------------------------------

The placement gave no port a buffer, so 84 inputs met logic directly and
21 of the 26 antenna faults were input nets that ran on met4 from the pin to
a repair buffer deep in the block. ``buffer_ports`` now follows the
timing-driven placement: 144 input and 47 output buffers. The other five
were nets into SRAM inputs (``din0``, ``csb1``) whose last run to the pin
lay on met4, with a ratio just over the limit (2992 against 2952). These
nets are now kept to met1 to met3 up to the pin.

Test pins in functional mode (run 11)
-------------------------------------

The one SDC left ``scan_en`` and ``test_mode`` free in functional mode, as
the flow needs for hold repair on the shift paths. Sign-off then saw
``test_mode`` as an asynchronous input into 1734 registers, and the raw
``rst_n`` passing the reset synchronizer's test bypass to every register
and clock gate. The constraints now hold both pins low in the functional
mode, and the flow alone sets ``test_pins_free`` before it reads them.

Synchronizer wires (run 12)
---------------------------

Hold repair had put a buffer between the two stages of the reset
synchronizer, which left the first stage with two loads. The floorplan
check found it on the final layout (``synchronizer stage
u_reset_sync.stage1$_DFF_PN0_ feeds 2 cells``). The nets from every first
stage are now ``dont_touch`` through repair and released before the
detailed route. Hold at the fast corner stayed at +0.166 ns.

Fill (run 13)
-------------

The npc.2 marker lay where a ``decap_12`` filler met an ``and2_0``: their
nitride poly cut shapes abut with a 0.16 um step. The fillers are now fill
cells only. The static drop was 0.18 % on VPWR and 0.14 % on VGND with the
decaps, against 3 %, so they were not needed.

Cell abstracts (run 14)
-----------------------

With run 13, a sign-off check of the antennas still found 11 nets just over
their ratio (``net1360 on met4 at rebuffer1361/A (ratio 2996.62, at most
2952.08)``), while the flow's check and OpenROAD's own on the same DEF found
none. Sign-off builds its database from the platform's cell LEF, which
gives some output pins a diffusion area that the kit's copy lacks. With the
platform's technology and cell LEFs in every stage, both checks find none.

The same run showed that the clock report had timed the routed clock tree
without its wires: OpenROAD's ``extract_parasitics`` does not hand its
result to the timer, so the report read 2.26 ns of insertion delay where
sign-off's parasitics gave 3.36 ns of mean arrival. The report now writes
and reads the SPEF and gives the cuts sky130A's resistances. On run 13's
layout it then matched sign-off exactly (mean arrival 3.528 ns late) and
read 3.733 ns of insertion delay, over the 3.5 ns target. Run 14's tree,
from a new placement, came out at 3.351 ns.

=========================  ============  ============
Figure                     Run 9         Run 14
=========================  ============  ============
Router violations          0             0
Antenna nets (sign-off)    26            0
Ports without a buffer     84            0
Unlisted crossings         1734          0
npc.2 markers              1             see below
Setup slack, slow (ns)     +1.204        +1.361
Hold slack, fast (ns)      +0.045        +0.042
Insertion delay, slow      not measured  3.351 ns
=========================  ============  ============

Setup and hold slack are sign-off's for run 9 and the flow's extraction
for run 14; sign-off's hold slack was always about 0.12 ns under the
flow's, because it extracts the fast corner with the minimum rules.

What is still open
------------------

The clock tree's insertion delay moves by about 0.4 ns from one placement
to the next (3.35 to 3.73 ns over runs 13 and 14), with about 0.15 ns left
to the target in run 14. Widening the tree's rules on every level and a
longer distance between its buffers were each tried once on run 14's
placement and made it later (3.378 and 3.09 ns before routing, against
2.95), so neither was kept.
