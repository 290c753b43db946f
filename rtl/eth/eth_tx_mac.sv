module eth_tx_mac
  import eth_pkg::*;
(
  input  logic       clk,
  input  logic       rst,

  input  logic       push_valid,
  input  logic [7:0] push_byte,
  input  logic       push_last,
  output logic       ready,

  output logic       tx_en,
  output logic [7:0] txd,
  output logic       count_frame
);

  localparam int MIN_DATA = 60;
  localparam int IFG      = 12;

  typedef enum logic [2:0] {IDLE, PREAMBLE, DATA, PAD, FCS, GAP} state_t;

  state_t      state;
  logic [3:0]  count;
  logic [10:0] length;

  // first stage
  logic       s1_en;
  logic [7:0] s1_byte;
  logic       s1_crc_init;
  logic       s1_crc_en;
  logic       s1_fcs;
  logic [1:0] s1_fcs_index;
  logic [31:0] crc;

  // byte fifo; the builder sends without gaps once a frame has started, and
  // the preamble gives it eight bytes of lead
  logic [8:0] fifo [16];
  logic [3:0] write_index, read_index;
  logic [4:0] fill;
  logic       pop;
  logic       frame_valid;
  logic [7:0] frame_byte;
  logic       frame_last;

  assign pop         = state == DATA;
  assign frame_valid = fill != '0;
  assign {frame_last, frame_byte} = fifo[read_index];

  always_ff @(posedge clk) begin
    if (push_valid)
      fifo[write_index] <= {push_last, push_byte};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_index <= '0;
      read_index  <= '0;
      fill        <= '0;
      ready       <= 1'b0;
    end else begin
      if (push_valid)
        write_index <= write_index + 4'd1;
      if (pop)
        read_index <= read_index + 4'd1;
      fill  <= fill + 5'(push_valid) - 5'(pop);
      ready <= fill + 5'(push_valid) - 5'(pop) < 5'd12;
    end
  end

  always_ff @(posedge clk) begin
    count_frame  <= 1'b0;
    s1_en        <= 1'b0;
    s1_byte      <= 8'h00;
    s1_crc_init  <= 1'b0;
    s1_crc_en    <= 1'b0;
    s1_fcs       <= 1'b0;
    s1_fcs_index <= count[1:0];

    if (rst) begin
      state  <= IDLE;
      count  <= '0;
      length <= '0;
    end else begin
      case (state)
        IDLE: begin
          count  <= '0;
          length <= '0;
          if (frame_valid)
            state <= PREAMBLE;
        end
        PREAMBLE: begin
          s1_en   <= 1'b1;
          count   <= count + 4'd1;
          s1_byte <= count == 4'd7 ? 8'hD5 : 8'h55;
          if (count == 4'd7) begin
            s1_crc_init <= 1'b1;
            state       <= DATA;
          end
        end
        DATA: begin
          s1_en     <= 1'b1;
          s1_byte   <= frame_byte;
          s1_crc_en <= 1'b1;
          length    <= length + 11'd1;
          count     <= '0;
          if (frame_last)
            state <= length + 11'd1 < 11'(MIN_DATA) ? PAD : FCS;
        end
        PAD: begin
          s1_en     <= 1'b1;
          s1_crc_en <= 1'b1;
          length    <= length + 11'd1;
          if (length + 11'd1 == 11'(MIN_DATA))
            state <= FCS;
        end
        FCS: begin
          s1_en  <= 1'b1;
          s1_fcs <= 1'b1;
          count  <= count + 4'd1;
          if (count == 4'd3) begin
            count <= '0;
            state <= GAP;
          end
        end
        default: begin
          count <= count + 4'd1;
          if (count == 4'(IFG - 1)) begin
            count_frame <= 1'b1;
            state       <= IDLE;
          end
        end
      endcase
    end
  end

  // crc and output stage
  initial tx_en = 1'b0;

  always_ff @(posedge clk) begin
    if (s1_crc_init)
      crc <= '1;
    else if (s1_crc_en)
      crc <= crc32_byte(crc, s1_byte);

    tx_en <= s1_en && !rst;
    case (s1_fcs_index)
      2'd0: txd <= s1_fcs ? ~crc[7:0]   : s1_byte;
      2'd1: txd <= s1_fcs ? ~crc[15:8]  : s1_byte;
      2'd2: txd <= s1_fcs ? ~crc[23:16] : s1_byte;
      default: txd <= s1_fcs ? ~crc[31:24] : s1_byte;
    endcase
  end

endmodule
