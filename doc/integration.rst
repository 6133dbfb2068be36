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

``make handoff`` brings the layout of both levels and the slice's views up to
date, then fills ``build/handoff`` with a folder for each level and a checksum
list. With ``HANDOFF_FROM`` set to another finished build folder, the views
are taken from that build as they are and no layout step runs. Nothing in
``build/handoff`` is committed.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - File
     - Contents
   * - ``fct_top/fct_top.gds``
     - the whole block, with the routed slice's GDS merged in. The SRAM
       macros have no GDS in the kit and stay empty.
   * - ``fct_slice/fct_slice.gds``
     - the routed slice
   * - ``fct_top/fct_top.v``, ``fct_slice/fct_slice.v``
     - final netlists as the layout flow writes them. The top holds the four
       slices as instances of ``fct_slice``.
   * - ``fct_top/fct_top.spef``, ``fct_slice/fct_slice.spef``
     - parasitics of each routed DEF, extracted in OpenROAD with the kit's
       ``rcx_patterns.rules`` and the via resistances of the kit's RC script,
       which are the rules and settings that sign-off extracts with. The kit
       has one set of rules, so one SPEF serves every corner.
   * - ``fct_top/fct_top.def``, ``fct_slice/fct_slice.def``
     - routed DEF of each level
   * - ``fct_slice/fct_slice.lef``
     - abstract of the slice
   * - ``fct_slice/fct_slice_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing views of the slice at SS, TT and FF
   * - ``<level>/<level>.<mode>.<corner>.sdc``
     - stand-alone constraints for ``func`` and ``shift`` at ``ss``, ``tt``
       and ``ff``, twelve files in all
   * - ``SHA256SUMS``
     - the SHA-256 checksum of every file above

The flow's own ``6_final.spef`` is not shipped. It comes from the layout
tool's extractor, which splits the slice's wires differently from sign-off's
extraction (224,128 pieces of metal and 130,248 coupling capacitors against
147,383 segments and 201,582 coupling capacitors on the routed slice of the
build below).

Stand-alone constraints
~~~~~~~~~~~~~~~~~~~~~~~

The committed constraints count every port budget from the mean clock arrival
at the level's registers, through a procedure of the sign-off installation
(``at_mean_arrival``), so they can't be read without it. The hand-off rule
reads each routed level (DEF, SPEF and the Liberty of one corner), sources
the mode's constraints with the clock tree taken as built, as the flow does
after clock tree synthesis, and writes them out with every delay a number.

The procedure gives each budget as a delay from the clock pin of the register
nearest the mean arrival. OpenSTA counts a ``-max`` budget from the late
arrival at that pin and a ``-min`` budget from the early one, so a written
input delay is the budget plus that arrival and a written output delay is the
budget minus it. The first line of each file names the corner and the
arrivals it was resolved at, for example::

  # fct_slice func, budgets resolved at SS from clk 189.1/222.6 ps (early/late clock arrival)

A file holds for its own corner only. The slice's clock arrives about 80 ps
earlier at FF than at SS, so the SS file at FF would give inputs that much
more hold margin than the block has.

Hand-off checks
---------------

``make handoff-checks`` checks the contents of ``build/handoff`` and
``make handoff-cases`` runs each check on a bad input, where it must fail on
the line named below. A check that can't read an input or finds no verdict
fails.

.. list-table::
   :header-rows: 1
   :widths: 18 56 26

   * - Check
     - Compares
     - Miss
   * - stand-alone SDC
     - Each file is read in a fresh OpenSTA session with nothing but the
       shipped netlist and the corner's Liberty, then timed with the shipped
       SPEF. Worst setup and hold slack and the setup and hold slack at every
       port are compared with the committed constraints read on the routed
       DEF. A Tcl command such as ``source`` or ``set``, a reference pin or a
       bracketed command other than an object query fails the file.
     - any slack off by more than 0.01 ps
   * - slice abstract
     - The LEF against the routed DEF: outline, the layer, rectangle and side
       of every pin shape, ``VDD`` and ``VSS`` on M6 with as many shapes as in
       the DEF, obstructions over the whole outline on every routing layer up
       to the slice's highest (M6) and none above it, where the top routes
       and straps.
     - any difference
   * - slice timing views
     - Each view against the routed slice at its corner with the shipped
       SPEF: earliest and latest clock insertion (rise and fall) over every
       sink of the tree, and the arcs of every single-bit port and every 16th
       bit of each bus with its highest bit (input setup and hold, clock to
       output at one of the table's loads). The routed figures are nominal,
       with no uncertainty or derate and ideal input edges, as a Liberty arc
       is.
     - more than 1% or 0.5 ps, whichever is larger

.. list-table::
   :header-rows: 1
   :widths: 30 44 26

   * - Bad input (``tests/cases``)
     - Change
     - Must fail with
   * - ``sdc_budgets_unresolved.awk``
     - the slice's ``func`` SDC at SS with its budgets counted from the ideal
       clock edge again
     - ``FAIL sdc.ports``
   * - ``abstract_pin_moved.awk``
     - ``scan_en`` moved 0.864 um east in the abstract
     - ``FAIL abstract.pins``
   * - ``liberty_insertion_late.awk``
     - the SS view's latest clock insertion 10% late
     - ``MISS ... max_clock_tree_path``

Results on the routed build of commit ``b85061f``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures below come from a build of commit ``b85061f`` in a clone of its
own (``run-b85061f``), taken by ``HANDOFF_FROM``. That build stopped after the
slice's whole sign-off, which failed on its ``record`` check (core and die
area against ``runs/signoff.csv``), so it holds no slice views and no top.
Only the slice's stand-alone constraints could be written and checked. The
bad SDC failed as planned (worst setup -159.8 ps against +34.7 ps, every one
of the 1,169 ports off).

The SPEF extracted here equals the one that sign-off extracted on that build
(``parasitics/SS.spef``) line for line, apart from the date.

.. list-table::
   :header-rows: 1
   :widths: 14 12 30 22 22

   * - Mode
     - Corner
     - ``clk`` arrival, early / late (ps)
     - Worst setup (ps)
     - Worst hold (ps)
   * - ``func``
     - SS
     - 189.1 / 222.6
     - +34.7 (estimate)
     - +33.0
   * - ``func``
     - TT
     - 139.6 / 163.3
     - +126.4
     - +19.7
   * - ``func``
     - FF
     - 111.6 / 129.8
     - +157.6
     - +11.1
   * - ``shift``
     - SS
     - 196.2 / 223.0
     - +9,135.4
     - +71.0
   * - ``shift``
     - TT
     - 147.2 / 167.0
     - +9,248.1
     - +41.5
   * - ``shift``
     - FF
     - 119.3 / 134.9
     - +9,312.3
     - +26.5

In every row the stand-alone SDC gave the same worst slacks as the committed
constraints, and the same slack at all 1,169 signal ports within 0.01 ps. The
SRAM views in the kit are typical only and carry a 10% derate, so every figure
whose path crosses an SRAM is an estimate. Of those above, that is the worst
setup path in ``func`` at SS, which starts at the read port of
``u_interval_ram1``. The register nearest the mean arrival is
``u_control.op_forward`` in ``func`` at SS, one of the ``u_queue.entries``
flops at TT and FF, and ``reset`` in ``shift``.

Still open on that build: the top's constraints and SPEF, the abstract check
and the timing-view check, and the two bad inputs that need the slice's views.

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
target exists. The stand-alone constraints are written for SS, TT and FF
only. Flat timing, the top's sign-off, its IR drop, and the shift
simulation through every chain were not run for these notes.
