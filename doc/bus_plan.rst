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

Figures below come from three sources:

- Cycles from the testbench: the latency run of ``make bench`` on the RTL and
  testbench as of commit ``037701e``.
- The layout of the top: ``build/fct_top/final.def`` of run
  ``2026-12-22-top-route`` (final run, 34,904 cells, setup +25.8 ps at SS).
  Nets, cells and pins were read from that DEF by a scratch script, and the
  slice pins from the slice abstract ``build/fct_slice/views/fct_slice.lef``
  of run ``2026-12-22-slice-route`` in an OpenROAD session. The scripts are
  not kept in the repository.
- Timing of the routed top with the slice's timing views, from
  ``build/fct_top/final.paths`` of the same run. Flat timing across both
  levels was not run, so no hop has a flat slack.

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
     - ingress, then through ``u_slice0`` to ``u_slicek-1``; M6 and M4
       across the slices, M4, M6 and M2 in the channels
     - k
     - k + 1 from the ingress register to the lane 0 register of
       ``u_slicek``
     - channel links 11.4 to 16.9 um, no register in any channel
   * - record lane from ``u_slicek``
     - 67
     - back through ``u_slicek-1`` to ``u_slice0``, then the record FIFO
     - k
     - k + 1 from the lane 0 output register to the table read
     - channel links 12.0 to 14.1 um, no register in any channel
   * - ``done_valid``, ``done_data``
     - 65
     - table register to north pins of the top region, M5 and M7
     - none
     - 1, register to pin, inside the measured done latency
     - pin nets 1.2 to 5.7 um
   * - ``exp_*``
     - 130
     - export FIFO to north pins, M5 and M7
     - none
     - 1, register to pin, from the RTL (not counted by the testbench)
     - pin nets 1.1 to 17.2 um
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

The testbench confirms the station count. From idle, done follows a port's
last descriptor after 8 or 9 cycles on ``desc0``, 10 or 11 on ``desc1``, 12 or
13 on ``desc2`` and 14 or 15 on ``desc3``, so each slice further east adds
exactly one station each way.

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

The pins stand in bands from lane 3 at the north to lane 0 at the south,
each band with its descriptor bits above its record bits. East lane j has the
height and layer of west lane j, so all 1,494 channel links of the top run
straight across. The y figures are in the slice's frame. The slice stands at
y = 12.864 um in the top.

.. list-table::
   :header-rows: 1

   * - Lane
     - Descriptor pins
     - y (um)
     - Record pins
     - y (um)
   * - 3
     - 99 on M6, west only
     - 102.54 to 127.70
     - 67 on M6, west only
     - 84.30 to 102.35
   * - 2
     - 99 on M6
     - 58.96 to 84.11
     - 63 on M6, 4 on M4
     - 42.26 to 58.58
   * - 1
     - 47 on M6, 52 on M4
     - 30.16 to 42.06
     - 32 on M6, 35 on M4
     - 22.28 to 29.97
   * - 0
     - 44 on M6, 55 on M4
     - 10.38 to 22.10
     - 30 on M6, 37 on M4
     - 2.13 to 10.19

West pins sit at x = 0.25 um and east pins at x = 77.40 um. The west edge
holds 664 pins and the east edge 498. Over the interval SRAMs only M6 is
free, so lanes 2 and 3 use M6 alone (every third track). Below the SRAMs M4
joins on every fourth track.

Channel links
~~~~~~~~~~~~~

Each channel between two slices holds 297 descriptor links and 201 record
links. The lengths are the routed wire per bit, buffers included.

.. list-table::
   :header-rows: 1
   :widths: 30 6 24 18 22

   * - Link
     - Bits
     - Wire (um)
     - Buffers
     - Layers
   * - ``u_slice0`` to ``u_slice1``, descriptors
     - 297
     - 11.43 to 13.61 (median 11.84)
     - 295 on 213 bits
     - M6 39%, M4 37%, M2 23%
   * - ``u_slice1`` to ``u_slice0``, records
     - 201
     - 12.00 to 14.09 (median 12.11)
     - 116 on 87 bits
     - M6 46%, M4 37%, M2 16%
   * - ``u_slice1`` to ``u_slice2``, descriptors
     - 297
     - 11.41 to 13.67 (median 11.91)
     - 299 on 213 bits
     - M6 39%, M4 36%, M2 24%
   * - ``u_slice2`` to ``u_slice1``, records
     - 201
     - 12.00 to 14.09 (median 12.07)
     - 116 on 86 bits
     - M6 46%, M4 33%, M2 20%
   * - ``u_slice2`` to ``u_slice3``, descriptors
     - 297
     - 11.47 to 16.92 (median 11.89)
     - 302 on 213 bits
     - M2 35%, M4 34%, M6 30%
   * - ``u_slice3`` to ``u_slice2``, records
     - 201
     - 11.99 to 14.08 (median 12.06)
     - 115 on 86 bits
     - M6 47%, M4 34%, M2 19%

The 1,243 buffers on these links are ``BUFx2`` to ``BUFx8`` cells, all placed
in the channels, and none of the links holds a register. A wire of 12 um
needs no repeater, so these are taken to be the hold buffers of the top's
repair after the clock tree (1,389 in the whole top, by the run record).
Which of them each hold path needed was not read. M2 carries the short jogs
to those buffers.

