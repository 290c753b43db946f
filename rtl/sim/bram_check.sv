module bram_check #(
  parameter int ADDR_BITS = 10,
  parameter int USE_DELAY = 1,
  parameter int MIN_GAP   = 0,
  parameter int PRINTED   = 8
) (
  input logic                 write_clk,
  input logic                 write_en,
  input logic [ADDR_BITS-1:0] write_addr,

  input logic                 read_clk,
  input logic                 read_en,
  input logic [ADDR_BITS-1:0] read_addr,
  input logic                 used
);

  // A read is judged USE_DELAY read edges after it, when used shows whether its word is
  // taken. The write port is sampled at the read edge, so on one clock this is the read of
  // the word that the same edge writes, and across clocks a read while the write is pending.
  int unsigned collisions = 0;
  int unsigned discarded = 0;
  int unsigned gap_reads = 0;
  longint      least_gap = -1;
  longint      read_edges = 0;
  longint      written [longint];

  logic                 hit_pipe  [USE_DELAY+1];
  logic                 read_pipe [USE_DELAY+1];
  logic [ADDR_BITS-1:0] addr_pipe [USE_DELAY+1];
  longint               edge_pipe [USE_DELAY+1];

  initial
    for (int i = 0; i <= USE_DELAY; i++) begin
      hit_pipe[i]  = 1'b0;
      read_pipe[i] = 1'b0;
    end

  always @(posedge write_clk)
    if (write_en === 1'b1)
      written[longint'(write_addr)] = read_edges;

  always @(posedge read_clk) begin
    read_edges = read_edges + 1;
    hit_pipe[0]  = read_en === 1'b1 && write_en === 1'b1 && write_addr == read_addr;
    read_pipe[0] = read_en === 1'b1;
    addr_pipe[0] = read_addr;
    edge_pipe[0] = read_edges;

    if (hit_pipe[USE_DELAY]) begin
      if (used === 1'b1) begin
        collisions++;
        $error("bram_check %m: read of word %0d in its write cycle is used", addr_pipe[USE_DELAY]);
      end else begin
        discarded++;
        if (discarded <= PRINTED)
          $display("bram_check %m: read of word %0d in its write cycle, discarded", addr_pipe[USE_DELAY]);
      end
    end

    // read clock edges from the write of a word to its first used read; a used read of a
    // word not written since its last used read is early as well
    if (MIN_GAP > 0 && read_pipe[USE_DELAY] && used === 1'b1) begin
      if (written.exists(longint'(addr_pipe[USE_DELAY]))) begin
        longint gap;
        gap = edge_pipe[USE_DELAY] - written[longint'(addr_pipe[USE_DELAY])];
        written.delete(longint'(addr_pipe[USE_DELAY]));
        gap_reads++;
        if (least_gap < 0 || gap < least_gap)
          least_gap = gap;
        if (gap < longint'(MIN_GAP))
          $error("bram_check %m: word %0d read %0d read cycles after its write, bound %0d",
                 addr_pipe[USE_DELAY], gap, MIN_GAP);
      end else begin
        $error("bram_check %m: word %0d read before its write", addr_pipe[USE_DELAY]);
      end
    end

    for (int i = USE_DELAY; i > 0; i--) begin
      hit_pipe[i]  = hit_pipe[i-1];
      read_pipe[i] = read_pipe[i-1];
      addr_pipe[i] = addr_pipe[i-1];
      edge_pipe[i] = edge_pipe[i-1];
    end
  end

  final begin
    if (collisions != 0 || discarded != 0)
      $display("bram_check %m: %0d reads in a write cycle of their word, %0d used, %0d discarded",
               collisions + discarded, collisions, discarded);
    if (MIN_GAP > 0 && gap_reads != 0)
      $display("bram_check %m: least gap %0d read cycles from write to first read over %0d reads, bound %0d",
               least_gap, gap_reads, MIN_GAP);
  end

endmodule
