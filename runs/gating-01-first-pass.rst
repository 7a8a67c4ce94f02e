Clock gating: first pass at both levels
=======================================

This pass took the clock-gated RTL of release 1.2 through both levels'
flows at the outline, partitioning, macro placement, power grid, H-tree
and phase gates of release 1.1.1, and judged them with a whole sign-off
run each and the project's own checks on the same layouts. The RTL is
that of commit 0956647 (record "RTL freeze", section "Release 1.2"), the
flow that of commit 5a6e696. Sign-off runs G1 (partition) and G2 (top)
were made with ``--record``; their figures are in ``runs/signoff.csv``.

RTL
---

The partition has 81 clock gates over 1,528 of its 3,182 flops: one per
pixel counter (64), the column masks and windows (12), the register bus
read data (1) and the latency buffers' read data towards the top (4).
The top has 54 new gates over 1,406 flops beside the event buffer's four
slot gates and the five phase gates. The specification, section "Clock
gating", lists them. Every gate's enable is its group's load condition in
the same cycle or reset; its test enable is the level's ``scan_en``.

Flow changes
------------

Each change below was made after reading the paths or reports named, and
the figures are those of the layouts before and after it.

- Partition hold margin. With the kit's via resistance in the partition's
  flow (``flow/common/via_rc.tcl``), hold repair grew: on the gated RTL,
  633 repair cells at 0.1 ns gave 8,333 um2 of hold padding (2.37%),
  nearly all on front-end inputs, whose budget is 0 ns at the mean
  arrival. Repair to 0.05 ns gave 6,490 um2 (1.84%); sign-off then read
  +0.048 ns of hold at the fast corner.
- No repair at global route at the top. The global-route session read the
  event slots 0.36 ns short of hold on the partitions' read data (1,378
  endpoints) and padded 1,400 of them, where the extracted layout gave
  such a path +0.325 ns without its buffer. The top's hold padding was
  3.76% to 4.44%. With ``SKIP_INCREMENTAL_REPAIR`` the routed ECO repairs
  on the extracted layout: 0.74%.
- Buffers ahead of the top's own tree. The gates lengthened the top's tree
  by about 0.45 ns and the partitions' by 0.3 ns. At the fast corner the
  front-end inputs then missed hold at the partitions' pins by 0.057 ns
  against the partitions' timing views (``fe_data[370]`` into partition
  0, the reference register of the input delay a trigger queue entry at
  1.238 ns, the partition's clock pin at 0.665 ns and its view's hold
  time 0.618 ns). Two buffers ahead of the top's tree gained 0.02 ns,
  since the H-tree's branch moved by 0.03 ns between layouts; four left
  +0.051 ns (``HTREE_TOP_STAGES``).
- Tree cells that drive nothing. Under partition 0's phase gate the tree
  builder built an inverter 225 um away and a leaf buffer with no load.
  Their wire slowed partition 0's clock by 0.17 ns against the other
  three (gate output 0.398 ns against 0.285 ns at the slow corner), and
  flat timing read the front-end hold at partition 0 at -0.001 ns. The
  H-tree script removes such cells (7); the front-end hold in flat timing
  is +0.051 ns.
- Scan inputs in the flow's session. Flat timing takes a port's input
  delay at the mean arrival over both levels, up to 0.3 ns before the
  top's own mean, and chain 22's first flop sits on the derandomizer's
  late output-tail branch: flat hold was -0.101 ns at the slow corner on
  ``scan_in[22]``. The flow's own session (test pins free, never read by
  sign-off) gives the scan inputs -0.3 ns of minimum delay, and flat
  timing passes.
- Phase gates' own registers. The retiming flops of ``scan_en`` behind
  partitions 1 to 3's phase gates are the only top registers of those
  phase clocks, so in shift and capture the top takes those partitions'
  front-end inputs against them. They hung on a tree built before the
  four buffers of the top's own tree were added, and the top's sign-off
  missed hold there by 0.022 ns at the fast corner (87 endpoints, the
  worst ``fe_data[882]`` into partition 1). They now take the same four
  buffers; every mode passes (``signoff run --only slack``: setup
  +0.291 ns, hold +0.047 ns).
- Stamps. Every stage after the floorplan reads the constraints again,
  but only the floorplan's stamp held the SDC, so a change to the SDC
  alone stopped there. Each stage's stamp now takes it.

The scan shift simulation first failed on the gated netlists (20,664
errors from partition chain 2 on): its force on each gate's ``GATE`` pin
forced the whole net, which at the latency buffers' read-data gates is
the ``read_pending`` register's own output, and that register stands in
the chain. The enable is now forced inside the cell, and the shift
passes with 382 gates held.

Sign-off
--------

============================  ===============  ===============  ===============  ===============
Figure                        release 1.1.1    G1 partition     release 1.1.1    G2 top
                              partition                         top
============================  ===============  ===============  ===============  ===============
power at the workload         33.80 mW         23.76 mW         169.73 mW        121.0 mW
                                                                (block)          (block)
