ECO 01: CRC over the trailer
============================

Release 1.1 changes the event's CRC-8 to cover the trailer's bits 39:8
after the header and the hit words, and ID to 0x52444F02 (interface
chapter, section "Trailer"). The change was made on the routed top of
release 1.0 by ``make eco-layout``, which writes its own databases under
``build/eco`` and leaves the released ones as they are. The partition is
unchanged. Figures below are from the ECO built at commit 2227757 and the
runs named with them.

Changed cones
-------------

The patched RTL was synthesized with the base top's settings.
Resynthesis restructured 2,310 register cones of the top, so the cones
were compared by function: ``scripts/eco_cones.py`` simulates every
register's input cone of both netlists on 8,192 shared random patterns of
the cone's boundary (register outputs, ports, the partitions' and banks'
outputs). Exactly the ten registers that the change can reach differ.

==========================  =========  ======================================
Register                    New gates  Source
==========================  =========  ======================================
``u_event_packer.wr_word``  32, 39,    the trailer's CRC, now a second update
bits 0 to 7                 35, 14,    behind the running CRC
                            15, 35,
                            34, 11
``u_top_regs.bus_rdata``    38, 39     the ID constant
bits 0 and 1
==========================  =========  ======================================

Gates shared between cones are counted in each. Together the cones have
156 new gates with 597 pins, and take 38 nets from the layout instead of
rebuilding them. ``make eco-cones-bad`` gives the comparison only the
packer's byte as expected and sees it stop on the two read-data cones.

Steps
-----

Each step is a session of the router on the previous step's database,
and saves its own.

==================  ============================================================
Step                Result
==================  ============================================================
``eco_1_netlist``   156 cells added; the changed registers' inputs taken to
                    the new cones; 51 gates of the old cones and 7 repair
                    cells that then drove nothing removed
``eco_2_place``     new cells at the median of their pins, every other cell
                    locked; 272 fill cells taken out for room; the new cones
                    alone repaired on placement estimates with 0.5 ns of
                    margin (53 cells added); 197 cells placed, at most
                    51.7 um from their start
``eco_3_route``     410 touched nets routed again incrementally; router
                    violations 184, 11, 7, 3, 0 over the iterations; one
                    antenna violation cured by a jumper, then 0
``eco_4_fill``      254 fill cells in the freed gaps
``eco_5_timing``    flow extraction: setup +1.062 ns (slow) and hold
                    +0.287 ns (fast) to the changed registers
finish              the flow's report and GDS steps, GDS with fixed dates
==================  ============================================================

The whole ECO runs in about 45 s at eight threads.

Goals of the ECO's sign-off
---------------------------

The ECO's configuration (``signoff/rdo_top_eco.toml``) includes the
locked top limits and keeps ports, pins, pin order, outline, clock tree
and placement frozen against the released layout. The 58 removed cells
stand under ``except``, written by ``make eco-except`` from the ECO's own
lists. The 272 fill cells taken out are printed by the place step and
counted in a comment: sign-off's frozen check counts no fill, and refuses
an ``except`` name that matches no change.

==================  =======  ===============================================
Figure              Bound    Derivation
==================  =======  ===============================================
``cells_removed``   58       the cells that the netlist step removes
``cells_added``     234      156 gates of the cones, and half as many again
                             for their repair
``nets_rerouted``   1,129    one net for each of the cones' 597 pins and two
                             for each of up to 78 repair cells, and half as
                             many again for the neighbours' wires that the
                             router moves
==================  =======  ===============================================

Before and after
----------------

Sign-off figures are from the release run of release 1.0.1 (record
"Release 1.0.1"), whose layouts are release 1.0's, and the ECO's sign-off
runs in the project's tree at commit 5a88840: every group but the decks
and the mutants, recorded in ``runs/signoff.csv`` (25 checks passed, 51
minutes beside other runs), and DRC with the kit's extra rules and LVS in
a run of their own (both passed, 42 minutes). The patched bench's
mutants were run by ``make eco-bench``: 29 of 30 and 19 of 20, the same
survivors as release 1.0. Project figures are from ``make eco-checks``
against the same checks on the released layout.

