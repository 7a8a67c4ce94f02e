Release 1.0.1
=============

Release 1.0.1 of dormagen-rdo is commit bec85a6. Its layouts are those
of release 1.0, and it changes how the hand-off views are written and
checked: netlists written from the final databases with the antenna
diodes and a second netlist a level with supply pins for LVS, antenna
areas on every signal pin of the abstract, GDS with fixed dates, a
routed read-back of the abstract, flat timing held to the unread ports,
and the integration notes on fill and density. It was built and judged
in a clean clone of that commit with an empty build folder and the
specification's locked files beside it, on this machine, at eight
threads.

What was run
------------

1. ``make signoff`` (run M3, 78 minutes): both levels built from the RTL
   to GDS, the partition's whole sign-off, the top's whole sign-off, then
   every project check on the same layouts and each check's ``-bad``
   target. All 29 steps passed.
2. ``signoff run --release`` on the partition and then on the top, with
   the release bars, where nothing may be open. The partition's took 8
   minutes and the top's 14, and both gave SIGNOFF PASS.

==========================  ==============  =======================================
Run                         Verdict         Figures
==========================  ==============  =======================================
partition, whole sign-off   SIGNOFF PASS    setup +0.270 ns, hold +0.079 ns,
                                            die 1.103 mm2, 33.80 mW
top, whole sign-off         SIGNOFF PASS    setup +0.848 ns, hold +0.045 ns,
                                            die 6.034 mm2, 170.02 mW (workload)
partition, ``--release``    SIGNOFF PASS    the same figures
top, ``--release``          SIGNOFF PASS    the same figures
==========================  ==============  =======================================

Every one of the four runs also passed the lock check against the
specification's locked files, which release 1.0's clone could not run.
Here is sign-off's own summary of the top's release run:

::

    PASS  lvs          11 of 11 items passed, 499 s
    PASS  drc          3 of 3 items passed, 696 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS rdo_top: 31 passed; not applicable: frozen, rebuilt, faults

Same layouts as release 1.0
---------------------------

The final databases, netlists and parasitics of both levels equal those
of release 1.0's release run byte for byte, so every sign-off figure is
unchanged; both runs matched ``runs/signoff.csv`` within the record's 2%.

========================  ================  ================
File                      rdo_partition     rdo_top
========================  ================  ================
``6_final.odb``           6ed2e1e1e2272024  e6bcdbd57fb0b678
``6_final.v``             ce1ed3bea4d93965  f28105e0a43b7790
``6_final.spef``          ab1161b736824745  826879670602f92b
========================  ================  ================

The sums are the first 16 digits of sha256, the same in both release
runs. Only the GDS bytes differ from release 1.0, whose dates were the
time of writing.

Project checks
--------------

=========================  =========================================================
Step                       Result
=========================  =========================================================
floorplan, both levels     pass; utilization 67.1% (partition), 66.3% (strip)
flat timing                pass; setup +0.487 ns, hold +0.045 ns over every mode;
                           130 unconstrained endpoints, all of them unread ports
clock tree                 pass; skew 0.317 ns, insertion 2.307 ns (slow)
hold buffers               pass; top 1.51%, partition 1.82% of cell area
IR drop                    pass; VDD 1.390%, VSS 1.106% at 1.25 times the workload
TopMetal2 spacing          pass
scan shift, four-state     pass
GDS repeat                 pass; each level's GDS streamed again is equal
density                    measured; every layer but TopMetal2 needs the chip's fill
hand-off                   pass; 49 files
hand-off read-back         pass; 3 macro sessions, 18 constraint pairs, 4 netlists,
                           a routed test top
every ``-bad`` target      pass; each broken input was rejected
=========================  =========================================================

