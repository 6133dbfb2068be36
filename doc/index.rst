criccieth-fct
=============

criccieth-fct is the receive analyzer of the AI-fabric test ASIC. It tracks
the packet descriptors of four 800GbE ports, detects when every message of a
collective has arrived, and reports message and collective completion times.
It is built in ASAP7 at 1.125 GHz as a top level with four copies of one
hardened port slice.

- `Plan <plan.rst>`_ is the specification: the slice and top pipelines,
  credits, memories, clocking, DFT, floorplan as built, bus plan and budgets.
- `Interface <interface.rst>`_ gives everything seen at the ports and
  registers, fully enough to write a self-checking testbench from it.
- `Design review <design_review.rst>`_ lists the faults found in the plan
  before design work and in the 1.125 GHz speed grade, with their fixes and
  the tests that cover them.
- `Protocol models <models.rst>`_ describes the Murphi models of the slot
  protocol and the rules that they added to the plan.
- `Bus plan <bus_plan.rst>`_ lists every long bus with its width, stations,
  layers and route, and the cycles measured in the testbench and the routed
  top.
- `Integration notes <integration.rst>`_ give the hand-off views, pins,
  clocks, port budgets, scan chains and supplies for chip integration.
