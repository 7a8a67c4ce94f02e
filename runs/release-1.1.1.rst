Release 1.1.1
=============

Release 1.1.1 of dormagen-rdo is commit d8235ee. Its top is release 1.1's
with the front-end band's 1,920 delay cells resized to the smallest
buffer by a second ECO on the routed top (record "ECO 02"); the partition's
layout and the RTL are release 1.1's. The release corrects what a reading
of release 1.1 found: hold padding is counted by what each cell does, the
1.1 bench checks OCCUPANCY's 1,027 words and takes the packer's wait
before a header, each level has a SPICE netlist for LVS, density covers
Activ and GatPoly, both levels are timed with metal fill, flat timing
reads the hand-off netlists, and the routed read-back's pin-reach check is
seen to fail by itself. It was built and judged in a clean clone of that
commit with an empty build folder and the specification's locked files
beside it, on this machine, at eight threads.

What was run
------------

1. ``make signoff`` (run M5, 88 minutes): the partition, the base top and the
   tops of both ECOs built from the RTL, the patches and the released
   layouts to GDS, the partition's whole sign-off and the whole sign-off of
   the second ECO's top, then the hand-off from its database, the
   project's checks, the band measurement, the timing with fill, and each
   check's ``-bad`` target. All 33 steps passed.
2. ``signoff run --release`` on the partition and then on the released top
   (``signoff/rdo_top_eco2.toml``), each started as soon as ``make
   signoff`` had signed off its level, while the rest of that run's steps
   went on. The partition's took 14 minutes and the released top's 41,
   and both gave SIGNOFF PASS.
3. ``make lvs-kit``, ``lvs-kit-blackbox`` and ``lvs-kit-bad`` in the
   project's tree at commit d8235ee, on the same GDS (equal checksums),
   each level's runs side by side, since each runs on one core.
   The results are below.

============================  ==============  =======================================
Run                           Verdict         Figures
============================  ==============  =======================================
partition, whole sign-off     SIGNOFF PASS    setup +0.270 ns, hold +0.079 ns,
                                              die 1.103 mm2, 33.80 mW
released top, whole sign-off  SIGNOFF PASS    setup +0.819 ns, hold +0.045 ns,
                                              die 6.034 mm2, 169.73 mW (workload);
                                              0 cells added, 0 removed, 1,920
                                              resized, 1,920 moved, 3,840 nets
                                              rerouted
partition, ``--release``      SIGNOFF PASS    the same figures
released top, ``--release``   SIGNOFF PASS    the same figures
============================  ==============  =======================================

