Protocol models
===============

The slot protocol is the part of the slice that is easiest to get wrong: a
slot is read, merged and written back while descriptors, clear commands,
records and credits cross between the top and the slice in both directions.
We check it with two Murphi models before the interval merge RTL is written.
``model/slot_messages.m`` covers the messages between the top and one slot,
one event at a time. ``model/slot_pipeline.m`` covers the slice's slot pipeline
cycle by cycle. ``make model`` builds both with rumur and runs them into
``build/model/`` (outside CI). The target fails when a model reports an error,
misses a cover point, or does not finish within 300 s.

Each model has switches near the top that bring back the rule as it stood
before the model found a fault. With every switch at ``true`` both models pass.
Setting one to ``false`` reproduces the counterexample listed below.

Slot messages
-------------

The model holds the top (ingress with its armed check, the arm command with its
clear, a record FIFO with credits and the completion state of each collective),
one slice (descriptor queue, the slot, a record FIFO) and a traffic source per
collective. The slice processes one queue entry at a time and applies the merge
rules of the specification exactly: coalescing, duplicates, overflow mode with
its granule count, late duplicates, a new message of another collective on an
open or complete slot, and the clear command.

.. list-table:: Size
   :header-rows: 1

   * - Item
     - Value
   * - Slots, collectives
     - 1, 2
   * - Message length
     - 5 granules
   * - Packetings
     - five 1-granule packets, or 2 + 1 + 2 granules
   * - ``INTERVALS``
     - 2
   * - Arms per collective
     - 2
   * - Repeated packets per message
     - 1
   * - Descriptor queue, slice record FIFO, top record FIFO
     - 2, 2, 2

The RTL uses ``INTERVALS`` between 4 and 8. The merge rules do not depend on
the value: a packet coalesces what it touches, a packet inside one kept
interval is a duplicate, overflow happens at ``INTERVALS + 1`` separate runs,
entries ``0`` to ``INTERVALS - 2`` stay and the last entry becomes the count.
At 2 the model reaches overflow with three separate 1-granule packets. Note
that a 4-granule message cannot reach it (three separate runs need 5
granules), so the message is 5 granules long. At 4 the same case needs 9
granules and five packets per message, which is far beyond a few minutes.

Every packet may arrive in any order, one of them twice, and a collective's
traffic may stop at any point (a lost packet). We assume three traffic rules,
which the specification has to state:

* a collective begins sending on a slot only after the collective that last
  used the slot has stopped sending or is done (its stragglers are then dropped
  at the ingress);
* a collective is re-armed only after its previous traffic has stopped;
* duplicates of packets already sent can arrive at any time until the traffic
  stops, including after the record and after the collective is done.

Checks, all against reference state kept beside the slot:

* Without overflow the intervals equal the delivered granules. Overflow mode
  is entered exactly when the delivered granules first form more than
  ``INTERVALS`` runs.
* In overflow mode the kept intervals hold only delivered granules, and the
  count is never below the number of delivered granules outside them. It is
  above that number only after a repeated packet arrived in overflow mode.
* A fully delivered message has its record by the descriptor that delivers its
  last granule. A message gets at most one record. A record for a message that
  is not fully delivered occurs only in overflow mode after a repeated packet.
* The record carries its own collective and first stamp. Its overflow count is
  nonzero exactly in overflow mode. Its duplicate count equals the repeated
  packets without overflow and is at most that number with overflow.
* The top never sees a record of a collective that is not armed, a record of
  an earlier arm after a re-arm, or a second record for a collective.
* Credits are conserved and never exceed the queue or FIFO depth.
* Every end state is drained, with all credits back (rumur's deadlock check
  with a no-op rule for drained states).

Twelve cover points (overflow, early record, late duplicate, new message over
an open and over a complete slot, clear of an open and of a complete slot,
credit stalls and others) must each be hit.

Stamps are abstracted to the collective whose descriptor wrote the first stamp,
and times are not modelled. Lanes and stations keep order, so the model moves
descriptors straight into the queue and returns credits at once after the
walk. The other messages of a collective are not modelled: the collective may
become done at any time after its record.

Slot pipeline
-------------

The model clocks the slice one edge at a time. The SRAM is a table of two
slots, and one table stands for the three SRAMs because they share the
schedule. Reads go out on even edges. The read data arrives one edge later,
when the first merge stage takes it, the second stage decides completion, and
the write-back happens at read + 3. The descriptor read at R + 2 on the same
slot takes the state of the operation in flight instead of the SRAM data. The
merge is abstracted to a 3-granule coverage bit set with a collective.

