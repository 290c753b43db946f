module timing_calib
  import awash_pkg::*;
  import awash_defaults_pkg::*;
(
  input  logic       clk,
  input  logic       rst,
  input  logic [1:0] slot,
  input  param_ctl_t param_ctl,
  output logic       copy_done,

  input  filter_t    filt_e [NUM_CHANNELS],
  input  filter_t    filt_et [NUM_CHANNELS],
  input  filter_t    filt_ed [NUM_CHANNELS],
  input  logic       filt_satw [NUM_CHANNELS],
  input  xtag_t      filt_tag,

  output ecal_t      ecal [NUM_CHANNELS],
  output xtag_t      ecal_tag,
  output cand_t      cand [NUM_CHANNELS],
  output xtag_t      cand_tag,

  input  reg_req_t   reg_req,
  output reg_rsp_t   reg_rsp
);

  localparam int GROUPS = 7;
  localparam int CAND_THRESHOLD = 0;
  localparam int EARLY_BIN      = 1;
  localparam int LATE_BIN       = 2;
  localparam int SAT_ENERGY     = 3;

  localparam logic [4*12-1:0] SCALAR_DEFAULTS =
    {DEF_SAT_ENERGY, 12'(DEF_LATE_BIN), 12'(DEF_EARLY_BIN), DEF_CAND_THRESHOLD};
  localparam logic [4*12-1:0] SCALAR_MASKS = {12'hfff, 12'hf, 12'hf, 12'hfff};

  function automatic logic [32*18-1:0] ratio_defaults();
    logic [32*18-1:0] value;
    for (int i = 0; i < 32; i++)
      value[i*18 +: 18] = DEF_SHAPE_RATIO[i % 16];
    return value;
  endfunction

  // slot of a gain entry within its group, as a table rather than a divider
  function automatic logic [1:0] place(logic [4:0] entry);
    for (int g = 0; g < GROUPS; g++)
      for (int s = 0; s < 3; s++)
        if (entry == 5'(3 * g + s))
          return 2'(s);
    return '0;
  endfunction

  // parameter control and reset, registered on arrival
  param_ctl_t ctl = '0;
  logic       rst_q = 1'b1;

  always_ff @(posedge clk)
    ctl <= param_ctl;

  (* keep *) always_ff @(posedge clk) rst_q <= rst;

  // write strobe of the group that holds a gain entry
  function automatic logic [GROUPS-1:0] one_group(logic [4:0] entry);
    for (int g = 0; g < GROUPS; g++)
      for (int s = 0; s < 3; s++)
        if (entry == 5'(3 * g + s))
          return GROUPS'(1) << g;
    return '0;
  endfunction

  // scalars of both sets in registers
  logic [11:0] front [4];
  logic [11:0] back [4];
  logic        front_set;
  logic        bank_write;
  logic [1:0]  bank_index;
  logic [11:0] bank_data;

  trig_param_bank #(
    .COUNT    (4),
    .WIDTH    (12),
    .DEFAULTS (SCALAR_DEFAULTS),
    .MASK     (SCALAR_MASKS)
  ) u_bank (
    .clk         (clk),
    .param_ctl   (ctl),
    .write       (bank_write),
    .write_index (bank_index),
    .write_data  (bank_data),
    .front       (front),
    .back        (back),
    .front_set   (front_set)
  );

  // gains and ratios of both sets in LUT RAM, address {set, entry}; every
  // group keeps its own copies for the data path, written together with these
  logic [17:0] gain_store [64];
  coef_t       ratio_store [32];

  initial begin
    for (int i = 0; i < 64; i++)
      gain_store[i] = DEF_GAIN;
    for (int i = 0; i < 32; i++)
      ratio_store[i] = DEF_SHAPE_RATIO[i % 16];
  end

  // the write strobes start low, or the first clock edge writes a random entry
  logic        gain_write = 1'b0;
  logic        ratio_write = 1'b0;
  logic [5:0]  gain_index;
  logic [1:0]  gain_place;
  logic [GROUPS-1:0] group_write = '0;
  logic [4:0]  ratio_index;
  logic [17:0] gain_data;
  coef_t       ratio_data;
  logic [5:0]  gain_read;
  logic [4:0]  ratio_read;
  logic [17:0] gain_value;
  coef_t       ratio_value;

  always_ff @(posedge clk) begin
    if (gain_write)
      gain_store[gain_index] <= gain_data;
    if (ratio_write)
      ratio_store[ratio_index] <= ratio_data;
  end

  assign gain_value  = gain_store[gain_read];
  assign ratio_value = ratio_store[ratio_read];

  // register access: latch, decode and read, write and answer
  logic        request = 1'b0, decoded = 1'b0, picked = 1'b0, answer = 1'b0;
  logic        request_write;
  logic [13:0] request_index;
  logic [17:0] request_data;
  logic        is_gain, is_ratio, is_scalar;
  logic [4:0]  entry;
  logic        decoded_write, decoded_gain, decoded_ratio, decoded_scalar;
  logic [4:0]  decoded_entry;
  logic [1:0]  decoded_place;
  logic [GROUPS-1:0] decoded_group;
  logic [17:0] decoded_data;
  logic [1:0]  answer_status;
  logic [31:0] answer_data;

  // the request registers take rst itself, so that a request in the first
  // cycle after rst is answered
  always_ff @(posedge clk) begin
    if (rst) begin
      request <= 1'b0;
      decoded <= 1'b0;
      picked  <= 1'b0;
      answer  <= 1'b0;
    end else begin
      request <= reg_req.req;
      decoded <= request;
      picked  <= decoded;
      answer  <= picked;
    end
    if (reg_req.req) begin
      request_write <= reg_req.we;
      request_index <= reg_req.addr[15:2];
      request_data  <= reg_req.wdata[17:0];
    end
  end

  assign is_gain   = request_index < 14'd20;
  assign is_ratio  = request_index >= 14'h20 && request_index < 14'h30;
  assign is_scalar = request_index >= 14'h30 && request_index < 14'h34;
  assign entry     = is_gain ? 5'(request_index) : 5'(request_index[3:0]);

  // table fill after a copy or a load of defaults, one gain and one ratio per free cycle
  logic        fill_busy, fill_read, fill_copy, fill_bank;
  logic [4:0]  fill_entry, fill_step;
  logic        fill_gain_due, fill_ratio_due;
  logic [1:0]  fill_place;
  logic [GROUPS-1:0] fill_group, fill_group_now;
  logic [1:0]  fill_place_now;
  coef_t       fill_ratio_default;
  logic [19:0] gain_default;
  logic [15:0] ratio_default;
  logic        register_busy;

  initial begin
    fill_busy     = 1'b0;
    fill_read     = 1'b0;
    fill_copy     = 1'b0;
    fill_bank     = 1'b0;
    fill_entry    = '0;
    fill_place_now = '0;
    fill_group_now = GROUPS'(1);
    gain_default  = '0;
    ratio_default = '0;
  end

  assign register_busy = request || decoded || picked || answer;

  always_ff @(posedge clk) begin
    fill_read <= 1'b0;
    if (request) begin
      gain_read      <= {!ctl.active, 5'(request_index)};
      ratio_read     <= {!ctl.active, request_index[3:0]};
      decoded_write  <= request_write;
      decoded_gain   <= is_gain;
      decoded_ratio  <= is_ratio;
      decoded_scalar <= is_scalar;
      decoded_entry  <= entry;
      decoded_place  <= place(entry);
      decoded_group  <= one_group(entry);
      decoded_data   <= request_data;
    end
    if (ctl.copy_start || ctl.load_defaults) begin
      fill_busy  <= 1'b1;
      fill_copy  <= ctl.copy_start;
      fill_bank  <= !ctl.active;
      fill_entry <= '0;
      fill_place_now <= '0;
      fill_group_now <= GROUPS'(1);
    end else if (fill_busy && !register_busy) begin
      gain_read  <= {!fill_bank, fill_entry};
      ratio_read <= {!fill_bank, fill_entry[3:0]};
      fill_read  <= 1'b1;
      fill_step  <= fill_entry;
      // the decisions of the write are taken with the read; nothing else changes the
      // default flags of this entry in between (no register access is in flight, and a
      // copy or load of defaults takes the branch above)
      fill_gain_due      <= fill_copy || gain_default[fill_entry];
      fill_ratio_due     <= fill_entry < 5'd16 && (fill_copy || ratio_default[fill_entry[3:0]]);
      fill_place         <= fill_place_now;
      fill_group         <= fill_group_now;
      fill_ratio_default <= DEF_SHAPE_RATIO[fill_entry[3:0]];
      fill_entry <= fill_entry + 5'd1;
      // place and group of the entry follow it as counters, not as decodes of it
      fill_place_now <= (fill_place_now == 2'd2) ? 2'd0 : fill_place_now + 2'd1;
      if (fill_place_now == 2'd2)
        fill_group_now <= fill_group_now << 1;
      if (fill_entry == 5'd19)
        fill_busy <= 1'b0;
    end
  end

  logic register_ok;

  assign register_ok = decoded && decoded_write && !ctl.pending;
  assign bank_write  = register_ok && decoded_scalar;
  assign bank_index  = decoded_entry[1:0];
  assign bank_data   = decoded_data[11:0];

  always_ff @(posedge clk) begin
    gain_write  <= 1'b0;
    ratio_write <= 1'b0;
    group_write <= '0;
    if (ctl.load_defaults) begin
      gain_default  <= '1;
      ratio_default <= '1;
    end else if (ctl.copy_start) begin
      gain_default  <= '0;
      ratio_default <= '0;
    end
    if (register_ok && decoded_gain) begin
      gain_write   <= 1'b1;
      gain_index   <= {!ctl.active, decoded_entry};
      gain_place   <= decoded_place;
      group_write  <= decoded_group;
      gain_data    <= decoded_data;
      gain_default[decoded_entry] <= 1'b0;
    end else if (fill_read && fill_gain_due) begin
      gain_write   <= 1'b1;
      gain_index   <= {fill_bank, fill_step};
      gain_place   <= fill_place;
      group_write  <= fill_group;
      gain_data    <= fill_copy ? gain_value : DEF_GAIN;
      gain_default[fill_step] <= 1'b0;
    end
    if (register_ok && decoded_ratio) begin
      ratio_write  <= 1'b1;
      ratio_index  <= {!ctl.active, decoded_entry[3:0]};
      ratio_data   <= decoded_data;
      ratio_default[decoded_entry[3:0]] <= 1'b0;
    end else if (fill_read && fill_ratio_due) begin
      ratio_write  <= 1'b1;
      ratio_index  <= {fill_bank, fill_step[3:0]};
      ratio_data   <= fill_copy ? ratio_value : fill_ratio_default;
      ratio_default[fill_step[3:0]] <= 1'b0;
    end
  end

  always_ff @(posedge clk)
    copy_done <= !(fill_busy || fill_read || gain_write || ratio_write)
                 && !ctl.copy_start && !ctl.load_defaults;

  initial copy_done = 1'b1;

  // an entry still waiting for its default reads as the default; the table reads, the
  // default flags and the scalar are registered before the answer multiplexer
  logic [1:0]  picked_status;
  logic        picked_gain, picked_ratio;
  logic        picked_gain_default, picked_ratio_default;
  logic [17:0] picked_gain_value;
  coef_t       picked_ratio_value, picked_ratio_const;
  logic [11:0] picked_scalar;

  always_ff @(posedge clk) begin
    picked_status <= REG_OK;
    if (!decoded_gain && !decoded_ratio && !decoded_scalar)
      picked_status <= REG_DECODE;
    else if (decoded_write && ctl.pending)
      picked_status <= REG_RETRY;
    picked_gain          <= decoded_gain;
    picked_ratio         <= decoded_ratio;
    picked_gain_default  <= gain_default[decoded_entry];
    picked_ratio_default <= ratio_default[decoded_entry[3:0]];
    picked_gain_value    <= gain_value;
    picked_ratio_value   <= ratio_value;
    picked_ratio_const   <= DEF_SHAPE_RATIO[decoded_entry[3:0]];
    picked_scalar        <= back[decoded_entry[1:0]];
  end

  always_ff @(posedge clk) begin
    answer_status <= picked_status;
    if (picked_gain)
      answer_data <= {14'd0, picked_gain_default ? DEF_GAIN : picked_gain_value};
    else if (picked_ratio)
      answer_data <= 32'($signed(picked_ratio_default ? picked_ratio_const : picked_ratio_value));
    else
      answer_data <= {20'd0, picked_scalar};
  end

  assign reg_rsp.ack    = answer;
  assign reg_rsp.status = answer_status;
  assign reg_rsp.rdata  = answer_data;

  // Every group works on the same crossing in the same cycle, so the scalars
  // of its set are chosen here once: set_line[i] is the set of group stage i,
  // stage 1 being the pick that follows the input registers. They are chosen a
  // cycle ahead, and every group registers them. The value of a set does not
  // change at a swap of front and back, and a set in use by the data is never
  // written, so the registered value equals the one chosen in the cycle of use.
  // The line is kept apart from the set lines of the groups, which start alike.
  logic [6:0] set_line;
  logic       front_at_1, front_at_6;
  ecal_t      sat_energy, cand_threshold;
  bin_t       early_bin, late_bin;

  (* keep *) always_ff @(posedge clk)
    set_line <= {set_line[5:0], filt_tag.set};

  assign front_at_1     = set_line[1] == front_set;
  assign front_at_6     = set_line[6] == front_set;
  assign sat_energy     = front_at_1 ? front[SAT_ENERGY] : back[SAT_ENERGY];
  assign cand_threshold = front_at_6 ? front[CAND_THRESHOLD] : back[CAND_THRESHOLD];
  assign early_bin      = front_at_6 ? front[EARLY_BIN][3:0] : back[EARLY_BIN][3:0];
  assign late_bin       = front_at_6 ? front[LATE_BIN][3:0] : back[LATE_BIN][3:0];

  // groups of three channels
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    localparam int CHANNELS = (g == GROUPS - 1) ? NUM_CHANNELS - 3 * g : 3;

    filter_t group_e [3];
    filter_t group_et [3];
    filter_t group_ed [3];
    logic    group_satw [3];
    ecal_t   group_ecal [3];
    cand_t   group_cand [3];

    for (genvar s = 0; s < 3; s++) begin : g_slot
      if (s < CHANNELS) begin : g_used
        assign group_e[s]    = filt_e[3*g+s];
        assign group_et[s]   = filt_et[3*g+s];
        assign group_ed[s]   = filt_ed[3*g+s];
        assign group_satw[s] = filt_satw[3*g+s];
        assign ecal[3*g+s]   = group_ecal[s];
        assign cand[3*g+s]   = group_cand[s];
      end else begin : g_unused
        assign group_e[s]    = '0;
        assign group_et[s]   = '0;
        assign group_ed[s]   = '0;
        assign group_satw[s] = 1'b0;
      end
    end

    tc_group #(
      .CHANNELS   (CHANNELS),
      .GAIN_INIT  (DEF_GAIN),
      .RATIO_INIT (ratio_defaults())
    ) u_group (
      .clk            (clk),
      .rst            (rst),
      .slot           (slot),
      .filt_e         (group_e),
      .filt_et        (group_et),
      .filt_ed        (group_ed),
      .filt_satw      (group_satw),
      .filt_set       (filt_tag.set),
      .gain_write     (group_write[g]),
      .gain_index     ({gain_index[5], gain_place}),
      .gain_data      (gain_data),
      .sat_energy_in     (sat_energy),
      .cand_threshold_in (cand_threshold),
      .early_bin_in      (early_bin),
      .late_bin_in       (late_bin),
      .ratio_write    (ratio_write),
      .ratio_index    (ratio_index),
      .ratio_data     (ratio_data),
      .ecal           (group_ecal),
      .cand           (group_cand)
    );
  end

  // tags, two crossings to ecal and two more to cand
  xtag_t      tag_line [4];
  logic [1:0] slot_tag;

  (* keep *) always_ff @(posedge clk)
    slot_tag <= (slot == 2'd2) ? 2'd0 : slot + 2'd1;

  always_ff @(posedge clk)
    if (rst_q)
      tag_line <= '{default: '0};
    else if (slot_tag == 2'd2) begin
      tag_line[0] <= filt_tag;
      for (int i = 1; i < 4; i++)
        tag_line[i] <= tag_line[i-1];
    end

  assign ecal_tag = tag_line[1];
  assign cand_tag = tag_line[3];

endmodule
