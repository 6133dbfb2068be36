Plan
====

criccieth-fct is the receive analyzer of the AI-fabric test ASIC. It watches
the packet descriptors of four 800GbE ports, works out when every message of a
collective has arrived, and reports message and collective completion times.
It is built in ASAP7 at 1.125 GHz (888 ps at SS) as one top level with four
copies of one hardened slice, and it holds 15 SRAMs.

Each port has its own slice. A slice takes one descriptor every two cycles,
folds the packet into the intervals of its message slot and, when the message
is fully covered, sends a 64-bit record west to the top. The top merges the
four record streams into a table of 256 collectives, bins message and
collective times into two histograms, raises a collective-done event for the
traffic generator and exports every record to host DMA. Software arms
collectives and reads the tables over APB.

This page is the specification of the design. What is seen at the ports and
registers, with every format and outcome, is given in the interface
specification, and this page does not repeat it. The requirements stand above
both.

Levels and names
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Name
   * - Top level
     - ``fct_top``, configuration ``signoff/fct_top.toml``
   * - Hardened partition
     - ``fct_slice``, configuration ``signoff/fct_slice.toml``, instances
       ``u_slice0`` to ``u_slice3`` from west to east
   * - Locked limits
     - ``signoff/fct_top.limits.toml``, ``signoff/fct_slice.limits.toml``
   * - Core clock and reset
     - ``clk`` (888 ps), ``rst_n``
   * - APB clock and reset
     - ``pclk`` (10 ns, asynchronous to ``clk``), ``presetn``
   * - Modes
     - ``func`` and ``shift``
   * - Shared constants
     - package ``fct_pkg``: ``INTERVALS`` = 8, ``QUEUE_DEPTH`` = 8,
       ``SLICE_RECORD_FIFO_DEPTH`` = 4, ``TOP_RECORD_FIFO_DEPTH`` = 8,
       ``EXPORT_FIFO_DEPTH`` = 8, lane widths 99 and 67, scan chains 2 + 2
       per level, 10 in all
   * - Testbench figures
     - ``slice_rate_mps`` from the workload run, ``done_latency_cycles`` from
       the latency run

``INTERVALS`` drives the slice area more than anything else. It may be set
once to a value from 4 to 8, nearest the cell estimates, from the first
synthesis. The rate holds at any value, and fewer intervals only put more
messages into overflow mode. The slice is one RTL module with no parameter
override, so the four copies share one netlist, one abstract and one timing
model.

Slice
-----

Lane stations
~~~~~~~~~~~~~

A slice has four eastbound descriptor lanes and four westbound record lanes
on its west edge, and three of each on its east edge. West lane j carries
traffic for the slice j positions further east, so lane 0 is the slice's own.
An eastbound station registers west lane j + 1 and drives it out on east lane
j. A westbound station registers east lane j and drives it out on west lane
j + 1, and the slice's own traffic leaves on west lane 0. The same netlist then
works in every position. The top ties every lane input that has no source to
0: west lane 3 of ``u_slice1`` to ``u_slice3`` (99 pins each) and the three
east record lanes of ``u_slice3`` (3 x 67 pins), 498 pins in all. The east outputs of ``u_slice3``
are left open.

The eastbound lane is 99 bits (valid, 96 descriptor bits, clear, record
credit) and the westbound lane 67 bits (valid, 64 record bits, clear done,
descriptor credit). No ready signal crosses a station, because flow control is
by credits (see Credits).

Descriptor queue
~~~~~~~~~~~~~~~~

Lane 0 is registered at the west edge and enters an 8-entry queue, which is
bypassed when empty. A queue entry holds a descriptor or a clear command. The
queue depth covers the credit loop to the top, as derived under Budgets.

Slot pipeline
~~~~~~~~~~~~~

The slot state sits in three single-port SRAMs at the slot's address: the two
256x128 interval SRAMs (intervals 0 to 3 and 4 to 7, 256 bits) and the 256x64
stamp SRAM. The pipeline reads on even edges and writes on odd edges of its
own phase. An operation read at edge R is written back at R + 3, so one
operation every two cycles never collides with another on the SRAM port.

================  =========================================================
Edge              Step
================  =========================================================
R                 read the slot (address from the queue head or the bypass),
                  register the descriptor with its packet end and length
R + 1             merge stage 1: compare the packet with every interval
R + 2             merge stage 2: new intervals, counts, completion known
R + 3             write back, record to the lane 0 output register
================  =========================================================

The operation read at R + 2 gets SRAM data without the write at R + 3. When its
slot matches, stage 1 takes the slot state from stage 2 of the operation
ahead instead. That is the only bypass, because every older write has landed
by R + 2. The slot compare is registered, so the bypass select is ready early
in the read stage.

Stage 1 is the longest single-cycle path of the slice, because it starts
behind the SRAM's clock-to-output. About 545 ps of the 888 ps cycle remain for
the bypass select, the compares and the lengths (see SRAM read stage). In
release 1.4's routed slice a ripple carry took 579 ps (20 cells) for one
16-bit length alone, so stage 1 is built as follows:

* The packet end (offset plus length, clipped to 0xFFFF) and the span length
  are computed at issue and registered with the descriptor at R, so no adder
  sits ahead of the compares.
* Every compare with an interval end and every interval length uses a
  four-level prefix (Kogge-Stone) carry tree instead of a ripple carry.
* The lengths, the deepest logic, are taken from the SRAM data and from the
  forwarded state side by side, and the bypass selects afterwards. The
  compares take the selected state, since a compare tree has room for the
  select.
* Stage 1 also registers the span length less the message length. Stage 2
  then decides completion in overflow mode from the sign of that difference
  plus the kept lengths and the count, with no compare after the sum.
* Stage 2 gates both the count and the completion with "not a duplicate". A
  duplicate inside a kept interval therefore adds nothing to the count and
  never completes the slot, even where its span would make the sum reach
  the message length.

The sign-off timing of the routed slice at 888 ps (SS, the ``parasitics,slack``
run on commit 498e667) gives the worst stage 1 end +73.0 ps of slack. With
release 1.4.1's ripple logic the trial at 888 ps kept +30.9 ps on the slice's
worst end (``runs/2026-12-24-trial-888.rst``), because synthesis at 888 ps
chose faster cells than release 1.4's. The release 2.1 build's flat timing
(``func`` at SS) gives +98.6 ps on the worst stage 1 end,
``u_slice0/u_merge.lengths[2][13]``, which is fed from the forwarded state
(``u_merge.state_entries[64]``). The worst stage 1 end behind an SRAM is
``u_slice0/u_merge.start_within[2]``, fed from ``u_interval_ram0``'s
``rd_out[78]``, with +107.3 ps.

Interval merge
~~~~~~~~~~~~~~

A slot holds up to ``INTERVALS`` sorted, disjoint, half-open intervals of
16-bit granule offsets, packed from entry 0 with an empty marker after the
last. Stage 1 compares the packet's start and end with both ends of every
interval, and stage 2 coalesces every interval that the packet overlaps or
touches, shifts the rest and checks completion. A packet that lies inside one
interval is a duplicate.

An entry holds start and end, and reads as empty while its end is 0. The empty
interval [65535, 65535) that a packet at offset 65535 starts is stored as all
ones and kept like any other, so neither mark below can be all ones alone. A
complete slot is written as all ones in entry 1 behind an empty entry 0, which
no open slot has. Overflow mode puts 0xFFFF in the last start and the granule
count in the last end, and the count saturates at 0xFFFE. That saturation never
changes a completion, because overflow mode keeps ``INTERVALS`` - 1 non-empty
intervals beside the count.

