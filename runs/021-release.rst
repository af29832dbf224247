021 Clean checkout to both steppings, sign-off and hand-off views
==================================================================

Run 021 is `make signoff FLOW_CORES=8 SIGNOFF_JOBS=6` in a fresh clone of
commit 78cc743 with an empty ``build/``, on a machine with 15 cores. It was
started at 15:59. The clone was updated by ``git pull`` to b5d9678 at 17:21
(``scripts/signoff.sh`` starts B's steps once B's layout is written) and to
f6b09d6 at 17:47 (a project layout check that fails on an item of
``signoff/pending`` reports OPEN), both while detailed routing ran and before
either script was first read; no input of the A stages changed. The flow
reached ``6_final`` at 18:09, the repair rounds ended at 18:39, and the
sign-off script ran from 18:39 to 20:39. `make signoff` exited with status 0
and the last line::

    signoff: OPEN, 9 of 9 steps ran clean but for items listed in signoff/pending: layout_a

1 Flow of A
-----------

The A stages read as run 019's and run 020's: ``cts_prepare: 96 clock gates
copied into 343 more``, ``CTS-0036 inserted 87 delay buffers``, the trim from
``2155 leaves from 2.093 to 2.788 ns`` in its first pass to 3,819 delay cells,
0 routing and 0 antenna violations, and the final report's ``worst slack max
0.32``.

==============================  ============  ===========================================
Stage                           Time          Result
==============================  ============  ===========================================
Synthesis                       1 min 18 s
Floorplan                       45 s
Global placement                5 min 35 s
Resizing                        2 min 42 s
Detailed placement              3 min 18 s
Clock tree                      12 min 35 s   trim in 5 passes, 3,819 delay cells
Global route                    25 min 33 s
Detailed route                  1 h 17 min    one antenna repair reroute, 0 violations
Final report (flow extraction)  5 min 4 s     setup TNS 0.00, worst slack +0.32 ns
Repair rounds                   30 min        one round, nothing left (section 2)
==============================  ============  ===========================================

2 Repair rounds on the routed database
--------------------------------------

As in runs 019 and 020::

    route_eco: base, setup_wns_ns 0.000 setup_tns_ns 0.000 setup_endpoints 0 hold_wns_slow_ns 0.000 hold_wns_fast_ns 0.000 hold_endpoints 0 slew_pins 0 capacitance_pins 1
    route_eco: 4 cells added (0 net buffers, 0 delay cells), 1 resized, 0 moved, 10 changed nets, wires of 0 of them removed here
    route_eco: 0 antenna rounds, 13 nets rewired in all
    route_eco: base_eco1, setup_wns_ns 0.000 setup_tns_ns 0.000 setup_endpoints 0 hold_wns_slow_ns 0.000 hold_wns_fast_ns 0.000 hold_endpoints 0 slew_pins 0 capacitance_pins 0
    route_eco: base_eco1 has nothing left to repair

3 Sign-off of A
---------------

``signoff run`` on ``base_eco1`` with ``-j 6`` took 1 h 17 min beside B's
ECOs and A's own checks. Its last line::

    SIGNOFF PASS sloe_pxp: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The main items, from its report:

====================================  ==============================================================
Item                                  Result
====================================  ==============================================================
Setup, slow corner, ``func``          +0.258 ns, texel bank ``l0_b3`` data out to the filter
Setup, typical and fast, ``func``     +1.790 and +2.529 ns
Hold, worst (fast corner)             +0.012 ns, colour file address register to its SRAM
Recovery, slow corner                 +1.134 ns (``func``), +1.175 ns (``shift``)
Clock-pin slew, typical corner        133.4 ps against 150 ps, 0 of 11,734 pins over
Slew, capacitance, fanout             0 pins over at every corner and in both modes
``drc`` with the density rules        3 of 3, 862 rules, 4,163 s
``lvs``, ``routing``, ``antenna``     11 of 11, 6 of 6, 1 of 1
``ir``                                VDD 0.254 %, VSS 0.275 % (3 % allowed)
Power, workload at the typical        201.5 mW
corner
``rtl``                               7 of 7; 35 of 37,990 compare points rest on 20,000 random
                                      cycles, not on a proof
``mutants``                           2 of 2; one survivor, mutant 93, the lost reset of
                                      ``u_input.coord_write_enable`` (section 7)
====================================  ==============================================================

4 Project checks of A
---------------------

