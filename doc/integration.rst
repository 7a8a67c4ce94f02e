Integration notes
=================

These notes are for the chip team that places dormagen-rdo under the
sensor matrix. Ports, registers and formats are in the chapter
"Interface", the floorplan and clocking in the specification, and the
scan chains and MBIST in the chapter "Test". Figures below come from the
final layouts of release 1.0.1, which are those of release 1.0, and the
hand-off built from them, unless a section names a later release.
Release 1.1 changes the event's CRC by an ECO on the routed top (record
"ECO 01"), and release 1.1.1 resizes the front-end band's cells to the
smallest buffer by a second ECO on that top (record "ECO 02"). Both keep
the outline, pins, taps and clock tree, and the hand-off of release 1.1.1
is built from the second ECO's top. Over the three releases the clock
arrivals below are unchanged to the picosecond, and the IR drop and power
move as the records give. Release 1.2 adds clock gates (specification,
"Clock gating") and implements both levels again from the RTL at the same
outline, pins, power grid, H-tree and phase gates; its clock arrivals,
power and IR drop are given in the record of the release.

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
2,310 to 2,330 and 3,460 to 3,480 um). The south pins' centres lie on
multiples of 0.48 um, while the ``fe_data`` pins' centres are offset by
half that pitch (``fe_data[0]`` at x = 49.2 um), so the chip's Metal2
tracks over the north edge must follow the pins, not the south grid.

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
project's ``make eco-checks`` (release 1.1.1's commit) reads 1.289% on VDD and 1.054% on VSS on the
layouts of release 1.1.1). The chip's grid must therefore hold every tap
within its own budget of the supply at the full load, about 170 mW
(sign-off's workload power: 169.73 mW in release 1.1.1, 170.02 mW in
release 1.0), which is about 142 mA a rail, or
24 mA a tap when the taps share it evenly. Each tap must be joined
over its whole 20 um width from TopMetal2, since a tap's current feeds a
TopMetal1 piece of that width inside the block.

Fill and density
----------------

The block is delivered without fill on any layer. Its GDS, the SRAM
macros' own layout included, holds no filler shapes (Activ:filler,
GatPoly:filler, Metal(n):filler), no Activ:mask and no fill-exclusion
marker (Activ:nofill, GatPoly:nofill, Metal(n):nofill or NoMetFiller).
Sign-off's DRC does not check density, so the chip's fill must cover the
block. The kit's density rules (SG13G2 Layout Rules, sections 5.6 and
5.9 for the front-end layers) are:

==========================  =========================================  ===========
Rules                       Applies to                                 Limits
==========================  =========================================  ===========
AFil.g, AFil.g1             Activ over the whole chip                  35 to 55%
AFil.g2, AFil.g3            Activ in every 800 x 800 um window,        25 to 65%
                            stepped by 400 um
GFil.g                      GatPoly over the whole chip                at least 15%
M1.j, M1.k, Mn.j, Mn.k      Metal1 to Metal5 over the whole chip       35 to 60%
M1Fil.h to M5Fil.h,         Metal1 to Metal5 in every 800 x 800 um     25 to 75%
M1Fil.k to M5Fil.k          window, stepped by 400 um
TM1.c, TM1.d, TM2.c, TM2.d  TopMetal1 and TopMetal2 over the whole     25 to 70%
                            chip
==========================  =========================================  ===========

Activ counts its drawing, filler and mask shapes, GatPoly its drawing and
filler shapes, and each metal its drawing and filler shapes less slits.
The kit sets no maximum and no window rule for GatPoly.

