023 Clean checkout with the designed clk tree, both steppings
=============================================================

Run 023 is `make signoff FLOW_CORES=10 SIGNOFF_JOBS=6` in a fresh clone of
commit 963a66d with an empty ``build/``, on a machine with 15 cores. It was
started at 03:23. The clone was updated by ``git pull`` to 6252b2d at 05:20
and to f1bc85b at 05:22, while the final report ran and before the repair
rounds first read ``flow/route_eco.tcl``. The updates change the repair rounds
(early clock leaves, section 2), the project's clock check on a guided
database, and documents, and no input of an earlier stage. The flow reached
``6_final`` at 05:21, the repair rounds ended at 06:03, and the sign-off
script started at 06:04.

1 Flow of A
-----------

The clock stage built the designed tree of the specification's section 10.3,
with the same lines as on run 021's placement (run 022), since the stages
before it repeat run 021 exactly::

    cts_prepare: 105 clock gates copied into 514 more
    cts_tree: 1260 units (604 ungated, 24 SRAM), 1946 leaves
    cts_tree: 4 quadrants, 32 regions, 256 local taps, 2892 buffers
    cts_balance: sinks 1.935 to 2.285 ns after balancing
    cts_trim: 10 delay cells ahead of early leaves

The routing stage's repair found 40 fanout, 102 slew and 85 capacitance
violations on the global routes, most on the enable nets that the clock gate
copies share (design review, C2), and inserted 313 buffers. Global routing
ended without overflow at a setup slack of -0.119 ns with the flow's margin.

==============================  ============  ===========================================
Stage                           Time          Result
==============================  ============  ===========================================
Synthesis                       1 min 26 s
Floorplan                       34 s
Global placement                5 min 49 s
Resizing                        3 min 5 s
Detailed placement              3 min 22 s
Clock tree                      14 min 52 s   7 stages, 10 trim cells (run 021: 3,819)
Global route                    24 min 19 s   0 overflow
Detailed route                  57 min 44 s   two antenna reroutes, 0 violations
Final report (flow extraction)  4 min 26 s    setup TNS 0.00, worst slack +0.44 ns
Repair rounds                   42 min        two rounds, nothing left (section 2)
==============================  ============  ===========================================

2 Clock tree after routing
--------------------------

With the flow's extraction the routed tree of ``base`` reached the ``clk``
sinks at 1.673 to 2.049 ns, 0.377 ns of spread against the limit of 0.35 ns,
and sign-off's extraction read 0.408 ns. The spread was 0.317 ns on the
global route. The repair rounds now time every leaf of ``clk`` with sign-off's
parasitics and put a delay cell ahead of each leaf buffer whose earliest sink
is more than 0.30 ns before the latest sink (commits 6252b2d and f1bc85b)::

    route_eco: base, ... hold_endpoints 1 ... clock_spread_ns 0.408 clock_early_leaves 308
    route_eco: 308 delay cells ahead of early clock leaves
    route_eco: base_eco1, ... hold_endpoints 0 ... clock_spread_ns 0.304 clock_early_leaves 7
    route_eco: base_eco2, ... hold_endpoints 0 ... clock_spread_ns 0.300 clock_early_leaves 0
    route_eco: base_eco2 has nothing left to repair

Each round took 16 to 19 minutes with its sign-off extraction. The following
table compares the routed trees of run 021 and run 023, read by the project's
clock check with the flow's extraction and by ``scripts/clock_tree_figures.py``.

====================================  ==========================  ==========================
Figure                                Run 021 (``base_eco1``)     Run 023 (``base_eco2``)
====================================  ==========================  ==========================
``clk`` sinks, slow corner            2.205 to 2.603 ns           1.770 to 2.050 ns
``clk`` spread                        0.398 ns                    0.279 ns
SRAM clock pins                       2.232 to 2.467 ns           1.773 to 1.880 ns
``mclk`` sinks                        0.710 to 0.879 ns           0.705 to 0.868 ns
``clk`` tree cells                    7,451                       3,849
Delay cells in the ``clk`` tree       3,819                       325
``clk`` tree wire                     488,604 um                  333,861 um
====================================  ==========================  ==========================

The 325 delay cells are the 10 of the clock stage and the 315 of the repair
rounds (``buf_2`` and two ``dlygate4sd1_1``).

3 Sign-off of A
---------------

``signoff run`` on ``base_eco2`` with ``-j 6`` took 1 h 26 min beside B's
ECOs and A's own checks, most of it in ``drc`` (5,158 s). Its last line::

    SIGNOFF PASS sloe_pxp: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The following table gives the main items from its report against run 021's.

====================================  ==================  ==================
Item                                  Run 021             Run 023
====================================  ==================  ==================
Setup, slow corner, ``func``          +0.258 ns           +0.310 ns
Setup, typical and fast, ``func``     +1.790, +2.529 ns   +1.899, +2.612 ns
Setup, slow corner, ``shift``         +1.175 ns           +1.421 ns
Hold, worst (fast corner)             +0.012 ns           +0.022 ns
Clock-pin slew, typical corner        133.4 ps            122.8 ps
Sign-off's ``clock_skew_ns``          0.393 ns            0.285 ns
Power, workload, typical corner       201.5 mW            148.4 mW
Clock power                           83.9 mW             31.6 mW
Cell area                             1,795,244 um2       1,639,138 um2
``ir``, worst rail                    0.275 %             0.209 %
``drc``, ``lvs``, ``routing``         Pass                Pass
``mutants``                           Mutant 93 survives  2 of 2, mutant 93 caught
``rtl``                               35 of 37,990        43 of 37,990 compare
                                      points on random    points on random
                                      cycles              cycles
