// Samples every port at each clk edge, feeds the reference model and checks
// the reset and handshake rules

module marb_tb_monitor (
  input logic               clk,
  input logic               rst_n,

  input logic [5:0]         awvalid,
  input logic [5:0]         awready,
  input logic [5:0][5:0]    awid,
  input logic [5:0][39:0]   awaddr,
  input logic [5:0][7:0]    awlen,
  input logic [5:0][2:0]    awsize,
  input logic [5:0][1:0]    awburst,
  input logic [5:0][3:0]    awcache,
  input logic [5:0][2:0]    awprot,
  input logic [5:0][3:0]    awqos,
  input logic [5:0]         wvalid,
  input logic [5:0]         wready,
  input logic [5:0][127:0]  wdata,
  input logic [5:0][15:0]   wstrb,
  input logic [5:0]         wlast,
  input logic [5:0]         bvalid,
  input logic [5:0]         bready,
  input logic [5:0][5:0]    bid,
  input logic [5:0][1:0]    bresp,
  input logic [5:0]         arvalid,
  input logic [5:0]         arready,
  input logic [5:0][5:0]    arid,
  input logic [5:0][39:0]   araddr,
  input logic [5:0][7:0]    arlen,
  input logic [5:0][2:0]    arsize,
  input logic [5:0][1:0]    arburst,
  input logic [5:0][3:0]    arcache,
  input logic [5:0][2:0]    arprot,
  input logic [5:0][3:0]    arqos,
  input logic [5:0]         rvalid,
  input logic [5:0]         rready,
  input logic [5:0][5:0]    rid,
  input logic [5:0][127:0]  rdata,
  input logic [5:0][1:0]    rresp,
  input logic [5:0]         rlast,
  input logic [5:0][3:0]    fill,

  input logic               dn_awvalid,
  input logic               dn_awready,
  input logic [8:0]         dn_awid,
  input logic [39:0]        dn_awaddr,
  input logic [7:0]         dn_awlen,
  input logic [2:0]         dn_awsize,
  input logic [1:0]         dn_awburst,
  input logic [3:0]         dn_awcache,
  input logic [2:0]         dn_awprot,
  input logic [3:0]         dn_awqos,
  input logic               dn_wvalid,
  input logic               dn_wready,
  input logic [127:0]       dn_wdata,
  input logic [15:0]        dn_wstrb,
  input logic               dn_wlast,
  input logic               dn_bvalid,
  input logic               dn_bready,
  input logic [8:0]         dn_bid,
  input logic [1:0]         dn_bresp,
  input logic               dn_arvalid,
  input logic               dn_arready,
  input logic [8:0]         dn_arid,
  input logic [39:0]        dn_araddr,
  input logic [7:0]         dn_arlen,
  input logic [2:0]         dn_arsize,
  input logic [1:0]         dn_arburst,
  input logic [3:0]         dn_arcache,
  input logic [2:0]         dn_arprot,
  input logic [3:0]         dn_arqos,
  input logic               dn_rvalid,
  input logic               dn_rready,
  input logic [8:0]         dn_rid,
  input logic [127:0]       dn_rdata,
  input logic [1:0]         dn_rresp,
  input logic               dn_rlast
);

  import marb_ref_pkg::*;
  import marb_tb_pkg::*;

  localparam int READY_RISE_EDGES = 7;

  bit reset_seen = 1'b0;
  bit model_reset_done = 1'b0;
  int edges_since_release = 0;
  bit [5:0] ar_ready_seen = 6'h0;
  bit [5:0] aw_ready_seen = 6'h0;
  bit [5:0] w_ready_seen = 6'h0;
  int late_reads_seen = 0;
  int late_requests_seen = 0;
  logic read_return_late = 1'b0;
  logic request_late = 1'b0;

  function automatic bit core_outputs_low();
    return awready === 6'b0 && wready === 6'b0 && arready === 6'b0 && bvalid === 6'b0 && rvalid === 6'b0
        && dn_arvalid === 1'b0 && dn_awvalid === 1'b0 && dn_wvalid === 1'b0 && dn_rready === 1'b0
        && dn_bready === 1'b0;
  endfunction

  function automatic string core_outputs();
    return $sformatf("awready %b wready %b arready %b bvalid %b rvalid %b dn_arvalid %b dn_awvalid %b dn_wvalid %b dn_rready %b dn_bready %b",
                     awready, wready, arready, bvalid, rvalid, dn_arvalid, dn_awvalid, dn_wvalid, dn_rready, dn_bready);
  endfunction

  function automatic void report_model();
    while (model.errors.size() > 0)
      fail(model.errors.pop_front());
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (!built) begin
    end else if (!rst_n) begin
      model.cycle = cycle;
      if (reset_seen && !core_outputs_low())
        fail({"ready or valid output high with rst_n low: ", core_outputs()});
      reset_seen <= 1'b1;
      edges_since_release <= 0;
      if (!model_reset_done) begin
        model.reset();
        model_reset_done <= 1'b1;
      end
    end else if (reset_seen) begin
      automatic int edge_number = edges_since_release + 1;
      logic [3:0] fill_now[PORTS];
      bit rready_now[PORTS];
      model.cycle = cycle;
      model_reset_done <= 1'b0;
      if (edges_since_release < 100000)
        edges_since_release <= edge_number;

      // reset release: quiet for two edges, then every ready up within four
      // cycles of leaving reset
      if (edge_number <= 2 && !core_outputs_low())
        fail($sformatf("ready or valid output high at edge %0d after rst_n rose: %s", edge_number, core_outputs()));
      if (edge_number == 1) begin
        ar_ready_seen <= 0;
        aw_ready_seen <= 0;
        w_ready_seen <= 0;
      end else if (edge_number <= READY_RISE_EDGES) begin
        ar_ready_seen <= ar_ready_seen | arready;
        aw_ready_seen <= aw_ready_seen | awready;
        w_ready_seen <= w_ready_seen | wready;
      end
      if (edge_number == READY_RISE_EDGES + 1
          && ((ar_ready_seen | arready) !== 6'h3F || (aw_ready_seen | awready) !== 6'h3F
              || (w_ready_seen | wready) !== 6'h3F))
        fail($sformatf("ready outputs not all up %0d edges after rst_n rose: arready %b awready %b wready %b",
                       READY_RISE_EDGES, ar_ready_seen | arready, aw_ready_seen | awready, w_ready_seen | wready));
      if (edge_number >= READY_RISE_EDGES && (dn_rready !== 1'b1 || dn_bready !== 1'b1))
        fail($sformatf("dn_rready %b dn_bready %b out of reset", dn_rready, dn_bready));
      if ((^{awready, wready, arready, bvalid, rvalid, dn_arvalid, dn_awvalid, dn_wvalid}) === 1'bx)
        fail({"ready or valid output unknown out of reset: ", core_outputs()});

      // upstream requests and W beats
      for (int port = 0; port < PORTS; port++) begin
        if (arvalid[port] && arready[port])
          model.upstream_ar(port, arid[port], araddr[port], arlen[port], arsize[port], arburst[port], arcache[port],
                            arprot[port], arqos[port]);
        if (wvalid[port] && wready[port])
          model.upstream_w(port, wdata[port], wstrb[port], wlast[port]);
        if (awvalid[port] && awready[port])
          model.upstream_aw(port, awid[port], awaddr[port], awlen[port], awsize[port], awburst[port],
                            awcache[port], awprot[port], awqos[port]);
      end

      // upstream responses
      for (int port = 0; port < PORTS; port++) begin
        if (rvalid[port] && rready[port])
          model.upstream_r(port, rid[port], rdata[port], rresp[port], rlast[port]);
        if (bvalid[port] && bready[port])
          model.upstream_b(port, bid[port], bresp[port]);
      end

      // downstream
      if (dn_arvalid && dn_arready)
        model.dn_ar(dn_arid, dn_araddr, dn_arlen, dn_arsize, dn_arburst, dn_arcache, dn_arprot, dn_arqos);
      if (dn_awvalid && dn_awready)
        model.dn_aw(dn_awid, dn_awaddr, dn_awlen, dn_awsize, dn_awburst, dn_awcache, dn_awprot, dn_awqos);
      if (dn_wvalid && dn_wready)
        model.dn_w(dn_wdata, dn_wstrb, dn_wlast);
      if (dn_rvalid && dn_rready)
        model.dn_r(dn_rid, dn_rdata, dn_rresp, dn_rlast);
      if (dn_bvalid && dn_bready)
        model.dn_b(dn_bid, dn_bresp);

      for (int port = 0; port < PORTS; port++) begin
        fill_now[port] = fill[port];
        rready_now[port] = rready[port];
      end
      model.cycle_end(fill_now, rready_now, dn_arready, dn_awready);
      read_return_late <= model.late_read_beats != late_reads_seen;
      request_late <= model.late_requests != late_requests_seen;
      late_reads_seen <= model.late_read_beats;
      late_requests_seen <= model.late_requests;
      report_model();
    end
  end

  // Latency limits: the model marks each due beat and each request of an
  // idle block that misses its limit
  assert property (@(posedge clk) disable iff (!rst_n) !read_return_late)
    else fail("read-return latency over 6 cycles on a due beat with rready high");
  assert property (@(posedge clk) disable iff (!rst_n) !request_late)
    else fail("request latency over 5 cycles with the block idle");

  // AXI rules on the outputs: a valid stays up, with its payload, until taken
  for (genvar port = 0; port < PORTS; port++) begin : gen_port_rules
    assert property (@(posedge clk) disable iff (!rst_n)
                     rvalid[port] && !rready[port] |=> rvalid[port] && $stable({rid[port], rdata[port], rresp[port], rlast[port]}))
      else fail($sformatf("%s R beat changed or dropped before rready", port_name(port)));
    assert property (@(posedge clk) disable iff (!rst_n)
                     bvalid[port] && !bready[port] |=> bvalid[port] && $stable({bid[port], bresp[port]}))
      else fail($sformatf("%s B changed or dropped before bready", port_name(port)));
  end

  assert property (@(posedge clk) disable iff (!rst_n)
                   dn_arvalid && !dn_arready |=> dn_arvalid
                   && $stable({dn_arid, dn_araddr, dn_arlen, dn_arsize, dn_arburst, dn_arcache, dn_arprot, dn_arqos}))
    else fail("dn AR changed or dropped before dn_arready");
  assert property (@(posedge clk) disable iff (!rst_n)
                   dn_awvalid && !dn_awready |=> dn_awvalid
                   && $stable({dn_awid, dn_awaddr, dn_awlen, dn_awsize, dn_awburst, dn_awcache, dn_awprot, dn_awqos}))
    else fail("dn AW changed or dropped before dn_awready");
  assert property (@(posedge clk) disable iff (!rst_n)
                   dn_wvalid && !dn_wready |=> dn_wvalid && $stable({dn_wdata, dn_wstrb, dn_wlast}))
    else fail("dn W changed or dropped before dn_wready");

endmodule