A packet that would need one interval too many puts the slot into overflow
mode. Entries 0 to ``INTERVALS`` - 2 are kept, and the last entry becomes a
count of granules outside them. Later packets inside a kept interval are
duplicates, and every other packet adds its length to the count. The message
completes when the kept lengths and the count reach the message length. The
rule keeps a fully delivered message from staying open for ever, at the price
of an early completion when a packet is counted twice, and the record's
overflow count flags it.

Stamp unit
~~~~~~~~~~

The stamp SRAM follows the same schedule and the same bypass. Its 64-bit word
is the record: collective, first stamp, message time so far, duplicate count
and overflow count. Times saturate at 0xFFFF, which means saturated, and counts
at 15.

Completion
~~~~~~~~~~

On full coverage stage 2 passes the stamp word to the lane 0 output register,
through the 4-entry record FIFO when that is not empty, and the slot is
written back complete, holding its collective. A later descriptor of the same
collective on a complete slot is a late duplicate and makes no record. A
descriptor of another collective starts a new message on any slot. Traffic
must therefore reuse a slot for another collective only after the previous
collective is done, and never within one collective. The top's armed check
keeps late duplicates of a done collective from reaching the slot (see
Ingress). The record FIFO sends a record westbound on lane 0 when the slice
holds a record credit.

Nothing may be dropped at the record FIFO, so room is reserved at issue. A
descriptor issues only while the FIFO's entries plus the operation still in
the merge stage leave a free entry. A test of "FIFO not full" at issue is not
enough: with one record waiting and no credits, two completing descriptors
issued at R and R + 2 both pass it, and the second finds the FIFO full at
R + 5 (the slot pipeline model found this).

SRAM walk
~~~~~~~~~

After reset the slice writes the empty state into all 256 addresses of its
three SRAMs, one address a cycle. Only then does it return its 8 descriptor
credits to the top. The stations forward traffic for other slices from the
first cycle after reset.

Collective clear
~~~~~~~~~~~~~~~~

A clear command for collective C arrives on lane 0 like a descriptor and
takes a queue entry. When it reaches the queue head, the slice walks all 256
slots through the slot pipeline. Each step reads a slot and writes it back
empty if it holds C, open or complete. A step takes a pipeline turn when no
descriptor is ready, and at least one turn in eight while descriptors wait, so
a clear takes from 512 to 4,096 cycles. Descriptors after the clear go on
being processed. The bypass serves clear steps exactly as it serves
descriptors, in both directions, with the slot number as its only key.
Without it, a descriptor of another collective issued at R on a slot that
holds C is erased by the clear step of that slot issued at R + 2, which reads
the SRAM before the write at R + 3.

The slice then sends a one-cycle clear done on west lane 0. Clear done goes
through the record FIFO behind every record that the slice made before it, so
the top never sees it ahead of those records and never counts an old record
toward a new arm. It takes no entry that an operation in flight has reserved:
the last clear step issues only with room, and a pending clear done counts
against the room for the next issue. Both rules come from the slot models
(see the protocol models).

Top
---

Ingress
~~~~~~~

Each port has an ingress register that drives the port's eastbound lane into
``u_slice0``. It accepts a descriptor only while it holds a descriptor credit
for its slice. ``descN_tready`` comes from a register and is ANDed with the
synchronised reset, so it falls as soon as ``rst_n`` is asserted.

The top keeps one armed bit per collective in 256 ``clk`` flops. The ingress
looks up the collective on the port side of its register, so the check adds
no latency. A descriptor whose collective is not armed is accepted, counted
in the dropped-descriptor counter and not sent, and it uses no credit. This
keeps late duplicates of a done collective out of the slots. The ingress also
inserts the clear commands of an arm into the lane, each using a descriptor
credit, and holds ``tready`` low in that cycle.

The lookup stays before the ingress register at 888 ps, so the descriptor
inputs through it into the ingress credits are the design's tightest ends,
with +24.3 ps in the flat timing of the trial
(``runs/2026-12-24-trial-888.rst``). We built a plain register on every port
ahead of the lookup and took it back, because it raised the top's
standard-cell power in the workload to 9.81 mW against the grade's limit of
7.20 mW (``runs/2026-12-24-release-2.0.rst``). Its 388 flops ran on the free
clock, and the top's clock gate had to open on every taken descriptor instead
of on a drop, so the record FIFOs, the table and the export were clocked in
nearly every cycle.

Record FIFOs and arbiter
~~~~~~~~~~~~~~~~~~~~~~~~

The westbound lanes from ``u_slice0`` end in four record FIFOs of 8 entries,
bypassed when empty. The arbiter reads them round robin with a one-hot grant
whose order masks come from the last slice served, and the table address is
opened by the issue window (slot free, export room, no command), which comes
from registers. The data bits of a record that bypasses an empty FIFO
therefore pass only an AND-OR on their way to the table address. Its valid
bit passes the masked priority of the grant before that, because the record
issues in the cycle after it leaves ``u_slice0``. The arbiter takes at most one
record every two cycles, because each record is a read-modify-write of the
collective table and of the message histogram. A record issued at edge t
reads its entry at t, reads its message bin at t + 1 and writes it at t + 2,
and writes the entry back at t + 3. The done event is registered at t + 2, and
the collective bin and the collective beat follow at t + 3 and t + 4. The next
record can issue at t + 2, and it takes the entry from the write register when
it names the same collective, as in the slice. A pending APB command stops new
records and issues alone once the pipeline has drained, so APB waits for a
few cycles only and never splits a record's read-modify-write. A record is
taken only while the export FIFO has room for two beats. Each record taken
returns one record credit to its slice on the eastbound lane.

Collective table
~~~~~~~~~~~~~~~~

The collective table is a 256x128 single-port SRAM indexed by collective. An
entry holds the expected and completed message counts, the first and last
stamps, the armed bit and three flags. The first and last stamps are compared
by signed 32-bit difference, so they work across the wrap of the stamp. When
the completed count reaches the expected count, the top raises
``done_valid``, bins the collective time, exports a collective beat after the
message beat and disarms the entry, in the table and in the flop array.

Histograms and done
~~~~~~~~~~~~~~~~~~~

The message and collective histograms are two 256x32 single-port SRAMs with a
programmable shift each. The bin is min(time >> shift, 255), and the counts
saturate. The done event is a one-cycle pulse from a register, with no ready.
The top never sends more than one every two cycles, so the traffic generator
only has to take one a cycle.

Export
~~~~~~

The export FIFO holds 8 beats of 128 bits, six in a ring and two in an output
stage that drives ``exp_*`` as an AXI4-Stream source. The stage is filled by
its occupancy at the start of the cycle, and a taken beat returns its room
through a popped flag one edge later. ``exp_tready`` therefore reaches only
five flops: the stage's two full flags, its output valid and read index, and
the popped flag. When the FIFO is full, record processing stops, so credits
stop and the ports hold ``tready`` low. Nothing is dropped.

APB and the request handshake
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The APB registers (ID, INDEX, ARG, DATA0 to DATA3 and COMMAND) are in the
``pclk`` domain. The tables, histograms and the control registers are reached
indirectly through COMMAND. A COMMAND write raises a four-phase request into
``clk`` through a two-flop synchroniser and holds ``apb_pready`` low until the
acknowledge returns through another. The core copies index, table, command,
argument and data into ``clk`` registers when it sees the synchronised
request, and serves only the copy, so a ``pclk`` reset during the request
cannot turn it into an access to entry 0 with data 0. This rests on the
clock ratio. The core takes its copy within a few ``clk`` cycles of the
synchronised request, long before the next ``pclk`` edge at 1.125 GHz and
100 MHz. A core that copied only after the APB registers had been reset would
serve code 0 as an arm of entry 0 with expected count 0.

