Test
====

Scan
----

Every flop of the core domain is replaced by ``sg13g2_sdfrbp_1`` after the
floorplan and stitched into chains by location after global placement.
The RTL declares the scan ports, ties the outputs low and leaves the inputs
unread, so that the chains are the flow's alone. A partition has four
chains of equal length, one for each of its ``scan_in`` bits. The top's
chains are on phase 0 with partition 0, and each is no longer than a
partition's chain, so that one shift length serves every phase. Phase 0
is the one phase whose chains are not balanced (795 flops in partition 0,
701 or 702 in the top), and the pending list carries it as row
``rdo_top.scan-phase-balance``.

The enable of a partition's scan flops is the partition's ``scan_en``
pin, which the top drives from the retiming flop of that partition's
phase. The top's own scan flops take the phase-0 retiming flop's output,
never the ``scan_en`` port.

The tester fixes the phases with ``fcmd_sync``. With ``test_mode`` high,
the core-clock edge that samples ``fcmd_sync`` high is followed by the
phase-0 pulse, and the phases then follow every core period in the order
0, 1, 2, 3. A pattern is shifted with ``scan_en`` high and captured with
``scan_en`` low, and ``scan_en`` changes 10 ns after a phase-0 edge.

Flops that are not scanned
~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================================  ============================================
Flops                                  Reason
=====================================  ============================================
``rdo_scan_clocks``: phase counter     it makes the phase clocks that shift the
                                       chains
``rdo_scan_clocks``: ``scan_en``       they retime the enable of the chains
retiming flops
``rdo_reset_sync`` and ``rdo_sync``    synchronizers; a chain must not end on the
instances                              first stage of one
``rdo_apb_bridge``: APB-side flops     on the APB clock, which has no phase clock
=====================================  ============================================

MBIST
-----

Each level has an ``rdo_mbist`` controller that runs March C- over its
macros' BIST ports on the functional clock: the four latency buffers of a
partition, and the four derandomizer banks in the top. All five run at
once from one write of ``MBIST_START`` and take about 3,000 cycles. The
start rules and the results are given in the chapter "Interface"
(registers ``MBIST_START``, ``MBIST_FAIL`` and ``STATUS``).

The testbench exercises the fail path on both macro kinds. Its own models
of the two macros, which sign-off also simulates in their place, behave
as the kit's, and when ``+mbist_flip`` names a macro for one MBIST run
since power-on (numbered as the bits of ``MBIST_FAIL``, or ``-`` for a
clean run, with an optional data bit after a colon) they store that bit
inverted on March C-'s last write to address 0, so that only the final
read element finds it. The ``mbist`` run plants a fault in a latency
buffer, then in a derandomizer bank, leaves one run clean and plants one
in partition 1 for a run in test mode, and checks that ``MBIST_FAIL``
names exactly the planted macro each time, in the RTL and in both levels'
netlists.

Scan shift and four-state simulations
-------------------------------------

``make scan-shift`` simulates the routed netlists of the top and the four
partitions in test mode at the staggered phases. It traces every chain
from ``scan_in`` to ``scan_out`` in the netlist and holds its length to the
stitch report and to 1,000 flops, shifts a walking-one load and two random
loads through all 25 chains, captures twice with ``scan_en`` changing
10 ns after a phase-0 edge, and compares every ``scan_out`` bit and every
flop's state with a shift model. The functional enable of every clock
gate whose test enable is driven is forced low from the start and through
every shift, and let go only for the two checked captures, so each gate
passes the shift clock through its test enable alone; the phase gates,
whose test enable is tied low, are left alone. It does not time the paths,
which the shift and capture modes of the timing analysis do, and it grades
no faults. ``make scan-shift-bad`` runs it on three broken copies of the
netlists (two chain flops swapped, a top flop on the raw ``scan_en``, and
the first gated clock with its test enable tied low) and passes when all
three are rejected.

