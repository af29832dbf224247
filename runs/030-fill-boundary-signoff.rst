030 Sign-off of the changed fill boundary
=========================================

Run 030 is ``make signoff FLOW_CORES=8 SIGNOFF_JOBS=6`` in a fresh clone of
commit 989f1f4, started at 01:58. It is not a release run. Its ``build/`` is a
link to a copy (``cp -a``) of run 029's build folder, which run 029 wrote from
an empty folder in a fresh clone of 60930e8. The clone stands at run 029's
path, because the synthesized netlist's source attributes hold the path and
line number of each RTL line.

Between 60930e8 and 989f1f4 the stage inputs differ in two files: the repair
rounds' hold step (0b39739, which run 029 already used from its resumed first
round) and one comment of ``rtl/texture_unit.sv``, moved onto the line of the
lint waiver that it explains so that no line number changes.

1 Stages before the repair rounds
---------------------------------

The flow's content stamps decide which stages run. ``make flow-synth`` at
01:54 ran synthesis again, because a file of the RTL had changed, and it
wrote a netlist equal to run 029's byte for byte. A first ``make signoff`` at
01:56 then ran the floorplan again: the ORFS synthesis step rewrites
``1_synth.sdc``, which the floorplan's stamp reads, although the netlist and
``1_synth.odb`` had not changed. The floorplan's databases came out equal to
run 029's byte for byte, so every later stamp still matched. That start was
stopped once the floorplan had ended, and the run was started again at 01:58
with nothing before the repair rounds left to do. The placement, clock tree,
routing and ``6_final`` are therefore run 029's databases
(``runs/029-fill-boundary.rst``, section 1).

2 Repair rounds
---------------

===================  ========  ==========================================================
Step                 Ended     Result
===================  ========  ==========================================================
Round 1              02:32     371 cells added (363 ahead of early leaves, 8 on hold ends)
Extraction of it     02:45     hold met at every corner, spread 0.307 ns, 6 early leaves
Round 2              03:03     6 cells added ahead of early leaves
Extraction of it     03:17     nothing left to repair, spread 0.300 ns
Density fill         03:24     ``base_eco2`` is A
===================  ========  ==========================================================

The figures of each round on sign-off's extraction::

    route_eco: base_eco1, setup_wns_ns 0.000 setup_tns_ns 0.000 setup_endpoints 0 hold_wns_slow_ns 0.000 hold_wns_fast_ns 0.000 hold_endpoints 0 slew_pins 0 capacitance_pins 0 clock_spread_ns 0.307 clock_early_leaves 6
    route_eco: base_eco2, setup_wns_ns 0.000 setup_tns_ns 0.000 setup_endpoints 0 hold_wns_slow_ns 0.000 hold_wns_fast_ns 0.000 hold_endpoints 0 slew_pins 0 capacitance_pins 0 clock_spread_ns 0.300 clock_early_leaves 0

Round 1 wrote a database equal to run 029's ``base_eco1`` byte for byte, so
the rounds repeat on eight threads.

3 The antenna net of run 029
----------------------------

Run 029's ``base`` failed ``antenna`` on net34685, a FIFO head bit that
reaches four holding flops of the fill engine and one write-data flop. Its
driver stands at y = 427 um, and the failing input, of
``u_texture.u_fill_engine.holding[56]``, at y = 752 um at the core's east
edge, the southernmost of the five loads. The net carries five diodes from
the flow's antenna repair, and every one stands in the loads' column at its
north end or beyond (y = 771 to 790 um), on the far side of the loads from
the driver. The last three passes of the detailed router each found one net
over the rules and put one diode on it, and sign-off's check read a ratio of
289.99 on Metal2 after the last.

Repair round 1 has its own antenna step: ``check_antennas``, then
``repair_antennas`` and the detailed router again, up to three times. It found this net and one other, put one diode on each, and the next
check found none. The new diode on net34685 stands at y = 711 um, between the
driver and the failing input. The likely cause is therefore the side on which
the flow's passes placed their diodes. The check of the repaired databases
passes, and sign-off's ``antenna`` passes on A (section 4). Run 029's record
said that the repair rounds do not repair antennas; that was wrong.

