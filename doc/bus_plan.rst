Bus plan
========

The long buses of criccieth-fct run east and west along the strip, from the top
region through the four slices. They feed through the slices, because ASAP7's
M7 is vertical and cannot carry an east-west bus over a slice (see the plan,
Floorplan). Every lane bit is registered once in each slice that it crosses,
so a hop is a register, a slice edge, a channel of about 12 um and a register,
and the same slice netlist serves all four positions. Clock, reset and scan
reach the slices from the south corridor, and collective-done and export leave
the top region's north edge.

The figures come from three sources:

- Cycles from the testbench: the latency run of sign-off's bench on release
  2.1's RTL at 888 ps, which reports 15 cycles from ``desc3``.
- The layout of the routed top of the release 2.1 build (record
  ``2026-12-25-empty-span``). It was measured by
  ``make top-bus-report``. Its script reads the routed database of
  the top, with the slice abstract as the top sees it, and writes
  ``build/fct_top/buses.txt``. It stops with an error where a figure cannot be
  found, for example an unrouted net or a link that passes anything other than
  a buffer.
- The record FIFOs of the same database, from ``make top-record-report``
  (``build/fct_top/records.txt``), timed at SS on the extracted parasitics
  with the slice's timing views.

A wire length is the sum of the centre lines of a net's routed segments, on
every layer. Vias add no length and are counted on their own. The length of a
link runs from pin to pin and includes every net between its buffers.

In this layout the slices stand at x = 76.608 + 95.184k um and y = 12.864 um,
each 83.214 x 138.78 um. The top die is 458.406 x 152.82 um, and the top region
ends at x = 64.620 um.

Summary
-------

.. list-table::
   :header-rows: 1
   :widths: 20 7 21 9 16 27

   * - Bus
     - Width
     - Route and layers
     - Stations
     - Cycles
     - Layout, measured
   * - descriptor lane to ``u_slicek``
     - 99
     - ingress, then through ``u_slice0`` to ``u_slicek-1``; M4 and M6
       across the slices, M4, M6 and M2 in the channels
     - k
     - k + 1 from the ingress register to the lane 0 register of
       ``u_slicek``
     - channel links 12.00 to 12.68 um (median 12.02 to 12.05), no
       buffer and no register in any channel
   * - record lane from ``u_slicek``
     - 67
     - back through ``u_slicek-1`` to ``u_slice0``, then the record FIFO
     - k
     - k + 1 from the lane 0 output register to the table read
     - channel links 12.00 to 12.40 um, no buffer and no register in any
       channel
   * - ``done_valid``, ``done_data``
     - 65
     - table register to north pins of the top region, M5 and M7
     - none
     - 1, register to pin, inside the measured done latency
     - pin nets 1.12 to 48.11 um
   * - ``exp_*``
     - 130
     - export output stage to north pins, M5 and M7
     - none
     - 1, stage register through its read multiplexer to pin, from the RTL
       (not counted by the testbench)
     - pin nets 1.12 to 47.89 um
   * - clock, reset, ``scan_en``, scan
     - 7 a slice
     - south corridor to the slices' south pins (M5)
     - reset only
     - reset: 2 + 1 + 1 stages to every slice
     - see South corridor
   * - tie-offs
     - 498
     - one tie cell per pin in the channels
     - none
     - 
     - 498 ``TIELOx1`` cells, none in the corridor

The station count follows from the latency table of the plan. From idle, done
follows a port's last descriptor after 8 or 9 cycles on ``desc0``, 10 or 11 on
``desc1``, 12 or 13 on ``desc2`` and 14 or 15 on ``desc3``, so each slice
further east adds one station each way. The latency run at 888 ps reports the
worst of these, 15 cycles from ``desc3``.

Descriptor and record lanes
---------------------------

