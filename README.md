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

Not signed off. The figures below come from commit 64476f4 unless a row
names another run; the runs are listed in `runs/README.rst`.

Closed: the specification, the reference model, the RTL of every unit
at full size, the self-checking testbench (12 runs, all passing in
sign-off's bench check, coverage passing at both levels, mutants passing
at the top), constraints for the three modes, and both levels placed and
routed at full size with no router violation. CI (`make ci`) passes.

Open: no whole sign-off run has been made at either level, so timing in
every mode at both corners, IR drop, DRC, LVS and the other layout
checks are not yet judged. The partition's mutants catch 24 of 30
against 26. The top's hold buffers are far over 2% of cell area. The
H-tree and the balancing of the top's registers to the partitions, the
scan shift simulation, the flat timing, IR and clock scripts, and the
hand-off views are not written yet. Every open item stands in
`signoff/pending`.

| Target | Required | Measured | Run |
|---|---|---|---|
| L1 accepts sustained at 32 hits | 1,000 kHz | 1,000 kHz | bench workload run |
| L1 accept to registered hit matrix | 8 cycles | 6 cycles (pipeline) | specification |
| Partition placed, slow corner | WNS >= -0.31 ns | -0.17 ns | P3 |
| Top placed, slow corner | WNS >= -0.31 ns | -0.06 ns | T3 |
| Partition after routing (flow) | no DRC, no overflow | 0 DRC, 63 tracks over derated capacity | P3 |
| Top after routing (flow) | no DRC, no overflow | 0 DRC, 17 tracks over derated capacity | T3 |
| Top routed setup, slow corner (extracted) | >= 0 | -0.25 ns on 3 endpoints | T2 |
| Timing in every mode at both corners (sign-off) | closed | not run | |
| Core skew / insertion delay | 0.8 / 5.1 ns | not run | |
| Hold buffers | under 2% of cell area | 5.2% at the top | T2 |
| Static IR drop, both loads | 2% at 1.25 x | not run | |
| Scan chains | at most 1,000, balanced per phase | partition 4 x 772, top 9 x 693 | P3, T3 |
| Scan shift and MBIST on the final netlist | pass | MBIST passes in RTL simulation; scan shift not run | |

## Use

The project needs OpenROAD-flow-scripts, the IHP SG13G2 kit, the
synthesis, place-and-route, simulation and equivalence tools named in
`tools/README.rst`, and the installed sign-off command `signoff`, which
is the project's sign-off.

    make ci            # the test command: what CI runs
    make flow          # partition through routing, top as far as it goes
    make signoff       # every level to GDS, then the whole sign-off

`make ci` runs the sign-off checks of the RTL and the testbench, the flow
at full size at both levels, the early sign-off on each level's placed
design, the equivalence check of the last netlist against the RTL, and
the floorplan and scan check.
