015 Copied clock gates, stopped in global routing
=================================================

``make signoff`` ran in run 014's clone after it was updated to commit
8c99255. Synthesis, floorplan and placement are run 014's, since their
inputs had not changed, and the run started again from the clock tree. It
copies every clock gate of more than 32 registers by area, groups the gates
within 200 um, feeds each SRAM clock buffer at the common leaf depth, and
would run the repair on the detailed routes with its extraction in a session
of its own. Like run 014 it stopped in global routing, so its figures are
those of the clock tree and the global-route repair.

Clock tree
----------

The tree step took 14 minutes. It copied 45 gates into 115 more, moved
163 leaf buffers onto their loads, ended setup repair at -1.103 ns on 15
endpoints and inserted 1,227 hold buffers. Read by
``scripts/check_clock_tree.tcl`` with placement parasitics::

    FAIL clock_insertion_clk  max 2.805 ns, min 2.133, mean 2.379, limit 2.50 ns
    FAIL clock_skew_clk       spread 0.672 ns over 11124 sinks, registers alone 0.672 ns, limit 0.35 ns
    PASS clock_macros_clk     24 macro clock pins at 2.316 to 2.663 ns, within registers 2.133 to 2.805 ns +-0.35
    PASS clock_insertion_mclk max 1.049 ns, min 0.889, mean 0.984, limit 2.50 ns
    PASS clock_skew_mclk      spread 0.160 ns over 634 sinks, registers alone 0.160 ns, limit 0.35 ns

The sign-off ``rtl``, ``equiv`` and ``structure`` checks were run on the
same tree, built in a trial from the same scripts and placement, with
``files.odb`` pointed at its database for that run alone::

    PASS  structure    7 of 7 items passed, 32 s
    PASS  equiv        6 of 6 items passed, 46 s
    PASS  rtl          7 of 7 items passed, 341 s
            note: not a full proof: 39 of 37990 compare points rest on 20000 random cycles

So the gate copies keep the netlist equivalent to the RTL, within the
stated note.

Global routing
--------------

The first global route had no overflow (35.3 % of the resources). Setup
repair in the stage started from 691 endpoints and ended at -1.926 ns on
68, worst into ``u_texture.u_cache.lk_park``.
That path runs from ``u_texture.u_address_l0.p4_row_set`` through the tag
compare, and its data takes 7.6 ns at the tree step, where weak gates
(``sg13g2_xnor2_1``, ``sg13g2_nand4_1``) drive 40 to 58 fF of wire.
Hold repair started from 917 endpoints at -0.507 ns, against 955 at
-1.490 ns in run 014, but it then stalled on a scan shift::

       840 |       0 |     487 |            0 |    +0.5% |  -0.259 |  -1.246 | u_combiner.g_lane[0].color_y[14]$_DFF_P_/SCD
    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

After 60 minutes the incremental route of its 487 hold buffers overflowed
and the stage stopped, as in run 014. A trial global route of the same
copied gates, with one SRAM pin fed higher in the tree, had ended its hold
repair at -0.045 ns with 17 buffers, so the outcome turns on a few scan
shifts between neighbouring gated branches. The stage's hold repair keeps
adding buffers to the rest of the design while its worst endpoint does not
move.

Not checked
-----------

The run did not reach detailed routing, the repair after it, sign-off, the
layout checks or the gate-level benches.
