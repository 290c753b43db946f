module halo_link_io
  import awash_pkg::*;
(
  input  logic        clk_link,
  input  logic        rst_link,
  input  logic [1:0]  slot_link,
  input  logic        slot_link_valid,
  input  logic        link_holdover,
  input  logic        rst_proc,

  // word from the proc side, bits 11 to 8 first
  input  logic [3:0]  tx_head [NUM_HALO_LINKS],
  input  logic [7:0]  tx_tail [NUM_HALO_LINKS],

  // received word at the offset of each receiver, and the first offset of
  // the last 23 bits that holds a control word, with its marker bit
  input  logic [3:0]  rx_offset [NUM_HALO_LINKS],
  output logic [11:0] rx_word [NUM_HALO_LINKS],
  output logic        rx_found [NUM_HALO_LINKS],
  output logic [3:0]  rx_found_offset [NUM_HALO_LINKS],
  output logic        rx_found_marker [NUM_HALO_LINKS],
  output logic        rx_moved [NUM_HALO_LINKS],

  input  logic [3:0]  halo_q [NUM_HALO_LINKS],
  output logic [3:0]  halo_d [NUM_HALO_LINKS]
);

  // holdover and proc reset into clk_link, kept apart from the equal synchronizers of trigger_out
  logic [1:0] holdover_sync = '0;
  logic [1:0] proc_reset_sync = '1;

  (* keep *)
  always_ff @(posedge clk_link) begin
    holdover_sync   <= {holdover_sync[0], link_holdover};
    proc_reset_sync <= {proc_reset_sync[0], rst_proc};
  end

  // slot count, following slot_link and running free without it; the logic
  // uses the registered count, so slot_link fans out to two registers only
  logic [1:0] slot_count = '0;
  logic [1:0] slot_next;
  logic [2:0] at_slot = 3'b001;
  logic       quiet = 1'b1;

  assign slot_next = ((slot_link_valid ? slot_link : slot_count) == 2'd2) ? 2'd0
                     : (slot_link_valid ? slot_link : slot_count) + 2'd1;

  // the count runs through rst_link, so that the idle words sent in it keep their framing
  always_ff @(posedge clk_link) begin
    slot_count <= slot_next;
    at_slot    <= 3'b001 << slot_next;
    quiet      <= holdover_sync[1] || proc_reset_sync[1] || !slot_link_valid || slot_link != slot_count;
  end

  // transmit: the head is taken at the end of link slot 2 and the tail at the
  // end of slot 0, each one slot after the proc side wrote it
  // rst_link makes the next words idle and lets the word in flight complete
  logic [3:0] tx_last [NUM_HALO_LINKS] = '{default: HALO_IDLE[3:0]};
  logic       idle_word = 1'b1;
  logic       head_idle;

  assign head_idle = quiet || rst_link;

  always_ff @(posedge clk_link)
    if (at_slot[2])
      idle_word <= head_idle;

  always_ff @(posedge clk_link) begin
    for (int l = 0; l < NUM_HALO_LINKS; l++) begin
      logic [3:0]  head;
      logic [7:0]  tail;
      head = head_idle ? HALO_IDLE[11:8] : tx_head[l];
      tail = idle_word ? HALO_IDLE[7:0] : tx_tail[l];
      if (at_slot[2]) begin
        halo_d[l]  <= {head[0], head[1], head[2], head[3]};
      end else if (at_slot[0]) begin
        halo_d[l]  <= {tail[4], tail[5], tail[6], tail[7]};
        tx_last[l] <= tail[3:0];
      end else if (at_slot[1]) begin
        halo_d[l]  <= {tx_last[l][0], tx_last[l][1], tx_last[l][2], tx_last[l][3]};
      end
    end
  end

  // word offsets into clk_link; an offset changes only while its receiver
  // ignores the words for two crossings
  logic [3:0] offset_meta [NUM_HALO_LINKS];
  logic [3:0] offset_sync [NUM_HALO_LINKS];

  always_ff @(posedge clk_link)
    for (int l = 0; l < NUM_HALO_LINKS; l++) begin
      offset_meta[l] <= rx_offset[l];
      offset_sync[l] <= offset_meta[l];
    end

  // window[22 - offset -: 12] in four mux stages, each no wider than needed
  function automatic logic [11:0] align(logic [22:0] window, logic [3:0] offset);
    logic [18:0] by8;
    logic [14:0] by4;
    logic [12:0] by2;
    by8 = offset[3] ? {window[14:0], 4'd0} : window[22:4];
    by4 = offset[2] ? by8[14:0] : by8[18:4];
    by2 = offset[1] ? by4[12:0] : by4[14:2];
    return offset[0] ? by2[11:0] : by2[12:1];
  endfunction

  // Control-word search in two steps: the bits a word offset takes from the
  // older nibbles are matched in link slot 2 and registered, and only the
  // bits of the newest nibble are matched in slot 0. The pattern is that of
  // is_control: 0xE54 with bit 8 and bit 0 free.
  localparam logic [11:0] PATTERN = 12'hE54;
  localparam logic [11:0] CARE    = 12'hEFE;

  // word bit b at offset o sits at window index 11 - o + b in slot 0, and at
  // index 7 - o + b of the window of slot 2 when that index is not negative
  function automatic logic [11:0] older_match(logic [22:0] window);
    logic [11:0] hit;
    for (int o = 0; o < 12; o++) begin
      hit[o] = 1'b1;
      for (int b = 0; b < 12; b++)
        if (CARE[b] && 11 - o + b >= 4 && window[7 - o + b] != PATTERN[b])
          hit[o] = 1'b0;
    end
    return hit;
  endfunction

  function automatic logic [11:0] newest_match(logic [3:0] nibble);
    logic [11:0] hit;
    for (int o = 0; o < 12; o++) begin
      hit[o] = 1'b1;
      for (int b = 0; b < 12; b++)
        if (CARE[b] && 11 - o + b < 4 && nibble[11 - o + b] != PATTERN[b])
          hit[o] = 1'b0;
    end
    return hit;
  endfunction

  // receive: the last 23 bits, oldest first, taken at the end of link slot 0,
  // and whether the line changed level in the 12 bits since the last word
  logic [19:0] history [NUM_HALO_LINKS];
  logic        moving [NUM_HALO_LINKS];
  logic [11:0] older [NUM_HALO_LINKS];

  always_ff @(posedge clk_link) begin
    for (int l = 0; l < NUM_HALO_LINKS; l++) begin
      logic [3:0]  nibble;
      logic [22:0] window;
      logic        changed;
      logic [11:0] hit;
      nibble  = {halo_q[l][0], halo_q[l][1], halo_q[l][2], halo_q[l][3]};
      window  = {history[l][18:0], nibble};
      changed = window[4:0] != '0 && window[4:0] != '1;
      hit     = older[l] & newest_match(nibble);
      history[l] <= {history[l][15:0], nibble};
      moving[l]  <= at_slot[0] ? 1'b0 : moving[l] || changed;
      if (at_slot[2])
        older[l] <= older_match(window);
      if (at_slot[0]) begin
        rx_moved[l] <= moving[l] || changed;
        rx_word[l]  <= align(window, offset_sync[l]);
        rx_found[l] <= |hit;
        for (int o = 11; o >= 0; o--)
          if (hit[o]) begin
            rx_found_offset[l] <= 4'(o);
            rx_found_marker[l] <= window[19 - o];
          end
      end
    end
  end

endmodule
