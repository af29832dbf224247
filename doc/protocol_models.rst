=================
Protocol models
=================

The miss, fill and replay protocol of the texel cache is checked with two
Murphi models, run by the rumur model checker. The fill link model
(``model/fill_link.m``) follows the messages between the fill engine, the two
halves of the fill channel and the memory controller's fill port under both
resets. The lookup pipeline model (``model/lookup_pipeline.m``) steps the
pipeline from the pick in P0 to the result in P5 one ``clk`` cycle at a time,
with the scoreboard, tags, fill owner, want bits and reorder buffer. Both are
sized at the smallest point at which requests collide. The protocol itself is
given in sloe-pxp specification, sections 5 and 6, and its effect at the ports
in sloe-pxp interface, sections 6 to 8.

1 Fill link model
=================

1.1 Parties
-----------

The model has four parties. The following table gives their clock, their reset
and the state they keep.

=====================  =====  ====================================  ===============================================
Party                  Clock  Reset                                 State
=====================  =====  ====================================  ===============================================
Fill engine            clk    ``rst_n``                             Tags, want bits, line being filled, beat count
Channel ``clk`` half   clk    ``mrst_n`` through its synchronizer,  Request toggle, acknowledge copy, held address,
                              ``rst_n`` as a synchronous clear      line-in-flight and drop flags, FIFO read side
Channel ``mclk`` half  mclk   ``mrst_n``                            Request toggle copy, acknowledge toggle, FIFO
Memory fill port       mclk   ``mrst_n``                            Line being returned, next beat
=====================  =====  ====================================  ===============================================

A pair's miss is an event that sets a want bit. The engine asks for a wanted
line, the request toggle crosses to ``mclk``, the ``mclk`` half presents it to
the port and returns the acknowledge toggle, and the port returns the line's
beats into the FIFO. Each toggle copy and each FIFO transfer is a separate
step, so every delay and every interleaving of the two clocks is covered.
Reset assertion, reset release of each party and release of the ``mrst_n``
pin are steps of their own.

1.2 Properties
--------------

The following table gives the properties.

==========  ======================================================================================
Class       Property
==========  ======================================================================================
Ownership   The FIFO and the port hold beats of one line only. A request reaches ``mclk`` only
            when the port is idle and the FIFO is empty. The engine fills only the line in flight.
Messages    A beat that arrives with no line in flight, or while the engine expects none, is an
            error. The port's address must be held by the ``clk`` half at the handshake.
Data        The engine takes only beats of its own request, never one of an older line.
Order       Beats arrive in order, and the last flag comes with the last beat of the count.
Deadlock    From every state, a state can be reached with no resets left, every party out of
            reset, nothing in flight and every wanted line valid.
==========  ======================================================================================

The data check uses a checker bit on every beat and on the port. When the
engine makes a request, every beat still on the link loses the bit.

1.3 Decisions
-------------

The following had to be decided to write the model.

* ``mrst_n`` puts both channel halves and the port into reset in one step,
  and each of them leaves reset on its own. The ``clk`` half's copy of the
  reset is retimed, and it closes the half to the engine before any effect of
  the ``mclk`` half's reset can reach it, so a beat that the engine takes in
  that window is one that arrived before the reset. The engine sees the
  channel's reset two ``clk`` edges later. Nothing can pass between the two in
  that window, so the model abandons the engine's line in the same step.
* The core reset reaches the channel as a clear that sets the drop flag when a
  line is in flight, from the toggle until its last beat. The toggles, the held
  address and the FIFO keep running. A request that is already in the crossing
  when ``rst_n`` asserts still reaches the memory controller, and its whole
  line is then dropped.
* A new request waits both for the acknowledge toggle and for the last beat of
  the line before.
* The port takes a new request only after the last beat of the previous one.
* When the channel's ``clk`` half enters reset, the engine abandons its line
  and keeps its want bits, so the line is requested again after the release.

1.4 Sizes and results
---------------------

The model runs with two lines, three beats a line, a FIFO of two entries and
up to four reset assertions in any order. The following table gives the run.

=====================  ==========  ===========  ========
Run                    States      Rules fired  Time
=====================  ==========  ===========  ========
``fill_link``          3,114       11,733       < 1 s
=====================  ==========  ===========  ========

