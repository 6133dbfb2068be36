Interface
=========

``fct_top`` takes packet descriptors from four ports, works out when every
message of a collective has arrived, and reports message and collective
completion times. Each port feeds its own slice (``descN`` feeds ``u_sliceN``),
and each slice tracks 256 message slots of its own. A slice sends a 64-bit
record when a message is complete. The top folds the records into a table of
256 collectives, bins message and collective times into two histograms, raises
a collective-done event and exports every record to the host. Software arms
collectives and reads the tables through APB.

This page gives everything that is seen at the ports and registers. A
testbench can be written from it without the RTL. Numbers that a bench needs
are given once, in the section where they belong.

Ports
-----

Every input has a minimum delay of 0 for hold. Budgets are the external delays
within the 888 ps period of ``clk`` (input delay for inputs, output delay for
outputs) and the 10 ns period of ``pclk``.

.. list-table::
   :header-rows: 1
   :widths: 30 6 7 8 7 20

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget
   * - ``descN_tvalid`` (N = 0 to 3)
     - in
     - 1
     - clk
     - west
     - 380 ps
   * - ``descN_tdata``
     - in
     - 96
     - clk
     - west
     - 380 ps
   * - ``descN_tready``
     - out
     - 1
     - clk
     - west
     - 380 ps
   * - ``done_valid``
     - out
     - 1
     - clk
     - north
     - 510 ps
   * - ``done_data``
     - out
     - 64
     - clk
     - north
     - 510 ps
   * - ``exp_tvalid``
     - out
     - 1
     - clk
     - north
     - 420 ps
   * - ``exp_tdata``
     - out
     - 128
     - clk
     - north
     - 420 ps
   * - ``exp_tready``
     - in
     - 1
     - clk
     - north
     - 420 ps
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - pclk
     - south
     - 5 ns
   * - ``apb_paddr``
     - in
     - 12
     - pclk
     - south
     - 5 ns
   * - ``apb_pwdata``
     - in
     - 32
     - pclk
     - south
     - 5 ns
   * - ``apb_prdata``
     - out
     - 32
     - pclk
     - south
     - 5 ns
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1 each
     - pclk
     - south
     - 5 ns
   * - ``scan_en``
     - in
     - 1
     - clk (shift)
     - south
     - 5 ns in shift
   * - ``scan_in``
     - in
     - 10
     - clk (shift)
     - south
     - 5 ns in shift
   * - ``scan_out``
     - out
     - 10
     - clk (shift)
     - south
     - 5 ns in shift
   * - ``clk``, ``pclk``
     - in
     - 1 each
     - 
     - south
     - 888 ps, 10 ns
   * - ``rst_n``, ``presetn``
     - in
     - 1 each
     - async
     - south
     - 

``clk`` and ``pclk`` are asynchronous to each other. ``rst_n`` resets the
``clk`` domain and ``presetn`` the ``pclk`` domain. Both are active low, are
asserted asynchronously and are released synchronously inside the top. Each
must be held low for at least 8 cycles of its own clock with the clock running.

``scan_en`` must be 0 in functional operation. Scan chain ``scan_in[2k+1:2k]``
to ``scan_out[2k+1:2k]`` runs through ``u_slicek`` (k = 0 to 3), and
``scan_in[9:8]`` to ``scan_out[9:8]`` through the top's own flops. The chains
are stitched in the layout, so the RTL drives ``scan_out`` to 0.

Descriptor
----------

A descriptor describes one received packet. Offsets and lengths count 64-byte
granules.

=========  ==================  ================================================
Bits       Field               Meaning
=========  ==================  ================================================
[7:0]      slot                message slot in the port's slice
[15:8]     collective          collective ID
[31:16]    offset              first granule of the packet
[47:32]    length              granules in the packet
[63:48]    message length      granules in the whole message
[95:64]    stamp               the MAC's arrival stamp
=========  ==================  ================================================

The packet covers granules [offset, end) with end = offset + length, computed
in 17 bits and clipped to 65535. Its span is end - offset, which is the length
unless the clip cut it (a packet at offset 65535 has an empty span). A message
is complete when its packets cover [0, message length).

The source must keep to these rules, and the bench generates traffic within
them:

- Every descriptor of one message carries the same slot, collective and
  message length.
- Stamps on one port never decrease.
- Message length and packet length are at least 1. A descriptor of length 0
  is treated as a duplicate wherever it merges into an open message. Where it
  would start a new message, the outcome for that slot is not specified, but
  no other slot, record or entry is affected.
- A slot is reused by another collective only after the previous collective
  on that slot is done. A slot is never reused within one collective.
- A collective is re-armed only after its previous traffic, late duplicates
  included, has stopped.

Descriptor stream
-----------------

