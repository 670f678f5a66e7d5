// NoC slave model on the downstream port; reset by rst_n

module marb_tb_noc (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         dn_awvalid,
  output logic         dn_awready,
  input  logic [8:0]   dn_awid,
  input  logic [39:0]  dn_awaddr,
  input  logic [7:0]   dn_awlen,

  input  logic         dn_wvalid,
  output logic         dn_wready,
  input  logic         dn_wlast,

  output logic         dn_bvalid,
  input  logic         dn_bready,
  output logic [8:0]   dn_bid,
  output logic [1:0]   dn_bresp,

  input  logic         dn_arvalid,
  output logic         dn_arready,
  input  logic [8:0]   dn_arid,
  input  logic [39:0]  dn_araddr,
  input  logic [7:0]   dn_arlen,

  output logic         dn_rvalid,
  input  logic         dn_rready,
  output logic [8:0]   dn_rid,
  output logic [127:0] dn_rdata,
  output logic [1:0]   dn_rresp,
  output logic         dn_rlast
);

  import marb_ref_pkg::*;
  import marb_tb_pkg::*;

  typedef struct {
    logic [8:0] id;
    logic [7:0] tag;
    int beats;
    int sent;
    longint ready_at;
    longint order;
    bit held;
  } noc_read_t;

  typedef struct {
    logic [8:0] id;
    logic [7:0] tag;
    int beats;
    int w_beats;
    longint ready_at;
    bit held;
  } noc_write_t;

  noc_read_t reads[$];
  noc_write_t writes[$];
  int w_write = 0;
  int w_seen = 0;
  int current = -1;
  longint order_next = 0;

  function automatic logic [1:0] response(int error_percent);
    if (!chance(error_percent))
      return RESP_OKAY;
    return chance(50) ? RESP_SLVERR : RESP_DECERR;
  endfunction

  function automatic bit read_waits(int index);
    return reads[index].held || reads[index].ready_at > cycle || reads[index].sent >= reads[index].beats;
  endfunction

  // The read whose beat goes next: in random order, or the oldest ready one,
  // keeping to one read until its last beat unless interleaving is on
  function automatic int pick_read();
    int candidates[$];
    int best = -1;
    if (!noc.read_interleave && current >= 0 && current < reads.size() && !read_waits(current))
      return current;
    foreach (reads[index])
      if (!read_waits(index))
        candidates.push_back(index);
    if (candidates.size() == 0)
      return -1;
    if (noc.read_random_order)
      return candidates[$urandom_range(0, candidates.size() - 1)];
    foreach (candidates[index])
      if (best < 0 || reads[candidates[index]].order < reads[best].order)
        best = candidates[index];
    return best;
  endfunction

  // AR, R and releases
  always @(posedge clk or negedge rst_n) begin
    if (!built) begin
    end else if (!rst_n) begin
      reads.delete();
      dn_arready <= 1'b0;
      dn_rvalid <= 1'b0;
      dn_rlast <= 1'b0;
      current = -1;
      order_next = 0;
      noc.reads_open = 0;
      noc.released.delete();
    end else begin
      int chosen;
      if (dn_arvalid && dn_arready) begin
        noc_read_t read;
        read.id = dn_arid;
        read.tag = dn_araddr[39:32];
        read.beats = int'(dn_arlen) + 1;
        read.sent = 0;
        read.ready_at = cycle + random_range(noc.read_latency_min, noc.read_latency_max);
        read.order = read.ready_at * 64 + order_next % 64;
        read.held = noc.hold_all_reads || noc.held_tag[read.tag];
        order_next++;
        reads.push_back(read);
        noc.reads_open++;
      end
      dn_arready <= chance(noc.ar_ready_percent);

      while (noc.released.size() > 0) begin
        automatic logic [7:0] tag = noc.released.pop_front();
        foreach (reads[index])
          if (reads[index].held && reads[index].tag == tag && !noc.hold_all_reads) begin
            reads[index].held = 0;
            reads[index].ready_at = cycle;
            reads[index].order = order_next;
            order_next++;
          end
        foreach (writes[index])
          if (writes[index].held && writes[index].tag == tag && !noc.hold_all_writes) begin
            writes[index].held = 0;
            writes[index].ready_at = cycle;
          end
      end
      if (!noc.hold_all_reads)
        foreach (reads[index])
          if (reads[index].held && !noc.held_tag[reads[index].tag]) begin
            reads[index].held = 0;
            reads[index].ready_at = cycle;
            reads[index].order = order_next;
            order_next++;
          end

      if (dn_rvalid && dn_rready) begin
        reads[current].sent++;
        noc.r_beats++;
        if (reads[current].sent == reads[current].beats) begin
          reads.delete(current);
          noc.reads_open--;
          current = -1;
        end
      end
      if (!dn_rvalid || dn_rready) begin
        dn_rvalid <= 1'b0;
        chosen = pick_read();
        if (chosen >= 0) begin
          current = chosen;
          dn_rvalid <= 1'b1;
          dn_rid <= reads[chosen].id;
          dn_rdata <= random_data();
          dn_rresp <= response(noc.read_error_percent);
          dn_rlast <= (reads[chosen].sent == reads[chosen].beats - 1);
        end
      end
    end
  end

  // AW, W and B: the k-th W burst belongs to the k-th AW, and a B goes out
  // once both are in, in order per AWID
  always @(posedge clk or negedge rst_n) begin
    if (!built) begin
    end else if (!rst_n) begin
      writes.delete();
      dn_awready <= 1'b0;
      dn_wready <= 1'b0;
      dn_bvalid <= 1'b0;
      w_write = 0;
      w_seen = 0;
      noc.writes_open = 0;
    end else begin
      if (dn_awvalid && dn_awready) begin
        noc_write_t write;
        write.id = dn_awid;
        write.tag = dn_awaddr[39:32];
        write.beats = int'(dn_awlen) + 1;
        write.w_beats = 0;
        write.ready_at = -1;
        write.held = noc.hold_all_writes || noc.held_tag[write.tag];
        writes.push_back(write);
        noc.writes_open++;
      end
      if (dn_wvalid && dn_wready) begin
        w_seen++;
        if (dn_wlast)
          w_write++;
      end

      // W beats seen so far go to the writes in AW order
      begin
        automatic int beats_left = w_seen;
        w_seen = 0;
        foreach (writes[index]) begin
          if (beats_left == 0)
            break;
          if (writes[index].w_beats < writes[index].beats && writes[index].ready_at < 0) begin
            automatic int take = writes[index].beats - writes[index].w_beats;
            if (take > beats_left)
              take = beats_left;
            writes[index].w_beats += take;
            beats_left -= take;
            if (writes[index].w_beats == writes[index].beats)
              writes[index].ready_at = cycle + random_range(noc.write_latency_min, noc.write_latency_max);
          end
        end
        w_seen = beats_left;
      end
      dn_awready <= chance(noc.aw_ready_percent);
      dn_wready <= chance(noc.w_ready_percent);

      if (!noc.hold_all_writes)
        foreach (writes[index])
          if (writes[index].held && !noc.held_tag[writes[index].tag])
            writes[index].held = 0;

      if (dn_bvalid && dn_bready) begin
        foreach (writes[index])
          if (writes[index].id == dn_bid && writes[index].ready_at >= 0) begin
            writes.delete(index);
            noc.writes_open--;
            break;
          end
      end
      if (!dn_bvalid || dn_bready) begin
        automatic int candidates[$];
        automatic bit [511:0] id_blocked = 0;
        dn_bvalid <= 1'b0;
        foreach (writes[index]) begin
          if (!id_blocked[writes[index].id] && !writes[index].held && writes[index].ready_at >= 0
              && writes[index].ready_at <= cycle)
            candidates.push_back(index);
          id_blocked[writes[index].id] = 1;
        end
        if (candidates.size() > 0) begin
          automatic int chosen = candidates[$urandom_range(0, candidates.size() - 1)];
          dn_bvalid <= 1'b1;
          dn_bid <= writes[chosen].id;
          dn_bresp <= response(noc.write_error_percent);
        end
      end
    end
  end

endmodule
