module readout_latency_buffer
  import awash_pkg::*;
#(
  parameter int HOLD_DEPTH = 32
) (
  input  logic                        clk,
  input  logic [1:0]                  slot,

  input  adc_code_t                   adc_code [NUM_CHANNELS],
  input  xtag_t                       adc_tag,
  input  logic [NUM_CHANNELS-1:0]     sample_sat,
  input  xtag_t                       sample_tag,
  input  crystal_result_t             result [NUM_CHANNELS],
  input  xtag_t                       result_tag,
  output crystal_result_t             result_q [NUM_CHANNELS],
  output xtag_t                       result_tag_q,
  output logic [NUM_CHANNELS-1:0]     result_sat,

  input  logic                        build_req,
  input  logic [9:0]                  build_addr,
  output logic                        build_grant,
  output logic                        build_next,
  output logic                        build_valid,
  output logic [NUM_CHANNELS*16-1:0]  build_row,
  output logic [11:0]                 build_sample_stamp,
  output logic [9:0]                  build_flag_stamp,

  input  logic                        capture_req,
  input  logic [9:0]                  capture_addr,
  input  logic [4:0]                  capture_crystal,
  output logic                        capture_grant,
  output logic                        capture_valid,
  output logic [15:0]                 capture_word,
  output logic [11:0]                 capture_sample_stamp,
  output logic [9:0]                  capture_flag_stamp
);

  localparam int CODE_BITS   = NUM_CHANNELS * ADC_BITS;
  localparam int FLAG_BITS   = NUM_CHANNELS * 4;
  localparam int HOLD_BITS   = $clog2(HOLD_DEPTH);
  localparam logic [9:0] BAD_STAMP = 10'h3FF;

  // sample rows carry the bcid of their crossing, flag rows bcid[11:2]; rows are
  // split into 18-bit columns so that every column is one 1024 x 18 block
  localparam int SAMPLE_WIDTH   = CODE_BITS + 12;
  localparam int FLAG_WIDTH     = FLAG_BITS + 10;
  localparam int SAMPLE_COLUMNS = (SAMPLE_WIDTH + 17) / 18;
  localparam int FLAG_COLUMNS   = (FLAG_WIDTH + 17) / 18;

  // Every bus is taken once per crossing in a fixed slot and written to the row that its
  // tag names, so the cycle in which a bus changes does not matter. A bus holds for three
  // cycles, so a fixed slot sees each of its crossings exactly once.
  localparam logic [1:0] TAKE_SLOT = 2'd0;

  logic unused_set;
  assign unused_set = &{1'b0, adc_tag.set, sample_tag.set, result_tag_q.set};

  // saturation flags wait here for the result of their crossing
  logic [NUM_CHANNELS+11:0] hold [HOLD_DEPTH];
  logic [NUM_CHANNELS+11:0] hold_entry;
  logic                     hold_match;
  logic                     hold_we = 1'b0;
  logic [HOLD_BITS-1:0]     hold_waddr;
  logic [NUM_CHANNELS+11:0] hold_wdata;

  always_ff @(posedge clk) begin
    hold_we    <= slot == TAKE_SLOT && sample_tag.valid;
    hold_waddr <= sample_tag.xnum[HOLD_BITS-1:0];
    hold_wdata <= {sample_tag.bcid, sample_sat};
    if (hold_we)
      hold[hold_waddr] <= hold_wdata;
  end

  // the entry is read into a register together with the result bus, and compared a
  // cycle later
  always_ff @(posedge clk) begin
    hold_entry   <= hold[result_tag.xnum[HOLD_BITS-1:0]];
    result_q     <= result;
    result_tag_q <= result_tag;
  end

  assign hold_match = hold_entry[NUM_CHANNELS +: 12] == result_tag_q.bcid;
  assign result_sat = hold_match ? hold_entry[NUM_CHANNELS-1:0] : '0;

  // write rows
  logic [CODE_BITS-1:0]         code_row;
  logic [FLAG_BITS-1:0]         flag_row;
  logic [SAMPLE_COLUMNS*18-1:0] sample_wdata;
  logic [FLAG_COLUMNS*18-1:0]   flag_wdata;
  logic                         sample_we = 1'b0;
  logic                         flag_we = 1'b0;
  logic [9:0]                   sample_waddr, flag_waddr;

  always_comb
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      code_row[c*ADC_BITS +: ADC_BITS] = adc_code[c];
      flag_row[c*4 +: 4] = {result_sat[c], result_q[c].sel, result_q[c].veto, result_q[c].late};
    end

  always_ff @(posedge clk) begin
    sample_we    <= slot == TAKE_SLOT && adc_tag.valid;
    sample_waddr <= adc_tag.xnum;
    sample_wdata <= (SAMPLE_COLUMNS*18)'({adc_tag.bcid, code_row});
    flag_we      <= slot == TAKE_SLOT && result_tag_q.valid;
    flag_waddr   <= result_tag_q.xnum;
    flag_wdata   <= (FLAG_COLUMNS*18)'({hold_match ? result_tag_q.bcid[11:2] : BAD_STAMP, flag_row});
  end

  // read port, builder in slots 0 and 1, capture in slot 2, decided a cycle ahead
  logic       build_slot = 1'b0;
  logic [9:0] read_addr_sample, read_addr_flag;

  always_ff @(posedge clk)
    build_slot <= slot != 2'd1;

  assign build_grant   = build_req && build_slot;
  assign capture_grant = capture_req && !build_slot;

  // the read address is registered once per memory, near its blocks; the blocks read only
  // on a grant, so an idle port never reads a row that is being written
  logic read_sample, read_flag;

  (* keep *) always_ff @(posedge clk) begin
    read_addr_sample <= build_slot ? build_addr : capture_addr;
    read_sample      <= build_grant || capture_grant;
  end

  (* keep *) always_ff @(posedge clk) begin
    read_addr_flag <= build_slot ? build_addr : capture_addr;
    read_flag      <= build_grant || capture_grant;
  end

  logic [SAMPLE_COLUMNS*18-1:0] sample_rdata;
  logic [FLAG_COLUMNS*18-1:0]   flag_rdata;

  for (genvar i = 0; i < SAMPLE_COLUMNS; i++) begin : g_sample
    readout_ram #(.CHECK(1'b0)) u_ram (
      .write_clk   (clk),
      .write_en    (sample_we),
      .write_addr  (sample_waddr),
      .write_data  (sample_wdata[i*18 +: 18]),
      .read_clk    (clk),
      .read_addr   (read_addr_sample),
      .read_strobe (read_sample),
      .read_enable (1'b1),
      .read_data   (sample_rdata[i*18 +: 18])
    );
  end

  for (genvar i = 0; i < FLAG_COLUMNS; i++) begin : g_flag
    readout_ram #(.CHECK(1'b0)) u_ram (
      .write_clk   (clk),
      .write_en    (flag_we),
      .write_addr  (flag_waddr),
      .write_data  (flag_wdata[i*18 +: 18]),
      .read_clk    (clk),
      .read_addr   (read_addr_flag),
      .read_strobe (read_flag),
      .read_enable (1'b1),
      .read_data   (flag_rdata[i*18 +: 18])
    );
  end

  logic [SAMPLE_WIDTH-1:0] sample_q;
  logic [FLAG_WIDTH-1:0]   flag_q;

  assign sample_q = sample_rdata[SAMPLE_WIDTH-1:0];
  assign flag_q   = flag_rdata[FLAG_WIDTH-1:0];

  // a grant reaches the block outputs three cycles later; the capture picks its crystal
  // from them in two registered steps, groups of five and then the four groups
  localparam int GROUPS = 4;
  localparam int GROUP_SIZE = NUM_CHANNELS / GROUPS;

  logic [2:0]              build_pipe = '0;
  logic [3:0]              capture_pipe = '0;
  logic [NUM_CHANNELS-1:0] code_select, flag_select;
  logic [15:0]             group_pick [GROUPS];
  logic [15:0]             capture_pick;
  logic [11:0]             capture_sample_stamp_q;
  logic [9:0]              capture_flag_stamp_q;

  always_ff @(posedge clk) begin
    build_pipe   <= {build_pipe[1:0], build_grant};
    capture_pipe <= {capture_pipe[2:0], capture_grant};
  end

  // A capture read that meets the write of its row at the same edge is undefined in the
  // blocks, so its flag stamp is replaced by BAD_STAMP, which makes the capture mark the
  // record stale.
  logic [1:0] collide_pipe = '0;

  always_ff @(posedge clk)
    collide_pipe <= {collide_pipe[0], capture_pipe[0] && ((sample_we && read_addr_sample == sample_waddr)
                                                          || (flag_we && read_addr_flag == flag_waddr))};

  (* keep *) always_ff @(posedge clk)
    if (capture_grant)
      for (int c = 0; c < NUM_CHANNELS; c++)
        code_select[c] <= capture_crystal == 5'(c);

  (* keep *) always_ff @(posedge clk)
    if (capture_grant)
      for (int c = 0; c < NUM_CHANNELS; c++)
        flag_select[c] <= capture_crystal == 5'(c);

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      group_pick[g] <= '0;
      for (int i = 0; i < GROUP_SIZE; i++) begin
        if (code_select[g * GROUP_SIZE + i])
          group_pick[g][11:0] <= sample_q[(g * GROUP_SIZE + i) * ADC_BITS +: ADC_BITS];
        if (flag_select[g * GROUP_SIZE + i])
          group_pick[g][15:12] <= flag_q[(g * GROUP_SIZE + i) * 4 +: 4];
      end
    end
    if (capture_pipe[2]) begin
      capture_sample_stamp_q <= sample_q[CODE_BITS +: 12];
      capture_flag_stamp_q   <= collide_pipe[1] ? BAD_STAMP : flag_q[FLAG_BITS +: 10];
    end
  end

  assign build_next = build_pipe[2];

  always_comb begin
    capture_pick = '0;
    for (int g = 0; g < GROUPS; g++)
      capture_pick |= group_pick[g];
  end

  always_ff @(posedge clk) begin
    build_valid <= build_pipe[2];
    if (build_pipe[2]) begin
      for (int c = 0; c < NUM_CHANNELS; c++)
        build_row[c*16 +: 16] <= {flag_q[c*4 +: 4], sample_q[c*ADC_BITS +: ADC_BITS]};
      build_sample_stamp <= sample_q[CODE_BITS +: 12];
      build_flag_stamp   <= flag_q[FLAG_BITS +: 10];
    end

    capture_valid <= capture_pipe[3];
    if (capture_pipe[3]) begin
      capture_word         <= capture_pick;
      capture_sample_stamp <= capture_sample_stamp_q;
      capture_flag_stamp   <= capture_flag_stamp_q;
    end
  end

`ifndef SYNTHESIS
  // both memories are checked here rather than in readout_ram, so that a capture read
  // replaced by BAD_STAMP counts as discarded
  bram_check #(.ADDR_BITS(10), .USE_DELAY(1)) u_sample_check (
    .write_clk (clk), .write_en (sample_we), .write_addr (sample_waddr),
    .read_clk  (clk), .read_en  (read_sample), .read_addr (read_addr_sample),
    .used      (!collide_pipe[0])
  );

  bram_check #(.ADDR_BITS(10), .USE_DELAY(1)) u_flag_check (
    .write_clk (clk), .write_en (flag_we), .write_addr (flag_waddr),
    .read_clk  (clk), .read_en  (read_flag), .read_addr (read_addr_flag),
    .used      (!collide_pipe[0])
  );
`endif

endmodule
