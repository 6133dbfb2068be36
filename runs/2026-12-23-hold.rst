Hold buffers: each class at its cause, and the area banked
==========================================================

Release 1.1 held 1,171 hold buffers in the slice and 2,261 at the top. These
runs take each class at its cause, then size the slice's outline from what the
routed slice now holds. Every run took the level from synthesis (or the stage
that changed) to GDS with ``make slice-final`` or ``make top-final`` on eight
threads, in the working tree, on the flow of commits ``260621d`` to
``84797fd`` in turn. The timing figures of the run table are the layout
tool's own, on its extraction; the analyses that name sign-off's extraction
read the routed DEF with the kit's extraction rules in OpenROAD, as the
hand-off views and the flat timing do. The scratch scripts of those analyses
are not kept; each section says what they read.

Before
------

Release 1.1 was rebuilt from its commit (``c5efc1b``) into an empty build
folder: 1,171 and 2,261 hold buffers, as in the release.
``make slice-hold-report`` and ``make top-hold-report`` (``flow/report_hold.tcl``)
follow each buffer to what its chain feeds::

  fct_slice                           fct_top
  hold buffers 1171                   hold buffers 2261
  feeds    681  macro pin             feeds   1869  register D
  feeds    306  register D            feeds    184  macro pin
  feeds    175  scan input            feeds    133  logic beyond four gates + register D
  feeds      9  logic beyond ...      feeds     60  scan input
  starts   684  gate                  feeds     15  others
  starts   308  input port            starts  1822  gate
  starts   179  register              starts   164  register
                                      starts   148  macro
                                      starts   127  input port

By the register group that each chain ends at (a scratch count on the routed
DEF), the top's buffers stood 1,082 in front of the four ingress blocks
(behind the descriptor ports), 631 in front of the record FIFOs (627 of them
in FIFOs 0 to 2, behind the slices' record lanes), 79 in front of the table
SRAM and 19 in front of the histogram SRAMs.

The hold repair's margin
------------------------

The repair kept 15 ps over the SDC's 8 ps hold uncertainty. The margin has to
cover what the layout timer misses at FF against sign-off. On the rebuilt
release 1.1 slice, the layout timer's hold slack of every endpoint at global
route (``5_1_grt.odb``, its global-route parasitics, fast corner) was set
against sign-off's (routed DEF, the kit's extraction rules, FF, ``func``):

=======================================  ======  ======  ======  ======  ======
Sign-off less layout timer (ps)          Worst   1%      5%      Median  Best
=======================================  ======  ======  ======  ======  ======
all 6,563 endpoints in both              -19.6   -7.0    -4.4    -0.5    +13.9
2,865 with layout slack under 30 ps      -11.5   -5.3    -2.5    -0.4
=======================================  ======  ======  ======  ======  ======

An endpoint that the repair leaves at its margin M reads M less at most
11.5 ps at sign-off; the endpoints that read up to 19.6 ps less had 30 ps or
more in the layout timer. The margin is therefore 12 ps at both levels
(``HOLD_SLACK_MARGIN``). The top's comparison is below.

The worst readings sit on the lane ports: the layout timer takes the port
budgets from one reference register for both corners, which at FF stood 9 to
17 ps later than the mean that sign-off takes (for ``desc_out`` the required
time read 152.9 to 161.5 ps in the layout timer against 144.1 ps at
sign-off). Outputs therefore read later in sign-off than in the layout timer,
and inputs earlier.

Hold cells
----------

The don't-use lists of both levels kept the platform's pattern
``*xp*_ASAP7*``, which also bars the kit's hold cells. At FF, with a 10 ps
input slew and a light load, HB4xp67 gives 35 ps for the area of a BUFx4
(0.102 um2, 20 ps), HB3xp67 27 ps for that of a BUFx3, HB2xp67 20 ps for that
of a BUFx2 (14 ps); at SS 69, 53 and 38 ps. The other ``*xp*`` cells are now
named one by one from the kit's LEF, so the four hold cells are free.

Whether they can serve:

- Views: the kit has Liberty for all four in LVT, RVT and SLVT at SS, TT and
  FF (``asap7sc7p5t_INVBUF_*_nldm_220122``), LEF in all three flavours, GDS and
  simulation models.
