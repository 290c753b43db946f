// capture clock delayed through a chain of LUTs, so the clock pair is related
module hold_skew (
  input  wire clk,
  input  wire d,
  output wire q_late,
  output wire q_back
);
  wire [8:0] chain;
  assign chain[0] = clk;
  genvar i;
  generate
    for (i = 0; i < 8; i = i + 1) begin : g_delay
      (* keep *) LUT4 #(.INIT(16'hAAAA)) u_buf (.A(chain[i]), .B(1'b0), .C(1'b0), .D(1'b0), .Z(chain[i + 1]));
    end
  endgenerate
  wire clk_late = chain[8];

  reg d_early, d_late, launch_early, capture_late, launch_late, capture_early;
  always @(posedge clk) d_early <= d;
  always @(posedge clk) launch_early <= d_early;
  always @(posedge clk_late) capture_late <= launch_early;
  always @(posedge clk_late) d_late <= d;
  always @(posedge clk_late) launch_late <= d_late;
  always @(posedge clk) capture_early <= launch_late;

  assign q_late = capture_late;
  assign q_back = capture_early;
endmodule
