020 Clean checkout of 23e7600, stopped at the session's end in sign-off
=======================================================================

Run 020 is `make signoff FLOW_CORES=8 SIGNOFF_JOBS=6` in a fresh clone of
commit 23e7600 with an empty ``build/``, on a machine with 15 cores at
2.0 GHz. It was started at 09:22 and was still in its first sign-off phase
(A's sign-off beside B's metal ECOs, both started at 14:52) when the session
ended, which stopped it. It gives no sign-off verdict, no project-check
verdict, no B stepping and no hand-off views.

1 Flow
------

The A stages have the same inputs as run 019's, and their logs read the same:
``cts_prepare: 96 clock gates copied into 343 more``, ``CTS-0036 inserted 87
delay buffers``, and the trim's first pass ``2155 leaves from 2.093 to 2.788
ns``. The stages took 2.4 to 2.8 times run 019's time on this machine.

==============================  ============  ===========================================
Stage                           Time          Result
==============================  ============  ===========================================
Synthesis                       3 min 0 s
Global placement                14 min 5 s    beside a CI rehearsal until 10:11
Resizing                        5 min 30 s
Detailed placement              5 min 22 s
Clock tree                      29 min 0 s
Global route                    38 min 57 s
Detailed route                  2 h 19 min    0 antenna violations (``drt_antennas.log``)
Final report (flow extraction)  8 min 31 s    setup WNS 0.00, TNS 0.00, worst slack +0.32 ns
==============================  ============  ===========================================

2 Repair rounds on the routed database
--------------------------------------

The figures on sign-off's extraction equal run 019's::

    route_eco: base, setup_wns_ns 0.000 setup_tns_ns 0.000 setup_endpoints 0 hold_wns_slow_ns 0.000 hold_wns_fast_ns 0.000 hold_endpoints 0 slew_pins 0 capacitance_pins 1
    route_eco: base_eco1, setup_wns_ns 0.000 setup_tns_ns 0.000 setup_endpoints 0 hold_wns_slow_ns 0.000 hold_wns_fast_ns 0.000 hold_endpoints 0 slew_pins 0 capacitance_pins 0
    route_eco: round 1 took 46 min
    route_eco: base_eco1 has nothing left to repair

3 Not reached
-------------

A's sign-off, A's project checks, the range and rounding ECOs with the
antenna passes of commit 23e7600, B's sign-off, the XOR, the gate-level
benches and the hand-off views of both steppings did not finish. The layout
picture in runs/routed.png is run 020's ``6_final.odb``.
