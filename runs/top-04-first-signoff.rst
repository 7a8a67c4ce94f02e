Top, first whole sign-off run
=============================

The first whole ``signoff run`` of the top took the routed layout of
commit 1eaa0ae with its GDS (``make finish-top``, the partitions' GDS
merged) and the partitions' views and sign-off run of commit 09a4d43,
whose own run had passed. It judges every mode (func, shift, capture)
at the slow, typical and fast corners with extracted parasitics and 5%
derates.

Most checks passed at the first run: lock, design, bench, coverage,
mutants (26 of 30 and 18 of 20), gate simulation, equivalence and the
RTL check, crossings, placement, macros, grid, routing, DRC (0
violations) and LVS of the merged GDS, clocks, the constraint checks,
power (170.0 mW with the partitions) and the levels check against the
partition's passing run. The run took 39.5 minutes. These items failed:

========================  ================================================
Item                      Report line
========================  ================================================
slack, func, slow         -0.678 ns, ``u_trigger.capture_bcid[3]`` to
                          ``u_event_buffer.column_mismatch[15]``; 55 of
                          21,501 endpoints miss, by 7.086 ns in all
slack, shift and          -0.178 ns, ``u_partition3/mbist_fail[1]`` to
capture, slow             ``u_top_regs.fail_result[13]``; 1 endpoint
electrical, slew          8 pins over at the slow corner, worst the
                          enable of ``g_slot[2].u_load_gate``, 3.075 ns
                          (at most 2.507)
electrical, capacitance   ``u_partition1/lb_rdata[90]`` 316.3 fF and one
                          load buffer 378.5 fF (at most 300)
electrical, port buffers  2,154 ports meet logic with no buffer: the
                          2,048 front-end ports, which join the partitions'
                          pins by straight stubs, and 106 south ports
antenna                   1 net, ``u_partition3/scan_in[2]`` on Metal3,
                          ratio 307 (at most 200)
IR drop, VDD              1.638% (at most 1.2), 19.7 mV at the east end of
                          the strip beside bank 3 (4622.8, 159.3 um)
structure                 ``apb_paddr[1:0]`` unread
========================  ================================================

Diagnosis, from the report lines; none of these was fixed in this run.

The worst setup paths carry the expected BCID from the trigger at the
centre of the strip to the BCID compare of each column's slot, up to
2.3 mm away, and compare it in the same cycle. The flow's own timing saw
the top met (+0.10 ns routed) because its Metal5 capacitance is half of
the extracted value (record "Top, hold buffers and routed setup"). The
BCID is known cycles before the capture, so a register stage beside each
partition's slots, loaded a cycle early, removes the path.

The shift and capture miss is a partition output into the top's MBIST
result register between two phases one core period apart, over about
2 mm; the register belongs beside the partitions or the path needs a
repeater placed for it.

The top's flow does not buffer its ports (``DONT_BUFFER_PORTS``), so the
106 south ports meet logic directly. The front-end ports are joined to
the partitions' pins by straight stubs as the floorplan requires, and
each partition buffers those inputs inside; the check sees the
partition's pin as logic.

The IR drop is highest at the east end of the strip, beyond the last
VDD tap (the six taps a rail are spread evenly along the south edge and
interleaved with the VSS taps), where the rail via stacks were thinned
to every fourth strap to relieve routing (record "Top, congestion in the
south strip"). The strip's mesh at the two ends needs more TopMetal
straps.

The apb_paddr bits are ignored by the interface and are now listed as
allowed.

=============================  ==================
Figure                         Value
=============================  ==================
setup slack, worst             -0.678 ns
hold slack, worst (fast)       +0.016 ns
clock skew / insertion, top    0.345 / 2.353 ns
registers
port skew                      0.135 ns
static IR drop, VDD            1.638%
power, workload                170.0 mW
DRC violations                 0
=============================  ==================

The top's skew and insertion count its own registers only; the sum over
both levels is the job of the flat timing script, which is not written
yet.
