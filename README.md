# sloe-pxp

sloe-pxp is the pixel combiner and texture unit of a handheld console graphics
chip, in IHP SG13G2. It takes pixel pairs from the rasterizer, runs every quad
through up to sixteen configured stages, each of which samples a bilinear
texel through a 4 KB texel cache and computes d + lerp(a, b, c) on signed
11-bit channels, and sends finished pixel pairs to the blender. Two pixel
lanes give a peak of two pixel stages per 135 MHz cycle. The block is flat,
one level named `sloe_pxp`, with 16 SRAM macros of the kit, so no timing
across levels is reported.

![Routed design](runs/routed.png)

The picture shows the routed design of A in run 030 (`base_eco2`): the macro bands from
south to north (coordinate macros under the outer texel banks, two texel
rows, two colour rows), the spare-cell clusters in red along the band edges,
the root, quadrant, region and local taps of the `clk` tree in green, and
every pin on the south edge.

## Targets and results

Release 1.1 gives the figures of run 024: one `make signoff FLOW_CORES=10
SIGNOFF_JOBS=6` from a clean checkout of commit 0425e42, which ended
`signoff: PASS, 9 of 9 steps` after 4 h 10 min (`runs/024-release.rst`). It
built A to GDS with the designed `clk` tree of the specification's section
10.3 and two repair rounds on the routed database, cut B from it by the two
metal ECOs, and ran both sign-offs, the project's checks, the gate-level
benches, the base-layer XOR and the hand-off views of both steppings; then
`signoff run --release` on each. Every database it wrote equals run 023's,
checksum for checksum, so the detailed records of run 023
(`runs/023-release.rst`) hold for it. The RTL is that of commit cffe4d5,
frozen. Runs are listed in `runs/runs.csv`. Release 1.0 (run 021, tag v1.0)
had the stock tree, which missed the clock limits.

