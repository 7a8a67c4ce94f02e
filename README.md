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

The partition is signed off: its whole `signoff run` gave SIGNOFF PASS
at commit 09a4d43 (run P4 in `runs/README.rst`). The block is not
signed off: the top's first whole run left the items below open. Figures
name their run; the runs are listed in `runs/README.rst`.

Closed: the specification, the reference model, the RTL of every unit at
full size, the self-checking testbench (12 runs; coverage and mutants
pass at both levels), constraints for the three modes, both levels
routed with no router violation, the partition's whole sign-off, the
scan shift simulation through all 25 chains and the four-state reset
simulation. CI (`make ci`) passes.

Open, each with its figure in `signoff/pending`: the top's setup at the
slow corner (-0.798 ns on its MBIST compare, run S2, after the BCID
compare of run S1 was fixed), capacitance and port buffers, three
antenna nets, the top's VDD drop (1.638% against its 1.2% share, run
S1). DRC and LVS of the merged GDS pass (S1). The flow estimates Metal5
at half the extracted capacitance, so its own timing does not see the
long nets that sign-off fails; that is the next step. The planned
H-tree and the skew and
insertion delay over both levels, the flat timing and shift-load IR
scripts and the hand-off views are not written yet.

| Target | Required | Measured | Run |
|---|---|---|---|
| L1 accepts sustained at 32 hits | 1,000 kHz | 1,000 kHz | bench workload run (P4) |
| L1 accept to registered hit matrix | 8 cycles | 6 cycles (pipeline) | specification |
| Partition timing, every mode, both corners | closed | setup +0.508 ns, hold +0.084 ns | P4 |
| Top timing, every mode, both corners | closed | setup -0.798 ns (func, slow); hold met | S2 |
| Partition placed, slow corner | WNS >= -0.31 ns | -0.17 ns | P3 |
| Top placed, slow corner | WNS >= -0.31 ns | -0.06 ns | T3 |
| Core skew / insertion delay, both levels | 0.8 / 5.1 ns | partition alone 0.140 / 1.095 ns; top's registers alone 0.345 / 2.353 ns; over both levels not measured | P4, S1 |
| Hold buffers | under 2% of cell area | top 1.73% | T4 |
| Static IR drop, functional load | 2% at 1.25 x (0.4% partition, 1.2% top) | partition 0.046%, top 1.638% | P4, S1 |
| Static IR drop, shift load | 2% at 1.25 x | not measured | |
| Scan chains | at most 1,000, balanced per phase | partition 4 x 795, top 9 x 692 or 693 | P4, T4 |
| Scan shift through every chain | pass | pass on the routed netlists | `make scan-shift` on the layouts of P4 and T4 |
| MBIST on every macro | pass | pass in the bench on RTL and netlists | P4 |

## Use

The project needs OpenROAD-flow-scripts, the IHP SG13G2 kit, the
synthesis, place-and-route, simulation and equivalence tools named in
`tools/README.rst`, and the installed sign-off command `signoff`, which
is the project's sign-off.

    make ci            # the test command: what CI runs
    make route-top     # both levels through detailed routing
    make signoff       # every level to GDS, then the whole sign-off
    make scan-shift    # scan shift simulation of the routed netlists
    make four-state    # four-state reset simulation

`make ci` runs the sign-off checks of the RTL and the testbench, the flow
at full size at both levels, the early sign-off on each level's placed
design, the equivalence check of the last netlist against the RTL, and
the floorplan and scan check.
