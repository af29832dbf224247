========================
sloe-pxp specification
========================

1 Design
========

sloe-pxp is the pixel combiner and texture unit of a handheld console graphics
chip. It takes pixel pairs from the rasterizer, runs every quad through up to
sixteen configured stages, and sends finished pixel pairs to the blender. In
each stage a pixel samples a bilinear-filtered texel through a 4 KB texel cache
and combines it with its colour registers as d + lerp(a, b, c), with bias,
scale and clamp, on signed 11-bit channels. The block is built flat, as one
level named ``sloe_pxp``, in IHP SG13G2 with the kit's standard cells and SRAM
macros. Its ports, packets, registers and arithmetic are given in the sloe-pxp
interface.

Two pixel lanes run side by side (``LANES`` = 2). Lane 0 takes pixel 0 of each
pair and lane 1 pixel 1. Sixteen quads are held in flight, one per slot, which
makes 32 pair contexts. The scheduler issues one pair stage per ``clk`` cycle,
so the peak rate is two pixel stages per cycle and a quad of S stages holds the
combiner for 2S cycles. A pair recirculates from the combiner back to the pick
for each of its stages, and the other contexts in flight fill the pipeline in
the meantime. The workload run of the testbench measures the rate as the lowest
steady rate over S = 1, 2 and 8, with a warm cache and ``pix_ready`` held high.
It must be at least 1.9 pixel stages per cycle.

2 Units
=======

The following table lists the units in the order in which a pixel pair passes
them. The units from texture address to filter sit under ``texture_unit``.

=================  ===============================================================  ==============================  ==========================================
Unit               Function                                                         Storage                         Module
=================  ===============================================================  ==============================  ==========================================
Input unit         Skid buffer, quad assembly, protocol errors, slot allocation,    Flops                           ``input_unit``
                   coordinate and register 4 writes, config packet decode and wait
Configuration      Registers of the interface, ``CACHE_CTRL`` pulse, ``STATUS``     Flops                           ``config_regs``
Scheduler          Scoreboard of 32 contexts, one-cycle pick, issue spacing,        Flops                           ``scheduler``
                   park and wake, reorder reservations, slot release
Coordinate file    Coordinate sets of every pixel                                   2 two-port macros               ``coordinate_file``
Texture address    Indirect offset, range flag, wrap or clamp, footprint, line      Indirect offsets in flops       ``texture_address`` (one per lane)
                   addresses, set index
Texel cache        Tags and compares, lookup control, fill owner, bank port         8 single-port macros, tags in   ``texel_cache``, ``texel_tags``
                                                                                    flops
Fill engine        Line request, holding buffer, bank writes, pick hold, wake       Flops                           ``fill_engine``
Fill channel       Request toggle to ``mclk``, 8-entry FIFO back to ``clk``         Flops                           ``fill_channel``
Filter             Read capture, RGB565 conversion, swizzle, bilinear blend         Flops                           ``texel_filter`` (one per lane)
Colour file        Colour registers r0 to r3 and the rasterized colour of every     6 two-port macros               ``color_file``
                   pixel
Combiner           Operand select, d + lerp(a, b, c), bias, scale, clamp            Flops                           ``combiner``
Output unit        Reorder buffer of 16 entries, status packets, skid buffer        Flops                           ``output_unit``
=================  ===============================================================  ==============================  ==========================================

SRAMs, clock gates, synchronizers and kept tie cells are instantiated only
through their wrappers: ``ram_1p_256x32``, ``ram_2p_256x32``, ``clock_gate``,
``sync_bit``, ``reset_sync``, ``tie_low`` and ``tie_high``.

3 Pipeline
==========

3.1 Cycle table
---------------

A pair stage is counted in cycles from its pick. The fetch (F0) is the cycle
whose closing edge clocks the bank addresses into the texel macros, and C0 is
the cycle that drives the colour-file read address. The following table gives
the work of each cycle.

=====  ====  ================  ==============================================================================
Cycle  Also  Unit              Work
=====  ====  ================  ==============================================================================
P0           Scheduler         Pick of one ready context, coordinate-file read address
P1           Coordinate file   Macros read, data captured with no logic ahead of the flops
P2           Texture address   Indirect offset products
P3           Texture address   Offset sums, range flag, wrap or clamp, tile coordinates, set index
P4           Texel cache       Line addresses, eight tag compares, bank address registers, lookup result
P5     F0    Texel cache       Banks read. The scheduler sees the lookup result (``lk_*``)
P6     F1    Filter            Read data captured with no logic ahead of the flops
P7     F2    Filter            RGB565 conversion, bank swizzle, horizontal blend
P8     F3    Filter            Vertical blend, texel registered
P8     C0    Colour file       Read address of both copies
P9     C1    Combiner          Colour data captured, texel captured in a transport register in strip 2
P10    C2    Combiner          Operand select, initial values
P11    C3    Combiner          Multiply, with d, a, bias and ``ROUND`` added in carry-save form
P12    C4    Combiner          Final sum, scale, clamp
P13    C5    Colour file       Write of DEST, result clamped to 0 to 255 into a transport register
P14          Output unit       Reorder-buffer entry written
P15          Output unit       Head entry moved to the output register
=====  ====  ================  ==============================================================================

A result leaves the reorder buffer at the end of P15 at the earliest, and its
entry is free again from P16.

3.2 Architectural timings
-------------------------

Three timings are fixed by the architecture. Each is checked by an assertion in
the RTL, because the testbench does not reach inside the design. The following
table gives how each is met and where it is checked.

=================================  ===============================================================  ============================================
Timing                             How it is met                                                    Assertion
=================================  ===============================================================  ============================================
One-cycle pick                     Scoreboard state, pick and coordinate-file read address are      In ``scheduler``, the coordinate read enable
                                   one path in P0, with no flop between                             and address equal, in every cycle, the pick
                                                                                                    of that cycle's scoreboard state
Register turnaround of 6 cycles    A stage reads in C0 and writes in C5, and a read in C6 sees the  In ``scheduler``, no context is issued less
                                   write. A context is issued again no earlier than 6 cycles after  than 6 cycles after its previous issue. In
                                   its previous issue, or 8 cycles when the next stage has          ``combiner`` and ``color_file``, no colour
                                   MATRIX != 0, so that the KEEP texel written at the end of P9     read addresses a word whose write is still
                                   is seen in P2 of the next issue                                  pending in C1 to C5
Texel hit within 8 cycles of F0    The texel is registered at the end of F3 (P8) and consumed in    In ``texture_unit``, ``tex_valid`` follows
                                   C2 (P10), which is F0 + 5                                        the F0 lookup slot of its issue by a fixed
                                                                                                    count of at most 8. In ``combiner``, the
                                                                                                    texel arrives in P9 with its own issue
=================================  ===============================================================  ============================================

4 Memories
==========

4.1 Macros and word maps
------------------------

All sixteen macros are the kit's. In each wrapper the macro instance is named
``u_ram``, ``*_DLY`` is tied to 1, the BIST pins are tied inactive, and both
clock pins are on ``clk``. The following table gives each group.

