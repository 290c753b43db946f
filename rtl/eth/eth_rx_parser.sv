module eth_rx_parser
  import eth_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        fifo_rst,

  input  logic        in_valid,
  input  rx_entry_t   in_entry,

  input  logic [47:0] board_mac,
  input  logic [31:0] board_ip,
  input  logic [15:0] reg_port,

  // request buffer
  input  logic                     req_free,
  output logic                     buf_we,
  output logic [OP_INDEX_BITS-1:0] buf_addr,
  output op_entry_t                buf_entry,
  output logic                     req_commit,
  output req_header_t              req_header,

  // arp
  output logic        arp_pending,
  output arp_header_t arp_header,
  input  logic        arp_taken,

  // events
  output logic        count_frame,
  output logic        count_crc_error,
  output logic        count_frame_error,
  output logic        count_dropped,
  output logic        count_request,
  output logic        count_bad_request,
  output logic        count_arp
);

  // first stage: position and per-byte checks, registered so that the frame
  // state below sees only decoded strobes
  typedef struct packed {
    logic first;
    logic dst_mac;
    logic mac_mismatch;
    logic not_broadcast;
    logic src_mac;
    logic ethertype;
    logic ip_bad;
    logic arp_bad;
    logic ip_address;
    logic arp_address;
    logic ip_mismatch;
    logic port_bad;
    logic payload_bad;
    logic ip_length;
    logic ip_needed;
    logic sum_high;
    logic sum_add;
    logic fold;
    logic fold_check;
    logic src_ip_ip;
    logic src_ip_arp;
    logic src_port;
    logic udp_length;
    logic count;
    logic udp_expected;
    logic length_check;
    logic tag;
    logic ops;
    logic long_enough;
  } strobe_t;

  // frame fields
  logic        unicast_ok, broadcast_ok;
  logic [15:0] ethertype;
  logic        is_ip, is_arp;
  logic        ip_ok, arp_ok, port_ok, payload_ok;
  logic [19:0] checksum;
  logic [7:0]  checksum_high;
  logic [16:0] checksum_fold;
  logic        checksum_ok;
  logic [15:0] ip_length, udp_length;
  logic [15:0] ip_needed;
  logic [15:0] udp_expected;
  logic        length_ok;
  logic [47:0] src_mac;
  logic [31:0] src_ip;
  logic [15:0] src_port;
  logic [31:0] tag;
  logic [7:0]  count;
  logic        buffer_owned;

  // operations
  logic [3:0]             op_byte;
  logic [OP_INDEX_BITS:0] op_index;
  logic                   op_we;
  logic                   op_in_range;
  logic [55:0]            op_word;

  // byte position, also kept one-hot so that the checks below need no decode of it
  logic [5:0]  pos;
  logic [63:0] at;
  logic [10:0] length;
  logic [7:0]  in_data;
  strobe_t     strobe, s;
  logic        s_valid, s_last, s_crc_error, s_frame_error, s_clear;
  logic [7:0]  data;

  assign in_data = in_entry.data;

  // the position restarts from a registered copy of rst and fifo_rst, so the
  // reset net does not drive the position registers through the restart decode
  logic        frame_reset = 1'b1;
  logic        restart, advance;
  logic [63:0] at_next;

  always_ff @(posedge clk)
    frame_reset <= rst || fifo_rst;

  assign restart = frame_reset || (in_valid && in_entry.last);
  assign advance = in_valid && !at[63];
  assign at_next = restart ? 64'd1 : advance ? at << 1 : at;

  // The board's address bytes shift along with the frame, so the byte to
  // compare is always the top one and no select by position is needed. The IP
  // address is loaded by the byte just before its first position.
  logic [47:0] mac_shift;
  logic [31:0] ip_shift;
  logic [7:0]  mac_expect, ip_expect;

  // reloaded while waiting for a frame, so that a write to the address takes
  // effect at the next frame
  always_ff @(posedge clk)
    if (restart || (at[0] && !in_valid))
      mac_shift <= board_mac;
    else if (in_valid)
      mac_shift <= {mac_shift[39:0], 8'd0};

  always_ff @(posedge clk)
    if (in_valid)
      ip_shift <= (at[29] || at[37]) ? board_ip : {ip_shift[23:0], 8'd0};

  assign mac_expect = mac_shift[47:40];
  assign ip_expect  = ip_shift[31:24];

  always_comb begin
    strobe.first         = at[0];
    strobe.dst_mac       = |at[5:0];
    strobe.mac_mismatch  = in_data != mac_expect;
    strobe.not_broadcast = in_data != 8'hFF;
    strobe.src_mac       = |at[11:6];
    strobe.ethertype     = |at[13:12];
    strobe.ip_bad        = (at[14] && in_data != 8'h45) ||
                           (at[20] && in_data[5:0] != 6'd0) ||
                           (at[21] && in_data != 8'd0) ||
                           (at[23] && in_data != 8'd17);
    strobe.arp_bad       = (at[14] && in_data != 8'h00) || (at[15] && in_data != 8'h01) ||
                           (at[16] && in_data != 8'h08) || (at[17] && in_data != 8'h00) ||
                           (at[18] && in_data != 8'h06) || (at[19] && in_data != 8'h04) ||
                           (at[20] && in_data != 8'h00) || (at[21] && in_data != 8'h01);

    // board IP address, as destination of an IPv4 header or as ARP target
    strobe.ip_address    = |at[33:30];
    strobe.arp_address   = |at[41:38];
    strobe.ip_mismatch   = in_data != ip_expect;

    strobe.port_bad      = (at[36] && in_data != reg_port[15:8]) ||
                           (at[37] && in_data != reg_port[7:0]);
    strobe.payload_bad   = (at[42] && in_data != REG_MAGIC[15:8]) ||
                           (at[43] && in_data != REG_MAGIC[7:0]) ||
                           (at[44] && in_data != REG_TYPE_REQUEST) ||
                           (at[45] && (in_data == 8'd0 || in_data > 8'(MAX_OPS)));
    strobe.ip_length     = |at[17:16];
    strobe.ip_needed     = at[18];
    strobe.sum_high      = (|at[33:14]) && !pos[0];
    strobe.sum_add       = (|at[33:14]) && pos[0];
    strobe.fold          = at[34];
    strobe.fold_check    = at[35];
    strobe.src_ip_ip     = |at[29:26];
    strobe.src_ip_arp    = |at[31:28];
    strobe.src_port      = |at[35:34];
    strobe.udp_length    = |at[39:38];
    strobe.count         = at[45];
    strobe.udp_expected  = at[46];
    strobe.length_check  = at[47];
    strobe.tag           = |at[49:46];
    strobe.ops           = |at[63:50];
    strobe.long_enough   = {5'd0, length} >= ip_needed;
  end

  always_ff @(posedge clk) begin
    s_valid       <= in_valid && !fifo_rst && !rst;
    s_clear       <= rst || fifo_rst || (in_valid && in_entry.last);
    s             <= strobe;
    data          <= in_data;
    s_last        <= in_entry.last;
    s_crc_error   <= in_entry.crc_error;
    s_frame_error <= in_entry.frame_error;

    at <= at_next;
    if (restart) begin
      pos    <= '0;
      length <= '0;
    end else if (in_valid) begin
      if (advance)
        pos <= pos + 6'd1;
      if (length != 11'h7FF)
        length <= length + 11'd1;
    end
  end

  always_ff @(posedge clk) begin
    is_ip  <= ethertype == ETHERTYPE_IPV4;
    is_arp <= ethertype == ETHERTYPE_ARP;
  end

  always_ff @(posedge clk) begin
    buf_we <= 1'b0;

    // s_clear is the registered frame end or reset, so that rst does not reach every enable
    if (s_clear) begin
      unicast_ok   <= 1'b1;
      broadcast_ok <= 1'b1;
      ip_ok        <= 1'b1;
      arp_ok       <= 1'b1;
      port_ok      <= 1'b1;
      payload_ok   <= 1'b1;
      checksum     <= '0;
      op_byte      <= '0;
      op_index     <= '0;
    end else if (s_valid) begin
      // ethernet header
      if (s.first)
        buffer_owned <= req_free;
      if (s.dst_mac && s.mac_mismatch)
        unicast_ok <= 1'b0;
      if (s.dst_mac && s.not_broadcast)
        broadcast_ok <= 1'b0;
      if (s.src_mac)
        src_mac <= {src_mac[39:0], data};
      if (s.ethertype)
        ethertype <= {ethertype[7:0], data};

      // ipv4 header, no options and no fragments
      if (s.sum_add)
        checksum <= checksum + {4'd0, checksum_high, data};
      if (s.sum_high)
        checksum_high <= data;
      if (s.fold)
        checksum_fold <= {1'b0, checksum[15:0]} + {13'd0, checksum[19:16]};
      if (s.fold_check)
        checksum_ok <= checksum_fold[15:0] + {15'd0, checksum_fold[16]} == 16'hFFFF;
      if (s.ip_bad || (s.ip_address && s.ip_mismatch))
        ip_ok <= 1'b0;
      if (s.ip_length)
        ip_length <= {ip_length[7:0], data};
      if (s.ip_needed)
        ip_needed <= ip_length + 16'd17;
      if ((is_ip && s.src_ip_ip) || (is_arp && s.src_ip_arp))
        src_ip <= {src_ip[23:0], data};

      // udp header
      if (s.src_port)
        src_port <= {src_port[7:0], data};
      if (s.port_bad)
        port_ok <= 1'b0;
      if (s.udp_length)
        udp_length <= {udp_length[7:0], data};

      // arp request for our address
      if (s.arp_bad || (s.arp_address && s.ip_mismatch))
        arp_ok <= 1'b0;

      // request header
      if (s.payload_bad)
        payload_ok <= 1'b0;
      if (s.count)
        count <= data;
      if (s.udp_expected) begin
        udp_expected <= {5'd0, count, 3'd0} + {6'd0, count, 2'd0} + 16'd16;
        op_in_range  <= count != 8'd0 && count <= 8'(MAX_OPS);
      end
      if (s.length_check)
        length_ok <= udp_length == udp_expected && ip_length == udp_length + 16'd20;
      if (s.tag)
        tag <= {tag[23:0], data};

      // operations, written to the buffer as each one completes
      if (s.ops) begin
        op_byte <= op_byte == 4'd11 ? 4'd0 : op_byte + 4'd1;
        if (op_byte == 4'd0)
          op_we <= data[0];
        else if (op_byte >= 4'd4)
          op_word <= {op_word[47:0], data};
        if (op_byte == 4'd11) begin
          op_index         <= op_index + 1'b1;
          op_in_range      <= {1'b0, op_index} + 9'd1 < {1'b0, count};
          buf_we           <= buffer_owned && op_in_range;
          buf_addr         <= op_index[OP_INDEX_BITS-1:0];
          buf_entry.we     <= op_we;
          buf_entry.addr   <= op_word[55:24];
          buf_entry.status <= '0;
          buf_entry.data   <= {op_word[23:0], data};
        end
      end
    end
  end

  // end of frame: decide, then load the committed headers a cycle later
  logic addressed_ip, request_ok, arp_for_us;
  logic commit_request, commit_arp;

  always_ff @(posedge clk) begin
    addressed_ip <= is_ip && unicast_ok && ip_ok && checksum_ok && port_ok;
    request_ok   <= payload_ok && length_ok;
    arp_for_us   <= is_arp && arp_ok && (unicast_ok || broadcast_ok);
  end

  always_ff @(posedge clk) begin
    commit_request    <= 1'b0;
    commit_arp        <= 1'b0;
    count_frame       <= 1'b0;
    count_crc_error   <= 1'b0;
    count_frame_error <= 1'b0;
    count_dropped     <= 1'b0;
    count_request     <= 1'b0;
    count_bad_request <= 1'b0;
    count_arp         <= 1'b0;

    if (!rst && !fifo_rst && s_valid && s_last) begin
      if (s_crc_error)
        count_crc_error <= 1'b1;
      else if (s_frame_error)
        count_frame_error <= 1'b1;
      else begin
        count_frame <= 1'b1;
        if (addressed_ip && request_ok && s.long_enough && buffer_owned) begin
          commit_request <= 1'b1;
          count_request  <= 1'b1;
        end else if (addressed_ip && !(request_ok && s.long_enough))
          count_bad_request <= 1'b1;
        else if (arp_for_us && !arp_pending) begin
          commit_arp <= 1'b1;
          count_arp  <= 1'b1;
        end else
          count_dropped <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    req_commit <= commit_request;
    if (commit_request) begin
      req_header.host_mac   <= src_mac;
      req_header.host_ip    <= src_ip;
      req_header.host_port  <= src_port;
      req_header.board_mac  <= board_mac;
      req_header.board_ip   <= board_ip;
      req_header.board_port <= reg_port;
      req_header.tag        <= tag;
      req_header.count      <= count;
      req_header.udp_length <= udp_length;
    end

    if (commit_arp) begin
      arp_header.host_mac  <= src_mac;
      arp_header.host_ip   <= src_ip;
      arp_header.board_mac <= board_mac;
      arp_header.board_ip  <= board_ip;
    end

    if (rst)
      arp_pending <= 1'b0;
    else if (commit_arp)
      arp_pending <= 1'b1;
    else if (arp_taken)
      arp_pending <= 1'b0;
  end

endmodule
