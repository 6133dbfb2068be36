Release 1.4.1: a metal-only change of the top
=============================================

Release 1.4.1 puts the closing port into the done event word (bits [12:11],
and so into the collective beat) and takes the metal revision to 0x02, on
release 1.4's routed top and in metal alone. The notes on the change itself
are in ``doc/eco.rst``. The runs were made in a second working tree on 6 to 8
threads while release 1.4's build ran; the release build repeated the last.

First patch: an OAI22 mux
-------------------------

The first patch built each bit's new input as one ``OAI22`` on the
registers' ``QN`` outputs (``D = OAI22(load, QN, ~load, port QN)``) and left
the base's ``AND2`` with its output open. The router closed it in seconds
with no marker, and equivalence with the resynthesized RTL passed, but
sign-off's frozen check counted two removed cells::

  cells_added 0, cells_removed 2, cells_resized 0, cells_moved 0, nets_rerouted 13

The patch was redone around the base's ``AND2``, which already gives
``~load & Q``: an ``AOI21`` and two inverters a bit, and one inverter for the
load. ``cells_removed`` stayed at 2. The two cells were the revision's tie
cells that the patch had left with no net at all; in the base, the open cell
of each pair drives a net of its own. With each pair swapping its two nets,
every frozen figure reads 0.

Checks of the change
--------------------

==========================================  ================================
Check                                       Result
==========================================  ================================
frozen, against release 1.4's routed top    base layers, ports, pins, pin
                                            order, outline, M8, M9, V7, V8
                                            kept; cells added, removed,
                                            moved, resized 0; 17 nets
                                            rerouted
equiv with the resynthesized RTL, rtl       pass
top sign-off setup / hold                   +13.6 / +11.3 ps
new paths, setup / hold at SS               +212.6 / +144.4 ps at worst
new paths, setup / hold at FF               +540.4 / +64.2 ps at worst
slice against release 1.4                   routed DEF, GDS (time stamps
                                            cleared) and views equal
testbench                                   twelve runs pass, the closing
                                            port checked exactly at every
                                            collective beat
==========================================  ================================

The testbench found the closing port of every collective from the export:
the message beat ahead of a collective beat carries its port, and the done
event, which comes first, must name the same. Broken copies of the RTL
(``~entry_slice``, ``2'd0``, the done event alone wrong, revision 0x01)
failed the latency, workload, apb, meetings and short runs.

Release build
-------------

Commit ``e005bf8`` was cloned into a new folder beside the locked limits,
with ``build`` linked to an empty folder. In that clone ``make signoff``
built the slice from synthesis to GDS, unpacked the base and checked its
sha256, made the change, ran the whole sign-off of each level and then
``make checks`` (exit 0)::

  SIGNOFF PASS fct_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS fct_top: 31 passed; not applicable: antenna, rebuilt, faults

The top's run includes ``frozen`` (9 of 9 items, every cell figure 0),
``equiv`` against the resynthesized RTL and ``rtl``. The changed top's DEF
equals the working tree's byte for byte (sha256 ``2c4dc38d...``), and the
slice's routed DEF, GDS (time stamps cleared), views and hand-off files
equal release 1.4's. ``make handoff``, ``make handoff-checks`` (with the
slice's hand-off comparison) and ``make handoff-cases`` exited 0, and
``signoff run --release`` gave SIGNOFF PASS at both levels (exit 0). The
whole sequence took 107 minutes on 8 threads.

What was not done
-----------------

The change used no spare flip-flop and no hold cell, so neither kind was
exercised. If ``rst_n`` falls between a done event and its collective beat,
the bench checks the done event's port only against the ports that sent
records, not exactly.
