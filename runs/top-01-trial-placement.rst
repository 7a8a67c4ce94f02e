Top, trial placement on the planned floorplan
=============================================

The top was synthesized with the partitions as black boxes (18,493
cells without partitions and banks, 6,343 registers) and placed on the
planned floorplan: partitions at y = 260 um, the derandomizer banks in
one row in the middle of the south strip, mirrored, with a 60 um gap.

Two things failed.

The top's six scan chains came out at 1,040 flops each, over the 1,000
limit and over the partition's chain length of 772, so stitching stopped
as designed. The trial was placed with the limit raised to 1,100 for
this run only. The top needs nine chains.

Global routing overflowed by 40,996 tracks (Metal3 24,733, Metal5
10,419), with 229% at (2131, 86) um above bank 1 and 9.4% of the die
over 100%. GRT-1285 reported 1,323 nets crossing the edge of the area
above banks 2 and 3 under partition 2, against 970 tracks. The banks take
half the strip's height over its middle 2.4 mm, where the slots of
partitions 1 and 2, the packer and the derandomizer sit, and only Metal5
crosses the banks.

===========================  =============================
Figure                       Value
===========================  =============================
placed WNS, core clock       -0.21 ns (hit scanner)
placed WNS, all paths        -0.55 ns (test_mode through the reset
                             bypass to the reset tree)
placed TNS                   -163.5 ns
hold buffers after the tree  1,099
global-route overflow        40,996 tracks
===========================  =============================

Trials outside the flow: banks at the ends of the strip gave 7,242
tracks of overflow (125% worst), and 830 with less capacity held back
for the detailed router; a placement density of 0.78 or 0.85 gave about
40,000; placement without timing was worse (110,000). The run that
followed is "Top, congestion in the south strip".
