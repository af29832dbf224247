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

The picture shows the routed design of run 020: the macro bands from south
to north (coordinate macros under the outer texel banks, two texel rows, two
colour rows), the spare-cell clusters in red along the band edges, and every
pin on the south edge.

## Targets and results

Each figure names the run that gave it. Run 019 is one `make signoff` from a
clean checkout of commit 72c0556, updated to 0c416c9 before its sign-off and
ECO scripts were first read (no input of the A stages changed): every stage
of A to GDS, one repair round on the routed database, A's sign-off, project
checks, gate-level benches and hand-off views. Its B stepping stopped at the
range ECO's antenna check (`runs/019-trim-and-eco.rst`), and its build was
lost with its machine, so only the figures written down while it ran are
given. Run 018 is the full run before it. The RTL is that of commit cffe4d5,
frozen. Runs are listed in `runs/runs.csv`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock `clk` | 135 MHz, slow corner, 0.22 ns setup uncertainty, 5 % OCV | every setup item of sign-off `slack` met, every corner and mode | 019 |
| Memory clock `mclk` | 100 MHz, 0.3 ns setup uncertainty | met, in the same sign-off `slack` items | 019 |
| Hold, every corner | no negative slack, 50 ps uncertainty | every hold item met, every corner and mode | 019 |
| Slew, capacitance, fanout | Liberty and SDC limits, fanout 8 | sign-off `electrical` 19 of 19, after one repair round that sized up one driver | 019 |
| Clock slew | 150 ps at the clock pins, typical corner | met (sign-off `clocks`, every slew item) | 019 |
| Clock tree | insertion 2.5 ns, skew 0.35 ns (specification, section 12) | `clk` **2.205 to 2.603 ns, 0.398 ns** of skew, SRAM pins at 2.232 to 2.467 ns; `mclk` 0.710 to 0.879 ns, 0.168 ns | 019 |
| Register names | sign-off `rtl` | 7 of 7 on the final netlist | 019 |
| Port budgets | 3.0 ns rasterizer, 3.3 ns blender, 5.0 ns fill | sign-off `sdc` 21 of 21, `constrained` 19 of 19 | 018 |
| Throughput | at least 1.9 pixel stages per cycle | 2.000 (bench `workload`) | 018 |
| Outline | 1.6 to 1 at 52 % starting utilization with spares; die 4.99 to 5.19 mm2 | 1.599 to 1, 52.1 %, die 5.090 mm2 | 018 |
| Pins | every interface on the south edge in the written order | 393 of 393 in order | 018 |
| Layers | signals Metal1 to Metal5, grid on Metal5, TopMetal1, TopMetal2 | signals Metal2 to Metal5, grid as specified | 018 |
| Routing | no DRC | sign-off `routing` and `antenna` pass | 019 |
| Static IR drop | within 3 % per rail | sign-off `ir` passes | 019 |
| DRC and LVS | the kit's decks with the density rules, no waiver | sign-off `drc` with the density rules (the SRAMs as the kit's black boxes), `lvs` 11 of 11 | 019 |
| Spare cells | at least 3 % of cell area, 150 um from every core point | 3.07 % of the final cell area, 126.3 um for every type | 019 |
| Scan | full scan, clock gating, 8 chains | 8 chains, each flushed in the routed netlist | 019 |
| Gate level | bench on both netlists, no unknown control output after reset | sign-off `gatesim` 24 of 24; four-state reset bench passes | 019 |
| B stepping | two metal-only ECOs of at most 30 spare gates, base layers equal | rounding 1 spare cell, range flag 11; XOR of the base layers empty; `equiv`, `rtl`, `frozen`, `lvs`, `drc` pass, on run 016's database (specification, section 13). **Not built on a signed-off A**: run 019's range ECO failed its antenna check | 016, 019 |
| B-stepping paths in A | rounding and range paths kept with slack (design review R4) | rounding +2.395 ns at 1 and +2.365 ns at 0, range flag +5.778 and +5.569 ns, status +6.174 ns | 019 |
| Hand-off views | GDS, LEF, Liberty at three corners, netlist, SPEF, SDC, each read back | A's views built and read back; **B's not built** | 019 |
| Size | planned 32,000 instances | 67,391 cells at first synthesis (ABC buffers aside) | 002 |
| Sign-off | SIGNOFF PASS | **not signed off**: SIGNOFF FAIL, 26 checks pass; `slack` and `clocks` failed only on two pending rows under which nothing failed any more, since removed | 019 |

