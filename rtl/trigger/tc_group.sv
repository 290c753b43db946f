module tc_group
  import awash_pkg::*;
#(
  parameter int CHANNELS = 3,
  parameter logic [17:0] GAIN_INIT = 18'd4096,
  parameter logic [32*FILTER_BITS-1:0] RATIO_INIT = '0
)(
  input  logic        clk,
  input  logic        rst,
  input  logic [1:0]  slot,

  input  filter_t     filt_e [3],
  input  filter_t     filt_et [3],
  input  filter_t     filt_ed [3],
  input  logic        filt_satw [3],
  input  logic        filt_set,

  // gain table write port, address {set, slot}
  input  logic        gain_write,
  input  logic [2:0]  gain_index,
  input  logic [17:0] gain_data,

  // scalars of the set, a cycle ahead of stage 2 (sat_energy) and of the
  // selection stage (others), registered in the group
  input  ecal_t       sat_energy_in,
  input  ecal_t       cand_threshold_in,
  input  bin_t        early_bin_in,
  input  bin_t        late_bin_in,

  // ratio table write port, address {set, bin}
  input  logic        ratio_write,
  input  logic [4:0]  ratio_index,
  input  coef_t       ratio_data,

  output ecal_t       ecal [3],
  output cand_t       cand [3]
);

  // gains of the three channels, address {set, slot}
  logic [17:0] gain_table [8];

  initial
    for (int i = 0; i < 8; i++)
      gain_table[i] = GAIN_INIT;

  // both table write ports are registered in the group, a cycle after the
  // shared registers, because the groups are spread over the die
  logic        gain_write_in = 1'b0;
  logic [2:0]  gain_index_in;
  logic [17:0] gain_data_in;
  logic        ratio_write_in = 1'b0;
  logic [4:0]  ratio_index_in;
  coef_t       ratio_data_in;

  always_ff @(posedge clk) begin
    gain_write_in  <= gain_write;
    gain_index_in  <= gain_index;
    gain_data_in   <= gain_data;
    ratio_write_in <= ratio_write;
    ratio_index_in <= ratio_index;
    ratio_data_in  <= ratio_data;
  end

  always_ff @(posedge clk)
    if (gain_write_in)
      gain_table[gain_index_in] <= gain_data_in;

  // input registers, then the slot pick one cycle later
  filter_t filt_e_in [3];
  filter_t filt_et_in [3];
  filter_t filt_ed_in [3];
  logic    filt_satw_in [3];
  logic    set_in;

  always_ff @(posedge clk) begin
    filt_e_in    <= filt_e;
    filt_et_in   <= filt_et;
    filt_ed_in   <= filt_ed;
    filt_satw_in <= filt_satw;
  end

  // The set line of the group starts from a kept register, so that set5 has an
  // input of its own. Synthesis folds set5 into the ratio table's read port and
  // builds it again without keep, and only that input keeps it apart.
  (* keep *) always_ff @(posedge clk) set_in <= filt_set;

  // own copies of the slot; slot_pick trails it by one cycle, slot_late by
  // two, slot_out is loaded a cycle ahead, and the slot counts through rst
  logic [1:0] slot_pick, slot_late, slot_out;

  (* keep *) always_ff @(posedge clk) begin
    slot_pick <= slot;
    slot_late <= slot_pick;
    slot_out  <= (slot == 2'd2) ? 2'd0 : slot + 2'd1;
  end

  // reset copy of the group
  logic rst_q = 1'b1;

  (* keep *) always_ff @(posedge clk) rst_q <= rst;

  // the group's registers of the scalars; sat_energy is registered with the
  // saturation flag in stage 2
  ecal_t cand_threshold;
  bin_t  early_bin, late_bin;

  (* keep *) always_ff @(posedge clk) begin
    cand_threshold <= cand_threshold_in;
    early_bin      <= early_bin_in;
    late_bin       <= late_bin_in;
  end

  // The gain read address is decoded from the group's own slot_out through a
  // LUT. Synthesis folds a read address that comes straight from flip-flops
  // into the read port and builds it again from the shared slot and set
  // inputs, so all groups would share one address register.
  logic [1:0]  slot_gain;
  filter_t     e_pick, et_pick;
  logic [17:0] gain_pick;
  logic        satw_pick;

  assign slot_gain = (slot_out == 2'd0) ? 2'd2 : slot_out - 2'd1;

  always_comb
    if (slot_pick < 2'(CHANNELS)) begin
      e_pick    = filt_e_in[slot_pick];
      et_pick   = filt_et_in[slot_pick];
      satw_pick = filt_satw_in[slot_pick];
      gain_pick = gain_table[{set_in, slot_gain}];
    end else begin
      e_pick    = '0;
      et_pick   = '0;
      satw_pick = 1'b0;
      gain_pick = '0;
    end

  filter_t e1, et1;
  logic    satw1, set1;

  always_ff @(posedge clk) begin
    e1    <= e_pick;
    et1   <= et_pick;
    satw1 <= satw_pick;
    set1  <= set_in;
  end

  // gain product, magnitude of Et
  logic [34:0] gain_product;
  filter_t     e2, ed2;
  logic [17:0] magnitude2;
  logic        satw2, set2, negative2, positive2;

  always_ff @(posedge clk) begin
    magnitude2   <= et1[17] ? 18'(-et1) : 18'(et1);
    negative2    <= et1[17];
    positive2    <= !e1[17] && e1 != '0;
    e2           <= e1;
    // Ed arrives a cycle after E and Et and is picked a cycle later
    ed2          <= (slot_late < 2'(CHANNELS)) ? filt_ed_in[slot_late] : '0;
    satw2        <= satw1;
    set2         <= set1;
  end

  // Calibrated energy, zero unless E is positive: sat_energy when the window
  // saturates, else the product clamped to 4095. The choice between the cases
  // is registered with the product, so that the product passes three LUT
  // levels: the wide or of its high bits, that or with the pass flag, and one
  // LUT per bit.
  logic [22:0] scaled;
  ecal_t ec3, ec_next;
  logic  pass2, clamp2;
  ecal_t sat_value2;

  assign scaled = gain_product[34:12];

  always_ff @(posedge clk) begin
    pass2      <= !satw1 && !e1[17] && e1 != '0;
    sat_value2 <= satw1 ? sat_energy_in : '0;
  end

  assign clamp2  = pass2 && |scaled[22:12];
  assign ec_next = sat_value2 | {12{clamp2}} | ({12{pass2}} & scaled[11:0]);

  always_ff @(posedge clk)
    ec3 <= ec_next;

  // timing bin, restoring division of 8 |Et| by E, one quotient bit per cycle
  logic signed [18:0] divisor2;
  logic signed [18:0] trial_a, trial_b;
  filter_t     e3, ed3;
  logic [16:0] rest3;
  logic        overflow3, bit3, satw3, set3, negative3, positive3;

  assign divisor2 = 19'(e2);
  assign trial_a  = 19'(magnitude2) - divisor2;
  assign trial_b  = 19'({magnitude2, 1'b0}) - divisor2;

  always_ff @(posedge clk) begin
    overflow3 <= !trial_a[18];
    bit3      <= !trial_b[18];
    rest3     <= trial_b[18] ? 17'({magnitude2, 1'b0}) : 17'(trial_b);
    e3        <= e2;
    ed3       <= ed2;
    satw3     <= satw2;
    set3      <= set2;
    negative3 <= negative2;
    positive3 <= positive2;
  end

  logic signed [18:0] trial_c;
  filter_t     e4, ed4;
  ecal_t       ec4;
  logic [16:0] rest4;
  logic [1:0]  quotient4;
  logic        overflow4, satw4, set4, negative4, positive4;

  assign trial_c = 19'({rest3, 1'b0}) - 19'(e3);

  always_ff @(posedge clk) begin
    quotient4 <= {bit3, !trial_c[18]};
    rest4     <= trial_c[18] ? 17'({rest3, 1'b0}) : 17'(trial_c);
    overflow4 <= overflow3;
    e4        <= e3;
    ed4       <= ed3;
    ec4       <= ec3;
    satw4     <= satw3;
    set4      <= set3;
    negative4 <= negative3;
    positive4 <= positive3;
  end

  logic signed [18:0] trial_d;
  filter_t     e5, ed5;
  ecal_t       ec5;
  bin_t        bin5;
  logic        satw5, set5, positive5;

  assign trial_d  = 19'({rest4, 1'b0}) - 19'(e4);

  // Both candidates of the last quotient bit are decoded from the stage
  // registers, so that the subtraction's carry out meets only one mux on its
  // way to bin5 and early_next.
  function automatic bin_t bin_of(input logic [2:0] q, input logic positive, input logic negative);
    if (!positive)
      return 4'd8;
    else if (negative)
      return 4'd7 - 4'(q);
    else
      return 4'd8 + 4'(q);
  endfunction

  bin_t bin_low0, bin_low1, bin_next;
  logic early_low0, early_low1;

  assign bin_low0   = bin_of(overflow4 ? 3'd7 : {quotient4, 1'b0}, positive4, negative4);
  assign bin_low1   = bin_of(overflow4 ? 3'd7 : {quotient4, 1'b1}, positive4, negative4);
  assign early_low0 = bin_low0 < early_bin;
  assign early_low1 = bin_low1 < early_bin;
  assign bin_next   = trial_d[18] ? bin_low0 : bin_low1;

  always_ff @(posedge clk) begin
    bin5      <= bin_next;
    e5        <= e4;
    ed5       <= ed4;
    ec5       <= ec4;
    satw5     <= satw4;
    set5      <= set4;
    positive5 <= positive4;
  end

  // ratio lookup, one table per group
  coef_t ratio_table [32];

  initial
    for (int i = 0; i < 32; i++)
      ratio_table[i] = RATIO_INIT[i*FILTER_BITS +: FILTER_BITS];

  always_ff @(posedge clk)
    if (ratio_write_in)
      ratio_table[ratio_index_in] <= ratio_data_in;

  coef_t   ratio_pick;
  filter_t ed6;
  logic    positive6;

  assign ratio_pick = ratio_table[{set5, bin5}];

  always_ff @(posedge clk) begin
    ed6       <= ed5;
    positive6 <= positive5;
  end

  // spike test
  logic signed [2*FILTER_BITS-1:0] ratio_product;
  filter_t ed7;
  logic    positive7;
  logic    spike8;

  always_ff @(posedge clk) begin
    ed7       <= ed6;
    positive7 <= positive6;
    spike8    <= positive7 && (24'(ratio_product >>> 12) < 24'(ed7));
  end

  // Both products use the input and output registers of the MULT18X18D, so an
  // operand presented in one cycle gives its product two cycles later.
  logic [17:0] mult_a [2];
  logic [17:0] mult_b [2];
  logic [35:0] mult_p [2];

  assign mult_a        = '{gain_pick, ratio_pick};
  assign mult_b        = '{{1'b0, e_pick[16:0]}, e5};
  assign gain_product  = mult_p[0][34:0];
  assign ratio_product = mult_p[1];

