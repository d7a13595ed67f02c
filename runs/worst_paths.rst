Worst path of each clock, recorded sign-off run of commit bbf0915 (release 3.0)
===============================================================================

Written by scripts/worst_paths.py from the sign-off run's timing reports.
Times in ps. Launch and capture are the clock latencies at the two registers, data is
the launch register's clock-to-output plus the logic, and stages counts the cells on the
data side.

======= ======== ======== ======= ====== ======= ====== ====== ================================================================== ==================================================================
mode    check    clock    slack   launch capture data   stages startpoint                                                         endpoint
======= ======== ======== ======= ====== ======= ====== ====== ================================================================== ==================================================================
func    setup SS clk_dsp  +36.5   245.4  202.9   605.6  13     u_correlator.replica_copy[54]$_DFF_P_                              u_correlator.g_lane[5].u_lane.partial_i_sum[17]$_DFF_P_
func    setup SS clk_ring +533.6  155.0  133.5   1776.1 22     ring_in_data[6]                                                    u_ring_node.ring_out_data[1]$_DFF_P_
func    setup SS clk_smp  +86.5   230.9  200.4   192.5  3      fe_data[17]                                                        u_placer.tap_data[17]$_DFF_P_
capture setup SS clk_dsp  +34.1   287.3  246.7   200.9  4      eph_data[60]                                                       u_sequencer.u_loader.head_data[60]$_DFFE_PP_
capture setup SS clk_smp  +82.1   271.9  237.0   192.5  3      fe_data[17]                                                        u_placer.tap_data[17]$_DFF_P_
capture setup SS tck_scan +5373.2 250.1  218.2   1776.1 22     ring_in_data[6]                                                    u_ring_node.ring_out_data[1]$_DFF_P_
shift   setup SS clk_dsp  +541.7  25.4   21.1    146.7  3      u_clock_control.u_dsp_controller.u_select_sync.stage[1]$_SDFF_PP0_ u_clock_control.u_dsp_controller.pulse_enable$_SDFF_PP0_
shift   setup SS clk_smp  +833.9  26.4   21.7    148.9  3      u_clock_control.u_smp_controller.u_select_sync.stage[1]$_SDFF_PP0_ u_clock_control.u_smp_controller.pulse_enable$_SDFF_PP0_
shift   setup SS tck_scan +5327.4 295.9  218.2   1776.1 22     ring_in_data[6]                                                    u_ring_node.ring_out_data[1]$_DFF_P_
func    hold FF  clk_dsp  +15.2   135.7  157.5   29.5   1      u_sequencer.u_loader.spare_data[60]$_DFFE_PP_                      u_sequencer.u_loader.spare_data[33]$_DFFE_PP_
func    hold FF  clk_ring +15.5   84.6   98.1    29.2   1      u_ring_node.u_smp_config_tx.data[0]$_DFFE_PP_                      u_ring_node.u_smp_config_tx.data[3]$_DFFE_PP_
func    hold FF  clk_smp  +15.3   126.9  146.7   29.5   1      u_placer.u_group0.u_release_rx.valid$_DFF_P_                       u_placer.u_group0.u_release_rx.data[0]$_DFFE_PP_
capture hold FF  clk_dsp  +15.2   156.8  182.0   29.5   1      u_sequencer.u_loader.spare_data[60]$_DFFE_PP_                      u_sequencer.u_loader.spare_data[33]$_DFFE_PP_
capture hold FF  clk_smp  +15.3   147.8  171.0   29.5   1      u_placer.u_group0.u_release_rx.valid$_DFF_P_                       u_placer.u_group0.u_release_rx.data[0]$_DFFE_PP_
capture hold FF  tck_scan +15.5   142.3  163.8   29.2   1      u_ring_node.u_smp_config_tx.data[0]$_DFFE_PP_                      u_ring_node.u_smp_config_tx.data[3]$_DFFE_PP_
shift   hold FF  clk_dsp  +19.3   12.9   15.0    36.5   2      u_clock_control.u_dsp_controller.u_select_sync.stage[0]$_SDFF_PP0_ u_clock_control.u_dsp_controller.u_select_sync.stage[1]$_SDFF_PP0_
shift   hold FF  clk_smp  +19.7   13.7   16.2    38.0   2      u_clock_control.u_smp_controller.u_select_sync.stage[0]$_SDFF_PP0_ u_clock_control.u_smp_controller.u_select_sync.stage[1]$_SDFF_PP0_
shift   hold FF  tck_scan +15.0   157.4  189.0   60.3   3      eph_data[25]                                                       u_sequencer.u_loader.spare_data[25]$_DFFE_PP_
======= ======== ======== ======= ====== ======= ====== ====== ================================================================== ==================================================================

func, setup, clk_dsp
--------------------

