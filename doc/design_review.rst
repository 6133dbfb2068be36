Design review
=============

The plan was reviewed against the requirements before design work started, by
working concrete cases through it by hand, and then corrected. The findings are
R1 to R11. A second reading of the corrected plan found S1 to S5, and the fix
for S2 widened the lanes, which was reviewed in the same way (C1). Nothing was
simulated for either review. C2 records the slice floorplan as built, which
the first placements changed. Its cases come from the run records and the
floorplan check, not from a separate reading. C3 and C4 are RTL changes made
after the freeze. C3 was found by reading the RTL against the interface and C4
by a directed testbench run. The last column names the
testbench run (``+test=...``) or the check that covers each finding, and their
results are kept under runs/.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 28 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With ``INTERVALS`` = 4, a 40-granule message sent as ten 4-granule
       packets, even ones first, fills four intervals, and the fifth even
       packet was dropped as an overflow. Every packet arrives but granules
       32 to 35 stay uncovered, so the message never completes and nor does
       its collective.
     - serious
     - Overflow mode: the last entry counts granules outside the kept
       intervals, the message completes on kept plus counted granules, and
       the record flags it.
     - ``+test=overflow``, slot model in ``make model``
   * - R2
     - One-packet messages on four ports at full rate make two records a
       cycle, and the top handles one every two cycles on its single-port
       memories, so every port drops to about 0.11 descriptors a cycle.
     - serious
     - None within the single-port memories. The plan states the bound (four
       packets a message, five with APB), and the credits make the
       throttling lossless.
     - ``+test=short``
   * - R3
     - One descriptor for ``u_slice3`` from idle: the station in
       ``u_slice0`` captures it, its input goes idle, its gate closes, and it
       keeps driving valid, so ``u_slice3`` takes the descriptor every
       cycle. A held credit overfills a queue the same way.
     - serious
     - The station enable includes the station registers' own bits, and the
       own-logic enable includes the incoming lane 0 valid and credit.
     - ``+test=idle``
   * - R4
     - Credit counters preloaded at reset let ``desc3_tready`` rise one cycle
       after reset while ``u_slice3`` still walks its SRAMs, and with the
       slice's own grant after the walk the top holds twice the queue depth.
       ``tready`` also stayed high for one edge after ``rst_n`` fell, and
       the top's SRAMs were never initialised.
     - serious
     - Counters reset to 0 and each side grants after its walk. ``tready`` is
       ANDed with the synchronised reset. The top walks its SRAMs, and
       commands fail until the walk ends.
     - ``+test=init``
   * - R5
     - Slot 9 completes with [0,4) and [4,8) and was cleared. A late copy of
       [0,4) opens a false message, the next message on slot 9 merges with it
       and completes early, and a duplicated one-packet message sends two
       records.
     - serious
     - The slot is written back complete with its collective, and the same
       collective on a complete slot is ignored as a late duplicate. A slot
       is never reused within one collective.
     - ``+test=duplicates``
   * - R6
     - An idle slice with 40 open messages has both root gates closed, so a
       reset of ``clk`` alone never reaches its flops and the old slots
       survive. After power-up the gate enables are unknown.
     - serious
     - Both enables take the registered reset from a flop on the ungated
       clock, and the walk starts from that reset.
     - ``+test=resets``, four-state reset simulation
   * - R7
     - The lane inputs with no source (west lane 3 of ``u_slice1`` to
       ``u_slice3``, the east record lanes of ``u_slice3``) were left
       undriven, so floating valid and credit bits could hold gates open or
       pass unknown descriptors.
     - serious
     - The top ties every unsourced lane input to 0 with tie cells in the
       channels and the corridor, 498 pins with the present lane widths.
     - sign-off structure check, four-state reset simulation
   * - R8
     - A message longer than the 16-bit time field saturated it silently,
       and the top then placed the collective's last stamp too early.
     - minor
     - A time of all ones means saturated, and the collective time is then
       reported as saturated in the histogram, the done event and the
       export beat.
     - ``+test=overflow`` (one message past the time range)
   * - R9
     - The first outline left out the channels and the corridor. At 155 x 465
       um the slices came to 91 x 143 um at about 57%, and a 10 um SRAM halo
       left the cells near 95% local density.
     - minor
     - A core of about 160 x 480 um, 2 um halos, and the outline fixed from
       the areas measured at RTL freeze.
     - CI floorplan check
   * - R10
     - With the top's clock ungated, the top's fifth of the flops puts the
       idle estimate at 13 to 17% against the limit of 15%.
     - minor
     - A root gate for the top's record, table, histogram and export logic.
     - idle ratio on the routed design
   * - R11
     - A record that closes a collective pushes two export beats, and taking
       it with one free FIFO entry loses a beat.
     - minor
     - A record is taken only when the export FIFO has room for two beats.
     - ``+test=backpressure``
   * - S1
     - Slot 5 holds collective A complete. Collective B reuses it with an
       8-granule message, and [0,4) arrives. A late duplicate of A's packet
       then starts a new message for A, so B's [0,4) is lost and B never
       completes. A one-packet A would also send a second record.
     - serious
     - The top keeps an armed bit per collective and drops, and counts,
       descriptors of collectives that are not armed. A slot is reused by
       another collective only after its previous collective is done.
     - ``+test=duplicates``
   * - S2
     - Re-arming a collective ID hangs, because slots still hold its previous
       use. A complete slot takes the new packets as late duplicates, and an
       abandoned open slot merges old intervals.
     - serious
     - An arm sends a clear for the ID to every slice on its descriptor lane.
       Each slice empties the matching slots through its slot pipeline and
       reports clear done, and the arm takes effect after all four.
     - ``+test=apb``
   * - S3
     - The top's IR check left out the current of the four slices, which hold
       32 mW of SRAM power and most of the cells.
     - serious
     - The top's IR run loads each slice at its M6 supply pins with that
       slice's own run's power.
     - the top's IR run (sign-off loads each hardened slice with its own
       run's power by default), the project's IR script across both levels
   * - S4
     - The own-logic gate could close while the slice's outgoing credit
       register still held 1, so the top counted false credits and later
       overran the queue.
     - serious
     - The own west lane 0 valid, credit and clear done registers are in the
       enable, and every valid or credit output register behind the top's
       gate is in the top's enable.
     - Assertions in ``fct_slice`` and ``fct_top`` that no valid, clear
       done or credit output is up while its gate's enable is low, checked
       in every run. ``+test=idle`` alone does not catch the credit term
       left out of the enable, because other enable terms are high in
       those cycles.
   * - S5
     - A ``pclk`` reset while an APB request waits for the arbiter could make
       the core serve index 0 with data 0.
     - serious
     - The core copies index, table, command and data into ``clk`` registers
       when it sees the synchronised request and serves only the copy.
     - ``+test=resets``
   * - C1
     - Change: the lanes grow by one bit each way (99 and 67 bits) for the
       clear and clear done. Case found: a clear done could overtake a record
       of the collective's previous use that waited in a record FIFO, so the
       record counted toward the new arm.
     - serious
     - The clear follows earlier descriptors through the lane and queue, a
       slice sends clear done only after its earlier records, and the top
       counts it after processing them. Pins (664 west, 498 east) and the
       latency table were rechecked and hold.
     - ``+test=apb``, CI floorplan check
   * - C2
     - Change: the slice is sized from its synthesized area (10,247 cells) to
       75.49 x 127.98 um instead of 95 x 148 um. Case found: the planned
       layout, two SRAM columns with their halos and two 14 um station
       strips, needs 89 um across. While placing it, the stamp SRAM turned by
       270 degrees left its M4 supply pins unjoined (drop 2.71% and 3.93%
       against 1%), the router found no access to SRAM pins that fell between
       M4 tracks, and lane pins set for a straight feed-through left all 153
       direct channel nets at the top crooked.
     - serious
     - The interval SRAMs stand flush with the north, west and east edges,
       mirrored so that both pin edges face a 30 um merge channel, and the
       stamp SRAM stands upright and flush south. The lanes cross the SRAMs
       on M6, east lane j has the height of west lane j, and SRAM and slice
       origins sit on their pin layers' tracks. Pin counts (664 west, 498
       east) and the latency table are unchanged.
     - CI floorplan check, runs ``2026-12-22-slice-place``,
       ``2026-12-22-slice-route`` and ``2026-12-22-top-route``
   * - C3
     - Change after the RTL freeze. Case found by reading the request
       handshake against the interface's reset rules: the ``pclk`` side can
       still see the core's acknowledge for two ``pclk`` cycles after
       ``rst_n`` has cleared it, and took the command's result from a register
       that the reset had also cleared, so a refused COMMAND (an arm with
       expected count 0, or a bad histogram index) could end with
       ``apb_pslverr`` = 0.
     - minor
     - The result register has no reset and is written only when a command
       finishes, so it keeps the finished command's result through the
       reset. Synthesis of the top gave 19,549 cells.
     - ``reset_window``
   * - C4
     - Change after the RTL freeze. Case from the ``reset_window`` run: a
       COMMAND write that the core has finished, with ``rst_n`` falling up
       to 3 ``clk`` cycles later, completed with ``apb_pslverr`` = 1. The
       reset cleared the acknowledge before a ``pclk`` edge had sampled it,
       and the APB side then took the core's falling ``ready`` for a
       command cut by the reset. The interface asks for the command's own
       result.
     - minor
     - The acknowledge has no reset. It rises when the command finishes and
       falls only when the synchronised request has fallen, so the ``pclk``
       side always samples it, and the core's ``ready`` falls after it. A
       command cut before it finished still ends with ``apb_pslverr`` = 1.
     - ``reset_window``, ``resets``

