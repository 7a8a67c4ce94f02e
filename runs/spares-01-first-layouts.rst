Spare cells: first layouts
==========================

Release 1.3 builds both levels again from the RTL at release 1.2's
outline, partitioning, macro placement, power grid, H-tree, phase gates,
clock gates and band, with spare clusters at both levels and the
revision bits of ``ID[7:0]`` in tie-cell pairs (specification, section
"Spare cells and revision"). Runs N1 and N2 are the whole sign-off runs
of the first layouts with spares, at commit a577494 with the layouts
built at 8 threads, run with ``--record``. Both gave SIGNOFF PASS.

The tree moved
--------------

The first build with spares padded 2.34% of the partition's cell area
for hold, against release 1.2's 1.84%, though the lanes' own share was
unchanged. The clusters sit in the rows that the lanes and side columns
share with the tree's buffers, and the tree builder came out with a
different tree:

::

    release 1.2   [INFO CTS-0901]  Latency 1695.7 - 1774.1 ps, skew 78.4 ps
    with spares   [INFO CTS-0901]  Latency 1501.4 - 1598.3 ps, skew 96.8 ps

The latency buffers' output registers then launched ``lb_rdata`` about
0.1 ns before the mean clock arrival at the fast corner, where the ports' hold budget is
0 ns, and their padding grew from 94 um2 to 1,270 um2. Three changes
that each left the tree as built did not help: a tighter skew bound
(the built tree was already within it), an extra leaf buffer ahead of
the output registers (the scan paths into them took the padding
instead) and a lower hold margin. Each moved the padding between groups
by several hundred um2 from one build to the next.

The padding came from two steps, not from the tree. The repairs after
the tree and at global route worked on placement estimates, which read
the routed wires short, and the router's hold repair also pads ends that
already meet the margin, against coupling and variation (RSZ-9495). Hold
is now repaired once, in the ECO on the extracted layout, to the margin
and only at ends that miss it. In the partition that took the padding
from 8,254 um2 (2.34% by the rule with spares) to 2,163 um2 (0.62%).

At the top the partitions' registers came 0.19 ns earlier at the slow
corner and about 0.06 ns at the fast one, and the event buffer's slots
took 15,938 um2 of padding on the partitions' read data (10,133 um2 in
release 1.2). One pair of the buffers ahead of the top's own tree came
out, and the top's hold is also repaired once in its ECO. Sign-off read
the read data at +0.009 ns of hold at the slow corner with the ECO's
margin at 0.04 ns, so the top's ECO keeps 0.07 ns, and sign-off reads
+0.054 ns.

Figures
-------

Release 1.2 from its release run M6; release 1.3's first layouts from
N1, N2 and the project's checks on the same layouts.

==========================================  ======================  ======================
Figure                                      Release 1.2 (M6)        First layouts (N1, N2)
==========================================  ======================  ======================
spare clusters, partition / top             none                    24 / 45
spare cells and area, partition             --                      384, 4,572 um2
spare cells and area, top                   --                      720, 8,573 um2
cell area, partition / top (sign-off)       353,472 / 628,064 um2   353,131 / 626,534 um2
utilization, partition / strip              67.0% / 63.3%           67.0% / 63.2%
partition setup / hold                      +0.492 / +0.048 ns      +0.340 / +0.041 ns
top setup / hold                            +0.291 / +0.047 ns      +0.337 / +0.054 ns
flat setup / hold, hand-off netlists        +0.173 / +0.039 ns      +0.592 / +0.028 ns
front-end hold, flat, fast (func; shift)    +0.045; +0.039 ns       +0.034; +0.028 ns
skew / insertion, both levels, slow         0.592 / 3.236 ns        0.740 / 3.014 ns
hold padding, top / partition / block       1.86 / 1.84 / 1.85%     0.36 / 0.62 / 0.54%
IR drop at 1.25x, shift, VDD / VSS          1.066 / 0.899%          1.062 / 0.916%
IR drop at 1.25x, workload, VDD / VSS       0.891 / 0.734%          0.871 / 0.713%
power at the workload, partition / block    23.76 / 121.0 mW        23.57 / 119.70 mW
mutants, partition (drawn / control)        27 of 30 / 18 of 20     27 of 30 / 18 of 20
mutants, top (drawn / control)              27 of 30 / 18 of 20     27 of 30 / 18 of 20
==========================================  ======================  ======================

The survivors are release 1.2's: partition 5, 7, 27 and control 96,
103; top 15, 17, 31 and control 96, 97. Every logic cell in the rows
where clusters stand lies within 121 um (partition) and 142 um (top) of
a whole cluster. The farthest cells elsewhere: the partition's macro
channels 420 um, its pin band 515 um, the top's front-end band 1,136 um.
Five and three whole clusters stand within 200 um of the fast command
decoder and of the register read data.

What failed or is thinner
-------------------------

- The partition's first whole run failed the bench and every group that
  runs it: sign-off gives the bench models of the kit cells that the
  level's own design files instantiate, and the partition's bench list
  did not name ``rdo_revision_bit``. It does now.
- The first IR-drop analysis of the partition's workload stopped on the
  spare flops' open outputs; the register count now leaves spares out.
- The equivalence job's layout comparison passed with the 24 spare
  flops unpaired before the job named them; it now confirms that they
  are exactly the unpaired registers.
- Skew over both levels rose from 0.592 ns to 0.740 ns (limit 0.8 ns),
  since the partitions' trees are shorter, and the front-end hold at
  the fast corner fell to +0.028 ns; both pass. The strip's utilization
  is 63.2%, 0.2 points above the floorplan check's lower edge.