The read-back compared each netlist with its database. The timing
netlists hold 28,330 instances at the top and 18,171 in the partition,
529 and 80 of them antenna diodes that the flow's netlists leave out,
and the timer matched every net and pin of each level's parasitics. The
routed test top reached all 104 pin shapes of its three groups (north
front-end pins, south signal pins, supply taps) with a DRC count of 0,
and the router's antenna check was clean after its cure of two wires of
the test top.

Checksums
---------

GDS streamed twice from each final database (``make gds-repeat``):

=====================  ================================================================
GDS                    sha256
=====================  ================================================================
partition              5bb04e296ed409800bad948ac2b22f0dddb252e0d95f9e8d938dd8600634b6f1
top, partitions and    5ffc1503cbf948989ca7423664adb12a075a09e5bc64be8f8046fed41e223cc8
banks merged
=====================  ================================================================

Both streams gave these sums, and so did the same GDS built in the
project's tree earlier the same day. The hand-off's views, from its
manifest (``build/handoff/MANIFEST.txt``, which also lists the 18
constraint files and the IR maps):

==========================  ================================================================
View                        sha256
==========================  ================================================================
``rdo_top.gds``             5ffc1503cbf948989ca7423664adb12a075a09e5bc64be8f8046fed41e223cc8
``rdo_top.lef``             33d086a370e1960213e8b9640e7e699469e9816e31fef3cee046a24b9804bd94
``rdo_top_slow.lib``        9cbe14c7cf7b87c99f8aeb3e8f8f4a73df711606e9ba70f9a2f0680914c2b060
``rdo_top_typ.lib``         7a5d34a871f6c1cec919f2de3e25a0e6833470c5b7cffbc21616f234f13e5537
``rdo_top_fast.lib``        7a792cbaf01b4591ec7adbb402597a0425d6275f19fa5b503cfd6f0421a146b8
``rdo_partition_slow.lib``  733aa3ef36db5acda32eac0c4468a5c1d9c3b23da9c8d134bdeb8a25e83bf1da
``rdo_partition_typ.lib``   39ebc6821e51726d9b99f5ec1f78821a517abbda2c201f7a11c9e82523c53913
``rdo_partition_fast.lib``  5fc1d842fe3aa9247536f89c78b9370da21c8947a4bf56fbd976b76b05164916
``rdo_top.v``               9cc021eaa95390d8890026877c5da79381278716a3ca889b49237ff0201ab434
``rdo_top.lvs.v``           9d9363ee8141defad700efe21319b47f18cb69696d7c205de82060fb60aeabaa
``rdo_partition.v``         252cd8c8ab9d0c62994a0a9d119099e00e32c2f93d16e418ff800b1bc1441467
``rdo_partition.lvs.v``     dfbfd404c111fc956ddb637228b0f91f2ba9b2eba0127398582f336fcfe7a5e5
``rdo_top.spef``            826879670602f92bb312a508bb7231ee3078f99deccd919d0ee170c477e0409b
``rdo_partition.spef``      ab1161b736824745d7386280505a35d88db76ba6a191c960e024b1ea3a2ff94c
==========================  ================================================================

What was not run
----------------

- The release runs left out the kit's extra DRC rules, as they do for a
  design of over 10,000 cells. The whole runs in ``make signoff`` ran them
  on the same GDS and passed.
- Sign-off's DRC notes that metal density was not checked. ``make
  density`` measured it and found every layer but TopMetal2 below the
  kit's global minimum; the block leaves fill to the chip (integration
  notes, "Metal fill and density").
- No LVS was run on the hand-off's LVS netlists against the merged GDS,
  and the merged GDS was not run through DRC a second time; sign-off ran
  both on the same GDS.
- The pin-reach check of the routed read-back was never seen to fail: a
  pin buried under the obstructions is reported by the router's DRC
  count, which handoff-readback-bad shows.
- CI (``make ci``) was run in a clean clone of a later commit (5a88840),
  where it passed all 30 steps in 18 minutes.

Still open at the release: the mutant survivors that no test reaches
through the block's ports (README, section "Status").
