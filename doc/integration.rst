Integration notes
=================

These notes are for the chip team that places dormagen-rdo under the
sensor matrix. Ports, registers and formats are in the chapter
"Interface", the floorplan and clocking in the specification, and the
scan chains and MBIST in the chapter "Test". Figures below come from the
final layouts of release 1.0 and the hand-off built from them.

Outline and pins
----------------

The block is 4,640 x 1,300.5 um (6.034 mm2) with its origin at the south
west corner. All signal pins are on Metal2 at the die edge.

================  ======  ===============================================
Pins              Edge    Place
================  ======  ===============================================
``fe_data[k]``    north   over partition *p* = k / 512, at x = 30 +
                          1,150\ *p* + the partition pin's x; within a
                          partition, column *c* = (k mod 512) / 128 is
                          centred at 141.25 + 282.5\ *c* um and its 128
                          bits stand 1.92 um apart in ascending order from
                          the west. Bits 1:0 of each 32-bit pixel word are
                          unread.
``clk``           south   x = 2,319.84 um, the centre
``ser_*``         south   either side of ``clk``, 0.96 um apart, x =
                          2,299.68 to 2,340.00 um
``rst_n``,        south   west of the serializer's pins, x = 2,294.88 to
``fcmd_*``                2,298.72 um
``apb_*``         south   x = 1,257.12 to 1,849.92 um, east of the west
                          bank pair
``test_mode``,    south   x = 2,792.64 to 3,381.12 um, west of the east
``scan_*``                bank pair
``VDD``, ``VSS``  south   six 20 x 15 um TopMetal2 taps each, below
================  ======  ===============================================

The abstract in the hand-off gives every pin's exact rectangle. The
matrix's column lines drop straight onto the ``fe_data`` pins, and no
front-end pin lies over a channel between partitions (x = 1,160 to 1,180,
2,310 to 2,330 and 3,460 to 3,480 um).

Supply taps
-----------

========  ====================================================================
Rail      Tap centres (x, um), each 20 um wide from y = 0 to 15 um
========  ====================================================================
``VDD``   318.8, 1,098.8, 1,888.8, 2,678.8, 3,398.8, 4,188.8
``VSS``   408.8, 1,198.8, 1,978.8, 2,768.8, 3,498.8, 4,278.8
========  ====================================================================

The block's own static drop, from the taps to the worst cell pin of both
levels, is at most 2% of 1.2 V at 1.25 times its heavier load (the
project's ``make ir-drop`` reads 1.390% on VDD and 1.106% on VSS). The chip's grid must
therefore hold every tap within its own budget of the supply at the full
load, about 170 mW (sign-off's workload power of release 1.0), which is about 142 mA a rail, or
24 mA a tap when the taps share it evenly. Each tap must be joined
over its whole 20 um width from TopMetal2, since a tap's current feeds a
TopMetal1 piece of that width inside the block.

Clock insertion delay
---------------------

The port budgets of the chapter "Interface" count from the mean arrival
of the core clock at the block's port registers. The registers outside
the block that talk to ``fe_data``, ``fcmd_*`` and ``ser_*`` must be
clocked late by the same amount, so that their edge and the block's
registers' edge coincide. The block's target is 5.1 ns of insertion delay
at the slow corner. The mean arrivals that the top's sign-off in the
release run measured are below; they move with each layout, and each hand-off's
constraints carry their own.

==================  ==============  ==============
Corner              ``clk``         ``apb_pclk``
==================  ==============  ==============
slow, 1.08 V 125 C  2.291 ns         0.557 ns
typical             1.454 ns         0.352 ns
fast, 1.32 V -40 C  0.970 ns         0.241 ns
==================  ==============  ==============

Resets and start-up
-------------------

``rst_n`` must stay low for at least 400 ns and ``apb_presetn`` for at
least 200 ns, with both clocks running; both are asserted asynchronously,
and ``apb_presetn`` is released synchronously to ``apb_pclk``. After
``rst_n`` rises, the first ``fcmd_sync`` is sent at least 20 core cycles
later, and the first L1 accepts that reach back before it give NOT_FILLED
events. In test mode ``rst_n`` reaches every flop directly and must be
held still while the tester shifts and captures.

Scan
----

The block has 25 scan chains. Chain ``4p + i`` (bits 0 to 15) is chain
*i* of partition *p*, with 795 flops, and chains 16 to 24 are the top's,
with 701 or 702 flops, so every chain shifts in 795 cycles of its phase
clock. With ``test_mode`` high the core-clock edge that samples
``fcmd_sync`` high is followed by the phase-0 pulse, and the phases then
follow one another every core period in the order 0 to 3, each at a
quarter of the core rate. Chains 0 to 3 and 16 to 24 shift on phase 0,
partition *p*'s chains on phase *p*. A pattern is shifted with
``scan_en`` high and captured with ``scan_en`` low; ``scan_en`` is
sampled on phase 0 and retimed inside, and it must change 10 ns after a
phase-0 edge. ``scan_in`` is taken and ``scan_out`` changes at the phase
edges; the hand-off's shift and capture constraints give their budgets.

MBIST
-----

With RUN clear and the block idle (``STATUS`` bits 0 to 3 set), a write
of 1 to ``MBIST_START`` runs March C- on all twenty macros at once. It
takes 2,823 core cycles; ``STATUS`` bit 4 is set while it runs and bit 5
once it has finished, and bit 6 if a macro failed. ``MBIST_FAIL`` then
names each failing macro: bit 4\ *p* + *c* for column *c*'s latency
buffer in partition *p*, and bit 16 + *b* for derandomizer bank *b*. A
start at another time is refused with ``apb_pslverr``. Every event path
is empty after MBIST, and the write pointer restarts.

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff`` from the final
databases of both levels, with a manifest of every file's sha256 and the
commit that made it. ``make handoff-readback`` reads each of them once
with a tool that uses it (record "Hand-off readback").

=======================================  =============================================
View                                     Integration step
=======================================  =============================================
``rdo_top.lef``                          floorplan and routing of the chip: outline,
                                         pins, obstructions and supply taps
``rdo_top_{slow,typ,fast}.lib``          chip-level timing with the block as one cell
``rdo_top.gds``, partitions inside       the chip's GDS merge, DRC and LVS
``rdo_top.v``, ``rdo_partition.v``,      flat timing of the chip with both levels'
``rdo_top.spef``,                        netlists and parasitics, and gate-level
``rdo_partition.spef``,                  simulation
``rdo_partition_{slow,typ,fast}.lib``
``rdo_top_{func,shift,capture}_*.sdc``   the block's constraints a mode and corner,
                                         with the port delays as numbers, for the
                                         chip's own timing of the block's ports
IR-drop maps of both rails and loads     the chip grid's design at the supply taps
=======================================  =============================================

Figures that rest on the SRAM macros' Liberty views are taken as given by
the kit.
