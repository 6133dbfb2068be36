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
