026 Power changes built to GDS
==============================

Run 026 built A to GDS from commit ba51e16, the power changes of the
specification's section 15 on the release 1.1 flow, in a development
checkout with ``build/`` linked under ``/var/cache``: ``make flow-final
FLOW_CORES=10``, one repair round, the density fill, ``signoff run`` on
``base_eco1`` and B's two metal ECOs from it. The second repair round was
stopped to leave time for sign-off, so A was judged after one round. It is
a trial, not a release: sign-off found two faults of the changes, both in
the ``mclk`` FIFO's new gates, and one of them is fixed after it.

1 Power
-------

Sign-off's ``power`` on the routed database before the repair round
(``--only power``) and after it (the whole run) gives the following figures,
against release 1.1 (run 024).

===========================  ============  ============  ============
Figure                       Run 024       026, base     026, round 1
===========================  ============  ============  ============
``power_mw``                 148.4         119.5         122.5
SRAM macros                  46.1          28.9
Flip-flops, spares included  51.6          42.9
``clk`` tree buffers         25.9          24.4
``clk`` tree delay cells     1.0           1.8
Clock gates                  1.9           2.7
``mclk`` tree                2.8           1.2
Repair and hold buffers      12.0          11.1
Logic                        7.2           6.6
===========================  ============  ============  ============

The columns of run 026 come from ``scripts/power_breakdown.py`` on the first
output. The colour file fell from 17.5 to 5.9 mW and the texel banks from
22.4 to 16.8 mW, as predicted (11.5 and 5.7 mW). The flops fell by 8.7 mW
and the ``mclk`` tree by 1.6 mW, about as the gates predicted (8.8 mW), and
the output unit from 9.4 to 5.1 mW. The repair round then delayed 1,296 early
leaves, which brought the ``clk`` spread on sign-off's extraction from 0.473
to 0.308 ns and added 3.0 mW. The accesses a cycle match those of section
15.2: texel bank reads 0.554, colour copy A reads 0.484 and writes 0.444, copy
B 0.111 and 0.075.

The goal of 133 mW is met with 10.5 mW to spare. IR drop at that power is
0.32 % on VDD and 0.17 % on VSS.

2 Faults found
--------------

Sign-off's ``sdc``, ``exceptions``, ``crossings`` and ``slack`` failed on one
cause::

    fail read/func: constraints/sloe_pxp_func.sdc:146, constraints/sloe_pxp_func.sdc:148:
        instance 'u_texture.u_fill_channel.u_mclk_half.words*' not found
    fail setup/func/slow_1p08V_125C: -2.8547 ns (at least 0),
        u_texture.u_fill_channel.u_mclk_half.fifo_words[493]$_DFF_P_/Q to
        u_texture.u_fill_engine.write_data[102]$_DFF_P_/D; 322 of 24994 endpoints miss

With its entries behind gates, the FIFO became a packed array that the
module's output only aliased, and synthesis named the flops after the port.
The FIFO's read paths were then timed as plain crossings. Commit d60a155
makes the output the register itself, and synthesis names the flops
``u_mclk_half.words[N]`` again. On that commit sign-off's ``--early`` run of
CI reads both SDC files with no unmatched object (``sdc`` 21 of 21, against 19
of 21 in this run); no layout of it is routed yet.
The hold misses (-0.109 ns at the fast corner, 114 endpoints) are the same
paths.

The second fault is in the ``mclk`` tree. The tree builder put no buffer
below the FIFO's 60 gate copies, so each weak gate drives its flops
directly::

    fail fanout/func/slow_1p08V_125C: 13 pins over; worst clkbuf_0_mclk_regs/X 32 (at most 8),
        u_texture.u_fill_channel.u_mclk_half.g_words[6].u_entry_gate.u_cell/GCLK 16 (at most 8)
    fail slew/func/typ_1p20V_25C: 552.27 ps (at most 150),
        u_texture.u_fill_channel.u_mclk_half.fifo_words[489]$_DFF_P_/CLK; 528 of 11802 pins over
    FAIL clock_skew_mclk      spread 0.357 ns over 634 sinks, registers alone 0.357 ns, limit 0.35 ns

The designed ``clk`` tree puts the leaves beside each gate and hangs the
wires on them (specification, section 10.3), which the ``mclk`` tree lacks.
This is not fixed yet, and stands in ``signoff/pending``.

3 Other figures
---------------

=====================================  ===============================================
Check                                  Run 026, A after one round
=====================================  ===============================================
``clk`` arrival (project check)        1.930 to 2.216 ns, registers alone 0.286 ns
``mclk`` arrival                       1.026 to 1.383 ns (run 024: 0.705 to 0.868)
Sign-off checks passed                 lock, design, size, bench, placement, structure,
                                       antenna, grid, coverage, equiv, parasitics,
                                       macros, corners, constrained, power, routing, ir,
                                       lvs, mutants, gatesim, rtl
Sign-off checks failed                 crossings, electrical, slack, clocks, exceptions,
                                       sdc, from the two faults above
``rtl``                                60 of 38,196 compare points on random cycles
B's ECOs on the new netlist            rounding 1 spare cell, range flag 11
=====================================  ===============================================

The range ECO found the STATUS write decode and a cluster on the new netlist
(``spare_02_06``, 38.2 um from the decode). B's layout, sign-off and the
base-layer XOR were not judged in this run, and neither were ``drc``, the
gate-level benches or the hand-off views of A. The second repair round, the
clean ``make signoff`` and both release runs are still to be run.
