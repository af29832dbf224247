013 Clean checkout to GDS and sign-off
======================================

``make signoff`` ran in a fresh clone of commit 80ed30e, with an empty
``build/``, through every stage to GDS, the whole sign-off run and the
project's checks. The RTL is that of commit cffe4d5, frozen. Against run
012 the flow keeps the B-stepping provisions, wires the supplies of the kept
cells, places 260 spare clusters, repeats the clock tree every 200 um in
place of 100, buffers each clock port, and repairs slew, capacitance, setup
and hold on the global routes. No repair runs after detailed routing. The
flow ran with 10 threads and sign-off with 12.

Two earlier starts of the same clone stopped in global routing, at commits
82f9b09 and 5022731, because the repair there ran in the stage's POST hook
and the estimator refused it (``EST-0104 inconsistent parasitics state``).
Commit 80ed30e uses the stock repair of the stage instead, and ``make``
restarted from global routing, since the earlier stages' inputs had not
changed.

Floorplan, placement and clock tree
-----------------------------------

The floorplan kept both ties and both ``range_flag`` flops of the B-stepping
provisions and placed 260 spare clusters (55,194 um2) at a pitch of
106.7 um. Scan stitching built seven chains of 1,586 flops on ``clk`` and
one of 634 on ``mclk``. The placement hook removed 35 chained rebuffer
cells and left setup at -0.297 ns.

The tree step took 4.9 minutes, against 30 in run 012. Its setup repair
started from 92 endpoints and ended at -0.082 ns, and hold repair inserted
1,460 buffers. Read by ``scripts/check_clock_tree.tcl`` on the tree's
database with placement parasitics::

    FAIL clock_insertion_clk  max 3.258 ns, min 2.628, mean 2.852, limit 2.50 ns
    FAIL clock_skew_clk       spread 0.630 ns over 11126 sinks, registers alone 0.630 ns, limit 0.35 ns
    PASS clock_macros_clk     24 macro clock pins at 2.863 to 3.143 ns, within registers 2.628 to 3.258 ns +-0.35
    PASS clock_insertion_mclk max 0.936 ns, min 0.886, mean 0.912, limit 2.50 ns
    PASS clock_skew_mclk      spread 0.049 ns over 634 sinks, registers alone 0.049 ns, limit 0.35 ns

Against run 012 the latest sink moved 0.93 ns earlier and the spread fell
from 0.703 to 0.630 ns, but both ``clk`` limits still fail. The tree builder
puts the SRAM clock pins and the 118 clock gates on a tree of their own
(``Clock net "clk" for macros has 142 sinks``) beside the register tree
(6,384 sinks), and balances the two by delay buffers. The SRAMs' clock
pins are therefore not on the register tree, although their arrivals lie
within the registers' range. Two more trees were built on the same placed
database as a probe, with the same scripts otherwise:

=========================================  ============  ===========  ========
Tree options beyond the flow's              Insertion     Spread       Trees
=========================================  ============  ===========  ========
none (this run)                             2.63-3.26 ns  0.630 ns     2
``-balance_levels``                         2.63-3.26 ns  0.630 ns     2
``-no_insertion_delay``                     2.08-3.77 ns  1.691 ns     1
=========================================  ============  ===========  ========

With ``-no_insertion_delay`` every sink is on one tree, as intended for
the SRAMs, but the gated branches are no longer matched and the spread
nearly triples. ``-balance_levels`` changes nothing here.

Global routing and its repair
-----------------------------

Global routing reached no overflow (Metal2 42 %, Metal3 53 %). The stock
repair of the stage then ran on the global-route parasitics::

    repair_design: 65 slew and 37 capacitance misses, 91 buffers, 39 resized
    setup: -1.856 ns at 177 endpoints, ended at -0.465 ns (403 buffers, 388 resized)
    hold:  -0.923 ns at 778 endpoints, ended at -0.163 ns (RSZ-0064)

The setup repair stopped on ``u_texture.u_filter_l0.p8_row[11]``, and the
hold repair on the lane 1 filter's ``texel`` registers.

The same check on the global-route database, now with global-route
parasitics, gives a latest sink of 3.871 ns: four lane 1 filter registers
(``texel[20:23]``) on one leaf of the ``p9_clk`` gated tree, 0.34 ns after
any other sink. Hold repair put delay cells ahead of those registers, and
they reappear below on the worst setup path.

Detailed routing
----------------

Detailed routing converged in 42 minutes, against 70 in run 012::

    [INFO DRT-0199]   Number of violations = 43720.
    [INFO DRT-0199]   Number of violations = 18603.
    [INFO DRT-0199]   Number of violations = 17873.
    [INFO DRT-0199]   Number of violations = 708.
    [INFO DRT-0199]   Number of violations = 203.
    ...
    [INFO DRT-0199]   Number of violations = 0.
    Took 2540 seconds: detailed_route ...

Two antenna rounds followed (43 violations and 105 diodes, then 3 and 4
diodes), each routed again to 0 violations. The stage took 60 minutes in
all, and filler cells, the final report and the GDS 12 minutes more.

Sign-off
--------

