Specification
=============

dormagen-rdo buffers the hits of a 16 x 16 pixel LGAD timing sensor for the
trigger latency and reads out the crossings that an L1 accept selects. It
is built in IHP SG13G2 from four identical hardened partitions
(``rdo_partition``, instances ``u_partition0`` to ``u_partition3``) and a
top level (``rdo_top``), and runs at 160 MHz, four core cycles to a
40 MHz bunch crossing. Ports, registers and word formats are given in the
chapter "Interface". The number of columns per partition is the parameter
``COLUMNS`` of the package ``rdo_pkg`` (4; range 2 to 4).

Data flow
---------

Each partition takes four 16-pixel columns. A column's front end sends its
16 pixel words in four beats on a 128-bit bus. The column lane registers
the bus at the partition edge, applies the pixel mask and the column's TOA
and TOT windows, and builds one 64-bit row per crossing:

=======  =====================================================
Bits     Field
=======  =====================================================
63:48    accepted-hit flags, bit 48 + r for pixel r
47:44    row of the recorded hit (the first accepted hit)
43:34    TOA of the recorded hit
33:25    TOT of the recorded hit
24:15    CAL of the recorded hit
14:12    overflow count: accepted hits less one, saturating at 7
11:0     BCID of the crossing
=======  =====================================================

Fields 47:12 are zero in a row without hits. The lane also increments the
16-bit saturating counter of each pixel for every accepted hit.

The row is written into the column's 256 x 64 latency buffer at the row
that the top's write pointer gives for the crossing. The write pointer
advances once per crossing and wraps from 255 to 0. The top sends the row
number and the crossing's BCID to every partition (``lb_wrow``,
``lb_bcid``), so that each row carries the BCID that the top gave its
crossing.

On an L1 accept in crossing *n* with latency *L*, the top reads the row of
crossing *n* - *L* from all sixteen buffers. It keeps a fill count of the
crossings started since the write pointer last restarted, saturating at
256. An accept with *L* not less than the fill count is not read and gives
an event with the NOT_FILLED flag, so that no event carries data from
before a reset, a MBIST run or a latency change. The 1,024 bits read are
registered into one of four event slots. At capture each column's BCID is
compared with the accept's expected BCID and the overflow counts are
summed. A slot keeps, per column, the 16 flags and the 33-bit record
(bits 47:15), and per event the hit count, the overflow sum and the BCID
error.

The hit scanner takes the oldest full slot. A 16-input find-first over the
slot's column-occupancy flags selects each non-empty column in turn, and a
pipelined multiplexer brings that column's flags and record to the
scanner. A second 16-input find-first over the column's flags emits one
hit per cycle and clears it. A two-entry queue between the two loops keeps
one hit per cycle across column boundaries. Hits leave in ascending pixel
index, which is the order of a 256-input find-first, but no loop is wider
than 16 bits.

The packer writes the header, one hit word per hit and the trailer with
the CRC-8 into the derandomizer. In release 1.1 the trailer's CRC is a
second update behind the running CRC in the same cycle: the running CRC
over the header and the hit words takes the trailer's bits 39:8, about
ten XOR2 levels deep from the write-word and CRC registers into the write
word. Release 1.0 wrote the running CRC itself. The change was made as an
ECO on the routed top (record "ECO 01"). L1 accepts enter a 16-entry event-order
queue, whose entries hold the L1 ID, the expected BCID, the LOST flag and
either a slot number, a busy mark or a not-filled mark. The packer takes
the entries in order, so that every queued accept gives one header and one
trailer in L1 order.

The derandomizer is four 256 x 48 banks that hold one 1,024-word FIFO, with
consecutive words in consecutive banks. An entry is the 40-bit word, an
end-of-event bit and a 7-bit SEC-DED code over those 41 bits (an extended
Hamming code). Words leave on ``ser_data`` over valid and ready, at most
one per crossing. Hits that cannot be kept are counted and flagged.

Configuration, status and all 256 pixel counters sit behind the 32-bit
APB. The APB bridge is the only crossing between the APB and core clocks.
It carries each access to a core register bus with a four-phase request
and acknowledge handshake; the top's registers and the partitions'
registers are all in the core domain.

Pipeline and beat alignment
---------------------------

Cycle 0 is the cycle in which ``fcmd_sync`` and beat 0 are at the top's
ports. The partition's ``fe_data`` register holds beat *b* after the edge
that ends cycle *b*, and the top sends ``lb_beat`` one cycle ahead so that
the partition's ``lb_beat`` register holds the same beat number.

