module trigger_out
  import awash_pkg::*;
(
  input  logic            clk,
  input  logic            rst,
  input  proc_timing_t    tm,
  input  logic            adc_aligned,
  input  crystal_result_t result [NUM_CHANNELS],
  input  xtag_t           result_tag,
  output logic            running = 1'b0,

  input  logic            clk_link,
  input  logic            rst_link,
  input  logic [1:0]      slot_link,
  input  logic            slot_link_valid,
  input  logic            link_holdover,
  output logic [3:0]      trig_d [NUM_TRIG_LINKS],

  input  reg_req_t        reg_req,
  output reg_rsp_t        reg_rsp
);

  // configuration, kept through rst
  logic enable = 1'b1;

  // Inputs registered on arrival. A crystal that is not selected has zero
  // energy, so the trigger energy register clears on the veto bit alone and
  // needs no logic in front of it.
  ecal_t      energy_in [NUM_CHANNELS];
  logic       veto_in [NUM_CHANNELS];
  logic       late_in [NUM_CHANNELS];
  xtag_t      tag_in;
  logic       aligned_in, locked_in;
  logic [1:0] slot_word;
  logic       rst_q = 1'b1;

  always_ff @(posedge clk) begin
    for (int i = 0; i < NUM_CHANNELS; i++) begin
      energy_in[i] <= result[i].veto ? '0 : result[i].energy;
      veto_in[i]   <= result[i].veto;
      late_in[i]   <= result[i].late;
    end
    tag_in     <= result_tag;
    aligned_in <= adc_aligned;
    locked_in  <= tm.bcid_locked;
  end

  (* keep *) always_ff @(posedge clk) begin
    slot_word <= (tm.slot == 2'd2) ? 2'd0 : tm.slot + 2'd1;
    rst_q     <= rst;
  end

  // trigger energies in four groups of five
  logic [14:0] group_sum [4];
  logic [19:0] veto0;
  logic        late0;

  always_ff @(posedge clk) begin
    for (int g = 0; g < 4; g++)
      group_sum[g] <= (15'(energy_in[5*g]) + 15'(energy_in[5*g+1]))
                      + (15'(energy_in[5*g+2]) + 15'(energy_in[5*g+3])) + 15'(energy_in[5*g+4]);
    late0 <= 1'b0;
    for (int i = 0; i < NUM_CHANNELS; i++) begin
      veto0[i] <= veto_in[i];
      if (late_in[i] && !veto_in[i])
        late0 <= 1'b1;
    end
  end

  // tile sum, loaded with the word
  logic [16:0] total;
  logic        saturated;
  logic [35:0] data_word;

  assign total     = (17'(group_sum[0]) + 17'(group_sum[1])) + (17'(group_sum[2]) + 17'(group_sum[3]));
  assign saturated = |total[16:15];
  assign data_word = {late0, veto0, saturated ? 15'd32767 : total[14:0]};

  // data from an orbit boundary once the board is aligned and has sent a
  // marker since the bunch counter locked, so a receiver can align first
  logic ready, at_zero, start_now, send_data, marked;

  assign ready     = enable && aligned_in && locked_in && tag_in.valid;
  assign at_zero   = tag_in.valid && tag_in.bcid == '0;
  assign send_data = ready && (running || (at_zero && marked));
  assign start_now = send_data && !running;

  // The data word and the kind of word are held apart and the control words
  // are put in on the way to the link, which keeps the word mux out of the
  // tile sum.
  logic [35:0] word;
  logic [35:0] word_data;
  logic        word_is_data, word_is_marker;
  logic [19:0] veto1;
  logic        late1, saturated1;

  always_ff @(posedge clk)
    if (slot_word == 2'd2)
      word_data <= data_word;

  always_ff @(posedge clk)
    if (rst_q) begin
      running        <= 1'b0;
      marked         <= 1'b0;
      word_is_data   <= 1'b0;
      word_is_marker <= 1'b0;
    end else if (slot_word == 2'd2) begin
      running <= send_data;
      if (!locked_in)
        marked <= 1'b0;
      else if (!send_data && tag_in.bcid == '0)
        marked <= 1'b1;
      word_is_data   <= send_data;
      word_is_marker <= !send_data && tag_in.bcid == '0 && locked_in;
    end

  assign word = word_is_data ? word_data : (word_is_marker ? TRIG_MARKER : TRIG_IDLE);

  // counted from the word stage
  logic counted = 1'b0;

  always_ff @(posedge clk) begin
    counted    <= !rst_q && slot_word == 2'd2 && send_data;
    veto1      <= veto0;
    late1      <= late0;
    saturated1 <= saturated;
  end

  // counters, kept through rst
  logic [31:0] start_count = '0;
  logic [31:0] stop_count = '0;
  logic [31:0] veto_count = '0;
  logic [31:0] late_count = '0;
  logic [31:0] saturation_count = '0;
  logic        running_last = 1'b0;

  always_ff @(posedge clk) begin
    running_last <= running;
    if (running && !running_last)
      start_count <= start_count + 32'd1;
    if (!running && running_last)
      stop_count <= stop_count + 32'd1;
    if (counted) begin
      if (veto1 != '0)
        veto_count <= veto_count + 32'd1;
      if (late1)
        late_count <= late_count + 32'd1;
      if (saturated1)
        saturation_count <= saturation_count + 32'd1;
    end
  end

  logic [NUM_CHANNELS-1:0] selected;

  always_comb
    for (int i = 0; i < NUM_CHANNELS; i++)
      selected[i] = result[i].sel;

  logic unused;
  assign unused = ^{selected, start_now, tm.orbit, tm.xnum, tm.bcid, tm.first, tm.orbit_start, tm.l1a,
                    tag_in.set, tag_in.xnum};

  // link side, word held by clk_proc for a whole crossing and taken in link slot 0
  logic [1:0] proc_reset_sync = '1, slot_in = '0, link_slot = '0;
  logic       slot_valid_in = 1'b0, holdover_in = 1'b0, take = 1'b1, quiet = 1'b1;

  (* keep *) always_ff @(posedge clk_link) begin
    proc_reset_sync <= {proc_reset_sync[0], rst};
    {slot_in, slot_valid_in, holdover_in} <= {slot_link, slot_link_valid, link_holdover};
  end

  // set a cycle ahead, the next cycle being in slot slot_in + 2, or counted on alone
  always_ff @(posedge clk_link) begin
    link_slot <= slot_valid_in ? ((slot_in == 2'd0) ? 2'd2 : slot_in - 2'd1) : ((link_slot == 2'd2) ? 2'd0 : link_slot + 2'd1);
    take      <= slot_valid_in ? slot_in == 2'd1 : link_slot == 2'd2;
    quiet     <= holdover_in || !slot_valid_in;
  end

  // while clk_proc may be absent the word mux selects the constant idle; an and-or,
  // because a select of a constant is mapped to a synchronous reset with more LUTs
  logic [35:0] link_word;
  logic [7:0]  rest [NUM_TRIG_LINKS] = '{TRIG_IDLE[7:0], TRIG_IDLE[19:12], TRIG_IDLE[31:24]};
  assign link_word = ({36{quiet || proc_reset_sync[1] || rst_link}} & TRIG_IDLE) | ({36{!quiet && !proc_reset_sync[1] && !rst_link}} & word);

  // link k sends bits 12k+11 down to 12k, first bit in trig_d[k][0]; rst_link only makes
  // the next words idle, so the word in flight is completed and the framing is kept
  always_ff @(posedge clk_link)
    for (int k = 0; k < NUM_TRIG_LINKS; k++)
      if (take) begin
        for (int j = 0; j < 4; j++)
          trig_d[k][j] <= link_word[12*k + 11 - j];
        rest[k] <= link_word[12*k +: 8];
      end else begin
        for (int j = 0; j < 4; j++)
          trig_d[k][j] <= rest[k][7 - j];
        rest[k] <= {rest[k][3:0], 4'd0};
      end

  // registers: latch, decode, answer
  logic        request = 1'b0;
  logic        decoded = 1'b0;
  logic        request_write;
  logic [13:0] request_index;
  logic        request_data;
  logic [6:0]  pick;
  logic        refused;
  logic        answer = 1'b0;
  logic [1:0]  answer_status;
  logic [31:0] answer_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      request <= 1'b0;
      decoded <= 1'b0;
      answer  <= 1'b0;
    end else begin
      request <= reg_req.req;
      decoded <= request;
      answer  <= decoded;
    end
    if (reg_req.req) begin
      request_write <= reg_req.we;
      request_index <= reg_req.addr[15:2];
      request_data  <= reg_req.wdata[0];
    end
  end

  always_ff @(posedge clk) begin
    if (request && request_write && request_index == 14'h0)
      enable <= request_data;
    for (int k = 0; k < 7; k++)
      pick[k] <= request_index == 14'(k);
    refused <= request_index > 14'h6 || (request_write && request_index != 14'h0);

    answer_status <= refused ? REG_DECODE : REG_OK;
    answer_data   <= ({32{pick[0]}} & {31'd0, enable})
                   | ({32{pick[1]}} & {28'd0, tag_in.valid, locked_in, aligned_in, running})
                   | ({32{pick[2]}} & start_count)
                   | ({32{pick[3]}} & stop_count)
                   | ({32{pick[4]}} & veto_count)
                   | ({32{pick[5]}} & late_count)
                   | ({32{pick[6]}} & saturation_count);
  end

  assign reg_rsp.ack    = answer;
  assign reg_rsp.status = answer_status;
  assign reg_rsp.rdata  = answer_data;

endmodule