``make density`` measures each layer of both levels' final GDS as the
kit's density deck counts it, over the outline and in the deck's
windows. These start at the south-west corner, with an extra row and
column flush with the north and east edges. Each layer is reported as
within the kit's limits as drawn or as needing fill, and every window goes
into a table in ``build/density``; ``make eco-density`` (release 1.1.1's commit) measures the
released top in the same way. The target fails only when the measurement
cannot run, for a missing layer, a rule or window that cannot be read or a
layout that cannot be read. A value outside the kit's limits does not fail
it, because the fill that brings the value in is the chip's. ``make
density-bad`` requires a generated block to be reported with exactly its
three values outside the limits (an Activ window at 67.5%, GatPoly at 12%
and a Metal3 window at 20%), and the same block without TopMetal2 or
without Activ to be refused. On the top of release 1.1 the kit's own
density deck, run once by hand, flagged the same 111 values as ``make
density``, each within 0.005%.

The figures below are from ``make eco-density`` in the release run of
release 1.1.1, on the released top's GDS with the partitions and SRAM
macros inside and on the partition's own GDS. A window is named by its
south-west corner (x, y in um). GatPoly, TopMetal1 and TopMetal2 have no
window rule, so their windows are given for information. The partition
draws no TopMetal2 of its own, since the straps over it are the top's.

=========  ======  =======================  =======================  =========  ================================
Layer      Top     Lowest window            Highest window           Partition  Top's verdict
=========  ======  =======================  =======================  =========  ================================
Activ      33.77%  32.81% at (800, 500.5)   35.89% at (2400, 0)      34.52%     needs fill
GatPoly    21.17%  19.36% at (3840, 400)    22.24% at (2800, 0)      21.78%     within the kit's limits as drawn
Metal1     29.42%  27.89% at (800, 500.5)   34.01% at (3600, 400)    30.20%     needs fill
Metal2     16.71%  13.98% at (2000, 0)      24.66% at (3600, 400)    18.27%     needs fill
Metal3     23.44%  19.67% at (3200, 500.5)  30.35% at (3600, 0)      23.55%     needs fill
Metal4     20.77%  18.38% at (2000, 0)      30.36% at (3600, 400)    23.53%     needs fill
Metal5     15.35%  10.53% at (3200, 500.5)  21.99% at (2400, 0)      13.16%     needs fill
TopMetal1  13.07%  12.43% at (3840, 0)      13.97% at (2400, 500.5)  13.10%     needs fill
TopMetal2  30.89%  29.21% at (3840, 0)      33.75% at (2400, 400)    none       within the kit's limits as drawn
=========  ======  =======================  =======================  =========  ================================

GatPoly needs no fill over the block. Activ meets AFil.g2 and AFil.g3 in
every window as drawn but is below AFil.g over the top and over each
partition: the block needs about 74,300 um2 more Activ to reach 35% on its
own area. The rows of standard cells and the SRAM macros leave no room for
the kit's 3.4 um Activ filler squares (AFil.c, AFil.c1, AFil.d), so the
chip's front-end fill goes into the block's open areas: the channels
between the partitions (x = 1,160 to 1,180, 2,310 to 2,330 and 3,460 to
3,480 um), the margins west and east of the partitions (x = 0 to 30 and
4,610 to 4,640 um), the bands below and above the partitions, the two gaps
between the derandomizer banks and the 7.56 um gaps between the paired
macros of each partition. The kit's own filler, run once by hand on copies
of the partition and of the top with the partitions masked, placed Activ
filler only there and brought the top of release 1.1.1 to 34.96% Activ
(windows 34.11% to 36.24%), about 2,100 um2 short of AFil.g, so the rest
of the chip must be at 35% or above and make up the difference. The
kit's filler works on the flat layout and had taken over 26 GB after six
minutes on the whole top, so this fill is best run by region. The SRAM
macros need no front-end keep-out: neither the kit's rules nor the
macros' datasheets exclude them from Activ or GatPoly fill, but their
abstracts show no Activ or GatPoly, so the front-end fill must be computed
on the merged GDS. A GatPoly:nofill shape may be at most 400 x 400 um
(GFil.i), so one shape cannot cover a macro.

Every metal layer but TopMetal2 needs fill over the block. Metal2 and
Metal5 are below 25% in all 33 windows of the top, Metal3 and Metal4 in 19
each, and Metal1 meets the window minimum everywhere but not the global
one. The global rules hold for the whole chip, so the fill over the block
must bring Metal1 to Metal5 to at least 35% and TopMetal1 to at least 25%,
unless the rest of the chip has density to spare. No window comes near a
maximum. The densest parts of the block are the SRAM macros, at 39% on
Metal1, 37% on Metal2, 40% on Metal3 and 47% on Metal4 over a macro's
outline, and the TopMetal2 supply straps, so fill aimed at no more than
60% per window keeps every layer within M1.k, Mn.k, MFil.k, TM1.d and
TM2.d.

The SRAM macros must stay free of fill on Metal1 to Metal4. They need none
there, and fill would add coupling to their own wiring that the kit's
timing views of the macros do not hold. Their abstracts obstruct Metal1 and
Metal3 over the whole macro and Metal2 and Metal4 in part, but their GDS
carries no fill-exclusion marker, so the chip must mark their outlines with
Metal(n):nofill or NoMetFiller (SG13G2 Layout Rules, section 5.18) wherever
its fill does not keep to the abstracts. The four derandomizer banks lie at y = 3.78 to 122.56 um, 596.48
um wide from x = 10.08, 647.04, 3,396.96 and 4,033.44 um. Partition *p*
has four macros, 784.48 x 118.78 um, from x = 202.8 + 1,150\ *p* um and
y = 412.06, 538.40, 757.18 and 883.52 um in the top. Over the macros,
Metal5 and the two top metals belong to the block's wiring and supply grid,
and take fill like the rest of the block.

The supply taps and the front-end pins need no keep-out of their own. The
chip's TopMetal2 that joins each tap over its whole width is drawn before
the fill, which keeps TM2Fil.c's 3 um from it as from any TopMetal2. The
``fe_data`` pins are 0.2 um wide and 1.92 um apart, so no Metal2 filler
(1 um wide and 0.42 um from any Metal2) fits between two of them. The
partitions need no treatment of their own either, since the top's figures
over each partition are the partition's own on Metal1 to TopMetal1.

Timing with fill
----------------

The hand-off's parasitics and timing models are extracted without fill.
Fill over the block adds capacitance to its nets, so the chip's timing of
the block must come from an extraction with the fill in place. ``make
fill-timing`` shows what the flow platform's metal fill costs: on a copy of
each level's final database it inserts the fill (Metal1 to TopMetal2, the
partition without TopMetal2, which the top fills over it), extracts the
copy before fill, with fill, and with every fill shape taken as a grounded
wire, and times each extraction in every mode at both corners with the
capacitance scaled as sign-off scales it. The extractor sees the fill in
the database, and the grounded reading bounds its effect from above. The
run fails if either fill reading adds less than 0.1% of the capacitance,
if a session does not finish, or if any slack after fill is negative;
``make fill-timing-bad`` shows a fill that the extraction does not see and
sessions that cannot finish refused.