===============  ===================================  =====  ==================================  ==========
Group            Macro                                Count  Wrapper instances                   Words used
===============  ===================================  =====  ==================================  ==========
Texel banks      ``RM_IHPSG13_1P_256x32_c2_bm_bist``  8      ``u_texel_bank_l<L>_b<B>``          256
Colour file      ``RM_IHPSG13_2P_256x32_c2_bm_bist``  6      ``u_color_a0`` to ``u_color_a2``,   160
                                                             ``u_color_b0`` to ``u_color_b2``
Coordinate file  ``RM_IHPSG13_2P_256x32_c2_bm_bist``  2      ``u_coord_l0``, ``u_coord_l1``      64
===============  ===================================  =====  ==================================  ==========

The following table gives the word layout and address of each group. In the
texel banks, x is the word column of a texel in its tile (u mod 8 for RGBA8,
(u mod 16) / 2 for RGB565), and texel (u, v) lies in bank B = {v[0], x[0]} of
lane L.

===============  ==========================================================================  ============================
Group            Word                                                                        Address
===============  ==========================================================================  ============================
Texel banks      One RGBA8 texel, or two RGB565 texels (u even in bits 15:0, u odd in        {set[3:0], v[2:1], x[2:1]}
                 bits 31:16)
Colour file      One register of one pair in 96 bits over the three macros of a copy, macro  {slot[3:0], pair, reg[2:0]}
                 i holding bits 32i + 31 to 32i. Lane 0 is in bits 43:0 and lane 1 in bits
                 87:44. Bits 95:88 are unused
Coordinate file  One coordinate set of one lane (s in bits 15:0, t in bits 31:16), lane 0    {00, slot[3:0], pair, set}
                 in ``u_coord_l0`` and lane 1 in ``u_coord_l1``
===============  ==========================================================================  ============================

Colour registers 0 to 3 are r0 to r3, and register 4 holds the rasterized
colour. Channel order within a lane is that of a colour value in sloe-pxp
interface, section 3.1.

4.2 Port use
------------

The following table gives the use of each port.

===============  ================================================================  ================================================================
Group            Read                                                              Write
===============  ================================================================  ================================================================
Texel banks      Single port. Lookup read in F0, for each lane whose lookup        Fill write in an F0 slot that a held pick leaves empty
                 completes in a stage that uses its texel
Colour file      Port A in C0. Copy A reads REG_X when the stage selects operand   Port B. Write-back in C5, with priority over the input unit's
                 X, copy B reads REG_Y when it selects Y                           register 4 writes, to each copy from which a later stage reads
                                                                                   the register
Coordinate file  Port A, address in P0                                             Port B, from the input unit
===============  ================================================================  ================================================================

Only the coordinate sets that the stage words use are written, and register 4
only when a stage reads it. A pair of S stages therefore writes at most S
coordinate words and at most S colour words (S - 1 write-backs and register 4).
Both write ports therefore keep up with one pair stage per cycle at any S.

The kit's two-port macro does not resolve a read and a write of one word in one
cycle. The design never issues them, for these reasons:

* A colour read in cycle t belongs to an issue in t - 8 and a write-back in
  cycle t to an issue in t - 13. Because one context is not issued twice
  within six cycles, the two belong to different contexts, which own different
  words.
* Coordinate words and register 4 of a slot are written only after the slot is
  released (section 8), when the quad before has made its last read, and
  before the new quad's contexts become eligible.

5 Texel cache
=============

5.1 Sets, tags and banks
------------------------

The cache holds 16 lines of 256 bytes, direct-mapped. A line is one tile of
8 x 8 RGBA8 texels or 16 x 8 RGB565 texels, as defined in sloe-pxp interface,
section 5.1. The set index of tile (tx, ty) of descriptor TEX is

    {ty[1:0], tx[1:0]} XOR {TEX[2:1], TEX[0], 0},

taken after wrap or clamp. The four tiles of one footprint always fall in four
different sets, and a tile of one descriptor and the tile at the same tile
coordinates of another descriptor fall in different sets. Two footprints at the
same tile coordinates can still share a set when their descriptor numbers
differ in bit 1 and agree in bit 0 and both footprints span two tile rows.

Because the set index does not come from the line address, each tag holds the
full 24-bit line address and a valid bit. The 16 tags are flops. Each lane
compares its four tiles in P4, eight compares in all. The four texels of a
footprint lie in four different banks (section 4.1), and each lane reads them
in one cycle from its own copy of the banks.

5.2 Lookup, miss and the fill owner
-----------------------------------

A lane hits when all the tiles of its footprint hit, and the issued lanes that
hit complete the stage. A context that misses follows these rules:

1. If no context owns the fill engine, the context becomes the owner. Otherwise
   it sets its want bit. Either way the whole issue is cancelled and the context
   parks until the next wake, except that an owner issuing a single lane that
   hits completes that lane.
2. Only the owner causes fills, one at a time. The engine requests the owner's
   first missing line, in lane order and then tile order.
3. The owner issues one lane at a time, its lowest lane not yet done, and keeps
   the lanes it has completed. A cancelled context that is not the owner keeps
   no lane.
4. When a fill completes, ``wake`` pulses and all parked contexts, the owner
   included, become eligible again.
5. The owner gives up ownership when all lanes of its stage are done. The next
   owner is the next context in round-robin order whose want bit is set, and
   ``wake`` pulses at the handover, because the new owner may be parked with
   no fill of its own in flight. A want bit clears when its context completes
   the stage.

These rules let each pair complete. While a context owns the engine, no line
is replaced except by its own fills. One lane needs at most four lines, all in
different sets, and without a reset the owner's lane therefore completes within
four fills and its stage within eight. The two lanes of a pair can need two lines of one set,
which is why the owner takes them one at a time. Round-robin order then hands
ownership to each waiting context in turn. A context that is not the owner
completes on any replay in which both its lanes hit. The protocol is
model-checked as described in Protocol models.

5.3 Fill writes
---------------

A fill writes its line into all eight banks, with the same address and word in
both lanes' copies, in 16 write cycles of four words. Beat k holds words 2k and
2k + 1, both in row floor(k / 4). A write cycle pairs a beat k of an even row
with beat k + 4 of the next row, which reaches the four banks at one address.
The engine keeps a holding buffer of four beats for this.

Each write cycle takes the bank slot of one pick. The engine raises
``pick_hold``, the scheduler issues nothing in that cycle, and the banks are
written in the F0 slot that the held pick leaves empty. The valid bit of the
set is cleared at the start of the fill, by the first held pick at the latest,
so every lookup that hit the old line reads the banks before the first write.
The tag is written valid after the sixteenth write cycle, and then ``wake``
pulses. No lookup reads part of a line.

5.4 Replay
----------

A cancelled issue writes nothing. The lookup result reaches the scheduler in P5,
before the write-back in C5, and the colour and reorder-buffer writes of the
cancelled lanes are dropped. The stage replays later from P0 and recomputes its
texel, operands and result. Each lane writes only its own bits of a colour word,
so a split pair gives the same registers as a pair whose lanes completed
together.

Whether a stage reads a colour register or its initial value is decided from
the stage words alone. Stage n reads ``INIT[r]`` unless a stage before n has
DEST = r. No written flag is kept per quad, pair or lane. A pair or lane that
replays while the rest of its quad has moved on thus reads the same values as
one that never missed.

6 Fill channel
==============

The fill channel belongs to the memory reset. It has a ``clk`` half and an
``mclk`` half.

