022 A designed clk tree, tried on run 021's placement
=====================================================

Run 021's tree came from the stock tree builder. Its clock gates hung from a
tree of their own six to seven buffers deep, the register tree was padded to
match them, and the trim added 3,819 delay cells. The routed ``clk`` sinks
reached 2.205 to 2.603 ns, against 2.5 ns of insertion and 0.35 ns of skew.
The trials below built a tree of equal stages instead (``flow/cts_tree.tcl``,
specification section 10.3) on run 021's placed database (``3_place.odb``),
and read the ``clk`` sinks with the project's clock check at the slow corner,
first with placement estimates and then on a global route with the
calibrated layer values. No trial was routed in detail.

1 Causes found
--------------

The first trial hung each clock gate's leaves at the centres of their
registers. A gate copy whose 16 registers were spread along a slab then drove
400 um of wire from the weak gate output::

    clkbuf_leaf_240/A                                   arr 2.363  fanout 2  box 400 x 23
    u_texture.u_address_l1.u_p2_gate.u_cell_part3/CLK   arr 1.658

The leaves now stand beside their unit driver, and the wires to the
registers hang on the leaves. A gate with more than two leaves was also slow
(0.62 ns from its clock pin to its leaves with five), so a unit now has at
most 16 registers, split eight to a leaf by count alone.

Metal4 is the only vertical routing layer below the power grid, and the
macros block it. A clock net with loads on both sides of a macro row therefore
crosses the row only beside the macros. Regions whose local taps straddled a
row near the die edge were 0.15 to 0.25 ns late on the global route
(``clkbuf_region_23``, 0.37 to 0.55 ns from its input to its local taps,
against 0.29 ns for a compact region in the middle). Regions and local taps
now follow the macro rows where the counts allow. The same rule applied at
the root split the die into long horizontal quadrants, whose nets were late
by 0.25 ns, so the quadrants stay compact.

2 Trials
--------

The following table gives the ``clk`` sinks (registers, spare flops and SRAM
clock pins, 11,124 in all) on a global route, after the drive-strength balance
where one was run.

======  ===========================================================  ==================  ==========
Trial   Structure                                                    Sinks               Spread
======  ===========================================================  ==================  ==========
t4      Leaves at their registers' centres, balance of every level   1.962 to 2.761 ns   0.799 ns
t7c     Leaves beside the unit driver, units of 200 um               1.936 to 2.570 ns   0.634 ns
t10b    Row-following splits at every level                          1.814 to 2.592 ns   0.778 ns
t11b    Quadrant taps in the channels, regions of one band each      1.789 to 2.784 ns   0.995 ns
t12b    Row-following splits for regions and local taps only         1.949 to 2.413 ns   0.464 ns
t12c    As t12b, local taps up to ``buf_16`` in the balance          1.943 to 2.336 ns   0.393 ns
======  ===========================================================  ==================  ==========

t12c is what commit 963a66d builds. Its clock stage on run 021's placement
gave the following lines, with the trim's last pass timed on a new global
route::

    cts_tree: 1260 units (604 ungated, 24 SRAM), 1946 leaves
    cts_tree: 4 quadrants, 32 regions, 256 local taps, 2892 buffers
    cts_balance: sinks 1.935 to 2.285 ns after balancing
    cts_trim: pass 2, 1970 leaves from 2.008 to 2.351 ns
    cts_trim: 10 delay cells ahead of early leaves

The repair after the tree ended at a setup slack of 0.067 ns against run
021's 0.116 ns, both with the flow's 0.15 ns margin. The project's clock check
on the stage's database, on a new global route, reads as follows, against run
021's tree stage read the same way.

==============  ==================  ============  ==================
Tree stage      ``clk`` sinks       Spread        ``mclk`` sinks
==============  ==================  ============  ==================
Run 021         2.538 to 3.029 ns   0.491 ns      0.882 to 1.063 ns
Run 022         2.008 to 2.292 ns   0.284 ns      0.884 to 1.061 ns
==============  ==================  ============  ==================

The 24 SRAM clock pins arrive at 2.018 to 2.118 ns. The ``clk`` tree has
3,534 cells at this stage, 10 of them delay cells.

A reading of the structure before the whole build found three faults
(design review, C1 to C3). The check could not judge the stage's database
until it routed it again, the derivation of section 10.3 did not add up, and
the clock gate copies share their enable nets, which leaves 39 nets over the
fanout limit of 8 at this stage.

3 Open after the trials
-----------------------

The spread is 0.284 to 0.343 ns on the global routes of this stage, inside
the limit of 0.35 ns. In run 021 the routed spread was 0.17 ns wider than the
global route's, because the trim had been fitted to the global route. The
designed tree needs only 10 trim cells, but whether its routed spread stays
within the limit is decided by a routed run only. The enable nets of the
gate copies are left to the routing stage's repair, as in run 021.
