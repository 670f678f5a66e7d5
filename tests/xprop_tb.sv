// Unknown control outputs of marb after reset, in four-state simulation
`timescale 1ns / 1ps

module xprop_tb;

  `include "marb_pins.svh"

  // The core clock's period comes from +period_ns, the level's design file
  real CLK_NS = 1.176;
  localparam real RING_NS = 5.0;
  localparam int RESET_CYCLES = 64;
  localparam int IDLE_CYCLES = 64;
  localparam int TIMEOUT_CYCLES = 2000;

  marb dut (.*);

  // Outputs are judged from the second edge of each clock after the resets
  // are asserted, through reset, release, idle and traffic.
  bit          checking;
  bit          ring_checking;
  bit          released;
  int unsigned samples;
  int unsigned unknown_in_reset;
  int unsigned unknown_after_release;
  int unsigned unknown_samples [string];
  realtime     first_unknown [string];

  task automatic sample(string name, logic value);
    samples++;
    if ($isunknown(value)) begin
      if (!unknown_samples.exists(name)) begin
        unknown_samples[name] = 0;
        first_unknown[name] = $realtime;
        $display("XPROP %s is %b at %0.3f ns, %s", name, value, $realtime,
                 released ? "after the reset release" : "in reset");
      end
      unknown_samples[name]++;
      if (released)
        unknown_after_release++;
      else
        unknown_in_reset++;
    end
  endtask

  `define MARB_SLAVE_SAMPLE(p) \
    sample({`"p`", "_awready"}, p``_awready); \
    sample({`"p`", "_wready"}, p``_wready); \
    sample({`"p`", "_bvalid"}, p``_bvalid); \
    sample({`"p`", "_arready"}, p``_arready); \
    sample({`"p`", "_rvalid"}, p``_rvalid); \
    sample({`"p`", "_rlast"}, p``_rlast);

  always @(negedge clk) begin
    if (checking) begin
      `MARB_SLAVE_SAMPLE(dsp0)
      `MARB_SLAVE_SAMPLE(dsp1)
      `MARB_SLAVE_SAMPLE(cam0)
      `MARB_SLAVE_SAMPLE(cam1)
      `MARB_SLAVE_SAMPLE(cam2)
      `MARB_SLAVE_SAMPLE(cam3)
      sample("dn_awvalid", dn_awvalid);
      sample("dn_wvalid", dn_wvalid);
      sample("dn_wlast", dn_wlast);
      sample("dn_bready", dn_bready);
      sample("dn_arvalid", dn_arvalid);
      sample("dn_rready", dn_rready);
    end
  end

  always @(negedge ring_clk) begin
    if (ring_checking) begin
      sample("ring_in_ready", ring_in_ready);
      sample("ring_out_valid", ring_out_valid);
    end
  end

  // Clocks
  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", CLK_NS))
      CLK_NS = 1.176;
    forever #(CLK_NS / 2.0) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #1.3;
    forever #(RING_NS / 2.0) ring_clk = ~ring_clk;
  end

  // Downstream responder: AR, AW and W always ready, R beats and B
  // responses returned in order
  logic [8:0] read_id [$];
  logic [2:0] read_len [$];
  logic [8:0] write_id [$];
  int unsigned write_bursts;
  int unsigned read_beat;

  always @(posedge clk) begin
    if (!rst_n) begin
      read_id.delete();
      read_len.delete();
      write_id.delete();
      write_bursts = 0;
      read_beat = 0;
      dn_rvalid <= 1'b0;
      dn_rlast <= 1'b0;
      dn_bvalid <= 1'b0;
    end else begin
      if (dn_arvalid === 1'b1 && dn_arready) begin
        read_id.push_back(dn_arid);
        read_len.push_back(dn_arlen[2:0]);
      end
      if (dn_awvalid === 1'b1 && dn_awready)
        write_id.push_back(dn_awid);
      if (dn_wvalid === 1'b1 && dn_wready && dn_wlast === 1'b1)
        write_bursts++;

      if (dn_rvalid && dn_rready === 1'b1) begin
        if (dn_rlast) begin
          void'(read_id.pop_front());
          void'(read_len.pop_front());
          read_beat = 0;
        end else begin
          read_beat++;
        end
      end
      if ((!dn_rvalid || dn_rready === 1'b1) && read_id.size() > 0) begin
        dn_rvalid <= 1'b1;
        dn_rid <= read_id[0];
        dn_rdata <= {4{32'h0dd0_0000 + read_beat}};
        dn_rlast <= (read_beat == read_len[0]);
      end else if (dn_rready === 1'b1) begin
        dn_rvalid <= 1'b0;
        dn_rlast <= 1'b0;
      end

      if (dn_bvalid && dn_bready === 1'b1) begin
        void'(write_id.pop_front());
        write_bursts--;
      end
      if ((!dn_bvalid || dn_bready === 1'b1) && write_id.size() > 0 && write_bursts > 0) begin
        dn_bvalid <= 1'b1;
        dn_bid <= write_id[0];
      end else if (dn_bready === 1'b1) begin
        dn_bvalid <= 1'b0;
      end
    end
  end

  // Upstream responses
  int unsigned dsp0_beats;
  int unsigned cam1_beats;
  int unsigned cam0_responses;

  // Only transfers after the reset release are counted.
  always @(posedge clk) begin
    if (released) begin
      if (dsp0_rvalid === 1'b1 && dsp0_rready)
        dsp0_beats++;
      if (cam1_rvalid === 1'b1 && cam1_rready)
        cam1_beats++;
      if (cam0_bvalid === 1'b1 && cam0_bready)
        cam0_responses++;
    end
  end

  // Ring frames: every byte that leaves is counted
  int unsigned ring_bytes_out;

  always @(posedge ring_clk)
    if (released && ring_out_valid === 1'b1 && ring_out_ready)
      ring_bytes_out++;

  task automatic ring_send(input logic [7:0] frame [4]);
    for (int index = 0; index < 4; index++) begin
      ring_in <= frame[index];
      ring_in_valid <= 1'b1;
      do
        @(posedge ring_clk);
      while (ring_in_ready !== 1'b1);
    end
    ring_in_valid <= 1'b0;
  endtask

  // Traffic
  task automatic dsp0_read(input logic [5:0] id, input logic [2:0] len);
    @(posedge clk);
    dsp0_arvalid <= 1'b1;
    dsp0_arid <= id;
    dsp0_araddr <= 40'h00_1000_0000 + id * 40'h100;
    dsp0_arlen <= {5'b0, len};
    do
      @(posedge clk);
    while (dsp0_arready !== 1'b1);
    dsp0_arvalid <= 1'b0;
  endtask

  task automatic cam1_read(input logic [5:0] id, input logic [2:0] len);
    @(posedge clk);
    cam1_arvalid <= 1'b1;
    cam1_arid <= id;
    cam1_araddr <= 40'h00_2000_0000 + id * 40'h100;
    cam1_arlen <= {5'b0, len};
    do
      @(posedge clk);
    while (cam1_arready !== 1'b1);
    cam1_arvalid <= 1'b0;
  endtask

  task automatic cam0_write(input logic [5:0] id, input logic [2:0] len);
    fork
      begin
        @(posedge clk);
        cam0_awvalid <= 1'b1;
        cam0_awid <= id;
        cam0_awaddr <= 40'h00_3000_0000 + id * 40'h100;
        cam0_awlen <= {5'b0, len};
        do
          @(posedge clk);
        while (cam0_awready !== 1'b1);
        cam0_awvalid <= 1'b0;
      end
      begin
        for (int beat = 0; beat <= len; beat++) begin
          @(posedge clk);
          cam0_wvalid <= 1'b1;
          cam0_wdata <= {4{32'hca00_0000 + beat}};
          cam0_wstrb <= '1;
          cam0_wlast <= (beat == len);
          do
            @(posedge clk);
          while (cam0_wready !== 1'b1);
          cam0_wvalid <= 1'b0;
          cam0_wlast <= 1'b0;
        end
      end
    join
  endtask

  // Sequence
  localparam logic [7:0] READ_VERSION [4] = '{8'h00, 8'h00, 8'h00, 8'h00};
  localparam logic [7:0] WRITE_LIMIT [4] = '{8'h40, 8'h31, 8'h20, 8'h00};

  initial begin
    `MARB_SLAVE_IDLE(dsp0)
    `MARB_SLAVE_IDLE(dsp1)
    `MARB_SLAVE_IDLE(cam0)
    `MARB_SLAVE_IDLE(cam1)
    `MARB_SLAVE_IDLE(cam2)
    `MARB_SLAVE_IDLE(cam3)
    dn_awready = 1'b1;
    dn_wready = 1'b1;
    dn_arready = 1'b1;
    dn_bvalid = 1'b0;
    dn_bid = '0;
    dn_bresp = '0;
    dn_rvalid = 1'b0;
    dn_rid = '0;
    dn_rdata = '0;
    dn_rresp = '0;
    dn_rlast = 1'b0;
    ring_in = '0;
    ring_in_valid = 1'b0;
    ring_out_ready = 1'b1;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;

    // reset
    repeat (2) @(posedge clk);
    checking = 1'b1;
    fork
      begin
        repeat (2) @(posedge ring_clk);
        ring_checking = 1'b1;
      end
    join_none
    repeat (RESET_CYCLES - 2) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    released = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;

    // idle, then a little traffic
    repeat (IDLE_CYCLES) @(posedge clk);
    fork
      begin
        fork
          begin
            ring_send(READ_VERSION);
            ring_send(WRITE_LIMIT);
          end
          begin
            dsp0_read(6'd1, 3'd3);
            dsp0_read(6'd2, 3'd0);
          end
          cam1_read(6'd5, 3'd7);
          cam0_write(6'd9, 3'd1);
        join
        wait (dsp0_beats == 5 && cam1_beats == 8 && cam0_responses == 1 && ring_bytes_out == 8);
      end
      repeat (TIMEOUT_CYCLES) @(posedge clk);
    join_any
    disable fork;
    repeat (IDLE_CYCLES) @(posedge clk);

    // verdict
    $display("XPROP traffic: dsp0 %0d of 5 R beats, cam1 %0d of 8, cam0 %0d of 1 B, ring %0d of 8 bytes",
             dsp0_beats, cam1_beats, cam0_responses, ring_bytes_out);
    foreach (unknown_samples[name])
      $display("XPROP %s unknown in %0d samples from %0.3f ns", name, unknown_samples[name],
               first_unknown[name]);
    $display("XPROP %0d samples of 44 control outputs, %0d unknown in reset, %0d unknown after release",
             samples, unknown_in_reset, unknown_after_release);
    if (unknown_in_reset + unknown_after_release > 0)
      $error("XPROP FAIL: %0d control outputs were unknown", unknown_samples.num());
    else if (dsp0_beats != 5 || cam1_beats != 8 || cam0_responses != 1 || ring_bytes_out != 8)
      $error("XPROP FAIL: the traffic did not complete");
    else
      $display("XPROP PASS");
    $finish;
  end

endmodule