The released top's whole run passed 32 checks, among them lock, frozen
(netlist, logic, placement, clock tree, ports, pins, pin order and outline
of release 1.1's layout, with the 1,920 band buffers excepted), equivalence
to the synthesized netlist and to the patched RTL, the patched bench on
the RTL and on the final netlist, mutants (29 of 30 and 19 of 20, the
survivors of release 1.1), DRC with the kit's extra rules, LVS, levels,
its goals and the record in ``runs/signoff.csv``:

::

    PASS  frozen       9 of 9 items passed, 179 s
            note: placement: frozen.except allows 1920 changes
            note: netlist: frozen.except allows 1920 changes
    PASS  equiv        6 of 6 items passed, 2254 s
    PASS  drc          3 of 3 items passed, 2635 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS rdo_top-eco2: 32 passed; not applicable: rebuilt, faults

The released database equals the one built in the project's tree, whose
figures the record holds (``6_final.odb`` 4b389470b2d50be1, GDS
bdab48e46c4650e7); the first ECO's and the partition's GDS equal release
1.1's.

Hold padding
------------

By the rule of the chapter "Test", section "Hold padding", from ``make
eco-checks`` in the release run:

=========================  ===========  ==================  ===============
Level                      Cell area    Hold padding        Share
=========================  ===========  ==================  ===============
top                        651,607 um2  10,295 um2          1.58%
partition                  354,817 um2  6,485 um2           1.83%
block (top, 4 partitions)  2,070,875    36,234 um2          1.75%
                           um2
=========================  ===========  ==================  ===============

At the top, 10,016 um2 come from 828 cells of hold repair and 279 um2 from
33 delay cells that stand as port buffers, counted beyond the smallest
buffer; the band's 1,920 buffers count nothing. In the partition 6,470
um2 come from 560 cells of hold repair and 15 um2 from two port buffers.
Release 1.1 read 3.64% at the top and 2.41% over the block by the same
rule, the band's delay cells taking 13,939 um2 of it.

Flat timing before and after
----------------------------

Flat timing now reads the hand-off netlists with their antenna diodes and
the hand-off's parasitics. On the released layouts:

================================  ===============  ===============
Netlists                          Worst setup      Worst hold
================================  ===============  ===============
the flow's (before)               +0.488 ns        +0.045 ns
the hand-off's (after)            +0.483 ns        +0.045 ns
================================  ===============  ===============

The worst front-end hold is +0.062 ns (func) and +0.069 ns (shift and
capture) at the fast corner, with no front-end endpoint missing hold.

Project checks on the released top
----------------------------------

=========================  =========================================================
Step                       Result
=========================  =========================================================
floorplan, both levels     pass; the strip at 64.9%, the band with 1,920 buffers
                           and 128 ties under their ports
flat timing                pass; setup +0.483 ns, hold +0.045 ns over every mode
clock tree                 pass; skew 0.310 ns, insertion 2.305 ns (slow)
hold padding               pass; top 1.58%, partition 1.83%, block 1.75%
IR drop                    pass; VDD 1.289%, VSS 1.054% at 1.25 times the workload
TopMetal2 spacing          pass
scan shift, four-state     pass; the released netlists give the patched RTL's digest
known answers              pass; 0xF4, header 0x8014190001, trailer 0xC000000166
GDS repeat                 pass; every level's GDS and both ECOs' GDS streamed again
                           are equal
density                    measured; Activ 33.77% (lowest window 32.81%), GatPoly
                           21.17%; every layer but GatPoly and TopMetal2 needs the
                           chip's fill
band measurement           worst front-end hold with the band swapped on release
                           1.1's top: +0.063 ns (func), +0.070 ns (shift, capture),
                           no miss
timing with fill           pass; partition setup +0.241 to +0.156 ns, top +0.773 to
                           +0.748 ns with the platform's fill, hold unchanged
hand-off                   pass; from the released database
hand-off read-back         pass; 3 macro sessions, 18 constraint pairs, 4 netlists,
                           a routed test top with DRC 0
every ``-bad`` target      pass; each broken input was rejected, the new hold
                           padding, pin-reach and fill cases among them
=========================  =========================================================

Checksums
---------

=====================  ================================================================
GDS                    sha256
=====================  ================================================================
partition              5bb04e296ed409800bad948ac2b22f0dddb252e0d95f9e8d938dd8600634b6f1
released top,          bdab48e46c4650e739bcb5ee7c4d2375890c7a39c568b4a9f2abfb5835e50234
partitions and banks
merged
=====================  ================================================================

The hand-off's views, from its manifest (``build/handoff/MANIFEST.txt``,
which also lists the constraint files and the IR maps). The partition's
views and netlists are release 1.1's.

==========================  ================================================================
View                        sha256
==========================  ================================================================
``rdo_top.gds``             bdab48e46c4650e739bcb5ee7c4d2375890c7a39c568b4a9f2abfb5835e50234
``rdo_top.lef``             18ddea353d68e54a0adc1450b5316aeac63314f2eb64115f7fb70764a40013fc
``rdo_top_slow.lib``        c7798114d722b2a0274d74cf90adf376e733b52765fbc9350a96239296ee548d
``rdo_top_typ.lib``         7ee67ab1bc8c8a6584172f5a03dbe8cf5235c88bb053d18d735c1d0005f06b92
``rdo_top_fast.lib``        759c350ed6082ac2734aeb2ef2f45597dc6e6e4cf9c92f0dfc8eef474f40a0a1
``rdo_partition_slow.lib``  733aa3ef36db5acda32eac0c4468a5c1d9c3b23da9c8d134bdeb8a25e83bf1da
``rdo_partition_typ.lib``   39ebc6821e51726d9b99f5ec1f78821a517abbda2c201f7a11c9e82523c53913
``rdo_partition_fast.lib``  5fc1d842fe3aa9247536f89c78b9370da21c8947a4bf56fbd976b76b05164916
``rdo_top.v``               2ecaaab512a11d99c0912d1108cd30f3d9059c2fb993dd0d8827dcfdbc87033d
``rdo_top.lvs.v``           921fe5835311726c0395099ac0421a38abc14226edf06fbde16b514f215dd8a1
``rdo_partition.v``         252cd8c8ab9d0c62994a0a9d119099e00e32c2f93d16e418ff800b1bc1441467
``rdo_partition.lvs.v``     dfbfd404c111fc956ddb637228b0f91f2ba9b2eba0127398582f336fcfe7a5e5
``rdo_top.spef``            de711807ef1da3b89fc276f269d0cb364e28cf5ce18d0d39dca52f51d77b7695
``rdo_partition.spef``      ab1161b736824745d7386280505a35d88db76ba6a191c960e024b1ea3a2ff94c
==========================  ================================================================

