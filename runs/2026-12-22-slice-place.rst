Slice placement at the measured size
====================================

The slice was taken from its netlist to detailed placement and the flow's post-placement
timing repair with ``make -f flow/flow.mk slice-check slice-ir slice-picture`` on eight
threads. The netlist is the synthesis of the RTL at the commit that added the interval merge
(10,247 cells, 2,822 flops, 1,609.0 um2 of cells and 3,511.2 um2 of SRAM). Placement read
``constraints/fct_slice.sdc`` in its flow mode. An earlier trial on a copy of the same RTL
before it was committed (10,158 cells) gave the same picture and is not recorded apart.

Floorplan
---------

The synthesized area at the 53% target needs 9,661 um2. The height is set so that the top
stays a 3:1 strip: with the top's measured area at 57% the strip closes at about 142 um, and
a 12 um corridor leaves the slice 128 um. That gives a core of 75.49 x 127.98 um (die
77.65 x 130.14 um) at 53.0%.

At that width the first plan's layout (a west column of interval SRAM 0 over the stamp SRAM,
interval SRAM 1 in an east column, stations in strips at both edges) does not fit: two
columns, their pin halos and two strips of 14 um take 89 um. The interval SRAMs therefore
stand flush with the north, west and east edges, mirrored so that both pin edges face a
30.0 um channel for the merge datapath. The stamp SRAM stands upright and flush with the
south edge under the channel, its pins facing west to the stamp unit and the record path.
Rows end 6 um short of every SRAM pin edge and 2 um short of the other edges.

The lanes cross the interval SRAMs on M6, so the lane pins there use M6 alone (every third
track) and M4 joins below them (every fourth track). Lane 3 is at the north and the slice's
own lane 0 at the south, beside the stamp unit. East lane j has the height and layer of west
lane j, because the top joins east lane j of one slice to west lane j of the next.

Results
-------

============================  ==================  ====================
Figure                        After detail place  After timing repair
============================  ==================  ====================
WNS at SS (ps)                +42.3               +40.6
TNS at SS (ps)                0                   0
Hold WNS, worst corner (ps)   -10.4               +2.2
Cells (without taps)          12,265              12,150
Cell area (um2)               1,965.3             1,893.8
Utilization                   56.7%               55.9%
============================  ==================  ====================

The floorplan check passed: 53.8% in cells and macros with scan flops at their plain area,
2.1% from the scan swap and 0.5% from taps, macros in their planned orientation with clean
halos, every pin on its planned edge and off the straps' tracks, east and west lanes aligned,
supply pins on M6, and two chains of 1,411 flops each from ``scan_in`` to ``scan_out``.
``signoff run --early`` on the placed DEF passed lock, placement (taps over all cells),
exceptions and constrained. Its ``sdc`` check failed on the port budgets and the shift clock,
which the slice's sign-off settings do not list yet.

A trial global route overflowed on 5,199 tracks at first and kept 2 after the rounds that
remove overflow. The fullest place is in the channel at (50.2, 83.2) um, at 99% of what
detailed routing can fill. M3, M4 and M6 are 31 to 34% used, the others less.

The static drop, with 3 mW for each interval SRAM, 2 mW for the stamp SRAM and the cells'
default activity, is 1.44% on VDD and 1.31% on VSS against the slice's 1%. Both peaks sit at
the two root clock gates, which before the clock tree drive all 1,400 flops of their branch
on one net. More than 6 um away from the gates the drop is 0.27% and 0.28%. On the earlier
trial, halving the M5 pitch to 2.7 um moved the peak only from 1.37% to 1.31%, so the stock
pitch was kept. The figure to judge is the one after the clock tree.

Picture
-------

.. image:: 2026-12-22-slice-place.png

The merge datapath fills the channel except its north end. The stamp unit and the queue sit
west of the stamp SRAM, near the own lane. The region east of the stamp SRAM is half empty,
since the stations are spread along their lanes.

Worst paths
-----------

Eight of the ten worst setup endpoints end in ``u_merge`` and two in ``u_stamp``, with 41 to
53 ps to spare:

==================================  ===============================  ======  ==========================
Start                               End                              Slack   Logic
==================================  ===============================  ======  ==========================
``u_control.op_length[0]``          ``u_merge.end_within[7]``        +40.6   end = offset + length
                                                                             (full adders), compare
                                                                             with 8 intervals, 27 cells
``u_interval_ram1.u_macro`` (clk)   ``u_merge.lengths[5][15]``       +47.8   240 ps SRAM read, then
                                                                             a ripple subtraction
``u_interval_ram0.u_macro`` (clk)   ``u_merge.lengths[3][14]``       +48.7   the same on interval 3
==================================  ===============================  ======  ==========================

They hold at placement, but they are the paths that the clock tree and routing will erode
first, so they go to the RTL and synthesis authors: the packet end is summed with a chain of
full adders before the eight comparisons, and each interval length is a 16-bit ripple
subtraction behind the SRAM's 240 ps (with its 10% derate). No lane port is among the 30
worst endpoints.

Changes during the trial
------------------------

=====================================  ============================  =============================
Change                                 Before                        After
=====================================  ============================  =============================
Size from the measured area            95.04 x 147.96 um, 37%        75.49 x 127.98 um, 53.0%
Stamp SRAM upright instead of turned   its M4 supply pins unjoined,  all supply pins joined,
                                       drop 2.71% / 3.93%            drop 1.37% / 1.23%
East lane j beside west lane j         153 of 153 direct channel     0 of 1,121 nets crooked
(was west lane j+1)                    nets crooked at the top
Stitch check passes inverter pairs     chain 1 seen ending at 107    both chains traced whole
=====================================  ============================  =============================

Turned by 270 degrees, the stamp SRAM's M4 supply stripes ran upright, parallel to the M5
straps over it, and no via could join them. Upright, the M5 straps cross the stripes as on
the interval SRAMs. The drop figures before and after that change, and the first two rows,
come from the earlier trial.

Not checked
-----------

The clock tree, routing, hold at FF after the tree, IR with the workload's activity and the
antenna and DRC checks were not run.
