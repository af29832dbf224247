# sloe-pxp

sloe-pxp is the pixel combiner and texture unit of a handheld console graphics
chip, in IHP SG13G2. It takes pixel pairs from the rasterizer, runs every quad
through up to sixteen configured stages, each of which samples a bilinear
texel through a 4 KB texel cache and computes d + lerp(a, b, c) on signed
11-bit channels, and sends finished pixel pairs to the blender. Two pixel
lanes give a peak of two pixel stages per 135 MHz cycle. The block is flat,
one level named `sloe_pxp`, with 16 SRAM macros of the kit.

![Placed design](runs/placed.png)

The picture shows the placed design of run 011: the macro bands from south
to north (coordinate macros under the outer texel banks, two texel rows, two
colour rows), the spare-cell clusters in red along the band edges, and every
pin on the south edge.

## Targets and results

Each figure names the run that gave it. Runs are listed in `runs/runs.csv`
and described in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock `clk` | 135 MHz, slow corner, 0.22 ns setup uncertainty, 5 % OCV | placed WNS -0.201 ns, TNS -1.257 ns (placement target -0.37 ns); after the tree -0.561 ns, at global route -1.351 ns before repair | 011, 008, 010 |
| Memory clock `mclk` | 100 MHz, 0.3 ns setup uncertainty | placed WNS +1.726 ns | 011 |
| Hold, slow and fast corners | no negative slack, 50 ps uncertainty | +0.034 ns after the tree; -0.780 ns at global route (1,252 endpoints) | 008, 010 |
| Port budgets | 3.0 ns rasterizer, 3.3 ns blender, 5.0 ns fill | in the SDC; `signoff --early` sdc 21 of 21 | 007 |
| Throughput | at least 1.9 pixel stages per cycle | 2.000 at S = 1, 2 and 8 | 011 (bench) |
| Outline | 1.6 to 1 at 52 % starting utilization with spares | 1.599 to 1, 52.1 % | 007 |
| Pins | every interface on the south edge in the written order | 393 of 393 in order | 007 |
| Layers | signals Metal1 to Metal5, grid on Metal5, TopMetal1, TopMetal2 | signals Metal2 to Metal5, grid as specified | 007 |
| Routing | no overflow, no DRC | global route: 0 overflow, 0 antenna; detailed route stopped with 19,033 violations | 010 |
| Static IR drop | within 3 % per rail | not run | |
| Spare cells | at least 3 % of cell area, 150 um from every core point | 3.30 %, 130.0 um for every type, 460 spare flops on `clk` and a chain | 009 |
| Scan | full scan, clock gating, 8 chains | 8 chains, chain 7 on `mclk`, no chain ends on a synchronizer | 007 |
| Size | planned 32,000 instances | 67,391 cells at first synthesis (ABC buffers aside) | 002 |
| Sign-off | SIGNOFF PASS at every level | not run on a routed design | |

## Status

The design is **not signed off**. The placed figures come from commit 5064f35
(run 011), the routing figures from runs 008 and 010. Closed: the
specification, interface and review table, the protocol models
(`make model`), the RTL at full size with two lanes and all sixteen macros,
the testbench with its reference model (every run passes, coverage 99 %, one
mutant survivor that no port can show), the constraints for both modes, the
floorplan, pins, power grid, spare cells and scan chains, and placement within
its timing target, all checked in CI. Open, each in `signoff/pending`:

- detailed routing does not converge yet (Metal2 shorts), so there is no GDS
  and no full sign-off run, and hold after global routing is not repaired;
- the fill boundary still sees each reset's asynchronous assertion through
  logic (design review R3, `scripts/check_reset_boundary.tcl`);
- the B-stepping paths are not timed (design review R4).

## Use

The test command, which CI runs on every landing:

    make ci

It runs the function checks of `signoff` on the RTL (lock, design, bench,
coverage, mutants, goals) beside the flow through global placement, then the
project's own floorplan, scan and spare-cell checks (each also on a bad input
from `tests/cases/`) and `signoff run --early` on the placed database.

Other targets:

| Target | Does |
|---|---|
| `make bench`, `make runs` | Builds and runs the testbench with Verilator, outside sign-off |
| `make model` | Runs the two Murphi protocol models (needs the apt package `rumur`) |
| `make flow-synth` ... `make flow-final` | One implementation stage each, restarting from the stage whose inputs changed |
| `make signoff` | Every stage to GDS, then the whole sign-off run |

`build/` holds every product. Make it a link to a folder outside the checkout
(for example under `/var/cache`) before the first run.

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only SIGNOFF PASS signs the design off. It also uses OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys with `read_slang`, OpenROAD, Verilator 5, KLayout, the
IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`) and, for `make model`, rumur.

## Contents

| Folder | Holds |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | Top-level testbench, reference model, memory controller model, unit tests |
| `model/` | Murphi models of the fill link and the lookup pipeline |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS settings and the floorplan, pin, power grid, scan, spare-cell and repair hooks |
| `scripts/` | CI and the project's own layout checks |
| `signoff/` | Sign-off configuration, locked limits, open items |
| `doc/` | Specification, interface, integration notes, protocol models, design review |
| `runs/` | Run table, run records and the layout picture |
| `tests/cases/` | Bad inputs on which each project check is seen to fail |
