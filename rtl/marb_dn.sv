// Downstream AXI4 master at the south edge.
//
// Granted requests from the hub's issue register enter an AR or an AW issue
// FIFO, whose head registers drive the pins. Each granted write also enters
// the W order FIFO, which pops that port's buffered beats one a cycle into a
// landing FIFO in front of dn_w. R and B are always ready. They are captured
// at the pins, passed on to the reorder buffers and ports, and returned to
// the hub as completions and credits.
module marb_dn
  import marb_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         rst_sync_n,

  // issue register
  input  logic                         issue_valid,
  input  logic                         issue_write,
  input  logic [2:0]                   issue_port,
  input  dn_req_t                      issue_req,

  // returns to the hub
  output logic                         ar_credit,
  output logic                         aw_credit,
  output logic [NPORT-1:0]             rd_done,
  output logic [NPORT-1:0]             wr_done,

  // write beats from the ports
  output logic [NPORT-1:0]             w_pop,
  input  logic [NPORT-1:0]             w_fwd_valid,
  input  wbeat_t [NPORT-1:0]           w_fwd_beat,

  // read beats to the fan-out
  output logic                         r_valid,
  output logic [2:0]                   r_port,
  output rbeat_t                       r_beat,

  // write responses to the ports
  output logic [NPORT-1:0]             b_push_valid,
  output logic [ID_W-1:0]              b_push_id,
  output logic [1:0]                   b_push_resp,

  // AW channel
  output logic                         dn_awvalid,
  input  logic                         dn_awready,
  output logic [DN_ID_W-1:0]           dn_awid,
  output logic [ADDR_W-1:0]            dn_awaddr,
  output logic [7:0]                   dn_awlen,
  output logic [2:0]                   dn_awsize,
  output logic [1:0]                   dn_awburst,
  output logic [3:0]                   dn_awcache,
  output logic [2:0]                   dn_awprot,
  output logic [3:0]                   dn_awqos,

  // W channel
  output logic                         dn_wvalid,
  input  logic                         dn_wready,
  output logic [DATA_W-1:0]            dn_wdata,
  output logic [STRB_W-1:0]            dn_wstrb,
  output logic                         dn_wlast,

  // B channel
  input  logic                         dn_bvalid,
  output logic                         dn_bready,
  input  logic [DN_ID_W-1:0]           dn_bid,
  input  logic [1:0]                   dn_bresp,

  // AR channel
  output logic                         dn_arvalid,
  input  logic                         dn_arready,
  output logic [DN_ID_W-1:0]           dn_arid,
  output logic [ADDR_W-1:0]            dn_araddr,
  output logic [7:0]                   dn_arlen,
  output logic [2:0]                   dn_arsize,
  output logic [1:0]                   dn_arburst,
  output logic [3:0]                   dn_arcache,
  output logic [2:0]                   dn_arprot,
  output logic [3:0]                   dn_arqos,

  // R channel
  input  logic                         dn_rvalid,
  output logic                         dn_rready,
  input  logic [DN_ID_W-1:0]           dn_rid,
  input  logic [DATA_W-1:0]            dn_rdata,
  input  logic [1:0]                   dn_rresp,
  input  logic                         dn_rlast
);

  // AR issue FIFO
  logic    ar_head_valid;
  dn_req_t ar_head;

  marb_out_fifo #(
    .WIDTH($bits(dn_req_t)),
    .DEPTH(DN_AR_SLOTS)
  ) u_ar_fifo (
    .clk       (clk),
    .rst       (rst),
    .push_valid(issue_valid && !issue_write),
    .push_data (issue_req),
    .head_valid(ar_head_valid),
    .head_data (ar_head),
    .head_ready(dn_arready)
  );

  assign dn_arvalid = ar_head_valid && rst_sync_n;
  assign dn_arid    = ar_head.id;
  assign dn_araddr  = ar_head.addr;
  assign dn_arlen   = {5'b0, ar_head.len};
  assign dn_arsize  = ar_head.size;
  assign dn_arburst = ar_head.burst;
  assign dn_arcache = ar_head.cache;
  assign dn_arprot  = ar_head.prot;
  assign dn_arqos   = ar_head.qos;

  always_ff @(posedge clk) begin
    if (rst)
      ar_credit <= 1'b0;
    else
      ar_credit <= dn_arvalid && dn_arready;
  end

  // AW issue FIFO
  logic    aw_head_valid;
  dn_req_t aw_head;

  marb_out_fifo #(
    .WIDTH($bits(dn_req_t)),
    .DEPTH(DN_AW_SLOTS)
  ) u_aw_fifo (
    .clk       (clk),
    .rst       (rst),
    .push_valid(issue_valid && issue_write),
    .push_data (issue_req),
    .head_valid(aw_head_valid),
    .head_data (aw_head),
    .head_ready(dn_awready)
  );

  assign dn_awvalid = aw_head_valid && rst_sync_n;
  assign dn_awid    = aw_head.id;
  assign dn_awaddr  = aw_head.addr;
  assign dn_awlen   = {5'b0, aw_head.len};
  assign dn_awsize  = aw_head.size;
  assign dn_awburst = aw_head.burst;
  assign dn_awcache = aw_head.cache;
  assign dn_awprot  = aw_head.prot;
  assign dn_awqos   = aw_head.qos;

  // W order FIFO of granted writes
  localparam int ORDER_PTR_W   = $clog2(DN_AW_SLOTS);
  localparam int ORDER_COUNT_W = $clog2(DN_AW_SLOTS + 1);
  localparam logic [ORDER_PTR_W-1:0] ORDER_LAST = ORDER_PTR_W'(DN_AW_SLOTS - 1);

  logic [2:0]               order_port [DN_AW_SLOTS];
  logic [2:0]               order_len [DN_AW_SLOTS];
  logic [ORDER_PTR_W-1:0]   order_write_pointer;
  logic [ORDER_PTR_W-1:0]   order_read_pointer;
  logic [ORDER_COUNT_W-1:0] order_count;
  logic                     order_push;
  logic [2:0]               head_port;
  logic [2:0]               head_len;

  assign order_push = issue_valid && issue_write;
  assign head_port  = order_port[order_read_pointer];
  assign head_len   = order_len[order_read_pointer];

  always_ff @(posedge clk) begin
    if (order_push) begin
      order_port[order_write_pointer] <= issue_port;
      order_len[order_write_pointer]  <= issue_req.len;
    end
  end

  // W pop
  // Pops in flight count against the landing FIFO, so a beat popped from a
  // port always finds an entry when it arrives three cycles later.
  localparam int LAND_COUNT_W = $clog2(W_LAND_DEPTH + 1);

  logic [LAND_COUNT_W-1:0] land_used;
  logic [2:0]              beat;
  logic                    w_issue;
  logic                    burst_done;
  logic                    w_leave;

  assign w_issue    = (order_count != '0) && (land_used < LAND_COUNT_W'(W_LAND_DEPTH));
  assign burst_done = w_issue && (beat == head_len);

  always_ff @(posedge clk) begin
    if (rst) begin
      order_write_pointer <= '0;
      order_read_pointer  <= '0;
      order_count         <= '0;
      beat                <= '0;
      land_used           <= '0;
      w_pop               <= '0;
    end else begin
      if (order_push)
        order_write_pointer <= (order_write_pointer == ORDER_LAST) ? '0 : order_write_pointer + 1'b1;
      if (burst_done)
        order_read_pointer <= (order_read_pointer == ORDER_LAST) ? '0 : order_read_pointer + 1'b1;
      order_count <= order_count + ORDER_COUNT_W'(order_push) - ORDER_COUNT_W'(burst_done);
      if (burst_done)
        beat <= '0;
      else if (w_issue)
        beat <= beat + 3'd1;
      land_used <= land_used + LAND_COUNT_W'(w_issue) - LAND_COUNT_W'(w_leave);
      w_pop     <= w_issue ? NPORT'(1) << head_port : '0;
    end
  end

  // W landing FIFO
  wbeat_t land_beat;
  logic   land_valid;
  logic   w_head_valid;
  wbeat_t w_head;

  always_comb begin
    land_beat = '0;
    for (int p = 0; p < NPORT; p++) begin
      land_beat = land_beat | (w_fwd_beat[p] & {$bits(wbeat_t){w_fwd_valid[p]}});
    end
  end

  assign land_valid = |w_fwd_valid;

  marb_out_fifo #(
    .WIDTH($bits(wbeat_t)),
    .DEPTH(W_LAND_DEPTH)
  ) u_w_fifo (
    .clk       (clk),
    .rst       (rst),
    .push_valid(land_valid),
    .push_data (land_beat),
    .head_valid(w_head_valid),
    .head_data (w_head),
    .head_ready(dn_wready)
  );

  assign dn_wvalid = w_head_valid && rst_sync_n;
  assign dn_wdata  = w_head.data;
  assign dn_wstrb  = w_head.strb;
  assign dn_wlast  = w_head.last && w_head_valid;
  assign w_leave   = dn_wvalid && dn_wready;

  // AW credit
  // One credit covers a write's AW FIFO entry and its W order entry. Both
  // FIFOs run in grant order, so the credit is returned when the later of
  // the two leaves, tracked by the balance of AW departures over burst
  // completions.
  logic                   aw_leave;
  logic [ORDER_COUNT_W:0] aw_balance;
  logic                   aw_behind;
  logic                   aw_ahead;

  assign aw_leave  = dn_awvalid && dn_awready;
  assign aw_behind = aw_balance[ORDER_COUNT_W];
  assign aw_ahead  = !aw_behind && (aw_balance != '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      aw_balance <= '0;
      aw_credit  <= 1'b0;
    end else begin
      aw_balance <= aw_balance + (ORDER_COUNT_W+1)'(aw_leave) - (ORDER_COUNT_W+1)'(burst_done);
      aw_credit  <= (aw_leave && burst_done) || (aw_leave && aw_behind) || (burst_done && aw_ahead);
    end
  end

  // R capture
  logic               r_ready_q;
  logic               r_valid_q;
  logic [2:0]         r_port_q;
  logic [3:0]         r_slot_q;
  logic [DATA_W-1:0]  r_data_q;
  logic [1:0]         r_resp_q;
  logic               r_last_q;

  assign dn_rready = r_ready_q && rst_sync_n;

  always_ff @(posedge clk) begin
    if (rst) begin
      r_ready_q <= 1'b0;
      r_valid_q <= 1'b0;
    end else begin
      r_ready_q <= 1'b1;
      r_valid_q <= dn_rvalid && dn_rready;
    end
  end

  always_ff @(posedge clk) begin
    r_port_q <= dn_rid[8:6];
    r_slot_q <= dn_rid[3:0];
    r_data_q <= dn_rdata;
    r_resp_q <= dn_rresp;
    r_last_q <= dn_rlast;
  end

  assign r_valid     = r_valid_q;
  assign r_port      = r_port_q;
  assign r_beat.slot = r_slot_q;
  assign r_beat.data = r_data_q;
  assign r_beat.resp = r_resp_q;

  always_ff @(posedge clk) begin
    if (rst)
      rd_done <= '0;
    else
      rd_done <= NPORT'(r_valid_q && r_last_q) << r_port;
  end

  // B capture
  logic               b_ready_q;
  logic               b_valid_q;
  logic [DN_ID_W-1:0] b_id_q;
  logic [1:0]         b_resp_q;

  assign dn_bready = b_ready_q && rst_sync_n;

  always_ff @(posedge clk) begin
    if (rst) begin
      b_ready_q <= 1'b0;
      b_valid_q <= 1'b0;
    end else begin
      b_ready_q <= 1'b1;
      b_valid_q <= dn_bvalid && dn_bready;
    end
  end

  always_ff @(posedge clk) begin
    b_id_q   <= dn_bid;
    b_resp_q <= dn_bresp;
  end

  assign b_push_valid = NPORT'(b_valid_q) << b_id_q[8:6];
  assign b_push_id    = b_id_q[ID_W-1:0];
  assign b_push_resp  = b_resp_q;

  always_ff @(posedge clk) begin
    if (rst)
      wr_done <= '0;
    else
      wr_done <= b_push_valid;
  end

endmodule
