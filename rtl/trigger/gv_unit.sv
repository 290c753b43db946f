module gv_unit
  import awash_pkg::*;
(
  input  logic        clk,
  input  logic [1:0]  phase_own,
  input  logic [1:0]  phase_pick,

  // own data of the three crystals, read from the stores one crossing ahead
  input  logic        sel [3],
  input  logic        shape [3],
  input  logic        late [3],
  input  ecal_t       energy [3],
  input  ecal_t       tile_energy [3][4],
  input  ecal_t       veto_threshold,
  input  logic [3:0]  iso_ratio,

  // halo neighbors straight from the halo bus, absent ones tied low
  input  halo_code_t  halo_code [3][2],
  input  logic        halo_valid [3][2],
  input  ecal_t       halo_value [7],

  output crystal_result_t result [3]
);

  // input registers; keep stops the copies of one energy in the
  // neighboring units from being merged. The halo codes of the crystal in
  // turn are picked on arrival, by phase_pick, so that only the energy
  // lookup lies between these registers and halo_a and halo_b.
  logic  sel_in [3];
  logic  shape_in [3];
  logic  late_in [3];
  ecal_t energy_in [3];
  ecal_t tile_in [3][4];
  halo_code_t code_pick [2];
  logic  valid_pick [2];

  (* keep *) always_ff @(posedge clk) begin
    sel_in    <= sel;
    shape_in  <= shape;
    late_in   <= late;
    energy_in <= energy;
    tile_in   <= tile_energy;
    for (int k = 0; k < 2; k++) begin
      code_pick[k]  <= halo_code[phase_pick][k];
      valid_pick[k] <= halo_valid[phase_pick][k] && halo_code[phase_pick][k] != 3'd7;
    end
  end

  // candidate and tile neighbors
  logic  sel1, shape1, late1;
  ecal_t energy1;
  ecal_t neighbor1 [4];

  always_ff @(posedge clk) begin
    sel1      <= sel_in[phase_own];
    shape1    <= shape_in[phase_own];
    late1     <= late_in[phase_own];
    energy1   <= energy_in[phase_own];
    neighbor1 <= tile_in[phase_own];
  end

  // pair sums, ratio terms by shift and add
  logic        sel2, shape2, late2, above2;
  ecal_t       energy2;
  logic [12:0] pair_a2, pair_b2;
  logic [14:0] ratio_low2;
  logic [15:0] ratio_high2;

  always_ff @(posedge clk) begin
    pair_a2     <= 13'(neighbor1[0]) + 13'(neighbor1[1]);
    pair_b2     <= 13'(neighbor1[2]) + 13'(neighbor1[3]);
    ratio_low2  <= (iso_ratio[0] ? 15'(energy1) : 15'd0) + (iso_ratio[1] ? 15'({energy1, 1'b0}) : 15'd0);
    ratio_high2 <= (iso_ratio[2] ? 16'({energy1, 2'b0}) : 16'd0) + (iso_ratio[3] ? 16'({energy1, 3'b0}) : 16'd0);
    above2      <= !(energy1 < veto_threshold);
    sel2        <= sel1;
    shape2      <= shape1;
    late2       <= late1;
    energy2     <= energy1;
  end

  logic        sel3, late3, armed3;
  ecal_t       energy3;
  logic [13:0] tile_sum3;
  logic [15:0] limit3;

  always_ff @(posedge clk) begin
    tile_sum3 <= 14'(pair_a2) + 14'(pair_b2);
    limit3    <= 16'(ratio_low2) + ratio_high2;
    armed3    <= sel2 && above2 && shape2;
    sel3      <= sel2;
    late3     <= late2;
    energy3   <= energy2;
  end

  // room left for the halo neighbors: 16 * (tile + halo) <= limit holds
  // exactly when halo <= floor(limit / 16) - tile
  logic               sel4, late4, armed4;
  ecal_t              energy4;
  logic signed [15:0] room4;

  always_ff @(posedge clk) begin
    room4   <= signed'(16'(limit3[15:4])) - signed'(16'(tile_sum3));
    armed4  <= armed3;
    sel4    <= sel3;
    late4   <= late3;
    energy4 <= energy3;
  end

  logic unused;
  assign unused = ^limit3[3:0];

  // halo codes to energies, then their sum
  ecal_t       halo_a, halo_b;
  logic [12:0] halo_sum;

  always_ff @(posedge clk) begin
    halo_a   <= valid_pick[0] ? halo_value[code_pick[0]] : '0;
    halo_b   <= valid_pick[1] ? halo_value[code_pick[1]] : '0;
    halo_sum <= 13'(halo_a) + 13'(halo_b);
  end

  // isolation and veto
  crystal_result_t decided;
  crystal_result_t decided_line [2];

  assign decided = '{sel: sel4, veto: armed4 && !(room4 < signed'({3'd0, halo_sum})), late: late4,
                     energy: energy4};

  always_ff @(posedge clk) begin
    decided_line[0] <= decided;
    decided_line[1] <= decided_line[0];
  end

  // own slot copy for the result load, a cycle ahead; the slot counts through rst
  logic result_now;

  (* keep *) always_ff @(posedge clk) result_now <= phase_own == 2'd2;

  always_ff @(posedge clk)
    if (result_now)
      result <= '{decided_line[1], decided_line[0], decided};

endmodule