The figures below are from ``make fill-timing`` on the layouts of release
1.1.1 (worst slack over the three modes, in ns, and the capacitance over
the extracted nets, unscaled):

=========  =========  ==========  =====================  ===================  =================
Level      Fill       Shapes      Capacitance            Setup, slow          Hold, fast
=========  =========  ==========  =====================  ===================  =================
Partition  none       --          279.44 pF              +0.241               +0.080
Partition  platform   46,034      +5.62 pF (+2.01%)      +0.156               +0.080
Partition  grounded   46,034      +8.64 pF (+3.09%)      +0.121               +0.081
Top        none       --          692.78 pF              +0.773               +0.043
Top        platform   110,318     +8.68 pF (+1.25%)      +0.748               +0.044
Top        grounded   110,318     +12.59 pF (+1.82%)     +0.742               +0.044
=========  =========  ==========  =====================  ===================  =================

Before fill this extraction reads setup 0.029 ns (partition) and 0.046 ns
(top) below sign-off's own, whose extraction gives 1 to 3% less
capacitance; hold agrees within 0.002 ns. The fill costs the partition
0.085 ns of setup on its worst path (the register bus decode across the
macro stack, ``u_regs.addr_q[5]`` to ``config_word[21]``) and the top
0.025 ns, and moves hold by at most 0.002 ns.