- Pin access and DRC: release 1.1 already held 211 HB1xp67 that the stock flow
  put on the slice's ports, routed with no router marker, and sign-off's decks
  passed them. In the runs below the repair placed 579 hold cells of all four
  kinds in the slice (236 HB1xp67, 84 HB2xp67, 86 HB3xp67, 172 HB4xp67) and the
  router left no marker. The final sign-off's DRC is in the release record.

SRAM clocks
-----------

The SRAM views have a 50 ps hold at every corner. In release 1.1 each SRAM
clock pin hung on the leaf whose driver stood nearest, 40 to 44 um away for
the interval SRAMs, whose clock pins stand at the north corners of their pin
edges. With the pin's 25 fF at the end of that wire, they were clocked 23 ps
after the registers' mean at FF (146 against 123 ps, midway between early and
late arrival in sign-off's reading) and 29 ps after it at SS; the stamp SRAM
9 and 15 ps after it.

Sign-off's reading of the rebuilt release 1.1 slice, worst paths on both
sides of each SRAM (SS for setup, FF for hold), and the hold slack of every
SRAM input with the delay of its hold buffers taken out:

=====================  ======================  ======================  =========================
SRAM                   Setup into it (SS)      Setup out of it (SS)    Inputs under 12 ps at FF
                                                                       without buffers, clock
                                                                       earlier by 0 / 20 / 40 ps
=====================  ======================  ======================  =========================
``u_interval_ram0``    +67.4 (``u_queue.       +34.2 (``rd_out[48]``   124 / 27 / 2 of 138
                       count[2]`` to           to ``u_merge.
                       ``addr_in[7]``,         lengths[1][14]``)
                       through an 85 ps hold
                       buffer; +115.3 without
                       hold buffers)
``u_interval_ram1``    +73.6 (+113.2 without)  +22.6 (``rd_out`` to    129 / 24 / 0 of 138
                                               ``u_merge.lengths[6]
                                               [14]``)
``u_stamp_ram``        +93.8 (+153.0 without)  +34.5 (to ``u_stamp.    47 / 0 / 0 of 74
                                               merge_time[0]``)
=====================  ======================  ======================  =========================

The read side binds more than the write side: its worst path, a carry chain
from ``rd_out`` into the merge lengths, leaves 22.6 to 34.5 ps, not the
600 ps that the plan's read-stage budget leaves for the bypass and compares
alone. An earlier SRAM clock helps both the hold into the SRAM and the read
out of it, and takes from the write side, which keeps over 110 ps without its
hold buffers. The interval SRAMs want their clock 30 to 40 ps earlier at FF,
the stamp SRAM 20 ps.

The runs tried the taps in turn (``flow/cts_post.tcl``, ``SRAM_CLOCK_TAP``):

======  ========================================  ==============  ==============  =========
Run     Tap                                       SRAM clocks at  Registers at    Macro-pin
                                                  FF (ps)         FF (ps)         buffers
======  ========================================  ==============  ==============  =========
1.1     the nearest leaf                          133 to 147      120 to 132      681
1       one level up, BUFx4 beside the pin        --              --              374
2       two levels up, BUFx12 beside the pin      --              119 to 159      0
3       one level up, BUFx12 beside the branch    128 to 143      119 to 130      369
        driver
4       two levels up, BUFx12 beside the trunk    100 to 136      119 to 129      384
        driver
5, 6    interval SRAMs one level up, stamp SRAM   101 to 134      119 to 131      181, 165
        two, BUFx12 beside each clock pin
7       run 6 with the interval SRAMs two levels  102 to 128      120 to 129      174
        up and a second buffer beside the trunk
        driver
======  ========================================  ==============  ==============  =========

