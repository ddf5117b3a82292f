Sign-off excerpts
=================

Lines from the release sign-off of release 1.1, which one ``make signoff``
ran on 8 threads from an empty build folder at commit 85b0b8d: S8 on the
base (run 34), E6 on the ECO revision (run 35) and M-S3 on the metal-only
revision (run M1), each with the release bars. The whole run is recorded in
*Release 1.1 sign-off*. Each level's worst setup path at the slow corner
and worst hold path at the fast corner in the ``func`` mode follow, with
the clock network up to the launching and capturing pins left out. The
last section gives the same lines from F-S2, the whole sign-off of the
speed grade of release 1.2. The release sign-offs of release 1.2 (commit
dd25eb7, *Release 1.2 sign-off*) and of release 1.2.1 (commit 8862389,
*Release 1.2.1 sign-off*) rebuilt the same four layouts byte for byte, and
their S9, E7, M-S4, F-S3 and S10, E8, M-S5, F-S4 gave the same worst paths
and slacks as S8, E6, M-S3 and F-S2. The speed grade's checks with the
release bars in F-S4 close the page.

Base (S8)
---------

::

   PASS  equiv        6 of 6 items passed, 112 s
   PASS  crossings    5 of 5 items passed, 117 s
   PASS  antenna      1 of 1 items passed, 262 s
   PASS  slack        45 of 45 items passed, 363 s
   PASS  clocks       16 of 16 items passed, 456 s
   PASS  ir           2 of 2 items passed, 603 s
   PASS  lvs          10 of 10 items passed, 716 s
   PASS  drc          3 of 3 items passed, 1491 s
   PASS  faults       1 of 1 items passed, 166 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS shg: 31 passed; not applicable: frozen, rebuilt, levels

The worst setup path runs from mapper 0's bank field through the set
manager's count of increments in flight, most of it a chain of full
adders:

::

   Startpoint: u_mapper0.map_bank[0]$_DFFE_PP_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_set_manager.in_flight[7]$_DFF_PP0_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: max

                       0.1319    0.0004    2.7802 ^ u_mapper0.map_bank[0]$_DFFE_PP_/CLK (sky130_fd_sc_hd__sedfxtp_2)
        8   41.2365    0.3394    1.3189    4.0992 v u_mapper0.map_bank[0]$_DFFE_PP_/Q (sky130_fd_sc_hd__sedfxtp_2)
        4   13.1935    0.2262    0.3492    4.4484 ^ _3560_/Y (sky130_fd_sc_hd__nand2_1)
        1    3.6804    0.1571    0.2057    4.6540 v _3575_/Y (sky130_fd_sc_hd__o22ai_1)
        1    3.1280    0.3838    0.4086    5.0626 ^ _3576_/Y (sky130_fd_sc_hd__a221oi_1)
        1    3.6562    0.2238    0.3861    5.4488 v _3577_/Y (sky130_fd_sc_hd__o221ai_1)
        1    4.9752    0.1907    0.2601    5.7089 ^ remap4752/Y (sky130_fd_sc_hd__nor2_1)
        1    4.7330    0.1163    0.1764    5.8852 v remap4955/Y (sky130_fd_sc_hd__nand3_2)
        2   23.6314    0.1782    0.2031    6.0884 ^ remap4956/Y (sky130_fd_sc_hd__inv_2)
        2   12.2341    0.0852    0.1454    6.2337 v remap4342/Y (sky130_fd_sc_hd__nand2_4)
        2   12.6068    0.0774    0.3735    6.6072 v _4343_/X (sky130_fd_sc_hd__and4b_4)
        2    9.8008    0.1009    0.1051    6.7123 ^ _4362_/Y (sky130_fd_sc_hd__nand2_4)
        2   11.0313    0.1790    0.9923    7.7046 v _4364_/SUM (sky130_fd_sc_hd__fa_2)
        1    5.3834    0.0956    0.1572    7.8618 ^ _4366_/Y (sky130_fd_sc_hd__inv_1)
        2   12.3428    0.1296    0.1531    8.0149 v _4367_/Y (sky130_fd_sc_hd__nand2_2)
        1    5.7844    0.1064    0.2815    8.2965 v remap4811/Y (sky130_fd_sc_hd__xnor2_2)
        1   18.8700    0.1443    0.1734    8.4699 ^ remap4812/Y (sky130_fd_sc_hd__inv_2)
        3   99.8427    0.1237    0.1581    8.6280 v u_set_manager._0740_/Y (sky130_fd_sc_hd__inv_8)
        1    6.5467    0.1245    0.1798    8.8078 ^ u_set_manager._0741_/Y (sky130_fd_sc_hd__nor2_4)
        1    5.9072    0.1552    0.9663    9.7741 v u_set_manager._0742_/SUM (sky130_fd_sc_hd__fa_2)
        1    7.6045    0.1356    0.7797   10.5538 v u_set_manager._0743_/COUT (sky130_fd_sc_hd__fa_2)
        2   11.0554    0.1526    0.7999   11.3537 v u_set_manager._0749_/COUT (sky130_fd_sc_hd__fa_2)
        1    4.7653    0.0813    0.1329   11.4866 ^ remap4839/Y (sky130_fd_sc_hd__nand2_2)
        1   11.3808    0.0552    0.0910   11.5776 v remap4840/Y (sky130_fd_sc_hd__inv_2)
        1    8.2537    0.1383    0.7442   12.3219 v u_set_manager._0754_/COUT (sky130_fd_sc_hd__fa_2)
        2    7.4850    0.1348    0.7719   13.0937 v u_set_manager._0755_/COUT (sky130_fd_sc_hd__fa_2)
        1    2.8680    0.0511    0.0964   13.1901 ^ rebuffer3696/Y (sky130_fd_sc_hd__clkinv_1)
        1    5.5603    0.1304    0.3155   13.5056 ^ u_set_manager._0759_/X (sky130_fd_sc_hd__maj3_1)
        1    2.5450    0.0993    0.1476   13.6532 v u_set_manager._0761_/X (sky130_fd_sc_hd__xor2_1)
                       0.0993    0.0001   13.6533 v u_set_manager.in_flight[7]$_DFF_PP0_/D (sky130_fd_sc_hd__sdfrtp_1)
                                          13.6533   data arrival time
                       0.1432    0.0023   15.8414 ^ u_set_manager.in_flight[7]$_DFF_PP0_/CLK (sky130_fd_sc_hd__sdfrtp_1)
                                -0.4000   15.4414   clock uncertainty
                                 0.0914   15.5328   clock reconvergence pessimism
                                -0.6538   14.8790   library setup time
                                          14.8790   data required time
                                         -13.6533   data arrival time
                                           1.2256   slack (MET)

