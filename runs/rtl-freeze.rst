RTL freeze
==========

The RTL is frozen at commit bd9bab4 ("Top MBIST compares each bank beside
it, a cycle later"), the last change to ``rtl/``. From here on a change to
``rtl/`` needs a reason from a report, a review or a failing test, and
its commit message gives it.

What the freeze rests on:

- The testbench passes its 12 runs on the RTL, and coverage passes at
  both levels, 100% of lines and over 98.9% of branches (whole sign-off
  runs P5 and S4 in ``runs/README.rst``).
  CI checks coverage from this commit on.
- The partition's whole sign-off run at this RTL gave SIGNOFF PASS (P5).
- The top's whole sign-off run at this RTL (S4) passed setup and hold in
  every mode at both corners and gave SIGNOFF OPEN; its one open item,
  the front-end port buffers, is a layout item with a tool reason in
  ``signoff/pending`` (record "Full pass at both levels").
- The flat timing, skew and insertion, IR-drop, scan shift and
  four-state checks pass on the layouts of this RTL.

The outline that 66% utilization gives is derived from these layouts in
the specification, section "Floorplan".

Two RTL items stay open and are listed, not changed: the top's mutant
survivors named in the README, and the MBIST fail path, which no port can
exercise with healthy macros.

Release 1.2
-----------

The RTL of release 1.2 is frozen at commit 0956647 ("RTL: clock gates on
the register groups that hold their value in most cycles"), after its
first full pass (record "Clock gating: first pass at both levels"). A
later change to ``rtl/`` needs a reason from a report, a review or a
failing test, and its commit message gives it.

What the freeze rests on:

- The testbench passes its runs on the RTL at both levels, with 100% of
  lines and branches, and every unit bench passes, the lane's saturation
  case among them (``make units``, ``make counter-gate-bad``).
- Equivalence of both levels' netlists with the RTL passes, with the
  same gates in both.
- The partition's whole sign-off passed every group but the mutants
  (25 of 30 drawn caught, bar 26), which stay listed in
  ``signoff/pending``; the top's whole sign-off passed timing in every
  mode at both corners, power, IR drop, the bench on RTL and netlists,
  and its mutants (27 of 30, 17 of 20). The bench's later steps that
  take every pixel counter to 0xFFFF brought the partition to 27 of 30
  with this RTL unchanged (record "Release 1.2").
- Flat timing, skew and insertion, hold padding, IR drop at both loads,
  the scan shift with the functional enables low and four-state
  simulation pass on the layouts of this RTL.

Release 1.3
-----------

The RTL of release 1.3 is frozen at commit 44a951b ("RTL: ID bits 7:0
through one tie-pair wrapper and gate a bit"), which adds
``rdo_revision_bit`` and takes ``ID[7:0]`` through it. The function at
the ports is release 1.2's, and ID still reads 0x52444F02. A later
change to ``rtl/`` needs a reason from a report, a review or a failing
test, and its commit message gives it. The trial change's revision 0x03
stands in ``eco/`` as a patch and is applied to a copy only.

What the freeze rests on:

- The locked system bench of release 1.2 passes on this RTL at both
  levels, on the RTL and on the final netlists, with 100% of lines and
  branches, and every unit bench passes (``make units``).
- Equivalence of both levels' netlists with the RTL passes, the top's
  with the 16 ties and 8 gates of the revision bits in it
  (``make equivalence-top``, ``make check-revision``).
- The whole sign-off runs of both levels' first layouts with spares gave
  SIGNOFF PASS (runs N1 and N2), with the mutant survivors of release
  1.2 (record "Spare cells: first layouts").
