Integration notes
=================

criccieth-fct is delivered as one hard block, ``fct_top``, which holds its own
top region and four placed copies of the hardened slice ``fct_slice``. The die
is 451.926 x 150.66 um (68,087 um2, aspect 3.000) with the core 1.08 um inside
it. Every signal pin is on the west, north or south edge of the top region, at
the block's west end, and the slices have no pins at the block boundary.

The figures here come from the sign-off build of commit ``3e53d1a``, a fresh
clone in which ``make signoff`` built both levels from an empty build folder,
signed off each (SIGNOFF PASS for both) and ran the project's own checks (run
record ``2026-12-22-release``), unless a row names another source. The same
commit's layout was built before in the working tree, and its databases gave
the hand-off views and check results below. The routed DEF of each level is
the same byte for byte in both builds.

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

Results on the sign-off layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff`` and ``make handoff-checks`` ran on the routed levels of commit
``3e53d1a``, once in the working tree and once in the fresh clone of the
release run, with the same results. The SPEF files of the two differ only in
their date line. The GDS files have the same sizes and differ in 1,494 (slice)
and 1,452 (top) bytes, which were not traced further. GDS records carry
the date of writing. ``make handoff-cases`` showed each
check failing on its bad input as planned.

The stand-alone constraints give the same worst slacks as the committed ones
at every level, mode and corner, and those equal sign-off's own figures
(slice +22.6 ps setup at SS and +7.3 ps hold at FF, top +11.7 and +7.7 ps).

=========  =====  ======  =================================  ==============  =============
Level      Mode   Corner  ``clk`` arrival, early/late (ps)   Worst setup     Worst hold
=========  =====  ======  =================================  ==============  =============
fct_slice  func   SS      194.4 / 226.7                      +22.6           +30.0
fct_slice  func   TT      142.4 / 166.8                      +115.1          +16.4
fct_slice  func   FF      113.8 / 132.2                      +153.1          +7.3
fct_slice  shift  SS      199.0 / 226.1                      +9,135.3        +65.1
fct_top    func   SS      113.4 / 131.1                      +11.7           +20.7
fct_top    func   TT      84.2 / 97.0                        +159.9          +15.1
fct_top    func   FF      67.8 / 78.2                        +237.1          +7.7
fct_top    shift  SS      113.4 / 131.1                      +3,732.3        +49.0
=========  =====  ======  =================================  ==============  =============

The top's arrivals are those of its register nearest the mean, behind its own
tree only. Figures whose path crosses an SRAM rest on the SRAMs' typical-only
views and are estimates.

Misses of the hand-off checks:

- Stand-alone constraints of the top: every port but one or two times as in
  the committed constraints. ``pclk`` (setup 601.7 against 579.8 ps at SS) and
  ``scan_out[8]`` (1,005.6 against 579.8 ps at SS in ``func``) come out
  optimistic. Their paths run under the ``-ignore_clock_latency`` maximum
  delays between ``pclk`` and ``clk``, where the committed constraints count
  the port budget from a reference pin whose latency is ignored, and the
  written file adds that latency into a number. The worst slacks are not
  affected. An integrator should take the ``pclk`` to ``clk`` crossings and
  ``scan_out[8]`` from the committed constraints.
- Slice timing views: the clock insertion and every sampled setup and hold arc
  agree with the routed slice within 1% or 0.5 ps at SS, TT and FF. 34, 39 and
  36 of the sampled clock-to-output figures read 2 to 17.5 ps (SS), 3 to 11 ps
  (TT) and 2 to 7.6 ps (FF) below the routed slice, 1.5% to 3%. The top's
  timing against the views is that much optimistic at the slice outputs. The
  flat timing across both levels, which times the real netlists, closes every
  slice boundary with at least 38.3 ps (below).
- The slice abstract matches the routed slice in every pin, its outline and
  its supply pins, and blocks M1 to M6 over the whole outline.

Pins
----

=====  ======================================  =====  ==================  ======================
Edge   Ports                                   Pins   Layers              Span (um)
=====  ======================================  =====  ==================  ======================
west   ``desc0`` to ``desc3``: ``tvalid``,     392    227 M4, 165 M6      y = 2.27 to 148.37,
       ``tdata``, ``tready``                                              ``desc0`` at the north
north  ``done_*``, ``exp_*``                   195    72 M5, 123 M7       x = 1.74 to 64.28
south  APB, ``clk``, ``pclk``, ``rst_n``,      106    36 M5, 70 M7        x = 1.88 to 64.14
       ``presetn``, ``scan_en``, ``scan_*``
