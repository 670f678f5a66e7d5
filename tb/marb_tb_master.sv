// AXI4 master model of one slave port, with its fill level; reset by rst_n

module marb_tb_master #(
  parameter int PORT = 0
) (
  input  logic         clk,
  input  logic         rst_n,

  output logic         awvalid,
  input  logic         awready,
  output logic [5:0]   awid,
  output logic [39:0]  awaddr,
  output logic [7:0]   awlen,
  output logic [2:0]   awsize,
  output logic [1:0]   awburst,
  output logic [3:0]   awcache,
  output logic [2:0]   awprot,
  output logic [3:0]   awqos,

  output logic         wvalid,
  input  logic         wready,
  output logic [127:0] wdata,
  output logic [15:0]  wstrb,
  output logic         wlast,

  input  logic         bvalid,
  output logic         bready,

  output logic         arvalid,
  input  logic         arready,
  output logic [5:0]   arid,
  output logic [39:0]  araddr,
  output logic [7:0]   arlen,
  output logic [2:0]   arsize,
  output logic [1:0]   arburst,
  output logic [3:0]   arcache,
  output logic [2:0]   arprot,
  output logic [3:0]   arqos,

  input  logic         rvalid,
  output logic         rready,

  output logic [3:0]   fill
);

  import marb_tb_pkg::*;

  int w_beat = 0;
  int w_wait = 0;
  bit w_started = 1'b0;

  // AR channel
  always @(posedge clk or negedge rst_n) begin
    if (!built) begin
    end else if (!rst_n) begin
      arvalid <= 1'b0;
      masters[PORT].reads.delete();
    end else if (!arvalid || arready) begin
      arvalid <= 1'b0;
      if (masters[PORT].reads.size() > 0) begin
        automatic marb_axi_item item = masters[PORT].reads[0];
        if (item.delay > 0) begin
          item.delay--;
        end else begin
          void'(masters[PORT].reads.pop_front());
          arvalid <= 1'b1;
          arid <= item.id;
          araddr <= item.address;
          arlen <= item.len;
          arsize <= item.size;
          arburst <= item.burst;
          arcache <= item.cache;
          arprot <= item.prot;
          arqos <= item.qos;
        end
      end
    end
  end

  // AW channel
  always @(posedge clk or negedge rst_n) begin
    if (!built) begin
    end else if (!rst_n) begin
      awvalid <= 1'b0;
      masters[PORT].writes.delete();
    end else if (!awvalid || awready) begin
      awvalid <= 1'b0;
      if (masters[PORT].writes.size() > 0) begin
        automatic marb_axi_item item = masters[PORT].writes[0];
        if (item.delay > 0) begin
          item.delay--;
        end else begin
          void'(masters[PORT].writes.pop_front());
          awvalid <= 1'b1;
          awid <= item.id;
          awaddr <= item.address;
          awlen <= item.len;
          awsize <= item.size;
          awburst <= item.burst;
          awcache <= item.cache;
          awprot <= item.prot;
          awqos <= item.qos;
        end
      end
    end
  end

  // W channel: the burst delay comes before the first beat, the gap between later beats
  always @(posedge clk or negedge rst_n) begin
    if (!built) begin
    end else if (!rst_n) begin
      wvalid <= 1'b0;
      wlast <= 1'b0;
      w_beat <= 0;
      w_wait <= 0;
      w_started <= 1'b0;
      masters[PORT].bursts.delete();
    end else if (!wvalid || wready) begin
      marb_w_burst burst;
      automatic int beat = w_beat;
      automatic bit started = w_started;
      wvalid <= 1'b0;
      wlast <= 1'b0;
      if (wvalid && wlast) begin
        void'(masters[PORT].bursts.pop_front());
        beat = 0;
        started = 1'b0;
      end
      if (masters[PORT].bursts.size() > 0) begin
        burst = masters[PORT].bursts[0];
        if (!started) begin
          w_wait <= burst.delay;
          started = 1'b1;
          if (burst.delay == 0) begin
            wvalid <= 1'b1;
            wdata <= burst.data[beat];
            wstrb <= burst.strb[beat];
            wlast <= (beat == burst.data.size() - 1);
            w_wait <= burst.gap;
            beat++;
          end
        end else if (w_wait > 0) begin
          w_wait <= w_wait - 1;
        end else begin
          wvalid <= 1'b1;
          wdata <= burst.data[beat];
          wstrb <= burst.strb[beat];
          wlast <= (beat == burst.data.size() - 1);
          w_wait <= burst.gap;
          beat++;
        end
      end
      w_beat <= beat;
      w_started <= started;
    end
  end

  // R and B back-pressure, fill level
  always @(posedge clk or negedge rst_n) begin
    if (!built) begin
    end else if (!rst_n) begin
      rready <= 1'b0;
      bready <= 1'b0;
    end else begin
      rready <= !masters[PORT].rready_force_low && chance(masters[PORT].rready_percent);
      bready <= !masters[PORT].bready_force_low && chance(masters[PORT].bready_percent);
    end
  end

  always @(posedge clk)
    if (built)
      fill <= masters[PORT].fill;

endmodule
