031 One ``make signoff`` of the changed fill boundary in a clean checkout
=========================================================================

Run 031 is ``make signoff FLOW_CORES=8 SIGNOFF_JOBS=4`` in a fresh clone of
commit fdbc3b2, started at 09:06:20. It is not a release run. Its ``build/``
is a link to a copy of run 030's build folder, which holds run 029's stages
up to ``6_final`` and run 030's repair rounds (``runs/029-fill-boundary.rst``,
``runs/030-fill-boundary-signoff.rst``). The copy left out B's sign-off
folder, which run 030 had not finished. Between 3485bd7, whose B steps run
030 ran by hand, and fdbc3b2 only documents changed.

1 Stages reused
---------------

The flow's content stamps matched for every stage up to the last repair
round and the density fill, so make ran none of them: the run began with
``flow-settings`` and ``scripts/signoff.sh``. The stamps hash file contents,
not paths, so the clone's path did not matter. B's layout is made by
file dates (``eco/eco.mk``), and the clone's files are newer than the copied
build, so B's patched RTL, its synthesis and both metal ECOs ran again.

2 Steps
-------

===============  ========  ================================================================
Step             Ended     Result
===============  ========  ================================================================
``gate_a``       09:15     scan flush of 8 chains, reset bench, 5 bad cases
``layout_a``     09:39     ``check_layout: PASS``
``handoff_a``    09:50     22 of 22 read-back checks
``layout_b``     10:51     rounding 1 spare cell, range flag 12; 0 antenna violations
``gate_b``       10:56     scan flush of 8 chains, reset bench, 5 bad cases
``xor_base``     11:06     0 of 12 base layers differ (177 s), and its 3 cases
``handoff_b``    11:12     22 of 22 read-back checks
``signoff_a``    11:47     SIGNOFF PASS ``sloe_pxp``, 29 checks, 9,637 s
``power_a``      11:48     119.5 mW, 3 bad cases fail as they should
``signoff_b``    13:07     SIGNOFF FAIL ``sloe_pxp_b``: 29 checks passed, ``rtl`` failed
``power_b``      13:09     119.5 mW, 3 bad cases fail as they should
===============  ========  ================================================================

B's layout took 1 h 45 min, against 60 min in run 030. A second sign-off,
and after its end the ``drc`` decks that it had started, ran beside it
throughout (section 4). Its range ECO
took the same 11 cells as run 030's, its first antenna check found the same
net, and the antenna load gave it the same xor2::

    eco: range, spare_02_06_xor2 takes u_texture.u_address_l1.range_flag on its inputs (0.8866 um2 of gate) beside spare_02_06_nor2/B
    eco: range flag uses 12 spare cells (at most 30)
    eco: range leaves no antenna violation

B's ``6_1_fill.odb`` and ``6_final.odb`` are equal to run 030's byte for
byte. Its GDS files differ from run 030's in bytes, and the XOR against A
found its base layers equal.

3 Sign-off
----------

A's sign-off, on run 030's ``base_eco2``, gave the figures of run 030:
setup +0.340 ns, hold +0.018 ns at the fast corner, 119.5 mW, ``drc`` 3 of
3, ``lvs`` 11 of 11, ``mutants`` 2 of 2 with survivor 3, and its
``--record`` left ``runs/signoff.csv`` unchanged.

B's sign-off (``-j 4 --record``, 10:51 to 13:07) passed every check but
``rtl``: ``lock``, ``design`` 14 of 14, ``size``, ``bench`` 16 of 16,
``coverage``, ``mutants`` 2 of 2 (survivor 3), ``gatesim`` 24 of 24,
``equiv`` 6 of 6, ``structure``, ``crossings``, ``frozen`` 11 of 11,
``placement``, ``macros``, ``grid``, ``routing``, ``antenna``, ``power``
(119.5 mW), ``ir`` (0.124 %), ``drc`` 3 of 3, ``lvs`` 11 of 11, ``corners``,
``parasitics``, ``slack`` 39 of 39, ``clocks`` (skew 0.286 ns, clock-pin slew
131.8 ps), ``electrical``, ``sdc``, ``constrained``, ``exceptions`` and
``goals``. Setup and hold equal A's (+0.340 ns slow, +0.018 ns fast), and
recovery in ``shift`` is +1.328 ns at the slow corner, as in run 030. B's
``drc``, which run 030 did not see end, passed all three decks.

``rtl`` ended at 7,186 s with 4 of 6 items::

    FAIL  rtl          4 of 6 items passed, 7186 s
            fail registers: 1865 of 11313 registers' next states differ from the RTL: u_color_file.g_write[0].mask_0, ...
            fail macros: 64 of 3696 macro inputs differ from the RTL: u_texture.u_texel_bank_l1_b3.u_ram/A_ADDR[7], ...
            note: 357 registers of the RTL have no partner: u_output.after_part[8], u_output.count[4], ...
            note: 138 registers of the final netlist have no partner: u_output.after[0], ...

Its folder shows two reads of B's RTL. The first (``read_slang-written``)
was written at 10:58; the second (``read_slang-optimised``, which runs the
RTL through Yosys's coarse synthesis before the comparison) was written at
12:34. The files that the comparison left (12:47 to 12:51) came after the
second read, with ABC's conflict limit at 100 in place of 3,000. A's ``rtl``
in this run left only the first read, at a limit of 3,000, and passed after
2 h 21 min (run 030: 45 min).

The same check on the same files, alone, passed::

    signoff run signoff/sloe_pxp_b.toml -D variant=b -D a=base_eco2 --only rtl -j 4 --out build/signoff/rtl_b
    PASS  rtl          7 of 7 items passed, 400 s
            note: not a full proof: 59 of 38224 compare points rest on 20000 random cycles (...)

That run started at 13:16, after this run had ended, with the machine
otherwise idle. It compared the first read only, at a limit of 3,000, and
gave run 030's figures. So the RTL and B's netlist agree, as far as ``rtl``
proves, and the failure comes from how the check ran inside the whole
sign-off, where the second read came 1 h 36 min after the first. Why the
check took a second read there is not established. B's
sign-off ran beside A's, whose own ``rtl`` and ``drc`` were still running,
and with 4 jobs, where runs 024 and 030 used 6 and run 030's B steps 8.
B is therefore not signed off by this run, and ``make signoff`` ended::

    signoff: FAIL, 1 of 11 steps failed

B's ``--record`` wrote B's figures to ``runs/signoff.csv`` although the run
failed; they are kept there beside A's, since both are of this RTL and B's
layout.

4 A second sign-off, ended by lack of memory
--------------------------------------------

To have B's verdict early, B's sign-off alone (``-j 8 --record``) was started
at 09:01:55 on run 030's build, in another clone of fdbc3b2, beside this run.
At 09:44:24 the kernel ended its sign-off process for lack of memory (11.7 GB
resident, 48 GB on the machine, with A's sign-off and B's metal ECOs of this
run beside it). Its ``drc`` decks ran on without a parent until they were
stopped at 11:25. It gave no verdict, and this run's B sign-off replaces it.
Two sign-offs and an ECO at once do not fit the machine's memory.

5 Not done
----------

B's sign-off with every check passing in one run, and one ``make signoff``
that ends ``signoff: PASS``. On a copy of this build, ``make signoff`` takes
about four hours: A's sign-off (2 h 41 min here) beside B's layout (1 h 45
min here, 60 min alone), then B's sign-off (2 h 16 min here). The release
runs did not run.
