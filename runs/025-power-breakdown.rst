025 Power breakdown of release 1.1
==================================

Release 1.1 was signed off with 148.4 mW on the workload, judged only as a
total. This record takes run 024's sign-off outputs apart, the final
databases of A (``base_eco2``) and B built by one ``make signoff`` from a
clean clone of 0425e42, whose design and flow files equal those of tag v1.1.
Nothing was rebuilt: ``scripts/power_breakdown.py`` reads sign-off's
``report.json``, ``power/instances.tsv``, ``activity/activity.tcl`` and
the final netlist of each release run (``make power``), and its bad inputs
fail (``make power-cases``: a cut instance table and a missing figure).

1 Sign-off's figures
--------------------

The following lines are the script's first table for A. B gives 148.480 mW,
31 uW more, almost all of it in the combiner and the spare cells it uses::

    ==========================  ==========
    Figure                           Value
    ==========================  ==========
    power_mw                      148.4487
    internal_power_mw             117.7008
    switching_power_mw             30.7240
    leakage_power_mw                0.0240
    clock_power_mw                 31.5975
    sequential_power_mw            51.5955
    combinational_power_mw         19.1619
    macro_power_mw                 46.0939
    workload_ns                 51348.5520
    workload_energy_nj           7622.6263
    Sum over instances.tsv, mW    148.4487
    Difference to power_mw        0.0000 %
    ==========================  ==========

The sum over the instance table equals ``power_mw``, and the four groups of
sign-off equal the sums of the classes below.

2 By class and unit
-------------------

The following table gives the power of A by class of cell::

    ===========================  ======  ========  =========  =======  =======  =====
    Class                         Cells  Internal  Switching  Leakage    Total      %
    ===========================  ======  ========  =========  =======  =======  =====
    clk tree buffers               2964    11.911     14.010    0.001   25.922   17.5
    clk tree delay cells            325     0.714      0.252    0.000    0.965    0.7
    Clock gates                     632     1.650      0.252    0.000    1.902    1.3
    mclk tree                       128     1.857      0.950    0.000    2.808    1.9
    Flip-flops                    11214    46.488      2.058    0.008   48.554   32.7
    Spare flip-flops                520     3.041      0.000    0.000    3.042    2.0
    SRAM macros                      16    45.871      0.220    0.002   46.094   31.1
    Repair buffers                20738     3.163      8.445    0.005   11.614    7.8
    Hold delay cells                593     0.268      0.073    0.000    0.341    0.2
    Fill, tie and antenna cells  173598     0.000      0.000    0.001    0.001    0.0
    Logic                         55598     2.737      4.463    0.006    7.206    4.9
    ---------------------------  ------  --------  ---------  -------  -------  -----
    Total                        266326   117.701     30.724    0.024  148.449  100.0
    ===========================  ======  ========  =========  =======  =======  =====

Flops take a third, although 4,718 of the 11,100 ``clk`` flops are behind a
gate, because a flop on a free-running clock costs about 5 uW even when it
reloads its own value. The designed tree's 2,964 buffers take 25.9 mW, 15.4
of them in the leaves. By unit (a cell without a hierarchical name counted in
the unit of the first named cell or output port that its outputs reach, which
placed all but 7 nW), the largest are the ``clk`` tree (26.9 mW), the texel
banks (22.8), the colour file (20.0), the combiner (14.4), the output unit
(9.4) and the coordinate file (6.5).

3 Macro accesses and gates
--------------------------

The following table gives the accesses a cycle, summed over each group's
macros, over 6,931.5 ``clk`` cycles::

    ===================  ======  ==============  ==============  ==============  =========  ======
    Group                Macros     Reads/cycle    Writes/cycle           Reads     Writes      mW
    ===================  ======  ==============  ==============  ==============  =========  ======
    Texel banks               8  6.088 to 6.457  0.000 to 0.369  42200 to 44760  0 to 2560  22.443
    Colour file, copy A       3           1.784           2.005           12366      13896  10.082
    Colour file, copy B       3           0.947           2.005            6564      13896   7.396
    Coordinate file           2           1.536           0.886           10644       6144   6.172
    ===================  ======  ==============  ==============  ==============  =========  ======

The texel banks' enables come from two flops, so the duties alone give a
range. The RTL writes only when it enables, which gives 0.369 writes and
6.088 reads a cycle, or 0.761 reads a bank. Against the accesses that the
function uses (specification, section 15.2), 27 % of the bank reads, 19 % of
copy A's reads and 65 % of copy B's, 34 % of copy A's writes and 89 % of copy
B's are not used. An estimate from the access energies at twenty accesses a
cycle, about 80 mW, was high: the macros take 46.1 mW, because sign-off
charges a macro's state by the product of its enable duties, and the colour
copies are idle in a third of the cycles.

The gates of the texture address, filter and combiner pipelines are open in
0.66 to 0.76 of the cycles, those of the configuration, offsets and tags
almost never. No gate covers the reorder buffer (1,024 data flops, 4.7 mW),
the fill engine's holding buffer and write data (about 400 flops) or the
``mclk`` FIFO (520 flops), whose load enables are rarely true.

4 What was not measured
-----------------------

The figures rest on sign-off's activity of the whole workload run, which
includes the warm-up passes and the drains between its three phases. No
breakdown of glitch power was made, since sign-off counts none.
