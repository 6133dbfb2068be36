Empty-span first packets: slice repair and new layout
=====================================================

A packet at offset 65535 has the empty span [65535, 65535). When such a
descriptor met an empty slot, or a slot of another collective, the slice
wrote the slot back unchanged, so the message took its first stamp from its
second packet. With collective 9 armed for two messages, an empty packet at
stamp 100 followed by [0, 1) at stamp 150 on one slot gave the record
{9, first stamp 150, time 0}, where {9, 100, 50} is due. Over a slot left
complete by a done collective the same happened, and the old contents were
kept.

Starting the message for every span was not enough, because the interval
merge stored the empty interval as all ones. In entry 1 that is the complete
mark, and in the last entry a start of 0xFFFF is the overflow mark. A complete
slot now also needs an empty entry 0, which no open slot has, and overflow
mode needs a last end other than all ones, so the granule count saturates at
0xFFFE (commit ``c517a8c``). Overflow mode keeps seven non-empty intervals
beside the count, so that saturation changes no completion.

Test
----

The testbench's overflow run now begins with the empty-span messages: an
empty first packet on an empty slot and on a slot of a done collective, a
16-granule message begun by [65535, 65536) whose empty interval passes
through entry 1 and reaches the last entry (overflow count 9), a message
whose packet [65000, 65535) absorbs the empty interval, and one where only
that absorption keeps the slot out of overflow mode. Sign-off's design check
takes at most twelve bench runs, so the cases run inside the overflow run
(``+test=empty_span`` runs them alone). On the RTL before the repair the
overflow run fails::

  ERROR model: slice 0 exported record 0000000000009609 (coll 9 first 00000096 time 0000 dup 0 ovf 0),
    expected record 0000320000006409 (coll 9 first 00000064 time 0032 dup 0 ovf 0)
  run empty_span: 3977 cycles, 5 descriptors, 5 beats, 2 done events, 10 errors

On the repaired RTL every bench run passes.

Layout
------

Both levels were laid out again from synthesis in the project's build, with
the release 2.0 flow and outline unchanged. The figures below are from that
build (RTL of ``c517a8c``, testbench of ``584692a``), against the release 2.0
run of ``1c2effd``:

==========================================  ===============  ===============
Figure                                      release 2.0      this run
==========================================  ===============  ===============
slice synthesized cells                     12,525           11,997
slice setup / hold, sign-off (ps)           +63.2 / +9.6     +51.6 / +4.9
top setup / hold, sign-off (ps)             +42.0 / +7.0     +51.4 / +12.3
flat setup (func, SS) / hold (FF) (ps)      +39.8 / +8.9     +49.0 / +11.2
slice utilization                           52.19%           51.77%
SLVT share, slice / top                     6.2% / 8.2%      3.6% / 9.4%
hold buffers, slice / top                   325 / 554        135 / 556
top standard-cell area (um2)                3,612.1          3,610.4
top workload power (mW, limit 7.20)         7.188            6.913
idle ratio                                  6.88%            6.62%
drop, both levels, VDD / VSS                1.13% / 1.09%    1.08% / 1.04%
die area, slice / top (um2)                 11,548 / 70,054  11,548 / 70,054
==========================================  ===============  ===============

The sign-off runs (with ``--record``) gave SIGNOFF PASS at ``fct_slice``
(28 checks) and at ``fct_top`` (29 checks), the die-area goals included
(11,548.4 um2 against 11,549 and 70,053.6 um2 against 70,054). Mutants
(slice 93.3% and 90%, top 90% and 100%) and coverage are as in release 2.0,
with the same survivors. The slice's hold slack at FF fell to +4.9 ps. Its worst hold end is inside the slice,
and the flat run across both levels reads +11.2 ps. The top's power fell by
0.28 mW with the same outline and constraints. We did not split that change
by group.

Every own check of ``make checks`` passed on this build. ``make handoff``
passed, and ``make handoff-checks`` again missed on the slice's FF view, now
on one figure::

  MISS fct_slice FF desc_in[295] setup_rising rise_constraint: view 51.740 ps, routed 51.136 ps, +0.604 ps (+1.18%)

That port's worst end is the clock-gating check at the station gate's enable
(``u_station_gate.u_icg/ENA``), as it was for ``desc_in[196]`` and
``desc_in[197]`` in release 2.0. The view is 0.6 ps pessimistic there, every
register end agrees, and the SS and TT views pass. In a session of that
corner the layout tool's timer and OpenROAD's both read 51.13 ps for the
gating check, so the difference comes from the timing model writer's own
figure for it. The row stays in ``signoff/pending``.

Release run
-----------

A fresh clone of ``da306ea`` beside the locked files, with an empty build
folder, ran the release steps. Its routed DEFs equal the working build's
(sha256 ``60504164...`` for the slice, ``c0280c18...`` for the top).

=================================  ========  ======================================
Step                               Time      Result
=================================  ========  ======================================
``make signoff``                   102 min   pass: SIGNOFF PASS ``fct_slice`` (29),
                                             ``fct_top`` (30), every own check
``make handoff``                   15 min    pass
``make handoff-checks``            9 min     FF view of the slice misses (above)
``make handoff-cases``             5 min     every bad input fails as planned
``signoff run --release``, slice   18 min    SIGNOFF PASS
``signoff run --release``, top     49 min    SIGNOFF FAIL on mutants alone
``.ci/run``, empty HOME            17 min    5 of 5 steps pass
=================================  ========  ======================================

The times overlap: the CI rehearsal ran beside the layout, and the release
sign-off runs beside the own checks and the hand-off.

At a release only the design's own testbench counts for mutants, and at
``fct_top`` it catches 25 of 30 (83.3%, 85% needed)::

  FAIL  mutants      1 of 2 items passed, 2805 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
          note: survivor 17 (all): rtl/fct_top.sv:139: 'fifo_busy != '0' stuck at 1 in 'reset | (fifo_busy != '0)', in the logic of gate_enable
          note: survivor 20 (all): rtl/fct_clock_gate.sv:9: u_slice3.u_own_gate.enable stuck at 1 at pin ENA of u_slice3.u_own_gate.u_icg

Both keep a root clock gate open, which only the gate watch of the
``[[extra_bench]]`` runs sees (27 of 30 with it, as in ``make signoff``).
Release 2.0's top has the same RTL and its release run at ``fct_top`` had not
finished, so this is the first reading of that bar.

Not done
--------

- No check of the root clock gates inside the testbench itself, which would
  catch top survivors 17 and 20 at a release.

- The Murphi models were not run again. They have no empty span.
- The four mutant survivors of the slice (10, 29, 100 and 101) got no new
  test.
- No case sends an empty packet into an open message that has no interval
  reaching 65535, and none uses a clipped packet that touches the empty
  interval.
