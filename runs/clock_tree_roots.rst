Clock trees: roots at the controllers
=====================================

The first clock tree run built the trees from the four clock pins, as the tree
builder does by default. It balanced every clock net from its pin, and tck_scan
was one of them: in ``func`` it reaches the two controllers' scan gates and
select registers at the south edge and the ring mux under the north edge. To
balance those five sinks the builder put ten buffers between the tck_scan pin
and the clk_dsp controller. In shift they sit ahead of the whole clk_dsp tree,
so that tree arrived about 150 ps after the clk_smp tree, whose controller got
one buffer:

::

   16.36   21.67 ^ clkbuf_0_tck_scan/Y (BUFx12f_ASAP7_75t_L)
   16.88   38.54 ^ u_clock_control.u_smp_controller.u_scan_gate.u_cell/GCLK
   ...
   10.85  188.73 ^ u_clock_control.u_dsp_controller.u_scan_gate.u_cell/GCLK
   -70.85   slack (VIOLATED)        win_strobe[1], shift, FF

Every path between the two fast domains is a tck_scan path in shift, so hold
failed on thousands of them (-233 ps, TNS -38 ns at SS before repair). The
repair added 2,779 hold cells and still left win_strobe[1] at -82 ps, because
its delay cells cost the functional setup of the same path.

Fix. The trees now start at the controllers' outputs
(``u_mode_mux.u_cell/Y`` of both controllers) and at the ring mux, given to
the builder by net. The nets from the pins to the controllers get no tree.
The ring's branch of tck_scan is a chain of root buffers, because in the test
modes it counts in the ring tree's insertion and crosses the die.

====================================== ============== ==============
run (placed estimate, SS)              pins (cts1)    controllers
                                                      (cts2)
====================================== ============== ==============
shift tck_scan hold before repair      -233.5 ps      -180.6 ps
win_strobe hold after repair (FF)      -82.5 ps       met
clk_dsp setup after repair             +20.3 ps       +9.1 ps
hold cells added                       2,779          3,690
====================================== ============== ==============

The second run still needed more hold cells, for reasons that the next two
records take up: the lane clock gates and the memory clock pins. Both runs
started from the same placed database (53,424 cells, 15,439 um2).
