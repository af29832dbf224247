003 Setup repair after placement
================================

Run 002 left setup unrepaired until the clock tree. A hook after detailed
placement now runs ``repair_timing -setup`` with ideal clocks and legalizes
again. It took 470 s and stalled at -1.862 ns (the flow's SDC) after about
1,400 moves. Read with the functional SDC at the slow corner::

    clk   worst setup slack   -2.116 ns
    mclk  worst setup slack    0.800 ns
    TNS   -1487.904 ns
    2426 failing endpoints in 66 groups

Two causes remained. Most worst paths still carried 3 to 5 ns of buffers,
because the stock ``repair_design`` meets the kit's fanout limit of 8 with
chains of ``sg13g2_buf_1``, each driving seven loads and the next buffer. The
fill FIFO's read select passed six of them on its way into
``u_texture.u_fill_engine``, and the core reset passed nine, which failed
recovery at -1.090 ns. The rest is logic depth of 19 to 35 levels, listed by
unit in the placed timing report for the RTL.

Gain buffering (``repair_design -pre_placement``) ahead of the stock repair
builds balanced trees instead. Tried on the globally placed database, before
any setup repair:

==================================  ===========  ===========
Figure                              Stock        Gain first
==================================  ===========  ===========
Worst setup slack                   -13.590 ns   -12.060 ns
TNS                                 -7609 ns     -3463 ns
Core reset recovery, worst          -1.26 ns     +1.57 ns
Fill FIFO to fill engine, worst     -3.88 ns     +0.70 ns
Cells                               83,438       82,922
==================================  ===========  ===========

It is now a hook before the stock repair (run 004). The early sign-off run
passed lock, sdc, constrained and exceptions on this database once the scan
inputs took a ``set_max_delay`` bound, for SIGNOFF PARTIAL.