The fast command decoder's ``lb_beat`` counts 1 to 3 in the cycles after
an accepted ``fcmd_sync`` and rests at 0 until the next one, so it is 0 in
beat 0 and in every cycle that belongs to no crossing. An early
``fcmd_sync`` restarts the count. The partition's lanes take a cycle as
part of a crossing unless its beat is 0 and the next cycle's beat is 0
too. For such a cycle they merge, write and count nothing, and the row of
the last crossing stays as it is until the next crossing writes it.

=======  ================================================  ===========
Cycle    Step                                              Where
=======  ================================================  ===========
0        ``fcmd_code`` registered, beat counter started    top
0 to 3   beats 0 to 3 registered at the partition edge     partition
4, 5     mask, windows and record merged, row registered   partition
6        row at the macro's interface registers            partition
6.5      row written at the falling edge (next beat 2)     partition
=======  ================================================  ===========

The L1 accept path:

=======  ================================================  ===========
Cycle    Step                                              Where
=======  ================================================  ===========
0        ``fcmd_code`` registered, L1 accept decoded       top
1        read row computed and launched to the partitions  top
2        read row registered at the partition edge         partition
3.5      macro read at the falling edge (beat 3)           partition
5        ``A_DOUT`` registered at the macro                partition
6        event slot registered: the hit matrix             top
=======  ================================================  ===========

The accept reaches the registered hit matrix in 6 cycles, within the
budget of 8. Crossing *n* - 1 is written in beat 2 of crossing *n* and
read in beat 3, so the pipeline allows latencies from 1 to 256 crossings;
``LATENCY`` accepts 2 to 250.

Memory access schedule
----------------------

=====================================  =====  ================  ==============================
Macro                                  Count  Size (um)         Use
=====================================  =====  ================  ==============================
``RM_IHPSG13_1P_256x64_c2_bm_bist``    16     784.48 x 118.78   latency buffer, one a column
``RM_IHPSG13_1P_256x48_c2_bm_bist``    4      596.48 x 118.78   derandomizer banks
=====================================  =====  ================  ==============================

The macros are single-port. Their clock-to-output time at the slow corner
is up to 5.57 ns against the 6.25 ns period, and their address and data pins
need up to 1.38 ns of hold. The wrappers ``rdo_sram_256x64`` and
``rdo_sram_256x48`` therefore clock each macro on the falling edge of
their level's clock through a kit inverter. The wrapper registers every
request at the macro's pins at a rising edge, the macro acts at the
following falling edge, and a read's data are captured by the wrapper's
output register at the second rising edge after the request was
registered, 9.375 ns after the macro's edge. That register stands at the
macro's pins, since ``A_DOUT`` drives at most 64 fF (about 370 um of
wire). Writes have half a period of
setup and about 2.4 ns of hold margin at both corners with no delay cells.
No macro is read in the cycle after one of its reads, and an assertion in
each wrapper checks this rule in every simulation. A plain write leaves
``A_DOUT`` unchanged, so a write may follow a read. The wrappers tie
``A_DLY`` to 1 and ``A_BM`` and ``A_BIST_BM`` high.

The latency buffer writes in beat 2 and reads in beat 3, so the two never
meet. The derandomizer writes at most one bank a cycle in rotation, and
the drain reads one word a crossing in a cycle when that bank is neither
written nor was read in the previous cycle.

MBIST
-----

MBIST runs March C- (up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0;
down r0) on every macro of a level in parallel, through the macros' BIST
ports and on the functional clock. Each level has its own ``rdo_mbist``,
started by the top's register. The controller raises ``A_BIST_EN`` one
cycle after it has taken the macros from the functional logic and drops it
one cycle before it gives them back, and it keeps the read rule above. A
read that differs from the expected pattern sets the macro's fail flag.

MBIST is started only while RUN is clear and the event slots, queue,
packer and derandomizer are empty, and RUN cannot be set while it runs.
When every level has finished, the derandomizer pointers are cleared and
the write pointer restarts, so that no March pattern is ever read as data.

Clocks, resets and modes
------------------------

==================================  ============================  ===========  ======================
Clock (SDC)                         Source                        Period       Modes
==================================  ============================  ===========  ======================
``core_clk``                        port ``clk``                  6.25 ns      func, shift, capture
``apb_clk``                         port ``apb_pclk``             50 ns        func, shift, capture
``scan_clk_p0`` to ``scan_clk_p3``  outputs of the phase gates    25 ns        shift, capture
==================================  ============================  ===========  ======================

