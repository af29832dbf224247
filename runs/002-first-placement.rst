002 First placement of the full netlist
=======================================

The first synthesis of the full RTL gave 137,152 cells, of which 69,745 were
ABC's buffers. Without them the netlist held 67,391 cells of 0.97 mm2, with
8,848 flip-flops. Scan replacement adds 14.5 um2 a flip-flop and tie cells for
the reset pins of flip-flops without a reset add about 70,000 um2, so the
floorplan held 1.18 mm2 of cells and spare cells beside 1.17 mm2 of macros.
At 52 % and 1.6 to 1 that gives a core of 2,688.48 x 1,682.10 um, which the
floorplan check read back as 51.2 % once the RTL had settled.

ABC's buffers are now removed at the floorplan (``REMOVE_ABC_BUFFERS``). The
spare clusters hold two scan flip-flops each, because one gave only 2.4 % of
the cell area.

Placement had no setup repair, and the slow corner was far off::

    clk   worst setup slack  -11.168 ns
    TNS   -12678.821 ns
    5382 failing endpoints in 40 groups

The worst paths were half buffers. ``repair_design`` built its fanout trees
from ``sg13g2_buf_1``, and the path from ``u_input.read_ptr`` to
``u_config.status_value`` passed 16 of them for 9.6 ns. The rest is logic
depth: 23 levels from ``u_texture.u_address_l0`` to ``u_texture.u_cache``,
21 inside ``u_combiner`` and 28 from ``u_texture.u_fill_engine`` to
``u_output``. A setup repair after detailed placement followed (run 003).

=========================  ==========  ==========
Figure                     Run 002     Target
=========================  ==========  ==========
Cells after placement      81,684      
Utilization at floorplan   51.2 %      52 %
clk WNS                    -11.168 ns  -0.37 ns
mclk WNS                   7.214 ns    met
Spare area                 3.29 %      3 %
Farthest point from spare  132.4 um    150 um
=========================  ==========  ==========

The early sign-off run on this database passed exceptions and constrained
endpoints, and failed ``sdc`` because the functional SDC gave the scan ports
delays that no port budget covers. The scan outputs now take a
``set_max_delay`` bound instead.
