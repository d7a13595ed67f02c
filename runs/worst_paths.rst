Worst path of each clock, sign-off run of commit 9220ca6
========================================================

Written by scripts/worst_paths.py from the sign-off run's timing reports.
Times in ps. Launch and capture are the clock latencies at the two registers, data is
the launch register's clock-to-output plus the logic, and stages counts the cells on the
data side.

======= ======== ======== ======= ====== ======= ====== ====== ================================================================== ==================================================================
mode    check    clock    slack   launch capture data   stages startpoint                                                         endpoint
======= ======== ======== ======= ====== ======= ====== ====== ================================================================== ==================================================================
func    setup SS clk_dsp  +30.1   255.9  214.0   805.2  16     u_sinr_unit.u_energy.u_macro                                       u_sinr_unit.sum[55]$_DFFE_PP_
func    setup SS clk_ring +633.8  191.9  161.4   1667.2 19     ring_in_valid                                                      u_ring_node.frame_write$_SDFFE_PP0P_
func    setup SS clk_smp  +58.0   244.6  207.5   213.5  3      fe_data[9]                                                         u_placer.tap_data[9]$_DFF_P_
capture setup SS clk_dsp  +30.1   299.2  252.5   805.2  16     u_sinr_unit.u_energy.u_macro                                       u_sinr_unit.sum[55]$_DFFE_PP_
capture setup SS clk_smp  +52.9   286.0  243.8   213.5  3      fe_data[9]                                                         u_placer.tap_data[9]$_DFF_P_
capture setup SS tck_scan +5474.5 297.2  257.3   1667.2 19     ring_in_valid                                                      u_ring_node.frame_write$_SDFFE_PP0P_
shift   setup SS clk_dsp  +702.5  29.9   24.7    154.6  3      u_clock_control.u_dsp_controller.u_select_sync.stage[1]$_SDFF_PP0_ u_clock_control.u_dsp_controller.pulse_enable$_SDFF_PP0_
shift   setup SS clk_smp  +823.2  30.4   24.9    159.8  3      u_clock_control.u_smp_controller.u_select_sync.stage[1]$_SDFF_PP0_ u_clock_control.u_smp_controller.pulse_enable$_SDFF_PP0_
shift   setup SS tck_scan +5458.9 312.7  257.3   1667.3 19     ring_in_valid                                                      u_ring_node.frame_write$_SDFFE_PP0P_
func    hold FF  clk_dsp  +15.2   129.3  151.1   29.6   1      u_sequencer.g_channel[0].u_prediction.data[86]$_DFFE_PP_           u_sequencer.g_channel[0].u_prediction.data[92]$_DFFE_PP_
func    hold FF  clk_ring +15.5   97.7   113.9   29.1   1      u_ring_node.u_smp_config_tx.data[14]$_DFFE_PP_                     u_ring_node.u_smp_config_tx.data[26]$_DFFE_PP_
func    hold FF  clk_smp  +15.4   130.0  152.1   29.9   1      u_placer.u_group0.sample_count[15]$_DFFE_PP_                       u_placer.u_group0.sample_count[14]$_DFFE_PP_
capture hold FF  clk_dsp  +15.2   151.0  176.3   29.6   1      u_sequencer.g_channel[0].u_prediction.data[86]$_DFFE_PP_           u_sequencer.g_channel[0].u_prediction.data[92]$_DFFE_PP_
capture hold FF  clk_smp  +15.4   150.9  176.2   29.8   1      u_placer.u_group0.sample_count[15]$_DFFE_PP_                       u_placer.u_group0.sample_count[14]$_DFFE_PP_
capture hold FF  tck_scan +15.5   158.1  182.9   29.1   1      u_ring_node.u_smp_config_tx.data[14]$_DFFE_PP_                     u_ring_node.u_smp_config_tx.data[26]$_DFFE_PP_
shift   hold FF  clk_dsp  +18.4   14.4   17.1    36.2   2      u_clock_control.u_dsp_controller.u_select_sync.stage[0]$_SDFF_PP0_ u_clock_control.u_dsp_controller.u_select_sync.stage[1]$_SDFF_PP0_
shift   hold FF  clk_smp  +19.4   14.9   17.7    37.9   2      u_clock_control.u_smp_controller.u_select_sync.stage[0]$_SDFF_PP0_ u_clock_control.u_smp_controller.u_select_sync.stage[1]$_SDFF_PP0_
shift   hold FF  tck_scan +15.2   156.1  182.4   29.6   1      u_sequencer.g_channel[0].u_prediction.data[86]$_DFFE_PP_           u_sequencer.g_channel[0].u_prediction.data[92]$_DFFE_PP_
======= ======== ======== ======= ====== ======= ====== ====== ================================================================== ==================================================================

