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

The picture shows the routed design of run 013: the macro bands from south
to north (coordinate macros under the outer texel banks, two texel rows, two
colour rows), the spare-cell clusters in red along the band edges, and every
pin on the south edge.

## Targets and results

Each figure names the run that gave it. Run 013 is one `make signoff` from a
clean checkout of commit 80ed30e to GDS, the whole sign-off run and the
project's checks (see `runs/013-clean-checkout.rst`); its RTL is that of
commit cffe4d5, frozen. Run 014, from a clean checkout of commits d9969c6
to 3b6de74 with the same RTL, stopped in global routing, so its figures
come from the placed design and the clock tree
(`runs/014-global-route-stop.rst`). Runs are listed in `runs/runs.csv`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock `clk` | 135 MHz, slow corner, 0.22 ns setup uncertainty, 5 % OCV | **-1.953 ns** setup, 275 of 23,980 endpoints | 013 |
| Memory clock `mclk` | 100 MHz, 0.3 ns setup uncertainty | +2.816 ns setup | 013 |
| Hold, every corner | no negative slack, 50 ps uncertainty | **-0.080 ns** fast corner, 12 endpoints; -0.005 ns slow, 1 endpoint | 013 |
| Slew, capacitance, fanout | Liberty and SDC limits, fanout 8 | **311 pins** over slew, 73 over capacitance (slow corner), 2 clock buffers at fanout 16 | 013 |
| Clock buffer fanout | 8 | 8 at most on the built tree, not routed | 014 |
| Clock slew | 150 ps | **309.9 ps** at 21 of 11,736 clock pins (typical corner) | 013 |
| Clock tree | insertion 2.5 ns, skew 0.35 ns (specification, section 12) | `clk` **2.57 to 3.21 ns, 0.640 ns** of skew; `mclk` 0.79 to 0.84 ns, 0.045 ns | 013 |
| Clock tree, placement parasitics | as above, SRAM clock pins on the register tree | `clk` **2.43 to 3.32 ns, 0.884 ns**, SRAM pins on the register tree at 2.63 to 2.98 ns; `mclk` 0.89 to 1.05 ns, 0.160 ns | 014 |
| Register names | sign-off `rtl` | **fails** on run 013's final netlist (1,756 of 10,869 registers); passes 7 of 7 on run 014's placed netlist | 013, 014 |
| Port budgets | 3.0 ns rasterizer, 3.3 ns blender, 5.0 ns fill | sign-off `sdc` 21 of 21, `constrained` 19 of 19 | 013 |
| Throughput | at least 1.9 pixel stages per cycle | 2.000, sign-off `goals` 1 of 1 | 013 |
| Outline | 1.6 to 1 at 52 % starting utilization with spares | 1.599 to 1, 52.1 % | 013 |
| Pins | every interface on the south edge in the written order | 393 of 393 in order | 013 |
| Layers | signals Metal1 to Metal5, grid on Metal5, TopMetal1, TopMetal2 | signals Metal2 to Metal5, grid as specified | 013 |
| Routing | no DRC | 0 router violations, 0 antenna violations; sign-off `routing` and `antenna` pass | 013 |
| Static IR drop | within 3 % per rail | sign-off `ir` passes | 013 |
| DRC and LVS | the kit's decks, no waiver | sign-off `drc` passes the kit's deck (3 of 3, the SRAMs as black boxes, density not checked) and `lvs` 11 of 11 | 013 |
| Spare cells | at least 3 % of cell area, 150 um from every core point | 3.24 % of the final cell area, 126.3 um for every type | 013 |
| Scan | full scan, clock gating, 8 chains | 8 chains, seven of 1,586 flops on `clk` and one of 634 on `mclk`, each flushed in the routed netlist | 013 |
| Gate level | bench on both netlists, no unknown control output after reset | sign-off `gatesim` 24 of 24; four-state reset bench passes | 013 |
| B-stepping provisions | rounding and range paths kept with slack (design review R4) | both kept; rounding +2.261 ns at 1, range status +6.405 ns | 013 |
| Size | planned 32,000 instances | 67,391 cells at first synthesis (ABC buffers aside) | 002 |
| Sign-off | SIGNOFF PASS | **not signed off**, see below | 013 |

Figures in bold miss their target.

## Status

The design is **not signed off**. The RTL is frozen (specification, section
14): the RTL, the port list and the south-edge pin order change only for a
reason from a run report, a review case or a failing test.

Run 013 went from a clean checkout to a routed, streamed layout with no
router or antenna violation and ran the whole sign-off on it. Run 014
brought the RTL register names through synthesis, so that the `rtl` check
passes on its placed netlist, and put the SRAM clock pins on the register
tree, but it stopped in global routing. Run 015 added the copied clock
gates, which cut the worst hold miss at global route from -1.490 to
-0.507 ns, but its hold repair stalled at -0.259 ns on a scan shift and the
route of its 487 buffers overflowed as well (`runs/015-copied-gates.rst`).
Open items, each in `signoff/pending` with its figure:

- setup, hold, slew and capacitance after routing. Run 013 is repaired on
  the global routes only. In run 014 the repair in global routing met hold
  misses of up to 1.5 ns on scan shifts into a late gated branch, and the
  incremental route of its hold buffers overflowed. The repair on the
  detailed routes (`flow/route_repair.tcl`) now routes clean with its
  extraction in a session of its own, but on run 013's routed database its
  5,242 rewired nets took setup from -1.648 to -3.220 ns, so it stays out
  of the flow.
- the `clk` tree: insertion delay and skew. The flow now copies the larger
  clock gates by area, which on run 014's placement gives 2.13 to 2.81 ns
  and 0.672 ns of skew (2.43 to 3.32 ns and 0.884 ns in run 014). The scan
  shifts between neighbouring gated branches still carry hold misses that
  the global-route repair cannot close.
- setup into the tag compare (`u_texture.u_cache.lk_park`, `lk_done`),
  -1.713 ns in the global-route trial against -0.465 ns in run 013, not yet
  traced.
- the `rtl` comparison, which passes on run 014's placed netlist but has not
  run on a final netlist of the new synthesis.
- the kit's density rules, which sign-off leaves unchecked while the layout
  carries no metal fill.

Run 013's fill held 110,158 decap cells from the platform's default list,
where plain fill cells are wanted. The flow now lists the plain fill cells
alone.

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
| `make gate-scan`, `make gate-reset`, `make gate-cases` | Scan flush through every chain and the four-state reset bench on a database's netlist (`GATE_DB`) |
| `make signoff` | Every stage to GDS on 10 threads, the whole sign-off run on 12, then `scripts/check_layout.sh` and the gate-level benches (about four hours in run 013) |

`build/` holds every product. Make it a link to a folder outside the checkout
(for example under `/var/cache`) before the first run.

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only SIGNOFF PASS signs the design off. It also uses OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus
Verilog, KLayout, the IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`) and, for
`make model`, rumur.

## Contents

| Folder | Holds |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | Top-level testbench, reference model, memory controller model, unit tests, gate-level benches |
| `model/` | Murphi models of the fill link and the lookup pipeline |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS settings and the floorplan, pin, power grid, scan, spare-cell, repair and provision hooks |
| `scripts/` | CI, the sign-off script and the project's own layout checks |
| `signoff/` | Sign-off configuration, locked limits, open items |
| `doc/` | Specification, interface, integration notes, protocol models, design review |
| `runs/` | Run table, run records, sign-off figures and the layout picture |
| `tests/cases/` | Bad inputs on which each project check is seen to fail |
