Runs
====

Each row is one run of the flow on the whole block, at SS with OCV and the
specification's uncertainty, with ideal clocks. Slack is the worst of the
three modes (``func`` and ``capture`` agree for clk_dsp), hold is the worst of
all clocks, overflow is that of the last global placement (not kept for the second run),
and area is the placed area of cells and memories. From the clock tree on, slack and hold are
at SS and FF with the stage's parasitics (extracted after routing), and DRC is the router's
violation count. Rows up to the first route ran on copies of the placed database; the later
ones are ``make gds`` runs.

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
trees from the pins      cts       +20.3            0        -82.5     --       --    15,741
trees at controllers     cts       +9.1             0        +10.0     --       --    15,827
first route              route     -5.8             -17.5    +5.0      0        0     15,940
gate trees first         route     +21.3            0        +5.1      0        0     15,824
memories in the tree     route     +23.2            0        +8.4      0        0     15,757
pin root buffers         finish    +25.8            0        +9.6      0        0     15,739
first whole sign-off     finish    +25.4            0        +9.1      0        0     15,795
straps at 10.8 um        finish    +29.3            0        +3.2      0        0     15,800
port buffers             finish    +23.8            0        +8.8      0        0     --
hold ECO                 eco       +26.3            0        +15.9     --       0     15,997
memory grid              finish    +24.1            0        +7.5      0        0     15,854
======================== ========= ================ ======== ========= ======== ===== ===========

The first grid stopped in the power grid step and placed nothing.

Records
-------

* ``lane_count.rst``: the lane count from the first synthesis.
* ``power_grid_m7.rst``: M7 straps join M6 to M8.
* ``constraints_modes.rst``: the clocks that each mode defines.
* ``placement_adders.rst``: full adder cells and setup repair at placement.
* ``flow_checks.rst``: the flow and the floorplan check on faulty inputs.
* ``clock_tree_roots.rst``, ``clock_tree_gates.rst``, ``clock_tree_memories.rst``,
  ``clock_tree_test_route.rst``, ``clock_trunk_rule.rst``, ``clock_pin_buffers.rst``: the
  clock trees.
* ``signoff_first.rst``: the first whole sign-off run.
* ``ir_drop_straps.rst``: upper straps at half the pitch for the IR drop.
* ``eco_hold.rst``: the ECO stage after routing, and hold taken to 15 ps at FF.
* ``clock_acceptance.rst``: the clock controllers simulated on the routed netlist with its
  delays at SS and FF.
* ``handoff_views.rst``: the hand-off views of the finished layout and their check.
* ``ir_drop_macro_grid.rst``: dense M5 and M7 straps over every memory for the IR drop.

The last row is the layout that ``make gds`` built from commit 905b1b1, on which the whole
sign-off run passed. It has 54,190 cells after synthesis, a core of 205.20 x 138.24 um
(ratio 1.48) started at 53% and 55.9% used after routing, and 12.4% of its cells in SLVT.
In that run's timing at SS, clk_smp has +41.3 ps of setup slack, clk_ring +694.6 ps, and
tck_scan in ``shift`` +5,494 ps.