A two-bit phase counter on the core clock drives five integrated clock
gates (``sg13g2_slgcp_1`` behind ``rdo_clock_gate``): one for the top's
own registers and one for each partition's ``clk``. In operation every
gate is enabled. With ``test_mode`` high, gate *p* passes only the core
pulses of phase *p*, and the top's gate those of phase 0. A gate passes
the high half of a core period, so a phase clock is high for 3.125 ns in
every 25 ns, and phase *p* rises 6.25p ns after phase 0. In test mode the
core-clock edge that samples ``fcmd_sync`` high sets the counter so that
the next core pulse is phase 0, which lets the tester fix the phases
without a reset. One clock tree serves every mode, with no clock
multiplexer. At the partition level the clock on ``clk`` is ``core_clk``
in func and ``scan_clk`` (25 ns, high 3.125 ns) in shift and capture.

=========  ===============  =============  ========================================
Mode       ``test_mode``    ``scan_en``    Use
=========  ===============  =============  ========================================
func       0                0              operation, and MBIST at 160 MHz
shift      1                1              scan load and unload, each chain at its
                                           phase
capture    1                0              capture at 40 MHz on the phase clocks
=========  ===============  =============  ========================================

A path between two phases is timed with at least one core period of setup
and of hold. ``scan_en`` changes once per pattern, 10 ns after phase 0. It
is retimed in the top by four unscanned flops, one on each phase clock from
phase 0 to phase 3, and each partition takes ``scan_en`` from the flop of
its own phase (the top from phase 0), so each hop is a 6.25 ns path.

``rst_n`` resets the core domain of both levels and ``apb_presetn`` the
APB domain. Each level synchronizes the release of ``rst_n`` locally with
``rdo_reset_sync``, which passes the raw reset in test mode. The top
ignores the fast commands for 16 cycles after its own release, which is
longer than the largest difference between the releases of the top and a
partition (one cycle for the synchronizers plus the clock skew), so that
no partition is still in reset when the first crossing is accepted. The
minimum reset lengths and their effects are given in the chapter
"Interface".

Units
-----

===========================  =================================================  ========
Module                       Function                                           Level
===========================  =================================================  ========
``rdo_column_lane``          input register, mask, windows, row, counters       partition
``rdo_latency_buffer``       write and read schedule, macro wrapper             partition
``rdo_partition_regs``       register bus, column configuration, counter read   partition
``rdo_mbist``                March C- over the BIST ports                       both
``rdo_fast_command``         beat framing, BCID, L1 ID, write pointer           top
``rdo_trigger``              read row, fill count, slots, queue, lost accepts   top
``rdo_event_buffer``         four slots, each loaded through a clock gate       top
``rdo_hit_scanner``          two-loop find-first, one hit a cycle               top
``rdo_event_packer``         header, hit and trailer words, CRC-8               top
``rdo_derandomizer``         four banks, SEC-DED, drain                         top
``rdo_apb_bridge``           APB crossing                                       top
``rdo_top_regs``             registers, partition access, MBIST control         top
``rdo_scan_clocks``          phase counter, phase gates, ``scan_en`` retiming   top
``rdo_revision_bit``         one revision bit of ``ID``, in kit cells           top
===========================  =================================================  ========

Clock gates, synchronizers and memories stand behind the wrappers
``rdo_clock_gate``, ``rdo_sync``, ``rdo_reset_sync``, ``rdo_sram_256x64``
and ``rdo_sram_256x48``.

Scan
----

Scan uses ``sg13g2_sdfrbp``, swapped in after the floorplan and stitched by
location after global placement. A partition has four chains of equal
length, which sets the shift length of every phase. The top has nine chains
on phase 0, each no longer than a partition chain. No chain exceeds 1,000
flops, and within each level the chain lengths differ by at most one flop.
Phase 0 shifts partition 0's chains with the top's, so its chains hold 795
and 701 or 702 flops, and the requirement of chains balanced per phase is
missed there. The top's chain count is set by the block's scan ports and a
partition's chain length by its flops (design review, row R10). Phases 1
to 3 each shift one partition's four chains.
The phase counter, the phase gates' enables, the ``scan_en`` retiming
flops, the synchronizers and the APB-domain registers are not scanned.