The worst hold path is a lane input into its intake flop:

::

   Startpoint: lane1_data[6] (input port clocked by clk)
   Endpoint: u_intake1.skid_data[6]$_DFFE_PP_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min

                       0.0787    0.0015    0.9610 ^ u_gate_frame.u_respiratory.ticks[15]$_DFFE_PP0P_/CLK (sky130_fd_sc_hd__sdfrtp_1)
                                 0.0000    0.9610 ^ input external delay
        1    3.0139    0.0173    0.0060    0.9670 ^ lane1_data[6] (in)
        2   34.8897    0.1301    0.1271    1.0941 ^ port_lane1_data_6/X (sky130_fd_sc_hd__buf_2)
                       0.1302    0.0023    1.0964 ^ u_intake1.skid_data[6]$_DFFE_PP_/D (sky130_fd_sc_hd__sedfxtp_1)
                                           1.0964   data arrival time
                       0.0582    0.0004    1.0622 ^ u_intake1.skid_data[6]$_DFFE_PP_/CLK (sky130_fd_sc_hd__sedfxtp_1)
                                 0.0500    1.1122   clock uncertainty
                                 0.0000    1.1122   clock reconvergence pessimism
                                -0.1226    0.9896   library hold time
                                           0.9896   data required time
                                          -1.0964   data arrival time
                                           0.1068   slack (MET)

ECO revision (E6)
-----------------

::

   PASS  equiv        6 of 6 items passed, 94 s
   PASS  frozen       7 of 7 items passed, 215 s
   PASS  antenna      1 of 1 items passed, 337 s
   PASS  slack        45 of 45 items passed, 349 s
   PASS  clocks       16 of 16 items passed, 408 s
   PASS  ir           2 of 2 items passed, 673 s
   PASS  lvs          10 of 10 items passed, 693 s
   PASS  drc          3 of 3 items passed, 1345 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS shg_eco: 31 passed; not applicable: rebuilt, levels, faults

The worst setup path starts at ``readout_ready``, which now enters at the
west end of the north edge, 6.9 ns after the mean clock arrival, and runs
to the streamer's output register:

::

   Startpoint: readout_ready (input port clocked by clk)
   Endpoint: u_streamer.readout_data[23]$_DFFE_PP0P_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: max

                       0.1425    0.0003    2.8141 ^ u_intake0.skid_data[6]$_DFFE_PP_/CLK (sky130_fd_sc_hd__sedfxtp_1)
                                 6.9000    9.7141 v input external delay
        1   18.5901    0.0737    0.0616    9.7757 v readout_ready (in)
        1   35.1336    0.0940    0.1240    9.8997 ^ port_readout_ready/Y (sky130_fd_sc_hd__inv_8)
        1  196.2806    0.1320    0.1307   10.0304 v rebuffer5285/Y (sky130_fd_sc_hd__inv_16)
        1  289.7759    0.3952    0.3778   10.4082 ^ rebuffer5286/Y (sky130_fd_sc_hd__inv_16)
        1   18.3596    0.1516    0.3730   10.7813 v remap4997/Y (sky130_fd_sc_hd__nand2_4)
        1   35.1926    0.1000    0.1647   10.9460 ^ rebuffer4243/Y (sky130_fd_sc_hd__inv_8)
        1  172.2675    0.0872    0.0935   11.0395 v rebuffer5314/Y (sky130_fd_sc_hd__inv_16)
        1   10.9562    0.0776    0.2889   11.3283 ^ rebuffer5315/Y (sky130_fd_sc_hd__inv_8)
        4   37.8096    0.0881    0.1141   11.4424 v rebuffer4244/Y (sky130_fd_sc_hd__inv_4)
        3   18.8913    0.0896    0.4127   11.8551 v u_streamer._0701_/X (sky130_fd_sc_hd__and4_4)
        2   13.8742    0.0885    0.3001   12.1551 v rebuffer1874/X (sky130_fd_sc_hd__buf_2)
       10   46.1924    0.0919    0.2820   12.4372 v rebuffer5340/X (sky130_fd_sc_hd__buf_6)
        1    2.7901    0.0708    0.3544   12.7916 v u_streamer._0794_/X (sky130_fd_sc_hd__a22o_1)
        1    7.3035    0.1349    0.5713   13.3630 v u_streamer._0795_/X (sky130_fd_sc_hd__a221o_1)
        1    3.1548    0.0953    0.5417   13.9047 v u_streamer._0796_/X (sky130_fd_sc_hd__a221o_1)
                       0.0953    0.0001   13.9048 v u_streamer.readout_data[23]$_DFFE_PP0P_/D (sky130_fd_sc_hd__sdfrtp_1)
                                          13.9048   data arrival time
                       0.1491    0.0025   15.8254 ^ u_streamer.readout_data[23]$_DFFE_PP0P_/CLK (sky130_fd_sc_hd__sdfrtp_1)
                                -0.4000   15.4254   clock uncertainty
                                 0.0000   15.4254   clock reconvergence pessimism
                                -0.6507   14.7747   library setup time
                                          14.7747   data required time
                                         -13.9048   data arrival time
                                           0.8699   slack (MET)

The worst hold path is again a lane input, behind a hold buffer:

::

   Startpoint: lane1_data[23] (input port clocked by clk)
   Endpoint: u_intake1.skid_data[23]$_DFFE_PP_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min

                       0.0647    0.0006    0.9631 ^ u_bank_router.g_queue[1].u_queue.entry_addr[142]$_DFFE_PP_/CLK (sky130_fd_sc_hd__sdfxtp_1)
                                 0.0000    0.9631 ^ input external delay
        1    3.4819    0.0181    0.0069    0.9700 ^ lane1_data[23] (in)
        2   12.3294    0.1124    0.0992    1.0692 ^ port_lane1_data_23/X (sky130_fd_sc_hd__buf_1)
        1    2.4862    0.0307    0.0559    1.1251 ^ hold5073/X (sky130_fd_sc_hd__clkbuf_1)
                       0.0307    0.0000    1.1251 ^ u_intake1.skid_data[23]$_DFFE_PP_/D (sky130_fd_sc_hd__sedfxtp_1)
                                           1.1251   data arrival time
                       0.0639    0.0007    1.0702 ^ u_intake1.skid_data[23]$_DFFE_PP_/CLK (sky130_fd_sc_hd__sedfxtp_1)
                                 0.0500    1.1202   clock uncertainty
                                 0.0000    1.1202   clock reconvergence pessimism
                                -0.1035    1.0167   library hold time
                                           1.0167   data required time
                                          -1.1251   data arrival time
                                           0.1085   slack (MET)

Metal-only revision (M-S3)
--------------------------

::

   PASS  equiv        6 of 6 items passed, 244 s
   PASS  antenna      1 of 1 items passed, 345 s
   PASS  frozen       6 of 6 items passed, 422 s
   PASS  rtl          6 of 6 items passed, 463 s
   PASS  bench        16 of 16 items passed, 466 s
   PASS  slack        45 of 45 items passed, 530 s
   PASS  clocks       16 of 16 items passed, 615 s
   PASS  ir           2 of 2 items passed, 741 s
   PASS  lvs          10 of 10 items passed, 890 s
   PASS  drc          3 of 3 items passed, 1582 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS shg_metal_eco: 31 passed; not applicable: rebuilt, levels, faults

The frozen check found no change to the base layers, placement, clock
tree, outline, ports or pins, and counted 160 nets rerouted. The worst
setup path is the ECO revision's, 6 ps shorter of slack, since the
metal-only change leaves the streamer and its port alone and only the
extraction of the neighbouring wires moved:

