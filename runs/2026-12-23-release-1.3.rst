Release 1.3: straight channel links, the neighbour cure for resets alone, hold repair to the margin
=====================================================================================================

Release 1.3 recovers the top's area and power with the function untouched: no
RTL, testbench, gate-watch or SDC change. This record gives the trace that
found why the channel links were buffered, the count of the router's cured
nets by class, runs Y0 to Y4 that decided the release's flow, and the release
build.

The figures of release 1.2 are those of its fresh-clone build of ``07824cb``
(record ``2026-12-23-release-1.2``). Runs Y0 to Y4 are builds of the working
tree from that database's inputs; each changed one thing against the run
before it. Where a figure says "layout timer" it is the layout tool's final
report on its own extraction (``build/*/final.rpt``); "sign-off" figures come
from ``signoff run --only slack`` on the same build.

Trace of the channel links
--------------------------

A scratch script (not kept in the project) walked the channel links of the
top back from each slice input pin through buffers to the other slice's
output, in each saved database of the fresh-clone build of ``07824cb``, and
counted the buffers and where they stood.

===================================  =================  ===========  ===================
Stage database (top)                 Buffers on links   Most a link  Names
===================================  =================  ===========  ===================
``3_3_place_gp`` (global placement)  208                1            208 ``rebuffer``
``3_4_place_resized`` (repair)       1,990              19           1,782 ``load_slew``
``3_6_place_repair_timing``          593                14           532 ``load_slew``
``4_1_cts``                          506                11           453 ``load_slew``
``5_1_grt`` (global route, repair)   1,234              18           1,172 ``load_slew``
``6_final``                          1,234              18           1,172 ``load_slew``
===================================  =================  ===========  ===================

(The walk started from the input pins of ``u_slice1`` to ``u_slice3``:
1,293 of the bus report's 1,494 links, without the 201 record links into
``u_slice0``, and 498 tied inputs, which carry no buffer.)

The timing-driven global placement's own repair put a ``rebuffer`` on 208
links and placed every one of them outside the channel, most in the top region
(x = 53 to 67 um) or over ``u_slice0``. The design repair after placement then
found 386 slew violations and 460 long wires and strung the links from the
channel down into the corridor, along it to the region and back, with up to 19
buffers (``u_slice2/desc_in[219]``: 14 buffers from x = 255.7 to 53.6 um and
back). Timing repair removed most of them again, and the router's repair at
global route took them from 506 back to 1,234.

Why a 12 um link was buffered at all: at the placement stage the link net
``u_slice0/desc_out[203]`` to ``u_slice1/desc_in[203]`` had 2.16 fF of wire
and 14.5 fF of pin, and its edge at the input pin was 144.5 ps at SS, where
``desc_in[0]`` had 0.9 fF of pin and 35.4 ps. The slice's view gave 444 of its
599 lane inputs more than 3 fF (median 4.4, largest 17.8 fF on
``desc_in[235]``). In the routed slice of release 1.2 these inputs' buffers
stood up to 60 um inside the slice: ``desc_in[235]`` had 91.7 um of wire to
its ``BUFx2`` at x = 61.0 um, ``desc_in[203]`` 100.6 um, while
``desc_in[0]`` had 2.4 um. Global placement had drawn the input buffers of
the lanes that cross the interval SRAMs towards their station registers, past
the SRAM. The slow edges into the next slice were what the top's repairs
buffered.

Fix (``69e1027`` with its amendment in ``flow/port_buffers.tcl``): after the
slice's global placement every lane input buffer goes back to its pin's
height, just inside the core or just past the interval SRAM and its 6 um pin
halo (``PORT_BUFFERS_AT_PINS`` in ``flow/slice/config.mk``). In run Y0 the
same inputs had 24.7 and 24.5 um of wire to their buffers (at x = 24.7 and
24.3 um), ``desc_in[0]`` 1.8 um; in the views of Y3 and Y4 the lane inputs
carry 0.9 fF at the median and 7.1 fF at most, 231 of them over 3 fF (the
lanes beside the SRAMs). The top's placement repair in Y0 found 7 slew
violations and 132 long wires (386 and 460 before) and put no buffer on any
link through placement, tree and timing repair.

Run Y0 also moved the output buffers to their pins. That cost the slice 170
hold cells on east lanes 0 and 1 below the SRAM, whose outputs then ran 10 to
15 ps faster than the lanes' hold budget allows (226 hold cells feeding output
ports against 64). Run Y3 keeps the output buffers where placement puts them.

The router's cured nets by class
--------------------------------

The list of the global-route repair's buffers of release 1.2 is the
``load_slew`` and ``max_length`` instances of the top's ``5_1_grt.odb`` that
its ``4_1_cts.odb`` lacks (5,758, made by a scratch diff of the two instance
lists); ``flow/report_cures.tcl`` then classed the nets that they hang on in
the routed database (``6_final.odb``). The layout tool's log gave 6,054
buffers in 5,741 nets for the design repair; the timing repair after it
removed 531 buffers of all kinds, and the routed top held 5,758 of the listed
ones, on 5,235 nets. A class is the first that matches the net's ends, or
failing that its routed wire.

==================  =====  =======  =======================  ===========================================
Class               Nets   Buffers  Routed um (median, max)  Layers
==================  =====  =======  =======================  ===========================================
channel link        450    474      13.3, 17.9               M4 44%, M6 24%, M2 19%, M3 9%, M5 4%
slice lane input    571    592      25.7, 87.2               M6 43%, M4 31%, M2 13%, M3 5%, M5 5%, M7 2%
slice lane output   188    191      36.7, 97.8               M4 31%, M6 21%, M5 17%, M3 15%, M2 9%, M7 6%
slice scan, reset   14     15       57.0, 73.5               M2 33%, M4 28%, M6 17%, M3 11%, M5 9%, M7 2%
SRAM pin            144    182      27.4, 102.1              M5 23%, M3 22%, M4 17%, M2 16%, M6 15%, M7 6%
over SRAM column    536    684      65.1, 146.1              M6 42%, M4 21%, M5 14%, M3 11%, M2 7%, M7 5%
corridor            133    144      53.4, 151.7              M4 49%, M2 24%, M6 22%, M3 4%
over slices         0      0        --                       --
region              3,199  3,476    27.6, 247.1              M5 27%, M3 25%, M4 17%, M7 14%, M2 10%, M6 7%
==================  =====  =======  =======================  ===========================================

No cured net ran over a slice, and in Y1 to Y4 the global-route hook found no
net whose global route lies over one. The "region" class holds the nets with no end on a
slice or an SRAM and no routed wire over an SRAM after the repair; whether
their global routes crossed an SRAM before it was not read.

Kept classes (bus plan, Repair against switching neighbours): asynchronous set
and reset inputs and the slices' ``rst_n`` (a glitch there is a reset that no
clock edge filters), and wires over a slice (the top sees none of the
slice's own wires beneath it, so no timing of either level holds their
coupling). Every other class has its victims' neighbours in the top's own
extraction, which sign-off's timing reads, and no limit asks for the cure.

Runs
----

==========================================  ========  ========  ========  ========  ========  ========
fct_top, routed                             1.2       Y0        Y1        Y2        Y3        Y4
==========================================  ========  ========  ========  ========  ========  ========
cells                                       30,946    29,392    25,111    24,326    24,294    24,375
standard-cell area (um2)                    4,101.3   3,970.0   3,620.6   3,560.8   3,558.5   3,585.0
hold cells                                  1,077     1,034     1,166     515       501       581
  ingress registers                         689       --        835       383       378       438
  record FIFOs                              195       --        24        4         3         3
  table SRAM (``u_collective_ram``)         139       --        262       122       109       120
buffers on channel links                    1,272     0         0         0         0         0
longest channel link (um)                   578.61    12.86     12.86     12.86     12.86     12.86
global-route repair: buffers, nets          6,054,    4,810,    3, 3      3, 3      3, 3      3, 3
                                            5,741     4,585
setup WNS at SS, layout timer (ps)          +39.8     +34.3     +23.3     +20.3     +21.2     +20.5
hold WNS at FF, layout timer (ps)           +9.7      +7.7      +12.5     +7.4      +2.4      +7.6
setup / hold WNS, sign-off (ps)             +45.0 /   --        --        +25.9 /   +27.6 /   +24.4 /
                                            +10.5                         +7.3      +3.1      +8.8
workload std-cell power at TT (mW)          6.84      --        --        6.50      --        6.53
==========================================  ========  ========  ========  ========  ========  ========

==========================================  =========  =========  =========
fct_slice, routed                           1.2        Y0-Y2      Y3, Y4
==========================================  =========  =========  =========
cells                                       12,346     12,484     12,408
standard-cell area (um2)                    1,937.8    1,948.4    1,948.0
hold cells                                  337        467        380
  feeding output ports                      64         226        74
setup / hold WNS, sign-off (ps)             +45.6 /    +30.6 /    +33.8 /
                                            +8.6       +10.7      +10.1
workload power a copy at TT (mW)            4.23-5.39  4.19-5.35  4.27-5.44
whole block, workload power at TT (mW)      27.06      26.50      26.90
==========================================  =========  =========  =========

The slice's columns Y0-Y2 hold the Y2 power figures, and Y3, Y4 those of Y4.

Y0: the slice with every lane port buffer at its pin, its views, and the top
with release 1.2's flow. The links carry no buffer and are 12.02 to 12.86 um
long. The router's cure still took 4,810 buffers in 4,585 nets.

Y1: Y0 with the top's global-route design repair split
(``tools/noise_cures.tcl``): limits for every net (no buffer was needed), then
the cure on the kept classes alone (8 reset nets, 3 buffers). The area falls
by 350 um2, but hold cells rise to 1,166: the repair now adds 606 at global
route for 18 ends that missed the margin (WNS +2.5 ps against the 7 ps
margin), because it also pads ends that meet the margin narrowly, against
coupling and variation, and aims the ends that miss past the margin. After routing the ingress data
registers stood 25 to 54 ps above their hold requirement at FF.

Y2: Y1 with the hold repair keeping nothing beyond the margin
(``tools/hold_repair.tcl``) after the tree and at global route: 492 and 23
hold cells in place of 560 and 606. Sign-off (slack, electrical, clocks) and
the own checks of flat timing and targets passed; the workload's standard-cell
power at TT was 6.50 mW at the top, 26.50 mW in all. The slice's 467 hold
cells broke its target of 400 (Y0's output buffers, above).

Y3: Y2 with only the slice's input buffers moved to their pins: 380 hold
cells in the slice, 501 at the top. Sign-off read the top's hold at +3.1 ps:
with the repair stopping at the 7 ps margin, the ingress ends lost 3.9 ps
between global route and sign-off.

Y4: Y3 with the top's hold margin at 11 ps: 581 hold cells, sign-off hold
+8.8 ps, setup +24.4 ps. This is the release's flow. On Y4, sign-off's
placement, routing, power, ir, slack, clocks, constrained, exceptions and
size checks passed at both levels (``--record``), and ``make checks`` passed
in full: flat timing setup +24.6 ps and hold +8.8 ps, the slice budgets at
+91.2 ps setup and +31.7 ps hold or more, utilization 52.78%, SLVT 4.2% and
8.8%, skew, scan (ten chains), four-state, the gate watch, the idle ratio
(7.41%, 1.99 against 26.90 mW), the drop (1.03% on VDD, 0.99% on VSS for both
levels), the bus report and its two bad inputs. ``make report-power-levels``:
the slices 4.27 to 5.44 mW with hold cells at 0.07 to 0.11%, the top 6.53 mW
with its 581 at 0.33%, 26.90 mW in all.

The top's partial power run counted the slices as zero, since sign-off adds
a hardened block's power only from that block's whole run: it read 9.29 mW,
the top's own cells and SRAMs. Four slices at 14.88 mW (the slice's run) and
that give 68.79 mW, within 0.1% of the recorded 68.73 mW of release 1.2, so
``runs/signoff.csv`` keeps the recorded figure for the top's power and the
release's whole run judges it.

Ingress hold
------------

The descriptor inputs' minimum delay is the specification's 0 from the port
budgets' reference register (the register nearest the mean clock arrival). In
the layout timer's reading of Y1's routed top at FF, the hold check of
``g_ingress[3].u_ingress.lane_data[93]`` launches at that register's early
arrival (213.3 ps, with the early derate) and captures at the ingress
register's late arrival (244.8 ps); the two clock paths share the tree down to
``clkbuf_leaf_4_clk``, and the timer gave the input no reconvergence credit
(0.0 ps). With the 8 ps uncertainty and the register's 6.5 ps hold time the
input needs 46.0 ps from the reference edge to D; the port's driver, the port
buffer and the lane multiplexer give 46.7 ps, so the input meets hold by
0.8 ps without a hold cell, short of the flow's margin, and one hold cell a
bit closes that. The ingress registers are not late: the own skew check of
Y2 put the port registers within 7.6 ps of the mean at FF (233.3 to 244.2 ps
against 236.6 ps). The need comes from the derates on two long clock paths.
An earlier clock at the ingress would take the same time from the setup of
the ingress registers: in Y2 their port paths were the top's worst at SS
(+20.3 ps, the credits and drop registers behind ``desc2_tdata``); in Y4 they
keep +47.2 ps and the worst is ``exp_tready`` into the export FIFO (+20.5 ps).
An earlier ingress clock was not tried in release 1.3, and about one hold
cell stays on each of the 384 lane data inputs (438 ingress hold cells in
Y4).

Record FIFOs and table SRAM
---------------------------

The record FIFOs' hold cells fell from 195 (release 1.2) and 307 (X1, the
cure off in release 1.2's flow) to 24 in Y1 and 3 in Y4. In Y4 the record
lanes of ``u_slice0`` load 517 cells other than buffers directly (20 in release 1.2) over
nets of 29 to 43 um median (bus plan, Ingress and record FIFO ends); that
these nets now give the FIFO entries their hold delay is a reading of the
bus report, and no path was timed to show it. The table SRAM keeps its clock
on its leaf (plan, SRAM clocks), because its write side is the record path
into its address; its inputs hold 120 hold cells in Y4 (139 in release 1.2,
262 in Y1 with the stock hold padding). No clock change was tried for either
in release 1.3.

Release build
-------------

Commit ``e1eaf81`` (the flow of Y4, with these records up to Y4) was cloned
into a new folder beside the locked limits, so that sign-off's lock check
runs, with ``build`` linked to an empty folder. In that clone ``make signoff``
built both levels from synthesis to GDS, ran the whole sign-off of each and
then ``make checks`` (exit 0)::

  SIGNOFF PASS fct_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS fct_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``lock`` and ``record`` passed at both levels; the top's power, with the
slices counted from the slice's whole run, read 68.79 mW against the
recorded 68.73 mW. The layout tool's final reports and the bus report of the
clone equal those of Y4 byte for byte, and every own check gave Y4's figures
(flat timing +24.6 ps setup and +8.8 ps hold, the bus report and its two bad
inputs, scan, four-state, the gate watch, idle ratio 7.41%, drop 1.03% and
0.99%). Sign-off's other figures: DRC and LVS clean at both levels, IR drop
0.14% (slice) and 0.85% (top), power at TT 14.88 mW and 68.79 mW, mutants
96.7% and 90% (slice) and 96.7% and 100% (top), by the design's own bench
alone 93.3% and 85%, and 90% and 100%, coverage 100% and 100% (slice) and
100% and 99.1% (top). ``make handoff``, ``make handoff-checks`` (12 SDC
sessions, the abstract, the views at SS, TT and FF) and ``make handoff-cases``
(each of the seven bad inputs failing on its planned line) exited 0, and
``signoff run --release`` gave SIGNOFF PASS at both levels (exit 0). The whole
sequence took 167 minutes on 8 threads.

The records of this build went into commit ``1fb590a``, release 1.3, whose layout
inputs equal ``e1eaf81``'s.
