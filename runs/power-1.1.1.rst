Power of release 1.1.1 at the workload, and clock gates
=======================================================

This record shows where release 1.1.1 spends its power at the workload and
estimates, ahead of any RTL change, what a clock gate on each register
group would save. The power is sign-off's own figures, by instance, from
release 1.1.1 sign-off (make signoff in a clean clone of d8235ee): 33.80 mW
for a partition and 169.73 mW for the block. The target for release 1.2 is
at most 136 mW, so 33.7 mW must go.

The partition's figure comes from ``u_partition0`` alone and from the whole
workload run (0 to 323,211 ns), while the top's comes from the workload
window (5,313 to 205,288 ns), each partition counting with its own
33.80 mW. The duties below follow the same split, so each group is
measured over the span its power was taken over.

Power by unit and group
-----------------------

Every instance of sign-off's power table (``power/instances.tsv`` of each
level) was read with the level's final netlist. An instance is in the
clock network if it drives a net that carries a clock from ``clk`` or
``apb_pclk``, traced through every cell that is not a register or a macro,
which is how the timer propagates clocks (clock buffers and inverters, the
macro clock inverters, the scan clock gates and the slot gates). Of the
rest, a cell whose name is a flip-flop or latch of the kit (``sg13g2_*df*``,
``sg13g2_dlh*``, ``sg13g2_dll*``) is sequential, the SRAMs and the
partitions are macros, and all else is combinational. This grouping agrees
with sign-off's clock and register lists instance for instance at both
levels, and the sums equal sign-off's figures to the microwatt.

A unit is the first level of the instance name (``g_column[c].u_lane``,
``u_trigger`` and so on). The flops at the partition's root are its port
registers, ``clkbuf_*`` and ``htree_*`` are the clock tree, and ``input*``,
``output*``, the scan port buffers and the top's ``fe_buffer_*`` are the
band and port buffers. Cells that synthesis and the flow named themselves
(``_NNNN_``, ``rebuffer*``, ``hold*`` and so on) go with the unit whose named
cells their outputs reach first.

rdo_partition: power by unit and group (mW)

======================  ==========  =============  =============  ======  ======
unit                    sequential  clock network  combinational  macro   total
======================  ==========  =============  =============  ======  ======
clock tree              0.000       7.320          0.000          0.000   7.320
g_column[0].u_lane      3.302       0.000          0.264          0.000   3.566
g_column[1].u_lane      3.231       0.000          0.236          0.000   3.468
g_column[3].u_lane      3.173       0.000          0.257          0.000   3.430
g_column[2].u_lane      3.210       0.000          0.211          0.000   3.420
u_regs                  2.490       0.000          0.005          0.000   2.495
g_column[1].u_buffer    1.491       0.005          0.114          0.821   2.431
g_column[0].u_buffer    1.474       0.004          0.065          0.821   2.363
g_column[2].u_buffer    1.445       0.004          0.026          0.821   2.297
g_column[3].u_buffer    1.449       0.004          0.016          0.821   2.291
band and port buffers   0.000       0.000          0.303          0.000   0.303
port registers          0.214       0.000          0.005          0.000   0.219
u_mbist                 0.179       0.000          0.000          0.000   0.179
u_reset_sync            0.020       0.000          0.000          0.000   0.020
fill, antenna and ties  0.000       0.000          0.000          0.000   0.000
sum                     21.679      7.337          1.501          3.284   33.801
sign-off                21.679      7.337          1.501          3.284   33.801
difference              +0.000      +0.000         +0.000         +0.000  -0.000
======================  ==========  =============  =============  ======  ======

0 of 48822 instances are grouped otherwise than in sign-off's clock and register lists.
Made by ``make power-groups THREADS=4``.

rdo_top: power by unit and group (mW)

