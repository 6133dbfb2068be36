Integration notes
=================

criccieth-fct is delivered as one hard block, ``fct_top``, which holds its own
top region and four placed copies of the hardened slice ``fct_slice``. The die
is 433.566 x 144.180 um with the core 1.08 um inside it. Every signal pin is on
the west, north or south edge of the top region, at the block's west end. The
slices have no pins at the block boundary. The figures here come from the
routed databases of runs ``2026-12-22-slice-route`` and
``2026-12-22-top-route`` unless a row names another source.

The block is not signed off. The whole sign-off of the slice
(``build/signoff/fct_slice/report.json``, on the routed slice of run
``2026-12-22-slice-route``) ends in FAIL on three checks::

  mutants all fail 73.333 % (at least 85), 22 of 30 caught
  electrical port_buffers fail 2 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1]
  record run error runs/signoff.csv has no row for fct_slice

The routed slice DEF holds a ``BUFx2`` at each ``scan_out`` pin
(``scan_out_buffer_0`` and ``scan_out_buffer_1``), so the electrical line does
not match the database as read here. That was not looked into further. The
top's whole sign-off, flat timing across both levels and the top's IR drop
were not run.

Hand-off views
--------------

The Makefile has no single hand-off target yet. The views are made by the
layout flow's targets, which the Makefile includes from ``flow/flow.mk``.
Routed netlists, SPEF and the routed SDC stay in the flow's work directory.

.. list-table::
   :header-rows: 1
   :widths: 22 44 34

   * - View
     - File
     - Target
   * - GDS, whole block
     - ``build/fct_top/final.gds``, with the routed slice's GDS merged in. The
       SRAM macros have no GDS in the kit and stay empty.
     - ``make top-final``
   * - GDS, slice
     - ``build/fct_slice/final.gds``, copied to
       ``build/fct_slice/views/fct_slice.gds``
     - ``make slice-final``, ``make slice-views``
   * - LEF abstract, slice
     - ``build/fct_slice/views/fct_slice.lef``, every used layer blocked
     - ``make slice-views``
   * - Liberty, slice
     - ``build/fct_slice/views/fct_slice_slow.lib``, ``_typ.lib``,
       ``_fast.lib`` (SS, TT, FF), each with the SDC it was written from and
       its clock insertion delay (``.latency.txt``)
     - ``make slice-views``
   * - LEF and Liberty, whole block
     - not written, and no target exists
     - 
   * - Netlist, synthesized
     - ``build/fct_slice/synth/fct_slice.v``, ``build/fct_top/synth/fct_top.v``
       (the top holds the slices as black boxes)
     - ``make synth-fct_slice``, ``make synth-fct_top``
   * - Netlist, routed
     - ``build/<level>/work/results/asap7/<level>/base/6_final.v``
     - ``make slice-final``, ``make top-final``
   * - SPEF
     - ``6_final.spef`` beside the routed netlist, one extraction per level
     - ``make slice-final``, ``make top-final``
   * - DEF
     - ``build/fct_slice/final.def``, ``build/fct_top/final.def``
     - ``make slice-final``, ``make top-final``
   * - SDC by mode
     - ``constraints/fct_top.func.sdc``, ``fct_top.shift.sdc``,
       ``fct_slice.func.sdc``, ``fct_slice.shift.sdc``. The layout flow reads
       ``fct_top.sdc`` and ``fct_slice.sdc`` alone, with ``scan_en`` free.
     - in the repository
   * - Bus plan and budgets
     - the bus plan, the port budgets below and ``constraints/fct_slice.sdc``
     - in the repository

The constraint files count every port budget from the mean clock arrival at
the level's registers, through a procedure of the sign-off installation
(``at_mean_arrival``). An integrator without that installation must replace
those lines with the level's mean insertion delay (slice at SS 199.5 ps, TT
147.4 ps, FF 118.0 ps, from the slice's views). The SRAM views in the kit are
typical only and carry a 10% derate, so every timing figure that crosses an
SRAM is an estimate.