Floorplan
---------

The block is a 3.6:1 strip under the sensor matrix, 4,640 x 1,300.5 um
(6.034 mm2, within the die plan's 7 mm2 and the outline goal of
6.05 mm2). The top's own rows fill the south strip with all ports but the
front-end ones, the partitions stand in a row above it, and two rows of
the top's cells above the partitions form the front-end band under the
north edge.

=====================  ==========================  ==============================
Object                 Place                       Reason
=====================  ==========================  ==============================
partition *p*          x = 30 + 1,150p um,         front-end bits enter straight
                       y = 310 um, 1,130 x 976     from the north edge; 20 um
                       um, R0                      channels between partitions
top rows               y = 3.78 to 302.4 um        top cells at 66%
front-end band         two rows at y = 1,288.98    one buffer for each read
                       to 1,296.54 um over each    front-end bit, under its port
                       partition                   and over its partition pin
derandomizer banks     two pairs along the south   pins face north; the middle of
                       edge at the ends of the     the strip keeps all five
                       strip, mirrored, 40 um      routing layers for the wiring
                       apart in each pair          along it
=====================  ==========================  ==============================

Each ``fe_data`` port stands directly above its partition's pin. Sign-off
holds every switching port of a level to a buffer in that level's own
netlist, so each of the 1,920 bits that a partition reads passes a buffer
(``sg13g2_buf_1``) fixed in the band straight under its port and over its
partition pin, even bits in the lower row and odd bits in the upper one.
Releases up to 1.1 placed a delay cell there (``sg13g2_dlygate4sd2_1``),
which the second ECO of release 1.1.1 resized within its outline (run
record "ECO 02: band buffers"); from release 1.2 the flow places the
buffer itself. The 128 bits that no partition reads (bits 1:0 of each pixel
word) get no cell: the top ties their partition pins low with a tie cell
in the band under each pin, and leaves those ports unread. Every read bit
thus passes two cells, the band's and the partition's input buffer. The
band's nets are kept out of repair, since a cell that repair added there
would be legalized into the strip 1 mm away, and fixed fill cells take the
rest of the band's rows, so that no other cell can be placed there. The
band starts 2.98 um above the partitions, on the top's row grid, and ends
3.96 um under the north edge, which leaves room for the jogs between the
pins and the cells. Its rows stop at the partitions' edges, so the
channels between partitions hold no cells.

In the south strip the slot bits of each partition lie under that
partition, the scanner, packer and CRC at the centre, the APB bridge and
registers west of the centre and the test control east of it. The clock,
serializer, fast-command and reset ports stand at the centre of the south
edge, the APB ports between the west bank pair and the centre, and the
test ports between the centre and the east pair.

The banks block Metal1 to Metal4, so over a bank only Metal5 runs east to
west, and part of its tracks carry the Metal5 supply straps that join
the banks' Metal4 supply pins to the grid. In the middle of the strip the
banks would leave the slot, packer and derandomizer wiring along the
strip two horizontal layers over 2.4 mm, which overflowed at global
route (run record "Top, congestion in the south strip"). At the ends the
rows above each pair hold the slot bits of the end partition and the
bank interface registers, and the 40 um space inside each pair, which
holds no rows, lets wires reach Metal5 over the inner bank.

Inside a partition the lanes lie under their own columns' pins in the
north part, so that no front-end bit crosses a macro (the macros block
Metal1 to Metal4). The four latency buffers form a stack centred between
two columns of rows about 170 um wide, above a band of rows about 100 um
tall along the south edge that holds the pin registers, the clock entry
and the first macro's interface. The stack is two back-to-back pairs. The
lower macro of each pair faces its pins south and the upper one north,
each into a 50 um channel of its own that opens at both ends into the
side columns, and the two pairs' channels meet between them. The stack
ends 692 um above the south edge, and rows from 699.3 to 971.5 um (272 um)
above it hold the lanes and the register file.

The stack was planned from the last layout of the earlier 1,060 um
outline (run record "Redraw at the 66% outline"). There the stack's south
band and middle channel held 44% and 53% cells, with 41% and 47% of the
Metal3 tracks in use, and the column beside the stack's west side was
empty, so the height came out of the rows above the stack and the stack
kept its channels. Global routing of the final 976 um partition left no
edge short of tracks, and reports its tightest area, at the middle
channel's east end, at 99% of what detailed routing can fill.