The arrivals are the layout tool's own, from its final report. Run 1's BUFx4
was too weak for the 50 um stub and the pin, and left the SRAMs later than
the leaf had (247 to 254 ps at SS). Run 2 hung 83 to 104 um of wire on the
gated tree's trunk, and a fault in the leaf search (fixed before ``fe3d056``:
the leaves are now those of the tree as built) tapped the gate's own
output for ``u_interval_ram1``: every register behind the gate came 60 ps
later, the registers spread over 86 ps and setup fell to +2.5 ps. A buffer
beside the tapped net's driver (runs 3 and 4) leaves the pin's 25 fF at the
end of a long wire, so the far SRAM stayed late (146 ps at FF in sign-off's
reading of run 4). Run 5 put the buffer beside each clock pin, one level up
for the interval SRAMs and two for the stamp SRAM, whose trunk driver stands
20 um away; run 7's second buffer gained nothing and was not kept.

Lane hold budgets
-----------------

A lane input had a minimum delay of 0, and a lane output had to hold 20 ps.
In the flat timing of release 1.1 at FF (both netlists, sign-off's
extraction), every endpoint behind a slice's lane inputs had at least 30.7 ps
more hold slack than the slice alone gives it with a minimum of 0. Set against
the arrival of the driving slice's own output in the slice alone (52.5 ps
after its mean arrival at the earliest), the flat design lost at most 24.7 ps
on a hop, between ``u_slice2``'s ``rec_out[11]`` and ``u_slice1``'s registers
behind ``rec_in[11]``: ``u_slice1``'s registers are clocked 9.5 ps after
``u_slice2``'s, and the rest is on-chip variation on the branches that the two
clock paths do not share. The top's station into ``u_slice0`` lost 11.1 ps at
most.

The budget is therefore: every driver of a lane input holds its data 36 ps
past its own mean arrival (a minimum output delay of -36 in sign-off's modes,
44 ps at FF with the 8 ps uncertainty), and every lane input counts on
44 - 24.7 = 19 ps. With 36 ps at the outputs in the layout flow as well, the
repair padded 376 outputs (run 3, at 30 ps) that sign-off passes: their
earliest arrival there is 53.5 ps after the mean, 9.5 ps over the budget's 44.
The layout flow's own reading of the budget reference is the cause (above), so
its SDC mode keeps 20 ps at the outputs and sign-off's modes hold them to 36.

Scan links
----------

The chains were ordered leaf by leaf, nearest flop first, so that a link
often ran from a flop near the leaf buffer to one farther along the leaf's
wire, clocked a few ps later. ``flow/scan_order.tcl`` now walks each leaf
from the flop farthest from its buffer, each time to the nearest flop no
farther from the buffer than the last. A walk sorted by distance alone (run 1)
took the links to 5,700 um a chain; the walk kept 3,350 to 3,500 um (2,150
nearest first, 4,800 as stitched).

Runs of the slice
-----------------

======  =====================================  ==========  ======  =====  ======  =====  =====  =====
Run     Change                                 Buffers     Macro   Reg D  Output  Scan   Setup  Hold
                                                           pin            port           SS     FF
======  =====================================  ==========  ======  =====  ======  =====  =====  =====
1.1     release 1.1                            1,171       681     306    0       175    +18.2  +5.5
1       hold cells, 12 ps, scan walk by        585         374     159    36      15     +25.7  +5.5
        distance, BUFx4 tap
2       lanes 13 / 30 ps, two levels up        654         0       97     533     23     +2.5   +10.3
3       one level up, beside the branch        882         369     101    385     26     +18.6  +10.2
        driver; scan walk kept short
4       lanes 19 / 20 ps in the flow, two      579         384     77     90      28     +32.8  +12.0
        levels up beside the trunk driver
5       buffers beside the clock pins          288         181     88     0       18     +18.3  +11.7
6       run 5 on the new outline               277         165     85     0       25     +29.3  +11.6
7       run 6, a second buffer per interval    289         174     92     0       23     +22.1  +13.1
        SRAM
8       run 6, HB3xp67 and HB4xp67 only        308         166     53     65      24     +25.7  +11.4
9       run 8, port buffers kept from repair   349         156     83     84      23     +35.3  +10.6
10      run 9, the west south pins moved       337         173     82     64      16     +36.6  +9.0
======  =====================================  ==========  ======  =====  ======  =====  =====  =====