``apb_prdata``, ``apb_pready`` and ``apb_pslverr`` come from registers loaded
in the setup phase or when a command ends. The APB budgets of 5 ns in and 5 ns
out fill the whole 10 ns period, so no path may run from an APB input straight
to an APB output. Trial synthesis and the first top placement failed by
about 250 ps on such paths before this change.

An arm clears the collective's armed bit, sends a clear command for it to
every slice, waits for all four clear done pulses and for the records that
preceded them, writes the entry and sets the armed bit. Re-arming a
collective ID is therefore safe even when slots still hold its previous use.
The top's walk, like the slices', writes all 256 addresses of its three SRAMs
after reset, and commands fail until it ends.

Credits
-------

Every credit counter resets to 0, and no side starts with credits that the
other side has not sent.

- The top holds one descriptor credit counter per slice. A slice returns 8
  credits, one a cycle, after its walk and then one for each queue entry that
  it frees, on bit 66 of its westbound lane.
- A slice holds one record credit counter. The top returns 8 credits to each
  slice after its own walk and then one for each record that it takes from
  that slice's FIFO, on bit 98 of the eastbound lane.

A clear command uses a descriptor credit. Clear done uses no credit, because
at most one clear is outstanding.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 30 18 8 24 20

   * - Instance
     - Macro
     - Level
     - Use
     - IR power
   * - ``u_interval_ram0``, ``u_interval_ram1``
     - ``fakeram_256x128``
     - slice
     - intervals 0-3 and 4-7
     - 3 mW each
   * - ``u_stamp_ram``
     - ``fakeram_256x64``
     - slice
     - stamp words
     - 2 mW
   * - ``u_collective_ram``
     - ``fakeram_256x128``
     - top
     - collective table
     - 3 mW
   * - ``u_message_histogram_ram``, ``u_collective_histogram_ram``
     - ``fakeram7_256x32``
     - top
     - histograms
     - 1 mW each

That is 12 macros in the slices and 3 at the top, 37 mW of SRAM power in the
IR analysis. Each macro sits behind a wrapper (``fct_sram_256x128``,
``fct_sram_256x64``, ``fct_sram_256x32``), and the project's behavioural models
are written from the macros' LEF and Liberty pins. The macros have no write
mask and no output hold, so read data is used only in the cycle after the
read. Their Liberty views are typical only, so every figure that rests on
them is an estimate and takes a 10% derate.

Clocks, resets and modes
------------------------

``clk`` enters on the south edge of the top region. The top's tree drives its
own flops, its three SRAMs and the four slice clock pins through the south
corridor. ``pclk`` drives only the APB registers and its side of the
handshake. The two clocks are asynchronous, and only the request, the
acknowledge and the core status signals cross, each through ``fct_sync``.

``rst_n`` and ``presetn`` each go through ``fct_reset_sync`` in their own
domain (asserted asynchronously, released synchronously). Every other flop
has a synchronous reset, so every one can be a scan flop. The slices get the
synchronised ``clk`` reset through one register per slice in the corridor,
the same number of stages for every slice, and each slice registers it once
more on its ungated clock. A reset of either clock alone has the outcome given
in the interface specification.

=====  ===========  ===========  ============================================
Mode   ``clk``      ``pclk``     Notes
=====  ===========  ===========  ============================================
func   888 ps       10 ns        ``scan_en`` = 0, clocks asynchronous
shift  10 ns        10 ns        ``scan_en`` = 1, every gate forced open
=====  ===========  ===========  ============================================

Clock gating
------------

The idle limit of 15% of the workload's standard-cell power needs gating at
the root of each slice's tree and at the top. The gates are
``ICGx2_ASAP7_75t_R`` cells behind ``fct_clock_gate``, with ``SE`` on
``scan_en``. Every enable takes the registered reset from a flop on the
ungated clock, so a reset reaches every flop, and the walk starts from that
reset.

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - Gate
     - Clocks
     - Enable (any of)
   * - slice own logic
     - lane 0 input register, queue, slot pipeline, record FIFO, credits,
       walk, clear, lane 0 output registers
     - registered reset, lane 0 valid or record credit in, queue not empty,
       pipeline busy, record FIFO not empty, credits owed, walk busy, clear
       busy, a lane 0 output register holding valid, credit or clear done
   * - slice stations
     - the six station registers
     - registered reset, a valid, credit or clear bit on any incoming
       station lane or in any station register
   * - top
     - record FIFOs, arbiter, table, histograms, export, done, arm sequence
     - registered reset, a valid, credit or clear done bit on any westbound
       lane, a record FIFO not empty, a record or APB turn in progress, a
       pending request, arm busy, walk busy, credits owed, export FIFO not
       empty, and every valid or credit output register behind the gate
       holding a 1

An output register with a valid or credit bit must be clocked once more to
clear it, which is why it appears in its own gate's enable. Without that the
register would repeat its bit while the gate is closed, and the other side
would count false credits or take a descriptor twice. The ingress, the armed
bits and the APB logic stay on the ungated clock.

The interface specification bounds how long each gate may run: 40 cycles after
the last port event that concerns its block, and 300 after ``rst_n`` rises
(Clock gating, Drain limits). The longest drain after a descriptor is 38
cycles, for a completing descriptor on ``desc3`` that waits behind a full
queue and whose record waits behind three others at the top. The walks and
their credits end at 272 cycles after reset.

The testbench checks the bound with a gate watch (``tests/gate_watch.sv``).
A probe bound into every ``ICGx2_ASAP7_75t_R`` counts the gate's clock edges,
and a watch bound into ``fct_tb`` reads only the top's ports. A run fails on a
late edge, on a missing or unknown gate, when it gives no window of 40 cycles
in which every gate is held to its limit, and, in the ``latency``, ``apb`` and
``idle`` runs, when the station gates of ``u_slice0`` to ``u_slice2`` never
run while their own gates are held stopped. The watch runs the ten runs again
as an extra bench of both sign-off configurations, and ``make check-gates``
runs it on the synthesized and final netlists of both levels, with the cells
modelled from Liberty.

Synthesis of the flattened top, which the mutants check reads, removes
``u_slice3``'s station gate together with the station registers that it
clocks, whose inputs are tied to 0 and whose outputs are open. The top's extra
bench therefore accepts eight gates when that one is missing. Every netlist
keeps it, and ``make check-gates`` asks for all nine.

DFT
---

Scan is full: every flop except the synchroniser flops is on a chain, so no
chain starts or ends on a synchroniser. Each slice has two chains on its own
south pins, and the top has two, 10 in all. ``scan_in[2k+1:2k]`` and
``scan_out[2k+1:2k]`` belong to ``u_slicek`` and bit pairs 9:8 to the top.
The scan ports are on the south edge of the top region, and the chains to
the slices run in the corridor. The chains are stitched in the layout, by
location after global placement, and once the clock tree stands each chain
is walked again leaf by leaf, nearest flop first. A link between flops on one
leaf rarely needs a hold buffer, and in the release layout the slice's chains
went from 676 and 630 leaf changes to 43 and 42, with about 40% of the scan
wire.

