Clock trees: the memory clock pins
==================================

Sixteen capture macros take both fast clocks (wclk on clk_smp, rclk on
clk_dsp), and four single-port macros take clk_dsp. A tree builder can put
such pins on a branch of their own that arrives well before the registers, so
the first trees were built with the 36 memory clock pins taken off the root
nets, and the pins were joined to the register tree afterwards.

First, each pin went onto the leaf net with the nearest register pin (route2).
The clk_smp registers lie mostly in the west strip, and for the capture macros
at the ends of the columns the nearest one was up to 66 um away. The extra wire
made the write clocks late:

::

   48.89 1247.42 ^ clkbuf_leaf_4__010369_/Y (BUFx12f_ASAP7_75t_L)
  153.44 1400.85 ^ u_capture_east.u_ram[0].u_wrapper.u_macro/wclk (fakeregfile_128x64)
  -89.86   slack (VIOLATED)        clk_smp, func, SS, global route

Hold repair had already put chains of eight delay cells ahead of the write
data, for the same late clock, and setup failed on them. Next, each pin got a
buffer of its own beside the pin, driven by the net above the nearest leaf
buffer (route3). Setup then held, but the write clocks were still the latest
clk_smp sinks, up to 80 ps after the registers, and shift and capture
insertion failed on them.

Fix. The memory clock pins stay on the root nets through the tree step, and
the tree builder balances them with the registers (route4). They are now the
earliest sinks of their domains, within the skew limit.

================================ ================= ================= =================
figure (extracted, SS)           route2: leaf net  route3: own       route4: in the
                                                   buffer            tree
================================ ================= ================= =================
clk_smp setup after routing      -47.5 ps          +83.8 ps          +57.4 ps
clk_smp skew, func               not measured      78.9 ps           43.6 ps
clk_smp insertion, shift         not measured      385.5 ps (FAIL)   341.1 ps
clk_smp insertion, capture       not measured      359.9 ps (FAIL)   312.9 ps
latest clk_smp sink              wclk              wclk              u_placer.tap_stream[2]
hold cells at the tree step      3,690             1,527             1,409
================================ ================= ================= =================

Insertion and skew are from the clock tree report on the extracted layouts,
with the late derate on every arrival. Route2 was not measured, because the
report did not yet run on it. Route3 also built the lane gates' trees first
(``clock_tree_gates.rst``), and route4 also had the ring's tck_scan chain of
four buffers.
