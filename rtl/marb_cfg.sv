// Configuration unit: ring station, clock crossing and registers.
//
// The station on ring_clk and the registers on clk exchange one access at a
// time by a four-phase request and acknowledge, each side synchronizing the
// other's handshake level and reset state. Address, data and results are held
// steady by their sender while the level that qualifies them is high.
module marb_cfg
  import marb_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   rst_sync_n,
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,
  input  logic                   scan_mode,

  // ring pins
  input  logic [7:0]             ring_in,
  input  logic                   ring_in_valid,
  output logic                   ring_in_ready,
  output logic [7:0]             ring_out,
  output logic                   ring_out_valid,
  input  logic                   ring_out_ready,

  // configuration
  output port_cfg_t [NPORT-1:0]  port_cfg,
  output logic [NCLASS-1:0][7:0] class_limit,
  input  logic [NCLASS-1:0][7:0] class_count
);

  // ring reset
  logic ring_rst_sync_n;
  logic ring_rst;

  marb_reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .scan_mode (scan_mode),
    .rst_sync_n(ring_rst_sync_n),
    .rst       (ring_rst)
  );

  // crossing signals
  logic        request;
  logic [7:0]  request_address;
  logic        request_write;
  logic [15:0] request_data;
  logic        acknowledge;
  logic        acknowledge_error;
  logic [15:0] acknowledge_data;
  logic        request_sync;
  logic        ring_up;
  logic        acknowledge_sync;
  logic        core_up;

  // into ring_clk
  marb_sync u_acknowledge_sync (
    .clk     (ring_clk),
    .async_in(acknowledge),
    .sync_out(acknowledge_sync)
  );

  marb_sync u_core_state_sync (
    .clk     (ring_clk),
    .async_in(rst_sync_n),
    .sync_out(core_up)
  );

  // into clk
  marb_sync u_request_sync (
    .clk     (clk),
    .async_in(request),
    .sync_out(request_sync)
  );

  marb_sync u_ring_state_sync (
    .clk     (clk),
    .async_in(ring_rst_sync_n),
    .sync_out(ring_up)
  );

  marb_ring_station u_station (
    .ring_clk         (ring_clk),
    .ring_rst         (ring_rst),
    .ring_rst_sync_n  (ring_rst_sync_n),
    .ring_in          (ring_in),
    .ring_in_valid    (ring_in_valid),
    .ring_in_ready    (ring_in_ready),
    .ring_out         (ring_out),
    .ring_out_valid   (ring_out_valid),
    .ring_out_ready   (ring_out_ready),
    .core_up          (core_up),
    .request          (request),
    .request_address  (request_address),
    .request_write    (request_write),
    .request_data     (request_data),
    .acknowledge      (acknowledge_sync),
    .acknowledge_error(acknowledge_error),
    .acknowledge_data (acknowledge_data)
  );

  marb_cfg_regs u_regs (
    .clk              (clk),
    .rst              (rst),
    .request          (request_sync),
    .ring_up          (ring_up),
    .request_address  (request_address),
    .request_write    (request_write),
    .request_data     (request_data),
    .acknowledge      (acknowledge),
    .acknowledge_error(acknowledge_error),
    .acknowledge_data (acknowledge_data),
    .port_cfg         (port_cfg),
    .class_limit      (class_limit),
    .class_count      (class_count)
  );

endmodule