| Target | Specification | A | B |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks; `--release` SIGNOFF PASS, 30 checks | SIGNOFF PASS, 30 checks; `--release` SIGNOFF PASS, 31 checks |
| Core clock `clk` | 135 MHz, slow corner, 0.22 ns setup uncertainty, 5 % OCV | setup +0.310 ns, every corner and mode met | `slack` 39 of 39 |
| Memory clock `mclk` | 100 MHz, 0.3 ns setup uncertainty | met, in the same `slack` items | met |
| Hold, every corner | no negative slack, 50 ps uncertainty | +0.022 ns (fast corner) | +0.023 ns |
| Slew, capacitance, fanout | Liberty and SDC limits, fanout 8 | `electrical` 19 of 19 | 19 of 19 |
| Clock slew | 150 ps at the clock pins, typical corner | 122.8 ps | met (`clocks` 16 of 16) |
| Clock tree | insertion 2.5 ns, skew 0.35 ns (specification, section 12) | `clk` 1.770 to 2.050 ns, 0.279 ns of skew, SRAM pins at 1.773 to 1.880 ns; `mclk` 0.705 to 0.868 ns, 0.163 ns (project check, flow extraction); 3,849 tree cells, 325 of them delay cells | the same tree (`frozen` 11 of 11) |
| Equivalence | netlist against synthesis and RTL | `equiv` 6 of 6, `rtl` 7 of 7 | `equiv` 6 of 6, `rtl` 7 of 7 against the patched RTL |
| Throughput | at least 1.9 pixel stages per cycle | 2.000 (bench `workload`) | 2.000 |
| Outline | 1.6 to 1 at 52 % starting utilization with spares; die 4.99 to 5.19 mm2 | 1.599 to 1, 52.1 %, die 5.090 mm2 | unchanged (`frozen`) |
| Pins | every interface on the south edge in the written order | 393 of 393 in order | unchanged |
| Routing, DRC and LVS | no DRC, the kit's decks with the density rules, no waiver | `routing`, `antenna`, `drc` 3 of 3, `lvs` 11 of 11 | `routing`, `antenna`, `drc` 3 of 3, `lvs` 11 of 11 |
| Static IR drop | within 3 % per rail | VDD 0.137 %, VSS 0.209 % | `ir` 2 of 2 |
| Power | 133 mW or less on the workload, typical corner (`[[goal]]` on `power_mw`, release 1.2) | release 1.1: **148.4 mW**, 31.6 mW of it in the clock (run 021: 201.5 and 83.9 mW); the power changes in run 027 after one repair round: 123.1 mW; run 028 after two rounds: 123.1 mW (A, summed from sign-off's instance table), not signed off; runs 030 and 032 (changed fill boundary): 119.5 mW, A signed off, goal met | release 1.1: **148.5 mW**; run 032: 119.5 mW, B signed off, goal met |
| Spare cells | at least 3 % of cell area, 150 um from every core point | 3.37 %, 126.3 um for every type | 12 of them used |
| Scan | full scan, clock gating, 8 chains | 8 chains of 11,734 flops, each flushed in the routed netlist | each flushed in B's routed netlist |
| Gate level | bench on both netlists, no unknown control output after reset | `gatesim` 24 of 24; four-state reset bench passes, SRAM ports idle in core reset | 24 of 24; reset bench passes |
| Mutants | every mutant of sign-off's draw caught | `mutants` 2 of 2, mutant 93 caught | 2 of 2, mutant 93 caught |
| B stepping | two metal-only ECOs of at most 30 spare gates, base layers equal | B paths kept: rounding +2.596 ns at 1 and +2.571 ns at 0, range flag +5.802 and +5.603 ns, status +6.077 ns | rounding 1 spare cell, range flag 11; XOR 0 of 12 base layers differ; `frozen` 11 of 11 |
| Hand-off views | GDS, LEF, Liberty at three corners, netlist, SPEF, SDC, each read back | built, 22 read-back checks passed | built, 22 passed |
| Size | planned 32,000 instances | 67,391 cells at first synthesis (ABC buffers aside, run 002) | |

Figures in bold miss their target.

## Status

Release 1.2 is in progress and not signed off. It recovers power at the
workload (specification, section 15): colour copies read and written only
where a later stage uses the word, texel banks read only for lanes that
complete in stages that use their texel, and clock gates on the reorder
buffer, the fill engine's buffers and the `mclk` FIFO. `runs/025-power-breakdown.rst`
breaks release 1.1's 148.4 mW down (`make power`).

The first build of the changes (run 026) found two faults in the `mclk`
FIFO's gates, both fixed (d60a155, d082f53), and run 027 found a hold miss
that the repair rounds left, also fixed (c308c6b).

Run 028 is the release run of release 1.2: one `make signoff FLOW_CORES=14
SIGNOFF_JOBS=7` from a clean checkout of commit ee202f7, started at 03:43
(`runs/028-release.rst`). Its first repair round left no hold miss, and the
second left nothing to repair. A's sign-off passed every check that had
ended when this was written, `slack` 39 of 39 included, with setup +0.311 ns
and hold +0.004 ns at the fast corner; its `drc`, B's sign-off, both release
runs and the power breakdown had not ended. B's metal ECOs, both gate-level
benches, A's layout checks and hand-off views and the base-layer XOR passed.
Release 1.2 is therefore not yet signed off and has no tag.

The fill boundary changed after run 028 (commit 60930e8, design review R3,
specification, sections 6 and 14). Each side of the boundary between the fill
engine and the channel's `clk` half had still cleared its own boundary flops
synchronously from its own reset as that reset asserted asynchronously. Each
now clears them from a copy of its own reset that is retimed on assertion as
well as release. The locked testbench passes its twelve runs on the changed
RTL with the workload at 2.000 pixel stages per cycle, B's bench and the
colour copy bench pass, and sign-off's `lock`, `design`, `bench`, `coverage`
and `mutants` pass with the same survivor (mutant 3). The widened
`scripts/check_reset_boundary.tcl` lists 35 flops that take `rst_n` as data
and feed the channel and 8 that take `mrst_n` as data and feed the engine on
the RTL before the change, and none after. Run 029 (`runs/029-fill-boundary.rst`)
laid the changed RTL out from a clean checkout of 60930e8 up to the first
repair round. Run 030 (`runs/030-fill-boundary-signoff.rst`) is `make
signoff FLOW_CORES=8 SIGNOFF_JOBS=6` in a clean checkout of 989f1f4 on a copy
of run 029's build folder: the flow's content stamps matched run 029's up to
the routed database, so it began at the repair rounds. Two rounds left
nothing to repair, and the antenna step of the first mended the net
(net34685) that the flow's antenna passes had left. A (`base_eco2`) is
signed off: SIGNOFF PASS, 29 checks, with setup +0.340 ns, hold +0.018 ns
at the fast corner and 119.5 mW on the workload, within the `power_mw` goal
of 133 mW. A's layout checks, gate-level benches and hand-off views passed.
B's range ECO then stopped on one net over the antenna rules, so that `make
signoff` ended `signoff: FAIL, 6 of 11 steps failed`. With the ECO's
antenna load (3485bd7, specification, section 13.1), B's steps of
`scripts/signoff.sh` ran again by hand in the same checkout, moved to
3485bd7, on the same build. B's layout then passed with 1 spare cell for
the rounding and 12 for the range flag, the base-layer XOR found 0 of 12
layers different, B's gate-level benches and hand-off views passed, and B's
sign-off passed every check but `drc`, which had not ended when the runs were
stopped at 06:35.

Run 031 (`runs/031-clean-checkout-signoff.rst`) is `make signoff
FLOW_CORES=8 SIGNOFF_JOBS=4` in a clean checkout of fdbc3b2 on a copy of run
030's build folder. A's sign-off passed, and B's passed every check but
`rtl`, which ended after 7,186 s on a second read of the RTL and passed
alone on the same files (`--only rtl`, 7 of 7 in 400 s); why the check took
a second read inside the whole sign-off is not established.

Run 032 (`runs/032-clean-checkout-signoff.rst`) is `make signoff
FLOW_CORES=8 SIGNOFF_JOBS=6` in a clean checkout of cd1904e on a copy of run
031's build folder, with nothing beside it. The stamps matched through the
repair rounds and the fill, so it began at `scripts/signoff.sh`, and it
ended `signoff: PASS, 11 of 11 steps` after 3 h 34 min. A (`base_eco2`) is
signed off: SIGNOFF PASS, 29 checks, with setup +0.340 ns, hold +0.018 ns
at the fast corner and 119.5 mW. B, cut from it by the two metal ECOs with 1
and 12 spare cells and a database equal to runs 030's and 031's byte for
byte, is signed off: SIGNOFF PASS, 30 checks, `rtl` 7 of 7 and `drc` 3 of 3
among them, with A's setup and hold, recovery +0.659 ns in `func` at the
slow corner, and 119.5 mW. The base-layer XOR found 0 of 12 layers
different, and both steppings' layout checks, gate-level benches, hand-off
views and power breakdowns passed. The release runs (`--release`) did not
run, so no release includes the change. `runs/signoff.csv` holds run 032's
figures for A and B, equal to run 031's.

Release 1.1, below, stays the signed-off release.

Release 1.1 is signed off on both steppings: run 024 gives SIGNOFF PASS for
`sloe_pxp` and `sloe_pxp_b` in both modes at every corner, with `--release`
on each, every project check passes (the clock tree included), the
base-layer XOR is empty, and `signoff/pending` is empty. Its tag is v1.1.

The `clk` tree is a designed structure of seven equal stages, balanced by
drive strength, with 325 delay cells ahead of early leaves (run 021:
3,819 delay cells). Its routed spread was 0.377 ns until the repair rounds
delayed the early leaves on sign-off's extraction (specification, section
10.3, and `runs/023-release.rst`).

Release 1.2's changes add three weaknesses. Sign-off's mutant 3 (bit 0 of
`sel_c` stuck at 0 in the copy-B read decision) survives, because it only adds
copy-B reads whose data no operand takes, which no output can show. The other
two, colour copy reads after a core reset and reads that are left out (design
review P1, P2), are narrowed by a second testbench of the same top
(`tests/extra/`, sign-off's extra bench on both steppings). Its stages pass a
colour from copy A, copy B or both straight to the result, its programs move
between the copies by stage-word writes in mid-traffic, and it resets the core
in mid-traffic with the next program waiting at the link. With `SEL_D` left out
of the X read decision all three of its runs fail, against 2 of the locked
testbench's 12, and with copy tables that follow the stage words three cycles
late all three fail, against none (`make extra-cases`). It still judges the
outputs only. The register 4 writes of the first quads after a reset come
within a few cycles of the release, but their colour reads wait for the fill
of the first line, because the reset clears the tags, and the first pair
leaves 100 cycles after the release at the earliest (the bench's two `reset`
runs).

Release 1.2's layouts add two more. The balance of the `clk` tree leaves its
leaves 0.43 ns apart at the tree stage on run 029's placement (0.46 ns in runs
027 and 028; release 1.1: 0.35 ns), so the trim and the repair rounds put
delay cells ahead of early leaves: 556 in run 030 (1.5 mW), against 2,482 in
run 027. In run 028 the late leaves hung from the north quadrants and three
wide regions whose taps are already at the largest size, and 97 of the latest
100 sat behind clock gates, whose leaves the balance does not resize
(`scripts/clock_leaves.tcl`, `runs/028-release.rst`, section 6). And `make
signoff` takes more than six hours from an empty build folder: run 029 took
3 h 29 min to the routed database on eight threads, about 50 minutes of it in
the detailed router's five antenna passes; in run 030 the two repair rounds
took 1 h 19 min, A's sign-off 2 h 22 min, most of it in `drc`, and B's layout,
which B's sign-off waits for, 1 h 18 min. The release runs come on top. A
second sign-off beside those of `make signoff` does not fit the machine's
48 GB: in run 031 one was ended for lack of memory while A's sign-off and
B's metal ECOs ran.

The fill boundary change leaves one weakness. At the first `clk` edge of a
core reset the engine's flops still take the outputs of core flops that the
reset clears asynchronously (the fill start and the pipeline's valid bits),
two cycles before the engine's own retimed clear. A start cut short there can
change only the engine's state bit, so the channel sees either no request or a
request for the whole line being started, whose beats it then drops. A write
slot cut short changes only the engine's own counters, which the clear resets.
Each such flop has one clock period to settle before the channel samples the
signals it drives, as a synchronizer's first stage has. The reset-boundary
check does not trace through flops that a reset clears asynchronously, so it
does not cover this.

`duplicates` finds about a hundred lines of the colour copy testbench
(`tests/extra/colour_reset_tb.sv`) repeated from the locked testbench's
declarations and `dut` hookup, which cannot be shared without editing the
locked file.

Two weaknesses of release 1.1 are known and open. `rtl` leaves 43 of A's 37,990 compare
points (45 of B's 38,003) to 20,000 random cycles, not to a proof. And B's
`rtl` wants most of an hour with little else running: a B sign-off beside a
10-thread flow and another sign-off failed it after an hour on its first read
of the RTL, where the same check on the same files passed in 28 to 35 minutes
otherwise (`runs/023-release.rst`, section 6).

Mutant 93 of sign-off's draw, the lost reset of `u_input.coord_write_enable`,
survived in both steppings up to run 021. The testbench's SRAM models now
check every macro port at each `clk` edge of a core reset (specification,
section 9.2), and sign-off's `mutants` catches it in both steppings of run
024, in the `mem_reset` run. A two-state run does not judge the first edge of the
power-on reset, which the four-state reset bench on the routed netlists does.

The RTL is frozen (specification, section 14): the RTL, the port list and the
south-edge pin order change only for a reason from a run report, a review
case or a failing test.

## Use

The test command, which CI runs on every landing:

    make ci

It runs the function checks of `signoff` on the RTL (lock, design, bench,
coverage, mutants) and the colour copy testbench on its two bad copies of
the RTL beside the flow through global placement, then the project's own
floorplan, scan and spare-cell checks (each also on a bad input from
`tests/cases/`) and `signoff run --early` on the globally placed database. Resizing, detailed placement and the later stages run in `make signoff`.

Other targets:

| Target | Does |
|---|---|
| `make bench`, `make runs` | Builds and runs the testbench with Verilator, outside sign-off |
| `make runs-directed`, `make bench-cases` | The B stepping's directed runs in A mode on the A RTL, and the same runs in B mode, which must fail there |
| `make bench-b`, `make runs-b` | The testbench on the B RTL with the runs of `design_b.json`, after `make rtl-b` |
| `make extra-runs`, `make extra-cases` | The colour copy testbench's runs outside sign-off, and the same runs on two bad copies of the RTL, which must fail (`make extra-runs-b` for B, after `make rtl-b`) |
| `make model` | Runs the two Murphi protocol models (needs the apt package `rumur`) |
| `make flow-synth` ... `make flow-final` | One implementation stage each, restarting from the stage whose inputs changed |
| `make gate-scan`, `make gate-reset`, `make gate-cases` | Scan flush through every chain and the four-state reset bench on a database's netlist (`GATE_DB`, and `GATE_STEPPING=b` for B) |
| `make flow-fill` | Density fill of the streamed layout (`flow/metal_fill.py`, with the KLayout Python module of `PYTHON_EXE`) |
| `make signoff` | Every stage to GDS on 10 threads, the repair rounds on the routed database (`make flow-eco`) and the density fill; then `scripts/signoff.sh`: A's sign-off run, layout checks, gate-level benches and hand-off views beside B's metal ECOs on A's last round, and, once B's layout is written, B's sign-off, gate-level benches, base-layer XOR and views, and the power breakdown of each sign-off. Every step runs and the target fails if any failed; where every failure is an item of `signoff/pending` (sign-off's SIGNOFF OPEN, a project check's OPEN line) it ends with `signoff: OPEN` |
| `make handoff` | The hand-off views of `FLOW_VARIANT`'s routed results in `build/handoff/FLOW_VARIANT/`, each read back by its consumer and each read-back check shown to fail on its bad input (11 min for run 016, sloe-pxp integration notes, section 6) |
| `make power`, `make power-cases` | Power of a sign-off output (`POWER_SIGNOFF`) by class of cell, unit, macro access and clock gate (`scripts/power_breakdown.py`), and the same on two bad copies, which must fail |
| `make xor-base`, `make xor-cases` | Every base layer of `XOR_B` against `XOR_A`, and the same XOR on a layout against itself and two bad copies of it |
| `make flow-b`, `make check-b`, `make signoff-b` | The B stepping from A's routed database: patched RTL and its synthesis, the metal ECOs, GDS and fill, the XOR of the base layers against A, and B's sign-off (specification, section 13) |

`build/` holds every product. Make it a link to a folder outside the checkout
(for example under `/var/cache`) before the first run.

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only SIGNOFF PASS signs the design off. It also uses OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus
Verilog, KLayout and a Python with its module (`PYTHON_EXE`), the IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`) and, for
`make model`, rumur.

## Contents

| Folder | Holds |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | Top-level testbench, reference model, memory controller model, unit tests, gate-level benches |
| `model/` | Murphi models of the fill link and the lookup pipeline |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS settings and the floorplan, pin, power grid, scan, spare-cell, repair and provision hooks, and the density fill |
| `scripts/` | CI, the sign-off script and the project's own layout checks |
| `signoff/` | Sign-off configuration, locked limits, open items |
| `doc/` | Specification, interface, integration notes, protocol models, design review |
| `runs/` | Run table, run records, sign-off figures and the layout picture |
| `eco/` | B-stepping RTL patches and metal ECO scripts |
| `tests/extra/` | Colour copy testbench, sign-off's extra bench |
| `tests/cases/` | Bad inputs on which each project check is seen to fail |
