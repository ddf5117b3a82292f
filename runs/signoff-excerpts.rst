Sign-off excerpts
=================

Lines from the fourth whole sign-off, which ``make signoff
SIGNOFF_ARGS=--record`` ran on the layout of run 14 after the crossings
fault and the hand-off views were added. It ended in SIGNOFF PASS and
wrote ``runs/signoff.csv``, whose figures did not move. The sign-off took
30 minutes on 8 threads, and the kit's DRC deck ended last, at 28
minutes. The project's own checks followed and passed: the
clock report, the scan shift of all nine chains, the floorplan check on
the floorplan, placed and final layouts, the four-state reset check, and
the sustained rate at queue depths 6, 8 and 16 (3.48, 3.59 and 3.78
increments per cycle). The whole of ``make signoff`` took 40.6 minutes,
with at most 8.6 GB in one process.

Verdict
-------

::

   PASS  crossings    5 of 5 items passed, 150 s
   PASS  antenna      1 of 1 items passed, 308 s
   PASS  electrical   19 of 19 items passed, 543 s
   PASS  slack        45 of 45 items passed, 544 s
   PASS  clocks       16 of 16 items passed, 707 s
   PASS  ir           2 of 2 items passed, 930 s
   PASS  lvs          10 of 10 items passed, 994 s
   PASS  drc          3 of 3 items passed, 1659 s
   PASS  faults       1 of 1 items passed, 134 s
   SIGNOFF PASS shg: 30 passed; not applicable: frozen, rebuilt, levels, record

Timing
------

=========  ================  ==============  ===============
Mode       Corner            Setup (ns)      Hold (ns)
=========  ================  ==============  ===============
func       ss_100C_1v60      +1.223          +0.463
func       tt_025C_1v80      +4.135          +0.151
func       ff_n40C_1v95      +4.764          +0.062
shift      ss_100C_1v60      +15.887         +0.463
shift      tt_025C_1v80      +17.468         +0.151
shift      ff_n40C_1v95      +18.098         +0.062
=========  ================  ==============  ===============

No path fails, so the total negative slack is 0 in every mode and corner.
Paths that touch the SRAM rest on its typical-only view and are estimates.

Clock tree
----------

Sign-off gives a mean arrival of 2.900 ns for ``clk`` at the slow corner
(1.626 ns typical, 1.088 ns fast), 0.304 ns of skew between registers, port
registers within 0.109 ns of the mean, and 108.9 ps of clock slew at the
typical corner. The project's clock report, on the same layout with the
late arrival of every sink and the macros' clock pins::

   corner         mode     sinks  macro insertion     skew  port_regs  port_mean port_off
   ss_100C_1v60   func      3834     16    3.351    0.422        308      3.045    0.114
   ss_100C_1v60   shift     3834     16    3.351    0.422        308      3.045    0.114
   ff_n40C_1v95   func      3834     16    1.265    0.170        308      1.143    0.038
   ff_n40C_1v95   shift     3834     16    1.265    0.170        308      1.143    0.038

Power and drop
--------------

On the bench's workload the block takes 103.8 mW, of which 81.3 mW is the
eight macros (6 mW each from the locked limits, on top of what their
Liberty gives) and 6.1 mW the clock. Fed at the 432 VPWR and 401 VGND points
where the chip's met5 straps will cross the block's met4 straps, the static
drop is 3.32 mV (0.18 %) on VPWR and 2.53 mV (0.14 %) on VGND, against 3 %.
The macro power is an estimate.

Layout
------

=========================  ===================
Figure                     Value
=========================  ===================
Core                       3300.04 x 1651.04 um
Utilization                46.87 %
Placed cells               20,240
Cell area                  226,223 um2
Wire                       1,777,594 um (met1 504,677; met2 515,786; met3 507,901; met4 249,230; met5 0)
Vias                       204,264
Router violations          0
=========================  ===================

Left out or estimated
---------------------

Sign-off notes that density was not checked, that the router's checker
skips some LEF58_ENCLOSURE rules, that nets with a non-default rule were
held to the plain spacing, and that the SRAM is a black box in LVS. The
faults check copied the project without 405 built files of over 1 MB,
which its build makes again. The mutant run left three survivors in the
bank queue, the increment pipeline and the streamer, which belong to the
bench.
