Redraw at the 66% outline
=========================

The first full pass (record "Full pass at both levels") left the layouts
on the first outline, with the strip at 79% and the partitions at 61%,
and the top's electrical check open on the 2,048 front-end ports, which
joined their partition pins by stubs with no buffer in the top's own
netlist. This pass redrew both levels at the outline that 66% gives,
with a band of front-end buffers above the partitions, and closed both
levels again.

Partition stack
---------------

At 976 um the partition loses 84 um of height. Before the redraw the
routed partition of run P5 was measured in the bands of its stack
(``scripts/stack_demand.py``: placed cell area, and routed wire length
over the tracks of each layer):

=======================  ============  ======  ======  ======  ======
Band (P5, 1,060 um)      Cells         Metal2  Metal3  Metal4  Metal5
=======================  ============  ======  ======  ======  ======
south, 0 to 102 um       43.7%         16.5%   41.0%   7.4%    40.0%
middle channel, 100 um   52.9%         15.8%   47.0%   8.8%    37.4%
beside the stack, west   0.1 to 2.9%   15%     1%      37%     2%
beside the stack, east   15 to 60%     12-31%  9-26%   43-63%  2-4%
above the stack          63.7%         20.4%   35.2%   16.7%   23.7%
=======================  ============  ======  ======  ======  ======

The channels had room but not much (Metal3 at 41 and 47%, and a shared
channel had overflowed in record "Partition, one channel for two
macros"), while the column beside the west side of the stack stood
empty. The stack therefore kept its channels of 50 um a macro, and the
height came out of the rows above it (368 to 284 um), where the cells
could spread into the west column. Global routing of the first 976 um
trial left no edge short of tracks, 110% of the adjusted capacity at the
middle channel's east end at worst. The final layout (run P8) measures:

======================  ==========  ======  ======  ======  ======
Band (P8, 976 um)       Cells       Metal2  Metal3  Metal4  Metal5
======================  ==========  ======  ======  ======  ======
south, 0 to 102 um      53.9%       18.2%   52.1%   10.5%   51.7%
middle channel, 100 um  62.2%       17.7%   52.6%   12.2%   54.1%
above the stack         65.8%       20.8%   34.7%   16.0%   27.6%
======================  ==========  ======  ======  ======  ======

Its global route tops out at 99% of the adjusted capacity, and detailed
routing ends with no violation.

Front-end band
--------------

Two rows 2.98 um above the partitions hold one ``sg13g2_dlygate4sd1_1``
for each of the 1,920 read front-end bits and one tie for each of the 128
unread partition pins, fixed straight under the port and over the
partition pin, with fixed fill in the rest. The RTL ties the unread
partition pins low (commit b8f13d0), and those 128 ports stay unread.
The band's rails take their supply from TopMetal1 bars fed by the
partitions' TopMetal2 straps, which now run on to the north edge, through
60 via stacks in the gaps between the columns' pins. The first trial
placed the band's rows before the grid was drawn, and the grid generator
stopped on the band's Metal1 rails (PDN-0179), so the band is drawn after
the grid, with its own rails. A blockage over the band made detailed
placement reject the band's fixed cells, so fill takes the free sites
instead. Sign-off's electrical check then passed at the top with no
pending row.

Clock and hold
--------------

With one root stage in the H-tree the redrawn partitions' registers were
clocked at 1.97 ns against the top's 2.34 ns (slow corner, ``make
clock-tree``), and the event buffer took 1,539 hold buffers, 3.14% of the
top's cell area. Four stages put both at 2.22 to 2.30 ns. The front-end
inputs count from the top's mean arrival, so the band's cell became a
delay cell, which keeps the worst front-end hold at the fast corner at
+0.05 ns (+0.039 ns in run S4, +0.07 ns with ``sg13g2_buf_1`` and the
partitions early).

