// Read beat fan-out from the downstream R register to the reorder buffers.
//
// One beat register per arm of the floorplan (west: cam0 and cam1, north:
// dsp0, cam2 and cam3, east: dsp1) takes the beat when it is addressed to a
// port of that arm, behind its own clock gate. The per-port valid bits come
// straight from flops.
module marb_rdist
  import marb_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  // from the downstream R register
  input  logic                   r_valid,
  input  logic [2:0]             r_port,
  input  rbeat_t                 r_beat,

  // to the reorder buffers
  output logic [NPORT-1:0]       rob_valid,
  output rbeat_t [NPORT-1:0]     rob_beat
);

  localparam int NARM = 3;

  // ports of each arm, bit p for port p
  localparam logic [NARM-1:0][NPORT-1:0] ARM_PORTS = {6'b000010, 6'b110001, 6'b001100};

  logic [NPORT-1:0] hit;

  assign hit = NPORT'(r_valid) << r_port;

  always_ff @(posedge clk) begin
    if (rst)
      rob_valid <= '0;
    else
      rob_valid <= hit;
  end

  for (genvar arm = 0; arm < NARM; arm++) begin : g_arm
    logic   arm_clk;
    rbeat_t arm_beat;

    marb_clock_gate u_clock_gate (
      .clk      (clk),
      .enable   (|(hit & ARM_PORTS[arm])),
      .scan_en  (scan_en),
      .gated_clk(arm_clk)
    );

    always_ff @(posedge arm_clk) begin
      arm_beat <= r_beat;
    end

    for (genvar p = 0; p < NPORT; p++) begin : g_port
      if (ARM_PORTS[arm][p]) begin : g_member
        assign rob_beat[p] = arm_beat;
      end
    end
  end

endmodule
