Clock trees: root buffers at the clock pins
===========================================

The trees start at the controllers' outputs, and the nets from clk_dsp and
clk_smp to their controllers had no cell on them. Each of those nets reaches
five registers inside its controller (the select synchronizer and the pulse
counter). Sign-off's clock check on the first complete layout (make, from the
placement of 00:08) failed on them, and its port check listed both pins:

::

   FAIL  clocks       24 of 27 items passed
           fail tree/func: clk_dsp, clk_smp: drives 5 registers with no tree between
   FAIL  electrical   18 of 19 items passed
           fail port_buffers: 66 ports meet logic with no buffer or pad between: clk_dsp, clk_smp, ...

Fix. clk_dsp, clk_smp and tck_scan each drive one root buffer placed beside the
pin (tck_scan already had one). The buffer adds about 15 ps to the trees of
clk_dsp and clk_smp in func and capture, and nothing in shift.

==================================== ============= =============
figure (extracted, SS)               without       with
==================================== ============= =============
sign-off clocks                      24 of 27      27 of 27
clk_dsp insertion, capture           308.2 ps      323.4 ps
clk_smp insertion, capture           305.6 ps      315.4 ps
clk_dsp insertion, shift             333.4 ps      334.1 ps
setup slack (sign-off, all modes)    +33.7 ps      +32.2 ps
hold slack (sign-off, all modes)     +3.3 ps       +8.8 ps
==================================== ============= =============

Insertion is from the clock tree report, slack from sign-off's slack check,
both on the finished layout. The port check still fails on 75 data ports
(eph_data, rpt_ready, the tap and others), which meet logic or delay cells
without a buffer of their own. Those buffers belong to placement and are not
added here.
