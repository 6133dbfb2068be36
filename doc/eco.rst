Metal-only change of release 1.4.1
==================================

Release 1.4.1 changes the top's function on release 1.4's routed top without
touching a base layer. The done event word carries the closing port in bits
[12:11], and so does the export's collective beat, which carries that word.
The metal revision goes from 0x01 to 0x02, so the ID reads 0x46435402. The
slices do not change.

The change
----------

In the RTL the done register takes ``entry_slice`` with the rest of the done
event::

  done_data_q <= {new_completed, collective_time, 3'd0, entry_slice,
                  new_duplicate, new_overflow, new_saturated, entry_record[7:0]};

Release 1.4 already holds ``done_data_q[12:11]`` as registers (synthesis
keeps every register, also a constant one), loaded with zero through an
``AND2`` of the register's own value and the inverted load enable. The
output port and the export's beat mux already read them. A bit therefore
needs only a new input: ``D = load ? port : Q``. We build it from the base's
``AND2`` (which gives ``~load & Q``) and spares::

  D = ~AOI21(load, port, ~load & Q)

with one inverter for ``load`` (shared), one for ``port`` (the port
registers give ``QN``) and one after the ``AOI21``. The revision bits move to
the other tie cell of their pair.

The flow
--------

The frozen design is release 1.4 as it stands in the repository: ``rtl/``,
``tb/``, the constraints and the layout scripts. make builds the top from
them to its routed, filled DEF (``build/fct_top/final.def``) and checks that
its sha256 is release 1.4's (``9f2ed537...``). A mismatch stops make before
the change runs. The base's scan chain list is the one that this build
writes, since the change leaves the chains as they are.

The change's RTL and testbench are patches, ``eco/rtl.patch`` and
``eco/tb.patch``, which make applies to copies of ``rtl/`` and ``tb/`` in
``build/eco``. Synthesis of the patched RTL gives
``build/fct_top_eco/synth/fct_top.v``, the netlist that sign-off's
equivalence check compares the changed layout with.

``flow/eco.tcl`` reads the base DEF with the kit's LEFs, checks every edit of
``eco/patch.txt`` against the base (the pin must be on the named old net),
makes the edits in an incremental global route, takes the wires of each net
whose pins changed, and routes those nets in detail. It stops if any cell was
added, removed, moved, flipped or resized. The flow's final report and GDS
follow in a flow variant of their own (``eco``), and the changed top lands in
``build/fct_top_eco`` (``make top-eco``). ``make top-eco-xor`` streams the
base the same way (variant ``eco_base``) and compares the two GDS by layer.
The slice is built as in release 1.4.

Two sign-off configurations share the top's limits. ``signoff/fct_top.toml``
signs off the base on the frozen sources. ``signoff/fct_top_eco.toml`` signs
off the change: its design is the patched RTL, its bench and the gate watch
run the patched testbench, ``equiv`` reads the resynthesized netlist, and its
``[frozen]`` table compares the changed top with the base (base layers,
ports, pins, pin order, outline, and the layers M8, M9, V7 and V8). Its own
goals hold ``cells_added``, ``cells_removed``, ``cells_moved`` and
``cells_resized`` at 0. The own checks and the hand-off read the changed top,
the design that ships.

``eco/patch.txt`` is the list of edits, one a line: instance, pin, old net,
new net (``-`` for none).

============================  ====  ========================  ================
Spare or cell                 Pin   Old net                   New net
============================  ====  ========================  ================
``g_bit[0].u_hi``             H     ``u_apb.revision[0]``     ``_21698_``
``g_bit[0].u_lo``             L     ``_21698_``               ``u_apb.revision[0]``
``g_bit[1].u_lo``             L     ``u_apb.revision[1]``     ``_21704_``
``g_bit[1].u_hi``             H     ``_21704_``               ``u_apb.revision[1]``
``spare_15_INVx2_0``          A, Y  tie, open                 ``net3523`` (not load), ``eco_done_load``
``spare_13_INVx2_0``          A, Y  tie, open                 ``_04358_`` (``entry_slice[0]`` QN), ``eco_port_0``
``spare_13_AOI21x1_0``        A1    tie                       ``eco_done_load``
``spare_13_AOI21x1_0``        A2    tie                       ``eco_port_0``
``spare_13_AOI21x1_0``        B, Y  tie, open                 ``_16315_`` (the ``AND2``), ``eco_done_11_n``
``spare_13_INVx2_1``          A, Y  tie, open                 ``eco_done_11_n``, ``eco_done_11``
``done_data_q[11]``           D     ``_16315_``               ``eco_done_11``
``spare_15_INVx2_1``          A, Y  tie, open                 ``_04359_`` (``entry_slice[1]`` QN), ``eco_port_1``
``spare_15_AOI21x1_0``        A1    tie                       ``eco_done_load``
``spare_15_AOI21x1_0``        A2    tie                       ``eco_port_1``
``spare_15_AOI21x1_0``        B, Y  tie, open                 ``_16316_`` (the ``AND2``), ``eco_done_12_n``
``spare_15_INVx2_2``          A, Y  tie, open                 ``eco_done_12_n``, ``eco_done_12``
``done_data_q[12]``           D     ``_16316_``               ``eco_done_12``
============================  ====  ========================  ================

