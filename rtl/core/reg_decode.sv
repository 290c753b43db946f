module reg_decode
  import awash_pkg::*;
#(
  parameter int NUM_BLOCKS = NUM_PROC_BLOCKS
) (
  input  logic     clk,
  input  logic     rst,
  input  reg_req_t req,
  output reg_rsp_t rsp,
  output reg_req_t blk_req [NUM_BLOCKS],
  input  reg_rsp_t blk_rsp [NUM_BLOCKS]
);

  // the request and answer registers toward the blocks and the answer select take
  // five cycles of the 32 that the bridge waits before it answers DECODE; the
  // time-out answer leaves TIMEOUT plus two cycles after the request, that is
  // REG_ACK_TIMEOUT plus 5
  localparam int TIMEOUT = REG_ACK_TIMEOUT + 3;

  logic                          busy = 1'b0;
  logic [$clog2(NUM_BLOCKS)-1:0] sel;
  logic [4:0]                    age;
  logic                          hit;
  logic [$clog2(NUM_BLOCKS)-1:0] hit_index;
  reg_req_t                      req_q = '0;
  reg_req_t                      blk_req_q [NUM_BLOCKS];
  reg_rsp_t                      rsp_q = '0;

  // rst rises between clock edges and could split a request or an answer between bits,
  // so they are dropped only once rst_q has taken it; the release still follows rst
  logic rst_q = 1'b1;
  logic held;

  always_ff @(posedge clk)
    rst_q <= rst;

  assign held = rst && rst_q;

  // every request and answer register has a power-up value and is cleared by rst, so
  // that the first clock edges carry no request to a block; one set at the first edge
  // of rst is not passed on, because rst_q holds it
  assign blk_req = blk_req_q;

  always_comb begin
    rsp     = rsp_q;
    rsp.ack = rsp_q.ack && !rst_q;
  end

  // block select
  always_comb begin
    hit       = 1'b0;
    hit_index = '0;
    for (int i = 0; i < NUM_BLOCKS; i++) begin
      if (req.addr[31:16] == BLK_PROC + 16'(i)) begin
        hit       = 1'b1;
        hit_index = i[$clog2(NUM_BLOCKS)-1:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    req_q     <= req;
    req_q.req <= req.req && hit && !busy && !held;
    if (req.req && hit && !busy)
      sel <= hit_index;
  end

  // one register per block on the way out and back, because the blocks lie across the die
  reg_rsp_t blk_rsp_q [NUM_BLOCKS];
  logic     blk_picked [NUM_BLOCKS];

  for (genvar i = 0; i < NUM_BLOCKS; i++) begin : g_block
    reg_req_t request = '0;

    // a process per block, so that yosys keeps the equal address and data copies apart
    (* keep *)
    always_ff @(posedge clk) begin
      request     <= req_q;
      request.req <= req_q.req && (sel == i[$clog2(NUM_BLOCKS)-1:0]) && !held;
    end

    // Each block keeps its own flag of the select, loaded with sel, so the answers meet
    // in an and-or of ten instead of a multiplexer driven from one select register.
    logic picked;

    (* keep *) always_ff @(posedge clk)
      if (req.req && hit && !busy)
        picked <= hit_index == i[$clog2(NUM_BLOCKS)-1:0];

    always_ff @(posedge clk) begin
      blk_rsp_q[i]     <= blk_rsp[i];
      blk_rsp_q[i].ack <= blk_rsp[i].ack && !held;
    end

    always_comb begin
      blk_req_q[i]     = request;
      blk_req_q[i].req = request.req && !rst_q;
    end

    assign blk_picked[i] = picked;
  end

  // the answer of the selected block, registered before the answer register
  reg_rsp_t pick_q = '0;
  reg_rsp_t pick_any;

  always_comb begin
    pick_any = '0;
    for (int i = 0; i < NUM_BLOCKS; i++)
      if (blk_picked[i])
        pick_any = pick_any | blk_rsp_q[i];
  end

  always_ff @(posedge clk) begin
    pick_q     <= pick_any;
    pick_q.ack <= pick_any.ack && busy && !held;
  end

  // answer, or a decode error on a miss or a time-out
  always_ff @(posedge clk) begin
    rsp_q <= '0;
    if (held) begin
      busy <= 1'b0;
      age  <= '0;
    end else if (!busy) begin
      if (req.req && !hit) begin
        rsp_q.ack    <= 1'b1;
        rsp_q.status <= REG_DECODE;
      end else if (req.req) begin
        busy <= 1'b1;
        age  <= '0;
      end
    end else begin
      age <= age + 5'd1;
      if (pick_q.ack) begin
        rsp_q <= pick_q;
        busy <= 1'b0;
      end else if (age == 5'(TIMEOUT)) begin
        rsp_q.ack    <= 1'b1;
        rsp_q.status <= REG_DECODE;
        busy       <= 1'b0;
      end
    end
  end

endmodule
