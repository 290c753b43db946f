module readout_derandomizer #(
  parameter int BANKS     = 15,
  parameter int CAPACITY  = BANKS * 1024,
  parameter int ADDR_BITS = $clog2(CAPACITY),
  parameter int PTR_BITS  = $clog2(2 * CAPACITY)
) (
  input  logic                 clk,
  input  logic                 rst,

  input  logic                 wr_en,
  input  logic [ADDR_BITS-1:0] wr_addr,
  input  logic [15:0]          wr_data,
  input  logic                 commit,
  input  logic [7:0]           commit_length,
  input  logic [8:0]           reserve,
  input  logic [8:0]           unreserve,

  output logic                 run,
  output logic                 eth_flush,
  output logic [PTR_BITS-1:0]  free_words,
  output logic [PTR_BITS-1:0]  used_words,
  output logic [31:0]          sent_count,
  output logic [31:0]          truncated_count,

  input  logic                 clk_eth,
  input  logic                 rst_eth,
  output logic [15:0]          ro_data,
  output logic                 ro_valid,
  output logic                 ro_last,
  input  logic                 ro_ready
);

  // the clk_eth side takes rst_eth through a register of its own, as the readout buffer
  // of the Ethernet port does, so that both see the reset from the same cycle
  logic rst_ro = 1'b1;

  (* keep *) always_ff @(posedge clk_eth) rst_ro <= rst_eth;

  // Pointers count modulo 2 * CAPACITY. CAPACITY need not be a power of two, so the
  // pointers use the middle 2 * CAPACITY codes of a reflected Gray code, which still
  // differ in one bit from the last code back to the first.
  localparam int PTR_SPAN = 2 * CAPACITY;
  localparam int OFFSET   = 2 ** (PTR_BITS - 1) - CAPACITY;

  function automatic logic [PTR_BITS-1:0] to_gray(input logic [PTR_BITS-1:0] b);
    logic [PTR_BITS-1:0] x;
    x = b + PTR_BITS'(OFFSET);
    return x ^ (x >> 1);
  endfunction

  function automatic logic [PTR_BITS-1:0] gray_to_bin(input logic [PTR_BITS-1:0] g);
    logic [PTR_BITS-1:0] x;
    x[PTR_BITS-1] = g[PTR_BITS-1];
    for (int i = PTR_BITS - 2; i >= 0; i--)
      x[i] = x[i+1] ^ g[i];
    return x;
  endfunction

  function automatic logic [PTR_BITS-1:0] ptr_add(input logic [PTR_BITS-1:0] p, input logic [7:0] n);
    logic [PTR_BITS:0] s;
    s = {1'b0, p} + (PTR_BITS+1)'(n);
    if (s >= (PTR_BITS+1)'(PTR_SPAN))
      s = s - (PTR_BITS+1)'(PTR_SPAN);
    return s[PTR_BITS-1:0];
  endfunction

  function automatic logic [PTR_BITS-1:0] ptr_diff(input logic [PTR_BITS-1:0] a, input logic [PTR_BITS-1:0] b);
    logic [PTR_BITS:0] d;
    d = {1'b0, a} - {1'b0, b};
    if (d[PTR_BITS])
      d = d + (PTR_BITS+1)'(PTR_SPAN);
    return d[PTR_BITS-1:0];
  endfunction

  // crossing signals
  logic eth_echo = 1'b0;
  logic eth_reset = 1'b1;
  logic [PTR_BITS-1:0] rd_gray = to_gray('0);
  logic [PTR_BITS-1:0] wr_gray = to_gray('0);
  logic sent_toggle = 1'b0;
  logic truncated_toggle = 1'b0;

  // event memory, one block per bank; the writes pass a pipeline register with the bank
  // decoded, because the blocks spread over the width of the die, and the commit follows
  // them by the same cycle
  logic [15:0]          bank_r [BANKS];
  logic [ADDR_BITS-1:0] rd_addr;
  logic                 issue;
  logic                 read_q;
  logic [BANKS-1:0]     bank_we_pipe = '0;
  logic [9:0]           wr_addr_pipe;
  logic [15:0]          wr_data_pipe;
  logic                 commit_pipe;
  logic [7:0]           commit_length_pipe;

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++)
      bank_we_pipe[b] <= wr_en && wr_addr[ADDR_BITS-1:10] == (ADDR_BITS-10)'(b);
    wr_addr_pipe       <= wr_addr[9:0];
    wr_data_pipe       <= wr_data;
    commit_pipe        <= commit;
    commit_length_pipe <= commit_length;
  end

  // the output register of each block takes the word in the cycle after the read
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    readout_ram #(.WIDTH(16), .CHECK(1'b0)) u_ram (
      .write_clk   (clk),
      .write_en    (bank_we_pipe[b]),
      .write_addr  (wr_addr_pipe),
      .write_data  (wr_data_pipe),
      .read_clk    (clk_eth),
      .read_addr   (rd_addr[9:0]),
      .read_strobe (1'b1),
      .read_enable (read_q),
      .read_data   (bank_r[b])
    );

`ifndef SYNTHESIS
    // least clk_eth cycles from the write of a word to its first read, by the pointer path
    localparam int READ_GAP = 9;

    // every bank reads the parked address; only the selected bank's word is used
    bram_check #(.ADDR_BITS(10), .USE_DELAY(1), .MIN_GAP(READ_GAP)) u_check (
      .write_clk (clk),     .write_en (bank_we_pipe[b]), .write_addr (wr_addr_pipe),
      .read_clk  (clk_eth), .read_en  (1'b1),            .read_addr  (rd_addr[9:0]),
      .used      (read_q && bank_sel == (ADDR_BITS-10)'(b))
    );
`endif
  end

  // reset handshake, clk_proc side
  typedef enum logic [1:0] {RUN, REQUEST, RELEASE} link_state_t;

  link_state_t link_state = REQUEST;
  logic echo_meta, echo_sync, eth_reset_meta, eth_reset_sync;
  logic request;
  logic ptr_rst;

  always_ff @(posedge clk) begin
    echo_meta      <= eth_echo;
    echo_sync      <= echo_meta;
    eth_reset_meta <= eth_reset;
    eth_reset_sync <= eth_reset_meta;
  end

  always_ff @(posedge clk) begin
    if (rst)
      link_state <= REQUEST;
    else
      case (link_state)
        RUN:     if (eth_reset_sync) link_state <= REQUEST;
        REQUEST: if (echo_sync) link_state <= RELEASE;
        RELEASE: if (!echo_sync) link_state <= eth_reset_sync ? REQUEST : RUN;
        default: link_state <= REQUEST;
      endcase
  end

  assign request   = link_state == REQUEST;
  assign run       = link_state == RUN && !rst;
  assign eth_flush = link_state == RUN && !rst && eth_reset_sync;
  assign ptr_rst   = !run;

  // write pointers: commit jumps by a whole event, the published copy steps by one
  logic [PTR_BITS-1:0] wr_commit, wr_pub;
  logic [PTR_BITS-1:0] rd_gray_meta, rd_gray_sync, rd_bin, rd_prev, rd_delta;

  always_ff @(posedge clk) begin
    rd_gray_meta <= rd_gray;
    rd_gray_sync <= rd_gray_meta;
  end

  logic [PTR_BITS-1:0] rd_raw, gain;
  logic [8:0]          reserve_q;

  always_ff @(posedge clk) begin
    if (ptr_rst) begin
      wr_commit  <= '0;
      wr_pub     <= '0;
      wr_gray    <= to_gray('0);
      rd_raw     <= PTR_BITS'(OFFSET);
      rd_bin     <= '0;
      rd_prev    <= '0;
      rd_delta   <= '0;
      gain       <= '0;
      reserve_q  <= '0;
      free_words <= PTR_BITS'(CAPACITY);
      used_words <= '0;
    end else begin
      if (commit_pipe)
        wr_commit <= ptr_add(wr_commit, commit_length_pipe);
      if (wr_pub != wr_commit)
        wr_pub <= wr_pub == PTR_BITS'(PTR_SPAN - 1) ? '0 : wr_pub + 1'b1;
      wr_gray <= to_gray(wr_pub);

      rd_raw   <= gray_to_bin(rd_gray_sync);
      rd_bin   <= rd_raw - PTR_BITS'(OFFSET);
      rd_prev  <= rd_bin;
      rd_delta <= ptr_diff(rd_bin, rd_prev);

      // reservations count a cycle late, releases two cycles late
      reserve_q  <= reserve;
      gain       <= PTR_BITS'(unreserve) + rd_delta;
      free_words <= free_words + gain - PTR_BITS'(reserve_q);
      used_words <= ptr_diff(wr_commit, rd_bin);
    end
  end

  // counters of events leaving on clk_eth; an event has at least eight words, so each
  // toggle changes at most every eight clk_eth cycles and is never missed. The clear runs
  // on clk_proc, which has no clock while rst_eth is applied at power-up, so the counters
  // and their synchronizers start at zero.
  logic [2:0] sent_sync = '0, truncated_sync = '0, reset_seen;

  initial begin
    sent_count      = '0;
    truncated_count = '0;
  end

  always_ff @(posedge clk) begin
    sent_sync      <= {sent_sync[1:0], sent_toggle};
    truncated_sync <= {truncated_sync[1:0], truncated_toggle};
    reset_seen     <= {reset_seen[1:0], eth_reset_sync};
    if (reset_seen[2]) begin
      sent_count      <= '0;
      truncated_count <= '0;
    end else begin
      if (sent_sync[2] != sent_sync[1])
        sent_count <= sent_count + 32'd1;
      if (truncated_sync[2] != truncated_sync[1])
        truncated_count <= truncated_count + 32'd1;
    end
  end

  // reset handshake, clk_eth side
  logic request_meta, request_sync, request_seen;
  logic eth_reset_flag = 1'b1;
  logic eth_hold = 1'b1;

  always_ff @(posedge clk_eth) begin
    request_meta <= request;
    request_sync <= request_meta;
    request_seen <= request_sync;
  end

  always_ff @(posedge clk_eth) begin
    if (rst_ro)
      eth_reset_flag <= 1'b1;
    else if (request_sync)
      eth_reset_flag <= 1'b0;
    eth_reset <= rst_ro || eth_reset_flag;
    eth_echo  <= request_sync && !rst_ro && eth_hold;
  end

  // registered hold; rst_ro and the request also gate the output directly
  always_ff @(posedge clk_eth)
    eth_hold <= rst_ro || eth_reset_flag || request_sync;

  // read side
  logic [PTR_BITS-1:0] wr_gray_meta, wr_gray_sync, wr_raw_eth, wr_bin_eth;
  logic [PTR_BITS-1:0] rd_ptr, rd_next;
  logic [ADDR_BITS-10-1:0] bank_sel;
  logic [BANKS-1:0]        bank_select;
  logic [15:0]             bank_word;
  logic        read_q2, read_q3, data_v;
  logic [15:0] data_q;

  // the bank is selected in two registered steps, four banks per group and then the groups,
  // because the blocks spread over the die
  localparam int BANK_GROUPS = (BANKS + 3) / 4;

  logic [15:0] group_word [BANK_GROUPS];

  always_ff @(posedge clk_eth) begin
    wr_gray_meta <= wr_gray;
    wr_gray_sync <= wr_gray_meta;
    wr_raw_eth   <= gray_to_bin(wr_gray_sync);
    wr_bin_eth   <= wr_raw_eth - PTR_BITS'(OFFSET);
  end

  // output fifo
  localparam int OUT_DEPTH = 8;

  logic [15:0] out_fifo [OUT_DEPTH];
  logic [2:0]  out_wr, out_rd;
  logic [3:0]  out_count;
  logic        out_pop;

  logic        in_event, fill, flush_start;
  logic [7:0]  left;
  logic        transfer;

  // words available, counted a cycle late, less the word issued in that cycle; the read
  // pointer and its successor are compared with the write pointer for equality, which
  // needs no carry chain
  logic                avail_many, avail_one;
  logic                lead_none, lead_one;

  assign lead_none = wr_bin_eth == rd_ptr;
  assign lead_one  = wr_bin_eth == rd_next;
  logic                issued_q;
  logic [3:0]          claimed;

  assign issue = !eth_hold && !request_sync && !fill && !claimed[3]
                 && (avail_many || (avail_one && !issued_q));

  assign flush_start = request_sync && !request_seen && !rst_ro;

  assign ro_valid = fill || (out_count != 4'd0 && !eth_hold && !rst_ro && !request_sync);
  assign ro_data  = fill ? 16'hFFFF : out_fifo[out_rd];
  assign ro_last  = in_event && left == 8'd1;
  assign transfer = ro_valid && ro_ready;
  assign out_pop  = transfer && !fill;

  always_ff @(posedge clk_eth)
    for (int g = 0; g < BANK_GROUPS; g++) begin
      group_word[g] <= '0;
      for (int i = 0; i < 4; i++)
        if (4 * g + i < BANKS && bank_select[(4 * g + i) % BANKS])
          group_word[g] <= bank_r[(4 * g + i) % BANKS];
    end

  always_comb begin
    bank_word = '0;
    for (int g = 0; g < BANK_GROUPS; g++)
      bank_word |= group_word[g];
  end

  always_ff @(posedge clk_eth) begin
    if (eth_hold) begin
      rd_ptr   <= '0;
      rd_next  <= PTR_BITS'(1);
      rd_addr  <= '0;
      rd_gray  <= to_gray('0);
      avail_many <= 1'b0;
      avail_one  <= 1'b0;
      issued_q   <= 1'b0;
      claimed  <= '0;
      read_q   <= 1'b0;
      read_q2 <= 1'b0;
      read_q3 <= 1'b0;
      data_v  <= 1'b0;
    end else begin
      if (issue) begin
        rd_ptr  <= rd_next;
        rd_next <= rd_next == PTR_BITS'(PTR_SPAN - 1) ? '0 : rd_next + 1'b1;
        rd_addr <= rd_addr == ADDR_BITS'(CAPACITY - 1) ? '0 : rd_addr + 1'b1;
      end
      rd_gray  <= to_gray(rd_ptr);
      avail_many <= !lead_none && !lead_one;
      avail_one  <= lead_one;
      issued_q   <= issue;
      claimed  <= claimed + 4'(issue) - 4'(out_pop);
      read_q   <= issue;
      read_q2 <= read_q;
      read_q3 <= read_q2;
      data_v  <= read_q3;
    end
    if (issue)
      bank_sel <= rd_addr[ADDR_BITS-1:10];
    if (read_q)
      for (int b = 0; b < BANKS; b++)
        bank_select[b] <= bank_sel == (ADDR_BITS-10)'(b);
    if (read_q3)
      data_q <= bank_word;
  end

  always_ff @(posedge clk_eth) begin
    if (eth_hold) begin
      out_wr    <= '0;
      out_rd    <= '0;
      out_count <= '0;
    end else begin
      if (data_v) begin
        out_fifo[out_wr] <= data_q;
        out_wr           <= out_wr + 3'd1;
      end
      if (out_pop)
        out_rd <= out_rd + 3'd1;
      out_count <= out_count + 4'(data_v) - 4'(out_pop);
    end
  end

  // event framing; a flush in mid-event completes it with filler words
  logic ended, ended_fill;

  always_ff @(posedge clk_eth) begin
    ended      <= 1'b0;
    ended_fill <= 1'b0;
    if (rst_ro) begin
      in_event      <= 1'b0;
      fill          <= 1'b0;
      left          <= '0;
    end else begin
      if (flush_start && in_event)
        fill <= 1'b1;
      if (transfer) begin
        if (!in_event) begin
          in_event <= 1'b1;
          left     <= ro_data[7:0] - 8'd1;
        end else begin
          left <= left - 8'd1;
          if (left == 8'd1) begin
            in_event   <= 1'b0;
            fill       <= 1'b0;
            ended      <= 1'b1;
            ended_fill <= fill;
          end
        end
      end
      if (ended && ended_fill)
        truncated_toggle <= !truncated_toggle;
      if (ended && !ended_fill)
        sent_toggle <= !sent_toggle;
    end
  end

endmodule
