Release 1.2
===========

Release 1.2 of dormagen-rdo is commit 37ba8ce. It keeps the function of
release 1.1.1 (CRC over the trailer, ID 0x52444F02) and lowers the
block's power at the sustained workload from 169.73 mW to 121.0 mW
(goal: at most 136 mW) with clock gates on the register groups that hold
their value in most cycles. Both levels were implemented again from the
RTL frozen at 0956647 (record "RTL freeze", section "Release 1.2") at the
outline, partitioning, macro placement, power grid, H-tree and phase
gates of release 1.1.1 (record "Clock gating: first pass at both
levels"). The system bench's pixels run takes every pixel counter to
0xFFFF (chapter "Test", section "Pixel counters at 0xFFFF"). The release
was built and judged in a clean clone of 37ba8ce with an empty build
folder and the specification's locked files beside it, on this machine,
at eight threads, as run M6.

What was run
------------

1. ``make signoff`` (114 minutes, run M6): both levels built from the RTL
   to GDS, the partition's and the top's whole sign-off runs, then the
   flow against sign-off slack, the floorplan checks, the hand-off and
   its read-back, the project's checks and each check's ``-bad`` target.
   All 39 steps passed.
2. ``signoff run --release`` on the partition and then on the top, each
   started as soon as ``make signoff`` had signed off its level, while the
   rest of that run's steps went on. The partition's took 56 minutes and
   gave SIGNOFF PASS. The top's first release run (39 minutes) gave
   SIGNOFF FAIL on equiv alone (below); run again once ``make signoff``
   had ended, on the same files, it took 31 minutes and gave SIGNOFF
   PASS.
3. ``make lvs-kit-blackbox``, the kit's LVS deck with the SRAM macros
   blanked, in the same clone on the release's GDS, one level at a time
   as each GDS was built (each runs on one core): partition PASS in 19
   minutes, top PASS in 114 minutes.

============================  ==============  =======================================
Run                           Verdict         Figures
============================  ==============  =======================================
partition, whole sign-off     SIGNOFF PASS    30 checks; setup +0.492 ns, hold
                                              +0.048 ns, die 1.103 mm2, 23.76 mW;
                                              mutants 27 of 30, control 18 of 20
top, whole sign-off           SIGNOFF PASS    31 checks; setup +0.291 ns, hold
                                              +0.047 ns, die 6.034 mm2, 121.0 mW
                                              (workload, block); mutants 27 of 30,
                                              control 18 of 20
partition, ``--release``      SIGNOFF PASS    the same figures
top, ``--release``            SIGNOFF PASS    the same figures
============================  ==============  =======================================

The top's first release run failed one item of equiv: "6309 of 6417
registers' next states differ from the synthesised netlist", with
counterexamples. Its inputs were those of the whole run, which had
proved 6,837 of 6,837 registers equal an hour before: the same
synthesized netlist (8f6eeedc...) and the same netlist exported from the
layout (84ef805d...). That run had matched fewer registers (6,417
against 6,837) and ran its final SAT step with a conflict limit of 100
(``&fraig -x -C 100``), where the whole run and the second release run
used 1,000. It ran beside the last steps of ``make signoff`` and the
top's LVS. The second release run, on the quieter machine, proved 6,837
of 6,837 again. Why sign-off chose the smaller limit and matched fewer
registers was not found; the first run's folder was kept
(``build/release/rdo_top-first``).

Both levels were rebuilt to the GDS of the first pass byte for byte
(partition 7bf3bb5b..., top 531f097f...), and every hand-off view equals
the project tree's. Both whole runs passed their record check against
``runs/signoff.csv``, which holds runs G1 and G2.

Excerpts of the release runs' logs (``--release``, the groups named
and the verdict):

::

    rdo_partition --release
    PASS  equiv        6 of 6 items passed, 1413 s
    PASS  drc          3 of 3 items passed, 1462 s
    PASS  lvs          10 of 10 items passed, 1958 s
    PASS  slack        57 of 57 items passed, 2943 s
    PASS  power        3 of 3 items passed, 3003 s
    PASS  mutants      2 of 2 items passed, 3350 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS rdo_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults

    rdo_top --release, first run
    FAIL  equiv        5 of 6 items passed, 2138 s
            fail registers: 6309 of 6417 registers' next states differ from the synthesised netlist: ...
    SIGNOFF FAIL rdo_top (not signed off): 30 passed; failed: equiv; not applicable: frozen, rebuilt, faults

    rdo_top --release, second run
    PASS  slack        72 of 72 items passed, 505 s
    PASS  drc          3 of 3 items passed, 672 s
    PASS  lvs          11 of 11 items passed, 711 s
    PASS  equiv        6 of 6 items passed, 1695 s
    PASS  power        4 of 4 items passed, 1730 s
    PASS  mutants      2 of 2 items passed, 1850 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS rdo_top: 31 passed; not applicable: frozen, rebuilt, faults

The bench
---------

