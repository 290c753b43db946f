module eth_reg_master
  import awash_pkg::*;
(
  input  logic     clk,
  input  logic     rst,
  input  reg_req_t req,
  output reg_rsp_t rsp,
  output logic     rsp_unknown,

  output reg_req_t board_req,
  input  reg_rsp_t board_rsp,
  output reg_req_t local_req,
  input  reg_rsp_t local_rsp,
  output reg_req_t bridge_req,
  input  reg_rsp_t bridge_rsp,
  input  logic     bridge_unknown
);

  typedef enum logic [1:0] {TARGET_BOARD, TARGET_LOCAL, TARGET_BRIDGE} target_t;

  logic       busy;
  target_t    target;
  logic [4:0] age;
  logic       we;
  logic [31:0] addr, wdata;
  logic       board_go, local_go, bridge_go;

  // every target gets its own request flip-flop; fields stay stable until the next request
  assign board_req  = '{req: board_go, we: we, addr: addr, wdata: wdata};
  assign local_req  = '{req: local_go, we: we, addr: addr, wdata: wdata};
  assign bridge_req = '{req: bridge_go, we: we, addr: addr, wdata: wdata};

  // the board block sits in the clock supervisor, so its answer is registered on arrival
  reg_rsp_t board_rsp_in;

  always_ff @(posedge clk)
    board_rsp_in <= rst ? '0 : board_rsp;

  always_ff @(posedge clk) begin
    rsp         <= '0;
    rsp_unknown <= 1'b0;
    board_go    <= 1'b0;
    local_go    <= 1'b0;
    bridge_go   <= 1'b0;

    if (rst) begin
      busy <= 1'b0;
    end else if (!busy) begin
      if (req.req) begin
        we    <= req.we;
        addr  <= req.addr;
        wdata <= req.wdata;
        age   <= '0;
        if (req.addr[31:16] == BLK_BOARD) begin
          target   <= TARGET_BOARD;
          board_go <= 1'b1;
          busy     <= 1'b1;
        end else if (req.addr[31:16] == BLK_ETH) begin
          target   <= TARGET_LOCAL;
          local_go <= 1'b1;
          busy     <= 1'b1;
        end else if (req.addr[31:24] == BLK_PROC[15:8]) begin
          target    <= TARGET_BRIDGE;
          bridge_go <= 1'b1;
          busy      <= 1'b1;
        end else begin
          rsp.ack    <= 1'b1;
          rsp.status <= REG_DECODE;
        end
      end
    end else begin
      if (age != 5'h1F)
        age <= age + 5'd1;
      case (target)
        TARGET_BOARD: begin
          if (board_rsp_in.ack) begin
            rsp  <= board_rsp_in;
            busy <= 1'b0;
          end else if (age == 5'(REG_ACK_TIMEOUT)) begin
            rsp.ack    <= 1'b1;
            rsp.status <= REG_DECODE;
            busy       <= 1'b0;
          end
        end
        TARGET_LOCAL: begin
          if (local_rsp.ack) begin
            rsp  <= local_rsp;
            busy <= 1'b0;
          end
        end
        default: begin
          if (bridge_rsp.ack) begin
            rsp         <= bridge_rsp;
            rsp_unknown <= bridge_unknown;
            busy        <= 1'b0;
          end
        end
      endcase
    end
  end

endmodule
