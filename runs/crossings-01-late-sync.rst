Crossings without fcmd_sync
===========================

Two faults at the ports of ``rdo_top`` were mended in the RTL at commit
e850894. The fast command decoder's ``lb_beat`` ran on every four cycles
once the first crossing had started, so after a late ``fcmd_sync`` (five
to seven cycles after the previous one, or after whole crossings without
one) the partitions wrote the complete crossing's row a second time with
what the bus carried in the gap, and the lanes counted the gap's hits
into ``HIT_COUNT``. ``lb_beat`` now rests at 0 after beat 3 until the
next accepted ``fcmd_sync``, and the lanes merge, write and count nothing
for a cycle whose beat was 0 and is 0 again. ``apb_pslverr`` was
``ready && (error || !core_alive)``, where ``core_alive`` falls with
``rst_n`` at once, so the output could change in the middle of an APB
cycle; the core reset now enters the error register on the completion
edge. The locked system bench passes its twelve runs on the mended RTL.
The unit benches' new tests (chapter "Test", section "Unit benches")
fail on the RTL of commit e514713: the top's smoke bench with 322
errors, the partition bench with 34, the bridge bench with 33.

Both levels were laid out again at release 1.3's outline, spares and
settings. Q1 is the partition's whole sign-off run, at commit d514733,
and Q2 the top's, at commit 2a60cf7, both with ``--record``. Q1 gave
SIGNOFF PASS. The partition's layout at commit 2a60cf7 is the one that
Q1 signed off, byte for byte (GDS sha256 25535752...): the only change
to its inputs since, the scan map below, swaps no further flop there.
Q2 gave SIGNOFF FAIL on equiv and rtl alone (below); 28 checks passed.
With the scan flops' enable held in sign-off's configuration (commit
db6dc9f, below), Q3 and Q4 are the whole sign-off runs of the same
layouts at commit 394d80c, both with ``--record``, and both gave SIGNOFF
PASS.

Two flow faults
---------------

The project's scan shift simulation of the first top failed:

::

    ERROR 60135.375 ns: chain 1 position 605 captures an unknown value at pulse 2387
    ERROR 80035.375 ns: chain 18 position 452 captures an unknown value at pulse 3183
    SCAN SHIFT FAIL: 12 errors

Position 605 of each partition's chain 1 is its ``beat[1]`` register,
and ``u_fast_command.lb_beat[1]`` of the top had stayed a plain flop.
The floorplan's setup repair had sized it to ``sg13g2_dfrbp_2`` before
the scan swap, whose map named only ``sg13g2_dfrbp_1``. Both levels now
map both sizes. Neither sign-off nor the floorplan check saw it: the
floorplan check traces the scan flops' chains and does not look for
plain flops outside the unscanned modules.

Flat timing over both levels read the first top's fast commands at
-0.028 ns of hold at the slow corner, from ``fcmd_sync`` to the phase
counter, which sits on a late branch of the top's tree while flat
timing takes the ports' mean arrival over both levels. As for the scan
inputs, the flow's own session now times the hold of the fast commands
and ``ser_ready`` against a reference 0.3 ns earlier, so that the ECO
pads them; sign-off's constraints are unchanged. Flat timing reads
+0.218 ns of hold in the main mode at the slow corner now.

Clock balance
-------------

The front-end inputs are timed from the top's mean clock arrival, so at
the fast corner the partitions' registers must not come later than that
mean by more than their own hold repair covers, while the skew over both
levels at the slow corner is limited to 0.8 ns. The buffers ahead of the
top's own tree (``HTREE_TOP_STAGES``) set the top's registers against
the partitions':

=================================  ==========================  ===================
Stages, layout                     Front-end hold, fast        Skew, slow
=================================  ==========================  ===================
2, first top                       -0.083 ns (views), -0.024   0.432 ns
                                   ns (flat, 451 endpoints)
