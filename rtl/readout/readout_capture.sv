module readout_capture
  import awash_pkg::*;
#(
  parameter int WINDOW = READOUT_WINDOW,
  parameter int PRE    = READOUT_PRE
) (
  input  logic                     clk,
  input  logic [1:0]               slot,
  input  logic [15:0]              xcount,
  input  logic [11:0]              tm_bcid,
  input  logic [31:0]              tm_orbit,

  input  crystal_result_t          result [NUM_CHANNELS],
  input  xtag_t                    result_tag,
  input  logic [NUM_CHANNELS-1:0]  result_sat,

  input  logic [2:0]               mask,
  input  logic                     arm,
  input  logic                     restart,
  output logic [6:0]               record_count,
  output logic                     record_armed,
  output logic                     record_full,
  output logic [31:0]              record_missed,

  output logic                     req,
  output logic [9:0]               addr,
  output logic [4:0]               crystal,
  input  logic                     grant,
  input  logic                     valid,
  input  logic [15:0]              word,
  input  logic [11:0]              sample_stamp,
  input  logic [9:0]               flag_stamp,

  input  logic                     mem_read,
  input  logic [8:0]               mem_addr,
  output logic [31:0]              mem_data
);

  localparam int RECORDS = 64;
  // rows up to N + WINDOW - PRE - 1 must have their samples and flags
  localparam int DELAY = WINDOW + 2;

  typedef enum logic [1:0] {IDLE, WAIT, READ, WRITE} state_t;

  state_t state;
  logic   waiting = 1'b0;

  // capture state outlives rst_proc, so the host can still read what was caught
  logic [6:0]  count  = '0;
  logic        armed  = 1'b0;
  logic        full   = 1'b0;
  logic [31:0] missed = '0;

  assign record_count  = count;
  assign record_armed  = armed;
  assign record_full   = full;
  assign record_missed = missed;

  logic [NUM_CHANNELS-1:0] match;
  logic [4:0]  lowest_match;

  logic [3:0]  flags;
  logic        stale;
  logic [11:0] energy;
  logic [11:0] bcid, expect_bcid;
  logic [31:0] orbit;
  logic [9:0]  xnum;
  logic [15:0] start;
  logic [3:0]  issued, loaded;
  logic        pending;
  logic [15:0] samples [8];
  logic [2:0]  word_index;
  logic [15:0] waited;
  logic [4:0]  missed_add = '0;
  logic        took = 1'b0, counted = 1'b0, take;

  logic        mem_we = 1'b0;
  logic [8:0]  mem_waddr;
  logic [31:0] mem_wdata;

  // the result bus is taken at the end of slot 2 and held for a crossing, whatever the cycle
  // in which it changed; a pulse is then found in three steps: matches in slot 0, the
  // lowest match in slot 1, its fields in slot 2
  crystal_result_t         snap [NUM_CHANNELS];
  xtag_t                   snap_tag;
  logic [NUM_CHANNELS-1:0] snap_sat;

  always_ff @(posedge clk)
    if (slot == 2'd2) begin
      snap     <= result;
      snap_tag <= result_tag;
      snap_sat <= result_sat;
    end

  logic [NUM_CHANNELS-1:0] match_q, lowest_q;
  logic [4:0]              count_q;
  logic                    earlier_orbit;
  logic [3:0]              lowest_flags;
  logic [11:0]             lowest_energy;

  always_comb
    for (int c = 0; c < NUM_CHANNELS; c++)
      match[c] = snap_tag.valid && snap[c].sel
                 && ((mask[0] && snap[c].veto) || (mask[1] && snap[c].late)
                     || (mask[2] && snap_sat[c]));

  // popcount in groups of five, summed a cycle later
  logic [2:0] group_count [4];

  always_comb
    for (int g = 0; g < 4; g++) begin
      group_count[g] = '0;
      for (int i = 0; i < 5; i++)
        group_count[g] = group_count[g] + 3'(match_q[5*g+i]);
    end

  logic [2:0] group_q [4];

  always_ff @(posedge clk) begin
    match_q       <= match;
    lowest_q      <= match_q & (~match_q + 1'b1);
    group_q       <= group_count;
    count_q       <= 5'(group_q[0]) + 5'(group_q[1]) + 5'(group_q[2]) + 5'(group_q[3]);
    earlier_orbit <= snap_tag.bcid > tm_bcid;
  end

  always_comb begin
    lowest_match  = '0;
    lowest_flags  = '0;
    lowest_energy = '0;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      lowest_match  |= 5'(c) & {5{lowest_q[c]}};
      lowest_flags  |= {snap_sat[c], snap[c].sel, snap[c].veto, snap[c].late} & {4{lowest_q[c]}};
      lowest_energy |= snap[c].energy & {12{lowest_q[c]}};
    end
  end

  logic unused_set;
  assign unused_set = &{1'b0, snap_tag.set};

  // the wait is compared a cycle late, which the crossing-rate count allows
  logic wait_done;

  assign waited  = xcount - start;

  always_ff @(posedge clk)
    wait_done <= state == WAIT && waited >= 16'(DELAY);
  assign req     = state == READ && issued != 4'(WINDOW) && !pending;

  always_ff @(posedge clk) begin
    mem_we     <= 1'b0;
    took       <= 1'b0;
    counted    <= 1'b0;
    take       <= 1'b0;
    missed_add <= counted ? count_q - 5'(took) : 5'd0;
    if (!arm)
      missed <= missed + 32'(missed_add);

    if (arm) begin
      count  <= '0;
      full   <= 1'b0;
      armed  <= 1'b1;
      missed <= '0;
    end

    // restart follows rst and every arm
    if (restart) begin
      state   <= IDLE;
      waiting <= 1'b0;
      pending <= 1'b0;
    end else begin
      // one look at every crossing
      take <= slot == 2'd1 && armed && !full && state == IDLE && match_q != '0;
      if (slot == 2'd2 && armed && !full) begin
        if (take) begin
          took    <= 1'b1;
          state   <= WAIT;
          waiting <= 1'b1;
        end
        counted <= 1'b1;
      end

      // waiting is high exactly in WAIT, so the wide loads of the wait take one flag
      // rather than a decode of the state
      if (waiting) begin
        issued      <= '0;
        loaded      <= '0;
        addr        <= xnum - 10'(PRE);
        stale       <= 1'b0;
        expect_bcid <= bcid >= 12'(PRE) ? bcid - 12'(PRE) : bcid + 12'(CROSSINGS_PER_ORBIT - PRE);
        for (int k = 0; k < 8; k++)
          samples[k] <= '0;
      end

      case (state)
        WAIT:
          if (wait_done) begin
            state   <= READ;
            waiting <= 1'b0;
          end

        READ: begin
          if (req && grant) begin
            pending <= 1'b1;
            issued  <= issued + 4'd1;
            addr    <= addr + 10'd1;
          end
          if (valid) begin
            pending         <= 1'b0;
            loaded          <= loaded + 4'd1;
            samples[loaded[2:0]] <= word;
            if (sample_stamp != expect_bcid || flag_stamp != expect_bcid[11:2])
              stale <= 1'b1;
            expect_bcid <= expect_bcid == 12'(CROSSINGS_PER_ORBIT - 1) ? 12'd0 : expect_bcid + 12'd1;
          end
          if (loaded == 4'(WINDOW)) begin
            word_index <= '0;
            state      <= WRITE;
          end
        end

        WRITE: begin
          mem_we     <= 1'b1;
          mem_waddr  <= {count[5:0], word_index};
          word_index <= word_index + 3'd1;
          case (word_index)
            3'd0: mem_wdata <= {flags, stale, 6'd0, crystal, 4'd0, bcid};
            3'd1: mem_wdata <= orbit;
            3'd2: mem_wdata <= {12'd0, 4'(WINDOW), 4'd0, energy};
            3'd3: mem_wdata <= {samples[1], samples[0]};
            3'd4: mem_wdata <= {samples[3], samples[2]};
            3'd5: mem_wdata <= {samples[5], samples[4]};
            3'd6: mem_wdata <= {samples[7], samples[6]};
            default: mem_wdata <= {22'd0, xnum};
          endcase
          if (word_index == 3'd7) begin
            count <= count + 7'd1;
            if (count == 7'(RECORDS - 1))
              full <= 1'b1;
            state <= IDLE;
          end
        end

        default: ;
      endcase
    end
  end

  // the fields of a take are loaded with take alone as the enable; take is set in slot 1
  // only while armed, not full and idle
  always_ff @(posedge clk)
    if (take) begin
      crystal <= lowest_match;
      flags   <= lowest_flags;
      energy  <= lowest_energy;
      bcid    <= snap_tag.bcid;
      orbit   <= earlier_orbit ? tm_orbit - 32'd1 : tm_orbit;
      xnum    <= snap_tag.xnum;
      start   <= xcount;
    end

  // record memory, two blocks of 1024 x 18 with half of their rows used; a read
  // leaves the output register of the blocks two cycles after its request
  logic [31:0] ram_data;

  for (genvar h = 0; h < 2; h++) begin : g_memory
    readout_ram #(.WIDTH(16), .CHECK(1'b0)) u_ram (
      .write_clk   (clk),
      .write_en    (mem_we),
      .write_addr  ({1'b0, mem_waddr}),
      .write_data  (mem_wdata[h*16 +: 16]),
      .read_clk    (clk),
      .read_addr   ({1'b0, mem_addr}),
      .read_strobe (mem_read),
      .read_enable (1'b1),
      .read_data   (ram_data[h*16 +: 16])
    );
  end

  // The block leaves a read undefined when the other port writes the same word at that edge,
  // so such a read answers the word being written, through the same two registers.
  logic        bypass_hit = 1'b0, bypass_out = 1'b0;
  logic [31:0] bypass_word, bypass_data;

  always_ff @(posedge clk) begin
    if (mem_read) begin
      bypass_hit  <= mem_we && mem_waddr == mem_addr;
      bypass_word <= mem_wdata;
    end
    bypass_out  <= bypass_hit;
    bypass_data <= bypass_word;
  end

  assign mem_data = bypass_out ? bypass_data : ram_data;

`ifndef SYNTHESIS
  bram_check #(.ADDR_BITS(9), .USE_DELAY(1)) u_check (
    .write_clk (clk), .write_en (mem_we),   .write_addr (mem_waddr),
    .read_clk  (clk), .read_en  (mem_read), .read_addr  (mem_addr),
    .used      (!bypass_hit)
  );
`endif

endmodule