Setup and hold are the layout tool's final report, in ps. Run 9 is the flow
of ``19d7277`` and the layout of the candidate ``46dcca2``; run 10 is that of
``58a92f5``, which moves the slice's west south pins off the west interval
SRAM's straps (``runs/2026-12-23-release-1.2``). Runs 1 to 7 left every hold cell free, and the
repair took the smallest: 257 of run 6's 277 cells were HB1xp67. It also sized
235 of run 6's output port buffers down to HB1xp67 (7 in release 1.1), whose
weak drive took the top's repair to 3,022 buffers on the lane links between
the slices (963 in release 1.1). Run 8 frees only the two largest hold cells
and still left 109 outputs on HB1xp67_ASAP7_75t_SL, which the don't-use list
names and the repair reached all the same (release 1.1 had 7); run 9 keeps every buffer that the flow put on a port from timing
repair after global placement (``flow/port_buffers.tcl``), and all 565 lane
and scan outputs keep BUFx2.

Outline
-------

Run 5 routed 1,936.9 um2 of cells for 1,609.0 synthesized (20.4% growth,
against 26.7% in release 1.1) and placed 1,896.6 um2 (2.1% growth from
placement). The slice is sized again from these (``flow/slice/config.mk``)
with an aim of 52.7%, 0.3 points under the 53% target, and keeps its aspect:

  (1,609.0 x 1.204 + 3,511.2) / (0.527 - 0.0045) = 10,427 um2, 133.11 um
  (493 rows) high and 78.354 um wide on the site grid.

Run 6 routed at 52.7%, and run 9, the committed flow, at 52.8%: it placed
1,896.5 um2 and routed 1,949.7 um2 (21.2% over synthesis and 2.8% over
placement, against the 20.4% and 2.1% of run 5 that size the core and the
floorplan check). The top follows the slice (``flow/top/floorplan.tcl``).

Top
---

The top's margin was measured as the slice's, on the rebuilt release 1.1 top
with the slice's timing views:

=======================================  ======  ======  ======  ======  ======
Sign-off less layout timer (ps)          Worst   1%      5%      Median  Best
=======================================  ======  ======  ======  ======  ======
all 11,867 endpoints in both             -46.8   -25.8   -6.6    -0.1    +37.9
4,400 with layout slack under 30 ps      -6.1    -1.9    -1.2    -0.2
=======================================  ======  ======  ======  ======  ======

so the top's margin is 7 ps. Its runs, each from synthesis or the stage that
changed with the slice of run 6 unless named:

======  ==========================================  =======  ========  ===========  ======  =====  ========
Run     Change                                      Buffers  Ingress   Record FIFO  Macro   Setup  Area um2
                                                                                    pins    SS
======  ==========================================  =======  ========  ===========  ======  =====  ========
1.1     release 1.1                                 2,261    1,082     631          184     +25.5  4,187.1
T1      hold cells, 12 ps, SRAMs one level up, a    881      606       37+          109     +12.2  4,168.9
        clock buffer before each slice (slice of
        run 5, old outline)
T2      T1 on run 6's slice                         1,171    592       341          78      +23.3  4,135.3
T3      7 ps, the table SRAM on its leaf            1,213    633       284          107     +31.8  4,153.0
T4      T3, the repair choosing among all buffers   1,222    587       300          118     +28.2  4,139.9
T5      T3, HB1xp67 barred                          1,130    687       97+          215     +18.2  4,279.9
T6      T3, HB1xp67 and HB2xp67 barred              957      639       42           187     +25.8  4,268.6
T7      T6 on run 9's slice                         1,069    639       9            187     +21.4  4,110.7
T8      T7 on run 10's slice                        1,077    630       171          178     +39.8  4,101.3
======  ==========================================  =======  ========  ===========  ======  =====  ========

Buffers and macro pins are the hold report's; ingress and record FIFO count
the hold cells whose chain ends at those register groups (a scratch count on
the DEF, which stops at the first gate; a plus marks a count of the largest
groups only, from a run whose DEF was not kept); setup is the layout tool's, and
area is the standard-cell area without taps. In T1 the table SRAM's write
side, the record path from the slices through the FIFO bypass and the
arbiter, fell to +12.2 ps, which is why T3 leaves that SRAM on its leaf.