6, after the scan map              +0.049 ns (views)           0.876 ns
5, after the scan map              +0.069 ns (flat)            0.827 ns
4, after the scan map (Q2)         +0.054 ns (flat)            0.676 ns
=================================  ==========================  ===================

Four and five stages were built side by side from the same partition.
Partitions 1 to 3 sit about 0.13 ns after partition 0 in every layout,
and the worst front-end input is in one of them.

Figures
-------

The first layouts with spares from N1, N2 and the project's checks on
them (commit a577494); the new layouts from Q1, Q2 and the project's
checks on the layouts of commit 2a60cf7.

==========================================  ======================  ======================
Figure                                      N1, N2                  Q1, Q2
==========================================  ======================  ======================
spare clusters, partition / top             24 / 45                 24 / 45
cell area, partition / top (sign-off)       353,131 / 626,534 um2   344,433 / 627,737 um2
utilization, partition / strip              67.0% / 63.2%           66.2% / 63.2%
partition setup / hold                      +0.340 / +0.041 ns      +0.379 / +0.037 ns
top setup / hold                            +0.337 / +0.054 ns      +0.216 / +0.065 ns
flat setup / hold, hand-off netlists        +0.592 / +0.028 ns      +0.354 / +0.029 ns
front-end hold, flat, fast (func; shift)    +0.034; +0.028 ns       +0.054; +0.029 ns
skew / insertion, both levels, slow         0.740 / 3.014 ns        0.676 / 3.154 ns
hold padding, top / partition / block       0.36 / 0.62 / 0.54%     0.79 / 0.96 / 0.91%
IR drop at 1.25x, shift, VDD / VSS          1.062 / 0.916%          1.069 / 0.888%
IR drop at 1.25x, workload, VDD / VSS       0.871 / 0.713%          0.880 / 0.763%
power at the workload, partition / block    23.57 / 119.70 mW       23.94 / 121.67 mW
mutants, partition (drawn / control)        27 of 30 / 18 of 20     27 of 30 / 17 of 20
mutants, top (drawn / control)              27 of 30 / 18 of 20     27 of 30 / 18 of 20
==========================================  ======================  ======================

Every logic cell in the rows where clusters stand lies within 122 um
(partition) and 142 um (top) of a whole cluster. Scan: four chains of
795 flops a partition and nine of 701 or 702 at the top, with phase 0
unbalanced (pending list, row ``rdo_top.scan-phase-balance``); the scan
shift simulation passes with 382 clock gates held.

The partition's survivors are 5, 7 and 26 (release 1.2's 5, 7 and 27)
and control 93, 96 and 103. Control 93 is new: lane 3's record no
longer held in a cycle of no crossing, which the locked bench never
gives. A copy of it made by hand passed every unit bench, so the
partition bench's gap test was made to catch it (row 199 column 3 read
back with a gap's record). Survivor 7 is caught by the
partition bench. The top's survivors are 2,
14 and 17 and control 95 and 96. Drawn mutant 2 is new: lane 0 of
partition 2 inverts its row's first_row bit 3 in a cycle of no crossing.
A copy made by hand fails the partition bench's gap test (row 193 column
0 read back with bit 47 set, after a gap of one cycle), and the lane
bench with every lane mutated. The others are release 1.2's 15 and 17
and control 96 and 97 under new numbers.

Equivalence in sign-off
-----------------------

Q2 failed two checks, each on the next state of every scan flop, with
``scan_en`` held at 0:

::

    FAIL  equiv   5 of 6 items passed, 3511 s
          fail registers: 6315 of 6417 registers' next states differ from the synthesised netlist
    FAIL  rtl     4 of 6 items passed, 4128 s
          fail registers: 5178 of 5343 registers' next states differ from the RTL
          fail macros: 232 of 3248 macro inputs differ from the RTL

The whole run before it, on the same layout under load, failed equiv
alike (6315 of 6417). Release 1.2's first release run of the top failed
equiv with this pattern (6309 of 6417) and its second passed on the same
files (record "Release 1.2"), and so did the trial's run N3.

