011 Placed timing within the target
===================================

A clean-clone CI run of commit 5064f35 placed the design with the chained
rebuffer cells of run 009 removed by the placement hook::

    place_repair: 93 chained rebuffer cells removed

Read with the functional SDC at the slow corner, ideal clocks and placement
parasitics::

    clk   worst setup slack   -0.201 ns
    mclk  worst setup slack    1.726 ns
    Recovery worst slack 3.060 ns
    TNS   -1.257 ns

    u_scheduler -> u_scheduler                          7 endpoints   -0.201 ns
    u_input.g_read_copy[12] -> u_input.g_write_copy[11]               -0.119 ns
    u_output -> u_scheduler                                           -0.077 ns
    u_texture.u_filter_l0 -> u_texture.u_filter_l0                    -0.056 ns

The target at placement is -0.37 ns on ``clk`` (5 % of the period) and met
slack on ``mclk``, so both hold. The remaining paths are the scheduler's
one-cycle pick and the input unit's buffer copies, each a few tenths of a
nanosecond short, which the repair after the clock tree is left to close.

==========================  ==============  ==============
Figure                      Run 009         Run 011
==========================  ==============  ==============
clk WNS                     -1.033 ns       -0.201 ns
TNS                         -9.113 ns       -1.257 ns
mclk WNS                    1.726 ns        1.726 ns
Chained rebuffer cells      93              0
==========================  ==============  ==============

Hold was not judged here: with ideal clocks it reads -0.649 ns before the
tree and its repair.
