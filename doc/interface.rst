=====================
sloe-pxp interface
=====================

sloe-pxp takes pixel pairs from the rasterizer, runs every quad through up to
sixteen configured stages, and returns finished pixel pairs to the blender.
Each stage samples a bilinear-filtered texel through a texel cache, which is
filled from the memory controller, and combines it with the pixel's colour
registers. This document gives everything that is seen at the ports: the
signals, the packet formats, the configuration registers, the arithmetic of a
stage, and the outcome wherever two requests meet on one address or resource.

1 Ports
=======

The block has the following ports. Every port is on the south edge of the
block, in the order of section 10. Inputs are sampled and outputs change on
the rising edge of the clock given.

==================  ===  =====  ======  ==================================================
Port                Dir  Width  Clock   Function
==================  ===  =====  ======  ==================================================
``clk``             in   1              Core clock, 135 MHz
``rst_n``           in   1      async   Core reset, active low
``rast_valid``      in   1      clk     Rasterizer link, packet valid
``rast_ready``      out  1      clk     Rasterizer link, packet accepted
``rast_kind``       in   2      clk     Packet kind (section 2)
``rast_data``       in   192    clk     Packet body
``pix_valid``       out  1      clk     Blender link, packet valid
``pix_ready``       in   1      clk     Blender link, packet accepted
``pix_data``        out  80     clk     Pixel pair or status packet (section 4)
``mclk``            in   1              Memory clock, 100 MHz, asynchronous to ``clk``
``mrst_n``          in   1      async   Memory-domain reset, active low
``fill_req_valid``  out  1      mclk    Fill request valid
``fill_req_ready``  in   1      mclk    Fill request accepted
``fill_req_addr``   out  24     mclk    Line address of 256 bytes
``fill_rsp_valid``  in   1      mclk    Fill beat valid
``fill_rsp_ready``  out  1      mclk    Fill beat accepted
``fill_rsp_data``   in   64     mclk    Fill beat data
``fill_rsp_last``   in   1      mclk    Last beat of the line (beat 31)
``scan_en``         in   1      static  Scan shift enable, 0 in functional mode
``test_mode``       in   1      static  Test mode, 0 in functional mode
``scan_in``         in   8      clk     Scan chain inputs (chain 7 on ``mclk``)
``scan_out``        out  8      clk     Scan chain outputs (chain 7 on ``mclk``)
==================  ===  =====  ======  ==================================================

Every link uses a valid and ready handshake. A transfer takes place on a
rising edge at which both valid and ready are high. Once valid is asserted,
the sender must hold valid and the packet unchanged until the transfer. Valid
must not depend on ready. The block's own ready outputs may rise and fall in
any cycle.

2 Rasterizer link
=================

2.1 Packet kinds
----------------

The following table gives the packet kinds of ``rast_kind``.

====  ============  ========================================================
Kind  Name          Body
====  ============  ========================================================
0     First pair    Pixels 0 and 1 of a quad
1     Second pair   Pixels 2 and 3 of the same quad
2     Config write  One register write (section 3)
3     Config read   One register read, answered by a status packet
====  ============  ========================================================

A quad is a first pair followed by a second pair, with no other packet
between them. Idle cycles may come between the two pairs of a quad.
Configuration packets may come only between whole quads.

2.2 Pixel pair
--------------

A pair carries two pixels of 96 bits. Pixel 0 (lane 0) is ``rast_data[95:0]``
and pixel 1 (lane 1) is ``rast_data[191:96]``. The following table gives the
fields of one pixel, with bit positions relative to its first bit.

=========  ======  ===================================================
Bits       Field   Meaning
=========  ======  ===================================================
15:0       S0      Coordinate set 0, s, signed 12.4 fixed point
31:16      T0      Coordinate set 0, t, signed 12.4 fixed point
47:32      S1      Coordinate set 1, s
63:48      T1      Coordinate set 1, t
71:64      R       Rasterized colour, red
79:72      G       Rasterized colour, green
87:80      B       Rasterized colour, blue
95:88      A       Rasterized colour, alpha
=========  ======  ===================================================

Coordinates are in texel units of the texture that a stage samples.

2.3 Configuration packets
-------------------------

A config write carries the register address in ``rast_data[71:64]`` and the
value in ``rast_data[63:0]``. A config read carries the address in
``rast_data[71:64]``. Other bits are ignored.

2.4 Protocol errors
-------------------