The model also holds the descriptor queue (depth 2) with its credits, the
record FIFO (depth 2) with record credits from a top FIFO of depth 2, the SRAM
walk after reset and the clear walk. A clear step takes a pipeline turn when
no descriptor is ready, and at least one turn in every 8 while descriptors
wait (the specification's ratio, which fits in the time). Beside the pipeline
the model keeps a sequential reference that applies each descriptor whole, and
each clear command whole, in program order.

Checks:

* Every operation writes back the reference's state for its slot and makes the
  reference's record decision. Write-back happens only on odd edges.
* When no operation and no clear walk is in flight, the SRAM equals the
  reference (no lost write).
* A clear step never erases a message started after the clear command in
  program order (covered by the reference check, since the reference clears
  at the command's position).
* At the end of a clear walk no slot holds the collective.
* The record FIFO never overflows, and credits never exceed the depths.
* Once traffic stops and the top pops whenever it can, the slice drains within
  11 edges, and clear done reaches the top. The model fails at a limit of 10.

Six cover points must be hit, among them each kind of bypass (descriptor to
descriptor, descriptor to clear step, clear step to descriptor), an issue
stall on the record FIFO and a clear step taking a turn from a waiting
descriptor.

The model leaves out the slot contents beyond the coverage bits, the stamp
word, the 256-slot walks (two slots here), the queue bypass when empty, the
lane stations and a reset in mid-traffic.

Results
-------

Measured with ``make model`` (rumur v2025.02.02, 4 threads) when the models
were added:

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Memory
   * - ``slot_messages``
     - 13,945,310
     - 50,825,998
     - 83 s
     - 0.9 GB
   * - ``slot_pipeline``
     - 29,392,605
     - 117,535,521
     - 156 s
     - 1.7 GB

Release 2.0 restructured the merge's first stage but kept the stages, stalls
and bypass that the slot pipeline model states. ``make model`` was run again for
release 2.0's RTL (rumur v2025.02.02, 4 threads), and both models finished
with no error and the same state counts:

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Time
   * - ``slot_messages``
     - 13,945,310
     - 70 s
   * - ``slot_pipeline``
     - 29,392,605
     - 128 s

Faults found
------------

Each case below is a sequence that the testbench can replay. Slot, collective
and granule numbers are those of the models, and message length 5 in the
message cases.

**Clear done overtakes a record** (``slot_messages``,
``CLEAR_DONE_ORDERED``). Collective 1 is armed and sends 2 + 1 + 2 packets on
slot 0: ``[0,2)``, ``[2,3)``, then ``[3,5)``, and its traffic stops. The
record is still on its way, in the slice FIFO or behind other records at the
top.
Software re-arms collective 1. The clear command empties the complete slot and
pulses clear done at once, so the arm ends and the counts restart. The old
record then reaches the table and is counted for the new arm, which completes
with no message of its own. The rule must be: clear done leaves the slice
through the record FIFO, behind every record produced before the clear, and
the top ends the arm only after it has processed the records that arrived
ahead of the clear done. Testbench case: ``exp_tready`` low so that record
processing stops, a message completes, the collective is re-armed, then
``exp_tready`` high. No done event may follow.

**Stale duplicate after slot reuse** (``slot_messages``,
``SLOT_REUSE_STRICT``). Collective 1 completes a message on slot 0 with
packets ``[0,2)``, ``[2,3)``, ``[3,5)``, and its record is out, but the
collective stays armed (other messages still open). Collective 0 begins on
slot 0 with ``[0,2)`` and ``[2,3)``. A late duplicate of collective 1's
``[0,2)`` arrives. The slot holds collective 0, so the duplicate starts a new
message of collective 1 and collective 0's coverage is lost. Collective 0's
``[3,5)`` then starts collective 0 again, and its fully delivered message
never completes. With a one-packet message the duplicate would also send a
second record. The slice cannot tell this case apart, so the rule is a
traffic rule: a slot goes to another collective only after the previous
collective is done (the ingress then drops its stragglers) or its traffic has
stopped. Testbench case: the same sequence with collective 1 done before
collective 0 begins, expecting the duplicate to be dropped at the ingress and
one record for each message.

**Clear step without the bypass** (``slot_pipeline``,
``BYPASS_CLEAR_STEPS``). Slot 0 holds an open message of collective 1. A
clear command for collective 1 is taken, and a descriptor of collective 0 on
slot 0 issues at R, ahead of the clear step because it was ready. The clear
step for slot 0 issues at R + 2 and reads the SRAM, which still holds
collective 1. It empties the slot at R + 5 and erases the message of
collective 0 that began after the clear. The bypass must therefore serve clear
steps as well as descriptors, in both directions, with the slot number as its
only key.

**Record FIFO overflow** (``slot_pipeline``, ``RESERVE_RECORD_ROOM``). Record
credits are used up and one record waits in the FIFO (depth 2). Two
descriptors that each complete a message issue at R and R + 2 (slot 0 granule
2, then slot 1 granule 2). Both pass a "FIFO not full" test at issue, and the
second completion at R + 5 finds the FIFO full. Nothing can be dropped, so a
descriptor may issue only while the FIFO's entries plus the descriptors in
flight leave a free entry.

**Clear done takes a reserved entry** (``slot_pipeline``, found while
building it). One record waits in the FIFO without credits, and a descriptor
that completes slot 0 is in flight with the second entry reserved for it. The
clear walk ends and its clear done takes that entry, so the completion
overflows the FIFO. Clear done must wait for an entry that no descriptor in
flight has reserved, and a pending clear done counts against the room for the
next issue.

A record that completes early in overflow mode can carry a duplicate count of
0, because repeated packets outside the kept intervals go into the granule
count and the overflow count. This is the specification's rule and the model
checks exactly it, but the top cannot tell an early record from an exact one.
With ``INTERVALS`` = 2: packets ``[0,1)``, ``[2,3)``, ``[4,5)``, ``[1,2)``,
then a repeat of ``[4,5)`` give a record with overflow count 3 and duplicate
count 0, and granule 3 never arrived. At ``INTERVALS`` = 4 and length 9:
``[0,1)``, ``[2,3)``, ``[4,5)``, ``[6,7)``, ``[8,9)``, ``[1,2)``, then repeats
of ``[6,7)`` and ``[8,9)``.

Decisions taken in the models
-----------------------------

* A clear step writes the slot only when it empties it. Its bypassed state
  equals the SRAM's next content either way.
* A clear command leaves the queue when it reaches the head, so every earlier
  descriptor has issued and only the bypass orders it against them. One clear
  is in progress at a time.
* The top sends no descriptor of a collective while that collective's clear is
  pending, and none of a collective that is being re-armed (second traffic
  rule). The models do not check what happens otherwise.
* Completion in overflow mode is ``kept + count >= message length``, as
  specified, so an early record needs a repeated packet in overflow mode.
