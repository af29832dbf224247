014 Register-tree clocks, stopped in global routing
===================================================

``make`` ran in a fresh clone of commit d9969c6 with an empty ``build/``,
first to placement, then, after the clone was updated to commit 3b6de74,
on to routing. Only the clock-tree and routing sections changed between
the two commits, so synthesis, floorplan and placement were not redone.
Against run 013 the flow maps register arrays before synthesis and keeps
state encodings (``SYNTH_CANONICALIZE_TCL``, ``-nofsm``), estimates wires
with routing capacitance raised by a quarter and repairs with 20 % slew and
capacitance margins, takes the SRAM clock pins off ``clk`` while the tree is
built and hangs them on the register tree after it, and repeats the tree
every 350 um. The run stopped in global routing, so there is no routed
database and no sign-off of the whole design.

Synthesis names
---------------

Synthesis gave 11,246 flops, every one under its RTL name. The sign-off
``rtl`` check was run on the placed netlist, with ``files.odb`` pointed at
``3_place.odb`` in the clone's configuration for that run alone::

    PASS  rtl          7 of 7 items passed, 322 s
            note: compared only with scan_en = 0
            note: not a full proof: 32 of 37990 compare points rest on 20000 random cycles
                  (u_texture.u_filter_l0.p8_row[10], u_texture.u_filter_l0.p8_row[5], ... and 29 more)

Run 013's final netlist failed the same check on 1,756 of 10,869
registers. The check has not yet run on a final netlist of this synthesis,
and 32 compare points rest on simulation, not on a proof.

Placement and clock tree
------------------------

The placed design has 260 spare clusters and eight chains as before. With
the raised capacitances the placement repair left setup at -0.707 ns
(run 013: -0.297 ns on the old estimate). All 24 SRAM clock pins now hang
on the register tree, and no clock buffer drives more than 8 sinks. Read by
``scripts/check_clock_tree.tcl`` on the tree's database with placement
parasitics::

    FAIL clock_insertion_clk  max 3.318 ns, min 2.434, mean 2.765, limit 2.50 ns
    FAIL clock_skew_clk       spread 0.884 ns over 11124 sinks, registers alone 0.884 ns, limit 0.35 ns
    PASS clock_macros_clk     24 macro clock pins at 2.625 to 2.976 ns, within registers 2.434 to 3.318 ns +-0.35
    PASS clock_insertion_mclk max 1.049 ns, min 0.889, mean 0.984, limit 2.50 ns
    PASS clock_skew_mclk      spread 0.160 ns over 634 sinks, registers alone 0.160 ns, limit 0.35 ns

The latest sinks are the ``transport`` registers of combiner lane 1, on
the branch of ``u_combiner.g_lane[1].lane_clk``. That clock gate drives
468 registers over about 1.2 by 1.2 mm, and its leaf buffers are fed over
wires of up to 1 mm. The tree builder pads the register tree to the gated
branches with delay buffers, six of them (0.75 ns) at the register root.
The tree step's setup repair ended at -1.181 ns on 38 endpoints (a
tag-compare path into ``u_texture.u_cache.lk_done[1]``, launched from the
gated ``u_address_l0`` p4 branch 0.46 ns after its capture clock), and hold
repair inserted 1,423 buffers.

Global routing
--------------

The first global route had no overflow (35.3 % of the resources, against
34.7 % in run 013). The stage's repair then inserted 184 buffers for slew
and capacitance and 693 for setup, and started hold repair from 955
endpoints::

        0 |       0 |       0 |            0 |    +0.0% |  -1.490 | -222.581 | u_combiner.g_lane[1].transport[2]$_SDFF_PP0_/SCD
      610 |       0 |     254 |            0 |    +0.7% |  -1.011 | -31.432 | u_combiner.g_lane[1].transport[2]$_SDFF_PP0_/SCD
    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The worst hold paths are scan shifts into the late lane 1 branch from
neighbours on earlier branches, which the global routes make later still
than the placement estimate did. After 65 minutes the incremental route of
the hold buffers overflowed and the stage stopped.

Repair on the detailed routes
-----------------------------

The repair after detailed routing was tried on run 013's routed database,
both in a session of its own and as the fill-cell hook of the flow. The
following table gives the router's first pass over the changes.