No error was found. The reset of the memory port by ``mrst_n`` (design
review, E3) and the drop of a cancelled line up to ``fill_rsp_last`` are each
needed, and either one left out gives a counterexample (section 4).

1.5 Left out
------------

The Gray-coded FIFO pointers and the two-flop synchronizers are abstracted to
a queue and to one-step copies with any delay. Data values, the 32 beats and
the 16 write cycles, tag sets and eviction are not modelled. The engine takes a
beat whenever the FIFO has one, and its stalls are covered by the channel
taking beats at any time.

2 Lookup pipeline model
=======================

2.1 Cycle
---------

One rule is one ``clk`` cycle. Within it, a slot whose colour reads are done is
freed, the head of the reorder buffer may leave, the result in P5 updates the
scoreboard, the entry in P4 compares its tags or writes the banks, the pipe
advances, and P0 either picks a context or gives its slot to a fill write.
The pick and its eligibility use the state from the start of the cycle, as the
registers would. No bypass is modelled beyond this.

The pick is free among the eligible contexts, so every scheduler policy is
covered, but the scheduler never idles while a context is eligible. Quad
arrival, fill data arriving, the channel becoming ready, the blender's ready,
and the two resets are choices made at any cycle.

2.2 Tables
----------

The following table gives the state that the model keeps.

====================  ===============================================================================
Table                 Content
====================  ===============================================================================
Scoreboard            Per context: empty, ready, in flight, parked or finished, stage, lanes done,
                      want bit, reserved flag, arrival age, fills counted since it first owned
Slots                 Countdown from the last compare to the release, 2 cycles
Fill owner            Owning context or none
Tags                  Per set: valid and line
Fill engine           Idle, waiting for data, or writing, with set, line and write cycles issued
Pipe                  P1 to P5: a lookup (context, lanes, split flag, hits, first missing tile), a
                      fill write cycle (first, last), or a bubble
Reorder buffer        Entries in reservation order: context, age, lanes written
Checker               Line held by each set's banks, progress flag, reset budget
====================  ===============================================================================

2.3 Sizes
---------

The model has two quads of two pairs each, so four contexts, with two lanes,
two sets, three candidate lines per set, two stages, a reorder buffer of two
entries, two write cycles a fill and one reset a run. A lane needs one or two
tiles. Footprints are fixed for a run, and three runs cover three patterns.
The following table gives them.

========  ==============================================================================
Scenario  Footprints
========  ==============================================================================
0         Pairs A, B and C each straddle sets 0 and 1 on lines of their own, six lines
          in all (design review, R1). Pair D shares A's line in set 0 and B's in set 1
1         The two lanes of every pair need different lines of one set, swapped in the
          last stage. One pair needs four lines, two in each set
2         Every pair shares one line in the first stage. In the last stage the two
          lanes of a pair need different lines of set 1
========  ==============================================================================

2.4 Properties
--------------

The following table gives the properties.

==========  ======================================================================================
Class       Property
==========  ======================================================================================
Ownership   A fill in flight is for a tile of the owner's current stage. The owner wants its
            line. A lookup or a result belongs to a context in flight, so no replay reads a new
            quad's data. A write cycle reaches P4 only during a fill.
Data        A lane that hits reads banks that hold exactly the lines of its tiles.
Order       Reorder-buffer entries are in arrival order, and the entry that leaves is the oldest.
Deadlock    From every state after the last reset, a lane completing, a pair leaving, a fill
            completing or an empty block can be reached.
Livelock    A context completes its stage within 4 fills from the time it first owns the fill.
==========  ======================================================================================

The deadlock property is weaker than "every quad leaves", and it is enough.
A pair that can never complete blocks every younger last stage through the
reservation order, and then no lane can complete at all. Fills that complete
without a pair completing raise the fill count of the owner until the livelock
check fails. States before the last reset are not checked for deadlock,
because each has a copy after a reset in the first cycle.

2.5 Decisions
-------------

The following had to be decided to write the model.

* The fetch F0 is the P4 cycle of the pick. A fill write cycle travels the pipe
  in place of the skipped pick and writes the banks in its P4, so lookups and
  writes reach the banks in pick order.