4 Steps of scripts/signoff.sh
------------------------------

``scripts/signoff.sh`` started at 03:24 on ``base_eco2``. A's steps all
passed; B's layout failed, and the B steps after it failed for want of it.
The make ended at 05:48 with ``signoff: FAIL, 6 of 11 steps failed``.

=============  ==============  =============================================================
Step           Ended           Result
=============  ==============  =============================================================
``gate_a``     03:29           scan flush of 8 chains of 11,807 flops, reset bench, 5 bad cases
``layout_a``   03:42           ``check_layout: PASS``, 49 checks and bad cases
``handoff_a``  03:50           22 of 22 read-back checks, 25 min on two threads
``layout_b``   04:42, failed   the range ECO left one net over the antenna rules, section 5
``signoff_a``  05:46           ``SIGNOFF PASS sloe_pxp: 29 passed``, 2 h 22 min
``power_a``    05:48           classes and units add up to 119.5214 mW
B's steps      04:42 to 04:45  no B database; B's sign-off was stopped by hand once it had none
=============  ==============  =============================================================

A's sign-off ended::

    SIGNOFF PASS sloe_pxp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The following table gives its checks. ``drc`` took most of the run, its
largest deck alone about two hours on one thread.

================================  ==========================================================
Check                             Result
================================  ==========================================================
``lock``, ``design``, ``size``    3 of 3, 14 of 14, 2 of 2
``bench``, ``coverage``           16 of 16, 3 of 3
``mutants``                       2 of 2, the same survivor (mutant 3)
``structure``, ``crossings``      7 of 7, 7 of 7
``equiv``                         6 of 6: 11,287 of 11,287 registers, 108 of 108 outputs
``rtl``                           7 of 7, 60 of 38,211 compare points on 20,000 random cycles
``gatesim``                       24 of 24
``placement``, ``grid``           3 of 3, 7 of 7
``parasitics``, ``corners``       3 of 3, 12 of 12
``slack``                         39 of 39: setup +0.340 ns (slow), hold +0.018 ns (fast)
``electrical``, ``macros``        19 of 19, 11 of 11
``constrained``, ``exceptions``   19 of 19, 3 of 3
``clocks``, ``sdc``               16 of 16 (clock-pin slew 131.8 ps), 21 of 21
``power``, ``goals``              4 of 4 (119.5 mW), 4 of 4 (``power_mw`` at most 133)
``ir``                            2 of 2, 0.116 % on VDD, 0.124 % on VSS
``lvs``, ``routing``              11 of 11, 6 of 6 (0 of 103,896 signal nets open)
``antenna``                       1 of 1
``drc``                           3 of 3, 862 rules with the density rules
================================  ==========================================================

Recovery is +1.692 ns in ``func`` and +2.407 ns in ``shift`` at the slow
corner. The project's clock-tree check reads a ``clk`` spread of 0.280 ns
over 11,197 sinks (limit 0.35 ns), insertion 1.792 to 2.071 ns, and an
``mclk`` spread of 0.190 ns. The integration notes, sections 2 to 7, give
this run's figures from the hand-off views and from this sign-off.

5 B's range ECO and its antenna load
------------------------------------

The rounding ECO took ``spare_08_19_tiehi`` and left no antenna violation.
The range ECO took cluster ``spare_02_06`` beside the STATUS write decode and
``spare_03_06_xor2`` for the reset, 11 cells. Its flag net of lane 1 then
reached ``spare_02_06_nor2/B`` over a long wire, and the antenna check
failed on it::

    Net: u_texture.u_address_l1.range_flag
      Pin:   spare_02_06_nor2/B (sg13g2_nor2_1)
        Layer: Metal3
          Cumulative area ratio:  211.99
          Required ratio:  200.00 (Cumulative area) (VIOLATED)
        Layer: Metal4
          Cumulative area ratio:  263.31
          Required ratio:  200.00 (Cumulative area) (VIOLATED)

