module eth_port
  import awash_pkg::*;
  import eth_pkg::*;
(
  input  logic       clk_eth,
  input  logic       clk_eth90,
  input  logic       rst_eth,

  // rgmii
  input  logic       rgmii_rxc,
  input  logic       rgmii_rx_ctl,
  input  logic [3:0] rgmii_rxd,
  output logic       rgmii_txc,
  output logic       rgmii_tx_ctl,
  output logic [3:0] rgmii_txd,

  // phy management
  output logic       mdc,
  output logic       mdio_o,
  output logic       mdio_oe,
  input  logic       mdio_i,
  output logic       phy_reset_n,
  input  logic       phy_int_n,

  // clk_eth register targets
  output reg_req_t   board_req,
  input  reg_rsp_t   board_rsp,

  // clk_proc register targets
  input  logic       clk_proc,
  input  logic       rst_proc,
  output reg_req_t   proc_req,
  input  reg_rsp_t   proc_rsp,

  // readout stream
  input  logic [15:0] ro_data,
  input  logic        ro_valid,
  input  logic        ro_last,
  output logic        ro_ready,

  output logic       link_up
);

  logic clk_rx;
  logic reset_link = 1'b1, reset_parser = 1'b1, reset_exec = 1'b1, reset_master = 1'b1, reset_bridge = 1'b1, reset_regs = 1'b1, reset_tx = 1'b1;
  logic reset_ro = 1'b1;
  assign clk_rx = rgmii_rxc;

  // receive cells
  logic       ctl_rise, ctl_fall;
  logic [3:0] rxd_rise, rxd_fall;

  IDDRX1F u_rx_ctl (.D(rgmii_rx_ctl), .SCLK(clk_rx), .RST(1'b0), .Q0(ctl_rise), .Q1(ctl_fall));

  for (genvar i = 0; i < 4; i++) begin : g_rxd
    IDDRX1F u_rxd (.D(rgmii_rxd[i]), .SCLK(clk_rx), .RST(1'b0), .Q0(rxd_rise[i]), .Q1(rxd_fall[i]));
  end

  // link, receive reset
  logic       rst_rx, rx_fifo_rst;
  logic       use_inband;
  logic       rxc_ok;
  logic [3:0] inband_status;
  logic [7:0] rxc_edges;
  logic       link_lost;

  eth_link u_link (
    .clk_eth       (clk_eth),
    .rst_eth       (reset_link),
    .clk_rx        (clk_rx),
    .ctl_rise      (ctl_rise),
    .ctl_fall      (ctl_fall),
    .rxd_rise      (rxd_rise),
    .use_inband    (use_inband),
    .rst_rx        (rst_rx),
    .rx_fifo_rst   (rx_fifo_rst),
    .link_up       (link_up),
    .rxc_ok        (rxc_ok),
    .inband_status (inband_status),
    .rxc_edges     (rxc_edges),
    .link_lost     (link_lost)
  );

  // receive mac
  logic      rx_we;
  rx_entry_t rx_wr_entry;
  logic      rx_full;

  eth_rx_mac u_rx_mac (
    .clk_rx     (clk_rx),
    .rst_rx     (rst_rx),
    .ctl_rise   (ctl_rise),
    .ctl_fall   (ctl_fall),
    .rxd_rise   (rxd_rise),
    .rxd_fall   (rxd_fall),
    .fifo_we    (rx_we),
    .fifo_entry (rx_wr_entry),
    .fifo_full  (rx_full)
  );

  logic      rx_empty;
  rx_entry_t rx_rd_entry;

  eth_async_fifo #(.WIDTH($bits(rx_entry_t)), .DEPTH_LOG2(4)) u_rx_fifo (
    .wr_clk   (clk_rx),
    .wr_rst   (rst_rx),
    .wr_en    (rx_we),
    .wr_data  (rx_wr_entry),
    .wr_full  (rx_full),
    .rd_clk   (clk_eth),
    .rd_rst   (rx_fifo_rst),
    .rd_en    (1'b1),
    .rd_data  (rx_rd_entry),
    .rd_empty (rx_empty)
  );

  logic      in_valid;
  rx_entry_t in_entry;

  always_ff @(posedge clk_eth) begin
    in_valid <= !rx_empty && !rx_fifo_rst;
    in_entry <= rx_rd_entry;
  end

  // configuration
  logic [47:0] board_mac, ro_dst_mac;
  logic [31:0] board_ip, ro_dst_ip;
  logic [15:0] reg_port, ro_src_port, ro_dst_port;
  logic        ro_enable;

  // receive parser
  logic                     req_free;
  logic                     buf_we;
  logic [OP_INDEX_BITS-1:0] buf_addr;
  op_entry_t                buf_entry;
  logic                     req_commit;
  req_header_t              req_header;
  logic                     arp_pending;
  arp_header_t              arp_header;
  logic                     arp_taken;
  logic [10:0]              events;

  eth_rx_parser u_rx_parser (
    .clk               (clk_eth),
    .rst               (reset_parser),
    .fifo_rst          (rx_fifo_rst),
    .in_valid          (in_valid),
    .in_entry          (in_entry),
    .board_mac         (board_mac),
    .board_ip          (board_ip),
    .reg_port          (reg_port),
    .req_free          (req_free),
    .buf_we            (buf_we),
    .buf_addr          (buf_addr),
    .buf_entry         (buf_entry),
    .req_commit        (req_commit),
    .req_header        (req_header),
    .arp_pending       (arp_pending),
    .arp_header        (arp_header),
    .arp_taken         (arp_taken),
    .count_frame       (events[0]),
    .count_crc_error   (events[1]),
    .count_frame_error (events[2]),
    .count_dropped     (events[3]),
    .count_request     (events[4]),
    .count_bad_request (events[5]),
    .count_arp         (events[6])
  );

  // request execution
  reg_req_t                 mst_req;
  reg_rsp_t                 mst_rsp;
  logic                     mst_unknown;
  logic                     rsp_ready;
  req_header_t              rsp_header;
  logic                     rsp_start, rsp_done;
  logic [OP_INDEX_BITS-1:0] rsp_addr;
  op_entry_t                rsp_entry;

  eth_req_exec u_req_exec (
    .clk           (clk_eth),
    .rst           (reset_exec),
    .req_free      (req_free),
    .buf_we        (buf_we),
    .buf_addr      (buf_addr),
    .buf_entry     (buf_entry),
    .req_commit    (req_commit),
    .req_header_in (req_header),
    .mst_req       (mst_req),
    .mst_rsp       (mst_rsp),
    .mst_unknown   (mst_unknown),
    .rsp_ready     (rsp_ready),
    .rsp_header    (rsp_header),
    .rsp_start     (rsp_start),
    .rsp_done      (rsp_done),
    .rsp_addr      (rsp_addr),
    .rsp_entry     (rsp_entry)
  );

  reg_req_t local_req, bridge_req;
  reg_rsp_t local_rsp, bridge_rsp;
  logic     bridge_unknown;

  eth_reg_master u_reg_master (
    .clk        (clk_eth),
    .rst        (reset_master),
    .req        (mst_req),
    .rsp        (mst_rsp),
    .rsp_unknown (mst_unknown),
    .board_req  (board_req),
    .board_rsp  (board_rsp),
    .local_req  (local_req),
    .local_rsp  (local_rsp),
    .bridge_req (bridge_req),
    .bridge_rsp (bridge_rsp),
    .bridge_unknown (bridge_unknown)
  );

  eth_reg_bridge u_reg_bridge (
    .clk_eth  (clk_eth),
    .rst_eth  (reset_bridge),
    .eth_req  (bridge_req),
    .eth_rsp  (bridge_rsp),
    .eth_unknown (bridge_unknown),
    .clk_proc (clk_proc),
    .rst_proc (rst_proc),
    .proc_req (proc_req),
    .proc_rsp (proc_rsp)
  );

  eth_regs u_regs (
    .clk           (clk_eth),
    .rst           (reset_regs),
    .req           (local_req),
    .rsp           (local_rsp),
    .board_mac     (board_mac),
    .board_ip      (board_ip),
    .reg_port      (reg_port),
    .ro_src_port   (ro_src_port),
    .ro_dst_mac    (ro_dst_mac),
    .ro_dst_ip     (ro_dst_ip),
    .ro_dst_port   (ro_dst_port),
    .ro_enable     (ro_enable),
    .use_inband    (use_inband),
    .link_up       (link_up),
    .rxc_ok        (rxc_ok),
    .inband_status (inband_status),
    .rxc_edges     (rxc_edges),
    .phy_int_n     (phy_int_n),
    .events        (events),
    .phy_reset_n   (phy_reset_n),
    .mdc           (mdc),
    .mdio_o        (mdio_o),
    .mdio_oe       (mdio_oe),
    .mdio_i        (mdio_i)
  );

  // readout buffer, filled only while the link is up
  logic                    ro_allowed;
  logic                    packet_ready, packet_done;
  logic [RO_WORD_BITS-1:0] packet_words, read_addr;
  logic [15:0]             read_data;

  always_ff @(posedge clk_eth)
    ro_allowed <= link_up && ro_enable && !reset_ro;

  eth_ro_buffer u_ro_buffer (
    .clk              (clk_eth),
    .rst              (reset_ro),
    .enable           (ro_allowed),
    .ro_data          (ro_data),
    .ro_valid         (ro_valid),
    .ro_last          (ro_last),
    .ro_ready         (ro_ready),
    .packet_ready     (packet_ready),
    .packet_words     (packet_words),
    .packet_done      (packet_done),
    .read_addr        (read_addr),
    .read_data        (read_data),
    .count_overlength (events[9])
  );

  // transmit
  logic       push_valid, push_last, push_ready;
  logic [7:0] push_byte;

  eth_tx_builder u_tx_builder (
    .clk             (clk_eth),
    .rst             (reset_tx),
    .arp_pending     (arp_pending),
    .arp_header      (arp_header),
    .arp_taken       (arp_taken),
    .rsp_ready       (rsp_ready),
    .rsp_header      (rsp_header),
    .rsp_start       (rsp_start),
    .rsp_done        (rsp_done),
    .rsp_addr        (rsp_addr),
    .rsp_entry       (rsp_entry),
    .ro_allowed      (ro_allowed),
    .board_mac       (board_mac),
    .board_ip        (board_ip),
    .ro_src_port     (ro_src_port),
    .ro_dst_mac      (ro_dst_mac),
    .ro_dst_ip       (ro_dst_ip),
    .ro_dst_port     (ro_dst_port),
    .packet_ready    (packet_ready),
    .packet_words    (packet_words),
    .packet_done     (packet_done),
    .read_addr       (read_addr),
    .read_data       (read_data),
    .push_valid      (push_valid),
    .push_byte       (push_byte),
    .push_last       (push_last),
    .ready           (push_ready),
    .count_ro_packet (events[8])
  );

  logic       tx_en;
  logic [7:0] txd;

  eth_tx_mac u_tx_mac (
    .clk         (clk_eth),
    .rst         (reset_tx),
    .push_valid  (push_valid),
    .push_byte   (push_byte),
    .push_last   (push_last),
    .ready       (push_ready),
    .tx_en       (tx_en),
    .txd         (txd),
    .count_frame (events[7])
  );

  assign events[10] = link_lost;

  // transmit cells, first nibble while clk_eth is high; txc is shifted by a
  // quarter period so that it is centered in the data
  ODDRX1F u_tx_ctl (.SCLK(clk_eth), .RST(1'b0), .D0(tx_en), .D1(tx_en), .Q(rgmii_tx_ctl));

  for (genvar i = 0; i < 4; i++) begin : g_txd
    ODDRX1F u_txd (.SCLK(clk_eth), .RST(1'b0), .D0(txd[i]), .D1(txd[i+4]), .Q(rgmii_txd[i]));
  end

  ODDRX1F u_txc (.SCLK(clk_eth90), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(rgmii_txc));

  // rst_eth is registered on arrival, one copy per unit and one for the transmitter,
  // so that the reset net from the clock block ends at these registers. The readout
  // buffer and ro_allowed take a copy of their own, as the clk_eth side of the
  // derandomizer does, so that ro_ready is low from the first cycle in which that side
  // sees the reset.
  (* keep *) always_ff @(posedge clk_eth)
    {reset_link, reset_parser, reset_exec, reset_master, reset_bridge, reset_regs, reset_tx} <= {7{rst_eth}};

  (* keep *) always_ff @(posedge clk_eth) reset_ro <= rst_eth;

endmodule
