Trial at 888 ps with release 1.4.1's RTL
========================================

Before any RTL change for the 1.125 GHz grade we built both levels at 888 ps
from release 1.4.1's RTL (commit ``7973737``, the constraints at 888 ps and
release 1.4's outline), through routing, with scan flops, clock gates, 5% OCV
and the 28 ps setup uncertainty in. Each level was then timed by sign-off
(``--only parasitics,slack``) and both together by the flat timing
(``make check-flat-timing`` with ``FLAT_LIST_SLACK_PS=53``, which lists every
setup end under 53 ps). For the ends that release 1.4 had under 53 ps at
941 ps we timed release 1.4.2's routed build (commit ``7a10366``) flat with
release 1.4's constraints in the same way.

Results
-------

Synthesis at 888 ps chose faster cells and adders than at 941 ps, so nothing
fails at 888 ps with the old RTL. The margins are thin:

=====================================  ===========  ===========
Figure                                 Setup (ps)   Hold (ps)
=====================================  ===========  ===========
slice, sign-off, SS / FF               +30.9        +7.8 (FF)
top, sign-off, SS / FF                 +29.5        +9.0 (FF)
flat, func, SS                         +24.3        +26.2
flat, func, FF                         +213.8       +8.8
flat, shift, FF                        +4,392.9     +13.8
slice routed utilization               53.2%        over the 53% target
=====================================  ===========  ===========

The flat shift session at SS did not run: the flat timing script was edited
while it ran and the session stopped on a Tcl error. Shift has a 10 ns period.

Ends under 53 ps
----------------

The flat timing listed 87 setup ends under 53 ps at 888 ps. Grouped by start
and end (the slices' ends appear in all four copies with the same slack):

======  =====  =============================================  =====================================
Slack   Ends   End                                            Start
======  =====  =============================================  =====================================
+24.3   4      ``g_ingress[2].u_ingress.credits``             ``desc2_tdata``
+27.4   4      ``g_ingress[3].u_ingress.credits``             ``desc3_tdata``
+28.6   1      ``g_ingress[0].u_ingress.drop``                ``desc0_tdata``
+31.6   3      ``g_ingress[0].u_ingress.credits``             ``desc0_tdata``
+33.5   5      ``u_sliceN/u_merge.lengths``                   ``u_interval_ram0`` ``rd_out``
+36.6   4      ``u_sliceN/u_merge.lengths``                   ``u_interval_ram1`` ``rd_out``
+37.7   4      ``g_ingress[1].u_ingress.credits``             ``desc1_tdata``
+39.6   2      ``u_sliceN/u_merge.end_within``                ``u_control.op_length``
+41.8   1      ``u_export.free``                              ``exp_tready``
+43.2   2      ``u_export.count``                             ``exp_tready``
+44.6   1      ``g_ingress[1].u_ingress.drop``                ``desc1_tdata``
+46.2   4      ``g_ingress[N].u_ingress.ready``               ``descN_tdata``
+46.7   1      ``u_sliceN/u_merge.end_within``                ``u_control.op_offset``
+47.1   1      ``g_ingress[0].u_ingress.lane_valid``          ``desc0_tdata``
+49.3   1      ``u_sliceN/u_merge.complete``                  ``u_merge.lengths``
+49.5   1      ``u_sliceN/u_merge.end_below``                 ``u_interval_ram1`` ``rd_out``
+50.9   1      ``u_sliceN/u_merge.start_above``               ``u_interval_ram1`` ``rd_out``
======  =====  =============================================  =====================================

The record edge from ``u_slice0`` into the collective table's address met
with +59.6 ps (the flat figure ``boundary.u_slice0.out.setup_ps``), so it is
not on the list at 888 ps.

Release 1.4's routed build at 941 ps, timed flat the same way, had 93 ends
under 53 ps (worst +13.7 ps). Those of ``u_slice0`` and the top:

======  =====  =============================================  =====================================
Slack   Ends   End                                            Start
======  =====  =============================================  =====================================
+13.7   4      ``g_ingress[3].u_ingress.credits``             ``desc3_tdata``
+20.8   5      ``u_slice0/u_merge.lengths``                   ``u_interval_ram0`` ``rd_out``
+28.5   1      ``g_ingress[3].u_ingress.ready``               ``desc3_tdata``
+30.8   1      ``g_ingress[3].u_ingress.drop``                ``desc3_tdata``
+34.9   1      ``u_slice0/u_merge.start_within``              ``u_interval_ram1`` ``rd_out``
+37.6   6      ``u_slice0/u_merge.lengths``                   ``u_interval_ram1`` ``rd_out``
+39.2   4      ``u_slice0/u_merge.end_below``                 ``u_interval_ram1`` ``rd_out``
+39.9   1      ``u_slice0/u_merge.start_above``               ``u_interval_ram0`` ``rd_out``
+39.9   2      ``u_collective_ram`` ``addr_in``               ``u_slice0`` ``west_valid``
+42.6   1      ``u_slice0/u_merge.end_below``                 ``u_interval_ram0`` ``rd_out``
+46.8   1      ``u_slice0/u_merge.end_covers``                ``u_interval_ram0`` ``rd_out``
+47.6   1      ``u_slice0/u_merge.end_within``                ``u_control.op_length``
+48.1   1      ``u_slice0/u_merge.end_covers``                ``u_interval_ram1`` ``rd_out``
+48.5   1      ``g_ingress[3].u_ingress.lane_valid``          ``desc3_tdata``
======  =====  =============================================  =====================================

What follows
------------

The same four groups lead both lists: the descriptor inputs through the
armed lookup into the ingress credits, the interval SRAM reads into the
merge's first stage, the ``exp_tready`` input into the export's room count,
and (at 941 ps) the record edge from ``u_slice0`` into the table's address.
Each keeps less than the 53 ps that a slower synthesis or a repair that sizes
met paths down took from release 1.4, so the RTL changes of the plan
("Speed grade") go ahead with these figures as their reason:

- the descriptors are registered at the west edge, so the lookup and the
  credits start from a register (+24.3 ps, one added cycle);
- the arbiter's grant is one-hot from registers and the table address is
  opened by registered terms only (+39.9 ps at 941 ps);
- ``exp_tready`` reaches only the export's output stage, and the room count
  takes a pop a cycle later (+41.8 ps);
- the merge's first stage is restructured (+33.5 ps).

The slice's routed utilization of 53.2% also shows that the cell growth from
synthesis to routing, which sizes the slice's core, has risen at 888 ps; the
outline is derived again at the grade's RTL freeze.
