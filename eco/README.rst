Patches of the trial metal-only change
======================================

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