A request crosses to ``mclk`` as a toggle. The ``clk`` half holds the line
address in a register, flips its request toggle, and keeps the address
unchanged until the acknowledge toggle returns. The ``mclk`` half sees the
toggle through ``sync_bit``, drives ``fill_req_valid`` and ``fill_req_addr``
from its own registers until ``fill_req_ready``, and flips the acknowledge
toggle. The address bits need no synchronizer because they are stable for the
whole round trip.

Beats cross back through an 8-entry FIFO of flops, each entry holding 64 data
bits and the last flag. It is written on ``mclk`` and read on ``clk``, with
Gray-coded pointers that cross through ``sync_bit``. ``fill_rsp_ready`` is high
only while the FIFO has a free entry.

The engine runs on ``core_rst_n`` and the channel's ``clk`` half on
``mem_rst_n_clk``, and each stays out of the other's reset. The flops that
drive signals between the two therefore take their own reset only as a
synchronous clear, from a copy that changes on ``clk`` edges alone and clears
all of them on one edge. The channel's copy is ``mem_rst_n_clk`` itself, which
``u_mem_reset_clk`` retimes on assertion as well as on release. The engine's
copy is ``core_rst_n`` retimed by ``u_core_retime_sync``. The engine thus
clears two cycles after the rest of the core and leaves reset two cycles after
it, and it shows itself busy to the owner until then. Each side takes the
other side's copy through a ``sync_bit`` of its own (``u_core_clear_sync`` in
the channel, ``u_mem_clear_sync`` in the engine), so a reset reaches the other
side two cycles after it clears its own. An engine that saw the channel accept
its request before a memory reset moves to receiving and abandons the fill
there. The engine's request is decoded from its state, and the line address is
loaded in every idle cycle, so a start that a core reset cuts short can change
the state bit but never part of the address.

A memory reset clears the ``mclk`` half's write pointer at once, so its Gray
code can jump by more than one bit. The ``clk`` half reads the pointer through
one more flop after its ``sync_bit``, and the jump cannot reach ``avail`` before
the cycle in which ``mem_rst_n_clk`` falls, which holds ``avail`` and
``req_ready`` at 0. The retimed clear takes effect at the latest on the fourth
``clk`` edge after ``mrst_n`` falls. Because ``mrst_n`` is held low for at
least four cycles of ``clk`` (integration notes, section 2), that edge comes no
later than the rise of ``mrst_n``, and the ``mclk`` half leaves reset only on
the second ``mclk`` edge after the rise. At every ratio of the two clocks the
clear is therefore done before the ``mclk`` half samples the request toggle and
read pointer again.

The effects of each reset alone are given in sloe-pxp interface, section 7.
Inside the block they come about as follows. A core reset clears the engine.
The channel's ``clk`` half, which stays out of reset, marks the line in flight
for dropping, takes and drops its beats up to the one with the last flag, and
forwards no new request before that beat. A memory reset clears both halves of
the channel and the FIFO. The engine sees it two cycles later and abandons
the fill, the requested line's tag stays invalid, and ``wake`` pulses once the
channel can take a request again. The waiting contexts then replay, miss, and
the owner requests the line again.

7 Configuration and status
==========================

The configuration unit holds the registers of sloe-pxp interface, section 3, in
flops and drives them to the units as wide buses. Because the pipeline reads
them directly, a config write waits in the input unit until all quads ahead of
it have finished their last stage, and only then updates its register. A write to
``CACHE_CTRL`` gives a one-cycle ``cache_invalidate`` pulse after the same wait,
which clears all valid bits. No quad is in flight then, and hence no fill,
apart from the rest of a line that a core reset cancelled, which the channel
drops (section 6).

A config read does not wait for earlier quads to finish. It leaves the skid
buffer once every pixel pair ahead of it has reserved its reorder-buffer
entry, and the link waits with it (sloe-pxp interface, section 3.5). Its value
is read in the three cycles after the packet leaves the skid buffer, after all
earlier writes have taken effect and before any later one, and reads are
therefore three cycles apart. Its status packet reserves a reorder-buffer
entry in the same order as the last stages of pairs (section 8) and leaves
after all pixel pairs ahead of it.

8 Output unit
=============

The output unit holds a reorder buffer of 16 entries, one per pixel pair or
status packet, and a skid buffer to the blender link. A pair reserves its entry
at the first issue of its last stage. Reservations are made in arrival order.
A pair may issue its last stage for the first time only when all older pairs
and status packets have reserved and an entry is free. The entry is kept
through cancels, replays and split lanes, and it is written one lane at a time
in P14. The head entry leaves only when both lanes are written. Replays are
not held back for order, and a last stage that misses delays only the entries
behind it.

Sixteen entries sustain one last stage per cycle. Without a miss, and with
``pix_ready`` high, an entry is held for the 16 cycles from its reservation in
P0 to P15, and at most one last stage is picked per cycle. When ``pix_ready``
is low, the buffer fills, last stages wait for entries, slots stay busy and the
input unit lowers ``rast_ready``.

A slot is released only after both pairs of its quad have completed their last
stage in both lanes and passed C1, the last read of their colour words.
Released slots are allocated again in circular order, which also gives the
scheduler the age order of its oldest-first pick.

9 Clocks, resets and modes
==========================

9.1 Clocks and crossings
------------------------

The core clock ``clk`` runs at 135 MHz (7.407 ns), five times the board's 27 MHz
video reference. The memory clock ``mclk`` runs at 100 MHz and is asynchronous
to it. The only logic on ``mclk`` is the ``mclk`` half of the fill channel and
its reset synchronizer. Signals cross between the clocks only as the request
and acknowledge toggles, the FIFO's Gray-coded pointers and the memory reset,
each through a synchronizer, and as the held address and FIFO entries, which are
stable while they are read.

9.2 Resets
----------

Each reset pin has a ``reset_sync`` in each clock that it reaches, with
release synchronized to that clock. Assertion is asynchronous but for
``mem_rst_n_clk``, whose assertion is retimed as well (section 6). The
following table gives the synchronized resets and what they clear.

=================  ==========  =======  ====================================================================
Reset              Pin         Clock    Clears
=================  ==========  =======  ====================================================================
``core_rst_n``     ``rst_n``   clk      Input unit, configuration, scheduler, texture address, tags, owner
                                        and want bits, fill engine, filters, combiner, output unit
``mem_rst_n``      ``mrst_n``  mclk     Channel ``mclk`` half and the FIFO's write side
``mem_rst_n_clk``  ``mrst_n``  clk      Channel ``clk`` half and the FIFO's read side
=================  ==========  =======  ====================================================================

No port accepts a transfer while the logic behind it is in reset. The
synchronous clears at the boundary between the fill engine and the channel are
given in section 6.

No SRAM macro is selected while ``rst_n`` is asserted, so none is read or
written in a core reset. All sixteen macros are clocked by ``clk``. Their
enables are registered in flops that ``core_rst_n`` clears asynchronously,
except the coordinate read enable, which is the scheduler's pick and stays low
while the scoreboard is cleared. At every rising ``clk`` edge while ``rst_n``
is low, ``MEN``, ``WEN`` and ``BIST_EN`` of every macro port must therefore be
low. The memory reset does not deselect the macros, and during ``mrst_n``
alone the texel banks are still read for hits. What the texel banks see while
``mrst_n`` alone is asserted is not checked by the testbench.

