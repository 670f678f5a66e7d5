// Grant loop of the hub.
//
// Each cycle at most one eligible queue head is granted into the issue
// register. Eligibility reads only flops: the head's valid bit, its class's
// full flag, the class drain state and its port's slot, write and credit
// counts. A pairwise comparison of {priority, age}, with a rotating pointer
// for ties, picks the winner without a priority chain, and every count that
// eligibility reads is updated at the same edge.
module marb_arbiter
  import marb_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst,

  // queue heads
  input  logic [NQUEUE-1:0]              head_valid,
  input  logic [NQUEUE-1:0][5:0]         head_age,
  input  req_t [NQUEUE-1:0]              head_req,
  output logic [NQUEUE-1:0]              pop,

  // ports
  input  logic [NPORT-1:0][2:0]          prio,
  input  logic [NPORT-1:0]               pressure,
  input  logic [NPORT-1:0][3:0]          w_bursts,
  input  logic [NPORT-1:0]               b_taken,

  // reorder buffers
  input  logic [NPORT-1:0]               slot_free_valid,
  input  logic [NPORT-1:0][3:0]          slot_free_slot,
  input  logic [NPORT-1:0]               read_hold,
  output logic [NPORT-1:0]               alloc_valid,
  output logic [3:0]                     alloc_slot,
  output logic [ID_W-1:0]                alloc_id,
  output logic [2:0]                     alloc_len,

  // configuration
  input  port_cfg_t [NPORT-1:0]          port_cfg,
  input  logic [NCLASS-1:0][7:0]         class_limit,
  output logic [NCLASS-1:0][7:0]         class_count,

  // downstream unit
  input  logic [NPORT-1:0]               rd_done,
  input  logic [NPORT-1:0]               wr_done,
  input  logic                           ar_credit,
  input  logic                           aw_credit,
  output logic                           issue_valid,
  output logic                           issue_write,
  output logic [2:0]                     issue_port,
  output dn_req_t                        issue_req
);

  localparam int AR_CREDIT_W = $clog2(DN_AR_SLOTS + 1);
  localparam int AW_CREDIT_W = $clog2(DN_AW_SLOTS + 1);

  // lowest set bit of 16, by groups of four to keep it shallow
  function automatic logic [3:0] lowest_set(input logic [15:0] bits);
    logic [2:0]      group_any;
    logic [3:0][1:0] group_low;
    logic [1:0]      group;
    for (int g = 0; g < 3; g++) begin
      group_any[g] = |bits[4*g +: 4];
    end
    for (int g = 0; g < 4; g++) begin
      if (bits[4*g])
        group_low[g] = 2'd0;
      else if (bits[4*g+1])
        group_low[g] = 2'd1;
      else if (bits[4*g+2])
        group_low[g] = 2'd2;
      else
        group_low[g] = 2'd3;
    end
    if (group_any[0])
      group = 2'd0;
    else if (group_any[1])
      group = 2'd1;
    else if (group_any[2])
      group = 2'd2;
    else
      group = 2'd3;
    lowest_set = {group, group_low[group]};
  endfunction

  // class code to one-hot
  // The configuration stores a class field written with 3 as 2, so code 3
  // never arrives here.
  function automatic logic [NCLASS-1:0] class_decode(input logic [1:0] code);
    class_decode = NCLASS'(1) << code;
  endfunction

  // hub copies of port and configuration state
  logic [NPORT-1:0][2:0]          prio_q;
  logic [NPORT-1:0]               pressure_q;
  logic [NPORT-1:0][3:0]          urgent_qos_q;
  logic [NQUEUE-1:0][NCLASS-1:0]  class_request_q;

  // Configuration copies have no reset: they follow the configuration
  // registers, which are themselves held at their defaults during reset.
  // The class limits are copied as thresholds further down.
  always_ff @(posedge clk) begin
    prio_q     <= prio;
    pressure_q <= pressure;
    for (int p = 0; p < NPORT; p++) begin
      urgent_qos_q[p]        <= port_cfg[p].urgent_qos;
      class_request_q[2*p]   <= class_decode(port_cfg[p].ar_class);
      class_request_q[2*p+1] <= class_decode(port_cfg[p].aw_class);
    end
  end

  // hub copies of returns and counts
  logic [NPORT-1:0][3:0] w_bursts_q;
  logic [NPORT-1:0]      b_taken_q;
  logic [NPORT-1:0]      slot_free_valid_q;
  logic [NPORT-1:0][3:0] slot_free_slot_q;
  logic [NPORT-1:0]      read_hold_q;
  logic [NPORT-1:0]      rd_done_q;
  logic [NPORT-1:0]      wr_done_q;
  logic                  ar_credit_q;
  logic                  aw_credit_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      w_bursts_q        <= '0;
      b_taken_q         <= '0;
      slot_free_valid_q <= '0;
      read_hold_q       <= '0;
      rd_done_q         <= '0;
      wr_done_q         <= '0;
      ar_credit_q       <= 1'b0;
      aw_credit_q       <= 1'b0;
    end else begin
      w_bursts_q        <= w_bursts;
      b_taken_q         <= b_taken;
      slot_free_valid_q <= slot_free_valid;
      read_hold_q       <= read_hold;
      rd_done_q         <= rd_done;
      wr_done_q         <= wr_done;
      ar_credit_q       <= ar_credit;
      aw_credit_q       <= aw_credit;
    end
  end

  always_ff @(posedge clk) begin
    slot_free_slot_q <= slot_free_slot;
  end

  // loop state
  logic [NQUEUE-1:0][NCLASS-1:0] class_select;
  logic [NQUEUE-1:0][4:0]        outstanding;
  logic [NCLASS-1:0]             class_full;
  logic [NPORT-1:0][NSLOT-1:0]   free_slots;
  logic [NPORT-1:0][3:0]         writes_open;
  logic [NPORT-1:0][3:0]         aw_grants;
  logic [AR_CREDIT_W-1:0]        ar_credits;
  logic [AW_CREDIT_W-1:0]        aw_credits;
  logic [NQUEUE-1:0]             after_pointer;

  // lowest free slot per port
  logic [NPORT-1:0][3:0] lowest_slot;

  for (genvar p = 0; p < NPORT; p++) begin : g_lowest
    assign lowest_slot[p] = lowest_set(free_slots[p]);
  end

  // port conditions
  logic [NPORT-1:0] read_ready;
  logic [NPORT-1:0] write_ready;
  logic             ar_room;
  logic             aw_room;

  // A returned credit counts as room in the cycle it reaches the hub, a
  // cycle before it is in the count, so the credit loop is four cycles.
  assign ar_room = (ar_credits != '0) || ar_credit_q;
  assign aw_room = (aw_credits != '0) || aw_credit_q;

  for (genvar p = 0; p < NPORT; p++) begin : g_port_ready
    assign read_ready[p]  = (|free_slots[p]) && !read_hold_q[p] && ar_room;
    assign write_ready[p] = (writes_open[p] < 4'(BBUF_DEPTH)) && (w_bursts_q[p] != aw_grants[p]) && aw_room;
  end

  // eligibility
  logic [NQUEUE-1:0] eligible;

  for (genvar q = 0; q < NQUEUE; q++) begin : g_eligible
    logic port_ready;
    logic class_open;
    logic class_steady;

    if (q % 2 == 0) begin : g_read
      assign port_ready = read_ready[q/2];
    end else begin : g_write
      assign port_ready = write_ready[q/2];
    end

    assign class_open   = !(|(class_select[q] & class_full));
    assign class_steady = class_select[q] == class_request_q[q];
    assign eligible[q]  = head_valid[q] && class_open && class_steady && port_ready;
  end

  // pairwise order
  logic [NQUEUE-1:0][8:0]        rank;
  logic [NQUEUE-1:0][NQUEUE-1:0] beats;

  for (genvar q = 0; q < NQUEUE; q++) begin : g_rank
    assign rank[q] = {prio_q[q/2], head_age[q]};
  end

  // Only the upper triangle is compared, and the lower one is its complement.
  // Between i < j the rotation puts i first unless the pointer lies in
  // (i, j], that is unless j is at or after it and i is not.
  for (genvar i = 0; i < NQUEUE; i++) begin : g_row
    for (genvar j = 0; j < NQUEUE; j++) begin : g_column
      if (i < j) begin : g_upper
        assign beats[i][j] = (after_pointer[i] || !after_pointer[j]) ? (rank[i] >= rank[j]) : (rank[i] > rank[j]);
      end else if (i > j) begin : g_lower
        assign beats[i][j] = !beats[j][i];
      end else begin : g_self
        assign beats[i][j] = 1'b1;
      end
    end
  end

  // grant
  logic [NQUEUE-1:0] win;
  logic              granted;
  logic              grant_read;
  logic              grant_write;

  for (genvar q = 0; q < NQUEUE; q++) begin : g_win
    assign win[q] = eligible[q] && (&(beats[q] | ~eligible));
  end

  assign pop         = win;
  assign granted     = |win;
  assign grant_read  = |(win & {NPORT{2'b01}});
  assign grant_write = |(win & {NPORT{2'b10}});

  // issue candidates
  dn_req_t [NQUEUE-1:0] candidate;

  for (genvar q = 0; q < NQUEUE; q++) begin : g_candidate
    localparam logic [2:0] PORT = 3'(q / 2);
    logic raise_qos;

    if (q % 2 == 0) begin : g_read
      assign candidate[q].id = {PORT, 2'b00, lowest_slot[q/2]};
    end else begin : g_write
      assign candidate[q].id = {PORT, head_req[q].id};
    end

    assign raise_qos           = pressure_q[q/2] && (urgent_qos_q[q/2] > head_req[q].qos);
    assign candidate[q].addr  = head_req[q].addr;
    assign candidate[q].len   = head_req[q].len;
    assign candidate[q].size  = head_req[q].size;
    assign candidate[q].burst = head_req[q].burst;
    assign candidate[q].cache = head_req[q].cache;
    assign candidate[q].prot  = head_req[q].prot;
    assign candidate[q].qos   = raise_qos ? urgent_qos_q[q/2] : head_req[q].qos;
  end

  // issue select, one-hot AND-OR
  dn_req_t          issue_req_next;
  logic [ID_W-1:0]  issue_master_id_next;
  logic [2:0]       issue_port_next;

  always_comb begin
    issue_req_next       = '0;
    issue_master_id_next = '0;
    issue_port_next      = '0;
    for (int q = 0; q < NQUEUE; q++) begin
      issue_req_next       = issue_req_next | (candidate[q] & {$bits(dn_req_t){win[q]}});
      issue_master_id_next = issue_master_id_next | (head_req[q].id & {ID_W{win[q]}});
      issue_port_next      = issue_port_next | (3'(q / 2) & {3{win[q]}});
    end
  end

  // issue register
  logic [ID_W-1:0] issue_master_id;

  always_ff @(posedge clk) begin
    if (rst)
      issue_valid <= 1'b0;
    else
      issue_valid <= granted;
  end

  always_ff @(posedge clk) begin
    issue_write     <= grant_write;
    issue_port      <= issue_port_next;
    issue_req       <= issue_req_next;
    issue_master_id <= issue_master_id_next;
  end

  // slot allocation to the reorder buffers
  always_ff @(posedge clk) begin
    for (int p = 0; p < NPORT; p++) begin
      if (rst)
        alloc_valid[p] <= 1'b0;
      else
        alloc_valid[p] <= issue_valid && !issue_write && (issue_port == 3'(p));
    end
  end

  always_ff @(posedge clk) begin
    alloc_slot <= issue_req.id[3:0];
    alloc_id   <= issue_master_id;
    alloc_len  <= issue_req.len;
  end

  // class counts
  // Every candidate count and full flag is prepared from flops, so the
  // returns only select among them and the grant makes the last choice.
  // The thresholds hold limit + 2 - d, so that "count >= threshold d" tells
  // whether the count changed by d - 2 reaches the limit.
  for (genvar c = 0; c < NCLASS; c++) begin : g_class
    logic [NQUEUE-1:0]  member;
    logic [NPORT-1:0]   read_member;
    logic [NPORT-1:0]   write_member;
    logic               class_grant;
    logic               read_return;
    logic               write_return;
    logic [3:0][9:0]    threshold;
    logic [3:0]         reached;
    logic [7:0]         count_up;
    logic [7:0]         count_down;
    logic [7:0]         count_down_two;
    logic [7:0]         idle_count;
    logic [7:0]         grant_count;
    logic               idle_full;
    logic               grant_full;

    for (genvar q = 0; q < NQUEUE; q++) begin : g_member
      assign member[q] = class_select[q][c];
    end

    for (genvar p = 0; p < NPORT; p++) begin : g_port_member
      assign read_member[p]  = class_select[2*p][c];
      assign write_member[p] = class_select[2*p+1][c];
    end

    always_ff @(posedge clk) begin
      for (int d = 0; d < 4; d++) begin
        threshold[d] <= {2'b00, class_limit[c]} + 10'd2 - 10'(d);
      end
    end

    for (genvar d = 0; d < 4; d++) begin : g_reached
      assign reached[d] = $signed({2'b00, class_count[c]}) >= $signed(threshold[d]);
    end

    assign class_grant    = |(win & member);
    assign read_return    = |(rd_done_q & read_member);
    assign write_return   = |(wr_done_q & write_member);
    assign count_up       = class_count[c] + 8'd1;
    assign count_down     = class_count[c] - 8'd1;
    assign count_down_two = class_count[c] - 8'd2;

    always_comb begin
      case ({read_return, write_return})
        2'b00: begin
          idle_count  = class_count[c];
          grant_count = count_up;
          idle_full   = reached[2];
          grant_full  = reached[3];
        end
        2'b11: begin
          idle_count  = count_down_two;
          grant_count = count_down;
          idle_full   = reached[0];
          grant_full  = reached[1];
        end
        default: begin
          idle_count  = count_down;
          grant_count = class_count[c];
          idle_full   = reached[1];
          grant_full  = reached[2];
        end
      endcase
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        class_count[c] <= '0;
        class_full[c]  <= 1'b0;
      end else if (class_grant) begin
        class_count[c] <= grant_count;
        class_full[c]  <= grant_full;
      end else begin
        class_count[c] <= idle_count;
        class_full[c]  <= idle_full;
      end
    end
  end

  // queue outstanding counts and class changes
  // A requested class takes effect only while its queue has nothing
  // outstanding, and the queue is not granted until then, so every return
  // is counted against the class of its grant.
  for (genvar q = 0; q < NQUEUE; q++) begin : g_queue_class
    logic returned;

    if (q % 2 == 0) begin : g_read
      assign returned = rd_done_q[q/2];
    end else begin : g_write
      assign returned = wr_done_q[q/2];
    end

    logic [4:0] idle_outstanding;
    logic [4:0] grant_outstanding;

    assign idle_outstanding  = outstanding[q] - 5'(returned);
    assign grant_outstanding = outstanding[q] + 5'd1 - 5'(returned);

    always_ff @(posedge clk) begin
      if (rst)
        outstanding[q] <= '0;
      else if (win[q])
        outstanding[q] <= grant_outstanding;
      else
        outstanding[q] <= idle_outstanding;
    end

    always_ff @(posedge clk) begin
      if (rst || (outstanding[q] == '0))
        class_select[q] <= class_request_q[q];
    end
  end

  // reorder slots and writes per port
  for (genvar p = 0; p < NPORT; p++) begin : g_port_state
    logic [NSLOT-1:0] taken;
    logic [NSLOT-1:0] freed;

    assign taken = NSLOT'(win[2*p]) << lowest_slot[p];
    assign freed = NSLOT'(slot_free_valid_q[p]) << slot_free_slot_q[p];

    always_ff @(posedge clk) begin
      if (rst) begin
        free_slots[p]  <= '1;
        writes_open[p] <= '0;
        aw_grants[p]   <= '0;
      end else begin
        free_slots[p]  <= (free_slots[p] & ~taken) | freed;
        writes_open[p] <= writes_open[p] + 4'(win[2*p+1]) - 4'(b_taken_q[p]);
        aw_grants[p]   <= aw_grants[p] + 4'(win[2*p+1]);
      end
    end
  end

  // downstream issue credits
  always_ff @(posedge clk) begin
    if (rst) begin
      ar_credits <= AR_CREDIT_W'(DN_AR_SLOTS);
      aw_credits <= AW_CREDIT_W'(DN_AW_SLOTS);
    end else begin
      ar_credits <= ar_credits - AR_CREDIT_W'(grant_read) + AR_CREDIT_W'(ar_credit_q);
      aw_credits <= aw_credits - AW_CREDIT_W'(grant_write) + AW_CREDIT_W'(aw_credit_q);
    end
  end

  // rotation pointer, kept as "queue is at or after the pointer"
  logic [NQUEUE-1:0] after_grant;

  for (genvar q = 0; q < NQUEUE; q++) begin : g_after
    if (q == 0) begin : g_first
      assign after_grant[q] = 1'b0;
    end else begin : g_other
      assign after_grant[q] = |win[q-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      after_pointer <= '1;
    else if (granted)
      after_pointer <= after_grant;
  end

endmodule
