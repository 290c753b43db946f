module eth_ro_buffer
  import eth_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        enable,

  input  logic [15:0] ro_data,
  input  logic        ro_valid,
  input  logic        ro_last,
  output logic        ro_ready,

  // to the transmitter
  output logic                    packet_ready,
  output logic [RO_WORD_BITS-1:0] packet_words,
  input  logic                    packet_done,
  input  logic [RO_WORD_BITS-1:0] read_addr,
  output logic [15:0]             read_data,
  output logic                    count_overlength
);

  // two events, one filling while the other is sent
  (* no_rw_check *) logic [15:0] mem [2**(RO_WORD_BITS+1)];
  logic [1:0]              full;
  logic [RO_WORD_BITS-1:0] words [2];
  logic                    write_slot, read_slot;
  logic [RO_WORD_BITS-1:0] write_count;
  logic                    overlength;
  logic                    take, slot_free = 1'b1;

  // take leaves rst out of the write enables; rst clears the counts first in any case
  assign ro_ready = enable && slot_free && !rst;
  assign take     = ro_valid && enable && slot_free;

  always_ff @(posedge clk) begin
    if (take && write_count != RO_WORD_BITS'(RO_MAX_WORDS))
      mem[{write_slot, write_count}] <= ro_data;
    read_data <= mem[{read_slot, read_addr}];
  end

`ifndef SYNTHESIS
  // the transmitter reads a slot only while it is full
  bram_check #(.ADDR_BITS(RO_WORD_BITS+1), .USE_DELAY(1)) u_check (
    .write_clk (clk), .write_en (take && write_count != RO_WORD_BITS'(RO_MAX_WORDS)),
    .write_addr ({write_slot, write_count}),
    .read_clk  (clk), .read_en  (1'b1), .read_addr ({read_slot, read_addr}),
    .used      (full[read_slot])
  );
`endif

  assign packet_ready = full[read_slot];
  assign packet_words = words[read_slot];

  always_ff @(posedge clk) begin
    count_overlength <= 1'b0;

    if (rst) begin
      full        <= '0;
      write_slot  <= 1'b0;
      read_slot   <= 1'b0;
      write_count <= '0;
      overlength  <= 1'b0;
    end else begin
      if (packet_done) begin
        full[read_slot] <= 1'b0;
        read_slot       <= !read_slot;
      end

      // words past the largest packet are dropped and the event is counted
      if (take) begin
        if (write_count != RO_WORD_BITS'(RO_MAX_WORDS))
          write_count <= write_count + 1'b1;
        else
          overlength <= 1'b1;
        if (ro_last) begin
          full[write_slot]  <= 1'b1;
          words[write_slot] <= write_count == RO_WORD_BITS'(RO_MAX_WORDS) ? write_count : write_count + 1'b1;
          count_overlength  <= overlength || write_count == RO_WORD_BITS'(RO_MAX_WORDS);
          write_slot        <= !write_slot;
          write_count       <= '0;
          overlength        <= 1'b0;
        end
      end
    end
  end

  // The state of the slot written next is registered from the next values of full and
  // write_slot, so that ro_ready and take have no select of full in front of them.
  always_ff @(posedge clk)
    if (rst)
      slot_free <= 1'b1;
    else if (take && ro_last)
      slot_free <= !full[!write_slot] || packet_done && read_slot != write_slot;
    else
      slot_free <= !full[write_slot] || packet_done && read_slot == write_slot;

endmodule