Utilization is 66% in both levels, because the periphery and not the
logic sets the die's height. It is counted as cells and macros over the
core area, fill left out, and at the top over the strip (the bounding box
of its rows, the banks included), since the partitions fill their own
area and the band holds only the port cells. ``make check-partition`` and ``make
check-top`` measure it on the final layouts and hold it to 66% within 3
points.

==============  ================================  ==================
Level           Cells and macros (final layout)   Utilization
==============  ================================  ==================
partition       0.355 mm2 + 0.373 mm2             67.1%
top strip       0.633 mm2 + 0.283 mm2             66.3%
==============  ================================  ==================

The outline was derived at RTL freeze from the routed cell and macro
areas of run S4 at 66%: the partition keeps its width of 1,130 um, set by
its 512 front-end pins, and is 976 um tall (1.103 mm2), the strip keeps
the die's width and is 305 um tall, the partitions stand 5 um above it,
and the band adds 14.5 um above them (1,300.5 um in all). The figures
above come from the layouts of runs P9 and S6.
Partitions route on Metal1 to Metal5 with their grid on Metal5 and
TopMetal1; the top adds TopMetal2. Macros, pins, rows and the band's
cells are placed by script from instance and port names, and the die,
rows and pins are derived from the figures above.

Spare cells and revision
------------------------

A late fix must change only metal and via masks, so both levels carry
clusters of unused cells that such a change can wire into the logic, and
the low byte of ``ID`` can be changed in metal.

A cluster is 16 cells (190.5 um2) standing side by side in one row,
50.4 um long:

=====================  ======  ===========================================
Cell                   Count   Inputs tied to
=====================  ======  ===========================================
``sg13g2_nand2_1``     2       the cluster's ``sg13g2_tielo``
``sg13g2_nor2_1``      2       the cluster's ``sg13g2_tielo``
``sg13g2_inv_1``       2       the cluster's ``sg13g2_tielo``
``sg13g2_and2_1``,     1 each  the cluster's ``sg13g2_tielo``
``sg13g2_or2_1``,
``sg13g2_xor2_1``,
``sg13g2_mux2_1``,
``sg13g2_a21oi_1``,
``sg13g2_o21ai_1``,
``sg13g2_buf_4``
``sg13g2_dfrbp_1``     1       ``D`` and ``CLK`` to the ``sg13g2_tielo``,
                               ``RESET_B`` to the ``sg13g2_tiehi``
``sg13g2_tielo``,      1 each  none; each drives only its own cluster
``sg13g2_tiehi``
=====================  ======  ===========================================

Every output is left open, so no spare toggles, loads a clock or enters a
timing path. The cells are named ``spare_<k>_<role>`` (``spare_12_and2``,
``spare_12_tie_hi``) and the two tie nets ``spare_<k>_lo`` and
``spare_<k>_hi``. The gates, the ties and both nets carry dont_touch, so
repair neither sizes, buffers nor removes them. The flop does not, since
the tree builder stops on a dont_touch flop. The scan stitching runs
before the spares exist, and the names keep the spare flops out of the
chains, the clock tree, the hold padding and the register counts.

A flow step after global placement and before detailed placement creates
the clusters. The rows where clusters may stand are the core less each
macro with its halo, less the channels between macros closer than a set
gap, and in the partition less everything below the stack (the pin band).
At the top only the south strip below y = 289 um is used, which keeps the
strip's top four rows for the diodes, the phase gates and the H-tree's
leaf buffers. Each rectangle of those rows gets round(w / 150 um) by
round(h / 150 um) grid points, and each cluster takes the free row place
nearest to its point, FIRM, so that every rebuild makes the same clusters
and no later legalization moves them.

==========  ==========================================  ========  ==========
Level       Rows                                        Clusters  Pitch (um)
==========  ==========================================  ========  ==========
partition   side columns, 163 x 692.5 um, two           5 + 5     139 (y)
            lanes and register file, 1,120 x 275 um     7 x 2     160 x 138
top         strip above the banks, 4,631 x 162 um       31 x 1    149
            strip between the bank pairs, 2,143 x 123   14 x 1    153
==========  ==========================================  ========  ==========

