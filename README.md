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

Release 1.2 is commit 37ba8ce (record "Release 1.2", `runs/release-1.2.rst`).
It keeps the function of release 1.1.1 and puts clock gates on the
register groups that hold their value in most cycles, with both levels
implemented again from the RTL at the outline, partitioning, macro
placement, power grid, H-tree and phase gates of release 1.1.1
(specification, section "Clock gating"; records "Power of release 1.1.1
at the workload, and clock gates" and "Clock gating: first pass at both
levels"). The RTL is frozen for release 1.2 at commit 0956647 (record
"RTL freeze"). At the workload the block takes 121.0 mW against the goal
of 136 mW (release 1.1.1: 169.73 mW).

The system bench's pixels run takes every one of the 256 pixel counters
to 0xFFFF by counted hits and hits it there, in two steps after every
step of release 1.1.1 (chapter "Test", section "Pixel counters at
0xFFFF"); with them both levels' mutant draws pass their bars.

In a clean clone of 37ba8ce with an empty build folder and the
specification's locked files beside it, all 39 steps of `make signoff`
passed (run M6): both levels rebuilt to the GDS of the first pass byte
for byte, and their whole sign-off runs gave SIGNOFF PASS. `signoff run
--release` then gave SIGNOFF PASS on the partition and on the top (the
top's first release run failed equiv alone on the same files, having
matched fewer registers at a smaller SAT budget; the second passed), and
the kit's LVS deck with the SRAM macros blanked (`make
lvs-kit-blackbox`) matched both levels' GDS in the same clone.

The table gives release 1.2's figures from run M6 (whole sign-off runs
and the project's checks in `make signoff`), beside release 1.1.1's. The
runs are listed in `runs/README.rst`.

Both levels stand at the outline that 66% utilization gave at release
1.0's RTL freeze: the block is 4,640 x 1,300.5 um (6.034 mm2, goal at
most 6.05 mm2) and each partition 1,130 x 976 um (1.103 mm2, goal at most
1.11 mm2). Every front-end bit that a partition reads passes a buffer
(`sg13g2_buf_1`) in a band of the top's own cells above the partitions.

Closed in release 1.2: the specification with its clock gating, the reference
model, the RTL of every unit at full size, the self-checking testbench (12
runs, 100% of lines and branches at both levels), the unit benches, the
constraints for the three modes, scan (4 x 795 flops a partition, 9
chains of 701 or 702 in the top) with every clock gate open through every
shift, the H-tree, the front-end band, routing, an ECO stage at both
levels, GDS, DRC and sign-off's LVS of the merged GDS, timing in every
mode at both corners at both levels, the block's power at the workload,
and the project's checks (flat timing, skew and insertion delay over both
levels, hold padding, IR drop for both loads, the floorplan and band,
scan shift, four-state simulation, density, GDS that repeats byte for
byte, the hand-off with its read-back).

Open in release 1.2, each listed in `signoff/pending` where sign-off or
the flow gate sees it:

- the partitions' `rst_n` and `test_mode` pins, 8 unconstrained endpoints
  at the top's floorplan, which the flow gate waives with its reason;
  sign-off's own check of constrained endpoints passes at the top, and
  the integration notes, section "Timing arcs of the reset and test-mode
  pins", give their arcs and the constraints the chip must give them;
- the mutant survivors below, which no test through the block's ports
  reaches;
- the kit's LVS deck on the SPICE netlists, which cannot pass on either
  level as the kit is installed, because the kit's SRAM macros do not
  match their own CDL in it (a copy of the deck that blanks the macros
  stands in);
- Activ, below the kit's 35% over the block, left to the chip's fill
  (integration notes, section "Fill and density").

| Target | Required | Release 1.2 | Release 1.1.1 | Run |
|---|---|---|---|---|
| Power of the block at the workload | at most 136 mW (goal) | 121.0 mW | 169.73 mW | M6, top |
| Power of a partition at the workload | at most 24.2 mW (goal, from the estimate) | 23.76 mW | 33.80 mW | M6, partition |
| L1 accepts sustained at 32 hits | 1,000 kHz | 1,000 kHz | 1,000 kHz | bench workload run (M6) |
| L1 accept to registered hit matrix | 8 cycles | 6 cycles (pipeline) | 6 cycles | specification |
| Outline, top / partition | at most 6.05 / 1.11 mm2 | 6.034 / 1.103 mm2 | the same | M6 |
| Cell area, top / partition | reported | 628,064 / 353,472 um2 | 651,607 / 354,817 um2 | `make hold-buffers` |
| Utilization, partition / strip | 66% | 67.0% / 63.3% | 67.1% / 64.9% | `make check-partition`, `check-top` |
| Partition timing, every mode, all corners | closed | setup +0.492 ns, hold +0.048 ns | +0.270, +0.079 ns | M6, partition |
| Top timing, every mode, all corners | closed | setup +0.291 ns, hold +0.047 ns | +0.819, +0.045 ns | M6, top |
| Front-end hold, flat, fast | closed | +0.045 ns (func), +0.039 ns (shift, capture), no miss | +0.062, +0.069 ns | `make flat-timing` (M6) |
| Flat timing over both levels, hand-off netlists | closed | setup +0.173 ns, hold +0.039 ns | +0.483, +0.045 ns | `make flat-timing` |
| Core skew / insertion delay, both levels, slow | 0.8 / 5.1 ns | 0.592 / 3.236 ns | 0.310 / 2.305 ns | `make clock-tree` |
| Hold padding, by the rule of chapter "Test" | under 2% of cell area | top 1.86%, partition 1.84%, block 1.85% | 1.58%, 1.83%, 1.75% | `make hold-buffers` |
| Static IR drop, 1.25 x heavier load, levels added | 2% | VDD 1.066%, VSS 0.899% (shift, all gates open); workload 0.891%, 0.734% | 1.289%, 1.054% (workload) | `make ir-drop` (M6) |
| Scan chains | at most 1,000, balanced per level | partition 4 x 795, top 9 x 701 or 702 | the same | `make check-partition`, `check-top` |
| Scan shift through every chain, enables low | pass | pass, 382 gates held | pass | `make scan-shift` |
| DRC / LVS (sign-off) | clean | 0 / pass at both levels | the same | M6 |
| Mutants, drawn / control | 26 of 30 / 14 of 20 | top 27 / 18, partition 27 / 18 | 29 / 19, 28 / 18 | M6 |

The figures of earlier releases are in their records.

Mutant survivors, from run M6's whole sign-off runs (runs V1 and V2 gave
the same counts). In the partition: 5, one counter gate's clock pin
inverted, so that counter moves half a core cycle early. The interface
lets a counter read that meets a count return the counter's value in any
core cycle of the transfer (chapter "Interface", section "Where requests
meet"), so a half-cycle move is not visible at the ports; the lane's unit
bench catches it (`make units`; `make counter-gate-bad` shows it failing
on a lane whose row-3 gate takes the inverted clock). 7, an extra
latency-buffer write in beat 0 that beat 1 overwrites; 27, a flag stage
of a crossing cut short, whose data the interface leaves undefined;
control 96 (a read tracking that loads the same data a cycle early) and
103 (MBIST's running flag stuck low, whose writes are overwritten or
never read). At the top: 15 (partition 0's reset synchronizer output
never reset), 17 (the phase-1 retiming flop of `scan_en` stuck low,
which only test mode reads), 31 (the reset term of the packer's reserve
gate inverted, which only reloads the same sizes); control 96 (a latency
buffer's read interlock with MBIST) and 97 (the EVENTS_OUT increment
never reset, which the same reset clears). The top's control mutant 105
of the first pass, a partition counter's next-value bit stuck low, is now
caught.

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

The hand-off views and what each serves in integration are described in
`doc/integration.rst`.

`make ci` runs the sign-off checks of the RTL and the testbench, the flow
at full size at both levels, the early sign-off on each level's placed
design, the equivalence check of the last netlist against the RTL, and
the floorplan and scan check.
