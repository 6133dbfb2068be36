Project checks on the placed and routed levels
==============================================

The project's own checks cover what the sign-off command does not measure: flat timing of
the top with its four slices, the floorplan and clock targets, a scan shift through every
chain, a four-state reset run, the idle ratio and the static drop of both levels. They are
the targets of ``scripts/checks.mk`` (``make -f scripts/checks.mk checks``, and
``check-cases`` for the bad inputs). The simulations run in the simulator named in
``tools/``.

Both runs read copies of the levels taken at one moment, so that the layout could go on
while they ran. The routed run read the final DEF of the slice and of the top from the
records ``2026-12-22-slice-route`` and ``2026-12-22-top-route`` (13,599 and 34,904 cells),
with the routed slice's LEF and typical timing view. The placed run read the placed DEF of
the same flow run of each level. The copies are named on the command line, for example
``make -f scripts/checks.mk checks SLICE_DEF=... TOP_DEF=... SLICE_LEF=...``. The RTL was
that of commit ``037701e`` and the testbench that of ``5758a4e``.

Each level's netlist is written from its DEF in OpenROAD. Its parasitics come from
``extract_parasitics`` with the platform's RC rules (``rcx_patterns.rules``) on the routed
DEF, in a session of its own, and from the placement estimate on the placed DEF. The SPEF of
the sign-off command was not used, because no sign-off run was made here. ASAP7 has one RC
set, so SS and FF share the SPEF.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Check
     - Placed
     - Routed
   * - flat setup WNS, func SS (ps)
     - +45.5
     - +36.6
   * - flat hold WNS, func FF (ps)
     - +8.4
     - +13.7
   * - flat TNS, every mode and corner
     - 0
     - 0
   * - worst slice boundary slack, setup (ps)
     - +84.9 (``u_slice0`` out)
     - +45.3 (``u_slice0`` out)
   * - worst slice boundary slack, hold (ps)
     - +46.2 (``u_slice0`` in)
     - +51.6 (``u_slice0`` out)
   * - slice utilization
     - 56.39%
     - 57.90%
   * - channels, corridor (um)
     - 11.96 to 11.97, 11.78
     - 11.96 to 11.97, 11.78
   * - SLVT share, slice and top
     - 6.5%, 6.8%
     - 4.4%, 10.3%
   * - clock skew and insertion delay
     - not measured (FAIL)
     - PASS, see Clock
   * - scan shift, 10 chains
     - PASS
     - PASS
   * - four-state, top and slice netlists
     - PASS
     - PASS
   * - idle ratio
     - 15.04% (FAIL)
     - 7.55%
   * - static drop, both levels, worst rail
     - 1.65% (VDD)
     - 1.05% (VSS)

Every routed check passes. The two placed misses come from the missing clock tree and
are not listed as pending, because the routed run replaces them.

Flat timing
~~~~~~~~~~~

Each mode and corner is a session of its own in OpenSTA, with the top's netlist, the slice
netlist for every copy, the top's SPEF, the slice's SPEF read once for each copy by path
(``read_spef -path u_sliceK``) and the top's mode SDC. The routed run propagates the clocks
and reads the SDC after the parasitics, so that the port budgets count from the measured
mean arrival. The placed run keeps the clocks ideal.

========  ===========  =========  ==========  =========
Session   Setup WNS    Setup TNS  Hold WNS    Hold TNS
========  ===========  =========  ==========  =========
func SS   +36.6        0          +38.6       0
func FF   +251.6       0          +13.7       0
shift SS  +3,760.1     0          +44.5       0
shift FF  +4,381.1     0          +14.8       0
========  ===========  =========  ==========  =========

The table of runs gives the func SS setup and the worst hold of these sessions for both
levels together. The worst routed setup path lies inside ``u_slice1``, from
``u_merge.lengths[2][7]`` to ``u_merge.complete``. The worst routed hold path runs from
``scan_in[9]`` to the scan input of a record FIFO flop at the top (``g_record[0]``), at FF.

The slice port budgets hold in all four positions. The worst slack of a path across each
copy's edge, over all four sessions, is at least +45.3 ps for setup (the records leaving
``u_slice0`` for the top's arbiter) and +51.6 ps for hold. The west lane 3 inputs of
``u_slice1`` to ``u_slice3`` and the east outputs of ``u_slice3`` are tied or open and carry
no path.

Clock
~~~~~

Arrivals are late rise arrivals at SS and FF in the func mode of the routed design. The
limits are the 40 ps between slices that the slice budgets were derived with, and 5% of the
period (47.1 ps) from the mean for the top's port registers.

============================================  ===========  ===========
Figure                                        SS (ps)      FF (ps)
============================================  ===========  ===========
insertion at the slice clock pins             183.1-190.8  109.7-118.7
spread across the four slice pins             7.7          9.0
mean at the registers of each slice           396.0-402.3  233.1-241.3
top's registers to ``u_slice0`` (means)       30.2         19.6
neighbouring slices (means), worst            6.3          8.2
top port registers, worst from the top mean   17.0         14.8
============================================  ===========  ===========

The skew between the top's port registers and those of ``u_slice0`` is the largest, 30.2 ps
at SS against the 40 ps that the ingress and record budgets assume.

Floorplan targets
~~~~~~~~~~~~~~~~~

The slice's utilization counts cells, taps and SRAMs over the core. The routed slice stands
at 57.90%, 4.9 points above the 53% target and 0.1 point inside the limit of the target plus
the flow's 5-point allowance (``UTILIZATION_ALLOWANCE``) for repair and the tree. The margin
is therefore nearly used up, and any later growth of the slice will show as a miss. The
channels between slices and after ``u_slice3`` are 11.96 and 11.97 um, and the corridor is
11.78 um under every slice. The channel between the top region and ``u_slice0`` is not
measured, because the region has no edge of its own.

