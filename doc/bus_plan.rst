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

- Cycles from the testbench: the latency run of ``make bench`` on the RTL and
  testbench as of commit ``037701e``.
- The layout of the routed top of release 1.2, built from a fresh clone of
  commit ``07824cb`` (record ``2026-12-23-release-1.2``). It was measured by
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

In this layout the slices stand at x = 76.896 + 92.496k um and y = 12.864 um,
each 80.514 x 135.27 um. The top die is 447.930 x 149.31 um, and the top region
ends at x = 64.908 um.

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
     - channel links 11.45 to 578.61 um (median 12.17 to 12.34), no
       register in any channel
   * - record lane from ``u_slicek``
     - 67
     - back through ``u_slicek-1`` to ``u_slice0``, then the record FIFO
     - k
     - k + 1 from the lane 0 output register to the table read
     - channel links 12.02 to 55.37 um, no register in any channel
   * - ``done_valid``, ``done_data``
     - 65
     - table register to north pins of the top region, M5 and M7
     - none
     - 1, register to pin, inside the measured done latency
     - pin nets 1.43 to 36.47 um
   * - ``exp_*``
     - 130
     - export FIFO to north pins, M5 and M7
     - none
     - 1, register to pin, from the RTL (not counted by the testbench)
     - pin nets 1.15 to 49.18 um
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
     - 105.81 to 133.07
     - 67 on M6, west only
     - 87.38 to 105.42
   * - 2
     - 99 on M6
     - 59.73 to 86.99
     - 52 on M6, 15 on M4
     - 44.75 to 59.34
   * - 1
     - 46 on M6, 53 on M4
     - 32.27 to 44.56
     - 31 on M6, 36 on M4
     - 23.44 to 32.08
   * - 0
     - 47 on M6, 52 on M4
     - 10.96 to 23.25
     - 29 on M6, 38 on M4
     - 2.13 to 10.76

West pins have their centres at x = 0.250 um and east pins at x = 80.264 um.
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
     - 11.45 to 557.04 (median 12.17)
     - 0 to 168
     - 410 on 185 bits
     - M4 25%, M6 23%, M7 15%, M5 14%, M2 12%, M3 11%
   * - ``u_slice1`` to ``u_slice0``, records
     - 201
     - 12.03 to 55.37 (median 12.04)
     - 0 to 22
     - 38 on 34 bits
     - M6 44%, M4 39%, M2 13%, M3 3%, M5 1%
   * - ``u_slice1`` to ``u_slice2``, descriptors
     - 297
     - 11.45 to 578.61 (median 12.34)
     - 0 to 168
     - 378 on 200 bits
     - M4 31%, M6 28%, M7 13%, M2 12%, M5 9%, M3 7%
   * - ``u_slice2`` to ``u_slice1``, records
     - 201
     - 12.02 to 16.71 (median 12.03)
     - 0 to 14
     - 37 on 34 bits
     - M6 48%, M4 41%, M2 8%, M3 2%, M5 1%
   * - ``u_slice2`` to ``u_slice3``, descriptors
     - 297
     - 11.51 to 537.24 (median 12.19)
     - 0 to 154
     - 373 on 185 bits
     - M4 27%, M6 27%, M7 15%, M5 12%, M2 10%, M3 9%
   * - ``u_slice3`` to ``u_slice2``, records
     - 201
     - 12.03 to 17.16 (median 12.09)
     - 0 to 14
     - 36 on 33 bits
     - M6 45%, M4 38%, M2 14%, M3 2%, M5 1%

A link without a buffer is 12.02 to 12.86 um long, about the 11.982 um
channel: 97 to 112 descriptor bits and 167 or 168 record bits of each
channel. Most buffered links stay within a few um of that, but in each
descriptor channel some are far longer, up to 537 to 579 um. A scratch walk
of the routed DEF of the first release 1.2 candidate (``46dcca2``), from each
of ``u_slice0``'s descriptor outputs, found point-to-point links with up to
19 buffers in series, laid out along detours through the channel, the
corridor and the top region; the walk was not repeated on this layout.
Release 1.1 had at most 16 buffers on a descriptor link and 18.8 um of wire.
The slice's 565 outputs are all driven by ``BUFx2`` cells, kept from timing
repair (557 of them in release 1.1). The links meet timing in the flat check
(integration notes).