None of the channel links is among the 30 worst setup endpoints of the routed
top, whose 30th has +48.3 ps, so every hop has at least that margin against
the slice views. The hold slack of the hops was not read separately. The
worst hold endpoint of the whole top is +13.0 ps at FF, on a scan input.

Ingress and record FIFO ends
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The four descriptor lanes enter ``u_slice0`` from the ingress registers at
the top region's west edge. The registers reach the lanes through buffers,
and the last net before each slice pin is 1.2 to 53.3 um long (longest on lane
0), with the driving buffers between x = 31 and 73 um. The record lanes leave
``u_slice0`` westward into buffers and the record FIFOs' multiplexers between
x = 46 and 77 um, on nets of 1.4 to 42.9 um. Only these last nets were
measured, not the whole path from the ingress register.

The worst setup path of the routed top is on this bus. It runs from
``u_slice0/rec_out[134]`` (lane 2) through the record FIFO bypass and the
arbiter into ``u_table.read_record[42]``, with +25.8 ps at SS.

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

The latency run gives 14 and 15 for one-slot collectives on ``desc3``, 14 for
a collective over all four ports closed from ``desc3``, and 15 as its worst
figure. That leaves one cycle to the limit, so a register added anywhere on
this path needs the table to be redone.

South corridor
--------------

The corridor is the strip between the core's south edge (y = 1.08 um) and
the slices (y = 12.864 um), 11.78 um high in the routed top. It carries the
clock, the slice resets, ``scan_en`` and the slice chains to the south pins
of each slice, which are on M5.

========================  ==========================================================
Net                       Routed top
========================  ==========================================================
``clk``                   one ``BUFx12`` leaf of the top's tree in the corridor
                          under each slice; leaf nets 33.8, 33.0, 40.4 and 2.3 um
                          (``u_slice0`` to ``u_slice3``), mostly M6. The slice
                          pins see 174.7 to 181.0 ps at SS (run record).
slice reset               ``rst_n``, the two flops of ``u_core_reset_sync`` in the
                          top region, one register ``slice_reset_n[k]`` per slice
                          in the corridor, then the slice's own register: four
                          stages to every slice. The registers stand at x = 93.5
                          (k = 0) and 325.5 to 327.6 um (k = 1 to 3), so the nets
                          to the pins are 12.1, 168.5, 67.2 and 57.4 um with 1,
                          8, 3 and 3 buffers or inverters.
``scan_en``               a tree of 208 buffers, 176 in the top region, 22 in the
                          corridor and 10 in the channel west of ``u_slice0``;
                          the nets at the slice pins are 18.8 to 58.7 um.
``scan_in[7:0]``          52.2 to 361.3 um from the port to the slice pin, with 2
                          to 7 buffers and no inverter.
``scan_out[7:0]``         3 to 10 buffers from the slice pin to the port.
========================  ==========================================================

The reset has the same number of stages to every slice, but not the same
wire. The placer put the registers for ``u_slice1`` to ``u_slice3`` together
under ``u_slice3``, so the reset of ``u_slice1`` runs 168.5 um back west. It
is timed as a normal ``clk`` path and is not among the 30 worst endpoints.

The corridor also holds top logic that was not planned there: 3,392 cells in
all, among them 440 flops of the record FIFOs of ``u_slice1`` to ``u_slice3``
(``g_record[1]`` to ``g_record[3]``).

The top's ten scan ports are on the south edge of the top region, with
``scan_in`` on M5 and ``scan_out`` on M7 (one on M5). Pairs 2k+1:2k run
through ``u_slicek`` and pair 9:8 through the top's own flops (see the
integration notes for the chain lengths).

Tie-offs
--------

The top ties to 0 every lane input that has no source, one ``TIELOx1`` cell
per pin, on a net of 1.2 to 1.8 um.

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

The 498 tie cells all stand in channels. The plan also allowed the corridor,
and none was placed there. The east descriptor outputs of ``u_slice3``
(``desc_out``, 297 pins) are left open. The top also holds 43 ``TIELOx1`` and
3 ``TIEHIx1`` cells of its own logic in the top region.

North pins
----------

``done_*`` (65 pins) and ``exp_*`` (130 pins) leave the top region's north
edge between x = 1.74 and 61.31 um. ``done_*`` uses 33 pins on M5 and 32 on M7,
``exp_*`` 35 on M5 and 95 on M7, with M7 alone over the SRAM column. Each pin
has a buffer, and the pin nets are 1.17 to 5.68 um for ``done_*`` (median 1.86)
and 1.13 to 17.20 um for ``exp_*`` (median 5.57). ``done_data`` and
``exp_tdata`` leave registers, so both buses take one cycle to the pins. The
output budgets are 510 ps and 420 ps, timed in the routed top with the rest
of ``clk``.

Not measured
------------

Flat timing across the slices and the top, and so the real slack of each hop,
was not run. The hold slack of the channel links, the clock arrival at each
station register across two slices, the crosstalk on the parallel channel
wires and the IR drop of the top's grid were not measured. The channel
between the top region and ``u_slice0`` was not measured as a channel of its
own (it is 11.99 um by construction). The wire figures come from the DEF's
routed segments, summed per layer, without via lengths.