* The tag of the set is cleared by the first write cycle in P4 at the latest.
  The tag is written valid, and ``wake`` pulses, in the P4 of the last write
  cycle, so a lookup one cycle behind it hits.
* A context whose miss result reaches P5 in the cycle in which its line turns
  valid is woken with the others. The opposite choice was also run, in a
  version of the model that woke only the new owner at a hand-over, and it
  passed, because that context is never the owner and a hand-over wakes it.
* Every hand-over of ownership to a waiting context pulses ``wake``.
* After a memory reset, ``wake`` pulses when the channel can take a request
  again. The owner replays, misses, and requests the line again.
* An owner that misses while a fill is in flight requests nothing. The fill in
  flight is its own and will wake it.
* Whether an issue covers one lane or both is fixed at the pick. A context that
  becomes owner while its issue of both lanes is in flight takes that result
  whole, and requests its first missing tile, lane 0 first.
* A last stage reserves its entry at the pick, from the occupancy at the start
  of the cycle. An entry that leaves frees its place for the next cycle.
* A pair's next stage is eligible from its P5 result. The register hold of six
  cycles between stages is not modelled.
* A core reset clears the whole model. The channel then takes no request for
  any number of cycles, which stands for the drop of the cancelled line.
* A memory reset removes the write cycles still in the pipe. The tag stays as
  the write cycles before them left it.

2.6 Sizes and results
---------------------

Each run uses one thread, and the four runs of ``make model`` go side by side.
The following table gives the results.

======================  ==========  ===========  ========
Run                     States      Rules fired  Time
======================  ==========  ===========  ========
Scenario 0              2,359,958   5,750,731    93 s
Scenario 1              3,934,368   9,329,886    172 s
Scenario 2              248,464     547,496      8 s
======================  ==========  ===========  ========

No error was found, and ``make model`` takes about 3 minutes on four cores.
The fill count that a stage needs at most was found by lowering the bound
until the check failed. It is 2 in scenario 0, 4 in scenario 1 and 3 in
scenario 2. Scenario 2 needs one fill more than its two lines, because the
owner's first fill is for lane 1's line when lane 0 hits, and it evicts lane
0's line of the same set.

With a reorder buffer of three entries, scenarios 0, 1 and 2 reach 5,338,879,
7,763,178 and 563,438 states with no error in the safety properties. The
deadlock property was not run at that size, because it runs past five
minutes.

2.7 Left out
------------

Texel and colour values, the colour file, configuration and status packets
are not modelled. The initial-value rule
(design review, R5) is not needed, because no register values are modelled.
The hazard it guards against, a replay that reads a new quad's data, is
covered by the ownership check on every lookup. A lane uses one or two tiles
of two sets, not four of sixteen, and a fill has two write cycles, not
sixteen. The fill link is reduced to a ready flag and a data-arrival event.
There are two quads, not sixteen, and the reorder buffer has two entries, not
sixteen. A quad arrives whole, into the lowest free slot. A run has one
footprint pattern and at most one reset.

3 Findings
==========

Each rule below was left out of the model in turn. The following table gives
the fault that the model then finds and the rule that prevents it.

===  ================================================  ==================================================
No.  Fault                                             Rule
===  ================================================  ==================================================
1    A hand-over to a parked context wakes nobody, so  The hand-over pulses ``wake``
     the new owner never replays and every pair
     hangs behind it
2    A memory reset that abandons the fill wakes       ``wake`` pulses when the channel can take a
     nobody, so the owner and the waiting pairs        request again
     hang
3    A tag left valid while a fill overwrites its set  The tag is cleared by the first write cycle at
     lets a lookup hit on a part-written line          the latest
4    A core reset while the request toggle is in the   The drop covers the line from the toggle on, and
     crossing leaves a line on the link that the       the request still reaches the memory controller
     channel no longer expects
===  ================================================  ==================================================

Rule 1 belongs with the ownership rules of sloe-pxp specification, section
5.2, rule 3 with the fill writes of section 5.3, and rules 2 and 4 with the
resets of the fill channel in section 6.

The runs also confirm the fixes of the design review. The three-pair livelock
(R1) does not occur while the owner keeps ownership until its stage is done,
and it returns at once when ownership passes on after every fill. A memory
port that ``mrst_n`` does not reset (E3) breaks the one-line property of the
link.

