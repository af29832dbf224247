004 Gain buffering, and timing-driven placement tried
=====================================================

The placement stage now runs ``repair_design -pre_placement`` before the stock
repair, then the setup repair of run 003. The RTL had changed between the
runs (10,636 flip-flops against 9,569), so the figures mix both effects. The
trial on one netlist in run 003 showed the part that buffering accounts for.

Read with the functional SDC at the slow corner, ideal clocks::

    clk   worst setup slack   -0.034 ns
    mclk  worst setup slack    0.960 ns
    TNS   -0.068 ns
    4 failing endpoints in 2 groups

The four failing endpoints are inside ``u_texture.u_address_l0`` and
``u_texture.u_address_l1``, from ``p2_g`` through a carry chain of XOR gates.
The setup repair after placement took 3 minutes, where it had taken 8 and
stalled in run 003.

A second variant with timing-driven global placement (``GPL_TIMING_DRIVEN=1``)
ran beside it on 4 cores each. Its placement took 348 s against 90 s and
ended at the same place, so it was not taken up.

==========================  ===========  ===========  ===========
Figure                      Run 003      Run 004      Timing-driven
==========================  ===========  ===========  ===========
clk WNS                     -2.116 ns    -0.034 ns    -0.032 ns
TNS                         -1487.9 ns   -0.068 ns    -0.075 ns
Recovery WNS                -1.090 ns    +2.541 ns    not read
Utilization at floorplan    51.8 %       53.0 %       53.0 %
Spare area                  3.19 %       2.94 %       not read
==========================  ===========  ===========  ===========

The larger netlist pushed the floorplan utilization to 53.0 % and the spare
share under 3 %, and both checks failed on it. The core was sized again from
this count to 2,715.84 x 1,697.22 um, and the clusters were set 125 um apart
along each line, which gives 220 (run 005).
