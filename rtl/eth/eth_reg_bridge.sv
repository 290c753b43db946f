module eth_reg_bridge
  import awash_pkg::*;
#(
  parameter int TIMEOUT = 128,
  parameter int QUIET   = 32
) (
  input  logic     clk_eth,
  input  logic     rst_eth,
  input  reg_req_t eth_req,
  output reg_rsp_t eth_rsp,
  output logic     eth_unknown,

  input  logic     clk_proc,
  input  logic     rst_proc,
  output reg_req_t proc_req,
  input  reg_rsp_t proc_rsp
);

  localparam int GUARD = 8;

  // crossing registers, each written in one domain and held while the other samples
  logic        cross_we;
  logic [31:0] cross_addr;
  logic [31:0] cross_wdata;
  logic [3:0]  cross_tag = '0;
  logic        cross_req;
  logic        cross_eth_rst;

  logic [1:0]  answer_status;
  logic [31:0] answer_rdata;
  logic [3:0]  answer_tag;
  logic        answer_ack = 1'b0;
  logic        answer_proc_rst;

  // eth half
  typedef enum logic [2:0] {E_RESET, E_RELEASE, E_IDLE, E_WAIT, E_ARM, E_BUSY} eth_state_t;

  eth_state_t  e_state;
  logic [2:0]  hold;
  logic        pending;
  logic [7:0]  age;
  logic [3:0]  guard;
  logic        ack_meta, ack_sync;
  logic        prst_meta, prst_sync;
  logic        rst_proc_meta, rst_proc_sync;
  logic        proc_down;
  logic        request_we;
  logic [31:0] request_addr, request_wdata;
  logic        sent;
  logic        tag_match;

  // the answer tag is stable from a cycle before ack rises, so its comparison is
  // registered here and is settled by the time ack has passed the synchronizer
  always_ff @(posedge clk_eth)
    tag_match <= answer_tag == cross_tag;

  always_ff @(posedge clk_eth) begin
    ack_meta      <= answer_ack;
    ack_sync      <= ack_meta;
    prst_meta     <= answer_proc_rst;
    prst_sync     <= prst_meta;
    rst_proc_meta <= rst_proc;
    rst_proc_sync <= rst_proc_meta;
  end

  assign proc_down = prst_sync || rst_proc_sync;

  always_ff @(posedge clk_eth) begin
    eth_rsp     <= '0;
    eth_unknown <= 1'b0;

    if (cross_req)
      guard <= '0;
    else if (guard != 4'(GUARD))
      guard <= guard + 4'd1;

    if (e_state != E_RESET)
      hold <= '0;
    else if (hold != 3'd4)
      hold <= hold + 3'd1;

    if (pending && age != 8'hFF)
      age <= age + 8'd1;

    if (eth_req.req && !pending) begin
      request_we    <= eth_req.we;
      request_addr  <= eth_req.addr;
      request_wdata <= eth_req.wdata;
      pending <= 1'b1;
      sent    <= 1'b0;
      age     <= '0;
    end

    if (rst_eth) begin
      e_state       <= E_RESET;
      cross_req     <= 1'b0;
      cross_eth_rst <= 1'b1;
      pending       <= 1'b0;
      sent          <= 1'b0;
    end else begin
      case (e_state)
        // hold the eth half until the proc half has been seen in reset
        E_RESET: begin
          cross_req     <= 1'b0;
          cross_eth_rst <= 1'b1;
          if (prst_sync && hold == 3'd4) begin
            cross_eth_rst <= 1'b0;
            e_state       <= E_RELEASE;
          end
        end
        E_RELEASE: begin
          if (!prst_sync && !rst_proc_sync && !ack_sync)
            e_state <= E_IDLE;
        end
        E_IDLE: begin
          if (proc_down)
            e_state <= E_RESET;
          else if (pending)
            e_state <= E_WAIT;
        end
        // new address and data only after the last request has been released
        E_WAIT: begin
          if (proc_down)
            e_state <= E_RESET;
          else if (!ack_sync && guard == 4'(GUARD)) begin
            cross_we    <= request_we;
            cross_addr  <= request_addr;
            cross_wdata <= request_wdata;
            cross_tag   <= cross_tag + 4'd1;
            e_state     <= E_ARM;
          end
        end
        // from here the clk_proc half may perform the request
        E_ARM: begin
          cross_req <= 1'b1;
          sent      <= 1'b1;
          e_state   <= E_BUSY;
        end
        E_BUSY: begin
          if (proc_down) begin
            cross_req <= 1'b0;
            e_state   <= E_RESET;
          end else if (ack_sync) begin
            cross_req <= 1'b0;
            if (tag_match) begin
              eth_rsp.ack    <= 1'b1;
              eth_rsp.status <= answer_status;
              eth_rsp.rdata  <= answer_rdata;
              pending        <= 1'b0;
              e_state        <= E_IDLE;
            end else
              e_state <= E_WAIT;
          end
        end
        default: e_state <= E_RESET;
      endcase

      // domain down or no answer in time; a time-out also resets the proc
      // half, so that a request it still holds can never answer a later one.
      // A request that was handed to the proc half may have been performed.
      if (pending && (e_state == E_RESET || e_state == E_RELEASE || age == 8'(TIMEOUT - 1)) &&
          !(e_state == E_BUSY && ack_sync && tag_match && !proc_down)) begin
        eth_rsp.ack    <= 1'b1;
        eth_rsp.status <= REG_DOWN;
        eth_unknown    <= sent;
        pending        <= 1'b0;
        if (e_state != E_RESET && e_state != E_RELEASE) begin
          cross_req <= 1'b0;
          e_state   <= E_RESET;
        end
      end
    end
  end

  // proc half
  typedef enum logic [1:0] {P_IDLE, P_ISSUE, P_WAIT, P_ACKED} proc_state_t;

  proc_state_t p_state = P_IDLE;
  logic        proc_issue;
  logic        proc_we;
  logic [31:0] proc_addr, proc_wdata;
  logic        req_meta, req_sync;
  logic        erst_meta, erst_sync;
  logic [5:0]  quiet = 6'(QUIET);
  logic [4:0]  wait_count;
  logic        wait_end;

  always_ff @(posedge clk_proc) begin
    req_meta  <= cross_req;
    req_sync  <= req_meta;
    erst_meta <= cross_eth_rst;
    erst_sync <= erst_meta;
  end

  logic proc_ready = 1'b0;

  assign answer_proc_rst = !proc_ready;

  // rst_proc rises between clk_proc edges and could split an update between bits, so
  // the half is held only once rst_proc_q has taken it; the release still follows rst_proc
  logic rst_proc_q = 1'b1;
  logic proc_held;

  always_ff @(posedge clk_proc)
    rst_proc_q <= rst_proc;

  assign proc_held = rst_proc && rst_proc_q;

  // the request is masked from the second edge of rst_proc on
  assign proc_req.req   = proc_issue && !proc_held;
  assign proc_req.we    = proc_we;
  assign proc_req.addr  = proc_addr;
  assign proc_req.wdata = proc_wdata;

  always_ff @(posedge clk_proc) begin
    proc_issue <= 1'b0;

    // held in reset until the eth half has let go, then quiet long enough for
    // any answer of an older request to have passed
    if (proc_held || erst_sync) begin
      quiet      <= 6'(QUIET);
      proc_ready <= 1'b0;
      p_state    <= P_IDLE;
      answer_ack <= 1'b0;
    end else begin
      if (quiet != '0)
        quiet <= quiet - 6'd1;
      if (quiet == 6'd1)
        proc_ready <= 1'b1;

      case (p_state)
        P_IDLE: begin
          if (req_sync && proc_ready) begin
            proc_we        <= cross_we;
            proc_addr      <= cross_addr;
            proc_wdata     <= cross_wdata;
            answer_tag     <= cross_tag;
            p_state        <= P_ISSUE;
          end
        end
        P_ISSUE: begin
          proc_issue   <= 1'b1;
          wait_count   <= '0;
          wait_end     <= 1'b0;
          p_state      <= P_WAIT;
        end
        // the last cycle of the wait is decoded a cycle ahead
        P_WAIT: begin
          wait_count <= wait_count + 5'd1;
          wait_end   <= wait_count == 5'h1E;
          if (proc_rsp.ack) begin
            answer_status <= proc_rsp.status;
            answer_rdata  <= proc_rsp.rdata;
            p_state       <= P_ACKED;
          end else if (wait_end) begin
            answer_status <= REG_DECODE;
            answer_rdata  <= '0;
            p_state       <= P_ACKED;
          end
        end
        default: begin
          answer_ack <= 1'b1;
          if (!req_sync) begin
            answer_ack <= 1'b0;
            p_state    <= P_IDLE;
          end
        end
      endcase
    end
  end

endmodule
