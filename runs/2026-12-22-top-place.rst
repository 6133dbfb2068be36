Top placement with the placed slice
===================================

The top was taken from its netlist to detailed placement and the flow's post-placement timing
repair with ``make -f flow/flow.mk top-check top-picture`` on eight threads. Its netlist is
the synthesis of the RTL at the commit that added the interval merge, with ``fct_slice`` as a
black box (19,298 cells, 4,700 flops, 2,769 um2 of cells and 2,107 um2 of SRAM). The four
slices are macros from the views of the slice placed in the slice record of the same day: an
abstract LEF of that placement, and a timing model for SS and one for FF, each written in a
session of its own from a copy of the flow SDC without ``set_driving_cell``. Those views rest
on a placed slice with ideal clocks, so every slack at the slice pins is an estimate.

Floorplan
---------

The top region takes its synthesized area at 57%, which gives 60.26 um at the strip's height.
East of it stand the four slices (77.65 x 130.14 um each) in R0, all with their lanes at the
same heights, with channels of 11.988 um between them, from the top region and after
``u_slice3``. The last channel holds the tie cells of ``u_slice3``'s east record inputs. The
slices stand on an 11.88 um corridor and reach the north edge. The core is
430.81 x 142.02 um, a 3.03:1 strip.

The collective table SRAM stands flush with the north edge in the middle of the top region,
pins facing east to the record path. The two histogram SRAMs stand below it side by side and
back to back, pins facing out. The descriptors enter on the west edge on M4 and M6,
``done_*`` and ``exp_*`` leave on the top region's north edge, and APB, clocks, resets and
scan use its south edge, on M5 and M7 (M7 alone over the SRAM column, whose own M5 straps
would stand in the M5 tracks).

The grid has M1 and M2 rails, M5 and M6 straps outside the slices, M7 straps everywhere,
and M8 and M9 straps of 1.6 um, which are the top's supply pins. Over each slice the M7 straps
join its M6 supply pins, and M7 carries no signal there. M6 to M7 vias use a cut pitch of
0.078 um and M8 to M9 vias one of 0.114 um.

Results
-------

============================  ==================  ====================
Figure                        After detail place  After timing repair
============================  ==================  ====================
WNS at SS (ps)                -469.0              -252.6
WNS of clk alone (ps)         not read            +122.4
TNS at SS (ps)                -10,780.6           -7,508.6
Hold WNS, worst corner (ps)   -4.9                +5.6
Cells (without taps)          24,838              24,617
Cell area (um2)               3,543.7             3,506.0
============================  ==================  ====================

The floorplan check passed: every macro in its planned orientation, the SRAM pins facing
their planned sides, channels of 11.99 um between the slices and after the last one, a
corridor of 11.88 um under each slice, all 954 direct nets between slices joining pins at one
height, pins on their planned edges, off the straps' tracks and no higher than M7, supply pins
on M9, and two chains of 2,344 flops. The 160 ``pclk`` flops close chain 8 behind a lockup
latch on ``clk``. The channel between the top region and ``u_slice0`` is 12 um by
construction and is not measured, since the region has no edge of its own.

A trial global route overflowed on 22,373 tracks at first and kept 21 after the rounds that
remove overflow, 20 of them on M6. The fullest place is at the west edge of the top region at
(4.6, 87.8) um, where the descriptor pins and the ingress meet, at 108%, and 0.1% of the die
is above 100%.

Worst paths
-----------

The worst paths are all in the ``pclk`` group and run from ``apb_paddr`` to ``apb_pslverr``
and ``apb_prdata`` through about ten gates of address decode and read multiplexer (about
225 ps). The APB ports have an input budget of 5 ns and an output budget of 5 ns in a 10 ns
period, so a path from an APB input straight to an APB output has no time at all, and every
one fails by its logic delay (``apb_pslverr`` by 252.6 ps, ``apb_prdata[0]`` by 238.1 ps).
Synthesis reports the same path. Either the read data must come from registers, or the
budgets must leave room for the decode. This goes back to the RTL and constraint authors,
since the layout can't close it.

In ``clk`` the worst endpoints are the ingress credit counters (``g_ingress[3].u_ingress``),
with 122 ps to spare.

Changes during the trial
------------------------

The first top placement showed that east lane j of one slice and west lane j of the next
sat at heights one lane band apart, because the slice pins had been set for a station to run
straight through the slice rather than for the channel wires to run straight. The slice pins
were moved (see the slice record), and the top check now counts the nets between slices that
join pins at different heights: 153 of 153 direct nets before, none after. The check of pin
tracks against the straps then found 14 M5 pins of the north edge in the tracks of the SRAM
column's M5 straps, which led to M7 alone there.

Not checked
-----------

The clock tree, routing, flat timing across both levels, the IR drop of the top grid (M8 and
M9 need the layer values of ``flow/top/layer_rc.tcl`` first) and the antenna and DRC checks
were not run. The top netlist was synthesized with the slice as a black box, so paths through
the slice pins rest on the placed slice's model only.
