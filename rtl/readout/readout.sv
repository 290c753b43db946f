module readout
  import awash_pkg::*;
#(
  parameter int WINDOW       = READOUT_WINDOW,
  parameter int PRE          = READOUT_PRE,
  parameter int DERAND_BANKS = 15,
  // crossings from the pin crossing of an accept to the crossing in which tm.l1a is high,
  // with proc_timing at its default SAMPLE_SLOT 0
  parameter int ACCEPT_DELAY = 3
) (
  input  logic            clk,
  input  logic            rst,
  input  proc_timing_t    tm,

  input  adc_code_t       adc_code [NUM_CHANNELS],
  input  xtag_t           adc_tag,
  input  logic            sample_sat [NUM_CHANNELS],
  input  xtag_t           sample_tag,
  input  crystal_result_t result [NUM_CHANNELS],
  input  xtag_t           result_tag,

  output logic            busy,

  input  logic            clk_eth,
  input  logic            rst_eth,
  output logic [15:0]     ro_data,
  output logic            ro_valid,
  output logic            ro_last,
  input  logic            ro_ready,

  input  reg_req_t        reg_req,
  output reg_rsp_t        reg_rsp
);

  localparam int EVENT_WORDS  = 8 + NUM_CHANNELS * WINDOW;
  localparam int HEADER_WORDS = 8;
  localparam int CAPACITY     = DERAND_BANKS * 1024;
  localparam int ADDR_BITS    = $clog2(CAPACITY);
  localparam int PTR_BITS     = $clog2(2 * CAPACITY);

  // crossings from the age check to the last row read of an event
  localparam int ROW_CYCLES   = 24;
  localparam int READ_SPAN    = (3 + (WINDOW - 1) * ROW_CYCLES + 2) / 3 + 2;

  localparam int LATENCY_MIN  = 64;
  localparam int LATENCY_MAX  = LATENCY_BUFFER_DEPTH - PRE - READ_SPAN - 16 - ACCEPT_DELAY;
  localparam int DEF_LATENCY  = 500;
  localparam int DEF_BUSY_ON  = 16 * EVENT_WORDS < CAPACITY / 4 ? 16 * EVENT_WORDS : CAPACITY / 4;
  localparam int DEF_BUSY_OFF = 32 * EVENT_WORDS < CAPACITY / 2 ? 32 * EVENT_WORDS : CAPACITY / 2;

  localparam int MAIN_DEPTH   = 16;
  localparam int SIDE_DEPTH   = 8;

  // configuration, kept through rst
  logic [9:0]          latency      = 10'(DEF_LATENCY);
  // values derived from the latency, written with it
  logic [10:0]         back         = 11'(DEF_LATENCY + ACCEPT_DELAY);
  logic [11:0]         back_wrap    = 12'(CROSSINGS_PER_ORBIT - DEF_LATENCY - ACCEPT_DELAY);
  logic [15:0]         deadline_add = 16'(LATENCY_BUFFER_DEPTH - PRE - READ_SPAN - ACCEPT_DELAY - DEF_LATENCY);
  logic [10:0]         hold_rows    = 11'(DEF_LATENCY + ACCEPT_DELAY + WINDOW);
  logic [PTR_BITS-1:0] busy_on      = PTR_BITS'(DEF_BUSY_ON);
  logic [PTR_BITS-1:0] busy_off     = PTR_BITS'(DEF_BUSY_OFF);
  logic [2:0]          capture_mask = 3'b111;
  logic [7:0]          capture_seq  = '0;
  logic                capture_arm  = 1'b0;
  logic                capture_restart = 1'b1;

  // timing, one arrival register, then slot counters per group loaded from first
  proc_timing_t tm_in;
  logic [1:0]   slot_top = 2'd0, slot_buffer = 2'd0, slot_capture = 2'd0;

  always_ff @(posedge clk)
    tm_in <= tm;

  (* keep *) always_ff @(posedge clk) slot_top     <= tm_in.first || slot_top == 2'd2 ? 2'd0 : slot_top + 2'd1;
  (* keep *) always_ff @(posedge clk) slot_buffer  <= tm_in.first || slot_buffer == 2'd2 ? 2'd0 : slot_buffer + 2'd1;
  (* keep *) always_ff @(posedge clk) slot_capture <= tm_in.first || slot_capture == 2'd2 ? 2'd0 : slot_capture + 2'd1;

  logic unused_timing;
  assign unused_timing = &{1'b0, tm_in.slot, tm_in.bcid_locked, tm_in.orbit_start};

  // reset, one registered stage per group
  logic rst_accept = 1'b1, rst_derand = 1'b1, rst_regs = 1'b1;

  (* keep *) always_ff @(posedge clk) rst_accept  <= rst;
  (* keep *) always_ff @(posedge clk) rst_derand  <= rst;
  (* keep *) always_ff @(posedge clk) rst_regs    <= rst;

  // taps: arrival register, then a pipeline register for the way across the die
  adc_code_t               adc_code_in [NUM_CHANNELS], adc_code_pipe [NUM_CHANNELS];
  xtag_t                   adc_tag_in, adc_tag_pipe;
  logic [NUM_CHANNELS-1:0] sample_sat_in, sample_sat_pipe;
  xtag_t                   sample_tag_in, sample_tag_pipe;
  crystal_result_t         result_in [NUM_CHANNELS], result_pipe [NUM_CHANNELS];
  xtag_t                   result_tag_in, result_tag_pipe;

  // The ADC taps are the same signals that the pedestal unit registers on arrival; keep
  // stops synthesis from merging the two arrival registers into one in either unit.
  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_adc_tap
    (* keep *) always_ff @(posedge clk) adc_code_in[c] <= adc_code[c];
  end

  (* keep *) always_ff @(posedge clk) adc_tag_in <= adc_tag;

  always_ff @(posedge clk) begin
    adc_code_pipe   <= adc_code_in;
    adc_tag_pipe    <= adc_tag_in;
    for (int c = 0; c < NUM_CHANNELS; c++)
      sample_sat_in[c] <= sample_sat[c];
    sample_tag_in   <= sample_tag;
    sample_sat_pipe <= sample_sat_in;
    sample_tag_pipe <= sample_tag_in;
    result_in       <= result;
    result_tag_in   <= result_tag;
    result_pipe     <= result_in;
    result_tag_pipe <= result_tag_in;
  end

  // crossing count
  logic [15:0] xcount;
  logic        l1a_seen;

  always_ff @(posedge clk) begin
    if (rst_accept) begin
      xcount   <= '0;
      l1a_seen <= 1'b0;
    end else if (tm_in.first) begin
      xcount   <= xcount + 16'd1;
      l1a_seen <= 1'b0;
    end else if (tm_in.l1a) begin
      l1a_seen <= 1'b1;
    end
  end

  // crossings with valid data since the last gap, counted on the tags as the buffer takes them
  logic [10:0] fresh;
  logic        data_ready = 1'b0;
  logic        tags_valid;

  always_ff @(posedge clk)
    if (slot_top == 2'd0)
      tags_valid <= adc_tag_pipe.valid && result_tag_pipe.valid;

  always_ff @(posedge clk) begin
    if (rst_accept)
      fresh <= '0;
    else if (tm_in.first) begin
      if (!tags_valid)
        fresh <= '0;
      else if (fresh != 11'h7FF)
        fresh <= fresh + 11'd1;
    end
  end

  always_ff @(posedge clk)
    data_ready <= !rst_accept && fresh >= hold_rows;

  // accept pipeline
  logic        acc_a, acc_b, acc_c, acc_d;
  logic [11:0] acc_a_bcid, acc_b_bcid;
  logic [31:0] acc_a_orbit, acc_a_orbit_before, acc_b_orbit;
  logic [9:0]  acc_a_xnum, acc_b_xnum;
  logic [15:0] acc_a_xcount, acc_b_deadline;
  logic [12:0] bcid_back;
  logic [11:0] bcid_wrapped;

  // the accepted crossing lies the accept latency and the crossings of the accept input
  // before the crossing in which tm.l1a is seen; both outcomes of the borrow are formed
  // side by side
  assign bcid_back    = {1'b0, acc_a_bcid} - {2'b0, back};
  assign bcid_wrapped = acc_a_bcid + back_wrap;

  always_ff @(posedge clk) begin
    acc_a <= !rst_accept && tm_in.first && (tm_in.l1a || l1a_seen);
    acc_b <= !rst_accept && acc_a;
    acc_c <= !rst_accept && acc_b;
    acc_d <= !rst_accept && acc_c;
    if (tm_in.first) begin
      acc_a_bcid   <= tm_in.bcid;
      acc_a_orbit  <= tm_in.orbit;
      acc_a_orbit_before <= tm_in.orbit - 32'd1;
      acc_a_xnum   <= tm_in.xnum;
      acc_a_xcount <= xcount;
    end
    acc_b_bcid     <= bcid_back[12] ? bcid_wrapped : bcid_back[11:0];
    acc_b_orbit    <= bcid_back[12] ? acc_a_orbit_before : acc_a_orbit;
    acc_b_xnum     <= acc_a_xnum - back[9:0];
    acc_b_deadline <= acc_a_xcount + deadline_add;
  end

  // queues
  logic                run;
  logic                path_rst = 1'b1;
  logic [PTR_BITS-1:0] free_words, used_words;

  logic        main_push, main_pop, main_valid, main_full;
  logic [4:0]  main_count;
  logic [117:0] main_head;
  logic        side_push, side_pop, side_valid, side_full, side_space;
  logic [3:0]  side_count;
  logic [91:0] side_head;

  logic [31:0] event_count;
  logic [15:0] lost_count, lost_next;
  logic        to_main;
  logic        space_ok;

  assign lost_next = lost_count == 16'hFFFF ? lost_count : lost_count + 16'd1;

  // The free-space count takes a reservation two cycles after its push, and place_ok sees
  // the count two cycles later still, so a push in the last three cycles is not in it yet.
  // Such a push must find room for a second event. The extra 8 words cover one lost record.
  logic space_one, space_two, push_q1, push_q2;

  always_ff @(posedge clk) begin
    space_one <= free_words >= PTR_BITS'(EVENT_WORDS + HEADER_WORDS);
    space_two <= free_words >= PTR_BITS'(2 * EVENT_WORDS + HEADER_WORDS);
    push_q1   <= main_push;
    push_q2   <= push_q1;
  end

  assign space_ok = main_push || push_q1 || push_q2 ? space_two : space_one;

  // placement conditions are registered, run is taken directly so that nothing is
  // pushed into a queue that is being flushed
  logic place_ok;

  always_ff @(posedge clk)
    place_ok <= data_ready && !main_full && space_ok;

  // the accept queue leaves its reset a cycle after run rises, and an accept in that
  // cycle becomes a lost record, because a push would reserve space and leave no entry
  assign to_main   = run && !path_rst && place_ok;
  assign main_push = acc_b && to_main;
  assign side_push = acc_b && !to_main && !side_full;
  // builder and accept queue leave reset a cycle after the derandomizer
  always_ff @(posedge clk)
    path_rst <= rst_accept || !run;

  readout_queue #(.WIDTH(118), .DEPTH(MAIN_DEPTH)) u_main_queue (
    .clk       (clk),
    .rst       (path_rst),
    .push      (main_push),
    .push_data ({event_count, acc_b_bcid, acc_b_orbit, acc_b_xnum, acc_b_deadline, lost_count}),
    .pop       (main_pop),
    .head      (main_head),
    .nonempty  (main_valid),
    .full      (main_full),
    .count_now (main_count)
  );

  readout_queue #(.WIDTH(92), .DEPTH(SIDE_DEPTH)) u_side_queue (
    .clk       (clk),
    .rst       (rst_accept),
    .push      (side_push),
    .push_data ({event_count, acc_b_bcid, acc_b_orbit, lost_next}),
    .pop       (side_pop),
    .head      (side_head),
    .nonempty  (side_valid),
    .full      (side_full),
    .count_now (side_count)
  );

  // a header-only record never takes space in the three cycles from an accept decision,
  // which is how long the reservation of the accept takes to reach side_room
  logic side_room;

  always_ff @(posedge clk)
    side_room <= free_words >= PTR_BITS'(HEADER_WORDS);

  assign side_space = side_room && !acc_b && !acc_c && !acc_d;

  // latency buffer
  logic                       build_req, build_grant, build_next, build_valid;
  logic [9:0]                 build_addr;
  logic [NUM_CHANNELS*16-1:0] build_row;
  logic [11:0]                build_sample_stamp;
  logic [9:0]                 build_flag_stamp;
  logic                       capture_req, capture_grant, capture_valid;
  logic [9:0]                 capture_addr;
  logic [4:0]                 capture_crystal;
  logic [15:0]                capture_word;
  logic [11:0]                capture_sample_stamp;
  logic [9:0]                 capture_flag_stamp;
  logic [NUM_CHANNELS-1:0]    result_sat;
  crystal_result_t            result_q [NUM_CHANNELS];
  xtag_t                      result_tag_q;

  readout_latency_buffer u_latency_buffer (
    .clk                  (clk),
    .slot                 (slot_buffer),
    .adc_code             (adc_code_pipe),
    .adc_tag              (adc_tag_pipe),
    .sample_sat           (sample_sat_pipe),
    .sample_tag           (sample_tag_pipe),
    .result               (result_pipe),
    .result_tag           (result_tag_pipe),
    .result_q             (result_q),
    .result_tag_q         (result_tag_q),
    .result_sat           (result_sat),
    .build_req            (build_req),
    .build_addr           (build_addr),
    .build_grant          (build_grant),
    .build_next           (build_next),
    .build_valid          (build_valid),
    .build_row            (build_row),
    .build_sample_stamp   (build_sample_stamp),
    .build_flag_stamp     (build_flag_stamp),
    .capture_req          (capture_req),
    .capture_addr         (capture_addr),
    .capture_crystal      (capture_crystal),
    .capture_grant        (capture_grant),
    .capture_valid        (capture_valid),
    .capture_word         (capture_word),
    .capture_sample_stamp (capture_sample_stamp),
    .capture_flag_stamp   (capture_flag_stamp)
  );

  // event builder
  logic                 wr_en, commit, too_old, holds_main;
  logic [ADDR_BITS-1:0] wr_addr;
  logic [15:0]          wr_data;
  logic [7:0]           commit_length, commit_unused;
  logic [8:0]           reserve, unreserve;
  logic                 eth_flush;
  logic [31:0]          sent_count, truncated_count;

  readout_builder #(
    .WINDOW    (WINDOW),
    .PRE       (PRE),
    .CAPACITY  (CAPACITY),
    .ADDR_BITS (ADDR_BITS)
  ) u_builder (
    .clk              (clk),
    .rst              (path_rst),
    .xcount           (xcount),
    .main_valid       (main_valid),
    .main_event       (main_head[117:86]),
    .main_bcid        (main_head[85:74]),
    .main_orbit       (main_head[73:42]),
    .main_xnum        (main_head[41:32]),
    .main_deadline    (main_head[31:16]),
    .main_lost        (main_head[15:0]),
    .main_pop         (main_pop),
    .side_valid       (side_valid),
    .side_event       (side_head[91:60]),
    .side_bcid        (side_head[59:48]),
    .side_orbit       (side_head[47:16]),
    .side_lost        (side_head[15:0]),
    .side_space       (side_space),
    .side_pop         (side_pop),
    .row_req          (build_req),
    .row_addr         (build_addr),
    .row_grant        (build_grant),
    .row_next         (build_next),
    .row_valid        (build_valid),
    .row_data         (build_row),
    .row_sample_stamp (build_sample_stamp),
    .row_flag_stamp   (build_flag_stamp),
    .wr_en            (wr_en),
    .wr_addr          (wr_addr),
    .wr_data          (wr_data),
    .commit           (commit),
    .commit_length    (commit_length),
    .commit_unused    (commit_unused),
    .too_old          (too_old),
    .holds_main       (holds_main)
  );

  assign reserve   = (main_push ? 9'(EVENT_WORDS) : 9'd0) + (side_pop ? 9'(HEADER_WORDS) : 9'd0);
  assign unreserve = commit ? {1'b0, commit_unused} : 9'd0;

  // derandomizer
  readout_derandomizer #(.BANKS(DERAND_BANKS)) u_derandomizer (
    .clk             (clk),
    .rst             (rst_derand),
    .wr_en           (wr_en),
    .wr_addr         (wr_addr),
    .wr_data         (wr_data),
    .commit          (commit),
    .commit_length   (commit_length),
    .reserve         (reserve),
    .unreserve       (unreserve),
    .run             (run),
    .eth_flush       (eth_flush),
    .free_words      (free_words),
    .used_words      (used_words),
    .sent_count      (sent_count),
    .truncated_count (truncated_count),
    .clk_eth         (clk_eth),
    .rst_eth         (rst_eth),
    .ro_data         (ro_data),
    .ro_valid        (ro_valid),
    .ro_last         (ro_last),
    .ro_ready        (ro_ready)
  );

  // capture
  logic [6:0]  capture_count;
  logic        capture_armed, capture_full;
  logic [31:0] capture_missed;
  logic [8:0]  capture_mem_addr;
  logic [31:0] capture_mem_data;

  readout_capture #(.WINDOW(WINDOW), .PRE(PRE)) u_capture (
    .clk           (clk),
    .slot          (slot_capture),
    .xcount        (xcount),
    .tm_bcid       (tm_in.bcid),
    .tm_orbit      (tm_in.orbit),
    .result        (result_q),
    .result_tag    (result_tag_q),
    .result_sat    (result_sat),
    .mask          (capture_mask),
    .arm           (capture_arm),
    .restart       (capture_restart),
    .record_count  (capture_count),
    .record_armed  (capture_armed),
    .record_full   (capture_full),
    .record_missed (capture_missed),
    .req           (capture_req),
    .addr          (capture_addr),
    .crystal       (capture_crystal),
    .grant         (capture_grant),
    .valid         (capture_valid),
    .word          (capture_word),
    .sample_stamp  (capture_sample_stamp),
    .flag_stamp    (capture_flag_stamp),
    .mem_read      (reg_req.req),
    .mem_addr      (capture_mem_addr),
    .mem_data      (capture_mem_data)
  );

  // counters and busy
  logic [31:0] lost_total, dropped, too_old_count, records, flushed;
  logic [5:0]  flush_add;
  logic        flush_q;
  logic [4:0]  flush_count_q;
  logic        flush_push_q, flush_holds_q;
  logic [PTR_BITS-1:0] held, peak;
  logic space_busy, busy_q;

  always_ff @(posedge clk)
    held <= PTR_BITS'(CAPACITY) - free_words;

  always_ff @(posedge clk) begin
    flush_count_q <= main_count;
    flush_push_q  <= main_push;
    flush_holds_q <= holds_main;
  end

  always_ff @(posedge clk) begin
    if (rst_accept) begin
      event_count   <= '0;
      lost_count    <= '0;
      lost_total    <= '0;
      dropped       <= '0;
      too_old_count <= '0;
      records       <= '0;
      flushed       <= '0;
      flush_add     <= '0;
      flush_q       <= 1'b0;
      peak          <= '0;
      space_busy    <= 1'b0;
      busy_q        <= 1'b1;
    end else begin
      if (acc_b) begin
        event_count <= event_count + 32'd1;
        if (!to_main) begin
          lost_count <= lost_next;
          lost_total <= lost_total + 32'd1;
          if (side_full)
            dropped <= dropped + 32'd1;
        end
      end
      // a commit in the cycle after a flush has started is not counted, the flush
      // already counted its accept
      if (too_old && run)
        too_old_count <= too_old_count + 32'd1;
      if (commit && run)
        records <= records + 32'd1;
      // the flush terms are registered before their sum, which is counted two cycles later
      flush_q   <= eth_flush;
      flush_add <= flush_q ? 6'(flush_count_q) + 6'(flush_push_q) + 6'(flush_holds_q) : 6'd0;
      flushed   <= flushed + 32'(flush_add);
      if (held > peak)
        peak <= held;

      if (free_words < busy_on)
        space_busy <= 1'b1;
      else if (free_words >= busy_off)
        space_busy <= 1'b0;

      busy_q <= space_busy || !data_ready || !run;
    end
  end

  // busy rises with rst, which is asserted asynchronously, so that it is high in the
  // crossing in which the reset starts; the flip-flop holds it from the second edge on,
  // because rst through logic could leave it metastable at the first
  logic busy_hold = 1'b1;

  always_ff @(posedge clk)
    busy_hold <= (rst && rst_accept) || busy_q;

  assign busy = rst || busy_hold;

  // register slave, answers three cycles after the request
  logic        req_q = 1'b0, req_q2 = 1'b0, we_q, window_q;
  logic [13:0] index_q;
  logic [31:0] wdata_q;
  logic [31:0] read_value, window_data;
  logic        read_only, known;

  assign capture_mem_addr = reg_req.addr[10:2];

  always_ff @(posedge clk) begin
    req_q       <= reg_req.req && !rst_regs;
    req_q2      <= req_q && !rst_regs;
    if (reg_req.req) begin
      we_q     <= reg_req.we;
      index_q  <= reg_req.addr[15:2];
      wdata_q  <= reg_req.wdata;
      window_q <= reg_req.addr[15:11] == 5'b00010;
    end
  end

  // the capture memory registers the word in its blocks
  assign window_data = capture_mem_data;

  // register values, selected in two steps: eight by index_q[2:0], then the group
  localparam int NUM_REGS = 20;

  logic [31:0] reg_value [NUM_REGS];
  logic [31:0] group_value [3];

  always_comb begin
    reg_value[0]  = 32'(latency);
    reg_value[1]  = 32'(busy_on);
    reg_value[2]  = 32'(busy_off);
    reg_value[3]  = {12'd0, side_count, 3'd0, main_count, 4'd0, !run, !data_ready, space_busy,
                     busy_hold || (rst && rst_regs)};
    reg_value[4]  = 32'(used_words);
    reg_value[5]  = 32'(held);
    reg_value[6]  = 32'(peak);
    reg_value[7]  = {8'd0, 8'(EVENT_WORDS), 16'(CAPACITY)};
    reg_value[8]  = event_count;
    reg_value[9]  = lost_total;
    reg_value[10] = dropped;
    reg_value[11] = too_old_count;
    reg_value[12] = records;
    reg_value[13] = flushed;
    reg_value[14] = sent_count;
    reg_value[15] = truncated_count;
    reg_value[16] = 32'(capture_mask);
    reg_value[17] = 32'(capture_seq);
    reg_value[18] = {22'd0, capture_full, capture_armed, 1'b0, capture_count};
    reg_value[19] = capture_missed;
  end

  always_ff @(posedge clk)
    for (int g = 0; g < 3; g++) begin
      group_value[g] <= '0;
      for (int i = 0; i < 8; i++)
        if (g * 8 + i < NUM_REGS && index_q[2:0] == 3'(i))
          group_value[g] <= reg_value[(g * 8 + i) % NUM_REGS];
    end

  always_comb begin
    known      = window_q || index_q < 14'(NUM_REGS);
    read_only  = !(index_q == 14'h000 || index_q == 14'h001 || index_q == 14'h002
                   || index_q == 14'h010 || index_q == 14'h011) || window_q;
    read_value = window_q ? window_data
               : index_q[4:3] == 2'd0 ? group_value[0]
               : index_q[4:3] == 2'd1 ? group_value[1] : group_value[2];
  end

  // writes are decoded and clamped in the cycle before they take effect
  logic [4:0] write_q = '0;

  // the capture restarts on rst and on an arm, from one register that is set in the cycle of
  // the arm strobe, so that its state and sample enables start from it
  always_ff @(posedge clk) capture_restart <= (rst && rst_regs) || (!rst_regs && write_q[4]);

  logic [9:0] latency_write;
  logic       decode_error;

  always_ff @(posedge clk) begin
    write_q[0]   <= req_q && we_q && !window_q && index_q == 14'h000;
    write_q[1]   <= req_q && we_q && !window_q && index_q == 14'h001;
    write_q[2]   <= req_q && we_q && !window_q && index_q == 14'h002;
    write_q[3]   <= req_q && we_q && !window_q && index_q == 14'h010;
    write_q[4]   <= req_q && we_q && !window_q && index_q == 14'h011 && wdata_q[7:0] != capture_seq;
    decode_error <= !known || (we_q && read_only);
    if (wdata_q < 32'(LATENCY_MIN))
      latency_write <= 10'(LATENCY_MIN);
    else if (wdata_q > 32'(LATENCY_MAX))
      latency_write <= 10'(LATENCY_MAX);
    else
      latency_write <= wdata_q[9:0];
  end

  always_ff @(posedge clk) begin
    capture_arm <= 1'b0;
    reg_rsp     <= '0;

    if (req_q2) begin
      reg_rsp.ack    <= 1'b1;
      reg_rsp.rdata  <= read_value;
      reg_rsp.status <= decode_error ? REG_DECODE : REG_OK;
    end

    if (!rst_regs) begin
      if (write_q[0]) begin
        latency      <= latency_write;
        back         <= 11'(latency_write) + 11'(ACCEPT_DELAY);
        back_wrap    <= 12'(CROSSINGS_PER_ORBIT - ACCEPT_DELAY) - 12'(latency_write);
        deadline_add <= 16'(LATENCY_BUFFER_DEPTH - PRE - READ_SPAN - ACCEPT_DELAY) - 16'(latency_write);
        hold_rows    <= 11'(latency_write) + 11'(ACCEPT_DELAY + WINDOW);
      end
      if (write_q[1])
        busy_on <= wdata_q[PTR_BITS-1:0];
      if (write_q[2])
        busy_off <= wdata_q[PTR_BITS-1:0];
      if (write_q[3])
        capture_mask <= wdata_q[2:0];
      if (write_q[4]) begin
        capture_seq <= wdata_q[7:0];
        capture_arm <= 1'b1;
      end
    end
  end

endmodule
