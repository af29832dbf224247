019 Trim of early leaves, repair rounds on the routed database, both steppings
==============================================================================

Run 019 is `make signoff FLOW_CORES=8 SIGNOFF_JOBS=6` in a fresh clone of
commit 72c0556 with an empty ``build/``. The clone was updated by ``git pull``
to 4299935 (``make signoff`` builds both steppings) before the sign-off
script was first read, and to 0c416c9 (the range ECO's reset tap) before the
ECO scripts were first read; neither update touched an input of the A
stages. It ran from 04:52 to 07:59 and exited with status 2. Its build was
lost with its machine, so the figures here are those written down while it
ran; run 020 (runs/020-release.rst) repeats its A stages from the same inputs.

1 Flow
------

==============================  ============  ==============================================
Stage                           Time          Result
==============================  ============  ==============================================
Synthesis                       1 min 6 s
Floorplan                       28 s
Global placement                4 min 55 s
Resizing                        2 min 26 s
Detailed placement              3 min 1 s
Clock tree                      11 min 46 s   trim in 5 passes, 3,819 delay cells, 47 splitters
Global route                    14 min 48 s   no overflow, end of stage -0.142 ns with the margin, 551 hold buffers at the tree
Detailed route                  49 min 29 s   one antenna repair reroute, 0 violations
Final report (flow extraction)  4 min 46 s
==============================  ============  ==============================================

The tree step's log::

    cts_prepare: 96 clock gates copied into 343 more
    [INFO CTS-0036]  inserted 87 delay buffers

The trim of early leaves (flow/cts_trim.tcl) measured the leaves at 2.093 to
2.788 ns on global routes after its first pass and at 2.604 to 3.018 ns after
its fifth. The latest leaves, ``clkbuf_leaf_25x`` and ``clkbuf_leaf_26x`` of
``clk_regs`` under ``clkbuf_8_126_0_clk_regs``, carry no delay cell: they rose
from 2.788 to about 3.03 ns as the delay cells loaded the upper nets that they
share with the trimmed leaves.

2 Repair rounds on the routed database
--------------------------------------

On sign-off's extraction the routed database had no setup, hold or slew
miss and one capacitance miss. Round 1 (16 min) sized up that pin's driver;
its result, ``base_eco1``, had nothing left to repair, and the rounds stopped.

3 Sign-off of A
---------------

``signoff run`` on ``base_eco1`` with ``-j 6`` took 1 h. Its verdict was
SIGNOFF FAIL with 26 checks passing. `slack` (39 of 40 items) and `clocks` (16
of 17) failed only on the rows of signoff/pending for fast-corner hold and
typical-corner clock-pin slew, under which nothing failed any more: "nothing
fails under the pending row: remove the row". Every setup and hold item of
every corner and mode passed, and so did the clock-pin slew. `electrical` 19
of 19, `routing`, `antenna`, `lvs` 11 of 11, `drc`, `power`, `ir`, `rtl` 7 of
7, `gatesim` 24 of 24 and `mutants` passed. The two rows were removed in
commit 23e7600.

4 Project checks of A
---------------------

Every check passed except the clock tree::

    clk   2.205 to 2.603 ns (mean 2.432), skew 0.398 ns   limits 2.5 and 0.35 ns
    SRAM clock pins 2.232 to 2.467 ns
    mclk  0.710 to 0.879 ns, skew 0.168 ns

Against run 018 (1.914 to 2.505 ns, 0.591 ns) the trim took 0.193 ns off the
skew and put 0.098 ns on the latest sink. Spare cells were 3.07 % of the cell
area (55,194 of 1,795,244 um2), every point within 126.3 um of each type. The
B paths: rounding input at 1 +2.395 ns and at 0 +2.365 ns, range flag of lane
0 +5.778 ns and lane 1 +5.569 ns, status +6.174 ns. The gate-level benches and
the hand-off views of A passed.

5 B stepping
------------

The range ECO failed its antenna check::

    eco: range leaves 1 nets over the antenna rules

Its detailed route had moved an untouched net of A, ``u_texture.p4_rgb565``:
Metal3 at a cumulative ratio of 283.9 against 200, at the D pin of
``u_texture.u_filter_l0.p5_shape[18]``. B's sign-off, gate-level benches, XOR
and views did not run for want of B's database. On a copy of the database,
destroying that net's wires and routing it again left no antenna and no
routing violation. eco::check_antennas does so since commit 23e7600, for every
net its report names, in up to two passes.