Figures in bold miss their target.

## Status

The design is **not signed off**, and release 1.0 is not made. The RTL is
frozen (specification, section 14): the RTL, the port list and the south-edge
pin order change only for a reason from a run report, a review case or a
failing test.

In run 019 sign-off found every setup, hold, slew, capacitance and clock-pin
slew item met in both modes at every corner of A. Its verdict was still FAIL,
because two rows of `signoff/pending` had nothing left under them; they are
removed. Open items:

- the `clk` tree misses the specification's insertion and skew limits:
  2.603 ns and 0.398 ns after routing, against 2.5 and 0.35 ns. Three
  attempts missed (gate copies by slab, two tree variants, the trim of early
  leaves); the gated branches hang from a macro tree of six to seven levels
  that the register tree is padded to match. It stands in `signoff/pending`
  with these figures.
- the B stepping has not been built on a routed A database since run 016:
  run 019's range ECO stopped at its antenna check, on a net of A that its
  detailed route had moved. The ECO now reroutes the nets that the check
  names. Run 020, a `make signoff` from a clean checkout of 23e7600 with
  that change, repeated run 019's A stages and repair round and was stopped
  by the end of its session while A's sign-off and B's ECOs ran
  (`runs/020-release.rst`).
- `signoff run --release` has not been run on either stepping.

## Use

The test command, which CI runs on every landing:

    make ci

It runs the function checks of `signoff` on the RTL (lock, design, bench,
coverage, mutants) beside the flow through global placement, then the
project's own floorplan, scan and spare-cell checks (each also on a bad input
from `tests/cases/`) and `signoff run --early` on the globally placed
database. Resizing, detailed placement and the later stages run in `make signoff`.

Other targets:

| Target | Does |
|---|---|
| `make bench`, `make runs` | Builds and runs the testbench with Verilator, outside sign-off |
| `make runs-directed`, `make bench-cases` | The B stepping's directed runs in A mode on the A RTL, and the same runs in B mode, which must fail there |
| `make bench-b`, `make runs-b` | The testbench on the B RTL with the runs of `design_b.json`, after `make rtl-b` |
| `make model` | Runs the two Murphi protocol models (needs the apt package `rumur`) |
| `make flow-synth` ... `make flow-final` | One implementation stage each, restarting from the stage whose inputs changed |
| `make gate-scan`, `make gate-reset`, `make gate-cases` | Scan flush through every chain and the four-state reset bench on a database's netlist (`GATE_DB`, and `GATE_STEPPING=b` for B) |
| `make flow-fill` | Density fill of the streamed layout (`flow/metal_fill.py`, with the KLayout Python module of `PYTHON_EXE`) |
| `make signoff` | Every stage to GDS on 10 threads, the repair rounds on the routed database (`make flow-eco`) and the density fill; then `scripts/signoff.sh`: A's sign-off run, layout checks, gate-level benches and hand-off views beside B's metal ECOs on A's last round, and, once B's layout is written, B's sign-off, gate-level benches, base-layer XOR and views. Every step runs and the target fails if any failed; where every failure is an item of `signoff/pending` (sign-off's SIGNOFF OPEN, a project check's OPEN line) it ends with `signoff: OPEN` |
| `make handoff` | The hand-off views of `FLOW_VARIANT`'s routed results in `build/handoff/FLOW_VARIANT/`, each read back by its consumer and each read-back check shown to fail on its bad input (11 min for run 016, sloe-pxp integration notes, section 6) |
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
| `tests/cases/` | Bad inputs on which each project check is seen to fail |
