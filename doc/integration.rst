Integration notes
=================

criccieth-fct is delivered as one hard block, ``fct_top``, which holds its own
top region and four placed copies of the hardened slice ``fct_slice``. The die
is 458.406 x 152.82 um (70,054 um2, aspect 3.000) with the core 1.08 um inside
it. Every signal pin is on the west, north or south edge of the top region, at
the block's west end, and the slices have no pins at the block boundary.

The layout figures here come from the release 2.1 build (record
``2026-12-25-empty-span``) unless the text names another run. Figures of the
hand-off targets and of ``make checks`` come from the same build.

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
147,383 segments and 201,582 coupling capacitors on the routed slice of
release 1.1, not counted again since).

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

  # fct_slice func, budgets resolved at SS from clk 194.1/228.7 ps (early/late clock arrival)

A file holds for its own corner only. The slice's clock arrives about 80 ps
earlier at FF than at SS, so the SS file at FF would give inputs that much
more hold margin than the block has.

Under a ``set_max_delay -ignore_clock_latency`` between two clocks, OpenSTA
leaves out a budget's reference arrival as it leaves out the clocks' latency.
In the top this happens on one port, ``scan_out[8]``, whose chain ends on
``pclk`` flops behind the lockup latch. On its ``pclk`` to ``clk`` path the
committed constraints count the budget from the ideal edge, and a resolved
number would add the arrival back (the bad input
``sdc_crossing_port_limits_dropped.awk`` below shows it). Each
port that such a crossing reaches therefore gets the crossing's maximum delay
of its own, moved by the arrival, at the end of the file::

  set_max_delay -ignore_clock_latency 468.305 -from [get_clocks {pclk}] -to [get_ports {scan_out[8]}]

which is the crossing's 888 ps less the 419.7 ps late arrival of ``clk`` at
the reference register (``func`` at SS, release 2.1 build).

Slice timing views
~~~~~~~~~~~~~~~~~~

Each view is written by the layout tool's timing model in a session of its
own corner, from the routed slice with sign-off's parasitics, and is then
finished in two steps.

The model gives each output the capacitance of the slice's own wire as pin
capacitance and indexes the output's tables by the total load. OpenSTA adds
an output pin's capacitance to the net, but a timer that leaves it out reads
too little delay at an output with a long wire. On the release 2.1 build the
slice's 567 outputs carry 0.11 to 8.05 fF of their own wire (median 1.38 fF,
the most on ``rec_out[66]``), read from the load axes of the slow view and
equal to the port nets' capacitance in the slice's SPEF. The share of delay
that this wire costs such a timer was not measured again (3% at 4.5 fF on
the routed slice of release 1.1). We fold the wire into the
tables, so each output's load axis is moved down by its pin capacitance,
which then reads 0.

The model also times the outputs with the layout tool's own timer, which
differs from OpenSTA where the output wire's resistance works against the load
outside (up to 6 ps, 2%, less than OpenSTA at the tables' largest load of
92 fF on the routed slice of release 1.1). On the release 2.1 build the tables
step moved a figure by at most 11.443 ps at SS, 11.478 ps at TT and
11.617 ps at FF (``views/tables_*.log``). Every output's clock-to-output and transition
tables are therefore set to OpenSTA's figures on the routed slice at each of
their load points, with all arcs of an output on one load axis. The latest
arc takes the latest figure, rounded up to 0.001 ps, and the earliest arc the
earliest figure, rounded down. The rows for a slower edge at the slice's
``clk`` pin move by the same amount as the ideal edge's row.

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
       SPEF. Worst setup and hold slack, the worst of each pair of launching
       and capturing clocks, and the setup and hold slack at every port are
       compared with the committed constraints read on the routed DEF. A Tcl command such as ``source`` or ``set``, a reference pin or a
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
       sink of the tree, and the arcs of every port bit (input setup and
       hold, latest and earliest clock to output at one of the table's loads,
       the loads taken in turn). The routed figures are nominal, with no
       uncertainty or derate and ideal input edges, as a Liberty arc is.
     - more than 1% or 0.5 ps, whichever is larger, or an output with pin
       capacitance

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
   * - ``sdc_crossing_port_limits_dropped.awk``
     - the top's ``func`` SDC at SS without the crossing's own limit at
       ``scan_out[8]``
     - ``FAIL sdc.ports``
   * - ``sdc_crossing_limit_loose.awk``
     - the top's ``func`` SDC at SS with both maximum delays between ``clk``
       and ``pclk`` 10% looser
     - ``FAIL sdc.pairs``
   * - ``abstract_pin_moved.awk``
     - ``scan_en`` moved 0.864 um east in the abstract
     - ``FAIL abstract.pins``
   * - ``liberty_insertion_late.awk``
     - the SS view's latest clock insertion 10% late
     - ``MISS ... max_clock_tree_path``
   * - ``liberty_output_capacitance.awk``
     - ``rec_out[240]`` in the SS view given 4.28 fF of pin capacitance
       (release 1.4's wire, 2.86 fF in the release 2.1 view)
     - ``MISS ... output pin capacitance``
   * - ``liberty_output_early.awk``
     - every clock-to-output figure of ``desc_out[0]`` in the SS view 2%
       early
     - ``MISS ... desc_out[0] rising_edge cell_rise max``

Results on the sign-off layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the release 2.1 build ``make handoff`` passed, and ``make
handoff-checks`` passed every check but one: the FF view of the slice has one
of its 4,676 figures 0.604 ps (1.18%) over the routed slice, the setup
constraint of ``desc_in[295]`` (51.740 ps against 51.136 ps), which is outside
the check's 1% or 0.5 ps. That port's worst end is the clock-gating check at
the station gate's enable (``u_station_gate.u_icg/ENA``). The SS and TT views
pass. The stand-alone constraints give the committed
constraints' slacks at every level, mode and corner (figures below, in ps,
every one equal within 0.01 ps).

