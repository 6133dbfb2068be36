Slice clock tree, routing and views
===================================

The slice was taken from its netlist to a routed database and GDS with
``make -f flow/flow.mk slice-final slice-views slice-final-picture`` on eight threads, from
the synthesis of the slice's RTL as it stands since commit ``be0a105`` (10,247 cells, 2,822
flops), the same netlist as in the placement record. The flow's new stages are ``cts``,
``route`` and ``final``, each with its own content digest and its database and DEF under
``build/fct_slice``. The slice's timing views for the top are written from the routed
database afterwards.

Settings
--------

=============================  ==============================================================
Stage                          Settings
=============================  ==============================================================
clock tree                     BUFx12 (LVT) tree, skew bound 30 ps, clock wires estimated
                               on M5, SRAM clock pins taken off the tree while it is built
                               and hung on the nearest leaf of the gated register tree after
timing repair after the tree   SDC read again with the tree built, setup at SS with no
                               margin, hold at FF with 15 ps, all endpoints
global route                   M2 to M6, reserve of 25% on M2 to M5 and 15% on M6
detailed route                 stock, up to 64 iterations, antenna repair up to 5 rounds
fill                           the kit's filler and decap cells in every free site
GDS                            the kit's cell GDS merged; the SRAMs have none and stay empty
views                          SS, TT and FF timing models, each in a session with one corner,
                               from the routed SDC without ``set_driving_cell``; LEF abstract
                               with every used layer blocked
=============================  ==============================================================

Results
-------

Slack before routing is estimated from placement. The routed figures are from the
extracted parasitics of the final database, read for both corners.

============================  ============  ===============  ============  ============
Figure                        Placed        After the tree   Routed,       Routed,
                                            and repair       first try     final
============================  ============  ===============  ============  ============
Setup WNS at SS (ps)          +47.5         +25.8            +25.8         +23.8
Setup TNS at SS (ps)          0             0                0             0
Hold WNS at FF (ps)           +4.5 (ideal)  +14.9            +11.9         +8.8
Global route overflow         --            --               1 (M6)        0
Router markers                --            --               0             0
Antenna violations            --            --               0             0
Cells (no taps or fill)       12,094        --               13,693        13,599
Cell area (um2)               1,891.1       --               2,043.9       2,039.1
Utilization                   55.9%         --               58.0%         57.9%
============================  ============  ===============  ============  ============

Utilization counts cells, taps and the SRAMs over the core, without filler and decap cells.
The placed column is the placement that the final run started from, after the SRAM moves
described below, and its hold is with ideal clocks. Before repair the tree left setup at
+11.5 ps and hold at FF at -25.2 ps, and the repair inserted 1,094 hold buffers. Sign-off's
``slack`` and ``electrical`` checks, run alone on the final DEF
(``signoff run signoff/fct_slice.toml --only slack,electrical``), passed with +31.6 ps setup
and +10.4 ps hold, and its ``routing`` check (opens, shorts and the router's rules, run
afresh) passed all 6 items.

Clock tree
~~~~~~~~~~

The tree has 93 buffers in up to 8 levels behind the two root clock gates. Arrivals are
taken midway between the early and late edge at every register clock pin.

=======  ====================  ================  ===============
Corner   Registers (ps)        Register spread   SRAM clock pins
=======  ====================  ================  ===============
SS       205.4 to 225.9        20.5 ps           224.5 to 237.3
FF       118.3 to 133.3        15.0 ps           130.1 to 143.9
=======  ====================  ================  ===============

The timer's own skew report reads about 195 ps at SS, because it pairs the registers with the
root clock gates, which are clocked before the tree below them (the ``u_own_gate`` enable
check). Between registers the spread is the one above.

For the top, the insertion delay from the slice's ``clk`` pin, as the views give it (no
driving cell on the pin), is:

=======  ==========  =============================
Corner   Mean (ps)   Earliest to latest, derated
=======  ==========  =============================
SS       199.5       180.1 to 243.3
TT       147.4       132.5 to 182.5
FF       118.0       105.4 to 148.8
=======  ==========  =============================

The latest pin in each corner is an interval SRAM's clock pin, which hangs on a leaf about
30 to 35 um away. The Liberty views carry the same delays as ``min_clock_tree_path`` and
``max_clock_tree_path`` (190.9 and 232.3 ps at SS for the sharpest input edge).

Causes and fixes
----------------

**No pin access on the SRAMs.** The first global route stopped before routing, because the
router found no access point for any of the 673 SRAM signal pins::

  No access point for u_stamp_ram.u_macro/rd_out[0] (fakeram_256x64). 673 pins have none
  ... 673 pins of blocks lie on no track of their layer

The SRAM pins lie on M4 at 0.012 + 0.048k um in the macro's frame, and the macros stood on
the row grid (1.08 + 0.27n um), so every pin fell between two M4 tracks. Every macro origin
is now snapped to a common multiple of the pitches of its pin layers
(``flow/macro_tracks.tcl``): the interval SRAMs move down and the stamp SRAM up by less than
0.05 um. The top applies the same rule to the slices and its own SRAMs.

**One track of overflow on M6.** The first routed run kept 1 track of overflow after the
global router's extra rounds, on M6 at (46.7, 38.8) um, where desc_in lanes 123 to 126 run
east between the straps. The stock reserve of 25% on every layer leaves room for pin access,
but M6 holds no cell pins in the slice and carries only the lanes. A reserve of 15% on M6
cleared the overflow, with M6 at 29% use and the tightest place at 105% of what detailed
routing fills with ease. The final run kept no overflow either.

**scan_out without a port buffer.** Sign-off's ``electrical`` check failed on the first
routed slice::

  fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1]

The scan stitch connects each chain's last flop straight to its ``scan_out`` port after the
stock flow has buffered the ports. The stitch now puts a BUFx2 beside each ``scan_out`` pin
and keeps it from timing repair. The placement changed with it, which moved the worst setup
path from +39.5 to +23.8 ps and hold at FF from +10.1 to +8.8 ps.

Worst paths
-----------

The worst setup endpoints after routing are ``u_merge.complete`` (+23.8 ps) and
``u_merge.lengths[5][15]`` (+29.9 ps), the merge completion and the 16-bit interval length
behind the SRAM read, as at placement. Next come the lane outputs (``desc_out[290]`` +29.9 ps,
``rec_out[22]`` +32.5 ps) against their 660 ps output budget. The worst hold endpoints at FF
are station registers behind the lane inputs (``u_station.g_lane[0].west_data[60]`` from
``rec_in[61]``, +8.8 ps, then lane 2's ``east_data``), which take their data through the port
buffer and one hold buffer from a pin whose input delay has a minimum of 0.

Picture
-------

.. image:: 2026-12-22-slice-route.png

The merge datapath fills the channel between the interval SRAMs. The lanes cross the slice on
M6 (light blue), also over the SRAMs, and the stamp unit and the stations of lane 0 fill the
south corners beside the stamp SRAM.

Not checked
-----------

Sign-off was run only for ``slack``, ``electrical`` and ``routing``. DRC, LVS, IR drop with
the routed grid and the workload's activity, the shift mode and flat timing with the top were
not run. ASAP7 has no antenna rules, so the antenna count of 0 says nothing about the GDS.
