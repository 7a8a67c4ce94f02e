# dormagen-rdo

dormagen-rdo is the hit-buffering and trigger-readout core of a
256-pixel LGAD timing readout ASIC. Four identical hardened partitions
take the front-end words of four 16-pixel columns each, apply masks and
windows, and keep every bunch crossing in SRAM latency buffers for up to
250 crossings. On each L1 accept the top reads the crossing from all
sixteen buffers, scans its hits one per cycle, frames the event with a
CRC-8 and drains it through a SEC-DED derandomizer to the serializer. The
block is implemented in IHP SG13G2 at 160 MHz.

![block layout: four partitions over the routed south strip](runs/top-layout.png)

The specification is in `doc/` (start with `doc/specification.rst` and
`doc/interface.rst`); the tools and which one runs each step are in
`tools/README.rst`.

## Status

Release 1.2 is the latest release, commit 37ba8ce (record "Release 1.2",
`runs/release-1.2.rst`): clock gates on the register groups that hold
their value in most cycles, 121.0 mW at the workload against the goal of
136 mW, SIGNOFF PASS at `--release` on both levels.

Main holds the RTL of release 1.3, which keeps the function of release
1.2 and readies the layout for metal-only changes (specification,
section "Spare cells and revision"): 24 spare clusters in each partition
and 45 in the top's south strip (16 cells each, every input tied, every
output open), and ID bits 7:0 taken from tie-cell pairs that a Metal1
and Via1 change can swap. ID still reads 0x52444F02. Two faults at the
ports of `rdo_top` are mended in it (record "Crossings without
fcmd_sync"): cycles after beat 3 without `fcmd_sync` now belong to no
crossing, so a late `fcmd_sync` no longer overwrites the crossing before
it and `HIT_COUNT` counts no gap cycle, and `apb_pslverr` changes only
after a rising edge of `apb_pclk`. Both levels were laid out again with
these mends (the layouts of commit 2a60cf7). Both levels' whole sign-off
runs at commit 394d80c gave SIGNOFF PASS on these layouts (runs Q3 and
Q4, record "Crossings without fcmd_sync"). There sign-off's functional
mode holds the top's scan flops' enable pins at 0 beside `scan_en`, since
that enable comes from the phase-0 retiming flop of `scan_en`; with
`scan_en` held alone, the top's equiv and rtl failed in the whole run Q2
beside other work and passed on the same files alone (runs E1 and E2).
Release 1.3 itself has not been made: its release run in a clean clone
(`make signoff`, `signoff run --release` on both levels, `make
lvs-kit-blackbox`) has not been run.

The trial metal-only change (record "Trial metal-only change") was made
on the top of commit e514713 and runs there (`make trial` at that
commit). It moved revision bit 0 to its tie-high and wired one spare
`sg13g2_and2_1` into a net of the fast command decoder, changing wires
on Metal1 to Metal3 and Via1 to Via2 alone. Its whole sign-off run (N3)
failed lvs and equiv and was stopped in DRC, so the trial is not signed
off. Its makefiles (`trial.mk`, `trial_source.mk`), scripts
(`flow/rdo_top/trial_*.tcl`, `scripts/def_splice.py`,
`scripts/def_layers.py`), configuration (`signoff/rdo_top_trial.toml`)
and patches (`eco/`) stay in the tree, outside the build and CI.

The table gives the layouts of commit 2a60cf7 (runs Q3 and Q4 at commit
394d80c, whose figures equal Q1's and Q2's, and the project's checks on
the same layouts) beside release 1.2's release run M6. The runs are listed in `runs/README.rst`.

Both levels stand at the outline that 66% utilization gave at release
1.0's RTL freeze: the block is 4,640 x 1,300.5 um (6.034 mm2, goal at
most 6.05 mm2) and each partition 1,130 x 976 um (1.103 mm2, goal at most
1.11 mm2). Every front-end bit that a partition reads passes a buffer
(`sg13g2_buf_1`) in a band of the top's own cells above the partitions.

