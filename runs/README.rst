Runs
====

Each row is a flow run that decided something; its record is the file
named in the last column. Slack is at the slow corner from the flow's own
timing (5% derates, 0.2 ns setup uncertainty); the overflow is the global
router's count against its derated capacity. The area is the cells' and
macros' placed area.

=========  ======================  ==========  =========  =========  ========  ==========  =====  ============  ==============================
Run        Level, commit           Stage       WNS (ns)   TNS (ns)   Hold      Overflow    DRC    Area (um2)    Record
=========  ======================  ==========  =========  =========  ========  ==========  =====  ============  ==============================
P1         partition, before       global      --         --         --        GRT-0116,   --     --            partition-01-shared-channel
           a1fb6b2                 route                                       140% worst
P2         partition, before       detailed    +0.30      0          +0.10     none        0      625,174       partition-02-channel-per-macro
           a1fb6b2                 route
T1         top, ffd9267            global      -0.55      -163.5     --        40,996      --     --            top-01-trial-placement
                                   route                   (placed)
T2         top, 9-chain netlist    detailed    -0.25      -0.41      +0.14     46          0      --            top-02-south-strip-congestion
           before the commit of    route       (routed)
           the bank move
P3         partition, 64476f4      detailed    +0.37      0          +0.10     63          0      717,574       this table
                                   route       (-0.17
                                               placed)
T3         top, 64476f4            detailed    +0.35      0          +0.05     17          0      5,712,670     this table
                                   route       (-0.06                                             (with the
                                               placed)                                            partitions)
P4         partition, 09a4d43      sign-off    +0.508     0          +0.084    --          0      355,900       partition-03-first-signoff
                                   (PASS)                                                         (cells)
T4         top, 1eaa0ae            detailed    +0.101     0          +0.047    100         0      --            top-03-hold-buffers
                                   route       (routed)
S1         top, 1eaa0ae layout     sign-off    -0.678     -7.086     met       --          --     --            top-04-first-signoff
           with P4's partitions    (FAIL)
S2         top, BCID copies and    sign-off    -0.798     -16.4      met       --          --     --            top-05-bcid-copies
           MBIST input registers   (--only)
P5         partition, 30e4fc5      sign-off    +0.282     0          +0.089    --          0      355,236       full-pass-01-both-levels
                                   (PASS)                                                         (cells)
S3         top, 5475314, tree      sign-off    +0.457     0          +0.003    --          0      647,538       full-pass-01-both-levels
           builder's tree          (FAIL)                                                         (cells)
S4         top, 4646968, H-tree    sign-off    +0.619     0          +0.039    --          0      651,830       full-pass-01-both-levels
           and ECO                 (OPEN)                                                         (cells)
M1         both, clean clone of    make        +0.619     0          +0.039    --          0      --            full-pass-01-both-levels
           dafa4f7                 signoff     (top)                 (top)
                                   (24 steps
                                   pass)
R1         partition at 976 um,    global      +0.43      0          +0.10     none short  --     --            redraw-01-outline
           stack unchanged, trial  route                                       110% worst
           before ed72dc9
P6         partition, ed72dc9      sign-off    -0.197     -0.281     +0.087    --          0      354,291       redraw-01-outline
           before the ECO          (FAIL)                                                         (cells)
P8         partition, 879c103      sign-off    +0.270     0          +0.079    --          0      354,817       redraw-01-outline
                                   (FAIL,                                                         (cells)
                                   record)
P9         partition, 879c103      sign-off    +0.270     0          +0.079    --          0      354,817       redraw-01-outline
           layout, recorded        (PASS)                                                         (cells)
S5         top, ed72dc9, band of   sign-off    +0.803     0          +0.047    --          0      677,646       redraw-01-outline
           buffers, layout groups  (--only)                                                       (cells)
S6         top, 3a0d4c4 layout     sign-off    +0.848     0          +0.045    --          --     663,835       redraw-01-outline
                                   (stopped                                                       (cells)
                                   in DRC,
                                   figures
                                   recorded)
M2         both, clean clone of    make        +0.848     0          +0.045    --          0      663,835       release-1.0
           0eca5bb (release 1.0)   signoff     (top)                 (top)                        (top cells)
                                   (25 steps
                                   pass) and
                                   --release
                                   (PASS at
                                   both)
M3         both, clean clone of    make        +0.848     0          +0.045    --          0      663,835       release-1.0.1
           bec85a6 (release        signoff     (top)                 (top)                        (top cells)
           1.0.1)                  (29 steps
                                   pass) and
                                   --release
                                   (PASS at
                                   both)
