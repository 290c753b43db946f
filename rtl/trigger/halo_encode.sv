module halo_encode
  import awash_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic [1:0]   slot,

  // energies registered twice on arrival, the tag once
  input  ecal_t        ecal [NUM_CHANNELS],
  input  logic         tag_valid,
  input  logic         tag_set,
  input  logic         marker,
  input  ecal_t        threshold [2][6],

  input  logic [NUM_HALO_LINKS-1:0] send_ready,
  input  logic [NUM_HALO_LINKS-1:0] send_data,

  output logic [3:0]   tx_head [NUM_HALO_LINKS],
  output logic [7:0]   tx_tail [NUM_HALO_LINKS]
);

  // Code c is edge crystal EDGE_CRYSTAL[c]. The 14 codes are compared five
  // at a time in the order of ORDER, from slot 2 of the crossing of the tag
  // to slot 1 of the next, so the eight codes of word positions 0 and 1 are
  // ready for the head at the end of that slot 1 and the tail follows a slot
  // later.
  localparam int EDGE_CODES = 14;
  localparam int LANES      = 5;
  localparam int EDGE_CRYSTAL [EDGE_CODES] = '{0, 1, 2, 3, 4, 15, 16, 17, 18, 19, 5, 10, 9, 14};
  localparam int ORDER [3 * LANES] = '{0, 4, 5, 9, 1, 6, 10, 12, 2, 7, 11, 13, 3, 8, 0};

  // thresholds of the set of the data, one cycle ahead of the comparisons
  ecal_t thresh [6];

  always_ff @(posedge clk)
    thresh <= threshold[tag_set];

  // step 0 in slot 2, step 1 in slot 0, step 2 in slot 1; every lane and the code
  // registers have their own one-hot copy of the step, loaded from the slot a
  // cycle ahead, so that no slot decode lies before the comparators
  function automatic logic [2:0] step_hot(logic [1:0] value);
    // the step of the cycle after the one whose slot is value
    case (value)
      2'd0:    return 3'b100;  // slot 1 follows, step 2
      2'd1:    return 3'b001;  // slot 2 follows, step 0
      default: return 3'b010;  // slot 0 follows, step 1
    endcase
  endfunction

  ecal_t      energy [LANES];
  logic [5:0] above [LANES];
  logic [2:0] step_code;

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    logic [2:0] step_lane;

    (* keep *) always_ff @(posedge clk) step_lane <= step_hot(slot);

    always_comb begin
      energy[k] = (step_lane[0] ? ecal[EDGE_CRYSTAL[ORDER[k]]] : '0)
                | (step_lane[1] ? ecal[EDGE_CRYSTAL[ORDER[LANES + k]]] : '0)
                | (step_lane[2] ? ecal[EDGE_CRYSTAL[ORDER[2 * LANES + k]]] : '0);
      for (int t = 0; t < 6; t++)
        above[k][t] = !(energy[k] < thresh[t]);
    end
  end

  (* keep *) always_ff @(posedge clk) step_code <= step_hot(slot);

  logic [5:0] code_above [EDGE_CODES];

  always_ff @(posedge clk)
    for (int k = 0; k < LANES; k++)
      for (int s = 0; s < 3; s++)
        if (step_code[s] && s * LANES + k < EDGE_CODES)
          code_above[ORDER[s * LANES + k]] <= above[k];

  // number of thresholds reached, as two full adders and their sum
  function automatic halo_code_t count(logic [5:0] bits);
    logic [1:0] low, high;
    low  = {1'b0, bits[0]} + {1'b0, bits[1]} + {1'b0, bits[2]};
    high = {1'b0, bits[3]} + {1'b0, bits[4]} + {1'b0, bits[5]};
    return {1'b0, low} + {1'b0, high};
  endfunction

  halo_code_t code [EDGE_CODES];

  always_comb
    for (int c = 0; c < EDGE_CODES; c++)
      code[c] = count(code_above[c]);

  // link words
  logic [11:0] data_word [NUM_HALO_LINKS];
  logic [11:0] control_word [NUM_HALO_LINKS];
  logic [NUM_HALO_LINKS-1:0] mode_data;
  logic [NUM_HALO_LINKS-1:0] mode_ready;
  logic mode_marker;

  always_comb begin
    data_word[0] = {code[0], code[1], code[2], code[3]} ^ HALO_DATA_INVERT;
    data_word[1] = {code[4], 9'd0} ^ HALO_DATA_INVERT;
    data_word[2] = {code[5], code[6], code[7], code[8]} ^ HALO_DATA_INVERT;
    data_word[3] = {code[9], 9'd0} ^ HALO_DATA_INVERT;
    data_word[4] = {code[0], code[10], code[11], code[5]} ^ HALO_DATA_INVERT;
    data_word[5] = {code[4], code[12], code[13], code[9]} ^ HALO_DATA_INVERT;
    for (int l = 0; l < NUM_HALO_LINKS; l++)
      control_word[l] = (mode_marker ? HALO_MARKER : HALO_IDLE) | {11'd0, mode_ready[l]};
  end

  // mode of the word, taken once per crossing in slot 2 of the crossing of the tag
  always_ff @(posedge clk) begin
    if (rst) begin
      mode_data   <= '0;
      mode_ready  <= '0;
      mode_marker <= 1'b0;
    end else if (slot == 2'd2) begin
      mode_data   <= send_data & {NUM_HALO_LINKS{tag_valid}};
      mode_ready  <= send_ready;
      mode_marker <= marker;
    end
  end

  // head at the end of slot 1, tail at the end of slot 2, each held a crossing
  always_ff @(posedge clk)
    for (int l = 0; l < NUM_HALO_LINKS; l++) begin
      if (rst) begin
        tx_head[l] <= HALO_IDLE[11:8];
        tx_tail[l] <= HALO_IDLE[7:0];
      end else if (slot == 2'd1) begin
        tx_head[l] <= mode_data[l] ? data_word[l][11:8] : control_word[l][11:8];
      end else if (slot == 2'd2) begin
        tx_tail[l] <= mode_data[l] ? data_word[l][7:0] : control_word[l][7:0];
      end
    end

endmodule
