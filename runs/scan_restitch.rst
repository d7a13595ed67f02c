Scan chains along the clock tree
================================

Release 2.2's netlist, with its 36 memory clock gates, took the whole flow at 8 threads with
the chains as placement stitched them and left 5,007 hold-buffer cells in the final netlist
(``make hold-cells``). The largest class, 2,120 cells, sat on scan links between flops of
different clock leaves. The chains are stitched by location after the first global
placement, before the tree exists, and the tree builder then clusters the sinks on its own,
so 3,229 of the 9,652 links crossed leaves. Such a link loses a few picoseconds of hold to
OCV on the part of the tree that its two flops do not share.

Chains along the tree
---------------------

The clock-tree stage now stitches the chains again once the trees are built
(``flow/scan_restitch.tcl``, sourced right after the constraints are read with the tree). A
depth-first walk of each domain's tree, latest branch first, puts neighbours on one leaf and
consecutive leaves under one parent. Within a leaf the next flop is the nearest, with 1 ps of
later clock counted as 10 um. The walk is cut into chains of the same count and nearly equal
length, each segment goes to the scan ports nearest its ends, and the link buffers left
without a load are taken out. Synchronizers stay whole and no chain ends on a first stage.
The stage writes ``chains.rpt`` with every chain's flops in shift order, and
``make check-final`` holds the final netlist to it. The restitch reported:

::

   clk_dsp: links 18714 um before, 20709 um after
   clk_smp: links 4382 um before, 3947 um after
   clk_ring: links 1492 um before, 1603 um after
   scan chains stitched again: 9660 flops, 69 buffers left without loads taken out

Links across leaves fell from 3,229 to 607, and their hold cells from 2,120 to 183.

Handshake holds in shift
------------------------

After the restitch, 266 cells were on handshake paths between two trees, from a sender's data
register into the receiver's (``u_ring_node.u_*_config_tx.data`` to ``..._rx.data``, the
placer's events and the sequencer's predictions), and 11 more on the request and acknowledge
toggles into synchronizers. In func and capture these are crossings with a bound and no hold
check. In shift both sides run on tck_scan, so they were timed as paths inside one clock,
although scan_en is held at 1 there and every receiving flop takes SI. Case analysis on
scan_en does not remove the check, because SDFHx1's Liberty gives D a hold arc without a
condition beside the conditional ones.

``constraints/crossings.sdc`` now drops these hold checks in shift mode only, each with its
reason. The proof is a testbench assertion: the scan shift simulation checks the SE pin of all
9,660 chained flops at every tck_scan edge (``scan enables: 9660 SE pins over 1776 tck_scan
edges, 0 misses`` on the final netlist). Setup on these paths stays timed. The input ports'
hold into D pins in shift (309 cells, ``eph_data`` into the loader) was left as it is,
because a clocked port keeps its hold check.

Routing failure of the earlier trial
------------------------------------

The earlier trial on release 2.0's databases routed one version of the restitch clean and the
next failed with three markers:

::

   violation type: Lef58SpacingEndOfLine
       srcs: net:net757 net:net3277
       bbox = (72.2400, 51.9470) - (72.2640, 51.9730) on Layer M5

Both nets are write-bus bits of ``u_capture_east.u_ram[2]``, on its adjacent pins
``wdata_in[45]`` and ``wdata_in[46]`` (M4, 0.144 um apart, at the macro's east edge,
x = 72.240). Both reached their pins through the first M5 track outside the edge
(x = 72.252): net757 went up from its pin to M6 at y = 51.920, and net3277 came down from M6
onto its pin at y = 51.996, leaving 26 nm between the two M5 line ends where the rule asks
for 40 nm. The nets and their drivers were the same in the clean and the failing versions
and in the run without the restitch; only the routes around them differed. The cause is
where the write stage stood: ``u_capture_east.write_data[13]`` and ``[14]`` were placed at
x = 49 to 53 um, in the west channel, behind the back-to-back macros of the two units, so
their nets crossed both columns on M6 and came down onto the pin edge among the pins. In this
release's placement all 111 of the east unit's write registers were in the west channel, and
44 nets on the east unit's memory inputs came from there.

The floorplan now fences each unit's write registers in the middle of its own channel
(``flow/floorplan.tcl``, a box 4.32 um wide, filled to half). With the fence 3 such nets are
left, two read-address bits and one read enable, and the router left no violation, as it
also had in the restitch run without the fence, so the fence is judged by the crossing nets
rather than by one clean route.

Results
-------

Whole flow, ``make BUILD=... THREADS=8 gds``, and ``make hold-cells`` on each finished layout:

=============================== ============ ============= ============= ============
class                           no restitch  restitch      with shift    with write
                                                           holds         fence
=============================== ============ ============= ============= ============
scan link, another clock leaf   2,120        183           199           240
scan link, the same leaf        1,272        1,459         1,473         1,484
memory input                    695          608           676           423
between clock trees             326          266           0             0
input port to register          302          301           297           397
across clock gates              152          149           200           135
functional D paths              86           77            143           139
other                           54           47            45            29
all                             5,007        3,090         3,033         2,847
setup after the ECO, SS (ps)    +29.3        +33.7         +39.1         +37.8
hold after the ECO, FF (ps)     +15.5        +15.7         +15.2         +15.9
router violations               0            0             0             0
=============================== ============ ============= ============= ============

The third column rests on its finished layout alone, counted without the stage lists,
because its tree and route databases were overwritten. Sign-off's ``slack`` and
``electrical`` groups on the last layout passed, with setup +44.3 ps and hold +15.2 ps.
The scan shift simulation and the chain rules pass on the final netlist and DEF, and each
was seen to fail once: a chain report with two flops of chain 3 swapped, the placement's
report against the restitched netlist, one handshake flop's SE tied low, and a DEF with the
SI pins of a clk_smp and a clk_dsp flop exchanged.

What stays
----------

The links within one leaf now hold most of the cells (1,484). They have 14 to 19 ps of hold
on routed wires, and the ECO buffers them to its 15 ps margin, so only a change of that
margin would remove them. The classes other than the scan links move by up to about 70 cells
between runs as the repairs take other paths. Beside the fence the memory inputs fell by 185
against the restitch run and the input ports rose by 96, most of them the west tap into
``u_placer.tap_data``, which now binds in shift rather than in capture. The sizing check
fails on every layout of this netlist (53.06% with the held core), before and after these
changes. Sign-off's ``sdc``, ``constrained`` and ``exceptions`` checks were not run on the
new shift exceptions, and no whole sign-off was run.