=====================================  ==========  =====================  ===========================
Trial                                  Cells       Setting                First pass of the router
=====================================  ==========  =====================  ===========================
Sizing and hold buffers                359         own session            12,724, then 1,367, 1,077, 16
repair_design, scan enables kept,      549         own session            6,005 at 30 %, 23,375 at end
sizing and hold buffers
The same                               570         fill-cell hook         393,042 at 30 %, stopped
The same, routing layers set           570         fill-cell hook         455,389 at 30 %, stopped
Sizing and hold buffers                360         fill-cell hook         459,971 at 30 %, stopped
=====================================  ==========  =====================  ===========================

The first trial rewrote the wires that end on off-grid pins, and every
other trial removed them, 4,379 nets in all. Two more hook trials then
found the difference: the hook extracted the routed database in the
routing session, and the own sessions read a SPEF written elsewhere.

=====================================  ==========  =====================  ===========================
Hook trial                             Cells       Extraction             First pass of the router
=====================================  ==========  =====================  ===========================
Sizing and hold buffers                360         SPEF read from file    9,210 at 80 %
repair_design, scan enables kept,      570         separate session       7,794 at 80 %
sizing and hold buffers
=====================================  ==========  =====================  ===========================

The hook now extracts in a session of its own (``flow/route_extract.tcl``)
and is in the flow again. A third hook trial, the second one above run
again, routed its changes to 0 violations in four passes (23,954, 2,236,
1,692, 36, then 0 in the last pass). Its antenna check then found 95 nets,
and the router refused the guides of the diodes' incremental route as
congested (DRT-0352). The hook now writes such guides again without the
mark, and in a fourth trial the antenna rounds then routed to 0 violations
and 0 antenna nets (95, 7, 1, 0). Extracted again, the repaired database
was worse than the routed one it started from:

=======================  ===============  ==============  =====  ===========
Database                 Setup            Hold            Slew   Capacitance
=======================  ===============  ==============  =====  ===========
Run 013, routed          -1.648 ns, 60    -0.092 ns, 13   169    34
Repaired, rerouted       -3.220 ns, 269   +0.005 ns, 0    277    79
=======================  ===============  ==============  =====  ===========

Before the reroute the repair had estimated -0.702 ns on 16 endpoints. The
5,242 nets that were routed again, 4,379 of them only because their wires
end on off-grid pins, cost far more than the repair gained, so the hook is
out of the flow once more. Which nets lost the time has not been traced.

Clock-tree trials
-----------------

Trees were built again on this run's placement to find what sets the
skew. The following table gives the ``clk`` figures of
``scripts/check_clock_tree.tcl`` with placement parasitics.

=================================================  ============  ===========  ============  ===============
Tree                                               Insertion     Spread       Hold buffers  Setup after
=================================================  ============  ===========  ============  ===============
This run                                           2.43-3.32 ns  0.884 ns     1,423         -1.181 ns, 38
Clock gates grouped within 200 um                  2.17-3.00 ns  0.832 ns     1,366         -1.010 ns, 40
Gates over 32 registers copied, grouped in 200 um  2.13-2.81 ns  0.672 ns     1,199         -1.103 ns, 15
The same, SRAM buffers at the common leaf depth    2.13-2.81 ns  0.672 ns     1,227         -1.103 ns, 15
=================================================  ============  ===========  ============  ===============

Copying each clock gate with more than 32 registers (45 gates, 115
copies) and placing each copy amid its group took 0.51 ns off the latest
register. In that trial one SRAM pin was hung 0.39 ns ahead of the
registers, on a leaf high in the tree. With the SRAM buffers fed only at
the common leaf depth, the same tree read::

    FAIL clock_insertion_clk  max 2.805 ns, min 2.133, mean 2.379, limit 2.50 ns
    FAIL clock_skew_clk       spread 0.672 ns over 11124 sinks, registers alone 0.672 ns, limit 0.35 ns
    PASS clock_macros_clk     24 macro clock pins at 2.316 to 2.663 ns, within registers 2.133 to 2.805 ns +-0.35

The latest sinks are then spare flops near the die edge, whose leaf
buffers are fed over about 770 um. A global route of the copied-gate tree
(the variant with the early SRAM pin) got through the stage's repair.
Hold repair started from -0.393 ns in place of -1.490 ns and ended at
-0.045 ns on one endpoint with 17 buffers, and no overflow stopped it. Its
setup ended at -1.713 ns on 69 endpoints, worst into
``u_texture.u_cache.lk_park``, against -0.465 ns at the same point of run
013. The tag-compare paths into ``lk_park`` and ``lk_done`` have not been
traced to their cause.

Not checked
-----------

No routed database, sign-off, layout check or gate-level bench came from
this run. The figures of the clock-tree trials are estimates on placement
parasitics and were not routed.
