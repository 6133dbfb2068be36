Metal-only change
=================

Release 1.4.1 changes release 1.4's routed top in metal alone
(``doc/eco.rst``). The frozen design stays as it was: ``rtl/``, ``tb/``, the
constraints and the layout scripts are those of release 1.4, and make builds
the base top from them. The change is kept here:

- ``rtl.patch`` and ``tb.patch``: the RTL change (``fct_top_table.sv``,
  ``fct_top_apb.sv``) and the testbench change (reference model, the ID it
  expects, the closing-port checks), as unified diffs against ``rtl/`` and
  ``tb/``. ``make eco-sources`` applies them with ``patch -p1 -F 0 --forward`` to copies
  in ``build/eco/rtl`` and ``build/eco/tb``. A patch that does not apply
  exactly stops make.
- ``patch.txt``: the edits of the routed netlist, one a line (instance, pin,
  old net, new net), which ``flow/eco.tcl`` applies.
- ``eco.mk``: the make rules. It synthesizes the patched RTL
  (``build/fct_top_eco/synth``), checks the base top's routed DEF against
  release 1.4's sha256 (``9f2ed537...``) and stops on a mismatch, then makes
  the change into ``build/fct_top_eco`` (``make top-eco``). It also points
  the own checks, the bus reports and the hand-off at the changed top and at
  the patched sources, and holds the comparisons of the slice with release
  1.4.
- ``base/``: checksums of release 1.4's slice (``slice.sha256``) and of its
  slice hand-off files (``slice_handoff.sha256``), which
  ``make check-slice-unchanged`` and ``make handoff-slice-unchanged`` compare
  the build with. They were written from release 1.4's build.

``signoff/fct_top.toml`` signs off the base and
``signoff/fct_top_eco.toml`` the change, with the same limits
(``signoff/fct_top_eco.limits.toml``), a ``[frozen]`` table against the
base's routed DEF, and the change's own goals: no cell added, removed, moved
or resized.
