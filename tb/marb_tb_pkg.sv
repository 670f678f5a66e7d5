// Stimulus items, agents and shared state of the top testbench

package marb_tb_pkg;

  import marb_ref_pkg::*;

  localparam int ERROR_LIMIT = 20;

  // Ring access bounds in ring_clk edges, counted from the edge that takes
  // byte 3 of a frame (interface document, section Ring access time)
  localparam int RING_ACCESS_EDGES = 4;
  localparam int RING_ACCESS_RESET_EDGES = 4;
  localparam int RING_PASS_EDGES = 1;

  int unsigned errors = 0;
  longint cycle = 0;
  longint ring_cycle = 0;
  string test_name = "";

  function automatic void fail(string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL %0d errors in %s", errors, test_name);
      $finish;
    end
  endfunction

  function automatic int random_range(int low, int high);
    return (high <= low) ? low : low + int'($urandom_range(0, high - low));
  endfunction

  function automatic bit chance(int percent);
    return int'($urandom_range(0, 99)) < percent;
  endfunction

  function automatic logic [127:0] random_data();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // One AR or AW request as a master offers it
  class marb_axi_item;
    logic [5:0] id;
    logic [39:0] address;
    logic [7:0] len;
    logic [2:0] size = 3'd4;
    logic [1:0] burst = 2'b01;
    logic [3:0] cache = 4'b0011;
    logic [2:0] prot = 3'b000;
    logic [3:0] qos;
    int delay;

    function new(logic [5:0] id = 0, logic [39:0] address = 0, logic [7:0] len = 0, logic [3:0] qos = 0,
                 int delay = 0);
      this.id = id;
      this.address = address;
      this.len = len;
      this.qos = qos;
      this.delay = delay;
    endfunction

    function void randomize_fields();
      size = 3'($urandom_range(0, 4));
      burst = 2'($urandom_range(0, 2));
      cache = 4'($urandom);
      prot = 3'($urandom);
    endfunction
  endclass

  // One W burst: delay before its first beat, gap between later beats
  class marb_w_burst;
    logic [127:0] data[$];
    logic [15:0] strb[$];
    int delay;
    int gap;

    function new(int beats = 1, int delay = 0, int gap = 0);
      for (int beat = 0; beat < beats; beat++) begin
        data.push_back(random_data());
        strb.push_back(16'($urandom));
      end
      this.delay = delay;
      this.gap = gap;
    endfunction
  endclass

  class marb_master_agent;
    int port;
    marb_axi_item reads[$];
    marb_axi_item writes[$];
    marb_w_burst bursts[$];
    int rready_percent = 100;
    int bready_percent = 100;
    bit rready_force_low;
    bit bready_force_low;
    logic [3:0] fill;

    function new(int port);
      this.port = port;
      fill = is_display(port) ? 4'd8 : 4'd4;
    endfunction

    function void flush();
      reads.delete();
      writes.delete();
      bursts.delete();
    endfunction

    function bit busy();
      return reads.size() > 0 || writes.size() > 0 || bursts.size() > 0;
    endfunction

    // A write: its W burst is queued first, its AW after, each with its own delay
    function void write(logic [5:0] id, logic [39:0] address, int beats, logic [3:0] qos = 0, int aw_delay = 0,
                        int w_delay = 0, int gap = 0);
      marb_axi_item item = new(id, address, 8'(beats - 1), qos, aw_delay);
      marb_w_burst burst = new(beats, w_delay, gap);
      writes.push_back(item);
      bursts.push_back(burst);
    endfunction

    function void read(logic [5:0] id, logic [39:0] address, int beats, logic [3:0] qos = 0, int delay = 0);
      marb_axi_item item = new(id, address, 8'(beats - 1), qos, delay);
      reads.push_back(item);
    endfunction
  endclass

  class marb_noc_agent;
    int ar_ready_percent = 100;
    int aw_ready_percent = 100;
    int w_ready_percent = 100;
    int read_latency_min = 4;
    int read_latency_max = 30;
    int write_latency_min = 2;
    int write_latency_max = 20;
    bit read_random_order = 1;
    bit read_interleave = 1;
    int read_error_percent;
    int write_error_percent;
    bit hold_all_reads;
    bit hold_all_writes;
    bit held_tag[256];
    logic [7:0] released[$];
    int reads_open;
    int writes_open;
    int r_beats;

    function void hold(logic [7:0] tag);
      held_tag[tag] = 1;
    endfunction

    // Reads and writes with this address tag return in the order of release
    function void release_tag(logic [7:0] tag);
      held_tag[tag] = 0;
      released.push_back(tag);
    endfunction

    function void defaults();
      ar_ready_percent = 100;
      aw_ready_percent = 100;
      w_ready_percent = 100;
      read_latency_min = 4;
      read_latency_max = 30;
      write_latency_min = 2;
      write_latency_max = 20;
      read_random_order = 1;
      read_interleave = 1;
      read_error_percent = 0;
      write_error_percent = 0;
      hold_all_reads = 0;
      hold_all_writes = 0;
      for (int tag = 0; tag < 256; tag++)
        held_tag[tag] = 0;
    endfunction
  endclass

  class marb_ring_agent;
    marb_ring_frame to_send[$];
    marb_ring_frame received[$];
    int out_ready_percent = 100;
    bit out_ready_force_low;
    bit keep_sender;
    int bytes_in;
    int bytes_out;
    int accesses;
    int accesses_with_reset;
    int access_longest;
    int passes;

    function void flush();
      to_send.delete();
      received.delete();
    endfunction
  endclass

  marb_master_agent masters[PORT_ENTRIES];
  marb_noc_agent noc;
  marb_ring_agent ring;
  marb_ref_model model;
  bit built = 1'b0;

  function automatic void build();
    for (int port = 0; port < PORTS; port++)
      masters[port] = new(port);
    noc = new();
    noc.defaults();
    ring = new();
    model = new();
    built = 1'b1;
  endfunction

endpackage