Each ``descN`` port is an AXI4-Stream sink with ``tvalid``, ``tdata`` and
``tready`` only. A transfer takes place at a rising edge of ``clk`` where
``tvalid`` and ``tready`` are both 1. ``tready`` does not depend on ``tvalid``
or ``tdata``. It can be high in consecutive cycles, so a port accepts a burst
of up to 8 descriptors (the queue depth) beyond those that its slice has
processed. Sustained, a port accepts one descriptor every two cycles, which is
562.5 M descriptors/s at 1.125 GHz, with any mix of slots, including
back-to-back descriptors of one message.

``descN_tready`` is 0 while ``rst_n`` is low (it falls combinationally with
``rst_n``) and stays 0 after reset until the slice has initialised its memory
and returned its credits to the top. It is also low for a few cycles while the
top sends a clear command to the slice (see Arming).

Armed check
~~~~~~~~~~~

The top keeps one armed bit per collective. A descriptor whose collective is
not armed when it is accepted is dropped. It is accepted like any other
descriptor, it uses no queue entry, and it adds 1 to the dropped-descriptor
counter. Several ports can drop in one cycle, and the counter then adds the
number of drops. Nothing else changes, so descriptors of a collective that are
accepted before its arm has taken effect are lost.

Slot semantics
--------------

Every slice handles its descriptors one at a time, exactly in the order in
which its port accepted them. The reference model can therefore process each
port's accepted, armed descriptors in order, one slice at a time.

A slot is empty, open or complete. It holds up to ``INTERVALS`` sorted,
disjoint intervals of covered granules, the collective, the first stamp, the
message time so far, a duplicate count and an overflow count. ``INTERVALS`` is
set in the package to a value from 4 to 8 (8 at present), and the bench takes
it from there.

=========================================  ====================================
Descriptor meets                           Outcome
=========================================  ====================================
empty slot                                 new message
open or complete slot, other collective    new message, old contents lost
open slot of the same collective           merge
complete slot of the same collective       late duplicate, no change, no record
=========================================  ====================================

Because the top drops descriptors of collectives that are not armed, a late
duplicate reaches its slot only while its collective is still armed, after
its own message is complete.

A new message takes the descriptor's collective and stamp as first stamp, with
time 0, both counts 0 and the one interval [offset, end). An empty interval
[65535, 65535) is kept like any other, so it takes one of the ``INTERVALS``
entries until a packet touches it.

A merge coalesces the packet with every interval that it overlaps or touches.
For example, intervals [0,4) and [8,12) with packet [4,8) become one interval
[0,12), and packet [12,14) extends [8,12) to [8,14). A packet that lies wholly
inside one interval, or whose span is empty, is a duplicate. It adds 1 to the
duplicate count and leaves the intervals unchanged.

A packet that would need ``INTERVALS`` + 1 intervals puts the slot in overflow
mode. Intervals 0 to ``INTERVALS`` - 2 are kept as they are, and the last entry
becomes a count of granules outside the kept intervals. The count starts at the
length of the old last interval plus the packet's span, and the overflow count
becomes 1. In overflow mode a packet wholly inside a kept interval, or with an
empty span, is a duplicate. Any other packet adds its whole span to the granule
count and 1 to the overflow count, even where it overlaps a kept interval or
granules already counted. The kept intervals never change again.

Completion is checked after every descriptor processed on an open slot or
starting a new message, duplicates included, against the message length of
that descriptor:

- normal mode: one interval covers [0, message length);
- overflow mode: the lengths of the kept intervals plus the granule count reach
  the message length.

Overflow-mode completion can come early when packets were counted twice, and
the record's overflow count shows that the message went through overflow
mode.

Message time is the stamp of the descriptor being processed minus the first
stamp, as an unsigned 32-bit difference, saturated to 0xFFFF. A time of 0xFFFF
means saturated. The duplicate and overflow counts saturate at 15.

On completion the slice sends the record below, with the time of the
completing descriptor, and marks the slot complete. A one-packet message
completes on its only descriptor with time 0.

Record
~~~~~~

=========  ==================  ================================================
Bits       Field               Meaning
=========  ==================  ================================================
[7:0]      collective          collective ID
[39:8]     first stamp         stamp of the descriptor that started the message
[55:40]    time                message time, 0xFFFF when saturated
[59:56]    duplicates          duplicate count, saturating at 15
[63:60]    overflows           overflow count, saturating at 15
=========  ==================  ================================================

Example with ``INTERVALS`` = 4 and message length 40, sent as ten 4-granule
packets with the even ones first. Packets [0,4), [8,12), [16,20) and [24,28)
fill the four intervals. Packet [32,36) overflows: [0,4), [8,12) and [16,20)
are kept and the count becomes 4 + 4 = 8 with overflow count 1. The five odd
packets each add 4, so after the fifth the kept 12 plus the count 28 reach 40.
The record carries overflow count 6 and duplicate count 0.

