027 Release 1.2 attempt from a clean checkout
=============================================

Run 027 is ``make signoff FLOW_CORES=10 SIGNOFF_JOBS=6`` in a fresh clone of
commit d082f53, which builds the ``mclk`` tree from the designed tree's
units, with ``build/`` a link to an empty folder under ``/var/cache``. It
was started at 22:01. At 00:46, while A's first repair round ran and before
any sign-off step had read it, the clone was updated by ``git pull`` to
bdc3ca6, which empties ``signoff/pending``: its three ``mclk`` rows would
have failed sign-off as rows under which nothing fails. No input of a flow
stage changed.

The run was stopped at 02:12, in the third repair round, without a verdict.
At the pace of this run (6_final 40 min later than run 024) its sign-off
steps would have ended after 04:00, and the second round had left one hold
miss that the third was about to repeat (section 3). It is not a release.

1 Flow of A
-----------

===================================  ========  =============================================
Step                                 Ended     Result
===================================  ========  =============================================
Synthesis to placement               22:22
Clock tree                           22:43     ``clk`` 7 stages, 1,418 trim cells; ``mclk``
                                               113 cells, 5 stages
Global route and repair              23:20     setup +0.111 ns, 13 hold buffers
Detailed route, ``6_final``          00:25     0 violations
Repair round 1, ``base_eco1``        01:35     1,064 early-leaf delay cells, 50 min
Repair round 2, ``base_eco2``        02:07     7 more, 36 min
Repair round 3                       stopped
===================================  ========  =============================================

The tree stage printed the ``mclk`` tree as built::

    cts_tree: mclk: 114 ungated sinks, 59 clock gates, 70 units, 89 leaves
    cts_tree: mclk: drivers by level 1, 2, 9 above the units, 113 buffers

2 The mclk tree
---------------

The following table gives the ``mclk`` figures against run 026, whose tree
came from the stock tree builder.

=====================================  =======================  =======================
Figure                                 Run 026                  Run 027
=====================================  =======================  =======================
Largest fanout in the tree             32                       8
Worst ``mclk`` clock-pin slew, typ     552.27 ps                94.9 ps
``mclk`` arrival, tree stage           --                       1.095 to 1.272 ns
``mclk`` spread                        0.357 ns (routed)        0.178 ns (tree stage)
``mclk`` tree power                    1.2 mW                   0.45 mW
=====================================  =======================  =======================

The slew and fanout are read on ``6_final`` with its SPEF at the typical
corner, and the arrivals by ``scripts/check_clock_tree.tcl`` on the tree
stage's database. Sign-off's ``electrical`` (19 of 19) and ``clocks`` (16 of
16) pass on ``base_eco1`` (section 4).

3 Repair rounds and the hold miss
---------------------------------

The rounds read sign-off's extraction of each variant::

    route_eco: base, ... hold_wns_fast_ns -0.042 hold_endpoints 1 ... capacitance_pins 4 clock_spread_ns 0.471 clock_early_leaves 1064
    route_eco: base_eco1, ... hold_wns_fast_ns -0.004 hold_endpoints 1 ... capacitance_pins 0 clock_spread_ns 0.328 clock_early_leaves 7
    route_eco: base_eco2, ... hold_wns_fast_ns -0.004 hold_endpoints 1 ... capacitance_pins 0 clock_spread_ns 0.300 clock_early_leaves 0

The one endpoint is ``u_texture.u_texel_bank_l1_b1.u_ram/A_DIN[4]``, from
``u_texture.u_fill_engine.write_data[36]`` through one ``buf_1``. Each round's
hold repair starts from sign-off's extraction and saw it at -0.004 ns, then
reported every endpoint above its margin of 0.03 ns (round 1 with no cell
added at all, round 2 with three hold buffers elsewhere), and the routed
database still had the path unchanged::

    0 |  0 |  0 |  0 | +0.0% | -0.004 | -0.004 | u_texture.u_texel_bank_l1_b1.u_ram/A_DIN[4]
    final |  0 |  3 |  0 | +0.0% |  0.032 |  0.000 | u_texture.u_texel_bank_l1_b2.u_ram/A_DIN[17]

Once the resizer has changed a net it reads its own estimates, so its
figures after the first move are not sign-off's. Each round now puts a delay
cell at every endpoint that misses hold on sign-off's extraction before the
repair, and again on whatever the repair leaves (``flow/route_eco.tcl``).
The fix was tried as one more round on ``base_eco2`` (section 6).

