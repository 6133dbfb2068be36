Release 1.1: make signoff from a fresh clone at 6fccbf6
=======================================================

Commit ``6fccbf6`` was cloned into a new folder beside the locked limits, so
that sign-off's lock check runs, and its ``build`` was linked to an empty
folder. In that clone ``make signoff`` synthesized both levels, took the slice
and then the top to GDS, wrote the slice's views, ran the whole sign-off of
each level and then every project check on the same databases. ``make
handoff``, ``make handoff-checks`` and ``make handoff-cases`` followed on the
same databases, and then ``signoff run --release`` on each level. The routed
DEF of each level is the same byte for byte as that of the working tree's build
of the same inputs, and sign-off's figures are the same.

Since release 1.0 the slice views' output tables are folded and set to
OpenSTA's figures (run ``2026-12-22-handoff-1.1``), the top's stand-alone
constraints carry the crossings' own port limits, the core's acknowledge keeps
through a ``clk`` reset (C4), the testbench has the ``meetings`` and
``reset_window`` runs, and the gate watch runs as an extra bench and as an own
check. The slice's layout is unchanged. The top was placed and routed again.

Sign-off
--------

::

  SIGNOFF PASS fct_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS fct_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``lock`` and ``record`` passed at both levels.

=========================  ===============  ===============  ===============
Figure                     fct_slice        fct_top          fct_top at 1.0
=========================  ===============  ===============  ===============
setup WNS at SS            +22.6 ps         +32.3 ps         +11.7 ps
hold WNS at FF             +7.3 ps          +16.0 ps         +7.7 ps
die                        11,133 um2       68,087 um2       68,087 um2
cells (placed)             13,197           31,832           31,998
synthesized cells          10,247           19,521           19,549
power at TT                14.87 mW         68.73 mW         68.90 mW
IR drop                    0.17%            0.83%            0.83%
DRC, LVS                   pass, pass       pass, pass       pass, pass
mutants, all / control     96.7% / 90%      96.7% / 100%     90% / 100%
own bench alone            93.3% / 85%      90% / 100%       90% / 100%
=========================  ===============  ===============  ===============

The mutant figures with the gate watch count the extra bench, which a release
leaves out. The own bench's figures are those that bind at a release.

Own checks
----------

Every check of ``make checks`` passed::

  PASS setup func ss: WNS 25.9 ps, TNS 0.0 ps
  PASS hold func ff: WNS 6.9 ps, TNS 0.0 ps
  PASS utilization fct_slice: 52.19% (2056 um2 of cells and taps, 3511 um2 of SRAM, core 10666 um2), limit 53%
  PASS aspect fct_top: 3.000 (die 451.926 x 150.660 um), limits 2.95 to 3.05
  TARGETS PASS (routed)
  SCAN PASS: 10 chains
  PASS idle ratio: idle 1.8599 mW over workload 26.8092 mW is 6.94%, limit 15% (routed)
  PASS ir VDD both levels: 7.58 mV, 1.08% of 0.70 V, limit 3.0%
  IR PASS

=========================================  =========================================
Check                                      Result
=========================================  =========================================
flat timing, func and shift, SS and FF     setup +25.9 ps, hold +6.9 ps
slice budgets, four positions              setup >= +42.9 ps, hold >= +44.6 ps
skew between mean register arrivals        at most 32.6 ps (top to ``u_slice0``, SS),
                                           limit 40 ps
slice utilization, routed                  52.19%, limit 53%
aspect, channels, corridor                 3.000, 11.95 to 11.97 um, 11.78 um
SLVT                                       slice 2.3%, top 8.2%
scan shift                                 all ten chains
four-state reset                           RTL and netlists of both levels
root clock gates (gate watch)              40 runs on four netlists, longest drains
                                           20 cycles after a port event and 272
                                           after reset (limits 40 and 300)
idle ratio                                 6.94%
static drop, both levels                   1.08% on VDD, 1.06% on VSS
=========================================  =========================================

Hand-off
--------

``make handoff-checks`` passed: the twelve stand-alone SDC files at every
port and clock pair, the slice abstract, and the three slice views at every
port bit (clock-to-output residual under 0.001 ps at every corner).
``make handoff-cases`` at ``6fccbf6`` stopped at its second bad input:
dropping the crossing's own limit at ``scan_out[8]`` failed the port
comparison but no longer the clock-pair comparison, because on the re-routed
top the worst ``pclk`` to ``clk`` path is a register crossing. Commit
``0e113e9`` makes that case expect the port failure and adds a case that
loosens both crossings by 10%, which the clock-pair comparison must fail. With
it checked out in the same clone, on the same databases, all seven bad inputs
failed as planned::

  sdc_budgets_unresolved: failed as planned
  sdc_crossing_port_limits_dropped: failed as planned
  sdc_crossing_limit_loose: failed as planned
  abstract_pin_moved: failed as planned
  liberty_insertion_late: failed as planned
  liberty_output_capacitance: failed as planned
  liberty_output_early: failed as planned

Release runs
------------

``signoff run --release`` on each level, in the same clone on the databases of
that run, gave::

  SIGNOFF PASS fct_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS fct_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Release 1.1 is commit ``2a4a8eb``, which differs from ``6fccbf6`` in
documents, run records and the hand-off bad inputs of ``0e113e9``.

The run took 48.6 minutes to the end of ``make signoff``, and 89 minutes with
the hand-off and the release runs. A rehearsal of CI (``.ci/run`` in a fresh
clone of ``51aa213`` with an empty ``HOME``) gave 5 passed and 0 failed in
9.1 minutes.

Not run: CI's own landing run on the release commit happens when the work
lands. The figures of SRAM paths rest on typical-only views.

Run at the release commit
-------------------------

The release commit ``2a4a8eb`` was then cloned the same way beside
the locked limits and built from an empty folder. ``make signoff`` ended with
exit 0 in 49.8 minutes::

  SIGNOFF PASS fct_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS fct_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every own check passed, ``make handoff-checks`` reported 0 failed checks and
``make handoff-cases`` showed all seven bad inputs failing as planned. The
routed DEF of each level is the same byte for byte as that of the run at
``6fccbf6``. ``signoff run --release`` was not repeated at ``2a4a8eb``. CI's
rehearsal on ``2a4a8eb`` (``.ci/run``, fresh clone, empty ``HOME``) gave 5 passed
and 0 failed in 9.4 minutes.
