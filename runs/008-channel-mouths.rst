008 Congestion at the macro rows
================================

Global routing of run 005's placement, which went through the clock tree on
the smaller core at 61 % utilization, ran its extra iterations against
overflow and did not converge. The congestion report after 15 of them::

    Metal2     Vertical       999867        327971          67.20%
    Metal3     Horizontal    1205264        576350          52.18%
    32422 overflow, 27611 vertical, 26434 of it on edges of capacity 0

Edges of capacity 0 lie over the macros, where Metal2 to Metal4 are blocked
and Metal5 runs horizontally. The overflow there came from nets that cross a
macro row straight instead of through a channel. Three clock nets
(``clknet_1_0_4_clk_regs`` and two more) each used 200 tracks on each of 17
to 19 edges of a texel macro. Global routing charges a net with a
non-default rule that much on an edge of no capacity, so these three gave
10,800 of the overflow. The rest were signal nets between the south band and
strip 1 or the filter band. The address units had registers on both sides of
the coordinate row (``u_texture.u_address_l1.p2_s`` at y = 440 um and
``p2_matrix`` at y = 818 um), and the write data of the configuration
registers crossed colour row B to reach constants and stage words above it.
The centred coordinate row left the centre channel a 60 um mouth to the
south band.

Three changes followed. The clock tree's double-spacing rules are removed
before global routing, and the router derates Metal2, Metal3 and Metal4 to
Metal5 by 0.4, 0.35 and 0.1 (``flow/route_prepare.tcl``). The placer keeps
the derating of ``fastroute.tcl``. Each coordinate macro now lies under the
outer bank of its lane, so the centre channel opens onto the south band over
1,164 um, and the colour rows share their free width equally between both
ends and both channels (166 um each, against 60 um channels before). The
core, the bands and every other macro are unchanged.

Each trial below is five extra iterations from one clock-tree database, with
the tree's rules removed unless noted.

==========================================  ==============  ==============
Trial                                       Old floorplan   New floorplan
==========================================  ==============  ==============
Run 005 core, derating 0.65, 0.5, 0.15      22,103
Run 005 core, derating 0.4, 0.35, 0.1       10,072
Run 005 core, derating 0.3 on every layer   17,953
Run 006 core, derating 0.65, 0.5, 0.15      20,849          3,194
Run 006 core, derating 0.4, 0.35, 0.1       8,365           443
==========================================  ==============  ==============

The old floorplan did not converge with more iterations either. On the run
006 core with the lighter derating, 40 extra iterations left 4,252, and the
stage on run 005's database was stopped after 18 of its 30 extra iterations
and 79 minutes. On the new floorplan the global route stage reached no
overflow after 16 extra iterations::

    Metal2          627602        268891           42.84%             0 /  0 /  0
    Total          3486125       1197317           34.35%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 10685217 um

The following table compares the clock-tree databases, read at the slow
corner for setup and the fast corner for hold with placement parasitics. The
two come from different syntheses of the RTL, so their slack is not a result
of the floorplan.

==========================  ==============  ==============
Figure                      Run 005 core    New floorplan
==========================  ==============  ==============
Core (um)                   2,716 x 1,697   2,774 x 1,735
Utilization after the tree  61 %            59 %
Hold buffers                1,830           1,861
clk WNS                     -0.041 ns       -0.561 ns
TNS                         -0.134 ns       -2.994 ns
Hold WNS                    0.047 ns        0.034 ns
Cell area                   1,697,660 um2   1,691,984 um2
Overflow, extra iterations  32,422 at 15    0 at 16
==========================  ==============  ==============

The worst setup path is still the scheduler's pick into
``u_scheduler.iss_slot`` and ``p1_last``, which waits on an RTL change.
The synthesis is the one of the CI run that placed run 006, and the RTL has
changed since, so the ``rtl`` check compares this layout with newer RTL.
