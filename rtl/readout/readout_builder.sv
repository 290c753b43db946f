module readout_builder
  import awash_pkg::*;
#(
  parameter int WINDOW    = READOUT_WINDOW,
  parameter int PRE       = READOUT_PRE,
  parameter int CAPACITY  = 15360,
  parameter int ADDR_BITS = 14
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic [15:0]                 xcount,

  input  logic                        main_valid,
  input  logic [31:0]                 main_event,
  input  logic [11:0]                 main_bcid,
  input  logic [31:0]                 main_orbit,
  input  logic [9:0]                  main_xnum,
  input  logic [15:0]                 main_deadline,
  input  logic [15:0]                 main_lost,
  output logic                        main_pop,

  input  logic                        side_valid,
  input  logic [31:0]                 side_event,
  input  logic [11:0]                 side_bcid,
  input  logic [31:0]                 side_orbit,
  input  logic [15:0]                 side_lost,
  input  logic                        side_space,
  output logic                        side_pop,

  output logic                        row_req,
  output logic [9:0]                  row_addr,
  input  logic                        row_grant,
  input  logic                        row_next,
  input  logic                        row_valid,
  input  logic [NUM_CHANNELS*16-1:0]  row_data,
  input  logic [11:0]                 row_sample_stamp,
  input  logic [9:0]                  row_flag_stamp,

  output logic                        wr_en,
  output logic [ADDR_BITS-1:0]        wr_addr,
  output logic [15:0]                 wr_data,
  output logic                        commit,
  output logic [7:0]                  commit_length,
  output logic [7:0]                  commit_unused,
  output logic                        too_old,
  output logic                        holds_main
);

  localparam int EVENT_WORDS  = 8 + NUM_CHANNELS * WINDOW;
  localparam int HEADER_WORDS = 8;
  localparam logic [7:0] VERSION = 8'd1;

  typedef enum logic [2:0] {IDLE, CHECK, ROWS, HEADER, COMMIT} state_t;

  state_t state;
  logic   is_main, old, stale;

  logic [31:0] ev_event;
  logic [11:0] ev_bcid;
  logic [31:0] ev_orbit;
  logic [9:0]  ev_xnum;
  logic [15:0] ev_deadline;
  logic [15:0] ev_lost;

  logic [ADDR_BITS-1:0] base, row_start, word_addr;
  logic [3:0]           rows_issued, rows_loaded;
  logic                 in_rows, rows_left, word_late;
  logic                 row_checked, stamp_miss;
  logic [21:0]          stamp_diff;
  logic                 read_pending;
  logic [4:0]           word_index;
  logic [11:0]          expect_bcid;
  logic [3:0]           header_index;
  logic [15:0]          header_q;
  logic [ADDR_BITS-1:0] header_addr;
  logic [7:0]           length;
  logic [15:0]          age;
  logic                 unused_age;

  // sum and wrapped sum side by side, to keep one carry chain deep
  function automatic logic [ADDR_BITS-1:0] wrap_add(input logic [ADDR_BITS-1:0] a, input logic [7:0] b);
    logic [ADDR_BITS-1:0] sum;
    logic [ADDR_BITS+1:0] wrapped;
    sum     = a + ADDR_BITS'(b);
    wrapped = {2'b0, a} + (ADDR_BITS+2)'(b) - (ADDR_BITS+2)'(CAPACITY);
    return wrapped[ADDR_BITS+1] ? sum : wrapped[ADDR_BITS-1:0];
  endfunction

  assign age        = xcount - ev_deadline;
  assign unused_age = &{1'b0, age[14:0]};
  assign length     = (is_main && !old && !stale) ? 8'(EVENT_WORDS) : 8'(HEADER_WORDS);
  assign holds_main = state != IDLE && is_main;

  assign main_pop = state == IDLE && !rst && main_valid;
  assign side_pop = state == IDLE && !rst && !main_valid && side_valid && side_space;

  // the next read may start once the row register is free two cycles later
  assign row_req  = in_rows && rows_left && !read_pending && !row_valid && word_late;

  // Word of the current row, selected one-hot in two registered steps: five crystals per
  // group next to their part of the row register, then the four groups. The row register
  // spreads with the block rams, and a single step needed a long route.
  localparam int GROUPS = 4;
  localparam int GROUP_SIZE = NUM_CHANNELS / GROUPS;

  logic [15:0] group_word [GROUPS];
  logic [15:0] row_word;

  // Every group runs its own select rings, one for the code bits and one for the flag
  // bits, which come from other blocks. A ring is as long as the crystals up to the end of
  // its group, so only row_next crosses to the groups.
  for (genvar g = 0; g < GROUPS; g++) begin : g_select
    localparam int LENGTH = (g + 1) * GROUP_SIZE;

    logic [LENGTH-1:0] code_select, flag_select;

    (* keep *) always_ff @(posedge clk) code_select <= row_next ? LENGTH'(1) : code_select << 1;
    (* keep *) always_ff @(posedge clk) flag_select <= row_next ? LENGTH'(1) : flag_select << 1;

    always_ff @(posedge clk) begin
      group_word[g] <= '0;
      for (int i = 0; i < GROUP_SIZE; i++) begin
        if (code_select[g * GROUP_SIZE + i])
          group_word[g][11:0] <= row_data[(g * GROUP_SIZE + i) * 16 +: 12];
        if (flag_select[g * GROUP_SIZE + i])
          group_word[g][15:12] <= row_data[(g * GROUP_SIZE + i) * 16 + 12 +: 4];
      end
    end
  end

  always_comb begin
    row_word = '0;
    for (int g = 0; g < GROUPS; g++)
      row_word |= group_word[g];
  end

  // writes and commit leave through one more register, where the row words join
  logic                 stage_en = 1'b0, stage_row, stage_commit, stage_too_old;
  logic [ADDR_BITS-1:0] stage_addr;
  logic [15:0]          stage_data;
  logic [7:0]           stage_length, stage_unused;

  initial wr_en = 1'b0;

  always_ff @(posedge clk) begin
    wr_en         <= stage_en;
    wr_addr       <= stage_addr;
    wr_data       <= stage_row ? row_word : stage_data;
    commit        <= stage_commit;
    commit_length <= stage_length;
    commit_unused <= stage_unused;
    too_old       <= stage_too_old;
  end

  // header words
  logic [15:0] header_word;

  always_comb begin
    case (header_index[2:0])
      3'd0: header_word = {8'd0, length};
      3'd1: header_word = {1'b0, is_main && (old || stale), 1'b0, !is_main, 4'(WINDOW), VERSION};
      3'd2: header_word = ev_event[31:16];
      3'd3: header_word = ev_event[15:0];
      3'd4: header_word = {4'd0, ev_bcid};
      3'd5: header_word = ev_orbit[31:16];
      3'd6: header_word = ev_orbit[15:0];
      default: header_word = ev_lost;
    endcase
  end

  always_ff @(posedge clk) begin
    stage_en      <= 1'b0;
    stage_row     <= 1'b0;
    stage_commit  <= 1'b0;
    stage_too_old <= 1'b0;

    // Row stamp check in two steps, the bitwise difference and then its reduction, because
    // the stamps come from other blocks. in_rows is high exactly in ROWS.
    row_checked <= in_rows && row_valid;
    stamp_diff  <= {row_sample_stamp ^ expect_bcid, row_flag_stamp ^ expect_bcid[11:2]};
    stamp_miss  <= row_checked && stamp_diff != '0;

    if (rst) begin
      in_rows      <= 1'b0;
      state        <= IDLE;
      base         <= '0;
      read_pending <= 1'b0;
      word_index   <= 5'd20;
    end else begin
      case (state)
        IDLE: begin
          is_main <= main_valid;
          old     <= 1'b0;
          stale   <= 1'b0;
          if (main_valid) begin
            ev_event    <= main_event;
            ev_bcid     <= main_bcid;
            ev_orbit    <= main_orbit;
            ev_xnum     <= main_xnum;
            ev_deadline <= main_deadline;
            ev_lost     <= main_lost;
            state       <= CHECK;
          end else if (side_valid && side_space) begin
            ev_event     <= side_event;
            ev_bcid      <= side_bcid;
            ev_orbit     <= side_orbit;
            ev_lost      <= side_lost;
            header_index <= '0;
            state        <= HEADER;
          end
        end

        CHECK: begin
          rows_issued  <= '0;
          rows_loaded  <= '0;
          row_addr     <= ev_xnum - 10'(PRE);
          word_index   <= 5'd20;
          row_start    <= wrap_add(base, 8'(HEADER_WORDS));
          expect_bcid  <= ev_bcid >= 12'(PRE) ? ev_bcid - 12'(PRE)
                                              : ev_bcid + 12'(CROSSINGS_PER_ORBIT - PRE);
          header_index <= '0;
          rows_left    <= 1'b1;
          word_late    <= 1'b1;
          if (!age[15]) begin
            old   <= 1'b1;
            state <= HEADER;
          end else begin
            in_rows <= 1'b1;
            state   <= ROWS;
          end
        end

        ROWS: begin
          if (row_req && row_grant) begin
            read_pending <= 1'b1;
            rows_issued  <= rows_issued + 4'd1;
            rows_left    <= rows_issued != 4'(WINDOW - 1);
            row_addr     <= row_addr + 10'd1;
          end

          // the stamp check of a row lands two cycles after it, long before the header
          if (stamp_miss)
            stale <= 1'b1;

          if (row_valid) begin
            read_pending <= 1'b0;
            rows_loaded  <= rows_loaded + 4'd1;
            expect_bcid <= expect_bcid == 12'(CROSSINGS_PER_ORBIT - 1) ? 12'd0 : expect_bcid + 12'd1;
            stage_en    <= 1'b1;
            stage_row   <= 1'b1;
            stage_addr  <= row_start;
            word_addr   <= wrap_add(row_start, 8'(WINDOW));
            row_start   <= wrap_add(row_start, 8'd1);
            word_index  <= 5'd1;
            word_late   <= 1'b0;
          end else if (word_index != 5'd20) begin
            word_late  <= word_index >= 5'd15;
            stage_en   <= 1'b1;
            stage_row  <= 1'b1;
            stage_addr <= word_addr;
            word_addr  <= wrap_add(word_addr, 8'(WINDOW));
            word_index <= word_index == 5'(NUM_CHANNELS - 1) ? 5'd20 : word_index + 5'd1;
          end else if (rows_loaded == 4'(WINDOW)) begin
            in_rows <= 1'b0;
            state   <= HEADER;
          end
        end

        // each header word is formed a cycle before it is written
        HEADER: begin
          header_q     <= header_word;
          header_addr  <= wrap_add(base, 8'(header_index));
          header_index <= header_index + 4'd1;
          if (header_index != 4'd0) begin
            stage_en   <= 1'b1;
            stage_addr <= header_addr;
            stage_data <= header_q;
          end
          if (header_index == 4'd8)
            state <= COMMIT;
        end

        COMMIT: begin
          stage_commit  <= 1'b1;
          stage_length  <= length;
          stage_unused  <= is_main ? 8'(EVENT_WORDS) - length : 8'd0;
          stage_too_old <= is_main && (old || stale);
          base          <= wrap_add(base, length);
          state         <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end
  end

endmodule
