Design review
=============

The plan was reviewed before design work by readers who had no part in
it and were given only the requirements and the plan. Each finding below
was shown with a failing case. The plan carries every fix, and each row
names the test or run that covers it. Rows P1 to P4 come from a second
reading of the plan; rows L1 and up were found while the specification
was written. Rows O1 and up concern the redraw at the 66% outline: O1 to
O4 were found when it was planned, O5 to O8 while it was built, and O9
and up by a reader who had no part in it, given the requirements and the
changed chapters, who checked them against the layouts. Rows E1 to E3 come
from a reading of the plan of release 1.1, the CRC over the trailer made as
an ECO, by a reader who had no part in that plan. Rows H1 to H6 come
from a reading of release 1.1 as released, and are corrected in release
1.1.1. Rows G1 to G3 come from a reading of the plan of release 1.2, the
clock gating, before its RTL was written. Rows M1 to M5 come from a
reading of the plan of release 1.3, the spare cells and the revision in
metal, by a reader who had no part in that plan. The ``eco-`` targets that rows
E1 to H6 name stand in the commits of releases 1.1 and 1.1.1; on main
their checks run on the base layouts (``make known-answers``, ``make
bench-bad`` and the checks of ``make signoff``).

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The partitions received only the beat and the 8-bit row, so a BC0
       at BCID 1000 left later events with wrong BCIDs and no flag; the
       capture check compared the top's row with itself.
     - high
     - ``lb_bcid`` is registered into every partition with the write row
       and stored in each row; each column's BCID is compared at capture.
     - testbench run ``commands``: BC0 at an unexpected BCID, then L1
       accepts within the latency; straddling events carry BCID_ERROR.
   * - R2
     - After a reset, an L1 accept at latency 250 in crossing 10 reads a
       row never written; unknown data reach the event length and
       ``ser_valid``.
     - high
     - Fill count of crossings since the write pointer restarted; such an
       accept gives an empty NOT_FILLED event. Restart after reset, MBIST
       and a ``LATENCY`` write.
     - runs ``resets``, ``latency`` and ``mbist``: accepts in the first
       crossings after each restart at latency 2 and 250; four-state
       simulation of control outputs after reset.
   * - R3
     - Busy events had nowhere to wait: with ``ser_ready`` low, one busy
       accept a microsecond accumulated without bound.
     - high
     - 16-entry event-order queue with a slot, busy or not-filled mark;
       two derandomizer words reserved per queue entry; an accept that
       finds the queue full is counted in ``LOST_ACCEPTS`` and flagged.
     - run ``burst``: ``ser_ready`` low for 100 us at 1 MHz with an ECR
       in the middle; every queued accept gives one event in order and
       the lost count matches.
   * - R4
     - MBIST started with 300 words waiting rewrites the banks; March C-
       ends on zeros, a valid codeword, so 300 zero words would leave
       with no error.
     - medium
     - MBIST starts only with RUN clear and the slots, queue, packer and
       derandomizer empty, else ``apb_pslverr``; the pointers clear and
       the write pointer restarts at the end.
     - run ``mbist``: refused starts with words pending and with RUN set;
       a start after stopping passes and the next events are correct.
   * - R5
     - ``scan_en`` changes 10 ns after phase 0 and reaches partition 2
       within the skew window of phase 2's edge at 12.5 ns.
     - high
     - Four unscanned retiming flops, one per phase clock; each partition
       takes ``scan_en`` from the flop of its phase.
     - timing in shift and capture at both corners; the scan shift
       simulation of the final netlists across a change to capture.
   * - R6
     - ``A_DIN`` needs 1.03 ns of hold and ``A_ADDR`` 1.38 ns, against
       about 0.89 ns from a register 0.5 ns late: every macro data pin
       missed.
     - high
     - Macros clocked on the falling edge through a kit inverter in the
       wrapper; reads captured at the second rising edge.
     - setup and hold into every macro pin at both corners without delay
       cells; hold-buffer share under 2% of cell area.
   * - R7
     - The banks take 118.78 um of a 205 um strip and leave 86 um under
       partitions 1 and 2, where the slot bits and the scanner, packer and
       derandomizer control need about 108% of the area at 66%.
     - high
     - South strip sized from the top's cell area at 66% with 15% for the
       tree and repair (about 255 um; die 4,640 x 1,330 um); slot loads
       through clock gates instead of 3,200 multiplexers.
     - the top's trial placement at 66% with no global-route overflow.
   * - R8
     - A stack flush with one side opens each 40 um channel at one end,
       where about 290 nets meet about 170 usable tracks.
     - high
     - The stack is centred between two columns of rows, so every channel
       opens at both ends; a 50 um channel per macro is the fallback.
     - global route of the partition at the first floorplan with no
       overflow in the channels.
   * - R9
     - A stack reaching the south edge covered the centre of the
       partition's south edge, making the H-tree branches 1,303 and
       2,087 um instead of equal.
     - medium
     - A 50 um band of rows below the stack keeps the clock pin at the
       centre of the south edge, so every branch is 1,725 um.
     - the flat skew and insertion-delay script over both levels.
   * - R10
     - Six top chains on phase 0 would have to fall within one flop of
       partition 0's chains, a window that unrelated logic sets.
     - medium
     - The top has as many chains as its flops need at no more than L
       each, balanced within one flop inside the level.
     - the floorplan and scan check in CI; the scan shift simulation.
   * - P1
     - Port delays had no stated clock reference. The tree takes about
       4.5 ns, so ``fe_data`` launched from the ``clk`` pin edge is
       sampled a beat late, and ``ser_data`` needs about 7.5 ns against
       6.25 ns.
     - high
     - The ports are timed from the mean clock arrival at the port
       registers, and the interface requires the outside registers to be
       clocked with the block's insertion delay, which the integration
       notes give per corner.
     - sign-off timing of the port budgets; the integration notes.
   * - P2
     - The tester could not know which core edge is phase 0: ``rst_n``
       passes unsynchronized in test mode, so the phase counter can start
       on either of two edges and the chains load a wrong bit.
     - high
     - In test mode the edge that samples ``fcmd_sync`` high sets the
       phase counter so that the next core pulse is phase 0.
     - the scan shift simulation, which sets the phase with
       ``fcmd_sync``.
   * - P3
     - RUN could be set while MBIST runs; an accept then reads March data
       as a filled row, and the packer's event is lost when the pointers
       clear, with no count.
     - high
     - A write that would set RUN while MBIST runs is refused with
       ``apb_pslverr``.
     - run ``mbist``: RUN write during MBIST.
   * - P4
     - The top and a partition can leave reset one edge apart, so the top
       accepts a crossing whose beat 0 the partition drops, and the event
       misses hits with no flag.
     - medium
     - The top ignores the fast commands for 16 cycles after its own
       release, more than the largest difference between the releases.
     - run ``resets``: first accepts after each reset; the reset
       synchronizers' release difference is bounded by timing.
   * - L1
     - The plan's phase clocks are "high for one core period", but a
       clock gate passes only the high half of a core period.
     - low
     - The phase clocks are specified as high for 3.125 ns in 25 ns, and
       the SDC's generated clocks use those edges.
     - sign-off timing in shift and capture (pulse width).
   * - L2
     - With the banks in one row in the middle of the strip, global route
       of the top overflowed by 70,008 tracks (337% worst above bank 1);
       over the banks only Metal5 runs east to west, under the slot,
       packer and derandomizer wiring.
     - high
     - Banks in pairs at the ends of the strip, 40 um apart in each pair,
       read logic of the end partitions fenced under them at placement.
       The change was put to the same review as the plan (rows L3 to L5).
     - the top's global and detailed route: 46 tracks over at 117% worst
       with free raw tracks, and no router violation (run record "Top,
       congestion in the south strip").
   * - L3
     - Review of L2. The plan gave the top's grid no way to the banks'
       Metal4 supply pins, which run parallel to TopMetal1; straps there
       take Metal5 tracks over the banks that the routing argument
       counts on.
     - medium
     - The top draws Metal5 straps across each bank, joined to TopMetal1,
       and the specification counts them against the Metal5 over a bank.
     - the grid check of the top's floorplan (every bank supply pin
       connected) and its global route.
   * - L4
     - Review of L2. The rows above each end pair must hold the end
       partition's slot bits and the bank interface registers, so they
       cannot also take the APB and test logic, as the text had said.
     - low
     - The text is corrected; the APB and test logic stand between the
       pairs.
     - the utilization and slot placement figures of the top's placement.
   * - L5
     - Review of L2. The macros' slow clock-to-output is up to 5.57 ns, not
       5.15 ns, and ``A_DOUT`` may drive at most 64 fF, so a read
       register away from the bank breaks the load limit once data travel
       2 mm.
     - low
     - The specification quotes 5.57 ns and keeps the read register at the
       macro's pins, inside the wrapper.
     - sign-off electrical checks (capacitance) and the two-cycle read
       paths at the slow corner.

   * - O1
     - At the first outline the 10 um north margin holds one row at most
       (1,288.98 to 1,292.76 um under a 1,296 um die edge), which the
       block halo removes, and 128 buffers of 1.92 um fill a column's
       245.76 um exactly, so cells that repair added to a front-end net
       would land in the strip 1 mm away.
     - high
     - Two rows 2.98 um above the partitions on the row grid, die edge at
       1,300.5 um, the band's cells fixed, its nets kept out of repair and
       its free sites filled with fixed fill.
     - ``make check-top`` (band rows, band cells, front-end band) and
       ``make check-top-bad``; sign-off electrical at the top (run S6).
   * - O2
     - At 976 um the stack with a channel a macro leaves about 228 um of
       rows above it, and columns 1 and 2 lie wholly over the stack.
     - medium
     - The stack kept its channels after the demand of run P5 was
       measured (channels at 41 to 47% of Metal3, the west side column
       empty); the height came from the rows above the stack.
     - global route of the partition (99% of the detailed router's
       capacity at worst) and its sign-off routing and DRC (run P9).
   * - O3
     - Every read front-end bit passes two buffers, the band's and the
       partition's, and 128 bits are unread.
     - low
     - No cell on the unread bits: the RTL ties their partition pins low
       and the ports stay unread. The specification states the band and
       its reasons.
     - ``make check-top`` (1,920 buffers, 128 ties, 128 ports unread);
       sign-off design (unread inputs listed).
   * - O4
     - The front-end buffer check, the floorplan check, the pin script
       and the row script assumed stubs between ports and partition pins.
     - medium
     - Ports are placed over their partition pins by bit, the band script
       draws rows, cells and supply, the floorplan check judges the band,
       and the front-end buffer check is retired since sign-off judges
       the ports itself.
     - ``make check-top``, ``make check-top-bad``; sign-off electrical.
   * - O5
     - Found on the redrawn top: with one root stage the partitions'
       registers were clocked at 1.97 ns against the top's 2.34 ns (slow
       corner), and the event buffer took 1,539 hold buffers, 3.14% of
       the top's cell area.
     - medium
     - The band's cell is a delay cell, so the partitions may stand later
       without losing front-end hold, and the root's stage count is set
       from the routed layouts.
     - ``make hold-buffers``, ``make clock-tree`` and flat timing (run S6
       layout).
   * - O6
     - Found at the partition's first sign-off on the new outline (run P6):
       setup missed by 0.197 ns on the register read mux, whose nets cross
       the stack, read 0.45 ns slower at sign-off than in the flow.
     - high
     - The scripted ECO runs at both levels and repairs setup in
       sign-off's mode to 0.5 ns in the partition.
     - sign-off slack at the partition (run P9).
   * - O7
     - Found in run P6: ``scan_in[0]`` of the partition met a flop directly
       once hold repair had put no cell on it.
     - medium
     - Scan stitching puts a kept buffer beside every scan input.
     - sign-off electrical (port buffers) at the partition (run P9).
   * - O8
     - Found by flat timing: in shift and capture rst_n reaches every flop
       raw, and the top's 1.56 ns to partition 3's pin plus the
       partition's own path missed the core period by 0.08 ns, since each
       level bounded its part to a whole period.
     - medium
     - The partition keeps the core period less 1.75 ns for its part.
     - ``make flat-timing`` in every mode (run S6 layout).
   * - O9
     - Review of the change. The ECO's fill removal took the band's fixed
       fill: after global routing 595 fixed fill cells stood in the band,
       in the final layout none, and movable fill took their place.
     - medium
     - The ECO puts fixed fill back as soon as it removes fill.
     - ``make check-top`` on the final layout (band cells).
   * - O10
     - Review of the change. Front-end hold at the partitions was the
       top's thinnest margin (+0.028 ns at ``u_partition1/fe_data[11]`` in
       a sign-off run) and no repair can act on the band's nets; on one
       intermediate top the ECO left 1,475 front-end endpoints under its
       margin.
     - medium
     - The band's cell is ``sg13g2_dlygate4sd2_1`` (same footprint, 0.04 ns
       more at the fast corner), and the root keeps the partitions'
       registers before the top's mean.
     - sign-off hold at the fast corner and flat timing (run S6).
   * - O11
     - Review of the change. The Sizes and utilization tables quoted an
       earlier layout (17,316 partition cells against 18,167 with diodes),
       the partition's congestion figure was the first trial's (110%),
       the rows above the stack are 272 um and not 284 um, and the
       outline's sum left out the 5 um between strip and partitions.
     - low
     - The tables and figures are taken from the final layouts and name
       their runs; the sum and the row span are corrected.
     - specification sections "Floorplan" and "Sizes".
   * - O12
     - Review of the change. The supply taps were said to keep neither
       rail's end taps further from the strip's ends than the other's, but
       VDD's taps all stand west of VSS's (318.8 against 408.8 um at the
       west end, 4,188.8 against 4,278.8 um at the east).
     - low
     - The text states where each tap stands.
     - specification section "Power grid"; ``make check-top`` (supply
       taps).
   * - O13
     - Review of the change. The H-tree's branches were said to be equal,
       but legalizing moved a branch buffer 9.4 um, so the branches
       measure 1,706 to 1,727 um, and the gates stand in rows from 287 to
       299 um.
     - low
     - The text gives the measured lengths; skew over both levels is
       judged by measurement.
     - ``make clock-tree`` (run S6 layout).
   * - O14
     - Review of the change. The mesh comment gave 26 to 281 um for straps
       at 25 to 280 um, and the grid generator draws a ninth strap at
       305 um that joins nothing.
     - low
     - The comment is corrected and names the dropped strap.
     - the grid check of the top's floorplan.
   * - E1
     - The ECO removes the old select gates of the write word's bits 7:0,
       and may take fill cells out beside the packer. A frozen table that
       keeps placement fails on each removed cell, while one without
       placement shows nothing about the cells left alone.
     - medium
     - Placement is kept. The ECO's netlist step prints every cell that it
       removes (51 gates of the old cones and 7 repair cells that then
       drove nothing), ``make eco-except`` writes them under ``except``
       with the reason, and the goal on removed cells is their count, 58.
       The 272 fill cells taken out are printed and counted in a comment,
       since sign-off's frozen check counts no fill and refuses a name
       that matches no change.
     - the ECO's sign-off run, frozen check and goals (record "ECO 01").
   * - E2
     - A NOT_FILLED event with L1 ID 5 and BCID 100 has trailer CRC 0x37
       in release 1.0 and 0x66 in 1.1. With ID unchanged and the old rule
       in the interface chapter, a receiver built from the repository
       rejects every event of 1.1 and cannot tell which rule applies.
     - medium
     - ID's low byte becomes 0x02 in the same change, and the interface
       chapter gives both rules, each with its release.
     - the patched bench's registers run, which reads ID as 0x52444F02,
       and ``make eco-bench-bad``, where each release's bench rejects the
       other's RTL on ID; interface chapter, section "Trailer".
   * - E3
     - RTL, model and bench change together. If RTL and model share the
       reading "the 40-bit update over the trailer with its CRC field
       zero" (0x35 for the event of E2), bench, mutants and equivalence
       all pass while the part disagrees with the rule.
     - medium
     - Known answers computed outside the project's code stand in
       ``tests/cases/crc``: 0xF4 over "123456789", and the event of E2
       with trailer 0xC000000166. The model's change is written from the
       rule apart from the RTL's, and the bench sees one event of each
       kind.
     - ``make eco-known-answers`` and ``eco-known-answers-bad`` (the
       release 1.0 model and the zeroed-field reading are rejected on the
       trailer), both in CI; the patched bench's count of events by kind.
   * - H1
     - The hold-buffer check counted cells named ``hold`` and a number. The
       band's 1,920 delay cells, which serve front-end hold, and any hold
       buffer that an ECO names otherwise were not counted: release 1.1's
       top held 3.64% of hold padding by what the cells do, and the block
       2.41%.
     - high
     - Hold padding is counted by what each cell does, at each level and
       over the block (chapter "Test", section "Hold padding"). The band's
       cells become the smallest buffer by a second ECO, since the
       partitions' own hold buffers meet front-end hold without them.
     - ``make hold-buffers`` and ``hold-buffers-bad`` (buffers named
       ``eco_hold_buf_N`` and delay cells placed by hand);
       ``make band-swap-timing``; the ECO's sign-off (record "ECO 02").
   * - H2
     - The model bounded OCCUPANCY at 1,024 while the interface gives
       1,027, and the step that fills the derandomizer read it without the
       model's check.
     - medium
     - The model takes the interface's bound and expects 1,027 when the
       derandomizer is full; both full steps read it through the model.
     - the stalls run, and ``make eco-bench-bad`` with a model bound of
       1,024.
   * - H3
     - No test made the packer wait for room before a header, the one
       branch at the top that coverage left.
     - medium
     - A step of the stalls run fills the derandomizer so that a header
       waits, and compares the waiting event word by word.
     - the stalls run; branch coverage at the top, 407 of 407.
   * - H4
     - The chip's LVS had only Verilog netlists; the kit's KLayout deck
       reads SPICE.
     - medium
     - A SPICE netlist of each level with supplies, referring to the
       kit's subcircuits by name and to the partition as a subcircuit.
     - ``make lvs-kit`` and ``lvs-kit-bad`` (two connections swapped).
   * - H5
     - Fill figures covered the metals only, though the kit's deck reads
       Activ below AFil.g, and the effect of fill on timing was not known.
     - medium
     - ``make density`` measures Activ and GatPoly; the integration notes
       say where front-end fill must go. Both levels are timed with the
       platform's metal fill on copies of their databases.
     - ``make density`` and ``density-bad``; ``make fill-timing`` and
       ``fill-timing-bad``.
   * - H6
     - Flat timing read the flow's netlists without the antenna diodes,
       and the routed read-back's pin-reach check had never been seen to
       fail by itself.
     - low
     - Flat timing reads the hand-off netlists and their parasitics. A
       test top with one port that the router cannot reach, and no short,
       fails the read-back on that port alone.
     - ``make flat-timing``; ``make handoff-readback-pin-bad``.
   * - G1
     - A rebuild from the RTL took the base flow's band cell,
       ``sg13g2_dlygate4sd2_1``, which only the second ECO of release 1.1.1
       had replaced. Each of the 1,920 band cells then counts 7.26 um2 of
       hold padding beyond the smallest buffer, 13,934 um2, and the top
       reads 3.64% (block 2.41%) against 2%, whatever the gating does.
     - high
     - The base flow places ``sg13g2_buf_1`` in the band. The front-end
       hold is measured again in flat timing at the fast corner on the new
       layouts.
     - ``make hold-buffers`` and ``make flat-timing`` in ``make signoff``;
       ``make check-top`` takes the band's buffer from the flow's
       settings.
   * - G2
     - 136 mW needs 33.7 mW of savings. The counters and configuration
       (1,240 flops a partition) give at most about 6.6 to 8.1 mW a
       partition from the kit's clock-pin energy of a scan flop that holds
       its value and their share of the leaf clock network, less the
       gates' own power: 26 to 32 mW over four partitions, short of the
       target.
     - medium
     - The candidates include each partition's read-data registers and
       register-bus registers and the top's static groups, and each
       saving is estimated from the per-instance power of release 1.1.1
       and the measured duty before the RTL changes.
     - Run record "Power of release 1.1.1 at the workload, and clock
       gates" (``make power-groups``); the ``power_mw`` goals of both
       levels in sign-off.
   * - G3
     - A counter at 0xFFFF whose gate opens on a hit wraps to 0x0000 if
       saturation goes into the enable or is lost with the enable
       multiplexer, and an enable registered a cycle early from the old
       count opens the gate after a write of 0xFFFF, with the same wrap.
       One gate for four counters would advance all four on one pixel's
       hit.
     - medium
     - One gate per counter, enabled in the same cycle by that counter's
       write or its pixel's counted hit; write priority and saturation
       stay in the data path; no enable is registered a cycle early.
     - The lane bench (``make units``) writes 0xFFFF and 0xFFFE a cycle
       before and in the cycle of a counted hit and checks the counter
       after each, and every counter against its model in every cycle;
       ``make counter-gate-bad`` shows it failing on a lane whose
       increment wraps behind the open gate. Since release 1.2 the
       system bench's pixels run also takes every one of the 256
       counters to 0xFFFF by counted hits and hits it there
       (chapter "Test", section "Pixel counters at 0xFFFF"); ``make
       saturation-bad`` shows it failing on one counter of each
       partition that wraps or stops short.
   * - M1
     - The fast command decoder sits at the root of the H-tree. An ECO
       routed as the project's ECO stage does (wires destroyed,
       incremental global route, detailed route up to Metal5) moves
       neighbouring nets and clock trunks on Metal4 and Metal5, and a
       frozen table of ports, pins, pin order, outline and base layers
       compares no wire, so it passes with changed Via3, Metal4 and Metal5
       masks.
     - high
     - The changed nets are routed in a session of their own from the
       routed DEF, with every other net held as special wiring, on Metal1
       to Metal3 and Via1 to Via2, and their wiring is spliced back. The
       trial's frozen table keeps every shape on Via3 and above by layer.
     - the trial's sign-off run and its frozen layer items; the trial's
       count of changed shapes by layer (record "Trial metal-only
       change").
   * - M2
     - Synthesis flattens the design and reads ``sg13g2_tielo`` as the
       constant 0, so seven of the eight revision bits fold into the read
       data's logic and their unloaded ties are swept; the floorplan
       removes unloaded ties and puts new ones beside the loads. The
       routed top then has no ``sg13g2_tiehi`` beside bit 0.
     - high
     - Each bit enters the read logic through an instantiated kit gate
       (``rdo_revision_bit``); synthesis keeps the wrapper's cells and
       nets, and a step before the floorplan's dead-logic removal and tie
       repair sets dont_touch on them again. The band's removal of
       dangling ties leaves them alone.
     - ``make check-revision`` on the synthesized netlist, the
       floorplan's DEF and the final DEF, and ``check-revision-bad`` (a
       folded bit, a pair apart); the trial on bit 0.
   * - M3
     - The rule that every logic cell lies within 200 um of a whole
       cluster meets cells where clusters are barred: a capture register
       in the middle of a partition's macro channel lies about 400 um from
       an allowed place, the middle of the pin band about as far, and the
       top's front-end band buffers about 1 mm.
     - medium
     - The distance bar applies to the rows where clusters may stand (the
       south strip, the partition's lanes and side columns). Cells of the
       macro channels, the pin band and the front-end band are listed by
       region with their measured distance.
     - ``make check-partition`` and ``check-top`` on the first layouts
       with spares (farthest 121 um and 142 um; channels up to 420 um,
       pin band 515 um, band 1,136 um); ``make check-spares-bad``.
   * - M4
     - The locked bench expects ID 0x52444F02 exactly. With the trial's
       revision 0x03 in the RTL the bench, gate-level simulation and the
       mutant runs fail; with the base RTL, equivalence fails on bit 0.
     - medium
     - The trial's RTL and bench are copies with the patches of ``eco/``
       on top, the revision in ``rtl/rdo_pkg.sv`` and the ID in the bench.
       The bench patch has two lines, since the model holds the ID too.
       The bench on main stays as locked.
     - the trial's sign-off run (bench and gate-level simulation with the
       patches); ``make trial-bench-bad`` (the base bench on the patched
       RTL and the trial's netlist).
   * - M5
     - The project's equivalence job pairs registers one to one, and
       every ``spare_*`` flop of the last layout is unpaired, unread and
       without a reset.
     - medium
     - The job compares the layout as it is and with the spare cells
       taken out, and passes only if the unpaired registers are exactly
       the spare flops.
     - ``make equivalence-partition`` and ``equivalence-top`` in CI on
       the first layouts with spares (24 and 45 unpaired, none without
       them); ``make equivalence-spares-bad``.