A chain holds about 3,000 flops or fewer. The count from the register
structure, before synthesis, is about 2,600 flops per slice (stations 498,
lane 0 registers 166, queue 776, pipeline stages 832, record FIFO 260) and
about 4,500 at the top (record FIFOs 2,048, export FIFO 1,024, ingress 388,
armed bits 256, the rest in the record pipeline and APB). That gives about
1,300 and 2,250 flops a chain. The ``pclk`` flops close one of the top's
chains behind a lockup latch.

As built in release 1.4, the slice's chains hold 1,419 and 1,420 flops, and
the top's chains 8 and 9 hold 2,393 each, the spare flops included (the
flow's chain lists). The 193 ``pclk`` flops and the lockup latch are on
chain 8. The top's chains 8 and 9 of release 2.1 hold 2,395 and 2,396 flops
as built (scan shift check of the release 2.1 build).
Every scan flop stores the inverse of ``SI``, so a chain inverts a shifted bit
once per flop and once per inverter on it. The integration notes give the
polarity of each chain.

Floorplan
---------

The outline is a 3:1 strip between the MAC row and the host interface. From
west to east it holds the top region, then ``u_slice0`` to ``u_slice3`` in a
row, with plain channels of at most 12 um between them and one more channel
east of ``u_slice3``. A top-owned corridor runs along the south edge under the
slices and carries the clock, the slice resets, ``scan_en`` and the slice
chains to the slices' south pins. The figures below are those of release
2.0's outline. It was derived at the RTL freeze (commit ``f465608``) and
again after the changes that followed it (commit ``ea53532``): two top
changes took 150.8 um2 out of the top region, and the slice's 620 ps output
budget added one site to its width.

Sizes
~~~~~

The first sizes came from the cell estimates: 21,000 cells a slice and 14,000
at the top, about 0.19 um2 a cell, which gave slices of 95 x 148 um and a core
of about 160 x 480 um. Synthesis at ``INTERVALS`` = 8 (``runs/synth_trial``)
gave 10,247 cells and 1,609.0 um2 for the slice and 19,298 cells and
2,769.2 um2 for the top. 8 is the largest value allowed and the one nearest the
estimate, so the slice is about half the planned size and stays so. The top is
1.4 times its estimate, because every register bit with a hold costs a flop,
an inverter and a multiplexer in this library, and the top holds 4,700 flops.
The outline is therefore set from the measured areas, not from the estimates.

The SRAM areas come from the kit's LEF sizes.

==================  ==============  ==========  ========  ============
Macro               Size (um)       Area (um2)  Count     Total (um2)
==================  ==============  ==========  ========  ============
fakeram_256x128     16.72 x 84.0    1,404.5     2 + 1     4,213.4
fakeram_256x64      16.72 x 42.0    702.2       1         702.2
fakeram7_256x32     8.36 x 42.0     351.1       2         702.2
==================  ==============  ==========  ========  ============

The slice is sized from what it holds when routed. Scan flops, the clock tree,
hold buffers and timing repair grow its cells after synthesis, and taps take
another 0.45% of the core. We aim at 52.7%, 0.3 points under the 53% target,
to leave room for run-to-run differences in repair. At 888 ps the slice of the
RTL freeze synthesizes to 1,804.3 um2 of cells (1,612.5 um2 before the merge
change), and its cells grow by 25.8% to routing (2,270.1 um2) and by 4.7% from
placement (2,168.0 um2). With the slice's output budget at 620 ps (Port
budgets) it synthesizes to 1,805.7 um2, and the core is

  (1,805.7 x 1.258 + 3,511.2) / (0.527 - 0.0045) = 11,067 um2.

The height follows from the strip. The top's die is three times as wide as it
is high, and it holds the top region, four slices and five channels of about
12 um across, and a slice with the 11.88 um corridor up its height. A taller
slice widens the region, but the top's die grows as the square of its height.
We therefore take the least height on the 0.27 um row grid at which the top
region holds its synthesized cells and SRAMs (4,956.9 um2) at 53% or less.
That is 506 rows, 136.62 um, where the region is 63.540 x 150.66 um and holds
51.9%. With 505 rows it would hold 53.2%.

The slice core is then 81.054 x 136.62 um on the site grid (11,074 um2) and
the slice die 83.214 x 138.78 um (11,548 um2). The top's core is 456.246 x
150.66 um and its die 458.406 x 152.82 um (70,054 um2, aspect 3.000). Against
release 1.4 the slice die grows by 657 um2 (6.0%) and the top die by
3,174 um2 (4.7%). The growth has three causes:

- the merge's stage 1, which adds 191.8 um2 (11.9%) to the slice's
  synthesized cells;
- the higher growth from synthesis to routing at 888 ps (25.8%, against the
  20.4% that sized release 1.4);
- at the top, the export output stage.

=======================================  ==============  ======================
Item                                     Plan            Release 2.1
=======================================  ==============  ======================
cells a slice (synthesized)              21,000          11,997
cells of the top (synthesized)           14,000          19,542
slice core                               95 x 148 um     81.054 x 136.62 um
slice utilization, routed                53%             51.8%
top core                                 480 x 160 um    456.246 x 150.66 um
top die and aspect                       3:1             458.406 x 152.82 um,
                                                         3.000
top region width                         52 um           63.540 um
channels between slices                  12 um           11.970 um
channel between region and ``u_slice0``  12 um           11.988 um
channel east of ``u_slice3``             none            11.952 um
corridor under the slices                12 um           11.784 um
=======================================  ==============  ======================

Every slice stands on a common multiple of its M4, M5 and M6 pitches, so that
its lane pins fall on the top's tracks. The slice origins are x = 76.608 +
95.184k um and y = 12.864 um. The step from slice to slice is rounded down to
the 0.048 um grid, which makes the channels 11.970 um instead of 11.988 um,
and the slices stand 0.096 um lower than the 11.88 um corridor of the row
grid.

The floorplan check holds the placed slice to the same content. From placement
to routing the slice's cells grew by 4.7% at 888 ps (2.1% to 2.8% at 941 ps in
releases 1.2 to 1.4), so a placed slice fails when its cells, grown by 4.7%,
with the SRAMs and taps would exceed 53% of the core. The routed slice of
release 2.1 holds 51.8%.

The corridor east of ``u_slice0``'s channel carries a soft placement blockage.
Without it the placer spread about 3,100 of the top's cells along the whole
corridor, among them 357 record FIFO flops up to 250 um from the arbiter. With
it the corridor beyond ``u_slice0`` holds only tree, repair and reset cells,
and the corridor under ``u_slice0`` serves as the region's overflow (see the
bus plan).

Slice layout
~~~~~~~~~~~~

At 75.5 um, the width of the first outline, the planned layout (a west column
of interval SRAM 0 over the stamp SRAM, interval SRAM 1 in an east column and
station strips of 14 um at both edges) did not fit, because the two columns,
their halos and the strips need 89 um. The slice is therefore laid out as
follows, and keeps that layout at 81.1 um.

- The two interval SRAMs stand flush with the north edge, ``u_interval_ram0``
  flush with the west edge and mirrored (``MY``), ``u_interval_ram1`` flush
  with the east edge (``R0``). Both pin edges face a merge channel of 33.9 um
  between their pin halos, because a merge needs all 256 interval bits.
- The stamp SRAM stands upright (``R0``) and flush with the south edge under
  the merge channel, with its pins facing west to the stamp unit and the
  record path, which leave on west lane 0. Turned by 270 degrees, its M4
  supply pins ran parallel to the M5 straps and stayed unjoined.
- Rows end 6 um short of every SRAM pin edge and 2 um short of the other
  SRAM edges.
