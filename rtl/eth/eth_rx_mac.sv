module eth_rx_mac
  import eth_pkg::*;
(
  input  logic       clk_rx,
  input  logic       rst_rx,
  input  logic       ctl_rise,
  input  logic       ctl_fall,
  input  logic [3:0] rxd_rise,
  input  logic [3:0] rxd_fall,

  output logic       fifo_we,
  output rx_entry_t  fifo_entry,
  input  logic       fifo_full
);

  localparam int MIN_BYTES = 64;
  localparam int MAX_BYTES = 1522;

  typedef enum logic [2:0] {IDLE, PREAMBLE, DATA, FLUSH, DROP} state_t;

  state_t      state;
  logic        dv, er;
  logic [7:0]  data;
  logic [31:0] crc;
  logic [10:0] length;
  logic        held_valid;
  logic [7:0]  held;
  logic        had_error;
  logic        overflow;
  logic        flush_crc_error;
  logic        write;

  // rst_rx rises between clk_rx edges and could split a byte or an entry between bits,
  // so the frame state takes it only once rst_rx_q has; the release still follows rst_rx.
  // A write set at the first edge of rst_rx is dropped by rst_rx_q, so none reaches the FIFO.
  logic rst_rx_q = 1'b1;
  logic rx_held;

  always_ff @(posedge clk_rx)
    rst_rx_q <= rst_rx;

  assign rx_held = rst_rx && rst_rx_q;
  assign fifo_we = write && !rst_rx_q;

  // byte assembly, first nibble on the rising edge
  always_ff @(posedge clk_rx) begin
    dv   <= ctl_rise;
    er   <= ctl_rise ^ ctl_fall;
    data <= {rxd_fall, rxd_rise};
  end

  // frame state
  always_ff @(posedge clk_rx) begin
    write      <= 1'b0;
    fifo_entry <= '0;

    if (rx_held) begin
      state      <= IDLE;
      held_valid <= 1'b0;
      had_error  <= 1'b0;
      overflow   <= 1'b0;
      length     <= '0;
      crc        <= '1;
    end else begin
      case (state)
        IDLE: begin
          held_valid <= 1'b0;
          had_error  <= 1'b0;
          overflow   <= 1'b0;
          length     <= '0;
          crc        <= '1;
          if (dv) begin
            if (er || !(data == 8'h55 || data == 8'hD5))
              state <= DROP;
            else if (data == 8'hD5)
              state <= DATA;
            else
              state <= PREAMBLE;
          end
        end

        PREAMBLE: begin
          if (!dv)
            state <= IDLE;
          else if (er || !(data == 8'h55 || data == 8'hD5))
            state <= DROP;
          else if (data == 8'hD5)
            state <= DATA;
        end

        DATA: begin
          if (dv) begin
            crc        <= crc32_byte(crc, data);
            held       <= data;
            held_valid <= 1'b1;
            if (length != 11'h7FF)
              length <= length + 11'd1;
            if (er)
              had_error <= 1'b1;
            if (held_valid) begin
              if (fifo_full)
                overflow <= 1'b1;
              else begin
                write           <= 1'b1;
                fifo_entry.data <= held;
              end
            end
          end else begin
            flush_crc_error <= crc != CRC_RESIDUE;
            if (length < 11'(MIN_BYTES) || length > 11'(MAX_BYTES))
              had_error <= 1'b1;
            state <= FLUSH;
          end
        end

        // the last entry carries the frame status, and waits for space
        FLUSH: begin
          if (!fifo_full) begin
            write                  <= 1'b1;
            fifo_entry.data        <= held;
            fifo_entry.last        <= 1'b1;
            fifo_entry.crc_error   <= flush_crc_error;
            fifo_entry.frame_error <= had_error || overflow;
            state                  <= dv ? DROP : IDLE;
          end else if (dv) begin
            overflow <= 1'b1;
          end
        end

        DROP: begin
          if (!dv)
            state <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end
  end

endmodule
