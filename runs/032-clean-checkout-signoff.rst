032 One ``make signoff`` of the changed fill boundary that passes
=================================================================

Run 032 is ``make signoff FLOW_CORES=8 SIGNOFF_JOBS=6`` in a fresh clone of
commit cd1904e, started at 15:13:35 and ended at 18:47:08 (3 h 34 min). It
is not a release run. Its ``build/`` is a link to a copy of run 031's build
folder, without run 031's sign-off folders (``full_base_eco2``, ``full_b``,
``rtl_b``) and without a folder of an earlier probe. Between fdbc3b2, which
run 031 ran, and cd1904e, the RTL, constraints, flow and scripts did not
change: cf6e637 changed the reset limit in the integration notes and the
specification, and the other commits are run 031's record. No other run
shared the machine.

1 Stages reused
---------------

As in run 031, the flow's content stamps matched for every stage up to the
last repair round and the density fill, so the run began with
``flow-settings`` and ``scripts/signoff.sh``. These stages are run 029's
(a clean checkout of 60930e8 up to the first repair round) and run 030's
repair rounds (``runs/029-fill-boundary.rst``,
``runs/030-fill-boundary-signoff.rst``). B's layout is made by file dates
(``eco/eco.mk``), so B's patched RTL, its synthesis and both metal ECOs ran
again.

2 Steps
-------

===============  ========  ================================================================
Step             Ended     Result
===============  ========  ================================================================
``gate_a``       15:18     scan flush of 8 chains, reset bench, 5 bad cases
``layout_a``     15:28     ``check_layout: PASS``
``handoff_a``    15:35     22 of 22 read-back checks
``layout_b``     16:32     rounding 1 spare cell, range flag 12; 0 antenna violations
``gate_b``       16:38     scan flush of 8 chains, reset bench, 5 bad cases
``xor_base``     16:50     0 of 12 base layers differ (229 s), and its 3 cases
``handoff_b``    16:57     22 of 22 read-back checks
``signoff_a``    17:34     SIGNOFF PASS ``sloe_pxp``, 29 checks
``power_a``      17:35     119.5 mW, 3 bad cases fail as they should
``signoff_b``    18:46     SIGNOFF PASS ``sloe_pxp_b``, 30 checks
``power_b``      18:47     119.5 mW, 3 bad cases fail as they should
===============  ========  ================================================================

``make signoff`` ended::

    signoff: PASS, 11 of 11 steps

B's layout took 1 h 19 min beside A's sign-off. Its ECOs took the same cells
as runs 030 and 031: 1 spare cell for the rounding, and for the range flag
11 cells, then 12 once the antenna load gave it the xor2::

    eco: rounding uses 1 spare cells (at most 30)
    eco: round leaves no antenna violation
    eco: range flag uses 11 spare cells (at most 30)
    eco: range flag uses 12 spare cells (at most 30)
    eco: range leaves no antenna violation

B's ``6_1_fill.odb`` and ``6_final.odb`` are equal to run 031's byte for
byte (``cmp``), and so to run 030's.

3 Sign-off
----------

A's sign-off (``-j 6 --record``, 15:13 to 17:34) passed 29 checks with the
figures of runs 030 and 031: setup +0.340 ns at the slow corner, hold
+0.018 ns at the fast corner, recovery +1.692 ns in ``func`` and +2.407 ns in
``shift`` at the slow corner, 119.5 mW, clock skew 0.286 ns, clock-pin slew
131.8 ps, static drop 0.124 %. Its ``rtl`` passed 7 of 7 in 2,479 s, and its
``drc`` 3 of 3 in 8,433 s.

B's sign-off (``-j 6 --record``, 16:32 to 18:46) passed every check::

    SIGNOFF PASS sloe_pxp_b: 30 passed; not applicable: rebuilt, levels, faults, record

Among them are ``frozen``, ``equiv`` 6 of 6, ``lvs`` 11 of 11, ``slack`` 39
of 39, ``clocks`` 16 of 16, ``drc`` 3 of 3 (7,970 s), ``mutants`` 2 of 2
(survivor 3, as in A) and ``rtl``::

    PASS  rtl          7 of 7 items passed, 2714 s
            note: not a full proof: 59 of 38224 compare points rest on 20000 random cycles (...)

Setup and hold equal A's (+0.340 ns, +0.018 ns). B's recovery is +0.659 ns
in ``func`` and +1.328 ns in ``shift`` at the slow corner, at the range
flag's spare flop, as in runs 030 and 031. B's power is 119.5 mW (119.55),
within the ``power_mw`` goal of 133 mW.

B's ``rtl`` compared the first read of B's RTL only (``read_slang-written``)
and left no second read. Run 031's failure, on a second read 1 h 36 min
after the first with 4 jobs, did not recur with 6 jobs; its cause is still
not established (``runs/031-clean-checkout-signoff.rst``, section 3).

The two sign-off processes held up to 12.1 GB and 9.6 GB resident at
once, and the machine's free memory fell to 8.9 GB of 48 GB at 16:58, with
an OpenROAD process of 4.8 GB beside them (one-minute samples of ``free`` and ``ps``).

Both ``--record`` runs wrote the figures that ``runs/signoff.csv`` already
held from run 031, so the file is unchanged.

4 Not done
----------

The run began from a copy of run 031's build folder; from an empty build
folder ``make signoff`` takes more than six hours (run 029 took 3 h 29 min to
the routed database). The release runs (``signoff run --release``) did not
run, and no release includes the change.
