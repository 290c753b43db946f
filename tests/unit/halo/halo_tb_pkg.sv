package halo_tb_pkg;

  localparam real ECLK_HALF = 2.079;

  // thresholds of set 1, written over the register bus; no value equals a target,
  // the half width or the link enables, so that every local register reads back apart
  localparam int SET1_THRESHOLD [6] = '{2, 8, 20, 50, 100, 1000};

  // halo code h comes from the partner's crystal
  localparam int HALO_SOURCE [18] = '{15, 16, 17, 18, 19, 0, 1, 2, 3, 4, 4, 9, 14, 19, 0, 5, 10, 15};
  localparam int PARTNER [6] = '{2, 3, 0, 1, 5, 4};
  localparam int FIRST_CODE [7] = '{0, 4, 5, 9, 10, 14, 18};

  int orbit_length = 3564;

  // a board whose energies are all zero over a range of crossings, as a quiet neighbor
  int quiet_board = -1;
  int quiet_from = 0;
  int quiet_until = 0;

  // edge crystals 0 to 3 of a board held at fixed codes, with one crossing of other codes
  // at pattern_odd
  int pattern_board = -1;
  int pattern_from = 0;
  int pattern_until = 0;
  int pattern_odd = -1;
  int pattern_codes [4] = '{2, 2, 0, 2};
  int pattern_odd_codes [4] = '{2, 2, 0, 2};

  // every legal code word held for sweep_hold crossings on the crystals of three links,
  // then uniform random codes until sweep_until
  int sweep_board = -1;
  int sweep_from = 0;
  int sweep_hold = 1;
  int sweep_until = 0;
  localparam int SWEEP_WORDS = 2401;
  localparam int SWEEP_CRYSTALS [3][4] = '{'{0, 1, 2, 3}, '{15, 16, 17, 18}, '{4, 9, 14, 19}};

  function automatic logic set_of(int crossing);
    return crossing[3] ^ crossing[6];
  endfunction

  // the lowest energy that gives a code in the set of the crossing
  function automatic int energy_of(int code, logic set);
    if (code == 0)
      return 0;
    return set ? SET1_THRESHOLD[code - 1] : int'(awash_defaults_pkg::DEF_HALO_THRESHOLD[code - 1]);
  endfunction

  function automatic int unsigned mix(int unsigned value);
    value = value * 32'd2654435761;
    value = value ^ (value >> 15);
    value = value * 32'd2246822519;
    return value ^ (value >> 13);
  endfunction

  function automatic int sweep_code(int crossing, int channel);
    int step, word;
    step = (crossing - sweep_from) / sweep_hold;
    for (int g = 0; g < 3; g++)
      for (int p = 0; p < 4; p++)
        if (SWEEP_CRYSTALS[g][p] == channel) begin
          if (step >= SWEEP_WORDS)
            return int'(mix(32'(crossing) * 32'd7 + 32'(channel)) % 7);
          word = g == 0 ? step : g == 1 ? SWEEP_WORDS - 1 - step : (step * 1123) % SWEEP_WORDS;
          for (int d = 0; d < 3 - p; d++)
            word /= 7;
          return word % 7;
        end
    return -1;
  endfunction

  function automatic int ecal_value(int board, int crossing, int channel);
    int unsigned h;
    int bucket;
    if (board == pattern_board && crossing >= pattern_from && crossing < pattern_until && channel < 4)
      return energy_of(crossing == pattern_odd ? pattern_odd_codes[channel] : pattern_codes[channel], set_of(crossing));
    if (board == sweep_board && crossing >= sweep_from && crossing < sweep_until && sweep_code(crossing, channel) >= 0)
      return energy_of(sweep_code(crossing, channel), set_of(crossing));
    if (board == quiet_board && crossing >= quiet_from && crossing < quiet_until)
      return 0;
    h = 32'(crossing) * 32'd2654435761 ^ 32'(channel * 40503 + board * 977 + 12345);
    h = h ^ (h >> 15);
    h = h * 32'd2246822519;
    h = h ^ (h >> 13);
    bucket = int'(h % 12);
    if (bucket == 0)
      return 0;
    if (bucket == 11)
      return 4095;
    return int'((1 << (bucket - 1)) + (h >> 8) % (1 << bucket));
  endfunction

  function automatic int code_of(int value, logic set, logic wrong_set);
    int code = 0;
    for (int t = 0; t < 6; t++)
      if (value >= ((set && !wrong_set) ? SET1_THRESHOLD[t] : int'(awash_defaults_pkg::DEF_HALO_THRESHOLD[t])))
        code++;
    return code;
  endfunction

endpackage