::

   Startpoint: readout_ready (input port clocked by clk)
   Endpoint: u_streamer.readout_data[23]$_DFFE_PP0P_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: max

                       0.1425    0.0012    2.8169 ^ u_timebase_rx.count_prev[6]$_DFF_PP0_/CLK (sky130_fd_sc_hd__sdfrtp_1)
                                 6.9000    9.7169 v input external delay
        1   18.5901    0.0737    0.0616    9.7786 v readout_ready (in)
        1   35.1336    0.0940    0.1240    9.9026 ^ port_readout_ready/Y (sky130_fd_sc_hd__inv_8)
        1  196.2806    0.1320    0.1307   10.0333 v rebuffer5285/Y (sky130_fd_sc_hd__inv_16)
        1  292.1524    0.3984    0.3802   10.4135 ^ rebuffer5286/Y (sky130_fd_sc_hd__inv_16)
        1   18.3596    0.1521    0.3742   10.7877 v remap4997/Y (sky130_fd_sc_hd__nand2_4)
        1   35.1926    0.1000    0.1650   10.9527 ^ rebuffer4243/Y (sky130_fd_sc_hd__inv_8)
        1  172.2675    0.0872    0.0935   11.0462 v rebuffer5314/Y (sky130_fd_sc_hd__inv_16)
        1   10.9562    0.0776    0.2889   11.3351 ^ rebuffer5315/Y (sky130_fd_sc_hd__inv_8)
        4   37.8096    0.0881    0.1141   11.4492 v rebuffer4244/Y (sky130_fd_sc_hd__inv_4)
        3   18.8913    0.0896    0.4127   11.8618 v u_streamer._0701_/X (sky130_fd_sc_hd__and4_4)
        2   13.8742    0.0885    0.3001   12.1619 v rebuffer1874/X (sky130_fd_sc_hd__buf_2)
       10   46.1924    0.0919    0.2820   12.4439 v rebuffer5340/X (sky130_fd_sc_hd__buf_6)
        1    2.7901    0.0708    0.3544   12.7984 v u_streamer._0794_/X (sky130_fd_sc_hd__a22o_1)
        1    7.3035    0.1349    0.5713   13.3697 v u_streamer._0795_/X (sky130_fd_sc_hd__a221o_1)
        1    3.1548    0.0953    0.5417   13.9114 v u_streamer._0796_/X (sky130_fd_sc_hd__a221o_1)
                       0.0953    0.0001   13.9116 v u_streamer.readout_data[23]$_DFFE_PP0P_/D (sky130_fd_sc_hd__sdfrtp_1)
                                          13.9116   data arrival time
                       0.1491    0.0025   15.8267 ^ u_streamer.readout_data[23]$_DFFE_PP0P_/CLK (sky130_fd_sc_hd__sdfrtp_1)
                                -0.4000   15.4267   clock uncertainty
                                 0.0000   15.4267   clock reconvergence pessimism
                                -0.6507   14.7760   library setup time
                                          14.7760   data required time
                                         -13.9116   data arrival time
                                           0.8644   slack (MET)

The worst hold path is the ECO revision's too:

::

   Startpoint: lane1_data[23] (input port clocked by clk)
   Endpoint: u_intake1.skid_data[23]$_DFFE_PP_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min

                       0.0630    0.0004    0.9641 ^ u_intake0.head_data[12]$_DFFE_PP_/CLK (sky130_fd_sc_hd__sedfxtp_1)
                                 0.0000    0.9641 ^ input external delay
        1    3.4819    0.0181    0.0069    0.9710 ^ lane1_data[23] (in)
        2   12.3294    0.1124    0.0992    1.0702 ^ port_lane1_data_23/X (sky130_fd_sc_hd__buf_1)
        1    2.4862    0.0307    0.0559    1.1261 ^ hold5073/X (sky130_fd_sc_hd__clkbuf_1)
                       0.0307    0.0000    1.1261 ^ u_intake1.skid_data[23]$_DFFE_PP_/D (sky130_fd_sc_hd__sedfxtp_1)
                                           1.1261   data arrival time
                       0.0639    0.0007    1.0709 ^ u_intake1.skid_data[23]$_DFFE_PP_/CLK (sky130_fd_sc_hd__sedfxtp_1)
                                 0.0500    1.1209   clock uncertainty
                                 0.0000    1.1209   clock reconvergence pessimism
                                -0.1035    1.0174   library hold time
                                           1.0174   data required time
                                          -1.1261   data arrival time
                                           0.1087   slack (MET)

Speed grade (F-S2)
------------------

F-S2 is the whole sign-off of the speed grade ``shg_fast`` on run FP4,
with ``--record``, on 8 threads in 23 min 40 s, without the release bars.
The earlier F-S1 on run F1 read +0.343 ns setup and +0.095 ns hold. It
stopped on the same run before that run's rows were pending, and failed
the record, which had no row for the speed grade yet. In F-S2 the bench,
coverage, mutants and gate-level checks are open on the locked
testbench's ``switches`` run alone, whose rows stand in
``signoff/pending``:

::

   PASS  equiv        6 of 6 items passed, 99 s
   PASS  crossings    5 of 5 items passed, 123 s
   OPEN  coverage     1 of 2 items passed, 257 s
   PASS  antenna      1 of 1 items passed, 266 s
   OPEN  bench        15 of 16 items passed, 276 s
           fail run/test=switches: BENCH FAIL: 1 errors, first: watchdog after 110000 cycles
   OPEN  mutants      0 of 1 items passed, 410 s
   PASS  rtl          6 of 6 items passed, 463 s
   PASS  slack        45 of 45 items passed, 484 s
   PASS  clocks       16 of 16 items passed, 613 s
   OPEN  gatesim      22 of 24 items passed, 627 s
   PASS  ir           2 of 2 items passed, 680 s
   PASS  lvs          10 of 10 items passed, 857 s
   PASS  drc          3 of 3 items passed, 1410 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN shg_fast (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, rebuilt, levels, faults, record

The worst setup path runs from intake 0's head word into mapper 0's
stage 1 view sum, a ripple of full adders. Both flops hang on the north
tap, and the capturing flop's leaf comes 0.26 ns before the launching
one's:

::

   Startpoint: u_intake0.head_data[2]$_DFFE_PP_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_mapper0.s1_view[7]$_DFFE_PP_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: max

                       0.1489    0.0022    2.6271 ^ u_intake0.head_data[2]$_DFFE_PP_/CLK (sky130_fd_sc_hd__sedfxtp_2)
        3   40.5482    0.3353    1.3240    3.9510 v u_intake0.head_data[2]$_DFFE_PP_/Q (sky130_fd_sc_hd__sedfxtp_2)
        4   60.1964    0.4449    0.5014    4.4524 ^ _4527_/Y (sky130_fd_sc_hd__inv_2)
        1    6.0065    0.1552    1.0763    5.5287 v u_mapper0._268_/SUM (sky130_fd_sc_hd__fa_2)
        1    5.3910    0.1259    0.7616    6.2903 v u_mapper0._271_/COUT (sky130_fd_sc_hd__fa_2)
        1    6.8527    0.1317    0.7611    7.0514 v u_mapper0._272_/COUT (sky130_fd_sc_hd__fa_2)
        1   13.9051    0.1700    0.8210    7.8724 v u_mapper0._273_/COUT (sky130_fd_sc_hd__fa_2)
        1    3.3989    0.1101    0.7425    8.6149 v u_mapper0._274_/COUT (sky130_fd_sc_hd__fa_2)
        1    5.7211    0.0666    0.1082    8.7231 ^ u_mapper0._275_/Y (sky130_fd_sc_hd__clkinv_1)
        1    6.6269    0.1406    0.3530    9.0761 ^ u_mapper0._276_/COUT (sky130_fd_sc_hd__fa_1)
        1   11.7253    0.1497    0.4626    9.5387 ^ u_mapper0._278_/COUT (sky130_fd_sc_hd__fa_2)
        1    2.6609    0.1313    0.9434   10.4821 v u_mapper0._280_/SUM (sky130_fd_sc_hd__fa_2)
                       0.1313    0.0001   10.4822 v u_mapper0.s1_view[7]$_DFFE_PP_/D (sky130_fd_sc_hd__sedfxtp_4)
                                          10.4822   data arrival time
                       0.1422    0.0052   12.3697 ^ u_mapper0.s1_view[7]$_DFFE_PP_/CLK (sky130_fd_sc_hd__sedfxtp_4)
                                -0.4000   11.9697   clock uncertainty
                                 0.1679   12.1376   clock reconvergence pessimism
                                -0.8898   11.2478   library setup time
                                          11.2478   data required time
                                         -10.4822   data arrival time
                                           0.7656   slack (MET)

The worst hold path is a link of a scan chain, from an intake flop to the
scan input of a frame table flop. The capturing flop sits behind the
frame table's clock gate and is clocked 0.20 ns after the launching one:

::

   Startpoint: u_intake1.skid_data[12]$_DFFE_PP_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_config.g_frame_table[18].length[17]$_DFF_PP0_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min

                       0.0739    0.0035    0.9154 ^ u_intake1.skid_data[12]$_DFFE_PP_/CLK (sky130_fd_sc_hd__sedfxtp_1)
        2    7.2143    0.0623    0.2308    1.1462 ^ u_intake1.skid_data[12]$_DFFE_PP_/Q (sky130_fd_sc_hd__sedfxtp_1)
                       0.0623    0.0001    1.1464 ^ u_config.g_frame_table[18].length[17]$_DFF_PP0_/SCD (sky130_fd_sc_hd__sdfrtp_1)
                                           1.1464   data arrival time
                       0.0463    0.0014    1.1187 ^ u_config.g_frame_table[18].length[17]$_DFF_PP0_/CLK (sky130_fd_sc_hd__sdfrtp_1)
                                 0.0500    1.1687   clock uncertainty
                                -0.0375    1.1312   clock reconvergence pessimism
                                -0.1181    1.0131   library hold time
                                           1.0131   data required time
                                          -1.1464   data arrival time
                                           0.1333   slack (MET)

Speed grade with the release bars (F-S4)
----------------------------------------

F-S4 is the speed grade's whole sign-off in the release run of release
1.2.1, on the same layout, with the testbench's new watchdogs. The bench,
coverage, mutants and gate-level checks that F-S2 left open pass at 10 ns,
and the faults check plants the stopped time base and the stalled readout:

::

   PASS  equiv        6 of 6 items passed, 124 s
   PASS  crossings    5 of 5 items passed, 154 s
   PASS  coverage     3 of 3 items passed, 368 s
   PASS  bench        16 of 16 items passed, 375 s
   PASS  slack        45 of 45 items passed, 529 s
   PASS  clocks       16 of 16 items passed, 624 s
   PASS  gatesim      24 of 24 items passed, 646 s
   PASS  ir           2 of 2 items passed, 681 s
   PASS  lvs          10 of 10 items passed, 725 s
   PASS  mutants      2 of 2 items passed, 741 s
   PASS  drc          3 of 3 items passed, 1423 s
   PASS  faults       2 of 2 items passed, 232 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS shg_fast: 31 passed; not applicable: frozen, rebuilt, levels

Compact derivative (K-S1)
-------------------------

K-S1 signed off the derivative ``shg_compact`` on run C5 with ``--record``
with the configuration of commit 7b678e2, on 8 threads in about 19 minutes.

::

   PASS  crossings    5 of 5 items passed, 229 s
   PASS  slack        45 of 45 items passed, 240 s
   PASS  antenna      1 of 1 items passed, 280 s
   PASS  clocks       16 of 16 items passed, 354 s
   PASS  equiv        6 of 6 items passed, 363 s
   PASS  lvs          10 of 10 items passed, 492 s
   PASS  ir           2 of 2 items passed, 622 s
   PASS  drc          3 of 3 items passed, 900 s
   PASS  faults       2 of 2 items passed, 232 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS shg_compact: 30 passed; not applicable: frozen, rebuilt, levels, record

The worst setup path at the slow corner runs from stage W of bank 0 to
the set manager's count of increments in flight, as in the base, through
the same chain of full adders:

::

   Startpoint: u_increment0.w_set$_DFF_P_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_set_manager.in_flight[7]$_DFF_PP0_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: max

                       0.1363    0.0008    3.0180 ^ u_increment0.w_set$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
        1    4.8619    0.0963    0.7140    3.7320 ^ u_increment0.w_set$_DFF_P_/Q (sky130_fd_sc_hd__sdfxtp_1)
        1   25.4790    0.1124    0.1435    3.8755 v rebuffer3026/Y (sky130_fd_sc_hd__inv_2)
        7  271.9670    0.4599    0.3683    4.2438 ^ rebuffer3025/Y (sky130_fd_sc_hd__inv_12)
        2   38.2896    0.1200    0.6925    4.9363 v _3668_/X (sky130_fd_sc_hd__and2b_4)
        1    6.5151    0.1155    1.2071    6.1434 ^ u_set_manager._0706_/SUM (sky130_fd_sc_hd__fa_2)
        2    5.3459    0.1518    0.9582    7.1017 v u_set_manager._0707_/SUM (sky130_fd_sc_hd__fa_2)
        2    5.1517    0.1056    0.1587    7.2604 ^ u_set_manager._0708_/Y (sky130_fd_sc_hd__nand2_1)
        1    5.5424    0.0619    0.1065    7.3669 v u_set_manager._0714_/Y (sky130_fd_sc_hd__inv_1)
        1    3.9015    0.1068    1.0748    8.4416 ^ u_set_manager._0715_/SUM (sky130_fd_sc_hd__fa_1)
        2    5.0180    0.0580    0.1037    8.5453 v u_set_manager._0716_/Y (sky130_fd_sc_hd__inv_1)
        3    9.1938    0.3036    0.2833    8.8286 ^ u_set_manager._0717_/Y (sky130_fd_sc_hd__nor2_1)
        1    7.8352    0.1257    0.2862    9.1147 ^ u_set_manager._0718_/X (sky130_fd_sc_hd__a21o_1)
        1    5.5998    0.1537    0.9647   10.0794 v u_set_manager._0720_/SUM (sky130_fd_sc_hd__fa_2)
        1    5.7621    0.1274    0.7640   10.8434 v u_set_manager._0721_/COUT (sky130_fd_sc_hd__fa_2)
        2    7.3611    0.1345    0.7660   11.6094 v u_set_manager._0726_/COUT (sky130_fd_sc_hd__fa_2)
        1    3.1599    0.0888    0.1270   11.7365 ^ u_set_manager._0728_/Y (sky130_fd_sc_hd__nand2_1)
        1    5.9492    0.0627    0.1013   11.8378 v u_set_manager._0729_/Y (sky130_fd_sc_hd__inv_1)
        1    5.2121    0.1237    0.7207   12.5584 v u_set_manager._0731_/COUT (sky130_fd_sc_hd__fa_2)
        2    9.2119    0.1428    0.7796   13.3380 v u_set_manager._0732_/COUT (sky130_fd_sc_hd__fa_2)
        1    3.1363    0.0545    0.1018   13.4398 ^ u_set_manager._0735_/Y (sky130_fd_sc_hd__clkinv_1)
        1    6.1142    0.1378    0.3240   13.7638 ^ u_set_manager._0736_/X (sky130_fd_sc_hd__maj3_1)
        1    2.2080    0.0929    0.1468   13.9106 v u_set_manager._0738_/X (sky130_fd_sc_hd__xor2_1)
                       0.0929    0.0001   13.9107 v u_set_manager.in_flight[7]$_DFF_PP0_/D (sky130_fd_sc_hd__sdfrtp_1)
                                          13.9107   data arrival time
                       0.1415    0.0012   15.9760 ^ u_set_manager.in_flight[7]$_DFF_PP0_/CLK (sky130_fd_sc_hd__sdfrtp_1)
                                -0.4000   15.5760   clock uncertainty
                                 0.0384   15.6143   clock reconvergence pessimism
                                -0.6516   14.9627   library setup time
                                           1.0521   slack (MET)

The worst hold path at the fast corner is a scan connection inside the
configuration registers:

::

   Startpoint: u_config.g_frame_table[1].length[17]$_DFF_PP0_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_config.write_data[21]$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min

                       0.0547    0.0012    1.0523 ^ u_config.g_frame_table[1].length[17]$_DFF_PP0_/CLK (sky130_fd_sc_hd__sdfrtp_1)
        3   13.1573    0.0896    0.2234    1.2756 ^ u_config.g_frame_table[1].length[17]$_DFF_PP0_/Q (sky130_fd_sc_hd__sdfrtp_1)
                       0.0896    0.0004    1.2760 ^ u_config.write_data[21]$_DFF_P_/SCD (sky130_fd_sc_hd__sdfxtp_1)
                                           1.2760   data arrival time
                       0.0987    0.0051    1.1987 ^ u_config.write_data[21]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
                                 0.0500    1.2487   clock uncertainty
                                -0.0153    1.2334   clock reconvergence pessimism
                                -0.0669    1.1665   library hold time
                                           0.1095   slack (MET)

Low-power revision (L-S1)
-------------------------

Sign-off L-S1 of the low-power revision on run L10, with ``--record``, on 8
threads at commit 8589df3 (run record *Low-power revision: clock tree runs
L1 to L10*). Its checks and verdict:

::

   PASS  equiv        6 of 6 items passed, 142 s
   PASS  crossings    5 of 5 items passed, 215 s
   PASS  slack        45 of 45 items passed, 260 s
   PASS  lvs          10 of 10 items passed, 600 s
   PASS  clocks       16 of 16 items passed, 618 s
   PASS  coverage     3 of 3 items passed, 624 s
   PASS  power        4 of 4 items passed, 700 s
   PASS  mutants      2 of 2 items passed, 794 s
   PASS  ir           2 of 2 items passed, 809 s
   PASS  drc          3 of 3 items passed, 1068 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       3 of 3 items passed, 293 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS shg_lowpower: 30 passed; not applicable: frozen, rebuilt, levels, record

The worst setup path at the slow corner runs through the respiratory gate
tracker's phase arithmetic, with the clock network left out:

::

   Startpoint: u_gate_frame.u_respiratory.gates[0]$_DFF_PP1_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_gate_frame.u_respiratory.gate[2]$_DFFE_PP0P_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: max
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        3   27.1196    0.1354    0.1064    0.1064 ^ clk (in)
                       0.1317    0.0012    3.1919 ^ u_gate_frame.u_respiratory.gates[0]$_DFF_PP1_/CLK (sky130_fd_sc_hd__sdfstp_2)
        6   40.0563    0.1898    0.8842    4.0761 v u_gate_frame.u_respiratory.gates[0]$_DFF_PP1_/Q (sky130_fd_sc_hd__sdfstp_2)
        2    5.6146    0.1124    0.1842    4.2603 ^ u_gate_frame.u_respiratory._0655_/Y (sky130_fd_sc_hd__nand2_1)
        1    5.1776    0.0601    0.1073    4.3676 v rebuffer1183/Y (sky130_fd_sc_hd__inv_1)
        2    9.4162    0.1789    1.1415    5.5091 ^ u_gate_frame.u_respiratory._0657_/SUM (sky130_fd_sc_hd__fa_1)
        1    6.3406    0.1368    0.3991    5.9082 ^ u_gate_frame.u_respiratory._0714_/COUT (sky130_fd_sc_hd__fa_1)
        1    5.2032    0.0420    0.0912    5.9994 v u_gate_frame.u_respiratory._0715_/Y (sky130_fd_sc_hd__inv_2)
        2    7.4222    0.1812    0.9024    6.9018 v u_gate_frame.u_respiratory._0716_/COUT (sky130_fd_sc_hd__fa_1)
        1    6.2764    0.0954    0.4061    7.3079 v u_gate_frame.u_respiratory._0717_/X (sky130_fd_sc_hd__o21a_1)
        2   13.2857    0.1657    0.8012    8.1091 v u_gate_frame.u_respiratory._0720_/COUT (sky130_fd_sc_hd__fa_2)
        2   15.7492    0.3065    0.2886    8.3977 ^ u_gate_frame.u_respiratory._0721_/Y (sky130_fd_sc_hd__o22ai_4)
        2   10.8910    0.1021    0.1931    8.5908 v u_gate_frame.u_respiratory._0726_/Y (sky130_fd_sc_hd__o21ai_4)
        1    5.0132    0.1889    0.1132    8.7040 ^ u_gate_frame.u_respiratory._0734_/Y (sky130_fd_sc_hd__o21ai_2)
        1    5.3660    0.0881    0.1636    8.8676 v remap4638/Y (sky130_fd_sc_hd__a21oi_2)
        2   14.9391    0.1170    0.1435    9.0111 ^ remap4639/Y (sky130_fd_sc_hd__inv_2)
        2   14.6336    0.1321    0.1473    9.1585 v u_gate_frame.u_respiratory._0742_/Y (sky130_fd_sc_hd__a21oi_4)
        2   15.5673    0.2575    0.3092    9.4676 ^ u_gate_frame.u_respiratory._0743_/Y (sky130_fd_sc_hd__o21ai_4)
        2   15.6722    0.1255    0.2000    9.6677 v u_gate_frame.u_respiratory._0746_/Y (sky130_fd_sc_hd__o21ai_4)
        2   14.4933    0.2942    0.2617    9.9293 ^ u_gate_frame.u_respiratory._0747_/Y (sky130_fd_sc_hd__o22ai_4)
        2   12.6053    0.1391    0.2089   10.1383 v remap4670/Y (sky130_fd_sc_hd__a21oi_4)
        2   13.2186    0.2355    0.2932   10.4315 ^ u_gate_frame.u_respiratory._0753_/Y (sky130_fd_sc_hd__o21ai_4)
        2   11.9389    0.1081    0.1643   10.5958 v u_gate_frame.u_respiratory._0757_/Y (sky130_fd_sc_hd__nand2_4)
        2   12.1943    0.0931    0.1280   10.7238 ^ remap4683/Y (sky130_fd_sc_hd__nand2_4)
        2   12.0707    0.1092    0.1110   10.8348 v u_gate_frame.u_respiratory._0762_/Y (sky130_fd_sc_hd__nand2_4)
        2   10.4510    0.0865    0.1224   10.9572 ^ u_gate_frame.u_respiratory._0763_/Y (sky130_fd_sc_hd__nand2_4)
        1    7.0928    0.1165    0.1291   11.0863 v remap4701/Y (sky130_fd_sc_hd__a21oi_2)
        2   10.8133    0.1511    0.7898   11.8760 v u_gate_frame.u_respiratory._0765_/COUT (sky130_fd_sc_hd__fa_2)
        1    7.3484    0.2506    0.2343   12.1103 ^ u_gate_frame.u_respiratory._0766_/Y (sky130_fd_sc_hd__o22ai_2)
        2    7.2929    0.1168    0.4747   12.5850 ^ u_gate_frame.u_respiratory._0770_/COUT (sky130_fd_sc_hd__fa_2)
        2   11.5373    0.1330    0.1568   12.7418 v u_gate_frame.u_respiratory._0771_/Y (sky130_fd_sc_hd__nand2_2)
        3   13.3397    0.0972    0.1437   12.8854 ^ u_gate_frame.u_respiratory._0773_/Y (sky130_fd_sc_hd__nand2_4)
        2    4.5923    0.0802    0.1194   13.0048 v u_gate_frame.u_respiratory._0806_/Y (sky130_fd_sc_hd__a21oi_2)
        8   50.4992    0.2792    0.7183   13.7231 ^ u_gate_frame.u_respiratory._0807_/X (sky130_fd_sc_hd__and2b_4)
        2    8.2211    0.1611    0.4453   14.1685 ^ u_gate_frame.u_respiratory._0815_/X (sky130_fd_sc_hd__and3_1)
        1    2.5232    0.0872    0.1548   14.3232 v u_gate_frame.u_respiratory._0818_/Y (sky130_fd_sc_hd__xnor2_1)
                       0.0872    0.0001   14.3233 v u_gate_frame.u_respiratory.gate[2]$_DFFE_PP0P_/D (sky130_fd_sc_hd__sdfrtp_1)
                                          14.3233   data arrival time
                                13.3330   13.3330   clock clk (rise edge)
                                 0.0000   13.3330   clock source latency
        3   27.1196    0.1354    0.0962   13.4292 ^ clk (in)
                       0.1384    0.0011   16.2450 ^ u_gate_frame.u_respiratory.gate[2]$_DFFE_PP0P_/CLK (sky130_fd_sc_hd__sdfrtp_1)
                                -0.4000   15.8450   clock uncertainty
                                 0.2268   16.0717   clock reconvergence pessimism
                                -0.6500   15.4217   library setup time
                                          15.4217   data required time
   -------------------------------------------------------------------------------------
                                          15.4217   data required time
                                         -14.3233   data arrival time
   -------------------------------------------------------------------------------------
                                           1.0984   slack (MET)

The worst hold path at the fast corner runs from a lane input into the
gated skid word of lane 0. The input delay counts from the tree's
reference arrival (1.056 ns), and the skid word's clock arrives behind its
gate at 1.199 ns:

::

   Startpoint: lane0_data[17] (input port clocked by clk)
   Endpoint: u_intake0.skid_data[17]$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        3   26.8469    0.0616    0.0409    0.0409 ^ clk (in)
                       0.0531    0.0023    1.0560 ^ u_increment0.w_saturated$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_2)
                                 0.0000    1.0560 v input external delay
        1    3.1703    0.0179    0.0057    1.0617 v lane0_data[17] (in)
        2   24.4402    0.0987    0.1085    1.1702 v port_lane0_data_17/X (sky130_fd_sc_hd__buf_1)
                       0.0989    0.0030    1.1733 v u_intake0.skid_data[17]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)
                                           1.1733   data arrival time
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        3   26.8469    0.0616    0.0452    0.0452 ^ clk (in)
                       0.0351    0.0006    1.1985 ^ u_intake0.skid_data[17]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
                                 0.0500    1.2485   clock uncertainty
                                 0.0000    1.2485   clock reconvergence pessimism
                                -0.1128    1.1357   library hold time
                                           1.1357   data required time
   -------------------------------------------------------------------------------------
                                           1.1357   data required time
                                          -1.1733   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0376   slack (MET)
