Trial metal-only change
=======================

Before release 1.3 is made, its base is shown to take a change in metal
and via masks alone. ``make trial`` makes the change on the routed top of
run N2 (commit a577494), and run N3 is the trial's whole sign-off with
``signoff/rdo_top_trial.toml``. The trial is not released and makes no
hand-off view.

The change
----------

Revision bit 0 moves from its ``sg13g2_tielo`` to the ``sg13g2_tiehi``
beside it, so ID reads 0x52444F03, and one spare ``sg13g2_and2_1`` is
wired into a net of the fast command decoder with its second input on
its cluster's tie-high, so the function stays the base's. The script
takes the cluster nearest to the centre of the decoder's 82 cells and,
of the decoder's 40 signal nets with sinks and no clock or scan pin, the
38 with no wiring on Metal4 or above; of these the net nearest to the
cluster.

=========================  ===================================================
Item                       Trial
=========================  ===================================================
cluster                    11, its and2 37.6 um from the decoder's centre
decoder net                ``_03003_`` (``u_fast_command.cross_bcid[11]``'s
                           Q_N), three sinks
sink taken over            ``_14478_/B``, 31.7 um from the and2
cells used                 ``spare_11_and2`` (A on ``_03003_``, B on
                           ``spare_11_hi``, X on the new net
                           ``spare_11_and2_x``); bit 0's gate, its A moved to
                           ``level_high``
nets changed               ``_03003_``, ``spare_11_and2_x``, ``spare_11_lo``,
                           ``spare_11_hi``, bit 0's ``level_low`` and
                           ``level_high``
cells added, moved,        none
removed
=========================  ===================================================

The six nets were routed in a session of their own from the patched DEF,
in which the other 29,140 nets were held as special wiring (589,883
shapes) with obstructions that keep the clock tree's non-default spacing.
On Metal2 and Metal3 alone one violation was left on a changed net: bit
0's new wire at the gate's pin, which the held wiring walls in. A second
pass that may use Metal1 routed it clean. The wiring was spliced into
the patched DEF, the database took it, and the final DEF equals the
spliced one. Shapes against the base, by layer:

=========  =====  =======
Layer      Added  Removed
=========  =====  =======
Metal1     1      0
Via1       9      6
Metal2     30     15
Via2       16     8
Metal3     11     9
Via3 up    0      0
=========  =====  =======

No component line of the DEF differs, and no net but the six.

Timing
------

Slack through the sink taken over, at the slow corner with sign-off's
extraction of each layout (``report_checks -through _14478_/B``): setup
+5.03 ns before and +4.84 ns after, hold +0.58 ns and +0.74 ns. Sign-off's
slack check passed all 72 items of the trial (every mode and corner);
its worst figures were not written, since the run was stopped (below).

Sign-off
--------

Run N3, the trial's whole sign-off at commit 4e1c424, was run beside the
scan-shift and four-state simulations and stopped after 2 h 13 min in the
kit's extra DRC rules, so it gave no verdict. Of its groups, frozen (13
of 13 items: ports, pins, pin order, outline, the same cells in the same
places, and every shape on Via3 to TopMetal2 against N2's routed DEF),
bench (16 of 16, the patched bench on the patched RTL), gatesim (24 of
24, on the patched RTL's netlist and the trial's), rtl, coverage,
mutants (27 of 30 and 18 of 20, the same survivors), power, IR drop,
slack, electrical, crossings, structure, routing and antenna passed.
Two failed:

- lvs: ``inside/rdo_partition: nothing shows that this macro is clean``.
  Sign-off wants the partition signed off on the same GDS and RTL, and
  the trial's RTL is the patched copy, whose package (read by the
  partition too) holds the ID. The trial now signs the partition off
  first on the patched copy (``signoff/rdo_partition.toml`` with
  ``-D partition_design``) and names that report in the trial's
  configuration.
- equiv: ``6309 of 6417 registers' next states differ from the
  synthesised netlist``, with ABC run as ``&fraig -x -C 100; &sat -a -z
  -C 100``. Release 1.2's first ``--release`` run of the top failed with
  the same count on netlists that other runs proved equal, also under
  load. The cause is not known; the trial's equivalence with the patched
  RTL is therefore not shown yet.

The trial is to be signed off again whole, alone on the machine, with
the partition's run ahead of it (``make trial``).

Not checked
-----------

The trial's floorplan check was not run as a gate: cluster 11 is in use,
so it is no longer whole, and 20 cells near it (the first an antenna
diode) lie over 200 um from the next whole cluster, which the check reports as
it must for a layout where a change has used a cluster. The trial makes
no hand-off view and no IR-drop analysis of its own beyond sign-off's.
