Partition, one channel a macro
==============================

With a 50 um channel for each macro the partition reached detailed
routing. The RTL was the first full version before commit a1fb6b2 (12,375
cells after synthesis, 3,090 registers), the stock tree builder with the
kit's fanout limit, and the constraints of commit 3d4b2e5.

At placement the only setup failures were on the release of the reset
synchronizer (recovery, WNS -0.12 ns, TNS -1.55 ns). They were met once
the clock tree was built and the SDC was read again, since the
recovery check then sees the real clock arrival at the reset
synchronizer.

==============================  ====================================
Figure                          Value
==============================  ====================================
cells after synthesis           12,375 (3,090 registers)
placed WNS / TNS (slow)         -0.12 / -1.55 ns, reset recovery only
after the tree and repair       setup +0.30 ns, hold +0.10 ns
global-route overflow           none
router DRC violations           0
clock skew / insertion          0.10 ns / 1.06 to 1.16 ns
scan                            3,088 flops in 4 chains of 772
utilization (cells and macros)  59.9% of the core
area                            625,174 um2, of which macros 372,722
run time                        about 40 s on 8 threads
==============================  ====================================

Not checked in this run: IR drop, antennas, DRC and LVS of the GDS, and
timing at the fast corner by sign-off.
