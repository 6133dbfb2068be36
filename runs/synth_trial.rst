Trial synthesis of both levels
==============================

We synthesized ``fct_slice`` and ``fct_top`` from the RTL at commit
``be0a105`` (``INTERVALS`` = 8) with the synthesis rule of the make include,
into ``build/synth/trial``. The libraries are the SS corner (0.63 V, 100 C) of
the LVT, RVT and SLVT cells, with the typical-only SRAM views, and each level
reads its functional mode constraints. Clocks are ideal, and port budgets count
from the clock at the registers, as in sign-off. The top holds the four
slices as black boxes, whose outputs are taken to arrive at 0.4 of the period
and whose inputs are needed at 0.6. Both netlists were then checked for
equivalence with their RTL.

Results
-------

Slack is given two ways: by the synthesis tool's estimate of the layout
(wires, buffers and repair), and by a timing of the netlist with ideal clocks
and wires by fan-out alone, before any repair. Hold is not timed at this
stage. Areas rest on the SRAMs' typical-only views and are estimates.

=================================  ==============  ==============
Figure                             ``fct_slice``   ``fct_top``
=================================  ==============  ==============
standard cells                     10,247          19,298
flops (each becomes a scan flop)   2,822           4,700
clock gates                        2               1
buffers and tie cells              3               19
SRAM macros                        3               3
standard-cell area (um2)           1,609.0         2,769.2
area with the SRAM views (um2)     5,048.9         4,833.1
LVT / RVT / SLVT cells             509 / 9,231 /   3,475 / 14,627
                                   507             / 1,196
SLVT share (limit 32%)             4.9%            6.2%
worst slack, estimate (ps)         +2              clk met, pclk
                                                   -217
worst slack, ideal wires (ps)      -28.1           clk +11.7, pclk
                                                   -218.2
total negative slack (ps)          -95.0           -6,699.9
=================================  ==============  ==============

The plan expected about 21,000 cells a slice and 14,000 at the top. The
flops match its register count (about 2,600 and 4,500), but the slice comes
out at half the cells and the top at 1.4 times. In this library every flop
has an inverted output and no enable, so each register bit with a hold costs
a flop, an inverter and a multiplexer (``AO32``). The top's 4,700 flops
account for most of its cells in that way, while the slice holds less logic
beside its registers than the estimate assumed. All four slices and the top
give about 60,300 cells against the planned 98,000.

The layout flow bars the ``xp`` and ``x1p`` cells, and synthesis bars them
too. Without that bar the top came to 17,284 cells and 2,406.4 um2 (10% fewer
cells and 13% less area), and the slice to 10,305 cells and 1,445.7 um2 (10%
less area).

Worst paths
-----------

.. list-table::
   :header-rows: 1
   :widths: 22 26 36 16

   * - Start
     - End
     - Logic
     - Slack (ps)
   * - ``apb_paddr[8]``
     - ``apb_pslverr``, ``apb_prdata``, ``apb_pready``
     - address decode and read multiplexer in ``u_apb``, no register between
     - -77 (-218)
   * - ``desc2_tdata[15]``
     - ``g_ingress[2].u_ingress.credits``
     - armed lookup (256 to 1), credit count update
     - +31 (+12)
   * - ``u_slice0/rec_out``
     - ``u_collective_ram`` address
     - record FIFO bypass and arbiter
     - +32
   * - ``u_record_fifo.count[1]``
     - ``u_record_fifo.credits[1..3]``
     - FIFO count decode on nets of 67 and 136 loads, credit counter
     - met (-28)
   * - ``u_interval_ram1`` read data
     - ``u_merge.lengths[6][15]``
     - SRAM read stage with its 10% derate
     - +2

The first figure is the estimate and the one in parentheses the ideal-wire
timing. Only the APB paths miss by far, and they cannot close as written. The
locked limits give the APB inputs and outputs 5 ns each, which is the whole
10 ns period, so any path from an APB input straight to an APB output misses
by the 28 ps uncertainty plus its own logic. ``fct_top_apb`` must register
``apb_prdata``, ``apb_pready`` and ``apb_pslverr`` in the setup phase
(``psel`` high, ``penable`` low) so that they come from flops in the access
phase.

