Release 1.1
===========

Release 1.1 of dormagen-rdo is commit 97281e5. The event's CRC-8 covers
the header, the hit words and the trailer's bits 39:8, and ID reads
0x52444F02 (interface chapter, section "Trailer"). The change was made as
an ECO on the routed top of release 1.0.1 (record "ECO 01"); the
partition is release 1.0.1's, and its sign-off stands. It was built and
judged in a clean clone of that commit with an empty build folder and the
specification's locked files beside it, on this machine, at eight
threads.

What was run
------------

A first release run, at commit 5a88840, passed 27 of the 28 steps of
``make signoff``, the ECO'd top's whole sign-off among them (SIGNOFF
PASS, 53 minutes). The one failure was ``handoff-readback-bad``: make
signoff ran it against the base top's database, while the hand-off was
now the ECO'd top's, so the bad copy was rejected for the ECO's 197 new
and 58 removed cells as well as for its five planted faults, and the
target requires exactly those five. Commit 97281e5 runs it against the
hand-off's own database and changes nothing else; the run was then
repeated in a new clean clone.

1. ``make signoff`` (run M4, 86 minutes): the partition, the
   base top and the ECO'd top built from the RTL, the patches and the
   released layout to GDS, the partition's whole sign-off and the ECO'd
   top's whole sign-off, then the project's checks on the ECO'd top, the
   hand-off from its database, and each check's ``-bad`` target. All
   28 steps passed.
2. ``signoff run --release`` on the partition and then on the ECO'd top
   (``signoff/rdo_top_eco.toml``), with the release bars, where nothing
   may be open. Each was started as soon as ``make signoff`` had signed
   off its level, while the rest of that run's steps went on, and judged
   the layouts that ``make signoff`` had built and signed off. The
   partition's took 13 minutes and the ECO'd top's 28, and both gave
   SIGNOFF PASS.

============================  ==============  =======================================
Run                           Verdict         Figures
============================  ==============  =======================================
partition, whole sign-off     SIGNOFF PASS    setup +0.270 ns, hold +0.079 ns,
                                              die 1.103 mm2
ECO'd top, whole sign-off     SIGNOFF PASS    setup +0.819 ns, hold +0.045 ns,
                                              die 6.034 mm2, 170.08 mW (workload);
                                              197 cells added, 58 removed,
                                              0 resized, 0 moved, 589 nets rerouted
partition, ``--release``      SIGNOFF PASS    the same figures
ECO'd top, ``--release``      SIGNOFF PASS    the same figures, 32 checks passed
============================  ==============  =======================================

The ECO'd top's whole run passed 32 checks, among them lock, frozen
(placement, clock tree, ports, pins, pin order and outline of the
released layout, with the 58 removed cells excepted), equivalence to the
patched RTL, the patched bench on the RTL and on the final netlist,
mutants (29 of 30 and 19 of 20, the survivors of release 1.0), DRC with
the kit's extra rules, LVS, levels (the partition's own run on the same
GDS), its goals (cells removed 58 of 58, added 197 of at most 234, nets
rerouted 589 of at most 1,129) and the record in ``runs/signoff.csv``:

::

    PASS  frozen       7 of 7 items passed, 123 s
            note: placement: frozen.except allows 58 changes
    PASS  drc          3 of 3 items passed, 3004 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS rdo_top-eco: 32 passed; not applicable: rebuilt, faults

The ECO'd database equals the one built in the project's tree, whose
figures the record holds, and the one of the first release run (``6_final.odb`` 5aebec1ea6294225, GDS
badc4af91399e7dc).

Project checks on the ECO'd top
-------------------------------

=========================  =========================================================
Step                       Result
=========================  =========================================================
floorplan, both levels     pass
flat timing                pass; setup +0.488 ns, hold +0.045 ns over every mode
clock tree                 pass; skew 0.310 ns, insertion 2.305 ns (slow)
hold buffers               pass; top 1.50%, partition 1.82% of cell area
IR drop                    pass; VDD 1.392%, VSS 1.109% at 1.25 times the workload
TopMetal2 spacing          pass
scan shift, four-state     pass; the ECO'd netlists give the patched RTL's digest
known answers              pass; 0xF4, header 0x8014190001, trailer 0xC000000166
GDS repeat                 pass; every level's GDS and the ECO'd GDS streamed again
                           are equal
