// Scan shift of every chain of the marb netlist
`timescale 1ns / 1ps

module scan_shift_tb;

  `include "marb_pins.svh"

  localparam int CHAINS = 17;
  localparam int PATTERN_BITS = 256;
  localparam real PERIOD_NS = 10.0;

  marb dut (.*);

  int unsigned length [CHAINS];
  bit          invert [CHAINS];
  bit          sent [CHAINS][$];
  int unsigned compared [CHAINS];
  int unsigned mismatches [CHAINS];
  int unsigned unknown [CHAINS];
  int unsigned cycle;
  int unsigned last_cycle;

  // Shift mode with the resets held inactive, as on the tester
  initial begin
    `MARB_SLAVE_IDLE(dsp0)
    `MARB_SLAVE_IDLE(dsp1)
    `MARB_SLAVE_IDLE(cam0)
    `MARB_SLAVE_IDLE(cam1)
    `MARB_SLAVE_IDLE(cam2)
    `MARB_SLAVE_IDLE(cam3)
    dn_awready = 1'b0;
    dn_wready = 1'b0;
    dn_bvalid = 1'b0;
    dn_bid = '0;
    dn_bresp = '0;
    dn_arready = 1'b0;
    dn_rvalid = 1'b0;
    dn_rid = '0;
    dn_rdata = '0;
    dn_rresp = '0;
    dn_rlast = 1'b0;
    ring_in = '0;
    ring_in_valid = 1'b0;
    ring_out_ready = 1'b0;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    scan_en = 1'b1;
    scan_mode = 1'b1;
    clk = 1'b0;
    ring_clk = 1'b0;
  end

  // Both clocks shift at the same period and phase.
  always #(PERIOD_NS / 2.0) clk = ~clk;
  always #(PERIOD_NS / 2.0) ring_clk = ~ring_clk;

  // Chain lengths and polarities from the netlist
  initial begin
    last_cycle = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("chain_invert_%0d=%%d", chain), invert[chain])) begin
        $display("SHIFT FAIL no length or polarity given for chain %0d", chain);
        $finish;
      end
      if (length[chain] + PATTERN_BITS > last_cycle)
        last_cycle = length[chain] + PATTERN_BITS;
    end
    cycle = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      sent[chain].push_back(1'b0);
      sent[chain].push_back(1'($urandom));
      scan_in[chain] = sent[chain][1];
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // The bit applied before edge k leaves scan_out after edge k + length - 1.
  always @(negedge clk) begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (cycle >= length[chain] && cycle < length[chain] + PATTERN_BITS) begin
        compared[chain]++;
        if ($isunknown(scan_out[chain])) begin
          unknown[chain]++;
        end else if (scan_out[chain] !== (sent[chain][cycle - length[chain] + 1] ^ invert[chain])) begin
          if (mismatches[chain] == 0)
            $display("SHIFT chain %0d first mismatch after edge %0d: %b, expected %b", chain, cycle,
                     scan_out[chain], sent[chain][cycle - length[chain] + 1] ^ invert[chain]);
          mismatches[chain]++;
        end
      end
      sent[chain].push_back(1'($urandom));
      scan_in[chain] = sent[chain][cycle + 1];
    end

    if (cycle == last_cycle) begin
      for (int chain = 0; chain < CHAINS; chain++)
        $display("SHIFT chain %0d length %0d invert %0d compared %0d mismatches %0d unknown %0d",
                 chain, length[chain], invert[chain], compared[chain], mismatches[chain], unknown[chain]);
      $display("SHIFT DONE after %0d edges", cycle);
      $finish;
    end
  end

endmodule