9.3 Modes and clock gating
--------------------------

The following table gives the clock periods and test inputs of the two modes.
The ``func`` periods are 135 MHz and 100 MHz, and both clocks shift at 25 MHz.

=======  ===============  ===============  ===========  =============
Mode     ``clk``          ``mclk``         ``scan_en``  ``test_mode``
=======  ===============  ===============  ===========  =============
func     7.407 ns         10.0 ns          0            0
shift    40 ns            40 ns            1            1
=======  ===============  ===============  ===========  =============

In test mode the reset synchronizers are bypassed, so scan controls the resets
from the pins. Clock gates are ``clock_gate`` instances around
``sg13g2_slgcp_1``, with ``scan_en`` on the test enable, and all gates are open
during shift. They are instantiated in the RTL, and synthesis and the final
netlist carry the same gates. The gated groups are:

* the configuration registers,
* each lane's texture address, filter and combiner pipeline registers,
* the indirect offset registers,
* the tags,
* each reorder-buffer entry, in four parts and its flags,
* the fill engine's holding buffer, by column, and its write data,
* each entry of the fill channel's FIFO, on ``mclk``.

9.4 Scan
--------

All flops are scan flops. The RTL declares the scan ports and ties
``scan_out`` low, and the flow replaces the flops and stitches eight chains by
placement. Chains 0 to 6 hold the ``clk`` flops and chain 7 the ``mclk`` flops,
so no chain mixes clocks and no lockup latch is needed. Within a chain the
flops of one clock gate are stitched together, so that a shift crosses from
one branch of the clock tree to another only where a branch's flops end: on
run 014's placement, 284 crossings over the seven core chains against 3,976
when the chains followed location alone, for 461 instead of 250 mm of chain
wire. No chain ends on the first flop of a synchronizer. The spare flops are
on core chains from the start.

10 Floorplan
============

10.1 Bands
----------

The core is built in bands from south to north, following the data flow. The
following table gives the bands of the reference core of 2,490 x 1,560 um.

================  ================  =======================================================================================
Band              y (um)            Contents
================  ================  =======================================================================================
South band        0 to 360          Port registers, input unit, output unit, scheduler, configuration, fill channel
Coordinate row    360 to 497        Two coordinate macros, R0, each under the outer banks of its lane, address units beside them
Strip 1           497 to 577        Bank address registers, spare cells, jogs
Lower texel row   577 to 696        Banks 2 and 3 of each lane, MX, lane 0 west and lane 1 east
Filter band       696 to 846        Filters, bank capture flops, tags and fill write path in the centre channel
Upper texel row   846 to 965        Banks 0 and 1 of each lane, R0
Strip 2           965 to 1,045      Transport registers into and out of the combiner band, spare cells, jogs
Colour row B      1,045 to 1,182    Colour file copy B, three macros, MX, channels as wide as the ends
Combiner band     1,182 to 1,383    Both combiners, colour capture flops, write-back
Colour row A      1,383 to 1,520    Colour file copy A, three macros, R0
================  ================  =======================================================================================

When the core is sized from the synthesized count (section 12), the bands keep
their order, macro rows, strips and channels, and the logic bands take up the
change.

10.2 Macros and channels
------------------------

The signal pins of the kit's macros all lie on the lower long edge, in Metal2.
A row in R0 faces south and a row in MX faces north, and each macro row faces
the logic band that it serves. Macros block Metal1 to Metal4 and Metal5 runs
horizontally, so signals cross a macro row only through its channels. Each
lane's four banks form two rows of two macros with a 40 um channel, and the
centre channel between the lanes is about 600 um wide. Each coordinate macro
lies under the outer banks of its lane, so the centre channel opens onto the
south band over its whole width. A centred coordinate row left that channel a
mouth of 60 um, and global routing did not converge (run 008). The colour rows
share their free width equally between both ends and both channels, about
166 um each on the present core. Halos are at least 20 um.

No two macro rows touch. Where two rows face away from each other, an 80 um
strip of placeable rows lies between them. Wires jog there to the next row's
channels, and its spare cells reach the points over both rows. Colour row A
lies 40 um below the north edge to give each macro row standard-cell rows on
both long sides. All signals into or out of the combiner band pass a register
in strip 2.

All ports are on the south edge, in the order given in sloe-pxp interface,
section 10. The fill ports, ``mclk`` and ``mrst_n`` are at the east end, so
the fill channel sits in the south-east corner. Port registers are placed
within 50 um of their pins.

10.3 Power and clock trees
--------------------------

The following table gives the layers of the power grid. Signals use Metal1 to
Metal5. Static IR drop is within 3 % on each rail.

==========  ==========  ===============================================================
Layer       Direction   Use
==========  ==========  ===============================================================
Metal1      Horizontal  Standard-cell rails
Metal5      Horizontal  Stripes over the macros, crossing their Metal4 supply pins
TopMetal1   Vertical    Stripes over the whole core
TopMetal2   Horizontal  Stripes over the whole core
==========  ==========  ===============================================================

The ``clk`` tree is a designed structure of equal stages. Every register
clock pin, spare flops included, and every SRAM clock pin sits seven cells
below the port, as the following table shows. Each driver stands amid its
loads and drives at most eight of them, because the kit's fanout limit of 8
applies to clocks too.

=========  ============================  ==============================================================
Stage      Cell                          Loads
=========  ============================  ==============================================================
Port       ``sg13g2_buf_16``             The root, from the ``clk`` pin on the south edge
Root       ``sg13g2_buf_16``             Four quadrant taps, one for each quarter of the units
Quadrant   ``sg13g2_buf_16``             Eight region taps
Region     ``sg13g2_buf_16``             Up to eight local taps
Local      ``sg13g2_buf_8``              Up to eight units
Unit       Clock gate or ``buf_2``       The leaves of up to 16 registers within one band, 250 um across
Leaf       ``sg13g2_buf_4``              Up to eight registers, or one SRAM clock pin (``sg13g2_buf_8``)
=========  ============================  ==============================================================

A unit is a clock gate over its own registers, or on the ungated side a
matching buffer with the same load, so a gated register has the same number
of stages as an ungated one and neither side is padded to match the other.
A gate with more than 16 registers, or with registers more than 250 um apart
or in more than one band, is copied for each group. The gate is weak, so its
leaves stand beside it and the wires to the registers hang on the leaves.

Macros block Metal1 to Metal4, and Metal4 is the only vertical layer below the
power grid, so a clock wire crosses a macro row only beside its macros. Region
and local taps therefore keep to one band where the counts allow it, which
leaves the row crossings to the root and quadrant nets. Clock nets above the
leaves are routed on Metal4 and Metal5.

The following table derives the latest arrival from the kit's slow-corner
Liberty. Each driver is timed at the load of its loads' pins and its net's
wire (0.241 fF/um), with the output slew of the stage above, and the wire to
its farthest load adds its Elmore delay at 0.46 ohm/um. The wire lengths are
those of a typical net of each level on the present floorplan.

