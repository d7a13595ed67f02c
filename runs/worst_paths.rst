Worst path of each clock, sign-off run of commit 27f099c
========================================================

Written by scripts/worst_paths.py from the sign-off run's timing reports.
Times in ps. Launch and capture are the clock latencies at the two registers, data is
the launch register's clock-to-output plus the logic, and stages counts the cells on the
data side.

======= ======== ======== ======= ====== ======= ====== ====== ================================================================== ==================================================================
mode    check    clock    slack   launch capture data   stages startpoint                                                         endpoint
======= ======== ======== ======= ====== ======= ====== ====== ================================================================== ==================================================================
func    setup SS clk_dsp  +30.3   260.3  212.8   783.9  24     u_correlator.replica_copy[2]$_DFF_P_                               u_correlator.g_lane[1].u_lane.product_qq[22]$_DFF_P_
func    setup SS clk_ring +668.3  179.6  150.8   1636.5 20     ring_in_valid                                                      u_ring_node.frame_write$_SDFFE_PP0P_
func    setup SS clk_smp  +36.5   282.9  240.3   228.5  4      fe_data[16]                                                        u_placer.tap_data[16]$_DFF_P_
capture setup SS clk_dsp  +30.3   303.6  251.4   783.9  24     u_correlator.replica_copy[2]$_DFF_P_                               u_correlator.g_lane[1].u_lane.product_qq[22]$_DFF_P_
capture setup SS clk_smp  +32.1   323.7  276.7   228.5  4      fe_data[16]                                                        u_placer.tap_data[16]$_DFF_P_
capture setup SS tck_scan +5506.3 288.0  247.2   1636.5 20     ring_in_valid                                                      u_ring_node.frame_write$_SDFFE_PP0P_
shift   setup SS clk_dsp  +703.2  30.0   24.7    153.9  3      u_clock_control.u_dsp_controller.u_select_sync.stage[1]$_SDFF_PP0_ u_clock_control.u_dsp_controller.pulse_enable$_SDFF_PP0_
shift   setup SS clk_smp  +823.8  30.4   24.9    159.2  3      u_clock_control.u_smp_controller.u_select_sync.stage[1]$_SDFF_PP0_ u_clock_control.u_smp_controller.pulse_enable$_SDFF_PP0_
shift   setup SS tck_scan +5476.8 317.5  247.2   1636.5 20     ring_in_valid                                                      u_ring_node.frame_write$_SDFFE_PP0P_
func    hold FF  clk_dsp  +15.3   130.9  153.6   33.7   1      u_sinr_unit.u_result.operand[57]$_DFFE_PP_                         u_sinr_unit.u_result.operand[50]$_DFFE_PP_
func    hold FF  clk_ring +15.6   91.2   106.1   30.6   1      u_ring_node.u_smp_config_tx.data[26]$_DFFE_PP_                     u_ring_node.u_smp_config_tx.data[37]$_DFFE_PP_
func    hold FF  clk_smp  +15.3   146.9  169.6   33.0   1      u_placer.u_group1.u_delay.delay[4]$_DFFE_PP_                       u_placer.u_group1.u_delay.delay[3]$_DFFE_PP_
capture hold FF  clk_dsp  +15.3   152.6  178.8   33.6   1      u_sinr_unit.u_result.operand[57]$_DFFE_PP_                         u_sinr_unit.u_result.operand[50]$_DFFE_PP_
capture hold FF  clk_smp  +15.3   167.7  193.8   33.1   1      u_placer.u_group1.u_delay.delay[4]$_DFFE_PP_                       u_placer.u_group1.u_delay.delay[3]$_DFFE_PP_
capture hold FF  tck_scan +15.6   151.8  175.3   30.6   1      u_ring_node.u_smp_config_tx.data[26]$_DFFE_PP_                     u_ring_node.u_smp_config_tx.data[37]$_DFFE_PP_
shift   hold FF  clk_dsp  +18.4   14.4   17.1    36.2   2      u_clock_control.u_dsp_controller.u_select_sync.stage[0]$_SDFF_PP0_ u_clock_control.u_dsp_controller.u_select_sync.stage[1]$_SDFF_PP0_
shift   hold FF  clk_smp  +19.4   14.9   17.7    37.9   2      u_clock_control.u_smp_controller.u_select_sync.stage[0]$_SDFF_PP0_ u_clock_control.u_smp_controller.u_select_sync.stage[1]$_SDFF_PP0_
shift   hold FF  tck_scan +15.3   157.8  185.0   33.6   1      u_sinr_unit.u_result.operand[57]$_DFFE_PP_                         u_sinr_unit.u_result.operand[50]$_DFFE_PP_
======= ======== ======== ======= ====== ======= ====== ====== ================================================================== ==================================================================