Collective table
----------------

The top holds 256 entries, one per collective ID.

===========  ==================  ====================================================
Bits         Field               Meaning
===========  ==================  ====================================================
[15:0]       expected            messages expected, set by the arm
[31:16]      completed           records counted since the arm, wrapping at 16 bits
[63:32]      first stamp         earliest first stamp of the counted records
[95:64]      last stamp          latest first stamp + time of the records
[96]         armed               collective armed
[97]         time saturated      a counted record had a saturated time
[98]         overflow seen       a counted record had a nonzero overflow count
[99]         duplicate seen      a counted record had a nonzero duplicate count
[127:100]    zero                written as 0, read as 0
===========  ==================  ====================================================

The top processes one record at a time. A record of a collective that is not
armed is a stray record. It adds 1 to the stray-record counter and has no other
effect (no histogram, no export). A record of an armed collective updates the
entry:

- completed = completed + 1;
- end = record first stamp + record time (unsigned 32-bit);
- if completed was 0, first stamp = record first stamp and last stamp = end;
- otherwise first stamp takes the record's first stamp when the signed 32-bit
  difference (record first stamp - first stamp) is negative, and last stamp
  takes end when (end - last stamp) is positive;
- the time saturated, overflow seen and duplicate seen flags are set by the
  record as in the table and never cleared until the next arm;
- the record's time is binned in the message histogram, and a message beat is
  exported.

A saturated record still moves the last stamp with time 0xFFFF, but the
collective time is then reported as saturated. When the incremented completed
count equals expected, the collective is done. In the same step the top raises
``done_valid``, bins the collective time in the collective histogram, exports
a collective beat after the message beat, and clears the armed bit. Later
descriptors of the collective are then dropped and counted, and later records
count as strays.
The entry keeps its other fields and can be read until the next arm.

Collective time is last stamp - first stamp (unsigned 32-bit), or 0xFFFFFFFF
when the time saturated flag is set.

Done event
~~~~~~~~~~

``done_valid`` is a one-cycle pulse per done collective, with ``done_data``
valid in the same cycle. There is no ready signal. Pulses are at least two
cycles apart. ``done_data`` is not specified while ``done_valid`` is 0.

=========  ==================  ================================================
Bits       Field               Meaning
=========  ==================  ================================================
[7:0]      collective          collective ID
[8]        time saturated      entry bit 97
[9]        overflow seen       entry bit 98
[10]       duplicate seen      entry bit 99
[12:11]    closing port        port (0 to 3) of the record that made the
                               collective done
[15:13]    zero
[47:16]    collective time     32 bits, 0xFFFFFFFF when saturated
[63:48]    completed           completed message count (equal to expected)
=========  ==================  ================================================

Latency to done
~~~~~~~~~~~~~~~

We count latency from the rising edge at which the collective's last
descriptor is transferred on its port to the rising edge that sets
``done_valid``. A bench that samples on rising edges sees ``done_valid`` high
one edge later, so it must subtract that edge. The limit is 16 cycles from any
port with no other traffic or APB access in flight. The design gives 14 or 15
cycles from ``desc3`` (the farthest slice), depending on the read phase of
the slice, and fewer from the nearer ports.

Histograms
----------

Two histograms of 256 bins count message times and collective times. Each bin
is a 32-bit count that saturates at 0xFFFFFFFF.

- Message histogram: every counted record adds 1 to bin
  min(time >> message shift, 255), and a saturated time (0xFFFF) goes to
  bin 255.
- Collective histogram: every done collective adds 1 to bin
  min(collective time >> collective shift, 255), and a saturated collective
  time goes to bin 255.

The shifts are 5-bit fields of control entry 0 and reset to 0. A new shift
applies to records processed after the write.

Export stream
-------------

``exp_*`` is an AXI4-Stream source with ``tvalid``, ``tdata`` and ``tready``
only. Once ``exp_tvalid`` is high it stays high, with ``exp_tdata`` stable,
until a transfer takes place. Bit 127 tells the two beat kinds apart.

Message beat, one for every counted record:

=========  ==================================================================
Bits       Contents
=========  ==================================================================
[63:0]     the record
[65:64]    slice (port) index
[126:66]   zero
[127]      0
=========  ==================================================================

Collective beat, one for every done collective:

=========  ==================================================================
Bits       Contents
=========  ==================================================================
[63:0]     the done event word
[95:64]    first stamp of the entry
[111:96]   expected message count
[126:112]  zero
[127]      1
=========  ==================================================================

