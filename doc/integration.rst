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

The rasterizer must send each quad whole, a first pair followed directly by
its second pair, and send configuration packets only between quads. A packet
that breaks this rule does not hang the link. The open quad or the stray pair
is dropped and ``STATUS.LINK_ERROR`` is set (sloe-pxp interface, section 2.4),
so the driver can find the loss by reading ``STATUS``.

``rast_ready`` falls while a config write waits for the quads ahead of it to
finish, while all slots of the block are busy, and for single cycles in normal
traffic. Because a config write drains the block, writes are best sent in
groups.

Texture memory must not change while quads that sample it are in flight, and a
write to ``CACHE_CTRL`` must separate the change from the first quad that
samples the new data. Otherwise the cache can return old texels. A config read
returns its status packet after all quads ahead of it, which tells the driver
when those quads have finished.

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
each clock in which it is synchronized. Release is synchronized inside the
block, and the neighbours need no synchronizer of their own. Because ``mrst_n``
is synchronized in both clocks, ``clk`` and ``mclk`` must both run while it is
released. ``rst_n`` needs ``clk``.

``scan_en`` and ``test_mode`` must be held at 0 in functional mode.
``test_mode`` bypasses the reset synchronizers and ``scan_en`` opens all
clock gates and selects the scan path. For scan shift, both clocks run at
25 MHz and both inputs are held at 1. Chains 0 to 6 shift on ``clk`` and chain
7 on ``mclk``.

3 Pin order
===========

All ports are on the south edge, west to east in the order of sloe-pxp
interface, section 10, each bus bit by bit from bit 0. The order is frozen at
RTL freeze, and the rasterizer, the blender and the memory controller are
placed against it. ``mclk``, ``mrst_n`` and the fill ports are at the east end.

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
