module halo_receiver
  import awash_pkg::*;
#(
  parameter int CODES = 4
) (
  input  logic         clk,
  input  logic         rst,
  input  logic [1:0]   slot,
  input  logic         first,

  // local crossing reference
  input  logic [5:0]   age,
  input  logic         zero_now,
  input  logic         zero_seen,
  input  logic [3:0]   ptr,

  // configuration
  input  logic         enable,
  input  logic [3:0]   target,
  input  logic [6:0]   half_width,

  // link side words and fine delay
  input  logic [11:0]  rx_word,
  input  logic         rx_found,
  input  logic [3:0]   rx_found_offset,
  input  logic         rx_found_marker,
  input  logic         rx_moved,
  output logic [3:0]   offset,
  output logic         dly_loadn,
  output logic         dly_move,
  output logic         dly_direction,
  input  logic         dly_cflag,

  // handshake to the transmitter of the same link
  output logic         send_ready,
  output logic         send_data,

  // codes at ecal time plus target
  output halo_code_t   code [CODES],
  output logic         valid,

  // status and counters
  output logic [31:0]  status,
  output logic [4:0]   events
);

  localparam int SETTLE  = 6;
  localparam int OBSERVE = 16;
  localparam int STILL   = 16;

  typedef enum logic [2:0] {OFF, SCAN, CENTRE, LOCK, MARKER, READY, DATA, RESTART} state_t;

  state_t state;

  // word and control-word search, sampled one slot after the link side wrote them
  logic [11:0] word;
  logic        det_any;
  logic [3:0]  det_offset;
  logic        det_marker;
  logic        moved;

  always_ff @(posedge clk)
    if (slot == 2'd1) begin
      word       <= rx_word;
      det_any    <= rx_found;
      det_offset <= rx_found_offset;
      det_marker <= rx_found_marker;
      moved      <= rx_moved;
    end

  // Every word of a live partner has an edge, so a line without a transition for
  // STILL crossings is taken as lost. STILL is longer than the edge-clock stop of
  // a divider sync at the partner, so a partner that switches clocks is not counted.
  logic [$clog2(STILL)-1:0] still;
  logic                     lost, lost_last;

  always_ff @(posedge clk)
    if (rst || !enable) begin
      still <= '0;
      lost  <= 1'b0;
    end else if (first) begin
      if (moved) begin
        still <= '0;
        lost  <= 1'b0;
      end else if (still != '1)
        still <= still + 1'b1;
      else
        lost <= 1'b1;
    end

  always_ff @(posedge clk)
    lost_last <= lost;

  function automatic logic is_control(logic [11:0] value);
    return (value & 12'hEFE) == 12'hE54;
  endfunction

  logic word_control, word_marker, word_ready, word_data;
  logic [11:0] codes_in;

  always_comb begin
    codes_in     = word ^ HALO_DATA_INVERT;
    word_control = is_control(word);
    word_marker  = word_control && word[8];
    word_ready   = word_control && word[0];
    word_data    = codes_in[11:9] != 3'd7;
    // the unused positions of a one-code link must read zero, which catches
    // a slipped idle at once
    if (CODES > 1)
      word_data = word_data && codes_in[8:6] != 3'd7 && codes_in[5:3] != 3'd7 && codes_in[2:0] != 3'd7;
    else
      word_data = word_data && codes_in[8:0] == '0;
  end

  // fine delay state
  logic [6:0] tap;
  logic [6:0] centre;
  logic [4:0] count;
  logic       observe_ok;
  logic [3:0] observe_offset;

  // eye edges seen during the scan, in half taps
  logic       have_good;
  logic [6:0] first_good;
  logic [6:0] last_good;
  logic [3:0] last_offset;
  logic [1:0] edges;
  logic [7:0] edge_first;
  logic [7:0] edge_second;

  logic [1:0] cflag_sync;

  always_ff @(posedge clk)
    cflag_sync <= {cflag_sync[0], dly_cflag};

  // centre of the eye from the edges found
  logic [6:0] edge_mid;
  logic [6:0] edge_tap;
  logic [7:0] edge_up;
  logic [6:0] centre_found;

  always_comb begin
    edge_mid = 7'(({1'b0, edge_first} + {1'b0, edge_second}) >> 2);
    edge_tap = edge_first[7:1] + 7'(edge_first[0]);
    edge_up  = {1'b0, edge_tap} + {1'b0, half_width};
    if (edges == 2'd0)
      centre_found = 7'(({1'b0, first_good} + {1'b0, last_good}) >> 1);
    else if (edges == 2'd1)
      centre_found = edge_up[7] ? edge_tap - half_width : edge_up[6:0];
    else
      centre_found = edge_mid;
  end

  // arrival and whole-crossing delay
  logic [5:0] arrival;
  logic       delay_error;
  logic       fits;
  logic [3:0] delay;
  logic       marker_due;

  logic [3:0] read_index;
  logic       no_delay;

  // target changes only at the end of slot 0, so these are ready by the crossing edge
  always_ff @(posedge clk) begin
    fits       <= arrival < {2'd0, target};
    delay      <= target - arrival[3:0] - 4'd1;
    no_delay   <= target == arrival[3:0] + 4'd1;
    read_index <= ptr - (target - arrival[3:0] - 4'd1);
  end

  // The state machine acts once per crossing, and count, tap, centre, age and
  // arrival change only where it acts, so its comparisons are registered in
  // the cycles between.
  logic at_settle, observing, at_end, count_zero, marker_wait, tap_top, tap_centre;

  // the crossing reference arrives from the tag register of halo_links and is
  // registered here before the state machine uses it
  logic [5:0] age_r;
  logic       zero_r, age_below;

  always_ff @(posedge clk) begin
    age_r     <= age;
    zero_r    <= zero_now;
    age_below <= age < {2'd0, target};
  end

  always_ff @(posedge clk) begin
    at_settle   <= count == 5'(SETTLE);
    observing   <= count > 5'(SETTLE) && count < 5'(SETTLE + OBSERVE);
    at_end      <= count == 5'(SETTLE + OBSERVE);
    count_zero  <= count == '0;
    marker_wait <= count != 5'd2;
    tap_top     <= tap == 7'd127;
    tap_centre  <= tap == centre;
    marker_due  <= age == arrival;
  end

  // handshake
  logic ready_armed, ready_full, data_sent, aligned;

  // A slipped idle shows control words at another offset, and so do 40 steady
  // data words, so only the marker seen there after 15 crossings of idle
  // restarts the receiver. The finding acts a crossing later, to keep the
  // offset compares out of the state decisions.
  logic [3:0] slip_offset;
  logic [3:0] slip_run;
  logic       slip_full;
  logic       slip_other, slip_seen, slip_found;

  assign slip_other = det_any && det_offset != offset;
  assign slip_seen  = slip_other && det_offset == slip_offset && det_marker && slip_full;

  always_ff @(posedge clk)
    slip_full <= slip_run == 4'd15;

  assign aligned       = state == READY || state == DATA;
  assign send_ready    = aligned;
  assign send_data     = aligned && (data_sent || (zero_r && ready_full));
  assign dly_direction = 1'b0;

  logic ev_drop, ev_align_fail, ev_delay_error, ev_data_entry;

  // a restart only drops the handshake; the scan state is cleared one
  // crossing later in RESTART, which keeps the decisions off the wide resets
  task automatic start_scan();
    state       <= RESTART;
    ready_armed <= 1'b0;
    ready_full  <= 1'b0;
    data_sent   <= 1'b0;
  endtask

  always_ff @(posedge clk) begin
    dly_loadn      <= 1'b1;
    dly_move       <= 1'b0;
    ev_drop        <= 1'b0;
    ev_align_fail  <= 1'b0;
    ev_delay_error <= 1'b0;
    ev_data_entry  <= 1'b0;

    if (rst) begin
      state       <= OFF;
      offset      <= '0;
      arrival     <= '0;
      delay_error <= 1'b0;
      ready_armed <= 1'b0;
      ready_full  <= 1'b0;
      data_sent   <= 1'b0;
    end else if (!enable) begin
      state       <= OFF;
      ready_armed <= 1'b0;
      ready_full  <= 1'b0;
      data_sent   <= 1'b0;
    end else if (first) begin
      if (aligned && zero_r && ready_full)
        data_sent <= 1'b1;

      slip_found <= state == DATA && slip_seen;

      if (state != DATA || !slip_other) begin
        slip_offset <= det_offset;
        slip_run    <= '0;
      end else if (det_offset != slip_offset) begin
        slip_offset <= det_offset;
        slip_run    <= {3'd0, !det_marker};
      end else if (det_marker)
        slip_run <= '0;
      else if (!slip_full)
        slip_run <= slip_run + 4'd1;

      case (state)
        OFF:
          start_scan();

        RESTART: begin
          state     <= SCAN;
          dly_loadn <= 1'b0;
          tap       <= '0;
          count     <= '0;
          have_good <= 1'b0;
          edges     <= '0;
        end

        // one window per tap, edges where the word offset changes
        SCAN, LOCK: begin
          count <= count + 5'd1;
          if (at_settle) begin
            observe_ok     <= det_any;
            observe_offset <= det_offset;
          end else if (observing) begin
            if (!det_any || det_offset != observe_offset)
              observe_ok <= 1'b0;
          end else if (at_end) begin
            count <= '0;
            if (state == LOCK) begin
              if (observe_ok) begin
                offset <= observe_offset;
                state  <= MARKER;
              end else begin
                ev_align_fail <= 1'b1;
                start_scan();
              end
            end else begin
              if (observe_ok) begin
                if (have_good && observe_offset != last_offset) begin
                  if (edges == 2'd0)
                    edge_first <= {1'b0, last_good} + {1'b0, tap};
                  else if (edges == 2'd1)
                    edge_second <= {1'b0, last_good} + {1'b0, tap};
                  if (edges != 2'd2)
                    edges <= edges + 2'd1;
                end
                if (!have_good)
                  first_good <= tap;
                have_good   <= 1'b1;
                last_good   <= tap;
                last_offset <= observe_offset;
              end
              if (tap_top || cflag_sync[1]) begin
                state <= CENTRE;
                dly_loadn <= 1'b0;
                tap <= '0;
                centre <= '0;
              end else begin
                dly_move <= 1'b1;
                tap <= tap + 7'd1;
              end
            end
          end
        end

        // back to tap 0, then up to the centre
        CENTRE:
          if (count_zero) begin
            count <= 5'd1;
            if (!have_good) begin
              ev_align_fail <= 1'b1;
              start_scan();
            end else
              centre <= centre_found;
          end else if (!tap_centre) begin
            dly_move <= 1'b1;
            tap <= tap + 7'd1;
          end else begin
            count <= '0;
            state <= LOCK;
          end

        // arrival crossing of the orbit marker
        MARKER:
          if (marker_wait)
            count <= count + 5'd1;
          else if (!word_control) begin
            ev_align_fail <= 1'b1;
            start_scan();
          end else if (word_marker && zero_seen) begin
            arrival <= age_r;
            if (age_below) begin
              delay_error <= 1'b0;
              ready_armed <= 1'b0;
              ready_full  <= 1'b0;
              data_sent   <= 1'b0;
              state       <= READY;
            end else begin
              delay_error    <= 1'b1;
              ev_delay_error <= 1'b1;
            end
          end

        // aligned, waiting for data from the partner. Once this end sends data, a
        // control word without ready means that the partner has restarted and cannot
        // align on data words, so this end restarts as well.
        READY:
          if (!fits) begin
            delay_error    <= 1'b1;
            ev_delay_error <= 1'b1;
            data_sent      <= 1'b0;
            count          <= '0;
            state          <= MARKER;
          end else if (data_sent && word_control && !word_ready) begin
            ev_align_fail <= 1'b1;
            start_scan();
          end else if (marker_due && word_marker) begin
            ready_armed <= word_ready;
            ready_full  <= ready_armed && word_ready;
          end else if (marker_due && word_data) begin
            ready_armed   <= 1'b1;
            ready_full    <= ready_armed;
            ev_data_entry <= 1'b1;
            state         <= DATA;
          end else if (!marker_due && word_control && !word_marker) begin
            if (!word_ready) begin
              ready_armed <= 1'b0;
              ready_full  <= 1'b0;
            end
          end else begin
            ev_align_fail <= 1'b1;
            start_scan();
          end

        DATA:
          if (slip_found) begin
            ev_align_fail <= 1'b1;
            start_scan();
          end else if (!fits) begin
            delay_error    <= 1'b1;
            ev_delay_error <= 1'b1;
            data_sent      <= 1'b0;
            count          <= '0;
            state          <= MARKER;
          end else if (!word_data) begin
            ev_drop <= 1'b1;
            start_scan();
          end else if (marker_due) begin
            ready_armed <= 1'b1;
            ready_full  <= ready_armed;
          end

      endcase
    end
  end

  // delay line controls start idle
  initial begin
    dly_loadn = 1'b1;
    dly_move  = 1'b0;
  end

  // whole-crossing delay line, written at the end of each crossing
  localparam int WIDTH = 3 * CODES;

  logic           accept;
  logic [WIDTH:0] line [16];
  logic [WIDTH:0] line_in;
  logic [WIDTH:0] line_out;
  logic           pass;

  assign accept   = word_data && (state == DATA || (state == READY && marker_due)) && !(lost && !moved);
  assign line_in  = {accept, codes_in[11 -: WIDTH]};
  assign line_out = no_delay ? line_in : line[read_index];
  assign pass     = line_out[WIDTH] && state == DATA && enable;

  always_ff @(posedge clk)
    if (first)
      line[ptr] <= line_in;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= 1'b0;
      for (int c = 0; c < CODES; c++)
        code[c] <= '0;
    end else if (first) begin
      valid <= pass;
      for (int c = 0; c < CODES; c++)
        code[c] <= pass ? line_out[WIDTH - 1 - 3 * c -: 3] : '0;
    end
  end

  assign events        = {lost && !lost_last, ev_data_entry, ev_delay_error, ev_align_fail, ev_drop};

  assign status = {1'b0, lost, delay, arrival, offset, 1'b0, tap, 3'd0, cflag_sync[1], delay_error, state};

endmodule