The stand-alone constraints must give the same worst slacks as the committed
ones at every level, mode and corner, the same worst setup and hold slack for
every pair of clocks, and the same setup and hold slack at every port, within
0.01 ps.

=========  =====  ======  ========================  =====================  =====================
Level      Mode   Corner  Arrival, early/late (ps)  Worst setup            Worst hold
=========  =====  ======  ========================  =====================  =====================
fct_slice  func   SS      194.1/228.7               +51.599                +20.622
fct_slice  func   TT      143.5/168.2               +124.310               +13.706
fct_slice  func   FF      115.2/134.2               +155.033               +4.866
fct_slice  shift  SS      196.6/223.5               +9,168.815             +51.677
fct_top    func   SS      364.7/419.7               +51.434                +29.838
fct_top    func   TT      273.4/313.9               +168.368               +17.758
fct_top    func   FF      221.7/253.7               +218.163               +12.293
fct_top    shift  SS      367.1/417.0               +3,578.159             +29.838
=========  =====  ======  ========================  =====================  =====================

The top's arrivals are those of its register nearest the mean, behind its
own tree only. Figures whose path crosses an SRAM rest on
the SRAMs' typical-only views and are estimates.

The tables step set the clock-to-output and transition tables of all 567
outputs of the slice in each view of the release 2.1 build. The view check's
figures on that build (ports with arcs, figures a corner and the spread) and
the abstract check's result are in ``build/handoff_work/views.*.log`` and
``build/handoff_work/abstract.log``: SS and TT pass, FF misses as above.

Pins
----

=====  ======================================  =====  ==================  ======================
Edge   Ports                                   Pins   Layers              Span (um)
=====  ======================================  =====  ==================  ======================
west   ``desc0`` to ``desc3``: ``tvalid``,     392    227 M4, 165 M6      y = 2.27 to 150.54,
       ``tdata``, ``tready``                                              ``desc0`` at the north
north  ``done_*``, ``exp_*``                   195    70 M5, 125 M7       x = 1.74 to 63.85
south  APB, ``clk``, ``pclk``, ``rst_n``,      106    36 M5, 70 M7        x = 1.88 to 63.76
       ``presetn``, ``scan_en``, ``scan_*``
east   none                                    0
=====  ======================================  =====  ==================  ======================

On the south edge APB takes the west part, ``pclk``, ``presetn``, ``clk`` and
``rst_n`` stand at x = 49.6 to 51.3 um, and the scan ports run east from
x = 51.9 um. The pins were read from the routed top's DEF. M7 alone is used above the top region's SRAM column, where its
own M5 straps would block M5 pins. The ports and their behaviour are specified
in the interface specification.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Signal
     - Period
     - Notes
   * - ``clk``
     - 888 ps in ``func``, 10 ns in ``shift``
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
``desc_in``, ``rec_in``          440 ps                      19 ps
``desc_out``, ``rec_out``                      620 ps        -36 ps
``rst_n``                        440 ps                      0
``scan_en``, ``scan_in``         440 ps func,                0
                                 5.3 ns shift
``scan_out``                                   440 ps func,  0
                                               5.3 ns shift
===============================  ============  ============  ===============

Lane hold budgets
~~~~~~~~~~~~~~~~~