func, setup, clk_dsp
--------------------

::

   Startpoint: u_sinr_unit.u_energy.u_macro
               (rising edge-triggered flip-flop clocked by clk_dsp)
   Endpoint: u_sinr_unit.sum[55]$_DFFE_PP_
             (rising edge-triggered flip-flop clocked by clk_dsp)
   Path Group: clk_dsp
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk_dsp (rise edge)
                                 0.0000    0.0000   clock source latency
        1    3.0102    0.0214    0.0069    0.0069 ^ clk_dsp (in)
        7    5.8953    0.0126    0.0218    0.0287 ^ clk_dsp_root7926/Y (BUFx12f_ASAP7_75t_L)
        1    4.5996    0.0379    0.0362    0.0649 ^ u_clock_control.u_dsp_controller.u_mode_mux.u_cell/Y (AO22x2_ASAP7_75t_L)
        4   32.0616    0.0440    0.0351    0.1000 ^ clkbuf_0__010347_/Y (BUFx12f_ASAP7_75t_L)
        8   23.8805    0.0346    0.0482    0.1482 ^ clkbuf_1_1_0__010347_/Y (BUFx12f_ASAP7_75t_L)
       21   35.6307    0.0657    0.0601    0.2083 ^ clkbuf_5_16__f__010347_/Y (BUFx8_ASAP7_75t_L)
        1   25.4016    0.0355    0.0441    0.2523 ^ clkbuf_leaf_332__010347_/Y (BUFx12f_ASAP7_75t_L)
                       0.0274    0.0035    0.2559 ^ u_sinr_unit.u_energy.u_macro/clk (fakeram7_128x64)
        2    3.8656    0.0085    0.2398    0.4957 v u_sinr_unit.u_energy.u_macro/rd_out[0] (fakeram7_128x64)
        3    2.1631    0.0193    0.0360    0.5317 v _068351_/Y (AND2x2_ASAP7_75t_R)
        3    1.8166    0.0165    0.0291    0.5607 v _068352_/Y (MAJx2_ASAP7_75t_SL)
        1    0.5323    0.0183    0.0181    0.5788 v _080443_/Y (OA331x1_ASAP7_75t_SL)
        5    3.7812    0.0217    0.0295    0.6083 v _080446_/Y (OR2x2_ASAP7_75t_SL)
        3    1.9848    0.0208    0.0273    0.6356 v _080459_/Y (AO21x1_ASAP7_75t_SL)
        4    2.2144    0.0279    0.0417    0.6773 v _085745_/Y (AO331x1_ASAP7_75t_SL)
        3    2.3552    0.0289    0.0435    0.7209 v _085759_/Y (AO331x1_ASAP7_75t_SL)
        7    4.5295    0.0453    0.0526    0.7735 v _085760_/Y (AO331x1_ASAP7_75t_SL)
        5    3.4524    0.0317    0.0380    0.8115 v _085761_/Y (AO21x1_ASAP7_75t_SL)
        3    1.9918    0.0241    0.0370    0.8485 v _085839_/Y (AO32x1_ASAP7_75t_SL)
        1    0.6386    0.0176    0.0504    0.8989 v _085840_/Y (AO32x1_ASAP7_75t_R)
        3    1.8110    0.0311    0.0226    0.9215 ^ _085841_/Y (INVx1_ASAP7_75t_R)
        1    0.7827    0.0152    0.0467    0.9682 v _085844_/Y (XOR2x2_ASAP7_75t_R)
        1    0.9813    0.0219    0.0471    1.0153 v _086358_/Y (AO32x1_ASAP7_75t_R)
        1    0.5900    0.0184    0.0458    1.0611 v _086359_/Y (AO32x1_ASAP7_75t_R)
                       0.0184    0.0000    1.0611 v u_sinr_unit.sum[55]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                                           1.0611   data arrival time

                                 0.8889    0.8889   clock clk_dsp (rise edge)
                                 0.0000    0.8889   clock source latency
        1    2.4780    0.0194    0.0051    0.8940 ^ clk_dsp (in)
        7    4.5293    0.0109    0.0187    0.9128 ^ clk_dsp_root7926/Y (BUFx12f_ASAP7_75t_L)
        1    4.0674    0.0314    0.0298    0.9426 ^ u_clock_control.u_dsp_controller.u_mode_mux.u_cell/Y (AO22x2_ASAP7_75t_L)
        4   29.9330    0.0413    0.0297    0.9723 ^ clkbuf_0__010347_/Y (BUFx12f_ASAP7_75t_L)
        8   22.2871    0.0332    0.0416    1.0139 ^ clkbuf_1_1_0__010347_/Y (BUFx12f_ASAP7_75t_L)
       21   30.2208    0.0567    0.0507    1.0646 ^ clkbuf_5_16__f__010347_/Y (BUFx8_ASAP7_75t_L)
       14    6.7377    0.0264    0.0380    1.1026 ^ clkbuf_leaf_326__010347_/Y (BUFx4f_ASAP7_75t_L)
                       0.0264    0.0003    1.1029 ^ u_sinr_unit.sum[55]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                                -0.0270    1.0759   clock uncertainty
                                 0.0326    1.1084   clock reconvergence pessimism
                                -0.0172    1.0912   library setup time
                                           1.0912   data required time
   -------------------------------------------------------------------------------------
                                           1.0912   data required time
                                          -1.0611   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0301   slack (MET)

