Top, hold buffers and routed setup
==================================

After the bank move the top routed clean, but its hold repair added
2,600 buffers, 4.25% of the cell area (standard cells without fill),
against a target of 2%, and three endpoints missed setup by up to
0.23 ns once the routed layout was extracted. The hold buffers are now
1.73% of the cell area. The routed setup is met in this run, but its
cause is only understood, not removed.

Figures are the flow's own at both corners (5% derates, 0.2 ns setup and
0.05 ns hold uncertainty). The global-route figures use the router's
estimate, the routed figures OpenRCX's extraction of ``5_route.odb``,
both with the constraints read again on the built tree. The share of
hold buffers is that of ``make hold-buffers``, which counts the cells
that hold repair names ``hold<N>``. It fails on the layout of T3 (4.25%)
and passes on that of H7 (1.73%).

Hold buffers
------------

With the repair's buffers removed from the global-route database and
the placement estimate, the endpoints short of the 0.1 ns margin fell
into two groups: 842 front-end inputs of the partitions (``fe_data``)
and 559 scan inputs of slot flops of ``u_event_buffer``. Only 3
endpoints were below zero and 125 below 0.05 ns.

The scan chains were cut into nine bands by x and stitched along a U
through all flops of a band, so a chain changed clock gate at almost
every hop. A slot flop is clocked through ``u_gate_top``, its slot's
``u_load_gate`` and five more buffer levels, and arrives later than the
top's other flops. Clock arrivals at the fast corner, before repair::

   0.840  u_event_buffer.slot_occupied[2][13]/CLK    (main tree)
   0.924  u_event_buffer.g_slot[1].flags[182]/CLK    (slot 1 tree)
   0.936  u_event_buffer.g_slot[0].records[344]/CLK  (slot 0 tree)

The top now stitches its own chains (``flow/rdo_top/scan_stitch.tcl``).
Chains keep the same bands and lengths (9 x 692 or 693), but inside a
chain the flops of each clock net form one segment with a U of their
own, so a chain crosses between gates only a few times. The partition's
stitching is unchanged. Scan inputs of slot flops short of the margin
fell from 559 to 6, and the repair at the tree stage from 661 to 64
buffers.

Of the 998 hold buffers left, 775 stand on the data inputs of slot flops
from the partitions' ``lb_rdata``. Here the slot clock is late against
the partition's launch. After global routing at the fast corner, the
partitions' clock pins are reached at 0.49 to 0.73 ns, the slot flops at
0.98 to 1.32 ns (means 1.06 to 1.14), and the partition view gives 0.41
to 0.46 ns of insertion delay and 0.65 to 0.69 ns from clock to
``lb_rdata``::

   0.559  u_partition0/clk
   1.208  u_partition0/lb_rdata[186]               (view, 0.650)
   1.301  u_event_buffer.g_slot[0].flags[42]/CLK    (load gate and 5 levels)
  -0.026  slack (VIOLATED), before repair

The fast view carries the fast corner's clock-to-output (0.67 ns,
against 1.50 ns in the slow view), so it hides no hold miss. A tighter
skew limit (``-max_skew 0.2``) raised the count to 1,255, and
``-clone_clock_gates`` cloned no gate.

The hold margin stays at 0.1 ns. Between the global-route estimate, at
which the repair works, and the extracted routed layout, the hold slack
of endpoints that the repair left at 0.10 to 0.15 ns fell by up to
0.063 ns at partition inputs and 0.086 ns at flops (1% of the flops by
more than 0.030 ns). With a margin of 0.05 ns such endpoints could end
below zero at sign-off, and that margin saved only 109 buffers (726
against 835).

Routed setup
------------

The routed misses lie on nets that run 0.2 to 1.4 mm east to west on
Metal5, driven by small cells (``sg13g2_a22oi_1``, ``sg13g2_nor3_1``,
``sg13g2_inv_2``), which repair left alone because the estimate saw half
their load. The platform gives Metal5 8.6e-5 pF/um, while extraction of
four such nets (2,650 um of Metal5) gives 1.66e-4 pF/um, the same as
Metal4:

===========  ==================  ===========================  =========
Net          Estimate, platform  Estimate, 1.66e-4 on Metal5  Extracted
===========  ==================  ===========================  =========
``_14866_``  0.047 pF            0.085 pF                     0.076 pF
``net4283``  0.085 pF            0.127 pF                     0.126 pF
``_14867_``  0.146 pF            0.261 pF                     0.278 pF
``_14868_``  0.063 pF            0.081 pF                     0.075 pF
===========  ==================  ===========================  =========

