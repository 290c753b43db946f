module adc_frontend
  import awash_pkg::*;
#(
  parameter int SETTLE_CROSSINGS  = 4,
  parameter int OBSERVE_CROSSINGS = 32,
  parameter int FLUSH_CROSSINGS   = 8,
  parameter int RETRY_CROSSINGS   = 1024,
  parameter int MIN_EYE_TAPS      = 8
)
(
  input  logic         clk,
  input  logic         rst,
  input  proc_timing_t tm,
  input  param_ctl_t   param_ctl,
  input  logic         cleaner_locked,

  input  logic [3:0]   adc_q [NUM_ADC_LANES],
  output logic [NUM_ADC_LANES-1:0] dly_loadn,
  output logic [NUM_ADC_LANES-1:0] dly_move,
  output logic [NUM_ADC_LANES-1:0] dly_direction,
  input  logic [NUM_ADC_LANES-1:0] dly_cflag,

  output adc_code_t    adc_code [NUM_CHANNELS],
  output xtag_t        adc_tag,
  output logic         aligned,

  input  reg_req_t     reg_req,
  output reg_rsp_t     reg_rsp
);

  localparam int LANES  = NUM_ADC_LANES;
  localparam int FRAMES = NUM_FRAME_LANES;
  localparam int MAX_TAP = 127;
  localparam int MAX_REF = 35;
  localparam logic [11:0] FRAME_WORD = 12'b111111000000;

  function automatic logic [1:0] chip_of(int lane);
    if (lane >= NUM_CHANNELS) return 2'(lane - NUM_CHANNELS);
    else if (lane < 8)        return 2'd0;
    else if (lane < 16)       return 2'd1;
    else                      return 2'd2;
  endfunction

  function automatic logic is_onehot(logic [11:0] value);
    return value != '0 && (value & (value - 12'd1)) == '0;
  endfunction

  // configuration, kept through rst
  logic [5:0]       ref_offset;
  logic signed [7:0] tap_offset [NUM_CHANNELS];
  logic [1:0]       lane_delay [NUM_CHANNELS];

  initial begin
    ref_offset = '0;
    for (int i = 0; i < NUM_CHANNELS; i++) begin
      tap_offset[i] = '0;
      lane_delay[i] = '0;
    end
  end

  localparam int GROUP_SIZE = 4;
  localparam int GROUPS = NUM_CHANNELS / GROUP_SIZE;

  // input registers
  logic [1:0]  slot_in;
  logic [11:0] bcid_in;
  logic [9:0]  xnum_in;
  logic        active_in;
  logic        cleaner_in;
  logic [LANES-1:0] cflag_in;
  reg_req_t    req_in = '0;

  always_ff @(posedge clk) begin
    slot_in    <= tm.slot;
    bcid_in    <= tm.bcid;
    xnum_in    <= tm.xnum;
    active_in  <= param_ctl.active;
    cleaner_in <= cleaner_locked;
    cflag_in   <= dly_cflag;
    req_in     <= reg_req;
  end

  // The slot runs through rst, so the marker and the slot rings below need no reset. A ring is
  // one-hot on the current slot of tm and is reloaded at every crossing from the marker.
  logic       slot_mark;
  logic [2:0] ring_control;

  always_ff @(posedge clk) slot_mark <= slot_in == 2'd0;

  (* keep *) always_ff @(posedge clk) ring_control <= slot_mark ? 3'b001 : {ring_control[1:0], ring_control[2]};

  logic crossing_end;
  assign crossing_end = ring_control[2];

  // One reset stage inside the unit, one copy for the sequencer and one for the lane controls.
  // Both are asserted at power-up like the synchronizer before them.
  logic rst_q = 1'b1;
  logic rst_lane = 1'b1;

  (* keep *) always_ff @(posedge clk) rst_q    <= rst;
  (* keep *) always_ff @(posedge clk) rst_lane <= rst;

  // copies of the reset stage for the frame monitor and the register interface, which lie apart
  // from the sequencer
  logic rst_monitor = 1'b1;
  logic rst_regs    = 1'b1;

  (* keep *) always_ff @(posedge clk) rst_monitor <= rst;
  (* keep *) always_ff @(posedge clk) rst_regs    <= rst;

  // input register and raw bit history
  logic [3:0] q1 [LANES];
  logic [3:0] q2 [LANES];

  always_ff @(posedge clk) begin
    q1 <= adc_q;
    q2 <= q1;
  end

  // frame lanes: 24-bit raw window ending at bit time 12j+7 of crossing j
  logic [3:0]  frame_history [FRAMES][4];
  logic [11:0] frame_match   [FRAMES];

  for (genvar f = 0; f < FRAMES; f++) begin : g_frame
    logic [23:0] window;

    always_ff @(posedge clk) begin
      frame_history[f][0] <= q2[NUM_CHANNELS+f];
      for (int n = 1; n < 4; n++) frame_history[f][n] <= frame_history[f][n-1];
    end

    always_comb begin
      for (int i = 0; i < 4; i++) begin
        window[i]      = frame_history[f][3][i];
        window[4 + i]  = frame_history[f][2][i];
        window[8 + i]  = frame_history[f][1][i];
        window[12 + i] = frame_history[f][0][i];
        window[16 + i] = q2[NUM_CHANNELS+f][i];
        window[20 + i] = q1[NUM_CHANNELS+f][i];
      end
      for (int p = 0; p < 12; p++) begin
        logic [11:0] candidate;
        for (int i = 0; i < 12; i++) candidate[11 - i] = window[p + i];
        frame_match[f][p] = candidate == FRAME_WORD;
      end
    end
  end

  // the frame comparison is registered once per crossing and used one cycle later
  logic        match_strobe;
  logic [11:0] frame_match_q [FRAMES];

  always_ff @(posedge clk) begin
    match_strobe <= crossing_end && !rst_q;
    if (crossing_end) frame_match_q <= frame_match;
  end

  // alignment sequencer
  typedef enum logic [3:0] {
    ST_IDLE, ST_LOAD, ST_SCAN_SETTLE, ST_SCAN_OBSERVE, ST_SCAN_STEP, ST_SCAN_BEST, ST_SCAN_DONE,
    ST_CENTRE_LOAD, ST_CENTRE_MOVE, ST_PHASE_SETTLE, ST_PHASE_OBSERVE, ST_PHASE_CHECK, ST_FLUSH,
    ST_LOCKED, ST_RETRY, ST_SCAN_WAIT
  } align_state_t;

  align_state_t state;
  logic [10:0]  crossing_count;
  logic [2:0]   step_count;
  logic         realign_request;
  logic         error_realign;

  logic [6:0]  frame_tap [FRAMES];
  logic [6:0]  centre_step;
  logic        move_pulse;
  logic        loadn_pulse;

  // per frame lane scan results
  logic [11:0] observe_first  [FRAMES];
  logic        observe_stable [FRAMES];
  logic [11:0] run_phase      [FRAMES];
  logic [7:0]  run_length     [FRAMES];
  logic [6:0]  run_start      [FRAMES];
  logic [7:0]  best_length    [FRAMES];
  logic [6:0]  best_start     [FRAMES];
  logic [6:0]  centre         [FRAMES];
  logic [11:0] locked_match   [FRAMES];
  logic [3:0]  phase          [FRAMES];
  logic        eye_ok;
  logic        phase_ok;
  logic        phase_check;

  // the eye check is registered; ST_SCAN_WAIT gives it the cycle after the last update of
  // best_length
  always_ff @(posedge clk) begin
    eye_ok <= 1'b1;
    for (int f = 0; f < FRAMES; f++)
      if (best_length[f] < 8'(MIN_EYE_TAPS))
        eye_ok <= 1'b0;
  end

  always_comb begin
    phase_ok = 1'b1;
    for (int f = 0; f < FRAMES; f++)
      phase_ok &= observe_stable[f];
  end

  // frame phase of the observed word start, p = (position + 8) mod 12
  logic [3:0] phase_found [FRAMES];

  always_ff @(posedge clk) begin
    for (int f = 0; f < FRAMES; f++) begin
      phase_found[f] <= '0;
      for (int p = 0; p < 12; p++)
        if (observe_first[f][p]) phase_found[f] <= 4'((p + 8) % 12);
    end
  end

  // counters
  logic [15:0] align_count, fail_count, error_realign_count, lock_loss_count;
  logic [31:0] frame_errors [FRAMES];
  logic [7:0]  error_bucket [FRAMES];

  // monitor_on equals state == ST_LOCKED, as aligned does, in a register of the frame
  // monitor's own, so that no state decode drives the error buckets
  logic monitor_on;

  logic observing;
  assign observing = state == ST_SCAN_OBSERVE || state == ST_PHASE_OBSERVE;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      state               <= ST_IDLE;
      crossing_count      <= '0;
      step_count          <= '0;
      centre_step         <= '0;
      aligned             <= 1'b0;
      monitor_on          <= 1'b0;
      move_pulse          <= 1'b0;
      loadn_pulse         <= 1'b0;
      align_count         <= '0;
      fail_count          <= '0;
      error_realign_count <= '0;
      lock_loss_count     <= '0;
      phase_check         <= 1'b0;
      for (int f = 0; f < FRAMES; f++) begin
        centre[f]         <= '0;
        phase[f]          <= '0;
        locked_match[f]   <= '0;
        observe_first[f]  <= '0;
        observe_stable[f] <= 1'b0;
      end
    end else begin
      move_pulse  <= 1'b0;
      loadn_pulse <= 1'b0;
      phase_check <= 1'b0;

      // phase_check is high exactly in ST_PHASE_CHECK, so the result registers take one flag
      // rather than a decode of the state
      if (phase_check && phase_ok && cleaner_in && !realign_request)
        for (int f = 0; f < FRAMES; f++) begin
          locked_match[f] <= observe_first[f];
          phase[f]        <= phase_found[f];
        end

      if (observing && match_strobe) begin
        for (int f = 0; f < FRAMES; f++) begin
          if (crossing_count == '0) begin
            observe_first[f]  <= frame_match_q[f];
            observe_stable[f] <= is_onehot(frame_match_q[f]);
          end else if (frame_match_q[f] != observe_first[f]) begin
            observe_stable[f] <= 1'b0;
          end
        end
      end

      if (!cleaner_in && state != ST_IDLE) begin
        if (state == ST_LOCKED) lock_loss_count <= lock_loss_count + 16'd1;
        state   <= ST_IDLE;
        aligned <= 1'b0;
        monitor_on <= 1'b0;
      end else if (realign_request && state != ST_IDLE) begin
        state   <= ST_IDLE;
        aligned <= 1'b0;
        monitor_on <= 1'b0;
      end else begin
        case (state)
          ST_IDLE: begin
            if (cleaner_in) begin
              state       <= ST_LOAD;
              step_count  <= '0;
              loadn_pulse <= 1'b1;
            end
          end

          ST_LOAD, ST_CENTRE_LOAD: begin
            centre_step <= '0;
            step_count  <= step_count + 3'd1;
            if (step_count < 3'd3) loadn_pulse <= 1'b1;
            if (step_count == 3'd7) begin
              crossing_count <= '0;
              state <= (state == ST_LOAD) ? ST_SCAN_SETTLE : ST_CENTRE_MOVE;
            end
          end

          ST_SCAN_SETTLE, ST_PHASE_SETTLE: begin
            if (match_strobe) begin
              crossing_count <= crossing_count + 11'd1;
              if (crossing_count == 11'(SETTLE_CROSSINGS - 1)) begin
                crossing_count <= '0;
                state <= (state == ST_SCAN_SETTLE) ? ST_SCAN_OBSERVE : ST_PHASE_OBSERVE;
              end
            end
          end

          ST_SCAN_OBSERVE: begin
            if (match_strobe) begin
              crossing_count <= crossing_count + 11'd1;
              if (crossing_count == 11'(OBSERVE_CROSSINGS - 1)) begin
                crossing_count <= '0;
                state <= ST_SCAN_STEP;
              end
            end
          end

          ST_SCAN_STEP: state <= ST_SCAN_BEST;

          ST_SCAN_BEST: begin
            step_count <= '0;
            if (frame_tap[0] == 7'(MAX_TAP)) begin
              state <= ST_SCAN_WAIT;
            end else begin
              move_pulse <= 1'b1;
              state      <= ST_SCAN_SETTLE;
            end
          end

          ST_SCAN_WAIT: state <= ST_SCAN_DONE;

          ST_SCAN_DONE: begin
            for (int f = 0; f < FRAMES; f++)
              centre[f] <= best_start[f] + 7'(best_length[f] >> 1);
            step_count <= '0;
            if (eye_ok) begin
              state       <= ST_CENTRE_LOAD;
              loadn_pulse <= 1'b1;
            end else begin
              fail_count     <= fail_count + 16'd1;
              crossing_count <= '0;
              state          <= ST_RETRY;
            end
          end

          ST_CENTRE_MOVE: begin
            step_count <= step_count + 3'd1;
            if (step_count == 3'd0) begin
              if (centre_step != 7'(MAX_TAP)) begin
                move_pulse <= 1'b1;
              end else begin
                crossing_count <= '0;
                state          <= ST_PHASE_SETTLE;
              end
            end
            if (step_count == 3'd3) begin
              step_count  <= '0;
              centre_step <= centre_step + 7'd1;
            end
          end

          ST_PHASE_OBSERVE: begin
            if (match_strobe) begin
              crossing_count <= crossing_count + 11'd1;
              if (crossing_count == 11'(OBSERVE_CROSSINGS - 1)) begin
                crossing_count <= '0;
                state       <= ST_PHASE_CHECK;
                phase_check <= 1'b1;
              end
            end
          end

          ST_PHASE_CHECK: begin
            if (phase_ok) begin
              state <= ST_FLUSH;
            end else begin
              fail_count <= fail_count + 16'd1;
              state      <= ST_RETRY;
            end
          end

          ST_FLUSH: begin
            if (match_strobe) begin
              crossing_count <= crossing_count + 11'd1;
              if (crossing_count == 11'(FLUSH_CROSSINGS)) begin
                state       <= ST_LOCKED;
                aligned     <= 1'b1;
                monitor_on  <= 1'b1;
                align_count <= align_count + 16'd1;
              end
            end
          end

          ST_LOCKED: begin
            if (error_realign) begin
              error_realign_count <= error_realign_count + 16'd1;
              aligned <= 1'b0;
              monitor_on <= 1'b0;
              state   <= ST_IDLE;
            end
          end

          ST_RETRY: begin
            if (match_strobe) begin
              crossing_count <= crossing_count + 11'd1;
              if (crossing_count == 11'(RETRY_CROSSINGS - 1)) state <= ST_IDLE;
            end
          end

          default: state <= ST_IDLE;
        endcase
      end
    end
  end

  // longest run of taps with one stable frame phase, tracked per frame lane. The phase
  // comparison is registered, its inputs settle long before the run update.
  logic same_phase [FRAMES];

  always_ff @(posedge clk) begin
    for (int f = 0; f < FRAMES; f++) same_phase[f] <= run_phase[f] == observe_first[f];
  end

  always_ff @(posedge clk) begin
    for (int f = 0; f < FRAMES; f++) begin
      if (rst_q || state == ST_LOAD) begin
        run_length[f]  <= '0;
        run_start[f]   <= '0;
        run_phase[f]   <= '0;
        best_length[f] <= '0;
        best_start[f]  <= '0;
      end else if (state == ST_SCAN_STEP) begin
        if (!observe_stable[f]) begin
          run_length[f] <= '0;
        end else if (run_length[f] != '0 && same_phase[f]) begin
          run_length[f] <= run_length[f] + 8'd1;
        end else begin
          run_length[f] <= 8'd1;
          run_start[f]  <= frame_tap[f];
          run_phase[f]  <= observe_first[f];
        end
      end else if (state == ST_SCAN_BEST && run_length[f] > best_length[f]) begin
        best_length[f] <= run_length[f];
        best_start[f]  <= run_start[f];
      end
    end
  end

  // a data lane moves while the step count is below its chip's centre plus its offset
  logic signed [8:0] step_distance [FRAMES];

  always_ff @(posedge clk) begin
    for (int f = 0; f < FRAMES; f++)
      step_distance[f] <= $signed({2'b00, centre_step}) - $signed({2'b00, centre[f]});
  end

  // delay lines are only moved up from tap 0, every lane stops at its own target
  for (genvar l = 0; l < LANES; l++) begin : g_lane_delay
    logic wanted;
    logic loadn_q = 1'b1;
    logic move_q = 1'b0;

    if (l >= NUM_CHANNELS) begin : g_frame
      assign wanted = state == ST_SCAN_SETTLE
                   || (state == ST_CENTRE_MOVE && centre_step < centre[l - NUM_CHANNELS]);

      always_ff @(posedge clk) begin
        if (rst_q || loadn_pulse) frame_tap[l - NUM_CHANNELS] <= '0;
        else if (move_q) frame_tap[l - NUM_CHANNELS] <= frame_tap[l - NUM_CHANNELS] + 7'd1;
      end
    end else begin : g_data
      assign wanted = state == ST_CENTRE_MOVE && step_distance[chip_of(l)] < 9'(tap_offset[l]);
    end

    // a move issued in ST_SCAN_BEST lands while the sequencer is in ST_SCAN_SETTLE
    always_ff @(posedge clk) begin
      if (rst_lane) begin
        loadn_q <= 1'b1;
        move_q  <= 1'b0;
      end else begin
        loadn_q <= !loadn_pulse;
        move_q  <= move_pulse && wanted;
      end
    end

    assign dly_loadn[l]     = loadn_q;
    assign dly_move[l]      = move_q;
    assign dly_direction[l] = 1'b0;
  end

  // word position per chip from the frame phase and the reference offset
  logic [2:0] latency_minus_one;
  logic [5:0] word_start [FRAMES];
  logic [1:0] capture_slot [FRAMES];
  logic       capture_early [FRAMES];
  logic [1:0] bit_slip [FRAMES];
  logic       margin [FRAMES];

  always_ff @(posedge clk) begin
    if (ref_offset <= 6'd9)       latency_minus_one <= 3'd2;
    else if (ref_offset <= 6'd21) latency_minus_one <= 3'd3;
    else if (ref_offset <= 6'd33) latency_minus_one <= 3'd4;
    else                          latency_minus_one <= 3'd5;
  end

  // three register stages, the inputs only change between alignments or on a register write
  for (genvar f = 0; f < FRAMES; f++) begin : g_position
    logic [5:0] distance;
    logic [5:0] distance_q;
    logic [5:0] start_q;
    logic [4:0] position;

    always_comb begin
      distance = 6'(phase[f]) + 6'd36 - ref_offset;
      for (int i = 0; i < 3; i++)
        if (distance >= 6'd12) distance = distance - 6'd12;
    end

    assign position = 5'((7'(latency_minus_one) << 3) + (7'(latency_minus_one) << 2) + 7'd4 - 7'(start_q));

    always_ff @(posedge clk) begin
      distance_q       <= distance;
      start_q          <= ref_offset + distance_q;
      word_start[f]    <= start_q;
      bit_slip[f]      <= position[1:0];
      capture_early[f] <= position[4:2] >= 3'd5;
      case (position[4:2])
        3'd2, 3'd5: capture_slot[f] <= 2'd2;
        3'd3, 3'd6: capture_slot[f] <= 2'd1;
        default:    capture_slot[f] <= 2'd0;
      endcase
      margin[f]        <= start_q == ref_offset || start_q == ref_offset + 6'd11;
    end
  end

  // crossing tags, history index i holds crossing j-1-i during crossing j
  xtag_t tag_now;
  xtag_t tag_history [5];

  // only the valid bits are reset, the rest of a tag is data
  always_ff @(posedge clk) begin
    if (ring_control[1]) begin
      tag_now.valid <= 1'b1;
      tag_now.set   <= active_in;
      tag_now.bcid  <= bcid_in;
      tag_now.xnum  <= xnum_in;
    end
    if (crossing_end) begin
      tag_history[0] <= tag_now;
      for (int i = 1; i < 5; i++) tag_history[i] <= tag_history[i-1];
    end
    if (rst_q) begin
      tag_now.valid <= 1'b0;
      for (int i = 0; i < 5; i++) tag_history[i].valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (crossing_end) begin
      adc_tag       <= tag_history[latency_minus_one - 3'd1];
      adc_tag.valid <= tag_history[latency_minus_one - 3'd1].valid && aligned;
    end
    if (rst_q) adc_tag.valid <= 1'b0;
  end

  // Slot rings of the data lanes, one per group of four lanes. The capture strobe is decoded a
  // cycle ahead from the next state of the ring.
  logic [2:0] ring [GROUPS];
  logic       capture_group [GROUPS];

  for (genvar g = 0; g < GROUPS; g++) begin : g_ring
    localparam int CHIP = int'(chip_of(g * GROUP_SIZE));

    logic [2:0] ring_group;
    logic [2:0] ring_next;
    logic       capture_now;

    assign ring_next = slot_mark ? 3'b001 : {ring_group[1:0], ring_group[2]};

    (* keep *) always_ff @(posedge clk) begin
      ring_group  <= ring_next;
      capture_now <= ring_next[capture_slot[CHIP]];
    end

    assign ring[g]          = ring_group;
    assign capture_group[g] = capture_now;
  end

  // data lanes: bit slip, word capture once per crossing, whole-crossing delay
  for (genvar l = 0; l < NUM_CHANNELS; l++) begin : g_data
    localparam int CHIP = int'(chip_of(l));
    localparam int GROUP = l / GROUP_SIZE;

    logic [7:0]  pair;
    logic [3:0]  slipped;
    logic [3:0]  nibble_history [2];
    logic [11:0] word_now;
    logic [11:0] word_capture;
    logic [11:0] word_transfer;
    logic [11:0] word_history [4];
    logic        capture;
    logic [2:0]  depth;

    assign pair = {q1[l], q2[l]};

    always_comb begin
      for (int i = 0; i < 4; i++) slipped[i] = pair[4 + i - int'(bit_slip[CHIP])];
      for (int i = 0; i < 4; i++) begin
        word_now[11 - i] = nibble_history[1][i];
        word_now[7 - i]  = nibble_history[0][i];
        word_now[3 - i]  = slipped[i];
      end
    end

    assign capture       = capture_group[GROUP];
    assign word_transfer = capture ? word_now : word_capture;
    assign depth         = 3'(lane_delay[l]) + 3'(capture_early[CHIP]);

    always_ff @(posedge clk) begin
      nibble_history[0] <= slipped;
      nibble_history[1] <= nibble_history[0];
      if (capture) word_capture <= word_now;
      if (ring[GROUP][2]) begin
        word_history[0] <= word_transfer;
        for (int i = 1; i < 4; i++) word_history[i] <= word_history[i-1];
        case (depth)
          3'd0:    adc_code[l] <= word_transfer;
          3'd1:    adc_code[l] <= word_history[0];
          3'd2:    adc_code[l] <= word_history[1];
          3'd3:    adc_code[l] <= word_history[2];
          default: adc_code[l] <= word_history[3];
        endcase
      end
    end
  end

  // frame monitor while locked, the comparison is registered before it reaches the counters
  logic monitor_strobe;
  logic frame_mismatch [FRAMES];
  logic bucket_high [FRAMES];
  logic bucket_empty [FRAMES];

  // The bucket changes only at a strobe, once a crossing, and is held in reset for more than a
  // cycle, so its tests are registered from the value of the cycle before.
  always_ff @(posedge clk) begin
    monitor_strobe <= match_strobe;
    for (int f = 0; f < FRAMES; f++) begin
      frame_mismatch[f] <= frame_match_q[f] != locked_match[f];
      bucket_high[f]    <= error_bucket[f] > 8'd239;
      bucket_empty[f]   <= error_bucket[f] == '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_monitor) begin
      for (int f = 0; f < FRAMES; f++) begin
        frame_errors[f] <= '0;
        error_bucket[f] <= '0;
      end
    end else if (monitor_strobe) begin
      for (int f = 0; f < FRAMES; f++) begin
        if (!monitor_on) begin
          error_bucket[f] <= '0;
        end else if (frame_mismatch[f]) begin
          frame_errors[f] <= frame_errors[f] + 32'd1;
          error_bucket[f] <= bucket_high[f] ? 8'd255 : error_bucket[f] + 8'd16;
        end else if (!bucket_empty[f]) begin
          error_bucket[f] <= error_bucket[f] - 8'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    error_realign <= 1'b0;
    for (int f = 0; f < FRAMES; f++)
      if (error_bucket[f] == 8'd255 && !rst_monitor) error_realign <= 1'b1;
  end

  // register interface, decoded straight from the input register
  logic        req_q = 1'b0;
  logic        we_q = 1'b0;
  logic [13:0] word_q;
  logic [9:0]  wdata_q;
  logic        is_lane_config, is_lane_tap, is_chip_status, is_frame_errors;

  always_ff @(posedge clk) begin
    req_q   <= req_in.req && !rst_regs;
    we_q    <= req_in.we;
    word_q  <= req_in.addr[15:2];
    wdata_q <= req_in.wdata[9:0];
    is_lane_config  <= req_in.addr[15:7] == 9'h002 && req_in.addr[6:2] < 5'(NUM_CHANNELS);
    is_lane_tap     <= req_in.addr[15:7] == 9'h004 && req_in.addr[6:2] < 5'(LANES);
    is_chip_status  <= req_in.addr[15:4] == 12'h002 && req_in.addr[3:2] < 2'(FRAMES);
    is_frame_errors <= req_in.addr[15:4] == 12'h003 && req_in.addr[3:2] < 2'(FRAMES);
  end

  logic [4:0] lane_index;
  logic       is_word [6];

  assign lane_index = word_q[4:0];

  always_comb
    for (int w = 0; w < 6; w++) is_word[w] = word_q == 14'(w);

  logic decode_ok;
  logic writable;
  logic do_write;

  assign decode_ok = is_lane_config || is_lane_tap || is_chip_status || is_frame_errors
                  || is_word[0] || is_word[1] || is_word[2] || is_word[3] || is_word[4] || is_word[5];
  assign writable  = is_lane_config || is_word[0] || is_word[1];
  assign do_write  = req_q && we_q && writable;

  // writes land one cycle after the decode, from per-lane strobes
  logic                    write_ref;
  logic [NUM_CHANNELS-1:0] write_lane;
  logic [9:0]              write_value;

  always_ff @(posedge clk) begin
    write_ref   <= do_write && is_word[1];
    write_value <= wdata_q;
    for (int l = 0; l < NUM_CHANNELS; l++) write_lane[l] <= do_write && is_lane_config && lane_index == 5'(l);
  end

  initial begin
    write_ref  = 1'b0;
    write_lane = '0;
  end

  always_ff @(posedge clk) begin
    if (rst_q) realign_request <= 1'b0;
    else     realign_request <= do_write && is_word[0] && wdata_q[0];
  end

  always_ff @(posedge clk) begin
    if (write_ref)
      ref_offset <= (write_value[5:0] > 6'(MAX_REF)) ? 6'(MAX_REF) : write_value[5:0];
    for (int l = 0; l < NUM_CHANNELS; l++) begin
      if (write_lane[l]) begin
        tap_offset[l] <= write_value[7:0];
        lane_delay[l] <= write_value[9:8];
      end
    end
  end

  // Reads select a lane in its group of four in one cycle and the group in the next, and the
  // other sources from a registered copy of the word in that second cycle. The answer follows.
  localparam int FLAG_GROUPS = (LANES + GROUP_SIZE - 1) / GROUP_SIZE;

  logic [GROUP_SIZE*FLAG_GROUPS-1:0] cflag_padded;
  logic [9:0]  lane_pick  [GROUPS];
  logic        cflag_pick [FLAG_GROUPS];
  logic [2:0]  lane_group;
  logic [6:0]  centre_pick;
  logic [6:0]  frame_tap_pick;
  logic        lane_is_frame;
  logic [1:0]  word_late;
  logic [4:0]  misc_pick;
  logic [2:0]  read_source, source_late;
  logic [1:0]  read_status, status_late;
  logic        read_first, read_second, read_third;

  assign cflag_padded = (GROUP_SIZE*FLAG_GROUPS)'(cflag_in);

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++)
      lane_pick[g] <= {lane_delay[GROUP_SIZE * g + int'(lane_index[1:0])],
                       tap_offset[GROUP_SIZE * g + int'(lane_index[1:0])]};
    for (int g = 0; g < FLAG_GROUPS; g++)
      cflag_pick[g] <= cflag_padded[GROUP_SIZE * g + int'(lane_index[1:0])];
    lane_group     <= lane_index[4:2];
    centre_pick    <= centre[chip_of(int'(lane_index))];
    frame_tap_pick <= frame_tap[2'(lane_index - 5'(NUM_CHANNELS))];
    lane_is_frame  <= lane_index >= 5'(NUM_CHANNELS);
    word_late      <= word_q[1:0];
    for (int i = 0; i < 5; i++)
      misc_pick[i] <= word_q == 14'(i + 1);

    if (we_q)                 read_source <= 3'd0;
    else if (is_lane_config)  read_source <= 3'd1;
    else if (is_lane_tap)     read_source <= 3'd2;
    else if (is_chip_status)  read_source <= 3'd3;
    else if (is_frame_errors) read_source <= 3'd4;
    else                      read_source <= 3'd5;

    read_first  <= !rst_regs && req_q;
    read_status <= (!decode_ok || (we_q && !writable)) ? REG_DECODE : REG_OK;
  end

  logic [9:0]  lane_value;
  logic        cflag_value;
  logic [26:0] chip_value;
  logic [31:0] errors_value;
  logic [31:0] misc_value;
  logic [6:0]  tap_centre_q;
  logic signed [7:0] tap_offset_q;
  logic [6:0]  frame_tap_q;
  logic        lane_is_frame_q;
  logic [1:0]  chip_late;

  assign chip_late    = word_late;
  assign tap_offset_q = lane_value[7:0];

  always_ff @(posedge clk) begin
    lane_value      <= lane_pick[lane_group < 3'(GROUPS) ? lane_group : 3'd0];
    cflag_value     <= cflag_pick[lane_group < 3'(FLAG_GROUPS) ? lane_group : 3'd0];
    tap_centre_q    <= centre_pick;
    frame_tap_q     <= frame_tap_pick;
    lane_is_frame_q <= lane_is_frame;
    chip_value      <= {margin[chip_late], word_start[chip_late], phase[chip_late],
                        best_length[chip_late], 1'b0, centre[chip_late]};
    errors_value    <= frame_errors[chip_late];
    // the word is decoded a cycle ahead, so the counters meet one and-or level
    misc_value      <= ({32{misc_pick[0]}} & 32'(ref_offset))
                     | ({32{misc_pick[1]}} & 32'({margin[2], margin[1], margin[0], cleaner_in, state, aligned}))
                     | ({32{misc_pick[2]}} & 32'(latency_minus_one + 3'd1))
                     | ({32{misc_pick[3]}} & {fail_count, align_count})
                     | ({32{misc_pick[4]}} & {lock_loss_count, error_realign_count});
    source_late <= read_source;
    status_late <= read_status;
    read_second <= !rst_regs && read_first;
  end

  logic [6:0] lane_tap;
  logic signed [8:0] lane_tap_sum;

  always_comb begin
    lane_tap_sum = $signed({2'b00, tap_centre_q}) + 9'(tap_offset_q);
    if (lane_is_frame_q)             lane_tap = frame_tap_q;
    else if (lane_tap_sum < 0)       lane_tap = '0;
    else if (lane_tap_sum > 9'sd127) lane_tap = 7'(MAX_TAP);
    else                             lane_tap = lane_tap_sum[6:0];
  end

  logic [31:0] read_hold;
  logic [1:0]  answer_status;

  always_ff @(posedge clk) begin
    answer_status <= status_late;
    read_third    <= !rst_regs && read_second;
    case (source_late)
      3'd1:    read_hold <= 32'(lane_value);
      3'd2:    read_hold <= {24'd0, cflag_value, lane_tap};
      3'd3:    read_hold <= 32'(chip_value);
      3'd4:    read_hold <= errors_value;
      3'd5:    read_hold <= misc_value;
      default: read_hold <= '0;
    endcase
  end

  always_ff @(posedge clk) begin
    reg_rsp <= '0;
    if (!rst_regs && read_third) begin
      reg_rsp.ack    <= 1'b1;
      reg_rsp.status <= answer_status;
      reg_rsp.rdata  <= read_hold;
    end
  end

endmodule