- Every SRAM origin is snapped to the M4 pitch, because the router found no
  access to pins that fell between two M4 tracks.
- The stations are not in strips. The placer spreads them along their lanes,
  and the merge datapath fills the channel between the interval SRAMs.

Pins
~~~~

Each slice has 664 lane pins on its west edge (4 x 99 in, 4 x 67 out) and 498
on its east edge (3 x 99 out, 3 x 67 in). The lanes cross the slice on M6,
also over the interval SRAMs, so beside those SRAMs the pins use M6 alone on
every third track, and below them M4 joins on every fourth track. The lanes
stand in bands from lane 3 at the north to the slice's own lane 0 at the
south. East lane j has the height and layer of west lane j, because the top
joins east lane j of one slice to west lane j of the next, and all 1,494
channel links run straight. Clock, reset, ``scan_en`` and the four scan pins
are on the south edge on M5, chain 0 west of the stamp SRAM and chain 1 east
of it. The bus plan gives the pin bands.

The top region takes the descriptor ports on its west edge (392 pins on M4 and
M6, ``desc0`` at the north), ``done_*`` and ``exp_*`` on its north edge (195
pins) and APB, scan, clocks and resets on its south edge (106 pins). The north
and south pins use M5 and M7, 0.5 um or more apart, and M7 alone above the
SRAM column, whose own M5 straps stand in the M5 tracks.

The top region's three SRAMs stand in one column in the middle of the region.
The collective table SRAM is flush with the north edge, near the done and
export pins, mirrored so that its pins face east to the record path. The two
histogram SRAMs sit side by side below it, back to back with their pins facing
out. The pin halo is 3.5 um at the top. A 6 um halo, as in the slice, was
tried and left more overflow over the table SRAM.

The ingress stands at the west edge and the record path at the east edge of
the region, next to ``u_slice0``. In the routed top the corridor holds more
than the clock, reset and scan nets: 3,392 cells of the top, among them 440
flops of the record FIFOs of ``u_slice1`` to ``u_slice3``, and the four slice
reset registers. The tie cells for the unsourced lane inputs all stand in the
channels, one per pin.

Layers
~~~~~~

The slices route on M2 to M6 and have their supply pins on M6. The top routes
on M2 to M7 in its region, the channels and the corridor, and uses M7 over the
slices only for the via stacks down to the slice supply pins. M8 and M9 carry
power only, and the M9 straps are the block's supply pins. ASAP7's M7 is
vertical, and its rules cap a horizontal M7 shape at 0.64 um, so an east-west
bus cannot cross a slice on M7. The lanes therefore feed through the slices.
Both levels keep 15% of M6 for the router's reserve instead of the stock 25%,
because M6 holds no cell pins and carries the lanes.

Bus plan
--------

The bus plan lists every long bus with its width, stations, layers, route and
the cycles measured in the testbench and in the routed top. In short:

.. list-table::
   :header-rows: 1
   :widths: 24 8 36 10 22

   * - Bus
     - Width
     - Route
     - Stations
     - Cycles
   * - descriptor lane to ``u_slicek``
     - 99
     - ingress, then through slices 0 to k-1 on M6 and M4
     - k
     - k + 1 from the ingress register
   * - record lane from ``u_slicek``
     - 67
     - back through slices k-1 to 0
     - k
     - k + 1 to the table read
   * - ``done_*``
     - 65
     - top region to north pins
     - none
     - 1
   * - ``exp_*``
     - 130
     - top region to north pins
     - none
     - 1
   * - clock, reset, scan
     - 7 a slice
     - south corridor, buffers in the corridor
     - reset only
     - 1 for the reset
   * - tie-offs
     - 498
     - one tie cell per pin in the channels
     - none
     - 

A station hop is a register, about 95 um of wire (the slice pitch is
94.944 um) and a register. Every lane output of a slice comes from a register,
and every lane input goes into one, so one slice port budget holds in all four
positions. The exceptions are the enables of the slice's two root clock gates.
The own gate opens on the lane 0 valid and record credit bits and the station
gate on the valid, clear and credit bits of the incoming station lanes, taken
at the pins, because the registers behind them are clocked by the gates
themselves. The slice's input budget of 440 ps covers these pins too. Its
derivation in the constraints takes a lane bit into a root clock gate as the
longest input path of the slice (about 330 ps), and sign-off's clock-gating
checks of ``fct_slice`` and the flat timing check them in all four positions.
No channel link holds a register, and the bus plan gives their routed
lengths.

Budgets
-------

Timing is closed at SS (0.63 V, 100 C) with 5% OCV and 28 ps setup
uncertainty, and hold at every corner with 8 ps. Placed timing at SS must be
within about 5% of the period before routing. SLVT is at most 32% of the cells
at each level, and LVT is used freely.

Latency to collective-done
~~~~~~~~~~~~~~~~~~~~~~~~~~

For the last descriptor of a collective entering ``desc3`` with nothing else
in flight, the edges after its transfer are:

========================================  ========  ========
Step                                      Best      Worst
========================================  ========  ========
transfer into the ingress register        0         0
stations in slices 0, 1 and 2             1 to 3    1 to 3
lane 0 register in ``u_slice3``           4         4
slot read R, queue bypassed               5         6
merge stages 1 and 2                      6, 7      7, 8
write-back, lane 0 output register        8         9
stations in slices 2, 1 and 0             9 to 11   10 to 12
collective table read (record issue)      12        13
``done_valid`` register                   14        15
========================================  ========  ========

That is 14 or 15 cycles against the limit of 16, depending on the slice's read
phase. The top has no fixed phase, so a record from an idle top issues in the
cycle after it leaves ``u_slice0``, through the FIFO bypass with no register.
The armed check adds nothing, because it sits before the ingress register.
The testbench's latency run on release 2.1's RTL, with the ingress of commit
``8478aa6``, reports 15 (``done_latency_cycles``), and each port nearer the
top is two cycles shorter. The bus plan gives the table with the RTL's
register names. Any register added to this path needs a new table.

Record rate
~~~~~~~~~~~

The top takes one record every two cycles, 562.5 M records/s at 1.125 GHz.
Four ports at one descriptor every two cycles offer 4 x 562.5 = 2,250 M
descriptors/s, so the ports keep their full rate while messages average
2,250 / 562.5 = 4 packets or more. With APB taking its turn once every 16
cycles, records get seven turns in eight, 492.2 M/s, and the average must be
2,250 / 492.2 = 4.6, so five packets. Shorter messages are throttled through
the credits without loss. One-packet messages on all four ports run at
0.5 x 7/8 / 4 = 0.109 descriptors a cycle per port, 123 M/s. The workload
therefore uses messages of eight packets or more, and the short-message run
measures the throttled rate.

The workload run of the sign-off bench at 888 ps measures 563.06 M
descriptors/s for the slowest slice (``slice_rate_mps``, release 2.1), against
the goal of at least 562 M/s. The locked testbench defines the figure. Note
that it lies 0.1% above the ceiling of one descriptor every two cycles
(562.5 M/s), because its window can include the start-up burst of 8 credits.
A sustained shortfall of up to about 0.1% would therefore not show in it. With
one-packet messages the short run at 888 ps gives 140.09 M/s a
port and 562.16 M/s in all.

