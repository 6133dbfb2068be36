Closure: outline from the routed content, leaf-ordered chains and the corridor
==============================================================================

The routed slice of ``2026-12-22-slice-route`` held 57.9% of its core against
the 53% target, because its core had been sized from the synthesized cells.
These runs size it from what a routed slice holds, reshape the top to a 3:1
strip around the new slice, and look again at where the hold buffers stand.
Each level was taken from synthesis to GDS with ``make slice-final slice-views
top-final`` on eight threads, in the working tree. The runs read the flow of
commits ``b85061f`` to ``3e53d1a`` in turn, as given with each step below. The
last layout of this record is that of commit ``3e53d1a``, which ``make signoff``
later rebuilt from an empty build folder to the same DEF byte for byte
(``2026-12-22-release``).

Outline
-------

The derivation is in the plan (Floorplan, Sizes). In short, the slice's cells
grew by 26.7% from synthesis to routing, taps take 0.45% of the core, and the
core is sized to hold both with the SRAMs at 52.5%. A core of 134.46 um keeps
the top at 3:1, and the region takes the width that the aspect leaves.

======================  ======================  ======================
Figure                  Before                  After
======================  ======================  ======================
slice core (um)         75.492 x 127.98         79.326 x 134.46
slice die (um2)         10,106                  11,133
slice, placed           55.9%                   50.6%
slice, routed           57.9%                   52.2%
top die (um)            433.566 x 144.18        451.926 x 150.66
top die (um2), aspect   62,512, 3.007           68,087, 3.000
top region              60.95 um, 57%           63.97 um, 51.9%
======================  ======================  ======================

Utilization counts cells, taps and SRAMs over the core. The region's figure is
its synthesized cells and SRAMs over its area. The outline goals (11,300 and
68,500 um2) hold.

Hold buffers
------------

The routed slice of the first run in this record (the new outline, chains as
stitched) held 1,178 hold buffers. ``make slice-hold-report``
(``flow/report_hold.tcl``) follows each buffer to the pins that its chain
feeds, through up to four gates, and back to where the path into it starts::

  hold buffers 1178
  feeds    652  macro pin
  feeds    369  register D
  feeds    143  scan input
  starts   665  gate
  starts   367  input port
  starts   146  register

===============================  ========  ======================================
Where they stand                 Buffers   Cause
===============================  ========  ======================================
SRAM write data and address      652       the SRAM views' 50 ps hold at every
                                           corner, and the SRAM clock pins on
                                           leaves 15 to 20 ps later than the
                                           registers
register inputs behind ports     367       lane inputs with a minimum delay of 0
                                           against the registers' mean arrival
scan inputs                      143       links between flops on different
                                           clock leaves
===============================  ========  ======================================

Most of them are not on scan inputs. The SRAM inputs need them because of the
SRAM's own hold window, and we keep the SRAM clocks late on purpose, since the
worst setup paths run from the SRAM reads into ``u_merge``. The lane inputs
need them because the budgets give the input side a minimum of 0 and the
output side a hold of 20 ps past the edge. The outputs already hold 38 ps or
more at FF (``rec_out`` and ``desc_out`` hold slack +18.8 ps at least), but
moving the split would put the buffers on the outputs instead, because the
repair keeps 15 ps on every endpoint.

The scan inputs had a cause that could be removed. The chains were stitched by
location before the tree existed, and 637 and 601 links joined flops of
different leaves. ``flow/scan_order.tcl`` now walks each chain again once the
tree stands, leaf by leaf and nearest flop first::

  Scan: chain 0, 1411 flops, leaf changes 637 to 43, links 4962 to 2150 um
  Scan: chain 1, 1411 flops, leaf changes 601 to 43, links 4568 to 2024 um

==============================  ===========  ==========
Routed slice                    As stitched  Leaf order
==============================  ===========  ==========
hold buffers                    1,178        1,124
feeding SRAM pins               652          662
feeding registers behind ports  367          345
feeding scan inputs             143          84
cell area (um2)                 2,015.1      2,011.1
utilization                     52.3%        52.2%
setup WNS at SS (ps)            +31.8        +38.2
hold WNS at FF (ps)             +11.5        +12.4
==============================  ===========  ==========

In that run the 84 left were about one for each of the 86 leaf changes. The
order did not hold that gain in the final run, though. There the slice holds
1,171 hold buffers, 175 of them on scan inputs, and 148 of those sit on links
between flops of one leaf (22 on links across leaves, against 132 as
stitched). Within a leaf the order goes to the nearest flop, so a link often
runs from a flop near the leaf buffer to one farther along its wire, which is
clocked a few ps later. Such a link has less than the repair's 15 ps of hold
margin and gets a buffer. Walking each leaf from its farthest flop toward the
leaf buffer would address it and was not tried. The total changed little
(1,178 to 1,171 in the final run), and the scan wire stays about halved. The repair's own
hold margin stays at 15 ps. The sign-off bar is the 8 ps hold uncertainty, the
last sign-off read 4.6 ps less than the repair's estimate, and flat timing of
a block inside the top reads a few ps worse than the block alone.