That is 24 clusters (384 cells, 4,572 um2) in each partition and 45 (720
cells, 8,573 um2) in the top. A pitch of 200 um gives 12 and 34 clusters
by the same rule and leaves lane cells up to about 230 um from a cluster;
150 um gives the counts of about 25 and 45 that the plan estimated. The floorplan check holds
every logic cell in these rows within 200 um (Manhattan) of a whole
cluster, and lists the cells of the partition's macro channels and pin
band and of the top's front-end band with their distance, since a change
there needs a longer wire or a new base. It also wants two whole clusters
within 200 um of the fast command decoder and of the register read data,
where the next metal-only change is planned.

Each bit of ``ID[7:0]`` comes from an ``rdo_revision_bit``: an
``sg13g2_tiehi`` and an ``sg13g2_tielo`` side by side, the bit's wire on
one of them, and an ``sg13g2_and2_1`` whose other input is the ID address
decode and whose output enters the read logic. Moving the wire to the
other tie is a Metal1 and Via1 change. Synthesis keeps the wrappers'
cells and nets as instantiated, a flow step before the floorplan's
dead-logic removal and tie repair sets dont_touch on them again, and the
spare step places each pair side by side with its gate beside the
register read logic. ``make check-revision`` finds the 16 ties and 8
gates in the synthesized netlist, the floorplan's database and the final
one, each bit's net from one tie to its gate, the pairs side by side once
placed, and reads the revision against the RTL.

A metal-only change routes only its changed nets, in a session of its own
from the routed DEF in which every other net is held as special wiring,
on Metal1 to Metal3 and Via1 to Via2, and splices that wiring back. The
router would otherwise move neighbouring nets and clock trunks on Metal4
and Metal5. The trial change on the layout of commit e514713 (run record
"Trial metal-only change") is the first such change on the base.

Sizes
-----

==============  ===========  ==========  ======  ===========  ==========
Level           Synthesis    Registers   Macros  Final        Estimate
                cells                            layout
                                                 cells
==============  ===========  ==========  ======  ===========  ==========
partition       12,479       3,182       4       18,167       28,000
top             18,613       6,412       4 + 4   28,322       20,000
block           68,525       19,140      20      100,990      132,000
==============  ===========  ==========  ======  ===========  ==========

The synthesis figures are the cells that synthesis maps (the top's include
its four partition instances and four banks), and the final layout's
(runs P9 and S6) count every cell but fill: scan flops, the clock tree,
repair and hold buffers, port buffers, the band's cells and diodes. The estimates came from
the plan before the RTL was written. The partition holds ``COLUMNS`` = 4
lanes, the top of its range, and nothing was added to either level to
reach a size, so the block is smaller than the estimate.

Clock tree
----------

The clock port is at the centre of the south edge. An H-tree runs from a
root ``sg13g2_buf_16`` at the port along the south strip to branch points
midway between partitions 0 and 1 and between partitions 2 and 3, and from
there to the phase gates, which stand in the strip's top rows beside each
partition's clock pin. Each branch from the root to a phase gate is about
1,725 um along the strip (1,150 um to its branch point and 575 um on to
the gate) plus about 290 um north to the gate row; legalizing moves the
buffers and gates by up to 19 um, so the four branches measure 1,706 to
1,727 um along the strip. Each gate drives its partition's clock pin
through one ``sg13g2_buf_16``. The top's own registers, its macros and the
``scan_en`` retiming flops hang on trees that the tree builder makes below
the top's phase gate and the other gates. The tree builder's tree is
built first for the whole clock, and the H-tree then takes the partition
gates over, because the tree builder balances gated branches only within
one tree.

The partitions' registers stand against the top's own in a balance of
two hold checks: the partitions' read data into the event buffer need the
partitions no earlier than the top, and the front-end inputs, which count
from the top's mean arrival, need them no later. The number of buffers at
the root is set from the routed layouts, because the built tree's latency
moves by up to 0.13 ns with small changes elsewhere and the placement
estimates read the H-tree's long wires about 0.5 ns slower than routing
gives them (run record "Redraw at the 66% outline"). With one buffer the
partitions' registers are clocked 0.17 ns before the top's mean at the
slow corner and hold buffers take 1.5% of the top's cell area. The
front-end hold is kept by the partitions' own hold buffers on their
input paths, which take 0 ns at the partitions' pins, so the band needs no
delay of its own.

The targets over both levels at the slow corner are 0.8 ns of skew and
5.1 ns of insertion delay. ``make clock-tree`` measures them at every
register and macro clock pin of both levels. The kit's fanout limit of 8
binds the tree.

Clock gating
------------

