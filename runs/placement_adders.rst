Placement timing: full adder cells and repair
=============================================

The first placement of the whole block, with eight lag lanes, missed clk_dsp by
177.5 ps (TNS -3,973 ps) at SS with OCV and uncertainty, against a target of
-44 ps. The worst paths all ran from the replica copies into the lane products::

   Startpoint: u_correlator.replica_copy[31]$_DFF_P_
   Endpoint: u_correlator.g_lane[2].u_lane.product_qq[23]$_DFF_P_
     81.79  192.04 ^ fanout4337/Y (BUFx3_ASAP7_75t_R)
    101.67  522.49 ^ _082769_/CON (FAx1_ASAP7_75t_R)
    272.83  795.32 v _088339_/SN (FAx1_ASAP7_75t_R)
   -177.55   slack (VIOLATED)

Diagnosis. Synthesis built the partial-product trees from the kit's full adder
cell. Its sum output is slow and weak, and one of them alone took 273 ps
behind its load. The broadcast from one replica register to every lane added
190 ps of fanout buffers before the product started. The placement flow then
did no setup repair, since the plan ends placement with design repair.

Fix. Synthesis and layout no longer use the full adder cell, so the products are
built from gates and majority cells, and placement runs a setup repair after
design repair, before the detailed placement. The lane count went to six at the
same time, for the cell count, so the later runs compare the four choices on
the six-lane RTL.

==================== ============= ================ ======== ========== ===========
lanes, adders        repair        clk_dsp WNS (ps) TNS (ps) cells      placed area
==================== ============= ================ ======== ========== ===========
8, full adders       design        -177.5           -3,973   49,797     15,287 um2
8, gates             design, setup +32.6            0        58,752     16,239 um2
8, full adders       design, setup -0.3             -0.3     49,892     15,296 um2
6, full adders       design        +8.0             0        46,770     14,760 um2
6, full adders       design, setup +17.4            0        46,770     14,771 um2
6, gates             design        +26.6            0        53,424     15,455 um2
6, gates             design, setup +31.1            0        53,424     15,439 um2
==================== ============= ================ ======== ========== ===========

Cells are counted after synthesis, and the placed area includes the memories.
Without the full adder the block has 12 to 18% more cells and 5 to 6% more
area, and 14 to 33 ps more slack; the setup repair adds 5 to 9 ps. We keep
both, because the clock tree, its skew and the routed wires will still take
slack from clk_dsp. clk_smp has at least 21 ps in every run.

Note that the lane count rests on this choice. The lane count was set from a
synthesis without the full adder, where six lanes (53,424 cells) come nearest
50,000. With the full adder, eight lanes come to 49,892 cells and place 0.3 ps
short of clk_dsp, well inside the 44 ps that the placement target allows, with
15% of the cells in SLVT. The adder setting and the lane count should be
chosen together.

Not checked: hold, which waits for the clock tree (the ideal clocks show -6.7
ps at clk_smp), and the timing of the routed layout.
