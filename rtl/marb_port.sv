// Slave port edge unit: boundary registers, write buffer and B return.
//
// AR and AW requests are captured at the pins and pushed to their queues at
// the hub, with ready driven from a credit count of free queue entries. W
// beats are held in an eight-beat buffer until the downstream unit pops them,
// and B responses wait in a small FIFO until the master takes them. The fill
// level is looked up in the priority table here, so the hub gets a registered
// priority and pressure flag.
module marb_port
  import marb_pkg::*;
#(
  parameter bit DISPLAY = 1'b0,
  parameter int QUEUE_DEPTH = 4
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_sync_n,
  input  logic         scan_en,

  // AW channel
  input  logic         awvalid,
  output logic         awready,
  input  logic [5:0]   awid,
  input  logic [39:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,
  input  logic [3:0]   awcache,
  input  logic [2:0]   awprot,
  input  logic [3:0]   awqos,

  // W channel
  input  logic         wvalid,
  output logic         wready,
  input  logic [127:0] wdata,
  input  logic [15:0]  wstrb,
  input  logic         wlast,

  // B channel
  output logic         bvalid,
  input  logic         bready,
  output logic [5:0]   bid,
  output logic [1:0]   bresp,

  // AR channel
  input  logic         arvalid,
  output logic         arready,
  input  logic [5:0]   arid,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  input  logic [3:0]   arcache,
  input  logic [2:0]   arprot,
  input  logic [3:0]   arqos,

  // fill level and configuration
  input  logic [3:0]   fill,
  input  logic [31:0]  prio_table,
  input  logic [3:0]   pressure_threshold,
  input  logic         pressure_enable,
  output logic [2:0]   prio,
  output logic         pressure,

  // queues at the hub
  output logic         ar_push_valid,
  output req_t         ar_push_req,
  input  logic         ar_pop,
  output logic         aw_push_valid,
  output req_t         aw_push_req,
  input  logic         aw_pop,

  // write data to the downstream unit
  output logic [3:0]   w_bursts,
  input  logic         w_pop,
  output logic         w_fwd_valid,
  output wbeat_t       w_fwd_beat,

  // write responses from the downstream unit
  input  logic         b_push_valid,
  input  logic [5:0]   b_push_id,
  input  logic [1:0]   b_push_resp,
  output logic         b_taken
);

  localparam int CREDIT_W = $clog2(QUEUE_DEPTH + 1);

  // AR boundary register
  logic                ar_ready_q;
  logic [CREDIT_W-1:0] ar_credit;
  logic [CREDIT_W-1:0] ar_credit_next;

  always_ff @(posedge clk) begin
    if (rst)
      ar_push_valid <= 1'b0;
    else
      ar_push_valid <= arvalid && ar_ready_q;
  end

  always_ff @(posedge clk) begin
    ar_push_req.id    <= arid;
    ar_push_req.addr  <= araddr;
    ar_push_req.len   <= arlen[2:0];
    ar_push_req.size  <= arsize;
    ar_push_req.burst <= arburst;
    ar_push_req.cache <= arcache;
    ar_push_req.prot  <= arprot;
    ar_push_req.qos   <= arqos;
  end

  // AR credits
  // The accept of the current cycle is not yet counted, so ready assumes
  // that every ready cycle takes a request.
  assign ar_credit_next = ar_credit - CREDIT_W'(ar_push_valid) + CREDIT_W'(ar_pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      ar_credit  <= CREDIT_W'(QUEUE_DEPTH);
      ar_ready_q <= 1'b1;
    end else begin
      ar_credit  <= ar_credit_next;
      ar_ready_q <= ar_credit_next > CREDIT_W'(ar_ready_q);
    end
  end

  assign arready = ar_ready_q && rst_sync_n;

  // AW boundary register
  logic                aw_ready_q;
  logic [CREDIT_W-1:0] aw_credit;
  logic [CREDIT_W-1:0] aw_credit_next;

  always_ff @(posedge clk) begin
    if (rst)
      aw_push_valid <= 1'b0;
    else
      aw_push_valid <= awvalid && aw_ready_q;
  end

  always_ff @(posedge clk) begin
    aw_push_req.id    <= awid;
    aw_push_req.addr  <= awaddr;
    aw_push_req.len   <= awlen[2:0];
    aw_push_req.size  <= awsize;
    aw_push_req.burst <= awburst;
    aw_push_req.cache <= awcache;
    aw_push_req.prot  <= awprot;
    aw_push_req.qos   <= awqos;
  end

  // AW credits
  assign aw_credit_next = aw_credit - CREDIT_W'(aw_push_valid) + CREDIT_W'(aw_pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      aw_credit  <= CREDIT_W'(QUEUE_DEPTH);
      aw_ready_q <= 1'b1;
    end else begin
      aw_credit  <= aw_credit_next;
      aw_ready_q <= aw_credit_next > CREDIT_W'(aw_ready_q);
    end
  end

  assign awready = aw_ready_q && rst_sync_n;

  // priority and pressure
  // The entry compare and the flag's next value pass kept cut points, where
  // a metal-only change of the pressure rule joins the standing logic.
  logic [3:0] fill_q;
  logic       pressure_entry;
  logic       pressure_entry_cut;
  logic       pressure_next;
  logic       pressure_next_cut;

  always_ff @(posedge clk) begin
    fill_q <= fill;
  end

  if (DISPLAY) begin : g_drain
    assign pressure_entry = fill_q <= pressure_threshold;
  end else begin : g_fill
    assign pressure_entry = fill_q >= pressure_threshold;
  end

  marb_cut_point u_entry_cut (
    .in (pressure_entry),
    .out(pressure_entry_cut)
  );

  assign pressure_next = pressure_enable && pressure_entry_cut;

  marb_cut_point u_next_cut (
    .in (pressure_next),
    .out(pressure_next_cut)
  );

  always_ff @(posedge clk) begin
    pressure <= pressure_next_cut;
    if (pressure_next_cut)
      prio <= PRIO_URGENT;
    else
      prio <= {1'b0, prio_table[2*fill_q +: 2]};
  end

  // W boundary register
  logic   w_ready_q;
  logic   w_in_valid;
  wbeat_t w_in_beat;

  always_ff @(posedge clk) begin
    if (rst)
      w_in_valid <= 1'b0;
    else
      w_in_valid <= wvalid && w_ready_q;
  end

  always_ff @(posedge clk) begin
    w_in_beat.data <= wdata;
    w_in_beat.strb <= wstrb;
    w_in_beat.last <= wlast;
  end

  // write buffer occupancy
  logic       w_pop_q;
  logic [3:0] w_count;
  logic [3:0] w_count_next;
  logic [2:0] w_write_pointer;
  logic [2:0] w_read_pointer;

  assign w_count_next = w_count + 4'(w_in_valid) - 4'(w_pop_q);

  // As with the request credits, the beat taken in this cycle is not yet
  // counted, so one place is kept for it whenever ready is high.
  always_ff @(posedge clk) begin
    if (rst) begin
      w_count   <= 4'd0;
      w_ready_q <= 1'b1;
    end else begin
      w_count   <= w_count_next;
      w_ready_q <= (w_count_next + 4'(w_ready_q)) < 4'(WBUF_BEATS);
    end
  end

  assign wready = w_ready_q && rst_sync_n;

  always_ff @(posedge clk) begin
    if (rst) begin
      w_write_pointer <= 3'd0;
      w_bursts        <= 4'd0;
    end else if (w_in_valid) begin
      w_write_pointer <= w_write_pointer + 3'd1;
      w_bursts        <= w_bursts + 4'(w_in_beat.last);
    end
  end

  // write buffer entries, one clock gate each
  wbeat_t w_buffer [WBUF_BEATS];

  for (genvar entry = 0; entry < WBUF_BEATS; entry++) begin : g_w_entry
    logic   entry_clk;
    wbeat_t entry_beat;

    marb_clock_gate u_clock_gate (
      .clk      (clk),
      .enable   (w_in_valid && (w_write_pointer == 3'(entry))),
      .scan_en  (scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_beat <= w_in_beat;
    end

    assign w_buffer[entry] = entry_beat;
  end

  // W pop, read and forwarding slice
  logic   w_out_valid;
  wbeat_t w_out_beat;

  always_ff @(posedge clk) begin
    if (rst) begin
      w_pop_q        <= 1'b0;
      w_out_valid    <= 1'b0;
      w_fwd_valid    <= 1'b0;
      w_read_pointer <= 3'd0;
    end else begin
      w_pop_q     <= w_pop;
      w_out_valid <= w_pop_q;
      w_fwd_valid <= w_out_valid;
      if (w_pop_q)
        w_read_pointer <= w_read_pointer + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (w_pop_q)
      w_out_beat <= w_buffer[w_read_pointer];
    if (w_out_valid)
      w_fwd_beat <= w_out_beat;
  end

  // B response input register
  logic       b_in_valid;
  logic [5:0] b_in_id;
  logic [1:0] b_in_resp;

  always_ff @(posedge clk) begin
    if (rst)
      b_in_valid <= 1'b0;
    else
      b_in_valid <= b_push_valid;
  end

  always_ff @(posedge clk) begin
    b_in_id   <= b_push_id;
    b_in_resp <= b_push_resp;
  end

  // B return FIFO
  localparam int B_POINTER_W = $clog2(BBUF_DEPTH);

  logic [7:0]        b_fifo [BBUF_DEPTH];
  logic [B_POINTER_W-1:0] b_write_pointer;
  logic [B_POINTER_W-1:0] b_read_pointer;
  logic [B_POINTER_W:0]   b_count;
  logic              b_valid_q;
  logic              b_fire;
  logic              b_load;

  assign b_fire = b_valid_q && bready;
  assign b_load = (!b_valid_q || bready) && (b_count != '0);

  always_ff @(posedge clk) begin
    if (b_in_valid)
      b_fifo[b_write_pointer] <= {b_in_id, b_in_resp};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      b_write_pointer <= '0;
      b_read_pointer  <= '0;
      b_count         <= '0;
    end else begin
      if (b_in_valid)
        b_write_pointer <= b_write_pointer + 1'b1;
      if (b_load)
        b_read_pointer <= b_read_pointer + 1'b1;
      b_count <= b_count + (B_POINTER_W+1)'(b_in_valid) - (B_POINTER_W+1)'(b_load);
    end
  end

  // B output register
  always_ff @(posedge clk) begin
    if (rst) begin
      b_valid_q <= 1'b0;
      b_taken   <= 1'b0;
    end else begin
      b_taken <= b_fire;
      if (!b_valid_q || bready)
        b_valid_q <= b_count != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (b_load)
      {bid, bresp} <= b_fifo[b_read_pointer];
  end

  assign bvalid = b_valid_q && rst_sync_n;

endmodule