====================  =========================================  =========  =========  ==========
Stage                 Net                                        Load       Cell       Wire
====================  =========================================  =========  =========  ==========
Port, ``buf_16``      800 um to the root                         209 fF     0.215 ns   0.041 ns
Root, ``buf_16``      2,800 um to four quadrant taps             738 fF     0.345 ns   0.032 ns
Quadrant, ``buf_16``  3,000 um to eight region taps              850 fF     0.453 ns   0.024 ns
Region, ``buf_16``    1,800 um to eight local taps               498 fF     0.371 ns   0.010 ns
Local, ``buf_8``      500 um to six clock gates                  148 fF     0.266 ns   0.002 ns
Unit, clock gate      Two leaves beside it                       9 fF       0.204 ns
Leaf, ``buf_4``       250 um to eight scan flops                 82 fF      0.230 ns   0.001 ns
====================  =========================================  =========  =========  ==========

With 0.07 ns from the ``clk`` pin to the port buffer, the gated path sums to
2.27 ns. A matching ``buf_2`` in place of the gate takes 0.139 ns, so the
balance below sizes it to the gate.

The structure leaves about 0.2 ns of the 2.5 ns insertion limit for the
longer nets of the sparse regions near the macros. The stages match by
construction, so the spread comes from the lengths of the nets at each level.
After the tree is built, each pass of the balance times the sinks on a global
route and steps the drivers of one level (region, local, unit, then the
ungated leaves) one size up or down towards the median arrival. A last trim
puts a delay cell ahead of a leaf only where it still arrives more than
0.28 ns before the latest one.

The ``mclk`` tree is built from the same units and leaves. Each copy of a
FIFO entry gate drives two leaves beside it, and the ungated ``mclk``
registers of each band hang on matching ``buf_2`` units. Above the units,
local taps (``buf_8``) and then taps (``buf_16``) take up to eight items
each, level by level, until one root is left, and the port buffer drives the
root. Every ``mclk`` sink therefore has the same number of stages. The
units lie near the fill port, so the tree needs no balance or trim.

10.4 Spare cells
----------------

Spare cells are placed in about 260 clusters along the band edges, at a pitch
of 110 um or less. A cluster holds two scan flops and one each of NAND2, NOR2,
inverter, multiplexer, XOR2, AOI21, OAI21, tie-high and tie-low. Combinational
spares have their inputs tied and are kept through all steps of the flow. The
spare flops are on a ``clk`` leaf and a core scan chain. The flow may give a
spare flop the next drive strength, so its slot is as wide as the widest. Spare cells take at
least 3 % of the cell area, and every point of the core, including points over
macros, lies within 150 um of each spare type.

10.5 Fill
---------

The rows are filled with plain fill cells, without decap cells. The
streamed layout then takes density fill in its top cell, on the kit's filler
datatypes, for Activ, GatPoly, Metal1 to Metal5, TopMetal1 and TopMetal2. The
fill keeps 5 um from the macros, whose inside it cannot see, 2 um from the
die edge and the kit's fill spacing from every drawn shape, and front-end
fill stays off the cell outlines. The database carries no fill, so the
router's checks see the design alone, and the sign-off DRC includes the
kit's density rules. The following table gives the densities over the die
of run 016.

==========  ============  ==========
Layer       Before fill   After fill
==========  ============  ==========
Activ       31.9 %        35.7 %
GatPoly     19.6 %        20.4 %
Metal1      26.1 %        46.2 %
Metal2      17.2 %        38.4 %
Metal3      23.0 %        40.2 %
Metal4      16.9 %        50.2 %
Metal5      13.7 %        39.9 %
TopMetal1   6.4 %         35.5 %
TopMetal2   6.7 %         28.9 %
==========  ============  ==========

11 Size
=======

The plan estimated about 32,000 instances with ``LANES`` = 2. The first
synthesis of the full RTL (run 002) gave 67,391 cells of 0.97 mm2 once ABC's
buffers are set aside, 8,848 of them flip-flops. The planned size is
corrected to that count, and ``LANES`` stays at 2, since the logic beside the
flops (the per-context scoreboard, the reorder buffer, the indirect offsets and
the configuration read-back) is what grew, not the lanes. Scan replacement
adds 14.5 um2 a flip-flop and tie cells for the reset pins of flip-flops
without a reset add about 0.07 mm2. The RTL grew until its freeze, and the
floorplan of the frozen RTL (run 016) holds 1.34 mm2 of cells and spare cells
with 11,734 flip-flops. The outline is derived from that figure in section 12.

12 Derived sizes and margins
============================

The following table derives the main sizes and margins from the floorplan of
the frozen RTL (run 016, section 11), which the floorplan check measures. The
macro sizes come from the kit's LEF and the SRAM access time from the kit's
slow-corner Liberty.

==============================  ========================================================  ==========================
Quantity                        Derivation                                                Value
==============================  ========================================================  ==========================
Single-port macros              8 x 416.64 x 118.78 um                                    0.396 mm2
Two-port macros                 8 x 702.83 x 136.97 um                                    0.770 mm2
All macros                      Sum                                                       1.17 mm2
Standard cells                  Frozen RTL with scan, ties and spare cells, run 016       1.34 mm2
Core area                       (1.34 + 1.17) / 0.52                                      4.83 mm2
Core outline                    1.6 : 1 in whole sites and rows, 4.81 mm2 at 52.1 %       2,774.40 x 1,735.02 um
Die                             Core and a 30.24 um margin on every side, 5.09 mm2        2,834.88 x 1,795.50 um
Pin pitch                       2,774 um / 393 pins                                       7.1 um, 14 tracks of 0.48 um
Spare cluster                   Two scan flops and the eight other types                  See run 002
Spare share                     3 % of the final cell area, which the tree and the        3.7 % at placement
                                repairs raise by about 15 % (run 012)
Spare pitch                     Clusters along the band edges, for the share above        110 um or less
``clk`` path budget             (7.407 - 0.22) ns / 1.05 derate                           6.84 ns
``mclk`` path budget            (10.0 - 0.3) ns / 1.05 derate                             9.24 ns
SRAM read access                Slow corner, 5.13 to 5.44 ns over the Liberty tables      About 5.2 ns
Margin after SRAM read          6.84 ns - 1.05 x 5.2 ns                                   1.4 ns
Rasterizer port, inside         (7.407 - 0.22 - 3.0) ns / 1.05                            3.99 ns
Blender port, inside            (7.407 - 0.22 - 3.3) ns / 1.05                            3.70 ns
Fill port, inside               (10.0 - 0.3 - 5.0) ns / 1.05                              4.48 ns
Reorder buffer                  16 cycles from pick to free x 1 last stage per cycle      16 entries
Clock insertion delay           A third of the ``clk`` period, each clock                 2.5 ns or less
Clock skew                      Spread of late arrivals at the sinks of one clock, 5 %    0.35 ns or less
                                of the ``clk`` period
``clk`` tree depth              Port, root and four quadrants of eight regions of eight   7 cells to every sink
                                local taps of eight units of 16 sinks reach 32,768
                                sinks, against 11,124 (section 10.3)
``clk`` latest arrival          Sum of the stages of section 10.3, slow corner            2.27 ns
==============================  ========================================================  ==========================

The margin after an SRAM read holds only a flop's setup and a short wire, which
is why macro read data goes straight into a flop and macro inputs come straight
from flops.

The port budgets count from the mean arrival of the tree, and the chip's
tree must give the neighbours' registers the same latency, so the insertion
delay is held to a third of the core period. A skew of 5 % of the period
leaves hold repair about two delay cells a path. Both limits cover the
macros' clock pins, which are on the register tree.

