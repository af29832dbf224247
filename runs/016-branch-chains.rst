016 Scan chains by clock branch, clean checkout to GDS and sign-off
====================================================================

``make signoff`` ran in a fresh clone of commit d7c643b with an empty
``build/``. It stitches the scan chains by clock branch and lets the
incremental routes of the global-route stage end with overflow. The first
start stopped in detailed placement::

    [WARNING DPL-0005] Overlap check failed (1).
     spare_00_25_tiehi (sg13g2_tiehi) overlaps spare_00_25_flop_a (sg13g2_sdfrbpq_2)
    [ERROR DPL-0033] detailed placement checks failed.

The resizer had given a spare flop the next drive strength for its longer
scan output, and the wider cell ran into the fixed tie cell beside it.
Commit b531864 keeps each spare flop's slot as wide as ``sg13g2_sdfrbpq_2``.
The clone was updated to it and ``make signoff`` started again at 18:29.
Synthesis was kept, since its inputs had not changed, and every stage from
the floorplan ran again. The RTL is that of commit cffe4d5, frozen. The
flow ran with 10 threads and sign-off with 12.

Scan chains
-----------

The chains now keep the flops of one clock gate together. The crossings
between clock branches, counted by ``flow/scan_stitch.tcl`` on the placed
design, fell from 3,976 to 284 for 461 instead of 250 mm of chain wire::

    scan: chain 0 on clk   1586 flip-flops,   9 clock branch crossings, ...
    scan: chain 3 on clk   1586 flip-flops,  74 clock branch crossings, ...
    scan: chain 7 on mclk   634 flip-flops,   0 clock branch crossings, ...

Placement, clock tree and global routing
----------------------------------------

The following table gives each stage against runs 014 and 015, which
stopped in global routing.

============================  =====================  =====================  =====================
Stage                         Run 014                Run 015                Run 016
============================  =====================  =====================  =====================
Placement setup               -0.707 ns              run 014's              -0.832 ns
Tree step setup               -1.181 ns, 38 ends     -1.103 ns, 15 ends     -1.177 ns, 48 ends
Tree step hold buffers        1,423                  1,227                  741
Global-route hold at start    -1.490 ns, 955 ends    -0.507 ns, 917 ends    -1.078 ns, 337 ends
Global-route hold buffers     254, then GRT-0232     487, then GRT-0232     352, met at +0.050 ns
Global-route setup            not reached            -1.926 ns, 68 ends     -1.426 ns, 123 ends
Global-route stage            65 min, stopped        60 min, stopped        48 min
============================  =====================  =====================  =====================

The hold repair of the global-route stage now ends at its margin::

    Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
            0 |       0 |       0 |            0 |    +0.0% |  -1.078 | -23.369 | u_texture.u_address_l1.p3_t[0]$_DFF_P_/D
        final |       1 |     352 |            0 |    +0.2% |   0.050 |   0.000 | u_combiner.g_lane[0].g_channel[2].d_11[5]$_DFF_P_/D
    [INFO RSZ-0032] Inserted 352 hold buffers.

No incremental route overflowed, so the new ``-allow_congestion`` was not
needed. Antenna repair in the stage inserted 353 diodes and left no
violation. After its last estimate the stage reported setup -1.552 ns on
181 endpoints and hold -0.158 ns on 12, which the diodes and jumpers moved.

Read by ``scripts/check_clock_tree.tcl`` on the tree's database with
placement parasitics::

    FAIL clock_insertion_clk  max 3.039 ns, min 2.198, mean 2.472, limit 2.50 ns
    FAIL clock_skew_clk       spread 0.841 ns over 11124 sinks, registers alone 0.839 ns, limit 0.35 ns
    PASS clock_macros_clk     24 macro clock pins at 2.355 to 3.039 ns, within registers 2.198 to 3.037 ns +-0.35
    PASS clock_insertion_mclk max 1.015 ns, min 0.795, mean 0.975, limit 2.50 ns
    PASS clock_skew_mclk      spread 0.221 ns over 634 sinks, registers alone 0.221 ns, limit 0.35 ns

The spread is wider than run 015's 0.672 ns on run 014's placement, since
the new chains changed the placement. The tree is the same in kind.

Detailed routing
----------------

Detailed routing converged in 58 minutes with two antenna rounds, ending
at 0 violations and 0 antenna nets::

    [INFO DRT-0199]   Number of violations = 46108.
    [INFO DRT-0199]   Number of violations = 19329.
    ...
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

Filler cells are plain fill only. The stock final report, with the flow's
extraction, gave setup -2.327 ns (TNS -20.2 ns), hold -0.116 ns, 15 slew
and 11 capacitance misses. Sign-off's own figures follow.

Sign-off
--------

``scripts/signoff.sh`` ran ``signoff run signoff/sloe_pxp.toml -j 12
--record`` on the final database, its netlist and its GDS, in 49 minutes.
The following table gives each check's verdict against run 013.