======================  ==========  =============  =============  =======  =======
unit                    sequential  clock network  combinational  macro    total
======================  ==========  =============  =============  =======  =======
u_partition2            0.000       0.000          0.001          33.801   33.802
u_partition0            0.000       0.000          0.000          33.801   33.802
u_partition3            0.000       0.000          0.000          33.801   33.801
u_partition1            0.000       0.000          0.000          33.801   33.801
clock tree              0.000       9.564          0.000          0.000    9.564
u_derandomizer          7.226       0.014          1.079          0.708    9.027
u_event_buffer          4.984       0.010          0.402          0.000    5.396
u_trigger               3.269       0.000          0.021          0.000    3.290
u_event_packer          2.508       0.000          0.187          0.000    2.694
u_top_regs              1.711       0.000          0.011          0.000    1.722
band and port buffers   0.000       0.000          1.273          0.000    1.273
u_fast_command          0.510       0.000          0.079          0.000    0.589
u_apb_bridge            0.564       0.000          0.001          0.000    0.565
u_mbist                 0.234       0.000          0.001          0.000    0.235
u_scan_clocks           0.095       0.048          0.008          0.000    0.150
u_reset_sync            0.020       0.000          0.000          0.000    0.020
fill, antenna and ties  0.000       0.000          0.000          0.000    0.000
sum                     21.122      9.635          3.063          135.914  169.733
sign-off                21.122      9.635          3.063          135.914  169.733
difference              +0.000      +0.000         +0.000         +0.000   -0.000
======================  ==========  =============  =============  =======  =======

0 of 73484 instances are grouped otherwise than in sign-off's clock and register lists.
Made by ``make power-groups THREADS=4``.

The partition's power is mostly its flops (21.7 mW of 3,180 flops) and its
clock tree (7.3 mW). The 16 SRAMs of a partition take 3.3 mW. In the top,
the four partitions are 135.2 mW of the 169.7 mW, so gating inside the
partition counts four times. The top's 3,136 slot flops take 0.11 mW
behind their gates, against about 6.5 uW a flop on an ungated clock.

Duty of each register group
---------------------------

The load condition of each group was read from the RTL
(``tests/power/groups.toml`` lists every group, its flops and its
condition). A monitor (``tests/power/duty_monitor.sv``) is bound into the
RTL modules and counts, on each module's own core clock, the cycles in
which the condition is true. It runs with the system testbench, whose
files are not changed, in the workload run:

.. code-block:: text

   make power-groups THREADS=4

with release 1.1.1's sign-off folder at ``build/release-1.1.1/signoff``
(``POWER_BASE_DIR``). The duty run takes the RTL, bench and model of commit
3e92ffa, whose function is release 1.1.1's, and runs the simulator on
``tb/rdo_tb.f`` and the monitor with
``+test=workload +power_from_ns=5313 +power_to_ns=205288``. The run passes
and prints the same workload window as sign-off (5,313 to 205,288 ns); the
script stops if it does not. The top counts 31,996 core cycles in the
window and 51,714 in the whole run.

Groups marked "existing" are gated on the load condition that the RTL
already has. Groups marked "proposed" load in every cycle in 1.1.1, and
their condition is the one under which the loaded value is used, so their
gate would change which cycles load and is outside the rule that the
enable is the existing condition. Groups of the top that are not in the
candidate list are given to show what else could be gated.

Saving model
------------

A flop's internal power was fitted over every flop of a level that runs
on the full core clock, from sign-off's own per-pin activity: a constant
part, a part that depends on how long Q is high, and a part per Q toggle.

Flop internal power (uW) fitted as held + q_high * (fraction of time Q is high) + q_toggle * (Q toggles a cycle), over the flops on the full core clock

=============  ===============  =====  =====  ======  ========  =====  =====
level          cell             flops  held   q_high  q_toggle  R2     rms
=============  ===============  =====  =====  ======  ========  =====  =====
rdo_partition  sg13g2_sdfrbp_1  3142   6.738  -4.165  33.640    0.879  0.582
rdo_partition  sg13g2_sdfrbp_2  38     6.878  -4.884  67.237    0.844  0.613
rdo_top        sg13g2_sdfrbp_1  3050   6.478  -2.175  31.020    0.551  0.903
rdo_top        sg13g2_sdfrbp_2  125    6.322  -1.542  35.752    0.350  0.778
=============  ===============  =====  =====  ======  ========  =====  =====

Made by ``make power-groups THREADS=4``.

The constant and Q-high parts are the power of a flop that is clocked and
holds (6.7 uW with Q low, about 2.6 uW with Q high, in the partition), and
each flop of a group is given that part, at its own Q state, as its
clocked-holding power. A gate removes it in the cycles in which the group
does not load. The leaf clock buffers that drive the group's flops are
counted with the group, by the share of their sinks that are in the group,
and lose the same fraction of their power; the levels of the tree above
them are taken as unchanged. The gate's own power is that of an
``sg13g2_slgcp_1`` held closed (2.39 uW, the mean of the top's slot gates
2 and 3, which never open in the workload) plus the duty times the rest of
an always-open one (9.50 uW, the mean of the scan clock gates). So a
group with duty d saves