The scan flops' enable comes from the phase-0 retiming flop of
``scan_en`` (reset to 0 and loaded from ``scan_en`` every cycle), not
from the port, in every one of these layouts. Sign-off compares the
netlists register by register, so it must first find that this flop
stays at 0 while ``scan_en`` is 0; where it does not, the flop's state
is free and every scan flop's next state differs through its scan
input. Three runs of ``--only equiv,rtl`` on Q2's files, side by side
in one working copy of commit 2a60cf7 with nothing else running, show
Q2's own files and configuration passing both checks once little else
ran beside them:

====  ======================================  ===============  ===============
Run   Top's configuration                     equiv            rtl
====  ======================================  ===============  ===============
E1    as in Q2 (``scan_en`` held at 0)        PASS, 157 s      PASS, 433 s
E2    as in Q2, with ``patience = 3``         PASS, 163 s      PASS, 442 s
E3    ``scan_en`` and every scan flop's       PASS, 29 s       PASS, 212 s
      ``SCE`` pin held at 0
====  ======================================  ===============  ===============

Q2 and the run before it had the project's checks at four threads
beside them. The last solver call of equiv used a conflict limit of 100
in both failing runs and 1,000 in E1 to E3. Commit db6dc9f holds the
``SCE`` pins of both scan flop sizes at 0 in the top's entry for
inserted scan, as E3 did: that states the functional mode at the scan
flops themselves, and the final netlist's gate-level simulation, with
``scan_en`` at 0, still drives those pins from the retiming flop. No
``tool:`` row stands, since the top passes with it.

Sign-off again
--------------

Q3 (partition) and Q4 (top) ran one after the other in a clone of
commit 394d80c whose build folder was a copy of Q2's. The partition's flow settings differ from commit 2a60cf7 in a
comment alone; the flow ran its stages again, and both levels' GDS came
out the same byte for byte (partition sha256 25535752..., top
2768462f...). The project's checks ran beside Q3 and had ended before Q4
started, so Q4 ran alone.

::

    PASS  equiv        6 of 6 items passed, 868 s
          note: compared only with scan_en = 0, sg13g2_sdfrbp_1/SCE = 0, sg13g2_sdfrbp_2/SCE = 0
    PASS  rtl          7 of 7 items passed, 2455 s
          note: not a full proof: 4 of 22672 compare points rest on 20000 random cycles
                (u_derandomizer.check_parity, u_derandomizer.check_syndrome[1], ...)
    PASS  lvs          11 of 11 items passed, 2610 s
    PASS  drc          3 of 3 items passed, 5856 s
    SIGNOFF PASS rdo_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Q3 and Q4 recorded the same figures as Q1 and Q2 (``runs/signoff.csv``
is unchanged), and their mutants are Q1's and Q2's: 27 of 30 and 17 of
20 in the partition (survivor 26 of Q1 is drawn as 25 in Q3), 27 of 30
and 18 of 20 at the top.

What failed or is open
----------------------

- Q2's equiv and rtl, above: Q4 passes them with the scan flops' enable
  held. With ``scan_en`` held alone, sign-off's verdict on these files
  depended on the work running beside it (Q2 against E1 and E2), and why
  its solver budget fell under load was not found.
- The first top failed scan shift and flat timing, and the six-stage top
  failed the skew limit; the runs above are the fourth build.
- The flow's own final report of the top reads ``fcmd_sync`` to
  ``u_fast_command.cross_start`` 0.005 ns short of hold against the
  earlier reference of the fast commands, after the ECO's setup repair;
  against sign-off's reference that is +0.295 ns. The flow gate waives
  exactly that finding (pending list, row ``rdo_top.flow-hold``).
- The front-end hold is +0.029 ns in the test modes at the fast corner,
  and the window between it and the skew limit is about 0.15 ns wide.
- Release 1.3 itself (the release run in a clean clone) has not been
  made, and the trial metal-only change was not made again on these
  layouts: it stays at commit e514713.