==============  ===========  ===========  ==========================================================
Check           Run 013      Run 016      Items and figures of run 016
==============  ===========  ===========  ==========================================================
lock            N/A          N/A          the clone has no lock folder beside it
design          PASS         PASS         14 of 14
bench           PASS         PASS         16 of 16
coverage        PASS         PASS         3 of 3
mutants         PASS         PASS         2 of 2, one survivor (``coord_write_enable`` never reset)
gatesim         PASS         PASS         24 of 24
size            PASS         PASS         2 of 2
equiv           PASS         PASS         6 of 6
rtl             FAIL         PASS         7 of 7, 44 of 37,990 compare points on 20,000 random cycles
structure       PASS         PASS         7 of 7, the two constant outputs listed
crossings       PASS         PASS         7 of 7
placement       PASS         PASS         3 of 3
macros          PASS         PASS         11 of 11
grid            PASS         PASS         7 of 7
routing         PASS         PASS         6 of 6
antenna         PASS         PASS         1 of 1
power           PASS         PASS         4 of 4, 195.0 mW
ir              PASS         PASS         2 of 2
drc             PASS         PASS         3 of 3 in 55 minutes, SRAMs as black boxes, density not checked
lvs             PASS         PASS         11 of 11, the SRAMs as black boxes
corners         PASS         PASS         12 of 12
parasitics      PASS         PASS         3 of 3
slack           FAIL         FAIL         setup -3.020 ns (144 endpoints), hold -0.105 ns at the slow corner (15)
clocks          FAIL         FAIL         clock-pin slew 398.4 ps against 150 ps at 8 pins, typical corner
electrical      FAIL         FAIL         55 slew and 31 capacitance misses at the slow corner, fanout met
sdc             PASS         PASS         21 of 21
constrained     PASS         PASS         19 of 19
exceptions      PASS         PASS         3 of 3
levels          N/A          N/A          no macro is a hardened block
goals           PASS         PASS         1 of 1, 2.000 pixel stages per cycle
faults          N/A          N/A          no fault is listed
record          N/A          N/A          16 figures written to ``runs/signoff.csv`` by ``--record``
frozen          N/A          N/A          the configuration freezes nothing
rebuilt         N/A          N/A          no view is listed
==============  ===========  ===========  ==========================================================

The run's verdict, and the tool's lines for the failing checks::

    SIGNOFF FAIL sloe_pxp (not signed off): 25 passed; failed: slack, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record
    FAIL  slack        32 of 39 items passed, 166 s
            fail setup/func/slow_1p08V_125C: -3.0196 ns (at least 0), u_texture.u_address_l0.p4_address[3][5]$_DFF_P_/Q to u_texture.u_cache.lk_park$_DFF_PN0_/D; 144 of 24092 endpoints miss, by 60.84 ns in all
            fail hold/func/slow_1p08V_125C: -0.10514 ns (at least 0), u_color_file.g_write[0].data[10]$_SDFF_PN0_/Q to u_color_file.u_color_a0.u_ram/B_DIN[10]; 15 of 24070 endpoints miss, by 0.8529 ns in all
            fail hold/func/typ_1p20V_25C: -0.036681 ns (at least 0), u_texture.u_address_l0.p2_s[14]$_DFF_P_/Q to u_texture.u_address_l0.p3_s[14]$_DFF_P_/D; 3 of 24070 endpoints miss, by 0.05476 ns in all
            fail hold/func/fast_1p32V_m40C: -0.082703 ns (at least 0), u_texture.u_address_l0.p2_s[14]$_DFF_P_/Q to u_texture.u_address_l0.p3_s[14]$_DFF_P_/D; 9 of 24070 endpoints miss, by 0.1792 ns in all
    FAIL  clocks       14 of 16 items passed, 327 s
            fail slew/func/typ_1p20V_25C: 398.43 ps (at most 150), u_combiner.g_lane[1].g_channel[1].x_initial[4]$_DFF_P_/CLK; 8 of 11734 pins over
    FAIL  electrical   9 of 19 items passed, 164 s
            fail slew/func/slow_1p08V_125C: 55 pins over; worst u_config.uses_set[0]$_DFF_PN1_/D 5.922 ns (at most 2.507), _172885_/Y 5.897 ns (at most 2.507)
            fail capacitance/func/slow_1p08V_125C: 31 pins over; worst _172885_/Y 462.3 fF (at most 300), gain18433/X 716.1 fF (at most 600)

The shift mode fails on the same items with the same figures, and the
typical and fast corners on a few of the same slew and capacitance pins.

The failures fall into two classes:

