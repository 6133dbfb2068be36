Release 1.2 candidates: 46dcca2 from a fresh clone, and 58a92f5
================================================================

Release 1.2 is not tagged. This record gives what ran on its two candidates.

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
flat timing (func and shift, SS, FF)     setup +46.7 ps, hold +9.2 ps
slice budgets, four positions            setup >= +51.7 ps, hold >= +26.9 ps
idle ratio                               7.39%
drop, both levels                        0.99% on VDD, 0.97% on VSS
=======================================  =============  =============

The CI rehearsal of ``58a92f5`` (``.ci/run`` in a fresh clone, empty HOME)
passed all five steps in 13.2 minutes.

Not run on ``58a92f5``: a fresh-clone ``make signoff``, ``make handoff``,
``make handoff-checks`` and ``signoff run --release``, which release 1.2
still needs.