::

   Startpoint: u_correlator.replica_copy[54]$_DFF_P_
               (rising edge-triggered flip-flop clocked by clk_dsp)
   Endpoint: u_correlator.g_lane[5].u_lane.partial_i_sum[17]$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk_dsp)
   Path Group: clk_dsp
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk_dsp (rise edge)
                                 0.0000    0.0000   clock source latency
        1    3.0631    0.0216    0.0070    0.0070 ^ clk_dsp (in)
        7    5.2962    0.0109    0.0181    0.0251 ^ clk_dsp_root6115/Y (BUFx12f_ASAP7_75t_SL)
        1    2.5531    0.0238    0.0297    0.0548 ^ u_clock_control.u_dsp_controller.u_mode_mux.u_cell/Y (AO22x2_ASAP7_75t_L)
        1    9.2848    0.0151    0.0194    0.0742 ^ clkbuf_0__010955_/Y (BUFx12f_ASAP7_75t_SL)
        4   21.4288    0.0270    0.0280    0.1023 ^ clkbuf_1_0_0__010955_/Y (BUFx12f_ASAP7_75t_SL)
        3   15.1835    0.0301    0.0402    0.1425 ^ clkbuf_2_1__f__010955_/Y (BUFx8_ASAP7_75t_SL)
        5   26.8848    0.0329    0.0323    0.1748 ^ clkbuf_3_1__f__010955_/Y (BUFx12f_ASAP7_75t_SL)
       16   29.9072    0.0356    0.0346    0.2094 ^ clkbuf_4_3__f__010955_/Y (BUFx12f_ASAP7_75t_SL)
       13    9.3206    0.0295    0.0349    0.2443 ^ clkbuf_leaf_76__010955_/Y (BUFx4f_ASAP7_75t_SL)
                       0.0297    0.0011    0.2454 ^ u_correlator.replica_copy[54]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        2    3.8676    0.0602    0.0845    0.3299 ^ u_correlator.replica_copy[54]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        3   11.5349    0.0397    0.0219    0.3518 v rebuffer645/Y (INVx4_ASAP7_75t_SL)
       34   21.4186    0.0620    0.0539    0.4057 v rebuffer3597/Y (BUFx3_ASAP7_75t_SL)
        1    1.0774    0.0234    0.0699    0.4756 v _059384_/Y (AO32x1_ASAP7_75t_R)
        2    2.1982    0.0202    0.0297    0.5053 v _059385_/Y (XOR2x2_ASAP7_75t_SL)
        3    2.6617    0.0369    0.0244    0.5296 ^ _059388_/Y (NAND2x1_ASAP7_75t_SL)
        2    1.9136    0.0226    0.0435    0.5731 ^ _059389_/Y (OA21x2_ASAP7_75t_R)
        1    0.9209    0.0160    0.0576    0.6308 v _059390_/Y (XNOR2x2_ASAP7_75t_R)
        2    1.5791    0.0193    0.0456    0.6763 v _094332_/Y (XOR2x2_ASAP7_75t_R)
        1    1.4008    0.0195    0.0556    0.7319 ^ _100632_/Y (XOR2x2_ASAP7_75t_R)
        2    2.3530    0.0457    0.0405    0.7724 ^ _100804_/Y (XNOR2x1_ASAP7_75t_R)
        1    1.4658    0.0347    0.0432    0.8156 ^ _100805_/Y (XNOR2x1_ASAP7_75t_R)
        1    0.5550    0.0226    0.0353    0.8509 ^ _100806_/Y (XOR2x1_ASAP7_75t_R)
                       0.0226    0.0000    0.8510 ^ u_correlator.g_lane[5].u_lane.partial_i_sum[17]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                           0.8510   data arrival time

                                 0.7143    0.7143   clock clk_dsp (rise edge)
                                 0.0000    0.7143   clock source latency
        1    2.5663    0.0197    0.0053    0.7196 ^ clk_dsp (in)
        7    3.9301    0.0097    0.0156    0.7352 ^ clk_dsp_root6115/Y (BUFx12f_ASAP7_75t_SL)
        1    2.0563    0.0188    0.0241    0.7593 ^ u_clock_control.u_dsp_controller.u_mode_mux.u_cell/Y (AO22x2_ASAP7_75t_L)
        1    8.7880    0.0144    0.0167    0.7760 ^ clkbuf_0__010955_/Y (BUFx12f_ASAP7_75t_SL)
        4   20.0501    0.0256    0.0244    0.8004 ^ clkbuf_1_0_0__010955_/Y (BUFx12f_ASAP7_75t_SL)
       10   36.8972    0.0421    0.0290    0.8294 ^ clkbuf_2_2__f__010955_/Y (BUFx12f_ASAP7_75t_SL)
        6   27.2227    0.0339    0.0324    0.8618 ^ clkbuf_leaf_1__010955_/Y (BUFx12f_ASAP7_75t_SL)
       10   19.0793    0.0251    0.0290    0.8908 ^ clkbuf_4_6__f__010955_/Y (BUFx12f_ASAP7_75t_SL)
       16    7.7615    0.0249    0.0255    0.9163 ^ clkbuf_leaf_121__010955_/Y (BUFx4f_ASAP7_75t_SL)
                       0.0250    0.0009    0.9172 ^ u_correlator.g_lane[5].u_lane.partial_i_sum[17]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                -0.0214    0.8958   clock uncertainty
                                 0.0162    0.9120   clock reconvergence pessimism
                                -0.0245    0.8875   library setup time
                                           0.8875   data required time
   -------------------------------------------------------------------------------------
                                           0.8875   data required time
                                          -0.8510   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0365   slack (MET)