func, setup, clk_smp
--------------------

::

   Startpoint: fe_data[9] (input port clocked by clk_smp)
   Endpoint: u_placer.tap_data[9]$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk_smp)
   Path Group: clk_smp
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk_smp (rise edge)
                                 0.0000    0.0000   clock source latency
        1    2.6257    0.0199    0.0060    0.0060 ^ clk_smp (in)
        7    7.5646    0.0149    0.0220    0.0280 ^ clk_smp_root7927/Y (BUFx12f_ASAP7_75t_L)
        1    2.3707    0.0240    0.0321    0.0600 ^ u_clock_control.u_smp_controller.u_mode_mux.u_cell/Y (AO22x2_ASAP7_75t_L)
        1   16.9411    0.0253    0.0245    0.0845 ^ clkbuf_0__010346_/Y (BUFx12f_ASAP7_75t_L)
        7   42.4664    0.0559    0.0521    0.1366 ^ clkbuf_1_0_0__010346_/Y (BUFx12f_ASAP7_75t_L)
       14   31.6156    0.0437    0.0584    0.1950 ^ clkbuf_3_0__f__010346_/Y (BUFx12f_ASAP7_75t_L)
       20   11.2909    0.0266    0.0490    0.2440 ^ clkbuf_leaf_4__010346_/Y (BUFx8_ASAP7_75t_L)
                       0.0266    0.0007    0.2446 ^ u_placer.cap_wdata[0]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.6610    0.9056 v input external delay
        1    0.5363    0.0148    0.0011    0.9068 v fe_data[9] (in)
        1    3.6494    0.0640    0.0566    0.9634 v port_buffer_fe_data_9_7815/Y (HB1xp67_ASAP7_75t_R)
        1    0.4322    0.0291    0.1183    1.0817 v hold10099/Y (HB4xp67_ASAP7_75t_R)
        1    0.5732    0.0161    0.0373    1.1191 v hold15240/Y (HB1xp67_ASAP7_75t_R)
                       0.0161    0.0000    1.1191 v u_placer.tap_data[9]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                           1.1191   data arrival time

                                 1.0173    1.0173   clock clk_smp (rise edge)
                                 0.0000    1.0173   clock source latency
        1    2.0935    0.0180    0.0043    1.0216 ^ clk_smp (in)
        7    6.1986    0.0130    0.0189    1.0405 ^ clk_smp_root7927/Y (BUFx12f_ASAP7_75t_L)
        1    1.8385    0.0176    0.0256    1.0661 ^ u_clock_control.u_smp_controller.u_mode_mux.u_cell/Y (AO22x2_ASAP7_75t_L)
        1   16.4090    0.0245    0.0207    1.0868 ^ clkbuf_0__010346_/Y (BUFx12f_ASAP7_75t_L)
        7   39.7402    0.0526    0.0456    1.1324 ^ clkbuf_1_0_0__010346_/Y (BUFx12f_ASAP7_75t_L)
       14   28.1612    0.0394    0.0499    1.1823 ^ clkbuf_3_0__f__010346_/Y (BUFx12f_ASAP7_75t_L)
       20    8.3587    0.0226    0.0414    1.2237 ^ clkbuf_leaf_1__010346_/Y (BUFx8_ASAP7_75t_L)
                       0.0228    0.0011    1.2248 ^ u_placer.tap_data[9]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                -0.0300    1.1948   clock uncertainty
                                 0.0000    1.1948   clock reconvergence pessimism
                                -0.0177    1.1771   library setup time
                                           1.1771   data required time
   -------------------------------------------------------------------------------------
                                           1.1771   data required time
                                          -1.1191   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0580   slack (MET)

