Slice placement, first trial at the measured size
=================================================

The slice was taken from the netlist to detailed placement and the flow's post-placement
timing repair (``make -f flow/flow.mk slice-place slice-check slice-ir``, eight threads). The
netlist came from the project's synthesis script run on a copy of the RTL as it stood in the
working tree, with the interval merge module that was not yet committed (10,158 cells, 2,838
flops, 1,614.5 um2 of cells and 3,511.2 um2 of SRAM). All runs of this record went to
``build/pnr/`` and were placed with ``constraints/fct_slice.sdc`` in its flow mode.

Floorplan
---------

The synthesized area at the 53% target needs 9,671 um2. The height is set so that the top
stays a 3:1 strip: with the top's measured area at 57% the strip closes at about 142 um, and
a 12 um corridor leaves the slice 128 um. That gives a core of 75.60 x 127.98 um (die
77.76 x 130.14 um) at 53.0%.

At that width the first plan's layout (a west column of interval SRAM 0 over the stamp SRAM,
interval SRAM 1 in an east column, stations in strips at both edges) does not fit: two
columns, their pin halos and two strips of 14 um take 89 um. The interval SRAMs therefore
stand flush with the north, west and east edges, mirrored so that both pin edges face a
30.1 um channel for the merge datapath. The stamp SRAM stands upright and flush with the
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
WNS at SS (ps)                +33.4               +41.6
TNS at SS (ps)                0                   0
Hold WNS, worst corner (ps)   -10.4               +1.9
Cells (without taps)          12,216              12,117
Cell area (um2)               1,973.5             1,900.1
Utilization                   56.7%               55.9%
============================  ==================  ====================

The floorplan check passed: 53.7% in cells and macros with scan flops at their plain area,
2.1% from the scan swap and 0.4% from taps, macros in their planned orientation with clean
halos, every pin on its planned edge, east and west lanes aligned, supply pins on M6, and two
chains of 1,419 flops each from ``scan_in`` to ``scan_out``. ``signoff run --early`` on the
placed DEF passed lock, placement (taps over all 12,117 cells), exceptions and constrained.
Its ``sdc`` check failed on the port budgets and the shift clock, which the slice's sign-off
settings do not list yet.

A trial global route of the placed cells overflowed on 5,822 tracks at first and kept 7
after the rounds that remove overflow. The fullest place is in the channel at
(47.9, 96.9) um, at 104% of what detailed routing can fill, and 0.1% of the die is above
100%. M4 and M6 are 33% used, the other layers less.

The static drop, with 3 mW for each interval SRAM, 2 mW for the stamp SRAM and the cells'
default activity (5.4 mW in all), is 1.37% on VDD and 1.23% on VSS. Both peaks sit at the two
root clock gates, which before the clock tree drive all 1,400 flops of their branch on one
net. More than 6 um away from the gates the drop is 0.24% and 0.30%. Halving the M5 pitch
to 2.7 um changed the peak only to 1.31%, so the stock pitch was kept. The figure to judge is
the one after the clock tree.

Picture
-------

.. image:: 2026-12-22-slice-place.png

The merge datapath fills the channel except its north end. The stamp unit and the queue sit
west of the stamp SRAM, near the own lane. The region east of the stamp SRAM is half empty,
since the stations are spread along their lanes.

Worst paths
-----------

The ten worst setup endpoints all end in ``u_merge``. The worst one starts at the clock pin
of ``u_interval_ram1.u_macro`` (240 ps to ``rd_out[96]`` with the 10% SRAM derate), runs
through an AO32 and a chain of 18 full adders and ends at ``u_merge.lengths[7][15]``, with
830.9 ps of arrival against 872.5 ps required. The adder chain is the interval length
(end less start) as a ripple subtraction. It holds at placement, with 42 ps to spare, but it
is the path that routing will erode first, so it is passed to the RTL and synthesis authors.
The lane outputs keep 57 ps beyond their 660 ps budget.

Changes during the trial
------------------------

=====================================  ============================  =============================
Change                                 Before                        After
=====================================  ============================  =============================
Size from the measured area            95.04 x 147.96 um, 37%        75.60 x 127.98 um, 53.0%
Stamp SRAM upright instead of turned   its M4 supply pins unjoined,  all supply pins joined,
                                       drop 2.71% / 3.93%            drop 1.37% / 1.23%
East lane j beside west lane j         153 of 153 direct channel     0 of 1,121 nets crooked
(was west lane j+1)                    nets crooked at the top
Stitch check passes inverter pairs     chain 1 seen ending at 107    both chains traced whole
=====================================  ============================  =============================

Turned by 270 degrees, the stamp SRAM's M4 supply stripes ran upright, parallel to the M5
straps over it, and no via could join them. Upright, the M5 straps cross the stripes as on
the interval SRAMs.

Not checked
-----------

The clock tree, routing, hold at FF after the tree, IR with the workload's activity and the
antenna and DRC checks were not run. The netlist was not the committed RTL, so the figures
are to be repeated once the interval merge lands.
