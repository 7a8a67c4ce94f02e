Integration notes
=================

These notes are for the chip team that places dormagen-rdo under the
sensor matrix. Ports, registers and formats are in the chapter
"Interface"; the floorplan and clocking are in the specification.

Block outline
-------------

The block is 4,640 x 1,330 um. Each ``fe_data`` bit has its pin on the
north edge directly above the partition that takes it, in column order
from the west, so that the matrix's column lines drop straight in. All
other pins are on the south edge: ``clk`` and the serializer at the
centre, the APB at the west end, and ``test_mode`` and the scan ports at
the east end.

The block routes on Metal1 to Metal5. Its grid uses TopMetal1 inside the
partitions and TopMetal1 and TopMetal2 in the top, and the supply enters
at six TopMetal2 taps per rail on the south edge.

Clock insertion delay
---------------------

The port budgets of the chapter "Interface" count from the mean arrival
of the core clock at the block's port registers. The registers outside
the block that talk to ``fe_data``, ``fcmd_*`` and ``ser_*`` must be
clocked late by the same amount, so that their edge and the block's
registers' edge coincide. The target is 5.1 ns at the slow corner. The
mean arrivals that the top's sign-off run S4 measured are below; they
move with each layout, and a hand-off gives its own.

==================  ==============  ==============
Corner              ``clk``         ``apb_pclk``
==================  ==============  ==============
slow, 1.08 V 125 C  2.449 ns        0.481 ns
typical             1.554 ns        0.304 ns
fast, 1.32 V -40 C  1.047 ns        0.204 ns
==================  ==============  ==============

Resets and start-up
-------------------

``rst_n`` and ``apb_presetn`` are asserted asynchronously and must stay
low for the minimum lengths in the chapter "Interface", with both clocks
running. ``apb_presetn`` is released synchronously to ``apb_pclk``. After
``rst_n`` rises, the first ``fcmd_sync`` is sent at least 20 core cycles
later, and the first L1 accepts that reach back before it give
NOT_FILLED events.

Test
----

In test mode the tester fixes the phase of the scan clocks with
``fcmd_sync`` (chapter "Test"). ``scan_en`` is sampled on phase 0 and
retimed inside, so it changes 10 ns after a phase-0 edge.

Hand-off views
--------------

``make signoff`` builds every level to GDS; the hand-off views (GDS, LEF,
Liberty for the slow, typical and fast corners, netlist, SPEF and SDC)
are written from the signed-off databases. Figures that rest on the SRAM
macros' Liberty views are taken as given by the kit.