Every partition that drives a lane input, a neighbouring slice or the top's
station into ``u_slice0``, must hold its data at least 36 ps past its own
registers' mean clock arrival, which with the 8 ps hold uncertainty is 44 ps
at FF; each slice checks this at its outputs (minimum output delay -36 in
``func`` and ``shift``). A lane input counts on 19 ps from the receiving
slice's mean arrival. The difference, 24.7 ps, is the most that the flat
timing of release 1.1 lost at FF on a hop between the driving slice's own
figure for a lane output and the receiving slice's registers: on
``u_slice2``'s ``rec_out[11]`` into ``u_slice1``, whose registers were clocked
9.5 ps later, with on-chip variation on the clock branches that the two paths
do not share making up the rest. The top's station into ``u_slice0`` lost
11.1 ps at most. Flat timing at FF checks the budget in all four positions
(below). The layout flow's own mode of the SDC holds the outputs to 20 ps
only: its timer takes the budget's reference from one register for both
corners, which at FF reads 9 to 17 ps later than sign-off's mean, and at 36 ps
it padded 376 outputs that sign-off passes (``runs/2026-12-23-hold``).

A hop closes when I + O >= P - U + channel + skew = 888 - 28 + 20 + 40 =
920 ps, and 440 + 620 = 1,060 ps leaves 140 ps. The budgets count from the
mean arrival at the slice's registers and assume at most 40 ps between the
mean arrivals of neighbouring slices, and of the top's port registers and
``u_slice0``.

The flat timing of the routed block (``make checks`` on the top and the
slice, both netlists with their own parasitics, ``func`` at SS for setup and FF
for hold) gives each position this worst slack across its edges:

========  ==================  ==================  ==================  ==================
Slice     In, setup           In, hold            Out, setup          Out, hold
========  ==================  ==================  ==================  ==================
u_slice0  +245.8              +39.3               +105.6              +27.9
u_slice1  +315.6              +35.0               +347.0              +24.5
u_slice2  +216.8              +24.5               +316.2              +33.6
u_slice3  +218.6              +33.6               +304.9              +40.6
========  ==================  ==================  ==================  ==================

Slacks are in ps. In release 1.4 ``u_slice0``'s outputs were the tightest in
setup, because its record lanes end in the top's record FIFOs and arbiter.
The clock that these figures were measured with:

========  =======================  =======================
Slice     SS: pin / mean register  FF: pin / mean register
========  =======================  =======================
u_slice0  197.7 / 415.2 ps         117.2 / 243.7 ps
u_slice1  197.6 / 415.1 ps         117.0 / 243.6 ps
u_slice2  202.6 / 420.1 ps         123.1 / 249.7 ps
u_slice3  203.8 / 421.3 ps         124.4 / 251.0 ps
========  =======================  =======================

On the release 2.1 build the top's registers have a mean arrival of 410.2 ps
at SS and 244.3 ps at FF, and its port registers (484 at SS, 483 at FF) lie
within 10.8 ps (SS) and 5.4 ps (FF) of it. The slices' means come 4.9 to
11.1 ps after the top's at SS. At FF those of ``u_slice0`` and ``u_slice1``
come 0.6 and 0.7 ps before it and those of ``u_slice2`` and ``u_slice3`` 5.4
and 6.7 ps after it. In release 1.1 they came 26 to 39 and 14 to 24 ps before
the top's at SS and FF. The slice's own insertion from its ``clk`` pin is
203.0 ps at SS, 150.4 ps at TT and 120.8 ps at FF on the release 2.1 build
(the mean over its registers that the view step writes to
``views/fct_slice_*.latency.txt``), and its views carry it as ``min_clock_tree_path`` and ``max_clock_tree_path``.

Clock tree
~~~~~~~~~~

The top's tree balances each slice by the insertion delay of its timing view.
In release 1.1 that left the slices' registers 14 to 24 ps before the top's
at FF, which every path from a slice into the top's registers paid in hold,
the record lanes into the record FIFOs among them. Once the tree stands,
the flow puts one ``BUFx12`` in front of each slice's ``clk`` pin, beside the
pin in the corridor (``MACRO_CLOCK_BUFFERS``, ``flow/cts_post.tcl``), which
moves the slices onto the top's registers (above). An integrator who builds
another tree must give the slices' ``clk`` pins the same place against the
top's registers, within the 40 ps that the budgets assume.

The SRAMs are clocked by buffers of their own beside their clock pins, fed
from a chosen level of the tree (plan, SRAM clocks): the top's histogram
SRAMs one level above their leaf, its table SRAM from its leaf.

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

