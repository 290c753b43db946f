module filter_bank
  import awash_pkg::*;
  import awash_defaults_pkg::*;
(
  input  logic       clk,
  input  logic       rst,
  input  logic [1:0] slot,
  input  param_ctl_t param_ctl,
  output logic       copy_done,

  input  sample_t    sample [NUM_CHANNELS],
  input  logic       sample_sat [NUM_CHANNELS],
  input  xtag_t      sample_tag,

  output filter_t    filt_e  [NUM_CHANNELS],
  output filter_t    filt_et [NUM_CHANNELS],
  output filter_t    filt_ed [NUM_CHANNELS],
  output logic       filt_satw [NUM_CHANNELS],
  output xtag_t      filt_tag,

  input  reg_req_t   reg_req,
  output reg_rsp_t   reg_rsp
);

  localparam int TAPS = FILTER_TAPS;
  localparam int COEFS_PER_CHANNEL = 3 * TAPS;

  function automatic coef_t default_coef(int index);
    if (index < TAPS)          return DEF_COEF_E[index];
    else if (index < 2 * TAPS) return DEF_COEF_ET[index - TAPS];
    else if (index < 3 * TAPS) return DEF_COEF_ED[index - 2 * TAPS];
    else                       return '0;
  endfunction

  localparam int GROUP_SIZE = 4;
  localparam int GROUPS = NUM_CHANNELS / GROUP_SIZE;

  // Input registers. The newest sample also goes straight to the operand register of its tap-4
  // multiplier, which is its only other load.
  sample_t    sample_q [NUM_CHANNELS];
  logic       sat_in [NUM_CHANNELS];
  xtag_t      tag_in;
  logic [1:0] slot_in;
  param_ctl_t param_in = '0;
  reg_req_t   req_in = '0;

  always_ff @(posedge clk) begin
    sample_q <= sample;
    sat_in   <= sample_sat;
    tag_in   <= sample_tag;
    slot_in  <= slot;
    param_in <= param_ctl;
    req_in   <= reg_req;
  end

  // The slot runs through rst, so the marker and the slot rings below need no reset. A ring is
  // one-hot on the current slot and is reloaded at every crossing from the marker.
  logic slot_mark;

  always_ff @(posedge clk) slot_mark <= slot_in == 2'd0;

  logic [2:0] ring_control;

  (* keep *) always_ff @(posedge clk) ring_control <= slot_mark ? 3'b001 : {ring_control[1:0], ring_control[2]};

  // The window shift, the operand selects and the output enables take a ring per channel, which
  // keeps each ring net to about 150 loads. Each channel reloads its ring from a marker copy of
  // its own, taken a cycle ahead from the slot port, so the marker crosses the die from register
  // to register.
  logic [2:0] channel_ring [NUM_CHANNELS];
  logic       mark_ahead;

  always_ff @(posedge clk) mark_ahead <= slot == 2'd0;

  for (genvar ch = 0; ch < NUM_CHANNELS; ch++) begin : g_channel_ring
    logic [2:0] ring_channel;
    logic       mark_channel;

    (* keep *) always_ff @(posedge clk) mark_channel <= mark_ahead;

    (* keep *) always_ff @(posedge clk) ring_channel <= mark_channel ? 3'b001 : {ring_channel[1:0], ring_channel[2]};

    assign channel_ring[ch] = ring_channel;
  end

  logic last_slot;
  assign last_slot = ring_control[2];

  // one reset stage inside the unit, asserted at power-up like the synchronizer before it
  logic rst_q = 1'b1;

  always_ff @(posedge clk) rst_q <= rst;

  // sample window, index 4 is the newest
  sample_t history     [TAPS-1][NUM_CHANNELS];
  logic    history_sat [TAPS-1][NUM_CHANNELS];
  xtag_t   history_tag [TAPS-1];
  sample_t window      [TAPS][NUM_CHANNELS];
  logic    window_sat  [TAPS][NUM_CHANNELS];
  xtag_t   window_tag  [TAPS];

  always_comb begin
    for (int k = 0; k < TAPS - 1; k++) begin
      window[k]     = history[k];
      window_sat[k] = history_sat[k];
      window_tag[k] = history_tag[k];
    end
    window[TAPS-1]     = sample_q;
    window_sat[TAPS-1] = sat_in;
    window_tag[TAPS-1] = tag_in;
  end

  for (genvar ch = 0; ch < NUM_CHANNELS; ch++) begin : g_history
    for (genvar k = 0; k < TAPS - 1; k++) begin : g_tap
      always_ff @(posedge clk) begin
        if (channel_ring[ch][2]) begin
          history[k][ch]     <= window[k+1][ch];
          history_sat[k][ch] <= window_sat[k+1][ch];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (last_slot)
      for (int k = 0; k < TAPS - 1; k++) history_tag[k] <= window_tag[k+1];
    if (rst_q)
      for (int k = 0; k < TAPS - 1; k++) history_tag[k].valid <= 1'b0;
  end

  // centre crossing tag and window saturation
  xtag_t centre_tag;
  logic  centre_satw [NUM_CHANNELS];
  logic  window_valid;

  always_comb begin
    window_valid = 1'b1;
    for (int k = 0; k < TAPS; k++) window_valid &= window_tag[k].valid;
  end

  always_ff @(posedge clk) begin
    if (last_slot) begin
      centre_tag       <= window_tag[2];
      centre_tag.valid <= window_valid;
    end
    if (rst_q) centre_tag.valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (last_slot) begin
      for (int ch = 0; ch < NUM_CHANNELS; ch++) begin
        centre_satw[ch] <= window_sat[0][ch] | window_sat[1][ch] | window_sat[2][ch]
                         | window_sat[3][ch] | window_sat[4][ch];
      end
    end
  end

  // coefficient read addresses per channel, for the slot after the current one: taps 0 to 3 read
  // for the next slot, tap 4 for the current one. The channels of a group of four can sit in
  // different multiplier rows, so each channel has its own from its own slot ring.
  logic [2:0] coef_raddr      [NUM_CHANNELS];
  logic [2:0] coef_raddr_late [NUM_CHANNELS];

  for (genvar ch = 0; ch < NUM_CHANNELS; ch++) begin : g_coef_address
    logic [2:0] raddr_channel;
    logic [2:0] raddr_late_channel;

    // The set bits of window_tag[2] and [3] kept in the channel: tag_in is loaded a cycle before
    // the last slot, so its copy of one cycle later holds the same set when history_tag shifts.
    // Only that copy crosses the multiplier rows, register to register.
    logic set_in_channel, set2_channel, set3_channel;

    (* keep *) always_ff @(posedge clk) begin
      set_in_channel <= tag_in.set;
      if (channel_ring[ch][2]) begin
        set3_channel <= set_in_channel;
        set2_channel <= set3_channel;
      end
    end

    (* keep *) always_ff @(posedge clk) begin
      case (1'b1)
        channel_ring[ch][0]: raddr_channel <= {set2_channel, 2'd2};
        channel_ring[ch][1]: raddr_channel <= {set3_channel, 2'd0};
        default:             raddr_channel <= {set3_channel, 2'd1};
      endcase
      case (1'b1)
        channel_ring[ch][0]: raddr_late_channel <= {set2_channel, 2'd1};
        channel_ring[ch][1]: raddr_late_channel <= {set2_channel, 2'd2};
        default:             raddr_late_channel <= {set3_channel, 2'd0};
      endcase
    end

    assign coef_raddr[ch]      = raddr_channel;
    assign coef_raddr_late[ch] = raddr_late_channel;
  end

  // coefficient writes from registers, copy and defaults
  logic        coef_we;
  logic        coef_wbank;
  logic [4:0]  coef_wchannel;
  logic [3:0]  coef_windex;
  coef_t       coef_wdata;
  logic [1:0]  coef_wfilter;
  logic        coef_we_late [NUM_CHANNELS][TAPS];
  logic        lut_we, lut_we_mid, lut_we_late;
  logic [2:0]  lut_waddr [GROUPS];
  coef_t       lut_wdata [GROUPS];

  always_comb begin
    coef_wfilter = 2'd0;
    if (coef_windex >= 4'(2 * TAPS)) begin
      coef_wfilter = 2'd2;
    end else if (coef_windex >= 4'(TAPS)) begin
      coef_wfilter = 2'd1;
    end
  end

  // per-channel multiply and accumulate
  for (genvar ch = 0; ch < NUM_CHANNELS; ch++) begin : g_channel
    localparam int GROUP = ch / GROUP_SIZE;

    // write bus copies of the channel, two cycles behind the group copy, as its write strobes
    // are; the first copy halves the wire from the group copy to the multiplier rows
    logic [2:0] waddr_mid, waddr_channel;
    coef_t      wdata_mid, wdata_channel;

    (* keep *) always_ff @(posedge clk) begin
      waddr_mid     <= lut_waddr[GROUP];
      wdata_mid     <= lut_wdata[GROUP];
      waddr_channel <= waddr_mid;
      wdata_channel <= wdata_mid;
    end

    logic signed [31:0] multiplier_out [TAPS];
    logic signed [32:0] pair01, pair23;
    logic signed [31:0] single4;
    filter_t            result;
    filter_t            e_hold, et_hold;

    for (genvar k = 0; k < TAPS; k++) begin : g_tap
      coef_t   coef_mem [8];
      sample_t operand;

      initial begin
        for (int e = 0; e < 8; e++)
          coef_mem[e] = (e[1:0] == 2'd3) ? '0 : default_coef(int'(e[1:0]) * TAPS + k);
      end

      always_ff @(posedge clk) begin
        if (coef_we_late[ch][k])
          coef_mem[waddr_channel] <= wdata_channel;
      end

      // the newest sample only arrives with slot 0, so tap 4 multiplies one cycle later
      if (k == TAPS - 1) begin : g_newest
        assign operand = sample[ch];

        filter_multiplier u_multiplier (
          .clk     (clk),
          .a       (coef_mem[coef_raddr_late[ch]]),
          .b       (18'(operand)),
          .product (multiplier_out[k])
        );
      end else begin : g_older
        assign operand = channel_ring[ch][2] ? window[k+1][ch] : window[k][ch];

        filter_multiplier u_multiplier (
          .clk     (clk),
          .a       (coef_mem[coef_raddr[ch]]),
          .b       (18'(operand)),
          .product (multiplier_out[k])
        );
      end

    end

    // three-input sum as a registered carry-save stage, then one adder with the saturation.
    // The tap-4 product reaches the carry-save stage straight from its multiplier, which
    // can sit far from the channel logic, so that route gets a cycle of its own.
    logic signed [33:0] csa_a, csa_b, csa_c;
    logic signed [33:0] csa_sum, csa_carry;
    assign csa_a = 34'(pair01);
    assign csa_b = 34'(pair23);
    assign csa_c = 34'(single4);

    // products leave the multipliers registered, tap 4 one cycle after the others
    assign single4 = multiplier_out[TAPS-1];

    always_ff @(posedge clk) begin
      pair01    <= 33'(multiplier_out[0]) + 33'(multiplier_out[1]);
      pair23    <= 33'(multiplier_out[2]) + 33'(multiplier_out[3]);
      csa_sum   <= csa_a ^ csa_b ^ csa_c;
      csa_carry <= ((csa_a & csa_b) | (csa_a & csa_c) | (csa_b & csa_c)) <<< 1;
    end

    // Five products of an 18-bit coefficient and a 14-bit sample stay below 2^33 in magnitude,
    // so bits 33 to 29 of the sum read its floor over 2^29 as a 5-bit signed value. They are
    // added apart from the chain below them, and the range check picks its case by that
    // chain's carry instead of waiting for the full sum.
    logic [17:0] low_sum;
    logic [4:0]  high_sum;
    logic        low_carry;
    logic        in_range;

    assign low_sum   = 18'(({1'b0, csa_sum[28:0]} + {1'b0, csa_carry[28:0]}) >> COEF_FRAC);
    assign high_sum  = csa_sum[33:29] + csa_carry[33:29];
    assign low_carry = low_sum[17];

    // the sum shifted by 12 fits 18 bits when the top five bits with the carry read 0 or -1
    assign in_range = low_carry ? (high_sum == 5'd30 || high_sum == 5'd31)
                                : (high_sum == 5'd0  || high_sum == 5'd31);
    assign result   = in_range ? {high_sum[0] ^ low_carry, low_sum[16:0]} :
                      high_sum[4] ? -18'sd131072 : 18'sd131071;

    // The carry-save pair holds E in slot 0, Et in slot 1 and Ed in slot 2. Ed leaves a
    // cycle after E and Et, from a register of its own, so that no output is loaded from
    // the adder; the calibration groups take Ed a cycle later (the filter chapter).
    filter_t ed_hold;

    always_ff @(posedge clk) begin
      if (channel_ring[ch][0]) e_hold  <= result;
      if (channel_ring[ch][1]) et_hold <= result;
      if (channel_ring[ch][2]) begin
        ed_hold       <= result;
        filt_e[ch]    <= e_hold;
        filt_et[ch]   <= et_hold;
        filt_satw[ch] <= centre_satw[ch];
      end
      if (channel_ring[ch][0]) filt_ed[ch] <= ed_hold;
    end
  end

  always_ff @(posedge clk) begin
    if (last_slot) filt_tag <= centre_tag;
    if (rst_q) filt_tag.valid <= 1'b0;
  end

  // coefficient image for register reads and the bank copy
  logic [17:0] image [1024];
  logic [9:0]  image_raddr;
  logic [17:0] image_rdata;

  initial begin
    for (int b = 0; b < 2; b++)
      for (int c = 0; c < 32; c++)
        for (int i = 0; i < 16; i++)
          image[b * 512 + c * 16 + i] = (c < NUM_CHANNELS && i < COEFS_PER_CHANNEL) ? default_coef(i) : '0;
  end

  logic [17:0] image_rdata_q;

  always_ff @(posedge clk) begin
    image_rdata <= image[image_raddr];
    if (coef_we) image[{coef_wbank, coef_wchannel, coef_windex}] <= coef_wdata;
  end

  always_ff @(posedge clk) image_rdata_q <= image_rdata;

  // register interface, decoded on arrival
  logic        req_q = 1'b0;
  logic        reg_read = 1'b0;
  logic        is_coef;
  logic        we_q;
  logic [8:0]  word_q;
  logic [17:0] wdata_q;
  logic        coef_next;

  assign coef_next = req_in.addr[15:11] == 5'b00010 && req_in.addr[10:6] < 5'(NUM_CHANNELS)
                     && req_in.addr[5:2] < 4'(COEFS_PER_CHANNEL);

  always_ff @(posedge clk) begin
    req_q    <= req_in.req && !rst_q;
    reg_read <= req_in.req && !rst_q && !req_in.we && coef_next;
    is_coef  <= coef_next;
    we_q     <= req_in.we;
    word_q   <= req_in.addr[10:2];
    wdata_q  <= req_in.wdata[17:0];
  end

  logic       shadow;
  logic [4:0] reg_channel;
  logic [3:0] reg_index;

  assign shadow      = !param_in.active;
  assign reg_channel = word_q[8:4];
  assign reg_index   = word_q[3:0];

  // bank copy and defaults sequencer
  typedef enum logic [1:0] {SEQ_IDLE, SEQ_COPY, SEQ_DEFAULTS} seq_state_t;
  seq_state_t seq_state;
  logic       seq_source;
  logic [4:0] seq_channel;
  logic [3:0] seq_index;
  logic       seq_last;
  logic       copy_read;
  logic       copy_wpending = 1'b0;
  logic [4:0] copy_wchannel;
  logic [3:0] copy_windex;
  logic       reg_read_done;

  assign copy_read = seq_state == SEQ_COPY && !reg_read;
  assign seq_last  = seq_channel == 5'(NUM_CHANNELS - 1) && seq_index == 4'(COEFS_PER_CHANNEL - 1);

  assign image_raddr = reg_read ? {shadow, reg_channel, reg_index}
                                : {seq_source, seq_channel, seq_index};

`ifndef SYNTHESIS
  // the image read is used by a register read or the bank copy that addresses it
  bram_check #(.ADDR_BITS(10), .USE_DELAY(0)) u_image_check (
    .write_clk (clk), .write_en (coef_we),   .write_addr ({coef_wbank, coef_wchannel, coef_windex}),
    .read_clk  (clk), .read_en  (1'b1),      .read_addr  (image_raddr),
    .used      (reg_read || copy_read)
  );
`endif

  // the image output is registered once more before it is written back
  logic       copy_rpending = 1'b0;
  logic [4:0] copy_rchannel;
  logic [3:0] copy_rindex;
  logic       reg_read_wait;

  always_ff @(posedge clk) begin
    copy_rpending <= copy_read;
    copy_rchannel <= seq_channel;
    copy_rindex   <= seq_index;
    copy_wpending <= copy_rpending;
    copy_wchannel <= copy_rchannel;
    copy_windex   <= copy_rindex;
    reg_read_wait <= reg_read;
    reg_read_done <= reg_read_wait;

    if (param_in.copy_start) begin
      seq_state   <= SEQ_COPY;
      seq_source  <= param_in.active;
      seq_channel <= '0;
      seq_index   <= '0;
    end else if (param_in.load_defaults && seq_state == SEQ_IDLE) begin
      seq_state   <= SEQ_DEFAULTS;
      seq_source  <= !param_in.active;
      seq_channel <= '0;
      seq_index   <= '0;
    end else if (seq_state != SEQ_IDLE && (seq_state == SEQ_DEFAULTS || copy_read)) begin
      if (seq_last) seq_state <= SEQ_IDLE;
      if (seq_index == 4'(COEFS_PER_CHANNEL - 1)) begin
        seq_index   <= '0;
        seq_channel <= seq_channel + 5'd1;
      end else begin
        seq_index <= seq_index + 4'd1;
      end
    end
  end

  initial seq_state = SEQ_IDLE;

  always_ff @(posedge clk)
    copy_done <= seq_state != SEQ_COPY && !copy_rpending && !copy_wpending && !coef_we
              && !lut_we && !lut_we_mid && !lut_we_late && !param_in.copy_start;

  initial copy_done = 1'b1;

  logic reg_write;
  assign reg_write = req_q && we_q && is_coef && !param_in.pending && seq_state == SEQ_IDLE
                  && !param_in.load_defaults;

  // the write bus is registered because it fans out to every coefficient memory
  logic        write_next;
  logic        write_bank_next;
  logic [4:0]  write_channel_next;
  logic [3:0]  write_index_next;
  coef_t       write_data_next;

  always_comb begin
    write_next         = 1'b0;
    write_bank_next    = shadow;
    write_channel_next = reg_channel;
    write_index_next   = reg_index;
    write_data_next    = wdata_q[17:0];
    if (copy_wpending) begin
      write_next         = 1'b1;
      write_bank_next    = !seq_source;
      write_channel_next = copy_wchannel;
      write_index_next   = copy_windex;
      write_data_next    = image_rdata_q;
    end else if (seq_state == SEQ_DEFAULTS) begin
      write_next         = 1'b1;
      write_bank_next    = seq_source;
      write_channel_next = seq_channel;
      write_index_next   = seq_index;
      write_data_next    = default_coef(int'(seq_index));
    end else if (reg_write) begin
      write_next = 1'b1;
    end
  end

  function automatic logic [2:0] tap_of(logic [3:0] index);
    if (index >= 4'(2 * TAPS)) return 3'(index - 4'(2 * TAPS));
    if (index >= 4'(TAPS))     return 3'(index - 4'(TAPS));
    return 3'(index);
  endfunction

  // the channel and tap of a write are decoded from the next values, so that the strobes reach
  // the channels from registers
  logic [NUM_CHANNELS-1:0] coef_wchannel_hot;
  logic [2:0]              coef_wtap_q;

  always_ff @(posedge clk) begin
    coef_we       <= write_next;
    coef_wbank    <= write_bank_next;
    coef_wchannel <= write_channel_next;
    coef_windex   <= write_index_next;
    coef_wdata    <= write_data_next;
    for (int ch = 0; ch < NUM_CHANNELS; ch++)
      coef_wchannel_hot[ch] <= write_next && write_channel_next == 5'(ch);
    coef_wtap_q   <= tap_of(write_index_next);
  end

  initial coef_wchannel_hot = '0;

  // the write bus has one copy per group and one per channel, each channel copy reaching 25 LUT RAMs
  for (genvar g = 0; g < GROUPS; g++) begin : g_lut_write
    logic [2:0] waddr_group;
    coef_t      wdata_group;

    (* keep *) always_ff @(posedge clk) begin
      waddr_group <= {coef_wbank, coef_wfilter};
      wdata_group <= coef_wdata;
    end

    assign lut_waddr[g] = waddr_group;
    assign lut_wdata[g] = wdata_group;
  end

  always_ff @(posedge clk) begin
    lut_we      <= coef_we;
    lut_we_mid  <= lut_we;
    lut_we_late <= lut_we_mid;
  end

  initial begin
    coef_we     = 1'b0;
    lut_we      = 1'b0;
    lut_we_mid  = 1'b0;
    lut_we_late = 1'b0;
  end

  // the write strobe is decoded in two steps, the channel centrally and the tap in the channel,
  // so that no decode spans the multiplier rows; a register halfway, one per channel, splits
  // the wire from the central registers to the rows
  for (genvar ch = 0; ch < NUM_CHANNELS; ch++) begin : g_write_strobe
    logic       we_mid = 1'b0;
    logic [2:0] tap_mid;
    logic       we_channel = 1'b0;
    logic [2:0] tap_channel;

    (* keep *) always_ff @(posedge clk) begin
      we_mid      <= coef_wchannel_hot[ch];
      tap_mid     <= coef_wtap_q;
      we_channel  <= we_mid;
      tap_channel <= tap_mid;
    end

    for (genvar k = 0; k < TAPS; k++) begin : g_tap
      logic we_tap = 1'b0;

      always_ff @(posedge clk) we_tap <= we_channel && tap_channel == 3'(k);

      assign coef_we_late[ch][k] = we_tap;
    end
  end

  always_ff @(posedge clk) begin
    reg_rsp <= '0;
    if (rst_q) begin
      reg_rsp <= '0;
    end else if (reg_read_done) begin
      reg_rsp.ack   <= 1'b1;
      reg_rsp.rdata <= 32'($signed(image_rdata_q));
    end else if (req_q && !reg_read) begin
      reg_rsp.ack <= 1'b1;
      if (!is_coef)
        reg_rsp.status <= REG_DECODE;
      else if (param_in.pending || seq_state != SEQ_IDLE || param_in.load_defaults)
        reg_rsp.status <= REG_RETRY;
      else
        reg_rsp.status <= REG_OK;
    end
  end

endmodule
