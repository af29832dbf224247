028 Release 1.2 from a clean checkout
=====================================

Run 028 is ``make signoff FLOW_CORES=14 SIGNOFF_JOBS=7`` in a fresh clone of
commit ee202f7, with ``build/`` a link to an empty folder under
``/var/cache``. It was started at 03:43. Its design and flow equal run 027's
but for the repair rounds' hold fix (c308c6b), and every stage up to the
first repair round printed run 027's figures, although it ran on 14 threads
against 10. The release runs were started by a watcher in the clone as soon
as each stepping's sign-off in ``make signoff`` had written its figures.

1 Flow of A
-----------

The following table gives the flow's steps.

===================================  ========  =============================================
Step                                 Ended     Result
===================================  ========  =============================================
Synthesis to placement               04:09
Clock tree                           04:36     ``clk`` 7 stages, 1,418 trim cells; ``mclk``
                                               113 cells, as in run 027
Global route and repair              05:09     13 hold buffers, as in run 027
Detailed route, ``6_final``          06:16     0 violations
Repair round 1, ``base_eco1``        07:12     1,064 early-leaf delay cells, 45 min
Repair round 2, ``base_eco2``        07:41     6 more, 29 min; nothing left to repair
===================================  ========  =============================================

The rounds read sign-off's extraction of each variant::

    route_eco: base, ... hold_wns_fast_ns -0.042 hold_endpoints 1 ... capacitance_pins 4 clock_spread_ns 0.471 clock_early_leaves 1064
    route_eco: base_eco1, ... hold_wns_fast_ns 0.000 hold_endpoints 0 ... capacitance_pins 0 clock_spread_ns 0.328 clock_early_leaves 6
    route_eco: base_eco2, ... hold_wns_fast_ns 0.000 hold_endpoints 0 ... capacitance_pins 0 clock_spread_ns 0.300 clock_early_leaves 0

Run 027's first round left ``u_texel_bank_l1_b1 A_DIN[4]`` at -0.004 ns. In
this run the first round put a delay cell on each of the two endpoints that
missed hold on sign-off's extraction after the clock repair, and the
resizer's hold repair then left none::

    route_eco: clock                        hold_wns_fast_ns   -0.004
    route_eco: clock                        hold_endpoints     2
    route_eco: hold                         hold_wns_fast_ns   0.000
    route_eco: hold                         hold_endpoints     0
    route_eco: 1073 cells added (0 net buffers, 2 delay cells), 3 resized, 0 moved, 2043 changed nets, wires of 970 of them removed here

2 Sign-off steps
----------------

``scripts/signoff.sh`` started its steps at 07:44. The following table gives
each step as far as it had come when this record was written (09:10).

================================  ========  ==============================================
Step                              Ended     Result
================================  ========  ==============================================
Gate-level benches of A           07:49     chains flushed; reset bench and its 3 bad cases
Layout checks of A                08:03     ``check_layout: PASS``
Hand-off views of A               08:10     22 passed, 0 failed
B's metal ECOs, GDS and fill      08:46     rounding 1 spare cell, range flag 11 (at most 30)
Gate-level benches of B           08:51     as for A
Base-layer XOR                    09:04     3 passed, 0 failed
A's sign-off                      running   every check passed but ``drc``, still running
B's sign-off                      running   started 08:46
Hand-off views of B               running   started 08:46
Power breakdown of A and B        waiting   each after its sign-off
================================  ========  ==============================================

3 Figures
---------

A's sign-off has passed ``lock``, ``design``, ``size``, ``bench`` 16 of 16,
``structure``, ``placement``, ``antenna``, ``crossings``, ``coverage``,
``grid``, ``equiv`` 6 of 6, ``parasitics``, ``electrical`` 19 of 19,
``slack`` 39 of 39, ``corners``, ``macros``, ``constrained``, ``clocks`` 16
of 16, ``exceptions``, ``sdc`` 21 of 21, ``power``, ``routing``, ``ir``,
``lvs`` 11 of 11, ``gatesim`` 24 of 24, ``rtl`` 7 of 7 and ``mutants`` 2 of
2 (mutant 3 survives, as in run 027). The worst slacks of its timing tables
(``timing/MODE/CORNER/sta.tsv``) are the following.

