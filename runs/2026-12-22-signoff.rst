Whole sign-off runs of both levels
==================================

Each level was run with ``signoff run signoff/LEVEL.toml --record`` on the routed
databases of the records ``2026-12-22-slice-route`` and ``2026-12-22-top-route``. The slice
runs first, because the top's ``levels`` check reads the slice's report.

Slice
-----

The first whole run failed three checks:

- ``electrical``: ``scan_out[0]`` and ``scan_out[1]`` met logic with no buffer, because
  the scan stitch wired the last flop of each chain straight to the port. The stitch now
  puts a buffer beside each ``scan_out`` pin and keeps it from timing repair.
- ``mutants``: 22 of 30 caught (26 needed). Eight survivors sat in the interval merge and
  the clear walk. The duplicates run now bridges 0 to ``INTERVALS`` intervals at once with
  starts across the granule range, and the apb run re-arms a collective while port 0 takes
  descriptors at the full rate. That brought the count to 27 of 30 and 17 of 20 in control
  logic.
- ``record``: no row yet in ``runs/signoff.csv``.

After those fixes, and again with the gate assertions of commit ``e47c145``, the run gave::

  SIGNOFF PASS fct_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Top
---

The first whole run gave 27 passes and two failures::

  FAIL  structure    fail latch: 1 latches not listed under [[allow]] what = "latch": scan_lockup_8
                     fail constant_output: 15 constant outputs ...: exp_tdata[112] ... and 10 more
  FAIL  crossings    fail unlisted/func: 129 crossings with no [[crossing]] entry:
                     u_apb.prdata[6] (pclk) to scan_out[8] (clk), u_request.command_data[9] (clk) to u_apb.data[9] (pclk)

The latch is the lockup latch where one of the top's chains passes from the ``clk`` flops
to the ``pclk`` flops, and bits 126 to 112 of an export beat are zero by the interface
specification. Both are now listed under ``[[allow]]`` with those reasons. The response
crossing was listed under the name of a port (``u_request.response``) instead of its
register (``u_request.command_data``). ``scan_out[8]`` is driven from a ``pclk`` flop
because the stitch ends chain 8 on the APB registers; the port carries data only in shift
mode, so the functional-mode crossing is listed as ``other`` with that reason.

The second whole run, on the RTL at ``e47c145`` with the slice's passing run beside it,
gave::

  SIGNOFF PASS fct_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=========================  ============  ============
Figure                     fct_slice     fct_top
=========================  ============  ============
setup slack (ns)           +0.0316       +0.0329
hold slack (ns)            +0.0104       +0.0134
power (mW)                 14.93         69.27
IR drop (%)                0.15          0.83
DRC, router markers        0, 0          0, 0
mutants, all and control   90%, 85%      90%, 90%
lines, branches            100%, 100%    100%, 99.1%
=========================  ============  ============

The top's power and drop count each slice with the 14.93 mW of its own run. The SRAM
figures rest on typical-only views and on the specification's SRAM powers, so power, drop
and the slack of SRAM paths are estimates. The top is timed against the slice's Liberty
views here; flat timing across both levels is in ``2026-12-22-own-checks``.