The 1,272 buffers on these links (963 in release 1.1) are 535 ``BUFx2``,
440 ``BUFx3``, 230 ``BUFx4f``, 56 ``BUFx5``, 9 ``BUFx6f`` and 2
``HB1xp67`` cells. 1,050 stand in the channels (40 west of ``u_slice0``, 339
west of ``u_slice1``, 362 west of ``u_slice2``, 309 west of ``u_slice3``), 204
in the corridor and 18 in the top region. None of the links holds a register
or any other gate, since the report fails on a link that does. By their names
the buffers come from the repair of slew and load (1,208 ``load_slew``), from
setup repair (49 ``rebuffer``) and from hold repair (15 ``hold``). Run X1
(run record ``2026-12-23-release-1.2``) shows where most of the first kind
come from: with the router's repair of nets into and over the hardened blocks
against switching neighbours turned off at the top's global route, the
channels held 551 link buffers in place of 1,272, but links of 551 to 586 um
remained. Which repair lays out the detours was not found.

Ingress and record FIFO ends
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The four descriptor lanes enter ``u_slice0`` from the ingress registers at
the top region's west edge, through buffers. Every one of the 396 pins is
driven by a buffer, and the last net before the pin is as follows.

=====  ====================================  ==================
Lane   Last net (um)                         Driving buffers
=====  ====================================  ==================
0      1.26 to 52.02 (median 20.70)          x = 32.4 to 75.6 um
1      1.18 to 22.36 (median 3.81)           x = 54.4 to 75.6 um
2      1.66 to 32.26 (median 2.81)           x = 45.5 to 75.5 um
3      1.33 to 27.84 (median 2.30)           x = 49.0 to 75.6 um
=====  ====================================  ==================

The record lanes leave ``u_slice0`` westward into buffers and the record
FIFOs' other cells. Record lane j of ``u_slice0`` carries the records of
``u_slicej`` to record FIFO j.

=====  ====================================  ==============================
Lane   Net out of the pin (um)               Loads
=====  ====================================  ==============================
0      1.65 to 36.01 (median 23.40)          71 buffers, 14 other cells,
                                             x = 41.6 to 76.2 um
1      1.49 to 28.10 (median 15.10)          67 buffers, 3 other cells,
                                             x = 49.1 to 75.6 um
2      1.22 to 50.00 (median 24.31)          67 buffers, 3 other cells,
                                             x = 46.5 to 75.6 um
3      1.54 to 31.67 (median 2.52)           67 buffers, no other cells,
                                             x = 49.8 to 75.6 um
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

The latency run gives 14 and 15 for one-slot collectives on ``desc3``, 14 for
a collective over all four ports closed from ``desc3``, and 15 as its worst
figure. That leaves one cycle to the limit, so a register added anywhere on
this path needs the table to be redone.

South corridor
--------------

The corridor is the strip between the core's south edge (y = 1.08 um) and
the slices (y = 12.864 um), 11.784 um high. It carries the clock, the slice
resets, ``scan_en`` and the slice chains to the south pins of each slice,
which are on M5. A soft placement blockage covers the corridor from
x = 157.404 um, just inside the east edge of ``u_slice0`` (157.410 um), to
the core's east edge at 446.850 um. It keeps global placement out, and the
clock tree, repair and legalization may still put cells there.

Clock
~~~~~

Each slice's ``clk`` pin hangs on a ``BUFx12`` of its own
(``macro_clkbuf_k``), which the flow puts between the tree's leaf and the pin
once the tree stands (``flow/cts_post.tcl``, ``MACRO_CLOCK_BUFFERS``), so
that the slices' registers are not clocked before the top's (integration
notes, Clock tree). Every one stands in the corridor under its own slice, so
the nets to the pins are short (2.4 to 2.5 um) and run mostly on M3.

==============  ===================  ===============================  ==========  =======================
Slice           Buffer at the pin    Stands at (um), in the corridor  Pin net     Layers
==============  ===================  ===============================  ==========  =======================
``u_slice0``    ``macro_clkbuf_0``   100.3, 10.9, under ``u_slice0``  2.4 um      M3 68%, M4 19%, M5 10%,
                                                                                  M2 4%
