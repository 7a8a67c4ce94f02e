Release 1.0
===========

Release 1.0 of dormagen-rdo is commit 0eca5bb. It was built and judged in
a clean clone of that commit with an empty build folder, on this machine,
at eight threads, and both levels are signed off.

What was run
------------

1. ``make signoff`` (run M2, 72 minutes): both levels built from the RTL to
   GDS, the partition's whole sign-off, the top's whole sign-off, then
   every project check on the same layouts and each check's ``-bad``
   target. All 25 steps passed.
2. ``signoff run --release`` on the partition (5 minutes) and then on the
   top (10 minutes), with the release bars, where nothing may be open.
   Both gave SIGNOFF PASS.

==========================  ==============  =======================================
Run                         Verdict         Figures
==========================  ==============  =======================================
partition, whole sign-off   SIGNOFF PASS    setup +0.270 ns, hold +0.079 ns,
                                            die 1.103 mm2
top, whole sign-off         SIGNOFF PASS    setup +0.848 ns, hold +0.045 ns,
                                            die 6.034 mm2, 170.0 mW (workload)
partition, ``--release``    SIGNOFF PASS    the same figures
top, ``--release``          SIGNOFF PASS    the same figures
==========================  ==============  =======================================

The project's checks on the same layouts:

=========================  =========================================================
Step                       Result
=========================  =========================================================
floorplan, both levels     pass; utilization 67.1% (partition), 66.3% (strip)
flat timing                pass; setup +0.487 ns, hold +0.045 ns over every mode
clock tree                 pass; skew 0.317 ns, insertion 2.307 ns (slow)
hold buffers               pass; top 1.51%, partition 1.82% of cell area
IR drop                    pass; VDD 1.390%, VSS 1.106% at 1.25 times the workload
TopMetal2 spacing          pass
scan shift                 pass; 25 chains, partition chains of 795 flops
four-state                 pass; RTL and both levels' final netlists
hand-off and readback      pass; record "Hand-off readback"
every ``-bad`` target      pass; each broken input was rejected
=========================  =========================================================

Here is sign-off's own summary of the top's release run:

::

    PASS  lvs          11 of 11 items passed, 508 s
    PASS  drc          3 of 3 items passed, 531 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS rdo_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

What was not run
----------------

- The lock check was not applicable in the clone, which has no
  specification lock beside it. ``signoff lock`` in the project's own tree
  gave LOCK PASS for the same locked files.
- Both release runs left out the kit's extra DRC rules, as they do for a
  design of over 10,000 cells. The whole sign-off runs in ``make signoff``
  ran them on the same GDS and passed (the top's DRC took 2,366 s).
- Sign-off's DRC notes that metal density was not checked, at both levels
  and in every run; the block has no fill of its own beyond the fill
  cells.
- The figures of the top's record were taken from the final layout by a
  run of sign-off's figure groups (run S6), since its whole run was
  stopped in DRC. Both release runs then matched them within the record's
  2%.
- The hand-off's test top is placed but not routed, and the merged GDS
  was compared with its parts, not run through DRC or LVS a second time.
  CI (``make ci``) was run on the project's tree, not in this clone.

Still open at the release: the mutant survivors that no test reaches
through the block's ports (README, section "Status").
