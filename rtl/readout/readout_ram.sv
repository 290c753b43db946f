module readout_ram #(
  parameter int WIDTH = 18,
  parameter bit CHECK = 1'b1
) (
  input  logic             write_clk,
  input  logic             write_en,
  input  logic [9:0]       write_addr,
  input  logic [WIDTH-1:0] write_data,

  input  logic             read_clk,
  input  logic [9:0]       read_addr,
  input  logic             read_strobe,
  input  logic             read_enable,
  output logic [WIDTH-1:0] read_data
);

  // read data appears two read_clk edges after its address and read_strobe, the second
  // edge being the output register of the block; read_enable low keeps the output register
`ifdef SYNTHESIS
  logic [17:0] din, dout;

  logic unused_dout;

  assign din         = 18'(write_data);
  assign read_data   = dout[WIDTH-1:0];
  assign unused_dout = &{1'b0, dout};

  // yosys never maps an inferred memory onto the output register, so the block is instantiated
  DP16KD #(
    .DATA_WIDTH_A (18),
    .DATA_WIDTH_B (18),
    .REGMODE_A    ("OUTREG"),
    .REGMODE_B    ("NOREG"),
    .WRITEMODE_A  ("NORMAL"),
    .WRITEMODE_B  ("NORMAL"),
    .RESETMODE    ("SYNC"),
    .CSDECODE_A   ("0b000"),
    .CSDECODE_B   ("0b000"),
    .GSR          ("DISABLED")
  ) u_block (
    .CLKA (read_clk), .CEA (read_strobe), .OCEA (read_enable), .WEA (1'b0), .RSTA (1'b0),
    .CSA0 (1'b0), .CSA1 (1'b0), .CSA2 (1'b0),
    .ADA0 (1'b0), .ADA1 (1'b0), .ADA2 (1'b0), .ADA3 (1'b0),
    .ADA4 (read_addr[0]), .ADA5 (read_addr[1]), .ADA6 (read_addr[2]), .ADA7 (read_addr[3]),
    .ADA8 (read_addr[4]), .ADA9 (read_addr[5]), .ADA10 (read_addr[6]), .ADA11 (read_addr[7]),
    .ADA12 (read_addr[8]), .ADA13 (read_addr[9]),
    .DIA0 (1'b0), .DIA1 (1'b0), .DIA2 (1'b0), .DIA3 (1'b0), .DIA4 (1'b0), .DIA5 (1'b0),
    .DIA6 (1'b0), .DIA7 (1'b0), .DIA8 (1'b0), .DIA9 (1'b0), .DIA10 (1'b0), .DIA11 (1'b0),
    .DIA12 (1'b0), .DIA13 (1'b0), .DIA14 (1'b0), .DIA15 (1'b0), .DIA16 (1'b0), .DIA17 (1'b0),
    .DOA0 (dout[0]), .DOA1 (dout[1]), .DOA2 (dout[2]), .DOA3 (dout[3]), .DOA4 (dout[4]),
    .DOA5 (dout[5]), .DOA6 (dout[6]), .DOA7 (dout[7]), .DOA8 (dout[8]), .DOA9 (dout[9]),
    .DOA10 (dout[10]), .DOA11 (dout[11]), .DOA12 (dout[12]), .DOA13 (dout[13]),
    .DOA14 (dout[14]), .DOA15 (dout[15]), .DOA16 (dout[16]), .DOA17 (dout[17]),
    .CLKB (write_clk), .CEB (1'b1), .OCEB (1'b1), .WEB (write_en), .RSTB (1'b0),
    .CSB0 (1'b0), .CSB1 (1'b0), .CSB2 (1'b0),
    .ADB0 (1'b1), .ADB1 (1'b1), .ADB2 (1'b0), .ADB3 (1'b0),
    .ADB4 (write_addr[0]), .ADB5 (write_addr[1]), .ADB6 (write_addr[2]), .ADB7 (write_addr[3]),
    .ADB8 (write_addr[4]), .ADB9 (write_addr[5]), .ADB10 (write_addr[6]), .ADB11 (write_addr[7]),
    .ADB12 (write_addr[8]), .ADB13 (write_addr[9]),
    .DIB0 (din[0]), .DIB1 (din[1]), .DIB2 (din[2]), .DIB3 (din[3]), .DIB4 (din[4]),
    .DIB5 (din[5]), .DIB6 (din[6]), .DIB7 (din[7]), .DIB8 (din[8]), .DIB9 (din[9]),
    .DIB10 (din[10]), .DIB11 (din[11]), .DIB12 (din[12]), .DIB13 (din[13]),
    .DIB14 (din[14]), .DIB15 (din[15]), .DIB16 (din[16]), .DIB17 (din[17]),
    .DOB0 (), .DOB1 (), .DOB2 (), .DOB3 (), .DOB4 (), .DOB5 (), .DOB6 (), .DOB7 (), .DOB8 (),
    .DOB9 (), .DOB10 (), .DOB11 (), .DOB12 (), .DOB13 (), .DOB14 (), .DOB15 (), .DOB16 (), .DOB17 ()
  );
`else
  (* no_rw_check *)
  logic [WIDTH-1:0] mem [1024];
  logic [WIDTH-1:0] latch;

  always_ff @(posedge write_clk)
    if (write_en)
      mem[write_addr] <= write_data;

  always_ff @(posedge read_clk) begin
    if (read_strobe)
      latch <= mem[read_addr];
    if (read_enable)
      read_data <= latch;
  end

  // a read is used when the output register takes it at the next edge
  if (CHECK) begin : g_check
    bram_check #(.ADDR_BITS(10), .USE_DELAY(1)) u_check (
      .write_clk (write_clk), .write_en (write_en), .write_addr (write_addr),
      .read_clk  (read_clk),  .read_en  (read_strobe), .read_addr (read_addr),
      .used      (read_enable)
    );
  end
`endif

endmodule
