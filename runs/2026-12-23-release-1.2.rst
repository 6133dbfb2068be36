Release 1.2: 07824cb from a fresh clone, the candidates before it, and X1
=========================================================================

Release 1.2 is the design and flow of commit ``07824cb``, whose layout inputs
are those of ``58a92f5`` (the commits between changed records and documents
only). This record gives what ran on it, on the two candidates before it,
and run X1, which decided to keep the router's crosstalk repair at the top.

07824cb from a fresh clone
--------------------------

Commit ``07824cb`` was cloned into a new folder beside the locked limits, so
that sign-off's lock check runs, with ``build`` linked to an empty folder. In
that clone ``make signoff`` built both levels from synthesis to GDS, ran the
whole sign-off of each and then ``make checks`` (exit 0)::

  SIGNOFF PASS fct_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS fct_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``lock`` and ``record`` passed at both levels. ``make handoff``, ``make
handoff-checks`` and ``make handoff-cases`` then passed (every check, and each
of the seven bad inputs failing on its planned line), and ``signoff run
--release`` gave SIGNOFF PASS at both levels (exit 0). The whole sequence
took 135 minutes on 8 threads. ``doc/layout.png`` is the routed top of this build
(``make top-final-picture``).

The records of this build went into commit ``e1761dd``, release 1.2. Its
CI rehearsal (``.ci/run`` in a fresh clone of ``e1761dd`` with an empty HOME)
passed all five steps in 12.3 minutes. The layout equals the working tree's build of
``58a92f5`` in every figure below, and the bus and record reports of the two
are the same file.

=======================================  =============  =============
Sign-off and own checks                  fct_slice      fct_top
=======================================  =============  =============
hold buffers (hold report)               337            1,077
setup WNS at SS                          +45.6 ps       +45.0 ps
hold WNS, worst corner (FF)              +8.6 ps        +10.5 ps
cells (placed)                           12,346         30,946
standard-cell area (um2)                 1,937.8        4,101.3
die area (um2)                           10,891         66,880
utilization, routed                      52.69%         --
power at TT (sign-off)                   14.85 mW       68.76 mW
IR drop (sign-off)                       0.13%          0.84%
DRC, LVS                                 pass, pass     pass, pass
mutants, all benches / own bench alone   96.7% / 93.3%  96.7% / 90.0%
control mutants, the same                90% / 85%      100% / 100%
lines, branches                          100%, 100%     100%, 99.1%
=======================================  =============  =============

=======================================  ====================================
Own checks                               Both levels
=======================================  ====================================
flat timing (func and shift, SS, FF)     setup +46.7 ps, hold +9.2 ps
slice budgets, four positions            setup >= +51.7 ps, hold >= +26.9 ps
idle ratio                               7.39% (2.00 against 27.06 mW)
drop, both levels                        0.99% on VDD, 0.97% on VSS
=======================================  ====================================

The workload's standard-cell power at TT by level (``make
report-power-levels``, run on the working tree's identical build): each
slice 4.23 to 5.39 mW with its 337 hold cells at 0.05 to 0.06%, the top
6.84 mW with its 1,077 at 0.49%, 27.06 mW in all (27.05 mW on ``46dcca2``,
26.81 mW in release 1.1).


46dcca2 from a fresh clone
--------------------------

Commit ``46dcca2`` (the flow of ``19d7277``, the recorded figures of
``933af8f``) was cloned into a new folder beside the locked limits, so that
sign-off's lock check runs, and its ``build`` was linked to an empty folder.
In that clone ``make signoff`` built both levels from synthesis to GDS and ran
the whole sign-off of each::

  SIGNOFF PASS fct_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS fct_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``lock`` and ``record`` passed at both levels, and sign-off's figures equal
those of the working tree's build of the same commit (slice setup +39.9 ps,
hold +10.1 ps, 12,483 cells, 14.84 mW; top +23.6 ps, +10.1 ps, 30,944 cells,
68.67 mW). Every project check of ``make checks`` then passed (``make
signoff`` exit 0), among them flat timing, the targets, scan, four-state, the
gate watch, the idle ratio (7.03%) and the drop.

The CI rehearsal of the same commit (``.ci/run`` in another fresh clone, with
an empty HOME) took 13.3 minutes and failed one of its five steps::

  FAIL pins and straps: 1 pins touch a supply strap (scan_in[0] on M5)
  ci-floorplan: FAIL
  4 passed, 1 failed

On the narrower slice, the first of the five west pins on the slice's south
edge stood at x = 16.9 um, under the west interval SRAM, 12 nm from one of the
M5 straps that the grid lays over the SRAM. The floorplan check extends each
pin along its layer and fails a pin that meets a strap; the pin planner had
tested the strap pattern of the core only, and on the planned place rather
than the track. Sign-off's DRC and LVS passed the layout. The same check had
failed in the working tree's placed slice of run 9, where its line was not
read. In the clone ``make handoff`` then passed, and ``make handoff-checks``
ran until the run was stopped by hand (the candidate had moved on): the
abstract check and the view checks at SS, TT and FF passed (every view figure
within 0.001 ps of the routed slice), and the stand-alone constraints
matched the committed ones at every port and clock pair in the nine of twelve
level, mode and corner sessions that finished (the slice's six, the top's
``func`` three). The top's ``shift`` sessions were cut off, so the check
reported a failure for want of their verdicts. ``make handoff-cases`` and
``signoff run --release`` were not run on ``46dcca2``.

