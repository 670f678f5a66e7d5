// Reference model of Orchha-MARB at its ports and registers

package marb_ref_pkg;

  localparam int PORTS = 6;
  localparam int QUEUES = 12;
  localparam int CLASSES = 3;
  localparam int SLOTS = 16;
  localparam int IDS = 64;
  localparam int WRITES_PER_PORT = 8;
  localparam int AGE_MAX = 63;
  localparam int PRIORITY_URGENT = 4;
  localparam int READ_RETURN_LIMIT = 6;
  localparam int REQUEST_LIMIT = 5;

  // Arrays that hold queues, or objects with queues, are sized to a power of
  // two. With any other size the simulator empties an element's queue on
  // pop_front or delete through a variable index. For the same reason of
  // simulator faults, a test of a handle against null always stands alone
  // in its condition.
  localparam int PORT_ENTRIES = 8;
  localparam int CLASS_ENTRIES = 4;

  localparam logic [15:0] VERSION = 16'h0100;

  localparam logic [1:0] STATUS_DONE = 2'b00;
  localparam logic [1:0] STATUS_REFUSED = 2'b01;
  localparam logic [1:0] STATUS_RESET = 2'b10;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  // Margins for what the ports cannot show exactly. A completion reaches the
  // grant loop a few cycles after it is seen on dn_r or dn_b, and the grant
  // of a request seen on dn_ar happened a cycle or two before it.
  localparam int CREDIT_LAG = 12;
  localparam int CHANNEL_SKEW = 2;
  localparam int HEAD_SETTLE = 8;

  typedef enum int {
    REGISTER_NONE,
    REGISTER_VERSION,
    REGISTER_PRIO_LO,
    REGISTER_PRIO_HI,
    REGISTER_PRESSURE,
    REGISTER_QUEUE_CLASS,
    REGISTER_CLASS_LIMIT,
    REGISTER_CLASS_COUNT
  } register_kind_e;

  function automatic bit is_display(int port);
    return port < 2;
  endfunction

  function automatic string port_name(int port);
    case (port)
      0: return "dsp0";
      1: return "dsp1";
      2: return "cam0";
      3: return "cam1";
      4: return "cam2";
      5: return "cam3";
      default: return "port?";
    endcase
  endfunction

  function automatic string queue_name(int queue);
    return $sformatf("%s %s", port_name(queue / 2), (queue % 2) ? "AW" : "AR");
  endfunction

  function automatic logic [7:0] prio_lo_address(int port);
    return 8'h10 + 8'(4 * port);
  endfunction

  function automatic logic [7:0] prio_hi_address(int port);
    return 8'h11 + 8'(4 * port);
  endfunction

  function automatic logic [7:0] pressure_address(int port);
    return 8'h12 + 8'(4 * port);
  endfunction

  function automatic logic [7:0] queue_class_address(int port);
    return 8'h13 + 8'(4 * port);
  endfunction

  function automatic logic [7:0] class_limit_address(int class_index);
    return 8'h30 + 8'(class_index);
  endfunction

  function automatic logic [7:0] class_count_address(int class_index);
    return 8'h38 + 8'(class_index);
  endfunction

  function automatic register_kind_e register_kind(logic [7:0] address, output int index);
    index = 0;
    if (address == 8'h00)
      return REGISTER_VERSION;
    if (address >= 8'h10 && address < 8'h28) begin
      index = int'(address - 8'h10) / 4;
      case (address[1:0])
        2'd0: return REGISTER_PRIO_LO;
        2'd1: return REGISTER_PRIO_HI;
        2'd2: return REGISTER_PRESSURE;
        default: return REGISTER_QUEUE_CLASS;
      endcase
    end
    if (address >= 8'h30 && address < 8'h33) begin
      index = int'(address - 8'h30);
      return REGISTER_CLASS_LIMIT;
    end
    if (address >= 8'h38 && address < 8'h3B) begin
      index = int'(address - 8'h38);
      return REGISTER_CLASS_COUNT;
    end
    return REGISTER_NONE;
  endfunction

  function automatic logic [1:0] stored_class(logic [1:0] field);
    return (field == 2'd3) ? 2'd2 : field;
  endfunction

  // Configuration registers

  class marb_registers;
    logic [15:0] prio_lo[PORTS];
    logic [15:0] prio_hi[PORTS];
    logic [15:0] pressure[PORTS];
    logic [15:0] queue_class[PORTS];
    logic [15:0] class_limit[CLASSES];

    function new();
      reset();
    endfunction

    function void reset();
      for (int port = 0; port < PORTS; port++) begin
        prio_lo[port] = 16'h0000;
        prio_hi[port] = 16'h0000;
        pressure[port] = is_display(port) ? 16'h0F12 : 16'h0F1E;
        queue_class[port] = is_display(port) ? 16'h0000 : 16'h0012;
      end
      for (int class_index = 0; class_index < CLASSES; class_index++)
        class_limit[class_index] = 16'h00FF;
    endfunction

    function marb_registers copy();
      marb_registers other = new();
      other.prio_lo = prio_lo;
      other.prio_hi = prio_hi;
      other.pressure = pressure;
      other.queue_class = queue_class;
      other.class_limit = class_limit;
      return other;
    endfunction

    function logic [1:0] status(bit write, logic [7:0] address);
      int index;
      register_kind_e kind = register_kind(address, index);
      if (kind == REGISTER_NONE)
        return STATUS_REFUSED;
      if (write && (kind == REGISTER_VERSION || kind == REGISTER_CLASS_COUNT))
        return STATUS_REFUSED;
      return STATUS_DONE;
    endfunction

    // CLASS_COUNT is not held here: the caller passes the class counts
    function logic [15:0] read(logic [7:0] address, int class_counts[CLASSES]);
      int index;
      case (register_kind(address, index))
        REGISTER_VERSION: return VERSION;
        REGISTER_PRIO_LO: return prio_lo[index];
        REGISTER_PRIO_HI: return prio_hi[index];
        REGISTER_PRESSURE: return pressure[index];
        REGISTER_QUEUE_CLASS: return queue_class[index];
        REGISTER_CLASS_LIMIT: return class_limit[index];
        REGISTER_CLASS_COUNT: return 16'(class_counts[index]);
        default: return 16'h0000;
      endcase
    endfunction

    function void write(logic [7:0] address, logic [15:0] data);
      int index;
      case (register_kind(address, index))
        REGISTER_PRIO_LO: prio_lo[index] = data;
        REGISTER_PRIO_HI: prio_hi[index] = data;
        REGISTER_PRESSURE: pressure[index] = data & 16'h0F1F;
        REGISTER_QUEUE_CLASS:
          queue_class[index] = {10'b0, stored_class(data[5:4]), 2'b0, stored_class(data[1:0])};
        REGISTER_CLASS_LIMIT: class_limit[index] = data & 16'h00FF;
        default: ;
      endcase
    endfunction

    function int table_priority(int port, logic [3:0] fill);
      logic [15:0] word = fill[3] ? prio_hi[port] : prio_lo[port];
      return int'(word[2 * fill[2:0] +: 2]);
    endfunction

    function bit under_pressure(int port, logic [3:0] fill);
      logic [3:0] threshold = pressure[port][3:0];
      if (!pressure[port][4])
        return 0;
      return is_display(port) ? (fill <= threshold) : (fill >= threshold);
    endfunction

    function int priority_of(int port, logic [3:0] fill);
      return under_pressure(port, fill) ? PRIORITY_URGENT : table_priority(port, fill);
    endfunction

    function logic [3:0] urgent_qos(int port);
      return pressure[port][11:8];
    endfunction

    function int class_of_queue(int queue);
      logic [15:0] word = queue_class[queue / 2];
      return int'((queue % 2) ? word[5:4] : word[1:0]);
    endfunction

    function int limit(int class_index);
      return int'(class_limit[class_index][7:0]);
    endfunction
  endclass

  // Ring frames

  class marb_ring_frame;
    logic [7:0] bytes[4];

    function new(logic [7:0] byte0 = 0, logic [7:0] byte1 = 0, logic [7:0] byte2 = 0, logic [7:0] byte3 = 0);
      bytes[0] = byte0;
      bytes[1] = byte1;
      bytes[2] = byte2;
      bytes[3] = byte3;
    endfunction

    static function marb_ring_frame request(bit write, logic [7:0] address, logic [15:0] data,
                                            logic [3:0] hop = 4'd0, logic [1:0] status = 2'b00);
      marb_ring_frame frame = new({1'b0, write, status, hop}, address, data[7:0], data[15:8]);
      return frame;
    endfunction

    function bit response();
      return bytes[0][7];
    endfunction

    function bit write();
      return bytes[0][6];
    endfunction

    function logic [1:0] status();
      return bytes[0][5:4];
    endfunction

    function logic [3:0] hop();
      return bytes[0][3:0];
    endfunction

    function logic [7:0] address();
      return bytes[1];
    endfunction

    function logic [15:0] data();
      return {bytes[3], bytes[2]};
    endfunction

    function bit same(marb_ring_frame other);
      for (int index = 0; index < 4; index++)
        if (bytes[index] !== other.bytes[index])
          return 0;
      return 1;
    endfunction

    function string image();
      return $sformatf("%02h %02h %02h %02h", bytes[0], bytes[1], bytes[2], bytes[3]);
    endfunction
  endclass

  // A frame that the station does not perform: a response, or a request for
  // a later station with its hop count lowered
  function automatic marb_ring_frame ring_passed_on(marb_ring_frame frame);
    marb_ring_frame out = new(frame.bytes[0], frame.bytes[1], frame.bytes[2], frame.bytes[3]);
    if (!frame.response())
      out.bytes[0][3:0] = frame.hop() - 4'd1;
    return out;
  endfunction

  // Checks a response to a request performed by this station. Read data is
  // compared only for a read answered 00.
  function automatic string ring_response_error(marb_ring_frame request, marb_ring_frame response,
                                                logic [1:0] status, logic [15:0] read_data);
    if (!response.response() || response.write() !== request.write() || response.hop() !== request.hop()
        || response.address() !== request.address() || response.status() !== status)
      return $sformatf("ring response %s to request %s, expected status %b", response.image(), request.image(), status);
    if (request.write() && response.data() !== request.data())
      return $sformatf("ring write response %s changed the data of request %s", response.image(), request.image());
    if (!request.write() && status == STATUS_DONE && response.data() !== read_data)
      return $sformatf("ring read of %02h returned %04h, expected %04h", request.address(), response.data(), read_data);
    return "";
  endfunction

  // Transactions

  class marb_request;
    int port;
    bit write;
    logic [5:0] id;
    logic [39:0] address;
    logic [7:0] len;
    logic [2:0] size;
    logic [1:0] burst;
    logic [3:0] cache;
    logic [2:0] prot;
    logic [3:0] qos;
    longint accepted = -1;
    longint issued = -1;
    int class_index = -1;

    // pressure states that the port went through while this request waited
    bit pressure_on_seen;
    bit pressure_off_seen;
    bit [15:0] urgent_seen;

    // request latency check, armed only when the block was otherwise idle
    longint deadline = -1;

    function int queue();
      return 2 * port + int'(write);
    endfunction

    function int beats();
      return int'(len[2:0]) + 1;
    endfunction

    function string image();
      return $sformatf("%s %s id %0d addr %010h len %0d", port_name(port), write ? "write" : "read",
                       id, address, len);
    endfunction

    function bit qos_allowed(logic [3:0] dn_qos);
      if (pressure_off_seen && dn_qos == qos)
        return 1;
      if (pressure_on_seen)
        for (int urgent = 0; urgent < 16; urgent++)
          if (urgent_seen[urgent] && dn_qos == ((4'(urgent) > qos) ? 4'(urgent) : qos))
            return 1;
      return 0;
    endfunction
  endclass

  class marb_read extends marb_request;
    int slot = -1;
    logic [127:0] data[$];
    logic [1:0] resp[$];
    longint arrived[$];
    bit tracked[$];
    longint sent_at[$];
    int sent;
    longint completed = -1;
    longint head_since = -1;
  endclass

  class marb_write extends marb_request;
    bit aw_seen;
    logic [127:0] wdata[$];
    logic [15:0] wstrb[$];
    longint w_first = -1;
    longint w_done = -1;
    longint dn_w_done = -1;
    logic [1:0] bresp;
    longint b_dn = -1;
  endclass

  class marb_dn_burst;
    logic [127:0] data[$];
    logic [15:0] strb[$];
    longint done;
  endclass

  class marb_tracked_beat;
    marb_read read;
    int beat;
  endclass

  // Class counts and queue classes

  class marb_classes;
    int outstanding[CLASSES];
    int queue_outstanding[QUEUES];
    int effective[QUEUES];
    int requested[QUEUES];
    bit pending[QUEUES];
    bit window[QUEUES];
    int limit_low[CLASSES];
    int limit_high[CLASSES];
    longint completions[CLASS_ENTRIES][$];

    function void reset(marb_registers registers);
      for (int class_index = 0; class_index < CLASSES; class_index++) begin
        outstanding[class_index] = 0;
        limit_low[class_index] = registers.limit(class_index);
        limit_high[class_index] = registers.limit(class_index);
        completions[class_index].delete();
      end
      for (int queue = 0; queue < QUEUES; queue++) begin
        queue_outstanding[queue] = 0;
        effective[queue] = registers.class_of_queue(queue);
        requested[queue] = effective[queue];
        pending[queue] = 0;
        window[queue] = 0;
      end
    endfunction

    function string grant(marb_request request);
      int queue = request.queue();
      int class_index = effective[queue];
      string problem = "";
      if (pending[queue] && queue_outstanding[queue] > 0)
        problem = $sformatf("%s granted while it drains for a class change (%0d outstanding)",
                            queue_name(queue), queue_outstanding[queue]);
      else if (outstanding[class_index] >= limit_high[class_index])
        problem = $sformatf("%s granted in class %0d with %0d outstanding against a limit of %0d",
                            queue_name(queue), class_index, outstanding[class_index], limit_high[class_index]);
      request.class_index = class_index;
      outstanding[class_index]++;
      queue_outstanding[queue]++;
      return problem;
    endfunction

    function void complete(marb_request request, longint cycle);
      int queue = request.queue();
      if (request.class_index < 0)
        return;
      outstanding[request.class_index]--;
      queue_outstanding[queue]--;
      completions[request.class_index].push_back(cycle);
      if (pending[queue] && queue_outstanding[queue] == 0) begin
        effective[queue] = requested[queue];
        pending[queue] = 0;
      end
    endfunction

    function int recent_completions(int class_index, longint cycle);
      while (completions[class_index].size() > 0 && completions[class_index][0] < cycle - CREDIT_LAG)
        void'(completions[class_index].pop_front());
      return completions[class_index].size();
    endfunction

    function void queue_class_begin(int port, logic [15:0] value);
      int fields[2];
      fields[0] = int'(stored_class(value[1:0]));
      fields[1] = int'(stored_class(value[5:4]));
      for (int kind = 0; kind < 2; kind++)
        if (fields[kind] != requested[2 * port + kind])
          window[2 * port + kind] = 1;
    endfunction

    function void queue_class_end(int port, logic [15:0] value, bit performed);
      int fields[2];
      fields[0] = int'(stored_class(value[1:0]));
      fields[1] = int'(stored_class(value[5:4]));
      for (int kind = 0; kind < 2; kind++) begin
        int queue = 2 * port + kind;
        window[queue] = 0;
        if (performed && fields[kind] != requested[queue]) begin
          requested[queue] = fields[kind];
          if (queue_outstanding[queue] == 0) begin
            effective[queue] = fields[kind];
            pending[queue] = 0;
          end else begin
            pending[queue] = (fields[kind] != effective[queue]);
          end
        end
      end
    endfunction

    function void limit_begin(int class_index, int value);
      if (value < limit_low[class_index])
        limit_low[class_index] = value;
      if (value > limit_high[class_index])
        limit_high[class_index] = value;
    endfunction

    function void limit_end(int class_index, int value, bit performed, int old_value);
      limit_low[class_index] = performed ? value : old_value;
      limit_high[class_index] = limit_low[class_index];
    endfunction

    function bit settled(int queue);
      return !pending[queue] && !window[queue];
    endfunction
  endclass

  // One slave port: request order, read reorder and write return

  class marb_port_model;
    int port;
    marb_read ar_waiting[$];
    marb_write aw_waiting[$];
    marb_read reads_by_id[IDS][$];
    marb_read active[$];
    marb_read slot_read[SLOTS];
    longint slot_freed[SLOTS];
    longint frees[$];
    marb_write writes[$];
    int aw_index;
    int w_index;
    marb_write writes_by_id[IDS][$];
    marb_write b_expected[$];
    int writes_open;
    longint b_taken[$];
    marb_tracked_beat tracked_beats[$];
    longint rready_low_last = -1000;
    longint last_read_issue = -1000;
    longint last_write_issue = -1000;

    // read hold as far as the port can show it
    int backlog_count;
    int due_count;
    int oldest_due_wait;
    bit hold_armed;
    longint hold_clear_at = -1000;
    longint hold_certain_since = -1;
    longint hold_grant_check[$];
    int hold_certain_cycles;
    int longest_due_wait;
    int oldest_any;
    marb_write retired[$];

    function new(int port);
      this.port = port;
      for (int slot = 0; slot < SLOTS; slot++)
        slot_freed[slot] = -1000;
    endfunction

    function int slots_in_use();
      int count = 0;
      for (int slot = 0; slot < SLOTS; slot++)
        if (slot_read[slot] != null)
          count++;
      return count;
    endfunction

    function int recent_frees(longint cycle);
      while (frees.size() > 0 && frees[0] < cycle - CREDIT_LAG)
        void'(frees.pop_front());
      return frees.size();
    endfunction

    function int recent_b_taken(longint cycle);
      while (b_taken.size() > 0 && b_taken[0] < cycle - CREDIT_LAG)
        void'(b_taken.pop_front());
      return b_taken.size();
    endfunction

    function bit hold_possible(longint cycle);
      return hold_armed || cycle < hold_clear_at + 16;
    endfunction

    function int pending_requests();
      return ar_waiting.size() + aw_waiting.size();
    endfunction

    function bit reads_done();
      return ar_waiting.size() == 0 && active.size() == 0 && slots_in_use() == 0;
    endfunction

    function bit writes_done();
      return aw_waiting.size() == 0 && writes.size() == 0 && b_expected.size() == 0;
    endfunction

    function marb_write write_at(int index);
      while (writes.size() <= index) begin
        marb_write created = new();
        created.port = port;
        created.write = 1;
        writes.push_back(created);
      end
      return writes[index];
    endfunction

    function void retire_writes();
      while (writes.size() > 0 && writes[0].b_dn >= 0 && writes[0].dn_w_done >= 0 && !b_pending(writes[0])) begin
        retired.push_back(writes.pop_front());
        if (retired.size() > 512)
          void'(retired.pop_front());
        aw_index--;
        w_index--;
      end
    endfunction

    function bit b_pending(marb_write write);
      foreach (b_expected[index])
        if (b_expected[index] == write)
          return 1;
      return 0;
    endfunction

    // Which beat must follow: the last beat of the previous read of the ID,
    // or the previous beat of this read
    function bit predecessor_clear(marb_read read, int beat);
      if (beat > 0)
        return read.sent > beat - 1 || read.tracked[beat - 1];
      for (int position = 0; position < reads_by_id[read.id].size(); position++) begin
        if (reads_by_id[read.id][position] == read) begin
          marb_read previous;
          if (position == 0)
            return 1;
          previous = reads_by_id[read.id][position - 1];
          return previous.data.size() == previous.beats() && previous.tracked[previous.beats() - 1];
        end
      end
      return 0;
    endfunction

    function longint due_since(marb_read read);
      longint since;
      int beat = read.sent;
      since = read.arrived[beat];
      if (beat > 0 && read.sent_at[beat - 1] > since)
        since = read.sent_at[beat - 1];
      if (beat == 0 && read.head_since > since)
        since = read.head_since;
      return since;
    endfunction

    // Backlog and read hold, once per cycle after the cycle's transfers
    function void update_backlog(longint cycle);
      int waits[$];
      bit counted[$];
      oldest_any = 0;
      backlog_count = 0;
      due_count = 0;
      oldest_due_wait = 0;
      foreach (active[index]) begin
        waits.push_back(due_head_wait(active[index], cycle));
        due_count += due_beats(active[index]);
      end
      // A stalled rready leaves up to a few beats waiting in the output
      // stage, where the port need not count them, so only a long queue of
      // due beats makes the hold certain then.
      foreach (active[index])
        counted.push_back(rready_low_last < cycle - waits[index] || due_count >= 8);
      foreach (waits[index])
        if (waits[index] > READ_RETURN_LIMIT) begin
          backlog_count++;
          oldest_any = (waits[index] > oldest_any) ? waits[index] : oldest_any;
          if (counted[index])
            oldest_due_wait = (waits[index] > oldest_due_wait) ? waits[index] : oldest_due_wait;
        end
      longest_due_wait = (oldest_any > longest_due_wait) ? oldest_any : longest_due_wait;
      if (oldest_any >= 20)
        hold_armed = 1;
      if (hold_armed && backlog_count == 0) begin
        hold_armed = 0;
        hold_clear_at = cycle;
      end
      if (oldest_due_wait >= 40 && hold_certain_since < 0)
        hold_certain_since = cycle;
      if (backlog_count == 0)
        hold_certain_since = -1;
      if (hold_certain_since >= 0)
        hold_certain_cycles++;
    endfunction

    // Cycles that the next beat of a read has been due, or -1 when it is not due
    function int due_head_wait(marb_read read, longint cycle);
      if (!is_due_head(read))
        return -1;
      return int'(cycle - due_since(read));
    endfunction

    function int due_beats(marb_read read);
      return is_due_head(read) ? read.data.size() - read.sent : 0;
    endfunction

    function bit is_due_head(marb_read read);
      return reads_by_id[read.id].size() > 0 && reads_by_id[read.id][0] == read && read.sent < read.data.size();
    endfunction
  endclass

  // The whole block

  class marb_ref_model;
    marb_registers registers;
    marb_registers registers_next;
    bit register_write_open;
    marb_classes classes;
    marb_port_model ports[PORT_ENTRIES];
    marb_write dn_aw_order[$];
    marb_dn_burst dn_w_bursts[$];
    marb_dn_burst dn_w_current;
    longint last_dn_w = -1000;
    string errors[$];

    // per-cycle view of each port, for the arbitration check
    bit [4:0] priority_history[PORTS][16];
    logic [3:0] fill_history[PORTS][4];
    longint dn_ar_ready_low_last = -1000;
    longint dn_aw_ready_low_last = -1000;
    bit arbitration_check = 0;
    bit request_latency_check = 1;
    int accepts_this_cycle;
    marb_request pending_violation_loser[$];
    marb_request pending_violation_winner[$];
    longint pending_violation_cycle[$];
    longint cycle;

    // counts for the tests
    int reads_issued;
    int writes_issued;
    int grants_at[$];
    int arbitration_checks;
    int latency_checks;
    int read_latency_checks;
    int late_read_beats;
    int late_requests;
    bit log_grants;
    marb_request grant_log[$];

    function new();
      registers = new();
      registers_next = registers.copy();
      classes = new();
      for (int port = 0; port < PORTS; port++)
        ports[port] = new(port);
      reset();
    endfunction

    function void error(string text);
      errors.push_back(text);
    endfunction

    // Core reset: the registers return to their reset values, the masters and
    // the NoC are reset too, so nothing from before carries on
    function void reset();
      registers.reset();
      registers_next = registers.copy();
      register_write_open = 0;
      classes.reset(registers);
      for (int port = 0; port < PORTS; port++) begin
        ports[port] = new(port);
        for (int age = 0; age < 16; age++)
          priority_history[port][age] = 5'b00001;
        for (int age = 0; age < 4; age++)
          fill_history[port][age] = 4'd0;
      end
      dn_aw_order.delete();
      dn_w_bursts.delete();
      dn_w_current = null;
      pending_violation_loser.delete();
      pending_violation_winner.delete();
      pending_violation_cycle.delete();
    endfunction

    // Register writes over the ring: the write lands in the core at some
    // cycle between the frame and its response, so both values stand until then
    function void register_write_begin(logic [7:0] address, logic [15:0] data);
      int index;
      register_kind_e kind = register_kind(address, index);
      registers_next = registers.copy();
      registers_next.write(address, data);
      register_write_open = 1;
      if (kind == REGISTER_QUEUE_CLASS)
        classes.queue_class_begin(index, registers_next.queue_class[index]);
      if (kind == REGISTER_CLASS_LIMIT)
        classes.limit_begin(index, registers_next.limit(index));
    endfunction

    function void register_write_end(logic [7:0] address, logic [15:0] data, bit performed);
      int index;
      register_kind_e kind = register_kind(address, index);
      int old_limit = (kind == REGISTER_CLASS_LIMIT) ? registers.limit(index) : 0;
      if (performed)
        registers.write(address, data);
      registers_next = registers.copy();
      register_write_open = 0;
      if (kind == REGISTER_QUEUE_CLASS)
        classes.queue_class_end(index, registers.queue_class[index], performed);
      if (kind == REGISTER_CLASS_LIMIT)
        classes.limit_end(index, registers.limit(index), performed, old_limit);
    endfunction

    function logic [15:0] register_value(logic [7:0] address);
      return registers.read(address, classes.outstanding);
    endfunction

    function bit idle();
      for (int port = 0; port < PORTS; port++)
        if (ports[port].pending_requests() > 0)
          return 0;
      return 1;
    endfunction

    function bit quiet();
      for (int port = 0; port < PORTS; port++)
        if (!ports[port].reads_done() || !ports[port].writes_done())
          return 0;
      if (dn_w_current != null)
        return 0;
      return dn_aw_order.size() == 0 && dn_w_bursts.size() == 0;
    endfunction

    function string open_summary();
      string text = "";
      for (int port = 0; port < PORTS; port++) begin
        marb_port_model model = ports[port];
        if (!model.reads_done() || !model.writes_done())
          text = {text, $sformatf(" %s: %0d AR queued, %0d reads open, %0d AW queued, %0d writes open, %0d B owed;",
                                  port_name(port), model.ar_waiting.size(), model.active.size(),
                                  model.aw_waiting.size(), model.writes.size(), model.b_expected.size())};
      end
      if (dn_aw_order.size() > 0 || dn_w_bursts.size() > 0)
        text = {text, $sformatf(" dn: %0d AW without W, %0d W bursts without AW", dn_aw_order.size(), dn_w_bursts.size())};
      return text;
    endfunction

    // Idle-latency check: armed for a request that finds every queue empty,
    // every condition of eligibility clear and the downstream port ready
    function void arm_request_latency(marb_request request);
      marb_port_model model = ports[request.port];
      int class_index = classes.effective[request.queue()];
      if (!request_latency_check || !idle() || !classes.settled(request.queue()))
        return;
      if (classes.outstanding[class_index] + classes.recent_completions(class_index, cycle) + 1 >= classes.limit_low[class_index])
        return;
      if (request.write) begin
        marb_write write;
        void'($cast(write, request));
        if (write.w_done < 0 || write.w_done >= cycle)
          return;
        if (model.writes_open + model.recent_b_taken(cycle) + 1 >= WRITES_PER_PORT)
          return;
      end else begin
        if (model.slots_in_use() + model.recent_frees(cycle) + 1 >= SLOTS || model.hold_possible(cycle))
          return;
      end
      request.deadline = request.accepted + REQUEST_LIMIT;
    endfunction

    // Upstream transfers

    function void upstream_ar(int port, logic [5:0] id, logic [39:0] address, logic [7:0] len, logic [2:0] size,
                              logic [1:0] burst, logic [3:0] cache, logic [2:0] prot, logic [3:0] qos);
      marb_port_model model = ports[port];
      marb_read read = new();
      read.port = port;
      read.write = 0;
      read.id = id;
      read.address = address;
      read.len = len;
      read.size = size;
      read.burst = burst;
      read.cache = cache;
      read.prot = prot;
      read.qos = qos;
      read.accepted = cycle;
      if (model.reads_by_id[id].size() == 0)
        read.head_since = cycle;
      arm_request_latency(read);
      model.ar_waiting.push_back(read);
      model.reads_by_id[id].push_back(read);
      accepts_this_cycle++;
    endfunction

    function void upstream_aw(int port, logic [5:0] id, logic [39:0] address, logic [7:0] len, logic [2:0] size,
                              logic [1:0] burst, logic [3:0] cache, logic [2:0] prot, logic [3:0] qos);
      marb_port_model model = ports[port];
      marb_write write = model.write_at(model.aw_index);
      model.aw_index++;
      write.aw_seen = 1;
      write.id = id;
      write.address = address;
      write.len = len;
      write.size = size;
      write.burst = burst;
      write.cache = cache;
      write.prot = prot;
      write.qos = qos;
      write.accepted = cycle;
      if (write.wdata.size() > write.beats())
        error($sformatf("bench: %s has %0d W beats for %0d", write.image(), write.wdata.size(), write.beats()));
      arm_request_latency(write);
      model.aw_waiting.push_back(write);
      accepts_this_cycle++;
    endfunction

    function void upstream_w(int port, logic [127:0] data, logic [15:0] strb, logic last);
      marb_port_model model = ports[port];
      marb_write write = model.write_at(model.w_index);
      if (write.w_first < 0)
        write.w_first = cycle;
      write.wdata.push_back(data);
      write.wstrb.push_back(strb);
      if (last) begin
        write.w_done = cycle;
        model.w_index++;
      end
    endfunction

    function void upstream_r(int port, logic [5:0] id, logic [127:0] data, logic [1:0] resp, logic last);
      marb_port_model model = ports[port];
      marb_read read;
      int beat;
      if (model.reads_by_id[id].size() == 0) begin
        error($sformatf("%s R beat with ID %0d, which has no read outstanding", port_name(port), id));
        return;
      end
      read = model.reads_by_id[id][0];
      beat = read.sent;
      if (beat >= read.data.size()) begin
        error($sformatf("%s R beat %0d of %s before that beat arrived on dn_r", port_name(port), beat, read.image()));
        return;
      end
      if (data !== read.data[beat] || resp !== read.resp[beat] || last !== (beat == read.beats() - 1))
        error($sformatf("%s R beat %0d of %s: data %032h resp %b last %b, expected %032h resp %b last %b",
                        port_name(port), beat, read.image(), data, resp, last, read.data[beat], read.resp[beat],
                        beat == read.beats() - 1));
      read.sent_at.push_back(cycle);
      read.sent++;
      if (read.tracked[beat])
        read_latency_checks++;
      if (read.sent == read.beats()) begin
        void'(model.reads_by_id[id].pop_front());
        if (model.reads_by_id[id].size() > 0)
          model.reads_by_id[id][0].head_since = cycle;
        foreach (model.active[index])
          if (model.active[index] == read) begin
            model.active.delete(index);
            break;
          end
        model.slot_read[read.slot] = null;
        model.slot_freed[read.slot] = cycle;
        model.frees.push_back(cycle);
      end
    endfunction

    function void upstream_b(int port, logic [5:0] id, logic [1:0] resp);
      marb_port_model model = ports[port];
      marb_write write;
      if (model.b_expected.size() == 0) begin
        error($sformatf("%s B with ID %0d, which has no response owed", port_name(port), id));
        return;
      end
      write = model.b_expected.pop_front();
      if (id !== write.id || resp !== write.bresp)
        error($sformatf("%s B ID %0d resp %b, expected ID %0d resp %b for %s (B in the order of dn_b)",
                        port_name(port), id, resp, write.id, write.bresp, write.image()));
      model.writes_open--;
      model.b_taken.push_back(cycle);
      model.retire_writes();
    endfunction

    // Downstream transfers

    function void dn_ar(logic [8:0] arid, logic [39:0] address, logic [7:0] len, logic [2:0] size,
                        logic [1:0] burst, logic [3:0] cache, logic [2:0] prot, logic [3:0] qos);
      int port = int'(arid[8:6]);
      int slot = int'(arid[3:0]);
      marb_port_model model;
      marb_read read;
      string problem;
      if (port >= PORTS) begin
        error($sformatf("dn AR with ARID %03h names no port", arid));
        return;
      end
      model = ports[port];
      if (model.ar_waiting.size() == 0) begin
        error($sformatf("dn AR ARID %03h addr %010h for %s, which has no read queued", arid, address, port_name(port)));
        return;
      end
      read = model.ar_waiting.pop_front();
      read.issued = cycle;
      if (address !== read.address || len !== {5'b0, read.len[2:0]} || size !== read.size || burst !== read.burst
          || cache !== read.cache || prot !== read.prot)
        error($sformatf("dn AR ARID %03h addr %010h len %0d size %0d burst %0d cache %0d prot %0d, expected %s size %0d burst %0d cache %0d prot %0d as dn len %0d",
                        arid, address, len, size, burst, cache, prot, read.image(), read.size, read.burst, read.cache,
                        read.prot, read.len[2:0]));
      if (arid[5:4] !== 2'b00)
        error($sformatf("dn AR ARID %03h for %s: bits 5:4 must be 0", arid, read.image()));
      if (!read.qos_allowed(qos))
        error($sformatf("dn AR QoS %0d for %s taken at cycle %0d (QoS %0d, pressure %s, urgent QoS seen %04h)", qos,
                        read.image(), read.accepted, read.qos,
                        read.pressure_on_seen ? (read.pressure_off_seen ? "changing" : "on") : "off", read.urgent_seen));
      if (model.slot_read[slot] != null)
        error($sformatf("dn AR ARID %03h for %s reuses slot %0d, still held by %s", arid, read.image(), slot,
                        model.slot_read[slot].image()));
      else if (model.slot_freed[slot] >= cycle)
        error($sformatf("dn AR ARID %03h for %s at the edge at which slot %0d left upstream", arid, read.image(), slot));
      if (read.deadline >= 0 && cycle > read.deadline)
        error($sformatf("%s reached dn_ar %0d cycles after its handshake, limit %0d", read.image(),
                        cycle - read.accepted, REQUEST_LIMIT));
      if (read.deadline >= 0)
        latency_checks++;
      model.slot_read[slot] = read;
      read.slot = slot;
      model.active.push_back(read);
      model.last_read_issue = cycle;
      // Beats that wait in the R output stage behind a stalled rready are not
      // backlog to the port, so the check holds only with rready high
      if (model.hold_certain_since >= 0 && cycle >= model.hold_certain_since + HEAD_SETTLE
          && model.rready_low_last < model.hold_certain_since - 40)
        model.hold_grant_check.push_back(cycle);
      problem = classes.grant(read);
      if (problem != "")
        error(problem);
      check_arbitration(read);
      if (log_grants)
        grant_log.push_back(read);
      reads_issued++;
    endfunction

    function void dn_aw(logic [8:0] awid, logic [39:0] address, logic [7:0] len, logic [2:0] size,
                        logic [1:0] burst, logic [3:0] cache, logic [2:0] prot, logic [3:0] qos);
      int port = int'(awid[8:6]);
      marb_port_model model;
      marb_write write;
      string problem;
      if (port >= PORTS) begin
        error($sformatf("dn AW with AWID %03h names no port", awid));
        return;
      end
      model = ports[port];
      if (model.aw_waiting.size() == 0) begin
        error($sformatf("dn AW AWID %03h addr %010h for %s, which has no write queued", awid, address, port_name(port)));
        return;
      end
      write = model.aw_waiting.pop_front();
      write.issued = cycle;
      if (awid[5:0] !== write.id || address !== write.address || len !== {5'b0, write.len[2:0]} || size !== write.size
          || burst !== write.burst || cache !== write.cache || prot !== write.prot)
        error($sformatf("dn AW AWID %03h addr %010h len %0d size %0d burst %0d cache %0d prot %0d, expected %s size %0d burst %0d cache %0d prot %0d",
                        awid, address, len, size, burst, cache, prot, write.image(), write.size, write.burst,
                        write.cache, write.prot));
      if (!write.qos_allowed(qos))
        error($sformatf("dn AW QoS %0d for %s taken at cycle %0d (QoS %0d, pressure %s, urgent QoS seen %04h)", qos,
                        write.image(), write.accepted, write.qos,
                        write.pressure_on_seen ? (write.pressure_off_seen ? "changing" : "on") : "off", write.urgent_seen));
      if (write.w_done < 0 || write.w_done >= cycle)
        error($sformatf("dn AW for %s before its last W beat was taken upstream", write.image()));
      if (write.deadline >= 0 && cycle > write.deadline)
        error($sformatf("%s reached dn_aw %0d cycles after its handshake, limit %0d", write.image(),
                        cycle - write.accepted, REQUEST_LIMIT));
      if (write.deadline >= 0)
        latency_checks++;
      model.writes_open++;
      if (model.writes_open > WRITES_PER_PORT)
        error($sformatf("%s has %0d writes without a B taken upstream, limit %0d", port_name(port), model.writes_open,
                        WRITES_PER_PORT));
      model.writes_by_id[write.id].push_back(write);
      model.last_write_issue = cycle;
      dn_aw_order.push_back(write);
      problem = classes.grant(write);
      if (problem != "")
        error(problem);
      check_arbitration(write);
      if (log_grants)
        grant_log.push_back(write);
      match_dn_w();
      writes_issued++;
    endfunction

    function void dn_w(logic [127:0] data, logic [15:0] strb, logic last);
      last_dn_w = cycle;
      if (dn_w_current == null)
        dn_w_current = new();
      dn_w_current.data.push_back(data);
      dn_w_current.strb.push_back(strb);
      if (last || dn_w_current.data.size() > 8) begin
        dn_w_current.done = cycle;
        dn_w_bursts.push_back(dn_w_current);
        dn_w_current = null;
        match_dn_w();
      end
    endfunction

    // W beats leave in the order of the AW grants, which is the dn_aw order
    function void match_dn_w();
      while (dn_aw_order.size() > 0 && dn_w_bursts.size() > 0) begin
        marb_write write = dn_aw_order.pop_front();
        marb_dn_burst burst = dn_w_bursts.pop_front();
        bit same = (burst.data.size() == write.beats() && write.wdata.size() == write.beats());
        if (same)
          foreach (burst.data[beat])
            if (burst.data[beat] !== write.wdata[beat] || burst.strb[beat] !== write.wstrb[beat])
              same = 0;
        if (!same)
          error($sformatf("dn W burst of %0d beats (first %032h) does not match %s with %0d beats (first %032h), the next write in dn_aw order",
                          burst.data.size(), burst.data[0], write.image(), write.wdata.size(),
                          write.wdata.size() > 0 ? write.wdata[0] : 128'h0));
        write.dn_w_done = burst.done;
        ports[write.port].retire_writes();
      end
    endfunction

    function void dn_r(logic [8:0] rid, logic [127:0] data, logic [1:0] resp, logic last);
      int port = int'(rid[8:6]);
      int slot = int'(rid[3:0]);
      marb_port_model model;
      marb_read read;
      marb_tracked_beat entry;
      int beat;
      if (port >= PORTS) begin
        error($sformatf("bench: dn R with RID %03h, which is not outstanding", rid));
        return;
      end
      if (ports[port].slot_read[slot] == null) begin
        error($sformatf("bench: dn R with RID %03h, which is not outstanding", rid));
        return;
      end
      model = ports[port];
      read = model.slot_read[slot];
      beat = read.data.size();
      read.data.push_back(data);
      read.resp.push_back(resp);
      read.arrived.push_back(cycle);
      read.tracked.push_back(model.predecessor_clear(read, beat));
      if (read.tracked[beat]) begin
        entry = new();
        entry.read = read;
        entry.beat = beat;
        model.tracked_beats.push_back(entry);
      end
      if (last) begin
        read.completed = cycle;
        classes.complete(read, cycle);
      end
    endfunction

    function void dn_b(logic [8:0] bid, logic [1:0] resp);
      int port = int'(bid[8:6]);
      int id = int'(bid[5:0]);
      marb_write write;
      if (port >= PORTS || ports[port].writes_by_id[id].size() == 0) begin
        error($sformatf("bench: dn B with BID %03h, which is not outstanding", bid));
        return;
      end
      write = ports[port].writes_by_id[id].pop_front();
      if (write == null) begin
        error($sformatf("bench: dn B with BID %03h found no write record (%0d left)", bid, ports[port].writes_by_id[id].size()));
        return;
      end
      write.bresp = resp;
      write.b_dn = cycle;
      ports[port].b_expected.push_back(write);
      classes.complete(write, cycle);
    endfunction

    // Priority set of a port over the last cycles, one bit per priority
    function bit [4:0] priority_window(int port, int cycles);
      bit [4:0] seen = 0;
      for (int age = 0; age <= cycles; age++)
        seen |= priority_history[port][int'((cycle - age) % 16 + 16) % 16];
      return seen;
    endfunction

    function bit single(bit [4:0] seen, output int value);
      value = -1;
      for (int level = 0; level < 5; level++)
        if (seen[level]) begin
          if (value >= 0)
            return 0;
          value = level;
        end
      return value >= 0;
    endfunction

    // Eligible at the winner's grant whatever the hidden timing was
    function bit surely_eligible(marb_request head);
      marb_port_model model = ports[head.port];
      int queue = head.queue();
      int class_index = classes.effective[queue];
      if (!classes.settled(queue))
        return 0;
      if (classes.outstanding[class_index] + classes.recent_completions(class_index, cycle) + CHANNEL_SKEW
          >= classes.limit_low[class_index])
        return 0;
      if (head.write) begin
        marb_write write;
        void'($cast(write, head));
        if (write.w_done < 0 || write.w_done > cycle - CREDIT_LAG)
          return 0;
        // the AW issue path frees its entries only as W bursts leave, so
        // the W channel must have been idle for a while
        if (dn_w_current != null)
          return 0;
        if (dn_aw_order.size() > 0 || cycle - last_dn_w < CREDIT_LAG)
          return 0;
        return model.writes_open + model.recent_b_taken(cycle) + CHANNEL_SKEW < WRITES_PER_PORT;
      end
      return model.slots_in_use() + model.recent_frees(cycle) + CHANNEL_SKEW < SLOTS && !model.hold_possible(cycle);
    endfunction

    // A head that was waiting, eligible and plainly ahead of the request just
    // seen downstream should have been granted first
    function void check_arbitration(marb_request winner);
      int winner_priority;
      if (!arbitration_check || cycle - dn_ar_ready_low_last < 16 || cycle - dn_aw_ready_low_last < 16)
        return;
      if (register_write_open)
        return;
      if (!single(priority_window(winner.port, HEAD_SETTLE), winner_priority))
        return;
      arbitration_checks++;
      for (int queue = 0; queue < QUEUES; queue++) begin
        marb_request head = waiting_head(queue, winner);
        int head_priority;
        bit ahead = 0;
        if (head != null) begin
          if (head.accepted <= cycle - HEAD_SETTLE && single(priority_window(head.port, HEAD_SETTLE), head_priority)
              && surely_eligible(head)) begin
            ahead = head_priority > winner_priority;
            if (head_priority == winner_priority && head.accepted + 3 < winner.accepted && cycle - winner.accepted <= 50)
              ahead = 1;
          end
        end
        if (ahead && head.write == winner.write) begin
          error($sformatf("%s (priority %0d, accepted at %0d) granted while %s (priority %0d, accepted at %0d) waited eligible",
                          winner.image(), winner_priority, winner.accepted, head.image(), head_priority, head.accepted));
        end else if (ahead) begin
          pending_violation_loser.push_back(head);
          pending_violation_winner.push_back(winner);
          pending_violation_cycle.push_back(cycle);
        end
      end
    endfunction

    // The head of another queue that has waited there since before the
    // winner's grant, or null
    function marb_request waiting_head(int queue, marb_request winner);
      marb_port_model model = ports[queue / 2];
      if (queue == winner.queue())
        return null;
      if (queue % 2) begin
        if (model.aw_waiting.size() == 0 || cycle - model.last_write_issue < 3)
          return null;
        return model.aw_waiting[0];
      end
      if (model.ar_waiting.size() == 0 || cycle - model.last_read_issue < 3)
        return null;
      return model.ar_waiting[0];
    endfunction

    // Once per clk edge, after that edge's transfers
    function void cycle_end(logic [3:0] fill[PORTS], bit rready[PORTS], bit dn_ar_ready, bit dn_aw_ready);
      bit scanning;
      if (!dn_ar_ready)
        dn_ar_ready_low_last = cycle;
      if (!dn_aw_ready)
        dn_aw_ready_low_last = cycle;

      // pressure and priority seen by the requests of each port
      for (int port = 0; port < PORTS; port++) begin
        marb_port_model model = ports[port];
        bit on_seen = 0;
        bit off_seen = 0;
        bit [15:0] urgent = 0;
        bit [4:0] levels = 0;
        for (int age = 3; age > 0; age--)
          fill_history[port][age] = fill_history[port][age - 1];
        fill_history[port][0] = fill[port];
        // While a PRESSURE write is in flight its fields may take effect at
        // different cycles, so the pressure flag of one view can meet the
        // urgent QoS of the other
        for (int age = 0; age < 4; age++) begin
          for (int view = 0; view < 2; view++) begin
            marb_registers set = view ? registers_next : registers;
            if (set.under_pressure(port, fill_history[port][age]))
              on_seen = 1;
            else
              off_seen = 1;
            levels[set.priority_of(port, fill_history[port][age])] = 1;
          end
        end
        if (on_seen) begin
          urgent[registers.urgent_qos(port)] = 1;
          urgent[registers_next.urgent_qos(port)] = 1;
        end
        priority_history[port][int'(cycle % 16)] = levels;
        foreach (model.ar_waiting[index]) begin
          model.ar_waiting[index].pressure_on_seen |= on_seen;
          model.ar_waiting[index].pressure_off_seen |= off_seen;
          model.ar_waiting[index].urgent_seen |= urgent;
        end
        foreach (model.aw_waiting[index]) begin
          model.aw_waiting[index].pressure_on_seen |= on_seen;
          model.aw_waiting[index].pressure_off_seen |= off_seen;
          model.aw_waiting[index].urgent_seen |= urgent;
        end
      end

      // request latency: any competitor or a downstream stall disarms it
      for (int port = 0; port < PORTS; port++) begin
        marb_port_model model = ports[port];
        foreach (model.ar_waiting[index]) begin
          marb_request request = model.ar_waiting[index];
          if (request.deadline < 0) begin
          end else if (!dn_ar_ready || (accepts_this_cycle > 1 && request.accepted == cycle)
              || (accepts_this_cycle > 0 && request.accepted != cycle) || register_write_open) begin
            request.deadline = -1;
          end else if (cycle >= request.deadline) begin
            error($sformatf("%s not on dn_ar %0d cycles after its handshake with the block idle", request.image(),
                            cycle - request.accepted));
            request.deadline = -1;
            late_requests++;
          end
        end
        foreach (model.aw_waiting[index]) begin
          marb_request request = model.aw_waiting[index];
          if (request.deadline < 0) begin
          end else if (!dn_aw_ready || (accepts_this_cycle > 1 && request.accepted == cycle)
              || (accepts_this_cycle > 0 && request.accepted != cycle) || register_write_open) begin
            request.deadline = -1;
          end else if (cycle >= request.deadline) begin
            error($sformatf("%s not on dn_aw %0d cycles after its handshake with the block idle", request.image(),
                            cycle - request.accepted));
            request.deadline = -1;
            late_requests++;
          end
        end
      end
      accepts_this_cycle = 0;

      // read return: a stall of rready drops the bound for beats in flight
      for (int port = 0; port < PORTS; port++) begin
        marb_port_model model = ports[port];
        if (!rready[port]) begin
          model.rready_low_last = cycle;
          foreach (model.tracked_beats[index])
            if (model.tracked_beats[index].read.arrived[model.tracked_beats[index].beat] < cycle)
              model.tracked_beats[index].read.tracked[model.tracked_beats[index].beat] = 0;
          // a beat that arrived at this edge is due only if its predecessor still is
          foreach (model.tracked_beats[index]) begin
            marb_tracked_beat entry = model.tracked_beats[index];
            if (entry.read.arrived[entry.beat] == cycle)
              entry.read.tracked[entry.beat] = model.predecessor_clear(entry.read, entry.beat);
          end
        end
        scanning = 1;
        while (scanning && model.tracked_beats.size() > 0) begin
          marb_tracked_beat entry = model.tracked_beats[0];
          if (entry.read.sent > entry.beat || !entry.read.tracked[entry.beat]) begin
            void'(model.tracked_beats.pop_front());
          end else if (cycle >= entry.read.arrived[entry.beat] + READ_RETURN_LIMIT) begin
            error($sformatf("%s R beat %0d of %s arrived on dn_r at cycle %0d, due, and was not taken by cycle %0d",
                            port_name(port), entry.beat, entry.read.image(), entry.read.arrived[entry.beat],
                            entry.read.arrived[entry.beat] + READ_RETURN_LIMIT));
            entry.read.tracked[entry.beat] = 0;
            void'(model.tracked_beats.pop_front());
            late_read_beats++;
          end else begin
            scanning = 0;
          end
        end
        model.update_backlog(cycle);
        while (model.hold_grant_check.size() > 0) begin
          if (model.backlog_count == 0 || model.rready_low_last >= model.hold_grant_check[0]) begin
            model.hold_grant_check.delete();
          end else if (cycle >= model.hold_grant_check[0] + 4) begin
            error($sformatf("%s read granted at cycle %0d in read hold: a due backlog beat had waited since cycle %0d",
                            port_name(port), model.hold_grant_check[0], model.hold_certain_since - 40));
            void'(model.hold_grant_check.pop_front());
          end else begin
            break;
          end
        end
      end

      // arbitration across AR and AW, resolved once both channels have shown it
      while (pending_violation_cycle.size() > 0 && cycle >= pending_violation_cycle[0] + CHANNEL_SKEW + 1) begin
        marb_request loser = pending_violation_loser.pop_front();
        marb_request winner = pending_violation_winner.pop_front();
        longint seen = pending_violation_cycle.pop_front();
        if (loser.issued < 0 || loser.issued > seen + CHANNEL_SKEW)
          error($sformatf("%s granted (dn at %0d) while %s waited eligible with a higher claim", winner.image(), seen,
                          loser.image()));
      end
    endfunction
  endclass

endpackage
