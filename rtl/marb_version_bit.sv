// One VERSION bit, programmable in metal.
//
// Both tie cells are kept, and the bit's read term takes one of them, so a
// new revision only moves that connection to the other tie. A constant here
// would fold into the read logic and leave nothing to reconnect.
module marb_version_bit #(
  parameter bit VALUE = 1'b0
) (
  input  logic select,
  output logic value
);

  logic high;
  logic low;
  logic tied;

  (* dont_touch = "true" *)
  TIEHIx1_ASAP7_75t_R u_high (
    .H(high)
  );

  (* dont_touch = "true" *)
  TIELOx1_ASAP7_75t_R u_low (
    .L(low)
  );

  assign tied = VALUE ? high : low;

  (* dont_touch = "true" *)
  AND2x2_ASAP7_75t_R u_read (
    .A(tied),
    .B(select),
    .Y(value)
  );

endmodule