The platform's fill is sparser than the kit's density rules ask for, so
the chip's own fill will cost more. The partition's setup margin is the one
to watch. The top is timed with the partition's timing views, which have
no fill.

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

Timing arcs of the reset and test-mode pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Since release 1.2 every clock gate's enable holds its gate open while the
level's synchronized reset is low, and in test mode that reset is
``rst_n`` itself (the reset synchronizers' bypass). ``rst_n`` and
``test_mode`` therefore reach the enable latches of the clock gates,
which have setup checks against the core clock, besides the reset pins
of the flops. The timing views keep those setup checks:

======================  =============  =============  ================  ================
View                    Pin            Setup against  Slow              Fast
======================  =============  =============  ================  ================
partition, Liberty      ``rst_n``      ``clk``        2.23 to 2.64 ns   0.91 to 1.11 ns
partition, Liberty      ``test_mode``  ``clk``        2.54 to 2.86 ns   1.02 to 1.19 ns
top, hand-off Liberty   ``rst_n``      ``clk``        3.43 to 4.01 ns   1.41 to 1.69 ns
top, hand-off Liberty   ``rst_n``      ``apb_pclk``   -0.06 to 0.25 ns  -0.08 to 0.11 ns
top, hand-off Liberty   ``test_mode``  ``clk``        3.40 to 3.67 ns   1.41 to 1.56 ns
partition and top, LEF  both           none           --                --
======================  =============  =============  ================  ================

Each pin has setup arcs only, rising edge, against the clocks named. The
ranges span the rise and fall tables at both transitions up to 0.33 ns;
the values were read from release 1.2's views, whose checksums the
record "Release 1.2" gives. The abstracts carry no timing:
both pins are plain inputs there, with antenna areas. No view has a hold,
recovery or removal arc on these pins: until release 1.1.1 the view
writer gave ``rst_n`` recovery and removal arcs, because every path from it ended at
a flop's reset; it now renames an input's arcs only where that is still
so.

These arcs are not synchronous interfaces: neither pin may be given a
clock through ``set_input_delay``. What the chip must give them, as the
top's constraints do for its own ports:

- ``rst_n``: ``set_max_delay`` of one core period (6.25 ns) with
  ``-ignore_clock_latency`` from the reset's source, and
  ``set_false_path -hold`` from it. Its release reaches the functional
  flops through each level's two-flop reset synchronizer, and the bound
  keeps the gates' enables and the bypass settled within a core period
  of the edge in test mode.
- ``test_mode``: ``set_case_analysis`` at the value that each mode runs
  with (0 in operation, 1 in shift and capture), so that its arc is
  constant. A session that leaves it free bounds it like ``rst_n``.

How sign-off judges them. At the top, sign-off reads the partitions
through these views and the top's constraints in each mode. In
operation ``test_mode`` is held at 0, so the partitions' ``test_mode``
pins are no endpoints; the four partitions' ``rst_n`` pins have no
clocked arrival, and sign-off counts them as timed because the
``set_max_delay`` from ``rst_n`` bounds them (slack +1.21 to +2.76 ns
over the four at the slow corner in release 1.2's whole sign-off run of
the top, record "Release 1.2"). Its check of constrained endpoints
passes. The layout flow's own check at the floorplan counts a setup
check that only an unclocked port reaches as unconstrained, whatever
bounds it, so the floorplan's log (``2_1_floorplan.log``) reports 8
unconstrained endpoints, these pins of the four partitions. No later
stage of the top reports an unconstrained endpoint or path. Row
``rdo_top.flow-unconstrained`` of the pending list names exactly that
count in that log, with this reason, and the project's flow gate waives
nothing else: another count, or an unconstrained endpoint or path in any
other log or report, fails it.

Scan
----

The block has 25 scan chains. Chain ``4p + i`` (bits 0 to 15) is chain
*i* of partition *p*, with 795 flops, and chains 16 to 24 are the top's,
with 701 or 702 flops, so every chain shifts in 795 cycles of its phase
clock. With ``test_mode`` high the core-clock edge that samples
``fcmd_sync`` high is followed by the phase-0 pulse, and the phases then
follow one another every core period in the order 0 to 3, each at a
quarter of the core rate. Chains 0 to 3 and 16 to 24 shift on phase 0,
partition *p*'s chains on phase *p*. Phase 0 is therefore not balanced,
against the requirement of chains balanced per phase (pending list, row
``rdo_top.scan-phase-balance``): a top chain's load begins with 93 or 94
bits that pass through it, and only the first 702 or 701 bits of its
unload are captured values. A pattern is shifted with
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
                                         pins, obstructions, supply taps and the
                                         pins' antenna areas
``rdo_top_{slow,typ,fast}.lib``          chip-level timing with the block as one cell
``rdo_top.gds``, partitions inside       the chip's GDS merge, DRC and LVS
``rdo_top.lvs.v``,                       the chip's LVS, with the supply pins
``rdo_partition.lvs.v``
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

The hand-off's constraints are more pessimistic than the block's own on
its outputs. The design's constraints give each output's budget against
the clock arrival at a reference register inside the block, and sign-off
credits the clock path that the launching register and the reference
register share (clock reconvergence pessimism removal). A hand-off file
carries that arrival as a number, which cannot take the credit, so an
output's slack reads up to 0.222 ns worse at the slow corner, 0.146 ns at
the typical and 0.101 ns at the fast one (record "Hand-off readback").
Inputs agree within 1 ps. The chip's timing of the outputs with these
files is therefore safe, and an output that fails by less than these
figures should be judged with the block's netlist and parasitics.

Metal-only changes
------------------

From release 1.3 a fix can be made in the metal and via masks alone. Each
partition holds 24 spare clusters and the top 45, each of 16 unused cells
with its own tie cells (specification, section "Spare cells and
revision"). The spares are in every netlist of the hand-off, the LVS
netlists included, with their inputs tied and their outputs open, and in
the abstracts as the cells they are.

``ID[7:0]`` is the revision, and each bit's wire can move from one tie
cell to its neighbour in Metal1 and Via1. A metal-only release of the
block changes wiring on Metal1 to Metal3 and Via1 to Via2 only and keeps
every cell, the pins, the outline and every shape from Via3 up, so the
chip's masks from Via3 up stay, and its abstract, pins and supply taps
do not change. Its timing views and parasitics are written again. The
trial change on the layout of commit e514713 made revision 0x03 and
wired one spare gate into the fast command decoder in this way (run
record "Trial metal-only change"); it is not released.

Netlists and antenna areas
--------------------------

Both netlists of a level are written by the router from the level's final
database. They hold every instance that has a signal pin, the antenna
diodes, the tie cells and the band's buffers among them, and leave out
the fill cells, which have supply pins only. Neither level has decap or tap
cells.

=========================  ===================  ==================================
Netlist                    Pins                 Use
=========================  ===================  ==================================
``rdo_top.v``,             signal pins          timing with the parasitics, and
``rdo_partition.v``                             gate-level simulation
``rdo_top.lvs.v``,         signal pins and      the chip's LVS against the merged
``rdo_partition.lvs.v``    ``VDD``, ``VSS``     GDS, in LVS tools that read Verilog
``rdo_top.cdl``,           signal pins and      the kit's KLayout LVS deck and other
``rdo_partition.cdl``      ``VDD``, ``VSS``     LVS tools that read SPICE
=========================  ===================  ==================================

The SPICE netlists are written by ``make lvs-kit`` into ``build/lvs/LEVEL``
from the same databases and hold the same instances. They name the kit's
CDL subcircuits of the cells and SRAM macros without copying them, and the
top names the partition as the subcircuit ``rdo_partition``, so a reader
must include the kit's standard-cell CDL, the CDL of each SRAM macro and,
for the top, the partition's netlist. The kit's two SRAM CDL files define
42 of the same subcircuits, identical in both, which a reader that refuses
a second definition must take once; the project's run includes the second
file as a copy without them, made at run time.

The kit's LVS deck cannot pass on either level as the kit is installed.
Its extraction of the SRAM macros' own layout disagrees with the macros'
CDL in two leaf cells (``RSC_IHPSG13_CDLYX1_DUMMY``, where the deck
extracts a Metal1 resistor for the CDL's ``lvsres``, and
``RSC_IHPSG13_WLDRVX8``, where it extracts neither NMOS), the same on the
kit's own macro GDS alone, and the deck then compares nothing above the
macros. ``make lvs-kit-blackbox`` runs a copy of the deck, made at run
time, with one line added after its alignment that blanks the macros in
both netlists, so that they are compared at their pins. The chip's LVS
should treat the macros the same way and leave their inside to their
provider. The runs of both decks on release 1.1.1 are in the record
"Release 1.1.1".


The flow's own final netlists leave out the antenna diodes that the
parasitics and the GDS hold. The hand-off's netlists have them: 529 more
instances at the top and 80 in the partition, all of them diodes, as
``make handoff-readback`` counts them against the flow's netlists. That
target compares each netlist with a dump of its database (instance, master,
every pin's net and every port) and has the timer read each level's
parasitics on its timing netlist, where no net or pin of the parasitics may
be left unmatched.

Every signal pin of ``rdo_top.lef`` carries the antenna areas that its net
reaches inside the block, in the form of the kit's cell LEF
(``ANTENNAMODEL OXIDE1`` with ``ANTENNAGATEAREA``, and ``ANTENNADIFFAREA``),
so that the chip's router can judge the antenna ratio of a chip net that
ends at the block.

====================  =========================================================
Value                 Meaning
====================  =========================================================
``ANTENNAGATEAREA``   on an input, the gate area of the cell pins that its net
                      reaches inside the block. Where the block's wiring
                      joins them to the pin in steps, a value is given for
                      each layer, and the largest, on the highest layer, is
                      the total.
``ANTENNADIFFAREA``   on an output, its driver's diffusion area, and on any pin
                      whose net carries antenna diodes, the diodes' diffusion
                      area as well
``LAYER``             the layer on which the pin is joined to that area
====================  =========================================================

The router's abstract writer gives these values. ``make handoff`` sums the
areas anew from the database's connections and the cells' LEF, requires
them to agree with the writer's, and gives ``ANTENNAGATEAREA 0`` on the
pin's layer to the 130 inputs whose nets reach nothing inside (bits 1:0 of
each ``fe_data`` word and ``apb_paddr[1:0]``), which the writer leaves bare.
The chip's router counts no gate there. The abstract's check then requires
the layout's areas on every signal pin. ``make handoff`` reports the
largest gate area as 2.574 um2 on ``clk`` and the largest
diffusion area as 2.0154 um2, that of one diode, on 21 inputs
(``apb_pwdata[15]`` among them).

``make handoff-readback`` also routes the test top around the block in
detail at the slow corner, with nets to the north front-end pins, to the
south signal pins and from a rail a supply to each of the twelve taps, and
runs the router's antenna check on the abstract's areas. It fails on any
DRC violation, any pin that the route does not reach and any antenna
violation that the router's cure leaves.