Queue depth and the credit loop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For ``u_slice3`` a credit used at the ingress at edge 0 returns as follows:
lane 0 register at 4, read at 5 or 6 (the queue entry is freed), credit
register at 6 or 7, stations at 7 to 9 or 8 to 10, the top's counter at 10 or
11 and ``tready`` at 11 or 12. A loop of 12 cycles at one descriptor every two
cycles needs 6 credits in flight. The queue holds 8, which leaves 2 for the
clear steps and the slice's read phase. The record loop from ``u_slice3`` is
one cycle shorter, about 11 cycles, so at one record every two cycles the 8
record credits also cover it, and the slice's 4-entry record FIFO absorbs the
wait for the top's turn.

IR drop
~~~~~~~

The drops of the two levels add, because a slice cell sees the top's drop at
the slice's M6 supply pins plus the slice's own drop from its pins. The limit
of 3% per rail is split 1% to the slice and 2% to the top, 7 mV and 14 mV at
the nominal 0.7 V. The top has the larger share because its M8 and M9 grid
carries the current of all four slices along the 459 um strip, while a slice
drops only across its own 80.8 x 136.9 um core. The four slices hold 32 mW of
the 37 mW of SRAM power and most of the cells. The top's IR run therefore loads each
slice at its M6 supply pins with the power of that slice's own run, instead
of treating the slices as empty.

SRAM read stage
~~~~~~~~~~~~~~~

The read stage runs from the SRAM clock to the stage-1 flops of the merge. The
Liberty view gives a clock-to-output of 218 ps at the typical corner only, so
we derate it by 10% to 240 ps, and the figures below are estimates. The
interval SRAMs hang one level above their leaf (see SRAM clocks), where they
are clocked 15 ps after the capturing registers' mean at SS.

===========================================  ==========
Item                                         ps
===========================================  ==========
period                                       888
setup uncertainty                            -28
SRAM clock to output, 218 + 10%              -240
SRAM clock after the registers' mean, SS     -15
left for the bypass select, compares,        605
lengths, wire and the flop's setup, before
5% OCV
the same after 5% OCV                        576
===========================================  ==========

About 30 ps of that is the flop's setup, so about 545 ps remain for the logic
and its wire. Stage 1 is built to fit that (see Slot pipeline). The write and
address side needs the Liberty setup of 50 ps, 55 ps derated, behind
registered addresses and data.

At the top, the record path runs from the ``u_slice0`` output register through
the FIFO bypass, the grant and the AND-OR select to the collective table
address. It crosses about 60 um and ends at the same 55 ps setup, behind the
table SRAM's hold buffers. The slice's output budget leaves the top 620 ps
after ``u_slice0``'s pin for it, the SRAM's setup included
(``constraints/fct_slice.sdc``). A record issues in the cycle after it leaves
``u_slice0``, so the grant takes its valid bit from the lane in that cycle.
A register there would take the done latency's only spare cycle. The flat
timing (``boundary.u_slice0.out.setup_ps``) gave this edge +39.9 ps at 941 ps
in release 1.4 and +59.6 ps at 888 ps in the trial with release 1.4.1's RTL
(``runs/2026-12-24-trial-888.rst``). The release 2.1 build gives +105.6 ps
(``func`` at SS), and its budget check reads the same worst slack on
``u_slice0``'s outputs.

At 941 ps the routed slice of release 1.1 kept 22.6 to 34.5 ps at sign-off on
the read side, ``rd_out`` through a carry chain into the merge lengths, and
67.4 to 93.8 ps on the write side, or 113 ps and more without the hold buffers
that its inputs carried (``runs/2026-12-23-hold``). The SRAM clocks below were
chosen from those paths.

SRAM clocks
~~~~~~~~~~~

The SRAM views hold every input for 50 ps after the clock at every corner, so
an SRAM clocked after the registers that write it needs delay on each input.
Each SRAM's clock tap is therefore chosen from the paths on both of its sides
(``SRAM_CLOCK_TAP``, ``flow/cts_post.tcl``): the clock pin leaves the tree
while it is built, and then hangs on the leaf nearest to it (0 levels) or on a
net some levels above that leaf, through a BUFx12 of its own beside the pin.
The figures are from the analyses of release 1.1 and the runs of
``runs/2026-12-23-hold``.

``u_interval_ram0``, ``u_interval_ram1``: one level above the leaf.
  Their clock pins stand at the north corners of their pin edges, 40 to 44 um
  from the nearest leaf driver. On that leaf they were clocked 23 ps after the
  registers' mean at FF (146 against 123 ps, midway between early and late
  arrival in sign-off's reading) and 29 ps after it at SS, and 124 and 129 of
  their 138 inputs needed delay. An earlier clock gives the read side, their
  binding path (+34.2 and +22.6 ps at SS), the same time, and takes it from
  the write side, which keeps 113 ps without hold buffers. One level up
  through a buffer beside the pin clocks them 14 ps earlier at both corners
  (10 ps after the mean at FF, 15 ps at SS). Two levels up gained nothing: the
  trunk's driver stands 82 to 112 um away; with one buffer the pin's 25 fF
  sits at the end of that wire, and with a second beside the driver the extra
  stage costs what the level gains.
``u_stamp_ram``: two levels above the leaf.
  It needed its clock 20 ps earlier at FF, and its write side keeps 153 ps
  without hold buffers. The trunk's driver stands 20 um from its pin, so two
  levels up costs no long wire. It is now clocked 22 ps before the mean at FF
  and 37 ps before it at SS (9 and 15 ps after it on the leaf).
``u_collective_ram`` (top): on its leaf.
  Its write side is the record path from the slices through the FIFO bypass
  and the arbiter to the table address, the top's worst setup path. Tapped
  one level up it fell to +12.2 ps at SS and 941 ps in the layout timer, so
  the SRAM stays on its leaf and keeps its 80 to 110 hold buffers.
``u_message_histogram_ram``, ``u_collective_histogram_ram`` (top): one level up.
  Their writes come from the request registers with 98 to 101 ps to spare at
  SS and their reads keep 167 ps or more; on the leaf 1 and 3 of their inputs
  missed hold without delay.

A tap never crosses a clock gate, so each SRAM stays behind the gate of its
registers.

Hold cells
~~~~~~~~~~

The kit's hold cells HB1xp67 to HB4xp67 give 13, 20, 27 and 35 ps at FF
(38 to 69 ps at SS for the larger three) for the area of a BUFx2 to a BUFx4,
which give 14 to 20 ps. The platform's don't-use pattern ``*xp*_ASAP7*`` bars
them with the other ``*xp*`` cells, so the repair padded with BUFx2 and BUFx4.
Both levels now name the other ``*xp*`` cells one by one from the kit's LEF.
The cells have Liberty for every flavour at SS, TT and FF, LEF, GDS and
simulation models; release 1.1 already held 211 HB1xp67 that the stock flow
put on ports, routed and passed by sign-off's decks, and the routed levels of
``runs/2026-12-23-hold`` hold all four kinds with no router marker.

Both levels free HB3xp67 and HB4xp67 only. With all four free, the repair
took the smallest and strung it: 257 of the slice's 277 hold cells were
HB1xp67, and 948 of the top's 1,222, most of them in front of the ingress,
where each input needs about 40 ps. It also sized 235 of the slice's output
port buffers down to HB1xp67, whose weak drive then took the top's repair to
3,022 buffers on the lane links between the slices (963 in release 1.1). With
HB2xp67 to HB4xp67 free the top took 1,130 hold cells, and with the two
largest 957, for the same hold-cell area (about 79 um2).

Every buffer that the flow puts on a port is kept from timing repair after
global placement (``flow/port_buffers.tcl``), so the slice's outputs keep
their ``BUFx2``. Since release 1.3 the lane input buffers also go back to
their pins' height after global placement (bus plan, Channel links); the
output buffers stay where placement puts them, since at their pins 170 east
lane outputs below the SRAM missed the lanes' hold budget (run Y0 of record
``2026-12-23-release-1.3``).