13 B-stepping provisions
========================

The B stepping adds two changes as metal-only ECOs on the routed A database:
the lerp rounds half up, and ``STATUS.RANGE`` becomes a sticky flag of indirect
offsets that leave their texture. The A design carries what they need. The
following table gives each provision.

==================  ====================================================================  ======================================================
Provision           In A                                                                  In B
==================  ====================================================================  ======================================================
Rounding input      ``ROUND`` at bit 7 of the lerp sum, driven by the kept ``tie_low``    Moved to a spare tie-high
                    instance ``u_round_tie`` in the combiner
Range flag nets     ``range_flag_l0`` and ``range_flag_l1``, kept, high for a lookup of   Set the sticky flag
                    an indirect stage whose offset coordinate lies outside its texture
                    before wrap or clamp. They drive nothing
STATUS bit 1        Driven by the kept ``tie_low`` instance ``u_range_status_tie`` in     Driven by a spare flop that holds the sticky flag
                    the configuration unit
Spare cells         Clusters of section 10.4, spare flops on a clock leaf and a scan      Used by both changes
                    chain
==================  ====================================================================  ======================================================

Each change uses at most 30 gates, all of them spare cells. No cell is added or
moved, and the clock tree is frozen. Only metal and via layers differ, and an
XOR of all other layers between the A and B GDS must come back empty.

13.1 Changes
------------

Each change is a patch of the RTL in ``eco/`` and an OpenROAD script that edits
A's routed database. The patches apply to a copy of ``rtl/``, which stays
frozen. The scripts find their nets and spare cells by query, so another A
database may give other clusters. The following table gives each change and the
spare cells it takes on run 030's database (``base_eco2``). On run 024's
database the rounding took ``spare_08_06_tiehi`` and the range flag cluster
``spare_03_07`` with ``spare_02_08_xor2``, 11 cells, with no antenna load.

==========  =======================================================  ==========================================
Change      Netlist edit                                             Spare cells on run 030
==========  =======================================================  ==========================================
Rounding    The load of ``ROUND`` (one buffer) moves from            ``spare_08_19_tiehi``, 1 cell
            ``u_round_tie`` to the tie-high net of the nearest
            cluster
Range flag  The sticky flag of sloe-pxp interface, section 5.2,      Cluster ``spare_02_06``: a21oi, nand2,
            in one cluster beside the STATUS write decode and held   o21ai, inv, nor2, mux2, ``flop_a``, both
            in the cluster's scan flop, with its reset through a     ties and the xor2 that loads the lane 1
            spare xor2                                               flag; ``spare_03_06_xor2`` and its
                                                                     tie-low; 12 cells
==========  =======================================================  ==========================================

The STATUS write decode has no net of its own in A. The range script takes it
from the clear of ``LINK_ERROR``, whose next-state cone holds a NAND4 of write
data bit 0 and three decode terms. The flag's next state is built as follows,
with the cluster's ties on the inputs that make the a21oi a NAND2 and the mux2
an OR:

* ``decode_n`` = NAND(term 0, term 1), on the a21oi,
* ``write_n`` = NAND(term 2, write data bit 1), on the nand2,
* ``hold`` = RANGE AND (``decode_n`` OR ``write_n``), on the o21ai and inv,
* ``none`` = NOR(``range_flag_l0``, ``range_flag_l1``), on the nor2,
* next = ``hold`` if ``none`` is high, else 1, on the mux2.

A set therefore wins over a clear in the same cycle. The cluster is the one
nearest the decode, because one of its terms comes from a nor4_1 that cannot
drive a long wire (3.29 ns of slew against 2.51 ns in a first trial with the
cluster 200 um away). The range flags come from flops, which drive the longer
wire. Where a net already has 8 loads, the kit's fanout limit, the new load
takes a buffered copy of the same signal.

The spare flop keeps its clock leaf and its place on the scan chain. Its output
takes over the net ``u_config.range_flag`` together with its scan load, so
that the register carries the RTL name. Its reset pin moves from the
cluster's tie-high to the core reset of ``LINK_ERROR``. Only three nets of that
reset tree are below the fanout limit, all over 600 um from the cluster, and a
direct tap put its long wire on the branch of the ``g_init[3]`` registers,
whose recovery slack fell from +0.112 to -0.009 ns. The tap is therefore
buffered by a spare xor2, with its other input on its tie-low, so that the
reset net gains only the xor2's input pin and the stub of wire to it. Of
every free xor2 within 400 um of the spare flop (about 150 fF of wire with
detours, half the xor2_1's limit) and every net of the reset tree with room
for a load, the pair nearest each other is taken. On run 016's database the
xor2 nearest the flop was taken instead, 47 um from the net, and the
shift-mode recovery of that branch fell from +0.029 to -0.002 ns; on run
018's database the rule above finds a pair 12.6 um apart. ``u_round_tie`` and
``u_range_status_tie`` stay in place with no load.

Each script then removes the wires of the nets it changed, routes them again
with an incremental global route and the detailed router, and checks antennas.
No diode is added, because it would be a new cell. A range flag reaches its
gate in the cluster over a long wire, and a rerouted net gets the same layers
again: on run 030's database the wire of ``range_flag_l1`` charged the nor2's
input to 211.99 times its gate area on Metal3 and 263.31 on Metal4, against
200, through two reroutes. Where the first check fails on an input of a spare
cell that the range change uses, the free combinational spare of that cell's
cluster with the most input gate area therefore takes the net on all its
inputs, and the nets are routed again. The added gate area lies beside the
failing input, and the spare's output stays unloaded. On run 030's database
the cluster's xor2 took the flag (0.887 um2 of gate beside the nor2's 0.242),
the next check found no net over the rules, and the change uses 12 spare
cells. The detailed router also
moves wires of neighbouring nets: on run 019's database it gave an untouched
net of A a Metal3 run of 283.9 times its gate area, against the limit of 200.
A net that the antenna check names therefore loses its wires and is routed
again, in up to two passes, and the script fails if a net is still over the
rules after them or if its report names fewer nets than it counts. In run 021
the range ECO moved the same net over the rules, and one pass cleared it;
in runs 023 and 024 neither ECO left a net over the rules.

13.2 Build and checks
---------------------

The B targets read A's routed database of flow variant ``base`` and write
variant ``b``. The following table gives them.

================  ==================================================================
Target            Does
================  ==================================================================
``rtl-b``         Copies ``rtl/`` to ``build/rtl-b`` and applies both patches.
                  ``design_b.json`` names the copy and the B bench runs
``synth-b``       Synthesizes the B RTL as variant ``b``, the reference of equiv
``eco-b``         Runs the rounding and then the range script, and writes
                  ``6_1_fill.odb`` of variant ``b`` with A's SDC
``eco-report-b``  The final report and GDS stages of ORFS on variant ``b``
``eco-fill-b``    Density fill of B's layout, as for A
``flow-b``        All of the above
``check-b``       XOR of every layer but metal and via, B against A's filled layout,
                  and the XOR on its two bad copies (``make xor-cases``)
``signoff-b``     The sign-off run of B
================  ==================================================================

