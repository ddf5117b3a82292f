# Flow runs: synthesis to global placement

All runs are at the slow corner (ss_100C_1v60, SRAM typical view derated by
10%), on 8 threads, with wires estimated from sky130A's max extraction rules
and ideal clocks unless a trial tree is named. Figures that involve the SRAM
timing rest on its typical-only Liberty and are estimates. The RTL changed
between most runs, since its units were still landing.

## Runs

| Run | Change before it | Synth cells (registers) | Placed cells | Utilization (floorplan, placed) | WNS (ns) | TNS (ns) | Runtime |
|---|---|---|---|---|---|---|---|
| 1 | first run on the full RTL, flat synthesis, repair of slew and load only | 13,797 (3,487) | 56,760 with taps | 45.0, 46.6 % | +0.401 | 0 | synth 2.3 s, floorplan and place 6.8 s |
| 2 | cells grouped by module in synthesis, for counts by unit | 13,667 (3,487) | 16,321 | 45.0, 46.6 % | +0.188 | 0 | not timed |
| 3 | new RTL (router queues, streamer, configuration) | 13,687 (3,512) | 16,349 | 45.0, 46.6 % | -2.482 | -2.482 | not timed |
| 4 | setup repair added after the timing-driven placement | 13,627 (3,512) | 16,286 | 45.0, 46.6 % | +1.170 | 0 | synth to place 11.8 s |
| 5 | SRAM abstract copy with supply bars to the macro edges | 13,560 (3,521) | 16,283 | 45.0, 46.6 % | +0.986 | 0 | not timed |
| 6 | clean rebuild, RTL of 740c1fb with a local change to the configuration unit | 13,617 (3,521) | 16,234 | 45.0, 46.6 % | +0.859 | 0 | see below |

Placed cells count everything but taps and macros (40,200 taps in run 6),
but for run 1, whose count held the taps.
Synthesis counts include the eight macros. The floorplan utilization is
cells and macros over the core, taken from the synthesized area, and the
placed one also counts taps, scan flops and repair buffers.

## Run 3: the bin mapper's first stage

Run 3 missed by 2.48 ns on one path, from `u_intake0.head_data[24]` to
`u_mapper0.s1_ring_ok`, with an arrival of 15.8 ns against 11.9 ns required:

```
   1.225    4.040 v u_mapper0._275_/COUT (sky130_fd_sc_hd__fa_1)
   1.102    5.142 v u_mapper0._276_/COUT (sky130_fd_sc_hd__fa_1)
   1.277    6.419 v u_mapper0._277_/COUT (sky130_fd_sc_hd__fa_1)
   1.086    7.505 v u_mapper0._278_/COUT (sky130_fd_sc_hd__fa_1)
   1.234    8.739 v u_mapper0._279_/COUT (sky130_fd_sc_hd__fa_1)
   ...
   0.843   11.957 ^ rebuffer3132/X (sky130_fd_sc_hd__buf_1)
   0.763   13.210 ^ rebuffer3141/X (sky130_fd_sc_hd__buf_1)
  -1.018   11.915   library setup time (sky130_fd_sc_hd__sedfxtp_1)
```

Five full adders in a ripple take 6 ns at this corner, the repair of slew
left weak buffers on the path, and the scan twin of an enable flop needs
1.0 ns of setup. Setup repair after the timing-driven placement resized the
path and gave run 4 a WNS of +1.17 ns. The mapper still has the longest
arithmetic of the intake side, so it is listed for the RTL below.

## Run 6: figures

| Item | Figure |
|---|---|
| Core (die) | 3287.62 x 1642.88 um (3307.86 x 1664.64 um), 604 rows of 7147 sites |
| Cell area, synthesized | 154,062 um2, with 2,276,308 um2 of macros |
| Utilization | 45.00 % from synthesis, 46.34 % at the floorplan with taps and scan flops, 46.62 % placed |
| Placed | WNS +0.859 ns, TNS 0, hold +0.497 ns, 16,234 cells |
| Scan chains | 432, 432, 432, 431, 432, 432, 432, 431 flops on clk, 67 on timebase_clk |
| Trial tree | insertion delay 3.325 ns, skew 0.214 ns over 3,470 sinks with 16 macro clock pins |
| Port registers | 308, arriving 3.154 to 3.265 ns, at most 0.063 ns from the mean of 3.218 ns |
| After the trial tree | WNS +0.427 ns, TNS 0, hold +0.228 ns (slow corner only) |
| Equivalence | placed netlist equal to the RTL, scan_en held at 0 |
| Early sign-off | lock, constrained, exceptions, sdc and taps pass in both modes on the placed DEF (SIGNOFF PARTIAL, 78 s), with port entries for the scan ports and for shift mode added to a trial configuration |
| Runtime | synth 2.6 s, floorplan 1.8 s, place 8.5 s, trial tree 3.0 s, floorplan check 4.5 s, equivalence 3.8 s (a first proof took 98 s) |

Cells by unit in the synthesized netlist (top-level glue as `top`):

| Unit | Cells | Unit | Cells |
|---|---|---|---|
| u_bank_router | 2,951 | u_timebase_rx | 325 |
| u_config | 2,326 | u_mapper0 to 3 | 170, 178, 179, 179 |
| u_gate_frame | 2,184 | u_timebase | 168 |
| u_streamer | 990 | u_intake0 to 3 | 110, 109, 109, 109 |
| top | 775 | u_setS_bankB (wrapper, each) | 58 to 59 |
| u_set_manager | 521 | u_reset_sync | 2 |
| u_increment0 to 3 | 438, 438, 442, 439 | | |

The design synthesizes to 13,609 standard cells, well under the planned
36,000, so the outline came out at 3288 x 1643 um against the plan's 3450 x
1725 um.

Worst placed paths, for the RTL:

| Slack (ns) | From | To | What is on the path |
|---|---|---|---|
| +0.859 | `u_timebase_rx.u_sync.stage2[31]` | `u_timebase_rx.count_cur[1]` | the Gray decode comes out as a chain of about 20 XOR gates from bit 31 down |
| +0.864 | `u_gate_frame.u_respiratory.average[1]` | `u_gate_frame.u_respiratory.average[25]` | the running average of the R-R interval, a 26-bit ripple |
| +1.114 | `u_gate_frame.u_cardiac.average[3]` | `u_gate_frame.u_cardiac.average[25]` | the same in the cardiac unit |
| +1.235 | `u_increment0.w_set` | `u_set_manager.in_flight[7]` | the in-flight count of a set |

After the trial tree the same paths lead, at +0.427 ns.

## What failed or was not checked

- The trial tree is timed at the slow corner alone, with estimated wires, so
  hold at the fast corner is not known yet.
- The insertion delay of 3.325 ns leaves 0.175 ns to the 3.5 ns limit before
  routing.
- The SRAM abstract is a run-time copy whose met4 supply bars reach the macro
  edges, with its met4 obstructions cut back by 0.3 um around the bar ends.
  The GDS of the macro holds no met4 there. DRC and LVS of the joined grid
  have not been run.
- The floorplan stage times the unplaced netlist, so its slack figures mean
  nothing. It serves the constraint checks.
- The synthesis warns that the streamer reads its reply queue past entry 4
  (rtl/shg_streamer.sv, lines 280 and 281). The reference then holds an x,
  and the equivalence check treats it as free.
