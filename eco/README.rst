Patches of the trial metal-only change
======================================

The trial was made on the layout of commit e514713 and runs there, where
the makefile includes ``trial.mk`` and ``trial_source.mk`` (``make trial``).
Later layouts do not need it, so those makefiles, the scripts
``flow/rdo_top/trial_*.tcl``, ``scripts/def_splice.py``,
``scripts/def_layers.py`` and ``signoff/rdo_top_trial.toml`` stay in the
tree outside the build and CI.

``make trial-source`` copies ``rtl/``, ``tb/`` and ``model/`` into
``build/trial/src`` and applies these patches on top. The copies on main
stay as they are, and the bench there stays the locked one.

=====================  =========================================================
Patch                  Change
=====================  =========================================================
``revision.patch``     ``ID_VALUE`` of the RTL's package reads 0x52444F03, which
                       moves revision bit 0 from its tie-low to its tie-high
``bench.patch``        the bench expects ID 0x52444F03: the model's ``ID_VALUE``
                       and the literal of the step "top reset values"
=====================  =========================================================

The bench patch has two lines, since the model holds the ID as well as
the step that reads it. ``make trial-bench-bad`` runs sign-off's bench
and gate-level simulation with the revision patch alone, which must fail.
