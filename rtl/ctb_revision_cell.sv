// =============================================================================
// ctb_revision_cell.sv  -  one metal-programmable revision bit
// =============================================================================

module ctb_revision_cell #(
  parameter bit VALUE = 0
) (
  output logic value
);

  logic high;
  logic low;

  // Both ties stay in the netlist, whichever one drives the bit, so that a
  // metal-only change can move the bit to the other.
  (* keep *) (* dont_touch = "true" *)
  TIEHIx1_ASAP7_75t_R u_tie_high (
    .H (high)
  );

  (* keep *) (* dont_touch = "true" *)
  TIELOx1_ASAP7_75t_R u_tie_low (
    .L (low)
  );

  assign value = VALUE ? high : low;

endmodule