``u_slice1``    ``macro_clkbuf_1``   193.1, 11.2, under ``u_slice1``  2.5 um      M3 55%, M4 31%, M5 10%,
                                                                                  M2 4%
``u_slice2``    ``macro_clkbuf_2``   285.3, 10.9, under ``u_slice2``  2.4 um      M3 67%, M4 22%, M5 10%,
                                                                                  M2 1%
``u_slice3``    ``macro_clkbuf_3``   378.0, 11.2, under ``u_slice3``  2.4 um      M3 57%, M4 30%, M5 10%,
                                                                                  M2 3%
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
``u_slice0``      114.9, 2.3          under ``u_slice0``              26.7 um     1, 1
``u_slice1``      142.4, 1.8          under ``u_slice0``              58.8 um     1, 1
``u_slice2``      144.5, 1.5          under ``u_slice0``              149.1 um    5, 1
``u_slice3``      145.4, 1.2          under ``u_slice0``              257.0 um    7, 1
================  ==================  ==============================  ==========  ======================

The reset has the same number of stages to every slice but not the same wire.
All four registers stand together under ``u_slice0``, between x = 114.9 and
145.4 um and west of the blocked part, so the reset of ``u_slice3`` runs
257.0 um east through seven buffers and an inverter. It is timed as a normal
``clk`` path.

Scan
~~~~

``scan_en`` drives a tree of 615 buffers, without inverters, to 4,774 loads
across the top. 566 of the buffers stand in the top region, 30 in the
corridor (7 under the channel west of ``u_slice0``, 16 under ``u_slice0`` and
7 beyond it) and 19 in the channels. The nets at the slice pins are 1.6,
1.6, 40.0 and 21.2 um (``u_slice0`` to ``u_slice3``).

The top's ten scan ports are on the south edge of the top region between
x = 52.8 and 64.1 um. ``scan_in`` uses M5 for nine pins and M7 for one, and
``scan_out`` uses M7 for eight and M5 for two. Pairs 2k+1:2k run through
``u_slicek`` and pair 9:8 through the top's own flops (see the integration
notes for the chain lengths). The paths between the ports and the slice pins
hold buffers only.

=====  ============  =====================  =====================
Chain  Slice         ``scan_in`` to pin     pin to ``scan_out``
=====  ============  =====================  =====================
0      ``u_slice0``  56.5 um, 2 buffers     56.1 um, 2 buffers
1      ``u_slice0``  91.2 um, 3 buffers     91.1 um, 3 buffers
2      ``u_slice1``  148.3 um, 5 buffers    149.9 um, 4 buffers
3      ``u_slice1``  179.8 um, 5 buffers    180.7 um, 5 buffers
4      ``u_slice2``  238.1 um, 8 buffers    237.4 um, 6 buffers
5      ``u_slice2``  268.9 um, 9 buffers    270.4 um, 7 buffers
6      ``u_slice3``  325.6 um, 9 buffers    327.1 um, 9 buffers
7      ``u_slice3``  358.3 um, 7 buffers    361.8 um, 7 buffers
=====  ============  =====================  =====================

Top logic in the corridor
~~~~~~~~~~~~~~~~~~~~~~~~~

The corridor holds 1,042 cells of the top, counted without taps, fill and
decaps.

===============================  =====  =====  ===========  ==================  ===========
Part of the corridor             Cells  Flops  Clock tree   Buffers, inverters  Other logic
===============================  =====  =====  ===========  ==================  ===========
under the channel west of        266    42     2            146                 76
``u_slice0``
under ``u_slice0``               580    96     22           335                 127
beyond ``u_slice0``              196    0      5            191                 0
===============================  =====  =====  ===========  ==================  ===========

Beyond ``u_slice0`` the corridor holds only clock tree cells and buffers. The
flops west of and under ``u_slice0`` are 134 record FIFO flops (40 of
``g_record[1]``, 90 of ``g_record[2]`` and 4 of ``g_record[3]``) and the
reset registers of all four slices. The corridor beyond ``u_slice0`` holds
three times the buffers of release 1.1 (191 against 62), most of them on the
long descriptor links above.

