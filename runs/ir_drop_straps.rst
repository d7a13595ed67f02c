Static IR drop: upper straps at half the pitch
==============================================

The first whole sign-off run on a routed layout failed only its IR check, apart from the
port buffers and the missing run record:

::

   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 5.6203 % (at most 3), 35.4 mV at u_capture_west.u_ram[3].u_wrapper.u_macro
           fail drop/VSS: 5.1567 % (at most 3), 32.5 mV at u_capture_west.u_ram[5].u_wrapper.u_macro

The block draws 199 mW at SS on the workload, 316 mA a rail from the ten M9 straps that
are its pins. The worst cells lay in the middle of the capture field, where sixteen
memories at 3 mW each hang on the grid through their M4 bars, and standard cells nearby
already dropped 21 mV. With M7, M8 and M9 straps every 21.6 um, one M7 strap of 0.544 um
(about 40 squares at 0.401 ohm) fed each 21.6 um tile, so most of the drop was in the
upper straps and their vias rather than in the M5 and M6 mesh.

Fix. The M7, M8 and M9 straps went to a 10.8 um pitch at the same widths, which halves
the resistance above M6 and doubles the via arrays between the layers. The M7 straps
take about 10% of that layer's tracks. Routing stayed clean and timing moved by a few
picoseconds.

=========================== ============ ============
figure                      21.6 um      10.8 um
=========================== ============ ============
VDD drop (sign-off, SS)     5.62%        2.95%
router violations           0            0
clk_dsp setup slack (SS)    +26.2 ps     +29.3 ps
clk_smp setup slack (SS)    +24.5 ps     +22.9 ps
=========================== ============ ============

The 10.8 um figures come from ``signoff run --only power,ir,routing`` on the layout that
``make gds`` built from the same RTL; the memories' power is only what Liberty and the
specification's 3 and 5 mW state, so the drop is an estimate. The margin under 3% is
small, and the next change that raises power should be checked against it.
