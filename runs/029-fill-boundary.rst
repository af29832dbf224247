029 Layout of the changed fill boundary
=======================================

Run 029 is ``make signoff FLOW_CORES=8 SIGNOFF_JOBS=6`` in a fresh clone of
commit 60930e8, the fill boundary change of design review R3, with ``build/``
a link to an empty folder under ``/var/cache``. It was started at 20:42. It
is not a release run. The session ended before ``scripts/signoff.sh``, so
neither stepping is signed off, and B was not cut.

Two files of the clone were changed during the run, and the record names
them where they act. The crossing list of both sign-off configurations
gained the read pointer's top bit (80b7d39) before any sign-off ran, and
the repair rounds' hold step was mended (0b39739) after it crashed the
first round. Neither touches a stage before the repair rounds.

1 Flow of A
-----------

The following table gives the flow's steps.

===================================  ========  =============================================
Step                                 Ended     Result
===================================  ========  =============================================
Synthesis to placement               21:11
Clock tree                           21:39     balance 1.941 to 2.367 ns, 201 trim cells
Global route and repair              22:12     ``wns max -0.63`` on the flow's own estimate
Detailed route                       23:13     0 violations after 5 iterations (50 min)
Antenna repair in detailed route     00:05     49, 4, 1, 1, 1 violations over five passes
``6_final``                          00:11
Repair round 1, first attempt        00:29     crashed the timer (signal 11), see section 3
Repair round 1, ``base_eco1``        01:20     371 cells added, 39 min; its extraction stopped
===================================  ========  =============================================

The placement of the changed netlist gives the ``clk`` balance a spread of
0.426 ns, against 0.463 ns in runs 027 and 028, and the trim puts 201 delay
cells ahead of early leaves, against 1,418. On sign-off's extraction of
``base`` the repair rounds read::

    route_eco: base, setup_wns_ns 0.000 setup_tns_ns 0.000 setup_endpoints 0 hold_wns_slow_ns 0.000 hold_wns_fast_ns -0.011 hold_endpoints 2 slew_pins 0 capacitance_pins 0 clock_spread_ns 0.365 clock_early_leaves 349

Round 1 delayed 363 early leaves and put delay cells on 8 hold endpoints,
against 1,064 and 2 in run 028::

    route_eco: hold                         hold_wns_fast_ns   0.000
    route_eco: hold                         hold_endpoints     0
    route_eco: hold                         clock_spread_ns    0.306
    route_eco: 371 cells added (0 net buffers, 8 delay cells), 0 resized, 0 moved, 605 changed nets, wires of 234 of them removed here

2 Sign-off of the routed database before repair
-----------------------------------------------

``signoff run signoff/sloe_pxp.toml -D variant=base -j 6 --out
build/signoff/probe_base`` judged ``base`` beside the repair rounds, to find
what the RTL change does to checks that the rounds do not touch. The
following table gives the checks.

================================  ==========================================================
Check                             Result
================================  ==========================================================
``lock``, ``design``, ``size``    3 of 3, 14 of 14, 2 of 2
``bench``, ``coverage``           16 of 16, 3 of 3
``structure``, ``crossings``      7 of 7, 7 of 7 (with the read pointer's top bit listed)
``equiv``, ``rtl``                6 of 6, 7 of 7
``gatesim``                       24 of 24
``placement``, ``grid``           3 of 3, 7 of 7
``parasitics``, ``corners``       3 of 3, 12 of 12
``electrical``, ``macros``        19 of 19, 11 of 11
``constrained``, ``exceptions``   19 of 19, 3 of 3
``clocks``, ``sdc``               16 of 16, 21 of 21
``power``, ``ir``                 4 of 4, 2 of 2
``lvs``, ``routing``              11 of 11, 6 of 6
``slack``                         **37 of 39**, hold at the fast corner
``antenna``                       **0 of 1**, one net
``drc``, ``mutants``, others      not ended when the run was stopped at 01:30
================================  ==========================================================

Two checks fail. ``slack`` misses hold on 2 endpoints at the fast corner by
0.011 ns (``u_color_file.x_addr[2]`` to the A address of
``u_color_file.u_color_a1``), which repair round 1 mends. ``antenna`` fails
on one net::

    fail nets: 1 nets break an antenna rule: net34685 on Metal2 at u_texture.u_fill_engine.holding[56]$_DFF_P_/D (ratio 289.99, at most 200.00)

The net is one bit of the FIFO head, which reaches the four holding columns
of the fill engine and its write data. The flow's antenna repair put a diode
on it in each of its passes and still reported the net. Run 028 had no such
net. The antenna step of repair round 1 mends it
(``runs/030-fill-boundary-signoff.rst``, section 3).

The instances of ``power/instances.tsv`` sum to 118.4 mW on ``base``, before
the repair rounds (run 028: 123.1 mW after them).

3 Crash in the first repair round
---------------------------------

The hold step inserted a delay cell for each endpoint while it walked the
path ends of ``find_timing_paths``. The first insertion freed the timer's
path ends, and reading the second one crashed it::

    [WARNING STA-1010] No common period was found between clocks clk and mclk.
    Signal 11 received
     2# sta::Path::vertex(sta::StaState const*) const in /usr/local/bin/openroad.bin
     3# sta::Properties::getProperty(sta::PathEnd*, std::basic_string_view<char, std::char_traits<char> >) in /usr/local/bin/openroad.bin

Run 028 went through the same loop with two endpoints. The endpoints are
now named first and the cells inserted after (0b39739), and the resumed
round passed the step.

4 Not done
----------

The run was stopped at 01:30, with the end of the session, while the
repair rounds took sign-off's extraction of ``base_eco1``. Round 2,
``scripts/signoff.sh`` (both sign-offs, B's metal ECOs, the gate-level
benches, the base-layer XOR and the hand-off views) and the release runs
did not run, and the ``drc`` and ``mutants`` checks of the probe did not
end. The integration notes keep run 028's figures until a run of the changed
RTL ends.
