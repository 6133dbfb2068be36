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
- The layout of the routed top of commit ``6fccbf6``, which ``make signoff``
  signed off in the record ``2026-12-22-release-1.1``. It was measured by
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

In this layout the slices stand at x = 77.040 + 93.456k um and y = 12.864 um,
each 81.486 x 136.62 um. The top die is 451.926 x 150.66 um, and the top region
ends at x = 65.052 um.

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
     - channel links 11.46 to 18.83 um, no register in any channel
   * - record lane from ``u_slicek``
     - 67
     - back through ``u_slicek-1`` to ``u_slice0``, then the record FIFO
     - k
     - k + 1 from the lane 0 output register to the table read
     - channel links 12.00 to 19.47 um, no register in any channel
   * - ``done_valid``, ``done_data``
     - 65
     - table register to north pins of the top region, M5 and M7
     - none
     - 1, register to pin, inside the measured done latency
     - pin nets 1.13 to 8.30 um
   * - ``exp_*``
     - 130
     - export FIFO to north pins, M5 and M7
     - none
     - 1, register to pin, from the RTL (not counted by the testbench)
     - pin nets 1.12 to 28.47 um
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
     - 106.00 to 134.42
     - 67 on M6, west only
     - 87.38 to 105.81
   * - 2
     - 99 on M6
     - 59.54 to 87.18
     - 49 on M6, 18 on M4
     - 45.14 to 59.15
   * - 1
     - 44 on M6, 55 on M4
     - 32.65 to 44.94
     - 30 on M6, 37 on M4
     - 23.63 to 32.46
   * - 0
     - 45 on M6, 54 on M4
     - 10.96 to 23.63
     - 30 on M6, 37 on M4
     - 2.13 to 10.77

West pins have their centres at x = 0.250 um and east pins at x = 81.236 um.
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
     - 11.54 to 18.83 (median 12.17)
     - 0 to 16
     - 265 on 197 bits
     - M4 42%, M6 34%, M2 15%, M3 5%, M5 3%
   * - ``u_slice1`` to ``u_slice0``, records
     - 201
     - 12.00 to 19.47 (median 12.01)
     - 0 to 12
     - 54 on 54 bits
     - M4 41%, M6 41%, M2 12%, M3 3%, M5 2%
   * - ``u_slice1`` to ``u_slice2``, descriptors
     - 297
     - 11.58 to 18.78 (median 12.21)
     - 0 to 16
     - 269 on 197 bits
     - M4 41%, M6 35%, M2 17%, M3 4%, M5 4%
   * - ``u_slice2`` to ``u_slice1``, records
     - 201
     - 12.00 to 18.97 (median 12.05)
     - 0 to 12
     - 54 on 54 bits
     - M6 43%, M4 41%, M2 12%, M3 3%, M5 2%
   * - ``u_slice2`` to ``u_slice3``, descriptors
     - 297
     - 11.46 to 18.70 (median 12.12)
     - 0 to 16
     - 267 on 196 bits
     - M4 43%, M6 32%, M2 17%, M3 4%, M5 4%
   * - ``u_slice3`` to ``u_slice2``, records
     - 201
     - 12.00 to 19.06 (median 12.04)
     - 0 to 12
     - 54 on 54 bits
     - M6 43%, M4 41%, M2 11%, M3 3%, M5 2%

A link without a buffer is 12.00 to 12.26 um long, about the 11.970 um
channel. A buffered link is 11.46 to 19.47 um, because the jogs to the buffer
add wire and the buffer's own width takes some away. Two thirds of the
descriptor bits (196 or 197 of 297 in each channel) have a buffer, and just
over a quarter of the record bits (54 of 201). Every buffered record bit
holds a single buffer.

The 963 buffers on these links are 372 ``BUFx2``, 321 ``BUFx3``, 212
``BUFx4f`` and 58 ``BUFx5`` cells. Each stands in the channel that its link
crosses: 319 west of ``u_slice1``, 323 west of ``u_slice2`` and 321 west of
``u_slice3``. None of the links holds a register or any other gate, since the
report fails on a link that does. By their names the buffers come from the
repair of slew and load (789 ``load_slew``) and from setup repair (174
``rebuffer``), and none from hold repair. Which limit each one met was not
read.

Ingress and record FIFO ends
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The four descriptor lanes enter ``u_slice0`` from the ingress registers at
the top region's west edge, through buffers. Every one of the 396 pins is
driven by a buffer, and the last net before the pin is as follows.