func, hold, clk_dsp
-------------------

::

   Startpoint: u_sequencer.g_channel[0].u_prediction.data[86]$_DFFE_PP_
               (rising edge-triggered flip-flop clocked by clk_dsp)
   Endpoint: u_sequencer.g_channel[0].u_prediction.data[92]$_DFFE_PP_
             (rising edge-triggered flip-flop clocked by clk_dsp)
   Path Group: clk_dsp
   Path Type: min

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk_dsp (rise edge)
                                 0.0000    0.0000   clock source latency
        1    2.9937    0.0101    0.0029    0.0029 ^ clk_dsp (in)
        7    5.4284    0.0066    0.0105    0.0134 ^ clk_dsp_root7926/Y (BUFx12f_ASAP7_75t_L)
        1    4.5831    0.0172    0.0165    0.0299 ^ u_clock_control.u_dsp_controller.u_mode_mux.u_cell/Y (AO22x2_ASAP7_75t_L)
        4   31.9956    0.0222    0.0155    0.0454 ^ clkbuf_0__010347_/Y (BUFx12f_ASAP7_75t_L)
        8   23.5472    0.0180    0.0276    0.0731 ^ clkbuf_1_1_0__010347_/Y (BUFx12f_ASAP7_75t_L)
       25   37.0169    0.0349    0.0309    0.1039 ^ clkbuf_5_15__f__010347_/Y (BUFx8_ASAP7_75t_L)
       12    7.4622    0.0142    0.0244    0.1283 ^ clkbuf_leaf_311__010347_/Y (BUFx4f_ASAP7_75t_L)
                       0.0145    0.0010    0.1293 ^ u_sequencer.g_channel[0].u_prediction.data[86]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
        2    1.2947    0.0142    0.0294    0.1588 v u_sequencer.g_channel[0].u_prediction.data[86]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
                       0.0142    0.0001    0.1589 v u_sequencer.g_channel[0].u_prediction.data[92]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)
                                           0.1589   data arrival time

                                 0.0000    0.0000   clock clk_dsp (rise edge)
                                 0.0000    0.0000   clock source latency
        1    3.4656    0.0109    0.0037    0.0037 ^ clk_dsp (in)
        7    6.7527    0.0075    0.0120    0.0157 ^ clk_dsp_root7926/Y (BUFx12f_ASAP7_75t_L)
        1    5.0550    0.0200    0.0192    0.0349 ^ u_clock_control.u_dsp_controller.u_mode_mux.u_cell/Y (AO22x2_ASAP7_75t_L)
        4   33.8834    0.0234    0.0180    0.0529 ^ clkbuf_0__010347_/Y (BUFx12f_ASAP7_75t_L)
        8   25.1042    0.0190    0.0317    0.0846 ^ clkbuf_1_1_0__010347_/Y (BUFx12f_ASAP7_75t_L)
       25   42.5681    0.0396    0.0360    0.1206 ^ clkbuf_5_15__f__010347_/Y (BUFx8_ASAP7_75t_L)
       12    8.6693    0.0161    0.0291    0.1498 ^ clkbuf_leaf_311__010347_/Y (BUFx4f_ASAP7_75t_L)
                       0.0164    0.0014    0.1511 ^ u_sequencer.g_channel[0].u_prediction.data[92]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0080    0.1591   clock uncertainty
                                -0.0215    0.1377   clock reconvergence pessimism
                                 0.0060    0.1437   library hold time
                                           0.1437   data required time
   -------------------------------------------------------------------------------------
                                           0.1437   data required time
                                          -0.1589   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0152   slack (MET)
