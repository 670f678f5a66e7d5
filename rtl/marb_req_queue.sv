// AR or AW request queue of one port at the hub.
//
// Requests from the port's boundary register pass an input register and are
// written into a circular payload buffer with one clock gate per entry. Valid
// bits and ages are kept oldest first in a short shift structure, so the
// head's valid and age come straight from flops, and a pop moves the next
// entry up at the same edge. The arbiter can therefore take one queue on
// consecutive cycles.
module marb_req_queue
  import marb_pkg::*;
#(
  parameter int QUEUE_DEPTH = 4
) (
  input  logic       clk,
  input  logic       rst,
  input  logic       scan_en,

  // from the port
  input  logic       push_valid,
  input  req_t       push_req,

  // to the arbiter
  input  logic       pop,
  output logic       head_valid,
  output logic [5:0] head_age,
  output req_t       head_req,

  // to the port's credit count
  output logic       pop_q
);

  localparam int PTR_W = $clog2(QUEUE_DEPTH);
  localparam logic [PTR_W-1:0] LAST = PTR_W'(QUEUE_DEPTH - 1);

  // input register
  logic in_valid;
  req_t in_req;

  always_ff @(posedge clk) begin
    if (rst)
      in_valid <= 1'b0;
    else
      in_valid <= push_valid;
  end

  always_ff @(posedge clk) begin
    in_req <= push_req;
  end

  // valid and age, oldest first
  logic [QUEUE_DEPTH-1:0] valid;
  logic [5:0]             age [QUEUE_DEPTH];
  logic [5:0]             age_step [QUEUE_DEPTH + 1];
  logic [QUEUE_DEPTH-1:0] valid_shifted;
  logic [QUEUE_DEPTH-1:0] write_hold;
  logic [QUEUE_DEPTH-1:0] write_shift;

  always_comb begin
    for (int k = 0; k < QUEUE_DEPTH; k++) begin
      if (age[k] == 6'(AGE_MAX))
        age_step[k] = age[k];
      else
        age_step[k] = age[k] + 6'd1;
    end
    age_step[QUEUE_DEPTH] = '0;
  end

  assign valid_shifted = valid >> 1;

  // Both outcomes of the pop are prepared from flops, so the pop, which comes
  // late from the grant, only selects between them.
  for (genvar k = 0; k < QUEUE_DEPTH; k++) begin : g_write_place
    if (k == 0) begin : g_first
      assign write_hold[k]  = in_valid && !valid[0];
      assign write_shift[k] = in_valid && !valid_shifted[0];
    end else begin : g_other
      assign write_hold[k]  = in_valid && !valid[k] && valid[k-1];
      assign write_shift[k] = in_valid && !valid_shifted[k] && valid_shifted[k-1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else if (pop) begin
      valid <= valid_shifted | write_shift;
    end else begin
      valid <= valid | write_hold;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < QUEUE_DEPTH; k++) begin
      if (pop)
        age[k] <= write_shift[k] ? 6'd0 : age_step[k+1];
      else
        age[k] <= write_hold[k] ? 6'd0 : age_step[k];
    end
  end

  assign head_valid = valid[0];
  assign head_age   = age[0];

  // payload pointers
  logic [PTR_W-1:0] write_pointer;
  logic [PTR_W-1:0] read_pointer;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      if (in_valid)
        write_pointer <= (write_pointer == LAST) ? '0 : write_pointer + 1'b1;
      if (pop)
        read_pointer <= (read_pointer == LAST) ? '0 : read_pointer + 1'b1;
    end
  end

  // payload entries, one clock gate each
  req_t [QUEUE_DEPTH-1:0] payload;

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_entry
    logic entry_clk;
    req_t entry_req;

    marb_clock_gate u_clock_gate (
      .clk      (clk),
      .enable   (in_valid && (write_pointer == PTR_W'(entry))),
      .scan_en  (scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_req <= in_req;
    end

    assign payload[entry] = entry_req;
  end

  assign head_req = payload[read_pointer];

  // registered pop
  always_ff @(posedge clk) begin
    if (rst)
      pop_q <= 1'b0;
    else
      pop_q <= pop;
  end

endmodule
