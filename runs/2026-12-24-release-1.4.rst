Release 1.4: spare cells and the metal revision
===============================================

Release 1.4 adds spare cells to both levels and makes ID[7:0] a metal
revision, so that a later change of function can be made in the metal layers
alone. The function is release 1.3's and the testbench is unchanged apart
from the models of the two tie cells. Runs S1 to S5 were made in the working
tree on 8 threads; the release build repeated S5 from a fresh clone.

Spare placement
---------------

S1 placed the slice's clusters on a 24 um checkerboard and added clusters
where a placed cell of global placement was farther than 26 um from every
cluster. The routed slice passed the report, but its worst cell stood 29.3 um
from the nearest ``BUFx2``: input buffers and repair buffers came after the
plan, and a cluster spans 3 um. Planning against the placed cells is
therefore planning against the wrong picture. From S2 on, the plan covers
every point of the area off the macros (a 2 um grid) within 24 um, on a
22 um checkerboard with clusters centred on their points. The slice and the
top each take 17 clusters, and the farthest cells route at 25.9 and 27.4 um.

At the top, S3 first counted 0.99% spares with 14 cells a cluster, and 137
cells seemed beyond 30 um of a flip-flop: timing repair had upsized three
spare flip-flops, which the report then took for another kind. The report
now names a kind without its drive, and a top cluster holds 17 cells. One
pair of revision tie cells ended 4.4 um apart after legalisation, so the
pairs now stand side by side on legal sites as ``FIRM`` cells.

Slice hold repair
-----------------

With the clusters of S2 the slice took 702 hold cells against 380 in release
1.3. The log showed 269 at the tree (107 ends) and 433 at global route for
only 14 ends that missed the margin::

  [INFO RSZ-0046] Found 14 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 433 hold buffers.

The slice now takes the top's rule of release 1.3 and repairs each end to
its margin alone: 114 and 12 hold cells. Its sign-off hold slack stayed at
+9.8 ps (margin 12 ps).

Scan chain 8
------------

The shift check of S3 (the layout above) failed on the top's chain 8, which it saw 1,002 flops
long against the 2,393 listed. The walk after the tree splits a chain at the
lockup latch by finding the flop whose scan input is the latch's output net.
Placement's repair had buffered that link, so no flop matched, the ``pclk``
flops were walked with the ``clk`` flops, and the chain was cut. The split
now follows the link through buffers, and a chain with a latch but no flop
behind it stops the flow. All ten chains then passed.

Channel links
-------------

S4 routed three link buffers, one on bit 66 of each record link. The
slice's input buffer of ``rec_in[66]`` stood 24 um inside the slice after
the tree, although placement had put it at its pin. The timing repair had
moved it::

  [INFO RSZ-9496] Moved 53 cells off the supply rails that sag most.

The slice's repairs now move no cell (``REPAIR_SKIP_CELL_MOVES``), and S5
routes no link buffer. The cost is setup slack, which cell moves had bought:

==========================================  ==========  ==========
fct_slice / fct_top                         S4          S5
==========================================  ==========  ==========
hold cells, slice / top                     126 / 263   119 / 302
link buffers                                3           0
setup WNS, sign-off (ps)                    +36.4 /     +18.1 /
                                            +41.1       +13.7
hold WNS, sign-off (ps)                     +9.8 /      +10.5 /
                                            +7.4        +11.3
==========================================  ==========  ==========

S4 is S3 with the scan fix; both levels of S4 passed whole sign-off runs.

Sign-off simulations
--------------------

The first whole sign-off of the slice failed bench, coverage, mutants,
gatesim, power and ir: sign-off's simulations build the RTL with models of
the kit cells that it instantiates, and make none for the tie cells (their
Liberty gives an open-drain constant)::

  %Error-MODMISSING: rtl/fct_revision.sv:16:5: Cannot find file containing module: 'TIEHIx1_ASAP7_75t_R'

Neither ``[sim] models`` nor the bench's file list brought the bench's own
models in. Links at ``tb/`` to ``tb/cells/TIEHIx1_ASAP7_75t_R.sv`` and
``TIELOx1_ASAP7_75t_R.sv`` let the simulator find them by module name; the
six checks then passed.

Release 1.3 against release 1.4
-------------------------------

All figures of release 1.4 are the release build's (fresh clone of
``e21c3ad``), equal to S5.

