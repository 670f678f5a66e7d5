// Read reorder buffer of one port.
//
// Every returning beat is written into the macro pair at {slot, beat}, with
// its valid bit and rresp in flops. An age matrix set at allocation makes a
// slot the head of its ID when no older live slot has the same ID, and only
// the next beat of a head slot is due. The read port takes a due beat written
// at the previous edge first, else the oldest due slot, and only while the
// three-entry output stage has room. Per-slot wait counters raise read hold
// once a due beat has waited HOLD_WAIT cycles in which the output stage had
// room, and the hold lasts while a due beat not written at the previous edge
// remains.
module marb_rob
  import marb_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_sync_n,
  input  logic         scan_en,

  // allocation from the arbiter
  input  logic         alloc_valid,
  input  logic [3:0]   alloc_slot,
  input  logic [5:0]   alloc_id,
  input  logic [2:0]   alloc_len,

  // beats from the fan-out
  input  logic         rob_valid,
  input  rbeat_t       rob_beat,

  // to the arbiter
  output logic         slot_free_valid,
  output logic [3:0]   slot_free_slot,
  output logic         read_hold,

  // R channel
  output logic         rvalid,
  input  logic         rready,
  output logic [5:0]   rid,
  output logic [127:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast
);

  localparam int BEATS = 8;
  localparam int WAIT_W = $clog2(HOLD_WAIT + 1);

  // output stage entry
  typedef struct packed {
    logic [3:0]   slot;
    logic [5:0]   id;
    logic [1:0]   resp;
    logic         last;
    logic [127:0] data;
  } out_beat_t;

  // allocation input register
  logic       alloc_q_valid;
  logic [3:0] alloc_q_slot;
  logic [5:0] alloc_q_id;
  logic [2:0] alloc_q_len;

  always_ff @(posedge clk) begin
    if (rst)
      alloc_q_valid <= 1'b0;
    else
      alloc_q_valid <= alloc_valid;
  end

  always_ff @(posedge clk) begin
    if (alloc_valid) begin
      alloc_q_slot <= alloc_slot;
      alloc_q_id   <= alloc_id;
      alloc_q_len  <= alloc_len;
    end
  end

  // slot table
  // A slot is live from its allocation until its last beat is read from the
  // macro. The hub reuses it only after the free pulse.
  logic [NSLOT-1:0]      slot_live;
  logic [NSLOT-1:0][5:0] slot_id;
  logic [NSLOT-1:0][2:0] slot_len;
  logic [NSLOT-1:0][2:0] arrive_count;
  logic [NSLOT-1:0][2:0] read_count;
  logic [NSLOT-1:0]      alloc_hit;

  for (genvar s = 0; s < NSLOT; s++) begin : g_alloc_hit
    assign alloc_hit[s] = alloc_q_valid && (alloc_q_slot == 4'(s));
  end

  // age and same-ID matrix
  // One pair of flops per pair of slots holds whether the lower-numbered slot
  // is the older one and whether the two have the same ID. Entries of a slot
  // that is not live are stale and always masked.
  logic [NSLOT-1:0][NSLOT-1:0] older;
  logic [NSLOT-1:0][NSLOT-1:0] same_id;

  for (genvar s = 0; s < NSLOT; s++) begin : g_row
    for (genvar t = 0; t < NSLOT; t++) begin : g_col
      if (t < s) begin : g_pair
        logic t_older;
        logic id_match;

        always_ff @(posedge clk) begin
          if (alloc_hit[s]) begin
            t_older  <= slot_live[t];
            id_match <= slot_id[t] == alloc_q_id;
          end else if (alloc_hit[t]) begin
            t_older  <= 1'b0;
            id_match <= slot_id[s] == alloc_q_id;
          end
        end

        assign older[s][t]   = t_older;
        assign older[t][s]   = !t_older;
        assign same_id[s][t] = id_match;
        assign same_id[t][s] = id_match;
      end else if (t == s) begin : g_self
        assign older[s][s]   = 1'b0;
        assign same_id[s][s] = 1'b0;
      end
    end
  end

  // write register
  logic         write_valid;
  logic [3:0]   write_slot;
  logic [2:0]   write_beat;
  logic [1:0]   write_resp;
  logic         write_clk;
  logic [127:0] write_data;

  always_ff @(posedge clk) begin
    if (rst)
      write_valid <= 1'b0;
    else
      write_valid <= rob_valid;
  end

  always_ff @(posedge clk) begin
    if (rob_valid) begin
      write_slot <= rob_beat.slot;
      write_beat <= arrive_count[rob_beat.slot];
      write_resp <= rob_beat.resp;
    end
  end

  marb_clock_gate u_write_clock_gate (
    .clk      (clk),
    .enable   (rob_valid),
    .scan_en  (scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data <= rob_beat.data;
  end

  // macro pair, address {slot, beat}
  logic         read_now;
  logic [3:0]   read_slot;
  logic [2:0]   read_index;
  logic [127:0] read_data;

  marb_sram_128x64 u_sram_low (
    .clk          (clk),
    .read_enable  (read_now),
    .read_address ({read_slot, read_index}),
    .read_data    (read_data[63:0]),
    .write_enable (write_valid),
    .write_address({write_slot, write_beat}),
    .write_data   (write_data[63:0])
  );

  marb_sram_128x64 u_sram_high (
    .clk          (clk),
    .read_enable  (read_now),
    .read_address ({read_slot, read_index}),
    .read_data    (read_data[127:64]),
    .write_enable (write_valid),
    .write_address({write_slot, write_beat}),
    .write_data   (write_data[127:64])
  );

  // fresh beat, written at the last edge
  logic [NSLOT-1:0] fresh_hit;
  logic [2:0]       fresh_beat;

  always_ff @(posedge clk) begin
    for (int s = 0; s < NSLOT; s++) begin
      if (rst)
        fresh_hit[s] <= 1'b0;
      else
        fresh_hit[s] <= write_valid && (write_slot == 4'(s));
    end
  end

  always_ff @(posedge clk) begin
    fresh_beat <= write_beat;
  end

  // beat valid bits, set at the macro write and cleared at the read
  logic [NSLOT-1:0][BEATS-1:0] beat_valid;

  // rresp store, one clock gate per slot
  logic [NSLOT-1:0][BEATS-1:0][1:0] beat_resp;

  for (genvar s = 0; s < NSLOT; s++) begin : g_resp
    logic                  resp_clk;
    logic [BEATS-1:0][1:0] resp_entry;

    marb_clock_gate u_resp_clock_gate (
      .clk      (clk),
      .enable   (write_valid && (write_slot == 4'(s))),
      .scan_en  (scan_en),
      .gated_clk(resp_clk)
    );

    always_ff @(posedge resp_clk) begin
      resp_entry[write_beat] <= write_resp;
    end

    assign beat_resp[s] = resp_entry;
  end

  // head and due beats
  logic [NSLOT-1:0] head;
  logic [NSLOT-1:0] next_valid;
  logic [NSLOT-1:0] next_fresh;
  logic [NSLOT-1:0] due;
  logic [NSLOT-1:0] oldest_due;

  always_comb begin
    for (int s = 0; s < NSLOT; s++) begin
      head[s]       = slot_live[s] && !(|(slot_live & older[s] & same_id[s]));
      next_valid[s] = beat_valid[s][read_count[s]];
      next_fresh[s] = fresh_hit[s] && (read_count[s] == fresh_beat);
      due[s]        = head[s] && next_valid[s];
    end
    for (int s = 0; s < NSLOT; s++) begin
      oldest_due[s] = due[s] && !(|(due & older[s]));
    end
  end

  // read-port choice
  logic             room;
  logic             fresh_due;
  logic [NSLOT-1:0] read_pick;
  logic [1:0]       stage_count;
  logic             flight_valid;

  // The R register and two entries behind it take every beat in flight, so a
  // read is started only while at most two are held or in flight.
  assign room      = ({1'b0, stage_count} + 3'(flight_valid)) <= 3'd2;
  assign fresh_due = |(due & next_fresh);

  always_comb begin
    if (!room)
      read_pick = '0;
    else if (fresh_due)
      read_pick = fresh_hit;
    else
      read_pick = oldest_due;
  end

  // one-hot read selection
  logic [NSLOT-1:0] next_last;
  logic [5:0]       read_id;
  logic [1:0]       read_resp;
  logic             read_last;

  always_comb begin
    read_slot  = 4'd0;
    read_index = 3'd0;
    read_id    = 6'd0;
    read_resp  = 2'd0;
    read_last  = 1'b0;
    for (int s = 0; s < NSLOT; s++) begin
      next_last[s] = read_count[s] == slot_len[s];
      if (read_pick[s]) begin
        read_slot  = read_slot | 4'(s);
        read_index = read_index | read_count[s];
        read_id    = read_id | slot_id[s];
        read_resp  = read_resp | beat_resp[s][read_count[s]];
        read_last  = read_last | next_last[s];
      end
    end
  end

  assign read_now = |read_pick;

  // slot state
  always_ff @(posedge clk) begin
    for (int s = 0; s < NSLOT; s++) begin
      if (rst)
        slot_live[s] <= 1'b0;
      else if (alloc_hit[s])
        slot_live[s] <= 1'b1;
      else if (read_pick[s] && next_last[s])
        slot_live[s] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < NSLOT; s++) begin
      if (alloc_hit[s]) begin
        slot_id[s]      <= alloc_q_id;
        slot_len[s]     <= alloc_q_len;
        arrive_count[s] <= 3'd0;
        read_count[s]   <= 3'd0;
      end else begin
        if (rob_valid && rob_beat.slot == 4'(s))
          arrive_count[s] <= arrive_count[s] + 3'd1;
        if (read_pick[s])
          read_count[s] <= read_count[s] + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < NSLOT; s++) begin
      for (int b = 0; b < BEATS; b++) begin
        if (rst)
          beat_valid[s][b] <= 1'b0;
        else if (write_valid && write_slot == 4'(s) && write_beat == 3'(b))
          beat_valid[s][b] <= 1'b1;
        else if (read_pick[s] && read_count[s] == 3'(b))
          beat_valid[s][b] <= 1'b0;
      end
    end
  end

  // wait counters and read hold
  // A due beat waits only in a cycle in which the output stage has room: a
  // cycle in which rready stalls the port's return is not backlog wait.
  logic [NSLOT-1:0][WAIT_W-1:0] wait_count;
  logic [NSLOT-1:0]             waiting;
  logic [NSLOT-1:0]             wait_full;
  logic [NSLOT-1:0]             backlog;

  always_comb begin
    for (int s = 0; s < NSLOT; s++) begin
      waiting[s]   = due[s] && !read_pick[s] && room;
      wait_full[s] = wait_count[s] == WAIT_W'(HOLD_WAIT);
      // every due beat but one written at the previous edge, the slot read at
      // this edge included, whose next beat may still be due
      backlog[s]   = due[s] && !next_fresh[s];
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < NSLOT; s++) begin
      if (rst || read_pick[s])
        wait_count[s] <= '0;
      else if (waiting[s] && !wait_full[s])
        wait_count[s] <= wait_count[s] + 1'b1;
    end
  end

  // A counter one below the limit reaches it at this edge, which sets the hold.
  logic [NSLOT-1:0] wait_reaching;

  always_comb begin
    for (int s = 0; s < NSLOT; s++) begin
      wait_reaching[s] = waiting[s] && (wait_count[s] == WAIT_W'(HOLD_WAIT - 1));
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      read_hold <= 1'b0;
    else
      read_hold <= (|wait_reaching) || (read_hold && (|backlog));
  end

  // beat in flight from the macro
  logic [3:0] flight_slot;
  logic [5:0] flight_id;
  logic [1:0] flight_resp;
  logic       flight_last;

  always_ff @(posedge clk) begin
    if (rst)
      flight_valid <= 1'b0;
    else
      flight_valid <= read_now;
  end

  always_ff @(posedge clk) begin
    if (read_now) begin
      flight_slot <= read_slot;
      flight_id   <= read_id;
      flight_resp <= read_resp;
      flight_last <= read_last;
    end
  end

  // output stage, entry 0 is the R register
  out_beat_t  stage [3];
  logic [2:0] stage_valid;
  out_beat_t  landing;
  logic       stage_pop;
  logic       stage_last;
  logic [3:0] stage_slot;

  assign landing.slot = flight_slot;
  assign landing.id   = flight_id;
  assign landing.resp = flight_resp;
  assign landing.last = flight_last;
  assign landing.data = read_data;

  assign stage_pop   = stage_valid[0] && rready;
  assign stage_count = 2'(stage_valid[0]) + 2'(stage_valid[1]) + 2'(stage_valid[2]);
  assign stage_last  = stage[0].last;
  assign stage_slot  = stage[0].slot;

  // Entries stay packed from entry 0, so each one takes its follower on a
  // pop and the landing beat goes into the first place left free.
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 3'b000;
    end else begin
      if (stage_pop)
        stage_valid <= {1'b0, stage_valid[2:1]} | ({2'b00, flight_valid} << (stage_count - 2'd1));
      else
        stage_valid <= stage_valid | ({2'b00, flight_valid} << stage_count);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      if (stage_pop) begin
        if (flight_valid && 2'(i) == stage_count - 2'd1)
          stage[i] <= landing;
        else if (i < 2)
          stage[i] <= stage[i+1];
      end else if (flight_valid && 2'(i) == stage_count) begin
        stage[i] <= landing;
      end
    end
  end

  // slot free pulse
  always_ff @(posedge clk) begin
    if (rst)
      slot_free_valid <= 1'b0;
    else
      slot_free_valid <= stage_pop && stage_last;
  end

  always_ff @(posedge clk) begin
    slot_free_slot <= stage_slot;
  end

  assign rvalid = stage_valid[0] && rst_sync_n;
  assign rid    = stage[0].id;
  assign rdata  = stage[0].data;
  assign rresp  = stage[0].resp;
  assign rlast  = stage[0].last && stage_valid[0];

endmodule