M4         partition and ECO'd     make        +0.819     0          +0.045    --          0      665,542       release-1.1
           top, clean clone of     signoff     (top)                 (top)                        (top cells)
           97281e5 (release 1.1)   (28 steps
                                   pass) and
                                   --release
                                   (PASS at
                                   both)
E1         top ECO, 2227757        sign-off    +0.819     0          +0.045    --          0      665,542       eco-01-crc-trailer
                                   groups
                                   (PASS;
                                   decks in
                                   a run of
                                   their own)
B1         copy of release 1.1's   flat        --         --         +0.063    --          --     --            eco-02-band-buffers
           top, band cells         timing,                           (front
           swapped                 fast                              end)
E2         top ECO 02, layout      sign-off    +0.819     0          +0.045    --          0      651,607       eco-02-band-buffers
           and bench of 7b0ad66    (FAIL on                                                       (cells)
                                   equiv
                                   alone,
                                   figures
                                   recorded)
M5         partition and released  make        +0.819     0          +0.045    --          0      651,607       release-1.1.1
           top, clean clone of     signoff     (top)                 (top)                        (top cells)
           d8235ee (release        (33 steps
           1.1.1)                  pass) and
                                   --release
                                   (PASS at
                                   both)
F1         both levels with        timing      +0.156     0          +0.044    --          --     --            integration notes,
           metal fill, release     with fill   (part.)                                                          "Timing with fill"
           1.1.1 layouts
G1         partition, 5a6e696      sign-off    +0.492     0          +0.048    --          0      353,472       gating-01-first-pass
           (clock gates, RTL       (FAIL on                                                       (cells)
           0956647)                mutants
                                   alone,
                                   figures
                                   recorded)
G2         top, 5a6e696 layout     sign-off    +0.291     0          +0.047    --          0      628,064       gating-01-first-pass
           with G1's partition     (see the                                                       (cells)
                                   record,
                                   figures
                                   recorded)
V1         partition, 1296c05      sign-off    --         --         --        --          --     --            release-1.2
           bench on G1's design    (--only
                                   bench,
                                   coverage,
                                   mutants)
V2         top, 1296c05 bench      sign-off    --         --         --        --          --     --            release-1.2
           on G2's design          (--only,
                                   the same)
M6         both levels, clean      make        +0.291     0          +0.047    --          0      628,064       release-1.2
           clone of 37ba8ce        signoff     (top)                 (top)                        (top cells)
           (release 1.2)           (39 steps
                                   pass) and
                                   --release
                                   (PASS at
                                   both)
N1         partition, a577494,     sign-off    +0.340     0          +0.041    --          0      353,131       spares-01-first-layouts
           first layout with       (PASS)
           spares
N2         top, a577494, first     sign-off    +0.337     0          +0.054    --          0      626,534       spares-01-first-layouts
           layout with spares      (PASS)
N3         top, trial metal-only   sign-off    met        0          met       --          --     --            trial-01-metal-only
           change of N2's layout   (stopped
                                   in DRC;
                                   lvs,
                                   equiv
                                   failed)
Q1         partition, d514733,     sign-off    +0.379     0          +0.037    --          0      344,433       crossings-01-late-sync
           mended RTL              (PASS)
Q2         top, 2a60cf7, mended    sign-off    +0.216     0          +0.065    --          0      627,737       crossings-01-late-sync
           RTL                     (FAIL:
                                   equiv,
                                   rtl)
Q3         partition, 394d80c,     sign-off    +0.379     0          +0.037    --          0      344,433       crossings-01-late-sync
           Q1's layout             (PASS)
Q4         top, 394d80c, Q2's      sign-off    +0.216     0          +0.065    --          0      627,737       crossings-01-late-sync
           layout, scan enable     (PASS)
           held in sign-off
=========  ======================  ==========  =========  =========  ========  ==========  =====  ============  ==============================

Rows P3 and T3 are the CI flow at that commit; their slack is the flow's
figure after global routing, with the placed figure below it. Row P4 is
the partition's whole sign-off run at every mode and corner (worst
setup and hold over them), which gave SIGNOFF PASS; its figures are
recorded in ``runs/signoff.csv``. Row T4's slack is the flow's own
extraction of the routed layout.

Rows P5, S3 and S4 are whole sign-off runs at every mode and corner
(worst setup and hold over them). P5 gave SIGNOFF PASS; S4 gave SIGNOFF
OPEN, with the front-end port buffers as its one open item (a tool row
in ``signoff/pending``). P5 and S4 are recorded in ``runs/signoff.csv``.
The RTL was frozen at bd9bab4 (record "RTL freeze").

