============================
sloe-pxp integration notes
============================

sloe-pxp sits between the rasterizer, the blender and the memory controller,
with all its ports on the south edge. It is timed and placed on the assumption
that its neighbours keep the rules below. Signal names, packet formats and the
block's own outcomes are those of the sloe-pxp interface.

1 Links
=======

1.1 Handshake
-------------

Each link uses valid and ready as sloe-pxp interface, section 1, defines
them. A sender must raise valid without waiting for ready, and must hold valid
and the packet unchanged until the transfer. The block's ready outputs can fall
in any cycle, and only a cycle in which both are high counts as a transfer. The
block does not check these rules. A packet that is withdrawn or changed before
its transfer can be taken in either form or not at all.

1.2 Rasterizer
--------------

The rasterizer must send each quad whole, a first pair followed by its second
pair with no other packet between them, and send configuration packets only
between quads. Idle cycles may come between the two pairs of a quad. A packet
that breaks this rule does not hang the link. The open quad or the stray pair
is dropped and ``STATUS.LINK_ERROR`` is set (sloe-pxp interface, section 2.4),
so the driver can find the loss by reading ``STATUS``.

``rast_ready`` falls while all slots of the block are busy, and while
write-backs take every cycle of the colour write port, which happens only at
the peak rate (sloe-pxp interface, section 8). It also falls while a config
write waits for the quads ahead of it to finish, and while a config read waits
for the pixel pairs ahead of it to issue their last stage (sloe-pxp interface,
section 3.5). Because a config write drains the block, writes are best sent in
groups.

Texture memory must not change while quads that sample it are in flight, and a
write to ``CACHE_CTRL`` must separate the change from the first quad that
samples the new data. Otherwise the cache can return old texels. A core reset
also invalidates every tag, so it may take the place of that write. A config
read returns its status packet after all quads ahead of it, which tells the
driver when those quads have finished.

1.3 Blender
-----------

The blender may hold ``pix_ready`` low for any number of cycles. Results then
wait in the block and ``rast_ready`` falls in turn, and nothing is lost.
Status packets come in the same stream as pixel pairs and are told apart by
header bit 15. The peak rate needs ``pix_ready`` high.

1.4 Memory controller
---------------------

The memory controller's fill port must:

* take a request when it raises ``fill_req_ready``, while the block holds
  ``fill_req_valid`` and ``fill_req_addr``,
* return exactly the 32 beats of the requested line, in order, with
  ``fill_rsp_last`` high on beat 31 and on no other beat,
* hold each beat until ``fill_rsp_ready``, which the block can keep low for any
  number of cycles,
* after a core reset alone, finish the line in flight as usual, because the
  block takes its remaining beats and drops them,
* be reset by ``mrst_n`` together with the block, and return no beat of a line
  abandoned by that reset afterwards,
* serve a line that is requested more than once.

The block makes no new request until the last beat of the line before has been
transferred. A missing or extra beat, or a misplaced last flag, moves the line
boundary. Texels of one line are then written under the tag of another, or the
block waits for a last beat that never comes.

2 Clocks and resets
===================

``clk`` (135 MHz) and ``mclk`` (100 MHz) may be fully asynchronous to each
other. All crossings are synchronized inside the block.

``rst_n`` and ``mrst_n`` may be asserted at any time, alone or together, with
no relation to either clock. Each must be held low for at least two cycles of
each clock in which it is synchronized, and ``mrst_n`` also for at least four
cycles of ``clk``. Release is synchronized inside the block, and the neighbours
need no synchronizer of their own. Because ``mrst_n`` is synchronized in both
clocks, ``clk`` and ``mclk`` must both run while it is released. ``rst_n``
needs ``clk``.

The chip's tree must give the neighbours' registers the latency that the
block's own tree gives its registers, because the port budgets of section 4
count from there. The following table gives the insertion delay from each
clock pin to the block's registers, as the Liberty models of the A stepping
in run 030 hold it (``min_clock_tree_path`` and
``max_clock_tree_path``), for an ideal edge at the pin.

=====================  ===================  ===================
Corner                 ``clk``              ``mclk``
=====================  ===================  ===================
slow_1p08V_125C        1.581 to 1.987 ns    0.794 to 0.988 ns
typ_1p20V_25C          1.033 to 1.291 ns    0.507 to 0.630 ns
fast_1p32V_m40C        0.716 to 0.896 ns    0.349 to 0.429 ns
=====================  ===================  ===================