``scripts/signoff.sh`` ran ``signoff run signoff/sloe_pxp.toml -j 12
--record`` on the final database, its netlist and its GDS. The following
table gives each check's verdict against run 012.

==============  ===========  ===========  ==========================================================
Check           Run 012      Run 013      Items and figures of run 013
==============  ===========  ===========  ==========================================================
lock            PASS         N/A          the clone has no lock folder beside it, see below
design          PASS         PASS         14 of 14
bench           PASS         PASS         16 of 16
coverage        PASS         PASS         3 of 3
mutants         PASS         PASS         2 of 2, one survivor (``coord_write_enable`` never reset)
gatesim         PASS         PASS         24 of 24
size            PASS         PASS         2 of 2
equiv           PASS         PASS         6 of 6
rtl             FAIL         FAIL         1,756 of 10,869 registers and 66 of 3,696 macro inputs differ
structure       FAIL         PASS         7 of 7, the two constant outputs listed
crossings       FAIL         PASS         7 of 7
placement       PASS         PASS         3 of 3
macros          PASS         PASS         11 of 11
grid            PASS         PASS         7 of 7
routing         PASS         PASS         6 of 6
antenna         PASS         PASS         1 of 1
power           PASS         PASS         4 of 4
ir              PASS         PASS         2 of 2
drc             open         PASS         3 of 3 in 79 minutes, SRAMs as black boxes, density not checked
lvs             PASS         PASS         11 of 11, the SRAMs as black boxes
corners         PASS         PASS         12 of 12
parasitics      PASS         PASS         3 of 3
slack           FAIL         FAIL         setup -1.953 ns (275 endpoints), hold -0.080 ns at the fast corner (12)
clocks          FAIL         FAIL         clock-pin slew 309.9 ps against 150 ps at 21 pins, typical corner
electrical      FAIL         FAIL         311 slew, 73 capacitance and 2 fanout misses at the slow corner
sdc             PASS         PASS         21 of 21
constrained     PASS         PASS         19 of 19
exceptions      PASS         PASS         3 of 3
levels          open         N/A          no macro is a hardened block
goals           open         PASS         1 of 1, 2.000 pixel stages per cycle
faults          open         N/A          no fault is listed
record          open         N/A          16 figures written to ``runs/signoff.csv`` by ``--record``
frozen          N/A          N/A          the configuration freezes nothing
rebuilt         N/A          N/A          no view is listed
==============  ===========  ===========  ==========================================================

The run's verdict, and the tool's lines for the failing checks and for DRC::

    SIGNOFF FAIL sloe_pxp (not signed off): 24 passed; failed: rtl, slack, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record
    PASS  drc          3 of 3 items passed, 4756 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
            note: density was not checked

    FAIL  slack        34 of 39 items passed, 310 s
            fail setup/func/slow_1p08V_125C: -1.9529 ns (at least 0), u_texture.u_filter_l1.p8_frac_v[3]$_DFF_P_/Q to u_texture.u_filter_l1.texel[23]$_DFF_P_/D; 275 of 23980 endpoints miss, by 79.36 ns in all
            fail hold/func/fast_1p32V_m40C: -0.080058 ns (at least 0), u_color_file.g_write[0].data[63]$_SDFF_PN0_/Q to u_color_file.u_color_a1.u_ram/B_DIN[31]; 12 of 23959 endpoints miss, by 0.391 ns in all
    FAIL  clocks       14 of 16 items passed, 531 s
            fail slew/func/typ_1p20V_25C: 309.92 ps (at most 150), u_combiner.g_lane[1].transport[20]$_SDFF_PP0_/CLK; 21 of 11736 pins over
    FAIL  electrical   3 of 19 items passed, 301 s
            fail slew/func/slow_1p08V_125C: 311 pins over; worst u_config.init_value[22]$_DFF_P_/D 5.576 ns (at most 2.507), ANTENNA_282/A 5.576 ns (at most 2.507)
            fail capacitance/func/slow_1p08V_125C: 73 pins over; worst u_input.reg4_write_data[71]$_DFF_P_/Q 548.2 fF (at most 300), u_input.reg4_write_data[27]$_DFF_P_/Q 506.9 fF (at most 300)
            fail fanout/func/slow_1p08V_125C: 2 pins over; worst clkbuf_1_0_0_u_texture.u_filter_l0.p7_clk/X 16 (at most 8), clkbuf_1_1_0_u_texture.u_filter_l0.p7_clk/X 16 (at most 8)
    FAIL  rtl          4 of 6 items passed, 1030 s
            fail registers: 1756 of 10869 registers' next states differ from the RTL: u_input.reg4_write_data[11], ...
            fail macros: 66 of 3696 macro inputs differ from the RTL: u_texture.u_texel_bank_l1_b3.u_ram/A_REN, ...

The failures fall into three classes:

* Timing after routing (``slack``, ``electrical``). Setup improved from
  -4.550 to -1.953 ns and the slew misses from 526 to 311, since the long
  nets are now repaired on the global routes. The remaining slew and
  capacitance misses stay because nothing repairs the design after
  detailed routing. The worst
  setup path ends on ``texel[23]`` of the lane 1 filter and passes five
  hold delay cells (``dlygate4sd3``, about 0.65 ns each) that hold repair inserted. The same
  registers sat on the latest clock leaf at global routing. The worst hold
  miss ends on an SRAM's write data input.
* The ``clk`` tree (``clocks``, the two fanout misses, and
  ``check_clock_tree`` below). Clock-pin slew misses at 21 register pins of
  gated branches, and two level-1 buffers of one gated branch drive 16
  sinks each against the kit's fanout limit of 8.
* The comparison with the RTL (``rtl``), unchanged from run 012. The
  points follow from registers that synthesis renamed: register arrays
  widened into rows, so that 279 flops carry the name of another RTL bit,
  a recoded state machine and merged equal registers. No functional
  difference was found among the points, but none is proved. Mapping the
  arrays ahead of synthesis and turning off state machine recoding gave
  every flop its RTL name in a trial synthesis, which has not been run
  through the flow.

DRC finished this time, in 79 minutes, with no marker in any of its nine
tables. Density was not checked, because the configuration does not ask
for the kit's density rules while the flow inserts no metal fill (its fill
step copies the routed database); that stays open in ``signoff/pending``.

``lock`` is N/A because the clean clone lies outside the project's folder
and finds no lock folder beside it. ``signoff run --only lock`` in the
project's folder on the same limits gives ``PASS lock 2 of 2 items passed``.

Project checks
--------------

``scripts/check_layout.sh`` and the gate-level benches ran on the final
database, each bad input of ``tests/cases/`` failing as it must::

    PASS aspect        core 2774.40 x 1735.02 um, 1.599 to 1
    PASS utilization   52.1 % at the floorplan (cells 1343670 um2, macros 1166041 um2, core 4813639 um2)
    PASS pin_order     every pin on the south edge, west to east as written
    PASS scan_chains   8 chains of {1586 1586 1586 1586 1586 1586 1586 634}, 0 of 11736 flip-flops not on exactly one
    PASS routed_layers 0 signal wires above Metal5, database limit level 5
    PASS area          spares 55194 um2 of 1703068 um2 of cells, 3.24 %
    PASS reach_oai21   260 spares, farthest point (30, 150) at 126.3 um
    PASS flop_clock    0 of 520 spare flip-flops not clocked from clk
    PASS flop_chain    0 of 520 spare flip-flops not on a core scan chain
    PASS core_reset    no data pin of the fill channel's clk half sees rst_n through logic
    PASS b_round       at 1 2.261 ns (...), at 0 2.301 ns, 16 gates reaching 8 channels
    PASS b_range       l0 5.707 ns over 448 um, l1 5.503 ns over 596 um, status 6.405 ns to u_config.status_word[1]$_DFF_P_/D, ...
    FAIL clock_insertion_clk  max 3.212 ns, min 2.572, mean 2.835, limit 2.50 ns
    FAIL clock_skew_clk       spread 0.640 ns over 11126 sinks, registers alone 0.640 ns, limit 0.35 ns
    PASS clock_macros_clk     24 macro clock pins at 2.783 to 3.128 ns, within registers 2.572 to 3.212 ns +-0.35
    PASS clock_insertion_mclk max 0.839 ns, min 0.794, mean 0.822, limit 2.50 ns
    PASS clock_skew_mclk      spread 0.045 ns over 634 sinks, registers alone 0.045 ns, limit 0.35 ns
    PASS grid_layers   VDD and VSS on Metal5, TopMetal1, TopMetal2 and the Metal1 rails only, 0 wires on macro pins
    PASS gate_scan 8 chains of 11736 flip-flops return their patterns (netlist 7 s, compile 10 s, simulation 84 s)
    PASS gate_reset every control output known after reset (netlist 7 s, compile 10 s, simulation 9 s)

The spare share (3.24 %, against 2.87 % in run 012) and the B-stepping
paths now pass. The checks first ran beside the sign-off run on the same
database, and ``make signoff`` then ran them after it with the same
verdicts. It ended::

    signoff: FAIL, 2 of 3 steps failed

The two failed steps are the sign-off run and ``check_layout`` (the ``clk``
tree); the gate-level benches pass.

Figures
-------

The following table compares the two routed runs.

==============================  ===============  ===============
Figure                          Run 012          Run 013
==============================  ===============  ===============
Setup, slow corner              -4.550 ns        -1.953 ns
Setup endpoints that miss       473              275
Hold, fast corner               -0.306 ns        -0.080 ns
Slew / capacitance misses       526 / 146        311 / 73
Clock-pin slew, typical         250.7 ps         309.9 ps
``clk`` insertion, final        3.49-4.61 ns     2.57-3.21 ns
``clk`` skew, final             1.126 ns         0.640 ns
Spare share                     2.87 %           3.24 %
Tree step                       30 min           4.9 min
Detailed routing to 0           70 min           42 min
==============================  ===============  ===============

Not done in this run: any repair after detailed routing, a tree with the
SRAM clock pins on the register tree, and a synthesis that keeps register
names for the ``rtl`` check.
