Release 1.4.1 metal-only change
===============================

Release 1.4.1 changed release 1.4's routed top in metal alone. The layout of
release 2.0 and later no longer needs the change, so its scripts and patches
are kept here outside the build and CI. They run at commit ``7a10366``
(release 1.4.2), where they stand at the paths that their rules name, with the
change's sign-off configuration (``signoff/fct_top_eco.toml``) and its
description (``doc/eco.rst``).

=====================================  ==============================================
File                                   Content
=====================================  ==============================================
``rtl.patch``, ``tb.patch``            the RTL and testbench change against release
                                       1.4's ``rtl/`` and ``tb/``
``patch.txt``                          the edits of the routed netlist, one a line
                                       (instance, pin, old net, new net)
``eco.mk``                             the make rules (``make top-eco`` at 7a10366)
``flow/eco.tcl``,                      the netlist edits and the routing of the
``flow/eco_route.tcl``                 touched nets on the routed top
``scripts/gds_xor.py``,                the masks that the change touched, and a
``scripts/gds_digest.py``              digest of a GDS by layer
``base/``                              checksums of release 1.4's slice and of its
                                       hand-off files
``tests/slice_sums_changed.sha256``    a bad input of the slice comparison
=====================================  ==============================================