An eastbound lane carries valid (bit 0), the 96-bit descriptor (bits 96:1),
clear (bit 97) and a record credit for the slice (bit 98). A westbound lane
carries valid (bit 0), the 64-bit record (bits 64:1), clear done (bit 65) and
a descriptor credit for the top (bit 66). The credits and the clear bits need
no wires of their own and are registered in every station like the data, so
a credit takes the same k + 1 cycles as a descriptor or record of its slice.
Only the valid, clear and credit bits of a station have a reset, and they
also open the station's clock gate.

In the slice, west lane j + 1 is registered and leaves on east lane j, and
east lane j is registered and leaves on west lane j + 1. The top joins east
lane j of one slice to west lane j of the next. Lane 0 at the west edge is
the slice's own.

Slice lane pins
~~~~~~~~~~~~~~~

The pins stand in bands from lane 3 at the north to lane 0 at the south. The
descriptor band of a lane is above its record band. East lane j has the height
and layer of west lane j, and the report finds both ends of all 1,494 channel
links at one height on one layer, so every link runs straight across. The y
figures are pin centres in the slice's frame. The slice stands at y = 12.864
um in the top.

.. list-table::
   :header-rows: 1

   * - Lane
     - Descriptor pins
     - y (um)
     - Record pins
     - y (um)
   * - 3
     - 99 on M6, west only
     - 108.50 to 136.53
     - 67 on M6, west only
     - 88.53 to 108.30
   * - 2
     - 99 on M6
     - 59.92 to 88.14
     - 42 on M6, 25 on M4
     - 46.28 to 59.54
   * - 1
     - 43 on M6, 56 on M4
     - 33.42 to 46.10
     - 31 on M6, 36 on M4
     - 24.21 to 33.23
   * - 0
     - 45 on M6, 54 on M4
     - 11.15 to 24.20
     - 31 on M6, 36 on M4
     - 2.13 to 11.15

West pins have their centres at x = 0.250 um and east pins at x = 82.964 um.
The west edge holds 664 pins and the east edge 498. Beside the interval SRAMs
only M6 is free, so lane 3 and the descriptor band of lane 2 use M6 alone
(every third track). From the record band of lane 2 down, M4 joins on every
fourth track.

Channel links
~~~~~~~~~~~~~

Each channel between two slices holds 297 descriptor links and 201 record
links. The wire is the routed length per bit from pin to pin, and the via
column gives the fewest and most vias on one bit.

.. list-table::
   :header-rows: 1
   :widths: 27 6 25 8 14 20

   * - Link
     - Bits
     - Wire (um)
     - Vias
     - Buffers
     - Layers
   * - ``u_slice0`` to ``u_slice1``, descriptors
     - 297
     - 12.00 to 12.15 (median 12.05)
     - 0 to 4
     - none
     - M6 56%, M4 35%, M2 9%
   * - ``u_slice1`` to ``u_slice0``, records
     - 201
     - 12.00 to 12.15 (median 12.05)
     - 0 to 4
     - none
     - M6 48%, M4 39%, M2 12%
   * - ``u_slice1`` to ``u_slice2``, descriptors
     - 297
     - 12.00 to 12.68 (median 12.04)
     - 0 to 6
     - none
     - M6 55%, M4 32%, M2 13%
   * - ``u_slice2`` to ``u_slice1``, records
     - 201
     - 12.00 to 12.14 (median 12.04)
     - 0 to 4
     - none
     - M6 49%, M4 43%, M2 9%
   * - ``u_slice2`` to ``u_slice3``, descriptors
     - 297
     - 12.00 to 12.66 (median 12.02)
     - 0 to 4
     - none
     - M6 56%, M4 38%, M2 6%
   * - ``u_slice3`` to ``u_slice2``, records
     - 201
     - 12.00 to 12.40 (median 12.02)
     - 0 to 4
     - none
     - M6 49%, M4 45%, M2 6%

Every link is 12.00 to 12.68 um long, about the 11.970 um channel plus the
pins, and none holds a buffer, a register or any other gate (the report fails
on a link that passes anything but buffers). So no buffer stays on a link to
be counted by class. The M2 share is the short drops from the M4 pins.

