007 Clean-clone CI run of the restructured RTL
==============================================

The landing checks ran from a fresh clone of commit 7c61b74 with an empty
home folder, as CI runs them: ``bash .ci/run``, which calls ``make ci``. The
function checks and the flow to placement ran side by side and took 28
minutes together, against the 20-minute aim. Every check passed::

    PASS  bench        16 of 16 items passed, 53 s
    PASS  coverage     3 of 3 items passed, 54 s
    PASS  mutants      2 of 2 items passed, 319 s
    PASS  utilization  52.1 % at the floorplan
    PASS  pin_order    every pin on the south edge, west to east as written
    PASS  scan_chains  8 chains of {1577 1577 1577 1577 1577 1577 1572 634}
    PASS  area         spares 48826 um2 of 1483805 um2 of cells, 3.29 %
    PASS  sdc          21 of 21 items passed (signoff --early)
    2 passed, 0 failed

The restructured core meets at placement. What remains is in the texture
address unit of lane 1, whose tag-select fan-out into the cache's compare
misses by half a nanosecond::

    clk   worst setup slack   -0.512 ns
    mclk  worst setup slack    2.061 ns
    Recovery worst slack 3.133 ns
    TNS   -1.515 ns

    u_texture.u_address_l1 -> u_texture.u_cache     3 endpoints   -0.512 ns
    u_texture.u_address_l1 -> u_texture.u_address_l1              -0.008 ns
    u_texture.u_address_l0 -> u_texture.u_address_l0              -0.001 ns

==========================  ==============  ==============
Figure                      Run 006         Run 007
==========================  ==============  ==============
clk WNS                     -1.046 ns       -0.512 ns
TNS                         -1.275 ns       -1.515 ns
mclk WNS                    1.312 ns        2.061 ns
Flip-flops                  11,191          11,668
Spare area                  3.31 %          3.29 %
Farthest point from spare   130.0 um        130.0 um
==========================  ==============  ==============

Five mutants survived the draw, within the bars (26 of 30 and 14 of 20).
Each gets a directed case in the testbench. The clock tree and routing were
not part of this run.