=====  ====================================  ==================
Lane   Last net (um)                         Driving buffers
=====  ====================================  ==================
0      1.51 to 48.70 (median 20.31)          x = 35.6 to 75.7 um
1      1.16 to 16.52 (median 4.53)           x = 60.6 to 75.8 um
2      2.39 to 27.39 (median 3.23)           x = 50.1 to 75.5 um
3      1.40 to 26.09 (median 2.48)           x = 51.5 to 75.6 um
=====  ====================================  ==================

The record lanes leave ``u_slice0`` westward into buffers and the record
FIFOs' other cells. Record lane j of ``u_slice0`` carries the records of
``u_slicej`` to record FIFO j.

=====  ====================================  ==============================
Lane   Net out of the pin (um)               Loads
=====  ====================================  ==============================
0      1.42 to 38.29 (median 20.71)          67 buffers, 12 other cells,
                                             x = 39.4 to 75.8 um
1      1.50 to 39.40 (median 10.47)          67 buffers, no other cells,
                                             x = 46.4 to 79.0 um
2      1.18 to 48.08 (median 27.02)          67 buffers, no other cells,
                                             x = 47.2 to 75.7 um
3      1.58 to 26.56 (median 9.82)           67 buffers, no other cells,
                                             x = 51.6 to 75.7 um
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
x = 158.508 um, just inside the east edge of ``u_slice0`` (158.526 um), to
the core's east edge at 450.846 um. It keeps global placement out, and the
clock tree, repair and legalization may still put cells there.

Clock
~~~~~

Each slice's ``clk`` pin hangs on one ``BUFx12`` leaf of the top's tree.
Every leaf stands in the corridor at y = 11.2 um, under its own slice, so the
leaf nets are short (1.6 to 2.8 um) and run mostly on M3 to M5.

==============  =====================  ===============================  ==========  =======================
Slice           Leaf buffer            Stands at (um), in the corridor  Leaf net    Layers
==============  =====================  ===============================  ==========  =======================
``u_slice0``    ``clkbuf_leaf_0_clk``  98.9, 11.2, under ``u_slice0``   2.8 um      M5 58%, M4 40%, M2 1%,
                                                                                    M3 1%
``u_slice1``    ``clkbuf_leaf_1_clk``  194.1, 11.2, under ``u_slice1``  2.2 um      M3 67%, M4 25%, M5 7%,
                                                                                    M2 2%
``u_slice2``    ``clkbuf_leaf_2_clk``  286.9, 11.2, under ``u_slice2``  1.6 um      M3 89%, M5 9%, M2 1%,
                                                                                    M4 1%
``u_slice3``    ``clkbuf_leaf_3_clk``  380.8, 11.2, under ``u_slice3``  2.0 um      M3 74%, M4 14%, M5 7%,
                                                                                    M2 5%
==============  =====================  ===============================  ==========  =======================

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
``u_slice0``      97.6, 2.6           under ``u_slice0``              10.6 um     0, 1
``u_slice1``      149.3, 1.8          under ``u_slice0``              56.0 um     1, 1
``u_slice2``      141.7, 1.8          under ``u_slice0``              159.2 um    4, 1
``u_slice3``      140.4, 2.0          under ``u_slice0``              248.7 um    8, 1
================  ==================  ==============================  ==========  ======================

The reset has the same number of stages to every slice but not the same wire.
All four registers stand together under ``u_slice0``, between x = 140.4 and
149.3 um and west of the blocked part, so the reset of ``u_slice3`` runs
248.7 um east through eight buffers and an inverter. It is timed as a normal
``clk`` path.

Scan
~~~~

``scan_en`` drives a tree of 628 buffers, without inverters, to 4,774 loads
across the top. 581 of the buffers stand in the top region, 32 in the
corridor (11 under the channel west of ``u_slice0``, 15 under ``u_slice0`` and
6 beyond it) and 15 in the channels. The nets at the slice pins are 2.6,
3.0, 69.1 and 27.0 um (``u_slice0`` to ``u_slice3``).

The top's ten scan ports are on the south edge of the top region between
x = 52.9 and 64.1 um. ``scan_in`` uses M5 for nine pins and M7 for one, and
``scan_out`` uses M7 for nine and M5 for one. Pairs 2k+1:2k run through
``u_slicek`` and pair 9:8 through the top's own flops (see the integration
notes for the chain lengths). The paths between the ports and the slice pins
hold buffers only.