func, setup, clk_dsp
--------------------

::

   Startpoint: u_correlator.replica_copy[2]$_DFF_P_
               (rising edge-triggered flip-flop clocked by clk_dsp)
   Endpoint: u_correlator.g_lane[1].u_lane.product_qq[22]$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk_dsp)
   Path Group: clk_dsp
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk_dsp (rise edge)
                                 0.0000    0.0000   clock source latency
        1    3.0119    0.0214    0.0069    0.0069 ^ clk_dsp (in)
        7    5.8965    0.0126    0.0218    0.0287 ^ clk_dsp_root7926/Y (BUFx12f_ASAP7_75t_L)
        1    4.7726    0.0391    0.0366    0.0654 ^ u_clock_control.u_dsp_controller.u_mode_mux.u_cell/Y (AO22x2_ASAP7_75t_L)
        5   33.3530    0.0459    0.0342    0.0995 ^ clkbuf_0__010347_/Y (BUFx12f_ASAP7_75t_L)
        2    6.8750    0.0157    0.0487    0.1483 ^ clkbuf_1_1_0__010347_/Y (BUFx12f_ASAP7_75t_L)
        7   29.5877    0.0400    0.0296    0.1778 ^ clkbuf_3_7_0__010347_/Y (BUFx12f_ASAP7_75t_L)
       13   22.8646    0.0324    0.0430    0.2209 ^ clkbuf_5_23__f__010347_/Y (BUFx12f_ASAP7_75t_L)
       13    8.1093    0.0295    0.0390    0.2598 ^ clkbuf_leaf_338__010347_/Y (BUFx4f_ASAP7_75t_L)
                       0.0295    0.0004    0.2603 ^ u_correlator.replica_copy[2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        2    2.4517    0.0434    0.0757    0.3360 ^ u_correlator.replica_copy[2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
       26   27.2361    0.0538    0.0390    0.3750 ^ rebuffer2818/Y (BUFx6f_ASAP7_75t_SL)
       21   22.9491    0.0866    0.0564    0.4314 ^ rebuffer183/Y (BUFx3_ASAP7_75t_SL)
        3    1.7198    0.0210    0.0612    0.4926 v _070420_/Y (XOR2x2_ASAP7_75t_R)
        1    0.6875    0.0168    0.0279    0.5205 v _070421_/Y (OR3x1_ASAP7_75t_SL)
        3    2.1385    0.0263    0.0167    0.5372 ^ _070422_/Y (INVx1_ASAP7_75t_SL)
        2    1.8676    0.0386    0.0429    0.5801 ^ _070423_/Y (AO221x1_ASAP7_75t_R)
        2    1.6926    0.0216    0.0456    0.6257 ^ _070428_/Y (MAJx2_ASAP7_75t_R)
        2    1.1648    0.0135    0.0245    0.6502 ^ _070450_/Y (MAJx2_ASAP7_75t_SL)
        3    1.7581    0.0168    0.0115    0.6617 v _070451_/Y (INVx1_ASAP7_75t_SL)
        3    2.1063    0.0214    0.0278    0.6895 v _089284_/Y (AO21x1_ASAP7_75t_SL)
        3    2.2043    0.0320    0.0189    0.7084 ^ _089289_/Y (OAI21x1_ASAP7_75t_SL)
        2    2.5894    0.0213    0.0300    0.7384 ^ _089394_/Y (MAJx2_ASAP7_75t_SL)
        2    2.1331    0.0188    0.0272    0.7656 ^ _089516_/Y (MAJx2_ASAP7_75t_SL)
        2    1.3209    0.0179    0.0107    0.7763 v _089518_/Y (OAI21x1_ASAP7_75t_SL)
        3    2.0312    0.0233    0.0320    0.8084 v _089520_/Y (AO22x1_ASAP7_75t_SL)
        2    1.5642    0.0209    0.0341    0.8425 v _098779_/Y (AO221x1_ASAP7_75t_SL)
        2    1.6635    0.0162    0.0290    0.8715 v _098780_/Y (MAJx2_ASAP7_75t_SL)
        2    1.1539    0.0145    0.0267    0.8981 v _098782_/Y (MAJx2_ASAP7_75t_SL)
        3    3.2101    0.0197    0.0281    0.9262 v _098783_/Y (OR2x2_ASAP7_75t_SL)
        3    2.9982    0.0463    0.0242    0.9504 ^ _098823_/Y (AOI22x1_ASAP7_75t_SL)
        2    1.6662    0.0279    0.0153    0.9657 v _098827_/Y (OAI22x1_ASAP7_75t_SL)
        3    1.9380    0.0349    0.0187    0.9844 ^ _098828_/Y (AOI21x1_ASAP7_75t_SL)
        1    0.6331    0.0147    0.0598    1.0442 v _098831_/Y (XNOR2x2_ASAP7_75t_R)
                       0.0147    0.0000    1.0442 v u_correlator.g_lane[1].u_lane.product_qq[22]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                           1.0442   data arrival time

                                 0.8889    0.8889   clock clk_dsp (rise edge)
                                 0.0000    0.8889   clock source latency
        1    2.4797    0.0194    0.0051    0.8940 ^ clk_dsp (in)
        7    4.5305    0.0109    0.0187    0.9128 ^ clk_dsp_root7926/Y (BUFx12f_ASAP7_75t_L)
        1    4.2404    0.0325    0.0303    0.9430 ^ u_clock_control.u_dsp_controller.u_mode_mux.u_cell/Y (AO22x2_ASAP7_75t_L)
        5   30.6922    0.0424    0.0288    0.9718 ^ clkbuf_0__010347_/Y (BUFx12f_ASAP7_75t_L)
        7   16.3311    0.0256    0.0417    1.0136 ^ clkbuf_leaf_2__010347_/Y (BUFx12f_ASAP7_75t_L)
        5   16.4676    0.0249    0.0277    1.0412 ^ clkbuf_3_6_0__010347_/Y (BUFx12f_ASAP7_75t_L)
       12   19.0015    0.0277    0.0286    1.0698 ^ clkbuf_5_17__f__010347_/Y (BUFx12f_ASAP7_75t_L)
       15    6.7834    0.0253    0.0316    1.1014 ^ clkbuf_leaf_255__010347_/Y (BUFx4f_ASAP7_75t_L)
                       0.0253    0.0003    1.1017 ^ u_correlator.g_lane[1].u_lane.product_qq[22]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                -0.0270    1.0747   clock uncertainty
                                 0.0166    1.0913   clock reconvergence pessimism
                                -0.0168    1.0746   library setup time
                                           1.0746   data required time
   -------------------------------------------------------------------------------------
                                           1.0746   data required time
                                          -1.0442   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0303   slack (MET)

func, setup, clk_smp
--------------------

::

   Startpoint: fe_data[16] (input port clocked by clk_smp)
   Endpoint: u_placer.tap_data[16]$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk_smp)
   Path Group: clk_smp
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk_smp (rise edge)
                                 0.0000    0.0000   clock source latency
        1    2.6257    0.0199    0.0060    0.0060 ^ clk_smp (in)
        7    7.5672    0.0149    0.0220    0.0280 ^ clk_smp_root7927/Y (BUFx12f_ASAP7_75t_L)
        1    5.3981    0.0415    0.0405    0.0685 ^ u_clock_control.u_smp_controller.u_mode_mux.u_cell/Y (AO22x2_ASAP7_75t_L)
        1   18.1034    0.0277    0.0298    0.0983 ^ clkbuf_0__010346_/Y (BUFx12f_ASAP7_75t_L)
        3   24.7064    0.0352    0.0507    0.1490 ^ clkbuf_1_0_0__010346_/Y (BUFx12f_ASAP7_75t_L)
        5   23.5355    0.0337    0.0421    0.1911 ^ clkbuf_2_0_0__010346_/Y (BUFx12f_ASAP7_75t_L)
        1    2.2874    0.0096    0.0296    0.2206 ^ clkbuf_4_0_0__010346_/Y (BUFx12f_ASAP7_75t_L)
        8   24.8045    0.0334    0.0273    0.2480 ^ clkbuf_5_0__f__010346_/Y (BUFx12f_ASAP7_75t_L)
       22   14.9531    0.0230    0.0332    0.2812 ^ clkbuf_leaf_27__010346_/Y (BUFx12f_ASAP7_75t_L)
                       0.0234    0.0016    0.2829 ^ u_capture_west.write_mask[18]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.6610    0.9439 v input external delay
        1    0.7477    0.0153    0.0016    0.9455 v fe_data[16] (in)
        1    3.9203    0.0285    0.0401    0.9855 v port_buffer_fe_data_16_7792/Y (BUFx2_ASAP7_75t_R)
        1    0.6591    0.0330    0.1102    1.0958 v hold9753/Y (HB4xp67_ASAP7_75t_R)
        1    0.6631    0.0114    0.0368    1.1326 v hold9754/Y (BUFx2_ASAP7_75t_R)
        1    0.7763    0.0155    0.0397    1.1723 v hold11347/Y (BUFx4_ASAP7_75t_R)
                       0.0155    0.0001    1.1724 v u_placer.tap_data[16]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                           1.1724   data arrival time

                                 1.0173    1.0173   clock clk_smp (rise edge)
                                 0.0000    1.0173   clock source latency
        1    2.0935    0.0180    0.0043    1.0216 ^ clk_smp (in)
        7    6.2011    0.0130    0.0189    1.0405 ^ clk_smp_root7927/Y (BUFx12f_ASAP7_75t_L)
        1    4.8659    0.0361    0.0334    1.0739 ^ u_clock_control.u_smp_controller.u_mode_mux.u_cell/Y (AO22x2_ASAP7_75t_L)
        1   17.5712    0.0269    0.0257    1.0996 ^ clkbuf_0__010346_/Y (BUFx12f_ASAP7_75t_L)
        3   23.1099    0.0333    0.0445    1.1441 ^ clkbuf_1_0_0__010346_/Y (BUFx12f_ASAP7_75t_L)
        5   21.7247    0.0323    0.0366    1.1807 ^ clkbuf_2_0_0__010346_/Y (BUFx12f_ASAP7_75t_L)
        1    1.7553    0.0090    0.0256    1.2063 ^ clkbuf_4_0_0__010346_/Y (BUFx12f_ASAP7_75t_L)
        8   20.8304    0.0293    0.0230    1.2293 ^ clkbuf_5_0__f__010346_/Y (BUFx12f_ASAP7_75t_L)
       26   10.8750    0.0180    0.0275    1.2568 ^ clkbuf_leaf_30__010346_/Y (BUFx12f_ASAP7_75t_L)
                       0.0181    0.0008    1.2576 ^ u_placer.tap_data[16]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                -0.0300    1.2276   clock uncertainty
                                 0.0000    1.2276   clock reconvergence pessimism
                                -0.0187    1.2089   library setup time
                                           1.2089   data required time
   -------------------------------------------------------------------------------------
                                           1.2089   data required time
                                          -1.1724   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0365   slack (MET)

func, hold, clk_dsp
-------------------

::

   Startpoint: u_sinr_unit.u_result.operand[57]$_DFFE_PP_
               (rising edge-triggered flip-flop clocked by clk_dsp)
   Endpoint: u_sinr_unit.u_result.operand[50]$_DFFE_PP_
             (rising edge-triggered flip-flop clocked by clk_dsp)
   Path Group: clk_dsp
   Path Type: min

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk_dsp (rise edge)
                                 0.0000    0.0000   clock source latency
        1    2.9954    0.0101    0.0029    0.0029 ^ clk_dsp (in)
        7    5.4296    0.0066    0.0105    0.0134 ^ clk_dsp_root7926/Y (BUFx12f_ASAP7_75t_L)
        1    4.7561    0.0178    0.0167    0.0301 ^ u_clock_control.u_dsp_controller.u_mode_mux.u_cell/Y (AO22x2_ASAP7_75t_L)
        5   33.2705    0.0222    0.0151    0.0452 ^ clkbuf_0__010347_/Y (BUFx12f_ASAP7_75t_L)
        2    6.8420    0.0087    0.0309    0.0761 ^ clkbuf_1_1_0__010347_/Y (BUFx12f_ASAP7_75t_L)
        7   29.4722    0.0208    0.0135    0.0896 ^ clkbuf_3_7_0__010347_/Y (BUFx12f_ASAP7_75t_L)
       18   24.6016    0.0182    0.0214    0.1110 ^ clkbuf_5_25__f__010347_/Y (BUFx12f_ASAP7_75t_L)
       14    8.0950    0.0144    0.0193    0.1303 ^ clkbuf_leaf_359__010347_/Y (BUFx4f_ASAP7_75t_L)
                       0.0145    0.0007    0.1309 ^ u_sinr_unit.u_result.operand[57]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
        3    2.5205    0.0205    0.0333    0.1643 v u_sinr_unit.u_result.operand[57]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
                       0.0205    0.0003    0.1646 v u_sinr_unit.u_result.operand[50]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)
                                           0.1646   data arrival time

                                 0.0000    0.0000   clock clk_dsp (rise edge)
                                 0.0000    0.0000   clock source latency
        1    3.4673    0.0109    0.0037    0.0037 ^ clk_dsp (in)
        7    6.7539    0.0075    0.0120    0.0157 ^ clk_dsp_root7926/Y (BUFx12f_ASAP7_75t_L)
        1    5.2280    0.0204    0.0193    0.0350 ^ u_clock_control.u_dsp_controller.u_mode_mux.u_cell/Y (AO22x2_ASAP7_75t_L)
        5   35.6302    0.0236    0.0175    0.0526 ^ clkbuf_0__010347_/Y (BUFx12f_ASAP7_75t_L)
        2    7.7859    0.0094    0.0360    0.0885 ^ clkbuf_1_1_0__010347_/Y (BUFx12f_ASAP7_75t_L)
        7   32.7757    0.0227    0.0154    0.1040 ^ clkbuf_3_7_0__010347_/Y (BUFx12f_ASAP7_75t_L)
       18   28.5905    0.0207    0.0253    0.1293 ^ clkbuf_5_25__f__010347_/Y (BUFx12f_ASAP7_75t_L)
       13    9.2130    0.0164    0.0234    0.1527 ^ clkbuf_leaf_360__010347_/Y (BUFx4f_ASAP7_75t_L)
                       0.0165    0.0009    0.1536 ^ u_sinr_unit.u_result.operand[50]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0080    0.1616   clock uncertainty
                                -0.0183    0.1433   clock reconvergence pessimism
                                 0.0060    0.1493   library hold time
                                           0.1493   data required time
   -------------------------------------------------------------------------------------
                                           0.1493   data required time
                                          -0.1646   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0153   slack (MET)
