// Neighbouring ring stations: the previous one sends frames, the next one
// takes them; both are reset by ring_rst_n

module marb_tb_ring (
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  logic       rst_n,
  output logic [7:0] ring_in,
  output logic       ring_in_valid,
  input  logic       ring_in_ready,
  input  logic [7:0] ring_out,
  input  logic       ring_out_valid,
  output logic       ring_out_ready
);

  import marb_ref_pkg::*;
  import marb_tb_pkg::*;

  int send_byte = 0;
  logic [7:0] receive_bytes[4];
  int receive_count = 0;
  int edges_since_release = 0;
  bit out_waiting = 1'b0;
  logic [7:0] out_held;
  bit reset_seen = 1'b0;
  int frame_byte = 0;
  bit frame_local;
  int access_edges = -1;
  bit access_local;
  bit access_core_reset;

  // previous station; it can be kept out of reset to offer bytes to a station in reset
  always @(posedge ring_clk or negedge ring_rst_n) begin
    if (!built) begin
    end else if (!ring_rst_n && !ring.keep_sender) begin
      ring_in_valid <= 1'b0;
      send_byte <= 0;
      ring.to_send.delete();
    end else begin
      automatic int next = send_byte;
      if (ring_in_valid && ring_in_ready) begin
        next++;
        if (next == 4) begin
          void'(ring.to_send.pop_front());
          next = 0;
        end
      end
      ring_in_valid <= 1'b0;
      if (ring.to_send.size() > 0) begin
        ring_in_valid <= 1'b1;
        ring_in <= ring.to_send[0].bytes[next];
      end
      send_byte <= next;
    end
  end

  // next station
  always @(posedge ring_clk or negedge ring_rst_n) begin
    if (!built) begin
    end else if (!ring_rst_n) begin
      ring_out_ready <= 1'b0;
      receive_count <= 0;
    end else begin
      if (ring_out_valid && ring_out_ready) begin
        receive_bytes[receive_count] = ring_out;
        if (receive_count == 3) begin
          automatic marb_ring_frame frame = new(receive_bytes[0], receive_bytes[1], receive_bytes[2], receive_bytes[3]);
          ring.received.push_back(frame);
          receive_count <= 0;
        end else begin
          receive_count <= receive_count + 1;
        end
      end
      ring_out_ready <= !ring.out_ready_force_low && chance(ring.out_ready_percent);
    end
  end

  // Station checks: quiet in reset and for two edges after it, a held byte
  // stays until it is taken, and one frame at a time
  always @(posedge ring_clk) begin
    ring_cycle++;
    if (!built) begin
    end else if (!ring_rst_n) begin
      reset_seen <= 1'b1;
      edges_since_release <= 0;
      out_waiting <= 1'b0;
      ring.bytes_in = 0;
      ring.bytes_out = 0;
      frame_byte = 0;
      access_edges = -1;
      if (reset_seen && (ring_in_ready !== 1'b0 || ring_out_valid !== 1'b0))
        fail($sformatf("ring_in_ready %b ring_out_valid %b with ring_rst_n low", ring_in_ready, ring_out_valid));
    end else if (reset_seen) begin
      if (edges_since_release < 1000)
        edges_since_release <= edges_since_release + 1;
      if (edges_since_release < 2 && (ring_in_ready !== 1'b0 || ring_out_valid !== 1'b0))
        fail($sformatf("ring_in_ready %b ring_out_valid %b at edge %0d after ring_rst_n rose", ring_in_ready,
                       ring_out_valid, edges_since_release + 1));
      if (ring_in_ready === 1'bx || ring_out_valid === 1'bx)
        fail("ring_in_ready or ring_out_valid unknown out of reset");
      if (out_waiting && (ring_out_valid !== 1'b1 || ring_out !== out_held))
        fail($sformatf("ring_out changed to %02h valid %b before %02h was taken", ring_out, ring_out_valid, out_held));
      out_waiting <= ring_out_valid && !ring_out_ready;
      out_held <= ring_out;
      if (ring_out_valid && ring_out_ready)
        ring.bytes_out++;
      if (ring_in_valid && ring_in_ready) begin
        ring.bytes_in++;
        if (ring.bytes_in > ring.bytes_out - ring.bytes_out % 4 + 4)
          fail($sformatf("ring station took byte %0d with only %0d bytes sent on", ring.bytes_in, ring.bytes_out));
      end
      access_time();
    end
  end

  // Access time: edges from the one that takes byte 3 of a frame to the one
  // after which byte 0 of the response or passed-on frame is offered
  function automatic void access_time();
    int bound;
    if (access_edges >= 0) begin
      if (rst_n !== 1'b1)
        access_core_reset = 1'b1;
      bound = !access_local ? RING_PASS_EDGES : access_core_reset ? RING_ACCESS_RESET_EDGES : RING_ACCESS_EDGES;
      if (ring_out_valid === 1'b1) begin
        if (!access_local) begin
          ring.passes++;
        end else begin
          ring.accesses++;
          if (access_core_reset)
            ring.accesses_with_reset++;
          if (access_edges > ring.access_longest)
            ring.access_longest = access_edges;
        end
        access_edges = -1;
      end else begin
        access_edges++;
        if (access_edges > bound) begin
          string what = "frame passed on";
          if (access_local && access_core_reset)
            what = "response (core reset in between)";
          else if (access_local)
            what = "response";
          fail($sformatf("ring %s not offered on ring_out within %0d ring_clk edges of the last byte", what, bound));
          access_edges = -1;
        end
      end
    end
    if (ring_in_valid && ring_in_ready) begin
      if (frame_byte == 0)
        frame_local = !ring_in[7] && ring_in[3:0] == 4'd0;
      frame_byte = (frame_byte + 1) % 4;
      if (frame_byte == 0) begin
        access_edges = 0;
        access_local = frame_local;
        access_core_reset = rst_n !== 1'b1;
      end
    end
  endfunction

endmodule