Pins
----

=====  ======================================  =====  ==================  ======================
Edge   Ports                                   Pins   Layers              Span (um)
=====  ======================================  =====  ==================  ======================
west   ``desc0`` to ``desc3``: ``tvalid``,     392    228 M4, 164 M6      y = 2.27 to 141.90,
       ``tdata``, ``tready``                                              ``desc0`` at the north
north  ``done_*``, ``exp_*``                   195    68 M5, 127 M7       x = 1.74 to 61.31
south  APB, ``clk``, ``pclk``, ``rst_n``,      106    38 M5, 68 M7        x = 1.88 to 61.14
       ``presetn``, ``scan_en``, ``scan_*``
east   none                                    0
=====  ======================================  =====  ==================  ======================

On the south edge APB takes the west part, the clocks and resets stand at
x = 47.6 to 49.3 um, and the scan ports run east from x = 50.4 um. M7 alone is
used above the top region's SRAM column, where its own M5 straps would block
M5 pins. The ports and their behaviour are specified in the interface
specification.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Signal
     - Period
     - Notes
   * - ``clk``
     - 941 ps in ``func``, 10 ns in ``shift``
     - Core clock on the south edge. The block's own tree drives the top, its
       SRAMs and the four slices.
   * - ``pclk``
     - 10 ns
     - APB only, asynchronous to ``clk``.
   * - ``rst_n``
     - asynchronous
     - Active low, asserted asynchronously and released through two flops in
       ``clk``. The slices get two more register stages.
   * - ``presetn``
     - asynchronous
     - The same in ``pclk``.

Each reset must be held low for at least 8 cycles of its own clock with that
clock running. The SDC bounds ``rst_n`` to one ``clk`` period and ``presetn``
to one ``pclk`` period from the pin, with no hold check, because both enter
asynchronous reset flops. ``descN_tready`` falls as soon as ``rst_n`` is
asserted, through the asynchronous clear of the reset synchroniser.

Port budgets of the top
-----------------------

The budgets are those of the locked limits. Each has a minimum of 0 for hold,
a ``BUFx2_ASAP7_75t_R`` driver and a 10 fF load.

.. list-table::
   :header-rows: 1
   :widths: 20 10 14 14 42

   * - Ports
     - Mode
     - Input
     - Output
     - Note
   * - ``desc*``
     - func
     - 380 ps
     - 380 ps
     - abutting parser
   * - ``exp_*``
     - func
     - 420 ps
     - 420 ps
     - host DMA
   * - ``done_*``
     - func
     - 
     - 510 ps
     - generator across the die
   * - ``apb_*``
     - func
     - 5 ns
     - 5 ns
     - ``pclk``
   * - ``scan_*``
     - shift
     - 5 ns
     - 5 ns
     - 
   * - ``scan_*``
     - func
     - 150 ps
     - 150 ps
     - set in ``constraints/fct_top.sdc``

The functional budget of the scan ports is not a locked limit. It is what the
slice's scan budget leaves after the corridor (see ``constraints/fct_slice.sdc``).

Port budgets of the slice
-------------------------

These stand in ``constraints/fct_slice.sdc`` with their derivation, and hold
in all four positions because every lane port is registered on the slice side.

===============================  ============  ============  ===============
Ports                            Input max     Output max    Minimum
===============================  ============  ============  ===============
``desc_in``, ``rec_in``          440 ps                      0
``desc_out``, ``rec_out``                      660 ps        -20 ps
``rst_n``                        440 ps                      0
``scan_en``, ``scan_in``         440 ps func,                0
                                 5.3 ns shift
``scan_out``                                   440 ps func,  0
                                               5.3 ns shift
===============================  ============  ============  ===============