``git diff d8235ee -- tb/rdo_tb_tests.svh`` at the release gives 112 lines
added and 2 removed. The 2 removed lines are not removed by release 1.2:
at d8235ee release 1.1.1's bench stood as release 1.1's file with the
patch ``eco/tb.patch``, which removes those two lines (the ID read
against a named value, and the stalls run's deadline of 300 us) and adds
73, their new forms among them. Against release 1.1.1's bench as it
ran (d8235ee's file with that patch applied, which equals commit
3e92ffa's) the release adds 39 lines and removes or changes none: the
two steps at the end of the pixels run. The twelve runs and their
plusargs are those of release 1.1.1. They took 14.0 s together in the
Verilator build of sign-off's bench (runs V1 and V2), against its 40 s.
``make bench-bad`` still fails on its bad input.

The new steps catch the partition's drawn mutants 10 and 11, which sit in
the saturation of one counter, at both levels' draws:

==================  ===============  ===============  ===============  ===============
Draw                partition,       partition,       top,             top,
                    first pass (G1)  release (M6)     first pass (G2)  release (M6)
==================  ===============  ===============  ===============  ===============
all (bar 26)        25 of 30         27 of 30         27 of 30         27 of 30
control (bar 14)    18 of 20         18 of 20         17 of 20         18 of 20
==================  ===============  ===============  ===============  ===============

Survivors in M6's whole runs: partition 5 (a counter gate's clock pin
inverted: the counter moves half a core cycle early, which the interface
lets a read miss; the lane bench catches it, and ``make counter-gate-bad``
shows that on a lane whose row-3 gate takes the inverted clock), 7 and
27; control 96 and 103. Top 15, 17 and 31; control 96 and 97 (the top's
control 105 of the first pass, a partition counter's bit stuck low, is
now caught). The release runs and runs V1 and V2 (``signoff run --only
bench,coverage,mutants`` at commit 1296c05's bench) gave the same counts
and the same survivors; the top's release run and V2 numbered the
packer survivor 30, where M6's whole run numbered it 31, since the order
of the top's draw and one of its 52 mutants differ between runs (the
survivors do not). Coverage stays 100% of lines and branches at
both levels.

Before and after
----------------

Release 1.1.1's figures are those of its record, except where named.
Release 1.2's come from run M6.

==============================  ===========================  ===========================
Figure                          Release 1.1.1                Release 1.2
==============================  ===========================  ===========================
power at the workload,          33.80 mW                     23.76 mW
partition
  sequential                    21.68 mW                     13.59 mW
  clock network                 7.34 mW                      5.42 mW
  combinational                 1.50 mW                      1.47 mW
  macros (16 SRAMs)             3.28 mW                      3.28 mW
power at the workload, block    169.73 mW                    121.00 mW
  top's sequential              21.12 mW                     13.88 mW
  top's clock network           9.63 mW                      8.87 mW
  top's combinational           3.06 mW                      2.52 mW
  macros (4 partitions,         135.91 mW                    95.73 mW
  4 banks)
cell area, partition / top      354,817 / 651,607 um2        353,472 / 628,064 um2
utilization, partition /        67.1% / 64.9%                67.0% / 63.3%
strip
worst setup, partition / top    +0.270 / +0.819 ns           +0.492 / +0.291 ns
worst hold, partition / top     +0.079 / +0.045 ns           +0.048 / +0.047 ns
skew / insertion, both          0.310 / 2.305 ns             0.592 / 3.236 ns
levels, slow
hold padding, top / partition   1.58% / 1.83% / 1.75%        1.86% / 1.84% / 1.85%
/ block
IR drop at 1.25 times the       VDD 1.289%, VSS 1.054%       VDD 0.891%, VSS 0.734%
workload
IR drop at 1.25 times the       VDD 1.161%, VSS 0.937%       VDD 1.066%, VSS 0.899%
shift load
front-end hold, flat, fast      +0.062 ns (func), +0.069 ns  +0.045 ns (func), +0.039 ns
                                (shift, capture)             (shift, capture)
flat timing, hand-off           setup +0.483, hold +0.045    setup +0.173, hold +0.039
netlists                        ns                           ns
mutants, partition / top        28 / 29 of 30, control 18 /  27 / 27 of 30, control 18 /
                                19 of 20                     18 of 20
==============================  ===========================  ===========================

Power is sign-off's at the workload run, mode func, typical corner, the
top's own groups beside the macros, which are the four partitions and the
derandomizer's four banks (release 1.1.1's groups from record "Power of
release 1.1.1 at the workload, and clock gates"). The IR drop is ``make
ir-drop``'s sum of the top's worst cell pin and the worst partition's,
for the heavier load of each kind; the heavier of the two is now the shift
load with every clock gate open. Release 1.1.1's record gives only its
heavier load, the workload; its shift figures come from the same table of
``make ir-drop`` on release 1.1.1's layouts in the project tree, whose
workload figures equal the record's. The skew over both levels rose
because the tree builder balances gated branches by delaying the whole
tree, within the limits of 0.8 and 5.1 ns.

The front-end hold was given as +0.051 ns at the fast corner in the first
pass's record and README, from a flat timing run before the phase gates'
own registers took their buffers; on the released layouts flat timing
reads +0.045 ns (func) and +0.039 ns (shift and capture), the worst
``fe_data[1394]`` into partition 2, with no front-end miss in any mode.

Project checks
--------------

=========================  =========================================================
Step                       Result
=========================  =========================================================
floorplan, both levels     pass; partition 67.0%, the strip at 63.3%, the band with
                           1,920 buffers and 128 ties under their ports
flow against sign-off      pass; the table of record "Clock gating: first pass at
                           both levels" again
flat timing                pass; setup +0.173 ns, hold +0.039 ns over every mode
clock tree                 pass; skew 0.592 ns, insertion 3.236 ns (slow)
hold padding               pass; top 1.86%, partition 1.84%, block 1.85%
IR drop                    pass; shift VDD 1.066%, VSS 0.899%, workload VDD 0.891%,
                           VSS 0.734%, at 1.25 times
TopMetal2 spacing          pass
scan shift, four-state     pass; 382 gates held through the shift
units, known answers       pass; 13 unit benches
hand-off, read-back        pass
GDS repeat, density,       pass
timing with fill
every ``-bad`` target      pass; ``saturation-bad`` and both lanes of
                           ``counter-gate-bad`` among them
=========================  =========================================================

Checksums
---------

=====================  ================================================================
GDS                    sha256
=====================  ================================================================
partition              7bf3bb5bff0d34d59a7ba275fe6149864e686d376bc6b610c3a2e396322b5650
top, partitions and    531f097f3204dea38b202ad86efd26218121cbe277d83f6ed111b3529fb84280
banks merged
=====================  ================================================================

The hand-off's views, from its manifest, which also lists the
constraint files and the IR maps:

==========================  ================================================================
View                        sha256
==========================  ================================================================
``rdo_top.gds``             531f097f3204dea38b202ad86efd26218121cbe277d83f6ed111b3529fb84280
``rdo_top.lef``             2dbe614fb2cd29d1d965937231ac45f516fed06911b741a15bb9aee5959d2975
``rdo_top_slow.lib``        846f01ac3b1bc9e3393606a146d48963d186c0f80f9d5057be9376a56b131b71
``rdo_top_typ.lib``         b118e6a4fb46e09ee9b228b1ef9c0f2ef579517d57ff1701de5e3f7212d506d9
``rdo_top_fast.lib``        f7a92d53520355be52013c54d481a353d0d602bb3788c0419e0057d402767c68
``rdo_partition_slow.lib``  f0c8e7c728a07caf8ce53cc998dd4ca73f9b897edac2c0228d09093abf5bcab6
``rdo_partition_typ.lib``   7a746ea50bd3a472af100ec36148559c0b50959db39e534941228eccfcdceb03
``rdo_partition_fast.lib``  d978022c31cd6e511cc1f180bcaefd445e96165949f97abfaf7e2345ec00e263
``rdo_top.v``               b94b153e12297a2630aff3af62298427b55a647af71d2fd2bae3faf540e8df83
``rdo_top.lvs.v``           19024a88a95565ffd668ea1d8df40b58c38d4f470422b3bca93ad008771d8ec5
``rdo_partition.v``         9af32435c420a9687616ea0b53230606152242dac62ab6adfbb609f6a29ad7c5
``rdo_partition.lvs.v``     318b19c391eccc88a9affb75ef9ff3f15c5ab72d37e8d2eba13746ac477ef06e
``rdo_top.spef``            5c48110687e34df2259829a1f77ac1b1898add4f74c42f504f6c578ad113d590
``rdo_partition.spef``      62a3e69c4b7fd3d993a0d9429523294130bfe534b40cf54466ed55fef125e4f1
==========================  ================================================================

LVS in the kit's deck
---------------------

``make lvs-kit-blackbox`` in the release clone, the kit's deck with the
SRAM macros blanked:

==========================  =================  ============================================
Level                       Time, memory       Result
==========================  =================  ============================================
partition                   19 min, 1.11 GB    PASS: 51 circuits, 420 devices, 21,835 nets,
                                               17,452 instances, 1,464 pins matched
top                         114 min, 2.24 GB   PASS: 59 circuits, 470 devices, 57,032 nets,
                                               43,269 instances, 3,873 pins matched
==========================  =================  ============================================

What was not run
----------------

- ``make lvs-kit``, the kit's deck with the macros in, was not run: it
  cannot pass on either level as the kit is installed (the SRAM macros do
  not match their own CDL in it; integration notes, "Netlists and
  antenna areas").
- The release runs left out the kit's extra DRC rules, as they do for a
  design of over 10,000 cells. The whole runs in ``make signoff`` ran them
  on the same GDS and passed.
- CI (``make ci``, 29 steps) passed in a clean clone of 472cf94 in 31
  minutes, beside this run; the commits after 37ba8ce change documents
  and the tool notes only.

Still open at the release: the partitions' ``rst_n`` and ``test_mode``
pins, which the flow gate waives at the top's floorplan (integration
notes, "Timing arcs of the reset and test-mode pins"), the mutant
survivors above, the kit's LVS deck on the SRAM macros, and the Activ
density that the chip's fill must bring to 35% (README, section
"Status").