The SPICE netlists are not part of ``make handoff``; ``make lvs-kit``
writes them into ``build/lvs``: ``rdo_partition.cdl`` f4ec31fc4c716fe6,
``rdo_top.cdl`` 152f231b79794c05.

LVS in the kit's deck
---------------------

==========================  =================  ============================================
Run                         Time, memory       Result
==========================  =================  ============================================
partition, the kit's deck   35 min, 1.13 GB    FAIL: the SRAM macro's leaf cells
                                               ``RSC_IHPSG13_CDLYX1_DUMMY`` and
                                               ``RSC_IHPSG13_WLDRVX8`` differ, so the macro
                                               and the partition were not compared
partition, the deck's copy  33 min, 1.12 GB    PASS: 50 circuits, 398 devices, 22,492 nets,
with the macros blanked                        18,171 instances, 1,460 pins matched
``lvs-kit-bad``, the same   32 min, 1.12 GB    PASS: the swapped netlist was rejected in the
copy                                           partition, naming ``_11393_`` and ``_11395_``
top, the kit's deck         132 min, 2.30 GB   FAIL: the same two cells of the SRAM macros
                                               differ, so the macros, the partitions and
                                               the top were not compared
top, the deck's copy with   130 min, 2.30 GB   PASS: 61 circuits, 510 devices, 60,318
the macros blanked                             nets, 46,640 instances, 3,885 pins matched
==========================  =================  ============================================

``make lvs-kit`` thus ends in FAIL on both levels and ``make
lvs-kit-blackbox`` in PASS on both. The deck's first failure is the kit's
own: the same two cells fail when
the deck runs on the kit's SRAM GDS against the kit's SRAM CDL alone.
Each run spends most of its time in one step of the deck's netlist
clean-up, whose time grows with the square of the number of fill cells,
and runs on one core.

What was not run
----------------

- The base top of release 1.0.1 and the first ECO's top were built in
  this run, since the second ECO starts from them, but not signed off
  again; their sign-off is that of releases 1.0.1 and 1.1.
- The release runs left out the kit's extra DRC rules, as they do for a
  design of over 10,000 cells. The whole runs in ``make signoff`` ran them
  on the same GDS and passed.
- The SPICE netlists' runs in the kit's deck were made in the project's
  tree, not in the release clone, on GDS with the same checksums. The
  kit's deck as installed cannot pass on either level (integration
  notes, "Netlists and antenna areas").
- The kit's front-end filler was run once by hand on copies of the
  layouts, outside ``make``; its figures in the integration notes come
  from that run alone.
- The fill cells that ECO 02 put in (2,048) are counted by the ECO's own
  log, not by sign-off, whose frozen check counts no fill.
- CI (``make ci``) was run in clean clones of 7b0ad66 (32 steps, 20
  minutes), of d8235ee, the release commit (32 steps, 24 minutes at four
  threads), and of 999da0e (32 steps, 21 minutes), not in this clone;
  the commits after d8235ee change documents and the band's picture
  only.

Still open at the release: the mutant survivors that no test reaches
through the block's ports, the kit's LVS deck on the SRAM macros, and the
Activ density that the chip's fill must bring to 35% (README, section
"Status").
