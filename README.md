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

Figures come from the runs at commit 4646968 unless a row says otherwise;
the runs are listed in `runs/README.rst`, and the full pass is described
in `runs/full-pass-01-both-levels.rst`.

The partition is signed off: its whole `signoff run` gave SIGNOFF PASS
(run P5). The block is not signed off: the top's whole run (S4) gave
SIGNOFF OPEN. Every check passed except electrical, whose one open item
is the port-buffer count of the 2,048 front-end ports. Sign-off reads
each partition as its timing view and cannot see the buffer behind each
front-end pin, so that item stands in `signoff/pending` with a reason
that starts with "tool:". `make front-end-buffers` stands in for it and
follows each port through both netlists to its buffer (pass).

`make signoff` in a clean clone of commit dafa4f7 rebuilt both levels
to GDS and passed all 24 of its steps, with the same two verdicts (run M1).

The RTL is frozen at commit bd9bab4 (`runs/rtl-freeze.rst`); a later RTL
change needs a reason from a report, a review or a failing test. CI
(`make ci`) passes, with coverage from the freeze on.

Closed: the specification, the reference model, the RTL of every unit at
full size, the self-checking testbench (12 runs, 100% of lines and over
98.9% of branches at both levels), constraints for the three modes, scan
(4 x 795 flops a partition, 9 chains of 701 or 702 in the top), the
H-tree from the clock port to the partitions' phase gates, routing,
an ECO stage for slew on the routed top, GDS, DRC and LVS of the merged
GDS, and the project's checks: flat timing, skew and insertion delay over
both levels, hold buffers, IR drop for both loads, TopMetal2 spacing,
scan shift, four-state and the hand-off views (`make handoff`).

Open: the front-end port buffers at sign-off (tool row above); the drawn
outline is not yet the one that 66% gives (the strip is at 79% and the
partitions at 61%, specification section "Floorplan"); the mutant
survivors listed below.

| Target | Required | Measured | Run |
|---|---|---|---|
| L1 accepts sustained at 32 hits | 1,000 kHz | 1,000 kHz | bench workload run (P5, S4) |
| L1 accept to registered hit matrix | 8 cycles | 6 cycles (pipeline) | specification |
| Partition timing, every mode, both corners | closed | setup +0.282 ns, hold +0.089 ns | P5 |
| Top timing, every mode, both corners | closed | setup +0.619 ns, hold +0.039 ns | S4 |
| Flat timing over both levels | closed | setup +0.128 ns, hold +0.028 ns | `make flat-timing` on S4 |
| Core skew / insertion delay, both levels, slow | 0.8 / 5.1 ns | 0.460 / 2.475 ns | `make clock-tree` on S4 |
| Hold buffers | under 2% of each level's cell area | top 1.65%, partition 1.93% | `make hold-buffers` on S4 and P5 |
| Static IR drop, 1.25 x heavier load, levels added | 2% | VDD 1.136%, VSS 0.970% (workload) | `make ir-drop` on P5 and S4 |
| Static IR drop, each level's share | 0.4% partition, 1.2% top | 0.050%, 0.632% | P5, S4 |
| TopMetal2 spacing beside wide lines | 5 um | no pair closer | `make tm2-spacing` on S4 |
| Scan chains | at most 1,000, balanced per level | partition 4 x 795, top 9 x 701 or 702 | P5, S4 |
| Scan shift through every chain | pass | pass on the final netlists | `make scan-shift` on P5 and S4 |
| DRC / LVS | clean | 0 / pass at both levels | P5, S4 |
| MBIST on every macro | pass | pass in the bench on RTL and netlists | P5, S4 |

Mutant survivors at the top (26 of 30 caught, 18 of 20 in control, S4):
a partition's MBIST end condition, masked by the top's controller, which
ends a cycle later; two synchronizer and reset-flop "never reset"
mutants; `lost_inc` never reset; a latency-buffer read interlock that
cannot act while RUN is refused during MBIST; and an APB request guard
that never acts at 20/160 MHz.

## Use

The project needs OpenROAD-flow-scripts, the IHP SG13G2 kit, the
synthesis, place-and-route, simulation and equivalence tools named in
`tools/README.rst`, and the installed sign-off command `signoff`, which
is the project's sign-off.

    make ci            # the test command: what CI runs
    make route-top     # both levels through detailed routing
    make signoff       # every level to GDS, the whole sign-off, then the project's checks
    make handoff       # GDS, LEF, Liberty, netlists, parasitics and constraints of the block
    make scan-shift    # scan shift simulation of the final netlists
    make four-state    # four-state reset simulation

`make ci` runs the sign-off checks of the RTL and the testbench, the flow
at full size at both levels, the early sign-off on each level's placed
design, the equivalence check of the last netlist against the RTL, and
the floorplan and scan check.