==========  =============  =======  ============================  ===============
Chains      Through        Flops    Order                         At ``scan_out``
==========  =============  =======  ============================  ===============
0, 2, 4, 6  slice chain 0  1,437    by clock leaf                 inverted
1, 3, 5, 7  slice chain 1  1,437    by clock leaf                 inverted
8           top            2,395    2,202 ``clk`` flops by clock  inverted
                                    leaf, lockup latch, 193
                                    ``pclk`` flops
9           top            2,396    by clock leaf                 not inverted
==========  =============  =======  ============================  ===============

Each level's spare flip-flops (19 in a slice, 17 at the top) are on these
chains like any other flop, so a chain's length and polarity count them.

The chains are stitched by location after global placement and walked again
leaf by leaf once the clock tree stands, so the order in the flow's
``scan_chains.txt`` (``build/<level>/work/results/asap7/<level>/base/``) is the
one after the tree. The flop counts are read from that file on the release 2.1
build. The polarity is what the project's shift check measures by shifting a
pattern through every chain of the routed netlists (``make checks`` of the
same build). The synchroniser flops are on no chain.
A full load takes 2,396 shift cycles, 23.96 us at 10 ns.

Slices in the block
-------------------

The slices stand at x = 76.608 + 95.184k um and y = 12.864 um, with 11.970 um
channels between them, 11.988 um between the top region and ``u_slice0``, and
11.952 um east of ``u_slice3``. Each origin lies on a common multiple of the
M4, M5 and M6 pitches, so that the slices' lane pins fall on the top's tracks.
The corridor under the slices is 11.784 um high and carries the clock leaf of
each slice, the slice resets (one ``slice_reset_n[k]`` register per slice after
the top's two-flop synchroniser, four stages to every slice), ``scan_en`` and
the slice chains to the slices' south pins on M5. A soft placement blockage
keeps the top's own logic out of the corridor east of ``u_slice0``'s channel.
The 498 lane inputs without a source (west lane 3 of ``u_slice1`` to
``u_slice3`` and the east record lanes of ``u_slice3``) are tied to 0 by one
``TIELOx1`` each in the channels. Every channel link runs straight with no
buffer, 12.00 to 12.68 um of wire, and the bus plan gives the wire of every
link. The slice's lane input buffers stand at their pins' height, so its 597
lane inputs present the top 0.8 to 0.9 fF at the median and 6.2 fF at most in
the three views of the release 2.1 build (17.8 fF in release 1.2).

Moving a slice means keeping:

- its origin on the common M4, M5 and M6 track step, and the same height for
  all four, so that each channel link stays straight;
- channels and corridor of at most 12 um, since the lane hops and the ingress
  path were timed with that wire;
- its clock pin on the top's tree so that its mean register arrival stays
  within 40 ps of its neighbours' and of the top's port registers
  (on the release 2.1 build at SS, ``u_slice0``'s mean of 415.2 ps lies inside
  the 400.8 to 421.0 ps of the top's port registers);
- the same number of reset stages to every slice;
- the tie cells on every unsourced lane input;
- the M7 straps over its M6 supply pins, at the pitch that the slice's drop
  figure assumed.

The flat timing check (``make checks``) must be run again after any move.

Power
-----

The slice has its supply pins on M6 (25 shapes each for ``VDD`` and ``VSS`` in
its abstract), fed by its own M5 and M6 straps (5.4 um pitch). The top joins
them with M7 straps (0.544 um wide, 10.8 um pitch) and carries the block's
grid on M8 and M9 straps of 1.6 um at a 21.6 um pitch over the whole die. The
block's supply pins are the M9 straps. The block uses every layer up to M9, so
no chip signal can cross it.

The static drop limit of 3% per rail is shared: 1% for the slice and 2% for the
top. With the workload's activity:

===============  ===================  =================  =========================================
Figure           Slice                Top                Source
===============  ===================  =================  =========================================
power at TT      15.38 mW             70.81 mW           sign-off, power (the top counts
                                                         the slices as their own runs)
drop, sign-off   0.13%                0.86%              sign-off, ir
drop, own check  0.32%                0.76%              ``make checks``, both levels
                                                         1.08% on ``VDD``, 1.04% on ``VSS``
===============  ===================  =================  =========================================

The drop of the top is fed over all its M9 straps, not over real bumps, and the
SRAM powers are the specification's figures, so these are estimates.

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

No Liberty or LEF view of the whole block is written, only of the slice. The
top's drop is fed over its straps, not over the chip's bumps. SRAM timing and
power rest on typical-only views and on the specification's SRAM powers.