A hop closes when I + O >= P - U + channel + skew = 941 - 28 + 20 + 40 =
973 ps, and 440 + 660 = 1,100 ps leaves 127 ps. The slice's sign-off report
gives +41.4 ps setup and +9.1 ps hold at its worst endpoints in ``func``, and
port register skew of 10.8 ps at SS against a bound of 47.05 ps.

Scan
----

Scan is full, with ten chains. In ``shift`` mode ``scan_en`` is 1, which
forces every clock gate open, and both clocks run at 10 ns. Chain
``scan_in[2k+1:2k]`` to ``scan_out[2k+1:2k]`` runs through ``u_slicek`` and
chain 9:8 through the top's own flops.

Every scan flop is an ``SDFH`` cell, which stores the inverse of ``SI`` and
drives the next ``SI`` from ``QN``. A bit is therefore inverted once for each
flop and once for each inverter on its chain, and leaves the chain inverted
when that count is odd. The top adds only buffers between its scan ports and
the slice pins.

.. list-table::
   :header-rows: 1
   :widths: 14 18 12 32 24

   * - Chains
     - Through
     - Flops
     - Inversions
     - At ``scan_out``
   * - 0, 2, 4, 6
     - slice chain 0
     - 1,411
     - 1,411
     - inverted
   * - 1, 3, 5, 7
     - slice chain 1
     - 1,411
     - 1,415 (4 inverters)
     - inverted
   * - 8
     - top
     - 2,384
     - 2,384, one lockup latch
     - not inverted
   * - 9
     - top
     - 2,385
     - 2,385
     - inverted

The lengths are those of the flow's ``scan_chains.txt`` in
``build/<level>/work/results/asap7/<level>/base/``, and the same counts come
from tracing each chain back from its ``scan_out`` through the routed DEF of
each level. The 160 ``pclk`` flops sit on chain 8 behind the lockup latch. The
synchroniser flops are on no chain. A full load takes 2,385 shift cycles,
23.85 us at 10 ns.

Power
-----

The slice has its supply pins on M6 (25 shapes each for ``VDD`` and
``VSS`` in its abstract). The top joins them with M7 straps (0.544 um wide,
10.8 um pitch) and carries the block's grid on M8 and M9 straps of 1.6 um at
a 21.6 um pitch over the whole die. The block's supply pins are the M9 straps,
20 each for ``VDD`` and ``VSS``. The block uses every layer up to M9, so no
chip signal can cross it.

The static drop limit of 3% per rail is shared: 1% for the slice and 2% for
the top. The slice's sign-off report gives 0.152% on ``VDD`` and 0.143% on
``VSS`` with the workload's activity, and 14.93 mW for the slice at TT on
that run. The top's drop and power were not measured.

What the integrator must drive or tie
-------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Port
     - Must be
   * - ``scan_en``
     - tied or driven to 0 in functional operation; the timing of ``func``
       assumes 0
   * - ``scan_in[9:0]``
     - driven or tied to a known level; they are plain inputs in ``func``
   * - ``scan_out[9:0]``
     - may be left open outside test
   * - ``exp_tready``
     - driven by the host DMA; while it is low the block stops taking
       records and, through the credits, descriptors. Nothing is dropped
   * - ``done_*``
     - taken by the traffic generator on every cycle that ``done_valid`` is
       1; there is no ready
   * - ``descN_tvalid``
     - 0 while the parser has nothing to send. A descriptor is taken only
       while ``descN_tready`` is 1, which it is not during reset and the SRAM
       walk
   * - ``apb_*``
     - a standard APB requester on ``pclk``
   * - ``rst_n``, ``presetn``
     - held low for 8 cycles of their clock with it running; either may be
       asserted alone, with the outcome given in the interface specification
   * - lane inputs of the slices
     - nothing to do: the 498 unsourced lane inputs are tied inside the block

Not covered
-----------

No view of the whole block (LEF or Liberty) is written, and no ECO or release
target exists. Flat timing, the top's sign-off, its IR drop, and the shift
simulation through every chain were not run for these notes.
