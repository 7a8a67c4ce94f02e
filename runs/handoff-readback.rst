Hand-off readback
=================

The hand-off of ``rdo_top`` is built by ``make handoff`` into
``build/handoff`` from the final databases of both levels and committed
files: the merged GDS, the abstract, a timing model a corner, the final
netlists and parasitics of both levels, the partition's timing models,
constraints a mode and corner for each level, and static IR-drop maps of
both rails and loads for the top and the partition, and a netlist a level
with supply pins for the chip's LVS. ``MANIFEST.txt`` gives
the sha256 of every file and the commit that made it. ``make
handoff-readback`` then reads each view once with a tool that uses it.

This record is the release run's (record "Release 1.0.1"): ``make
signoff`` in a clean clone of commit bec85a6 built the hand-off from the
layouts it had just signed off and read it back, at eight threads. The
layouts are those of release 1.0.

Run
---

==============================  ============  ===========================================
Target                          Time          Verdict
==============================  ============  ===========================================
``make handoff``                3 min 53 s    PASS, 49 files, every view made anew
``make handoff-readback``       9 min 57 s    PASS, 3 macro sessions, 18 constraint pairs,
                                              4 netlists, a routed test top
``make handoff-bad``            1 s           PASS, every broken case rejected
``make handoff-readback-bad``   1 min 16 s    PASS, every fault named
==============================  ============  ===========================================

The IR analysis with its workload simulations takes about two and a half
minutes of the hand-off.

Layout views
------------

The top's final GDS already holds the geometry of its four partitions and
four derandomizer banks, so it is copied and not merged. Each of them
matches its own GDS cell by cell (merged polygons and texts on every layer)
and stands where the database places it. Twenty subcells of the SRAM
macros hold the same geometry through other subcells than in the kit's
GDS, because the two SRAM macros bring subcells of one name that the
flow's merge joined. The merge also left 8,910 repeated shapes in 144
cells, which do not change the geometry.

The abstract was read by OpenROAD in a wrapper (``tests/handoff``) that
places ``rdo_top`` as a fixed macro with registers and a tie cell around
it: 4640 x 1300.5 um, 2233 pins, six VDD and six VSS taps on TopMetal2,
obstructions on seven layers. Placement of the wrapper was legal at every
corner.

The router then routed the wrapper in detail at the slow corner, with
three nets to north front-end pins, 89 south signal pin shapes and
TopMetal2 straps from all twelve supply taps to one rail a net: every
pin shape was reached, with a DRC count of 0 and no wiring fault. Its
antenna check, with the abstract's areas, found two violations on wires
of the wrapper and none after its cure. It found no area on exactly the
130 inputs whose area the abstract gives as 0, since their nets reach
nothing inside.

Netlists
--------

Each hand-off netlist was compared with a dump of its database, instance
by instance and pin by pin, and matched. The timer read each level's
parasitics on its timing netlist and matched every net and pin.

==================  =========  ======  ===========  ============  ================
Netlist             Instances  Diodes  Delay cells  Ports         Left out (fill)
==================  =========  ======  ===========  ============  ================
``rdo_top.v``       28,330     529     2,458        2,231         42,985
``rdo_top.lvs.v``   28,330     529     2,458        2,233         42,985
``rdo_partition.v`` 18,171     80      325          891           30,651
==================  =========  ======  ===========  ============  ================

The diodes are the instances that the flow's own netlists leave out, and
whose absence left 2,623 unmatched names when the top's parasitics were
read on the flow's netlist.

Timing models
-------------

