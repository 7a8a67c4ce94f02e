Partition, first whole sign-off runs
====================================

The first whole ``signoff run`` of the partition, on the routed layout of
the flow at commit 64476f4 (RTL after the column-lane fix), failed on
four real items; every other failure was a pending row with nothing left
under it.

==================================  ==========================================
Item                                Report line
==================================  ==========================================
slack/setup/func/slow_1p08V_125C    -0.12512 ns, ``u_regs.read_addr[0]`` to
                                    ``u_regs.cfg_rdata[2]``; 2 of 6,778
                                    endpoints miss, by 0.2193 ns in all
structure/unread_input              38 unread inputs: ``cfg_wdata[26]`` to
                                    ``[31]`` and bits 1:0 of the 16 pixel words
electrical/port_buffers             ``scan_out[0]`` to ``[3]`` meet logic with
                                    no buffer between
mutants/all                         24 of 30 caught (at least 26)
==================================  ==========================================

Causes and fixes. The register read went from the read address through a
64-way multiplexer of counters spread over the lanes to ``cfg_rdata`` in
one cycle; the read now registers one word in each column beside its
counters and the configuration word in its first cycle and picks among
them in the second, with the same two-edge read latency at the port. The
unread inputs are unused by the formats, so they are listed as allowed
with that reason. The stitch now puts a buffer between the last flop and
a scan output that has none. The partition's own bench, made an extra
bench, checks the MBIST run time and memory kept through a reset, which
catches 28 of 30 mutants.

The second whole run (about 9 minutes) passed every check but the record,
which had no figures yet; the third run wrote ``runs/signoff.csv``.

=========================  ==================  ==================
Figure                     First run           Second run
=========================  ==================  ==================
setup slack (worst mode    -0.125 ns           +0.508 ns
and corner)
hold slack (fast)          +0.091 ns           +0.084 ns
clock skew / latency       --                  0.140 / 1.095 ns
static IR drop             --                  0.046% (0.55 mV)
power (workload)           33.7 mW             34.4 mW
DRC / LVS                  0 / pass            0 / pass
mutants                    24 of 30            28 of 30
scan chains                4 x 772             4 x 795
=========================  ==================  ==================

The IR figure is the partition's own share from its TopMetal1 pins, with
ideal supplies there; the top's share is measured by the top's run. The
shift load at 50% toggle is not measured by this run.