Scan shift and four-state reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The shift test runs the flat routed netlist with the kit cell models from X in shift mode,
with ``scan_en`` at 1 and both clocks at 10 ns. It drives an LFSR pattern into all ten
``scan_in`` ports and compares ``scan_out`` after the length given by the layout's chain
lists, with one inversion for each flop. The slice chains (ports 0 to 7) hold 1,411 flops,
which arrive inverted, and the top's chains 8 and 9 hold 2,384 and 2,385. Chain 8 includes
the lockup latch to the ``pclk`` flops, and its bits arrive after 2,384 cycles, not inverted.
Every bit compared (1,039 a slice chain, 65 and 66 at the top) was right and known.

The four-state run takes the top and the slice alone from X through 16 cycles of reset,
then checks every control output on every cycle from 4 cycles after the release. The top's
harness makes an APB command during the SRAM walk, arms one collective and sends one message
on each port, which gives 5 exported beats and one done event. The slice's harness gives
record credits, one message, one clear and traffic through both stations. The control
outputs (``descN_tready``, ``done_valid``, ``exp_tvalid``, ``apb_pready``, ``apb_pslverr``
and the valid, clear and credit bits of every lane of the slice) stayed known, in the RTL and
in both netlists.

Idle ratio
~~~~~~~~~~

The testbench's workload run was simulated on the flat netlist in four states. It passed
(``BENCH PASS``, 531.35 M descriptors/s) and gave the windows below. Two more runs wrote the
activity of each window, and each net's activity was then put on the cell pins that it
joins (``scripts/saif_pins.py``), which annotated all but 2 of 344,480 pins. Power is
OpenSTA's at the typical corner with the routed SPEF, and the SRAMs (macro group) are left
out.

==================  ====================  ============  ==============
Window              ns                    Placed (mW)   Routed (mW)
==================  ====================  ============  ==============
sustained workload  5,668.6 to 9,052.4    6.189         27.646
idle                9,135.2 to 10,546.7   0.931         2.086
ratio                                     15.04%        7.55%
==================  ====================  ============  ==============

The placed figure misses by 0.04 points because its clocks are ideal: without a tree and
with zero clock slew, the flops' internal power, which dominates the workload, reads far
lower, while the idle window keeps its leakage. The routed figure has the built tree and
its extracted load. Glitches are not counted, since the simulation has no delays.

Static drop
~~~~~~~~~~~

The slice is analysed alone on its own grid, fed on every node of its M6 supply pins, once
for each copy with that copy's activity from the workload window. Its power is the cells'
from that activity plus the specification's 8 mW of SRAM. The top is analysed with its own
cells' power from the same window, its SRAMs at the specification's 5 mW, and each slice
drawing its own power at its M6 supply pins, fed on every node of the M8 and M9 straps, which
are its supply pins. Resistances are the platform's, with M8 and M9 at the values of the
top's final report.

The worst slice copy (``u_slice0``) draws 13.43 mW, 5.43 mW of it in cells, and the top's
own cells draw 7.32 mW.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Routed figure
     - VDD
     - VSS
   * - slice drop, worst copy
     - 2.09 mV
     - 2.29 mV
   * - top drop
     - 5.02 mV
     - 5.08 mV
   * - sum, against 21 mV (3%)
     - 7.12 mV
     - 7.37 mV

Both levels stay well inside their shares (1% and 2% of 0.7 V). The placed run read more
at the slice, 6.88 mV on VDD (0.98%, just inside the 1% share) for ``u_slice0`` to
``u_slice2`` at 11.2 mW and 2.81 mV for ``u_slice3``, with the top at 4.69 mV. Why the placed
slice drops three times as much as the routed one at less power was not found; the routed
figure is the one that counts, but the placed one shows how little room the slice's share
would leave if the routed grid lost what it has gained. Feeding the top on all of
its M9 straps, as the sign-off check feeds a block, takes no account of the bumps or pads
that the chip will have, so the top's share is only as good as that assumption.

Bad inputs
----------

Each check was seen to fail on its bad input, for the planned reason, with the routed data.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Input (``tests/cases``)
     - Check
     - Failing line
   * - ``spef_scaled.py``: slice SPEF with 10 times the capacitance
     - flat timing
     - ``FAIL setup func ss: WNS -1741.4 ps``
   * - ``slice_all_slvt.sed``: every slice cell in SLVT
     - targets
     - ``FAIL slvt fct_slice: 100.0% of 13599 cells``
   * - ``scan_short_chain.py``: chain 1 listed one flop short
     - scan shift
     - ``FAIL chain 1: 1410 flops expected ... seen 1411 flops``, and chains 3, 5 and 7
   * - ``four_state_credits_unreset.sed``: ingress credit counters without reset
     - four-state
     - ``FAIL desc0_tready unknown at 163.908 ns``
   * - ``idle_window_busy.awk``: idle window on the sustained one
     - idle ratio
     - ``FAIL idle ratio ... is 100.00%``
   * - ``saif_scaled.py``: toggle counts 20 times higher
     - static drop
     - ``FAIL ir VDD fct_slice: 31.83 mV, 4.55%``

Not checked
-----------

- Every timing figure rests on the SRAMs' typical-only Liberty with its 10% derate, and the
  SRAM pin loads in the power figures come from the same views, so those parts are
  estimates.
- The parasitics are this run's own extraction, not the sign-off command's.
- The scan test shifts only. Capture is not simulated, and the shift runs without delays.
- The four-state runs are short and check control outputs, not data words.
- The idle ratio and the drop rest on one workload run, at the typical corner only.