The repair's margin (``HOLD_SLACK_MARGIN``) is what the layout timer misses at
FF against sign-off, measured on the routed levels of release 1.1 over the
endpoints within 30 ps of the margin: 11.5 ps at most in the slice, hence
12 ps, and 6.1 ps at the top, hence 7 ps. Both come on top of the SDC's 8 ps
hold uncertainty.

At the top, release 1.3 holds the repair to that margin alone
(``HOLD_REPAIR_TCL``, after the tree and at global route). The layout tool's
repair otherwise pads ends that already meet the margin narrowly, and aims
the ends that miss past it: without the router's cure, whose buffers had
padded many hold paths by chance, that took 606 hold cells at global route
for 18 ends that missed the margin, and the ingress data registers then stood
25 to 54 ps above their requirement after routing (run Y1). Held to the
margin, the ends sit at it after global route and lose up to 3.9 ps to
sign-off, so the top's margin is now 11 ps: sign-off reads +8.8 ps. Since
release 1.4 the slice takes the same rule with its 12 ps: with the spare
cells, the stock repair put 433 hold cells at global route for 14 ends that
missed the margin (702 in all); held to the margin it needs 119. The slice's
repairs also move no cell (``REPAIR_SKIP_CELL_MOVES``): the layout tool moves
cells off the supply rails that sag most, and took a lane input buffer 24 um
from its pin, whose link the top then buffered.

Release 1.4's layout holds 119 hold cells in the slice and 302 at the top
(record ``2026-12-24-release-1.4``). Release 1.3's layout (run Y4) held 380
hold cells in the slice (337 in release 1.2) and 581 at the top (1,077): 438 in front of the ingress
registers, 120 at the table SRAM, 3 at the record FIFOs. Each of the 384 lane
data inputs needs about 46 ps at FF from the port budgets' reference edge to
the ingress register, of which the path gives about 47 ps, so about one hold
cell an input closes the margin (record ``2026-12-23-release-1.3``, Ingress
hold).

Spare cells
~~~~~~~~~~~

A late change of function should cost new metal masks only. Each level
therefore carries spare cells in clusters, placed after global placement by
``flow/spares.tcl`` (a hook of the flow, so that the layout rebuilds
exactly), and the top carries the metal revision (below).

