// Reset synchronizer, asserted asynchronously and released on the second edge
module marb_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_sync_n,
  output logic rst
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Scan mode bypass. The second stage is cleared while the pin is low, so
  // this is the pin itself in scan mode. A multiplexer here was built with a
  // consensus term that tied the raw pin to every flop in functional mode.
  assign rst_sync_n = stage2 | (scan_mode & rst_n);
  assign rst = !rst_sync_n;

endmodule