Each revision pair swaps its two nets, so the tie cell left open keeps a net
of its own as in the base. Left with no net at all, the two open tie cells
counted as removed cells in sign-off's frozen check (``cells_removed`` 2).

Spares used and where
---------------------

Seven spares of two clusters, both in the north-west of the top region near
the done registers (``done_data_q[11]`` at 5.8, 136.4 um and
``done_data_q[12]`` at 4.2, 146.9 um):

==========  =================  ===============================================
Cluster     At (um)            Used
==========  =================  ===============================================
13          17.8-22.0, 117.2   ``INVx2`` 0 and 1, ``AOI21x1`` (bit 11)
15          9.2-11.8, 140.0    ``INVx2`` 0, 1 and 2, ``AOI21x1`` (load, bit 12)
==========  =================  ===============================================

The port registers stand at 56.4, 63.5 and 57.5, 68.6 um, so each port bit
crosses about 120 um of the region. No buffer and no hold cell was needed.

Results
-------

Figures of the working-tree build of this flow (record
``2026-12-24-release-1.4.1``). The release builds of releases 1.4.1 and
1.4.2 repeat them, the latter on the base rebuilt from the frozen sources
(record ``2026-12-24-release-1.4.2``).

=========================================  ==================================
Figure                                     Value
=========================================  ==================================
frozen: base layers, ports, pins, pin      kept; ``cells_added``,
order, outline, layers M8, M9, V7, V8      ``cells_removed``, ``cells_moved``
                                           and ``cells_resized`` 0; 17 nets
                                           rerouted
edits                                      24, 7 new nets
router markers                             0
sign-off equiv (against the resynthesized  pass
RTL) and rtl
top sign-off setup / hold                  +13.6 / +11.3 ps (+13.7 / +11.3
                                           in release 1.4)
=========================================  ==================================

Timing of the new paths in the flat timing of both levels (func mode; shift
times no data input):

=====================  ============  ============  ============  ============
End                    Setup at SS   Hold at SS    Setup at FF   Hold at FF
=====================  ============  ============  ============  ============
``done_data_q[11]``    +212.6 ps     +193.9 ps     +540.4 ps     +89.3 ps
``done_data_q[12]``    +233.0 ps     +144.4 ps     +550.5 ps     +64.2 ps
=====================  ============  ============  ============  ============

The worst setup path starts at the table entry's image register and runs
through the load enable; the worst hold path is the register's own value
through the ``AND2`` and the ``AOI21``.

Masks that changed
------------------

An XOR of the base GDS and the changed GDS, both streamed by the flow's GDS
step (``make top-eco-xor``), differs on M2 to M7 and V1 to V6 alone:

========  ===========  ============
Layer     XOR (um2)    XOR polygons
========  ===========  ============
M2        0.236        142
V1        0.019        59
V2        0.025        76
M3        0.858        181
V3        0.013        31
M4        1.056        103
V4        0.019        33
M5        0.731        103
V5        0.017        22
M6        3.639        101
V6        0.044        43
M7        5.611        66
========  ===========  ============

Every other layer, M1, V0, M8, M9, V7 and V8 among them, is equal. The
change therefore needs new masks for M2 to M7 and V1 to V6. The router also
moved wires of nets near the new ones; none of them changed function, which
the equivalence check confirms.

What the next change has left
-----------------------------

Of the top's 289 spares, 282 are unused: 61 ``INVx2``, 15 ``AOI21x1``, and
all the others (17 each of ``BUFx2``, ``OAI21x1``, ``AOI22x1``,
``OAI22x1``, ``XOR2x1``, ``XNOR2x1``, ``HB3xp67`` and ``SDFHx1``, 34 each of
``NAND2x1`` and ``NOR2x1``). Clusters 13 and 15 keep their ``BUFx2``, NAND,
NOR, OAI, AOI22, XOR, XNOR, hold cell and flip-flop. The spare report counts
only unused spares (282, 1.17% of the top's cells) and still holds each kind
within 30 um as the clusters stand. Over the unused spares alone, 1,598 cells
in the north-west of the region are farther than 30 um from an ``AOI21`` (at
most 57.8 um), since both nearby clusters gave theirs; an ``AOI22`` or an
``OAI21`` with an inverter serves there instead. The slices' 187 spares
each are untouched. The metal revision is 0x02; each of its bits can still
move in metal.