sequential / clock network    21.68 / 7.34 mW  13.59 / 5.42 mW  21.12 / 9.63 mW  13.88 / 8.87 mW
(the level's own cells)
cell area                     354,817 um2      353,472 um2      651,607 um2      628,064 um2
utilization                   67.1%            67.0%            64.9% (strip)    63.3% (strip)
worst setup, all modes        +0.270 ns        +0.492 ns        +0.819 ns        +0.291 ns
worst hold, all modes         +0.079 ns        +0.048 ns        +0.045 ns        +0.047 ns
mutants caught, all drawn     28 of 30         25 of 30         29 of 30         27 of 30
============================  ===============  ===============  ===============  ===============

G2 passed every group but levels, which reads G1's verdict; G1 was run
before the partition's mutant row stood in ``signoff/pending``, and with
it the partition says SIGNOFF OPEN and the top's levels then leave the
top open. The top's power goal (at most 136 mW) passed.

G1 passed every group but the mutants: 25 of 30 drawn caught, one under
the bar of 26, listed in ``signoff/pending``. Three survivors come from
the counter gates: 5, the clock pin of one counter's gate inverted, so
that the counter moves half a cycle early, seen only by a read in that
cycle; 10 and 11, the saturation of one particular counter, which the
system bench never fills. The lane bench (``make units``) catches all
three; the sign-off's bench runs stay those of release 1.1.1. 7 and 27
are release 1.1.1's survivors 6 and 26. The top's figure comes from its
own instances (25.98 mW, the derandomizer's four banks included) and the
four partitions at G1's 23.76 mW each.

Cell area fell little: the enable multiplexers went, but 81 gates, the
trees below them and their hold repair came in at the partition, and at
the top the four buffers ahead of its tree and the phase gates' buffers.

Flow against sign-off
---------------------

``make flow-slack`` times each level's final database with the flow's own
extraction, which now takes the kit's via resistance at both levels, one
mode and corner a session, beside G1's and G2's figures (ns):

=============  =============  =============  =============  ===============  =============  ==============
level          mode           corner         setup, flow    setup, sign-off  hold, flow     hold, sign-off
=============  =============  =============  =============  ===============  =============  ==============
rdo_partition  func           slow           +0.604         +0.492           +0.189         +0.198
rdo_partition  func           typ            +1.262         +1.251           +0.092         +0.107
rdo_partition  func           fast           +1.611         +1.667           +0.051         +0.048
rdo_partition  shift          slow           +0.604         +0.492           +0.189         +0.198
rdo_partition  shift          typ            +1.262         +1.251           +0.092         +0.107
rdo_partition  shift          fast           +1.611         +1.667           +0.051         +0.048
rdo_partition  capture        slow           +0.604         +0.492           +0.189         +0.198
rdo_partition  capture        typ            +1.262         +1.251           +0.092         +0.107
rdo_partition  capture        fast           +1.611         +1.667           +0.051         +0.048
rdo_top        func           slow           +0.402         +0.291           +0.191         +0.190
rdo_top        func           typ            +1.603         +1.614           +0.099         +0.097
rdo_top        func           fast           +1.950         +1.993           +0.049         +0.047
rdo_top        shift          slow           +0.647         +0.304           +0.191         +0.190
rdo_top        shift          typ            +1.821         +1.842           +0.099         +0.097
rdo_top        shift          fast           +2.220         +2.256           +0.049         +0.047
rdo_top        capture        slow           +0.647         +0.304           +0.191         +0.190
rdo_top        capture        typ            +1.821         +1.842           +0.099         +0.097
rdo_top        capture        fast           +2.220         +2.256           +0.049         +0.047
=============  =============  =============  =============  ===============  =============  ==============

Hold agrees within 0.015 ns. Setup at the slow corner reads up to
0.343 ns better in the flow: sign-off takes 1.12 times the extracted
capacitance there, and the flow's extraction is nominal.

Project checks
--------------

On the same layouts: flat timing passes in every mode at both corners
(setup +0.173 ns, hold +0.039 ns; front-end hold +0.051 ns at the fast
corner), skew 0.592 ns and insertion 3.236 ns over both levels at the
slow corner, hold padding 1.84% (partition), 1.86% (top) and 1.85%
(block), IR drop 1.066% (VDD) and 0.899% (VSS) at 1.25 times the heavier
load, now the shift load with all gates open, the scan shift through all
25 chains with the functional enables low, four-state simulation,
floorplan and band, density, GDS repeat and the hand-off read-back.
``make fill-timing`` failed only because ``runs/signoff.csv`` still held
release 1.1.1's top figures at the time; G2 records the new ones.

Clean clone
-----------

In a clean clone of commit 089f82a with an empty build folder and the
locked files beside it, ``make signoff`` rebuilt both levels at 8 threads
to the same GDS byte for byte (partition 7bf3bb5b..., top 531f097f...) and
its whole sign-off runs gave SIGNOFF OPEN at both levels: the partition
with 29 groups passed and its mutant bar open, the top with 30 passed and
its levels open on the partition's verdict. Both runs' figures matched
``runs/signoff.csv`` (record passed): 23.76 mW and 121.0 mW, setup
+0.492 and +0.291 ns, hold +0.048 and +0.047 ns. All 38 steps of ``make
signoff`` passed, in 111 minutes beside other runs: the sign-off runs
(their OPEN verdicts pass a step), the flow against sign-off slack, the
hand-off and its read-back, every project check and every bad case,
``counter-gate-bad`` and ``bench-bad`` among them.

The kit's LVS deck with the SRAM macros blanked (``make
lvs-kit-blackbox``) matched the partition's GDS (7bf3bb5b...: 51
circuits, 420 devices, 21,835 nets, 17,452 instances, 1,464 pins). The
top's run, on GDS 531f097f..., takes about two hours on one core and had
not finished when this record was written.

No ``signoff run --release`` was made: with the partition's mutant row
open, neither level can pass one.

What failed or went unchecked
-----------------------------

- The partition's mutants, as above.
- The top's floorplan reads 8 unconstrained endpoints, the partitions'
  ``rst_n`` and ``test_mode`` pins: the gates' reset term brings both to
  clock-gate enables through the test-mode reset bypass, so the
  partition's timing view keeps setup arcs on them instead of recovery
  and removal. The flow gate waives it (``signoff/pending``); sign-off's
  check of constrained endpoints passes at the top.
- The strip's utilization is 63.3% at the kept outline, at the edge of
  the floorplan check's 66% within 3 points.
- The top's LVS in the kit's deck, as above.
