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

Main is on its way to release 1.2, which lowers the block's power at the
workload by clock gating and implements both levels again from the RTL
(`doc/specification.rst`). The RTL now holds release 1.1's function (the
CRC over the trailer, ID 0x52444F02), and `tb/` and `model/` hold release
1.1.1's bench and model. Release 1.2 is not signed off yet: the figures
in the table below are release 1.1.1's, and its make targets for the two
ECOs (`eco-layout`, `eco2-layout`, `eco-checks` and the rest) are no
longer on main.

### Earlier releases

Each release rebuilds from its own commit, in a clean clone with an empty
build folder and the specification's locked files as they stood for that
release beside it (sign-off's lock check compares the bench and model
with them):

    git clone <repository> rdo && cd rdo && git checkout d8235ee
    make signoff

| Release | Commit | Record | Top rebuilt by |
|---|---|---|---|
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

The figures below come from the release runs and name them; the runs are
listed in `runs/README.rst`. `signoff/pending` is empty.

Both levels stand at the outline that 66% utilization gives: the block
is 4,640 x 1,300.5 um (6.034 mm2, goal at most 6.05 mm2) and each
partition 1,130 x 976 um (1.103 mm2, goal at most 1.11 mm2). Every
front-end bit that a partition reads passes a buffer in a band of the
top's own cells above the partitions, so sign-off's port-buffer check
passes at the top.

The RTL is frozen at commit bd9bab4 (`runs/rtl-freeze.rst`); the one
change since, in commit b8f13d0, ties the partition pins of the unread
front-end bits for the band. CI (`make ci`) passes, with coverage from
the freeze on.

Closed: the specification, the reference model, the RTL of every unit at
full size, the self-checking testbench (12 runs, 100% of lines at both
levels, 100% of branches at both), the
interface with every place where requests meet, constraints for the three
modes, scan (4 x 795 flops a partition, 9 chains of 701 or 702 in the
top), the H-tree, the front-end band, routing, an ECO stage at both
levels, GDS, DRC and sign-off's LVS of the merged GDS, the project's checks
(flat timing, skew and insertion delay over both levels, hold padding, IR
drop for both loads, TopMetal2 spacing, the floorplan and band, scan
shift, four-state simulation of RTL and netlists, GDS that repeats byte
for byte, density of every layer, timing with metal fill), the hand-off
views with their read-back in a routed test top, and the integration
notes, fill and density among them.

Open: the mutant survivors listed below, which no test can reach through
the block's ports; the kit's LVS deck on the SPICE netlists, which cannot
pass on either level as the kit is installed, because the kit's SRAM
macros do not match their own CDL in it (a copy of the deck that blanks
the macros stands in and matched both levels); and Activ, which is below the kit's 35%
over the block and is left to the chip's fill (`doc/integration.rst`,
section "Fill and density").

| Target | Required | Measured | Run |
|---|---|---|---|
| L1 accepts sustained at 32 hits | 1,000 kHz | 1,000 kHz | bench workload run (release runs) |
| L1 accept to registered hit matrix | 8 cycles | 6 cycles (pipeline) | specification |
| Outline, top / partition | at most 6.05 / 1.11 mm2 | 6.034 / 1.103 mm2 | release runs |
| Utilization, partition / strip | 66% | 67.1% / 64.9% (1.1: 66.4%) | `make check-partition`, `check-top` (release runs) |
| Partition timing, every mode, both corners | closed | setup +0.270 ns, hold +0.079 ns | release runs |
| Top timing, every mode, both corners | closed | setup +0.819 ns, hold +0.045 ns (1.1 the same) | release 1.1.1 |
| Front-end hold, flat, fast | closed | +0.062 ns, no miss (1.1: +0.146 ns) | release 1.1.1's `make eco-checks` |
| Flat timing over both levels, hand-off netlists | closed | setup +0.483 ns, hold +0.045 ns (flow netlists: +0.488, +0.045) | release 1.1.1's `make eco-checks` |
| Core skew / insertion delay, both levels, slow | 0.8 / 5.1 ns | 0.310 / 2.305 ns | release 1.1.1's `make eco-checks` |
| Hold padding, by the rule of `doc/test.rst` | under 2% of cell area | top 1.58%, partition 1.83%, block 1.75% (1.1: 3.64%, 1.83%, 2.41%) | release 1.1.1's `make eco-checks` |
| Static IR drop, 1.25 x heavier load, levels added | 2% | VDD 1.289%, VSS 1.054% (workload) | release 1.1.1's `make eco-checks` |
| Slack with the platform's metal fill | closed | partition setup +0.156 ns, top +0.748 ns; hold unchanged | `make fill-timing` (run F1) |
| TopMetal2 spacing beside wide lines | 5 um | no pair closer | `make tm2-spacing` (release runs) |
| Scan chains | at most 1,000, balanced per level | partition 4 x 795, top 9 x 701 or 702 | release runs |
| Scan shift through every chain | pass | pass on the final netlists | `make scan-shift` (release runs) |
| DRC / LVS (sign-off) | clean | 0 / pass at both levels | release runs |
| LVS in the kit's deck, SPICE netlists | pass | fails inside the kit's SRAM at both levels; with the macros blanked, both levels match | `make lvs-kit`, `lvs-kit-blackbox` (release 1.1.1) |
| Activ density over the block | 35% with the chip's fill | 33.77% as drawn | release 1.1.1's `make eco-density` |
| MBIST on every macro, fail path on both kinds | pass | pass in the bench on RTL and netlists | release runs |
| Mutants, drawn / control | 26 of 30 / 14 of 20 | top 29 / 19 (patched bench), partition 28 / 18 | release 1.1.1 |

Mutant survivors, each of which no test reaches through the ports (the
chapter "Test" and commit 907c348 give the tests that caught the rest):
at the top, partition 0's reset synchronizer output never reset (its
first flop resets at once and the output follows at the next edge while
the top is still in reset) and a latency buffer's read interlock with
MBIST (a read needs RUN, which MBIST refuses); in the partition, an extra
latency-buffer write in beat 0 that beat 1 overwrites, a flag stage of a
crossing cut short, whose data the interface leaves undefined, a read
tracking that loads the same data a cycle early, and MBIST's running flag
stuck low, whose writes are overwritten or never read.

The mutant report replaced two mutants as changing no output: at the top
number 25 ("rtl/rdo_sram_256x64.sv:55: u_partition0.g_column[0].u_buffer.u_sram.bist_men
stuck at 1 in 'bist_men & bist_ren'") and in the partition number 93
("rtl/rdo_mbist.sv:87: u_mbist.element[1] inverted in 'MARCH: begin'").
In the partition it set aside 7 and 100 by its rule, without proof, as
changing only a RAM's idle pins, unused reads, the order of words or scan
mode.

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
    make known-answers # the model's event CRC against known answers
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
