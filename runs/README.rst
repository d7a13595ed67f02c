Runs
====

Each row is one run of the flow on the whole block, at SS with OCV and the
specification's uncertainty, with ideal clocks. Slack is the worst of the
three modes (``func`` and ``capture`` agree for clk_dsp), hold is the worst of
all clocks, overflow is that of the last global placement (not kept for the second run),
and area is the placed area of cells and memories. No run has reached routing yet, so there is
no DRC count.

======================== ========= ================ ======== ========= ======== ===== ===========
run                      stage     clk_dsp WNS (ps) TNS (ps) hold (ps) overflow DRC   area (um2)
======================== ========= ================ ======== ========= ======== ===== ===========
first grid               floorplan --               --       --        --       --    --
8 lanes, full adders     placement -177.5           -3,973   -6.8      0.098    --    15,287
8 lanes, gates, repair   placement +32.6            0        -6.6      --       --    16,239
8 lanes, full adders,    placement -0.3             -0.3     -6.8      0.099    --    15,296
repair
6 lanes, full adders     placement +8.0             0        -6.8      0.095    --    14,760
6 lanes, full adders,    placement +17.4            0        -6.8      0.095    --    14,771
repair
6 lanes, gates           placement +26.6            0        -6.7      0.100    --    15,455
6 lanes, gates, repair   placement +31.1            0        -6.7      0.100    --    15,439
======================== ========= ================ ======== ========= ======== ===== ===========

The first grid stopped in the power grid step and placed nothing.

Records
-------

* ``lane_count.rst``: the lane count from the first synthesis.
* ``power_grid_m7.rst``: M7 straps join M6 to M8.
* ``constraints_modes.rst``: the clocks that each mode defines.
* ``placement_adders.rst``: full adder cells and setup repair at placement.
* ``flow_checks.rst``: the flow and the floorplan check on faulty inputs.

The last run, from ``make``, has 53,424 cells after synthesis, a core of
204.34 x 138.24 um (ratio 1.48) at 52.9% before placement and 55% after it, and
7.1% of its cells in SLVT. clk_smp has 169.1 ps of slack and clk_ring
1,944 ps; in ``shift``, tck_scan has 6,709 ps. The placed netlist is
equivalent to the RTL with scan_en and test_mode at 0.