A quad is open from the transfer of its first pair to the transfer of its
second pair. The link never hangs on a protocol error. The following table
gives each error and its outcome. In every case the error bit of ``STATUS``
is set. The error bit is set before the packet that causes it takes effect.

==========================================  ==============================================
Packet                                      Outcome
==========================================  ==============================================
Second pair with no open quad               The pair is dropped
First pair while a quad is open             The open quad is dropped, the new pair opens a quad
Config write or read while a quad is open   The open quad is dropped, the packet is taken as usual
==========================================  ==============================================

A read of ``STATUS`` that drops a quad therefore returns the error bit set,
and a write to ``STATUS`` with bit 0 set that drops a quad clears it. A dropped quad
runs no stage: it makes no fill request, sets no ``RANGE``, gives no output and
takes no quad number.

3 Configuration registers
=========================

3.1 Register map
----------------

The following table gives the registers. Every register resets to 0 on a core
reset. Reads of an unlisted address return 0, and writes to one are ignored.
Unused upper bits of a value read as 0.

=============  ===========  =====  ======================================================
Address        Name         Bits   Function
=============  ===========  =====  ======================================================
0x00 to 0x0F   STAGE[n]     36     Stage word of stage n (section 3.2)
0x10 to 0x17   TEXDESC[d]   33     Texture descriptor d (section 3.3)
0x18 to 0x1B   CONST[k]     44     Constant colour k, four signed 11-bit channels
0x1C to 0x1F   INIT[r]      44     Initial value of colour register r
0x20 to 0x22   MATRIX[m]    32     Indirect matrix m (section 5.2)
0x28           CACHE_CTRL   0      Write: invalidate every tag. Reads 0
0x29           STATUS       32     Status word (section 3.4)
=============  ===========  =====  ======================================================

A colour value of 44 bits holds four signed 11-bit channels: red in bits
10:0, green in 21:11, blue in 32:22 and alpha in 43:33.

3.2 Stage word
--------------

The following table gives the fields of a stage word.

=======  ==========  ==============================================================
Bits     Field       Meaning
=======  ==========  ==============================================================
2:0      REG_X       Colour register read as operand X: 0 to 3 are r0 to r3, 4 is the rasterized colour, 5 to 7 read zero
5:3      REG_Y       Colour register read as operand Y, coded as REG_X
8:6      SEL_A       Source of operand a (table below)
11:9     SEL_B       Source of operand b
14:12    SEL_C       Source of operand c
17:15    SEL_D       Source of operand d
19:18    KSEL        Constant used by source code 4
21:20    BIAS        0 none, 1 add 128, 2 subtract 128, 3 none
23:22    SCALE       0 times 1, 1 times 2, 2 times 4, 3 times one half
24       CLAMP       1 clamps the result to 0 to 255, 0 to -1024 to 1023
26:25    DEST        Colour register r0 to r3 written with the result
27       LAST        This stage is the quad's last stage
30:28    TEX         Texture descriptor sampled
31       COORD       Coordinate set used
33:32    MATRIX      0 no indirect offset, 1 to 3 use MATRIX[0] to MATRIX[2]
34       KEEP        This stage's texel becomes the source of later indirect offsets
35       (reserved)  Stored and read back, no effect
=======  ==========  ==============================================================

The following table gives the operand source codes.

====  ==========================================================
Code  Source
====  ==========================================================
0     Zero
1     Operand X
2     Operand Y
3     Texel colour of this stage
4     CONST[KSEL]
5     255 in every channel
6     128 in every channel
7     Texel alpha in every channel
====  ==========================================================

A quad runs stages 0 to L, where L is the lowest stage with LAST set, or 15 if
no stage has LAST set. Every stage samples a texel. Every stage but the last
writes register DEST of its pixel. The last stage writes no register, and its
result is the pixel's output colour.

3.3 Texture descriptor
----------------------

The following table gives the fields of a texture descriptor.

=======  ======  ============================================================
Bits     Field   Meaning
=======  ======  ============================================================
23:0     BASE    Line address of tile (0, 0)
26:24    WLOG    Width W = 8 << WLOG texels (8 to 1024)
29:27    HLOG    Height H = 8 << HLOG texels (8 to 1024)
30       FMT     0 RGBA8, 1 RGB565
31       CLAMPS  1 clamps u, 0 wraps it
32       CLAMPT  1 clamps v, 0 wraps it
=======  ======  ============================================================