The lower ``clk`` figures are those of a falling edge at the pin. For a
rising edge the models hold at least 1.701 ns at the slow corner, 1.089 ns at
the typical corner and 0.739 ns at the fast corner.

Both resets are bounded from the pin to the first flip-flop by one ``clk``
period (7.407 ns) without clock latency, and carry no hold check, because
each release is retimed inside the block. The hand-off SDC keeps these
bounds as written.

``scan_en`` and ``test_mode`` must be held at 0 in functional mode.
``test_mode`` bypasses the reset synchronizers and ``scan_en`` opens all
clock gates and selects the scan path. For scan shift, both clocks run at
25 MHz and both inputs are held at 1. Chains 0 to 6 shift on ``clk`` and chain
7 on ``mclk``.

3 Pins
======

All ports are on the south edge, west to east in the order of sloe-pxp
interface, section 10, each bus bit by bit from bit 0. The order is frozen at
RTL freeze, and the rasterizer, the blender and the memory controller are
placed against it. ``mclk``, ``mrst_n`` and the fill ports are at the east end.

Every signal pin is a Metal2 rectangle 0.20 um wide and 0.80 um deep on the
die edge (y = 0), and the pins stand 6.72 um apart, 14 tracks of 0.48 um.
The following table gives the centres of some pins in the LEF abstract of
run 030, whose outline is 2,834.88 x 1,795.50 um.

======================  ===========  ====================================
Pin                     x (um)       Slot of the order
======================  ===========  ====================================
``rast_valid``          100.32       1, west end
``clk``                 1,417.44     197
``rst_n``               1,424.16     198
``pix_valid``           1,551.84     217
``mclk``                2,102.88     299
``fill_req_valid``      2,116.32     301
``fill_rsp_last``       2,734.56     393, east end
======================  ===========  ====================================

``make handoff`` reads the LEF abstract back in OpenROAD and fails unless
all 393 signal pins lie on the south edge in this order.

The pin centres lie on whole multiples of 0.48 um from the block's origin,
the Metal2 track pitch of the block's own flow (``flow/tracks.tcl``, tracks
from 0 at 0.48 um in x and 0.42 um in y on Metal1 to Metal5). The chip's
vertical Metal2 tracks must pass through these centres, so the chip uses the
same pitch and places the block with its origin on that grid. The kit
platform's default tracks, at 0.42 um in x on Metal2, miss them.

4 Port timing
=============

Each port is timed against an outside budget, as an input or output delay
measured from the mean arrival of the block's clock at its registers. For an
input, the budget is the latest arrival at the pin after the clock edge. For an
output, it is the time that the wire and the neighbour's capture may take
before the next edge. The minimum delay is 0 in both directions, and an input
must not change before the clock edge. The following table gives the budgets.

==========  ================  ========  ===================================
Link        Ports             Clock     Outside delay, inputs and outputs
==========  ================  ========  ===================================
Rasterizer  ``rast_*``        ``clk``   3.0 ns
Blender     ``pix_*``         ``clk``   3.3 ns
Fill        ``fill_*``        ``mclk``  5.0 ns
==========  ================  ========  ===================================

In scan shift each port has 40 % of the 40 ns period outside the block.

The budgets hold for an input driven by a cell no weaker than
``sg13g2_buf_2`` and an output loaded with at most 20 fF. A neighbour that
drives more weakly or loads more must be timed again with the block. The
block's port registers are placed within 50 um of their pins.

4.1 Budgets as figures
----------------------

The project's constraints count each budget from a reference register,
the one whose clock arrival lies nearest the mean, found afresh in every
timing session. The hand-off SDC holds the result as plain figures against
the clock pin, in one file for each mode and corner, because the tree's
latency differs by corner. An input's maximum delay is
its budget plus the late arrival at the reference register, and its minimum
delay is the early arrival. An output's maximum delay is its budget less the
late arrival, and its minimum delay is the early arrival negated. The following
table gives the arrivals of run 030, with the functional figures of a
rasterizer input and a blender output.

=================  =================  =================  ==================  ===================
Corner             ``clk`` arrival    ``mclk`` arrival   ``rast_valid``      ``pix_valid``
                   early, late        early, late        min, max            min, max