The trim of the tree stage put 1,418 delay cells ahead of early ``clk``
leaves, because the balance left the leaves at 1.974 to 2.437 ns (run 023:
1.935 to 2.285 ns), with the latest behind the gate of
``u_texture.u_filter_l0.p8_row``. With round 1's 1,064 the tree has 2,482
delay cells, which take 5.5 mW. Why the spread grew is not yet found.

4 Sign-off of base_eco1
-----------------------

``signoff run signoff/sloe_pxp.toml -D variant=base_eco1 -j 4`` in the
clone, with its own ``--out``, ran beside round 2 and was stopped with the
run. ``--only power`` ran on the same database before it.

==============  ===============================================================
Check           Result
==============  ===============================================================
Passed          lock, design, size, structure, placement, antenna, equiv,
                bench, electrical 19 of 19, parasitics, corners, grid,
                clocks 16 of 16, exceptions 3 of 3, sdc 21 of 21, coverage,
                macros, ir, rtl 7 of 7, gatesim 24 of 24, power
Failed          slack: hold -0.004419 ns at the fast corner, 1 endpoint, in
                both modes (section 3)
Not judged      drc and lvs (a variant before the last has no filled GDS);
                crossings, routing, mutants, goals and the rest, stopped
==============  ===============================================================

Setup is +0.311 ns at the slow corner, hold +0.098 ns there and +0.074 ns at
the typical corner. Static IR drop is 0.28 % on ``VDD`` and 0.15 % on
``VSS``.

5 Power
-------

Sign-off's ``power`` gives 123.11 mW on ``base_eco1``, within the goal of
133 mW. ``make power`` breaks it down as the following table shows, against
release 1.1 (run 024) and run 026's routed database before its repair round.

===========================  ============  ============  ============
Figure, mW                   Run 024       026, routed   027, round 1
===========================  ============  ============  ============
``power_mw``                 148.4         119.5         123.1
SRAM macros                  46.1          28.9          28.9
Flip-flops, spares included  51.6          42.9          42.8
``clk`` tree buffers         25.9          24.4          25.1
``clk`` tree delay cells     1.0           1.8           5.5
Clock gates                  1.9           2.7           2.7
``mclk`` tree                2.8           1.2           0.45
Repair and hold buffers      12.0          11.1          11.1
Logic                        7.2           6.6           6.6
===========================  ============  ============  ============

Run 026 came to 122.5 mW after its first round. Against it, the ``mclk``
tree saves 0.75 mW and the extra ``clk`` delay cells cost about 3.7 mW.

6 Trial of the hold fix
-----------------------

After the run was stopped, the fix of section 3 was run as one round on
``base_eco2`` in the clone (``flow/route_eco.sh`` with ``FLOW_VARIANT=base_eco2``,
``FLOW_ECO_ROUNDS=1``, 14 threads), from 02:30 to 03:03::

    route_eco: 3 cells added (0 net buffers, 1 delay cells), 0 resized, 0 moved, 6 changed nets, wires of 0 of them removed here
    route_eco: round took 14 min
    route_eco: base_eco2_eco1, ... hold_wns_fast_ns 0.000 hold_endpoints 0 slew_pins 0 capacitance_pins 0 clock_spread_ns 0.300 clock_early_leaves 0

The delay cell went to ``A_DIN[4]`` before the repair, which then added one
hold buffer elsewhere, and on sign-off's extraction nothing is left to
repair. ``signoff run -D variant=base_eco2_eco1 --only slack,electrical,clocks``
then gives::

    PASS  electrical   19 of 19 items passed, 255 s
    PASS  slack        39 of 39 items passed, 256 s
    PASS  clocks       16 of 16 items passed, 577 s
    figures: period_ns=7.407 setup_slack_ns=0.31072 hold_slack_ns=0.004703

Hold is met by 0.005 ns at the fast corner, against 0.022 ns in release 1.1.
The trial is not part of a clean run, and the other checks were not run on
this database.

7 Not done
----------

B's metal ECOs, B's sign-off, the base-layer XOR, both gate-level benches,
the layout checks, the hand-off views, ``--release`` on either stepping and
the tag of release 1.2 did not run.