``make four-state`` simulates the top from an unknown state, first as its
RTL and then as the final netlists of both levels with the kit's cell
models, through both resets at their minimum lengths, crossings with hits
and every fast command, and APB accesses. It fails where ``ser_valid``,
``apb_pready`` or ``apb_pslverr`` is unknown after reset has acted, or
``ser_data`` or ``apb_prdata`` is unknown while it is valid. In the
netlists every register whose reset or set pin is driven by logic must
also be known at every falling core edge. The event buffer's summary
registers are the exception, since they take latency-buffer read data in
every cycle and are read only under ``summary_valid``; they must be known
at the end of the run. The netlists must give the RTL's serializer words
and APB read data, compared as one digest. ``make four-state-bad`` runs it
on an RTL copy with one reset removed and on three netlist copies (the
reset pin of one top register and of one partition register tied off, and
one ``ser_data`` register tied low, which only the digest shows), and
passes when every copy is rejected.

Unit benches
------------

``make units`` runs every unit bench in ``tb/unit`` on the RTL with the
kit's cell models; each must end with BENCH PASS. The lane's bench
(``rdo_column_lane_tb``) holds the counters to its own model in every
cycle, and writes 0xFFFF and 0xFFFE to a counter a cycle before and in the
cycle of a counted hit of its pixel: the write must win, a full counter
must stay at 0xFFFF and 0xFFFE must step to 0xFFFF. It also compares
every counter with its model just after each falling core edge, since no
counter may move between rising edges. ``make
counter-gate-bad`` runs it on two broken lanes, each of which must be
rejected: one whose counters open their gates on a hit while the
increment no longer saturates, and one whose row-3 counter gate takes the
inverted core clock, so that counter moves half a core cycle early; every
error of the second names that counter. The system bench cannot see the
second fault: a counter read that meets a count may return the value of
any core cycle of the transfer (chapter "Interface", section "Where
requests meet"). With ``framed`` low, which marks a cycle of no crossing,
the lane's bench expects no count and the row unchanged, and at every
edge that merges a beat it compares the row's flags with its model.

``rdo_top_smoke_tb`` gives ``fcmd_sync`` five, six and seven cycles after
the previous one, and after one and after two whole crossings without it,
with hits on four columns in every cycle between. Each crossing on either
side of a gap is read as an event, which must carry exactly that
crossing's hits, and the ``HIT_COUNT`` registers of those columns, read
over APB, must count the hits of crossings alone. ``rdo_partition_tb``
drives the same gaps at the partition's ports with ``lb_beat`` held at 0,
as the top holds it, and compares the rows read back and the counters
with its model. Before each gap one column has no hits, while every hit
in the gap lies inside the windows, and that column's row must read back
with a zero record. A beat count that runs on without ``fcmd_sync`` fails
the first, and a partition that merges and counts the cycles of a gap
fails both.

``rdo_apb_bridge_tb`` requires ``apb_pready``, ``apb_pslverr`` and
``apb_prdata`` to change only at rising edges of ``apb_pclk`` outside an
APB reset. It lets ``rst_n`` fall at six points in each of four APB cycles
around the end of a transfer (the two cycles before ``apb_pready`` rises,
the cycle in which it is high, and the cycle after the transfer). A
transfer must end with ``apb_pslverr`` when the edge that raises
``apb_pready`` comes after the fall, and without it when ``apb_pready``
rose before the fall. An error that follows ``rst_n`` without waiting for
the clock fails both checks.

Pixel counters at 0xFFFF
------------------------

Each of the 256 pixel counters has saturation logic of its own. The
pixels run's last two steps, added for release 1.2 after every step of
release 1.1.1, load every counter one, two or three below 0xFFFF (0xFFFE,
0xFFFD or 0xFFFC, by pixel number from a random offset), clear every mask
and open every window, and send three crossings whose hits bring each
counter to 0xFFFF exactly: crossing *i* hits the pixels that stand at
least 3 - *i* below it. Every counter is then read and must be 0xFFFF,
which a counter that stops early or wraps on its way up fails. Two more
crossings hit every pixel, and every counter is read again and must still
be 0xFFFF, which a counter that wraps or moves at 0xFFFF fails. Each read
is also compared with the model.

``make saturation-bad`` runs the pixels run on two RTL copies, in which
one lane of every partition has a wrong saturation compare for one
counter: column 0's row-1 counter compares with 0xFDFF, so it wraps at
0xFFFF, and column 3's row-5 counter compares with 0xFFFE, so it stops
one short. Each run must fail, and the two steps must name exactly those
four pixels (the first, which stops short, in both steps; the second,
which wraps, only in the second), while the steps of release 1.1.1 find
neither. ``make system-run TEST=pixels`` runs one run of the system bench
on the RTL in the four-state simulator.

``make known-answers`` checks the model's event CRC against known answers
computed outside the project's code, and ``make known-answers-bad`` runs it
on a model that takes the trailer's CRC over its CRC field as zeros,
which must fail on the trailer alone.

Full derandomizer
-----------------

Two steps of the stalls run stop the serializer until the derandomizer
holds its 1,027 words, 1,024 in its memories and three at its output.
With events of two words, a header is the last word that fits, and its
trailer waits for room. With one event of three words ahead of them, a
trailer is the last word, and the next header waits, which is the packer's
only wait before a header and which no other run reaches. In each case
STATUS is read at least 1,024 cycles after the last accept and the last
transfer, and must show the packer busy with entries queued. The model
then expects OCCUPANCY to read exactly 1,027 until the next transfer, and
at most 1,027 elsewhere. Once the serializer resumes, the words of the
event whose header waited are compared one by one with the model's words
for it. ``make bench-bad`` runs the stalls run on a model that limits
OCCUPANCY to 1,024, which must fail on the two reads of a full
derandomizer and on nothing else.

The 1,024 cycles are a margin, not derived from the packer's timing: a
packer that still had room and were busy that late would make the model
expect 1,027 wrongly, which fails a run and cannot hide a fault. The
model's check of the fill decisions counts the free words of the memories
as 1,024 less the words written, while the packer counts the memories
alone, so an event that is not FULL with room within three words of its
need would be reported falsely; no run has met that case.

Flow gate
---------

After the flow of each level, CI holds its logs and reports to the landing
rules: no unconstrained endpoint or path, no constraint that matches
nothing, no macro-placement or supply fault, every net routed, no DRC
violation after detailed routing, and no negative setup or hold slack at
the last stage reached. A finding fails unless a row of the pending list
names it in brackets after its key, written as the gate reports it: the
log or report, then the count or the line (for example
``2_1_floorplan.log: 8 unconstrained endpoints``). A row that names no
finding waives nothing. ``make flow-gate-bad`` runs the gate on two sets
of logs that it must reject with the expected lines. One is a partition's
with a fault in every check. The other is the top's, with 1234
unconstrained endpoints in the clock tree's log beside the 8 at the
floorplan that the pending list names.

Checks on the final layouts
---------------------------

``make signoff`` runs the sign-off command at each level and then the
checks below on the same layouts. Each has a ``-bad`` target that runs it
on a broken input and passes only when the check rejects it.

======================  =====================================================
Target                  What it checks
======================  =====================================================
``flat-timing``         Both levels' hand-off netlists, antenna diodes
                        included, and their parasitics linked flat, the
                        partitions under their instance paths, in every mode
                        at the slow and fast corners with the top's
                        constraints: no negative setup or hold slack, no
                        net without parasitics, and no unconstrained
                        endpoint but the ports that the interface leaves
                        unread (the sign-off configuration's
                        ``unread_input`` list). The worst front-end hold and
                        every front-end endpoint that misses hold are
                        reported for each mode and corner.
``clock-tree``          Core clock latency at every register and macro clock
                        pin of both levels at the slow corner in functional
                        mode: skew at most 0.8 ns over the registers and
                        insertion delay at most 5.1 ns.
``hold-buffers``        Hold padding, by the rule below, as a share of the
                        standard-cell area of each level and of the whole
                        block (the top and four partitions): under 2%.
``check-partition``,    The floorplan of each final layout: utilization of
``check-top``           the core (the strip at the top), cells and macros over
                        its area with fill left out, at 66% within 3 points;
                        macros, pins, channels, supply and scan chains; and
                        at the top the front-end band, with one fixed buffer
                        for every read bit and one tie for every unread
                        partition pin straight under its port and over its
                        partition pin, and no other cell but fill in it.
                        The spare clusters: as many as the grid holds, each
                        whole in one row with its two ties, every input on
                        its cluster's tie, none on a chain or a clock net,
                        every logic cell in the rows where clusters stand
                        within 200 um of a whole cluster, and two whole
                        clusters within 200 um of the fast command decoder
                        and of the register read data. ``check-spares-bad``
                        takes five copies of the partition (a cluster
                        removed, an input untied, a spare flop on a clock
                        net, a chain through a spare, the lanes' clusters
                        removed). At the top, the chain lengths of phase 0,
                        partition 0's and the top's, differ by at most one
                        flop unless a row of the pending list names those
                        lengths. ``check-scan-phases-bad`` runs the top's
                        check against a pending list without that row and
                        against one whose row names other lengths.
``check-revision``      The 16 ties and 8 gates of the revision bits in the
                        synthesized netlist, the floorplan's database and
                        the final one, each bit's net from one tie to its
                        gate, the pairs side by side once placed, and the
                        bits reading the RTL's revision.
                        ``check-revision-bad`` takes a netlist with bit 5
                        folded and a layout with bit 2's ties apart.
``ir-drop``             Static drop per rail at both levels for the shift load
                        (every net 0.5 transitions a shift cycle, every clock
                        gate open, counted against the clock gates of the
                        level's netlist, which must be equal) and for the
                        workload at its window of peak
                        derandomizer occupancy, the levels' worst drops added
                        and scaled by 1.25: at most 2%.
``tm2-spacing``         TopMetal2 lines on the final GDS, straps and taps
                        included: 5 um beside a line wider than 5 um where
                        they run side by side for over 50 um.
``scan-shift``          As described above, on the final netlists.
``four-state``          As described above.
``handoff``             Every hand-off view is written and not empty, and
                        every signal pin of the abstract carries the layout's
                        antenna areas.
``handoff-readback``    Each view read by a tool that uses it, the netlists
                        against their databases and parasitics, and the
                        abstract in a routed test top (integration notes,
                        "Hand-off views").
``gds-repeat``          Each level's GDS streamed again from its final
                        database equals the flow's byte for byte.
``density``             Density of every metal layer, Activ and GatPoly over
                        both levels, as the kit's density and fill rules
                        count it; it fails only when the measurement cannot
                        run (integration notes, "Fill and density").
``fill-timing``         Both levels timed with the flow platform's metal fill
                        on a copy of each final database: the extraction must
                        see the fill, and no slack may be negative
                        (integration notes, "Timing with fill").
``lvs-kit``             Each level's GDS against its SPICE netlist in the
                        kit's LVS deck, and in ``lvs-kit-blackbox`` in a copy
                        of the deck that blanks the SRAM macros (integration
                        notes, "Netlists and antenna areas"). A run that
                        stops or times out fails. ``lvs-kit-bad`` runs the
                        blanking copy on the partition's netlist with the
                        inputs of two inverters exchanged, which must be
                        rejected in the partition itself, naming them. These
                        run apart from ``make signoff``: each run takes half
                        an hour on one core at the partition and hours at
                        the top.
======================  =====================================================

Routed read-back
----------------

``make handoff-readback-pin-bad`` shows that the routed read-back's
pin-reach check fails by itself. The abstract of a copy of the hand-off
gives ``fe_data[2047]``, whose net runs to a port of the test top, a
second port on Metal2, 20 um inside the block under the obstructions of
every layer. The router closes the net on the port at the edge, so the
route has no DRC violation and no wiring fault, and the inner port is left
bare. The target passes only when the read-back fails with that port as
its single problem:

.. code-block:: text

   route unreached: fe_data[2047] (4609.82 1359.78 4610.02 1360.50)
   route drc: 0
   route wiring faults: 0

A pin with a single port cannot make this case: where the router finds
no way into a pin, or the pin lies outside the die or above Metal5,
routing stops with an error, and a pin under the obstructions of a routing
layer is reached through a short, which ``make handoff-readback-bad``
reports as a DRC violation. The check counts every port shape of a pin,
although the router needs only one, which holds for the abstract as
delivered, where each signal pin has one shape.

Hold padding
------------

Hold padding is counted by what a cell does, not by its name, at each
level and over the whole block. It is

- every cell that a hold repair inserted, in the flow or in an ECO, at its
  full area. The flow's hold repair names its cells ``hold`` and a number,
  and an ECO keeps that name behind its own prefix.
- every delay cell (``sg13g2_dlygate*``). Where a buffer would stand
  there anyway (a port buffer, a cell of the front-end band, or a buffer
  that setup repair or the clock tree placed), the delay cell counts at its
  area beyond the smallest buffer (``sg13g2_buf_1``, 7.26 um2); anywhere
  else it counts at its full area.
- every buffer that neither synthesis nor a known step of the flow
  explains, at its full area. The steps are named by the cells they insert:
  setup and design repair (``rebuffer``, ``split``, ``clone``, ``fanout``,
  ``max_cap``, ``max_length``, ``load_slew``, ``wire``), the clock tree
  (``clkbuf``, ``clkload``, ``htree``), port buffering (``input``,
  ``output``, the scan ports' buffers) and the front-end band
  (``fe_buffer``).

Spare cells (``spare_*``) whose outputs reach no other cell pad no path,
so they are neither padding nor part of the cell area, and adding spares
cannot lower the share. A spare that a metal-only change has wired into a
path counts by its function like any other cell: a spare buffer there is
a buffer that no known step explains, at its full area.

The share is the padding over the standard-cell area without fill,
macros, partitions and open spares. The block's share counts each
partition four times. ``make hold-buffers-bad`` runs the count on three
copies of the partition's layout, one with 1,000 buffers named
``eco_hold_buf_N``, one with 450 ``sg13g2_dlygate4sd3_1`` cells named
``u_delay_N`` and one with 1,000 buffers named ``spare_pad_N`` whose
outputs drive a port, and passes only when all three fail the partition's
limit. The count by name that release 1.1 used passed the first two, and
a rule that left out every ``spare_*`` cell by name would pass the third.

A name that a repair gives is taken as the record of which repair made the
cell, so a hold buffer that were given a setup repair's name would not be
counted.

The flow's constraints set no slew limit of their own on clock paths, so
no check measures the slew at the tree's pins beyond the Liberty limits
that sign-off applies.

Trial metal-only change
-----------------------

The trial change (specification, section "Spare cells and revision") was
made on the routed top of commit e514713 and runs at that commit, where
``make trial`` takes the top through it and signs it off whole with
``signoff/rdo_top_trial.toml``. Later commits keep its scripts and
patches outside the build and CI:

=======================  ===================================================
Target                   What it does
=======================  ===================================================
``trial-layout``         The netlist edits on a copy of the routed top, the
                         changed nets routed alone on Metal1 to Metal3, the
                         splice, and the shapes of the base and the trial
                         compared by layer: no component may differ, no net
                         but the changed ones, and no shape from Via3 up.
``trial-check``          The revision bits of the trial's layout and of the
                         patched RTL's netlist read 0x03.
``trial-signoff``        The whole sign-off of the trial: the locked rdo_top
                         limits, equivalence with the patched RTL, the
                         patched bench on the RTL and the netlist, and the
                         frozen table against the candidate's routed DEF.
``trial-bench-bad``      Sign-off's bench and gate-level simulation with the
                         base bench on the patched RTL; both must fail.
=======================  ===================================================

The scratch session's router reports violations between the held nets'
special wiring and the obstructions that keep the clock tree's spacing
around it, so in its report and in the router's check of the final
database only violations that name a changed net count. Sign-off's DRC
then judges the trial's whole GDS.