`ifdef SYNTHESIS
  for (genvar m = 0; m < 2; m++) begin : g_mult
    MULT18X18D #(
      .REG_INPUTA_CLK ("CLK0"),
      .REG_INPUTB_CLK ("CLK0"),
      .REG_OUTPUT_CLK ("CLK0"),
      .GSR            ("DISABLED"),
      .RESETMODE      ("SYNC")
    ) u_mult (
      .A0 (mult_a[m][0]), .A1 (mult_a[m][1]), .A2 (mult_a[m][2]), .A3 (mult_a[m][3]), .A4 (mult_a[m][4]), .A5 (mult_a[m][5]),
      .A6 (mult_a[m][6]), .A7 (mult_a[m][7]), .A8 (mult_a[m][8]), .A9 (mult_a[m][9]), .A10 (mult_a[m][10]), .A11 (mult_a[m][11]),
      .A12 (mult_a[m][12]), .A13 (mult_a[m][13]), .A14 (mult_a[m][14]), .A15 (mult_a[m][15]), .A16 (mult_a[m][16]), .A17 (mult_a[m][17]),
      .B0 (mult_b[m][0]), .B1 (mult_b[m][1]), .B2 (mult_b[m][2]), .B3 (mult_b[m][3]), .B4 (mult_b[m][4]), .B5 (mult_b[m][5]),
      .B6 (mult_b[m][6]), .B7 (mult_b[m][7]), .B8 (mult_b[m][8]), .B9 (mult_b[m][9]), .B10 (mult_b[m][10]), .B11 (mult_b[m][11]),
      .B12 (mult_b[m][12]), .B13 (mult_b[m][13]), .B14 (mult_b[m][14]), .B15 (mult_b[m][15]), .B16 (mult_b[m][16]), .B17 (mult_b[m][17]),
      .C0 (1'b0), .C1 (1'b0), .C2 (1'b0), .C3 (1'b0), .C4 (1'b0), .C5 (1'b0),
      .C6 (1'b0), .C7 (1'b0), .C8 (1'b0), .C9 (1'b0), .C10 (1'b0), .C11 (1'b0),
      .C12 (1'b0), .C13 (1'b0), .C14 (1'b0), .C15 (1'b0), .C16 (1'b0), .C17 (1'b0),
      .P0 (mult_p[m][0]), .P1 (mult_p[m][1]), .P2 (mult_p[m][2]), .P3 (mult_p[m][3]), .P4 (mult_p[m][4]), .P5 (mult_p[m][5]),
      .P6 (mult_p[m][6]), .P7 (mult_p[m][7]), .P8 (mult_p[m][8]), .P9 (mult_p[m][9]), .P10 (mult_p[m][10]), .P11 (mult_p[m][11]),
      .P12 (mult_p[m][12]), .P13 (mult_p[m][13]), .P14 (mult_p[m][14]), .P15 (mult_p[m][15]), .P16 (mult_p[m][16]), .P17 (mult_p[m][17]),
      .P18 (mult_p[m][18]), .P19 (mult_p[m][19]), .P20 (mult_p[m][20]), .P21 (mult_p[m][21]), .P22 (mult_p[m][22]), .P23 (mult_p[m][23]),
      .P24 (mult_p[m][24]), .P25 (mult_p[m][25]), .P26 (mult_p[m][26]), .P27 (mult_p[m][27]), .P28 (mult_p[m][28]), .P29 (mult_p[m][29]),
      .P30 (mult_p[m][30]), .P31 (mult_p[m][31]), .P32 (mult_p[m][32]), .P33 (mult_p[m][33]), .P34 (mult_p[m][34]), .P35 (mult_p[m][35]),
      .SIGNEDA (1'(m)), .SIGNEDB (1'(m)), .SOURCEA (1'b0), .SOURCEB (1'b0),
      .CLK0 (clk), .CLK1 (1'b0), .CLK2 (1'b0), .CLK3 (1'b0),
      .CE0 (1'b1), .CE1 (1'b0), .CE2 (1'b0), .CE3 (1'b0),
      .RST0 (1'b0), .RST1 (1'b0), .RST2 (1'b0), .RST3 (1'b0)
    );
  end
`else
  logic [17:0] mult_a1 [2];
  logic [17:0] mult_b1 [2];

  always_ff @(posedge clk) begin
    mult_a1   <= mult_a;
    mult_b1   <= mult_b;
    mult_p[0] <= 36'(mult_a1[0]) * 36'(mult_b1[0]);
    mult_p[1] <= 36'(signed'(mult_a1[1])) * 36'(signed'(mult_b1[1]));
  end