What an ECO here needs. The top's likely changes are in the collective
table, the done event, the export beat and the APB registers: a field taken
from a register that already exists (a mux on a register's input, an enable,
a term of a compare), a bit of a read mux, a polarity. That asks for
two-input NAND and NOR, AOI and OAI gates (an ``OAI22`` is a 2:1 mux on the
registers' ``QN`` outputs, which is what every scan flop here gives),
inverters to make the polarity, XOR/XNOR for compares and parity, a buffer
for a long new wire and a hold cell for a short one. The slice's likely
changes are in the merge and the stamp logic, where the same kinds serve. A
new register is rarer; a scan flop a cluster allows one without touching the
tree or the chains.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Level
     - A cluster (LVT; timing repair takes the flip-flops to RVT, as the
       level's other flops)
     - Where
   * - slice
     - 2 ``INVx2``, 1 each of ``BUFx2``, ``NAND2x1``, ``NOR2x1``,
       ``AOI22x1``, ``OAI22x1``, ``XOR2x1``, ``XNOR2x1``, ``HB3xp67``,
       ``SDFHx1``; 11 cells and a ``TIELOx1``
     - the core
   * - top
     - 4 ``INVx2``, 2 each of ``NAND2x1`` and ``NOR2x1``, 1 each of
       ``BUFx2``, ``AOI21x1``, ``OAI21x1``, ``AOI22x1``, ``OAI22x1``,
       ``XOR2x1``, ``XNOR2x1``, ``HB3xp67``, ``SDFHx1``; 17 cells and a
       ``TIELOx1``
     - the top region west of ``u_slice0``'s channel; the corridor and the
       channels hold only tree, repair, reset and tie cells

Placement. The clusters stand on a checkerboard of 22 um over the area, so
that a point of the area is within 22 um (Manhattan) of a grid point. Grid
points on a macro or its halo are left out, and while a point off the macros
(on a 2 um grid) is farther than 24 um from every cluster, a cluster is added
at the free point that covers most such points. The plan covers wherever a
cell may stand, not where global placement happened to put cells: planned on
the placed cells, the first runs came out at 29.3 and 33.1 um after
legalisation and repair. The 6 um between the plan's 24 um and the limit of
30 um cover the cluster's own extent (each cluster is centred on its point,
3 um wide) and legalisation. Both levels get 17 clusters: in the slice 6 on
the grid and 11 added around the three SRAMs, at the top 8 and 9 around the
SRAM column.

Connection. Every input of a cluster's cells is on the cluster's tie cell,
outputs are open, and the combinational spares and the tie nets are
``dont_touch``. The flip-flop is a scan flop like every other flop of the
level (only ``SDFH`` is used; no level has a falling-edge flop): ``D`` on the
tie cell, ``SE`` on ``scan_en``, ``CLK`` on the output of the gate that clocks
the logic an ECO would join (the slice's own-logic gate, which clocks the
merge and stamp registers, and the top's gate, which clocks the table, done
and export registers), and ``SI``/``QN`` on the chains, which the scan stitch
that follows takes them into. An ECO that uses the flop moves its ``D`` and
``QN`` nets only; the tree and the chains stay. Both gates are open whenever
their logic works (Clock gating), so a spare flop clocks in the workload and
rests in the idle window.

Cost. ``make check-spares`` measures the routed levels, and ``make
report-power-levels`` and the idle-ratio check give their power (the cells'
own power; the clock tree's extra load from the 17 and 4 x 17 spare flops is in
the tree's buffers). Figures of release 1.4 (record
``2026-12-24-release-1.4``):

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Figure
     - Slice (each copy)
     - Top
   * - spares
     - 187 (1.50% of 12,462 cells)
     - 289 (1.20% of 24,170 cells)
   * - area
     - 24.79 um2 (1.27% of 1,959.0 um2)
     - 33.83 um2 (0.95% of 3,556.3 um2)
   * - farthest cell from a kind
     - 25.9 um
     - 27.2 um (the corridor's and channels' cells, not held: up to 395 um)
   * - power, workload and idle
     - 22.0 uW in the workload (0.41% of the copy's 5.38 mW); all 1,122 spare
       and tie cells of the block 1.04 uW idle
     - 13.1 uW in the workload (0.20% of the top's 6.558 mW)

Limits that the report holds: at least 1% of the standard cells, at most 3%
of their area, each kind within 30 um of every cell of the area, inputs
tied, outputs open, flip-flops on a chain and behind the planned gate. A
spare whose output (a flip-flop's ``D``) a change has connected counts as
used: the report lists it, counts only the unused ones, and measures the
distance as the clusters stand, printing the distance over the unused ones
beside it. It
fails on three bad inputs under ``tests/cases`` (``make check-spare-cases``).

Metal revision
~~~~~~~~~~~~~~

ID[7:0] is the metal revision (0x01 in release 1.4). ``fct_revision`` gives
each bit a ``TIEHIx1_ASAP7_75t_R`` and a ``TIELOx1_ASAP7_75t_R``, instantiated
in the RTL, and takes the bit from one of them; the other's output is open.
Synthesis keeps both cells and the nets that they drive (``dont_touch``), so
the ID read logic reads the tie nets, not constants. After global placement
the spare stage puts each bit's two cells side by side on legal sites where
the driving cell was placed and makes them ``FIRM``, so that legalisation
moves the logic around them and not the pair apart (one pair ended 4.4 um
apart before). The RVT tie cells are not the platform's tie cell (LVT), so
the floorplan's tie repair leaves them alone. A change of the revision moves
a bit's net from one cell of its pair to the other, in metal alone. The spare
report checks that each of the eight bits has its pair within 2 um.
Release 1.4.1 took the revision to 0x02 in this way (record
``2026-12-24-release-1.4.1``).

Verification
------------

The specification and a reference model come before the RTL. The testbench
is written from the specification by someone other than the RTL's author and
uses the reference model as its scoreboard. Its runs are the workload (one
descriptor every two cycles on every port, back-to-back descriptors of one
message, out of order, duplicates and overflows, then an idle window), latency,
short, backpressure, resets, apb, overflow, duplicates, idle, init, meetings
and reset_window. Two Murphi models, one of the slot messages and one of the
slot pipeline cycle by cycle, are run by ``make model``. The design review
table lists which run covers each finding.

The meetings and reset_window runs place requests at given ``clk`` edges from
the ports alone. We count edges from the first ``clk`` edge after a COMMAND's
request rises, which the bench computes from the ``pclk`` edge that ends the
access cycle. From there a table command issues at edge 4, or five edges after
the last record ahead of it, and a refused one finishes at edge 3. Descriptors
are offered for exact edges, and the export is let go at an exact edge to
release records waiting at the top, which then issue every second edge. The
model takes each command's effect at its edge. The meetings run brings every
meeting of the interface's tables that no other run makes to its edge:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Meeting
     - Where it happens (edge 0 is the command's first edge)
   * - counter clear and drops in one cycle
     - The clear of the dropped count issues at edge 4, and ports 1 and 2
       drop at edges 1 to 6. The drops of edge 3 count at edge 4 and stay.
   * - stray count and its clear
     - Three records of one collective wait at the top. The first issues at
       edge 0 and closes the collective, the second issues at the done edge 2
       and counts as a stray at edge 4, and the clear of the stray count,
       pending from edge 3, issues at edge 7. The third stray follows it.
   * - descriptor at an armed-bit edge
     - A table write that arms a collective issues at edge 4 while port 3
       offers it at edges 2 to 6. Port 3 also offers a late duplicate at
       every edge around the done edge above, and port 2 a descriptor at
       every edge around the disarm and the arm of the re-arm below.
   * - record after the closing record
     - The second record above, at the done edge.
   * - histogram commands and shift write between records
     - Six closing records wait at the top and issue at edges -1, 1 and 3,
       then after the command, which issues at edge 8. There is one such
       batch for a read and a write of message bin 12, for a read and a write
       of collective bin 12, and for a write of both shifts.
   * - re-arm against slot 0 and slice 0's records
     - Port 0 has filled the export and its FIFO at the top. Its six packets
       of slot 0 end at the disarm edge (edge 4) with the one that completes
       the slot, so the clear step on slot 0 comes two edges after that
       packet and takes its state from the merge stage. The record stays in
       slice 0 through the walk, and the clear done follows it. The export
       opens 700 edges after the disarm, and the entry write issues 22 edges
       later, five after the top takes that record as a stray.
   * - descriptors through the arm
     - Port 2 offers the re-armed collective at every edge from two before
       the disarm to two after the entry write.

Each placement was confirmed once with a copy of the bench that reads the
design's internal signals, which the committed bench must not do. The
reset_window run lets ``rst_n`` fall 0 to 21 cycles after the core finished
a refused arm or a write. It found the fault recorded as C4 in the design
review.

Mutant survivors
~~~~~~~~~~~~~~~~

The sign-off mutants check of the release 2.1 build
(``build/signoff/LEVEL/mutants/mutants.csv``) left four survivors in the slice
and three at the top. Numbers are the check's mutant numbers at its default
seed. None of them can be caught by a run of the locked testbench. One changes
no output, three change a compare only for operands that the stimulus never
makes, and the rest move outputs only where the specification leaves the
timing free:

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Mutant
     - Place and change
     - Cause
   * - slice 10
     - ``fct_sram_256x64.sv:10``, stamp SRAM ``wdata[54]`` stuck at 1
     - Bit 54 is time bit 14 of the stored word (bits 55:40). Every merge
       takes the time afresh from ``op_stamp`` and the first stamp (bits
       39:8) and reads only the counts (bits 63:56) of the old word, so the
       stored time is never read back and no output changes.
   * - slice 29
     - ``fct_slice_merge.sv:61``, bit 1 of ``~b`` stuck at 0 in the
       generate term ``a & ~b`` of ``end_covers``
     - ``end_covers`` compares an interval's end with the message length. The
       lost generate matters only when the end passes the length by one to
       three granules with the upper bits equal. The only packets of the
       stimulus that reach past the message end are the empty-span run's
       packets at offset 65535 in messages of 1 and 16 granules, whose end
       differs from the length in the upper bits.
   * - slice 100
     - ``fct_slice_slot_control.sv:147``, bit 0 of ``clear_wait + 1'b1``
       stuck at 1
     - The count runs 0, 1, 3, 5, 7, so a clear takes a forced step after
       five descriptor issues instead of eight. The testbench does not check
       on which turn a clear steps, and the interface asks only for one step
       in every eight turns.
   * - slice 101
     - ``fct_slice_slot_control.sv:138``, ``clear_wait[2]`` inverted at the
       flop output
     - The forced step of a clear with descriptors waiting moves by a few
       turns and stays within eight. The testbench does not check on which
       turn a clear steps.
   * - top 3
     - ``fct_slice_merge.sv:62``, ``u_slice2``, bit 12 of ``~b`` stuck at 1
       in the propagate term ``a | ~b`` of ``end_covers``
     - The compare reads an end as covering the message when the end and
       the length agree in bits 15:13, the end has bit 12 clear, the length
       has it set and the end's bits 11:0 are at least the length's. No
       message that the stimulus sends to slice 2 has its last interval end
       in that window. This was found by reading the RTL and the stimulus
       package, not by a run that lists the operands.
   * - top 4
     - ``fct_top_apb.sv:132``, ``state[1]`` inverted in ``state == WAIT``
       in the logic of ``error_q``
     - The branch ends a COMMAND with an error when the core is seen in
       reset. The mutant moves that branch to another state. It shows only
       when ``rst_n`` is asserted while an APB command waits for the core,
       and no run of the testbench does that (``fct_tb.sv`` asserts
       ``rst_n`` at its lines 371, 384 and 2247, and we did not find a
       command waiting at any of them).
   * - top 23
     - ``fct_slice_merge.sv:65``, ``u_slice0``, bit 10 of
       ``propagates[k] & generates[k-distance]`` stuck at 0 in
       ``start_within``
     - One carry of the offset compare is lost. It decides the compare only
       for a packet offset and an interval start whose difference is carried
       through bit 10 alone, and no packet to slice 0 has such an offset.
       As for top 3, this comes from reading the RTL, not from a listing of
       the operands.

The earlier survivors that the ``apb`` run and the gate watch caught (slice 25,
top 99 and top 108 at commit ``b85061f``, and the gate mutants) are not in the
release 2.1 lists.

Pinning these would mean testing the RTL's own cycle counts. That needs a
decision in the specification first: the descriptor share during a clear and
the time for a COMMAND cut by a reset.