The report fails on a link with more than 25 um of wire
(``LINK_MAX_UM``), more than one buffer (``LINK_MAX_BUFFERS``) or a buffer
outside the channel between its two slices, after it has written its
figures and one ``FAIL link.*`` line for each such link. ``make
check-bus-cases`` runs it on two bad inputs written from the routed top:
``tests/cases/top_link_detour.tcl`` gives one descriptor link a 40 um detour
(``FAIL link.length``, 52.47 um), and
``tests/cases/top_link_buffer_far.tcl`` puts a buffer on one record link in the
corridor under ``u_slice0`` (``FAIL link.place``, with ``link.length`` at
137.05 um). Both fail as planned on the release 2.1 build.
The buffer count alone has no bad input. Both targets are part of ``make
checks``.

Why the links of release 1.2 were long
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

In release 1.2 the channels held 1,272 link buffers and links of up to
578.61 um with 19 buffers in series. Their cause was the slice's lane input
buffers (record ``2026-12-23-release-1.3``, Trace of the channel links):

- Global placement of the slice drew the input buffers of the lanes that cross
  an interval SRAM towards their station registers, up to 60 um past the
  SRAM: ``desc_in[235]`` had 91.7 um of wire from its pin to its ``BUFx2``.
  The slice's view therefore gave 444 of its 599 lane inputs more than 3 fF,
  up to 17.8 fF.
- The top saw the next slice's ``BUFx2`` output reach such an input with an
  edge of up to 145 ps at SS over 12 um of its own wire. The timing-driven
  global placement's repair put a buffer on 208 links and placed all of them
  outside the channel, in the top region or over ``u_slice0``; the design
  repair after placement (386 slew violations, 460 long wires) then strung
  these links through the corridor to the region and back, with up to 19
  buffers. Timing repair removed most of them, and the router's repair at
  global route (its cure of nets into blocks) took the count back to 1,234.
- The fix is in the slice (``PORT_BUFFERS_AT_PINS``, ``flow/port_buffers.tcl``):
  after global placement each lane input buffer goes back to its pin's
  height, just inside the core or just past the SRAM and its pin halo. The
  same inputs now have 24.5 to 24.7 um of wire to their buffers (1.8 um below
  the SRAMs), the slice's view gives its lane inputs 0.9 fF at the median and
  7.1 fF at most, and the top's placement repair finds 7 slew violations and
  132 long wires and buffers no link (run Y0). Output buffers stay where
  placement puts them: moved to their pins they ran 10 to 15 ps faster than
  the lanes' hold budget allows and took 170 hold cells (run Y0).

Repair against switching neighbours
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The router's design repair at global route also buffers nets into or over
blocks whose edges a switching neighbour could push out or flip. No limit of
the specification and no sign-off check asks for it. In release 1.2 it took
6,054 buffers in 5,741 nets; by the class of the net (record
``2026-12-23-release-1.3``, from ``flow/report_cures.tcl`` on its routed
database): 450 channel links, 571 nets into the slices' lanes, 188 out of
them, 14 into the slices' scan and reset pins, 144 SRAM pin nets, 536 nets
over the top's SRAM column, 133 corridor nets, none over a slice and 3,199
others in the region.

The top's global-route hook (``flow/top/global_route_pre.tcl``, with the
layout tool's part in ``tools/noise_cures.tcl``) now runs that repair in two
rounds: first every net's limits of slew, load, fanout and length, then the
cure on the kept classes alone (``NOISE_CURE_CLASSES``), with every other net
and cell held. The classes and their reasons:

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - Class
     - Cure
     - Reason
   * - asynchronous set and reset inputs, and the slices' ``rst_n``
     - kept
     - A glitch there is a reset, and no clock edge filters it; no timing
       check sees it.
   * - wires over a slice
     - kept
     - The top sees none of the slice's own wires beneath it, and neither
       level's timing holds their coupling. The hook found no such net on
       the routed top.
   * - channel links, lane inputs and outputs, scan pins, SRAM pins, nets
       over the SRAM column, corridor and region nets
     - off
     - Their neighbours are the top's own wires, in the top's extraction that
       sign-off times, and every clocked input among them is checked for
       setup and hold there. The SRAM abstract leaves M5 and above free for
       routing over the array.