At the top, the same ordering took chains 8 and 9 from 1,148 and 1,271 leaf
changes to 84 and 68, and 79 hold buffers remain on scan inputs. Of the top's
1,691 hold buffers, 1,350 feed register inputs, mostly of the record FIFOs
behind ``u_slice0``'s record lanes and of the ingress registers behind the
descriptor ports, whose minimum input delay is the specification's 0. The
record FIFO registers need them because the slices' registers are clocked a
little before the top's (see the flat timing in the sign-off record).

Top region and corridor
-----------------------

With the 3:1 outline alone (the first top run of this record), 3,164 of the
top's cells still stood in the corridor, spread from x = 50 to 340 um, among
them 357 record FIFO flops. The FIFO entries connect only to their own
multiplexers, so the placer pushed them out of the region under density. A
soft placement blockage over the corridor east of ``u_slice0``'s channel
(``flow/top/macros.tcl``) keeps global placement out and leaves the tree,
repair and legalization free to use it.

==============================  ==============  ==============
Routed top                      No blockage     Blockage
==============================  ==============  ==============
top cells in the corridor       3,164           962
of them east of x = 175 um      1,632           70
record FIFO flops in it         357             145
cells (no taps or fill)         33,200          31,321
cell area (um2)                 4,369.8         4,138.2
setup WNS at SS (ps)            +12.0           +21.1
hold WNS at FF (ps)             +15.2           +13.8
global route, edges over        1               8
router markers                  0               0
==============================  ==============  ==============

The corridor counts of these two runs were read from their databases with a
scratch script that is not kept. For the final top, ``make top-bus-report``
counts 914 top cells in the corridor, 598 of them under ``u_slice0``, 239
under its west channel and 77 beyond it.

The edges over capacity are those over the router's reserve, and each still
had free tracks; the detailed route left no marker. The top was then run
again on the RTL of ``b874b57`` (the reset fix of the command result, C3 in
the review table), which gave 31,240 cells, setup +21.1 ps, hold +15.4 ps at
FF and 6 edges over the reserve. The record FIFO report of that run
(``make top-record-report``) gives:

====  =============  ================  =============  ===============
FIFO  Flops in the   Mean / farthest   Worst setup    Endpoint
      corridor       to the arbiter    at SS
====  =============  ================  =============  ===============
0     0              60.5 / 109.8 um   +49.6 ps       table SRAM address
1     16             65.4 / 116.3 um   +62.9 ps       table SRAM address
2     133            77.2 / 192.4 um   +78.5 ps       ``u_table.read_record``
3     0              59.5 / 102.3 um   +49.5 ps       table SRAM address
====  =============  ================  =============  ===============

Port buffers and the slice's views
----------------------------------

The first whole sign-off of the new top failed its ``electrical`` check::

  fail port_buffers: 1 ports meet logic with no buffer or pad between: desc0_tvalid

Timing-driven global placement had taken the flow's buffer off
``desc0_tvalid``. ``flow/port_buffers.tcl`` now runs after global placement
and puts a ``BUFx2`` back beside every port that meets anything but a buffer,
kept from timing repair (commit ``77b7403``): four at the top and four in the
slice. Both levels were routed again.

The slice's timing views were written on the layout tool's own extraction,
and the project's view check, once it read the views' tables as written,
found 118 to 128 misses a corner against the routed slice on sign-off's
extraction. The views are now written on sign-off's extraction (commit
``9db5892``), which left only clock-to-output misses (34 to 39 a corner, up to
17.5 ps). The top was routed again with those views.

==============================  ===============  ===============  ===============
Routed top                      C3 RTL           Port buffers     Views on
                                                                  sign-off's
                                                                  extraction
==============================  ===============  ===============  ===============
cells (no taps or fill)         31,240           31,664           31,998
setup WNS at SS (ps)            +21.1            +29.2            +4.7
hold WNS at FF (ps)             +15.4            +15.0            +7.1
hold buffers                    1,691            --               2,406
sign-off setup / hold (ps)      --               --               +11.7 / +7.7
==============================  ===============  ===============  ===============

With the new views the slice's outputs reach the top earlier than before, so
the top's repair put more hold buffers on the record FIFO inputs behind
``u_slice0``, and setup at the ingress credit registers (fed by ``u_slice0``'s
credit bits) became the worst path. The slice of the final run reads setup
+18.2 ps and hold +5.5 ps at FF in the flow's own extraction, and sign-off
gives +22.6 ps and +7.3 ps.

Not checked here
----------------

The figures above are the flow's own, on its extraction, except where a row
names sign-off. The whole sign-off, the flat timing and the other checks of
the final databases are in ``2026-12-22-release``.
