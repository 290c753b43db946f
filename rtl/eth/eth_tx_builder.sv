module eth_tx_builder
  import eth_pkg::*;
(
  input  logic clk,
  input  logic rst,

  // arp reply
  input  logic        arp_pending,
  input  arp_header_t arp_header,
  output logic        arp_taken,

  // register response
  input  logic                     rsp_ready,
  input  req_header_t              rsp_header,
  output logic                     rsp_start,
  output logic                     rsp_done,
  output logic [OP_INDEX_BITS-1:0] rsp_addr,
  input  op_entry_t                rsp_entry,

  // readout
  input  logic                    ro_allowed,
  input  logic [47:0]             board_mac,
  input  logic [31:0]             board_ip,
  input  logic [15:0]             ro_src_port,
  input  logic [47:0]             ro_dst_mac,
  input  logic [31:0]             ro_dst_ip,
  input  logic [15:0]             ro_dst_port,
  input  logic                    packet_ready,
  input  logic [RO_WORD_BITS-1:0] packet_words,
  output logic                    packet_done,
  output logic [RO_WORD_BITS-1:0] read_addr,
  input  logic [15:0]             read_data,

  // to the mac, one byte per cycle while ready
  output logic       push_valid,
  output logic [7:0] push_byte,
  output logic       push_last,
  input  logic       ready,

  output logic       count_ro_packet
);

  typedef enum logic [1:0] {IDLE, PREP, SEND, DONE} state_t;
  typedef enum logic [1:0] {KIND_ARP, KIND_REG, KIND_RO} kind_t;

  state_t state;
  kind_t  kind;
  // the kinds that the header and the sequence test, registered with kind
  logic   kind_arp, kind_reg;
  logic   loading;

  // decodes of the sequence, registered from the next state
  logic   sending, prep_last;
  logic   header_last, op_phase, op_last, word_last;

  // frame fields, held for the whole frame
  logic [47:0] dst_mac, src_mac;
  logic [31:0] dst_ip, src_ip;
  logic [15:0] src_port, dst_port;
  logic [15:0] udp_length, ip_length;
  logic [15:0] checksum;
  logic [19:0] sum;
  logic [2:0]  step;

  // payload position
  logic [5:0]                 pos;
  logic [3:0]                 op_byte;
  logic [OP_INDEX_BITS-1:0]   op_next, op_count;
  logic                       high;
  logic [RO_WORD_BITS-1:0]    word_next, word_count;
  logic                       fetched;
  logic                       header_done;
  logic                       op_at_final;
  logic                       word_at_final;
  logic [95:0]                op_bytes;
  logic [15:0]                word;

  // the next entry or word is read while the current one is sent
  assign rsp_addr  = fetched ? op_next : '0;
  assign read_addr = fetched ? word_next : '0;

  logic       pull;
  logic [7:0] frame_byte;
  logic       frame_last, frame_end;

  assign pull = sending && ready;

  // header bytes
  function automatic logic [7:0] header_byte(logic [5:0] index);
    logic [7:0] value;
    value = 8'h00;
    case (index)
      6'd0:  value = dst_mac[47:40];
      6'd1:  value = dst_mac[39:32];
      6'd2:  value = dst_mac[31:24];
      6'd3:  value = dst_mac[23:16];
      6'd4:  value = dst_mac[15:8];
      6'd5:  value = dst_mac[7:0];
      6'd6:  value = src_mac[47:40];
      6'd7:  value = src_mac[39:32];
      6'd8:  value = src_mac[31:24];
      6'd9:  value = src_mac[23:16];
      6'd10: value = src_mac[15:8];
      6'd11: value = src_mac[7:0];
      6'd12: value = 8'h08;
      6'd13: value = kind_arp ? 8'h06 : 8'h00;
      default: begin
        if (kind_arp) begin
          case (index)
            6'd15: value = 8'h01;
            6'd16: value = 8'h08;
            6'd18: value = 8'h06;
            6'd19: value = 8'h04;
            6'd21: value = 8'h02;
            6'd22: value = src_mac[47:40];
            6'd23: value = src_mac[39:32];
            6'd24: value = src_mac[31:24];
            6'd25: value = src_mac[23:16];
            6'd26: value = src_mac[15:8];
            6'd27: value = src_mac[7:0];
            6'd28: value = src_ip[31:24];
            6'd29: value = src_ip[23:16];
            6'd30: value = src_ip[15:8];
            6'd31: value = src_ip[7:0];
            6'd32: value = dst_mac[47:40];
            6'd33: value = dst_mac[39:32];
            6'd34: value = dst_mac[31:24];
            6'd35: value = dst_mac[23:16];
            6'd36: value = dst_mac[15:8];
            6'd37: value = dst_mac[7:0];
            6'd38: value = dst_ip[31:24];
            6'd39: value = dst_ip[23:16];
            6'd40: value = dst_ip[15:8];
            6'd41: value = dst_ip[7:0];
            default: value = 8'h00;
          endcase
        end else begin
          case (index)
            6'd14: value = 8'h45;
            6'd16: value = ip_length[15:8];
            6'd17: value = ip_length[7:0];
            6'd20: value = 8'h40;
            6'd22: value = 8'd64;
            6'd23: value = 8'd17;
            6'd24: value = checksum[15:8];
            6'd25: value = checksum[7:0];
            6'd26: value = src_ip[31:24];
            6'd27: value = src_ip[23:16];
            6'd28: value = src_ip[15:8];
            6'd29: value = src_ip[7:0];
            6'd30: value = dst_ip[31:24];
            6'd31: value = dst_ip[23:16];
            6'd32: value = dst_ip[15:8];
            6'd33: value = dst_ip[7:0];
            6'd34: value = src_port[15:8];
            6'd35: value = src_port[7:0];
            6'd36: value = dst_port[15:8];
            6'd37: value = dst_port[7:0];
            6'd38: value = udp_length[15:8];
            6'd39: value = udp_length[7:0];
            6'd42: value = REG_MAGIC[15:8];
            6'd43: value = REG_MAGIC[7:0];
            6'd44: value = REG_TYPE_RESPONSE;
            6'd45: value = rsp_header.count;
            6'd46: value = rsp_header.tag[31:24];
            6'd47: value = rsp_header.tag[23:16];
            6'd48: value = rsp_header.tag[15:8];
            6'd49: value = rsp_header.tag[7:0];
            default: value = 8'h00;
          endcase
        end
      end
    endcase
    return value;
  endfunction

  logic in_header, in_ops;

  assign in_header = !header_done;
  assign in_ops    = kind_reg && header_done;

  // two stages: the eight header bytes of the current group and the payload
  // byte, then the selected byte
  logic [7:0] header_group [8];
  logic [2:0] header_select;
  logic       header_phase;
  logic [7:0] payload_byte;
  logic       stage_valid, stage_last;

  // Every header byte is registered from the frame fields, which are loaded in PREP and stay
  // for the frame, so the field and kind decode is out of the path of the byte select.
  logic [7:0] header_table [64];

  always_ff @(posedge clk)
    for (int i = 0; i < 64; i++) header_table[i] <= header_byte(6'(i));

  always_ff @(posedge clk) begin
    for (int j = 0; j < 8; j++)
      header_group[j] <= header_table[{pos[5:3], 3'(j)}];
    header_select <= pos[2:0];
    header_phase  <= in_header;
    payload_byte  <= in_ops ? op_bytes[95:88] : (high ? word[15:8] : word[7:0]);
    stage_valid   <= pull && !rst;
    stage_last    <= frame_last;
  end

  assign frame_byte = header_phase ? header_group[header_select] : payload_byte;

  always_ff @(posedge clk) begin
    push_valid <= stage_valid && !rst;
    push_byte  <= frame_byte;
    push_last  <= stage_last;
  end

  // The sequence ends the frame on the registered decodes, which hold only while sending.
  // push_last keeps the full decode, which also holds outside SEND.
  assign frame_end = header_last && kind_arp || op_last && op_at_final || word_last && word_at_final;

  always_comb begin
    case (kind)
      KIND_ARP: frame_last = pos == 6'd41;
      KIND_REG: frame_last = header_done && op_byte == 4'd11 && op_at_final;
      default:  frame_last = header_done && !high && word_at_final;
    endcase
  end

  // frame choice, arp first, then register responses, then readout
  logic       choose;
  kind_t      choice;
  logic [2:0] source;

  assign choose = state == IDLE && !loading && !rst && (arp_pending || rsp_ready || packet_ready && ro_allowed);
  assign choice = arp_pending ? KIND_ARP : rsp_ready ? KIND_REG : KIND_RO;
  assign source = choose ? 3'b001 << choice : 3'b000;

  // Each group of frame fields takes its own one-hot copy of the choice, high in the
  // loading cycle only, so that no select net spans all the fields. keep stops synthesis
  // from merging the copies.
  logic [2:0] load_dst_mac, load_src_mac, load_dst_ip, load_src_ip;
  logic [2:1] load_ports, load_lengths;

  (* keep *) always_ff @(posedge clk) begin
    {load_dst_mac, load_src_mac, load_dst_ip, load_src_ip} <= {4{source}};
    {load_ports, load_lengths} <= {2{source[2:1]}};
  end

  // frame fields
  always_ff @(posedge clk) begin
    if (load_dst_mac[KIND_ARP]) dst_mac <= arp_header.host_mac;
    if (load_dst_mac[KIND_REG]) dst_mac <= rsp_header.host_mac;
    if (load_dst_mac[KIND_RO])  dst_mac <= ro_dst_mac;

    if (load_src_mac[KIND_ARP]) src_mac <= arp_header.board_mac;
    if (load_src_mac[KIND_REG]) src_mac <= rsp_header.board_mac;
    if (load_src_mac[KIND_RO])  src_mac <= board_mac;

    if (load_dst_ip[KIND_ARP]) dst_ip <= arp_header.host_ip;
    if (load_dst_ip[KIND_REG]) dst_ip <= rsp_header.host_ip;
    if (load_dst_ip[KIND_RO])  dst_ip <= ro_dst_ip;

    if (load_src_ip[KIND_ARP]) src_ip <= arp_header.board_ip;
    if (load_src_ip[KIND_REG]) src_ip <= rsp_header.board_ip;
    if (load_src_ip[KIND_RO])  src_ip <= board_ip;

    if (load_ports[KIND_REG]) begin
      dst_port <= rsp_header.host_port;
      src_port <= rsp_header.board_port;
    end
    if (load_ports[KIND_RO]) begin
      dst_port <= ro_dst_port;
      src_port <= ro_src_port;
    end

    if (load_lengths[KIND_REG]) begin
      udp_length <= rsp_header.udp_length;
      ip_length  <= rsp_header.udp_length + 16'd20;
      op_count   <= OP_INDEX_BITS'(rsp_header.count);
    end
    if (load_lengths[KIND_RO]) begin
      udp_length <= {5'd0, packet_words, 1'b0} + 16'd8;
      ip_length  <= {5'd0, packet_words, 1'b0} + 16'd28;
      word_count <= packet_words;
    end
  end

  // entry, word and index loads
  always_ff @(posedge clk) begin
    if (!rst && (prep_last || ready && op_phase)) begin
      if (prep_last || op_last)
        op_bytes <= {7'd0, rsp_entry.we, 5'd0, rsp_entry.status, 16'd0, rsp_entry.addr, rsp_entry.data};
      else
        op_bytes <= op_bytes << 8;
    end

    if (!rst && (prep_last || ready && op_last))
      op_next <= prep_last ? OP_INDEX_BITS'(1) : op_next + 1'b1;

    if (!rst && (prep_last || ready && word_last)) begin
      word      <= read_data;
      word_next <= prep_last ? RO_WORD_BITS'(1) : word_next + 1'b1;
    end
  end

  // The final-entry and final-word flags are compared in every cycle and lag the index
  // by one. Each is read only with the last byte of its entry or word, which comes at
  // least one pull after the index changed.
  always_ff @(posedge clk) begin
    op_at_final   <= op_next == op_count;
    word_at_final <= word_next == word_count;
  end

  // frame sequence
  always_ff @(posedge clk) begin
    arp_taken       <= 1'b0;
    rsp_start       <= 1'b0;
    rsp_done        <= 1'b0;
    packet_done     <= 1'b0;
    count_ro_packet <= 1'b0;

    if (rst) begin
      state       <= IDLE;
      sending     <= 1'b0;
      prep_last   <= 1'b0;
      header_last <= 1'b0;
      op_phase    <= 1'b0;
      op_last     <= 1'b0;
      word_last   <= 1'b0;
      fetched     <= 1'b0;
      loading     <= 1'b0;
    end else begin
      case (state)
        // the kind is chosen in one cycle and the frame fields are loaded in the next
        IDLE: begin
          pos         <= '0;
          op_byte     <= '0;
          high        <= 1'b1;
          step        <= '0;
          fetched     <= 1'b0;
          header_done <= 1'b0;
          loading     <= 1'b0;
          if (loading) begin
            state     <= PREP;
            arp_taken <= kind_arp;
            rsp_start <= kind_reg;
          end else if (choose) begin
            kind     <= choice;
            kind_arp <= choice == KIND_ARP;
            kind_reg <= choice == KIND_REG;
            loading  <= 1'b1;
          end
        end

        // first entry or word, while the header checksum is summed below
        PREP: begin
          step      <= step + 3'd1;
          prep_last <= step == 3'd6;
          if (prep_last) begin
            fetched <= 1'b1;
            state   <= SEND;
            sending <= 1'b1;
          end
        end

        // one cycle for the source to release its frame
        DONE: state <= IDLE;

        default: ;
      endcase

      // one byte per pull
      if (pull) begin
        if (in_header) begin
          pos         <= pos + 6'd1;
          header_last <= pos == (kind_reg ? 6'd48 : 6'd40);
          if (header_last) begin
            header_done <= 1'b1;
            op_phase    <= kind_reg;
          end
        end else if (op_phase) begin
          op_byte <= op_last ? 4'd0 : op_byte + 4'd1;
          op_last <= op_byte == 4'd10;
        end else begin
          high      <= !high;
          word_last <= high;
        end

        if (frame_end) begin
          state       <= DONE;
          sending     <= 1'b0;
          header_last <= 1'b0;
          op_phase    <= 1'b0;
          op_last     <= 1'b0;
          word_last   <= 1'b0;
          case (kind)
            KIND_REG: rsp_done <= 1'b1;
            KIND_RO: begin
              packet_done     <= 1'b1;
              count_ro_packet <= 1'b1;
            end
            default: ;
          endcase
        end
      end
    end
  end

  // Header checksum over the eight PREP cycles. The words are added from a
  // registered operand and the end-around carries are folded in two later
  // cycles, so no adder has a select in front of it.
  logic [15:0] operand;
  logic [16:0] fold;

  always_ff @(posedge clk)
    if (state == PREP) begin
      case (step)
        3'd0:    operand <= ip_length;
        3'd1:    operand <= src_ip[31:16];
        3'd2:    operand <= src_ip[15:0];
        3'd3:    operand <= dst_ip[31:16];
        default: operand <= dst_ip[15:0];
      endcase

      if (step == 3'd0)
        sum <= 20'h0C511;
      else if (step <= 3'd5)
        sum <= sum + {4'd0, operand};

      if (step == 3'd6)
        fold <= {1'b0, sum[15:0]} + {13'd0, sum[19:16]};

      if (step == 3'd7)
        checksum <= ~(fold[15:0] + {15'd0, fold[16]});
    end

endmodule