On the routed top of release 1.3 (run Y4) the limits round needed no buffer
and the cure kept 8 reset nets and buffered 3 of them (``make
top-cure-report``: one buffer in front of each of ``u_slice1`` to
``u_slice3``'s ``rst_n``, on nets of 55.4 um median and 61.4 um at most,
mostly M2). That top had 24,375 cells in place of 30,946. The cure report was
not run again on the release 2.0 or 2.1 build.

Ingress and record FIFO ends
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The four descriptor lanes enter ``u_slice0`` from the ingress registers at
the top region's west edge, through buffers. Every one of the 396 pins is
driven by a buffer, and the last net before the pin is as follows.

=====  ====================================  ==================
Lane   Last net (um)                         Driving buffers
=====  ====================================  ==================
0      15.11 to 86.18 (median 66.42)         x = 2.3 to 61.5 um
1      14.01 to 85.85 (median 65.22)         x = 8.1 to 63.3 um
2      1.18 to 73.63 (median 54.77)          x = 8.5 to 75.4 um
3      10.84 to 74.63 (median 57.38)         x = 3.7 to 66.7 um
=====  ====================================  ==================

Without the cure the last nets into ``u_slice0`` are longer than in release
1.2 (medians 2.3 to 20.7 um), where the cure had put a buffer near most
pins.

The record lanes leave ``u_slice0`` westward into buffers and the record
FIFOs' other cells. Record lane j of ``u_slice0`` carries the records of
``u_slicej`` to record FIFO j.

=====  ====================================  ==============================
Lane   Net out of the pin (um)               Loads
=====  ====================================  ==============================
0      1.57 to 67.32 (median 37.52)          67 buffers, 94 other cells,
                                             x = 13.4 to 75.3 um
1      12.23 to 60.67 (median 36.71)         67 buffers, 21 other cells,
                                             x = 46.7 to 66.3 um
2      12.96 to 71.80 (median 43.63)         52 buffers, 199 other cells,
                                             x = 20.7 to 77.3 um
3      1.17 to 51.54 (median 34.05)          67 buffers, no other cells,
                                             x = 51.6 to 75.3 um
=====  ====================================  ==============================

Only these last nets were measured, not the whole path from the ingress
register or to the record FIFO.

Done latency
------------

The limit is 16 cycles from the transfer of a collective's last descriptor to
the edge that sets ``done_valid``, from the farthest slice and without
contention. The testbench counts exactly that and gives 15 cycles from
``desc3`` (``FIGURE done_latency_cycles 15``). The table follows the RTL's
registers for a descriptor on ``desc3``. The slot pipeline of ``u_slice3``
reads only on alternate edges, so the read takes edge 5 or edge 6 depending
on its phase.

=========================================  ====================================  ====  =====
Step                                       Register                              Best  Worst
=========================================  ====================================  ====  =====
transfer into the ingress lane register    ``g_ingress[3].u_ingress`` lane       0     0
stations in ``u_slice0``, 1 and 2          ``u_station.g_lane[2]``, ``[1]``,     1-3   1-3
                                           ``[0]`` east
lane 0 input register in ``u_slice3``      ``u_queue.in_valid``                  4     4
slot read R, queue bypassed                ``u_control.read_valid``              5     6
merge stage 1, SRAM data registered        ``u_control.merge_valid``             6     7
merge stage 2, completion known            ``u_control.write_valid``             7     8
write-back, lane 0 output register         ``u_record_fifo.out_valid``           8     9
stations in ``u_slice2``, 1 and 0          ``u_station.g_lane[0]``, ``[1]``,     9-11  10-12
                                           ``[2]`` west
record FIFO bypass, arbiter, table read    ``u_table.read_valid``                12    13
table data registered                      ``u_table.entry_valid``               13    14
``done_valid`` register                    ``u_table.done_valid_q``              14    15
=========================================  ====================================  ====  =====

