006 Placement of the latest netlist
===================================

The RTL kept growing through runs 004 and 005, and the next flow run in CI
started the floorplan at 54.3 %, which failed the floorplan check. The core was
derived once more from that count: (1.34 + 1.17) / 0.52 = 4.81 mm2, or
2,774.40 x 1,735.02 um in whole sites and rows. The pins stand 6.72 um apart
and 230 spare clusters stand 120.6 um apart along each line.

Every check of the CI fragment passed on this database, each bad input in
``tests/cases`` failed its check, and the early sign-off run gave SIGNOFF
PARTIAL::

    PASS utilization   51.9 % at the floorplan
    PASS scan_chains   8 chains of {1574 1574 1574 1574 1574 1573 1574 634}
    PASS area          spares 48826 um2 of 1476862 um2 of cells, 3.31 %

Timing at the slow corner with the functional SDC and ideal clocks::

    clk   worst setup slack   -1.046 ns
    mclk  worst setup slack    1.312 ns
    Recovery worst slack 2.624 ns
    TNS   -1.275 ns

Three endpoints fail. The worst is the scheduler's one-cycle pick, from
``u_scheduler.g_turn_copy[0].moves`` to ``u_scheduler.p1_last``, at
-1.046 ns. Then come ``u_output.pick_free_two`` into the scheduler at
-0.075 ns and ``u_texture.u_address_l1`` at -0.038 ns. The combiner, which
failed in run 005, meets after its RTL change.

==========================  ==============  ==============
Figure                      Run 005         Run 006
==========================  ==============  ==============
Core (um)                   2,716 x 1,697   2,774 x 1,735
Flip-flops with spares      10,705 + 440    11,191 + 460
Cells after placement       83,971          89,620
clk WNS                     -0.714 ns       -1.046 ns
TNS                         -3.929 ns       -1.275 ns
Spare area                  3.37 %          3.31 %
Farthest point from spare   126.8 um        130.0 um
==========================  ==============  ==============

The RTL changed again after this run's synthesis, so CI's next run starts
over. Clock tree, routing, congestion after global routing and IR drop were
not run.
