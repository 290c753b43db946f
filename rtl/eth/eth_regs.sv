module eth_regs
  import awash_pkg::*;
  import eth_pkg::*;
#(
  parameter int PHY_RESET_CYCLES = 2**21
) (
  input  logic     clk,
  input  logic     rst,
  input  reg_req_t req,
  output reg_rsp_t rsp,

  // configuration
  output logic [47:0] board_mac,
  output logic [31:0] board_ip,
  output logic [15:0] reg_port,
  output logic [15:0] ro_src_port,
  output logic [47:0] ro_dst_mac,
  output logic [31:0] ro_dst_ip,
  output logic [15:0] ro_dst_port,
  output logic        ro_enable,
  output logic        use_inband,

  // status
  input  logic        link_up,
  input  logic        rxc_ok,
  input  logic [3:0]  inband_status,
  input  logic [7:0]  rxc_edges,
  input  logic        phy_int_n,

  // events
  input  logic [10:0] events,

  // phy management
  output logic        phy_reset_n = 1'b0,
  output logic        mdc,
  output logic        mdio_o,
  output logic        mdio_oe,
  input  logic        mdio_i
);

  localparam int NUM_COUNTERS = 11;

  // configuration keeps its value through rst
  logic [47:0] board_mac_q   = DEF_BOARD_MAC;
  logic [31:0] board_ip_q    = DEF_BOARD_IP;
  logic [15:0] reg_port_q    = DEF_REG_PORT;
  logic [15:0] ro_src_port_q = DEF_RO_SRC_PORT;
  logic [47:0] ro_dst_mac_q  = DEF_RO_DST_MAC;
  logic [31:0] ro_dst_ip_q   = DEF_RO_DST_IP;
  logic [15:0] ro_dst_port_q = DEF_RO_DST_PORT;
  logic        ro_enable_q   = 1'b0;
  logic        use_inband_q  = 1'b0;
  logic        phy_reset_q   = 1'b0;
  logic [31:0] mdio_command  = '0;

  assign board_mac   = board_mac_q;
  assign board_ip    = board_ip_q;
  assign reg_port    = reg_port_q;
  assign ro_src_port = ro_src_port_q;
  assign ro_dst_mac  = ro_dst_mac_q;
  assign ro_dst_ip   = ro_dst_ip_q;
  assign ro_dst_port = ro_dst_port_q;
  assign ro_enable   = ro_enable_q;
  assign use_inband  = use_inband_q;

  // phy reset after configuration, not repeated by rst
  logic [$clog2(PHY_RESET_CYCLES+1)-1:0] phy_reset_timer = '0;
  logic phy_reset_done = 1'b0;

  always_ff @(posedge clk) begin
    if (!phy_reset_done) begin
      phy_reset_timer <= phy_reset_timer + 1'b1;
      if (phy_reset_timer == ($clog2(PHY_RESET_CYCLES+1))'(PHY_RESET_CYCLES))
        phy_reset_done <= 1'b1;
    end
    phy_reset_n <= phy_reset_done && !phy_reset_q;
  end

  logic [1:0] int_sync;

  always_ff @(posedge clk)
    int_sync <= {int_sync[0], !phy_int_n};

  // counters wrap
  logic [31:0] counter [NUM_COUNTERS];

  always_ff @(posedge clk) begin
    for (int i = 0; i < NUM_COUNTERS; i++) begin
      if (rst)
        counter[i] <= '0;
      else if (events[i])
        counter[i] <= counter[i] + 32'd1;
    end
  end

  // mdio
  logic        mdio_start;
  logic        mdio_busy;
  logic [15:0] mdio_rdata;
  logic [3:0]  mdio_done_sequence;
  logic        mdio_busy_last;

  eth_mdio u_mdio (
    .clk      (clk),
    .rst      (rst),
    .start    (mdio_start),
    .write    (mdio_command[26]),
    .phy      (mdio_command[25:21]),
    .register (mdio_command[20:16]),
    .wdata    (mdio_command[15:0]),
    .busy     (mdio_busy),
    .rdata    (mdio_rdata),
    .mdc      (mdc),
    .mdio_o   (mdio_o),
    .mdio_oe  (mdio_oe),
    .mdio_i   (mdio_i)
  );

  always_ff @(posedge clk) begin
    mdio_busy_last <= mdio_busy;
    if (rst)
      mdio_done_sequence <= mdio_command[31:28];
    else if (mdio_busy_last && !mdio_busy)
      mdio_done_sequence <= mdio_command[31:28];
  end

  // access: request, read multiplexers in two stages, answer
  localparam int COUNTER_GROUPS = (NUM_COUNTERS + 3) / 4;

  logic        held_req = 1'b0, held_we;
  logic [31:0] held_wdata;
  logic [3:0]  index;
  logic        in_config, in_counters;
  logic        pick_req = 1'b0, pick_we, pick_config, pick_counter;
  logic [3:0]  pick_index;
  logic [31:0] pick_wdata;
  logic        stage_req = 1'b0, stage_mdio = 1'b0, stage_mdio_new, stage_we, stage_config, stage_counter;
  logic [10:0] stage_write = '0;
  logic [3:0]  stage_index;
  logic [31:0] stage_wdata;
  logic [31:0] config_entry [16];
  logic [31:0] config_group [4];
  logic [31:0] counter_group [COUNTER_GROUPS];
  logic [31:0] config_value, counter_value;

  // the block decode is registered with the request, so that no decode of the shared
  // address reaches the read multiplexers; every request stage has a power-up value and
  // is cleared by rst, so that no write is taken in reset or from the first clock edges
  (* keep *) always_ff @(posedge clk) begin
    held_req    <= req.req && !rst;
    held_we     <= req.we;
    held_wdata  <= req.wdata;
    index       <= req.addr[5:2];
    in_config   <= req.addr[15:6] == 10'd0 && req.addr[5:2] <= 4'hD;
    in_counters <= req.addr[15:6] == 10'd1 && req.addr[5:2] < 4'(NUM_COUNTERS);
  end

  always_comb begin
    config_entry = '{default: '0};
    config_entry[4'h0] = {16'd0, board_mac_q[47:32]};
    config_entry[4'h1] = board_mac_q[31:0];
    config_entry[4'h2] = board_ip_q;
    config_entry[4'h3] = {16'd0, reg_port_q};
    config_entry[4'h4] = {16'd0, ro_src_port_q};
    config_entry[4'h5] = {16'd0, ro_dst_mac_q[47:32]};
    config_entry[4'h6] = ro_dst_mac_q[31:0];
    config_entry[4'h7] = ro_dst_ip_q;
    config_entry[4'h8] = {16'd0, ro_dst_port_q};
    config_entry[4'h9] = {31'd0, ro_enable_q};
    config_entry[4'hA] = {30'd0, phy_reset_q, use_inband_q};
    config_entry[4'hB] = {16'd0, rxc_edges, !phy_reset_n, int_sync[1], inband_status, rxc_ok, link_up};
    config_entry[4'hC] = mdio_command;
    config_entry[4'hD] = {mdio_busy, 11'd0, mdio_done_sequence, mdio_rdata};
  end

  // groups of four by index[1:0], then the group by index[3:2] one cycle later; every
  // group of the first stage has its own copy of index[1:0], loaded with index
  always_ff @(posedge clk) begin
    pick_req     <= held_req && !rst;
    pick_we      <= held_we;
    pick_wdata   <= held_wdata;
    pick_index   <= index;
    pick_config  <= in_config;
    pick_counter <= in_counters;
  end

  for (genvar g = 0; g < 4; g++) begin : g_config_group
    logic [1:0] low;

    (* keep *) always_ff @(posedge clk) low <= req.addr[3:2];

    always_ff @(posedge clk) config_group[g] <= config_entry[{2'(g), low}];
  end

  for (genvar g = 0; g < COUNTER_GROUPS; g++) begin : g_counter_group
    logic [1:0] low;

    (* keep *) always_ff @(posedge clk) low <= req.addr[3:2];

    always_ff @(posedge clk)
      counter_group[g] <= (4 * g + int'(low) < NUM_COUNTERS) ? counter[4 * g + int'(low)] : '0;
  end

  always_ff @(posedge clk) begin
    stage_req     <= pick_req && !rst;
    // one write strobe per configuration register, so that no index decode sits on the enables
    for (int i = 0; i < 11; i++)
      stage_write[i] <= pick_req && !rst && pick_we && pick_config && pick_index == 4'(i);
    // the MDIO command write and its sequence test are decoded here, a cycle ahead of the
    // write; the master sends the next request only after this one is answered, so the
    // stored command cannot change in between
    stage_mdio    <= pick_req && !rst && pick_we && pick_config && pick_index == 4'hC;
    stage_mdio_new <= pick_wdata[31:28] != mdio_command[31:28];
    stage_we      <= pick_we;
    stage_wdata   <= pick_wdata;
    stage_index   <= pick_index;
    stage_config  <= pick_config;
    stage_counter <= pick_counter;
    config_value  <= config_group[pick_index[3:2]];
    counter_value <= (int'(pick_index[3:2]) < COUNTER_GROUPS) ? counter_group[pick_index[3:2]] : '0;
  end

  always_ff @(posedge clk) begin
    rsp        <= '0;
    mdio_start <= 1'b0;
    if (stage_req && !rst) begin
      rsp.ack <= 1'b1;
      if (!stage_we) begin
        rsp.rdata <= stage_counter ? counter_value : config_value;
        if (!stage_config && !stage_counter)
          rsp.status <= REG_DECODE;
      end else if (!stage_config || stage_index == 4'hB || stage_index == 4'hD) begin
        rsp.status <= REG_DECODE;
      end else begin
        case (stage_index)
          4'h0, 4'h1, 4'h2, 4'h3, 4'h4, 4'h5, 4'h6, 4'h7, 4'h8, 4'h9, 4'hA: ;
          default:
            // a new sequence number starts a transfer, the same one is a repeat
            if (stage_mdio_new && mdio_busy)
              rsp.status <= REG_RETRY;
        endcase
      end
    end
    if (stage_mdio && stage_mdio_new && !mdio_busy && !rst) begin
      mdio_command <= stage_wdata;
      mdio_start   <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      if (stage_write[4'h0]) board_mac_q[47:32]  <= stage_wdata[15:0];
      if (stage_write[4'h1]) board_mac_q[31:0]   <= stage_wdata;
      if (stage_write[4'h2]) board_ip_q          <= stage_wdata;
      if (stage_write[4'h3]) reg_port_q          <= stage_wdata[15:0];
      if (stage_write[4'h4]) ro_src_port_q       <= stage_wdata[15:0];
      if (stage_write[4'h5]) ro_dst_mac_q[47:32] <= stage_wdata[15:0];
      if (stage_write[4'h6]) ro_dst_mac_q[31:0]  <= stage_wdata;
      if (stage_write[4'h7]) ro_dst_ip_q         <= stage_wdata;
      if (stage_write[4'h8]) ro_dst_port_q       <= stage_wdata[15:0];
      if (stage_write[4'h9]) ro_enable_q         <= stage_wdata[0];
      if (stage_write[4'hA]) {phy_reset_q, use_inband_q} <= stage_wdata[1:0];
    end
  end

endmodule