Closed on main (release 1.2, and the layouts of commit 2a60cf7): the specification with its clock gating, spare cells and revision, the reference
model, the RTL of every unit at full size, the self-checking testbench (12
runs, 100% of lines and branches at both levels), the unit benches, the
constraints for the three modes, scan (4 x 795 flops a partition, 9
chains of 701 or 702 in the top, every flop of the core domain on a
chain) with every clock gate open through every shift, the H-tree,
the front-end band, routing, an ECO stage at both
levels, GDS, DRC and sign-off's LVS of the merged GDS, timing in every mode at both corners at both levels,
the block's power at the workload, and the project's checks (flat
timing, skew and insertion delay over both levels, hold padding, IR drop
for both loads, the floorplan and band, scan shift, four-state
simulation, density, GDS that repeats byte for byte, the hand-off with
its read-back, the flow gate, and the project's equivalence job), and
for release 1.3 the spare clusters and revision bits with their checks
(floorplan, revision, hold padding with spares, equivalence naming the
spares), each seen to fail on a bad input.

Open, each listed in `signoff/pending` where sign-off or
the flow gate sees it:

- release 1.3 itself: the release run, and the trial's whole sign-off at
  commit e514713 (run N3 failed lvs and equiv, record "Trial metal-only
  change");
- chains balanced per phase: phase 0 shifts partition 0's four chains of
  795 flops with the top's nine of 701 or 702, since the top's chain
  count follows its scan ports and a partition's length its flops
  (design review, row R10); the top's floorplan check fails on it unless
  the pending list's row `rdo_top.scan-phase-balance` names those lengths;

- the partitions' `rst_n` and `test_mode` pins, 8 unconstrained endpoints
  in the top's floorplan log, which the flow gate waives, and nothing
  else, by the pending list's row that names that count in that log;
  sign-off's own check of constrained endpoints passes at the top, and
  the integration notes, section "Timing arcs of the reset and test-mode
  pins", give their arcs and the constraints the chip must give them;
- the top's flow report reads `fcmd_sync` to `u_fast_command.cross_start`
  0.005 ns short of hold against the flow's own reference, 0.3 ns before
  the ports' mean arrival, which the flow gate waives by the pending
  list's row `rdo_top.flow-hold`; against sign-off's constraints the path
  has +0.295 ns, and sign-off and flat timing pass;
- the mutant survivors below, which no test through the block's ports
  reaches;
- the kit's LVS deck on the SPICE netlists, which cannot pass on either
  level as the kit is installed, because the kit's SRAM macros do not
  match their own CDL in it (a copy of the deck that blanks the macros
  stands in);
- Activ, below the kit's 35% over the block, left to the chip's fill
  (integration notes, section "Fill and density").

| Target | Required | Main, layouts of commit 2a60cf7 | Release 1.2 | Run |
|---|---|---|---|---|
| Power of the block at the workload | at most 136 mW (goal) | 121.67 mW | 121.0 mW | Q4, top |
| Power of a partition at the workload | at most 24.2 mW (goal, from the estimate) | 23.94 mW | 23.76 mW | Q3, partition |
| L1 accepts sustained at 32 hits | 1,000 kHz | 1,000 kHz | 1,000 kHz | bench workload run (Q3, Q4) |
| L1 accept to registered hit matrix | 8 cycles | 6 cycles (pipeline) | 6 cycles | specification |
| Outline, top / partition | at most 6.05 / 1.11 mm2 | 6.034 / 1.103 mm2 | the same | Q3, Q4 |
| Spare clusters, partition / top | about 25 to 30 / about 45 | 24 / 45 (384 / 720 cells) | none | `make check-partition`, `check-top` |
| Logic cell to a whole cluster, rows where clusters stand | at most 200 um | 122 um / 142 um | -- | `make check-partition`, `check-top` |
| Cell area, top / partition (sign-off) | reported | 627,737 / 344,433 um2 | 628,064 / 353,472 um2 | Q3, Q4 |
| Utilization, partition / strip | 66% within 3 points | 66.2% / 63.2% | 67.0% / 63.3% | `make check-partition`, `check-top` |
| Partition timing, every mode, all corners | closed | setup +0.379 ns, hold +0.037 ns | +0.492, +0.048 ns | Q3 |
| Top timing, every mode, all corners | closed | setup +0.216 ns, hold +0.065 ns | +0.291, +0.047 ns | Q4 |
| Front-end hold, flat, fast | closed | +0.054 ns (func), +0.029 ns (shift, capture), no miss | +0.045, +0.039 ns | `make flat-timing` |
| Flat timing over both levels, hand-off netlists | closed | setup +0.354 ns, hold +0.029 ns | +0.173, +0.039 ns | `make flat-timing` |
| Core skew / insertion delay, both levels, slow | 0.8 / 5.1 ns | 0.676 / 3.154 ns | 0.592 / 3.236 ns | `make clock-tree` |
| Hold padding, by the rule of chapter "Test" | under 2% of cell area | top 0.79%, partition 0.96%, block 0.91% | 1.86%, 1.84%, 1.85% | `make hold-buffers` |
| Static IR drop, 1.25 x heavier load, levels added | 2% | VDD 1.069%, VSS 0.888% (shift, all gates open); workload 0.880%, 0.763% | 1.066%, 0.899%; 0.891%, 0.734% | `make ir-drop` |
| Scan chains | at most 1,000, balanced per phase | missed: phase 0 shifts partition 0's 4 x 795 with the top's 9 x 701 or 702, since the top's chain count follows its scan ports and a partition's length its flops (design review, row R10). Phases 1 to 3 shift 4 x 795 each | the same | `make check-partition`, `check-top` |
| Scan shift through every chain, enables low | pass | pass, 382 gates held | pass | `make scan-shift` |
| DRC / LVS (sign-off) | clean | 0 / pass at both levels | the same | Q3, Q4 |
| Mutants, drawn / control | 26 of 30 / 14 of 20 | top 27 / 18, partition 27 / 17 | top 27 / 18, partition 27 / 18 | Q3, Q4 |

The figures of earlier releases are in their records.

Mutant survivors, from runs Q3 and Q4. In the partition: 5, one counter
gate's clock pin inverted, so that counter moves half a core cycle early.
The interface lets a counter read that meets a count return the counter's
value in any core cycle of the transfer (chapter "Interface", section
"Where requests meet"), so a half-cycle move is not visible at the ports;
the lane's unit bench catches it (`make units`; `make counter-gate-bad`
shows it failing on a lane whose row-3 gate takes the inverted clock). 7,
an extra latency-buffer write in beat 0 that beat 1 overwrites, which the
partition bench catches; 25 (drawn as 26 in Q1), a flag stage of a crossing cut short, whose
data the interface leaves undefined; control 93 (lane 3's record not
held in a cycle of no crossing, which the locked bench never gives; the
partition bench's gap test catches it), 96 (a read tracking that loads
the same data a cycle early) and 103 (MBIST's running flag stuck low,
whose writes are overwritten or never read). At the top: 2 (a lane's
first_row bit inverted in a cycle of no crossing, which the partition
bench's gap test catches), 14 (partition 0's reset synchronizer output
never reset), 17 (the phase-1 retiming flop of `scan_en` stuck low,
which only test mode reads); control 95 (a latency buffer's read
interlock with MBIST) and 96 (the EVENTS_OUT increment never reset,
which the same reset clears).

### Releases

Each release rebuilds from its own commit, in a clean clone with an empty
build folder and the specification's locked files as they stood for that
release beside it (sign-off's lock check compares the bench and model
with them):

    git clone <repository> rdo && cd rdo && git checkout 37ba8ce
    make signoff

| Release | Commit | Record | Top rebuilt by |
|---|---|---|---|
| 1.2 | 37ba8ce | `runs/release-1.2.rst` | `make signoff` |
| 1.1.1 | d8235ee | `runs/release-1.1.1.rst` | `make signoff` (base top, then `eco-layout` and `eco2-layout`) |
| 1.1 | 97281e5 | `runs/release-1.1.rst` | `make signoff` (base top, then `eco-layout`) |
| 1.0.1 | bec85a6 | `runs/release-1.0.1.rst` | `make signoff` |
| 1.0 | 0eca5bb | `runs/release-1.0.rst` | `make signoff` |

Release 1.1.1 is commit d8235ee (record `runs/release-1.1.1.rst`).
Its top is release 1.1's with the front-end band's 1,920 delay cells
resized to the smallest buffer by a second ECO on the routed top (record
`runs/eco-02-band-buffers.rst`): the cells stay within their outlines, only
their 3,840 nets are routed again, and netlist, logic, placement, clock
tree, pins and outline are frozen against release 1.1 with the band's
cells excepted. The partition's layout and the RTL are release 1.1's.
Hold padding is now counted by what each cell does (`doc/test.rst`,
section "Hold padding"), and the shares are under 2% at both levels and
over the block. The 1.1 bench checks OCCUPANCY's 1,027 words through the
model and takes the packer's wait before a header, so branch coverage at
the top is 100%. Each level has a SPICE netlist for LVS, the density
check measures Activ and GatPoly, both levels are timed with metal fill,
and flat timing reads the hand-off netlists with their diodes.
In a clean clone of d8235ee with an empty build folder and the locked
files beside it, all 33 steps of `make signoff` passed, the released top's
whole `signoff run` gave SIGNOFF PASS (frozen against release 1.1,
equivalence, the extended bench on RTL and netlist, DRC and LVS among its
32 checks), and `signoff run --release` then gave SIGNOFF PASS on the
partition and the released top. The hand-off of release 1.1.1 comes from
the second ECO's database. The kit's LVS deck on the SPICE netlists, which
the kit's SRAM macros keep from passing, and the Activ density that the
chip's fill must complete are open (below).

Release 1.1 is commit 97281e5 (record `runs/release-1.1.rst`). The
event's CRC-8 covers the header, the hit words and the trailer's bits
39:8, and ID reads 0x52444F02 (`doc/interface.rst` gives both releases'
rules). The change was made as an ECO on the routed top of release 1.0.1
(record `runs/eco-01-crc-trailer.rst`; patches and their targets in
`eco/` of that commit): 197 cells added and 58 removed, no cell moved, the clock tree,
pins and outline frozen. Its release run gave SIGNOFF PASS on the
partition and the ECO'd top.

Release 1.0.1 is commit bec85a6 (record `runs/release-1.0.1.rst`). Its
layouts are release 1.0's (commit 0eca5bb, record `runs/release-1.0.rst`)
byte for byte, with hand-off views that agree with them: netlists with
the antenna diodes and a netlist a level for LVS, antenna areas on every
pin of the abstract, GDS with fixed dates, and a routed read-back. Its
release run gave SIGNOFF PASS at both levels. Its base RTL, bench and
scripts rebuild release 1.0.1's databases, on which release 1.1's ECO
started.

## Use

The project needs OpenROAD-flow-scripts, the IHP SG13G2 kit, the
synthesis, place-and-route, simulation and equivalence tools named in
`tools/README.rst`, and the installed sign-off command `signoff`, which
is the project's sign-off.

    make ci            # the test command: what CI runs
    make route-top     # both levels through detailed routing
    make signoff       # every level to GDS, the whole sign-off, then the project's checks
    make handoff       # GDS, LEF, Liberty, netlists, parasitics, constraints and IR maps of the block
    make handoff-readback  # each hand-off view read once by a tool that uses it
    make scan-shift    # scan shift simulation of the final netlists
    make four-state    # four-state simulation of the RTL and the final netlists
    make pictures      # placement by unit, the south strip and the front-end band
    make density       # metal density of both levels against the kit's rules
    make gds-repeat    # each level's GDS streamed again must equal the flow's
    make units         # every unit bench on the RTL
    make system-run TEST=pixels  # one run of the system bench on the RTL in the simulator
    make saturation-bad    # the pixels run on counters that wrap or stop short, which it must reject
    make counter-gate-bad  # the lane bench on two broken lanes, which it must reject
    make known-answers # the model's event CRC against known answers
    make flow-slack    # each level's worst setup and hold by mode and corner, flow against sign-off
    make power-groups  # release 1.1.1's power by unit and group, and each clock gate's estimated saving
    make hold-buffers  # hold padding of each level and the block, by what each cell does
    make fill-timing   # both levels timed with metal fill on copies of their databases
    make lvs-kit       # each level's GDS against its SPICE netlist in the kit's LVS deck
    make lvs-kit-blackbox  # the same in a copy of the deck that blanks the kit's SRAM macros
    make check-revision    # the revision bits in the synthesized netlist, the floorplan and the final layout
    make check-spares-bad  # the floorplan check on five layouts with a spare-cell fault, which it must reject
    make check-scan-phases-bad  # the top's floorplan check against pending lists that do not name phase 0's lengths
    make flow-gate-bad # the flow gate on logs with unnamed findings, which it must reject

The hand-off views and what each serves in integration are described in
`doc/integration.rst`.

`make ci` runs the sign-off checks of the RTL and the testbench, the flow
at full size at both levels, the early sign-off on each level's placed
design, the equivalence check of the last netlist against the RTL, and
the floorplan and scan check.