The ingress path closes, narrowly. The record path from ``u_slice0`` rests on
the black box's 375 ps output time, while the slice's own budget promises its
outputs by 253 ps, so about 120 ps more will be there once the slice's view
replaces the box.

The slice's port paths sit well inside the budgets of its constraints. A lane
output needs about 130 ps of the 199 ps that its 660 ps budget leaves with the
derate, a lane input reaches a station register with 378 ps to spare, and a
lane 0 valid bit reaches the root clock gate with 278 ps to spare.

One more finding needs the RTL author. ``fct_top_export`` reads its 7-entry
array ``entries`` at a 3-bit pointer (line 81). Simulation gives x past the
end and synthesis any value, so the pointer should be shown never to reach 7,
or the array given 8 entries.

Intervals per message
---------------------

``INTERVALS`` was set in scratch copies of the package (not committed) and
each copy synthesized the same way.

===========  ======  =====  ========  =============  ===========
INTERVALS    Cells   Flops  Area um2  Slack, est.    Slack, wires
===========  ======  =====  ========  =============  ===========
4            8,023   2,478  1,296.4   +1             -4.1
5            8,619   2,564  1,377.7   0              -13.3
6            8,995   2,650  1,445.7   0              -6.6
7            9,543   2,736  1,523.8   +5             -29.2
8            10,247  2,822  1,609.0   +2             -28.1
===========  ======  =====  ========  =============  ===========

Each interval adds about 86 flops and 560 cells. Every value from 4 to 8
stays below the estimate of 21,000, and 8 is nearest to it, so ``INTERVALS``
stays at 8. At 4 the second interval SRAM is no longer read and synthesis
removes it, which would also change the slice floorplan.

Equivalence
-----------

Both netlists were proved equivalent to their RTL. The registers were free
(not paired one to one), the RTL could power up in any state, ``scan_en`` was
held at 0 and ``scan_out`` was taken off both sides. The SRAMs, and at the top
the slices, were compared at their pins. At the top an x of the RTL could take
any value, and the glitch rule was off because the top has two clocks, so its
crossings were not checked.
A copy of the slice netlist with one ``AND2`` changed to an ``OR2`` was found
not equivalent, which shows that the check fails on a bad netlist.

Constraints
-----------

The sign-off command's early check read both levels' functional and shift
constraints on these netlists. Lock, constrained and exceptions passed, with
all ten of the top's exceptions matching paths. The sdc check passed only
after port entries were added in a trial configuration, because the locked
limits give budgets for the top's functional ports in ``func`` and its scan
ports in ``shift`` alone, and none for the slice. The project's sign-off
configurations must add these entries.

============  ====================  ==========  ===========  ===========
Level         Ports                 Mode        Input (ns)   Output (ns)
============  ====================  ==========  ===========  ===========
fct_slice     ``desc_in rec_in      both        0, 0.44
              rst_n``
fct_slice     ``desc_out rec_out``  both                     -0.02, 0.66
fct_slice     ``scan_*``            func        0, 0.44      0, 0.44
fct_slice     ``scan_*``            shift       0, 5.3       0, 5.3
fct_top       ``scan_*``            func        0, 0.15      0, 0.15
fct_top       ``desc* exp_*         shift       as in func   as in func
              done_* apb_*``
============  ====================  ==========  ===========  ===========

Every entry also names the driver ``BUFx2_ASAP7_75t_R`` and a 10 fF load,
and the clocks and resets (``clk``, ``pclk``, ``rst_n``, ``presetn``) need an
entry with the driver alone.

Not checked
-----------

Hold, the clock trees, and the top's paths into and out of the slices beyond
the black box's guesses were not timed. The slice budgets were derived from
hand estimates of wire and tree delays (see ``constraints/fct_slice.sdc``)
and wait for the first placed slice and top to be confirmed.
