// Named cut point, a kept buffer where a metal-only change can join the logic
module marb_cut_point (
  input  logic in,
  output logic out
);

  (* dont_touch = "true" *)
  BUFx2_ASAP7_75t_R u_cell (
    .A(in),
    .Y(out)
  );

endmodule
