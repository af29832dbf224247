========================
sloe-pxp design review
========================

The plan of sloe-pxp was reviewed against the requirements before design work,
by reviewers who had no part in it and were given only the requirements and the
plan. They worked concrete cases through its data flow, limits, errors, resets
and floorplan, recomputed its budgets, and reported only faults that they could
show with a failing case (O for ordinary operation, E for limits and errors, B
for budgets). A second reading of the plan added five cases (R), each of which
was taken through the design as built. F marks a fault of the plan that the
layout found later. The designed ``clk`` tree of section 10.3 was read in the
same way before its first whole build, with its cases worked on trial databases
of it (C). The power changes of section 15 were read in the same way before
their first build, against the requirements and that section, with a replay
after a fill, a stall on the output link, a configuration write in mid-traffic,
each reset alone, scan shift and the B stepping's two changes worked through
the changed RTL (P). No case showed a fault of function. A simulation of the
release 1.1 RTL and the changed RTL side by side under the testbench, in 29
runs of both steppings, found no difference at any output on any clock edge and
none in about 14,000 colour reads and 380,000 bank reads of the lanes that an
issue uses; it is not kept in the repository. The P rows list the weaknesses
that the reading found, and the first build of the changes (run 026) turned one
of them into a fault of the ``mclk`` tree (P5). The fixes are part of the
sloe-pxp specification.

