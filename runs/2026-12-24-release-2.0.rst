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
