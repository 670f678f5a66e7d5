// FIFO whose head is an output register, bypassed while it is empty.
//
// A push goes straight into the head register when the storage behind it is
// empty and the head is free or leaving, and into the storage otherwise. The
// writer keeps to DEPTH entries, counting the head, by its own credits, so
// the FIFO has no full flag. The ready input only selects between values
// prepared from flops.
module marb_out_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst,

  input  logic             push_valid,
  input  logic [WIDTH-1:0] push_data,

  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             head_ready
);

  localparam int STORE   = DEPTH - 1;
  localparam int PTR_W   = (STORE > 1) ? $clog2(STORE) : 1;
  localparam int COUNT_W = $clog2(STORE + 1);
  localparam logic [PTR_W-1:0] LAST = PTR_W'(STORE - 1);

  logic [WIDTH-1:0]   storage [STORE];
  logic [PTR_W-1:0]   write_pointer;
  logic [PTR_W-1:0]   read_pointer;
  logic [PTR_W-1:0]   write_pointer_next;
  logic [PTR_W-1:0]   read_pointer_next;
  logic [COUNT_W-1:0] count;
  logic               stored;
  logic               refill;

  assign stored             = count != '0;
  assign refill             = !head_valid || head_ready;
  assign write_pointer_next = (write_pointer == LAST) ? '0 : write_pointer + 1'b1;
  assign read_pointer_next  = (read_pointer == LAST) ? '0 : read_pointer + 1'b1;

  // head register
  always_ff @(posedge clk) begin
    if (rst)
      head_valid <= 1'b0;
    else if (refill)
      head_valid <= stored || push_valid;
  end

  always_ff @(posedge clk) begin
    if (refill)
      head_data <= stored ? storage[read_pointer] : push_data;
  end

  // storage
  // Every push is written at the write pointer, which is always free, and
  // the pointer only moves when the entry is kept. This keeps the ready
  // input off the write enables of the storage.
  always_ff @(posedge clk) begin
    if (push_valid)
      storage[write_pointer] <= push_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else if (refill) begin
      if (stored)
        read_pointer <= read_pointer_next;
      if (push_valid && stored)
        write_pointer <= write_pointer_next;
      if (!push_valid && stored)
        count <= count - 1'b1;
    end else if (push_valid) begin
      write_pointer <= write_pointer_next;
      count         <= count + 1'b1;
    end
  end

endmodule
