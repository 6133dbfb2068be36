Metal-only change
=================

``eco.mk`` makes the top's final stage a change of release 1.4's routed top
in metal alone (``doc/eco.rst``). ``patch.txt`` lists its edits.

The two files in ``base/`` are generated, and were written by release 1.4's
release build (a fresh clone of commit ``e21c3ad`` with an empty build
folder, ``make signoff``):

- ``fct_top.def.xz``: the routed top, ``build/fct_top/final.def``, which the
  flow's final stage writes, packed with ``xz -9``. Its sha256 unpacked is
  ``9f2ed53768f5ff90ad8a9e188442cf48342ba5b615fc5130792d75725d34cb44``, and
  ``eco.mk`` checks it before the change runs.
- ``scan_chains.txt.xz``: the flow's list of the top's scan chains after the
  clock tree (``build/fct_top/work/results/asap7/fct_top/base/scan_chains.txt``),
  packed the same way. The change leaves the chains as they are.