func, hold, clk_dsp
-------------------

::

   Startpoint: u_sequencer.u_loader.spare_data[60]$_DFFE_PP_
               (rising edge-triggered flip-flop clocked by clk_dsp)
   Endpoint: u_sequencer.u_loader.spare_data[33]$_DFFE_PP_
             (rising edge-triggered flip-flop clocked by clk_dsp)
   Path Group: clk_dsp
   Path Type: min

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk_dsp (rise edge)
                                 0.0000    0.0000   clock source latency
        1    3.1153    0.0103    0.0030    0.0030 ^ clk_dsp (in)
        7    4.8292    0.0063    0.0095    0.0125 ^ clk_dsp_root6115/Y (BUFx12f_ASAP7_75t_SL)
        1    2.6052    0.0107    0.0140    0.0265 ^ u_clock_control.u_dsp_controller.u_mode_mux.u_cell/Y (AO22x2_ASAP7_75t_L)
        1    9.3370    0.0078    0.0100    0.0365 ^ clkbuf_0__010955_/Y (BUFx12f_ASAP7_75t_SL)
        4   21.4956    0.0155    0.0161    0.0526 ^ clkbuf_1_0_0__010955_/Y (BUFx12f_ASAP7_75t_SL)
        5   29.6638    0.0194    0.0161    0.0687 ^ clkbuf_2_3__f__010955_/Y (BUFx12f_ASAP7_75t_SL)
        1    2.4463    0.0066    0.0193    0.0881 ^ clkbuf_3_4_0__010955_/Y (BUFx12f_ASAP7_75t_SL)
        5   22.0189    0.0158    0.0113    0.0993 ^ clkbuf_4_17_0__010955_/Y (BUFx12f_ASAP7_75t_SL)
       19   27.8701    0.0190    0.0170    0.1163 ^ clkbuf_5_9__f__010955_/Y (BUFx12f_ASAP7_75t_SL)
       17    9.2575    0.0150    0.0191    0.1354 ^ clkbuf_leaf_433__010955_/Y (BUFx4f_ASAP7_75t_SL)
                       0.0150    0.0003    0.1357 ^ u_sequencer.u_loader.spare_data[60]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
        2    1.2651    0.0140    0.0294    0.1652 v u_sequencer.u_loader.spare_data[60]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
                       0.0140    0.0001    0.1652 v u_sequencer.u_loader.spare_data[33]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)
                                           0.1652   data arrival time

                                 0.0000    0.0000   clock clk_dsp (rise edge)
                                 0.0000    0.0000   clock source latency
        1    3.5594    0.0110    0.0038    0.0038 ^ clk_dsp (in)
        7    6.1536    0.0070    0.0108    0.0147 ^ clk_dsp_root6115/Y (BUFx12f_ASAP7_75t_SL)
        1    3.0493    0.0129    0.0164    0.0311 ^ u_clock_control.u_dsp_controller.u_mode_mux.u_cell/Y (AO22x2_ASAP7_75t_L)
        1    9.7811    0.0081    0.0114    0.0425 ^ clkbuf_0__010955_/Y (BUFx12f_ASAP7_75t_SL)
        4   22.7513    0.0160    0.0184    0.0609 ^ clkbuf_1_0_0__010955_/Y (BUFx12f_ASAP7_75t_SL)
        5   31.3636    0.0203    0.0183    0.0792 ^ clkbuf_2_3__f__010955_/Y (BUFx12f_ASAP7_75t_SL)
        1    2.8904    0.0069    0.0223    0.1015 ^ clkbuf_3_4_0__010955_/Y (BUFx12f_ASAP7_75t_SL)
        5   24.2394    0.0167    0.0128    0.1143 ^ clkbuf_4_17_0__010955_/Y (BUFx12f_ASAP7_75t_SL)
       19   31.7904    0.0211    0.0198    0.1341 ^ clkbuf_5_9__f__010955_/Y (BUFx12f_ASAP7_75t_SL)
       17   10.9675    0.0172    0.0230    0.1571 ^ clkbuf_leaf_433__010955_/Y (BUFx4f_ASAP7_75t_SL)
                       0.0172    0.0005    0.1575 ^ u_sequencer.u_loader.spare_data[33]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0080    0.1655   clock uncertainty
                                -0.0217    0.1438   clock reconvergence pessimism
                                 0.0062    0.1500   library hold time
                                           0.1500   data required time
   -------------------------------------------------------------------------------------
                                           0.1500   data required time
                                          -0.1652   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0152   slack (MET)
