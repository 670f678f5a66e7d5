// Request queue against a mutated copy, fed by its own port unit

module queue_states
  import marb_pkg::*;
#(
  parameter int QUEUE_DEPTH = 2,
  parameter bit WRITE = 1'b1
) (
  input logic        clk,
  input logic        reset_request,
  input logic        arvalid,
  input logic        awvalid,
  input logic [5:0]  id,
  input logic [39:0] address,
  input logic [7:0]  len,
  input logic [2:0]  size,
  input logic [1:0]  burst,
  input logic [3:0]  cache,
  input logic [2:0]  prot,
  input logic [3:0]  qos,
  input logic        ar_grant,
  input logic        aw_grant
);

  // reset at the first edge, then whenever asked
  logic started = 1'b0;
  logic rst;

  always_ff @(posedge clk)
    started <= 1'b1;

  assign rst = reset_request || !started;

  // port
  logic ar_push_valid;
  req_t ar_push_req;
  logic ar_pop;
  logic aw_push_valid;
  req_t aw_push_req;
  logic aw_pop;

  marb_port #(
    .DISPLAY    (1'b0),
    .QUEUE_DEPTH(QUEUE_DEPTH)
  ) u_port (
    .clk               (clk),
    .rst               (rst),
    .rst_sync_n        (!rst),
    .scan_en           (1'b0),
    .awvalid           (awvalid),
    .awready           (),
    .awid              (id),
    .awaddr            (address),
    .awlen             (len),
    .awsize            (size),
    .awburst           (burst),
    .awcache           (cache),
    .awprot            (prot),
    .awqos             (qos),
    .wvalid            (1'b0),
    .wready            (),
    .wdata             ('0),
    .wstrb             ('0),
    .wlast             (1'b0),
    .bvalid            (),
    .bready            (1'b0),
    .bid               (),
    .bresp             (),
    .arvalid           (arvalid),
    .arready           (),
    .arid              (id),
    .araddr            (address),
    .arlen             (len),
    .arsize            (size),
    .arburst           (burst),
    .arcache           (cache),
    .arprot            (prot),
    .arqos             (qos),
    .fill              ('0),
    .prio_table        ('0),
    .pressure_threshold('0),
    .pressure_enable   (1'b0),
    .prio              (),
    .pressure          (),
    .ar_push_valid     (ar_push_valid),
    .ar_push_req       (ar_push_req),
    .ar_pop            (ar_pop),
    .aw_push_valid     (aw_push_valid),
    .aw_push_req       (aw_push_req),
    .aw_pop            (aw_pop),
    .w_bursts          (),
    .w_pop             (1'b0),
    .w_fwd_valid       (),
    .w_fwd_beat        (),
    .b_push_valid      (1'b0),
    .b_push_id         ('0),
    .b_push_resp       ('0),
    .b_taken           ()
  );

  // AR or AW side
  logic push_valid;
  req_t push_req;
  logic grant;
  logic pop_q;

  if (WRITE) begin : g_write
    assign push_valid = aw_push_valid;
    assign push_req   = aw_push_req;
    assign grant      = aw_grant;
    assign aw_pop     = pop_q;
    assign ar_pop     = 1'b0;
  end else begin : g_read
    assign push_valid = ar_push_valid;
    assign push_req   = ar_push_req;
    assign grant      = ar_grant;
    assign ar_pop     = pop_q;
    assign aw_pop     = 1'b0;
  end

  // original and mutated queue on the same inputs
  logic       pop;
  logic       head_valid;
  logic [5:0] head_age;
  req_t       head_req;
  logic       mutant_head_valid;
  logic [5:0] mutant_head_age;
  req_t       mutant_head_req;
  logic       mutant_pop_q;

  // The arbiter grants only a valid head.
  assign pop = grant && head_valid;

  marb_req_queue #(
    .QUEUE_DEPTH(QUEUE_DEPTH)
  ) u_original (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (1'b0),
    .push_valid(push_valid),
    .push_req  (push_req),
    .pop       (pop),
    .head_valid(head_valid),
    .head_age  (head_age),
    .head_req  (head_req),
    .pop_q     (pop_q)
  );

  marb_req_queue_mutant #(
    .QUEUE_DEPTH(QUEUE_DEPTH)
  ) u_mutant (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (1'b0),
    .push_valid(push_valid),
    .push_req  (push_req),
    .pop       (pop),
    .head_valid(mutant_head_valid),
    .head_age  (mutant_head_age),
    .head_req  (mutant_head_req),
    .pop_q     (mutant_pop_q)
  );

  // The arbiter reads a head's age and request only while it is valid.
  always_ff @(posedge clk) begin
    if (started) begin
      assert (mutant_head_valid == head_valid);
      assert (mutant_pop_q == pop_q);
      if (head_valid) begin
        assert (mutant_head_age == head_age);
        assert (mutant_head_req == head_req);
      end
    end
  end

endmodule
