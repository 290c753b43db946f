module clock_supervisor
  import awash_pkg::*;
#(
  parameter int CYCLES_PER_US = 125,
  parameter int STABLE_US = 1000,
  parameter int PLL_RESET_US = 2,
  parameter int LOCK_TIMEOUT_US = 20000,
  parameter int FIRST_LOCK_TIMEOUT_US = LOCK_TIMEOUT_US / 4,
  parameter int PLL_RETRIES = 3,
  parameter int LOSS_CYCLES = 32,
  parameter int COMMAND_CYCLES = 16,
  parameter int STEP_CYCLES = 8,
  parameter int CHECK_TIMEOUT = 4096,
  parameter logic [31:0] BOARD_ID = 32'h4157_5348,
  parameter logic [31:0] VERSION = 32'h0001_0000
) (
  input  logic clk_eth,
  input  logic rst_eth,

  // watched inputs, asynchronous
  input  logic bunch_toggle,
  input  logic adc_lock,
  input  logic link_lock,
  input  logic hold_lock,
  input  logic cleaner_lock,
  input  logic adc_aligned,
  input  logic trig_running,

  // divider phase checks, asynchronous
  input  logic proc_phase_good,
  input  logic proc_phase_bad,
  input  logic link_phase_good,
  input  logic link_phase_bad,

  // clock control
  output logic pll_reset,
  output logic proc_eclk_stop,
  output logic proc_div_rst,
  output logic proc_check_rst,
  output logic link_eclk_stop,
  output logic link_div_rst,
  output logic link_check_rst,
  output logic bridge_holdover,

  // resets
  output logic proc_reset,
  output logic link_reset,
  output logic eth_reset,

  // register block
  input  reg_req_t reg_req,
  output reg_rsp_t reg_rsp
);

  localparam int STABLE_CYCLES = STABLE_US * CYCLES_PER_US;
  localparam int PLL_RESET_CYCLES = PLL_RESET_US * CYCLES_PER_US;
  localparam int LOCK_TIMEOUT_CYCLES = LOCK_TIMEOUT_US * CYCLES_PER_US;
  localparam int FIRST_LOCK_TIMEOUT_CYCLES = FIRST_LOCK_TIMEOUT_US * CYCLES_PER_US;
  localparam int TIMER_BITS = $clog2(STABLE_CYCLES + LOCK_TIMEOUT_CYCLES + 2);

  // the retry count and its STATUS field are two bits wide
  if (PLL_RETRIES < 0 || PLL_RETRIES > 3) begin : g_retries_check
    $error("PLL_RETRIES must be 0 to 3");
  end

  if (FIRST_LOCK_TIMEOUT_US > LOCK_TIMEOUT_US) begin : g_first_timeout_check
    $error("FIRST_LOCK_TIMEOUT_US must not exceed LOCK_TIMEOUT_US");
  end

  // synchronizers
  logic toggle_sync, toggle_prev;
  logic adc_lock_sync, link_lock_sync, hold_lock_sync, cleaner_lock_sync;
  logic adc_aligned_sync, trig_running_sync;
  logic proc_good_sync, proc_bad_sync, link_good_sync, link_bad_sync;

  bit_sync #(.WIDTH(11)) u_sync (
    .clk (clk_eth),
    .d   ({bunch_toggle, adc_lock, link_lock, hold_lock, cleaner_lock, adc_aligned, trig_running,
           proc_phase_good, proc_phase_bad, link_phase_good, link_phase_bad}),
    .q   ({toggle_sync, adc_lock_sync, link_lock_sync, hold_lock_sync, cleaner_lock_sync,
           adc_aligned_sync, trig_running_sync, proc_good_sync, proc_bad_sync, link_good_sync, link_bad_sync})
  );

  // bunch clock presence
  logic [$clog2(LOSS_CYCLES+1)-1:0] quiet;
  logic bunch_present;

  always_ff @(posedge clk_eth or posedge rst_eth) begin
    if (rst_eth) begin
      toggle_prev <= 1'b0;
      quiet <= '0;
      bunch_present <= 1'b0;
    end else begin
      toggle_prev <= toggle_sync;
      if (toggle_sync != toggle_prev) begin
        quiet <= '0;
        bunch_present <= 1'b1;
      end else if (quiet == LOSS_CYCLES[$bits(quiet)-1:0]) begin
        bunch_present <= 1'b0;
      end else begin
        quiet <= quiet + 1'b1;
      end
    end
  end

  // divider syncs
  logic proc_sync_start, link_sync_start, link_sync_select;
  logic proc_sync_done, link_sync_done, proc_sync_retry, link_sync_retry;
  logic proc_sync_busy, link_sync_busy, unused_select;

  divider_sync #(.STEP_CYCLES(STEP_CYCLES), .CHECK_TIMEOUT(CHECK_TIMEOUT)) u_proc_sync (
    .clk           (clk_eth),
    .rst           (rst_eth),
    .start         (proc_sync_start),
    .select        (1'b0),
    .phase_good    (proc_good_sync),
    .phase_bad     (proc_bad_sync),
    .eclk_stop     (proc_eclk_stop),
    .div_rst       (proc_div_rst),
    .check_rst     (proc_check_rst),
    .bridge_select (unused_select),
    .busy          (proc_sync_busy),
    .done          (proc_sync_done),
    .retry         (proc_sync_retry)
  );

  divider_sync #(.STEP_CYCLES(STEP_CYCLES), .CHECK_TIMEOUT(CHECK_TIMEOUT)) u_link_sync (
    .clk           (clk_eth),
    .rst           (rst_eth),
    .start         (link_sync_start),
    .select        (link_sync_select),
    .phase_good    (link_good_sync),
    .phase_bad     (link_bad_sync),
    .eclk_stop     (link_eclk_stop),
    .div_rst       (link_div_rst),
    .check_rst     (link_check_rst),
    .bridge_select (bridge_holdover),
    .busy          (link_sync_busy),
    .done          (link_sync_done),
    .retry         (link_sync_retry)
  );

  // recovery sequence
  typedef enum logic [2:0] {START, WAIT_BUNCH, PLL_RESET, PLL_WAIT, SWITCH_BACK, SYNC, RUN, LOCK_FAILED} state_t;
  state_t state;
  logic [TIMER_BITS-1:0] timer;
  logic timer_done;
  logic [1:0] pll_retries;
  logic pll_retry;
  logic [31:0] recovery_cycles;
  logic [31:0] last_recovery_cycles;
  logic lock_timeout;
  logic lock_failed;
  logic fault;
  logic plls_locked;
  logic restart_command;
  logic proc_hold;

  assign plls_locked = adc_lock_sync && link_lock_sync;
  assign fault = !bunch_present || !plls_locked
              || (proc_sync_done && proc_bad_sync) || (link_sync_done && link_bad_sync && !bridge_holdover);

  // The timer counts down and sets timer_done once it has run out, so the state
  // machine sees one register instead of a wide compare.
  always_ff @(posedge clk_eth or posedge rst_eth) begin
    if (rst_eth) begin
      state <= START;
      timer <= '0;
      timer_done <= 1'b0;
      pll_retries <= '0;
      pll_reset <= 1'b1;
      proc_hold <= 1'b1;
      proc_sync_start <= 1'b0;
      link_sync_start <= 1'b0;
      link_sync_select <= 1'b1;
      recovery_cycles <= '0;
      last_recovery_cycles <= '0;
      lock_timeout <= 1'b0;
      lock_failed <= 1'b0;
      pll_retry <= 1'b0;
    end else begin
      proc_sync_start <= 1'b0;
      link_sync_start <= 1'b0;
      pll_retry <= 1'b0;
      if (!timer_done) timer <= timer - 1'b1;
      timer_done <= timer_done || timer == TIMER_BITS'(1);
      if (recovery_cycles != '1) recovery_cycles <= recovery_cycles + 1'b1;

      case (state)
        // holdover drives the right edge clock while the bunch clock is away
        START: begin
          link_sync_start <= 1'b1;
          link_sync_select <= 1'b1;
          state <= WAIT_BUNCH;
          timer <= TIMER_BITS'(STABLE_CYCLES);
          recovery_cycles <= '0;
          timer_done <= 1'b0;
        end

        WAIT_BUNCH: begin
          pll_reset <= 1'b1;
          proc_hold <= 1'b1;
          pll_retries <= '0;
          lock_timeout <= 1'b0;
          lock_failed <= 1'b0;
          if (!bunch_present) begin
            timer <= TIMER_BITS'(STABLE_CYCLES);
            recovery_cycles <= '0;
            timer_done <= 1'b0;
          end else if (timer_done) begin
            state <= PLL_RESET;
            timer <= TIMER_BITS'(PLL_RESET_CYCLES);
            timer_done <= 1'b0;
          end
        end

        PLL_RESET:
          if (!bunch_present) begin
            state <= WAIT_BUNCH;
            timer <= TIMER_BITS'(STABLE_CYCLES);
            recovery_cycles <= '0;
            timer_done <= 1'b0;
          end else if (timer_done) begin
            pll_reset <= 1'b0;
            state <= PLL_WAIT;
            timer <= (pll_retries == '0) ? TIMER_BITS'(FIRST_LOCK_TIMEOUT_CYCLES) : TIMER_BITS'(LOCK_TIMEOUT_CYCLES);
            timer_done <= 1'b0;
          end

        // the jitter cleaner and the ADC serializers relock in this time too.
        // The first wait is shorter than the data-sheet lock time, so that a
        // recovery with one retry still fits the 300-orbit budget, and every retry
        // waits the full time-out. A PLL still unlocked at the time-out is reset
        // again, a bounded number of times. A missing cleaner lock alone is only
        // flagged, because a PLL reset cannot help it.
        PLL_WAIT:
          if (!bunch_present) begin
            state <= WAIT_BUNCH;
            timer <= TIMER_BITS'(STABLE_CYCLES);
            recovery_cycles <= '0;
            timer_done <= 1'b0;
          end else if (plls_locked && cleaner_lock_sync) begin
            state <= SWITCH_BACK;
          end else if (timer_done) begin
            lock_timeout <= 1'b1;
            if (!plls_locked && pll_retries == 2'(PLL_RETRIES)) begin
              lock_failed <= 1'b1;
              state <= LOCK_FAILED;
            end else if (!plls_locked) begin
              pll_retries <= pll_retries + 1'b1;
              pll_retry <= 1'b1;
              pll_reset <= 1'b1;
              state <= PLL_RESET;
              timer <= TIMER_BITS'(PLL_RESET_CYCLES);
              timer_done <= 1'b0;
            end
          end

        // no more PLL resets until the bunch clock returns again or a restart
        LOCK_FAILED:
          if (!bunch_present) begin
            state <= WAIT_BUNCH;
            timer <= TIMER_BITS'(STABLE_CYCLES);
            recovery_cycles <= '0;
            timer_done <= 1'b0;
          end else if (restart_command) begin
            pll_reset <= 1'b1;
            state <= START;
          end else if (plls_locked && cleaner_lock_sync) begin
            state <= SWITCH_BACK;
          end

        SWITCH_BACK: begin
          lock_timeout <= 1'b0;
          lock_failed <= 1'b0;
          proc_sync_start <= 1'b1;
          link_sync_start <= 1'b1;
          link_sync_select <= 1'b0;
          state <= SYNC;
          timer <= TIMER_BITS'(STEP_CYCLES + 1);
          timer_done <= 1'b0;
        end

        SYNC:
          if (!bunch_present || !plls_locked) begin
            state <= START;
          end else if (proc_sync_done && link_sync_done && timer_done) begin
            proc_hold <= 1'b0;
            last_recovery_cycles <= recovery_cycles;
            state <= RUN;
          end

        RUN:
          if (fault || restart_command) begin
            proc_hold <= 1'b1;
            pll_reset <= 1'b1;
            state <= START;
          end
      endcase
    end
  end

  // loss and unlock counters
  logic bunch_prev, adc_prev, link_prev, hold_prev, cleaner_prev;
  logic [31:0] bunch_loss_count, adc_unlock_count, link_unlock_count, hold_unlock_count;
  logic [31:0] cleaner_unlock_count, divider_retry_count, lock_timeout_count, pll_retry_count;
  logic lock_timeout_prev;

  function automatic logic [31:0] saturating_increment(logic [31:0] value);
    return (value == '1) ? value : value + 1'b1;
  endfunction

  always_ff @(posedge clk_eth or posedge rst_eth) begin
    if (rst_eth) begin
      {bunch_prev, adc_prev, link_prev, hold_prev, cleaner_prev, lock_timeout_prev} <= '0;
      bunch_loss_count <= '0;
      adc_unlock_count <= '0;
      link_unlock_count <= '0;
      hold_unlock_count <= '0;
      cleaner_unlock_count <= '0;
      divider_retry_count <= '0;
      lock_timeout_count <= '0;
      pll_retry_count <= '0;
    end else begin
      {bunch_prev, adc_prev, link_prev, hold_prev, cleaner_prev, lock_timeout_prev} <=
        {bunch_present, adc_lock_sync, link_lock_sync, hold_lock_sync, cleaner_lock_sync, lock_timeout};
      if (bunch_prev && !bunch_present) bunch_loss_count <= saturating_increment(bunch_loss_count);
      if (adc_prev && !adc_lock_sync) adc_unlock_count <= saturating_increment(adc_unlock_count);
      if (link_prev && !link_lock_sync) link_unlock_count <= saturating_increment(link_unlock_count);
      if (hold_prev && !hold_lock_sync) hold_unlock_count <= saturating_increment(hold_unlock_count);
      if (cleaner_prev && !cleaner_lock_sync) cleaner_unlock_count <= saturating_increment(cleaner_unlock_count);
      if (proc_sync_retry || link_sync_retry) divider_retry_count <= saturating_increment(divider_retry_count);
      if (lock_timeout && !lock_timeout_prev) lock_timeout_count <= saturating_increment(lock_timeout_count);
      if (pll_retry) pll_retry_count <= saturating_increment(pll_retry_count);
    end
  end

  // reset commands, stretched
  logic [$clog2(COMMAND_CYCLES+1)-1:0] proc_command_timer, link_command_timer, eth_command_timer;
  logic proc_command, link_command, eth_command;
  logic [3:0] command_pulse;

  always_ff @(posedge clk_eth or posedge rst_eth) begin
    if (rst_eth) begin
      proc_command_timer <= '0;
      link_command_timer <= '0;
      eth_command_timer <= '0;
    end else begin
      if (command_pulse[0]) proc_command_timer <= COMMAND_CYCLES[$bits(proc_command_timer)-1:0];
      else if (proc_command_timer != '0) proc_command_timer <= proc_command_timer - 1'b1;
      if (command_pulse[1]) link_command_timer <= COMMAND_CYCLES[$bits(link_command_timer)-1:0];
      else if (link_command_timer != '0) link_command_timer <= link_command_timer - 1'b1;
      if (command_pulse[2]) eth_command_timer <= COMMAND_CYCLES[$bits(eth_command_timer)-1:0];
      else if (eth_command_timer != '0) eth_command_timer <= eth_command_timer - 1'b1;
    end
  end

  assign proc_command = proc_command_timer != '0;
  assign link_command = link_command_timer != '0;
  assign eth_command = eth_command_timer != '0;
  assign restart_command = command_pulse[3];

  // Every reset leaves a register here. rst_link follows the synchronized lock of
  // the selected PLL, so no select of two asynchronous locks can glitch a reset.
  // The clk_proc command acts only while running, so it never shortens a recovery.
  always_ff @(posedge clk_eth or posedge rst_eth) begin
    if (rst_eth) begin
      proc_reset <= 1'b1;
      link_reset <= 1'b1;
      eth_reset <= 1'b1;
    end else begin
      proc_reset <= proc_hold | (proc_command & state == RUN);
      link_reset <= !(bridge_holdover ? hold_lock_sync : link_lock_sync) | link_command;
      eth_reset <= eth_command;
    end
  end

  // register block
  // aligned and running are clk_proc registers, which keep their last value
  // while clk_proc has no clock, so the supervisor's own reset masks them
  logic [31:0] status;
  assign status = {13'd0, pll_retries, lock_failed,
                   lock_timeout, trig_running_sync & !proc_reset, adc_aligned_sync & !proc_reset, !proc_reset,
                   link_sync_done, proc_sync_done, bridge_holdover, cleaner_lock_sync,
                   hold_lock_sync, link_lock_sync, adc_lock_sync, bunch_present,
                   1'b0, state};

  // Request, decode, read and answer each take a register stage, so the answer
  // leaves from flip-flops and no decode sits on the register master's paths.
  logic        request;
  logic        request_we;
  logic [13:0] request_word;
  logic [3:0]  request_data;

  always_ff @(posedge clk_eth or posedge rst_eth) begin
    if (rst_eth) begin
      request <= 1'b0;
    end else begin
      request <= reg_req.req;
    end
  end

  // The request is latched only with req. The Ethernet register block registers the same
  // address bits in every cycle, and without the enable synthesis merges the two copies
  // into one register, whose loads lie in both blocks.
  always_ff @(posedge clk_eth)
    if (reg_req.req) begin
      request_we   <= reg_req.we;
      request_word <= reg_req.addr[15:2];
      request_data <= reg_req.wdata[3:0];
    end

  // one copy of the low address bits per read group, to split their fanout
  logic [1:0] request_low [4];

  for (genvar g = 0; g < 4; g++) begin : g_low
    (* keep *) always_ff @(posedge clk_eth)
      if (reg_req.req) request_low[g] <= reg_req.addr[3:2];
  end

  // decode, and the first read stage by the low address bits
  logic [31:0] entry [16];

  always_comb begin
    for (int i = 0; i < 16; i++) entry[i] = '0;
    entry[4'h0] = BOARD_ID;
    entry[4'h1] = VERSION;
    entry[4'h2] = status;
    entry[4'h3] = bunch_loss_count;
    entry[4'h4] = adc_unlock_count;
    entry[4'h5] = link_unlock_count;
    entry[4'h6] = hold_unlock_count;
    entry[4'h7] = cleaner_unlock_count;
    entry[4'h8] = divider_retry_count;
    entry[4'h9] = lock_timeout_count;
    entry[4'hA] = last_recovery_cycles;
    entry[4'hC] = pll_retry_count;
  end

  logic        decoded;
  logic        decoded_we;
  logic        decoded_ok;
  logic [1:0]  decoded_group;
  logic [31:0] group_value [4];

  always_ff @(posedge clk_eth or posedge rst_eth) begin
    if (rst_eth) begin
      decoded <= 1'b0;
      command_pulse <= '0;
    end else begin
      decoded <= request;
      command_pulse <= (request && request_we && request_word == 14'h0B) ? request_data : 4'd0;
    end
  end

  always_ff @(posedge clk_eth) begin
    decoded_we    <= request_we;
    decoded_group <= request_word[3:2];
    decoded_ok    <= request_we ? request_word == 14'h0B : request_word <= 14'h0C && request_word != 14'h0B;
    for (int g = 0; g < 4; g++) group_value[g] <= entry[{2'(g), request_low[g]}];
  end

  // second read stage
  logic        answer;
  logic [1:0]  answer_status;
  logic [31:0] answer_rdata;

  always_ff @(posedge clk_eth or posedge rst_eth) begin
    if (rst_eth) answer <= 1'b0;
    else         answer <= decoded;
  end

  always_ff @(posedge clk_eth) begin
    answer_status <= decoded_ok ? REG_OK : REG_DECODE;
    answer_rdata  <= (decoded_ok && !decoded_we) ? group_value[decoded_group] : '0;
  end

  // answer
  always_ff @(posedge clk_eth or posedge rst_eth) begin
    if (rst_eth) begin
      reg_rsp <= '0;
    end else begin
      reg_rsp.ack <= answer;
      reg_rsp.status <= answer_status;
      reg_rsp.rdata <= answer_rdata;
    end
  end

endmodule