Records of one slice are exported in the order in which the slice made them.
The order between slices is free. A collective beat directly follows the
message beat of the record that made the collective done, so bits [12:11] of
the collective beat (the done event word's closing port) equal bits [65:64]
of the message beat before it.

The export FIFO holds 8 beats, six in a ring and two in the output stage
that drives ``exp_*``. The top takes a record only while the FIFO has room for
the two beats that the record can push. A record that waits for room can be
taken at the first edge after the transfer that frees the second place. While
the FIFO is full, the top stops taking records, the slices then stop sending
records and, once their queues are full, the ports hold ``tready`` low. No
record, beat or descriptor is lost under backpressure, and done events stop
with the records.

Rates
-----

The top processes one record every two cycles (562.5 M records/s), because
each record is a read-modify-write of the collective table and of the message
histogram. Four ports at full rate make one record every two cycles when the
messages average four packets. When APB commands take one turn in eight, the
average must be five packets. Shorter messages throttle the ports
through the credits, without loss.

APB registers
-------------

The APB slave (APB3, with ``pready`` and ``pslverr``) is in the ``pclk``
domain. Every access completes with zero wait states except a write to
COMMAND and an access whose setup phase falls in the first two cycles of
``pclk`` after ``presetn`` rises (up to two wait states). Addresses are byte
addresses of 32-bit registers. An address that is not in the table (including
0x00C and any address with bits [1:0] nonzero) completes with ``apb_pslverr``
= 1 and reads as 0. ``apb_prdata`` and
``apb_pslverr`` are valid only in the cycle where ``apb_psel``,
``apb_penable`` and ``apb_pready`` are all 1.

=======  ========  ======  ========================================================
Address  Register  Access  Contents
=======  ========  ======  ========================================================
0x000    ID        RO      0x46435402: [31:8] 0x464354, [7:0] metal revision (0x02);
                           writes are ignored without error
0x004    INDEX     RW      [7:0] entry, [9:8] table, other bits 0
0x008    ARG       RW      [15:0] expected message count for an arm, other bits 0
0x010    DATA0     RW      entry image bits [31:0]
0x014    DATA1     RW      entry image bits [63:32]
0x018    DATA2     RW      entry image bits [95:64]
0x01C    DATA3     RW      entry image bits [127:96]
0x020    COMMAND   WO      [1:0] command, higher bits ignored; reads as 0
=======  ========  ======  ========================================================

INDEX, ARG and DATA0 to DATA3 reset to 0 with ``presetn``.

ID[7:0] is the metal revision. It started at 0x01 (release 1.4) and changes
only with a revision of the metal layers, when a change is made without new
base layers; ID[31:8] stays 0x464354. Revision 0x02 (release 1.4.1) adds the
closing port to the done event word. Each bit comes from a tie cell, beside which stands
a tie cell of the other polarity.

================  ======================  =====================================
INDEX[9:8]        Table and entries       Image
================  ======================  =====================================
0                 collective, 0 to 255    DATA0 to DATA3, layout above
1                 message bins, 0 to 255  DATA0 = count, DATA1 to DATA3 = 0
2                 collective bins, 0-255  DATA0 = count, DATA1 to DATA3 = 0
3                 control, 0 to 2         DATA0 as below, DATA1 to DATA3 = 0
================  ======================  =====================================

=====  ==============================================  ==========================
Entry  Control contents (DATA0)                        Write
=====  ==============================================  ==========================
0      [4:0] message shift, [12:8] collective shift    sets both shifts
1      dropped-descriptor count, 32 bits, saturating   clears the count
2      stray-record count, 32 bits, saturating         clears the count
=====  ==============================================  ==========================

The counters and shifts are ``clk`` registers. A counter that is cleared in a
cycle in which it also counts holds that cycle's count afterwards.

Commands
~~~~~~~~

==========  ====================================================================
Code        Command
==========  ====================================================================
1 (read)    read entry INDEX of the table into DATA0 to DATA3
2 (write)   write DATA0 to DATA3 into entry INDEX of the table
3 (arm)     arm collective INDEX[7:0] with expected count ARG[15:0]
0           invalid, completes with ``apb_pslverr`` = 1 after one wait state
==========  ====================================================================

A write to COMMAND with a valid code holds ``apb_pready`` low while the request
crosses into ``clk`` and is served, and completes with ``apb_pslverr`` = 1 when
the command failed or 0 when it succeeded. A read places its result in DATA0 to
DATA3 before the transfer completes, with zeros in words beyond the entry's
width. A write of the collective table writes bits [99:0] of the image, and
bit 96 also sets or clears the collective's armed bit at the ingress. Bits
above the entry's width are ignored.

A command fails, and changes nothing, when:

- the ``clk`` domain is in reset, or the top has not finished its memory walk;
- the table is 3 and the entry is above 2;
- it is an arm with ARG[15:0] = 0.

The table field is ignored by an arm. Reads and writes wait at most 16 cycles
of ``clk`` for their turn, because the top serves APB at least once every 16
cycles and never in the middle of a record. A read or write completes within
16 cycles of ``pclk`` from the access phase, except the first COMMAND after a
``presetn`` that cut one, which first waits for the cut command to finish (see
Resets).

Meeting of a command and records on one entry or bin: the top serialises them
and each takes effect whole, in the order served. A read returns the entry as
it stands after every record served before it. A write or an arm replaces the
entry, and records served later update the new contents.

Arming
~~~~~~

An arm of collective C runs in four steps:

1. The armed bit of C is cleared in the armed register that the ingress and
   the record path read, so from now on descriptors of C are dropped and
   records of C count as strays. The table entry's own armed bit is left
   as it is until step 4 rewrites the entry, which no access can see because
   the arm holds the bus until then.
2. A clear command for C is sent on every slice's lane behind any descriptors
   that the port accepted before it. It uses a descriptor credit, and the port's
   ``tready`` is low until it has been sent.
3. Every slice empties each of its slots that holds C (open or complete) and
   answers with a clear done. A slice sends clear done only after every record
   that it made before the clear has left it, and the top counts that clear
   done only after it has taken those records from its record FIFO. The entry
   is written in step 4 only once those records have left the table
   pipeline.
4. When all four have answered, the entry is written with expected = ARG[15:0],
   everything else 0, and armed = 1, and the armed bit is set at the ingress.
   The COMMAND transfer then completes.

Descriptors accepted before step 1 are processed by their slices before the
clear reaches their slots. Their records count toward the previous arm if the
top took them before step 1, and as strays otherwise. Records
of C that reach the top after step 4 can therefore only come from descriptors
accepted after step 4. Arming an armed collective re-arms it, and the counts
start again. Descriptors of other collectives are processed normally
throughout, whether they meet a slot of C before or after the clear reaches
it.

A slice walks all 256 slots for a clear, one step every two cycles when no
descriptor waits and at least one step in every eight turns while descriptors
wait. An arm therefore takes from about 520 to about 4,200 cycles of ``clk``
and completes within 1,000 cycles of ``pclk``, unless ``exp_tready`` is held
low, in which case it waits with the records.

Request handshake
~~~~~~~~~~~~~~~~~

The command crosses with a four-phase request and acknowledge, each through a
two-flop synchroniser. The ``pclk`` side holds INDEX, ARG, DATA and the code
stable while its request is high. The ``clk`` side copies them into ``clk``
registers when it sees the synchronised request and serves only the copy. A
new command waits (``apb_pready`` low) until the acknowledge of the previous
one has returned to 0.

Resets
------

A reset of ``clk`` alone (``rst_n`` low, ``presetn`` high):

- ``descN_tready`` and ``exp_tvalid`` fall with ``rst_n``, and ``done_valid``
  is 0 from the second rising edge of ``clk`` after ``rst_n`` falls until
  after the reset. Descriptors, records and export beats in flight are lost.
- Every slot, the collective table (so every armed bit), both histograms, both
  counters and both shifts are cleared. The slices and the top restart their
  memory walks when ``rst_n`` rises.
- The APB registers keep their values. Accesses to them still complete with
  zero wait states. A COMMAND that is waiting or issued during the reset or
  before the top's walk ends completes with ``apb_pslverr`` = 1 and no effect.
  One that the core had already finished completes with its own result.

A reset of ``pclk`` alone (``presetn`` low, ``rst_n`` high):

- INDEX, ARG and DATA0 to DATA3 return to 0, and the ``pclk`` side of the
  handshake returns to idle. ``apb_pready`` is 0 while ``presetn`` is low.
- Analysis, export and done events go on unchanged.
- A COMMAND that was waiting when ``presetn`` fell either takes effect whole
  or not at all, and is never served twice. The first COMMAND after the reset
  waits until the ``clk`` side is idle and then works normally.

After either reset the first access to a register in the first cycle after
the reset ends completes normally, and after ``presetn`` it can take up to two
wait states.

Memory walks
~~~~~~~~~~~~

After ``rst_n`` rises, every slice writes the empty state into all 256
addresses of its three memories, one address a cycle, and the top writes zero
into all 256 addresses of its three memories the same way. A slice returns its
8 descriptor credits only after its walk, and the top returns its record
credits only after its own. ``descN_tready`` therefore stays low for at least
256 cycles after ``rst_n`` rises and rises within 300 cycles. A bench starts
traffic and commands once all four ``tready`` are high.

Clock gating
------------

The design stops the clock of a block that has nothing to do. It has nine
root gates: an own gate and a station gate in each slice, and one gate at the
top. The own gate clocks the slice's lane 0 registers, queue, slot pipeline,
record FIFO, credits and walks, and the station gate clocks the stations for
the other slices' lanes. The top's gate clocks the record FIFOs, the arbiter,
the tables, the histograms and the export. Each gate is a kit clock gate cell
(``ICGx2_ASAP7_75t_R``, gated clock on ``GCLK``) at the root of its block's
clock, in the RTL and in every netlist, so a bench can count its clock edges
there. The ingress, the armed bits and the APB logic are not gated.

A gate runs only while its block has work, and that work always starts with
an event at the top's ports. A gate gives a clock edge only within 40 cycles
after a port event that concerns its block, or within 300 cycles after
``rst_n`` rises. Cycles are rising edges of ``clk``, counted from the edge at
which the event is sampled. An access to any APB register other than COMMAND
concerns no gate.

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - Port event
     - Gates it concerns
   * - ``rst_n`` low
     - every gate
   * - a transfer on ``descN``
     - own gate of ``u_sliceN``, station gates of ``u_slice0`` to
       ``u_sliceN-1``, top
   * - ``exp_tvalid`` high with a message beat of slice N (bit 127 = 0,
       bits 65:64 = N)
     - own gate of ``u_sliceN``, station gates of ``u_slice0`` to
       ``u_sliceN-1``, top
   * - ``exp_tvalid`` high with a collective beat, ``done_valid`` high
     - top
   * - ``exp_tvalid`` high while ``exp_tready`` is low
     - every gate
   * - a write to COMMAND, from its setup phase until ``apb_pready``
     - every gate
   * - ``presetn`` low during a write to COMMAND
     - every gate, until a later write to COMMAND completes

A stalled export holds records in every slice, so every gate may run while it
lasts. A COMMAND that ``presetn`` cuts goes on in the ``clk`` domain with
nothing to show at the ports, and the next COMMAND completes only after it
(see Resets).

The station gates run for the lanes of other slices while the own gates stay
stopped. A descriptor on ``desc3``, for example, runs the station gates of
``u_slice0`` to ``u_slice2`` on its way east. Its record and its descriptor
credit run them again on the way west, and so does the record credit that the
top returns on the way east. Nothing in the table concerns the own
gates of ``u_slice0`` to ``u_slice2`` meanwhile, so those stay stopped. The
station gate of ``u_slice3`` carries no traffic, because the lanes into its
stations are tied to 0, and runs only after a reset.

Drain limits
~~~~~~~~~~~~

The 40 cycles cover the longest drain after a descriptor, which is a
descriptor on ``desc3`` at edge 0 that completes a message:

=================================================================  =======
Step                                                               Edge
=================================================================  =======
lane 0 register in ``u_slice3``                                    4
slot read, behind at most 7 descriptors (the 8 credits) at one     20
read every two cycles
write-back and lane 0 output register                              23
stations in slices 2, 1 and 0                                      24 to 26
record taken by the top, behind at most three records of the       33
other slices
record credit through the stations in slices 0, 1 and 2            34 to 36
record credit counted in ``u_slice3`` (last own gate edge)         38
=================================================================  =======

The message beat of that record is on ``exp_tvalid`` from edge 37, or later
when another beat is ahead of it, and every edge after the beat has the beat
as its last event. The top's last edge before the beat is 36. That leaves 2
cycles of the 40 to spare. Records that wait longer wait behind other beats,
behind a stalled export or behind a COMMAND, which are port events
themselves.

The 300 cycles cover the memory walks. When ``rst_n`` rises at edge 0, the
reset synchroniser and the register to each slice release the slices at edge
4. Each slice walks its 256 addresses and then returns its 8 descriptor
credits, one a cycle, which pass the stations west of it. The top's walk ends
one edge earlier and returns 8 record credits to each slice, which pass the
stations east of it. The last of these edges falls at 272. 300 is also the
limit for ``descN_tready`` to rise.

In the testbench's runs, with the gate watch (``tests/gate_watch.sv``) of the
extra bench in both sign-off configurations and of ``make check-gates``, the
longest drains were 20 cycles after a port event (runs ``overflow`` and
``duplicates``) and 271 after ``rst_n`` rose, or 272 in the four-state runs of
the RTL and of the four netlists.

Ports and FIFOs
---------------

These sizes bound what can be in flight. The bench does not need the credit
counts unless it looks inside the top.

======================================  ======  ==================================
Item                                    Size    Notes
======================================  ======  ==================================
descriptor queue per slice              8       also the top's credits per slice
record FIFO per slice                   4       sends only with a record credit
record FIFO per slice at the top        8       also the slice's record credits
export FIFO                             8       takes a record only with 2 free
memory walk                             256     cycles, one address a cycle
done latency limit                      16      cycles, see Latency to done
======================================  ======  ==================================

Lanes
-----

The lanes are inside ``fct_top`` and are ports of ``fct_slice`` only. A bench
of the top does not drive them, but a bench of one slice does. Every lane
output of the slice comes from a register and every lane input goes into one.
The valid, clear and credit bits of the lane inputs also open the slice's two
root clock gates, whose enables take them at the pins.

Eastbound lane, 99 bits:

=========  ==============  ====================================================
Bits       Field           Meaning
=========  ==============  ====================================================
[0]        valid           a descriptor or a clear command
[96:1]     descriptor      as above; for a clear, [15:8] is the collective and
                           every other bit is 0
[97]       clear           with valid: a clear command, not a descriptor
[98]       record credit   one record credit in this cycle
=========  ==============  ====================================================

Westbound lane, 67 bits:

=========  ==============  ====================================================
Bits       Field           Meaning
=========  ==============  ====================================================
[0]        valid           a record
[64:1]     record          as above
[65]       clear done      a one-cycle pulse
[66]       descriptor      one descriptor credit in this cycle
           credit
=========  ==============  ====================================================

West lane j of a slice carries traffic for the slice j positions further east,
so lane 0 is the slice's own. Eastbound, west lane j + 1 is registered once and
leaves on east lane j (j = 0 to 2). Westbound, east lane j is registered once
and leaves on west lane j + 1, and the slice's own record, clear done and
credit leave on west lane 0. The top ties every lane input without a source to
0. A record and a clear done in the same beat are ordered record first.

Every credit counter resets to 0. A slice returns its 8 descriptor credits,
one a cycle, after its walk, then one for each queue entry that it frees. The
top returns 8 record credits to each slice after its walk, then one for each
record that it takes from that slice's FIFO. A clear command uses a
descriptor credit like a descriptor. The slice sends a record only when it
holds a record credit, and the slot pipeline stops while the slice's record
FIFO is full.

Where requests meet
-------------------

Requests that meet on one slot, entry, bin, counter, lane or FIFO are served
one at a time. The tables below give the outcome of each meeting, or say that
the order is free, and name the bench runs (``+test=NAME``) whose traffic or
commands make the meeting happen. Where no run does, the table says so.

Slices
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Meeting
     - Outcome
     - Bench run
   * - two descriptors on one slot, the second read while the first is
       still in the merge stages
     - Both are processed in port order, each as if alone. The second takes
       the slot state from the first one's merge stage instead of the SRAM.
       A read and a write-back never fall on one edge, because the
       write-back lands three edges after its read, on the other phase.
     - ``workload``, ``latency``, ``resets``, ``apb``, ``overflow``,
       ``duplicates``
   * - a clear step and a descriptor on one slot
     - Descriptors accepted before the arm go first. A descriptor of another
       collective gives the same result before or after the clear step.
     - ``apb``
   * - a clear step and waiting descriptors for one pipeline turn
     - The clear step takes the turn when no descriptor is ready, and at
       least one turn in eight while descriptors wait. Descriptors queued
       behind the clear command are processed during its walk.
     - ``apb``
   * - a clear step right behind a descriptor that completes the same slot
     - The descriptor completes first and its record leaves ahead of the
       clear done. The clear step then finds the slot complete and empties
       it if it holds the cleared collective.
     - ``meetings``, where the packet that completes slot 0 is the last
       descriptor that port 0 takes before its clear, so the first clear
       step reads slot 0 two edges after that packet
   * - clear done and records that the slice made before it
     - Clear done leaves the slice behind those records, and the top
       releases it only after it has taken them. Records of the cleared
       collective among them therefore count as strays and never toward the
       new arm.
     - ``apb``, which holds the export while slice 3's clear done waits
       behind records in the top's FIFO, and ``meetings``, where slice 0
       still holds a record of the cleared collective when its walk ends

Ingress and counters
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Meeting
     - Outcome
     - Bench run
   * - drops on several ports in one cycle
     - The dropped-descriptor counter adds all of them.
     - ``init``
   * - a counter clear and a count in one cycle
     - The dropped-descriptor counter holds that cycle's count after the
       clear. The stray-record counter never counts in the cycle of a clear,
       because a command runs only on a drained record pipeline.
     - ``meetings``, with drops on two ports one edge before the clear of
       the dropped count, and a stray that counts at the edge where a clear
       of the stray count would issue if it did not wait for the pipeline
   * - a descriptor transferred at the edge where its collective's armed bit
       changes (arm, disarm, table write or done)
     - The descriptor is checked against the bit as it was before that edge.
     - ``meetings``, at the edges of a table write, of the disarm and the
       arm of a re-arm, and of a done event
   * - a clear command and descriptors on one port
     - The port holds ``tready`` low while the clear waits. The clear enters
       the lane behind every descriptor already accepted and uses a
       descriptor credit. No descriptor is lost.
     - ``apb``

Record path
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Meeting
     - Outcome
     - Bench run
   * - records of several slices waiting in one cycle, also of one
       collective
     - One record is taken, round robin from the slice after the last one
       served, and the others wait in their FIFOs. The order between slices
       is free. Counts, stamps and flags do not depend on it, and the
       closing record is the last one served.
     - ``workload``, ``short``, ``backpressure``, ``resets``,
       ``duplicates``, ``init``
   * - a record reading its entry while the record ahead still writes it
     - The record takes the entry from the write register. A table read and
       a write-back never fall on one edge, because no record issues one or
       three edges after another.
     - every run
   * - records on one message bin
     - Each increment is written one edge before the next record reads its
       bin, so every increment is counted.
     - every run
   * - done collectives on one collective bin
     - Done events are at least two cycles apart, and each increment is
       written before the next done collective reads its bin. Every
       increment is counted.
     - ``apb``
   * - a record of a collective taken after the record that made it done
     - The record is a stray. The armed bit is cleared at the edge that
       raises ``done_valid``, before the next record looks it up.
     - ``meetings``, with the next record of the same slice taken two edges
       after the closing one
   * - message beats of several slices
     - Free order between slices, and record order for each slice.
     - every run
   * - a collective beat and message beats
     - The collective beat directly follows the message beat of the closing
       record.
     - every run except ``init``, which closes no collective
   * - records in flight and a full export FIFO
     - Room for two beats is booked when a record is taken, so a record in
       the table pipeline always finds room. New records wait while fewer
       than two beats are free.
     - ``backpressure``, ``idle``, ``init``

Commands against records
~~~~~~~~~~~~~~~~~~~~~~~~

A pending command stops new records at once and issues alone once the records
ahead of it have left the pipeline. By then every record taken before it has
written the collective table and both histograms, and every record taken after
it sees its result.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Meeting
     - Outcome
     - Bench run
   * - a read of a collective entry while its records arrive
     - The read returns the entry as it stands after every record served
       before it.
     - ``apb``
   * - a write of a collective entry while its records arrive
     - The write replaces the entry, and records served after it update the
       new contents.
     - ``apb``
   * - a read or write of a histogram bin while records or done collectives
       increment it
     - Served whole in order, as for the collective table. A write is
       followed by the increments served after it.
     - ``meetings``, with reads and writes of a message bin and of a
       collective bin, each after three records of a batch of six
   * - a shift write while records are in flight
     - Records served before the write, their collective bins included, use
       the old shifts. Records served after it use the new ones.
     - ``meetings``, as for the bins

Arm against traffic
~~~~~~~~~~~~~~~~~~~

The steps are those given under Arming, for collective C.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Meeting
     - Outcome
     - Bench run
   * - records of C waiting at the top or in a slice when the arm starts
     - They count as strays. Records that the top took before step 1 count
       toward the previous arm.
     - ``apb``
   * - descriptors of C at a port while the arm runs
     - They are dropped and counted until step 4.
     - ``meetings``, with a descriptor of C at every edge from two before
       step 1 to two after step 4
   * - slots that hold C, open or complete, when the clear reaches them
     - They are emptied, so later packets of C start new messages.
     - ``apb``
   * - traffic of other collectives during the arm
     - Descriptors are accepted and processed, and their records are served
       while the slices clear.
     - ``apb``

Reset of one domain
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Meeting
     - Outcome
     - Bench run
   * - ``rst_n`` alone while descriptors, records and beats are in flight
     - ``descN_tready`` falls with ``rst_n``, everything in flight is lost
       and the ``clk`` state is cleared, as given under Resets. The APB
       registers keep their values.
     - ``resets``, ``init``
   * - an APB access while the ``clk`` domain is in reset or in its memory
       walk
     - Register accesses complete normally with zero wait states. A COMMAND
       completes with ``apb_pslverr`` = 1 and no effect, also one that was
       already waiting when ``rst_n`` fell.
     - ``resets`` (an INDEX write in the reset, a read command in the walk
       and an arm cut by the reset)
   * - ``rst_n`` falling within two ``pclk`` cycles after the core finished a
       COMMAND
     - The COMMAND completes with its own result, because the acknowledge
       stays up until the request falls and the result register keeps its
       value, both through the reset. Its effect on the table is then
       cleared by the reset like every other entry.
     - ``reset_window``, with ``rst_n`` falling 0 to 21 cycles after the
       core finished a refused arm or a write
   * - ``presetn`` alone while traffic flows
     - Analysis, export and done events go on unchanged.
     - ``resets``
   * - ``presetn`` while a COMMAND waits
     - The command takes effect whole or not at all and is never served
       twice. The next COMMAND waits until the ``clk`` side is idle.
     - ``resets`` (a write cut at eight points of the handshake and an arm
       cut by ``presetn``)
