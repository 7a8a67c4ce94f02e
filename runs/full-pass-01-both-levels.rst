Full pass at both levels
========================

This pass took both levels through scan, clock trees, routing, an ECO,
fill and GDS at full size and judged them with a whole sign-off run each,
in every mode at the slow and fast corners, and with the project's own
checks on the same layouts. It followed the record "Top, BCID copies and
MBIST result registers", whose layout missed setup by 0.798 ns on the
top's MBIST compare.

Changes
-------

- RTL: each of the top's MBIST compares is registered beside its bank,
  and its result joins the fail flags a cycle later (2,823 cycles). The
  partition keeps the direct compare. This is the last RTL change before
  the freeze (record "RTL freeze").
- Flow estimates: Metal3 and Metal5 capacitance at the extracted median
  (0.22 fF/um, the platform gives 0.086 on Metal5) and the kit's cut
  resistance (20 ohm on Via1 to Via4, the platform gives 2), so that
  repair sees the strip's long nets as sign-off does.
- Ports: every top port but the front-end stubs gets a buffer, scan ports
  included. A diode stands beside each partition input that the strip
  drives.
- Grid: the supply taps are 20 um wide and feed a TopMetal1 piece of
  their width up to the lowest mesh strap of their rail. Before, each
  tap's current passed one 4 um strap and its few vias, 0.7 ohm a tap,
  and the project's IR script read 2.74% for VDD (both levels, 1.25 times
  the load). Rail vias stand under every second strap.
- Clock: an H-tree from the clock port to the partitions' phase gates,
  which moved beside their partitions' clock pins, replaces the tree
  builder's branches to those gates. Each gate drives its partition's
  clock pin through one buffer. The hold margin of repair is 0.04 ns.
- ECO: after detailed routing the top is extracted with the kit's cut
  resistance, repaired against slew and capacitance, and the changed nets
  are routed again. One net that setup repair had left on an inverter,
  2.567 ns of slew against 2.507, gets a buffer.

Sign-off
--------

P5 is the partition at commit 30e4fc5, S3 the top before the H-tree and
the ECO (commit 5475314), S4 the top at commit 4646968. P5 and S4 were
run with ``--record``, and their figures are in ``runs/signoff.csv``.

=============================  ===============  ===============  ===============
Figure                         P5 partition     S3 top           S4 top
=============================  ===============  ===============  ===============
verdict                        PASS             FAIL             OPEN
worst setup, all modes          +0.282 ns        +0.457 ns        +0.619 ns
worst hold, all modes           +0.089 ns        +0.003 ns        +0.039 ns
clock skew / latency            0.118 /          0.275 /          0.340 /
(sign-off, port registers)      1.212 ns         2.396 ns         2.449 ns
static IR drop, workload        0.050%           0.626%           0.632%
DRC / LVS                       0 / pass         0 / pass         0 / pass
router violations              0                0                0
cell area                      355,236 um2      647,538 um2      651,830 um2
power, workload                34.4 mW          171.2 mW         171.8 mW
mutants caught                 28 of 30         26 of 30         26 of 30
=============================  ===============  ===============  ===============

S3 failed on two pending rows that no longer failed (slack and record,
which had listed the misses of the earlier layout) and left one slew
item open: the net that the ECO now repairs. S4 gave SIGNOFF OPEN: every
check passed except electrical, whose only open item is the port-buffer
count of the 2,048 front-end ports. Sign-off reads each partition as its timing view
and does not see the buffer behind each front-end pin, so the item stands
in ``signoff/pending`` with a tool reason, and ``make front-end-buffers``
follows each port through both netlists to its buffer instead (pass).

Project checks on the S4 layouts
--------------------------------

===================  =========  ==============================================
Check                Result     Figures
===================  =========  ==============================================
flat-timing          pass       worst setup +0.128 ns (shift and capture, slow),
                                worst hold +0.028 ns (func, fast); no net
                                without parasitics
clock-tree           pass       skew 0.460 ns, insertion delay 2.475 ns
                                (targets 0.8 and 5.1 ns); partitions' registers
                                2.016 to 2.257 ns, top's 2.132 to 2.475 ns
hold-buffers         pass       788 cells, 1.65% of the top's cell area
front-end-buffers    pass       2,048 ports, each on one partition pin; 32 bits
                                a partition are unread
ir-drop              pass       VDD 1.136%, VSS 0.970% at 1.25 times the
                                workload, both levels added (limit 2%)
tm2-spacing          pass       no pair of TopMetal2 lines closer than 5 um
scan-shift           pass       25 chains of the final netlists
four-state           pass       no control output unknown after reset
handoff              pass       15 views and a manifest
===================  =========  ==============================================

Each check's ``-bad`` target rejected its broken input in this pass.

Review runs
-----------

- R5 (``scan_en`` into partition 2 within phase 2's skew window): timing
  in shift and capture passes at both corners in S4 and in the flat
  timing, and the scan shift simulation of the final netlists passes
  across changes from shift to capture.
- R6 (hold at the macro pins): setup and hold into every macro pin pass
  at both corners in P5 and S4 with the banks and latency buffers on the
  falling edge, and hold buffers are 1.65% of the top's cell area.
- R9 (equal H-tree branches): the H-tree's branches are equal in length;
  the flat clock-tree check gives 0.460 ns of skew over both levels. The
  partitions' registers differ by up to 0.125 ns between partitions, from
  the branches' routes.

Rebuild from a clean checkout
-----------------------------

``make signoff`` ran in a fresh clone of commit dafa4f7 with an empty
build folder (run M1): it built both levels to GDS, ran both whole
sign-offs and then every project check and its ``-bad`` target. All 24
steps passed in 54 minutes at 8 threads: the partition gave SIGNOFF
PASS, the top SIGNOFF OPEN with the same open item as S4, and every
record check stayed within 2% of ``runs/signoff.csv``. The final
netlists of both levels were identical to those of P5 and S4.

What was not done
-----------------

- The hold-buffer share of the partition (1.93% of its cell area in P5)
  was not checked by ``make hold-buffers`` in this pass; the target
  checks both levels from the next commit on.
- The drawn outline is not the one that 66% gives (specification,
  section "Floorplan"): the strip is at 79% and the partitions at 61%.
- The shift load's activity is 0.5 transitions a shift cycle on every
  net, not a simulated pattern set.
