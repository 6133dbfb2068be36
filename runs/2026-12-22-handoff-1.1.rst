Hand-off views and constraints for release 1.1
==============================================

Two hand-off checks listed misses at release 1.0: 34 to 39 sampled
clock-to-output figures a corner of the slice views read up to 17.5 ps below
the routed slice, and the top's stand-alone constraints timed ``pclk`` and
``scan_out[8]`` optimistically. Both were traced on the routed slice and top of
commit ``668ada8`` and fixed where the views and files are written.

Slice views
-----------

Every miss was at an output with a long wire from its port buffer to the pin.
For ``rec_out[240]`` at FF, the routed path ends::

  output1055/Y (BUFx2_ASAP7_75t_L)    8.57 fF   186.09 ps
  rec_out[240] (out)                             190.62 ps

The view gives the pin a capacitance of 4.2846 fF (the slice's own wire) and
indexes its table by the total load, with 4.2846 fF as the first point. The
check read that table at the outside load alone, 184.6 ps. Timed as a cell in
OpenSTA, with the view instantiated and 4.2846 fF on its output, the same arc
reads 190.63 ps, because OpenSTA adds the pin's capacitance to the net. The
view was right for OpenSTA and wrong for any timer that leaves an output pin's
capacitance out. We fold the wire into the tables now: each output's load axis
is moved down by its pin capacitance, which reads 0, and OpenSTA gives the
same 190.63 ps.

With that fold the check still missed 69 figures at FF, all at the tables'
largest load (about 92 fF), by up to 6.3 ps. The timing model is written in
the layout tool's session, whose timer gave 287.8 ps for ``desc_out[192]`` at
91.94 fF where OpenSTA, as sign-off runs it, gives 291.4 ps on the same
parasitics (load set before the parasitics are read, nominal delays). A new
step after the model (``scripts/view_tables.tcl``, in OpenSTA) times every
output on the routed slice at each load point of its tables and writes the
figures in, on one load axis for all of an output's arcs, latest figures
rounded up and earliest down. The largest change it made to a table entry was
12.0 ps at SS, 12.0 ps at TT and 12.2 ps at FF (its log does not say which
table).

The check now compares every port bit instead of every 16th, the earliest
clock-to-output arcs as well as the latest, and fails an output with a pin
capacitance.

==========  ===========================  ==================================
Corner      Release 1.0 views            Release 1.1 views
==========  ===========================  ==================================
SS          36 misses of the sample,     4,676 figures pass, latest arcs
            2 to 17.5 ps low             0 to +0.001 ps from routed
TT          39 misses, 3 to 11 ps low    4,676 pass, the same
FF          34 misses, 2 to 7.6 ps low   4,676 pass, the same
==========  ===========================  ==================================

Stand-alone constraints
-----------------------

``scan_out[8]`` is the end of one of the top's chains, on ``pclk`` flops behind
the lockup latch. Its worst path in ``func`` runs from ``u_apb.prdata[18]``
under the ``pclk`` to ``clk`` maximum delay of 941 ps. With the committed
constraints the required time is 941 - 150 = 791 ps, because
``-ignore_clock_latency`` also leaves out the budget's reference arrival. The
resolved number in the stand-alone file, 150 - 425.8 ps, put the arrival back
and gave 1,216.8 ps. The ``pclk`` port inherited the same path. The
stand-alone file now gives each port that such a crossing reaches a maximum
delay of its own, moved by the arrival, and the comparison checks the worst
slack of every clock pair too. All twelve files match at every port and clock
pair. Dropping the new limit fails both comparisons on the top of ``668ada8``,
where ``scan_out[8]`` carried the worst ``pclk`` to ``clk`` slack, but only the
port comparison on the re-routed top, so a second bad input loosens the
crossings themselves (release record).

Top layout
----------

The new views moved the top's timing, so the top was placed and routed again
from its import, with the C4 change in ``fct_top_request`` as well. Sign-off
of the top then read +32.3 ps setup and +16.0 ps hold (was +11.7 and +7.7 ps),
beyond the record check's 2%, so ``signoff run --record`` rewrote the top's
rows of ``runs/signoff.csv`` (commit ``6fccbf6``). The slice's layout did not
change.

Not done: no timer other than OpenSTA and the layout tool read the views, so
the fold's benefit for timers that leave out an output pin's capacitance is
reasoned, not measured.