Speed grade 1.125 GHz (release 2.0)
-----------------------------------

Release 2.0 runs the design at 888 ps instead of 941 ps at SS, with the
function of release 1.4.1. The grade's plan was first read against release
1.4's routed figures, taking 53 ps from every single-cycle path, and corrected
before the RTL changes. S1 to S4 below are the findings of that reading, not
those of the table above. The changed plan and interface were then read
against the requirements, by hand and with a small cycle model of the credit
loop, which gave G1 to G10. Neither reading ran the design or its flow.
P1 covers the descriptor inputs, for which a port register was built,
measured in a full sign-off build of commit ``ceed57b`` and taken back. That
made G6 and the clear part of G7 moot. Slacks are setup slacks at SS, and the trial is
``runs/2026-12-24-trial-888.rst``, built from release 1.4.1's RTL at 888 ps.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 35 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The record edge from ``u_slice0`` through the record FIFO bypass and
       the arbiter to the collective table's address kept +39.9 ps at
       941 ps, so about -13 ps at 888 ps. A register there, with the port
       register then planned at the west edge (P1), would make the done
       latency 17 cycles.
     - serious
     - The grant is one-hot with order masks from the last slice served,
       and the table's address is opened by an issue window from registered
       terms. No cycle is added. Flat slack +39.9 ps in release 1.4 at
       941 ps, +59.6 ps in the trial
       (``boundary.u_slice0.out.setup_ps``), and +89.7 ps in the release
       run, which the budget check's ``budget u_slice0 out setup`` line
       also gives.
     - flat timing (``make check-flat-timing``), the slice budgets in
       ``make check-targets``, ``+test=latency`` (15 cycles)
   * - S2
     - ``exp_tready`` into the export FIFO kept +20.5 ps in release 1.3, so
       about -32 ps at 888 ps, and registering the descriptors does nothing
       for it.
     - serious
     - A six-beat ring and a two-beat output stage. ``exp_tready`` reaches
       five flops, and room is counted from registers. The trial gave
       +41.8 ps on this input (``u_export.free``) with the old RTL.
     - sign-off's setup slack at SS, ``+test=backpressure``
   * - S3
     - Besides the subtraction, two more SRAM-launched ends of the merge's
       stage 1 fail at 888 ps (``lengths[1][15]`` at -27.6 ps,
       ``start_within[4]`` at -20.3 ps), and the second ends at a compare,
       so restructuring the subtraction alone does not close the stage.
     - serious
     - Stage 1 restructured as a whole: prefix compares and subtractions,
       lengths on both sides of the bypass selected afterwards, packet end
       and span length registered at issue. Stages, stalls and the bypass
       are unchanged, and ``make model`` passes again (``slot_messages``
       13,945,310 states in 70 s, ``slot_pipeline`` 29,392,605 states in
       128 s). Worst stage-1 end at slice sign-off +30.9 ps in the trial,
       +73.0 ps after the change (slack run of commit 498e667), and
       +112.5 ps in the release run's flat timing at SS
       (``u_slice0/u_merge.lengths[0][13]`` from ``u_interval_ram0``'s
       ``rd_out[0]``).
     - the trial, sign-off's slack at ``fct_slice``, ``make model``,
       ``+test=overflow``, ``+test=duplicates``
   * - S4
     - Four slices of 11,300 um2 and the top's region, channels and
       corridor (23,316 um2) make 68,516 um2, over the top's 68,500 um2,
       before the region grows. The region already holds 52.4% and its
       global route overflowed at 57%.
     - serious
     - The outline is derived again at the RTL freeze (commit ``f465608``,
       and again at ``ea53532``)
       from 52.7% and the 3:1 strip (plan, Sizes). The slice die is
       83.214 x 138.78 um (+6.0%), the top die 458.406 x 152.82 um
       (70,054 um2, +4.7%), and the region holds 51.9% at 506 rows.
     - floorplan check at placement (CI), targets check at routing
   * - G1
     - The period and rates were still 941 ps and 531.25 M/s in most places
       (Levels table, mode table, SRAM read stage, the interface's port
       table and Rates), so constraints or a bench built from them would
       run at 941 ps and never check the 53 ps.
     - serious
     - 888 ps wherever the period is the design's own, and 941 ps only in
       figures of earlier releases. At 888 ps a port
       takes 562.5 M descriptors/s and the top 562.5 M records/s, 2,250 M/s
       are offered, and messages must average four packets or more (five
       with APB traffic).
     - ``design.json`` and the constraints at 888 ps, every bench run at
       ``+period_ns=0.888``
   * - G2
     - ``slice_rate_mps`` had two values (531.35 and 563.06 M/s) and named
       no run. 563.06 M/s lies 0.1% above the ceiling of 562.5 M/s, so the
       window must count the start-up burst or a fencepost.
     - minor
     - One figure, 563.06 M/s for the slowest slice at 888 ps (sign-off
       bench, release run). The locked testbench defines it, and the goal
       is at least 562 M/s. The window is not changed. It can include the
       start-up burst, so a sustained shortfall of up to 0.1% would not
       show, and the plan states this weakness with the figure.
     - ``+test=workload`` (``slice_rate_mps``)
   * - G3
     - As the plan was written, stage 2 completed overflow mode on
       (span - message length) + kept + count without regard to
       duplicates. With ``INTERVALS`` = 4 and message length 40, after
       [32,36) overflows and the four odd packets [4,8) to [28,32), a
       repeated [0,4) gives (4 - 40) + 12 + 24 = 0 and would complete the
       slot one packet early.
     - serious (as written)
     - The RTL gates the count and the completion with "not a duplicate",
       so a duplicate inside a kept interval neither adds to the count nor
       completes. The plan's text was wrong and is corrected.
     - ``+test=overflow`` and ``+test=duplicates`` against the reference
       model. Neither run sends a duplicate at the point where its span
       would make the sum reach the message length, so that case rests on
       the RTL as read (``complete_merge`` in ``fct_slice_merge.sv``).
   * - G4
     - The stage-1 budget was stated three ways (about 540 ps with a 48 ps
       tap and no OCV, 641 ps at 941 ps, a 15 ps tap under SRAM clocks),
       and the +31 ps quoted for ripple logic named no run.
     - minor
     - One budget table at 888 ps (plan, SRAM read stage) with the 15 ps
       tap, about 240 ps SRAM clock-to-output with its 10% derate, and 5%
       OCV: 576 ps for logic, wire and setup, about 545 ps for the logic.
       The ripple figure is the trial's, +30.9 ps on the slice's worst end.
     - the trial, sign-off's slack at ``fct_slice``
   * - G5
     - The top's worst setup path, ``u_slice0``'s output register through
       the FIFO bypass to the table address, had no budget or run at
       888 ps. A bypassed record's valid bit passes the grant's priority,
       not only an AND-OR.
     - serious
     - As S1. The plan gives the path's budget (620 ps after the pin, the
       SRAM's 55 ps setup included), the valid bit's route and the flat
       timing figures.
     - as S1
   * - G6
     - The credit loop read 12 cycles and 6 credits with 2 to spare. With
       the port register and the kept-back credit it was 15 cycles, so one
       descriptor every two cycles kept all 8 credits in flight, and 7
       would have given 0.429 a cycle.
     - minor
     - Moot, because the port register was taken back (P1). The loop is
       12 cycles again, with 6 credits in flight and 2 to spare, as in
       release 1.4.1.
     - ``+test=workload`` (the rate goal at 888 ps)
   * - G7
     - The clear rule written for the port register (``tready`` low for two
       or three edges) left out the wait for a descriptor credit, so after a
       burst of 8 ``tready`` stays low well beyond three edges. The export
       rule was stated against the earlier FIFO.
     - minor
     - The clear part is moot, because the port register was taken back
       (P1). Release 1.4.1's rule stands: the port holds ``tready`` low
       while the clear waits, and the clear uses a descriptor credit. A
       record that waits for export room can be taken at the first edge
       after the transfer that frees the second place.
     - ``+test=meetings`` (a re-arm with descriptors on two ports) for the
       clear, ``+test=backpressure`` for the export rule
   * - G8
     - "Every slice port is registered on the slice side" was false for the
       root clock-gate enables, which take the lane 0 valid and record
       credit bits and the incoming station-lane bits at the pins.
     - minor
     - The enables are the exception, and the slice's input budget of
       440 ps covers them. The constraints' derivation names a lane bit
       into a root clock gate as the longest input path (about 330 ps). The
       sentence is corrected in the plan and the interface.
     - sign-off's clock-gating checks of ``fct_slice``, flat timing
   * - G9
     - Nothing showed that the changed slice meets 53%. Release 1.4's slice
       routed at 52.90% with 10.6 um2 of cells to spare, and the change
       adds registers, doubled length units and prefix trees.
     - minor
     - As S4. The slice is sized at 52.7% from 1,804.3 um2 synthesized and
       25.8% growth to routing. Routed utilization 52.2% (release run).
     - floorplan check at placement (CI), targets check at routing
   * - G10
     - Stale figures: the station hop used a slice pitch of 89.6 um, and the
       IR section used the first outline.
     - minor
     - The pitch is 94.944 um in the new outline, and the IR section uses
       the new outline.
     - floorplan check
   * - P1
     - The descriptor inputs through the armed lookup into the ingress
       credits had -39.3 ps in the estimate at 888 ps from release 1.4
       (+13.7 ps at 941 ps), and the trial kept +24.3 ps on them, the
       design's worst end.
     - serious
     - A plain register on every port ahead of the lookup was built. Its
       sign-off build (commit ``ceed57b``) put the top's standard-cell
       power in the workload at 9.81 mW against the grade's limit of
       7.20 mW
       (``runs/2026-12-24-release-2.0.rst``), so it was taken back
       (commit ``8478aa6``). The ends are met with the lookup before the
       ingress register, the descriptor input buffers at their pins and
       the repair's 30 ps setup margin. The done latency is 15 cycles
       again.
     - sign-off's setup slack at ``fct_top``, flat timing
       (``make check-flat-timing``)
