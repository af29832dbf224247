010 First detailed route
========================

The floorplan of run 008 went on from its clock tree through global routing,
antenna repair and detailed routing. The synthesis is that of run 008. The
flow ran with 8 threads.

Global routing
--------------

``flow/route_prepare.tcl`` runs before global routing. It removed the tree's
rules from 346 clock nets and put 4,192 diodes beside macro pins, which
legalized with a largest move of 89 um. Global routing then reached no
overflow after 16 extra iterations in 3.6 minutes. Antenna repair took four
rounds::

    [INFO GRT-0012] Found 420 antenna violations.
    [INFO GRT-0302] Inserted 194 jumpers for 168 nets.
    [INFO GRT-0015] Inserted 344 diodes.
    [INFO GRT-0015] Inserted 13 diodes.
    [INFO GRT-0012] Found 0 antenna violations.

The first attempt also ran the stage's own repair on global-route
parasitics. Setup went from -0.527 to -0.279 ns (16 endpoints) in 1,200
moves, and hold repair then started from -0.341 ns and 1,520 endpoints. After
670 rounds in 25 minutes it stood at -0.259 ns (``spare_04_06_flop_b/SCD``)
and -53 ns of TNS, gaining about 1 ns a minute, so it was stopped. The stage
now skips that repair (``SKIP_INCREMENTAL_REPAIR``), and hold rests on the
repair after the tree.

Detailed routing
----------------

Detailed routing started from no overflow and did not converge in the time
left. Its first two passes::

    [INFO DRT-0199]   Number of violations = 42691.
    [INFO DRT-0267] cpu time = 01:42:06, elapsed time = 00:13:51
    [INFO DRT-0199]   Number of violations = 19033.
    Viol/Layer      Metal2 Metal3   Via3 Metal4 Metal5
    Metal Spacing     6188    109      0    160     35
    Short             9973   1145      1    617    801

Metal2 holds 85 % of the markers. The lighter derating of run 008 lets global
routing fill 43 % of the derated Metal2, which it needs to converge, but
the SRAM pins, the 4,192 macro diodes and every cell pin also sit on Metal2,
and the detailed router cannot realize that much there. In the first pass the
count rose in three steps of about 7,000 at 30 %, 60 % and 80 % of the die,
which points to the macro rows' pin edges. The run was stopped in its third
pass, so no routed database, fill, GDS or sign-off run exists from it.

Two global-route trials on the same clock tree followed, with the diodes
and without the tree's rules, to find a derating of Metal2 that still
converges. The following table gives the overflow and the Metal2 demand
after 30 extra iterations.

========================  ==========  =============  ==========
Derating (M2, M3, M4-M5)  Overflow    Metal2 demand  Time
========================  ==========  =============  ==========
0.4, 0.35, 0.1            0 at 16     268,891        3.6 min
0.55, 0.45, 0.15          26          214,138        5.5 min
0.65, 0.5, 0.15           104         189,329        10.2 min
========================  ==========  =============  ==========

The overflow left at 0.55 is horizontal, on Metal3 and Metal5. The next
route should start from 0.55, 0.45 and 0.15 with more extra iterations, which
takes a fifth of the Metal2 demand off the detailed router. It was not
routed in detail, so whether that converges is open.

The following table gives the figures at each stage, setup at the slow
corner and hold at the fast corner.

==========================  ==============  ==============  ==============
Figure                      Clock tree      Global route    Detailed route
==========================  ==============  ==============  ==============
clk WNS                     -0.561 ns       -1.351 ns       not reached
TNS                         -2.994 ns       -92.28 ns       not reached
Hold WNS                    0.034 ns        -0.780 ns       not reached
Hold endpoints failing      0               1,252           not reached
Overflow                                    0
Router violations                                           19,033 (pass 2)
Antenna violations                          0               not checked
Cell area (um2)             1,691,984       1,716,750
==========================  ==============  ==============  ==============

The clock-tree figures use placement parasitics. The global-route figures use
global-route parasitics without repair, which read setup about 0.8 ns worse
than the tree. Hold at global route fails by up to 0.78 ns on 1,252
endpoints, so the hold repair must move to a stage that converges (after the
tree with a larger margin, or after detailed routing) before sign-off can
pass. The worst setup path is still the scheduler's pick.