=======================================  ================  ================
Figure                                   Release 1.0       ECO
=======================================  ================  ================
cells added / removed / resized / moved  --                197 / 58 / 0 / 0
nets rerouted                            --                589
placed cells                             28,322            28,461
cell area                                663,835 um2       665,542 um2
wire length                              3,554,949 um      3,576,022 um
setup, func, slow / typ / fast           0.848 / 1.575 /   0.819 / 1.580 /
                                         1.979 ns          1.982 ns
hold, func, slow / typ / fast            0.193 / 0.099 /   0.193 / 0.099 /
                                         0.045 ns          0.045 ns
setup, shift and capture, slow / typ /   1.119 / 1.787 /   1.125 / 1.790 /
fast                                     2.130 ns          2.131 ns
hold, shift and capture, slow / typ /    0.193 / 0.099 /   0.193 / 0.099 /
fast                                     0.045 ns          0.045 ns
flat timing, worst setup / hold          0.487 / 0.045 ns  0.488 / 0.045 ns
core skew / insertion, both levels       0.317 / 2.307 ns  0.310 / 2.305 ns
hold buffers, top                        1.51%             1.50%
IR drop, workload, VDD / VSS             1.390 / 1.106%    1.392 / 1.109%
IR drop, shift, VDD / VSS                1.264 / 0.989%    1.265 / 0.990%
power, workload (sign-off)               170.02 mW         170.08 mW
top power, workload (IR analysis)        185.2 mW          185.6 mW
frozen, equivalence, DRC, LVS            --                pass
=======================================  ================  ================

The worst new path, into ``wr_word[7]``, has 0.859 ns of setup at the
slow corner: 4.55 ns from the clock pin, about 2.5 ns of it in the
running CRC that it starts from and 2.0 ns in new logic. It is longer
than the plan's estimate of under 3 ns because the ``hits`` and
``overflow`` registers stand at x = 2,250 um and the write word at
x = 1,700 um. The worst setup path of the design stays an untouched
derandomizer path.

Of the 589 rerouted nets, 410 were touched on purpose. The router moved
the wires of the others to make way, clock nets among them, so the
extracted capacitance differs from the base on 8,848 of 32,830 shared
nets, and the partitions' clock insertion moved by 5 to 17 ps although
nothing in them changed.

What failed on the way
----------------------

- A structural comparison of the cones found 2,310 changed, since
  resynthesis restructures logic everywhere. The functional comparison
  replaced it; an agreeing cone is proved equal only by the equivalence
  check of the ECO's netlist against the patched RTL.
- Some gates of the base synthesis no longer exist in the layout, so a
  net is taken from the layout only where its driver is still there with
  the same function.
- New cells placed at the mean of their pins moved one cell 348 um and
  gave -0.99 ns. The median, and a repair of the new cones alone with
  every other cell and net held, brought it to +0.10 ns on the flow's
  extraction.
- The placement estimates read 0.9 ns better than sign-off. Wires are now
  estimated at 0.22 fF/um times 1.12, with 0.5 ns of repair margin.
- The repair first put its buffers wherever there was room, up to 1,600 um
  from ``u_partition3``'s ``cfg_rdata[1:0]`` pins, which then drove
  691 fF against the 600 fF limit. Room is now cleared round every pin of
  the cones' nets before the repair.
- Fill names under ``except`` failed sign-off's frozen check as names that
  match no change; the fill is counted in a comment instead.
- The incremental global route follows only pin changes made in its own
  session, so the route step disconnects and reconnects the pins of each
  touched net after starting it.

Not checked
-----------

- Hold buffers added by a future ECO's repair would carry the ``eco_``
  prefix, which ``make hold-buffers`` does not count; this ECO repaired
  setup only.