.. code-block:: text

   (clocked-holding power of its flops + its share of the leaf buffers) x (1 - d)
     - gates x (2.39 uW + d x 7.11 uW)

The enable multiplexers that the gate replaces, and the data toggles that
it avoids, are not counted, so the estimate leans low there. It leans high
where the tree under a gate needs more buffers than the flops had.

Results
-------

Register groups (mW a copy of the level; duty in % of core cycles)

=============  ============================  =========  =====  =====  ============  ==========  ============  =====  ==============  ======  =========
level          group                         condition  flops  gates  flops' power  clock-only  leaf buffers  duty   duty in window  saving  candidate
=============  ============================  =========  =====  =====  ============  ==========  ============  =====  ==============  ======  =========
rdo_partition  pixel counters                existing   1024   64     5.514         5.297       1.285         2.09   3.13            6.281   yes
rdo_partition  column configuration          existing   216    1      1.512         1.455       0.268         0.00   0.00            1.721   yes
rdo_partition  read data towards the top     existing   256    4      1.315         1.238       0.329         0.39   0.63            1.551   yes
rdo_partition  bus read word                 existing   32     1      0.199         0.195       0.040         0.13   0.01            0.232   yes
rdo_partition  bus read pick                 proposed   100    1      0.593         0.568       0.121         0.13   0.01            0.686   yes
rdo_partition  bus hold                      proposed   34     1      0.165         0.156       0.041         0.13   0.01            0.194   yes
rdo_partition  macro test registers          proposed   288    4      2.005         1.943       0.355         0.00   0.00            2.289   no
rdo_partition  macro write data              proposed   256    4      1.920         1.460       0.322         24.88  25.00           1.322   no
rdo_partition  row record                    existing   132    4      1.102         0.749       0.157         63.82  45.83           0.300   no
rdo_top        hit matrix (event slots)      gated      3136   4      0.111         0.000       0.012         0.16   0.16            0.000   yes
rdo_top        trigger read row              existing   8      1      0.035         0.035       0.015         0.63   0.63            0.047   yes
rdo_top        trigger queue entries         existing   464    16     2.551         2.418       0.831         0.04   0.04            3.210   yes
rdo_top        packer event fields           existing   17     1      0.118         0.106       0.030         0.63   0.63            0.132   yes
rdo_top        packer sizes                  existing   28     1      0.193         0.175       0.049         1.25   1.25            0.218   yes
rdo_top        packer output word            existing   40     1      0.353         0.240       0.070         21.25  21.25           0.240   yes
rdo_top        scanner current column        existing   53     1      0.338         0.305       0.090         99.37  99.37           -0.007  yes
rdo_top        scanner queue head            existing   53     1      0.312         0.302       0.092         90.62  90.62           0.028   yes
rdo_top        scanner queue tail            existing   53     1      0.308         0.291       0.091         9.38   9.38            0.343   yes
rdo_top        scanner hit register          existing   38     1      0.337         0.212       0.065         99.37  99.37           -0.008  yes
rdo_top        derandomizer write stage      existing   58     1      0.459         0.330       0.106         21.25  21.25           0.339   yes
rdo_top        derandomizer raw entry        existing   48     1      0.353         0.276       0.085         20.70  20.70           0.282   yes
rdo_top        derandomizer check stage      existing   48     1      0.336         0.283       0.084         20.70  20.70           0.287   yes
rdo_top        derandomizer output head      existing   41     1      0.294         0.238       0.070         80.06  80.06           0.053   yes
rdo_top        derandomizer output tail      existing   41     1      0.282         0.238       0.071         20.70  20.70           0.241   yes
rdo_top        derandomizer serializer word  existing   41     1      0.369         0.260       0.069         41.40  41.40           0.188   yes
rdo_top        derandomizer bank read data   existing   192    4      1.147         1.065       0.346         5.18   5.18            1.327   yes
rdo_top        top configuration             existing   18     1      0.124         0.114       0.032         0.00   0.00            0.144   yes
rdo_top        top error injection           existing   14     1      0.096         0.091       0.026         0.00   0.00            0.114   yes
rdo_top        top partition bus             existing   41     1      0.205         0.202       0.073         0.03   0.03            0.273   yes
rdo_top        top bus answer                existing   32     1      0.209         0.198       0.059         0.11   0.11            0.255   yes
rdo_top        top status counters           proposed   96     6      0.638         0.605       0.176         0.10   0.10            0.766   no
rdo_top        capture summary               proposed   192    1      1.190         1.064       0.415         0.63   0.63            1.467   no
rdo_top        summary sums                  proposed   128    1      0.882         0.777       0.246         1.25   1.25            1.008   no
rdo_top        column fetch                  proposed   247    1      1.529         1.396       0.604         18.75  18.75           1.621   no
rdo_top        accept decision               proposed   29     1      0.164         0.149       0.052         0.63   0.63            0.197   no
rdo_top        bank write data               proposed   192    4      1.432         1.129       0.368         5.31   5.31            1.407   no
rdo_top        bank test registers           proposed   224    4      1.571         1.451       0.419         0.00   0.00            1.860   no
=============  ============================  =========  =====  =====  ============  ==========  ============  =====  ==============  ======  =========

