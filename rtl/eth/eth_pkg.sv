package eth_pkg;

  // register protocol
  localparam logic [15:0] REG_MAGIC         = 16'h4157;
  localparam logic [7:0]  REG_TYPE_REQUEST  = 8'h01;
  localparam logic [7:0]  REG_TYPE_RESPONSE = 8'h81;
  localparam int          MAX_OPS           = 120;
  localparam int          OP_INDEX_BITS     = 7;

  // readout
  localparam int RO_MAX_WORDS  = 736;
  localparam int RO_WORD_BITS  = 10;

  // defaults, taken at device configuration
  localparam logic [47:0] DEF_BOARD_MAC   = 48'h02_41_57_00_00_01;
  localparam logic [31:0] DEF_BOARD_IP    = 32'hC0A8_010A;
  localparam logic [15:0] DEF_REG_PORT    = 16'd50000;
  localparam logic [15:0] DEF_RO_SRC_PORT = 16'd50001;
  localparam logic [47:0] DEF_RO_DST_MAC  = 48'hFF_FF_FF_FF_FF_FF;
  localparam logic [31:0] DEF_RO_DST_IP   = 32'hC0A8_0101;
  localparam logic [15:0] DEF_RO_DST_PORT = 16'd50002;

  localparam logic [15:0] ETHERTYPE_IPV4 = 16'h0800;
  localparam logic [15:0] ETHERTYPE_ARP  = 16'h0806;

  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB_20E3;

  // entry of the receive fifo
  typedef struct packed {
    logic       last;
    logic       crc_error;
    logic       frame_error;
    logic [7:0] data;
  } rx_entry_t;

  // committed register request, the source of its response
  typedef struct packed {
    logic [47:0] host_mac;
    logic [31:0] host_ip;
    logic [15:0] host_port;
    logic [47:0] board_mac;
    logic [31:0] board_ip;
    logic [15:0] board_port;
    logic [31:0] tag;
    logic [7:0]  count;
    logic [15:0] udp_length;
  } req_header_t;

  // committed arp request
  typedef struct packed {
    logic [47:0] host_mac;
    logic [31:0] host_ip;
    logic [47:0] board_mac;
    logic [31:0] board_ip;
  } arp_header_t;

  // status of an operation in the response: the register bus status, or UNKNOWN for an
  // operation that reached clk_proc and got no answer, so that it may have been performed
  localparam logic [2:0] OP_UNKNOWN = 3'd4;

  // request buffer entry
  typedef struct packed {
    logic        we;
    logic [31:0] addr;
    logic [2:0]  status;
    logic [31:0] data;
  } op_entry_t;

  // crc-32 of ethernet, reflected, one byte
  function automatic logic [31:0] crc32_byte(logic [31:0] crc, logic [7:0] data);
    logic [31:0] c;
    c = crc;
    for (int i = 0; i < 8; i++)
      c = (c[0] ^ data[i]) ? ((c >> 1) ^ 32'hEDB8_8320) : (c >> 1);
    return c;
  endfunction

endpackage