With the corrected Metal5 capacitance in every stage, the routed setup
slack was +0.52 to +0.75 ns in four runs. But the tree then comes out
with the partitions' clock pins later against the top's mean arrival,
and the front-end inputs missed hold after global routing by 0.023 to
0.083 ns in the flow's own figures. Repair does not buffer these nets
from a port into a partition, even with ``-allow_setup_violations``, so
the flow's gate fails, and the correction is not in the flow. Applied
from global routing on alone, it met setup (+0.64 ns) but raised the
hold buffers to 2.5%.

The front-end inputs leave a narrow window. Their hold slack at the
fast corner is about M - P - 0.33 ns, where M is the mean arrival of the
top's registers that the input delay refers to and P the arrival at the
partition's clock pin (0.05 ns uncertainty and the view's hold of 0.25
to 0.28 ns). The slot data paths need about P - S + 0.70 ns, where S is
the slot flop's arrival. With the slots on the mean, P must lie 0.43 to
0.60 ns before M to keep 0.1 ns on both, and the tree of H7 places it
0.35 to 0.59 ns before M. Removing the single-fanout buffers that the
tree builder puts ahead of the partitions' clock gates (H9, a trial
script outside the flow) took out only two of them, and left partitions
2 and 3 at 0.78 to 0.89 ns against a mean of 1.2 ns.

Runs
----

The partition's views and the top's netlist were rebuilt twice by other
work during this series, so rows compare only within their group: T3 to
H3 share one netlist, H4 has a second, and B2 and H5 to H9 a third. Hold
buffers are those at the tree stage plus those after global routing.
The hold slack after global routing is read with the constraints read
again on the tree, which differs from the flow's own figure in the gate.

===  ===============================  ==============  ============  ============  ============  ========  ===
Run  Change                           Hold buffers    Global route  Global route  Routed        Overflow  DRC
                                      (share)         setup (ns)    hold (ns)     setup / hold
===  ===============================  ==============  ============  ============  ============  ========  ===
T3   flow before this change          661 + 1,939     +0.331        -0.021        -0.232        28        0
                                      (4.25%)                       (-0.44)       (-0.79) /
                                                                                  +0.056
H1   clock segments in the chains     64 + 771        +0.444        +0.036        +0.031 /      47        0
                                      (1.29%)                                     +0.030
H2   H1, hold margin 0.05             39 + 687        +0.201        +0.029        -0.239        45        0
                                      (1.26%)                                     (-0.41) /
                                                                                  +0.031
H3   H1, Metal5 corrected             64 + 400        +0.455        -0.054        +0.613 /      17        0
                                      (0.72%)                       (-9.3)        -0.023
H4   H3, skew 0.2                     71 + 458        +0.333        -0.045        +0.520 /      29        0
                                      (0.85%)                       (-6.4)        +0.020
B2   flow before this change          786 + 1,135     +0.571        -0.065        -0.051 /      59        0
                                      (2.71%)                       (-15.4)       +0.043
H5   H1, Metal5 from global route     81 + 1,228      +0.735        +0.075        +0.640 /      117       0
                                      (2.50%)                                     +0.051
H6   H3 with useful skew 0.15         83 + 401        +0.403        -0.060        +0.745 /      53        0
                                      (0.84%)                       (-13.8)       -0.011
H7   H1, kept                         81 + 917        +0.367        -0.002        +0.101 /      100       0
                                      (1.73%)                                     +0.047
H8   H7, skew 0.2                     82 + 1,173      +0.459        +0.004        -0.030 /      117       0
                                      (2.21%)                                     +0.054
H9   H3, padding ahead of the         93 + 591        +0.470        -0.058        +0.729 /      103       0
     partitions' gates removed        (1.30%)                       (-15.7)       -0.011
===  ===============================  ==============  ============  ============  ============  ========  ===

Values in parentheses are total negative slack. The flow's gate passes
H7 with +0.426 ns setup and +0.003 ns hold after global routing. Overflow
is counted in tracks over the derated capacity after global routing,
all on gcell edges with free raw tracks, and DRC after detailed routing.

Open
----

The routed setup of H7 depends on placement: H2, which changed only
the hold margin, missed by 0.24 ns, and B2 by 0.05 ns. It stays open
until the Metal5 capacitance can be corrected, which needs the
front-end window above. Two changes outside the layout would open it.
If the front end's minimum input delay were 0.1 ns or more, rather than
0, the correction could go in at once. One load gate for each slot and
partition (16 gates of about 196 flops, each beside its partition's
``lb_rdata`` pins) in place of one for each slot (784 flops spread over
the whole strip) would give the slot flops short, local trees. The 775
buffers on those data paths are 1.3% of the cell area.

Sign-off was not run on any of these layouts, so the hold margin is
judged against OpenRCX and not against sign-off's extraction. IR drop
and the scan shift simulation of the new chain order were not run
either.
