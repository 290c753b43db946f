`timescale 1ps / 1ps
// Neighbor end of one halo link. The word sent in slot k carries crossing
// k - latency, so a marker leaves where the data of crossing 0 would.
module tb_neighbor
  import tb_pkg::*;
#(
  parameter int LINK = 0
) (
  input  logic        board_out,
  output logic        board_in,
  input  logic [11:0] data_word [RING],
  input  logic        dead,
  input  logic        force_idle,
  input  logic        restart_on_data,
  input  longint      error_at,
  input  logic [11:0] error_word,
  input  longint      cable_ps,
  input  longint      phase_ps,
  input  int          latency,
  input  int          rx_fd,
  input  int          tx_fd,
  output int          mode_out
);

  typedef enum int {IDLE = 0, READY = 1, DATA = 2} mode_t;

  mode_t   mode = IDLE;
  bit      marker_seen = 1'b0;
  bit      rx_data = 1'b0;
  int      ready_count = 0;
  int      holdoff = 0;
  int unsigned drops = 0;
  bit      restarted = 1'b0;
  logic    rx_pin = 1'b0;

  logic        rx_locked;
  logic [11:0] rx_word;
  longint      rx_slot;
  int unsigned rx_count;
  int unsigned rx_realigns;

  assign mode_out = int'(mode);

  // cable towards this end; an intra-assignment delay would take the value
  // late under Verilator 5.046 and drop pulses shorter than the delay
  longint edge_due [$];
  logic   edge_value [$];
  int     edges_in = 0;

  always @(board_out) begin
    edge_due.push_back($time + cable_ps);
    edge_value.push_back(board_out);
    edges_in++;
  end

  initial forever begin
    if (edge_due.size() == 0) @(edges_in);
    if (edge_due[0] > $time) #(edge_due[0] - $time);
    rx_pin = edge_value.pop_front();
    void'(edge_due.pop_front());
  end

  tb_link_rx #(.KIND(0)) u_rx (
    .pin        (rx_pin),
    .log_fd     (rx_fd),
    .time_offset(cable_ps),
    .locked     (rx_locked),
    .word       (rx_word),
    .word_slot  (rx_slot),
    .word_count (rx_count),
    .realigns   (rx_realigns)
  );

  // receive side of the handshake
  always @(rx_count) begin
    if (dead) begin
      rx_data = 1'b0;
      ready_count = 0;
    end else if (rx_word[11:9] == 3'd7) begin
      if (rx_word == HALO_MARKER || rx_word == HALO_MARKER_READY) marker_seen = 1'b1;
      if (rx_data || !is_halo_control(rx_word)) begin
        rx_data = 1'b0;
        ready_count = 0;
        if (mode == DATA || mode == READY) begin
          drops++;
          mode = IDLE;
          holdoff = 16;
          if (tx_fd != 0) $fdisplay(tx_fd, "# drop %0d %03x", rx_slot, rx_word);
        end
      end else if (rx_word[0]) begin
        ready_count++;
      end else begin
        ready_count = 0;
      end
    end else if (restart_on_data && !restarted && mode == READY) begin
      // a partner whose receiver fails in ready after the board has started data,
      // so it sends plain idle and waits for a marker again
      restarted = 1'b1;
      mode = IDLE;
      marker_seen = 1'b0;
      rx_data = 1'b0;
      ready_count = 0;
      holdoff = 16;
      if (tx_fd != 0) $fdisplay(tx_fd, "# restart %0d %03x", rx_slot, rx_word);
    end else if (mode != IDLE && marker_seen) begin
      // data from the partner implies its ready
      rx_data = 1'b1;
      ready_count++;
    end
  end

  // transmit
  initial begin
    longint k, start;
    longint crossing;
    logic [11:0] value;
    logic level;
    board_in = 1'b0;
    wait (latency > 0);
    k = slot_of(real'($time)) + 2;
    forever begin
      start = crossing_start(k) + phase_ps + cable_ps;
      if (start > $time) #(start - $time);
      crossing = k - latency;

      if (dead) begin
        mode = IDLE;
        marker_seen = 1'b0;
        rx_data = 1'b0;
        ready_count = 0;
      end else begin
        if (holdoff > 0) holdoff--;
        if (!rx_locked || !marker_seen || force_idle) mode = IDLE;
        else if (mode == IDLE && holdoff == 0) mode = READY;
        // an end that is to restart stays in ready until the board sends data
        if (mode == READY && crossing % ORBIT == 0 && ready_count >= ORBIT && !(restart_on_data && !restarted)) begin
          mode = DATA;
          if (tx_fd != 0) $fdisplay(tx_fd, "# data %0d", k);
        end
      end

      if (dead) value = 12'h000;
      else if (mode == DATA) value = data_word[crossing % RING] ^ HALO_DATA_INVERT;
      else value = (crossing % ORBIT == 0 ? HALO_MARKER : HALO_IDLE) | {11'd0, mode == READY};

      // one bad word in place of data
      if (!dead && mode == DATA && k == error_at) begin
        value = error_word;
        if (tx_fd != 0) $fdisplay(tx_fd, "# error %0d %03x", k, value);
      end
      if (tx_fd != 0 && !dead) $fdisplay(tx_fd, "%0d %03x", k, value);

      level = board_in;
      for (int i = 0; i < 12; i++) begin
        if (!dead && value[11 - i] != level) begin
          start = crossing_start(k) + phase_ps + cable_ps + longint'(real'(i) * BIT_PS);
          if (start > $time) #(start - $time);
          board_in = value[11 - i];
          level = value[11 - i];
        end
      end
      k++;
    end
  end

endmodule