Some top logic stays in the corridor under ``u_slice0`` because the plan fills
the top region with its synthesized cells and SRAMs to 52.4% (see the plan,
Floorplan), and with the hold buffers, the clock tree and repair the placer
needs room beyond it. The corridor east of ``u_slice0`` is blocked for global
placement, so that room is found under ``u_slice0`` and its west channel.

Record FIFOs
~~~~~~~~~~~~

``make top-record-report`` finds the 527 flops of each record FIFO and times
the worst setup path that leaves them, at SS. A flop is in the corridor when
its centre stands below the slices and east of x = 64.896 um, which is 12.0 um
west of ``u_slice0``. Distances are taken in x plus y from the mean centre of
the arbiter's registers. The report does not print that centre, which goes
only to the run's log.

====  =====  ===========  ============  ===============  ==========  ======================================
FIFO  Flops  In corridor  Mean (um)     Farthest (um)    Setup (ps)  Endpoint of the worst path
====  =====  ===========  ============  ===============  ==========  ======================================
0     527    0            63.2          101.7            +61.6       ``u_collective_ram`` ``addr_in[0]``
1     527    40           60.8          110.0            +84.3       ``u_collective_ram`` ``addr_in[0]``
2     527    90           59.3          126.0            +67.1       ``u_collective_ram`` ``addr_in[0]``
3     527    4            58.9          104.7            +102.8      ``u_collective_ram`` ``addr_in[0]``
====  =====  ===========  ============  ===============  ==========  ======================================

FIFO 0 has the least setup slack (+61.6 ps) and FIFO 2 the next least
(+67.1 ps). FIFO 2 has the most flops in the corridor and the farthest flop
of all; FIFO 3 has 4 there and keeps +102.8 ps. Every worst path now ends at
the address of the collective table SRAM
(``u_table.u_collective_ram.u_macro/addr_in[0]``); on the layout of the
first release 1.2 candidate they ended at ``u_table.read_record``. Why the
end moved was not read.

The corridor flops of the FIFOs match the corridor table above (22 + 18 = 40
for FIFO 1, 16 + 74 = 90 for FIFO 2, 4 for FIFO 3, all west of or under
``u_slice0``), and neither table finds a flop of FIFO 0 there.

Tie-offs
--------

The top ties to 0 every lane input that has no source, one ``TIELOx1`` cell
per pin, on a net of 1.17 to 1.81 um (median 1.35).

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
left open. The top also holds 43 ``TIELOx1`` and 4 ``TIEHIx1`` cells of its
own logic, all in the top region, on nets of 0.18 to 1.39 um (median 0.63).
Fifteen of them drive ``exp_tdata[126:112]``, which the export FIFO holds at
zero.

North pins
----------

``done_*`` (65 pins) and ``exp_*`` (130 pins) leave the top region's north
edge between x = 1.74 and 64.19 um, ``done_*`` west of ``exp_*``.

==========  =====  ============  ============================  ================================
Bus         Pins   Layers        Pin net (um)                  Source
==========  =====  ============  ============================  ================================
``done_*``  65     34 M5, 31 M7  1.43 to 36.47 (median 3.78)   65 registers, each behind a
                                                               buffer
``exp_*``   130    35 M5, 95 M7  1.15 to 49.18 (median 15.55)  114 registers behind buffers,
                                                               15 tie cells, 1 input
                                                               (``exp_tready``)
==========  =====  ============  ============================  ================================

``done_data`` and ``exp_tdata`` leave registers through buffers only, so both
buses take one cycle to the pins. The output budgets are 510 ps and 420 ps,
timed in the routed top with the rest of ``clk``.

Not measured
------------

The slack of each hop comes from the flat timing across the slices and the
top, and is given in the integration notes. The clock arrival at each
station register across two slices, the crosstalk on the parallel channel
wires and the IR drop of the top's grid were not measured. The paths from the
ingress registers to ``u_slice0`` and from ``u_slice0`` to the record FIFOs
were measured only as their last nets. Which repair limit each link buffer
met was not read.