Each corner's model was timed in the wrapper with ideal clocks and the
estimated wires of placement. Delay and slack in ns (the wrapper's
front-end launch registers of release 1.0 are ports of the wrapper now,
so its slack differs from release 1.0's record):

======  ===============  ==============  ===============  ==============  ============  ===========
Corner  clk to ser_data  ser_data setup  fcmd_sync setup  fcmd_sync hold  Worst setup   Worst hold
======  ===============  ==============  ===============  ==============  ============  ===========
slow    1.413            4.824           3.857            1.079           3.267         0.529
typ     0.829            5.376           4.647            0.660           3.837         0.280
fast    0.521            5.692           5.145            0.433           4.190         0.148
======  ===============  ==============  ===============  ==============  ============  ===========

The clock-to-output delay falls from slow to fast, so each model carries
its own corner. The readback fails where it does not.

Constraints
-----------

Each constraints file was read alone by OpenSTA on its level's netlist and
parasitics, and the design's own constraints were read by OpenROAD on the
same netlist, as sign-off reads them. Port paths were compared by side,
check and capture clock. Inputs agree within 1 ps everywhere. Outputs are
more pessimistic by the reconvergence credit that sign-off takes against
the reference register and a number cannot carry.

==================  ======  ===========  ==========  ==========  ======================
Level               Corner  Worst setup  Worst hold  Inputs off  Outputs pessimistic by
==================  ======  ===========  ==========  ==========  ======================
``rdo_top``         slow    0.861        0.194       0.001       0.055 to 0.222
``rdo_top``         typ     1.566        0.101       0.000       0.035 to 0.146
``rdo_top``         fast    1.964        0.046       0.000       0.025 to 0.101
``rdo_partition``   slow    0.521        0.316       0.000       0.092
``rdo_partition``   typ     1.167        0.176       0.000       0.061
``rdo_partition``   fast    1.564        0.095       0.000       0.043
==================  ======  ===========  ==========  ==========  ======================

Figures are in ns, worst over the three modes. ``check_setup`` gives the
same single warning for both constraint sets at every level, mode and
corner: ``rst_n`` has no input delay, since it is bounded by
``set_max_delay -ignore_clock_latency`` alone.

The clock arrival at the top's registers moves by about 1.3 ns between
the fast and the slow corner (sign-off's mean arrival of ``core_clk`` is
0.970 and 2.291 ns), against a hold margin of 0.194 ns at the slow corner,
so each corner has a file of its own.

IR drop
-------

The maps come from the project's IR analysis, whose verdict was PASS (VDD
1.390% and VSS 1.106% of the supply at 1.25 times the workload, both levels
added).

==================  ========  ====  =========  ==================  ====================================
Level               Load      Rail  Drop (mV)  Place (um)          Cell pin
==================  ========  ====  =========  ==================  ====================================
``rdo_top``         workload  VDD   12.366     (1873.5, 1293.1)    ``fe_buffer_825``
``rdo_top``         workload  VSS   9.829      (1869.7, 1296.3)    ``fe_buffer_823``
``rdo_top``         shift     VDD   11.756     (1875.4, 1292.4)    ``fe_buffer_826``
``rdo_top``         shift     VSS   9.209      (1873.5, 1296.3)    ``fe_buffer_825``
``rdo_partition``   workload  VDD   0.979      (1116.4, 468.2)     a lane counter register
``rdo_partition``   workload  VSS   0.792      (164.9, 737.4)      a lane hit register
``rdo_partition``   shift     VDD   0.377      (964.8, 271.7)      ``clkbuf_5_2_0_clk``
``rdo_partition``   shift     VSS   0.290      (297.4, 797.9)      a configuration register
==================  ========  ====  =========  ==================  ====================================

The partition's workload maps take the activity of the instance whose
analysis gave the largest drop (``u_partition2`` for VDD, ``u_partition3``
for VSS). The top's worst drop lies in the band of front-end buffers at the
north edge, farthest from the taps on the south edge.

Not checked
-----------

- The wrapper reaches a few pins of each group, not every pin.
- The merged GDS was compared with its parts, not run through DRC or LVS,
  and the LVS netlists were not run through LVS.
- Flat timing (``make flat-timing``) still reads the flow's netlists,
  which leave out the diodes, and so loses their pin loads (about 1 fF
  each).
- The constraints' clock arrivals come from the flow's extraction, not from
  sign-off's extraction at each corner's RC.
- Flat timing of the two netlists with the partition's parasitics was not
  repeated with the hand-off's constraints.
