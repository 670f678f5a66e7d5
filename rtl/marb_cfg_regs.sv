// Configuration registers on clk, reached through the ring handshake.
//
// A synchronized request first copies the held address and data from the
// ring side into local registers, and the access is made in the next cycle,
// so every crossing path ends in a flop. The acknowledge stays high with the
// read data and error flag until the request falls. After a core reset the
// block waits to see the request low before it takes one, so an access that
// was already performed is never repeated.
module marb_cfg_regs
  import marb_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,

  // crossing from the ring station
  input  logic                   request,
  input  logic                   ring_up,
  input  logic [7:0]             request_address,
  input  logic                   request_write,
  input  logic [15:0]            request_data,
  output logic                   acknowledge,
  output logic                   acknowledge_error,
  output logic [15:0]            acknowledge_data,

  // configuration
  output port_cfg_t [NPORT-1:0]  port_cfg,
  output logic [NCLASS-1:0][7:0] class_limit,
  input  logic [NCLASS-1:0][7:0] class_count
);

  // VERSION, one metal-programmable bit each
  localparam logic [15:0] VERSION = 16'h0100;

  localparam logic [7:0] ADDR_VERSION     = 8'h00;
  localparam logic [7:0] ADDR_PORT_BASE   = 8'h10;
  localparam logic [7:0] ADDR_CLASS_LIMIT = 8'h30;
  localparam logic [7:0] ADDR_CLASS_COUNT = 8'h38;

  // handshake
  logic        armed;
  logic        pending;
  logic        start;
  logic [7:0]  address_q;
  logic        write_q;
  logic [15:0] data_q;

  assign start = armed && request && ring_up && !pending && !acknowledge;

  always_ff @(posedge clk) begin
    if (rst) begin
      armed       <= 1'b0;
      pending     <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if (!request)
        armed <= 1'b1;
      pending <= start;
      if (pending)
        acknowledge <= 1'b1;
      else if (!request)
        acknowledge <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      address_q <= request_address;
      write_q   <= request_write;
      data_q    <= request_data;
    end
  end

  // register selects and write enables
  // Every decode, write enable and read data bit passes a kept cut point, so
  // that a metal-only change can add a field without copying these cones.
  logic [NPORT-1:0][3:0]  port_select;
  logic [NPORT-1:0][3:0]  port_select_cut;
  logic [NPORT-1:0][3:0]  port_write;
  logic [NPORT-1:0][3:0]  port_write_cut;
  logic [NCLASS-1:0]      limit_select;
  logic [NCLASS-1:0]      limit_select_cut;
  logic [NCLASS-1:0]      limit_write;
  logic [NCLASS-1:0]      limit_write_cut;
  logic [NCLASS-1:0]      count_select;
  logic [NCLASS-1:0]      count_select_cut;
  logic                   version_select;
  logic                   version_select_cut;
  logic                   do_write;

  assign do_write = pending && write_q;

  for (genvar p = 0; p < NPORT; p++) begin : g_port_decode
    for (genvar r = 0; r < 4; r++) begin : g_register
      assign port_select[p][r] = address_q == ADDR_PORT_BASE + 8'(4 * p + r);

      marb_cut_point u_select_cut (
        .in (port_select[p][r]),
        .out(port_select_cut[p][r])
      );

      assign port_write[p][r] = do_write && port_select_cut[p][r];

      marb_cut_point u_write_cut (
        .in (port_write[p][r]),
        .out(port_write_cut[p][r])
      );
    end
  end

  for (genvar c = 0; c < NCLASS; c++) begin : g_class_decode
    assign limit_select[c] = address_q == ADDR_CLASS_LIMIT + 8'(c);
    assign count_select[c] = address_q == ADDR_CLASS_COUNT + 8'(c);

    marb_cut_point u_limit_select_cut (
      .in (limit_select[c]),
      .out(limit_select_cut[c])
    );

    assign limit_write[c] = do_write && limit_select_cut[c];

    marb_cut_point u_limit_write_cut (
      .in (limit_write[c]),
      .out(limit_write_cut[c])
    );

    marb_cut_point u_count_select_cut (
      .in (count_select[c]),
      .out(count_select_cut[c])
    );
  end

  assign version_select = address_q == ADDR_VERSION;

  marb_cut_point u_version_select_cut (
    .in (version_select),
    .out(version_select_cut)
  );

  // register storage
  logic [NPORT-1:0][15:0] prio_lo;
  logic [NPORT-1:0][15:0] prio_hi;
  logic [NPORT-1:0][3:0]  threshold;
  logic [NPORT-1:0]       pressure_enable;
  logic [NPORT-1:0][3:0]  urgent_qos;
  logic [NPORT-1:0][1:0]  ar_class;
  logic [NPORT-1:0][1:0]  aw_class;

  // A class field written with 3 is stored as 2.
  function automatic logic [1:0] class_value(input logic [1:0] field);
    return (field == 2'd3) ? 2'd2 : field;
  endfunction

  for (genvar p = 0; p < NPORT; p++) begin : g_port_regs
    localparam bit DISPLAY = (p < 2);

    always_ff @(posedge clk) begin
      if (rst) begin
        prio_lo[p]         <= 16'h0000;
        prio_hi[p]         <= 16'h0000;
        threshold[p]       <= DISPLAY ? 4'h2 : 4'hE;
        pressure_enable[p] <= 1'b1;
        urgent_qos[p]      <= 4'hF;
        ar_class[p]        <= DISPLAY ? 2'd0 : 2'd2;
        aw_class[p]        <= DISPLAY ? 2'd0 : 2'd1;
      end else begin
        if (port_write_cut[p][0])
          prio_lo[p] <= data_q;
        if (port_write_cut[p][1])
          prio_hi[p] <= data_q;
        if (port_write_cut[p][2]) begin
          threshold[p]       <= data_q[3:0];
          pressure_enable[p] <= data_q[4];
          urgent_qos[p]      <= data_q[11:8];
        end
        if (port_write_cut[p][3]) begin
          ar_class[p] <= class_value(data_q[1:0]);
          aw_class[p] <= class_value(data_q[5:4]);
        end
      end
    end

    assign port_cfg[p].prio_table = {prio_hi[p], prio_lo[p]};
    assign port_cfg[p].thr        = threshold[p];
    assign port_cfg[p].en         = pressure_enable[p];
    assign port_cfg[p].urgent_qos = urgent_qos[p];
    assign port_cfg[p].ar_class   = ar_class[p];
    assign port_cfg[p].aw_class   = aw_class[p];
  end

  for (genvar c = 0; c < NCLASS; c++) begin : g_class_regs
    always_ff @(posedge clk) begin
      if (rst)
        class_limit[c] <= 8'hFF;
      else if (limit_write_cut[c])
        class_limit[c] <= data_q[7:0];
    end
  end

  // VERSION
  logic [15:0] version_value;

  for (genvar b = 0; b < 16; b++) begin : g_version
    marb_version_bit #(
      .VALUE(VERSION[b])
    ) u_bit (
      .select(version_select_cut),
      .value (version_value[b])
    );
  end

  // read and decode
  logic [15:0] read_value;
  logic [15:0] read_value_cut;
  logic        hit_writable;
  logic        hit_read_only;

  always_comb begin
    read_value    = 16'h0000;
    hit_writable  = 1'b0;
    hit_read_only = 1'b0;

    if (version_select_cut) begin
      read_value    = version_value;
      hit_read_only = 1'b1;
    end

    for (int p = 0; p < NPORT; p++) begin
      if (port_select_cut[p][0]) begin
        read_value   = prio_lo[p];
        hit_writable = 1'b1;
      end
      if (port_select_cut[p][1]) begin
        read_value   = prio_hi[p];
        hit_writable = 1'b1;
      end
      if (port_select_cut[p][2]) begin
        read_value   = {4'h0, urgent_qos[p], 3'b000, pressure_enable[p], threshold[p]};
        hit_writable = 1'b1;
      end
      if (port_select_cut[p][3]) begin
        read_value   = {10'h000, aw_class[p], 2'b00, ar_class[p]};
        hit_writable = 1'b1;
      end
    end

    for (int c = 0; c < NCLASS; c++) begin
      if (limit_select_cut[c]) begin
        read_value   = {8'h00, class_limit[c]};
        hit_writable = 1'b1;
      end
      if (count_select_cut[c]) begin
        read_value    = {8'h00, class_count[c]};
        hit_read_only = 1'b1;
      end
    end
  end

  for (genvar b = 0; b < 16; b++) begin : g_read_data
    marb_cut_point u_read_cut (
      .in (read_value[b]),
      .out(read_value_cut[b])
    );
  end

  // response
  always_ff @(posedge clk) begin
    if (pending) begin
      acknowledge_data  <= read_value_cut;
      acknowledge_error <= write_q ? !hit_writable : !(hit_writable || hit_read_only);
    end
  end

endmodule
