module eth_req_exec
  import awash_pkg::*;
  import eth_pkg::*;
(
  input  logic clk,
  input  logic rst,

  // from the parser
  output logic                     req_free,
  input  logic                     buf_we,
  input  logic [OP_INDEX_BITS-1:0] buf_addr,
  input  op_entry_t                buf_entry,
  input  logic                     req_commit,
  input  req_header_t              req_header_in,

  // register master
  output reg_req_t mst_req,
  input  reg_rsp_t mst_rsp,
  input  logic     mst_unknown,

  // to the transmitter
  output logic                     rsp_ready,
  output req_header_t              rsp_header,
  input  logic                     rsp_start,
  input  logic                     rsp_done,
  input  logic [OP_INDEX_BITS-1:0] rsp_addr,
  output op_entry_t                rsp_entry
);

  typedef enum logic [2:0] {FREE, FETCH, ISSUE, WAIT, RESPOND, SEND} state_t;

  state_t                   state;
  logic [OP_INDEX_BITS-1:0] index;
  op_entry_t                entry;
  // the buffer is never read and written at one address in the same cycle
  // when the read matters, so no bypass is built around the block ram
  (* no_rw_check *)
  op_entry_t                mem [2**OP_INDEX_BITS];
  op_entry_t                mem_q;

  logic                     wr_en;
  logic [OP_INDEX_BITS-1:0] wr_addr, rd_addr;
  op_entry_t                wr_entry;

  // request buffer
  always_ff @(posedge clk) begin
    if (wr_en)
      mem[wr_addr] <= wr_entry;
    mem_q <= mem[rd_addr];
  end

`ifndef SYNTHESIS
  // the entry is used in ISSUE and SEND; the reads that meet a write are made in FREE and WAIT
  bram_check #(.ADDR_BITS(OP_INDEX_BITS), .USE_DELAY(1)) u_check (
    .write_clk (clk), .write_en (wr_en), .write_addr (wr_addr),
    .read_clk  (clk), .read_en  (1'b1),  .read_addr  (rd_addr),
    .used      (state == ISSUE || state == SEND)
  );
`endif

  assign rd_addr   = state == SEND ? rsp_addr : index;
  assign rsp_entry = mem_q;
  assign req_free  = state == FREE;
  assign rsp_ready = state == RESPOND;

  always_comb begin
    wr_en    = buf_we && state == FREE;
    wr_addr  = buf_addr;
    wr_entry = buf_entry;
    if (state == WAIT) begin
      wr_en           = mst_rsp.ack;
      wr_addr         = index;
      wr_entry        = entry;
      wr_entry.status = mst_unknown ? OP_UNKNOWN : {1'b0, mst_rsp.status};
      if (!entry.we)
        wr_entry.data = mst_rsp.rdata;
    end
  end

  // the header is taken a cycle after the commit, from a register, to keep the commit
  // decode of the parser off the enables of the header; the parser holds it while busy
  logic header_load;

  always_ff @(posedge clk) begin
    header_load <= req_commit && state == FREE && !rst;
    if (header_load)
      rsp_header <= req_header_in;
  end

  // one operation at a time, in request order
  always_ff @(posedge clk) begin
    mst_req.req <= 1'b0;

    if (rst) begin
      state <= FREE;
      index <= '0;
    end else begin
      case (state)
        FREE: begin
          index <= '0;
          if (req_commit)
            state <= FETCH;
        end
        FETCH: state <= ISSUE;
        ISSUE: begin
          entry         <= mem_q;
          mst_req.req   <= 1'b1;
          mst_req.we    <= mem_q.we;
          mst_req.addr  <= mem_q.addr;
          mst_req.wdata <= mem_q.data;
          state         <= WAIT;
        end
        WAIT: begin
          if (mst_rsp.ack) begin
            index <= index + 1'b1;
            state <= {1'b0, index} + 8'd1 == rsp_header.count ? RESPOND : FETCH;
          end
        end
        RESPOND: if (rsp_start) state <= SEND;
        SEND:    if (rsp_done) state <= FREE;
        default: state <= FREE;
      endcase
    end
  end

endmodule