Made by ``make power-groups THREADS=4``.

Pixel counter duty in u_partition0 over the whole run (%), column by counter

======  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====
column  0     1     2     3     4     5     6     7     8     9     10    11    12    13    14    15
======  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====
0       2.18  2.07  2.05  2.05  2.14  2.09  2.06  2.02  2.07  2.10  2.16  2.09  2.12  2.04  2.13  2.10
1       2.06  1.96  2.18  2.05  2.07  2.03  2.12  2.14  2.12  2.15  2.17  2.07  2.03  2.12  2.07  2.12
2       2.12  2.14  2.11  2.07  2.10  2.21  2.00  2.07  2.06  2.19  2.11  2.07  2.03  2.16  2.01  2.03
3       2.09  2.07  2.09  2.06  2.01  2.17  2.07  2.10  2.06  2.15  2.00  2.01  2.08  2.22  2.14  2.16
======  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====

Mean 2.09 % (u_partition0, whole run), 3.13 % (four partitions, workload window); lowest 1.96 %, highest 2.22 %.
Made by ``make power-groups THREADS=4``.

Every pixel counter gets its own gate, so the partition's 64 gates cost
0.16 mW against 6.6 mW of clocked-holding and leaf-buffer power.

Estimated saving (mW) against the block's 169.73 mW and the target of 136.00 mW (33.73 mW to save)

============================  ================  ============
                              candidate groups  other groups
============================  ================  ============
partition, a copy             10.666            3.911
four partitions               42.664            15.644
top                           7.707             8.327
block                         50.370            23.971
block power with these gates  119.363           95.392
============================  ================  ============

The last row's second figure has the gates of both kinds.
Made by ``make power-groups THREADS=4``.

The candidate groups save about 50.4 mW of the block's 169.73 mW (10.7 mW
a partition, so 42.7 mW over four, and 7.7 mW in the top), which reaches
the target with 16.6 mW to spare: the block would be about 119.4 mW. The
pixel counters alone give 25.1 mW over the four partitions, and the
trigger's queue entries 3.2 mW in the top. The hit matrix is already
gated, so its row saves nothing new.

Some candidate groups save little at their existing condition. The
scanner's current column and hit register load in 99.4% of cycles and the
derandomizer's output head in 80%, because their RTL loads them whenever
the stage is empty, not only when a word arrives. A gate on these gains
nothing unless the condition is narrowed to a valid word, which is a
change of the cycles in which they load.

Should the candidates fall short, the groups that load in every cycle in
1.1.1 hold another 24.0 mW: chiefly the partitions' macro test registers
(``bist_din_q``, ``bist_addr_q``, 2.3 mW a partition at zero duty) and
write data (``din_q``, 1.3 mW a partition), and in the top the column fetch
registers (1.6 mW), the capture summary (1.5 mW), the banks' write data and
test registers (1.4 and 1.9 mW) and the summary sums (1.0 mW).

What was not checked
--------------------

The savings are estimates from 1.1.1's layouts and the model above. No
gate was placed, no tree rebuilt and no power run made on a gated netlist,
so the figure that counts is sign-off's on release 1.2. The duties come
from the RTL run and sign-off's power from the run of the final netlists;
both pass the same workload with the same window, but a cycle-by-cycle
match of the two runs was not checked. The partition's duties are
``u_partition0``'s over the whole run, as its power is. Over the workload
window the four partitions' counters load in 3.13% of cycles instead of
2.09%, which would lower the counters' saving by about 1% of their
clocked-holding power. The fit explains 88% of the partition's flop power
and 55% of the top's (R2 above); the rest is spread evenly about the fit
and was not traced further. The pixel counters were tested with the
workload's hit rates only; a run with more hits would give them a higher
duty.
