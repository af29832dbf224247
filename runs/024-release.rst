024 Release 1.1 from a clean checkout
=====================================

Run 024 is ``make signoff FLOW_CORES=10 SIGNOFF_JOBS=6`` in a fresh clone of
commit 0425e42, with ``build/`` a link to an empty folder under
``/var/cache``, on a machine with 15 cores. Nothing in the clone was changed
while it ran. It was started at 08:08 and printed its last line at 12:18,
after 4 h 10 min::

    == signoff_a passed
    SIGNOFF PASS sloe_pxp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    == signoff_b passed
    SIGNOFF PASS sloe_pxp_b: 30 passed; not applicable: rebuilt, levels, faults, record
    signoff: PASS, 9 of 9 steps

The clone sits beside the project's other checkouts, so sign-off's ``lock``
compared it with the locked limits and passed (in run 023's clone it had
nothing to compare). ``record`` is not applicable in a ``--record`` run,
which writes the figures; the release runs compare them (section 4).

1 The same layout as run 023
----------------------------

Every stage wrote the same database as in run 023. The flow's stage table
gives the same checksums, for example::

    4_1_cts                          869           2346 14a70aaf30cdb7a1a318
    5_2_route                       3199           6573 5febae4f23504f0d977b
    6_1_fill                           1            380 83d2721cf51bf23988eb

and the final databases of both steppings have the same SHA-1 as run 023's:
``base_eco2`` f68d35232d4d5a6faa37..., ``b`` bc6968187b056649171c.... The two
repair rounds gave the same lines (clock spread on sign-off's extraction
0.408, 0.304 and 0.300 ns; 321 and 8 cells), and the ECOs took the same 12
spare cells, with no antenna violation left by either. All figures of
``runs/023-release.rst`` therefore hold for run 024, and sign-off's figures
below equal run 023's.

=====================================  =========  ===========================================
Step                                   Ended      Result
=====================================  =========  ===========================================
Flow of A to ``6_final``               09:52
Repair rounds                          10:26      two rounds, ``base_eco2``
Gate-level benches of A                10:40      8 chains flushed; reset bench and 3 bad cases
Layout checks of A                     10:46      ``check_layout: PASS``
Hand-off views of A                    10:49      22 passed, 0 failed
B's metal ECOs, GDS and fill           11:09      rounding 1 spare cell, range flag 11
Gate-level benches of B                11:12      as for A
Base-layer XOR                         11:19      0 of 12 base layers differ; both bad copies fail
Hand-off views of B                    11:22      22 passed, 0 failed
A's sign-off                           11:49      SIGNOFF PASS, 29 checks
B's sign-off                           12:18      SIGNOFF PASS, 30 checks
=====================================  =========  ===========================================

2 Project checks of A
---------------------

From the layout check of ``base_eco2`` (flow extraction)::

    PASS clock_insertion_clk  max 2.050 ns, min 1.770, mean 1.849, limit 2.50 ns
    PASS clock_skew_clk       spread 0.279 ns over 11124 sinks, registers alone 0.279 ns, limit 0.35 ns
    PASS clock_macros_clk     24 macro clock pins at 1.773 to 1.880 ns, within registers 1.770 to 2.050 ns +-0.35
    PASS clock_insertion_mclk max 0.868 ns, min 0.705, mean 0.846, limit 2.50 ns
    PASS area          spares 55194 um2 of 1639138 um2 of cells, 3.37 %
    PASS reach_oai21   260 spares, farthest point (30, 150) at 126.3 um

3 Sign-off
----------

=====================================  ==========================  ==========================
Figure                                 A (``base_eco2``)           B
=====================================  ==========================  ==========================
Setup, worst, slow corner              +0.310 ns                   +0.310 ns
Hold, worst, fast corner               +0.022 ns                   +0.023 ns
Recovery, ``func``, slow corner        +1.159 ns                   +1.159 ns
Recovery, ``shift``, slow corner       +1.421 ns                   +1.421 ns
Clock-pin slew, typical corner         122.8 ps                    122.8 ps
``clock_skew_ns`` (sign-off)           0.285                       0.289
Power, workload, typical corner        148.4 mW, 31.6 in clock     148.5 mW, 31.6 in clock
IR drop, VDD and VSS                   0.137 %, 0.209 %            0.137 %, 0.209 %
``routing``                            0 of 104,351 nets open      0 of 104,357 nets open
``drc``                                3 of 3, 862 rules           3 of 3, 862 rules
``lvs``                                11 of 11                    11 of 11
``equiv``                              11,214 registers proved     11,215 registers proved
``rtl``                                43 of 37,990 points random  45 of 38,003 points random
``frozen``                             --                          11 of 11, 0 changes
``mutants``                            30 of 30, 93 caught         30 of 30, 93 caught
=====================================  ==========================  ==========================

Mutant 93 was caught in the ``mem_reset`` run of both steppings::

    93,control,caught,test=mem_reset,rtl/input_unit.sv:312: u_input.coord_write_enable is never reset
    93,control,caught,"test=mem_reset,stepping=b",build/rtl-b/input_unit.sv:312: u_input.coord_write_enable is never reset

The figures written by ``--record`` equal those committed from run 023 in
``runs/signoff.csv``, so that file is unchanged.

4 Release runs
--------------

``signoff run --release`` on both steppings, each with ``-j 7`` and its own
``--out``, in the clone after ``make signoff``:

=========================  =========  ==========  ==================================================
Run                        Started    Time        Verdict
=========================  =========  ==========  ==================================================
A, ``--release``           12:18      22 min      SIGNOFF PASS, 30 checks
B, ``--release``           12:18      17 min      killed by the kernel's out-of-memory killer in
                                                  its ``drc`` and ``lvs`` checks (sign-off's own
                                                  process at 11.7 GB), beside A's run; no verdict
B, ``--release``, again    12:41      26 min      SIGNOFF PASS, 31 checks
=========================  =========  ==========  ==================================================

In both passing runs ``lock``, ``record`` (18 of 18), ``rtl`` (7 of 7),
``drc`` (3 of 3), ``lvs`` (11 of 11) and ``mutants`` (2 of 2, mutant 93
caught in ``mem_reset``) passed, and ``frozen`` 11 of 11 on B. Two release
runs of ``-j 7`` side by side do not fit in the machine's 47 GB; one at a
time does.

5 Clock stage with one shared file
----------------------------------

After this run the routing-layer setup, the global-route estimate and the
arrival procedure, repeated in ``flow/cts_balance.tcl`` and
``flow/cts_trim.tcl``, moved into ``flow/cts_route.tcl``. The clock stage
was run again with that change on run 024's placement (10 threads): its
``4_1_cts.odb`` has run 024's checksum, 14a70aaf30cdb7a1a318, and its log
the same lines, so the change leaves every result of this run as it is.