Most of the top's hold cells stand in front of the ingress registers, behind
the descriptor ports, whose minimum input delay is the specification's 0. The
budget counts from the registers' mean arrival through a reference register
whose clock path shares only the tree's first levels with the ingress
registers, so on-chip variation takes about 24 ps there with no credit for a
common path, and the ingress registers sit 8 ps after the mean: each input
needs about 40 ps at FF. The ingress registers can't be clocked earlier: the
top's worst setup path is the port path from ``desc3_tvalid`` into the same
registers (+31.8 ps in T3).

The record FIFO cells of T2 to T5 stand mostly on paths from one FIFO entry
to the next (2,002 of the 2,048 FIFO data pins have their worst hold path
from another FIFO register, in T3), so they follow the skew between leaves of
the gated tree, which moved from run to run; the slices' record lanes needed
few. With the clock buffer before each slice, the slices' registers came 2 to
17 ps after the top's at FF in the flat timing of T2 (14 to 24 ps before them
in release 1.1).

The repair took the smallest hold cell it was given and strung it: with all
four cells free, 948 of its 1,222 cells in T4 were HB1xp67 (13 ps at FF).
Given only HB3xp67 and HB4xp67 (T6), it took 957 cells for about the same
hold-cell area (79 um2). T2 to T6 ran on slices whose output port buffers the
slice's repair had sized down to HB1xp67 (runs 6 and 8), and their weak drive
took the top's repair of slew and load to 3,022 buffers on the lane links
(T6; 963 in release 1.1). T7, the committed flow (``19d7277``), runs on the
slice of run 9, whose outputs keep their BUFx2: 1,069 hold cells, under the
top's target of 1,100, and 1,370 buffers on the links (see the bus plan for
the long links that remain). Cell area moves by 3% from run to run with
timing repair, so the area column does not rank the hold cells.

Before and after
----------------

Release 1.1 is the rebuild of ``c5efc1b``, release 1.2 the layout of
``46dcca2`` (the flow of ``19d7277``). Hold buffers are the hold report's;
cells, standard-cell area, die area and WNS are sign-off's (release 1.1 from
its record ``2026-12-22-release-1.1``); power is the standard-cell power of
the workload's sustained window at TT with the testbench's activity, timed on
the flat design (``make report-power-levels``, ``scripts/power_levels.tcl``),
a slice's figure that of ``u_slice0``.

=======================================  =============  =============  =============  =============
Figure                                   Slice, 1.1     Slice, 1.2     Top, 1.1       Top, 1.2
=======================================  =============  =============  =============  =============
hold buffers                             1,171          349            2,261          1,069
cells (placed, without taps and fill)    13,197         12,483         31,832         30,944
standard-cell area (um2)                 2,007.2        1,949.7        4,187.1        4,110.7
standard-cell power, workload (mW)       5.321          5.337          6.824          6.999
of it in hold buffers                    0.019 (0.35%)  0.005 (0.08%)  0.088 (1.29%)  0.069 (0.99%)
die area (um2)                           11,133         10,891         68,087         66,880
setup WNS at SS (ps)                     +22.6          +39.9          +32.3          +23.6
hold WNS, worst corner (ps)              +7.3           +10.1          +16.0          +10.1
=======================================  =============  =============  =============  =============

The whole flat design's standard-cell power in the workload rose from 26.81 to
27.06 mW (+0.9%), and the idle ratio from 6.94% to 7.03%. The hold buffers'
own power fell by 0.09 mW in all, less than the rest moved: the buffers on
the top's lane links (1,370 against 963), the new clock buffers (one beside
each SRAM clock pin and each slice clock pin, all switching every cycle) and
what timing repair did differently. That split was not measured. The other
slices give 5.256, 5.240 and 4.222 mW (5.241, 5.224 and 4.199 in release 1.1).

Pictures
--------

The routed top of release 1.2 is ``doc/layout.png`` (``make top-final-picture``,
from the DEF of ``46dcca2``'s layout); the routed slice is below
(``make slice-final-picture``).

.. image:: 2026-12-23-hold-slice.png
   :width: 300
   :alt: routed fct_slice of release 1.2: the interval SRAMs at the north corners, the stamp SRAM at the south
