Release 1.0: make signoff from a fresh clone at 3e53d1a
=======================================================

Commit ``3e53d1a`` was cloned into a new folder, its ``build`` linked to an
empty folder, and ``make signoff`` run once. It synthesized both levels, took
the slice and then the top to GDS, wrote the slice's views, ran the whole
sign-off of each level and then every project check on the same databases.
The run took 38 minutes and ended with exit 0. The routed DEF of each level is
the same byte for byte as that of the closure runs of the same commit.

Sign-off
--------

::

  SIGNOFF PASS fct_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS fct_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

``record`` passed at both levels (22 and 23 figures within 2% of
``runs/signoff.csv``). ``lock`` was not applicable because the clone has no
copy of the locked files beside it. The limits files in the clone are the
locked ones, as CI's lock check confirms on every landing.

=========================  ===============  ===============
Figure                     fct_slice        fct_top
=========================  ===============  ===============
setup WNS at SS            +22.6 ps         +11.7 ps
hold WNS at FF             +7.3 ps          +7.7 ps
die                        11,133 um2       68,087 um2
cells (placed)             13,197           31,998
power at TT                14.87 mW         68.90 mW
IR drop                    0.17%            0.83%
DRC, LVS                   pass, pass       pass, pass
mutants, all / control     93.3% / 85%      90% / 100%
=========================  ===============  ===============

In the flow's own report of the same layout the top's worst setup endpoint is
an ingress credit register fed from ``u_slice0``'s credit bits.

Own checks
----------

Every check of ``make checks`` passed::

  PASS setup func ss: WNS 25.9 ps, TNS 0.0 ps
  PASS hold func ff: WNS 7.5 ps, TNS 0.0 ps
  PASS utilization fct_slice: 52.19% (2056 um2 of cells and taps, 3511 um2 of SRAM, core 10666 um2), limit 53%
  PASS aspect fct_top: 3.000 (die 451.926 x 150.660 um), limits 2.95 to 3.05
  TARGETS PASS (routed)
  SCAN PASS: 10 chains
  PASS idle ratio: idle 1.9646 mW over workload 27.2583 mW is 7.21%, limit 15% (routed)
  PASS ir VDD both levels: 7.58 mV, 1.08% of 0.70 V, limit 3.0%
  IR PASS

=========================================  =========================================
Check                                      Result
=========================================  =========================================
flat timing, func and shift, SS and FF     setup +25.9 ps, hold +7.5 ps
slice budgets, four positions              setup >= +38.3 ps, hold >= +46.8 ps
skew between mean register arrivals        at most 36.6 ps (top to ``u_slice0``, SS),
                                           limit 40 ps
slice utilization, routed                  52.19%, limit 53%
aspect, channels, corridor                 3.000, 11.95 to 11.97 um, 11.78 um
SLVT                                       slice 2.3%, top 5.4%
scan shift                                 all ten chains
four-state reset                           RTL and netlists of both levels
idle ratio                                 7.21%
static drop, both levels                   1.08% on VDD, 1.06% on VSS
=========================================  =========================================

Release runs
------------

``signoff run --release`` on each level, in the same clone on the databases
of that run, gave::

  SIGNOFF PASS fct_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS fct_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Release 1.0 is commit ``3e53d1a``.

Hand-off
--------

``make handoff`` and ``make handoff-checks`` ran on the closure layout of the
same commit (identical DEF). The abstract check passed. Two checks list misses,
which stand in ``signoff/pending``: the top's stand-alone constraints time
``pclk`` and ``scan_out[8]`` optimistically, and 34 to 39 sampled
clock-to-output figures a corner of the slice's views read up to 17.5 ps below
the routed slice. The integration notes give the figures.

CI rehearsal
------------

``.ci/run`` ran on a fresh clone of commit ``acc31d4`` (this record's own
commit, after ``3e53d1a``) with an empty ``HOME``: 5 passed, 0 failed, in 7
minutes. Commits after ``3e53d1a`` change documents, run records, a bad input
of the hand-off checks and ``signoff/pending``, and no RTL, constraint or
layout input.
