Lane count from the first synthesis
===================================

The plan sizes the block with ``LAG_LANES``, eight lanes being the starting point and any
count from 6 to 12 being acceptable, chosen to come nearest 50,000 cells. We synthesized
the whole block at the slow corner with the project's synthesis script and the functional
constraints, once at eight lanes and once at six, both at 888.9 ps.

=========== ======== ========== =============== ==================
lanes       cells    registers  area (um2)      passes per antenna
=========== ======== ========== =============== ==================
8           58,752   9,703      14,867.0        16
6           53,424   9,087      14,129.7        22
=========== ======== ========== =============== ==================

The areas include the 20 macros. Each lane costs about 2,660 cells, so six lanes, the smallest
count allowed, is the one nearest 50,000. We set ``LAG_LANES`` to 6 in the top level. A cell then takes 4 x 22 x 256 =
22,528 correlation cycles plus preload, which is 1,024 cycles a pass against the limit of
1,050, and the last pass's lanes at lags 128 to 131 are masked, so the built design
exercises the masking of the architecture review's finding R3.

The eight-lane run is the flow's first synthesis of the complete RTL; the six-lane run used
the same script with the lane parameter overridden.

The full adder cell was left out of synthesis for timing before the lane count was set
(the record on full adder cells and repair at placement): its sum output alone took 273 ps
in the lane products. With it allowed, eight lanes would come to 49,892 cells but place
0.3 ps short of clk_dsp, against 31.1 ps of slack for six lanes built from gates. We keep
the timing decision first and the lane count second, so six lanes stand.
