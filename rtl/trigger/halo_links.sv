module halo_links
  import awash_pkg::*;
  import awash_defaults_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  proc_timing_t tm,
  input  param_ctl_t   param_ctl,
  output logic         copy_done,

  input  ecal_t        ecal [NUM_CHANNELS],
  input  xtag_t        ecal_tag,

  output halo_code_t   halo_code [NUM_HALO_CODES],
  output logic         halo_valid [NUM_HALO_CODES],
  output xtag_t        halo_tag,
  output logic [3:0]   halo_target,

  input  logic         clk_link,
  input  logic         rst_link,
  input  logic [1:0]   slot_link,
  input  logic         slot_link_valid,
  input  logic         link_holdover,
  input  logic [3:0]   halo_q [NUM_HALO_LINKS],
  output logic [NUM_HALO_LINKS-1:0] dly_loadn,
  output logic [NUM_HALO_LINKS-1:0] dly_move,
  output logic [NUM_HALO_LINKS-1:0] dly_direction,
  input  logic [NUM_HALO_LINKS-1:0] dly_cflag,
  output logic [3:0]   halo_d [NUM_HALO_LINKS],

  input  reg_req_t     reg_req,
  output reg_rsp_t     reg_rsp
);

  localparam logic [3:0] DEFAULT_TARGET     = 4'd5;
  localparam logic [6:0] DEFAULT_HALF_WIDTH = 7'd42;

  // configuration, never reset by rst
  logic [NUM_HALO_LINKS-1:0] enable = '1;
  logic [3:0]  target     = DEFAULT_TARGET;
  logic [6:0]  half_width = DEFAULT_HALF_WIDTH;
  ecal_t       threshold [2][6] = '{DEF_HALO_THRESHOLD, DEF_HALO_THRESHOLD};

  logic unused_timing;
  assign unused_timing = ^{tm.first, tm.bcid, tm.orbit, tm.xnum, tm.bcid_locked, tm.orbit_start, tm.l1a};

  // Inputs registered on arrival. The energies and the tag pass a pipeline
  // register, the energies a second register before the encoder.
  param_ctl_t  ctl = '0;
  ecal_t       ecal_pipe [NUM_CHANNELS];
  ecal_t       ecal_in [NUM_CHANNELS];
  xtag_t       tag_pipe;
  logic        zero_pipe;
  logic [1:0]  slot_in;

  // keep: gather_veto registers the same inputs, and a merged copy would sit in either unit.
  // ecal[3g+2] is loaded a cycle after the other channels and skips ecal_pipe, so that
  // ecal_in holds every channel in the same cycles.
  (* keep *) always_ff @(posedge clk) begin
    ctl       <= param_ctl;
    ecal_pipe <= ecal;
    tag_pipe  <= ecal_tag;
    slot_in   <= tm.slot;
    for (int i = 0; i < NUM_CHANNELS; i++)
      ecal_in[i] <= (i % 3 == 2) ? ecal[i] : ecal_pipe[i];
  end

  // the crossing-0 decode of the tag is registered beside it, because it fans out to the six
  // receivers and the age counter across the unit
  (* keep *) always_ff @(posedge clk) zero_pipe <= ecal_tag.valid && ecal_tag.bcid == '0;

  // slot and reset copies of the common logic; slot_local follows the slot
  // with slot_in one cycle behind it
  function automatic logic [1:0] slot_after(logic [1:0] value);
    return (value == 2'd2) ? 2'd0 : value + 2'd1;
  endfunction

  logic [1:0] slot_local;
  logic       first_local;
  logic       rst_q = 1'b1;

  (* keep *) always_ff @(posedge clk) begin
    slot_local  <= slot_after(slot_after(slot_in));
    first_local <= slot_in == 2'd0;
    rst_q       <= rst;
  end

  // local crossing reference, crossings since ecal of crossing 0
  logic       zero_now;
  logic       zero_seen;
  logic [5:0] age_last;
  logic [5:0] age;
  logic [3:0] ptr;

  assign zero_now = zero_pipe;
  assign age      = zero_now ? 6'd0 : age_last;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      zero_seen <= 1'b0;
      age_last  <= '1;
      ptr       <= '0;
    end else if (first_local) begin
      if (zero_now)
        zero_seen <= 1'b1;
      age_last <= (age == '1) ? age : age + 6'd1;
      ptr      <= ptr + 4'd1;
    end
  end

  // A TARGET write is taken at the end of slot 0 and acts at the crossing edge
  // that follows, where the codes, halo_tag and the halo_target port all change
  // together. The slots between let the users register what they derive from it.
  logic [3:0] target_taken = DEFAULT_TARGET;
  logic [3:0] target_now   = DEFAULT_TARGET;

  always_ff @(posedge clk) begin
    if (slot_local == 2'd0)
      target_taken <= target;
    if (first_local)
      target_now <= target_taken;
  end

  assign halo_target = target_now;

  // tag delayed by the target; a target of 0 gives no valid tag, because
  // the tag must leave from a register
  xtag_t      tag_line [16];
  xtag_t      tag_late = '0;
  logic [3:0] filled;

  always_ff @(posedge clk)
    if (first_local)
      tag_line[ptr] <= tag_pipe;

  logic [3:0] tag_index;
  logic       tag_filled;

  always_ff @(posedge clk) begin
    tag_index  <= ptr - target_taken + 4'd1;
    tag_filled <= filled >= target_taken && target_taken != '0;
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      tag_late <= '0;
      filled   <= '0;
    end else if (first_local) begin
      tag_late       <= tag_line[tag_index];
      tag_late.valid <= tag_line[tag_index].valid && tag_filled;
      if (filled != 4'd15)
        filled <= filled + 4'd1;
    end
  end

  assign halo_tag = tag_late;

  // link side
  logic [3:0]  tx_head [NUM_HALO_LINKS];
  logic [7:0]  tx_tail [NUM_HALO_LINKS];
  logic [3:0]  rx_offset [NUM_HALO_LINKS];
  logic [11:0] rx_word [NUM_HALO_LINKS];
  logic        rx_found [NUM_HALO_LINKS];
  logic [3:0]  rx_found_offset [NUM_HALO_LINKS];
  logic        rx_found_marker [NUM_HALO_LINKS];
  logic        rx_moved [NUM_HALO_LINKS];

  halo_link_io u_link_io (
    .clk_link        (clk_link),
    .rst_link        (rst_link),
    .slot_link       (slot_link),
    .slot_link_valid (slot_link_valid),
    .link_holdover   (link_holdover),
    .rst_proc        (rst),
    .tx_head         (tx_head),
    .tx_tail         (tx_tail),
    .rx_offset       (rx_offset),
    .rx_word         (rx_word),
    .rx_found        (rx_found),
    .rx_found_offset (rx_found_offset),
    .rx_found_marker (rx_found_marker),
    .rx_moved        (rx_moved),
    .halo_q          (halo_q),
    .halo_d          (halo_d)
  );

  // transmit
  logic [NUM_HALO_LINKS-1:0] send_ready;
  logic [NUM_HALO_LINKS-1:0] send_data;

  halo_encode u_encode (
    .clk        (clk),
    .rst        (rst_q),
    .slot       (slot_local),
    .ecal       (ecal_in),
    .tag_valid  (tag_pipe.valid),
    .tag_set    (tag_pipe.set),
    .marker     (zero_now),
    .threshold  (threshold),
    .send_ready (send_ready),
    .send_data  (send_data),
    .tx_head    (tx_head),
    .tx_tail    (tx_tail)
  );

  // receive
  localparam int FIRST_CODE [NUM_HALO_LINKS] = '{0, 4, 5, 9, 10, 14};

  logic [31:0] status [NUM_HALO_LINKS];
  logic [4:0]  events [NUM_HALO_LINKS];
  logic [NUM_HALO_LINKS-1:0] link_valid;

  for (genvar l = 0; l < NUM_HALO_LINKS; l++) begin : g_rx
    localparam int CODES = (l == 1 || l == 3) ? 1 : 4;

    halo_code_t code [CODES];

    // slot, crossing edge and reset copies of the receiver
    logic [1:0] rx_slot;
    logic       rx_first;
    logic       rx_rst = 1'b1;

    (* keep *) always_ff @(posedge clk) begin
      rx_slot  <= slot_after(slot_after(slot_in));
      rx_first <= slot_in == 2'd0;
      rx_rst   <= rst;
    end

    halo_receiver #(.CODES(CODES)) u_receiver (
      .clk           (clk),
      .rst           (rx_rst),
      .slot          (rx_slot),
      .first         (rx_first),
      .age           (age),
      .zero_now      (zero_now),
      .zero_seen     (zero_seen),
      .ptr           (ptr),
      .enable        (enable[l]),
      .target        (target_taken),
      .half_width    (half_width),
      .rx_word         (rx_word[l]),
      .rx_found        (rx_found[l]),
      .rx_found_offset (rx_found_offset[l]),
      .rx_found_marker (rx_found_marker[l]),
      .rx_moved        (rx_moved[l]),
      .offset        (rx_offset[l]),
      .dly_loadn     (dly_loadn[l]),
      .dly_move      (dly_move[l]),
      .dly_direction (dly_direction[l]),
      .dly_cflag     (dly_cflag[l]),
      .send_ready    (send_ready[l]),
      .send_data     (send_data[l]),
      .code          (code),
      .valid         (link_valid[l]),
      .status        (status[l]),
      .events        (events[l])
    );

    for (genvar c = 0; c < CODES; c++) begin : g_code
      assign halo_code[FIRST_CODE[l] + c]  = code[c];
      assign halo_valid[FIRST_CODE[l] + c] = link_valid[l];
    end
  end

  // crossings without valid codes, one link per cycle into a small memory;
  // a link is visited every six cycles, so at most two crossings wait
  logic [31:0] invalid_counts [8];
  logic [1:0]  invalid_waiting [NUM_HALO_LINKS];
  logic [2:0]  invalid_visit = '0;
  logic [31:0] invalid_sum;

  initial begin
    for (int i = 0; i < 8; i++)
      invalid_counts[i] = '0;
    for (int l = 0; l < NUM_HALO_LINKS; l++)
      invalid_waiting[l] = '0;
  end

  assign invalid_sum = invalid_counts[invalid_visit] + {30'd0, invalid_waiting[invalid_visit]};

  always_ff @(posedge clk) begin
    invalid_visit <= (invalid_visit == 3'(NUM_HALO_LINKS - 1)) ? 3'd0 : invalid_visit + 3'd1;
    invalid_counts[invalid_visit] <= invalid_sum;
    for (int l = 0; l < NUM_HALO_LINKS; l++) begin
      logic missed;
      missed = slot_local == 2'd0 && tag_late.valid && !link_valid[l];
      if (3'(l) == invalid_visit)
        invalid_waiting[l] <= {1'b0, missed};
      else
        invalid_waiting[l] <= invalid_waiting[l] + {1'b0, missed};
    end
  end

  // register request, held until the next one; the request, answer and write flags
  // start cleared and are masked by rst, so that no write comes from power-up or reset.
  // They take rst only with rst_q, because rst rises between clock edges.
  logic        held;
  logic        request = 1'b0;
  logic        request_write;
  logic [13:0] index;
  logic [11:0] request_data;
  logic [8:0]  local_pick;
  logic [2:0]  link;
  logic        write_set;

  // one-hot pick of a local read: ENABLE, TARGET, HALF_WIDTH, then the six thresholds
  function automatic logic [8:0] local_decode(logic [3:0] offset);
    logic [8:0] hot;
    for (int k = 0; k < 9; k++)
      hot[k] = offset == 4'(k < 3 ? k : k + 1);
    return hot;
  endfunction

  assign held = rst && rst_q;

  always_ff @(posedge clk) begin
    request <= reg_req.req && !held;
    if (reg_req.req) begin
      request_write <= reg_req.we;
      index         <= reg_req.addr[15:2];
      request_data  <= reg_req.wdata[11:0];
      local_pick    <= local_decode(reg_req.addr[5:2]);
    end
  end

  assign link      = index[2:0];
  assign write_set = index >= 14'h4 && index <= 14'h9;

  // Event counters in a small memory, index {kind, link}, visited in turn.
  // Link losses use the unused link numbers 6 and 7 of the other kinds.
  function automatic logic [4:0] loss_index(logic [2:0] number);
    return {number[2:1], 2'b11, number[0]};
  endfunction

  logic [15:0] counts [32];
  logic [31:0] pending = '0;
  logic [31:0] raised;
  logic [4:0]  visit = '0;
  logic [4:0]  bump_index;
  logic [15:0] bump_value;
  logic        bump = 1'b0;
  logic [4:0]  count_index;
  logic [15:0] count_read;

  initial
    for (int i = 0; i < 32; i++)
      counts[i] = '0;

  always_comb begin
    raised = '0;
    for (int l = 0; l < NUM_HALO_LINKS; l++) begin
      for (int k = 0; k < 4; k++)
        raised[8 * k + l] = events[l][k];
      raised[loss_index(3'(l))] = events[l][4];
    end
  end

  // The sequencer reads and bumps one counter per cycle. A register request
  // takes the memory for a cycle and the sequencer waits on the same counter,
  // so every counter is visited within 32 cycles plus the requests between.
  assign count_index = request ? (index[6] ? loss_index(link) : index[4:0]) : visit;
  assign count_read  = counts[count_index];

  // the visited bit is cleared whether it was set or not, which keeps the
  // pending pick out of the path into pending
  always_ff @(posedge clk) begin
    logic [31:0] taken;
    taken = '0;
    bump  <= 1'b0;
    if (!request) begin
      visit        <= visit + 5'd1;
      taken[visit] = 1'b1;
      bump         <= pending[visit];
      bump_index   <= visit;
      bump_value   <= count_read;
    end
    if (rst_q)
      pending <= '0;
    else
      pending <= (pending & ~taken) | raised;
  end

  always_ff @(posedge clk)
    if (bump && bump_value != 16'hFFFF)
      counts[bump_index] <= bump_value + 16'd1;

  // shadow set for register access
  logic shadow;
  logic copied = 1'b1;

  assign shadow    = !ctl.active;
  assign copy_done = copied;

  // decode
  logic read_hit;
  logic read_only;
  logic read_link;

  always_comb begin
    read_hit  = 1'b1;
    read_only = 1'b0;
    read_link = 1'b0;
    case (index[13:3])
      11'h0: read_hit = index[2:0] != 3'd3;
      11'h1: read_hit = index[2:1] == 2'd0;
      11'h2, 11'h3, 11'h4, 11'h5, 11'h6, 11'h7, 11'h8: begin
        read_only = 1'b1;
        read_link = 1'b1;
        read_hit  = link < 3'(NUM_HALO_LINKS);
      end
      default: read_hit = 1'b0;
    endcase
  end

  // read candidates and write decisions, one cycle after the request; the local
  // read is an and-or over the pick decoded on arrival
  logic [2:0]  set_index;
  logic [11:0] local_data;

  assign set_index = index[2:0] - 3'd4;

  always_comb begin
    local_data = {6'd0, enable} & {12{local_pick[0]}} | {8'd0, target} & {12{local_pick[1]}}
                 | {5'd0, half_width} & {12{local_pick[2]}};
    for (int k = 0; k < 6; k++)
      local_data |= threshold[shadow][k] & {12{local_pick[3 + k]}};
  end

  logic        answer = 1'b0;
  logic [1:0]  answer_status;
  logic [1:0]  answer_source;
  logic [11:0] answer_local;
  logic [31:0] answer_status_word;
  logic [31:0] answer_invalid;
  logic [15:0] answer_count;
  logic        write_config = 1'b0;
  logic        write_threshold = 1'b0;
  logic [2:0]  write_index;
  logic [11:0] write_data;

  always_ff @(posedge clk) begin
    answer          <= request && !held;
    write_config    <= 1'b0;
    write_threshold <= 1'b0;
    answer_status   <= REG_OK;
    if (!read_hit || (request_write && read_only))
      answer_status <= REG_DECODE;
    else if (request_write && write_set && ctl.pending)
      answer_status <= REG_RETRY;
    else if (request && request_write && !held) begin
      write_config    <= !write_set;
      write_threshold <= write_set;
    end
    write_index <= write_set ? set_index : index[2:0];
    write_data  <= request_data;

    if (index[13:3] == 11'h2)
      answer_source <= 2'd2;
    else if (index[13:3] == 11'h3)
      answer_source <= 2'd3;
    else
      answer_source <= {1'b0, read_link};
    answer_local       <= local_data;
    answer_status_word <= status[link];
    answer_invalid     <= invalid_counts[link];
    answer_count       <= count_read;
  end

  always_ff @(posedge clk) begin
    reg_rsp <= '0;
    if (answer && !held) begin
      reg_rsp.ack    <= 1'b1;
      reg_rsp.status <= answer_status;
      if (answer_status != REG_DECODE)
        case (answer_source)
          2'd0:    reg_rsp.rdata <= {20'd0, answer_local};
          2'd2:    reg_rsp.rdata <= answer_status_word;
          2'd3:    reg_rsp.rdata <= answer_invalid;
          default: reg_rsp.rdata <= {16'd0, answer_count};
        endcase
    end
  end

  // parameter set, copy and defaults
  // A write lands with its answer. The bus carries one request at a time, so
  // no commit or load of defaults can fall between the decision and the write.
  // The enables take rst_q rather than rst, which rises between clock edges and could
  // split a write between the bits of a register. The flags were loaded under rst.
  always_ff @(posedge clk) begin
    copied <= !ctl.copy_start;
    if (ctl.copy_start)
      threshold[shadow] <= threshold[ctl.active];
    else if (ctl.load_defaults)
      threshold[shadow] <= DEF_HALO_THRESHOLD;
    else if (write_threshold && !rst_q)
      threshold[shadow][write_index] <= write_data;

    if (write_config && !rst_q) begin
      case (write_index)
        3'd0: enable     <= write_data[NUM_HALO_LINKS-1:0];
        3'd1: target     <= write_data[3:0];
        3'd2: half_width <= write_data[6:0];
        default: ;
      endcase
    end
  end

endmodule