The arbiter's one-hot grant is decoded from registers, so a record from an
idle top still issues in the cycle after it leaves ``u_slice0``, and the
restructured first merge stage keeps its register. The latency run at 888 ps
gives 15 as its worst figure. That leaves one cycle to the limit, so a register added anywhere on
this path needs the table to be redone.

South corridor
--------------

The corridor is the strip between the core's south edge (y = 1.08 um) and
the slices (y = 12.864 um), 11.784 um high. It carries the clock, the slice
resets, ``scan_en`` and the slice chains to the south pins of each slice,
which are on M5. A soft placement blockage covers the corridor from
x = 159.804 um, just inside the east edge of ``u_slice0`` (159.822 um), to
the core's east edge at 457.326 um. It keeps global placement out, and the
clock tree, repair and legalization may still put cells there.

Clock
~~~~~

Each slice's ``clk`` pin hangs on a ``BUFx12`` of its own
(``macro_clkbuf_k``), which the flow puts between the tree's leaf and the pin
once the tree stands (``flow/cts_post.tcl``, ``MACRO_CLOCK_BUFFERS``), so
that the slices' registers are not clocked before the top's (integration
notes, Clock tree). Every one stands in the corridor under its own slice, so
the nets to the pins are short (1.9 to 2.2 um).

==============  ===================  ===============================  ==========  =======================
Slice           Buffer at the pin    Stands at (um), in the corridor  Pin net     Layers
==============  ===================  ===============================  ==========  =======================
``u_slice0``    ``macro_clkbuf_0``   100.4, 11.2, under ``u_slice0``  1.9 um      M3 69%, M4 17%, M5 12%,
                                                                                  M2 2%
``u_slice1``    ``macro_clkbuf_1``   196.1, 11.5, under ``u_slice1``  2.2 um      M3 51%, M4 34%, M5 11%,
                                                                                  M2 4%
``u_slice2``    ``macro_clkbuf_2``   291.3, 11.5, under ``u_slice2``  2.1 um      M3 50%, M4 36%, M5 11%,
                                                                                  M2 3%
``u_slice3``    ``macro_clkbuf_3``   386.5, 11.5, under ``u_slice3``  2.2 um      M3 50%, M4 35%, M5 11%,
                                                                                  M2 4%
==============  ===================  ===============================  ==========  =======================

Slice reset
~~~~~~~~~~~

``rst_n`` passes the two flops of ``u_core_reset_sync`` in the top region,
then one register ``slice_reset_n[k]`` per slice in the corridor, then the
slice's own register, so every slice sees four stages. The report follows
each slice's ``rst_n`` pin back through buffers and inverters to its register
and finds the register's D fed from ``u_core_reset_sync.stage2``.

================  ==================  ==============================  ==========  ======================
Slice             Register at (um)    Corridor part                   Wire        Buffers, inverters
================  ==================  ==============================  ==========  ======================
``u_slice0``      115.2, 2.3          under ``u_slice0``              60.3 um     1, 1
``u_slice1``      148.6, 1.2          under ``u_slice0``              60.4 um     1, 1
``u_slice2``      148.3, 2.0          under ``u_slice0``              150.8 um    2, 1
``u_slice3``      149.7, 2.0          under ``u_slice0``              246.5 um    4, 1
================  ==================  ==============================  ==========  ======================

The reset has the same number of stages to every slice but not the same wire.
All four registers stand under ``u_slice0``, so the reset of ``u_slice3``
runs 246.5 um through four buffers and an inverter. In release
1.3 one buffer in front of each of ``u_slice1`` to ``u_slice3``'s ``rst_n``
was the kept cure (Repair against switching neighbours). Which of these
buffers are the cure's was not read on the release 2.1 build. The reset is
timed as a normal ``clk`` path.

Scan
~~~~

