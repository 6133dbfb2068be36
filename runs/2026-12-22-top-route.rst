Top clock tree and routing with the routed slice
================================================

The top was taken from its netlist to a routed database and GDS with
``make -f flow/flow.mk top-final top-final-picture`` on eight threads. The netlist is the
synthesis of the RTL at commit ``c52ac13``, which drives ``apb_prdata``, ``apb_pready`` and
``apb_pslverr`` from registers, with ``fct_slice`` as a black box (19,491 cells, 4,781
flops). Synthesis of the RTL at ``037701e``, which rewrites the APB word select, gave the same
netlist byte for byte. The four slices are macros from the views of the routed slice in the slice record of
the same day: its LEF abstract, and timing models for SS and FF, each written in a session of
its own. Those views replaced the abstract and models of the placed slice, so the top's flow
started again from its import.

Settings
--------

The clock tree, the repair after it, the detailed route and the fill are set as in the slice.
The top differs in these:

==========================  ================================================================
Setting                     Top
==========================  ================================================================
routing layers              M2 to M7; M7 over the slices is blocked except for the power
                            grid's via stacks
global route reserve        25% on M2 to M5 and M7, 15% on M6
clock tree                  ``clk`` from the south edge to the top's registers, its three
                            SRAMs (hung on leaves after the tree) and the four slice
                            ``clk`` pins, balanced with the slices' own insertion delay from
                            their timing views; ``pclk`` to the APB registers
power                       M8 and M9 straps over the whole strip, M7 straps down to the
                            slices' M6 supply pins
GDS                         the kit's cell GDS and the routed slice's GDS merged
==========================  ================================================================

The corridor's clock, reset and scan nets and the lane tie-offs are placed and routed like
any other net. All 498 tie cells of the lane inputs stand in the channels.

Results
-------

==============================  ==========  =============  =========  =========  ==========
Figure                          Placed      After the      Routed,    Routed,    Routed,
                                            tree and       run 1      run 2      final
                                            repair
==============================  ==========  =============  =========  =========  ==========
Setup WNS at SS (ps)            +63.1       +0.4           +19.5      +26.2      +25.8
Setup TNS at SS (ps)            0           0              0          0          0
Hold WNS at FF (ps)             +8.3        +15.0          +13.9      +12.1      +13.0
                                (ideal)
Global route overflow           --          --             15         3          0
Router markers                  --          --             0          0          0
Antenna violations              --          --             0          0          0
Cells (no taps or fill)         24,714      --             35,050     34,946     34,904
Cell area (um2)                 3,592.6     --             4,488.5    4,468.9    4,508.6
Utilization                     75.3%       --             77.1%      77.0%      77.1%
==============================  ==========  =============  =========  =========  ==========

Utilization counts cells, taps and macros (the four slices among them) over the whole core.
Overflow is that left by the global route after the repairs that follow it, in tracks. The
tree and repair column is the placement estimate after the repair. Before repair the tree left
setup at -140.5 ps on 169 endpoints, the worst at the scan enable of the APB registers
(``u_apb.data[65]/SE``), and hold at FF at -36.3 ps, and the repair inserted 1,389 hold
buffers. Sign-off's ``slack`` and ``electrical`` checks, run alone on the final DEF with the
slice's views (``signoff run signoff/fct_top.toml --only slack,electrical``), passed with
+32.9 ps setup and +13.4 ps hold, and its ``routing`` check passed all 6 items. Runs 1 and 2
read the views of an earlier routed slice (before the ``scan_out`` buffers), and the final run
those of the final slice.

Clock tree
~~~~~~~~~~

The tree of ``clk`` has 221 buffers in up to 15 levels, and ``pclk`` 10 buffers. Arrivals are
taken midway between the early and late edge.