The following table gives each finding with its failing case, its severity,
the fix or the reason for none, and the testbench run, flow check or protocol
model that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 34 22

   * - ID
     - Case
     - Severity
     - Fix
     - Covered by
   * - O1
     - A last stage that misses replays after its fill, and a younger quad that
       hits leaves first. Holding replays back for order instead lets two pairs
       waiting on two lines of one set block each other.
     - Serious
     - A reorder buffer of 16 entries, reserved in arrival order at the first
       issue of a last stage and kept through cancels, replays and split lanes.
       Replays are never held back for order.
     - ``order`` (last-stage miss), ``model/lookup_pipeline.m``
   * - O2
     - At S = 1 each pair wrote both coordinate sets through the single write
       port of each coordinate macro. Pairs entered only every second cycle and
       the rate halved.
     - Serious
     - Only the coordinate sets that the stage words use are written, and
       register 4 only when a stage reads it. At S = 2 with both sets and
       register 4 in use the two write ports are then busy in every cycle, and
       the rate measured 1.871. A two-entry buffer for register-4 writes in the
       input unit restores 2.000.
     - ``workload`` (S = 1, and S = 2 with both sets and register 4)
   * - O3
     - An indirect offset map and its main texture, sampled at the same
       coordinates, fell in the same sets and evicted each other's lines in
       each stage.
     - Serious
     - The set index is XORed with an offset taken from the descriptor number.
     - ``indirect``
   * - O4
     - A config packet between the two pairs of a quad hangs the link.
     - Minor
     - Merged with E2.
     - ``link_errors``
   * - E1
     - The fault of O1, found independently, with the further case of a
       cancelled last stage that returned its output credit while younger
       results held all credits.
     - Serious
     - As O1. An entry is kept through cancels.
     - ``order`` (last-stage miss), ``model/lookup_pipeline.m``
   * - E2
     - A config write after a first pair waited for the open quad to finish,
       while that quad's second pair queued behind the write. ``rast_ready``
       stayed low until reset. A lone second pair had no defined outcome.
     - Serious
     - Config packets come only between whole quads. A protocol error drops the
       open quad or the stray pair, sets ``LINK_ERROR`` and takes the new packet
       as usual.
     - ``link_errors``
   * - E3
     - A memory reset in the middle of a fill let the channel take the rest of
       the old line as the first beats of its next line and mark a tag valid
       over wrong texels.
     - Serious
     - ``mrst_n`` also resets the memory controller's fill port, and
       ``fill_rsp_last`` marks the end of each line.
     - ``mem_reset`` (controller model reset with the block),
       ``model/fill_link.m``
   * - E4
     - The ``clk`` half of the fill channel left reset on a release synchronized
       to ``mclk`` only. Its accept flag could leave reset a cycle before the
       request toggle and lose a request.
     - Minor
     - A third synchronizer brings ``mrst_n`` into ``clk`` for that half, and
       the fill engine sees the channel's reset only through it.
     - ``mem_reset``, the sign-off's clock-domain crossing check
   * - B1
     - With macro rows stacked directly on each other, points over the macros
       lay up to 235 um from the nearest spare cell.
     - Serious
     - An 80 um strip of placeable rows between rows that face away from each
       other, and about 190 spare clusters along the band edges at a pitch of
       150 um or less.
     - ``scripts/check_spares``
   * - B2
     - The combiner band could be reached only around the edges of the core, so
       about 235 nets, the clock tree included, detoured some 0.9 mm.
     - Serious
     - Strip 2 between the upper texel row and colour row B, and a register in
       strip 2 on each signal into or out of the combiner band, with its own
       pipeline cycle.
     - Global-route congestion map, placed timing of the transport paths
   * - B3
     - The bands of the plan added up to 1,299 um, which gave a core of 1.92 : 1
       at 63 % utilization.
     - Minor
     - Each band has its y range on the reference core of 2,490 x 1,560 um.
     - ``scripts/check_floorplan`` (aspect, utilization)
   * - B4
     - ``mclk`` was placed about 650 um west of the fill pins.
     - Minor
     - ``mclk`` and ``mrst_n`` are placed with the fill request and fill return
       pins.
     - ``scripts/check_floorplan`` (pin order)
   * - R1
     - Three pairs, each needing several lines of the same sets, have their
       fills served in request order and evict each other's lines before they
       replay. None of them ever completes.
     - Serious
     - Fill owner protocol. Only the owner causes fills, it takes its lanes one
       at a time and keeps those completed, and ownership passes in
       round-robin order.
     - ``order`` (three-pair livelock), ``model/lookup_pipeline.m``
   * - R2
     - A slot released when its last stages first issued could be given to a
       new quad whose rasterized colour overwrote register 4 before a replayed
       last stage of the old quad had read it.
     - Serious
     - A slot is released only after both pairs' last stages have completed in
       both lanes and passed C1.
     - ``order`` (16 busy slots, register 4)
   * - R3
     - The asynchronous assertion of one reset changed the outputs of the fill
       engine or the channel's ``clk`` half between edges, while the other
       side, on the same clock and out of reset, was sampling them. Each side
       also cleared its own boundary flops synchronously from a reset that
       falls asynchronously, so they could take the old or the cleared value
       independently. A memory reset before the last beat could then leave a
       valid tag over a stale beat.
     - Serious
     - Each side clears its boundary flops from a copy of its own reset that
       is retimed on assertion as well as release, and takes the other
       side's copy through a ``sync_bit`` of its own, so the boundary signals
       change only on ``clk`` edges and each side's flops clear on one edge
       (specification, section 6). On the placed design and on run 030's
       routed A stepping no flop that takes either reset as data feeds the
       other side, against 35 flops for ``rst_n`` and 8 for ``mrst_n``
       before, and no data pin of the running side sees either reset through
       logic.
     - ``scripts/check_reset_boundary.tcl`` (``core_reset_flops``,
       ``memory_reset_flops``, ``core_reset``, ``memory_reset``) and its
       bad case; testbench runs ``core_reset``, ``mem_reset``
   * - R4
     - The timing sign-off of A does not cover the paths that the B changes
       activate. With the rounding input tied low its carry path is untimed, and
       the range flag nets end at no flop.
     - Serious
     - The B paths are timed before A tapes out, with the rounding input
       analysed at 0 and at 1 and the range flag nets constrained as flop
       inputs, and both ECOs are routed and timed on the A database.
     - ``scripts/check_b_paths.tcl`` on the routed design of run 013
       (rounding path +2.261 ns at 1 and +2.301 ns at 0, range status
       +6.405 ns); both ECOs routed on run 016's database and timed by B's
       sign-off (C3 stage +1.993 ns with ``ROUND`` at 1, range flag
       +2.718 ns, specification, section 13)
   * - R5
     - When half of a quad replays a stage that the other half has completed, a
       written flag set by that other half makes the replay read the slot's
       stale colour word in place of ``INIT[r]``.
     - Serious
     - The initial-value rule is decided from the stage words alone. Stage n
       reads ``INIT[r]`` unless a stage before n has DEST = r.
     - ``order`` (half-quad replay with ``INIT``)
   * - F1
     - Found at global routing: with the coordinate row centred, the centre
       channel met the south band through a 60 um mouth, and nets between the
       south band and the filter band crossed macros instead. 8,365 overflow
       remained after five iterations.
     - Serious
     - Each coordinate macro moved under the outer banks of its lane, and the
       colour rows' channels widened to the width of their ends. No overflow
       after 16 iterations.
     - Run 008 (global route)
   * - F2
     - Found on run 016's routed layout: clock nets with pins on both sides of
       a macro row were routed round the row, up to eight times their length.
       A gate 190 um from its branch's first buffer across a texel row took
       1.1 ns, and the ``clk`` sinks spread over 1.524 ns.
     - Serious
     - Gate copies by slab between macro rows, gates moved beside their
       branch's first buffer, SRAM clock buffers fed from their own slab, clock
       nets above the leaves on Metal4 and Metal5, copies of at most 16
       registers, and a trim of early leaves with delay cells.
     - Runs 017 (trials), 018 and 019: routed skew 0.591 ns in run 018 and
       0.398 ns with the trim in run 019, whose latest sink is at 2.603 ns;
       skew and insertion still above 0.35 and 2.5 ns, open
   * - F3
     - The flow's estimate after global routing read setup 1.5 ns kinder than
       sign-off (run 016), so each repair before routing aimed short.
     - Serious
     - Layer parasitics fitted to the sign-off extraction of run 016 and a
       setup repair margin of 0.15 ns. Run 016's global routes then read
       -2.945 ns against sign-off's -3.020 ns.
     - 016 RC measurement; run 018 (global route -0.37 ns, sign-off +0.168 ns)
   * - F4
     - The tag compare's cone of 6,042 cells spread over 1,160 x 356 um and
       ended four of the five worst paths of run 016.
     - Serious
     - Timing-driven global placement, and buffering of long one-load nets on
       failing paths after placement. The cone's paths met at placement.
     - Runs 017 (trials) and 018 (setup met at sign-off)
   * - F5
     - A flop placed beside its two loads, 430 um and a macro row away from the
       gate that drives its input (``u_config.uses_set[0]``), left a one-load
       net of 462 fF and 5.9 ns of slew after routing.
     - Serious
     - The estimate now sees such nets at their routed capacitance, so the
       global-route repair buffers them.
     - Run 018 (sign-off ``electrical`` 19 of 19)
   * - F6
     - The repair on the detailed routes rewired 5,242 nets and made setup
       worse by 1.6 ns once extracted again (run 013).
     - Serious
     - A scripted ECO stage on the routed database that reads sign-off's
       parasitics and changes only the failing paths' cells and nets.
     - ``runs/016-route-eco.rst`` (-3.020 to -1.285 ns on run 016); run 019's
       ``make signoff``, whose one round sized up the driver of its only
       capacitance miss and left sign-off's setup, hold and slew met
   * - F7
     - The specification derived a 2,688.48 x 1,682.10 um outline from the
       first synthesis, while the flow builds 2,774.40 x 1,735.02 um.
     - Minor
     - The derivation starts from the floorplan of the frozen RTL.
     - Specification, section 12; floorplan check
   * - F8
     - CI took 21 minutes against the 20-minute aim, most of the flow's part in
       resizing and detailed placement.
     - Minor
     - CI stops the flow at global placement.
     - CI rehearsal in a clean clone with an empty HOME
   * - F9
     - Found on run 019's range ECO: the detailed router moved an untouched
       net of A (``u_texture.p4_rgb565``), whose Metal3 run then had 283.9
       times its gate area against the limit of 200, and the ECO failed its
       antenna check.
     - Serious
     - The ECO destroys the wires of every net that its antenna check names
       and routes them again, in up to two passes, with no new cell.
     - A copy of run 019's database: 0 antenna and 0 routing violations after
       one pass. Run 021, a whole B build: the same net over the rules, cleared
       in one pass
   * - C1
     - The project's clock check stopped with EST-0005 on the tree stage's
       own database, which holds route guides but no routes, so the tree
       could be judged on trial databases only.
     - Minor
     - The check routes such a database again with the routing stage's
       layers and capacities before it estimates the parasitics.
     - The check on run 022's tree stage (``clk`` 2.008 to 2.292 ns, PASS) and
       on run 021's (3.029 ns and 0.491 ns, FAIL)
   * - C2
     - Every copy of a clock gate stays on the original gate's enable and
       test-enable nets. At the tree stage of run 022, 39 of those nets had
       more than the kit's 8 loads (33 at most), a test-enable pin saw
       18.69 ns of slew against 2.51 ns, and an enable path missed setup by
       0.45 ns.
     - Minor
     - None in the tree stage. The routing stage's repair buffers these nets
       on the global routes, as in run 021.
     - Run 023's routing stage (``repair_design`` on the global routes found
       40 fanout, 102 slew and 85 capacitance violations and inserted 313
       buffers), and sign-off's ``electrical`` on run 023
   * - C3
     - The derivation table of section 10.3 summed to 1.67 ns and stated
       1.97 ns, and left out the wires between the quadrant, region and local
       taps, which the trial timed at 0.42 to 0.55 ns and 0.31 to 0.45 ns.
     - Minor
     - Each stage is timed at the load of its net's wire and pins, with the
       slew of the stage above and the wire's Elmore delay. The path sums to
       2.27 ns and leaves about 0.2 ns of the limit.
     - Specification, section 10.3, against the tree stage's latest sink at
       2.292 ns
   * - P1
     - The ``core_reset`` and ``range`` runs read no colour copy, so a colour
       read in the first cycles after ``rst_n`` with the new copy tables is
       not reached by a test.
     - Minor
     - None in the design. The tables are cleared by ``core_rst_n`` to the
       values that all-zero stage words give, and follow the stage words one
       cycle after reset. The locked testbench stays as it is, and a second
       testbench of the same top covers the case.
     - ``reset`` runs of the colour copy testbench, which also fail with
       tables three cycles late (``tests/cases/colour_tables_late.patch``).
       The first colour read after a reset waits for the fill of the first
       line
   * - P2
     - No check looks at the colour copies' reads directly, as the texel
       banks' F0 assertion does. A mutant that drops ``SEL_D`` from the X read
       decision was caught by only 2 of the 12 runs (``wrap`` and ``random``
       at seed 2), and sign-off's draw leaves the mutant that stuck bit 0 of
       ``sel_c`` in the Y decision as a survivor: it adds copy-B reads whose
       data no operand takes, which no output can show.
     - Minor
     - None in the design. The colour copy testbench passes each colour
       operand straight to the result, so that a read left out shows at the
       output. Survivor 3 stays, listed in the README.
     - ``mutants`` (bars met, survivor 3 named); the three runs of the colour
       copy testbench, which all fail with ``SEL_D`` left out
       (``tests/cases/colour_x_read_without_sel_d.patch``)
   * - P3
     - Sections 3.2, 4.2, 9.3 and 15.2 still described release 1.1's texel
       reads, colour writes and gated groups.
     - Minor
     - The sections describe the changed enables and the three new gated
       groups.
     - Specification
   * - P4
     - ``eco/range.patch`` applied to the changed ``texture_unit.sv`` at an
       offset of 33 lines.
     - Minor
     - The patch is written again from the changed files with the same
       content.
     - ``make rtl-b`` applies both patches without offsets
   * - P5
     - The ``mclk`` FIFO's new gates sit in the tree builder's ``mclk`` tree,
       where the argument that a gated unit keeps a sink's depth does not
       hold. Run 026 showed it: no buffer below the 60 gate copies, fanout 16
       and 32 against 8, 552 ps of slew at the FIFO's clock pins and 0.357 ns
       of ``mclk`` spread against 0.35 ns.
     - Serious
     - The ``mclk`` tree is built from the designed tree's units: two leaves
       beside each gate copy, matching ``buf_2`` units over the ungated
       registers, and taps of at most eight up to one root (specification,
       section 10.3). The stock tree builder is no longer run.
     - Run 027: largest ``mclk`` fanout 8, worst ``mclk`` clock-pin slew
       94.9 ps on the routed layout, spread 0.178 ns at the tree stage
   * - P6
     - The range ECO finds the ``STATUS`` write decode by the structure of the
       ``LINK_ERROR`` clear in A's netlist, which is synthesized again.
     - Minor
     - None needed. On run 026's netlist the ECO found the decode and cluster
       ``spare_02_06`` 38.2 um from it, with 11 spare cells, and the
       rounding ECO one.
     - B's ECOs on run 026's database
   * - P7
     - Each of the 16 flag gates of the reorder buffer covers two flops, so
       its saving is doubtful.
     - Minor
     - Kept. In run 026 the 16 gates take 0.036 mW, open in 2 % of the
       cycles, and stop 32 flops that cost about 0.16 mW on a free clock.
     - Power breakdown of run 026
