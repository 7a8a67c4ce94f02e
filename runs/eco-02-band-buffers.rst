ECO 02: band buffers
====================

Release 1.1.1 gives each of the front-end band's 1,920 port cells the
smallest buffer (``sg13g2_buf_1``, 7.26 um2) in place of the delay cell
(``sg13g2_dlygate4sd2_1``, 14.52 um2) that the flow places there. The
change was made on the routed top of release 1.1 by ``make eco2-layout``,
which writes its own databases under ``build/eco2`` and leaves those of
both earlier releases as they are. The RTL, the partition and every other
cell of the top are unchanged.

Cause
-----

Counted by what the cells do (chapter "Test", section "Hold padding"), the
band's delay cells are hold padding beyond the port buffers that sign-off
needs there: 1,920 x 7.26 um2, 13,939 um2 or 2.1% of the top's cell area
on top of the 1.5% that hold repair added. Release 1.1's top held 3.64%
of hold padding and the whole block 2.41%, against a target under 2%.

The band took the delay cell when front-end hold was the top's thinnest
margin, before the partitions were hardened with their own input hold
buffers. The partition's constraints take 0 ns at its front-end pins, so
its 503 hold buffers on those paths already meet hold without any delay
ahead of the pins. ``make band-swap-timing`` measured this on a copy of
release 1.1's top with every band cell swapped for ``sg13g2_buf_1`` in
place, its wiring and parasitics kept, timed flat with the hand-off
netlists at the fast corner:

=======  ===================================  ====================  ======
Mode     Worst front-end hold, release 1.1    Band cells swapped    Misses
=======  ===================================  ====================  ======
func     0.146 ns                             0.063 ns              0
shift    0.154 ns                             0.070 ns              0
capture  0.154 ns                             0.070 ns              0
=======  ===================================  ====================  ======

The worst path in every mode runs from ``fe_data[95]`` to
``u_partition0/g_column[0].u_lane.word[89]``. No front-end endpoint missed
hold, so the band's delay was not needed.

Steps
-----

Each step is a session of the router on the previous step's database,
and saves its own. The route, fill and timing steps are those of ECO 01.

==================  ============================================================
Step                Result
==================  ============================================================
``eco_1_resize``    1,920 band cells resized; each stays within its old
                    outline and row and is shifted by whole sites so that it
                    still spans its partition pin, as the band check
                    requires; the cells' and their nets' dont_touch marks
                    taken off for routing; 3,840 nets listed
``eco_3_route``     the 3,840 nets routed again incrementally; router
                    violations 0 in the first iteration; no antenna
                    violation
``eco_4_fill``      2,048 fill cells in the 3,840 freed gaps, none elsewhere
``eco_4_marks``     dont_touch on the 1,920 cells and 3,840 nets again
``eco_5_timing``    flow extraction: setup +1.173 ns (slow) and hold
                    +0.010 ns (fast) at the partitions' front-end pins, with
                    the flow's constraints
finish              the flow's report and GDS steps, GDS with fixed dates
==================  ============================================================

The whole ECO runs in about 40 s at eight threads.

Goals of the ECO's sign-off
---------------------------

The ECO's configuration (``signoff/rdo_top_eco2.toml``) includes the
locked top limits and keeps ports, pins, pin order, outline, clock tree,
placement, logic and the netlist frozen against release 1.1's layout. The
resized cells stand under ``except`` as ``fe_buffer_*``, which matches
exactly the 1,920 band buffers: sign-off reports 1,920 placement and
1,920 netlist changes under it and refuses a name that matches no change.
The logic check allows sizes only, so the change is proved to be a resize.

==================  =======  ===============================================
Figure              Bound    Derivation
==================  =======  ===============================================
``cells_resized``   1,920    every band buffer, no other cell
``cells_moved``     1,920    the same cells, shifted within their outline
``cells_added``     0        fill is not counted
``cells_removed``   0
``nets_rerouted``   3,840    the input and output net of each resized cell
==================  =======  ===============================================

Before and after
----------------

Sign-off figures of release 1.1 are from its release run (record
"Release 1.1"); those of the ECO from its whole sign-off run in the
project's tree, recorded in ``runs/signoff.csv`` under ``rdo_top-eco2``.
Project figures are from ``make eco-checks``.

=======================================  ================  ================
Figure                                   Release 1.1       ECO 02
=======================================  ================  ================
cells added / removed / resized / moved  --                0 / 0 / 1,920 /
                                                           1,920
nets rerouted                            --                3,840
placed cells                             28,461            28,461
cell area                                665,542 um2       651,607 um2
wire length                              3,576,022 um      3,570,306 um
setup, func, slow / typ / fast           0.819 / 1.580 /   0.819 / 1.705 /
                                         1.982 ns          2.067 ns
hold, every mode, slow / typ / fast      0.193 / 0.099 /   0.193 / 0.099 /
                                         0.045 ns          0.045 ns
front-end hold at the partitions' pins,  not recorded      0.062 ns
func, fast (sign-off)
front-end hold, flat, func / shift and   0.146 / 0.154 ns  0.062 / 0.069 ns
capture, fast
flat timing, worst setup / hold          0.488 / 0.045 ns  0.483 / 0.045 ns
core skew / insertion, both levels       0.310 / 2.305 ns  0.310 / 2.305 ns
power, workload                          170.08 mW         169.73 mW
IR drop at 1.25 times the workload,      1.392% / 1.109%   1.289% / 1.054%
VDD / VSS
hold padding, top / partition / block    3.64% / 1.83% /   1.58% / 1.83% /
                                         2.41%             1.75%
=======================================  ================  ================

Setup at the typical and fast corners improves because the front-end
inputs' setup paths lose the band's delay. The flat figures of the ECO
column read the hand-off netlists with their antenna diodes, which costs
0.005 ns of setup against the flow's netlists on the same layout (0.488
ns). Release 1.1's flat front-end hold is from its layout timed the same
way. The IR drop falls with the power of the 1,920 delay cells.

The whole sign-off run passed 30 checks (frozen, goals, DRC with the
kit's extra rules, LVS, the bench with the extended stalls run, coverage,
mutants and the rest) and wrote the figures above to the record, but
failed equiv: it found 6,306 of 6,417 registers different from the
synthesized netlist. The same netlists passed equiv in the run before
this one and alone in a run of its own (6 of 6, 76 s); the failing run's
ABC step worked on a miter 18 times larger with a conflict limit of 100
where the passing runs used 50,000. The release run's whole sign-off
judged the same layout again (record "Release 1.1.1").

What was not run
----------------

The ECO's own timing step reads the front-end hold at the partitions'
pins 0.052 ns lower than sign-off does, with the flow's constraints. The
band's rows keep no spare delay cell, so a later change that needs front-end
delay must be made in the partition.