For RGB565 a WLOG of 0 is taken as 1, so the narrowest RGB565 texture is 16
texels wide.

3.4 Status word
---------------

The following table gives the fields of ``STATUS``. A write of 1 to bit 0 or
bit 1 clears that bit.

=======  ===========  =============================================================
Bits     Field        Meaning
=======  ===========  =============================================================
0        LINK_ERROR   Sticky, set by any protocol error of section 2.4
1        RANGE        A stepping: reads 0. B stepping: sticky, set by an indirect offset
                      that leaves its texture (section 5.2)
15:2     (reserved)   Read 0
31:16    QUADS        Quads numbered (section 4) before this read, modulo 65536
=======  ===========  =============================================================

3.5 Order of configuration packets
----------------------------------

Packets take effect in link order. A config write waits in the block until
every quad ahead of it has finished its last stage, and then takes effect, so
a quad always runs with the configuration in force when it arrived. While a
write waits, ``rast_ready`` stays low. A config read waits at the link until
every pixel pair ahead of it has issued its last stage. The packet behind the
read is taken, and ``rast_ready`` then stays low until the read goes on. The
read returns a status packet after every pixel pair that came before it, and
reads the value left by every packet before it.

A write to ``CACHE_CTRL`` invalidates every tag after the same wait as any
write, so no fill is in flight then, apart from the rest of a line that a core
reset cancelled, which is dropped (section 7).

4 Blender link
==============

A packet of 80 bits carries a 16-bit header in ``pix_data[79:64]``. The
following table gives the header.

=======  =======  ============================================================
Bits     Field    Meaning
=======  =======  ============================================================
15       STATUS   1 for a status packet, 0 for a pixel pair
14       SECOND   Pixel pair: 0 for the first pair of a quad, 1 for the second.
                  Status packet: 0
13:12    (zero)
11:0     QUAD     Pixel pair: quad number. Status packet: bits 11:8 are 0 and bits
                  7:0 give the address read
=======  =======  ============================================================

A pixel pair carries pixel 0 in ``pix_data[31:0]`` and pixel 1 in
``pix_data[63:32]``, each as RGBA8 with red in bits 7:0, green 15:8, blue
23:16 and alpha 31:24. A status packet carries the register value in
``pix_data[63:0]``.

Quads are numbered from 0 in the order in which their second pairs are
accepted after a core reset, modulo 4096. Packets leave in the order of the
packets that caused them: two pixel pairs for each quad, first then second,
and one status packet for each config read. Config writes and dropped pairs
give no packet.

5 Stage arithmetic
==================

5.1 Texel address
-----------------

A stage of descriptor ``TEXDESC[TEX]`` takes the pixel's coordinate set COORD
as (s, t). With MATRIX non-zero the offset of section 5.2 is added, which
gives (s', t'), otherwise s' = s and t' = t. Then