===================  ================  ================  ================
Figure               slow_1p08V_125C   typ_1p20V_25C     fast_1p32V_m40C
===================  ================  ================  ================
Setup, ``func``      +0.311 ns         +1.877 ns         +2.577 ns
Hold, ``func``       +0.103 ns         +0.081 ns         +0.004 ns
Recovery, ``func``   +1.493 ns         +3.855 ns         +5.149 ns
Recovery, ``shift``  +1.764 ns         +4.092 ns         +5.395 ns
===================  ================  ================  ================

Hold at the fast corner is met by 0.0044 ns, against 0.022 ns in release
1.1.

4 Power
-------

The instances of A's ``power/instances.tsv`` sum to 123.1 mW at the
workload, against 148.4 mW in release 1.1 and within the goal of 133 mW.
The breakdown by class (``make power``) needs the run's ``report.json``, which
is written when the run ends.

5 Release runs
--------------

``signoff run --release`` on each stepping, with ``-j 7`` and its own
``--out``, waits for that stepping's sign-off in ``make signoff``, because the
release's ``record`` check compares the figures that it writes. Neither had
started when this record was written. Run 024 took 22 and 26 minutes for
them, one at a time.

6 Cause of the clk spread
--------------------------

The balance leaves the ``clk`` leaves at 1.974 to 2.437 ns, against 1.935 to
2.285 ns in release 1.1, so the spread grew at the late end. ``scripts/clock_leaves.tcl``
tabulates every leaf with the taps above it on a global route of the tree
stage's database, as the balance and the trim time them. On this run's
``4_1_cts.odb`` (run 027's gives the same table, byte for byte) the
100 latest leaves arrive at 2.302 to 2.433 ns, and the following table
compares them with the whole tree. The table was written by::

    LEAVES_DB=.../base/4_1_cts.odb LEAVES_SDC=.../base/4_cts.sdc LEAVES_OUT=leaves.tsv \
        openroad -no_init -threads 2 -exit scripts/clock_leaves.tcl

=====================================  ==============  ==============
Figure                                 100 latest      All 2,146
=====================================  ==============  ==============
Behind a clock gate                    97              1,220
Under quadrants 1 and 3 (north half)   100             1,058
Under regions 8, 27 and 31             93              --
Region and local taps at ``buf_16``    100 and 97      --
=====================================  ==============  ==============

The late leaves are late from the quadrant stage on. Their region taps are
reached 0.069 ns after the tree's mean (1.265 against 1.196 ns) and their
local taps 0.133 ns after it (1.667 against 1.534 ns), while the stages
below them add no more than the mean. The north quadrants' nets span
1,601 and 1,647 um, against 1,517 and 1,287 um in the south, and regions 8, 27 and 31 span 946, 742 and 738 um, so their
local taps come late. Every tap on those paths is already at the balance's
largest size, and the balance resizes neither the clock gates (``slgcp_1``
is the only size) nor the leaves behind them, so it can only slow the early
side, and the trim pads about half of the tree. The regions are split by
unit count, and the power changes' 260 more units moved the splits. A split
of the north quadrants' regions by area, and a balance that may upsize the
leaves behind a gate, are the next changes to the tree. Neither is built or
measured.

7 Not done
----------

At 09:15, five and a half hours after the start, A's ``drc``, B's sign-off,
B's hand-off views, the power breakdowns and both release runs had not ended,
and they were stopped with the session. Release 1.2 is not signed off and
has no tag. The pipeline, about six hours to the end of ``make signoff`` and
another 50 minutes for the release runs, does not fit in one session. The
tree's delay cells are its largest avoidable part: round 1 spends 45 minutes
on 1,064 of them, and A's ``drc`` ran for 70 minutes beside B's ECOs and
sign-off.
