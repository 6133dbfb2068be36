Release 1.4.2: the metal-only change as an ECO of the frozen base
=================================================================

Release 1.4.2 ships the same silicon as release 1.4.1 and changes how the
repository carries it. Release 1.4.1 kept release 1.4's routed top DEF packed
in ``eco/base`` and had changed ``rtl/`` and ``tb/`` in place, so nothing
rebuilt or signed off the base. Now ``rtl/`` and ``tb/`` are release 1.4's
again (as the lock holds them), make rebuilds the base top from them and
checks its DEF against release 1.4's sha256, and the change's RTL and
testbench are patches in ``eco/`` applied to copies in ``build/eco``. The
base is signed off by ``signoff/fct_top.toml`` as at release 1.4, and the
change by its own ``signoff/fct_top_eco.toml`` with the same limits, a
``[frozen]`` table against the rebuilt base and goals of zero cells added,
removed, moved or resized. The own checks and the hand-off read the changed
top.

Tie-cell models in the locked testbench
---------------------------------------

Release 1.4 had links at ``tb/TIEHIx1_ASAP7_75t_R.sv`` and
``tb/TIELOx1_ASAP7_75t_R.sv`` to the bench's own models in ``tb/cells``,
because sign-off's simulators look for a module's file by name in the
folders of the bench's files. The locked ``tb/`` holds the two files with
the links' target as text, and with them in place the bench did not build::

  ERROR bench        0 of 1 items passed, 7 s
        error run: the bench does not build: %Error: tb/TIEHIx1_ASAP7_75t_R.sv:1:1: syntax error, unexpected IDENTIFIER

The locked files stay as they are. Every bench file list now names
``tb/cells/TIEHIx1_ASAP7_75t_R.sv`` and ``tb/cells/TIELOx1_ASAP7_75t_R.sv``
itself (``design.json``, ``designs/fct_slice.json``, the change's
``designs/fct_top_eco.json`` and the gate watch's extra benches), so no
search for the two modules happens. The slice's bench then passed 15 of 15
items, and every sign-off run below built its benches.

Failures seen on purpose
------------------------

Each stop that the new make rules add was seen once on a bad input in the
working tree:

=================================================  ===========================================
Input                                              Result
=================================================  ===========================================
``eco/rtl.patch`` applied twice                    both hunks skipped, "eco/rtl.patch does not
                                                   apply to rtl/ and tb/", make exit 2
the base's expected sha256 set to zeros            "FAIL base: ... has sha256 9f2ed537...,
                                                   not release 1.4's 0000...", make exit 2
=================================================  ===========================================

The first case also showed that ``patch --batch`` alone takes a patch that
is already in the sources as reversed and undoes it with exit 0. The rules
apply the patches with ``--forward``, which skips such hunks and fails.

Working tree
------------

The working tree's build folder was seeded with release 1.4's release build
(a fresh clone of ``e21c3ad``). Every stage's digest of the slice and the
base top matched, so nothing of the base ran again, and the base check
passed. ``make top-eco`` then synthesized the patched RTL and made the
change, whose routed DEF had release 1.4.1's sha256 (``2c4dc38d...``). The
change's sign-off gave::

  SIGNOFF PASS fct_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

with ``frozen`` 9 of 9 (``cells_added``, ``cells_removed``, ``cells_moved``,
``cells_resized`` 0, ``nets_rerouted`` 17), ``equiv`` and ``rtl`` against
the patched RTL, and ``record`` against release 1.4.1's figures, which now
stand under ``fct_top_eco`` in ``runs/signoff.csv``. ``make -k checks`` on
the changed top passed every check, with release 1.4.1's figures (flat
timing +13.7 / +11.3 ps, idle ratio 6.59%, the XOR on M2 to M7 and V1 to V6
alone). The CI rehearsal of ``ac247d1`` (``.ci/run`` in a fresh clone, with
an empty environment but ``PATH`` and an empty HOME) passed all five steps
in 8.2 minutes.

Release build
-------------

Commit ``7a10366`` was cloned into a new folder beside the locked files, with
``build`` linked to an empty folder. In that clone ``make signoff`` built the
slice and the base top from synthesis, checked the base, made the change, ran
the three sign-off runs and then ``make checks`` on the changed top (exit 0)::

  SIGNOFF PASS fct_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS fct_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  PASS base: the routed top is release 1.4's
  SIGNOFF PASS fct_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

The routed DEFs had the sha256 of releases 1.4 and 1.4.1::

  9f2ed53768f5ff90ad8a9e188442cf48342ba5b615fc5130792d75725d34cb44  build/fct_top/final.def
  2c4dc38dfac44a0cfcc28280adf384815dd2e0fb8a93840e94e947395e02339d  build/fct_top_eco/final.def