A register group that shares one load condition and holds its value in
most cycles is clocked through its own ``rdo_clock_gate``
(``sg13g2_slgcp_1``), and loads on every edge of its gated clock, so its
enable multiplexers are gone. The gate's enable is the group's load
condition in the same cycle, so every register loads in the cycles in
which it loaded in release 1.1.1, and the L1 accept still reaches the
registered hit matrix in 6 cycles. A write's priority and the saturation
of a counter at 0xFFFF stay in the register's next value: a counter's gate
opens on a hit even when the counter is full. Groups of fewer than about
eight flops keep their enables. The macros' clocks are not gated, because
the macros' Liberty gives no clock energy for unselected cycles.

Each enable is also high while the level's reset is asserted. A reset that
is low from the start of a two-state simulation, as in the sign-off
testbench, has no falling edge, and the registers behind a closed gate
would keep their random start values; with the gate open they take the
reset at the next clock edge. In hardware this only adds clock pulses
while the registers are held in reset. The reset that the gates see is
released synchronously by the level's reset synchronizer.

In the test modes each gate's test enable is its level's ``scan_en``: the
partition's own port, which arrives at its phase, and ``scan_en_top`` in
the top. Every gate is therefore open on every shift pulse of its chains,
whatever its functional enable. In capture ``scan_en`` is low and the
gates follow their functional enables, which come from scanned registers.
The phase gates of ``rdo_scan_clocks`` are the exception: their test
enable is tied low, and they pass one core pulse in four in the test
modes.