B is signed off by ``sloe_pxp_b``, which includes the same limits as A and
judges the B RTL, its synthesis and B's layout. Its ``[frozen]`` table starts
from A's routed database and keeps ports, pins and their order, the outline,
placement, base layers, the clock tree and the grid layers above Metal5.
Netlist and logic are not kept, because the changes rewire spare cells. The
XOR of ``check-b`` compares every GDS layer of the two filled layouts except
Metal1 to Metal5, TopMetal1, TopMetal2 and their vias.

The following table gives the results of both steppings in run 024, one
``make signoff`` from a clean checkout, with B cut from A's routed database
``base_eco2``.

====================================  ==========================================  ==========================================
Check                                 A                                           B
====================================  ==========================================  ==========================================
Sign-off verdict                      SIGNOFF PASS, 29 checks                     SIGNOFF PASS, 30 checks
``signoff run --release``             SIGNOFF PASS, 30 checks                     SIGNOFF PASS, 31 checks
Spare cells per change                --                                          Rounding 1, range flag 11 (at most 30)
Router and antennas after each ECO    --                                          0 violations, 0 antenna violations, with
                                                                                  no antenna pass
``equiv`` against the synthesis       6 of 6                                      11,215 of 11,215 registers and 108 outputs
                                                                                  proved
``rtl`` against the RTL               7 of 7, 43 of 37,990 compare points on      11,438 of 11,483 registers proved, the
                                      random runs                                 rest with no difference over 64 random
                                                                                  runs
``frozen``                            --                                          11 of 11 items with 0 changes
Base-layer XOR (``check-b``)          --                                          0 of 12 layers differ
``routing``, ``antenna``              Pass                                        Pass, 0 of 104,357 nets open
``lvs``                               11 of 11                                    11 of 11
``drc`` with the density rules        3 of 3, 862 rules                           3 of 3, 862 rules
Setup, worst, slow corner             +0.310 ns                                   +0.310 ns
Hold, worst, fast corner              +0.022 ns                                   +0.023 ns
Recovery, ``func``, slow corner       +1.159 ns                                   +1.159 ns
Recovery, ``shift``, slow corner      +1.421 ns                                   +1.421 ns
Clock-pin slew, typical corner        122.8 ps                                    122.8 ps
Power, workload, typical corner       148.4 mW                                    148.5 mW
Scan flush (``make gate-scan``)       8 chains of 11,734 flops flushed            8 chains of 11,734 flops flushed
Reset bench (``make gate-reset``)     Passes                                      Passes
====================================  ==========================================  ==========================================

Timing is from sign-off's own extraction. The bench, coverage, mutants,
``gatesim``, ``power`` and ``ir`` checks of B run the testbench with its B
switch, on the B RTL and on B's final netlist. In run 016 the reset xor2 was
placed 47 um from its net and B's shift-mode recovery fell to -0.002 ns; with
the pair chosen by distance, B's recovery equals A's in run 024.

Run 030 cut B from the A database of the changed fill boundary (section 6),
with the spare cells of section 13.1. A passes sign-off with 29 checks
(setup +0.340 ns at the slow corner, hold +0.018 ns at the fast corner,
recovery +1.692 ns in ``func`` and +2.407 ns in ``shift``, 119.5 mW). B's
ECOs left no routing or antenna violation, the base-layer XOR found 0 of 12
layers different, and B's ``frozen``, ``equiv``, ``rtl``, ``lvs``,
``routing``, ``antenna``, ``slack`` and ``gatesim`` pass, with setup and hold
as in A. B's recovery is lower than A's, +0.659 ns in ``func`` and +1.328 ns
in ``shift`` at the slow corner, at the range flag's spare flop, whose reset
comes through the xor2 223.5 um away. In run 032 the same ECOs wrote the
same database byte for byte, and B passes sign-off with 30 checks, ``drc``
and ``rtl`` among them, with 119.5 mW.

The testbench and its reference model check B when given ``+stepping=b``, and
A otherwise. In B the lerp rounds half up, and ``STATUS.RANGE`` is the sticky
flag of sloe-pxp interface, section 5.2. A config read of ``STATUS`` must show
RANGE set for every offending quad whose second pair has left, and bit 1 is
left open only while an offending quad is still in the block. A dropped quad
runs no stage and sets no RANGE (sloe-pxp interface, section 2.4). The
following table gives the two directed runs of the changes. Both also pass in
A mode on the A RTL, where they expect truncation and RANGE at 0.

============  ================================================================================
Run           Cases
============  ================================================================================
``rounding``  Lerp sums at exact halves and one 1/256 below and above for 32 pairs of a and b,
              negative ones and the ends of the 11-bit range among them. Also c at 0 and 255,
              and c clamped to 0 or 255 from outside that range
``range``     Each lane alone on u and on v, at the low and the high edge of a 16 x 32 RGBA8,
              a 16 x 8 RGB565 (WLOG 0) and a 64 x 8 RGBA8 texture, first just inside and then
              just past. The flag is kept by writes with bit 1 clear, cleared by bit 1 and by
              ``rst_n``, and kept through ``mrst_n`` alone. Reads follow each reset from its
              first cycle
============  ================================================================================

``design_b.json`` gives the bench runs of the B configuration. They are the runs
of ``design.json`` with ``+stepping=b``, without ``random`` at seed 2 so that
the list stays within twelve runs, and ``rounding,range`` as one run. Its RTL
is the patched copy that make writes under ``build/rtl-b``. The A RTL under B
expectations is kept as a bad input, and ``make bench-cases`` requires both
directed runs to fail on it.

14 RTL freeze
=============

The RTL of the A stepping is frozen at the fill boundary fix of design review
R3, the last change that a run, the review or a test called for. The frozen
items are the following:

* the RTL in ``rtl/``,
* the port list of sloe-pxp interface, section 1,
* the south-edge pin order of sloe-pxp interface, section 10, which
  ``flow/pin_order.tcl`` places and the floorplan check holds.

A later change to any of them needs a reason from a run report, a review case
or a failing test, and its commit and run record name that reason. Flow
scripts, constraints and checks are not frozen. The B-stepping changes are
not RTL changes of A and follow section 13.

After release 1.1 the RTL changed for power only, with the reasons of
section 15: the colour copies' read and write enables, the texel banks' read
enable and the clock gates on three register groups. Ports, pin order,
cycle timing and function are unchanged.

The fill boundary then changed again for design review R3, because each side
still cleared its boundary flops from its own reset as that reset asserted
asynchronously. A memory reset close to a ``clk`` edge could then leave the
read pointer cleared under a live channel, and the engine could finish a line
with a stale beat and mark it valid. Ports, pin order and function are
unchanged. The fill engine leaves a core reset two cycles after the rest of the
core, and the channel's beats reach the engine one cycle later than before.

15 Power
========

15.1 Figure and goal
--------------------

The power of the block is sign-off's ``power_mw``: the final netlist with its
extracted parasitics at the typical corner in ``func``, with the activity of
the testbench's workload run over its whole length (6,931 ``clk`` cycles in
51.35 us). Release 1.1 (run 024) gives 148.4 mW on A and 148.5 mW on B. The
goal is 133 mW or less on both steppings, 10 % below release 1.1, with the
workload, the testbench and every other target unchanged.

Sign-off charges a macro the energy of each of its Liberty states (a read of
26.0 pJ, a write of 33.4 pJ) at the probability of the state, which it forms
from the duties of ``MEN``, ``REN`` and ``WEN`` as if they were independent.
A colour macro whose ``MEN`` and ``REN`` are one signal of duty d is charged
d squared reads a cycle rather than d, so a cut in accesses lowers the figure
by more than its share. The predictions below use sign-off's rule, and the
access counts stand beside them.