Rows R1 to S6 redraw both levels at the 66% outline (record "Redraw at
the 66% outline"). R1 is a trial of the partition at 976 um judged at
global route. P6, P8 and P9 are whole sign-off runs of the partition; P8
failed only on the record of the earlier outline's figures, and P9 is the
same layout run with the figures recorded. S5 ran every sign-off group
but the bench's on the first top with the band. S6 is the final top: its
whole run passed every group but LVS, which wanted a partition run on
the rebuilt partition GDS, and was stopped during DRC, and a run of the
figure groups with the partition's levels (after P10 on that GDS)
recorded its figures in ``runs/signoff.csv`` with P9's. M2 is the release
run of release 1.0: ``make signoff`` in a clean clone, then ``signoff run
--release`` at both levels (record "Release 1.0").

M3 is the release run of release 1.0.1 at commit bec85a6, on release
1.0's layouts: ``make signoff`` in a clean clone with the locked files
beside it, then ``signoff run --release`` at both levels (record
"Release 1.0.1"). E1 is the ECO of release 1.1 on the routed top (record
"ECO 01"): its partial sign-off runs, the recorded figures in
``runs/signoff.csv`` under ``rdo_top-eco``, and DRC and LVS of its GDS
in a run of their own. M4 is the release run of release 1.1 at commit
97281e5: ``make signoff`` in a clean clone, which builds the partition,
the base top and the ECO'd top and signs off the partition and the ECO'd
top whole, then ``signoff run --release`` on both (record "Release
1.1"). A first release run at 5a88840 failed one bad case of the
hand-off read-back, as that record says.

B1 is ``make band-swap-timing``, the measurement on which ECO 02 rests:
release 1.1's top with every band cell swapped for the smallest buffer in
place, timed flat at the fast corner; its hold column gives the worst
front-end hold, with no front-end miss in any mode. E2 is the whole
sign-off of release 1.1.1's top, the second ECO's (record "ECO 02"): it
passed every group but equiv, which passed alone on the same netlists,
and recorded its figures under ``rdo_top-eco2``. F1 is ``make
fill-timing`` on the layouts of release 1.1.1; its slack is the
extraction's own after the platform's fill, worst over modes, with the
partition's setup in the setup column and the top's hold in the hold
column. M5 is the release run of release 1.1.1 at commit d8235ee:
``make signoff`` in a clean clone, which builds the partition, the base
top and both ECOs' tops and signs off the partition and the second ECO's
top whole, then ``signoff run --release`` on both (record "Release
1.1.1").

Rows G1 and G2 are the whole sign-off runs of release 1.2's clock-gated
design at both levels (record "Clock gating: first pass at both levels"),
run with ``--record``. Their layouts are built at 8 threads, as ``make
signoff`` builds them.
A clean clone of 089f82a then ran ``make signoff``: all 38 steps passed,
and its whole sign-off runs of both levels gave SIGNOFF OPEN with G1's
and G2's figures.

V1 and V2 ran the bench, coverage and mutant groups of sign-off on the
bench with the pixels run's new steps (commit 1296c05), on the design of
G1 and G2: the partition's draw caught 27 of 30 and the top's 27 of 30,
control 18 of 20 at both. M6 is the release run of release 1.2 at commit
37ba8ce: ``make signoff`` in a clean clone, whose whole sign-off runs of
both levels gave SIGNOFF PASS with G1's and G2's figures, then
``signoff run --release`` on both (the top's first release run failed
equiv on the same files, the second passed) and ``make lvs-kit-blackbox``
on both levels' GDS (record "Release 1.2").

N1 and N2 are the whole sign-off runs of release 1.3's first layouts with
spare cells, at commit a577494, run with ``--record`` (record "Spare
cells: first layouts"). N3 is the whole sign-off run of the trial
metal-only change of N2's routed top, from the same build, with
``signoff/rdo_top_trial.toml``; it was stopped in DRC after lvs and
equiv had failed, and recorded nothing (record "Trial metal-only
change").

Q1 and Q2 are the whole sign-off runs of the layouts with the mended RTL
of record "Crossings without fcmd_sync", run with ``--record``: Q1 on the
partition at commit d514733, whose layout is the same byte for byte at
commit 2a60cf7, and Q2 on the top at commit 2a60cf7, with the layouts
built at 8 threads. E1 to E3 are ``--only equiv,rtl`` runs on Q2's files
with three configurations of the top (same record). Q3 and Q4 are the
whole sign-off runs of the same layouts at commit 394d80c, where
sign-off also holds the top's scan flops' enable pins at 0, run with
``--record`` one after the other in a clone whose build folder was a
copy of Q2's; both levels' GDS there are Q1's and Q2's byte for byte.
