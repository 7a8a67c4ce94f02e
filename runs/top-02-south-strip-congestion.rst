Top, congestion in the south strip
==================================

The trial placement on the planned floorplan overflowed at global route
(record "Top, trial placement on the planned floorplan"). Redone on the
nine-chain netlist (18,513 cells, 6,343 registers), the planned floorplan
gave 70,008 tracks of overflow, 337% at the worst gcell and 5.62 m of
wire.

Diagnosis. Almost all of the overflow lay in east-west wiring over the
middle banks (x from about 1,100 to 3,550 um), where Metal3 and Metal5
are the only east-west layers left and only Metal5 crosses a bank. About
870 nets longer than 200 um crossed the strip's centre, against about 730
derated east-west tracks above the banks. The banks covered the lower
half of the strip exactly under partitions 1 and 2, where their slot
bits, the packer, the trigger and about 100,000 um2 of derandomizer logic
wanted to sit (about 130% of the room), so partition 2's slot bits were
pushed under partition 3 (9% under their own partition) and partition
1's under their neighbours (29%). The derandomizer's own nets (write and
MBIST data to every bank, read data back) crossed every cut along the
bank row with 170 to 350 tracks.

Fixes, each compared over three placement seeds:

================================================  ==============================
Change                                            Overflow without it
================================================  ==============================
banks in pairs at the ends of the strip           about 70,000
40 um inside each pair, no rows there             441 to 832 with abutted banks
macro placer's soft blockages removed             7,242 instead of 4,173
read logic of partitions 0 and 3 fenced until     4,321 to 6,298
resize
rail via stacks on every fourth strap             288 to 393
routing reserve Metal3 0.2, Metal5 0.05           4,496 to 5,647
================================================  ==============================

Fencing all four partitions (856 to 2,834) or partitions 1 and 2 (567 to
2,103) was worse, because the fences keep out clock and repair buffers
too. A density of 0.75, routability targets of 0.8 and 0.9, more reserve
on Metal2 and Metal3, and thinner rail vias gave nothing beyond the seed
noise.

======================================  ================  =================
Figure                                  Banks in middle   Pairs at the ends
======================================  ================  =================
global-route overflow                   70,008            46 (33 at first)
worst gcell                             337%              117%
global-route wirelength                 5.62 m            4.41 m
detailed route                          not reached       0 violations
slot bits under own partition, p0-p3    39/29/9/95%       98/58/100/99%
placed WNS / TNS (slow)                 --                -0.06 / -0.31 ns
routed setup WNS / TNS (slow)           --                -0.25 / -0.41 ns
routed hold WNS (slow / fast)           --                +0.14 / +0.05 ns
hold buffers                            1,062 at the tree 2,990 (5.2% of
                                                          cell area)
======================================  ================  =================

The remaining 46 tracks lie on gcell edges that still have free raw
tracks, and detailed routing closed them. The three routed setup misses
are the column fetch's return (``fetch_record[8]``, ``fetch_record[5]``)
and a bank address register, over about 2 mm. The hold buffers, 2,376 of
which protect slot flops (1,357 on data from ``lb_rdata`` and 1,219 on
scan hops between flops of different slot clock gates), are far over the
2% target; that is open.

Not run: sign-off, IR drop of the thinner rail vias (estimated by hand at
about 1 mV between the kept stacks), equivalence of this database and
the GDS stages. The partition views used were from the partition's
earlier RTL, whose ports have not changed.
