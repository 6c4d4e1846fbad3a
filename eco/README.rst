ECO of release 1.2
==================

Release 1.2 took the ``SWAP_MAX`` register into a routed top by ECO: the routed top of release 1.1
stayed as it was, and a script on its database added the changed registers' cones. Releases 1.3 and
later build the top from the RTL, which holds the change, so nothing here is needed any more. The
files stay for the record, as they were at commit 7dd7fc6, where they run. Nothing in the build or in
CI reads this folder.

Under ``release_1.2/`` each file stands at the path that it has at 7dd7fc6:

* ``eco/swap_max_rtl.patch``, ``eco/swap_max_model.patch``, ``eco/swap_max_tb.patch``: the change
  to the RTL, the reference model and the testbench, applied to a copy of the sources;
* ``scripts/eco/design.py``: the patched copy's design file;
* ``scripts/eco/cones.py``: the changed registers' fan-in cones, from the frozen and the patched
  netlists, written as edits for the routed database;
* ``flow/scripts/eco_stage.tcl`` and ``flow/honolulu_tme_eco/config.mk``: the ECO stage on the
  routed top, in a flow folder of its own;
* ``scripts/eco/frozen_except.py``, ``signoff/honolulu_tme_common.toml``,
  ``signoff/honolulu_tme_eco.toml`` and ``signoff/honolulu_tme_eco_frozen.toml``: the sign-off
  configuration of the top after the ECO, with its ``[frozen]`` table.

At 7dd7fc6, ``make eco-sources eco-design eco-synth`` builds the patched copy and its netlist, ``make
eco-cones eco-top`` runs the stage on the routed release 1.1 top, and ``make signoff`` signs off the
port and the top after the ECO. The run of release 1.2 is in ``runs/eco_swap_max.rst``.