Every project check passed except the clock tree, which the layout check now
reports as open because its row stands in ``signoff/pending``::

    FAIL clock_insertion_clk  max 2.603 ns, min 2.205, mean 2.432, limit 2.50 ns
    FAIL clock_skew_clk       spread 0.398 ns over 11124 sinks, registers alone 0.398 ns, limit 0.35 ns
    PASS clock_macros_clk     24 macro clock pins at 2.232 to 2.467 ns, within registers 2.205 to 2.603 ns +-0.35
    OPEN clock_tree, listed in signoff/pending
    check_layout: OPEN, 1 checks fail only on items listed in signoff/pending

The figures equal run 019's. The same check on ``6_final`` of ``base`` in a
copy of the project whose ``signoff/pending`` was empty ended ``check_layout:
FAIL check_clock_tree`` with status 1. Spare cells are 3.07 % of the cell area
(55,194 of 1,795,244 um2), every point within 126.3 um of each type. The B
paths: rounding input +2.395 ns at 1 and +2.365 ns at 0, range flag +5.778 ns
(lane 0) and +5.569 ns (lane 1), status +6.174 ns. The scan flush (8 chains,
11,734 flops) and the four-state reset bench passed on A's routed netlist, and
so did each bench's bad inputs. A's hand-off views were built and read back,
22 passed and 0 failed.

5 B stepping
------------

The two ECOs on ``base_eco1`` took 54 min with B's synthesis, report, GDS and
fill. The rounding ECO took one spare cell (``spare_08_06_tiehi``) and
rerouted 2 nets. The range ECO took 11 (cluster ``spare_03_07``:
a21oi, nand2, tielo, o21ai, inv, nor2, mux2, ``flop_a``, tiehi; and
``spare_02_08_xor2`` with its tielo) and rerouted 18 nets. As in run 019 its
detailed route moved ``u_texture.p4_rgb565`` over the antenna rules, and the
antenna pass of commit 23e7600 cleared it::

    eco: range, pass 1, rerouting the nets over the antenna rules: u_texture.p4_rgb565
    eco: range leaves no antenna violation

The base-layer XOR of B against A found ``0 of 12 base layers differ``; on a
copy of A with a moved cell it failed on 4 layers and with an added cell on 5.
The scan flush (8 chains) and the four-state reset bench passed on B's routed
netlist. B's hand-off views were built and read back, 22 passed and 0 failed.

B's sign-off (``-j 6``, 1 h 6 min, beside A's sign-off for its first
16 min) ended::

    SIGNOFF PASS sloe_pxp_b: 29 passed; not applicable: lock, rebuilt, levels, faults, record

``frozen`` found 0 changes in each of its 11 items (ports, pins, pin order,
outline, placement, base layers, clock tree, the four top layers). ``equiv``
proved 11,215 of 11,215 registers and 108 outputs against B's synthesis, and
``rtl`` 11,447 of 11,483 registers against the patched RTL, the rest with no
difference over 64 random runs. Setup is +0.257 ns at the slow corner, hold
+0.012 ns at the fast corner, and recovery in the ``shift`` mode +1.175 ns,
where run 016's B gave -0.002 ns. ``bench``, ``coverage``, ``mutants`` and
``gatesim`` ran the B runs of the testbench, on the B RTL and on B's final
netlist, and ``power`` gave 201.5 mW.

6 Release bars
--------------

``signoff run --release`` ran on this run's build from a checkout that holds
the figures its sign-offs recorded in ``runs/signoff.csv``. For A it ran on
commit 4b83db8 with ``-j 4`` from 19:58 to 20:33, beside B's sign-off. Its
last line::

    SIGNOFF PASS sloe_pxp: 30 passed; not applicable: frozen, rebuilt, levels, faults

``lock`` and ``record`` (18 of 18) passed in each. The project lists no
``[[fault]]`` and no ``[[rebuilt]]`` view, so those two checks had nothing to
judge. For B, with ``-j 10`` from 20:40 to 21:04 on commit 64d9384, which
adds B's figures to ``runs/signoff.csv``::

    SIGNOFF PASS sloe_pxp_b: 31 passed; not applicable: rebuilt, levels, faults

7 Open
------

- The ``clk`` tree misses insertion and skew (2.603 ns, 0.398 ns against 2.5
  and 0.35 ns). It stands in ``signoff/pending`` with three attempts behind
  it.
- Mutant 93 of sign-off's draw, the lost reset of
  ``u_input.coord_write_enable``, survives in A and in B, as it has since run
  012. By reading of the RTL, not by proof: under the core reset
  ``entry_count`` is 0, so ``slot_ready`` is low and the register loads 0 at
  the first clock edge; the mutant differs only by at most one write into the
  coordinate file at that edge, to an entry that is written again before it
  is read. No test catches it yet. A bench assertion on the internal net would catch it in RTL runs,
  but the same bench runs on the flat final netlist in ``gatesim``, where that
  name is not kept.