* u0 = floor(s' / 16) and fu = s' mod 16, v0 = floor(t' / 16) and fv = t' mod 16;
* the footprint is T00 at (u0, v0), T10 at (u0 + 1, v0), T01 at (u0, v0 + 1)
  and T11 at (u0 + 1, v0 + 1);
* each u is wrapped (u mod W) or clamped (to 0 to W - 1) as CLAMPS says, and
  each v as CLAMPT says, with H in place of W.

A line is a tile of 256 bytes. An RGBA8 tile is 8 by 8 texels and an RGB565
tile is 16 by 8. Tiles are stored row-major from BASE, so texel (u, v) lies in
the line

    BASE + (v >> 3) * (W / TW) + (u / TW),   modulo 2^24,

where TW is the tile width (8 or 16). Inside its line, an RGBA8 texel is word
(v mod 8) * 8 + (u mod 8), and an RGB565 texel is the low half (u even) or the
high half (u odd) of word (v mod 8) * 8 + (u mod 16) / 2. Word w of a line is
bytes 4w to 4w + 3, little-endian.

An RGBA8 word holds red in bits 7:0, green 15:8, blue 23:16 and alpha 31:24.
An RGB565 half holds red in bits 15:11, green 10:5 and blue 4:0, and is
expanded by repeating its top bits: red8 = {R5, R5[4:2]}, green8 = {G6,
G6[5:4]}, blue8 = {B5, B5[4:2]}, and alpha8 = 255.

The filtered texel is, for each channel,

    floor((T00 (16 - fu)(16 - fv) + T10 fu (16 - fv) + T01 (16 - fu) fv + T11 fu fv) / 256).

5.2 Indirect offset
-------------------

The offset source of a pixel in stage n is the red and green channels of the
filtered texel of the latest stage before n that has KEEP set, taken as
signed 8-bit values r and g. With no such stage, r = g = 0. A matrix holds
four signed 4.4 coefficients: m00 in bits 7:0, m01 in 15:8, m10 in 23:16 and
m11 in 31:24. The offset in 12.4 units is

    s' = s + m00 r + m01 g,    t' = t + m10 r + m11 g,

where each product of an integer and a 4.4 coefficient is read directly as a
12.4 value. The sums are exact (18 bits). The largest offset is 2,048 texels.

The block computes, for every lane of an indirect stage, whether floor(s' /
16) lies outside 0 to W - 1 or floor(t' / 16) outside 0 to H - 1, before wrap
or clamp. In the A stepping the flag is not recorded, and ``STATUS.RANGE``
reads 0.

In the B stepping, ``STATUS.RANGE`` is set when either lane of an indirect stage
finds its offset coordinate outside the texture. It stays set until a config
write to ``STATUS`` with bit 1 set, or until ``rst_n`` is asserted. ``mrst_n``
alone leaves it unchanged. Because a config write waits until every quad ahead
of it has finished (section 3.5), a clear never meets a lookup of an earlier
quad, and a quad behind the write has not started. Should a set and a clear
meet, the set wins.

A config read does not wait for earlier quads to finish. It returns RANGE set
for every offending lookup of a quad whose last pixel pair left on the blender
link before the read packet was transferred. For a quad still in the block at
that time the order is free: the read may or may not see its lookups.

5.3 Combiner
------------

Each stage computes, for each of the four channels on signed 11-bit values,

    c' = clamp(c, 0, 255)
    lerp = floor((a (256 - c') + b c' + 128 ROUND) / 256)
    v = d + lerp + bias
    result = clamp(scale(v))

where scale multiplies by 1, 2 or 4 or takes floor(v / 2), and the clamp is
the one CLAMP selects. ROUND is 0 in the A stepping, so the lerp truncates,
and 1 in the B stepping, so the lerp rounds half up.
Operand X is colour register REG_X of the pixel. A colour register r0 to r3
read in stage n holds ``INIT[r]`` unless a stage before n has DEST = r, in
which case it holds the result of the latest such stage. Register 4 is the
pixel's rasterized colour, with each channel from 0 to 255. Texel channels are
0 to 255.

The output colour of a pixel is the result of its last stage, with each
channel clamped to 0 to 255.

6 Fill link
===========

The cache requests one line at a time. A request holds ``fill_req_valid`` and
``fill_req_addr`` until ``fill_req_ready``. The memory controller then returns
the 32 beats of that line in order, beat k holding bytes 8k to 8k + 7, with
word 2k in ``fill_rsp_data[31:0]`` and word 2k + 1 in ``fill_rsp_data[63:32]``,
and ``fill_rsp_last`` high on beat 31 only. The block may hold
``fill_rsp_ready`` low for any number of cycles. It makes no new request until
the last beat of the line before has been transferred. Which lines are
requested, and in which order, depends on timing: a line can be requested more
than once. Texture memory must not change while quads that sample it are in
flight. After a change, a write to ``CACHE_CTRL`` makes the block read it
again.

7 Clocks and resets
===================

The two clocks are asynchronous to each other. Each reset is asserted
asynchronously and released synchronously to its own clock inside the block.
The following table gives the effect of each reset alone.

===========  =====================================================================================
Reset        Effect
===========  =====================================================================================
``rst_n``    Clears the quads in flight, the configuration, the tags and the output. Holds
             ``rast_ready`` and ``pix_valid`` low. Cancels the fill in flight: the rest of its line
             is received and dropped up to ``fill_rsp_last``, and no new request is made before.
             No SRAM macro is selected, so none is read or written.
``mrst_n``   Clears the fill channel in both clock domains and holds ``fill_req_valid`` and
             ``fill_rsp_ready`` low. The line in flight is abandoned and its tag stays invalid.
             Pairs waiting for it miss again and request it again once the channel is out of reset.
             Quads that hit in the cache go on.
===========  =====================================================================================

``mrst_n`` must also reset the memory controller's fill port, so that no beat
of an abandoned line is returned after the reset. Each reset is released
through two flip-flops of the clock it serves, so the logic behind a port
leaves reset on the second rising edge of that clock after the reset input
rises. ``rast_ready`` rises on the third rising ``clk`` edge after ``rst_n``
rises. ``fill_req_valid`` can first rise on the fifth rising ``mclk`` edge
after ``mrst_n`` rises, and ``fill_rsp_ready`` on the sixth, because the
request also crosses two flip-flops from ``clk`` and a line must be requested
before its beats are taken. ``rst_n`` does not hold the fill outputs low, and
``mrst_n`` does not hold ``rast_ready`` low. A transfer in the first cycle of
a ready output is taken as usual.

8 Requests that meet
====================

The following table gives the outcome wherever two requests can meet on one
address or resource. Where it says that the order is free, the outputs are
the same for every order.

=====================================================  ============================================================================
Case                                                   Outcome
=====================================================  ============================================================================
Two lanes of a pair need two lines of one cache set    The pair is served one lane at a time. Outputs are as if both hit
Several pairs miss on one line                         One fill serves them all. The order of their replays is free
Pairs of several quads miss on lines of one set        Fills run for one waiting pair at a time, so every pair completes
A fill writes the texel banks while pairs look up      The fill takes the bank slot of one pick. A tag turns valid after its
                                                       whole line is written, so no pair reads part of a line
A miss on a last stage ahead of a younger hit          The younger pair waits in the reorder buffer. Output order is arrival order
Combiner write-back and rasterized-colour write meet   The write-back goes first. ``rast_ready`` stays low while write-backs take
                                                       every cycle of the colour write port, which happens only at the peak rate
A stage reads a register that an earlier stage writes  The read sees the write (section 5.3), at any spacing of the two stages
A slot is reused by a new quad                         Only after both last stages of the old quad have read their registers
Config write while quads are in flight                 The write waits for them (section 3.5)
Config read while pixel pairs are ahead of it          The read waits until they have issued their last stage (section 3.5),
                                                       and its status packet leaves after them
``CACHE_CTRL`` write                                   Takes effect with no quad in flight and no fill in flight, apart from the
                                                       dropped rest of a line that a core reset cancelled (section 3.5)
``pix_ready`` low                                      Results wait in the reorder buffer, then ``rast_ready`` falls
Core reset during a fill                               Section 7. The memory controller sees the line taken to its last beat
Memory reset during a fill                             Section 7. Quads go on with hits, and misses wait for the channel
Both resets together                                   Each acts as in section 7
=====================================================  ============================================================================

9 Throughput
============

The peak rate is one pixel pair stage per ``clk`` cycle, which is two pixel
stages, so a quad of S stages takes 2S cycles of the combiner. The rate holds
at S = 1, 2 and 8 with a warm cache, no indirect stages, and ``pix_ready``
held high, and the rasterizer sending a packet in every cycle. A stage that
takes an indirect offset from the stage just before it waits a few cycles
longer for that texel, which sixteen quads in flight usually hide.

10 Pin order
============

Every port is placed on the south edge, west to east, in the following order,
with each bus placed bit by bit from bit 0 upwards. The order is frozen, so
the rasterizer, the blender and the memory controller are placed against it.

====  ====================  =====  ===========================
Slot  Port                  Width  Group
====  ====================  =====  ===========================
1     ``rast_valid``        1      Rasterizer link
2     ``rast_ready``        1      Rasterizer link
3     ``rast_kind``         2      Rasterizer link
5     ``rast_data``         192    Rasterizer link
197   ``clk``               1      Core clock and reset
198   ``rst_n``             1      Core clock and reset
199   ``scan_en``           1      Test
200   ``test_mode``         1      Test
201   ``scan_in``           8      Test
209   ``scan_out``          8      Test
217   ``pix_valid``         1      Blender link
218   ``pix_ready``         1      Blender link
219   ``pix_data``          80     Blender link
299   ``mclk``              1      Memory clock and reset
300   ``mrst_n``            1      Memory clock and reset
301   ``fill_req_valid``    1      Fill request
302   ``fill_req_ready``    1      Fill request
303   ``fill_req_addr``     24     Fill request
327   ``fill_rsp_valid``    1      Fill return
328   ``fill_rsp_ready``    1      Fill return
329   ``fill_rsp_data``     64     Fill return
393   ``fill_rsp_last``     1      Fill return
====  ====================  =====  ===========================