4 Testbench cases
=================

Each counterexample is kept as a bad input with the test cases and becomes a
case of the top-level testbench. In a case below, pairs A and B form one quad
and C and D the next. Tile TA0 is a tile of pair A in set 0, and so on. Every case
begins with a cold cache and ends by checking that every pair leaves in
arrival order with the reference model's pixels.

4.1 Hand-over to a parked owner
-------------------------------

1. Send a quad of one stage whose pair A samples across the corner of TA0 and
   TA1 and whose pair B samples across TB0 and TB1, in the same two sets.
2. Answer each fill request after a few hundred ``mclk`` cycles.
3. Expect A's two lines to be requested, then B's two lines, and both pairs on
   the blender link. After A's last fill, A replays its lanes one at a time
   while B's single replay misses and parks, so B is parked when ownership
   passes to it. Without the hand-over wake, no request follows A's lines.

4.2 Memory reset during a fill
------------------------------

1. Send quads A, B and C, D that all miss, as in 4.1.
2. Assert ``mrst_n`` for a few cycles after a ``fill_req`` handshake, once
   before the first beat and once after beat 12, with the memory model reset
   with it.
3. Expect ``fill_req_valid`` and ``fill_rsp_ready`` low during the reset, the
   same line requested again after the release, and every pair leaving.

The fill link model shows that a memory model left out of the reset would
still be returning the abandoned line when the line is requested again.

4.3 Lookup during a fill of its set
-----------------------------------

1. Warm line L of one set with quad A, B.
2. Send quad C, D of eight stages, where every stage of C samples L and D
   samples another line M of the same set, so that D owns the fill of M.
3. Return the 32 beats of M slowly, with ``fill_rsp_valid`` low between beats,
   so that lookups of C fall between the first and the last write cycle of M.
4. Expect C's pixels from L and D's from M. A lookup that hit on L during the
   write cycles would read texels of M.

4.4 Three-pair livelock
-----------------------

1. Send quads whose pairs A, B and C each straddle two tiles in sets 0 and 1,
   six lines in all, and whose pair D shares A's line in set 0 and B's in set 1.
2. Expect at most two fill requests while each pair owns the fill, and every
   pair leaving.

4.5 Last stage ahead of older pairs
-----------------------------------

1. Send quad A, B of two stages whose first stages miss on one shared line,
   then quad C, D whose first stages hit that line once it has arrived.
2. Expect the last stages of C and D to wait until A and B have reserved their
   entries, and output in the order A, B, C, D.

4.6 Core reset with a request in the crossing
---------------------------------------------

1. Cause a miss, and assert ``rst_n`` before ``fill_req_valid`` rises. Repeat
   with ``rst_n`` asserted in each ``clk`` cycle from the miss to the rise of
   ``fill_req_valid`` in a run without the reset.
2. Expect ``fill_req_valid`` to rise once for that line. Return all 32 beats.
3. Release ``rst_n`` and send a quad that misses in the first cycle after the
   release. Expect every beat to be taken, no new request before the beat with
   ``fill_rsp_last``, and the new line requested after it.

5 Running the models
====================

``make model`` builds and runs every model, and its bad inputs, under
``build/model``. It needs the rumur package, and it compiles each checker with
``cc -O2 -mcx16 -pthread``. A run fails on any error, on a crash and on a
time-out of five minutes. Every bad input is a ``sed`` script in
``tests/cases/model_*.sed``, which names the model it changes and the
property that must fail. A bad input passes only when its run stops on that
property. The following table gives the bad inputs.

===========================  ===============  ==========================================
Bad input                    Model            Fails on
===========================  ===============  ==========================================
``model_owner_not_woken``    lookup pipeline  Deadlock (finding 1)
``model_abort_not_woken``    lookup pipeline  Deadlock (finding 2)
``model_late_invalidate``    lookup pipeline  Data (finding 3)
``model_owner_per_fill``     lookup pipeline  Livelock (design review, R1)
``model_fill_by_any``        lookup pipeline  Ownership
``model_reserve_any_order``  lookup pipeline  Order
``model_line_not_dropped``   fill link        Unexpected beat (finding 4)
``model_port_not_reset``     fill link        Ownership (design review, E3)
===========================  ===============  ==========================================