``make handoff``, ``make handoff-checks`` (with the slice's 14 hand-off files
equal to release 1.4's) and ``make handoff-cases`` exited 0, and ``signoff run
--release`` passed at ``fct_slice``, ``fct_top`` and ``fct_top_eco``. The
whole sequence took 148 minutes on 8 threads.

An earlier fresh clone, of ``fece027``, passed every sign-off run, every own
check, the hand-off steps and the three release runs, but ``make signoff``
exited 2: the bus report's bad-input rule printed the cases' FAIL lines from
``build/fct_top/cases``, which a fresh build lacks. The working tree had hidden
this because its seeded build held release 1.4's case reports there.
``7a10366`` fixes the path.


Worst setup paths of release 1.4
--------------------------------

Release 1.4 lost setup slack against release 1.3 at both levels (slice +33.8
to +18.1 ps, top +24.4 to +13.7 ps), and its record put that down to the
slice's repairs no longer moving cells. We read the worst paths of release
1.4's build of ``e21c3ad`` in sign-off's SS reports and timed each routed
level again in OpenSTA with sign-off's SPEF, which gave the same slacks.

=====  ==================================  =====================================  ======
Level  Start                               End                                    Slack
=====  ==================================  =====================================  ======
slice  ``u_interval_ram0`` ``rd_out[32]``  ``u_merge.lengths[1][14]``             +18.1
slice  ``u_interval_ram0`` ``rd_out[48]``  ``u_merge.lengths[1][15]``             +25.4
slice  ``u_interval_ram1`` ``rd_out[1]``   ``u_merge.start_within[4]``            +32.7
top    ``desc3_tdata[14]``                 ``g_ingress[3].u_ingress.credits[1]``  +13.7
top    ``desc3_tdata[14]``                 ``g_ingress[3].u_ingress.credits[2]``  +14.3
=====  ==================================  =====================================  ======

In the slice the SRAM read takes 239.8 ps and the ripple subtraction of the
merge 579.3 ps in 19 to 20 cells, against 6.2 ps of wire. The cells stand
within a 1.4 by 8.1 um column between the interval SRAMs, so cell delay sets
this path, and the SRAM's clock tap launches it 48.6 ps after the capturing
flop's clock (18.7 ps of it comes back as reconvergence credit). At the top,
the worst ends are lane 3's ingress credit registers. Lane 3's pins are at
the south end of the west edge, its ingress logic about 55 um north of them,
and the port buffer (``input893``) has stood 49 um from its pin since
placement. The port-to-first-gate delay is 118.8 ps there against 81.5 to
86.6 ps on lanes 0 to 2, which keep +56 ps.

Both paths lost their time in the repair before detailed routing, the only
step between the clock-tree and routed databases that resizes cells. It runs
with no setup margin and sizes cells for area on paths that meet as well. In
the slice it took six cells of the worst path from SLVT to LVT or RVT, halved
two inverters and moved the capturing flop to RVT (for example ``_17192_``,
``FAx1_ASAP7_75t_SL`` in ``cts.def`` and ``FAx1_ASAP7_75t_L`` in
``route.def``). At the top it took the pin-side buffer ``rebuffer5097`` from
``BUFx6f_ASAP7_75t_SL`` to ``BUFx2_ASAP7_75t_R``, which now takes 50.3 ps.
Timed again with the clock-tree stage's cells, the slice's end meets at
+55.8 ps, and with the ``BUFx6f`` the top's end meets at +47.2 ps. No cell
of either path moved more than 0.2 um after the clock tree, and the top's
flow has no cell-move switch. So the switch did not cost this slack by
itself. It changed how the slice's repair came out, and the slice's new
views changed how the top's came out, and each repair gave the slack back
down to its own estimate (the top's repair estimated +34.3 ps for this end,
and the routed layout timer read +10.4 ps).

For the next base we would give the repair before detailed routing a setup
margin at both levels (above the 24 ps that the top's end lost between the
repair's estimate and the routed timing), place and keep the top's ingress
port buffers at their pins as the slice does with its lane buffers, and
consider an earlier clock tap for the interval SRAMs, which helps the read
side and costs hold into the SRAMs. The base stays frozen in this release,
so none of this was tried in a layout.

What was not compared: the builds of release 1.3 and of runs S4 and S5 are
not on the machine, and release 1.3's record names no sign-off worst path,
so no path was compared end to end. That release 1.3 kept faster cells on
these paths is inferred from its SLVT shares (4.2% and 8.8% against 3.2% and
6.6%) and from its record, where the layout timer kept the top's ingress
port paths at +47.2 ps. The cell changes were timed at SS for setup only,
not for hold at FF or for power. The step that resized ``rebuffer5097``
(setup sizing or the hold repair that follows it) is not named in the log.