=================  =================  =================  ==================  ===================
slow_1p08V_125C    1.777, 1.964 ns    0.953, 1.054 ns    1.777, 4.964 ns     -1.777, 1.336 ns
typ_1p20V_25C      1.152, 1.274 ns    0.605, 0.669 ns    1.152, 4.274 ns     -1.152, 2.026 ns
fast_1p32V_m40C    0.798, 0.882 ns    0.409, 0.452 ns    0.798, 3.882 ns     -0.798, 2.418 ns
=================  =================  =================  ==================  ===================

Read on the netlist with the SPEF of its corner, each hand-off SDC gives
every port the slack that the project's SDC gives it on the routed database,
to 1 ps, and the same worst slacks and ``check_setup`` findings. Its
exceptions name the registers of the final netlist, so it serves that
netlist alone.

4.2 Timing model
----------------

The Liberty model of each corner holds the functional mode as seen from the
pins: setup and hold of each input against its clock, clock to output, and
the insertion delays of section 2. It is written with the functional
constraints of its corner, without input drivers, because the model would
otherwise count the clock pin's driver into every arc. The supply pins are
``pg_pin`` groups at the corner's voltage.

The model has no early and late spread on the block's tree and assumes an
ideal edge at the clock pin. Against the netlist and SPEF under the same
constraints its port slacks differ by up to the derate spread over the
clock's longest insertion (10 % of 1.99 ns for ``clk`` at the slow corner)
plus 0.06 ns for the clock pin's slew, and ``make handoff`` fails beyond
that. On run 030 the largest difference was 0.198 ns at the slow corner,
with the model the more optimistic. Chip timing that is closer than this to
a budget must be judged on the netlist and SPEF.

Every port budget of the functional mode is met at every corner of run 030.
The following table gives the least port slack on the netlist, under the
hand-off SDC, and in the model.

=================  ===========================================  =============  ==========================
Corner             Netlist, least slack                         Model          Largest model difference
=================  ===========================================  =============  ==========================
slow_1p08V_125C    0.227 ns, hold of ``fill_rsp_data[42]``       0.297 ns       +0.198 ns
typ_1p20V_25C      0.128 ns, hold of ``fill_rsp_data[60]``       0.172 ns       +0.127 ns
fast_1p32V_m40C    0.063 ns, hold of ``fill_rsp_data[60]``       0.091 ns       +0.086 ns
=================  ===========================================  =============  ==========================

5 Power and grid connection
===========================

The block has one supply pair, ``VDD`` and ``VSS``, for its cells and
macros, and no level shifters or isolation. Its grid ends on TopMetal1 and
TopMetal2, and its LEF pins are the core ring and the stripes on those two
layers. The following table gives them as the LEF abstract of run 030 holds
them, with positions from the die's south-west corner.

=======  =========  ==================================================  ========================================
Net      Layer      Ring                                                Stripes
=======  =========  ==================================================  ========================================
``VDD``  TopMetal1  Two vertical sides, 5.0 um wide, at x = 13.74 um    37 vertical, 2.2 um, from x = 80.54 um
``VDD``  TopMetal2  Two horizontal sides, 5.0 um wide, at y = 13.74 um  23 horizontal, 2.2 um, from y = 80.54 um
``VSS``  TopMetal1  Two vertical sides, 5.0 um wide, at x = 20.74 um    37 vertical, 2.2 um, from x = 42.74 um
``VSS``  TopMetal2  Two horizontal sides, 5.0 um wide, at y = 20.74 um  23 horizontal, 2.2 um, from y = 42.74 um
=======  =========  ==================================================  ========================================

The stripes of each net are 75.6 um apart. Below TopMetal1 the block has its
own Metal1 rails and Metal5 stripes over the macros (specification, section
10.3), which the chip does not see. The abstract obstructs Metal1 to
TopMetal2 over the whole core, so the chip's straps must stop at the block's
outline and join the ring, or lie on the block's pins of the same net. Fed
at its TopMetal2 pins, the block's static IR drop is 0.116 % on ``VDD`` and
0.124 % on ``VSS``, within the 3 % allowed (sign-off ``ir``, run 030).

6 Hand-off views
================

``make handoff`` builds the views of one stepping's routed results and reads
each back with the tool that consumes it. ``FLOW_VARIANT`` names the
stepping, ``base`` for the A stepping. The views are not kept in the
repository. The following table gives them, under
``build/handoff/FLOW_VARIANT/``.

