Runs 7 to 9: the first routes
==============================

Run 7 was the first pass through the clock tree, routing and final stages,
with the slow and fast corners loaded in every stage. The tree, repair and
global route went through without trouble: global routing ended with no
overflow, and the busiest gcell (1118, 662 um, in the middle channel) stood
at 117 % of what detailed routing can fill, on 1.5 % of the die. The
detailed route, however, stopped with 55 violations, all on met4, and
the flow's ``check_antennas`` then found 689 nets over their ratio, because
the router's own antenna cure runs only on a closed route.

The violations were of two kinds::

   violation type: Metal Spacing
     srcs: net:VPWR inst:u_set1_bank0.u_macro
     bbox = (75.0400, 139.3400) - (75.3400, 142.8800) on Layer met4
   violation type: Metal Spacing
     srcs: net:VGND net:net4117
     bbox = (159.6850, 138.1200) - (160.0150, 138.2150) on Layer met4

The first kind (32 of them, four to a macro) lay between a supply bar of
the run-time SRAM abstract and the obstruction that the copy cut back
beside the bar's end. The copy left 0.3 um, the plain met4 spacing, but the
router merges the obstruction rectangles into one shape over 3 um wide,
which asks 0.4 um. The copy now cuts 0.4 um.

The second kind (23) lay where a regular 1.6 um strap ended 0.6 um short of
a macro, right under its row of signal pins on met4. Pins that happened to
sit in line with a strap could not be left without crowding its end. The
floorplan now pulls every regular strap back by 4 um from a macro edge.
The rows already stop 5.44 um from the macros, so no via is lost, and the
straps over the macros' own supply bars still reach them.

Run 8 showed that ``pdngen`` makes the block's supply pins from the straps
as it draws them: the 327 shortened straps left 327 pin shapes with no
metal under them (``Port Not Drawn``), and the 23 spacing violations were
still there, now against the pins. The floorplan now makes the supply pins
again from the met4 metal as it stands after the pull-back. Run 9 routed
with no violation, and ``check_antennas`` found no net over its ratio.

======  ============================  ==========  ===========  ==========
Run     Change                        Router      Antenna      WNS slow
                                      violations  nets         (ns)
======  ============================  ==========  ===========  ==========
7       first route                   55          689          +0.817
8       0.4 um cut, straps pulled     350         678          +0.850
        back
9       supply pins made again        0           0            +1.109
======  ============================  ==========  ===========  ==========

The slack of runs 7 and 8 was estimated from the placement, that of run 9
extracted from the routed wires. Each of these runs took under a minute
from synthesis to the routed database on 8 threads.

Run 9 went to the first whole sign-off, recorded in :doc:`signoff-1`.
