module pedestal_baseline
  import awash_pkg::*;
  import awash_defaults_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  proc_timing_t tm,
  input  param_ctl_t   param_ctl,
  output logic         copy_done,

  input  adc_code_t    adc_code [NUM_CHANNELS],
  input  xtag_t        adc_tag,

  output sample_t      sample [NUM_CHANNELS],
  output logic         sample_sat [NUM_CHANNELS],
  output xtag_t        sample_tag,

  input  reg_req_t     reg_req,
  output reg_rsp_t     reg_rsp
);

  localparam int TABLE_DEPTH = 4096;
  localparam logic [11:0] LAST_BCID = 12'(CROSSINGS_PER_ORBIT - 1);
  // One group of five channels per block RAM row. The flow places the 20 tables of a group side
  // by side in the left part of its row (flow/sites.py), so that group nets stay in one row.
  localparam int GROUP_SIZE = 5;
  localparam int GROUPS = NUM_CHANNELS / GROUP_SIZE;

  // parameter sets, two banks each
  logic [11:0] pedestal [2][NUM_CHANNELS];
  logic [11:0] sat_code [2];
  logic [3:0]  shift    [2];
  logic [11:0] sat_code_group [GROUPS][2];

  initial begin
    for (int b = 0; b < 2; b++) begin
      for (int c = 0; c < NUM_CHANNELS; c++) pedestal[b][c] = DEF_PEDESTAL;
      sat_code[b] = DEF_SAT_CODE;
      shift[b]    = 4'(DEF_BASELINE_SHIFT);
    end
  end

  // configuration
  logic       learn_enable;
  logic [4:0] table_channel;

  initial begin
    learn_enable  = 1'b1;
    table_channel = '0;
  end

  // input registers
  adc_code_t   code_in [NUM_CHANNELS];
  xtag_t       tag_in;
  logic        set_in [GROUPS];
  logic [1:0]  slot_in;
  logic [11:0] bcid_in;
  logic [31:0] orbit_in;
  logic        locked_in;
  param_ctl_t  param_in = '0;
  reg_req_t    req_in = '0;

  always_ff @(posedge clk) begin
    code_in   <= adc_code;
    tag_in    <= adc_tag;
    slot_in   <= tm.slot;
    bcid_in   <= tm.bcid;
    orbit_in  <= tm.orbit;
    locked_in <= tm.bcid_locked;
    param_in  <= param_ctl;
    req_in    <= reg_req;
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_set_in
    logic set_group;

    (* keep *) always_ff @(posedge clk) set_group <= adc_tag.set;

    assign set_in[g] = set_group;
  end

  // The slot runs through rst, so the marker and the slot rings below need no reset. A ring is
  // one-hot on the current slot of tm and is reloaded at every crossing from the marker.
  logic slot_mark;

  always_ff @(posedge clk) slot_mark <= slot_in == 2'd0;

  logic [2:0] ring_control;
  logic [2:0] ring [GROUPS];

  (* keep *) always_ff @(posedge clk) ring_control <= slot_mark ? 3'b001 : {ring_control[1:0], ring_control[2]};

  for (genvar g = 0; g < GROUPS; g++) begin : g_ring
    logic [2:0] ring_group;

    (* keep *) always_ff @(posedge clk) ring_group <= slot_mark ? 3'b001 : {ring_group[1:0], ring_group[2]};

    assign ring[g] = ring_group;
  end

  // The channels and the update units have rings of their own, so that no ring net runs along
  // a whole block RAM row.
  logic [2:0] channel_ring [NUM_CHANNELS];

  for (genvar ch = 0; ch < NUM_CHANNELS; ch++) begin : g_channel_ring
    logic [2:0] ring_channel;

    (* keep *) always_ff @(posedge clk) ring_channel <= slot_mark ? 3'b001 : {ring_channel[1:0], ring_channel[2]};

    assign channel_ring[ch] = ring_channel;
  end

  logic slot0, slot2;
  assign slot0 = ring_control[0];
  assign slot2 = ring_control[2];

  // One reset stage inside the unit. It powers up asserted, as the synchronizer before it does,
  // so that no table write can fire in the first cycle after configuration.
  logic rst_q = 1'b1;

  always_ff @(posedge clk) rst_q <= rst;

  // baseline clear sweep
  logic        clearing;
  logic [11:0] clear_addr;
  logic        clear_request;

  initial begin
    clearing   = 1'b0;
    clear_addr = '0;
  end

  always_ff @(posedge clk) begin
    if (clear_request) begin
      clearing   <= 1'b1;
      clear_addr <= '0;
    end else if (clearing) begin
      clear_addr <= clear_addr + 12'd1;
      if (clear_addr == LAST_BCID) clearing <= 1'b0;
    end
  end

  // the clear writes two cycles behind its counter, when the unit results have been forced to zero
  logic clear_hold;

  initial clear_hold = 1'b0;

  always_ff @(posedge clk) clear_hold <= clearing;

  logic learning;
  assign learning = learn_enable && locked_in && tag_in.valid && !clearing;

  // crossing pipeline: tag_in holds crossing T from slot 1 of T, tag_wait through T + 1, and the
  // sample of T is written at the end of slot 2 of T + 1
  xtag_t tag_wait;
  logic  learn_wait;

  always_ff @(posedge clk) begin
    if (slot2) tag_wait <= tag_in;
    if (rst_q) begin
      tag_wait.valid <= 1'b0;
      sample_tag.valid <= 1'b0;
    end else if (slot2) begin
      tag_wait.valid   <= tag_in.valid;
      sample_tag.valid <= tag_wait.valid;
    end
    if (slot2) begin
      sample_tag.set  <= tag_wait.set;
      sample_tag.bcid <= tag_wait.bcid;
      sample_tag.xnum <= tag_wait.xnum;
    end
  end

  // table read port shared with register reads, which use the cycles outside slot 2
  logic [11:0] table_read_addr;

  // table updates run in two shared units per group. Unit 0 serves the first three channels of
  // its group in slots 0, 1 and 2 of the crossing after the sample, unit 1 the last two in slots 0
  // and 1. A unit takes four stages, so a channel served in slot s is written in slot s of the
  // crossing after that.
  localparam int UNITS_PER_GROUP = 2;
  localparam int UNITS = GROUPS * UNITS_PER_GROUP;

  logic [11:0] write_addr1, write_addr2;
  logic        write_learn1, write_learn2;
  logic [3:0]  write_shift1;

  always_ff @(posedge clk) begin
    if (slot2) begin
      write_addr1  <= tag_wait.bcid;
      write_shift1 <= shift[tag_wait.set];
      write_addr2  <= write_addr1;
    end
    if (rst_q) begin
      learn_wait   <= 1'b0;
      write_learn1 <= 1'b0;
      write_learn2 <= 1'b0;
    end else if (slot2) begin
      learn_wait   <= learning;
      write_learn1 <= learn_wait;
      write_learn2 <= write_learn1;
    end
  end

  logic signed [17:0] table_rdata_q [NUM_CHANNELS];
  logic signed [17:0] table_pipe    [NUM_CHANNELS];
  logic signed [12:0] ap_hold   [NUM_CHANNELS];
  logic signed [17:0] base_hold [NUM_CHANNELS];
  logic signed [17:0] unit_result [UNITS];
  logic               table_we_all [NUM_CHANNELS];
  logic               table_zero [GROUPS];
  logic               table_same [GROUPS];

  for (genvar u = 0; u < UNITS; u++) begin : g_unit
    localparam int GROUP = u / UNITS_PER_GROUP;
    localparam int FIRST = GROUP * GROUP_SIZE + (u % UNITS_PER_GROUP) * 3;
    localparam bit HAS_THIRD = (u % UNITS_PER_GROUP) * 3 + 2 < GROUP_SIZE;

    logic [2:0]         ring_unit;
    logic signed [12:0] ap_pick;
    logic signed [17:0] base_pick;
    logic signed [23:0] diff_q;
    logic signed [17:0] base_q1, base_q2;
    logic signed [23:0] step_q;
    logic [3:0]         step_shift;
    logic signed [24:0] updated;
    logic signed [17:0] result;

    always_comb begin
      ap_pick   = ap_hold[FIRST];
      base_pick = base_hold[FIRST];
      if (ring_unit[1]) begin
        ap_pick   = ap_hold[FIRST + 1];
        base_pick = base_hold[FIRST + 1];
      end else if (ring_unit[2] && HAS_THIRD) begin
        ap_pick   = ap_hold[(FIRST + 2) % NUM_CHANNELS];
        base_pick = base_hold[(FIRST + 2) % NUM_CHANNELS];
      end
    end

    (* keep *) always_ff @(posedge clk) ring_unit <= slot_mark ? 3'b001 : {ring_unit[1:0], ring_unit[2]};

    // write_shift1 one cycle late is the shift of the crossing picked in the previous slot, also
    // for group 2 in slot 0 after write_shift1 has moved on. One copy per unit keeps it local.
    (* keep *) always_ff @(posedge clk) step_shift <= write_shift1;

    always_ff @(posedge clk) begin
      diff_q  <= (24'(ap_pick) <<< 10) - 24'(base_pick);
      base_q1 <= base_pick;
      step_q  <= diff_q >>> step_shift;
      base_q2 <= base_q1;
    end

    assign updated = 25'(base_q2) + 25'(step_q);

    // saturation from the top bits, which is shorter than two magnitude compares
    always_comb begin
      if (clearing || clear_hold)                  result = '0;
      else if (updated[24:17] == {8{updated[24]}}) result = updated[17:0];
      else if (updated[24])                        result = -18'sd131072;
      else                                         result = 18'sd131071;
    end

    always_ff @(posedge clk) unit_result[u] <= result;
  end

  // Table addresses pass two registers per group, so no address net leaves the block RAM row of
  // its group.
  // The group copies of the crossing are input registers, which keeps the read at two cycles
  // from the first group register. Write addresses are known a crossing ahead and take both
  // stages in the cycles before the write.
  logic [11:0] raddr_group [2*GROUPS];
  logic [11:0] waddr_group [2*GROUPS];

  for (genvar g = 0; g < GROUPS; g++) begin : g_address
    logic [11:0] bcid_copy;
    logic [11:0] read_copy;
    logic [11:0] waddr_copy;

    (* keep *) always_ff @(posedge clk) begin
      bcid_copy  <= adc_tag.bcid;
      read_copy  <= table_read_addr;
      waddr_copy <= clearing ? clear_addr : ring[g][0] ? write_addr2 : write_addr1;
    end

    // second stage, one copy for the blocks of members 0 to 2 and one for those of members 3
    // and 4, so that each copy drives half of the row
    for (genvar h = 0; h < 2; h++) begin : g_half_address
      logic [11:0] raddr_copy, waddr2_copy;

      (* keep *) always_ff @(posedge clk) begin
        raddr_copy  <= ring[g][1] ? bcid_copy : read_copy;
        waddr2_copy <= waddr_copy;
      end

      assign raddr_group[2*g+h] = raddr_copy;
      assign waddr_group[2*g+h] = waddr2_copy;
    end

    // Read and write address of the blocks are equal, compared a stage ahead so that the
    // compare does not load the address nets of the row. A read of the entry that the clear
    // writes at the same edge is undefined in the block, so its word is replaced by the
    // cleared value, zero, in table_pipe.
    logic same_entry, clear_write, clear_hit, clear_zero;

    initial begin
      clear_write = 1'b0;
      clear_hit   = 1'b0;
      clear_zero  = 1'b0;
    end

    always_ff @(posedge clk) begin
      same_entry  <= (ring[g][1] ? bcid_copy : read_copy) == waddr_copy;
      clear_write <= clear_hold;
      clear_hit   <= clear_write && same_entry;
      clear_zero  <= clear_hit;
    end

    assign table_same[g] = same_entry;
    assign table_zero[g] = clear_zero;
  end

  for (genvar ch = 0; ch < NUM_CHANNELS; ch++) begin : g_channel
    localparam int GROUP = ch / GROUP_SIZE;
    localparam int UNIT = GROUP * UNITS_PER_GROUP + (ch % GROUP_SIZE) / 3;
    localparam int WRITE_SLOT = (ch % GROUP_SIZE) % 3;
    localparam int SLOT_BEFORE = (WRITE_SLOT + 2) % 3;

    logic        table_we;
    logic [11:0] table_raddr;
    logic [11:0] table_waddr;

    always_ff @(posedge clk)
      table_we <= clear_hold
               || (!rst_q && channel_ring[ch][SLOT_BEFORE] && (channel_ring[ch][2] ? write_learn1 : write_learn2));

    initial table_we = 1'b0;

    assign table_raddr = raddr_group[2*GROUP + int'(ch % GROUP_SIZE >= 3)];
    assign table_waddr = waddr_group[2*GROUP + int'(ch % GROUP_SIZE >= 3)];
    assign table_we_all[ch] = table_we;

`ifdef SYNTHESIS
    // four DP16KD of 2K x 9, two halves by address bit 11. The output register of the block
    // stands in for table_rdata_q, because yosys never sets it on an inferred memory.
    logic [8:0]  table_dout [2][2];
    logic [1:0]  table_half;

    for (genvar half = 0; half < 2; half++) begin : g_half
      logic table_half_we;
      assign table_half_we = table_we && table_waddr[11] == 1'(half);

      for (genvar lane = 0; lane < 2; lane++) begin : g_lane
        logic [8:0] table_din;
        assign table_din = unit_result[UNIT][9 * lane +: 9];

        DP16KD #(
          .DATA_WIDTH_A (9),
          .DATA_WIDTH_B (9),
          .REGMODE_A    ("OUTREG"),
          .REGMODE_B    ("NOREG"),
          .WRITEMODE_A  ("NORMAL"),
          .WRITEMODE_B  ("NORMAL"),
          .RESETMODE    ("SYNC"),
          .CSDECODE_A   ("0b000"),
          .CSDECODE_B   ("0b000"),
          .GSR          ("DISABLED")
        ) u_table (
          .CLKA (clk), .CEA (1'b1), .OCEA (1'b1), .WEA (1'b0), .RSTA (1'b0),
          .CSA0 (1'b0), .CSA1 (1'b0), .CSA2 (1'b0),
          .ADA0 (1'b0), .ADA1 (1'b0), .ADA2 (1'b0),
          .ADA3 (table_raddr[0]), .ADA4 (table_raddr[1]), .ADA5 (table_raddr[2]),
          .ADA6 (table_raddr[3]), .ADA7 (table_raddr[4]), .ADA8 (table_raddr[5]),
          .ADA9 (table_raddr[6]), .ADA10 (table_raddr[7]), .ADA11 (table_raddr[8]),
          .ADA12 (table_raddr[9]), .ADA13 (table_raddr[10]),
          .DIA0 (1'b0), .DIA1 (1'b0), .DIA2 (1'b0), .DIA3 (1'b0), .DIA4 (1'b0), .DIA5 (1'b0),
          .DIA6 (1'b0), .DIA7 (1'b0), .DIA8 (1'b0), .DIA9 (1'b0), .DIA10 (1'b0), .DIA11 (1'b0),
          .DIA12 (1'b0), .DIA13 (1'b0), .DIA14 (1'b0), .DIA15 (1'b0), .DIA16 (1'b0), .DIA17 (1'b0),
          .DOA0 (table_dout[half][lane][0]), .DOA1 (table_dout[half][lane][1]), .DOA2 (table_dout[half][lane][2]),
          .DOA3 (table_dout[half][lane][3]), .DOA4 (table_dout[half][lane][4]), .DOA5 (table_dout[half][lane][5]),
          .DOA6 (table_dout[half][lane][6]), .DOA7 (table_dout[half][lane][7]), .DOA8 (table_dout[half][lane][8]),
          .DOA9 (), .DOA10 (), .DOA11 (), .DOA12 (), .DOA13 (), .DOA14 (), .DOA15 (), .DOA16 (), .DOA17 (),
          .CLKB (clk), .CEB (1'b1), .OCEB (1'b1), .WEB (table_half_we), .RSTB (1'b0),
          .CSB0 (1'b0), .CSB1 (1'b0), .CSB2 (1'b0),
          .ADB0 (1'b0), .ADB1 (1'b0), .ADB2 (1'b0),
          .ADB3 (table_waddr[0]), .ADB4 (table_waddr[1]), .ADB5 (table_waddr[2]),
          .ADB6 (table_waddr[3]), .ADB7 (table_waddr[4]), .ADB8 (table_waddr[5]),
          .ADB9 (table_waddr[6]), .ADB10 (table_waddr[7]), .ADB11 (table_waddr[8]),
          .ADB12 (table_waddr[9]), .ADB13 (table_waddr[10]),
          .DIB0 (table_din[0]), .DIB1 (table_din[1]), .DIB2 (table_din[2]), .DIB3 (table_din[3]),
          .DIB4 (table_din[4]), .DIB5 (table_din[5]), .DIB6 (table_din[6]), .DIB7 (table_din[7]),
          .DIB8 (table_din[8]), .DIB9 (1'b0), .DIB10 (1'b0), .DIB11 (1'b0), .DIB12 (1'b0), .DIB13 (1'b0),
          .DIB14 (1'b0), .DIB15 (1'b0), .DIB16 (1'b0), .DIB17 (1'b0),
          .DOB0 (), .DOB1 (), .DOB2 (), .DOB3 (), .DOB4 (), .DOB5 (), .DOB6 (), .DOB7 (), .DOB8 (),
          .DOB9 (), .DOB10 (), .DOB11 (), .DOB12 (), .DOB13 (), .DOB14 (), .DOB15 (), .DOB16 (), .DOB17 ()
        );
      end
    end

    // half select follows the read address through the block's two registers
    always_ff @(posedge clk) table_half <= {table_half[0], table_raddr[11]};

    assign table_rdata_q[ch] = {table_dout[table_half[1]][1], table_dout[table_half[1]][0]};
`else
    (* no_rw_check *)
    logic signed [17:0] baseline_table [TABLE_DEPTH];

    initial baseline_table = '{default: '0};

    logic signed [17:0] table_rdata;

    always_ff @(posedge clk) begin
      table_rdata <= baseline_table[table_raddr];
      if (table_we) baseline_table[table_waddr] <= unit_result[UNIT];
    end

    always_ff @(posedge clk) table_rdata_q[ch] <= table_rdata;
`endif

    // The block outputs sit in the block RAM rows, so their data takes one more register before
    // the subtraction. That cycle is part of the crossing that the unit adds.
    always_ff @(posedge clk)
      if (table_zero[GROUP])
        table_pipe[ch] <= '0;
      else
        table_pipe[ch] <= table_rdata_q[ch];

    logic signed [12:0] ap_q, ap_wait;
    logic               sat_q, sat_wait;

    always_ff @(posedge clk) begin
      if (channel_ring[ch][1]) begin
        // both sets by constant index, so that synthesis builds no shared read of the
        // pedestal array, which would take one group's set copy for every channel
        ap_q  <= $signed({1'b0, code_in[ch]})
                 - $signed({1'b0, set_in[GROUP] ? pedestal[1][ch] : pedestal[0][ch]});
        sat_q <= code_in[ch] >= sat_code_group[GROUP][set_in[GROUP]];
      end
      if (channel_ring[ch][2]) begin
        ap_wait        <= ap_q;
        sat_wait       <= sat_q;
        ap_hold[ch]    <= ap_wait;
        base_hold[ch]  <= table_pipe[ch];
        sample[ch]     <= 14'(ap_wait) - 14'(table_pipe[ch] >>> 10);
        sample_sat[ch] <= sat_wait;
      end
    end
  end

  // per-orbit adc sums
  logic [23:0] sum_acc    [NUM_CHANNELS];
  logic [23:0] sum_latch  [NUM_CHANNELS];
  logic [31:0] sum_orbit;
  logic        sum_complete;
  logic        sum_seen;
  logic [31:0] data_orbit;

  // the orbit counter has already moved on when the last crossing of an orbit arrives here
  assign data_orbit = (bcid_in < tag_in.bcid) ? orbit_in - 32'd1 : orbit_in;

  // the sums restart with a synchronous clear in the slot 0 after the last crossing of an orbit
  logic latch_pending;

  always_ff @(posedge clk) begin
    if (rst_q) latch_pending <= 1'b0;
    else if (slot2) latch_pending <= tag_in.bcid == LAST_BCID;
    else if (slot0) latch_pending <= 1'b0;
  end

  initial begin
    sum_acc   = '{default: '0};
    sum_latch = '{default: '0};
  end

  for (genvar ch = 0; ch < NUM_CHANNELS; ch++) begin : g_sum
    always_ff @(posedge clk) begin
      if (channel_ring[ch][0] && latch_pending) begin
        sum_latch[ch] <= sum_acc[ch];
        sum_acc[ch]   <= '0;
      end else if (channel_ring[ch][2] && tag_in.valid) begin
        sum_acc[ch] <= sum_acc[ch] + 24'(code_in[ch]);
      end
    end
  end

  // completeness counts the valid crossings since the previous latch, so a jump of the bunch
  // counter inside an orbit leaves the flag clear
  logic [12:0] sum_count;
  logic [31:0] orbit_pending;
  logic        complete_pending;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      sum_count    <= '0;
      sum_orbit    <= '0;
      sum_complete <= 1'b0;
      sum_seen     <= 1'b0;
    end else if (slot0 && latch_pending) begin
      sum_count    <= '0;
      sum_orbit    <= orbit_pending;
      sum_complete <= complete_pending;
      sum_seen     <= 1'b1;
    end else if (slot2) begin
      if (tag_in.valid && sum_count != '1) sum_count <= sum_count + 13'd1;
      orbit_pending    <= data_orbit;
      complete_pending <= tag_in.valid && sum_count == 13'(LAST_BCID);
    end
  end


  // member and group of a channel number by table, which avoids a divider on the register paths
  function automatic logic [32*3-1:0] member_table();
    for (int c = 0; c < 32; c++) member_table[3 * c +: 3] = 3'(c % GROUP_SIZE);
  endfunction

  function automatic logic [32*2-1:0] group_table();
    for (int c = 0; c < 32; c++) group_table[2 * c +: 2] = 2'(c / GROUP_SIZE);
  endfunction

  localparam logic [32*3-1:0] MEMBER_OF = member_table();
  localparam logic [32*2-1:0] GROUP_OF  = group_table();

  // register interface
  logic        req_q = 1'b0;
  logic        channel_in_range;
  logic [2:0]  reg_member;
  logic [1:0]  reg_group;
  logic        entry_in_range;
  logic        we_q;
  logic [13:0] word_q;
  logic [11:0] wdata_q;

  always_ff @(posedge clk) begin
    req_q   <= req_in.req && !rst_q;
    we_q    <= req_in.we;
    word_q  <= req_in.addr[15:2];
    channel_in_range <= req_in.addr[6:2] < 5'(NUM_CHANNELS);
    reg_member       <= MEMBER_OF[3 * req_in.addr[6:2] +: 3];
    reg_group        <= GROUP_OF[2 * req_in.addr[6:2] +: 2];
    entry_in_range   <= req_in.addr[13:2] <= LAST_BCID;
    wdata_q <= req_in.wdata[11:0];
  end

  logic shadow;
  assign shadow = !param_in.active;

  logic        is_pedestal, is_sum, is_table;
  assign is_pedestal = word_q[13:5] == 9'h002 && channel_in_range;
  assign is_sum      = word_q[13:5] == 9'h004 && channel_in_range;
  assign is_table    = word_q[13:12] == 2'b01 && entry_in_range;

  logic        decode_ok;
  logic        writable;
  logic        is_set;
  logic [31:0] read_value;

  always_comb begin
    decode_ok  = 1'b1;
    writable   = 1'b0;
    is_set     = 1'b0;
    read_value = '0;
    if (is_pedestal) begin
      writable = 1'b1;
      is_set   = 1'b1;
    end else if (is_sum) begin
      read_value = '0;
    end else if (is_table) begin
      read_value = '0;
    end else begin
      case (word_q)
        14'h000: begin writable = 1'b1; read_value[0] = learn_enable; end
        14'h001: begin writable = 1'b1; read_value = '0; end
        14'h002: read_value[1:0] = {learning, clearing};
        14'h003: begin writable = 1'b1; read_value[4:0] = table_channel; end
        14'h004: begin writable = 1'b1; is_set = 1'b1; read_value[11:0] = sat_code[shadow]; end
        14'h005: begin writable = 1'b1; is_set = 1'b1; read_value[3:0] = shift[shadow]; end
        14'h006: read_value = sum_orbit;
        14'h007: read_value[1:0] = {sum_seen, sum_complete};
        default: decode_ok = 1'b0;
      endcase
    end
  end

  logic do_write;
  assign do_write = req_q && we_q && decode_ok && writable && !(is_set && param_in.pending);

  // COMMAND is writable in every state, so its strobe skips the decode tree
  assign clear_request = req_q && we_q && word_q == 14'h001 && wdata_q[0];

  // Set writes of sat_code and shift land one cycle after the request is decoded. Pedestal writes,
  // the bank copy and the defaults of the pedestals pass one more register per group, because
  // the pedestal registers of the four groups lie in four block RAM rows.
  logic        copy_into [2];
  logic        defaults_into [2];
  logic        sat_into [2];
  logic        shift_into [2];
  logic        pedestal_write;
  logic        pedestal_bank;
  logic [1:0]  pedestal_group_sel;
  logic [2:0]  pedestal_member;
  logic [11:0] write_value;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      copy_into[b]     <= param_in.copy_start && param_in.active != 1'(b);
      defaults_into[b] <= !param_in.copy_start && param_in.load_defaults && shadow == 1'(b);
      sat_into[b]      <= do_write && word_q == 14'h004 && shadow == 1'(b);
      shift_into[b]    <= do_write && word_q == 14'h005 && shadow == 1'(b);
    end
    pedestal_write     <= do_write && is_pedestal;
    pedestal_bank      <= shadow;
    pedestal_group_sel <= reg_group;
    pedestal_member    <= reg_member;
    write_value        <= wdata_q;
  end

  initial begin
    for (int b = 0; b < 2; b++) begin
      copy_into[b]     = 1'b0;
      defaults_into[b] = 1'b0;
      sat_into[b]      = 1'b0;
      shift_into[b]    = 1'b0;
    end
    pedestal_write = 1'b0;
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (copy_into[b]) begin
        sat_code[b] <= sat_code[1 - b];
        shift[b]    <= shift[1 - b];
      end else if (defaults_into[b]) begin
        sat_code[b] <= DEF_SAT_CODE;
        shift[b]    <= 4'(DEF_BASELINE_SHIFT);
      end else begin
        if (sat_into[b])   sat_code[b] <= write_value;
        if (shift_into[b]) shift[b]    <= write_value[3:0];
      end
    end
  end

  logic group_busy [GROUPS];

  for (genvar g = 0; g < GROUPS; g++) begin : g_pedestal_write
    logic                              copy_group [2];
    logic                              defaults_group [2];
    logic [2*GROUP_SIZE-1:0]           write_group;
    logic [11:0]                       value_group;

    // the write is decoded to bank and member here, so that each pedestal register
    // takes one registered strobe
    (* keep *) always_ff @(posedge clk) begin
      copy_group     <= copy_into;
      defaults_group <= defaults_into;
      for (int b = 0; b < 2; b++)
        for (int m = 0; m < GROUP_SIZE; m++)
          write_group[b * GROUP_SIZE + m] <= pedestal_write && pedestal_group_sel == 2'(g)
                                             && pedestal_bank == 1'(b) && pedestal_member == 3'(m);
      value_group    <= write_value;
    end

    initial begin
      copy_group     = '{1'b0, 1'b0};
      defaults_group = '{1'b0, 1'b0};
      write_group    = '0;
    end

    assign group_busy[g] = copy_group[0] || copy_group[1] || defaults_group[0] || defaults_group[1];

    for (genvar m = 0; m < GROUP_SIZE; m++) begin : g_member
      localparam int CH = g * GROUP_SIZE + m;

      always_ff @(posedge clk) begin
        for (int b = 0; b < 2; b++) begin
          if (copy_group[b])
            pedestal[b][CH] <= pedestal[1 - b][CH];
          else if (defaults_group[b])
            pedestal[b][CH] <= DEF_PEDESTAL;
          else if (write_group[b * GROUP_SIZE + m])
            pedestal[b][CH] <= value_group;
        end
      end
    end
  end

  // sat_code per group, one cycle behind the bank, which is never read within a cycle of a write
  for (genvar g = 0; g < GROUPS; g++) begin : g_sat_code
    logic [11:0] sat_code_copy [2];

    (* keep *) always_ff @(posedge clk) sat_code_copy <= sat_code;

    initial sat_code_copy = '{DEF_SAT_CODE, DEF_SAT_CODE};

    assign sat_code_group[g] = sat_code_copy;
  end

  // done once the copy and the defaults have passed the group registers
  initial copy_done = 1'b1;

  logic groups_busy;

  always_comb begin
    groups_busy = 1'b0;
    for (int g = 0; g < GROUPS; g++) groups_busy |= group_busy[g];
  end

  always_ff @(posedge clk)
    copy_done <= !param_in.copy_start && !copy_into[0] && !copy_into[1] && !defaults_into[0] && !defaults_into[1]
              && !groups_busy;

  always_ff @(posedge clk) begin
    if (do_write && word_q == 14'h000) learn_enable  <= wdata_q[0];
    if (do_write && word_q == 14'h003) table_channel <= wdata_q[4:0];
  end

  // A table read loads its address, which reaches the block address registers through the group
  // and channel registers in every cycle outside slot 2 and comes out of table_pipe three cycles
  // later. Six cycles after the load, table_pipe holds the entry in every slot except slot 2.
  logic       table_read_active;
  logic [2:0] table_read_count;
  logic       table_read_take;
  logic       table_read_late;
  logic       table_read_final;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      table_read_active <= 1'b0;
      table_read_take   <= 1'b0;
      table_read_late   <= 1'b0;
      table_read_final  <= 1'b0;
    end else begin
      table_read_take   <= 1'b0;
      table_read_late   <= table_read_take;
      table_read_final  <= table_read_late;
      if (req_q && !we_q && is_table) begin
        table_read_active <= 1'b1;
        table_read_count  <= 3'd1;
        table_read_addr   <= word_q[11:0];
      end else if (table_read_active) begin
        if (table_read_count != 3'd7) table_read_count <= table_read_count + 3'd1;
        if (table_read_count >= 3'd5 && !ring_control[1]) begin
          table_read_active <= 1'b0;
          table_read_take   <= 1'b1;
        end
      end
    end
  end

  // the channel arrays are read through a pick in each channel, then their groups, one register
  // stage each, and the group is selected into the answer
  logic [2:0] table_member;
  logic [1:0] table_group_index;

  always_ff @(posedge clk) begin
    table_member      <= MEMBER_OF[3 * table_channel +: 3];
    table_group_index <= GROUP_OF[2 * table_channel +: 2];
  end

  // A table read that meets a write of its entry at the same edge is undefined in the block.
  // Such a read of the window channel is answered with the word being written, which follows
  // the read through the group registers and four single ones to the answer.
  logic [GROUP_SIZE-1:0] table_member_hot;
  logic                  table_member_late;
  logic                  bypass_hit [1:4];
  logic signed [17:0]    bypass_word [1:4];
  logic                  bypass_group_hit [GROUPS];
  logic signed [17:0]    bypass_group_word [GROUPS];

  always_ff @(posedge clk) begin
    for (int m = 0; m < GROUP_SIZE; m++)
      table_member_hot[m] <= MEMBER_OF[3 * table_channel +: 3] == 3'(m);
    table_member_late <= MEMBER_OF[3 * table_channel +: 3] >= 3'(3);
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_bypass
    logic member_write;

    always_comb begin
      member_write = 1'b0;
      for (int m = 0; m < GROUP_SIZE; m++)
        member_write |= table_member_hot[m] && table_we_all[GROUP_SIZE * g + m];
    end

    always_ff @(posedge clk) begin
      bypass_group_hit[g]  <= member_write && table_same[g];
      bypass_group_word[g] <= table_member_late ? unit_result[UNITS_PER_GROUP * g + 1]
                                                : unit_result[UNITS_PER_GROUP * g];
    end
  end

  always_ff @(posedge clk) begin
    bypass_hit[1]  <= bypass_group_hit[table_group_index];
    bypass_word[1] <= bypass_group_word[table_group_index];
    for (int i = 2; i <= 4; i++) begin
      bypass_hit[i]  <= bypass_hit[i-1];
      bypass_word[i] <= bypass_word[i-1];
    end
  end

  logic signed [17:0] table_pick [NUM_CHANNELS];
  logic signed [17:0] table_group [GROUPS];

  for (genvar ch = 0; ch < NUM_CHANNELS; ch++) begin : g_table_pick
    always_ff @(posedge clk) table_pick[ch] <= table_member == 3'(ch % GROUP_SIZE) ? table_pipe[ch] : '0;
  end

  always_ff @(posedge clk) begin
    if (table_read_late)
      for (int g = 0; g < GROUPS; g++) begin
        logic signed [17:0] picked;
        picked = '0;
        for (int m = 0; m < GROUP_SIZE; m++) picked |= table_pick[GROUP_SIZE * g + m];
        table_group[g] <= picked;
      end
  end

  // Register reads of the channel arrays take three stages: the addressed member is picked in
  // each channel, the picks of a group are combined, and the group is selected. The channels
  // of a group lie along a block RAM row, so the pick is registered where the values are.
  logic [47:0] member_pick [NUM_CHANNELS];

  for (genvar ch = 0; ch < NUM_CHANNELS; ch++) begin : g_member_pick
    always_ff @(posedge clk)
      member_pick[ch] <= reg_member == 3'(ch % GROUP_SIZE) ? {pedestal[1][ch], pedestal[0][ch], sum_latch[ch]} : '0;
  end

  logic        answer_wait;
  logic        answer_late;
  logic        answer_pending;
  logic [1:0]  answer_status;
  logic [1:0]  answer_source;
  logic [31:0] answer_misc;
  logic [1:0]  answer_group;
  logic        answer_bank;
  logic [11:0] answer_pedestal;
  logic [31:0] answer_sum;
  logic [11:0] pedestal_group [2][GROUPS];
  logic [23:0] sum_group [GROUPS];

  always_ff @(posedge clk) begin
    answer_wait    <= !rst_q && req_q && !(is_table && !we_q);
    answer_late    <= !rst_q && answer_wait;
    answer_pending <= !rst_q && answer_late;
    if (req_q) begin
      if (!decode_ok || (we_q && !writable))      answer_status <= REG_DECODE;
      else if (we_q && is_set && param_in.pending)  answer_status <= REG_RETRY;
      else                                          answer_status <= REG_OK;
      answer_source  <= we_q ? 2'd0 : is_pedestal ? 2'd1 : is_sum ? 2'd2 : 2'd0;
      answer_misc    <= we_q ? 32'd0 : read_value;
      answer_group   <= reg_group;
      answer_bank    <= shadow;
    end
    for (int g = 0; g < GROUPS; g++) begin
      logic [47:0] picked;
      picked = '0;
      for (int m = 0; m < GROUP_SIZE; m++) picked |= member_pick[GROUP_SIZE * g + m];
      pedestal_group[1][g] <= picked[47:36];
      pedestal_group[0][g] <= picked[35:24];
      sum_group[g]         <= picked[23:0];
    end
    answer_pedestal <= pedestal_group[answer_bank][answer_group];
    answer_sum      <= {sum_orbit[7:0], sum_group[answer_group]};
  end

  always_ff @(posedge clk) begin
    reg_rsp <= '0;
    if (rst_q) begin
      reg_rsp <= '0;
    end else if (table_read_final) begin
      reg_rsp.ack   <= 1'b1;
      reg_rsp.rdata <= 32'(bypass_hit[4] ? bypass_word[4] : table_group[table_group_index]);
    end else if (answer_pending) begin
      reg_rsp.ack    <= 1'b1;
      reg_rsp.status <= answer_status;
      case (answer_source)
        2'd1:    reg_rsp.rdata <= 32'(answer_pedestal);
        2'd2:    reg_rsp.rdata <= answer_sum;
        default: reg_rsp.rdata <= answer_misc;
      endcase
    end
  end

`ifndef SYNTHESIS
  // a table read reaches table_pipe two edges later and is used at the third by the sample
  // or by a register read of this channel, unless the clear zero or the bypass replaced it
  logic table_zero_q [GROUPS];

  always_ff @(posedge clk) table_zero_q <= table_zero;

  for (genvar ch = 0; ch < NUM_CHANNELS; ch++) begin : g_table_check
    bram_check #(.ADDR_BITS(12), .USE_DELAY(3)) u_check (
      .write_clk (clk), .write_en (g_channel[ch].table_we), .write_addr (g_channel[ch].table_waddr),
      .read_clk  (clk), .read_en  (1'b1),                   .read_addr  (g_channel[ch].table_raddr),
      .used      (!table_zero_q[ch / GROUP_SIZE]
                  && (channel_ring[ch][2] || (table_read_take && table_member == 3'(ch % GROUP_SIZE)
                                              && table_group_index == 2'(ch / GROUP_SIZE) && !bypass_hit[2])))
    );
  end
`endif

endmodule
