001 Floorplan and scan on a stand-in netlist
============================================

The floorplan, pin, macro, power grid, spare and scan scripts were first run
on a throw-away netlist with the real port list, the sixteen macros under
their wrapper names and about 2,800 flip-flops. The run reached detailed
placement on the reference core of 2,490 x 1,561 um.

Two faults were found and fixed before the real netlist arrived.

``scan_replace`` rebuilds every flip-flop. The exceptions that named crossing
registers lost their objects, and the floorplan's written SDC held
``set_max_delay -from`` with no objects, which stopped the macro step::

    [ERROR STA-0562] get_clocks -to is not a known keyword or flag.
    Error: 2_1_floorplan.sdc, 798 STA-0562

The functional SDC now takes a flow branch (``SLOE_FLOW``) that bounds the
crossings by clock pair. Sign-off reads the register list.

Spare cells are ``dont_touch``, and ``global_connect`` skips them
(``ODB-0383``), so 1,520 spare supply pins were left open (``PDN-0189``). The
spare script now wires their supplies itself. Cells that repair adds after the
grid had open supplies too (5,196 pins), so ``global_connect`` now runs after
detailed placement and after the clock tree.

=====================  ==========  ==========
Figure                 Before      After
=====================  ==========  ==========
Open spare supply      1,520       0
Open supply pins       5,196       0
Floorplan SDC          broken      reads
=====================  ==========  ==========

Timing was not judged on the stand-in, whose paths have no meaning.