====================================  ==================  ==================

Mutant 93, the lost reset of ``u_input.coord_write_enable``, is caught in the
``mem_reset`` run by the SRAM models' check of every macro port in a core
reset (specification, section 9.2)::

    93,control,caught,test=mem_reset,rtl/input_unit.sv:312: u_input.coord_write_enable is never reset

4 Project checks of A
---------------------

Every project check passed, and the layout check ended ``check_layout:
PASS``. The clock check read::

    PASS clock_insertion_clk  max 2.050 ns, min 1.770, mean 1.849, limit 2.50 ns
    PASS clock_skew_clk       spread 0.279 ns over 11124 sinks, registers alone 0.279 ns, limit 0.35 ns
    PASS clock_macros_clk     24 macro clock pins at 1.773 to 1.880 ns, within registers 1.770 to 2.050 ns +-0.35
    PASS clock_skew_mclk      spread 0.163 ns over 634 sinks, registers alone 0.163 ns, limit 0.35 ns

The same check on run 021's tree stage failed (run 022 record, section 2),
and so did its case ``clock_macro_late``. Spare cells are 3.37 % of the cell
area (55,194 of 1,639,138 um2), every point within 126.3 um of each type. The
B paths: rounding input +2.596 ns at 1 and +2.571 ns at 0, range flag
+5.802 ns (lane 0) and +5.603 ns (lane 1), status +6.077 ns. The scan flush
(8 chains, 11,734 flops) and the four-state reset bench passed on A's routed
netlist, with every SRAM port deselected and known at 168 port edges of core
reset, and each bench's bad inputs failed as they must. A's hand-off views
were built and read back, 22 passed and 0 failed.

5 B stepping
------------

The two ECOs on ``base_eco2`` took 40 min with B's synthesis, report, GDS and
fill. They took the same spare cells as in run 021: ``spare_08_06_tiehi`` for
the rounding ECO, and cluster ``spare_03_07`` with ``spare_02_08_xor2`` and
its tielo (11 cells) for the range flag. Neither left an antenna violation,
so the range ECO needed no antenna pass this time. The base-layer XOR of B
against A found ``0 of 12 base layers differ``, and failed on both of its bad
copies. The scan flush and the reset bench passed on B's routed netlist, and
B's hand-off views were built and read back, 22 passed and 0 failed.

B's sign-off (``-j 6``) started at 06:44. Every check but ``drc`` had passed
when this record was written: ``frozen`` 11 of 11, ``equiv`` 6 of 6, ``rtl``
7 of 7 against the patched RTL, ``slack`` 39 of 39, ``electrical`` 19 of 19,
``lvs`` 11 of 11, ``gatesim`` 24 of 24 and ``mutants`` 2 of 2, with mutant 93
caught in the ``core_reset`` run::

    93,control,caught,"test=core_reset,stepping=b",build/rtl-b/input_unit.sv:312: u_input.coord_write_enable is never reset

6 Sign-off runs after the stop
------------------------------

The session stop ended B's first sign-off in its ``drc`` check, A's first
``--release`` run and ``make signoff`` before its last line. The build of run
023 was kept, and the following runs read it from the checkout at commit
0425e42, whose inputs to the layout equal those of run 023. Each had its own
``--out``, beside the flow of run 024 on 10 threads.

================================================  ==========  ===========================================
Run                                               Time        Verdict
================================================  ==========  ===========================================
A, ``--release``, ``-j 3``                        45 min      SIGNOFF PASS, 30 checks
B, ``--record``, ``-j 4``                         75 min      SIGNOFF FAIL: ``rtl`` (see below), 29 checks
                                                              passed, ``drc`` 3 of 3 among them
B, ``--release``, ``-j 4``                        32 min      SIGNOFF PASS, 31 checks
================================================  ==========  ===========================================

In the release runs ``rtl`` passed 7 of 7 (A: 43 of 37,990 compare points on
random cycles; B: 45 of 38,003), ``drc`` 3 of 3, ``lvs`` 11 of 11,
``frozen`` 11 of 11 on B, and ``record`` 18 of 18 on each. ``mutants`` caught
mutant 93 in the ``mem_reset`` run of both steppings::

    93,control,caught,test=mem_reset,rtl/input_unit.sv:312: u_input.coord_write_enable is never reset
    93,control,caught,"test=mem_reset,stepping=b",build/rtl-b/input_unit.sv:312: u_input.coord_write_enable is never reset

B's ``--record`` run wrote B's figures to ``runs/signoff.csv`` (setup +0.310
ns, hold +0.023 ns, power 148.48 mW) and failed ``rtl``: its first read of
the RTL was compared for an hour, beside the flow on 10 threads and A's
release run, and the check then read the RTL a second, optimised way, in
which 356 registers of the RTL had no partner in the netlist (1,868 register
next states and 64 macro inputs differ through them). The same check on the
same files passed 7 of 7 in 28 minutes in B's release run, with less beside
it, and in 35 minutes in B's first sign-off. The failing run is kept as a
weakness of a loaded machine: B's ``rtl`` wants most of an hour free of other
load, and ``patience`` stays at 3.

The CI rehearsal of commit e1001f6 in a clean clone with an empty HOME passed
(3 of 3) in 20 min 38 s, beside run 023's clock and global-route stages. The
CI of the landing of commit 0425e42 passed in 902 s.