==========================================  ==============  ==============
Figure                                      1.3             1.4
==========================================  ==============  ==============
slice cells / std-cell area (um2)           12,408 /        12,462 /
                                            1,948.0         1,959.0
slice utilization, routed                   52.8%           52.89%
slice hold cells                            380             119
top cells / std-cell area (um2)             24,375 /        24,170 /
                                            3,585.0         3,556.3
top hold cells                              581             302
spares slice / top                          0 / 0           187 / 289
spare area slice / top (um2)                0 / 0           24.79 / 33.83
farthest cell from a kind, slice / top      --              25.9 / 27.4 um
sign-off setup slice / top (ps)             +33.8 / +24.4   +18.1 / +13.7
sign-off hold slice / top (ps)              +10.1 / +8.8    +10.5 / +11.3
flat timing setup / hold (ps)               +24.6 / +8.8    +13.6 / +11.3
slice budgets setup / hold (ps)             +91.2 / +31.7   +39.9 / +33.3
top workload std-cell power, TT (mW)        6.53            6.558
spares' own power, workload (uW)            --              13.1 top,
                                                            22.0 a slice
whole block std-cell power (mW)             26.90           27.10
idle ratio                                  7.41%           6.59%
SLVT slice / top                            4.2% / 8.8%     3.2% / 6.6%
IR sign-off slice / top                     0.14% / 0.85%   0.12% / 0.85%
own drop VDD / VSS, both levels             1.03% / 0.99%   1.00% / 0.97%
sign-off power slice / top (mW)             14.88 / 68.79   14.88 / 68.64
channel links                               12.02-12.86 um  12.02-12.33 um
                                            no buffer       no buffer
==========================================  ==============  ==============

Spares by kind in the release build (``make check-spares``). The flip-flops
were created in LVT like the gates; timing repair, which may size them (they
are not dont_touch, so that the tree builder takes them), moved them to RVT
as it did the level's other flops, and sized three of the top's up.

==============  ==================  ==================
Kind            Slice (um2)         Top (um2)
==============  ==================  ==================
INVx2           34 (1.983)          68 (3.966)
BUFx2           17 (1.239)          17 (1.239)
NAND2x1         17 (1.487)          34 (2.974)
NOR2x1          17 (1.487)          34 (2.974)
AOI21x1         --                  17 (1.983)
OAI21x1         --                  17 (1.983)
AOI22x1         17 (2.479)          17 (2.479)
OAI22x1         17 (2.479)          17 (2.479)
XOR2x1          17 (2.974)          17 (2.974)
XNOR2x1         17 (2.974)          17 (2.974)
HB3xp67         17 (1.487)          17 (1.487)
SDFH            17 (6.196)          17 (6.313; 14 x1, 2 x2, 1 x4)
all             187 (24.79)         289 (33.83)
==============  ==================  ==================

The spare cells cost 0.41% of a slice copy's workload power and 0.20% of the
top's; idle, all 1,122 spare and tie cells of the block draw 1.04 uW.

Release build
-------------

Commit ``e21c3ad`` was cloned into a new folder beside the locked limits,
so that sign-off's lock check runs, with ``build`` linked to an empty folder.
In that clone ``make signoff`` built both levels from synthesis to GDS, ran
the whole sign-off of each and then ``make checks`` (exit 0)::

  SIGNOFF PASS fct_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS fct_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``lock`` and ``record`` passed at both levels. The layout tool's final reports
of both levels equal those of S5, and so do the routed DEFs byte for byte: the
top's sha256 is ``9f2ed53768f5ff90ad8a9e188442cf48342ba5b615fc5130792d75725d34cb44``,
the start of release 1.4.1. Every own check gave S5's figures (flat timing
+13.6 ps setup and +11.3 ps hold, the targets, the ten chains, four-state,
the gate watch, idle ratio 6.59%, the drop, the bus report and its two bad
inputs, the spare report at both levels and its three bad inputs). ``make
handoff``, ``make handoff-checks`` and ``make handoff-cases`` exited 0, and
``signoff run --release`` gave SIGNOFF PASS at both levels (exit 0). The
whole sequence took 85 minutes on 8 threads.

What was not done
-----------------

No spare was used, and no test uses a spare flip-flop as a register. Which
paths lost the setup slack that the slice's cell moves had bought was not
read.