=======  ====================  ===============  ==================  ===================
Corner   Top registers (ps)    Register spread  Slice ``clk`` pins  Top SRAM clock pins
=======  ====================  ===============  ==================  ===================
SS       393.7 to 422.4        28.7 ps          174.7 to 181.0      424.3 to 426.1
FF       234.4 to 257.4        22.9 ps          105.9 to 113.5      254.3 to 255.6
=======  ====================  ===============  ==================  ===================

With the slice's own insertion delay from its views (199.5 ps at SS, 118.0 ps at FF, mean
over its registers), the slices' registers are clocked at about 374 to 381 ps at SS and 224
to 232 ps at FF, 23 to 30 ps and 11 to 18 ps before the mean of the top's registers (403.9 and
242.2 ps). That is an estimate from the views: flat timing across both levels was not run.
The timer's own skew report (321 ps at SS) pairs the registers with the top's root clock gate
``u_clock_gate``, which is clocked before the tree below it.

Causes and fixes
----------------

**Slice pins off the top's tracks.** The slice's M6 lane pins lie on 0.016 + 0.064k um in the
slice's frame, and the slices stood on the corridor at y = 12.96 um, which is no multiple of
0.064. Those pins would have stood between the top's M6 tracks, as the SRAM pins stood between
the M4 tracks in the slice, where the router found no access to them (see the slice record).
Every slice now stands on a common multiple of the M4, M5 and M6 pitches (y = 12.864 um, x on
the M5 pitch), with the step from slice to slice rounded down, which leaves channels of
11.964 um and a corridor of 11.784 um. The top's SRAMs stand on the M4 pitch.

**Overflow on M6 and M2.** Run 1 left 15 tracks of overflow after the repairs (17 at the first
route, 12 on M6 and 5 on M2), over the west half of the collective table SRAM near the
north edge and in the margin above it, where the top region's horizontal wires cross the SRAM
column. As in the slice, M6 holds no cell pins here, so its reserve went down to 15% (run 2):
the first route then kept 1 track, and 3 after the repairs, at the table SRAM's pin edge
(39.3, 134.5) um, above it in the margin, and at the descriptor pins on the west edge.

**A wider SRAM pin halo, tried and taken back.** Because two of the three places of run 2 lay
at the table SRAM's pin edge, where its 267 pins escape and the repair puts its hold buffers,
the top's SRAM pin halo was raised from 3.5 to 6 um as in the slice. That run left 9 tracks
of overflow, all over the table SRAM's west half again, setup at +17.2 ps and hold at FF at
+0.3 ps, so the halo went back to 3.5 um. The run is not listed in the index.

**Final run.** The slice was routed again with buffers at its ``scan_out`` pins (see the slice
record), and the top gained the same at its own ``scan_out[8]`` and ``scan_out[9]``. With the
new slice views the top placed a little differently, and its global route ended with no
overflow after the repairs (1 track at the first route, at (22.8, 141.9) um over the table
SRAM). The detailed route left no marker in any run.

Worst paths
-----------

The worst setup path (+25.8 ps) runs from ``u_slice0/rec_out[134]`` (388.8 ps clock to output
in the slice's SS view, tree included) through the record FIFO bypass and the arbiter into
``u_table.read_record[42]``. It ends in two hold buffers (70 ps), which the repair put there
for the fast corner. Next are the collective histogram's address (+30.3 ps) and the record
FIFO entries of slice 1 (+36.5 ps). The worst hold endpoints at FF are scan inputs of the
armed bits and of the request copy (``u_table.armed[94]/SI``, +13.0 ps).

Picture
-------

The routed top is in ``doc/layout.png``. The slices show as their abstracts. The top region
at the west holds the collective table SRAM over the two histogram SRAMs. The channels hold
the lanes' tie cells and buffers in their south part, and the corridor carries the clock,
reset and scan nets east under the slices.

Not checked
-----------

Sign-off was run only for ``slack``, ``electrical`` and ``routing``. Flat timing across both
levels, DRC, LVS, the IR drop of the routed grid and the shift mode were not run. The top's
netlist still holds the slices as black boxes from synthesis, and every slack at a slice pin
rests on the routed slice's timing models.