density                    measured; every layer but TopMetal2 needs the chip's fill
hand-off                   pass; 49 files, from the ECO'd database
hand-off read-back         pass; 3 macro sessions, 18 constraint pairs, 4 netlists
                           (28,469 instances at the top, 529 of them diodes), a
                           routed test top with DRC 0
every ``-bad`` target      pass; each broken input was rejected, the ECO's own
                           (cones, bench, known answers, checks) among them
=========================  =========================================================

Checksums
---------

=====================  ================================================================
GDS                    sha256
=====================  ================================================================
partition              5bb04e296ed409800bad948ac2b22f0dddb252e0d95f9e8d938dd8600634b6f1
ECO'd top, partitions  badc4af91399e7dc8688457827f4090714d68eed25176763f9ab52de3b41a80b
and banks merged
=====================  ================================================================

The hand-off's views, from its manifest (``build/handoff/MANIFEST.txt``,
which also lists the constraint files and the IR maps). The partition's
views and netlist are release 1.0.1's, and so is the abstract, whose
pins, obstructions and antenna areas the ECO left as they were.

==========================  ================================================================
View                        sha256
==========================  ================================================================
``rdo_top.gds``             badc4af91399e7dc8688457827f4090714d68eed25176763f9ab52de3b41a80b
``rdo_top.lef``             33d086a370e1960213e8b9640e7e699469e9816e31fef3cee046a24b9804bd94
``rdo_top_slow.lib``        6ee4f77bb4984c8b545dc83412ecc5d982320ac170e172a2e4ff2bdd09f1befe
``rdo_top_typ.lib``         55bb049d3465ff8e252bbdd7a72acdefa840f4fa64f740b9c1b266edc26d435b
``rdo_top_fast.lib``        17975bcee734e28ee1aef4482da0b7a7df1db60222790da9c41f66b7085aeb51
``rdo_partition_slow.lib``  733aa3ef36db5acda32eac0c4468a5c1d9c3b23da9c8d134bdeb8a25e83bf1da
``rdo_partition_typ.lib``   39ebc6821e51726d9b99f5ec1f78821a517abbda2c201f7a11c9e82523c53913
``rdo_partition_fast.lib``  5fc1d842fe3aa9247536f89c78b9370da21c8947a4bf56fbd976b76b05164916
``rdo_top.v``               28109a56143882a54c37e3c80538c71511d85fd94935ffa79052bdd45f5e42d0
``rdo_top.lvs.v``           e16b4064eb0886dff6e8a2db326371d531242db9731647a7038622a97817ccbe
``rdo_partition.v``         252cd8c8ab9d0c62994a0a9d119099e00e32c2f93d16e418ff800b1bc1441467
``rdo_partition.lvs.v``     dfbfd404c111fc956ddb637228b0f91f2ba9b2eba0127398582f336fcfe7a5e5
``rdo_top.spef``            e85a8acad96fd4fd8769755c0cba94380bc2b5cf984fff77287215a80bae12e8
``rdo_partition.spef``      ab1161b736824745d7386280505a35d88db76ba6a191c960e024b1ea3a2ff94c
==========================  ================================================================

What was not run
----------------

- The base top of release 1.0.1 was built in this run, since the ECO
  starts from it, but not signed off again; its sign-off is release
  1.0.1's.
- The release runs left out the kit's extra DRC rules, as they do for a
  design of over 10,000 cells. The whole runs in ``make signoff`` ran them
  on the same GDS and passed.
- Sign-off's DRC notes that metal density was not checked; ``make
  density`` measured it, and the block leaves fill to the chip.
- The fill cells that the ECO took out (272) and put in (254) are counted
  by the ECO's own log, not by sign-off, whose frozen check counts no
  fill.
- CI (``make ci``) was run in clean clones of 5a88840 (30 steps, 18
  minutes) and 957ac4d (30 steps, 17 minutes), not in this clone.

Still open at the release: the mutant survivors that no test reaches
through the block's ports (README, section "Status").
