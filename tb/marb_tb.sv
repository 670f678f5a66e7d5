// Top testbench of Orchha-MARB; the run is chosen with +test=NAME

`timescale 1ns / 1ps

module marb_tb;

  import marb_ref_pkg::*;
  import marb_tb_pkg::*;

  localparam real RING_PERIOD_NS = 5.0;
  localparam int CORE_RESET_CYCLES = 32;
  localparam int RING_RESET_CYCLES = 8;

  // Clocks and resets

  real clk_period_ns = 1.176;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 1.176;
  end

  always #(clk_period_ns / 2.0) clk = ~clk;

  // The ring clock starts at a phase taken from the seed, so runs with
  // different seeds meet the core clock at different offsets
  initial begin
    int seed_value;
    if (!$value$plusargs("seed=%d", seed_value))
      seed_value = 1;
    #(0.2 + real'((seed_value * 1733) % 4800) / 1000.0);
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // Slave ports, index 0 to 5 is dsp0, dsp1, cam0 to cam3

  logic [5:0]         awvalid;
  logic [5:0]         awready;
  logic [5:0][5:0]    awid;
  logic [5:0][39:0]   awaddr;
  logic [5:0][7:0]    awlen;
  logic [5:0][2:0]    awsize;
  logic [5:0][1:0]    awburst;
  logic [5:0][3:0]    awcache;
  logic [5:0][2:0]    awprot;
  logic [5:0][3:0]    awqos;
  logic [5:0]         wvalid;
  logic [5:0]         wready;
  logic [5:0][127:0]  wdata;
  logic [5:0][15:0]   wstrb;
  logic [5:0]         wlast;
  logic [5:0]         bvalid;
  logic [5:0]         bready;
  logic [5:0][5:0]    bid;
  logic [5:0][1:0]    bresp;
  logic [5:0]         arvalid;
  logic [5:0]         arready;
  logic [5:0][5:0]    arid;
  logic [5:0][39:0]   araddr;
  logic [5:0][7:0]    arlen;
  logic [5:0][2:0]    arsize;
  logic [5:0][1:0]    arburst;
  logic [5:0][3:0]    arcache;
  logic [5:0][2:0]    arprot;
  logic [5:0][3:0]    arqos;
  logic [5:0]         rvalid;
  logic [5:0]         rready;
  logic [5:0][5:0]    rid;
  logic [5:0][127:0]  rdata;
  logic [5:0][1:0]    rresp;
  logic [5:0]         rlast;
  logic [5:0][3:0]    fill;

  // Downstream port

  logic               dn_awvalid;
  logic               dn_awready;
  logic [8:0]         dn_awid;
  logic [39:0]        dn_awaddr;
  logic [7:0]         dn_awlen;
  logic [2:0]         dn_awsize;
  logic [1:0]         dn_awburst;
  logic [3:0]         dn_awcache;
  logic [2:0]         dn_awprot;
  logic [3:0]         dn_awqos;
  logic               dn_wvalid;
  logic               dn_wready;
  logic [127:0]       dn_wdata;
  logic [15:0]        dn_wstrb;
  logic               dn_wlast;
  logic               dn_bvalid;
  logic               dn_bready;
  logic [8:0]         dn_bid;
  logic [1:0]         dn_bresp;
  logic               dn_arvalid;
  logic               dn_arready;
  logic [8:0]         dn_arid;
  logic [39:0]        dn_araddr;
  logic [7:0]         dn_arlen;
  logic [2:0]         dn_arsize;
  logic [1:0]         dn_arburst;
  logic [3:0]         dn_arcache;
  logic [2:0]         dn_arprot;
  logic [3:0]         dn_arqos;
  logic               dn_rvalid;
  logic               dn_rready;
  logic [8:0]         dn_rid;
  logic [127:0]       dn_rdata;
  logic [1:0]         dn_rresp;
  logic               dn_rlast;

  // Ring and scan

  logic [7:0]         ring_in;
  logic               ring_in_valid;
  logic               ring_in_ready;
  logic [7:0]         ring_out;
  logic               ring_out_valid;
  logic               ring_out_ready;
  logic [16:0]        scan_out;

  marb dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (17'h0),
    .scan_out       (scan_out),
    .ring_in        (ring_in),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_out       (ring_out),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (ring_out_ready),
    // dsp0
    .dsp0_awvalid (awvalid[0]),
    .dsp0_awready (awready[0]),
    .dsp0_awid    (awid[0]),
    .dsp0_awaddr  (awaddr[0]),
    .dsp0_awlen   (awlen[0]),
    .dsp0_awsize  (awsize[0]),
    .dsp0_awburst (awburst[0]),
    .dsp0_awcache (awcache[0]),
    .dsp0_awprot  (awprot[0]),
    .dsp0_awqos   (awqos[0]),
    .dsp0_wvalid  (wvalid[0]),
    .dsp0_wready  (wready[0]),
    .dsp0_wdata   (wdata[0]),
    .dsp0_wstrb   (wstrb[0]),
    .dsp0_wlast   (wlast[0]),
    .dsp0_bvalid  (bvalid[0]),
    .dsp0_bready  (bready[0]),
    .dsp0_bid     (bid[0]),
    .dsp0_bresp   (bresp[0]),
    .dsp0_arvalid (arvalid[0]),
    .dsp0_arready (arready[0]),
    .dsp0_arid    (arid[0]),
    .dsp0_araddr  (araddr[0]),
    .dsp0_arlen   (arlen[0]),
    .dsp0_arsize  (arsize[0]),
    .dsp0_arburst (arburst[0]),
    .dsp0_arcache (arcache[0]),
    .dsp0_arprot  (arprot[0]),
    .dsp0_arqos   (arqos[0]),
    .dsp0_rvalid  (rvalid[0]),
    .dsp0_rready  (rready[0]),
    .dsp0_rid     (rid[0]),
    .dsp0_rdata   (rdata[0]),
    .dsp0_rresp   (rresp[0]),
    .dsp0_rlast   (rlast[0]),
    .dsp0_fill    (fill[0]),
    // dsp1
    .dsp1_awvalid (awvalid[1]),
    .dsp1_awready (awready[1]),
    .dsp1_awid    (awid[1]),
    .dsp1_awaddr  (awaddr[1]),
    .dsp1_awlen   (awlen[1]),
    .dsp1_awsize  (awsize[1]),
    .dsp1_awburst (awburst[1]),
    .dsp1_awcache (awcache[1]),
    .dsp1_awprot  (awprot[1]),
    .dsp1_awqos   (awqos[1]),
    .dsp1_wvalid  (wvalid[1]),
    .dsp1_wready  (wready[1]),
    .dsp1_wdata   (wdata[1]),
    .dsp1_wstrb   (wstrb[1]),
    .dsp1_wlast   (wlast[1]),
    .dsp1_bvalid  (bvalid[1]),
    .dsp1_bready  (bready[1]),
    .dsp1_bid     (bid[1]),
    .dsp1_bresp   (bresp[1]),
    .dsp1_arvalid (arvalid[1]),
    .dsp1_arready (arready[1]),
    .dsp1_arid    (arid[1]),
    .dsp1_araddr  (araddr[1]),
    .dsp1_arlen   (arlen[1]),
    .dsp1_arsize  (arsize[1]),
    .dsp1_arburst (arburst[1]),
    .dsp1_arcache (arcache[1]),
    .dsp1_arprot  (arprot[1]),
    .dsp1_arqos   (arqos[1]),
    .dsp1_rvalid  (rvalid[1]),
    .dsp1_rready  (rready[1]),
    .dsp1_rid     (rid[1]),
    .dsp1_rdata   (rdata[1]),
    .dsp1_rresp   (rresp[1]),
    .dsp1_rlast   (rlast[1]),
    .dsp1_fill    (fill[1]),
    // cam0
    .cam0_awvalid (awvalid[2]),
    .cam0_awready (awready[2]),
    .cam0_awid    (awid[2]),
    .cam0_awaddr  (awaddr[2]),
    .cam0_awlen   (awlen[2]),
    .cam0_awsize  (awsize[2]),
    .cam0_awburst (awburst[2]),
    .cam0_awcache (awcache[2]),
    .cam0_awprot  (awprot[2]),
    .cam0_awqos   (awqos[2]),
    .cam0_wvalid  (wvalid[2]),
    .cam0_wready  (wready[2]),
    .cam0_wdata   (wdata[2]),
    .cam0_wstrb   (wstrb[2]),
    .cam0_wlast   (wlast[2]),
    .cam0_bvalid  (bvalid[2]),
    .cam0_bready  (bready[2]),
    .cam0_bid     (bid[2]),
    .cam0_bresp   (bresp[2]),
    .cam0_arvalid (arvalid[2]),
    .cam0_arready (arready[2]),
    .cam0_arid    (arid[2]),
    .cam0_araddr  (araddr[2]),
    .cam0_arlen   (arlen[2]),
    .cam0_arsize  (arsize[2]),
    .cam0_arburst (arburst[2]),
    .cam0_arcache (arcache[2]),
    .cam0_arprot  (arprot[2]),
    .cam0_arqos   (arqos[2]),
    .cam0_rvalid  (rvalid[2]),
    .cam0_rready  (rready[2]),
    .cam0_rid     (rid[2]),
    .cam0_rdata   (rdata[2]),
    .cam0_rresp   (rresp[2]),
    .cam0_rlast   (rlast[2]),
    .cam0_fill    (fill[2]),
    // cam1
    .cam1_awvalid (awvalid[3]),
    .cam1_awready (awready[3]),
    .cam1_awid    (awid[3]),
    .cam1_awaddr  (awaddr[3]),
    .cam1_awlen   (awlen[3]),
    .cam1_awsize  (awsize[3]),
    .cam1_awburst (awburst[3]),
    .cam1_awcache (awcache[3]),
    .cam1_awprot  (awprot[3]),
    .cam1_awqos   (awqos[3]),
    .cam1_wvalid  (wvalid[3]),
    .cam1_wready  (wready[3]),
    .cam1_wdata   (wdata[3]),
    .cam1_wstrb   (wstrb[3]),
    .cam1_wlast   (wlast[3]),
    .cam1_bvalid  (bvalid[3]),
    .cam1_bready  (bready[3]),
    .cam1_bid     (bid[3]),
    .cam1_bresp   (bresp[3]),
    .cam1_arvalid (arvalid[3]),
    .cam1_arready (arready[3]),
    .cam1_arid    (arid[3]),
    .cam1_araddr  (araddr[3]),
    .cam1_arlen   (arlen[3]),
    .cam1_arsize  (arsize[3]),
    .cam1_arburst (arburst[3]),
    .cam1_arcache (arcache[3]),
    .cam1_arprot  (arprot[3]),
    .cam1_arqos   (arqos[3]),
    .cam1_rvalid  (rvalid[3]),
    .cam1_rready  (rready[3]),
    .cam1_rid     (rid[3]),
    .cam1_rdata   (rdata[3]),
    .cam1_rresp   (rresp[3]),
    .cam1_rlast   (rlast[3]),
    .cam1_fill    (fill[3]),
    // cam2
    .cam2_awvalid (awvalid[4]),
    .cam2_awready (awready[4]),
    .cam2_awid    (awid[4]),
    .cam2_awaddr  (awaddr[4]),
    .cam2_awlen   (awlen[4]),
    .cam2_awsize  (awsize[4]),
    .cam2_awburst (awburst[4]),
    .cam2_awcache (awcache[4]),
    .cam2_awprot  (awprot[4]),
    .cam2_awqos   (awqos[4]),
    .cam2_wvalid  (wvalid[4]),
    .cam2_wready  (wready[4]),
    .cam2_wdata   (wdata[4]),
    .cam2_wstrb   (wstrb[4]),
    .cam2_wlast   (wlast[4]),
    .cam2_bvalid  (bvalid[4]),
    .cam2_bready  (bready[4]),
    .cam2_bid     (bid[4]),
    .cam2_bresp   (bresp[4]),
    .cam2_arvalid (arvalid[4]),
    .cam2_arready (arready[4]),
    .cam2_arid    (arid[4]),
    .cam2_araddr  (araddr[4]),
    .cam2_arlen   (arlen[4]),
    .cam2_arsize  (arsize[4]),
    .cam2_arburst (arburst[4]),
    .cam2_arcache (arcache[4]),
    .cam2_arprot  (arprot[4]),
    .cam2_arqos   (arqos[4]),
    .cam2_rvalid  (rvalid[4]),
    .cam2_rready  (rready[4]),
    .cam2_rid     (rid[4]),
    .cam2_rdata   (rdata[4]),
    .cam2_rresp   (rresp[4]),
    .cam2_rlast   (rlast[4]),
    .cam2_fill    (fill[4]),
    // cam3
    .cam3_awvalid (awvalid[5]),
    .cam3_awready (awready[5]),
    .cam3_awid    (awid[5]),
    .cam3_awaddr  (awaddr[5]),
    .cam3_awlen   (awlen[5]),
    .cam3_awsize  (awsize[5]),
    .cam3_awburst (awburst[5]),
    .cam3_awcache (awcache[5]),
    .cam3_awprot  (awprot[5]),
    .cam3_awqos   (awqos[5]),
    .cam3_wvalid  (wvalid[5]),
    .cam3_wready  (wready[5]),
    .cam3_wdata   (wdata[5]),
    .cam3_wstrb   (wstrb[5]),
    .cam3_wlast   (wlast[5]),
    .cam3_bvalid  (bvalid[5]),
    .cam3_bready  (bready[5]),
    .cam3_bid     (bid[5]),
    .cam3_bresp   (bresp[5]),
    .cam3_arvalid (arvalid[5]),
    .cam3_arready (arready[5]),
    .cam3_arid    (arid[5]),
    .cam3_araddr  (araddr[5]),
    .cam3_arlen   (arlen[5]),
    .cam3_arsize  (arsize[5]),
    .cam3_arburst (arburst[5]),
    .cam3_arcache (arcache[5]),
    .cam3_arprot  (arprot[5]),
    .cam3_arqos   (arqos[5]),
    .cam3_rvalid  (rvalid[5]),
    .cam3_rready  (rready[5]),
    .cam3_rid     (rid[5]),
    .cam3_rdata   (rdata[5]),
    .cam3_rresp   (rresp[5]),
    .cam3_rlast   (rlast[5]),
    .cam3_fill    (fill[5]),
    // downstream
    .dn_awvalid (dn_awvalid),
    .dn_awready (dn_awready),
    .dn_awid    (dn_awid),
    .dn_awaddr  (dn_awaddr),
    .dn_awlen   (dn_awlen),
    .dn_awsize  (dn_awsize),
    .dn_awburst (dn_awburst),
    .dn_awcache (dn_awcache),
    .dn_awprot  (dn_awprot),
    .dn_awqos   (dn_awqos),
    .dn_wvalid  (dn_wvalid),
    .dn_wready  (dn_wready),
    .dn_wdata   (dn_wdata),
    .dn_wstrb   (dn_wstrb),
    .dn_wlast   (dn_wlast),
    .dn_bvalid  (dn_bvalid),
    .dn_bready  (dn_bready),
    .dn_bid     (dn_bid),
    .dn_bresp   (dn_bresp),
    .dn_arvalid (dn_arvalid),
    .dn_arready (dn_arready),
    .dn_arid    (dn_arid),
    .dn_araddr  (dn_araddr),
    .dn_arlen   (dn_arlen),
    .dn_arsize  (dn_arsize),
    .dn_arburst (dn_arburst),
    .dn_arcache (dn_arcache),
    .dn_arprot  (dn_arprot),
    .dn_arqos   (dn_arqos),
    .dn_rvalid  (dn_rvalid),
    .dn_rready  (dn_rready),
    .dn_rid     (dn_rid),
    .dn_rdata   (dn_rdata),
    .dn_rresp   (dn_rresp),
    .dn_rlast   (dn_rlast)
  );

  // Bench models

  for (genvar port = 0; port < PORTS; port++) begin : gen_master
    marb_tb_master #(.PORT(port)) u_master (
      .clk     (clk),
      .rst_n   (rst_n),
      .awvalid (awvalid[port]),
      .awready (awready[port]),
      .awid    (awid[port]),
      .awaddr  (awaddr[port]),
      .awlen   (awlen[port]),
      .awsize  (awsize[port]),
      .awburst (awburst[port]),
      .awcache (awcache[port]),
      .awprot  (awprot[port]),
      .awqos   (awqos[port]),
      .wvalid  (wvalid[port]),
      .wready  (wready[port]),
      .wdata   (wdata[port]),
      .wstrb   (wstrb[port]),
      .wlast   (wlast[port]),
      .bvalid  (bvalid[port]),
      .bready  (bready[port]),
      .arvalid (arvalid[port]),
      .arready (arready[port]),
      .arid    (arid[port]),
      .araddr  (araddr[port]),
      .arlen   (arlen[port]),
      .arsize  (arsize[port]),
      .arburst (arburst[port]),
      .arcache (arcache[port]),
      .arprot  (arprot[port]),
      .arqos   (arqos[port]),
      .rvalid  (rvalid[port]),
      .rready  (rready[port]),
      .fill    (fill[port])
    );
  end

  marb_tb_noc u_noc (
    .clk        (clk),
    .rst_n      (rst_n),
    .dn_awvalid (dn_awvalid),
    .dn_awready (dn_awready),
    .dn_awid    (dn_awid),
    .dn_awaddr  (dn_awaddr),
    .dn_awlen   (dn_awlen),
    .dn_wvalid  (dn_wvalid),
    .dn_wready  (dn_wready),
    .dn_wlast   (dn_wlast),
    .dn_bvalid  (dn_bvalid),
    .dn_bready  (dn_bready),
    .dn_bid     (dn_bid),
    .dn_bresp   (dn_bresp),
    .dn_arvalid (dn_arvalid),
    .dn_arready (dn_arready),
    .dn_arid    (dn_arid),
    .dn_araddr  (dn_araddr),
    .dn_arlen   (dn_arlen),
    .dn_rvalid  (dn_rvalid),
    .dn_rready  (dn_rready),
    .dn_rid     (dn_rid),
    .dn_rdata   (dn_rdata),
    .dn_rresp   (dn_rresp),
    .dn_rlast   (dn_rlast)
  );

  marb_tb_ring u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .rst_n          (rst_n),
    .ring_in        (ring_in),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_out       (ring_out),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (ring_out_ready)
  );

  marb_tb_monitor u_monitor (.*);

  // Common steps

  real watchdog_ns = 100000.0;
  bit traffic_on = 1'b0;
  bit traffic_done = 1'b1;
  bit [5:0] traffic_read_ports = 6'h3F;
  bit [5:0] traffic_write_ports = 6'h3F;
  int traffic_id_count = 8;
  int traffic_max_delay = 6;
  int traffic_read_percent = 30;
  int traffic_write_percent = 15;
  bit traffic_fill_random = 1'b0;
  bit traffic_odd_len = 1'b0;
  bit ring_traffic_on = 1'b0;
  bit ring_traffic_done = 1'b1;
  int r_beats_counted = 0;
  bit count_r_beats = 1'b0;
  int dn_ar_counted = 0;

  initial begin
    #1.0;
    while ($realtime < watchdog_ns)
      #1000.0;
    fail($sformatf("watchdog: %s still running at %0.0f ns", test_name, $realtime));
    $display("BENCH FAIL watchdog");
    $finish;
  end

  always @(posedge clk) begin
    if (count_r_beats) begin
      for (int port = 0; port < PORTS; port++)
        if (rvalid[port] && rready[port])
          r_beats_counted++;
      if (dn_arvalid && dn_arready)
        dn_ar_counted++;
    end
  end

  task automatic clocks(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic ring_clocks(int count);
    repeat (count) @(posedge ring_clk);
  endtask

  function automatic logic [39:0] random_address(logic [7:0] tag = 8'h00);
    return {tag, 28'($urandom), 4'h0};
  endfunction

  function automatic bit masters_idle();
    for (int port = 0; port < PORTS; port++)
      if (masters[port].busy())
        return 0;
    return arvalid == 0 && awvalid == 0 && wvalid == 0;
  endfunction

  task automatic wait_quiet(int timeout = 20000);
    int waited = 0;
    while (waited < timeout) begin
      if (masters_idle() && model.quiet() && noc.reads_open == 0 && noc.writes_open == 0)
        break;
      @(posedge clk);
      waited++;
    end
    if (waited >= timeout)
      fail({"traffic did not complete:", model.open_summary()});
    clocks(4);
  endtask

  task automatic wait_reads_issued(int count, int timeout = 2000);
    int waited = 0;
    while (model.reads_issued < count && waited < timeout) begin
      @(posedge clk);
      waited++;
    end
    if (model.reads_issued < count)
      fail($sformatf("only %0d of %0d reads reached dn_ar", model.reads_issued, count));
  endtask

  // A call to one of our own functions placed directly in the arguments of
  // new comes through as 0 in the simulator, so such values go through
  // variables first
  task automatic queue_random_read(int port, logic [7:0] tag = 8'h00);
    marb_axi_item item = new();
    item.id = 6'($urandom_range(0, traffic_id_count - 1));
    item.address = random_address(tag);
    item.len = 8'($urandom_range(0, 7));
    item.qos = 4'($urandom);
    item.delay = random_range(0, traffic_max_delay);
    item.randomize_fields();
    if (traffic_odd_len && chance(5))
      item.len[7:3] = 5'($urandom);
    masters[port].reads.push_back(item);
  endtask

  task automatic queue_random_write(int port, logic [7:0] tag = 8'h00);
    int beats = random_range(1, 8);
    int delay = random_range(0, traffic_max_delay);
    int gap = chance(20) ? random_range(1, 3) : 0;
    marb_axi_item item = new();
    marb_w_burst burst = new(beats, delay, gap);
    item.id = 6'($urandom_range(0, traffic_id_count - 1));
    item.address = random_address(tag);
    item.len = 8'(beats - 1);
    item.qos = 4'($urandom);
    item.delay = random_range(0, traffic_max_delay);
    item.randomize_fields();
    masters[port].writes.push_back(item);
    masters[port].bursts.push_back(burst);
  endtask

  task automatic traffic_feeder();
    traffic_done = 0;
    while (traffic_on) begin
      for (int port = 0; port < PORTS; port++) begin
        if (traffic_read_ports[port] && masters[port].reads.size() < 3 && chance(traffic_read_percent))
          queue_random_read(port);
        if (traffic_write_ports[port] && masters[port].writes.size() < 2 && chance(traffic_write_percent))
          queue_random_write(port);
        if (traffic_fill_random && chance(1))
          masters[port].fill = 4'($urandom);
      end
      @(posedge clk);
    end
    traffic_done = 1;
  endtask

  task automatic start_traffic();
    traffic_on = 1;
    fork
      traffic_feeder();
    join_none
  endtask

  task automatic stop_traffic();
    traffic_on = 0;
    while (!traffic_done)
      @(posedge clk);
  endtask

  task automatic set_ready(int rready_percent, int bready_percent);
    for (int port = 0; port < PORTS; port++) begin
      masters[port].rready_percent = rready_percent;
      masters[port].bready_percent = bready_percent;
    end
  endtask

  task automatic set_fills(logic [3:0] display_fill, logic [3:0] camera_fill);
    for (int port = 0; port < PORTS; port++)
      masters[port].fill = is_display(port) ? display_fill : camera_fill;
  endtask

  // Ring access

  task automatic ring_transfer(marb_ring_frame request, output marb_ring_frame response, input int timeout = 400);
    int waited = 0;
    response = null;
    ring.received.delete();
    ring.to_send.push_back(request);
    while (ring.received.size() == 0 && waited < timeout) begin
      @(posedge ring_clk);
      waited++;
    end
    if (ring.received.size() > 0)
      response = ring.received.pop_front();
  endtask

  // One access addressed to the station, with the core out of reset
  task automatic ring_access(bit write, logic [7:0] address, logic [15:0] data, output logic [1:0] status,
                             output logic [15:0] read_data, input bit check_data = 1);
    marb_ring_frame request = marb_ring_frame::request(write, address, data, 4'd0, 2'($urandom));
    marb_ring_frame response;
    logic [1:0] expected = model.registers.status(write, address);
    string problem;
    if (write && expected == STATUS_DONE)
      model.register_write_begin(address, data);
    ring_transfer(request, response);
    if (response == null) begin
      fail($sformatf("no ring response to %s", request.image()));
      if (write && expected == STATUS_DONE)
        model.register_write_end(address, data, 0);
      status = 2'bxx;
      read_data = 16'hxxxx;
      return;
    end
    status = response.status();
    read_data = response.data();
    if (write && expected == STATUS_DONE)
      model.register_write_end(address, data, status == STATUS_DONE);
    if (!check_data && !write && status == expected)
      return;
    problem = ring_response_error(request, response, expected, model.register_value(address));
    if (problem != "")
      fail(problem);
  endtask

  task automatic ring_write(logic [7:0] address, logic [15:0] data);
    logic [1:0] status;
    logic [15:0] read_data;
    ring_access(1, address, data, status, read_data);
  endtask

  task automatic ring_read(logic [7:0] address, output logic [15:0] read_data, input bit check_data = 1);
    logic [1:0] status;
    ring_access(0, address, 16'($urandom), status, read_data, check_data);
  endtask

  task automatic ring_check(logic [7:0] address);
    logic [15:0] read_data;
    ring_read(address, read_data);
  endtask

  // A frame for a later station, or a response, is passed on and not performed
  task automatic ring_pass_check(marb_ring_frame frame);
    marb_ring_frame response;
    marb_ring_frame expected = ring_passed_on(frame);
    ring_transfer(frame, response);
    if (response == null)
      fail($sformatf("ring frame %s was not passed on", frame.image()));
    else if (!response.same(expected))
      fail($sformatf("ring frame %s passed on as %s, expected %s", frame.image(), response.image(), expected.image()));
  endtask

  task automatic check_class_counts();
    for (int class_index = 0; class_index < CLASSES; class_index++)
      ring_check(class_count_address(class_index));
  endtask

  task automatic ring_feeder();
    ring_traffic_done = 0;
    while (ring_traffic_on) begin
      int port = random_range(0, PORTS - 1);
      int choice = random_range(0, 99);
      logic [15:0] read_data;
      if (choice < 25)
        ring_write(chance(50) ? prio_lo_address(port) : prio_hi_address(port), 16'($urandom));
      else if (choice < 40)
        ring_write(pressure_address(port), 16'($urandom));
      else if (choice < 60)
        ring_check(8'($urandom_range(0, 3)) + prio_lo_address(port));
      else if (choice < 70)
        ring_check(8'h00);
      else if (choice < 80)
        ring_read(class_count_address(random_range(0, 2)), read_data, 0);
      else if (choice < 90)
        ring_pass_check(marb_ring_frame::request(chance(50), 8'($urandom), 16'($urandom), 4'(random_range(1, 15)),
                                                 2'($urandom)));
      else begin
        marb_ring_frame response_frame = new(8'h80 | 8'($urandom), 8'($urandom), 8'($urandom), 8'($urandom));
        ring_pass_check(response_frame);
      end
      ring_clocks(random_range(0, 20));
    end
    ring_traffic_done = 1;
  endtask

  // Resets

  realtime clk_rise_time = 0.0;
  realtime ring_clk_rise_time = 0.0;

  always @(posedge clk)
    clk_rise_time = $realtime;

  always @(posedge ring_clk)
    ring_clk_rise_time = $realtime;

  // A reset pin that moves in the same time step as a clock edge leaves it
  // open which came first, so every reset edge is kept 30 ps clear of both clocks
  function automatic bit near_clock_edge();
    real since_clk = $realtime - clk_rise_time;
    real since_ring = $realtime - ring_clk_rise_time;
    return since_clk < 0.03 || clk_period_ns - since_clk < 0.03 || since_ring < 0.03
        || RING_PERIOD_NS - since_ring < 0.03;
  endfunction

  task automatic clear_of_edges();
    while (near_clock_edge())
      #0.01;
  endtask

  task automatic core_reset(int cycles = CORE_RESET_CYCLES);
    clear_of_edges();
    rst_n = 1'b0;
    #(real'(cycles) * clk_period_ns);
    clear_of_edges();
    rst_n = 1'b1;
  endtask

  task automatic ring_reset(int cycles = RING_RESET_CYCLES);
    clear_of_edges();
    ring_rst_n = 1'b0;
    #(real'(cycles) * RING_PERIOD_NS);
    clear_of_edges();
    ring_rst_n = 1'b1;
  endtask

  // A point between clock edges, never on one
  task automatic random_phase();
    #(clk_period_ns * real'(random_range(50, 950)) / 1000.0);
  endtask

  task automatic finish_test();
    wait_quiet();
    if (ring_rst_n && rst_n)
      check_class_counts();
    $display("%s: %0d reads and %0d writes downstream, %0d requests and %0d R beats checked against their latency limits, %0d grants against the arbitration rules",
             test_name, model.reads_issued, model.writes_issued, model.latency_checks, model.read_latency_checks,
             model.arbitration_checks);
    $display("%s: %0d ring accesses (%0d with a core reset), longest %0d ring_clk edges, %0d frames passed on",
             test_name, ring.accesses, ring.accesses_with_reset, ring.access_longest, ring.passes);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in %s", errors, test_name);
    $finish;
  endtask

  // Requests into an idle block, each checked against the 5-cycle limit
  task automatic idle_requests(int count, bit reads, bit writes);
    int checks_before = model.latency_checks;
    int ar_ready = noc.ar_ready_percent;
    int aw_ready = noc.aw_ready_percent;
    noc.ar_ready_percent = 100;
    noc.aw_ready_percent = 100;
    for (int index = 0; index < count; index++) begin
      int port = random_range(0, PORTS - 1);
      int beats = random_range(1, 8);
      int waited = 0;
      while (!(model.idle() && masters_idle()) && waited < 2000) begin
        @(posedge clk);
        waited++;
      end
      clocks(24);
      if (writes && (!reads || chance(50)))
        masters[port].write(6'($urandom), random_address(), beats, 4'($urandom), beats + 3);
      else
        masters[port].read(6'($urandom), random_address(), beats, 4'($urandom));
      clocks(12);
    end
    wait_quiet();
    noc.ar_ready_percent = ar_ready;
    noc.aw_ready_percent = aw_ready;
    if (model.latency_checks == checks_before)
      fail("no request found the block idle, so the 5-cycle limit went unchecked");
  endtask

  bit feeder_on = 1'b0;
  bit feeder_done = 1'b1;

  // Keeps one port's AR queue busy with reads of one ID and address tag
  task automatic read_feeder(int port, logic [5:0] id, logic [7:0] tag, int beats);
    feeder_done = 0;
    while (feeder_on) begin
      if (masters[port].reads.size() < 2)
        masters[port].read(id, random_address(tag), beats, 4'($urandom));
      @(posedge clk);
    end
    feeder_done = 1;
  endtask

  task automatic stop_feeder();
    feeder_on = 0;
    while (!feeder_done)
      @(posedge clk);
  endtask

  task automatic noc_ordered(int latency);
    noc.defaults();
    noc.read_random_order = 0;
    noc.read_interleave = 0;
    noc.read_latency_min = latency;
    noc.read_latency_max = latency;
  endtask

  // Reads of one port held by the NoC, then returned whole in the given order
  task automatic order_case(int port, int ids[$], int beats, int release_order[$], logic [7:0] tag_base,
                            int checked_beats);
    int issued = model.reads_issued;
    int checks = model.read_latency_checks;
    foreach (ids[index])
      noc.hold(tag_base + 8'(index));
    foreach (ids[index])
      masters[port].read(6'(ids[index]), random_address(tag_base + 8'(index)), beats, 4'($urandom));
    wait_reads_issued(issued + ids.size());
    clocks(4);
    foreach (release_order[index])
      noc.release_tag(tag_base + 8'(release_order[index]));
    wait_quiet();
    if (model.read_latency_checks - checks < checked_beats)
      fail($sformatf("%s order case: %0d beats met the 6-cycle check, expected %0d", port_name(port),
                     model.read_latency_checks - checks, checked_beats));
  endtask

  task automatic wait_slots_in_use(int port_mask, int count, int timeout = 1000);
    int waited = 0;
    bit done = 0;
    while (!done && waited < timeout) begin
      done = 1;
      for (int port = 0; port < PORTS; port++)
        if (port_mask[port] && model.ports[port].slots_in_use() != count)
          done = 0;
      if (!done) begin
        @(posedge clk);
        waited++;
      end
    end
    if (!done)
      fail($sformatf("reorder slots in use did not settle at %0d", count));
  endtask

  int slot_pairs_covered = 0;

  // Same-ID order between the two slots of each pair, on all six ports at
  // once. The older read of each pair and a filler in its partner's slot are
  // granted in slot order and held. The fillers then return, the younger
  // reads take the freed slots, and their beats arrive while the older reads
  // are still held by the NoC. Every ID is inverted by the given mask.
  task automatic slot_pair_batch(int older_slot[8], int younger_slot[8], logic [7:0] tag_base, logic [5:0] flip);
    int pair_of[SLOTS];
    bit is_older[SLOTS];
    int issued = model.reads_issued;
    foreach (older_slot[pair]) begin
      pair_of[older_slot[pair]] = pair;
      is_older[older_slot[pair]] = 1;
      pair_of[younger_slot[pair]] = pair;
      is_older[younger_slot[pair]] = 0;
    end
    for (int port = 0; port < PORTS; port++) begin
      noc.hold(tag_base + 8'(2 * port));
      noc.hold(tag_base + 8'(2 * port + 1));
    end
    for (int slot = 0; slot < SLOTS; slot++)
      for (int port = 0; port < PORTS; port++)
        if (is_older[slot])
          masters[port].read(6'(pair_of[slot]) ^ flip, random_address(tag_base + 8'(2 * port)), 1, 4'($urandom));
        else
          masters[port].read(6'(8 + pair_of[slot]) ^ flip, random_address(tag_base + 8'(2 * port + 1)), 1,
                             4'($urandom));
    wait_reads_issued(issued + PORTS * SLOTS);

    // fillers out, younger reads in
    for (int port = 0; port < PORTS; port++)
      noc.release_tag(tag_base + 8'(2 * port + 1));
    wait_slots_in_use(6'h3F, SLOTS / 2);
    clocks(16);
    issued = model.reads_issued;
    for (int slot = 0; slot < SLOTS; slot++)
      if (!is_older[slot])
        for (int port = 0; port < PORTS; port++)
          masters[port].read(6'(pair_of[slot]) ^ flip, random_address(), 1, 4'($urandom));
    wait_reads_issued(issued + PORTS * SLOTS / 2);
    clocks(24);

    for (int port = 0; port < PORTS; port++)
      foreach (older_slot[pair]) begin
        marb_read older = model.ports[port].slot_read[older_slot[pair]];
        marb_read younger = model.ports[port].slot_read[younger_slot[pair]];
        if (older == null) begin
        end else if (younger == null) begin
        end else if (older.id == (6'(pair) ^ flip) && younger.id == (6'(pair) ^ flip) && younger.data.size() > 0)
          slot_pairs_covered++;
      end
    for (int port = 0; port < PORTS; port++)
      noc.release_tag(tag_base + 8'(2 * port));
    wait_quiet();
  endtask

  // Every ordered pair of slots, by the circle method over 15 rounds in both
  // directions. The second pass inverts every ID, so each ID bit meets the
  // same-ID compare of each pair at both values.
  task automatic slot_pairs();
    int first[8];
    int second[8];
    noc_ordered(2);
    slot_pairs_covered = 0;
    for (int pass = 0; pass < 2; pass++)
      for (int direction = 0; direction < 2; direction++)
        for (int round = 0; round < SLOTS - 1; round++) begin
          first[0] = SLOTS - 1;
          second[0] = round;
          for (int step = 1; step < SLOTS / 2; step++) begin
            first[step] = (round + step) % (SLOTS - 1);
            second[step] = (round + SLOTS - 1 - step) % (SLOTS - 1);
          end
          if (direction == 0)
            slot_pair_batch(first, second, 8'h40, pass ? 6'h3F : 6'h00);
          else
            slot_pair_batch(second, first, 8'h40, pass ? 6'h3F : 6'h00);
        end
    $display("order: same-ID order checked on %0d of %0d ordered slot pairs over the six ports, IDs and inverses",
             slot_pairs_covered, 2 * PORTS * SLOTS * (SLOTS - 1));
  endtask

  int hold_slots_covered = 0;

  // A fresh stream of ID 3 every cycle while the read of ID 2 in the given
  // slot has a due backlog. A filler holds that slot until the rest are
  // taken, so the backlog read is the last one granted into it.
  task automatic hold_case(int port, int backlog_slot);
    int first_slot = (backlog_slot == 0) ? 1 : 0;
    int issued;
    int certain = model.ports[port].hold_certain_cycles;
    int waited;
    marb_read backlog;
    noc_ordered(1);
    noc.hold(8'hC1);
    noc.hold(8'hC2);
    noc.hold(8'hC3);
    noc.hold(8'hC4);
    issued = model.reads_issued;
    for (int slot = 0; slot < SLOTS; slot++)
      if (slot == backlog_slot)
        masters[port].read(6'd5, random_address(8'hC4), 1);
      else if (slot == first_slot)
        masters[port].read(6'd2, random_address(8'hC1), 8);
      else
        masters[port].read(6'd3, random_address(8'hC3), 8);
    wait_reads_issued(issued + SLOTS);
    noc.release_tag(8'hC4);
    wait_slots_in_use(6'(1) << port, SLOTS - 1);
    clocks(16);
    issued = model.reads_issued;
    masters[port].read(6'd2, random_address(8'hC2), 8);
    wait_reads_issued(issued + 1);
    backlog = model.ports[port].slot_read[backlog_slot];
    if (backlog == null) begin
    end else if (backlog.id == 6'd2)
      hold_slots_covered++;

    feeder_on = 1;
    fork
      read_feeder(port, 6'd3, 8'h00, 8);
    join_none
    clocks(4);
    noc.release_tag(8'hC2);
    noc.release_tag(8'hC1);
    noc.release_tag(8'hC3);
    waited = 0;
    while (model.ports[port].reads_by_id[2].size() > 0 && waited < 3000) begin
      @(posedge clk);
      waited++;
    end
    if (model.ports[port].reads_by_id[2].size() > 0)
      fail($sformatf("%s backlog of ID 2 in slot %0d never drained behind a fresh stream of ID 3", port_name(port),
                     backlog_slot));
    if (model.ports[port].hold_certain_cycles == certain)
      fail($sformatf("%s backlog of ID 2 in slot %0d never waited the 40 cycles that make read hold certain",
                     port_name(port), backlog_slot));
    stop_feeder();
    wait_quiet();
  endtask

  int rotation_pointer = -1;

  // Requests queued while class 0 is stopped, then released at once. The
  // grants must come by falling priority, and with every age saturated, in
  // rotation among equal priorities.
  task automatic blocked_round(int reads_per_port, int writes_per_port, logic [3:0] fills[PORTS], bit exact);
    int levels[PORTS];
    int remaining[QUEUES];
    int last_read = PRIORITY_URGENT + 1;
    int last_write = PRIORITY_URGENT + 1;
    int waited = 0;
    ring_write(class_limit_address(0), 16'h0000);
    for (int port = 0; port < PORTS; port++) begin
      for (int index = 0; index < reads_per_port; index++)
        masters[port].read(6'($urandom_range(0, 3)), random_address(), random_range(1, 4), 4'($urandom));
      for (int index = 0; index < writes_per_port; index++)
        masters[port].write(6'($urandom_range(0, 3)), random_address(), random_range(1, 4), 4'($urandom), 12);
    end
    while (!masters_idle() && waited < 1000) begin
      @(posedge clk);
      waited++;
    end
    if (!masters_idle())
      fail("requests not taken while class 0 was stopped");
    for (int port = 0; port < PORTS; port++) begin
      masters[port].fill = fills[port];
      levels[port] = model.registers.priority_of(port, fills[port]);
    end
    clocks(100);
    model.grant_log.delete();
    model.log_grants = 1;
    ring_write(class_limit_address(0), 16'h00FF);
    wait_quiet();
    model.log_grants = 0;
    if (model.grant_log.size() != PORTS * (reads_per_port + writes_per_port))
      fail($sformatf("blocked round: %0d grants, expected %0d", model.grant_log.size(),
                     PORTS * (reads_per_port + writes_per_port)));
    foreach (model.grant_log[index]) begin
      marb_request grant = model.grant_log[index];
      int level = levels[grant.port];
      if (grant.write ? level > last_write : level > last_read)
        fail($sformatf("%s at priority %0d granted after a request at priority %0d (fill levels %p)", grant.image(),
                       level, grant.write ? last_write : last_read, fills));
      if (grant.write)
        last_write = level;
      else
        last_read = level;
      remaining[grant.queue()]++;
    end
    if (!exact || writes_per_port > 0) begin
      rotation_pointer = -1;
      return;
    end
    foreach (model.grant_log[index]) begin
      marb_request grant = model.grant_log[index];
      int best = -1;
      int expected = -1;
      for (int queue = 0; queue < QUEUES; queue++)
        if (remaining[queue] > 0 && levels[queue / 2] > best)
          best = levels[queue / 2];
      if (rotation_pointer < 0) begin
        expected = grant.queue();
      end else begin
        for (int step = 0; step < QUEUES; step++) begin
          int queue = (rotation_pointer + step) % QUEUES;
          if (remaining[queue] > 0 && levels[queue / 2] == best) begin
            expected = queue;
            break;
          end
        end
      end
      if (levels[grant.port] != best || grant.queue() != expected)
        fail($sformatf("grant %0d of the round went to %s (priority %0d), expected %s (priority %0d, pointer at queue %0d)",
                       index, queue_name(grant.queue()), levels[grant.port], expected >= 0 ? queue_name(expected) : "?",
                       best, rotation_pointer));
      remaining[grant.queue()]--;
      rotation_pointer = (grant.queue() + 1) % QUEUES;
    end
  endtask

  task automatic all_queues_class(logic [15:0] value);
    for (int port = 0; port < PORTS; port++)
      ring_write(queue_class_address(port), value);
  endtask

  task automatic restore_registers();
    for (int port = 0; port < PORTS; port++) begin
      ring_write(prio_lo_address(port), 16'h0000);
      ring_write(prio_hi_address(port), 16'h0000);
      ring_write(pressure_address(port), is_display(port) ? 16'h0F12 : 16'h0F1E);
      ring_write(queue_class_address(port), is_display(port) ? 16'h0000 : 16'h0012);
    end
    for (int class_index = 0; class_index < CLASSES; class_index++)
      ring_write(class_limit_address(class_index), 16'h00FF);
  endtask

  // Tests

  task automatic test_traffic();
    noc.ar_ready_percent = 70;
    noc.aw_ready_percent = 70;
    noc.w_ready_percent = 70;
    noc.read_latency_min = 0;
    noc.read_latency_max = 40;
    noc.read_error_percent = 10;
    noc.write_error_percent = 10;
    set_ready(70, 70);
    traffic_fill_random = 1;
    traffic_odd_len = 1;
    ring_write(class_limit_address(1), 16'd5);
    ring_write(class_limit_address(2), 16'd40);
    start_traffic();
    ring_traffic_on = 1;
    fork
      ring_feeder();
    join_none
    clocks(10000);
    ring_traffic_on = 0;
    while (!ring_traffic_done)
      @(posedge clk);
    stop_traffic();
    set_ready(100, 100);
    wait_quiet();
    for (int port = 0; port < PORTS; port++)
      for (int offset = 0; offset < 4; offset++)
        ring_check(prio_lo_address(port) + 8'(offset));
    noc.defaults();
    idle_requests(12, 1, 1);
  endtask

  task automatic test_order();
    int ids[$];
    int release_order[$];
    int issued;
    int waited;
    noc_ordered(2);
    set_ready(100, 100);

    // dsp0: A and B with ID 1, C with ID 2, returned B, A, C
    ids = '{1, 1, 2};
    release_order = '{1, 0, 2};
    order_case(0, ids, 8, release_order, 8'hA0, 16);
    ids = '{7, 7, 3};
    order_case(4, ids, 8, release_order, 8'hA4, 16);

    // single-beat reads returned B, A, C on consecutive edges
    ids = '{1, 1, 0};
    order_case(1, ids, 1, release_order, 8'hA8, 2);

    // single-beat reads returned A, B, C back to back
    release_order = '{0, 1, 2};
    order_case(2, ids, 1, release_order, 8'hAC, 3);
    order_case(5, ids, 2, release_order, 8'hB0, 6);

    // two reads of one ID returned in reverse order
    ids = '{5, 5};
    release_order = '{1, 0};
    order_case(3, ids, 8, release_order, 8'hB4, 8);
    order_case(0, ids, 1, release_order, 8'hB8, 1);

    // rready low for one cycle in a burst
    noc_ordered(0);
    for (int id = 1; id <= 3; id++)
      masters[2].read(6'(id), random_address(), 8, 4'($urandom));
    waited = 0;
    while (!rvalid[2] && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    clocks(3);
    masters[2].rready_force_low = 1;
    @(posedge clk);
    masters[2].rready_force_low = 0;
    wait_quiet();

    // each read answered one cycle after its AR handshake
    for (int index = 0; index < 24; index++)
      masters[index % PORTS].read(6'($urandom_range(0, 3)), random_address(), random_range(1, 8), 4'($urandom),
                                  random_range(0, 3));
    wait_quiet();

    // rready held low with beats due: a stalled return is not backlog wait,
    // so the port's reads are still granted while it has free slots
    noc_ordered(1);
    masters[3].rready_force_low = 1;
    issued = model.reads_issued;
    for (int id = 0; id < 4; id++)
      masters[3].read(6'(id), random_address(), 8, 4'($urandom));
    wait_reads_issued(issued + 4);
    clocks(60);
    for (int id = 0; id < 2; id++)
      masters[3].read(6'(id), random_address(), 8, 4'($urandom));
    clocks(100);
    if (model.reads_issued != issued + 6)
      fail($sformatf("cam1 granted %0d of 6 reads with rready held low and 12 slots free, expected all 6",
                     model.reads_issued - issued));
    masters[3].rready_force_low = 0;
    wait_quiet();

    // A fresh stream of ID 3 every cycle while ID 2 has a due backlog: the
    // port must go into read hold, and the backlog must drain
    noc_ordered(1);
    issued = model.reads_issued;
    noc.hold(8'hC1);
    noc.hold(8'hC2);
    noc.hold(8'hC3);
    masters[0].read(6'd2, random_address(8'hC1), 8);
    masters[0].read(6'd2, random_address(8'hC2), 8);
    for (int index = 0; index < 14; index++)
      masters[0].read(6'd3, random_address(8'hC3), 8);
    wait_reads_issued(issued + 16);
    feeder_on = 1;
    fork
      read_feeder(0, 6'd3, 8'h00, 8);
    join_none
    clocks(4);
    noc.release_tag(8'hC2);
    noc.release_tag(8'hC1);
    noc.release_tag(8'hC3);
    waited = 0;
    while (model.ports[0].reads_by_id[2].size() > 0 && waited < 3000) begin
      @(posedge clk);
      waited++;
    end
    if (model.ports[0].reads_by_id[2].size() > 0)
      fail("dsp0 backlog of ID 2 never drained behind a fresh stream of ID 3");
    if (model.ports[0].hold_certain_cycles == 0)
      fail($sformatf("dsp0 backlog of ID 2 waited at most %0d cycles, under the 40 that make read hold certain",
                     model.ports[0].longest_due_wait));
    stop_feeder();
    wait_quiet();

    // the same with the backlog read in each slot of cam1
    hold_slots_covered = 0;
    for (int slot = 0; slot < SLOTS; slot++)
      hold_case(3, slot);
    $display("order: read hold taken with the backlog in %0d of %0d cam1 slots", hold_slots_covered, SLOTS);

    // two reads of one ID in every ordered pair of slots
    slot_pairs();

    // random return order, interleaved, on every port
    noc.defaults();
    noc.read_latency_min = 0;
    noc.read_latency_max = 30;
    noc.read_error_percent = 5;
    traffic_write_ports = 0;
    traffic_id_count = 4;
    traffic_read_percent = 40;
    start_traffic();
    clocks(2000);
    set_ready(70, 100);
    clocks(1500);
    stop_traffic();
    set_ready(100, 100);
    wait_quiet();
  endtask

  // R beats of one ID and downstream reads of one port, for the read hold runs
  int watch_port = -1;
  logic [5:0] watch_id = 6'd0;
  longint watch_beats[$];
  longint watch_reads[$];
  logic [7:0] watch_tag = 8'h00;
  logic [8:0] watch_tag_arid = 9'h000;
  longint watch_tag_dn_r = -1;

  always @(posedge clk) begin
    if (watch_port >= 0) begin
      if (rvalid[watch_port] && rready[watch_port] && rid[watch_port] == watch_id)
        watch_beats.push_back(cycle);
      if (dn_arvalid && dn_arready && int'(dn_arid[8:6]) == watch_port) begin
        watch_reads.push_back(cycle);
        if (dn_araddr[39:32] == watch_tag)
          watch_tag_arid = dn_arid;
      end
      if (dn_rvalid && dn_rready && dn_rid == watch_tag_arid && watch_tag_dn_r < 0)
        watch_tag_dn_r = cycle;
    end
  end

  task automatic watch(int port, logic [5:0] id, logic [7:0] tag = 8'h00);
    watch_beats.delete();
    watch_reads.delete();
    watch_id = id;
    watch_tag = tag;
    // no port 7, so no read matches until the tag is seen
    watch_tag_arid = 9'h1FF;
    watch_tag_dn_r = -1;
    watch_port = port;
  endtask

  function automatic int reads_between(longint first, longint last);
    int count = 0;
    foreach (watch_reads[index])
      if (watch_reads[index] >= first && watch_reads[index] <= last)
        count++;
    return count;
  endfunction

  // A fresh stream of ID 2 on one port, returned in order 20 cycles after
  // dn_ar, keeps a beat of the port on dn_r in every cycle. Of two reads of
  // ID 1 the NoC returns the younger first, so once the older one has left
  // the younger is a due backlog that loses the read port to the stream and
  // takes read hold. From 40 cycles after it became due until its last beat
  // has left, no read of the port may reach dn_ar.
  task automatic read_hold_case(int port);
    int waited = 0;
    longint due_at;
    longint certain_at;
    longint first_at;
    longint last_at;
    longint stopped_at = -1;
    longint resumed_at = -1;
    int granted;
    set_ready(100, 100);
    noc_ordered(20);
    watch(port, 6'd1, 8'hD2);
    feeder_on = 1;
    fork
      read_feeder(port, 6'd2, 8'h00, 8);
    join_none
    clocks(60);

    noc.hold(8'hD1);
    masters[port].read(6'd1, random_address(8'hD1), 8, 4'($urandom));
    masters[port].read(6'd1, random_address(8'hD2), 8, 4'($urandom));
    while (watch_tag_dn_r < 0 && waited < 1000) begin
      @(posedge clk);
      waited++;
    end
    if (watch_tag_dn_r < 0)
      fail($sformatf("read_hold: the younger %s read of ID 1 never reached dn_r", port_name(port)));
    noc.release_tag(8'hD1);

    waited = 0;
    while (watch_beats.size() < 16 && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    clocks(40);
    stop_feeder();
    watch_port = -1;
    if (watch_beats.size() < 16) begin
      fail($sformatf("read_hold: %0d of the 16 %s beats of ID 1 left upstream; the backlog never drained",
                     watch_beats.size(), port_name(port)));
      wait_quiet();
      return;
    end

    // the older read's last beat makes the younger read due
    due_at = watch_beats[7];
    certain_at = due_at + 40;
    first_at = watch_beats[8];
    last_at = watch_beats[15];
    foreach (watch_reads[index]) begin
      if (watch_reads[index] < certain_at)
        stopped_at = watch_reads[index];
      if (resumed_at < 0 && watch_reads[index] > last_at)
        resumed_at = watch_reads[index];
    end
    granted = reads_between(certain_at, last_at - 1);
    $display("read_hold: %s backlog due at %0d, reads until %0d, backlog out at %0d to %0d, reads again at %0d",
             port_name(port), due_at, stopped_at, first_at, last_at, resumed_at);
    if (first_at - due_at <= 40)
      fail($sformatf("read_hold: the %s backlog waited %0d cycles, under the 40 that make read hold certain",
                     port_name(port), first_at - due_at));
    if (granted > 0)
      fail($sformatf("read_hold: %0d %s reads reached dn_ar at cycles %0d to %0d with backlog due, expected none",
                     granted, port_name(port), certain_at, last_at - 1));
    if (resumed_at < 0 || resumed_at > last_at + 16)
      fail($sformatf("read_hold: no %s read on dn_ar within 16 cycles of the backlog's last beat at cycle %0d",
                     port_name(port), last_at));
    wait_quiet();
  endtask

  task automatic test_read_hold();
    for (int port = 0; port < PORTS; port++)
      read_hold_case(port);
  endtask

  // A port holds rready low while it issues 16 eight-beat reads of distinct
  // IDs, one every 30 cycles, which the NoC returns after 5 cycles. The
  // stall is not backlog wait, so every read must be granted until the 16
  // reorder slots are taken, and no further read after that.
  task automatic rready_stall_case(int port);
    int granted;
    set_ready(100, 100);
    noc_ordered(5);
    masters[port].rready_force_low = 1;
    clocks(4);
    watch(port, 6'd0);
    for (int id = 0; id < SLOTS; id++) begin
      masters[port].read(6'(id), random_address(), 8, 4'($urandom));
      clocks(30);
    end
    clocks(60);
    granted = watch_reads.size();
    if (granted != SLOTS)
      fail($sformatf("rready_stall: %0d of %0d %s reads reached dn_ar with rready held low, expected all %0d",
                     granted, SLOTS, port_name(port), SLOTS));

    // every slot taken
    masters[port].read(6'(SLOTS), random_address(), 8, 4'($urandom));
    clocks(100);
    if (granted == SLOTS && watch_reads.size() > granted)
      fail($sformatf("rready_stall: a %s read reached dn_ar at cycle %0d with all %0d reorder slots taken",
                     port_name(port), watch_reads[granted], granted));
    masters[port].rready_force_low = 0;
    wait_quiet();
    watch_port = -1;
    if (watch_reads.size() != SLOTS + 1)
      fail($sformatf("rready_stall: %0d of %0d %s reads reached dn_ar once rready rose", watch_reads.size(),
                     SLOTS + 1, port_name(port)));
  endtask

  task automatic test_rready_stall();
    for (int port = 0; port < PORTS; port++)
      rready_stall_case(port);
  endtask

  task automatic test_priority();
    logic [3:0] fills[PORTS];
    set_ready(100, 100);
    model.arbitration_check = 1;
    all_queues_class(16'h0000);

    // table lookups at every fill level, pressure off
    for (int port = 0; port < PORTS; port++) begin
      ring_write(prio_lo_address(port), 16'($urandom));
      ring_write(prio_hi_address(port), 16'($urandom));
      ring_write(pressure_address(port), is_display(port) ? 16'h0F02 : 16'h0F0E);
    end
    for (int round = 0; round < 16; round++) begin
      for (int port = 0; port < PORTS; port++)
        fills[port] = 4'((round + 3 * port) % 16);
      blocked_round(2, 0, fills, 1);
    end

    // pressure at and on both sides of each threshold
    for (int port = 0; port < PORTS; port++) begin
      ring_write(prio_lo_address(port), (port % 2) ? 16'hFFFF : 16'($urandom));
      ring_write(prio_hi_address(port), (port % 2) ? 16'hFFFF : 16'($urandom));
    end
    for (int round = 0; round < 6; round++) begin
      for (int port = 0; port < PORTS; port++) begin
        logic [3:0] threshold = 4'(random_range(1, 14));
        int side = (round + port) % 3;
        ring_write(pressure_address(port), {4'h0, 4'($urandom), 3'b000, 1'b1, threshold});
        if (side == 0)
          fills[port] = threshold;
        else if (side == 1)
          fills[port] = is_display(port) ? threshold + 4'd1 : threshold - 4'd1;
        else
          fills[port] = is_display(port) ? threshold - 4'd1 : threshold + 4'd1;
      end
      blocked_round(2, round % 2, fills, 1);
    end

    // enable off in the danger zone: no pressure
    for (int port = 0; port < PORTS; port++) begin
      ring_write(pressure_address(port), is_display(port) ? 16'h0F08 : 16'h0F04);
      fills[port] = is_display(port) ? 4'd2 : 4'd12;
    end
    blocked_round(2, 1, fills, 1);

    restore_registers();
    set_fills(4'd8, 4'd4);
    idle_requests(8, 1, 1);
  endtask

  // With the downstream channel stopped and its issue credits taken by
  // fillers, two requests of one queue and one of another port wait, taken
  // in the order first, middle, second. Once the channel runs, the first
  // leaves, and the middle request, older than the second, must go next.
  task automatic pop_age_case(int port, int other, bit write);
    int filler_ports[2];
    int count = 0;
    int position[3] = '{-1, -1, -1};
    marb_request first;
    marb_request middle;
    marb_request second;
    for (int candidate = 0; candidate < PORTS; candidate++)
      if (candidate != port && candidate != other && count < 2)
        filler_ports[count++] = candidate;
    if (write)
      noc.aw_ready_percent = 0;
    else
      noc.ar_ready_percent = 0;
    foreach (filler_ports[index])
      for (int filler = 0; filler < 4; filler++)
        if (write)
          masters[filler_ports[index]].write(6'(filler), random_address(), 1, 4'($urandom));
        else
          masters[filler_ports[index]].read(6'(filler), random_address(), 1, 4'($urandom));
    clocks(60);

    if (write) begin
      masters[port].write(6'd1, random_address(), 1, 4'($urandom));
      masters[port].write(6'd2, random_address(), 1, 4'($urandom), 16);
      masters[other].write(6'd3, random_address(), 1, 4'($urandom), 8);
    end else begin
      masters[port].read(6'd1, random_address(), 1, 4'($urandom));
      masters[port].read(6'd2, random_address(), 1, 4'($urandom), 16);
      masters[other].read(6'd3, random_address(), 1, 4'($urandom), 8);
    end
    clocks(30);
    if (write && model.ports[port].aw_waiting.size() == 2 && model.ports[other].aw_waiting.size() == 1) begin
      first = model.ports[port].aw_waiting[0];
      second = model.ports[port].aw_waiting[1];
      middle = model.ports[other].aw_waiting[0];
    end else if (!write && model.ports[port].ar_waiting.size() == 2 && model.ports[other].ar_waiting.size() == 1) begin
      first = model.ports[port].ar_waiting[0];
      second = model.ports[port].ar_waiting[1];
      middle = model.ports[other].ar_waiting[0];
    end else begin
      fail($sformatf("%s and %s requests not all waiting with the downstream %s channel stopped",
                     queue_name(2 * port + int'(write)), queue_name(2 * other + int'(write)), write ? "AW" : "AR"));
    end

    model.grant_log.delete();
    model.log_grants = 1;
    noc.ar_ready_percent = 100;
    noc.aw_ready_percent = 100;
    wait_quiet();
    model.log_grants = 0;
    foreach (model.grant_log[index])
      if (model.grant_log[index] == first)
        position[0] = index;
      else if (model.grant_log[index] == middle)
        position[1] = index;
      else if (model.grant_log[index] == second)
        position[2] = index;
    if (first == null) begin
    end else if (position[0] < 0 || position[1] < 0 || position[2] < 0)
      fail($sformatf("%s or %s requests missing from the grants", queue_name(2 * port + int'(write)),
                     queue_name(2 * other + int'(write))));
    else if (position[2] < position[1])
      fail($sformatf("%s taken at cycle %0d granted before the older %s taken at %0d, after its queue's head %s left",
                     second.image(), second.accepted, middle.image(), middle.accepted, first.image()));
  endtask

  task automatic test_age();
    marb_read held;
    marb_read old;
    marb_read young[$];
    logic [3:0] fills[PORTS];
    int issued;
    int waited;
    set_ready(100, 100);
    model.arbitration_check = 1;
    set_fills(4'd8, 4'd4);

    // class 2 full with one read that the NoC holds; in order of readiness,
    // the released read returns at once
    noc.read_random_order = 0;
    noc.read_interleave = 0;
    ring_write(class_limit_address(2), 16'd1);
    noc.hold(8'hE1);
    issued = model.reads_issued;
    masters[3].read(6'd7, random_address(8'hE1), 8);
    wait_reads_issued(issued + 1);
    held = model.ports[3].active[0];

    // the old head, then more than 2,000 cycles of other traffic at its priority
    masters[2].read(6'd9, random_address(), 4, 4'd3);
    clocks(8);
    old = model.ports[2].ar_waiting[0];
    traffic_read_ports = 6'b000011;
    traffic_write_ports = 6'b111100;
    traffic_read_percent = 20;
    traffic_write_percent = 10;
    start_traffic();
    clocks(2100);

    // younger heads of class 2 shortly before the class frees
    masters[4].read(6'd1, random_address(), 2);
    masters[5].read(6'd2, random_address(), 2);
    masters[3].read(6'd3, random_address(), 2);
    clocks(12);
    for (int port = 3; port < PORTS; port++)
      foreach (model.ports[port].ar_waiting[position])
        young.push_back(model.ports[port].ar_waiting[position]);
    if (old.issued >= 0)
      fail("cam0 head granted while class 2 was full");
    noc.release_tag(8'hE1);
    waited = 0;
    while (old.issued < 0 && waited < 500) begin
      @(posedge clk);
      waited++;
    end
    if (old.issued < 0)
      fail("cam0 head never granted after class 2 freed");
    else if (old.issued - held.completed > CREDIT_LAG)
      fail($sformatf("cam0 head waited %0d cycles, granted %0d cycles after class 2 freed", old.issued - old.accepted,
                     old.issued - held.completed));
    foreach (young[index])
      if (held.completed - young[index].accepted > AGE_MAX - HEAD_SETTLE)
        fail($sformatf("%s had waited %0d cycles when class 2 freed, too long to be younger than the cam0 head",
                       young[index].image(), held.completed - young[index].accepted));
      else if (young[index].issued >= 0 && young[index].issued < old.issued)
        fail($sformatf("%s (taken at cycle %0d, on dn_ar at %0d) granted before the older %s (taken at %0d, on dn_ar at %0d) of the same priority; class 2 freed at %0d",
                       young[index].image(), young[index].accepted, young[index].issued, old.image(), old.accepted,
                       old.issued, held.completed));
    stop_traffic();
    wait_quiet();
    ring_write(class_limit_address(2), 16'h00FF);

    // rotation among heads of equal priority and saturated age
    all_queues_class(16'h0000);
    for (int port = 0; port < PORTS; port++)
      fills[port] = is_display(port) ? 4'd8 : 4'd4;
    rotation_pointer = -1;
    for (int round = 0; round < 4; round++)
      blocked_round(2, 0, fills, 1);
    restore_registers();

    // the age of a queue's next request after its head leaves, on every queue
    for (int queue = 0; queue < QUEUES; queue++)
      pop_age_case(queue / 2, (queue / 2 + 1 + queue % 3) % PORTS, queue % 2);
  endtask

  task automatic test_classes();
    int limits[CLASSES] = '{3, 2, 5};
    int issued;
    longint changed;
    set_ready(100, 100);

    // each class fills to its limit and no further
    for (int class_index = 0; class_index < CLASSES; class_index++)
      ring_write(class_limit_address(class_index), 16'(limits[class_index]));
    noc.hold_all_reads = 1;
    noc.hold_all_writes = 1;
    for (int port = 0; port < PORTS; port++) begin
      for (int index = 0; index < 5; index++)
        masters[port].read(6'($urandom_range(0, 7)), random_address(), random_range(1, 8), 4'($urandom));
      for (int index = 0; index < 3; index++)
        masters[port].write(6'($urandom_range(0, 7)), random_address(), random_range(1, 8), 4'($urandom), 10);
    end
    clocks(400);
    for (int class_index = 0; class_index < CLASSES; class_index++)
      if (model.classes.outstanding[class_index] != limits[class_index])
        fail($sformatf("class %0d has %0d outstanding with requests waiting, limit %0d", class_index,
                       model.classes.outstanding[class_index], limits[class_index]));
    check_class_counts();
    noc.hold_all_reads = 0;
    noc.hold_all_writes = 0;
    wait_quiet();
    check_class_counts();

    // a limit of 0 stops the class
    ring_write(class_limit_address(1), 16'h0000);
    issued = model.writes_issued;
    for (int port = 0; port < PORTS; port++)
      for (int index = 0; index < 2; index++)
        masters[port].write(6'($urandom_range(0, 7)), random_address(), random_range(1, 8), 4'($urandom), 10);
    clocks(300);
    if (model.writes_issued != issued + 4)
      fail($sformatf("%0d writes granted with class 1 at limit 0, expected only the 4 display writes",
                     model.writes_issued - issued));
    ring_write(class_limit_address(1), 16'h00FF);
    wait_quiet();

    // cam0 reads move from class 2 to class 0 while class 2 is full and
    // cam0 has reads outstanding and more queued
    ring_write(class_limit_address(2), 16'd4);
    noc.hold(8'hD2);
    noc.hold(8'hD3);
    issued = model.reads_issued;
    for (int index = 0; index < 3; index++)
      masters[2].read(6'($urandom_range(0, 3)), random_address(8'hD2), random_range(1, 8));
    masters[3].read(6'd1, random_address(8'hD2), 4);
    wait_reads_issued(issued + 4);
    feeder_on = 1;
    fork
      read_feeder(2, 6'd5, 8'hD3, 2);
    join_none
    clocks(20);
    ring_write(queue_class_address(2), 16'h0010);
    changed = cycle;
    ring_check(queue_class_address(2));
    clocks(200);
    if (model.ports[2].last_read_issue > changed)
      fail("cam0 read granted while its queue drained for a class change");
    check_class_counts();
    noc.release_tag(8'hD2);
    clocks(300);
    if (model.ports[2].last_read_issue < changed)
      fail("cam0 class change never took effect under constant traffic");
    if (model.classes.outstanding[2] != 0 || model.classes.outstanding[0] != model.ports[2].slots_in_use())
      fail($sformatf("after the class change class 2 holds %0d and class 0 %0d, cam0 has %0d reads outstanding",
                     model.classes.outstanding[2], model.classes.outstanding[0], model.ports[2].slots_in_use()));
    check_class_counts();
    stop_feeder();
    noc.release_tag(8'hD3);
    wait_quiet();
    check_class_counts();

    // every queue in one class, so that a grant, a read's last beat and a
    // write response of that class often meet in one cycle
    for (int class_index = 0; class_index < CLASSES; class_index++) begin
      all_queues_class(16'(class_index) * 16'h0011);
      noc.read_latency_min = 0;
      noc.read_latency_max = 10;
      noc.write_latency_min = 0;
      noc.write_latency_max = 10;
      traffic_read_percent = 40;
      traffic_write_percent = 30;
      start_traffic();
      clocks(1500);
      stop_traffic();
      wait_quiet();
      check_class_counts();
    end
    noc.defaults();

    // a class field written with 3 reads back as 2
    ring_write(queue_class_address(3), 16'h0033);
    ring_check(queue_class_address(3));

    restore_registers();
    idle_requests(8, 1, 1);
  endtask

  task automatic test_writes();
    int waited;
    set_ready(100, 100);
    noc.write_latency_min = 1;
    noc.write_latency_max = 30;
    noc.write_error_percent = 20;

    // cam0 stalls after its first W beat, 50 cycles a beat, while the other
    // ports write
    for (int port = 0; port < PORTS; port++)
      model.ports[port].retired.delete();
    masters[2].write(6'd9, random_address(), 8, 4'd0, 2, 0, 49);
    masters[2].write(6'd10, random_address(), 4, 4'd0, 380);
    traffic_read_ports = 0;
    traffic_write_ports = 6'b111011;
    traffic_write_percent = 15;
    start_traffic();
    clocks(500);
    stop_traffic();
    wait_quiet();
    for (int port = 0; port < PORTS; port++)
      foreach (model.ports[port].retired[index]) begin
        marb_write write = model.ports[port].retired[index];
        longint ready = (write.accepted > write.w_done) ? write.accepted : write.w_done;
        // cam0 takes 350 cycles over its burst, so a write held behind it
        // would wait far longer than the queueing on a busy W channel
        if (port != 2 && write.dn_w_done - ready > 150)
          fail($sformatf("%s took %0d cycles to reach dn_w while cam0 stalled", write.image(), write.dn_w_done - ready));
      end

    // at most 8 writes without a B taken upstream
    masters[1].bready_force_low = 1;
    for (int index = 0; index < 12; index++)
      masters[1].write(6'(index), random_address(), 1, 4'd0, 3);
    clocks(300);
    if (model.ports[1].writes_open != WRITES_PER_PORT)
      fail($sformatf("dsp1 has %0d writes open with bready low, expected %0d", model.ports[1].writes_open,
                     WRITES_PER_PORT));
    masters[1].bready_force_low = 0;
    wait_quiet();

    // bursts of 1 to 8 beats, W before, with and after AW, B out of order
    for (int beats = 1; beats <= 8; beats++)
      for (int port = 0; port < PORTS; port++) begin
        int order = random_range(0, 2);
        int w_delay = (order == 2) ? random_range(1, 12) : 0;
        marb_axi_item item = new();
        marb_w_burst burst = new(beats, w_delay, 0);
        item.id = 6'($urandom_range(0, 3));
        item.address = random_address();
        item.len = 8'(beats - 1);
        item.qos = 4'($urandom);
        item.delay = (order == 0) ? beats + 2 : 0;
        masters[port].writes.push_back(item);
        masters[port].bursts.push_back(burst);
      end
    wait_quiet();
    set_ready(60, 60);
    noc.w_ready_percent = 60;
    noc.aw_ready_percent = 60;
    traffic_write_ports = 6'h3F;
    start_traffic();
    clocks(1500);
    stop_traffic();
    set_ready(100, 100);
    noc.defaults();
    wait_quiet();
    idle_requests(10, 0, 1);
  endtask

  task automatic test_workload();
    localparam int WARM_UP = 2000;
    localparam int WINDOW = 8000;
    real gbps;
    noc_ordered(20);
    set_ready(100, 100);
    for (int port = 0; port < PORTS; port++) begin
      for (int index = 0; index < 260; index++)
        masters[port].read(6'($urandom_range(0, 3)), random_address(), 8, 4'($urandom));
      if (!is_display(port))
        for (int index = 0; index < 40; index++)
          masters[port].write(6'($urandom_range(0, 3)), random_address(), 8, 4'($urandom), 40, 30);
    end
    clocks(WARM_UP);
    r_beats_counted = 0;
    count_r_beats = 1;
    clocks(WINDOW);
    count_r_beats = 0;
    gbps = real'(r_beats_counted) * 16.0 / (real'(WINDOW) * clk_period_ns);
    $display("workload: 8-beat reads on all six ports and 8-beat writes on the camera ports, NoC latency 20");
    $display("workload: %0d R beats upstream in the %0d cycles from cycle %0d, period %0.3f ns", r_beats_counted,
             WINDOW, cycle - WINDOW, clk_period_ns);
    $display("FIGURE rd_gbps %0.3f", gbps);
    for (int port = 0; port < PORTS; port++)
      masters[port].flush();
    wait_quiet();
  endtask

  task automatic test_grant_rate();
    localparam int WARM_UP = 500;
    localparam int WINDOW = 4000;
    int order[PORTS] = '{0, 2, 1, 3, 4, 5};
    int depth;
    int queues;
    string names = "";
    set_ready(100, 100);

    // the queue depth is the number of reads a port takes while its class is stopped
    ring_write(class_limit_address(0), 16'h0000);
    for (int index = 0; index < 10; index++)
      masters[0].read(6'd0, random_address(), 1);
    clocks(100);
    depth = model.ports[0].ar_waiting.size();
    if (depth < 2 || depth > 8)
      fail($sformatf("dsp0 took %0d reads with its class stopped, outside QUEUE_DEPTH 2 to 8", depth));
    ring_write(class_limit_address(0), 16'h00FF);
    wait_quiet();

    queues = (5 + depth - 1) / depth;
    if (queues < 2)
      queues = 2;
    noc_ordered(2);
    for (int index = 0; index < queues; index++) begin
      names = {names, (index > 0) ? ", " : "", port_name(order[index])};
      for (int read = 0; read < (WARM_UP + WINDOW) / queues + 400; read++)
        masters[order[index]].read(6'($urandom_range(0, 3)), random_address(), 1);
    end
    clocks(WARM_UP);
    dn_ar_counted = 0;
    count_r_beats = 1;
    clocks(WINDOW);
    count_r_beats = 0;
    $display("grant_rate: single-beat reads on %0d AR queues (%s), QUEUE_DEPTH %0d, NoC latency 2", queues, names,
             depth);
    $display("grant_rate: %0d grants on dn_ar in the %0d cycles from cycle %0d", dn_ar_counted, WINDOW,
             cycle - WINDOW);
    $display("FIGURE grants_per_cycle %0.4f", real'(dn_ar_counted) / real'(WINDOW));
    for (int port = 0; port < PORTS; port++)
      masters[port].flush();
    wait_quiet();
  endtask

  // Requests on every port in the first cycle after a reset
  task automatic first_cycle_requests();
    for (int port = 0; port < PORTS; port++) begin
      masters[port].read(6'($urandom), random_address(), random_range(1, 8), 4'($urandom));
      masters[port].write(6'($urandom), random_address(), random_range(1, 8), 4'($urandom));
    end
  endtask

  function automatic string core_handshake_outputs();
    return $sformatf("awready %b wready %b arready %b bvalid %b rvalid %b dn_arvalid %b dn_awvalid %b dn_wvalid %b dn_rready %b dn_bready %b",
                     awready, wready, arready, bvalid, rvalid, dn_arvalid, dn_awvalid, dn_wvalid, dn_rready, dn_bready);
  endfunction

  // A B and an R beat waiting on every port and every downstream request
  // channel stalled, then rst_n asserted between edges. Every ready and
  // valid output must be low before the next edge.
  task automatic reset_with_outputs_high();
    int waited = 0;
    noc.defaults();
    set_ready(100, 100);
    wait_quiet();
    for (int port = 0; port < PORTS; port++) begin
      masters[port].bready_force_low = 1;
      masters[port].rready_force_low = 1;
      masters[port].write(6'($urandom), random_address(), 1, 4'($urandom));
      masters[port].read(6'($urandom), random_address(), 1, 4'($urandom));
    end
    while ((bvalid !== 6'h3F || rvalid !== 6'h3F) && waited < 500) begin
      @(posedge clk);
      waited++;
    end
    noc.ar_ready_percent = 0;
    noc.aw_ready_percent = 0;
    noc.w_ready_percent = 0;
    for (int port = 0; port < PORTS; port++) begin
      masters[port].write(6'($urandom), random_address(), 2, 4'($urandom));
      masters[port].read(6'($urandom), random_address(), 2, 4'($urandom));
    end
    waited = 0;
    while ({dn_arvalid, dn_awvalid, dn_wvalid} !== 3'b111 && waited < 500) begin
      @(posedge clk);
      waited++;
    end
    if (bvalid !== 6'h3F || rvalid !== 6'h3F || {dn_arvalid, dn_awvalid, dn_wvalid} !== 3'b111)
      fail({"handshake outputs not all high before the reset: ", core_handshake_outputs()});

    random_phase();
    clear_of_edges();
    rst_n = 1'b0;
    #0.01;
    if (awready !== 6'h0 || wready !== 6'h0 || arready !== 6'h0 || bvalid !== 6'h0 || rvalid !== 6'h0
        || {dn_arvalid, dn_awvalid, dn_wvalid, dn_rready, dn_bready} !== 5'b0)
      fail({"10 ps after rst_n fell, before any clk edge: ", core_handshake_outputs()});
    #(real'(CORE_RESET_CYCLES) * clk_period_ns);
    clear_of_edges();
    rst_n = 1'b1;
    for (int port = 0; port < PORTS; port++) begin
      masters[port].bready_force_low = 0;
      masters[port].rready_force_low = 0;
    end
    noc.defaults();
    clocks(8);
  endtask

  task automatic test_core_reset();
    marb_ring_frame response;
    noc.ar_ready_percent = 60;
    noc.aw_ready_percent = 60;
    noc.w_ready_percent = 60;
    noc.read_latency_min = 0;
    noc.read_latency_max = 20;
    noc.read_error_percent = 10;
    noc.write_error_percent = 10;
    set_ready(60, 60);
    for (int iteration = 0; iteration < 6; iteration++) begin
      int port = random_range(0, PORTS - 1);
      ring_write(prio_lo_address(port), 16'($urandom) | 16'h0001);
      ring_write(pressure_address(port), 16'($urandom));
      start_traffic();
      clocks(random_range(300, 600));
      random_phase();
      if (iteration == 3) begin
        // a ring request while the core is in reset is answered 10
        fork
          core_reset(200);
        join_none
        ring_clocks(10);
        ring_transfer(marb_ring_frame::request(0, 8'h00, 16'h0000), response);
        if (response == null)
          fail("no answer to a ring read during core reset");
        else if (response.status() != STATUS_RESET)
          fail($sformatf("ring read during core reset answered %s, expected status 10", response.image()));
        wait (rst_n);
      end else begin
        core_reset();
      end
      first_cycle_requests();
      clocks(random_range(200, 400));
      stop_traffic();
      ring_check(prio_lo_address(port));
      ring_check(pressure_address(port));
    end
    set_ready(100, 100);
    noc.defaults();
    wait_quiet();
    for (int index = 0; index < 3; index++)
      reset_with_outputs_high();
    idle_requests(6, 1, 1);
  endtask

  task automatic test_ring_reset();
    marb_ring_frame response;
    int span;
    longint start;
    noc.ar_ready_percent = 80;
    noc.aw_ready_percent = 80;
    set_ready(80, 80);
    traffic_read_percent = 10;
    traffic_write_percent = 5;
    start_traffic();
    ring_write(prio_hi_address(5), 16'h5A5A);
    start = ring_cycle;
    ring_write(prio_hi_address(4), 16'hA5A5);
    span = int'(ring_cycle - start) + 2;
    $display("ring_reset: a write takes %0d ring_clk cycles from its first byte to its response", span - 2);

    // a ring reset in each cycle of a write, from its first byte to its response
    for (int offset = 0; offset <= span; offset++) begin
      logic [7:0] address = prio_lo_address(offset % PORTS);
      logic [15:0] old_value = 16'($urandom) | 16'h0001;
      logic [15:0] new_value = old_value ^ 16'h8421;
      logic [15:0] value;
      int bytes_in;
      int bytes_out;
      ring_write(address, old_value);
      ring.received.delete();
      bytes_in = ring.bytes_in;
      bytes_out = ring.bytes_out;
      ring.to_send.push_back(marb_ring_frame::request(1, address, new_value));
      ring_clocks(offset);
      #(RING_PERIOD_NS * real'(random_range(50, 950)) / 1000.0);
      bytes_in = ring.bytes_in - bytes_in;
      bytes_out = ring.bytes_out - bytes_out;
      ring_reset();

      // the next frame is offered in the first cycle after the reset ends
      ring_transfer(marb_ring_frame::request(0, address, 16'h0000), response);
      value = (response == null) ? old_value : response.data();
      if (response == null)
        fail($sformatf("no response to the read offered right after a ring reset (offset %0d)", offset));
      else if (response.status() != STATUS_DONE || response.address() != address)
        fail($sformatf("ring read after ring reset answered %s", response.image()));
      else if (value != old_value && value != new_value)
        fail($sformatf("after a ring reset in a write (offset %0d) the register holds %04h, expected %04h or %04h",
                       offset, value, old_value, new_value));
      else if (bytes_in < 4 && value != old_value)
        fail($sformatf("a write whose frame was cut by a ring reset after %0d bytes was performed", bytes_in));
      else if (bytes_out > 0 && value != new_value)
        fail("a write whose response had begun was lost in a ring reset");
      model.registers.write(address, value);
      model.registers_next = model.registers.copy();
      ring_write(address, value ^ 16'h1111);
      ring_clocks(30);
      ring_check(address);
    end

    // bytes offered to the station while it is in reset
    ring.keep_sender = 1;
    #(RING_PERIOD_NS / 2.0);
    clear_of_edges();
    ring_rst_n = 1'b0;
    ring_clocks(2);
    ring.to_send.push_back(marb_ring_frame::request(0, prio_hi_address(5), 16'h0000));
    ring_clocks(6);
    #(RING_PERIOD_NS / 2.0);
    clear_of_edges();
    ring_rst_n = 1'b1;
    ring.keep_sender = 0;
    response = null;
    for (int waited = 0; waited < 400 && ring.received.size() == 0; waited++)
      @(posedge ring_clk);
    if (ring.received.size() == 0)
      fail("no response to a frame offered during a ring reset");
    else begin
      response = ring.received.pop_front();
      if (response.status() != STATUS_DONE || response.data() != 16'h5A5A)
        fail($sformatf("frame offered during a ring reset answered %s", response.image()));
    end

    ring_check(prio_hi_address(5));
    ring_check(prio_hi_address(4));

    // ring_in_ready high with the station idle, then ring_out_valid high
    // with a response held by the next station: each low before the next
    // ring_clk edge once ring_rst_n falls
    for (int held = 0; held < 2; held++) begin
      ring.received.delete();
      if (held) begin
        ring.out_ready_force_low = 1;
        ring.to_send.push_back(marb_ring_frame::request(0, 8'h00, 16'h0000));
        for (int waited = 0; waited < 200 && ring_out_valid !== 1'b1; waited++)
          @(posedge ring_clk);
      end else begin
        ring_clocks(4);
      end
      if ((held ? ring_out_valid : ring_in_ready) !== 1'b1)
        fail($sformatf("ring_in_ready %b ring_out_valid %b before the ring reset, expected %s high", ring_in_ready,
                       ring_out_valid, held ? "ring_out_valid" : "ring_in_ready"));
      #(RING_PERIOD_NS * real'(random_range(50, 950)) / 1000.0);
      clear_of_edges();
      ring_rst_n = 1'b0;
      #0.01;
      if (ring_in_ready !== 1'b0 || ring_out_valid !== 1'b0)
        fail($sformatf("ring_in_ready %b ring_out_valid %b 10 ps after ring_rst_n fell", ring_in_ready,
                       ring_out_valid));
      #(real'(RING_RESET_CYCLES) * RING_PERIOD_NS);
      clear_of_edges();
      ring_rst_n = 1'b1;
      ring.out_ready_force_low = 0;
      ring_clocks(4);
    end
    ring.received.delete();
    ring_check(prio_hi_address(5));

    stop_traffic();
    set_ready(100, 100);
    noc.defaults();
  endtask

  // One access, and resets at the given ring cycle of it; mode 0 core,
  // 1 ring, 2 both at once, 3 core then ring, 4 ring then core
  task automatic reset_case(int offset, int mode);
    logic [7:0] address = prio_lo_address(random_range(0, PORTS - 1));
    logic [7:0] other = pressure_address(random_range(0, PORTS - 1));
    logic [15:0] old_value = 16'($urandom) | 16'h0001;
    logic [15:0] new_value = old_value ^ 16'h0C30;
    logic [15:0] value;
    logic [1:0] status;
    bit write = chance(75);
    bit core = (mode != 1);
    bit ring_involved = (mode != 0);
    int bytes_in;
    int bytes_out;
    marb_ring_frame request;
    marb_ring_frame response = null;

    ring_write(address, old_value);
    ring_write(other, 16'($urandom));
    request = marb_ring_frame::request(write, address, new_value);
    ring.received.delete();
    bytes_in = ring.bytes_in;
    bytes_out = ring.bytes_out;
    ring.to_send.push_back(request);
    ring_clocks(offset);
    #(RING_PERIOD_NS * real'(random_range(20, 980)) / 1000.0);
    bytes_in = ring.bytes_in - bytes_in;
    bytes_out = ring.bytes_out - bytes_out;
    case (mode)
      0: core_reset();
      1: ring_reset();
      2: fork
           core_reset();
           ring_reset();
         join
      3: fork
           core_reset();
           begin
             #(real'(random_range(0, 30)));
             ring_reset();
           end
         join
      default: fork
           ring_reset();
           begin
             #(real'(random_range(0, 35)));
             core_reset();
           end
         join
    endcase

    // the access completes once, or is answered 10, or is dropped with the ring
    for (int waited = 0; waited < (ring_involved ? 60 : 300) && ring.received.size() == 0; waited++)
      @(posedge ring_clk);
    if (ring.received.size() > 0)
      response = ring.received.pop_front();
    if (response == null) begin
      if (!ring_involved)
        fail($sformatf("no response to an access met by a core reset (offset %0d)", offset));
    end else begin
      status = response.status();
      if (!response.response() || response.write() != write || response.address() != address)
        fail($sformatf("reset case %0d offset %0d: response %s to request %s", mode, offset, response.image(),
                       request.image()));
      else if (status != STATUS_DONE && !(core && status == STATUS_RESET))
        fail($sformatf("reset case %0d offset %0d: status %b", mode, offset, status));
      else if (!write && status == STATUS_DONE && response.data() != old_value && !(core && response.data() == 16'h0))
        fail($sformatf("reset case %0d offset %0d: read returned %04h, register held %04h", mode, offset,
                       response.data(), old_value));
    end
    ring_clocks(20);
    if (ring.received.size() > 0)
      fail($sformatf("reset case %0d offset %0d: a second response %s", mode, offset, ring.received[0].image()));

    // what the register holds now
    if (!core) begin
      model.registers.write(address, old_value);
      model.registers_next = model.registers.copy();
    end
    ring_read(address, value, 0);
    if (core && value != 16'h0000)
      fail($sformatf("reset case %0d offset %0d: register %02h holds %04h after a core reset", mode, offset, address,
                     value));
    else if (!core && !(value == old_value || (write && value == new_value)))
      fail($sformatf("reset case %0d offset %0d: register %02h holds %04h, expected %04h%s", mode, offset, address,
                     value, old_value, write ? $sformatf(" or %04h", new_value) : ""));
    else if (!core && write && bytes_in < 4 && value != old_value)
      fail($sformatf("reset case %0d offset %0d: write cut after %0d bytes was performed", mode, offset, bytes_in));
    else if (!core && write && bytes_out > 0 && value != new_value)
      fail($sformatf("reset case %0d offset %0d: write whose response had begun was lost", mode, offset));
    model.registers.write(address, value);
    model.registers_next = model.registers.copy();
    if (core)
      ring_check(other);

    // never performed again later
    ring_write(address, value ^ 16'h4242);
    ring_clocks(30);
    ring_check(address);
  endtask

  task automatic test_both_resets();
    int span;
    longint start;
    marb_ring_frame response;
    start = ring_cycle;
    ring_write(prio_lo_address(0), 16'h1234);
    span = int'(ring_cycle - start) + 2;
    $display("both_resets: a write takes %0d ring_clk cycles from its first byte to its response", span - 2);
    for (int offset = 0; offset <= span; offset++)
      for (int mode = 0; mode < 3; mode++)
        reset_case(offset, mode);
    for (int index = 0; index < 8; index++) begin
      reset_case(random_range(0, span), 3);
      reset_case(random_range(0, span), 4);
    end

    // a request that arrives with the core in reset is answered 10
    fork
      core_reset(120);
    join_none
    ring_clocks(8);
    ring_transfer(marb_ring_frame::request(1, prio_lo_address(2), 16'h7777), response);
    if (response == null)
      fail("no answer to a ring write during core reset");
    else if (response.status() != STATUS_RESET)
      fail($sformatf("ring write during core reset answered %s, expected status 10", response.image()));
    wait (rst_n);
    clocks(8);
    ring_check(prio_lo_address(2));
  endtask

  task automatic test_ring();
    logic [15:0] read_data;
    logic [1:0] status;
    marb_ring_frame response;

    // reset values
    ring_check(8'h00);
    for (int port = 0; port < PORTS; port++)
      for (int offset = 0; offset < 4; offset++)
        ring_check(prio_lo_address(port) + 8'(offset));
    for (int class_index = 0; class_index < CLASSES; class_index++) begin
      ring_check(class_limit_address(class_index));
      ring_check(class_count_address(class_index));
    end

    // refused addresses and read-only registers
    for (int address = 1; address < 256; address++) begin
      int index;
      if (register_kind(8'(address), index) == REGISTER_NONE) begin
        ring_access(0, 8'(address), 16'h0000, status, read_data);
        if (chance(25) || address == 8'h0F || address == 8'h28 || address == 8'h2F || address == 8'h33
            || address == 8'h37 || address == 8'h3B || address == 8'hFF)
          ring_access(1, 8'(address), 16'($urandom), status, read_data);
      end
    end
    ring_access(1, 8'h00, 16'hFFFF, status, read_data);
    for (int class_index = 0; class_index < CLASSES; class_index++)
      ring_access(1, class_count_address(class_index), 16'($urandom), status, read_data);
    ring_check(8'h00);
    for (int port = 0; port < PORTS; port++)
      for (int offset = 0; offset < 4; offset++)
        ring_check(prio_lo_address(port) + 8'(offset));

    // read-back of every writable register, unused bits and class 3
    for (int pass = 0; pass < 2; pass++) begin
      for (int port = 0; port < PORTS; port++)
        for (int offset = 0; offset < 4; offset++) begin
          logic [15:0] data = 16'($urandom);
          if (offset == 3 && pass == 1)
            data = 16'h0033 | 16'($urandom);
          ring_write(prio_lo_address(port) + 8'(offset), data);
        end
      for (int class_index = 0; class_index < CLASSES; class_index++)
        ring_write(class_limit_address(class_index), 16'($urandom) | 16'h0010);
      for (int port = 0; port < PORTS; port++)
        for (int offset = 0; offset < 4; offset++)
          ring_check(prio_lo_address(port) + 8'(offset));
      for (int class_index = 0; class_index < CLASSES; class_index++)
        ring_check(class_limit_address(class_index));
    end

    // frames for later stations and responses are passed on, not performed
    for (int index = 0; index < 24; index++) begin
      logic [7:0] address = prio_lo_address(random_range(0, PORTS - 1));
      ring_pass_check(marb_ring_frame::request(chance(50), address, 16'($urandom), 4'(random_range(1, 15)),
                                               2'($urandom)));
      response = new({1'b1, 1'($urandom), 2'($urandom), 4'($urandom)}, address, 8'($urandom), 8'($urandom));
      ring_pass_check(response);
      ring_check(address);
    end

    // one frame at a time: with ring_out_ready low the station takes the
    // first frame and no byte of the next
    ring.received.delete();
    ring.out_ready_force_low = 1;
    ring_clocks(2);
    ring.bytes_in = 0;
    ring.bytes_out = 0;
    for (int index = 0; index < 3; index++)
      ring.to_send.push_back(marb_ring_frame::request(0, 8'h00, 16'h0000));
    ring_clocks(100);
    if (ring.bytes_in != 4)
      fail($sformatf("station took %0d bytes with its response blocked, expected one frame", ring.bytes_in));
    ring.out_ready_force_low = 0;
    for (int waited = 0; waited < 400 && ring.received.size() < 3; waited++)
      @(posedge ring_clk);
    if (ring.received.size() != 3)
      fail($sformatf("%0d responses to 3 queued frames", ring.received.size()));
    while (ring.received.size() > 0) begin
      response = ring.received.pop_front();
      if (response.status() != STATUS_DONE || response.data() != VERSION)
        fail($sformatf("queued VERSION read answered %s", response.image()));
    end

    // random back-pressure on ring_out
    ring.out_ready_percent = 40;
    for (int index = 0; index < 16; index++) begin
      logic [7:0] address = prio_lo_address(random_range(0, PORTS - 1)) + 8'(random_range(0, 3));
      ring_write(address, 16'($urandom));
      ring_check(address);
    end
    ring.out_ready_percent = 100;
    restore_registers();
  endtask

  // Run
  // +test names one test, or several separated by commas, which then run in
  // turn after the same reset

  initial begin
    string list;
    string names[$];
    int start;
    int seed_value;
    real allowed_ns;
    build();
    if (!$value$plusargs("test=%s", list))
      list = "traffic";
    start = 0;
    for (int position = 0; position <= list.len(); position++)
      if (position == list.len() || list.getc(position) == ",") begin
        names.push_back(list.substr(start, position - 1));
        start = position + 1;
      end
    test_name = list;
    if (!$value$plusargs("seed=%d", seed_value))
      seed_value = 1;
    void'($urandom(seed_value));
    allowed_ns = 0.0;
    foreach (names[index])
      case (names[index])
        "workload", "grant_rate", "priority", "age": allowed_ns += 60000.0;
        "read_hold", "rready_stall": allowed_ns += 20000.0;
        default: allowed_ns += 80000.0;
      endcase
    watchdog_ns = allowed_ns;

    // Both resets at their minimum lengths. They start high so that each
    // has a falling edge to assert on.
    #0.3;
    fork
      core_reset();
      ring_reset();
    join
    clocks(8);
    ring_clocks(4);

    foreach (names[index]) begin
      test_name = names[index];
      if (index > 0)
        wait_quiet();
      case (names[index])
        "traffic": test_traffic();
        "order": test_order();
        "read_hold": test_read_hold();
        "rready_stall": test_rready_stall();
        "priority": test_priority();
        "age": test_age();
        "classes": test_classes();
        "writes": test_writes();
        "workload": test_workload();
        "grant_rate": test_grant_rate();
        "core_reset": test_core_reset();
        "ring_reset": test_ring_reset();
        "both_resets": test_both_resets();
        "ring": test_ring();
        default: fail($sformatf("no test named %s", names[index]));
      endcase
    end
    test_name = list;
    finish_test();
  end

endmodule
