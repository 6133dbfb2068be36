Release 2.0: the 1.125 GHz grade
================================

Release 2.0 is the design at 888 ps (SS, 0.63 V, 100 C) with release 1.4.1's
function. The trial at 888 ps with the old RTL (record
``2026-12-24-trial-888``) gave the RTL changes their reasons. This record
keeps the builds that decided the rest: the power of the registered
descriptor ports, the hold buffers that a tight output budget made, the
outline, and the release run.

Registered descriptor ports (commit ``ceed57b``)
------------------------------------------------

The first candidate registered every descriptor port at the west edge and
did the armed lookup and the credit check a cycle later (latency 16 cycles).
A fresh clone of ``ceed57b`` built both levels and passed sign-off at both
(slice +56.1 / +8.2 ps, top +83.7 / +10.6 ps, flat +69.5 / +10.5 ps) and
every own check but one::

  FAIL top power: 9.808 mW of standard cells in the workload, limit 7.20 mW

We split the top's power by group with the same activity and parasitics, and
did the same for release 1.4.2's build (``7a10366``, 941 ps):

===================================  ===========  ===========
Group (mW, workload, TT)             1.4.2        ``ceed57b``
===================================  ===========  ===========
record FIFOs                         1.44         2.20
ingress                              0.57         1.32
collective table                     0.68         1.04
export                               0.57         0.90
clock buffers and gates              1.84         2.75
===================================  ===========  ===========

The 388 port register flops run on the free clock (+0.75 mW in the
ingress). Worse, the drop that the table counts now came from the 256:1
lookup behind the port register, so the top's clock gate opened on every
taken descriptor, and the record FIFOs, table and export were clocked in
nearly every cycle of the workload. The idle ratio rose to 8.64%.

The trial had met the ingress ends with the lookup before the register
(+24.3 ps flat), and the layout now keeps the descriptor input buffers at
their pins and repairs with a 30 ps setup margin. The ingress therefore went
back to release 1.4.1's (commit ``8478aa6``, latency 15 cycles). The top's
flow then read +37.0 ps on the ingress credits, and the power check read
7.74 mW.

Export busy (commit ``cf2e38a``)
--------------------------------

The rest of the gap was the top's gate. From the workload's activity the
gate's enable was high in 64.5% of the cycles, against 57.3% at release
1.4.2. The export's busy term held the popped flag, which kept the gate open
one cycle after every pop. The flag holds while the gate is stopped and the
room test counts it, so busy needs no term for it. Without it the top's
cells took 7.074 mW (limit 7.20 mW).

Hold buffers at the slice (commit ``dd33338``)
----------------------------------------------

The build of ``cf2e38a`` had 635 hold buffers in the slice (limit 400), 406
of them on scan inputs behind ``u_station`` flops. Release 1.4's station
flops were LVT and RVT; here 431 of 497 were SLVT. The lane outputs had kept
release 1.4's 660 ps budget, which at 888 ps leaves 200 ps inside the slice
for the output path, and the repair, aiming 30 ps past that, swapped the
station flops to SLVT. Their fast clock-to-output then missed hold on the
chain's next scan input. The output budget became 620 ps (a hop still keeps
140 ps beyond both budgets). The slice then had 284 hold buffers at 505 rows
(197 SLVT station flops) and 325 in the final outline of 506 rows, 196 of
them on scan inputs.

Outline
-------

At the freeze the top region held 5,107.7 um2 and 507 rows were the least
height at 53%. Without the port registers it holds 4,956.9 um2, and 505 rows
gave 52.9%. The 620 ps budget made the slice 1.4 um2 larger at synthesis and
one site wider, and 505 rows then gave 53.2%, so the outline is 506 rows
(136.62 um, 51.9%): slice die 83.214 x 138.78 um, top die 458.406 x 152.82 um.

Release runs
------------

Commit ``1c2effd`` was cloned beside the locked files with an empty build
folder and ran ``make signoff``::

  SIGNOFF PASS fct_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
  SIGNOFF FAIL fct_top (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults
        fail power_mw: 70.903, recorded as 9.4086 (within 0.188)

Every other check of the top passed. The recorded top figures came from
sign-off runs of the working build with ``--record``, slice and top started
together to save time; the top's levels check read the slice's report before
the slice's run had ended, so its power left out the slices. The figure was
recorded again from that clone (``--only levels,power --record``) in commit
``db630ec``, and a fresh clone of ``db630ec`` ran ``make signoff`` again. The
routed DEFs of the working build and of both clones are equal (sha256
``f37e5f00...`` for the slice, ``fba1d65c...`` for the top).

Figures of the clone of ``1c2effd`` (the same layout):

=========================================  ====================================
Figure                                     Value
=========================================  ====================================
sign-off setup / hold, slice               +63.2 / +9.6 ps
sign-off setup / hold, top                 +42.0 / +7.0 ps
flat func SS setup / hold                  +39.8 / +25.5 ps
flat func FF setup / hold                  +225.4 / +8.9 ps
flat shift SS / FF hold                    +35.2 / +12.6 ps
slice budgets, worst setup / hold          +89.7 (``u_slice0`` out) / +29.3 ps
slice utilization, routed                  52.19%
SLVT share, slice / top                    6.2% / 8.2%
IR, slice / top / both levels (VDD)        0.37% / 0.76% / 1.13%
idle ratio                                 6.88%
top standard-cell power, workload          7.188 mW (limit 7.20)
top standard-cell area                     3,612.1 um2 (limit 3,900)
hold buffers, slice / top                  325 / 554
mutants, slice / top                       93.3% and 90% / 90% and 100%
coverage, slice / top                      100% and 100% / 100% and 99.1%
=========================================  ====================================

Against the trial, the worst sign-off setup slack went from +30.9 to +63.2 ps
at the slice and from +29.5 to +42.0 ps at the top, and the flat timing from
+24.3 to +39.8 ps; the worst end is still a descriptor input into the
ingress credits.

Hand-off
--------

In the clone of ``1c2effd`` ``make handoff`` and ``make handoff-cases``
passed, and ``signoff run --release`` passed at ``fct_slice``. ``make
handoff-checks`` failed one check::

  MISS fct_slice FF desc_in[197] setup_rising rise_constraint: view 52.290 ps, routed 51.751 ps, +0.539 ps (+1.04%)
  MISS fct_slice FF desc_in[196] setup_rising rise_constraint: view 53.760 ps, routed 53.220 ps, +0.540 ps (+1.01%)
  FAIL views fct_slice FF: 2 of 4676 figures miss (insertion and 1168 ports)

The SS and TT views passed, as did the stand-alone constraints at every level,
mode and corner and the abstract. The two figures are setup constraints of
the fast view, 0.04 ps beyond the check's tolerance, and the miss stands in
``signoff/pending``. Its cause was not looked into in this release.

Not finished when recorded: ``signoff run --release`` at ``fct_top`` in the
clone of ``1c2effd``, and ``make checks`` in the clone of ``db630ec`` (its
sign-off runs had passed).
