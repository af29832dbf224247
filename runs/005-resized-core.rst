005 Core sized again from the grown netlist
===========================================

The core was derived again from the netlist of run 004, whose cells and spare
cells came to 1.23 mm2 at the floorplan: (1.23 + 1.17) / 0.52 = 4.61 mm2,
which at 1.6 to 1 in whole sites and rows is 2,715.84 x 1,697.22 um. The spare
clusters stand 123.4 um apart, 220 of them on ten lines. The RTL changed again
before this run, to 10,705 flip-flops.

Every floorplan, scan and spare target held::

    PASS utilization   52.4 % at the floorplan
    PASS scan_chains   8 chains of {1439 1439 1439 1439 1439 1438 1438 634}
    PASS area          spares 46703 um2 of 1387370 um2 of cells, 3.37 %
    PASS reach_oai21   220 spares, farthest point (30, 145) at 126.8 um

Timing at the slow corner with the functional SDC and ideal clocks::

    clk   worst setup slack   -0.714 ns
    mclk  worst setup slack    1.004 ns
    Recovery worst slack 2.276 ns
    TNS   -3.929 ns

The worst path is inside lane 1 of the combiner, from ``product_12`` through a
ripple carry of about twenty NAND2 levels, the clamp select, and an
``sg13g2_a21oi_1`` that drives the capture register's data with 1.3 ns of
delay. Lane 0 has the same logic and meets by 1 ps, so lane 1 loses on its
wire. Next come the address units (-0.371 ns inside ``u_address_l0``).

==========================  ===========  ===========
Figure                      Run 004      Run 005
==========================  ===========  ===========
Core (um)                   2,688 x 1,682  2,716 x 1,697
Flip-flops                  10,636       10,705
Cells after placement       82,643       83,971
clk WNS                     -0.034 ns    -0.714 ns
TNS                         -0.068 ns    -3.929 ns
Spare area                  2.94 %       3.37 %
==========================  ===========  ===========

The global route of run 004's placement was stopped after 25 of its 50 extra
iterations against overflow, so congestion was not read from a finished
route. The clock tree and later stages were not run.