`endif

  // history of the same channel, one and two crossings back
  filter_t e_hist [4];
  ecal_t   ec_hist [2];
  bin_t    bin_hist [3];
  logic    satw_hist [2];
  logic    early_hist [3];

  always_ff @(posedge clk) begin
    e_hist[0]    <= e5;
    ec_hist[0]   <= ec5;
    bin_hist[0]  <= bin5;
    satw_hist[0] <= satw5;
    for (int i = 1; i < 4; i++)
      e_hist[i] <= e_hist[i-1];
    ec_hist[1]   <= ec_hist[0];
    satw_hist[1] <= satw_hist[0];
    for (int i = 1; i < 3; i++)
      bin_hist[i] <= bin_hist[i-1];
  end

  // The energy tests are registered ahead of the selection stage, so that
  // only early_next, which needs the last quotient bit, reaches the candidate
  // line through logic. falling is compared in two halves three cycles ahead,
  // rising in two halves two cycles ahead.
  logic fall_high_gt, fall_high_eq, fall_low_ge, fall_ahead;
  logic rise_high_lt, rise_high_eq, rise_low_lt;
  logic rising, falling, early_next, late_bin_hit;

  always_ff @(posedge clk) begin
    fall_high_gt <= signed'(e2[17:9]) < signed'(e5[17:9]);
    fall_high_eq <= e5[17:9] == e2[17:9];
    fall_low_ge  <= unsigned'(e5[8:0]) >= unsigned'(e2[8:0]);
    fall_ahead   <= fall_high_gt || (fall_high_eq && fall_low_ge);
    falling      <= fall_ahead;
    rise_high_lt <= signed'(e_hist[3][17:9]) < signed'(e_hist[0][17:9]);
    rise_high_eq <= e_hist[3][17:9] == e_hist[0][17:9];
    rise_low_lt  <= unsigned'(e_hist[3][8:0]) < unsigned'(e_hist[0][8:0]);
    rising       <= rise_high_lt || (rise_high_eq && rise_low_lt);
    early_next   <= trial_d[18] ? early_low0 : early_low1;
    late_bin_hit <= bin_hist[1] >= late_bin;
  end

  // A candidate is taken early exactly when the energy is not falling, so
  // the energy, the saturation flag and the threshold test are chosen by the
  // falling test a cycle ahead.
  ecal_t energy;
  logic  cand_sat, above;

  always_ff @(posedge clk) begin
    energy   <= fall_ahead ? ec_hist[1] : ec4;
    cand_sat <= fall_ahead ? satw_hist[1] : satw4;
    above    <= fall_ahead ? ec_hist[1] >= cand_threshold : ec4 >= cand_threshold;
  end

  // crossing selection for the crossing before the one in stage 5
  logic select_now, late_now;

  assign select_now = rising && (falling || early_next) && !early_hist[2] && above;
  assign late_now   = !spike8 && !cand_sat && late_bin_hit;

  // The line holds the candidate's fields whether or not it is selected, and
  // each load from it keeps them only with sel set, so that select_now drives
  // one flip-flop.
  cand_t cand_next;
  cand_t cand_line [2];

  assign cand_next = '{sel: select_now, spike: spike8, sat: cand_sat, late: late_now,
                       bin: bin_hist[2], energy: energy};

  function automatic cand_t selected(input cand_t c);
    return c.sel ? c : '0;
  endfunction

  always_ff @(posedge clk)
    if (rst_q)
      early_hist <= '{default: 1'b0};
    else begin
      early_hist[0] <= select_now && !falling;
      early_hist[1] <= early_hist[0];
      early_hist[2] <= early_hist[1];
    end

  always_ff @(posedge clk) begin
    cand_line[0] <= cand_next;
    cand_line[1] <= selected(cand_line[0]);
  end

  logic unused;
  assign unused = ^{trial_a[17:0], trial_b[17], trial_c[17], trial_d[17:0], gain_product[11:0], ratio_product[11:0]};

  // Crossing-rate outputs. The first two channels of the group are loaded in
  // slot 2, the last one a cycle later from its own stage register, so that
  // no output is loaded from the product or the selection logic; the users
  // take ecal[3g+2] and cand[3g+2] without their first arrival register
  // (the calibration chapter, output bus).
  ecal_t ec_line;

  always_ff @(posedge clk)
    ec_line <= ec3;

  always_ff @(posedge clk) begin
    if (slot_out == 2'd2) begin
      ecal[0] <= ec_line;
      ecal[1] <= ec3;
      cand[0] <= cand_line[1];
      cand[1] <= selected(cand_line[0]);
    end
    if (slot_out == 2'd0) begin
      ecal[2] <= ec3;
      cand[2] <= selected(cand_line[0]);
    end
  end

endmodule
