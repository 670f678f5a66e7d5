// Orchha-MARB sizes and common types
package marb_pkg;

  // ports, queues and classes
  localparam int NPORT  = 6;
  localparam int NQUEUE = 12;
  localparam int NSLOT  = 16;
  localparam int NCLASS = 3;

  // AXI widths
  localparam int ADDR_W  = 40;
  localparam int ID_W    = 6;
  localparam int DN_ID_W = 9;
  localparam int DATA_W  = 128;
  localparam int STRB_W  = 16;

  // buffers and limits
  localparam int WBUF_BEATS = 8;
  localparam int BBUF_DEPTH = 8;
  localparam int AGE_MAX    = 63;
  localparam int HOLD_WAIT  = 32;

  // A credit taken at a grant can serve the grant four cycles later, so six
  // entries keep one grant a cycle going with two to spare.
  localparam int DN_AR_SLOTS = 6;
  localparam int DN_AW_SLOTS = 6;

  // A W pop decided in one cycle frees its landing entry six cycles later,
  // so six entries keep one beat a cycle going.
  localparam int W_LAND_DEPTH = 6;

  // priority above every table value
  localparam logic [2:0] PRIO_URGENT = 3'd4;

  // one AR or AW request
  typedef struct packed {
    logic [ID_W-1:0]   id;
    logic [ADDR_W-1:0] addr;
    logic [2:0]        len;
    logic [2:0]        size;
    logic [1:0]        burst;
    logic [3:0]        cache;
    logic [2:0]        prot;
    logic [3:0]        qos;
  } req_t;

  // one downstream AR or AW request
  typedef struct packed {
    logic [DN_ID_W-1:0] id;
    logic [ADDR_W-1:0]  addr;
    logic [2:0]         len;
    logic [2:0]         size;
    logic [1:0]         burst;
    logic [3:0]         cache;
    logic [2:0]         prot;
    logic [3:0]         qos;
  } dn_req_t;

  // one W beat
  typedef struct packed {
    logic [DATA_W-1:0] data;
    logic [STRB_W-1:0] strb;
    logic              last;
  } wbeat_t;

  // One R beat, tagged with its reorder slot. The last flag stays at the
  // downstream port, since the reorder buffer knows each burst's length.
  typedef struct packed {
    logic [3:0]        slot;
    logic [DATA_W-1:0] data;
    logic [1:0]        resp;
  } rbeat_t;

  // configuration of one port
  typedef struct packed {
    logic [31:0] prio_table;
    logic [3:0]  thr;
    logic        en;
    logic [3:0]  urgent_qos;
    logic [1:0]  ar_class;
    logic [1:0]  aw_class;
  } port_cfg_t;

endpackage
