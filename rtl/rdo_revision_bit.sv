// One bit of the revision field (ID bits 7:0), which a metal-only change
// can set either way. The wrapper holds one kit tie-high and one tie-low
// cell side by side; VALUE connects the bit to one of them, and moving that
// wire to the other cell is a Metal1 and Via1 change. The bit enters the
// read logic through an instantiated AND gate whose other input is the ID
// address decode, so no step of synthesis or layout sees a constant there:
// the ties, the gate and the nets between them are kept from synthesis on
// (the specification's chapter on spare cells and the revision).
module rdo_revision_bit #(
  parameter bit VALUE = 1'b0
) (
  input  logic select,
  output logic value
);

  (* keep *) logic level_high;
  (* keep *) logic level_low;
  (* keep *) logic level;

  // the tie that the bit does not take has no load and stays all the same
  (* keep *) sg13g2_tiehi u_tie_high (
    .L_HI(level_high)
  );

  (* keep *) sg13g2_tielo u_tie_low (
    .L_LO(level_low)
  );

  if (VALUE) begin : g_high
    assign level = level_high;
  end else begin : g_low
    assign level = level_low;
  end

  (* keep *) sg13g2_and2_1 u_gate (
    .A(level),
    .B(select),
    .X(value)
  );

endmodule