``scan_en`` drives a tree of 324 buffers and 2 inverters (615 buffers in
release 1.2) to 4,796 loads across the top. 293 of these cells stand in the
top region, 19 in the corridor (4 under the channel west of ``u_slice0``, 11
under ``u_slice0`` and 4 beyond it) and 14 in the channels. The nets at the
slice pins are 57.9, 61.5, 4.4 and 80.1 um (``u_slice0`` to ``u_slice3``),
each from a driver of its own.

The top's ten scan ports are on the south edge of the top region between
x = 52.5 and 63.8 um. ``scan_in`` uses M5 for nine pins and M7 for one, and
``scan_out`` uses M7 for nine and M5 for one. Pairs 2k+1:2k run through
``u_slicek`` and pair 9:8 through the top's own flops (see the integration
notes for the chain lengths). The paths between the ports and the slice pins
hold buffers only.

=====  ============  =====================  =====================
Chain  Slice         ``scan_in`` to pin     pin to ``scan_out``
=====  ============  =====================  =====================
0      ``u_slice0``  55.0 um, 1 buffer      56.5 um, 1 buffer
1      ``u_slice0``  88.5 um, 2 buffers     89.7 um, 1 buffer
2      ``u_slice1``  149.4 um, 2 buffers    149.6 um, 2 buffers
3      ``u_slice1``  182.0 um, 3 buffers    184.2 um, 3 buffers
4      ``u_slice2``  241.5 um, 3 buffers    243.5 um, 4 buffers
5      ``u_slice2``  275.7 um, 4 buffers    275.8 um, 4 buffers
6      ``u_slice3``  334.3 um, 4 buffers    334.8 um, 4 buffers
7      ``u_slice3``  368.3 um, 4 buffers    368.5 um, 5 buffers
=====  ============  =====================  =====================

Top logic in the corridor
~~~~~~~~~~~~~~~~~~~~~~~~~

The corridor holds 730 cells of the top (1,042 in release 1.2), counted
without taps, fill and decaps.

===============================  =====  =====  ===========  ==================  ===========
Part of the corridor             Cells  Flops  Clock tree   Buffers, inverters  Other logic
===============================  =====  =====  ===========  ==================  ===========
under the channel west of        194    40     1            62                  91
``u_slice0``
under ``u_slice0``               503    120    9            191                 183
beyond ``u_slice0``              33     0      5            28                  0
===============================  =====  =====  ===========  ==================  ===========

Beyond ``u_slice0`` the corridor holds only clock tree cells and buffers (28
against 191 in release 1.2, whose long descriptor links ran there). The flops
west of and under ``u_slice0`` are 153 record FIFO flops (108 of
``g_record[2]`` and 45 of ``g_record[3]``), 3 flops of ``u_table`` and the
reset registers of all four slices.

Some top logic stays in the corridor under ``u_slice0`` because the plan fills
the top region with its synthesized cells and SRAMs to 51.9% (see the plan,
Floorplan), and with the hold buffers, the clock tree and repair the placer
needs room beyond it. The corridor east of ``u_slice0`` is blocked for global
placement, so that room is found under ``u_slice0`` and its west channel.

Record FIFOs
~~~~~~~~~~~~

``make top-record-report`` finds the 527 flops of each record FIFO and times
the worst setup path that leaves them, at SS. A flop is in the corridor when
its centre stands below the slices and east of x = 64.608 um, which is 12.0 um
west of ``u_slice0``. Distances are taken in x plus y from the mean centre of
the arbiter's registers. The report does not print that centre, which goes
only to the run's log.

====  =====  ===========  ============  ===============  ==========  ======================================
FIFO  Flops  In corridor  Mean (um)     Farthest (um)    Setup (ps)  Endpoint of the worst path
====  =====  ===========  ============  ===============  ==========  ======================================
0     527    0            38.4          60.4             +123.6      ``u_collective_ram`` ``addr_in[2]``
1     527    0            49.4          78.5             +107.9      ``u_collective_ram`` ``addr_in[3]``
2     527    108          79.4          185.5            +123.0      ``u_collective_ram`` ``addr_in[7]``
3     527    46           67.1          116.3            +115.1      ``u_collective_ram`` ``addr_in[3]``
====  =====  ===========  ============  ===============  ==========  ======================================

