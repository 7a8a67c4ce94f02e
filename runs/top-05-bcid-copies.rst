Top, BCID copies and MBIST result registers
===========================================

The first whole run of the top (record "Top, first whole sign-off run")
missed setup by 0.678 ns on the expected BCID, broadcast from the
trigger at the centre to each column's BCID compare up to 2.3 mm away
and compared in the same cycle, and by 0.178 ns in the test modes on a
partition's MBIST result into the top's registers.

Two RTL changes followed. The trigger now sends the expected BCID one
cycle ahead of the capture, and the event buffer keeps one registered
copy for each partition's columns, so the compare reads a local
register. The top's registers take the partitions' and the top's MBIST
done and fail bits into input registers first, and ignore done for one
more cycle after a start (9 instead of 8). The bench passes, the top's
mutants catch 26 of 30 and 18 of 20, and the unit benches of the trigger
and registers pass (the registers' bench with the end one cycle later).

The flow was run again to GDS and sign-off judged slack, electrical and
antenna on the new layout (``--only``; IR, DRC and LVS were not rerun).

=====================================  ======================  ======================
Figure                                 First run (S1)          This run (S2)
=====================================  ======================  ======================
worst setup, func, slow                -0.678 ns (BCID         -0.798 ns (top's MBIST
                                       compare)                compare)
failing endpoints / TNS, func, slow    55 / -7.086 ns          44 / -16.4 ns
worst setup, shift and capture, slow   -0.178 ns               -0.093 ns
hold                                   met                     met
slew                                   8 pins over             none over
capacitance, slow                      2 pins over             10 pins over
antenna                                1 net                   3 nets
flow's own worst setup after routing   +0.10 ns                -0.27 ns
=====================================  ======================  ======================

The BCID path is gone from the failing set, but the new layout placed
other long paths worse: the worst is now the top's MBIST compare, whose
bank read data come from both ends of the strip since the banks moved,
and which compares them in the cycle after the wrapper's output
register. The layouts differ from run to run more than these paths
differ, because the flow estimates Metal5 at half the capacitance that
extraction gives (record "Top, hold buffers and routed setup"), so its
repair does not see the long east-west nets that sign-off sees.

Next: give the flow the extracted Metal5 capacitance with a front-end
hold window that allows it, register the MBIST compare beside each bank
pair, buffer the top's south ports and put diodes at the partitions'
inputs, then a whole run with IR.