The gates are listed below with their duty in the workload and the saving
that the power record of release 1.1.1 (run record "Power of release 1.1.1
at the workload, and clock gates") estimated for their group. The duty is
the share of core cycles in which the load condition is true in the
workload run. A dash marks a group that the record did not estimate. The
partition's figures are for one copy.

.. list-table:: Clock gates of the partition
   :header-rows: 1
   :widths: 30 22 30 8 10

   * - Gates
     - Registers
     - Enable (besides reset)
     - Duty
     - Saving
   * - ``g_column[c].u_lane.g_counter[r].u_counter_gate``, 64
     - one pixel counter each, 16 flops
     - a write of that counter, or a counted hit of its pixel
     - 2.1%
     - 6.28 mW
   * - ``u_regs.g_column[c].u_mask_gate``, ``u_toa_window_gate``,
       ``u_tot_window_gate``, 12
     - column mask and windows, 16, 20 and 18 flops a column
     - a register write to that column's mask or window
     - 0%
     - 1.72 mW
   * - ``g_column[c].u_buffer.u_sram.u_dout_gate``, 4
     - latency buffer read data towards the top, 64 flops each
     - the macro's read data are due (``read_pending``)
     - 0.4%
     - 1.55 mW
   * - ``u_regs.u_read_data_gate``
     - register bus read data, 32 flops
     - a register read is due (``read_pending``)
     - 0.1%
     - 0.23 mW

.. list-table:: Clock gates of the top
   :header-rows: 1
   :widths: 30 22 30 8 10

   * - Gates
     - Registers
     - Enable (besides reset)
     - Duty
     - Saving
   * - ``u_event_buffer.g_slot[s].u_load_gate``, 4 (release 1.0)
     - event slot, 784 flops each
     - capture of that slot
     - 0.2%
     - in release 1.1.1
   * - ``u_trigger.g_queue[i].u_entry_gate``, 16
     - trigger queue entry, 29 flops each
     - a push into that entry
     - 0.04%
     - 3.21 mW
   * - ``u_trigger.u_row_gate``
     - latency buffer read row, 8 flops
     - a read is launched
     - 0.6%
     - 0.05 mW
   * - ``u_trigger.u_latency_gate``, ``u_fill_gate``
     - latency run and fill count, 8 flops each
     - a crossing starts (the first one, or until the count is full)
     - --
     - --
   * - ``u_fast_command.u_crossing_gate``, ``u_l1a_id_gate``,
       ``u_l1id_next_gate``, ``u_lb_gate``
     - crossing state, L1 ID, next L1 ID, write row and BCID; 22, 12, 12
       and 20 flops
     - an accepted command, an L1A, an L1A or ECR, a crossing start
     - --
     - --
   * - ``u_event_packer.u_event_gate``
     - event fields (hits, overflow, BCID error), 17 flops
     - an event starts
     - 0.6%
     - 0.13 mW
   * - ``u_event_packer.u_size_gate``, ``u_reserve_gate``
     - event sizes, 10 and 18 flops
     - the packer is in its SIZE or RESERVE state
     - 1.3%
     - 0.22 mW
   * - ``u_event_packer.u_word_gate``
     - output word, 40 flops
     - a header, hit or trailer word is taken
     - 21%
     - 0.24 mW
   * - ``u_event_packer.u_crc_gate``, ``u_remaining_gate``
     - running CRC and words remaining, 8 and 9 flops
     - a word is written, a header or hit word is taken
     - --
     - --
   * - ``u_derandomizer.u_write_gate``, ``u_raw_gate``, ``u_check_gate``,
       ``u_output_tail_gate``, ``u_ser_gate``
     - write stage, raw word, check stage, output tail, serializer word;
       58, 48, 48, 41 and 41 flops
     - a word enters that stage (the serializer also on a clear)
     - 21%, 21%, 21%, 21%, 41%
     - 1.34 mW
   * - ``u_derandomizer.u_write_pointer_gate``, ``u_read_pointer_gate``
     - write and read pointers, 10 flops each
     - a write or a read is issued, or a clear
     - --
     - --
   * - ``u_derandomizer.u_bank[b].u_dout_gate``, 4
     - bank read data, 48 flops each
     - the macro's read data are due
     - 5.2%
     - 1.33 mW
   * - ``u_top_regs.u_latency_gate``, ``u_max_hits_gate``,
       ``u_inject_gate``
     - LATENCY, MAX_HITS, ECC_INJECT; 8, 9 and 12 flops
     - a register write to that address
     - 0%
     - 0.26 mW
   * - ``u_top_regs.g_counter[k].u_counter_gate``, 6
     - status counters, 16 flops each
     - a write of the counter or a count to add
     - 0.1%
     - 0.77 mW
   * - ``u_top_regs.u_cfg_gate``, ``u_answer_gate``, ``u_fail_gate``
     - partition bus request, bus answer, MBIST result; 41, 33 and 20
       flops
     - a partition access, an answer, the end of MBIST
     - 0.03%, 0.1%, 0%
     - 0.53 mW
   * - ``u_apb_bridge.u_access_gate``, ``u_answer_gate``
     - the core side's access and answer, 43 and 33 flops
     - a synchronized request taken, an answer held
     - --
     - --

The APB side's hold registers run on ``apb_pclk`` and are not gated: the
scan swap assigns registers to chains by the clock they hang on, and a gate
there would bring ``scan_en_top`` into the APB domain as a new crossing.
The hit scanner's current column and hit register and the derandomizer's
output head load whenever their stage is empty, in 80 to 99% of cycles,
and are not gated.

Power grid
----------

Supply enters at six TopMetal2 taps per rail on the south edge, in
pairs near the centres of six equal shares of the edge: each share's VDD
tap stands on the VDD strap of the strip nearest to 40 um west of the
share's centre and its VSS tap on the VSS strap nearest to 40 um east of
it, so that VDD has the westernmost tap and VSS the easternmost. Each tap is 20 um wide and feeds a TopMetal1 piece of its width
up to its rail's lowest TopMetal2 mesh strap, with vias over the whole
width at both ends, so that a tap's current does not pass one 4 um strap.
A
partition has Metal1 rails, Metal5 straps across its macros (crossing
their Metal4 supply pins) and its logic, and TopMetal1 straps from its
south to its north edge, which are its supply pins. The top has a
TopMetal1 and TopMetal2 mesh in the south strip, fed by the taps. Over each
partition the top draws TopMetal2 straps north to south directly above
the partition's TopMetal1 pins, joined to them along their length and to
the strip's TopMetal1 just south of the partition, so that the current to
the partitions flows in metal that the top's own analysis sees. The
straps continue over the band to the north edge. Each of the band's three
Metal1 rails has a 1.9 um TopMetal1 bar of its net over it along the whole
band, fed from every strap of that net that crosses it, and via stacks
from each bar down to its rail stand in the gaps between the columns'
front-end pins, where no front-end wire runs (20 gaps, 60 stacks). Wide
TopMetal2 lines keep 5 um apart where they run side by side for over
50 um.

The static IR-drop limit is 2% per rail at 1.25 times the heavier load,
which is 1.6% at the load itself. It is shared as 0.4% inside a partition
(from its TopMetal1 pins) and 1.2% in the top (from the taps to the
partition pins), since the drops of the two levels add. The functional
load is the sustained workload at peak occupancy; the shift load has
every clock gate open and 50% toggle.
