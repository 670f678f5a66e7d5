// Every pin of marb as a signal of the same name, for `marb dut (.*)`

`define MARB_SLAVE_PINS(p) \
  logic         p``_awvalid; \
  logic         p``_awready; \
  logic [5:0]   p``_awid; \
  logic [39:0]  p``_awaddr; \
  logic [7:0]   p``_awlen; \
  logic [2:0]   p``_awsize; \
  logic [1:0]   p``_awburst; \
  logic [3:0]   p``_awcache; \
  logic [2:0]   p``_awprot; \
  logic [3:0]   p``_awqos; \
  logic         p``_wvalid; \
  logic         p``_wready; \
  logic [127:0] p``_wdata; \
  logic [15:0]  p``_wstrb; \
  logic         p``_wlast; \
  logic         p``_bvalid; \
  logic         p``_bready; \
  logic [5:0]   p``_bid; \
  logic [1:0]   p``_bresp; \
  logic         p``_arvalid; \
  logic         p``_arready; \
  logic [5:0]   p``_arid; \
  logic [39:0]  p``_araddr; \
  logic [7:0]   p``_arlen; \
  logic [2:0]   p``_arsize; \
  logic [1:0]   p``_arburst; \
  logic [3:0]   p``_arcache; \
  logic [2:0]   p``_arprot; \
  logic [3:0]   p``_arqos; \
  logic         p``_rvalid; \
  logic         p``_rready; \
  logic [5:0]   p``_rid; \
  logic [127:0] p``_rdata; \
  logic [1:0]   p``_rresp; \
  logic         p``_rlast; \
  logic [3:0]   p``_fill;

// Inputs of one slave port at rest, with bready and rready high
`define MARB_SLAVE_IDLE(p) \
  p``_awvalid = 1'b0; \
  p``_awid = '0; \
  p``_awaddr = '0; \
  p``_awlen = '0; \
  p``_awsize = 3'd4; \
  p``_awburst = 2'd1; \
  p``_awcache = '0; \
  p``_awprot = '0; \
  p``_awqos = '0; \
  p``_wvalid = 1'b0; \
  p``_wdata = '0; \
  p``_wstrb = '0; \
  p``_wlast = 1'b0; \
  p``_bready = 1'b1; \
  p``_arvalid = 1'b0; \
  p``_arid = '0; \
  p``_araddr = '0; \
  p``_arlen = '0; \
  p``_arsize = 3'd4; \
  p``_arburst = 2'd1; \
  p``_arcache = '0; \
  p``_arprot = '0; \
  p``_arqos = '0; \
  p``_rready = 1'b1; \
  p``_fill = 4'd8;

// clocks, resets and test
logic        clk;
logic        rst_n;
logic        ring_clk;
logic        ring_rst_n;
logic        scan_en;
logic        scan_mode;
logic [16:0] scan_in;
logic [16:0] scan_out;

// slave ports
`MARB_SLAVE_PINS(dsp0)
`MARB_SLAVE_PINS(dsp1)
`MARB_SLAVE_PINS(cam0)
`MARB_SLAVE_PINS(cam1)
`MARB_SLAVE_PINS(cam2)
`MARB_SLAVE_PINS(cam3)

// downstream
logic         dn_awvalid;
logic         dn_awready;
logic [8:0]   dn_awid;
logic [39:0]  dn_awaddr;
logic [7:0]   dn_awlen;
logic [2:0]   dn_awsize;
logic [1:0]   dn_awburst;
logic [3:0]   dn_awcache;
logic [2:0]   dn_awprot;
logic [3:0]   dn_awqos;
logic         dn_wvalid;
logic         dn_wready;
logic [127:0] dn_wdata;
logic [15:0]  dn_wstrb;
logic         dn_wlast;
logic         dn_bvalid;
logic         dn_bready;
logic [8:0]   dn_bid;
logic [1:0]   dn_bresp;
logic         dn_arvalid;
logic         dn_arready;
logic [8:0]   dn_arid;
logic [39:0]  dn_araddr;
logic [7:0]   dn_arlen;
logic [2:0]   dn_arsize;
logic [1:0]   dn_arburst;
logic [3:0]   dn_arcache;
logic [2:0]   dn_arprot;
logic [3:0]   dn_arqos;
logic         dn_rvalid;
logic         dn_rready;
logic [8:0]   dn_rid;
logic [127:0] dn_rdata;
logic [1:0]   dn_rresp;
logic         dn_rlast;

// configuration ring
logic [7:0]   ring_in;
logic         ring_in_valid;
logic         ring_in_ready;
logic [7:0]   ring_out;
logic         ring_out_valid;
logic         ring_out_ready;