58a92f5
-------

Commit ``58a92f5`` closes the west pins up so that they stand east of the
SRAM, and tests the strap on the track that each pin takes; ``scan_in[0]``
moves to x = 18.3 um and the floorplan check passes on the placed slice. It
changes the slice's floorplan, so both levels were built again in the working
tree (``make slice-final slice-views top-final``):

=======================================  =============  =============
Layout tool's final report               fct_slice      fct_top
=======================================  =============  =============
hold buffers (hold report)               337            1,077
cells                                    12,346         30,946
standard-cell area (um2)                 --             4,101.3
utilization, routed                      52.7%          --
setup WNS at SS                          +36.6 ps       +39.8 ps
hold WNS at FF                           +9.0 ps        +9.7 ps
router markers                           0              0
=======================================  =============  =============

A whole sign-off run of each level in the working tree then passed every
check but ``record`` (and, at the top, ``levels``, which reads the slice's run
with its ``record`` failure): the slice's setup and hold slack and the top's
cell area and wire length had moved beyond 2% of the file.
``signoff run --record --only slack`` (slice) and ``--only placement,routing``
(top) wrote them to ``runs/signoff.csv``. ``make -k checks`` passed every
check on the same databases.

=======================================  =============  =============
Sign-off and own checks                  fct_slice      fct_top
=======================================  =============  =============
setup WNS at SS                          +45.6 ps       +45.0 ps
hold WNS, worst corner                   +8.6 ps        +10.5 ps
cells (placed)                           12,346         30,946
standard-cell area (um2)                 1,937.8        4,101.3
power at TT                              14.85 mW       68.76 mW
IR drop                                  0.13%          0.84%
DRC, LVS                                 pass, pass     pass, pass
utilization, routed                      52.69%         --
=======================================  =============  =============

=======================================  ====================================
Own checks                               Both levels
=======================================  ====================================
flat timing (func and shift, SS, FF)     setup +46.7 ps, hold +9.2 ps
slice budgets, four positions            setup >= +51.7 ps, hold >= +26.9 ps
idle ratio                               7.39%
drop, both levels                        0.99% on VDD, 0.97% on VSS
=======================================  ====================================

The CI rehearsal of ``58a92f5`` (``.ci/run`` in a fresh clone, empty HOME)
passed all five steps in 13.2 minutes.

A fresh-clone ``make signoff``, the hand-off runs and ``signoff run
--release`` were not run on ``58a92f5`` itself; they ran on ``07824cb``, which
has the same layout inputs (above).

Top without the router's crosstalk repair (X1, not adopted)
-----------------------------------------------------------

The top's routed database of ``58a92f5`` holds 6,166 buffers named by the
repair of slew and load (``load_slew``), a fifth of its 30,946 cells, and the
slice none. The flow's log of the top's global route shows where most come
from: before timing repair, the router's design repair reported no slew
violation, 174 long wires and 6,594 nets into or over the hardened blocks and
SRAMs that it cures against switching neighbours, and inserted 6,054 buffers
in 5,741 nets. No limit of the specification and no check of sign-off asks
for that cure. Run X1 turned it off at the top from global route on (a copy
of the tree, restarted from the top's clock tree database of ``58a92f5``; the
slice and its views unchanged) and routed the top to GDS.

=======================================  =============  =============
Layout tool's final report, fct_top      58a92f5        X1
=======================================  =============  =============
cells                                    30,946         25,716
standard-cell area (um2)                 4,101.3        3,668.1
hold buffers (hold report)               1,077          1,401
setup WNS at SS                          +39.8 ps       +39.1 ps
hold WNS at FF                           +9.7 ps        +10.7 ps
global route overflow                    --             5*
router markers                           0              0
buffers on the channel links             1,272          551
=======================================  =============  =============

The design repair at global route then inserted no buffer, and the hold
repair there 892 in place of 568 (510 at the clock tree in both). The cured nets' buffers had served as delay on
paths that need hold: by the register or SRAM that each hold buffer's chain
feeds, the ingress registers took 844 in place of 689, the record FIFOs 307
in place of 195, the collective table SRAM 186 in place of 140 and
``u_slice2``'s pins 43 in place of 15. X1 saves 17% of the top's cells and
10.6% of its standard-cell area, but misses the top's hold-buffer target of
1,100 by 301, so release 1.2 keeps the repair. The workload's standard-cell
power at TT (``make report-power-levels`` on X1's layout) falls less than the
area: the top 6.60 mW against 6.84 mW, 26.85 mW against 27.06 mW for the
whole block. Sign-off and flat timing were not run on X1.

The long descriptor links stay: X1's channels hold 551 link buffers, but
links of 551 to 586 um remain, so the cure accounts for most of the link
buffers but not for the detours. The other source of such buffers is the
design repair after global placement (1,928 buffers in 475 nets, for 386 slew
violations and 460 long wires, most of them removed again by the timing
repair that follows); which buffers of the long links come from it was not
read.
