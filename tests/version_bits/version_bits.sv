// One VERSION bit against its copy with the read term's select inverted
module version_bits #(
  parameter bit VALUE = 1'b0
) (
  input logic select
);

  logic value;
  logic value_mutant;

  marb_version_bit #(
    .VALUE(VALUE)
  ) u_bit (
    .select(select),
    .value (value)
  );

  marb_version_bit_mutant #(
    .VALUE(VALUE)
  ) u_mutant (
    .select(select),
    .value (value_mutant)
  );

  always_comb
    assert (value == value_mutant);

endmodule