15.2 Breakdown of release 1.1
-----------------------------

The following table gives the power of run 024's A layout by class of cell,
summed from sign-off's instance report by ``scripts/power_breakdown.py``.

==============================  ======  ========  =====================================================
Class                           Cells   mW        Of which
==============================  ======  ========  =====================================================
Flip-flops                      11,734  51.6      3.0 in the 520 spare flops; 6,382 ``clk`` flops
                                                  are below no gate
SRAM macros                     16      46.1      Texel banks 22.4, colour file 17.5, coordinate
                                                  file 6.2
``clk`` tree buffers            2,964   25.9      Leaves 15.4, local 5.0, unit 2.5, region 1.8
Repair buffers                  20,738  11.6      Placement 5.6, gain 4.1, wire 1.4
Logic                           55,598  7.2
``mclk`` tree                   128     2.8       Leaves 2.0
Clock gates                     632     1.9
``clk`` tree delay cells        325     1.0
Hold delay cells                593     0.3
Total                                   148.4     Sign-off's ``clock_power_mw`` 31.6,
                                                  ``sequential_power_mw`` 51.6,
                                                  ``macro_power_mw`` 46.1,
                                                  ``combinational_power_mw`` 19.2
==============================  ======  ========  =====================================================

By unit, the texel banks with their ports take 22.8 mW, the colour file
20.0, the combiner 14.4, the output unit 9.4, the coordinate file 6.5, the
input unit and the scheduler 5.9 each, each filter 5.6, and the ``clk`` tree
26.9. A cell without a hierarchical name is counted in the unit of the first
named cell or output port that its outputs reach.

The following table gives the accesses of each macro group in the workload,
as a fraction of the cycles, against those whose data the function uses.

====================  ==========  ======================  ==================================================
Group                 Access      Release 1.1             Used by the function
====================  ==========  ======================  ==================================================
Texel banks           Read        0.761                   0.554: lanes that complete, in stages whose
                                                          operands or KEEP take the texel
Texel banks           Write       0.046                   0.046: fills
Colour copy A         Read        0.595                   0.484: stages that select operand X
Colour copy A         Write       0.668                   0.444: results and register 4 that a later
                                                          stage reads as X
Colour copy B         Read        0.316                   0.111: stages that select operand Y
Colour copy B         Write       0.668                   0.075: as for copy A, as Y
Coordinate file       Read        0.768                   0.768: every lookup
Coordinate file       Write       0.443                   0.443: the sets that the stages use
====================  ==========  ======================  ==================================================

In release 1.1 every lookup reads its four banks in F0, whether it hits or
not, and every write-back and register 4 write goes to both colour copies. In
the workload's eight-stage program about a third of the stages use no texel,
and in its two-stage program no stage selects operand Y.

The gates of section 9.3 are open in 0.66 to 0.76 of the cycles in the
texture address, filter and combiner pipelines and almost never in the
configuration, offset and tag groups. Three large groups of flops have a load
enable that is rarely true and no gate: the reorder buffer's 16 entries
(1,024 flops, 4.7 mW, one entry part loaded per issue), the fill engine's
holding buffer and write data (about 400 flops, 1.9 mW, loaded only while a
line arrives) and the fill channel's ``mclk`` FIFO (520 flops, 2.3 mW, and
most of the 2.0 mW of ``mclk``'s leaf buffers, loaded only on a beat). A flop
on a free-running ``clk`` costs about 5 uW even when it reloads its own value,
and one behind a gate that is mostly closed about 1.7 uW.

15.3 Changes
------------

The following table gives each change, the figure that calls for it, the
saving that the breakdown predicts and its cost. The changes keep the
function exactly: the same issues, lookups, misses, fills, arbitration and
pipeline depths, with only macro enables and clocks of idle registers
changed.

==================================  =====================================  ==========  ============================================
Change                              Figure                                 Predicted   Cost
==================================  =====================================  ==========  ============================================
Colour copy read only when the      Colour macros 17.5 mW; copy B read     11.5 mW     A decode of the select fields in P7, and a
stage selects its operand, and a    duty 0.316, writes 0.668 on both                   registered table of 32 bits that follows the
copy written only when a later      copies                                             stage words, as ``written_before`` does
stage reads the word from it
Texel banks read only for lanes     Texel banks 22.4 mW; reads 0.761       5.7 mW      The tag compare reaches the bank-enable flops
that complete, in stages that use   against 0.554 used                                 as it reaches ``lk_done``, one AND more; a
their texel                                                                            16-bit table of the stage words
Clock gates on the reorder buffer   Flops 51.6 mW, leaf buffers 15.4 mW;   8.8 mW      Gate enables are timed to the gate's clock,
entries, the fill engine's buffers  the three groups 8.9 mW and mclk                   about 0.4 ns earlier than the flops'; the
and the ``mclk`` FIFO entries       leaves 2.0 mW                                      enable multiplexers of about 2,000 flops go
==================================  =====================================  ==========  ============================================

Together they predict 26.0 mW, or 122.4 mW on A. No change moves a ``clk``
pin to another depth, because a gated unit of the designed tree replaces an
ungated one with the same number of stages, so hold at the fast corner keeps
its margin. The ``mclk`` tree is built from the same units (section 10.3),
so its gated and ungated registers also have the same number of stages.
The clock tree's delay cells (0.9 mW) and the repair buffers (about 11 mW) are
left as they are: the first is small, and the second falls with the activity
of the nets they drive.

15.4 Results
------------

The following table gives sign-off's power of the changes against release
1.1: the first build (run 026) on its routed database and after one repair
round, the build with the ``mclk`` tree of section 10.3 (run 027) after
one round, the release run (run 028) after its two rounds, and the build with
the fill boundary of section 6 (run 030) after its two rounds, summed from
sign-off's instance table of the A stepping.

===========================  ==========  ===========  ============  ============  ============  ============
Figure, mW                   Run 024     026, routed  026, round 1  027, round 1  028, round 2  030, round 2
===========================  ==========  ===========  ============  ============  ============  ============
``power_mw``                 148.4       119.5        122.5         123.1         123.1         119.5
SRAM macros                  46.1        28.9                       28.9                        28.6
Flip-flops, spares included  51.6        42.9                       42.8                        42.8
``clk`` tree                 28.8        30.8                       33.2                        29.7
``mclk`` tree                2.8         1.2                        0.45                        0.51
===========================  ==========  ===========  ============  ============  ============  ============

The ``clk`` tree row holds its buffers, delay cells and clock gates. In run
027 the tree has 2,482 delay cells ahead of early leaves (5.5 mW), against
325 in release 1.1, because the balance left the leaves 0.46 ns apart at the
tree stage (``runs/028-release.rst``, section 6, gives the cause). Run 030's
placement leaves them 0.43 ns apart, and its tree has 556 delay cells
(1.5 mW). Sign-off passes A of run 030 with 119.5 mW, within the goal of
133 mW (``make power``, ``runs/030-fill-boundary-signoff.rst``), and B of
run 032 with 119.5 mW (``runs/032-clean-checkout-signoff.rst``). Run 028's
breakdown was not complete when its record was written.