east   none                                    0
=====  ======================================  =====  ==================  ======================

On the south edge APB takes the west part, ``pclk``, ``presetn``, ``clk`` and
``rst_n`` stand at x = 49.9 to 51.7 um, and the scan ports run east from
x = 52.3 um. M7 alone is used above the top region's SRAM column, where its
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
973 ps, and 440 + 660 = 1,100 ps leaves 127 ps. The budgets count from the
mean arrival at the slice's registers and assume at most 40 ps between the
mean arrivals of neighbouring slices, and of the top's port registers and
``u_slice0``.

The flat timing of the routed block (``make checks``, both netlists with their
own parasitics, ``func`` at SS for setup and FF for hold) gives each position
this worst slack across its edges:

==========  ==========  ==========  ===========  ===========
Slice       In, setup   In, hold    Out, setup   Out, hold
==========  ==========  ==========  ===========  ===========
u_slice0    +169.5      +64.8       +38.3        +46.8
u_slice1    +307.7      +46.8       +230.1       +63.0
u_slice2    +227.7      +59.3       +213.6       +54.2
u_slice3    +226.5      +57.5       +137.2       +59.3
==========  ==========  ==========  ===========  ===========

Slacks are in ps. ``u_slice0``'s outputs are the tightest, because its record
lanes end in the top's record FIFOs and arbiter. The clock that these figures
were measured with:

==========  ===========================  ===========================
Slice       SS: pin / mean register      FF: pin / mean register
==========  ===========================  ===========================
u_slice0    165.0 / 376.9 ps             100.9 / 224.0 ps
u_slice1    180.0 / 393.8 ps             111.3 / 235.7 ps
u_slice2    177.8 / 390.6 ps             109.6 / 233.3 ps
u_slice3    181.1 / 394.2 ps             112.7 / 236.7 ps
==========  ===========================  ===========================

The top's registers have a mean arrival of 414.7 ps at SS and 244.2 ps at FF.
Between the top's port registers and ``u_slice0`` the means are 36.6 ps apart
at SS and 22.9 ps at FF, the closest of all to the 40 ps that the budgets
assume. Between neighbouring slices they are 3.2 to 16.9 ps apart. The
slice's own insertion from its ``clk`` pin is 197.1 ps at SS, 146.0 ps at TT
and 117.2 ps at FF (mean over its registers), and its views carry it as
``min_clock_tree_path`` and ``max_clock_tree_path``.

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
0, 2, 4, 6  slice chain 0  1,411    by clock leaf, 43 changes     inverted
1, 3, 5, 7  slice chain 1  1,411    by clock leaf, 42 changes     inverted
8           top            2,384    2,191 ``clk`` flops by clock  not inverted
                                    leaf, lockup latch, 160
                                    ``pclk`` flops
9           top            2,385    by clock leaf                 inverted
==========  =============  =======  ============================  ===============

The chains are stitched by location after global placement and walked again
leaf by leaf once the clock tree stands, so the order in the flow's
``scan_chains.txt`` (``build/<level>/work/results/asap7/<level>/base/``) is the
one after the tree. The polarity is what the project's shift check measured
by shifting a pattern through every chain of the routed netlists (``make
checks``, all ten chains passed). The synchroniser flops are on no chain. A
full load takes 2,385 shift cycles, 23.85 us at 10 ns.

Slices in the block
-------------------

The slices stand at x = 77.040 + 93.456k um and y = 12.864 um, with 11.970 um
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
``TIELOx1`` each in the channels. The bus plan gives the wire of every link.

Moving a slice means keeping:

- its origin on the common M4, M5 and M6 track step, and the same height for
  all four, so that each channel link stays straight;
- channels and corridor of at most 12 um, since the lane hops and the ingress
  path were timed with that wire;
- its clock pin on the top's tree so that its mean register arrival stays
  within 40 ps of its neighbours' and of the top's port registers (36.6 ps at
  SS now between the top and ``u_slice0``);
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

====================  ==========  ==========  =================================
Figure                Slice       Top         Source
====================  ==========  ==========  =================================
power at TT           14.87 mW    68.90 mW    sign-off, power (the top counts
                                              the slices as their own runs)
drop, sign-off        0.17%       0.83%       sign-off, ir
drop, own check       0.34%       0.73%       ``make checks``, both levels
                                              1.08% on ``VDD``, 1.06% on ``VSS``
====================  ==========  ==========  =================================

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