* Timing after routing (``slack``, ``electrical``). Setup went from -1.953
  to -3.020 ns although the endpoints that miss fell from 275 to 144. Four
  of the five worst paths end in the tag compare's lookup result
  (``lk_park``, ``lk_done``, ``p5_missing``), and the fifth, at -2.638 ns
  into ``u_config.uses_set[0]``, passes the worst slew miss (``_172885_``,
  462 fF and 5.9 ns). The tag-compare path is traced: a compare cone of 6,042
  cells is spread over 1,160 x 356 um, five one-load nets driven by
  ``xnor2_1``, ``nand4_1`` and ``nor4_2`` carry 24 to 69 fF and cost 4.1 ns,
  and the wire capacitance raised by a quarter to match extraction costs
  about 0.9 ns on it. The kit has no larger size of those gates, and the
  resizer does not buffer a net with one load. On a global-route database
  of the same flow, buffering the cone's long one-load nets took the path
  from -1.779 to -0.612 ns, and a capture clock 0.6 ns later to -0.005 ns.
  Slew misses fell from 311 to 55 and capacitance misses from 73 to 31.
  Hold misses are 15 at most, by 0.105 ns, on an SRAM write-data input and
  on a texture-address stage between two gated branches.
* The ``clk`` tree (``clocks`` and ``check_clock_tree`` below). Clock-pin
  slew misses at 8 pins of the lane 1 gated branch, against 21 in run 013.

The ``rtl`` comparison now passes on the final netlist, so the register
names are kept through the whole flow.

Project checks
--------------

``scripts/check_layout.sh`` ran on the final database with the flow's
extraction. Every floorplan, scan, spare-cell, reset-boundary, B-path and
grid check passes, and each of the five bad inputs fails its check as
intended. The clock tree fails::

    FAIL clock_insertion_clk  max 3.318 ns, min 1.920, mean 2.277, limit 2.50 ns
    FAIL clock_skew_clk       spread 1.398 ns over 11124 sinks, registers alone 1.398 ns, limit 0.35 ns
    PASS clock_macros_clk     24 macro clock pins at 2.161 to 2.454 ns, within registers 1.920 to 3.318 ns +-0.35
    PASS clock_insertion_mclk max 0.790 ns, min 0.620, mean 0.769, limit 2.50 ns
    PASS clock_skew_mclk      spread 0.170 ns over 634 sinks, registers alone 0.170 ns, limit 0.35 ns

The latest sinks are the ``p3_t`` registers of the lane 1 texture address
unit on a copy of its ``p3_clk`` gate, and the earliest the ``p2_s``
registers of lane 0 on ``p2_clk``. With placement parasitics the same tree
spread 0.841 ns, so the routed gated branches differ by a further 0.56 ns.
The gated branches are built one by one, each balanced within itself, and
nothing balances them against each other after routing.

The gate-level benches passed on the routed netlist: all 8 chains flush
their patterns, every control output is known after reset, and the three
bad inputs fail as intended.

The following table gives the main figures against run 013.

==================================  ==================  ================================
Figure                              Run 013             Run 016
==================================  ==================  ================================
Setup, slow corner                  -1.953 ns, 275      -3.020 ns, 144
Hold, worst corner                  -0.080 ns, 12       -0.105 ns, 15
Slew and capacitance misses         311 and 73          55 and 31
Clock-pin slew misses               21                  8
``clk`` spread, routed              0.640 ns            1.398 ns
Cell area                           1,703,068 um2       1,702,981 um2
Wire length                         8.82 m              9.39 m
Power                               198.7 mW            195.0 mW
Flow and sign-off time              about 4 h           3 h 36 min, from the floorplan
==================================  ==================  ================================

Density
-------

The run's DRC did not ask for the density rules, since the fill came after
it. ``flow/metal_fill.py`` was then run on the run's streamed layout, in
3.4 minutes, and ``signoff run --only drc`` with ``decks.density`` passed
on the filled layout::

    PASS  drc          3 of 3 items passed, 3881 s

The same check on run 013's unfilled layout fails eleven density rules and
nothing else, among them::

    FAIL  drc          3 of 14 items passed, 7514 s
            fail rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.' at (1417.44, 897.75) in sloe_pxp
            fail rule/M2Fil.h: 28 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' ...
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1417.44, 897.75) in sloe_pxp

The following table gives the densities that the kit's deck reports for
the filled layout of this run.

==========  ==========  ==========
Layer       Density     Limits
==========  ==========  ==========
Activ       35.75 %     35 to 55 %
GatPoly     20.41 %     15 % or more
Metal1      46.17 %     35 to 60 %
Metal2      38.43 %     35 to 60 %
Metal3      40.24 %     35 to 60 %
Metal4      50.18 %     35 to 60 %
Metal5      39.87 %     35 to 60 %
TopMetal1   35.53 %     25 to 70 %
TopMetal2   28.91 %     25 to 70 %
==========  ==========  ==========

Activ has the least room, 0.75 % over its minimum, and TopMetal2 3.9 %.

``signoff run --only lvs`` on the filled layout passed as well::

    PASS  lvs          11 of 11 items passed, 640 s

Not checked
-----------

No full ``make signoff`` has yet run with the fill in it, and no repair
ran after detailed routing.