Flat timing then missed recovery in shift and capture by 0.08 ns: rst_n
reaches every flop raw in test mode, the top took 1.56 ns from its port
to partition 3's pin and the partition's constraints gave its own part a
whole core period. The partition now keeps the period less 1.75 ns. Its
rebuilt reset tree was faster, its registers moved 0.2 ns after the
top's with four stages, and the serializer's outputs missed hold in flat
timing by 0.05 ns. Two stages put the partitions' mean arrival at 2.12 ns
against the top's 2.10 ns.

Partition timing and ports
--------------------------

The partition's first sign-off on the new outline (P6) missed setup by
0.197 ns on its register read mux, whose nets cross the stack: a
``sg13g2_nand2_1`` drove 189 fF over 292 um with 1.75 ns of slew, and
sign-off, with 1.12 times the extracted capacitance, read the path
0.45 ns slower than the flow. The scripted ECO after detailed routing
now runs at both levels: it extracts with the kit's cut resistances,
repairs slew and capacitance, hold to 0.02 ns and, with sign-off's
test-pin settings, setup to 0.5 ns in the partition (0.3 ns in the top).
P6 also failed the port-buffer check on ``scan_in[0]``, which met a flop
directly once hold repair had put no cell there; stitching now puts a
kept buffer beside every scan input.

Results
-------

Both levels were then signed off whole: the partition in run P9 (SIGNOFF
PASS, figures recorded; P10 repeated it on the rebuilt GDS) and the top's
figures in run S6, whose whole run was stopped during DRC after every
other group had passed (LVS then wanted a partition run on the rebuilt
GDS, which P10 gave) and whose figures were recorded by a run of the
figure groups with the partition's levels. Run S5 had passed DRC, LVS
and IR on the first band layout. The release's clean rebuild judges the
final layouts whole (record "Release 1.0").

==================================  =================  ==================
Figure                              P5 and S4 (first   P9, S6 and the
                                    outline)           project's checks
==================================  =================  ==================
die, top                            6.171 mm2          6.034 mm2
die, partition                      1.198 mm2          1.103 mm2
utilization, partition / strip      61% / 79%          67.1% / 66.3%
partition setup / hold (ns)         +0.282 / +0.089    +0.270 / +0.079
top setup / hold (ns)               +0.619 / +0.039    +0.848 / +0.045
front-end hold, fast corner (ns)    +0.039             +0.15
flat timing setup / hold (ns)       +0.128 / +0.028    +0.487 / +0.045
skew / insertion, slow (ns)         0.460 / 2.475      0.317 / 2.307
hold buffers, top / partition       1.65 / 1.93%       1.51 / 1.82%
IR drop, 1.25 x load, VDD / VSS     1.136 / 0.970%     1.390 / 1.106%
electrical at the top               open (tool row)    pass
==================================  =================  ==================

Flow against sign-off on the new layouts, before the repair margins were
set: the partition's flow read setup +0.495 and hold +0.090 ns where
sign-off read +0.270 and +0.079 ns (P9), and the top's flow +0.835 and
+0.045 ns where sign-off read +0.848 and +0.045 ns (S6). The partition's
0.225 ns of setup lies on the read mux's nets over the stack, which the
ECO's 0.5 ns margin covers. The worst flat-timing hold path is
``apb_paddr[10]`` into ``u_apb_bridge.addr_hold[8]`` at +0.045 ns in func
at the fast corner: an APB input whose register is clocked after the APB
clock's mean arrival, which the input delay counts from, so hold repair
pads it to its margin.

The partition's 560 hold buffers (1.82% of its cell area) pad, 503 of
them, the lanes' front-end word registers (``g_column[*].u_lane.word``),
and the rest the BCID, row and register-file inputs from the top. Their
cause is the partition's own budget: its constraints take each
front-end input at its pin with a minimum delay of 0 from the top's
mean arrival, while the band's delay cell in the top now gives every
front-end bit at least its own delay before that pin. Giving the
partition's constraints the band cell's minimum delay as the inputs'
minimum budget would move that padding out of the partition; it was not
done in this release, whose layouts were already signed off, and the
share stays under 2%.

Not checked here: the flow's own timing of the band cells against the
ports' budgets beyond what sign-off times, and the IR drop of the band's
rails, which the project's IR script reads as part of the top's grid but
does not report apart.