Two reroutes of the net gave it the same layers (ratios 264.14, then 263.31
on Metal4), and the script stopped::

    Error: eco_range.tcl, 250 eco: range leaves 1 nets over the antenna rules after 2 reroutes: u_texture.u_address_l1.range_flag

A metal-only change may not add a diode. Since 3485bd7 a failing input of a
spare cell that the change uses gets the free combinational spare of its
cluster with the most input gate area on all its inputs, and the nets are
routed again before the usual antenna passes (specification, section 13.1).

6 B from 3485bd7
----------------

The clone was moved to 3485bd7 (``git pull``, nothing else changed), and B's
steps of ``scripts/signoff.sh`` ran by hand on the same build, with the
same commands: ``make flow-b ECO_FROM=base_eco2 ECO_VARIANT=b ECO_CORES=8``
from 04:46, then from 05:46 B's sign-off (``-j 8 --record``), gate-level
benches, base-layer XOR and hand-off views side by side, and the power
breakdown after the sign-off. Make kept the synthesis of the B RTL and the
rounding ECO, whose inputs had not changed, and ran the range ECO again. It
took the same 11 cells, and its first check found the same net over the
rules. The antenna load then gave the lane 1 flag the cluster's xor2::

    eco: range, spare_02_06_xor2 takes u_texture.u_address_l1.range_flag on its inputs (0.8866 um2 of gate) beside spare_02_06_nor2/B
    eco: range flag uses 12 spare cells (at most 30)

After one more route, the check found no net over the rules, and B's layout
and fill were written at 05:45.

===============  ========  =============================================================
Step             Ended     Result
===============  ========  =============================================================
``layout_b``     05:45     rounding 1 spare cell, range flag 12; 0 antenna violations
``gate_b``       05:50     scan flush of 8 chains, reset bench, 5 bad cases
``xor_base``     06:00     0 of 12 base layers differ (242 s), and its 3 cases
``handoff_b``    06:07     22 of 22 read-back checks, 21 min
``signoff_b``    06:35     stopped in ``drc``, every other check passed
``power_b``      --        not run, it waits for B's sign-off
===============  ========  =============================================================

B's sign-off passed every check that had ended when this was written:
``lock`` 2 of 2, ``design`` 14 of 14, ``size``, ``bench`` 16 of 16,
``coverage``, ``mutants`` 2 of 2 (survivor 3), ``structure``, ``crossings``,
``equiv`` 6 of 6, ``rtl`` 7 of 7 (59 of 38,224 compare points on random
cycles), ``gatesim`` 24 of 24, ``frozen`` 11 of 11, ``placement``, ``grid``,
``parasitics``, ``corners``, ``slack`` 39 of 39, ``electrical``, ``macros``,
``constrained``, ``exceptions``, ``clocks``, ``sdc``, ``power`` (119.5 mW),
``ir``, ``lvs`` 11 of 11, ``routing`` and ``antenna``. Setup and hold equal
A's (+0.340 ns slow, +0.018 ns fast). Recovery is +0.659 ns in ``func`` and
+1.328 ns in ``shift`` at the slow corner, at ``spare_02_06_flop_a``, whose
reset comes through ``spare_03_06_xor2`` 223.5 um away (A: +1.692 and
+2.407 ns). B's power is 119.5 mW.

B's ``drc`` had written the reports of its density deck and one other deck,
both clean, and was still in its largest deck and two others when the runs
were stopped at 06:35, 32 minutes into the decks, to land. The largest deck
took about two hours on A. B's sign-off therefore has no verdict,
``--record`` wrote no B figures, and ``runs/signoff.csv`` holds this run's
figures for A beside release 1.1's for B.

7 Not done
----------

B's sign-off with its ``drc``, and one ``make signoff`` of 3485bd7 or later
that ends ``signoff: PASS``. From an empty build folder that takes more than
six hours (run 029: 3 h 29 min to ``6_final``; this run: 1 h 19 min of repair
rounds, 2 h 22 min of A's sign-off, 1 h 18 min of B's layout before B's
sign-off, which needs about two hours more). The release runs did not run.