FIFO 1 has the least setup slack (+107.9 ps). FIFO 2 has the most flops in
the corridor and the farthest flop of all, and still keeps +123.0 ps. Every
FIFO keeps over 105 ps at 888 ps (61.6 to 102.8 ps in release 1.2 at a
longer period). Every worst path ends at the address of the collective table
SRAM (``u_table.u_collective_ram.u_macro/addr_in``), whose inputs hold 113 of
the top's 556 hold buffers (``build/fct_top/hold.txt``).

The corridor flops of FIFO 2 match the corridor table above (6 + 102 = 108,
all west of or under ``u_slice0``). For FIFO 3 this report counts one flop
more than the corridor table (46 against 31 + 14 = 45), because
``entries[2][47]`` has its centre at x = 64.611 um, east of this report's
corridor edge and west of the top region's end at 64.620 um, where the bus
report starts the corridor. Neither table finds a flop of FIFO 0 or 1 there.

Tie-offs
--------

The top ties to 0 every lane input that has no source, one ``TIELOx1`` cell
per pin, on a net of 1.18 to 1.70 um (median 1.29).

.. list-table::
   :header-rows: 1
   :widths: 45 10 45

   * - Inputs
     - Bits
     - Tie cells stand in
   * - ``u_slice1`` west lane 3 (``desc_in[395:297]``)
     - 99
     - the channel west of ``u_slice1``
   * - ``u_slice2`` west lane 3
     - 99
     - the channel west of ``u_slice2``
   * - ``u_slice3`` west lane 3
     - 99
     - the channel west of ``u_slice3``
   * - ``u_slice3`` east record lanes (``rec_in[200:0]``)
     - 201
     - the channel east of ``u_slice3``

The 498 tie cells all stand in channels, although the plan also allowed the
corridor. The east descriptor outputs of ``u_slice3`` (``desc_out``, 297 pins)
and west record lane 3 of ``u_slice1`` to ``u_slice3`` (67 pins each) are
left open. The top also holds 68 ``TIELOx1`` and 12 ``TIEHIx1`` cells of its
own logic, all in the top region, on nets of 0.09 to 14.73 um (median 0.72).
One ``TIELOx1`` and 7 ``TIEHIx1`` of them drive nothing. Fifteen drive
``exp_tdata[126:112]``, which the export holds at zero.

North pins
----------

``done_*`` (65 pins) and ``exp_*`` (130 pins) leave the top region's north
edge between x = 1.74 and 63.85 um, ``done_*`` west of ``exp_*``.

==========  =====  ============  ============================  ================================
Bus         Pins   Layers        Pin net (um)                  Source
==========  =====  ============  ============================  ================================
``done_*``  65     35 M5, 30 M7  1.12 to 48.11 (median 2.83)   65 registers, each behind a
                                                               buffer
``exp_*``   130    35 M5, 95 M7  1.12 to 47.89 (median 17.29)  114 gates behind buffers,
                                                               15 tie cells, 1 input
                                                               (``exp_tready``)
==========  =====  ============  ============================  ================================

``done_data`` leaves registers through buffers only. ``exp_tdata`` and
``exp_tvalid`` leave the export's two-beat output stage through its read
multiplexer, which the report counts as other logic, so both buses take one
cycle from a register to the pins. The output budgets are 510 ps and 420 ps,
timed in the routed top with the rest of ``clk``.

Not measured
------------

The slack of each hop comes from the flat timing across the slices and the
top, and is given in the integration notes. The clock arrival at each
station register across two slices, the crosstalk on the parallel channel
wires and the IR drop of the top's grid were not measured. The paths from the
ingress registers to ``u_slice0`` and from ``u_slice0`` to the record FIFOs
were measured only as their last nets. Whether the global routes of the
3,199 cured "region" nets of release 1.2 crossed an SRAM before the repair
was not read.