===========================================  ========================================================  =============================================
File                                         Contents                                                  Read back by
===========================================  ========================================================  =============================================
``gds/sloe_pxp.gds``                         Layout with density fill                                  KLayout, against the LEF's outline and pins
``lef/sloe_pxp.lef``                         Abstract with pins and whole-layer obstructions           OpenROAD, pin order of section 3
``lib/sloe_pxp_CORNER.lib``                  Timing model of section 4.2                               OpenSTA, against the port budgets
``netlist/sloe_pxp.v``                       Final netlist without fill and tap cells                  OpenSTA, with the SPEF
``spef/CORNER.spef``                         Parasitics of each corner                                 OpenSTA on the netlist, every loaded net
``sdc/sloe_pxp_MODE_CORNER.sdc``             Stand-alone constraints of section 4.1                    OpenSTA on the netlist, alone, no warning
===========================================  ========================================================  =============================================

The corners are slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C, with the
macros' fast views at -55 C. The modes are ``func`` and ``shift``. Each
timing view is written in an OpenROAD session of its own corner, because a
session with several corners gives the fast model the slow clock-to-output
delays.

The parasitics come from one OpenRCX extraction with the kit's rules, which
hold a single process model, and the via resistances of the cut layers that
sign-off sets. The corners then differ only in capacitance: ground and
coupling capacitance are scaled by 1.12 at the slow corner, 1.00 at the
typical corner and 0.88 at the fast corner, and resistance stays nominal.
``make handoff`` checks each corner's total capacitance against the
typical corner's by that factor. For run 030 the typical SPEF equals
sign-off's apart from its header and the two tie-cell names below, and the
slow and fast ones give every net the total capacitance of sign-off's to
0.001 %. The kept tie cells of the B-stepping provisions have a slash in
their flat names (``u_combiner.u_round_tie/u_cell``), which the SPEF escapes.

``make handoff`` shows every read-back check failing once on a bad input
from ``tests/cases/``: two pins swapped in the LEF, two labels swapped in
the GDS, one net's parasitics dropped from the SPEF, a SPEF with its
capacitance a quarter high, a cell of no library in the netlist, a stale
register name and a sourced helper in the SDC, and a clock-to-output delay
5 ns late in the model. In run 030, with two threads and beside other
sign-off jobs, the A views took 25 minutes to build and check and the B views
21 minutes, and all 22 checks passed on each.

7 B stepping
============

The B stepping changes two behaviours, by metal-only ECOs on the routed A
database (specification, section 13). ``STATUS.RANGE`` becomes a sticky
flag, set when an indirect stage finds its offset coordinate outside the
texture and cleared by a config write with bit 1 set or by ``rst_n``
(sloe-pxp interface, sections 3.4 and 5.2). The combiner's lerp rounds half
up instead of truncating (sloe-pxp interface, section 5.3). On an A part
``STATUS.RANGE`` reads 0.

No cell is added or moved, and the clock tree is frozen, so the
B stepping keeps the A stepping's pins, outline, power pins, LEF abstract
and base layers. Its netlist, SPEF, SDC and timing models change with its
wiring and come from ``make handoff FLOW_VARIANT=b`` on its own routed
results. The port figures of section 4.1 and the insertion delays of
section 2 are then those of the B views. In run 030 every figure of the B
views rounds to that of the A views in the tables there: the insertion delays
are the same to 1 ps, and the port delays of the hand-off SDC differ by
0.1 ps at most.

``scripts/xor_base_layers.py`` compares two layouts on every layer that the
kit's stream map does not name as metal or via, in one tiled pass with
KLayout, and fails on any difference or an unreadable input. ``make
xor-base`` runs it on the B layout against the A layout (``XOR_A`` and
``XOR_B`` name other files), and its report lists the layers compared and
those skipped. The B layout must come back empty. The comparison covers the
Activ and GatPoly fill too, which the density fill places from the cell
outlines and front-end shapes alone, so the B layout's fill must repeat the
A layout's. On run 030 the B layout came back empty against the A layout,
with 12 layers compared and 35 skipped, in 242 s with two threads and 250 um
tiles. The A layout against itself took 226 s. ``make xor-cases``
shows that it finds one ``sg13g2_inv_1`` moved by one site (Activ, GatPoly,
Cont and pSD differ) and one added (NWell too).
