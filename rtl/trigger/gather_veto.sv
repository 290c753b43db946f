module gather_veto
  import awash_pkg::*;
  import awash_defaults_pkg::*;
(
  input  logic            clk,
  input  logic            rst,
  input  logic [1:0]      slot,
  input  param_ctl_t      param_ctl,
  output logic            copy_done,
  input  logic [3:0]      halo_target,

  input  cand_t           cand [NUM_CHANNELS],
  input  xtag_t           cand_tag,
  input  ecal_t           ecal [NUM_CHANNELS],
  input  xtag_t           ecal_tag,
  input  halo_code_t      halo_code [NUM_HALO_CODES],
  input  logic            halo_valid [NUM_HALO_CODES],
  input  xtag_t           halo_tag,

  output crystal_result_t result [NUM_CHANNELS],
  output xtag_t           result_tag,

  input  reg_req_t        reg_req,
  output reg_rsp_t        reg_rsp
);

  localparam int UNITS   = 7;
  localparam int ENTRIES = 9;
  localparam int VETO_THRESHOLD = 0;
  localparam int ISO_RATIO      = 1;
  localparam int HALO_VALUE     = 2;
  localparam int CAND_AFTER_ECAL = 2;
  localparam logic [3:0] MIN_TARGET = 4'd4;
  localparam int OWN_BITS = NUM_CHANNELS * ECAL_BITS;
  localparam int CAND_BITS = NUM_CHANNELS * 15;

  // edge neighbors north, south, west, east: 0 to 19 on the tile, 20 + h halo code h
  function automatic int neighbor(int crystal, int side);
    int row = crystal / TILE_COLS;
    int col = crystal % TILE_COLS;
    case (side)
      0: return row > 0 ? crystal - TILE_COLS : 20 + col;
      1: return row < TILE_ROWS - 1 ? crystal + TILE_COLS : 25 + col;
      2: return col > 0 ? crystal - 1 : 30 + row;
      default: return col < TILE_COLS - 1 ? crystal + 1 : 34 + row;
    endcase
  endfunction

  // halo neighbors of a crystal in side order, -1 when absent
  function automatic int halo_neighbor(int crystal, int which);
    int found = 0;
    if (crystal >= NUM_CHANNELS)
      return -1;
    for (int side = 0; side < 4; side++)
      if (neighbor(crystal, side) >= NUM_CHANNELS) begin
        if (found == which)
          return neighbor(crystal, side) - NUM_CHANNELS;
        found++;
      end
    return -1;
  endfunction

  function automatic logic [ENTRIES*12-1:0] defaults();
    logic [ENTRIES*12-1:0] value = '0;
    value[VETO_THRESHOLD*12 +: 12] = DEF_VETO_THRESHOLD;
    value[ISO_RATIO*12 +: 12]      = 12'(DEF_ISO_RATIO);
    for (int i = 0; i < 7; i++)
      value[(HALO_VALUE+i)*12 +: 12] = DEF_HALO_VALUE[i];
    return value;
  endfunction

  function automatic logic [ENTRIES*12-1:0] masks();
    logic [ENTRIES*12-1:0] value = '1;
    value[ISO_RATIO*12 +: 12] = 12'hf;
    return value;
  endfunction

  // parameter control, reset and target, registered on arrival
  param_ctl_t ctl = '0;
  logic       rst_q = 1'b1;
  logic [3:0] target_in;

  always_ff @(posedge clk) begin
    ctl       <= param_ctl;
    target_in <= halo_target;
  end

  (* keep *) always_ff @(posedge clk) rst_q <= rst;

  // parameter sets
  logic [11:0] front [ENTRIES];
  logic [11:0] back [ENTRIES];
  logic        front_set;
  logic        bank_write;
  logic [3:0]  bank_index;
  logic [11:0] bank_data;

  trig_param_bank #(
    .COUNT    (ENTRIES),
    .WIDTH    (12),
    .DEFAULTS (defaults()),
    .MASK     (masks())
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

  assign copy_done = 1'b1;

  // slot copies, loaded a cycle ahead from the slot, which counts without a break through rst.
  // The parameters, the control and every part of the stores have their own copy.
  function automatic logic [1:0] slot_after(logic [1:0] value);
    return (value == 2'd2) ? 2'd0 : value + 2'd1;
  endfunction

  logic [1:0] slot_control, slot_param;

  (* keep *) always_ff @(posedge clk) begin
    slot_control <= slot_after(slot);
    slot_param   <= slot_after(slot);
  end

  // delay, with the least target the own data can meet
  logic [3:0] delay;
  logic       target_low;

  always_ff @(posedge clk) begin
    target_low <= target_in < MIN_TARGET;
    delay      <= (target_in < MIN_TARGET) ? MIN_TARGET : target_in;
  end

  // crossing counter; entries written before rst ended are not trusted
  logic [3:0] filled;
  logic       trusted;

  always_ff @(posedge clk) begin
    if (rst_q)
      filled <= '0;
    else if (slot_control == 2'd2 && filled != 4'd15)
      filled <= filled + 4'd1;
    trusted <= filled >= delay;
  end

  // Own data crosses from the calibration groups through a pipeline register
  // and an input register, and is written in slot 2 of its crossing.
  logic [OWN_BITS-1:0]  ecal_pipe, ecal_in;
  cand_t                cand_pipe [NUM_CHANNELS];
  logic [CAND_BITS-1:0] cand_in;
  xtag_t                tag_pipe, tag_in;

  // ecal[3g+2] and cand[3g+2] are loaded a cycle after the other channels and skip the
  // pipeline register, so that the input registers hold every channel in the same cycles
  (* keep *) always_ff @(posedge clk) begin
    for (int i = 0; i < NUM_CHANNELS; i++)
      ecal_pipe[i*ECAL_BITS +: ECAL_BITS] <= ecal[i];
    cand_pipe <= cand;
    tag_pipe  <= ecal_tag;
    for (int i = 0; i < NUM_CHANNELS; i++)
      if (i % 3 == 2) begin
        ecal_in[i*ECAL_BITS +: ECAL_BITS] <= ecal[i];
        cand_in[i*15 +: 15] <= {cand[i].sel, cand[i].spike || cand[i].sat, cand[i].late, cand[i].energy};
      end else begin
        ecal_in[i*ECAL_BITS +: ECAL_BITS] <= ecal_pipe[i*ECAL_BITS +: ECAL_BITS];
        cand_in[i*15 +: 15] <= {cand_pipe[i].sel, cand_pipe[i].spike || cand_pipe[i].sat, cand_pipe[i].late,
                                cand_pipe[i].energy};
      end
    tag_in <= tag_pipe;
  end

  // Ring buffers in five parts of four crystals and one for the tag. Each
  // part has its own copies of the pointers and the write slot, so no
  // address net reaches more than a part of the buffer.
  localparam int PARTS = 5;

  logic [OWN_BITS-1:0]  ecal_own;
  logic [CAND_BITS-1:0] cand_own;
  xtag_t                tag_own;

  for (genvar k = 0; k <= PARTS; k++) begin : g_part
    logic [3:0] write_ptr, read_ptr;
    logic [1:0] slot_part;

    (* keep *) always_ff @(posedge clk) begin
      slot_part <= slot_after(slot);
      if (rst_q) begin
        write_ptr <= '0;
        read_ptr  <= 4'd1 - delay;
      end else if (slot_part == 2'd2) begin
        write_ptr <= write_ptr + 4'd1;
        // one crossing ahead of the halo codes
        read_ptr  <= write_ptr + 4'd2 - delay;
      end
    end

    if (k < PARTS) begin : g_data
      localparam int E0 = 4 * ECAL_BITS * k;
      localparam int C0 = 4 * 15 * k;

      logic [4*ECAL_BITS-1:0] ecal_store [16];
      logic [4*15-1:0]        cand_store [16];

      always_ff @(posedge clk)
        if (slot_part == 2'd2) begin
          ecal_store[write_ptr] <= ecal_in[E0 +: 4*ECAL_BITS];
          cand_store[write_ptr - 4'(CAND_AFTER_ECAL)] <= cand_in[C0 +: 4*15];
        end

      always_ff @(posedge clk) begin
        ecal_own[E0 +: 4*ECAL_BITS] <= ecal_store[read_ptr];
        cand_own[C0 +: 4*15]        <= cand_store[read_ptr];
      end
    end else begin : g_tag
      xtag_t tag_store [16];

      always_ff @(posedge clk)
        if (slot_part == 2'd2)
          tag_store[write_ptr] <= tag_in;

      always_ff @(posedge clk) begin
        tag_own       <= tag_store[read_ptr];
        tag_own.valid <= tag_store[read_ptr].valid && trusted;
      end
    end
  end

  // Parameters of the crossing in the units: the own part reads them in the
  // crossing before the halo codes, the halo part one crossing later. The
  // threshold and ratio feed adders in every cycle, so each unit loads its own.
  ecal_t       halo_value [7];
  logic        role;

  assign role = tag_own.set != front_set;

  always_ff @(posedge clk) begin
    if (slot_param == 2'd0)
      for (int i = 0; i < 7; i++)
        halo_value[i] <= role ? back[HALO_VALUE+i] : front[HALO_VALUE+i];
  end

  // crossbar and veto units, unit u serves crystal 3u+s in phase s
  for (genvar u = 0; u < UNITS; u++) begin : g_unit
    logic            unit_sel [3];
    logic            unit_shape [3];
    logic            unit_late [3];
    ecal_t           unit_energy [3];
    ecal_t           unit_tile [3][4];
    halo_code_t      unit_code [3][2];
    logic            unit_valid [3][2];
    crystal_result_t unit_result [3];
    logic [1:0]      phase_own, phase_pick;
    ecal_t           veto_threshold;
    logic [3:0]      iso_ratio;

    (* keep *) always_ff @(posedge clk)
      if (slot_param == 2'd2) begin
        veto_threshold <= role ? back[VETO_THRESHOLD] : front[VETO_THRESHOLD];
        iso_ratio      <= role ? back[ISO_RATIO][3:0] : front[ISO_RATIO][3:0];
      end

    // own phase copies: phase_own leads the slot by one, phase_pick equals it; the halo
    // codes picked by phase_pick are used a cycle later, in the phase that trails the slot
    // by one
    (* keep *) always_ff @(posedge clk) begin
      phase_own  <= slot_after(slot_after(slot));
      phase_pick <= slot_after(slot);
    end

    for (genvar s = 0; s < 3; s++) begin : g_slot
      localparam int CRYSTAL = 3 * u + s;

      if (CRYSTAL < NUM_CHANNELS) begin : g_used
        assign {unit_sel[s], unit_shape[s], unit_late[s], unit_energy[s]} = cand_own[CRYSTAL*15 +: 15];
        assign result[CRYSTAL] = unit_result[s];

        for (genvar side = 0; side < 4; side++) begin : g_side
          localparam int SOURCE = neighbor(CRYSTAL, side);
          if (SOURCE < NUM_CHANNELS) begin : g_tile
            assign unit_tile[s][side] = ecal_own[SOURCE*ECAL_BITS +: ECAL_BITS];
          end else begin : g_halo
            assign unit_tile[s][side] = '0;
          end
        end
      end else begin : g_unused
        assign {unit_sel[s], unit_shape[s], unit_late[s], unit_energy[s]} = '0;
        assign unit_tile[s] = '{default: '0};
      end

      for (genvar k = 0; k < 2; k++) begin : g_halo
        localparam int CODE = halo_neighbor(CRYSTAL, k);
        if (CODE >= 0) begin : g_used
          assign unit_code[s][k]  = halo_code[CODE];
          assign unit_valid[s][k] = halo_valid[CODE];
        end else begin : g_none
          assign unit_code[s][k]  = '0;
          assign unit_valid[s][k] = 1'b0;
        end
      end
    end

    gv_unit u_unit (
      .clk            (clk),
      .phase_own      (phase_own),
      .phase_pick     (phase_pick),
      .sel            (unit_sel),
      .shape          (unit_shape),
      .late           (unit_late),
      .energy         (unit_energy),
      .tile_energy    (unit_tile),
      .veto_threshold (veto_threshold),
      .iso_ratio      (iso_ratio),
      .halo_code      (unit_code),
      .halo_valid     (unit_valid),
      .halo_value     (halo_value),
      .result         (unit_result)
    );
  end

  // tag of the crossing in the units, two crossings to the result
  xtag_t tag_line [3] = '{default: '0};

  always_ff @(posedge clk)
    if (rst_q)
      tag_line <= '{default: '0};
    else if (slot_control == 2'd2) begin
      tag_line[0] <= tag_own;
      tag_line[1] <= tag_line[0];
      tag_line[2] <= tag_line[1];
    end

  assign result_tag = tag_line[2];

  // halo tag check
  logic [31:0] mismatch_count = '0;
  xtag_t       halo_tag_in = '0;

  always_ff @(posedge clk) begin
    halo_tag_in <= halo_tag;
    if (slot_control == 2'd1 && halo_tag_in.valid && tag_line[0].valid && halo_tag_in.xnum != tag_line[0].xnum)
      mismatch_count <= mismatch_count + 32'd1;
  end

  // registers: latch, decode, read, answer
  logic        request = 1'b0, decoded = 1'b0, picked = 1'b0, answer = 1'b0;
  logic        request_write;
  logic [13:0] request_index;
  logic [11:0] request_data;
  logic        request_set, request_status;
  logic [3:0]  request_entry;
  logic        decoded_write, decoded_set, decoded_status, decoded_count;
  logic [1:0]  answer_status;
  logic [31:0] answer_data;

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
      request_data  <= reg_req.wdata[11:0];
    end
  end

  always_comb begin
    request_set    = 1'b1;
    request_status = 1'b0;
    request_entry  = '0;
    case (request_index)
      14'h0: request_entry = 4'(VETO_THRESHOLD);
      14'h1: request_entry = 4'(ISO_RATIO);
      14'h4, 14'h5, 14'h6, 14'h7, 14'h8, 14'h9, 14'hA:
        request_entry = 4'(HALO_VALUE) + 4'(request_index - 14'h4);
      14'h10, 14'h11: begin
        request_set    = 1'b0;
        request_status = 1'b1;
      end
      default: request_set = 1'b0;
    endcase
  end

  always_ff @(posedge clk)
    if (request) begin
      decoded_write  <= request_write;
      decoded_set    <= request_set;
      decoded_status <= request_status;
      decoded_count  <= request_index[0];
      bank_index     <= request_entry;
      bank_data      <= request_data;
    end

  assign bank_write = decoded && decoded_write && decoded_set && !ctl.pending;

  // the set register and the status word are read into registers before the answer
  logic [1:0]  picked_status;
  logic        picked_from_status;
  logic [31:0] picked_word;
  logic [11:0] picked_set;

  always_ff @(posedge clk) begin
    picked_status <= REG_OK;
    if (!decoded_set && !(decoded_status && !decoded_write))
      picked_status <= REG_DECODE;
    else if (decoded_write && ctl.pending)
      picked_status <= REG_RETRY;
    picked_from_status <= decoded_status;
    picked_word        <= decoded_count ? mismatch_count : {31'd0, target_low};
    picked_set         <= back[bank_index];
    answer_status      <= picked_status;
    answer_data        <= picked_from_status ? picked_word : {20'd0, picked_set};
  end

  logic unused;
  assign unused = ^{cand_tag, halo_tag_in.set, halo_tag_in.bcid};

  assign reg_rsp.ack    = answer;
  assign reg_rsp.status = answer_status;
  assign reg_rsp.rdata  = answer_data;

endmodule