=====  ============  =====================  =====================
Chain  Slice         ``scan_in`` to pin     pin to ``scan_out``
=====  ============  =====================  =====================
0      ``u_slice0``  57.8 um, 2 buffers     56.9 um, 3 buffers
1      ``u_slice0``  89.0 um, 4 buffers     91.9 um, 4 buffers
2      ``u_slice1``  146.1 um, 5 buffers    150.4 um, 5 buffers
3      ``u_slice1``  180.6 um, 5 buffers    185.2 um, 6 buffers
4      ``u_slice2``  239.3 um, 7 buffers    244.3 um, 8 buffers
5      ``u_slice2``  270.3 um, 8 buffers    274.4 um, 9 buffers
6      ``u_slice3``  330.1 um, 6 buffers    334.3 um, 7 buffers
7      ``u_slice3``  360.5 um, 9 buffers    367.1 um, 9 buffers
=====  ============  =====================  =====================

Top logic in the corridor
~~~~~~~~~~~~~~~~~~~~~~~~~

The corridor holds 909 cells of the top, counted without taps, fill and
decaps.

===============================  =====  =====  ===========  ==================  ===========
Part of the corridor             Cells  Flops  Clock tree   Buffers, inverters  Other logic
===============================  =====  =====  ===========  ==================  ===========
under the channel west of        281    36     1            168                 76
``u_slice0``
under ``u_slice0``               561    108    12           302                 139
beyond ``u_slice0``              67     0      5            62                  0
===============================  =====  =====  ===========  ==================  ===========

Beyond ``u_slice0`` the corridor holds only clock tree cells and buffers. The
flops west of and under ``u_slice0`` are 140 record FIFO flops (44 of
``g_record[1]`` and 96 of ``g_record[2]``) and the reset registers of all four
slices.

Some top logic stays in the corridor under ``u_slice0`` because the plan fills
the top region with its synthesized cells and SRAMs to 51.9% (see the plan,
Floorplan), and with the hold buffers, the clock tree and repair the placer
needs room beyond it. The corridor east of ``u_slice0`` is blocked for global
placement, so that room is found under ``u_slice0`` and its west channel.

Record FIFOs
~~~~~~~~~~~~

``make top-record-report`` finds the 527 flops of each record FIFO and times
the worst setup path that leaves them, at SS. A flop is in the corridor when
its centre stands below the slices and east of x = 65.040 um, which is 12.0 um
west of ``u_slice0``. Distances are taken in x plus y from the mean centre of
the arbiter's registers. The report does not print that centre, which goes
only to the run's log.

====  =====  ===========  ============  ===============  ==========  ======================================
FIFO  Flops  In corridor  Mean (um)     Farthest (um)    Setup (ps)  Endpoint of the worst path
====  =====  ===========  ============  ===============  ==========  ======================================
0     527    0            60.2          96.6             +67.7       ``u_table.read_record[42]$_DFF_P_/D``
1     527    44           64.0          109.1            +52.6       ``u_table.read_record[42]$_DFF_P_/D``
2     527    96           59.2          136.2            +54.8       ``u_table.read_record[42]$_DFF_P_/D``
3     527    0            58.4          101.6            +83.5       ``u_table.read_record[42]$_DFF_P_/D``
====  =====  ===========  ============  ===============  ==========  ======================================

FIFO 1 has the least setup slack (+52.6 ps) and FIFO 2 the next least
(+54.8 ps). They are the two FIFOs with flops in the corridor, and FIFO 2 also
has the farthest flop of all. FIFO 0 and FIFO 3 have none there and keep
+67.7 and +83.5 ps. The worst path of every FIFO ends at the same register,
``u_table.read_record[42]``.

The corridor flops of FIFO 1 and FIFO 2 match the corridor table above
(17 + 27 = 44 and 19 + 77 = 96), and neither table finds a flop of FIFO 0 or
FIFO 3 there.

Tie-offs
--------

The top ties to 0 every lane input that has no source, one ``TIELOx1`` cell
per pin, on a net of 1.20 to 1.85 um (median 1.32).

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
left open. The top also holds 43 ``TIELOx1`` and 3 ``TIEHIx1`` cells of its
own logic, all in the top region, on nets of 0.16 to 28.88 um (median 1.01).
Fifteen of them drive ``exp_tdata[126:112]``, which the export FIFO holds at
zero.

North pins
----------

``done_*`` (65 pins) and ``exp_*`` (130 pins) leave the top region's north
edge between x = 1.74 and 64.28 um, ``done_*`` west of ``exp_*``.

==========  =====  ============  ============================  ================================
Bus         Pins   Layers        Pin net (um)                  Source
==========  =====  ============  ============================  ================================
``done_*``  65     36 M5, 29 M7  1.13 to 8.30 (median 1.62)    65 registers, each behind a
                                                               buffer
``exp_*``   130    36 M5, 94 M7  1.12 to 28.47 (median 5.68)   114 registers behind buffers,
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
