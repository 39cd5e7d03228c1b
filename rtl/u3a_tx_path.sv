// Tunnel-to-hub transmit path of one adapter engine, with its retry buffer.
module u3a_tx_path
  import u3a_pkg::*;
#(
  /* verilator lint_off UNUSEDPARAM */
  parameter int ENGINE = 0
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             in_valid,
  input  logic [127:0]     in_data,
  input  logic             in_sop,
  input  logic             in_eop,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]       in_bytes,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic             in_lost,
  output logic             credit_return,
  input  logic             peer_ready_seen,
  output logic             out_valid,
  output logic [127:0]     out_data,
  output logic [1:0]       out_kind,
  output logic             out_sop,
  output logic             out_eop,
  output logic [3:0]       out_bytes,
  input  logic             out_grant,
  input  logic [1:0]       rx_command_valid,
  input  logic [1:0][10:0] rx_command_body,
  output logic             retry_request,
  input  logic             retry_sent,
  input  logic [15:0]      retry_timeout,
  output logic             link_error,
  output logic             buffer_ce,
  output logic             buffer_we,
  output logic [7:0]       buffer_addr,
  output logic [127:0]     buffer_wdata,
  input  logic [127:0]     buffer_rdata,
  output logic             header_ce,
  output logic             header_we,
  output logic [6:0]       header_addr,
  output logic [63:0]      header_wdata,
  input  logic [63:0]      header_rdata
);

  // The transmit buffer is kept in 4-beat units, one unit per path credit, and
  // every TLP starts a new unit. A header TLP unit holds the TLP in beat 0. The
  // DPP follows from the next unit on without gaps, since a non-last data TLP
  // fills 4 units. Unit pointers carry a wrap bit above the 6-bit unit number,
  // and beat pointers two more bits below it.
  localparam int UNACKED_DEPTH = 8;

  // Distance of a unit pointer ahead of another, 0 to 64
  function automatic logic [6:0] unit_distance(input logic [6:0] ahead, input logic [6:0] behind);
    return ahead - behind;
  endfunction

  // Units that a packet holds, its header unit included
  function automatic logic [4:0] packet_units(input logic [4:0] header_type, input logic [15:0] length);
    logic [4:0] payload_units;
    payload_units = 5'((length + 16'd63) >> 6);
    if (header_type != TYPE_DP || length == 16'd0) return 5'd1;
    return 5'd1 + payload_units;
  endfunction

  // TUNNEL INPUT REGISTER

  logic         beat_valid;
  logic [127:0] beat_data;
  logic         beat_sop;
  logic         beat_eop;
  logic         beat_lost;

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= in_valid;
    end
    if (in_valid) begin
      beat_data <= in_data;
      beat_sop <= in_sop;
      beat_eop <= in_eop;
      beat_lost <= in_lost;
    end
  end

  // LOST TLPS
  // A TLP that failed its HEC is not written. Its beats give the units it would have
  // taken, one for a header TLP and up to four for a data TLP.
  logic       lost_start;
  logic       lost_beat;
  logic       lost_end;
  logic       lost_active;
  logic [4:0] lost_beats;                // payload beats so far, saturating
  logic [4:0] lost_count;                // payload beats up to this one
  logic [2:0] lost_units;

  assign lost_start = beat_valid && beat_sop && beat_lost;
  assign lost_beat = beat_valid && !beat_sop && lost_active;
  assign lost_end = (lost_start || lost_beat) && beat_eop;
  assign lost_count = lost_start ? 5'd0 : lost_beats + 5'(lost_beats != 5'd31);

  always_comb begin
    if (lost_count > 5'd12) lost_units = 3'd4;
    else if (lost_count > 5'd8) lost_units = 3'd3;
    else if (lost_count > 5'd4) lost_units = 3'd2;
    else lost_units = 3'd1;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      lost_active <= 1'b0;
    end else if (lost_start || lost_beat) begin
      lost_active <= !beat_eop;
    end
    if (lost_start || lost_beat) begin
      lost_beats <= lost_count;
    end
  end

  // REASSEMBLY INTO THE BUFFER

  logic [6:0]  write_unit;               // next unit to allocate
  logic        packet_open;              // DP header stored, its last data TLP not yet seen
  logic        tlp_active;
  logic        tlp_skip;                 // data TLP with no open packet
  logic        tlp_last;
  logic [8:0]  beat_pointer;
  logic [5:0]  open_last_unit;           // last unit of the open packet
  logic [6:0]  open_end_unit;            // unit after the open packet
  logic        open_damaged;             // a data TLP of the open packet was lost
  logic [63:0] unit_bad;                 // verdict of the packet that ends at each unit

  logic        header_tlp;
  logic        data_tlp;
  logic        payload_beat;
  logic        skip_beat;
  logic        header_has_payload;
  logic        write_header;
  logic        write_payload;
  logic        port_busy;
  logic [2:0]  dropped_credits;
  logic [8:0]  written_beat;             // beats before this one are in the buffer
  logic        last_tlp_start;
  logic        last_tlp_misplaced;
  logic [6:0]  header_unit;
  logic        lost_in_packet;
  logic        lost_closes;
  logic        packet_cut;

  assign header_tlp = beat_valid && beat_sop && !beat_lost && beat_data[31:28] == PDF_HEADER;
  assign data_tlp = beat_valid && beat_sop && !beat_lost && beat_data[31:28] != PDF_HEADER;
  assign payload_beat = beat_valid && !beat_sop && tlp_active;
  assign skip_beat = beat_valid && !beat_sop && tlp_skip;
  assign header_has_payload = beat_data[36:32] == TYPE_DP && beat_data[79:64] != 16'd0;

  assign write_header = header_tlp;
  assign write_payload = payload_beat;
  assign port_busy = write_header || write_payload;

  // A packet that lost a data TLP keeps its place and length and leaves with a bad
  // verdict. A header TLP, or a lost one, that meets an open packet ends it first.
  assign header_unit = packet_open ? open_end_unit : write_unit;
  assign lost_in_packet = lost_end && packet_open;
  assign lost_closes = lost_in_packet
                    && (lost_count == 5'd0 || unit_distance(open_end_unit, write_unit) <= 7'(lost_units));
  assign packet_cut = lost_closes || (header_tlp && packet_open);

  always_comb begin
    if (data_tlp && !packet_open) dropped_credits = data_tlp_credits(beat_data[15:8]);
    else if (lost_end && (!packet_open || lost_count == 5'd0)) dropped_credits = lost_units;
    else dropped_credits = 3'd0;
  end

  assign written_beat = tlp_active ? beat_pointer : {write_unit, 2'b00};
  assign last_tlp_start = data_tlp && packet_open && beat_data[31:28] != PDF_DATA;
  assign last_tlp_misplaced = write_unit != open_end_unit - 7'(data_tlp_credits(beat_data[15:8]));

  always_ff @(posedge clk) begin
    if (reset) begin
      write_unit <= 7'd0;
      packet_open <= 1'b0;
      open_damaged <= 1'b0;
      tlp_active <= 1'b0;
      tlp_skip <= 1'b0;
    end else begin
      if (header_tlp) begin
        write_unit <= header_unit + 7'd1;
        packet_open <= header_has_payload;
        open_damaged <= 1'b0;
      end

      if (lost_closes) begin
        write_unit <= open_end_unit;
        packet_open <= 1'b0;
      end else if (lost_in_packet) begin
        write_unit <= write_unit + 7'(lost_units);
        open_damaged <= 1'b1;
      end

      if (data_tlp) begin
        tlp_active <= packet_open && !beat_eop;
        tlp_skip <= !packet_open && !beat_eop;
      end

      if (payload_beat && beat_eop) begin
        tlp_active <= 1'b0;
        if (tlp_last) begin
          write_unit <= open_end_unit;
          packet_open <= 1'b0;
        end else begin
          write_unit <= beat_pointer[8:2] + 7'd1;
        end
      end

      if (skip_beat && beat_eop) begin
        tlp_skip <= 1'b0;
      end
    end

    if (header_tlp) begin
      open_last_unit <= header_unit[5:0] + 6'((beat_data[79:64] + 16'd63) >> 6);
      open_end_unit <= header_unit + 7'd1 + 7'((beat_data[79:64] + 16'd63) >> 6);
    end
    if (packet_cut) begin
      unit_bad[open_last_unit] <= 1'b1;
    end else if (last_tlp_start) begin
      unit_bad[open_last_unit] <= beat_data[31:28] == PDF_LAST_BAD || open_damaged || last_tlp_misplaced;
    end
    if (data_tlp) begin
      tlp_last <= beat_data[31:28] != PDF_DATA;
      beat_pointer <= {write_unit, 2'b00};
    end
    if (payload_beat) begin
      beat_pointer <= beat_pointer + 9'd1;
    end
  end

  // HUB COMMANDS

  logic [1:0]       command_valid;
  logic [1:0][10:0] command_body;

  always_ff @(posedge clk) begin
    if (reset) begin
      command_valid <= 2'b00;
    end else begin
      command_valid <= rx_command_valid;
    end
    command_body <= rx_command_body;
  end

  logic [1:0] is_lgood;
  logic [1:0] is_lbad;
  logic [1:0] is_lcrd_1;
  logic [1:0] is_lcrd_2;

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      is_lgood[slot] = command_valid[slot] && command_body[slot][7:4] == CMD_LGOOD;
      is_lbad[slot] = command_valid[slot] && command_body[slot][7:4] == CMD_LBAD;
      is_lcrd_1[slot] = command_valid[slot] && command_body[slot][7:0] == {CMD_LCRD, 4'd1};
      is_lcrd_2[slot] = command_valid[slot] && command_body[slot][7:0] == {CMD_LCRD, 4'd2};
    end
  end

  // UNACKNOWLEDGED HEADERS

  logic [UNACKED_DEPTH-1:0][4:0] unacked_units;  // units per unacknowledged packet, oldest at head
  logic [2:0]  unacked_head;
  logic [2:0]  unacked_tail;
  logic [3:0]  unacked_count;
  logic [3:0]  ack_seq;                  // HSEQ of the oldest unacknowledged header
  logic [6:0]  ack_unit;                 // header unit of the oldest unacknowledged packet
  logic [6:0]  free_unit;                // units before this one are free
  logic [3:0]  next_seq;
  logic [2:0]  hub_credits_1;
  logic [2:0]  hub_credits_2;

  logic        accept_0;
  logic        accept_1;
  logic        accept_any;
  logic [3:0]  count_after_0;
  logic        lbad_0_counts;
  logic        lbad_1_counts;
  logic        lbad_seen;
  logic [1:0]  error_count;
  logic [6:0]  acked_units;
  logic [6:0]  acked_units_q;            // ack_unit trails the acknowledges by one cycle
  logic [4:0]  oldest_units;
  logic [4:0]  second_units;

  assign accept_0 = is_lgood[0] && unacked_count != 4'd0 && command_body[0][3:0] == ack_seq;
  assign count_after_0 = unacked_count - {3'd0, accept_0};
  assign accept_1 = is_lgood[1] && count_after_0 != 4'd0
                 && command_body[1][3:0] == ack_seq + {3'd0, accept_0};
  assign accept_any = accept_0 || accept_1;

  assign lbad_0_counts = is_lbad[0] && unacked_count != 4'd0;
  assign lbad_1_counts = is_lbad[1] && count_after_0 != 4'd0;
  assign lbad_seen = lbad_0_counts || lbad_1_counts;

  assign error_count = {1'b0, (is_lgood[0] && !accept_0) || (is_lbad[0] && !lbad_0_counts)}
                     + {1'b0, (is_lgood[1] && !accept_1) || (is_lbad[1] && !lbad_1_counts)};

  assign oldest_units = unacked_units[unacked_head];
  assign second_units = unacked_units[unacked_head + 3'd1];
  always_comb begin
    if (accept_0 && accept_1) begin
      acked_units = {2'd0, oldest_units} + {2'd0, second_units};
    end else if (accept_any) begin
      acked_units = {2'd0, oldest_units};
    end else begin
      acked_units = 7'd0;
    end
  end

  // SENDER STATE

  typedef enum logic [2:0] {
    SEND_IDLE,
    SEND_RETRY_WAIT,
    SEND_HEADER,
    SEND_DECODE,
    SEND_PAYLOAD,
    SEND_CRC
  } send_state_t;

  typedef enum logic [2:0] {
    TAG_NONE,
    TAG_RAW_HEADER,
    TAG_PAYLOAD_FIRST,
    TAG_PAYLOAD,
    TAG_CRC,
    TAG_SAVED_LOW,
    TAG_SAVED_HIGH
  } read_tag_t;

  send_state_t send_state;
  logic        retrying;                 // resending from ack_unit up to new_unit
  logic        retry_pending;
  logic [6:0]  send_unit;                // header unit of the packet being sent
  logic [6:0]  new_unit;                 // first packet never sent
  logic        first_send;               // packet at send_unit goes out for the first time
  logic [8:0]  payload_address;
  logic [6:0]  payload_left;
  logic        payload_started;
  logic [4:0]  packet_size;              // units of the packet being sent
  logic [1:0]  pipe_count;               // beats read and not yet granted, at most 2
  read_tag_t   tag_1;
  read_tag_t   tag_2;
  read_tag_t   tag_3;
  logic        landed_valid;
  read_tag_t   landed_tag;
  logic        out_first_header;         // out register holds a header not sent before
  logic [1:0]  save_step;
  logic [5:0]  save_unit;
  logic [15:0] retry_timer;
  logic [31:0] crc_state;                // CRC-32 of the payload beats moved out so far
  logic        crc_bad;                  // verdict of the packet whose CRC-32 beat is due

  // FREEING AND PATH CREDITS

  // An LGOOD can arrive while its own DPP is still being read, on the first send
  // as well as on a resend, so freeing stops at the unit of the last beat read.
  // That unit also holds the verdict flag until the CRC-32 beat is issued.
  logic [6:0] read_unit;
  logic [6:0] last_read_unit;
  logic [6:0] free_target;
  logic [6:0] send_distance;
  logic [6:0] ack_distance;
  logic [6:0] freed_units;
  logic [6:0] freed_units_q;
  logic [6:0] credits_owed;
  logic       credit_pulse;

  assign last_read_unit = 7'((payload_address - 9'd1) >> 2);
  assign read_unit = (send_state == SEND_PAYLOAD || send_state == SEND_CRC) ? last_read_unit : send_unit;
  assign send_distance = unit_distance(read_unit, free_unit);
  assign ack_distance = unit_distance(ack_unit, free_unit);
  assign free_target = send_distance < ack_distance ? read_unit : ack_unit;
  assign freed_units = send_distance < ack_distance ? send_distance : ack_distance;
  assign credit_pulse = peer_ready_seen && credits_owed != 7'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      free_unit <= 7'd0;
      freed_units_q <= 7'd0;
      credits_owed <= 7'(INITIAL_PATH_CREDITS);
      credit_return <= 1'b0;
    end else begin
      free_unit <= free_target;
      freed_units_q <= freed_units;
      credits_owed <= credits_owed + freed_units_q + {4'd0, dropped_credits} - {6'd0, credit_pulse};
      credit_return <= credit_pulse;
    end
  end

  // HEADER FOR ITS FIRST SEND

  logic [95:0]  raw_header;
  logic         raw_header_dp;
  logic         hub_credit_ready;
  logic [127:0] first_send_beat;
  logic [6:0]   raw_packet_end;
  logic         packet_fits;             // registered, so a new header moves only once landed

  assign raw_header = buffer_rdata[127:32];
  assign raw_header_dp = raw_header[4:0] == TYPE_DP;
  assign hub_credit_ready = raw_header_dp ? hub_credits_1 != 3'd0 : hub_credits_2 != 3'd0;
  assign first_send_beat = {crc5_parallel({7'd0, next_seq}), 7'd0, next_seq, crc16_parallel(raw_header), raw_header};

  // A DPP once started must be able to end without any unit being freed,
  // since a lost LGOOD holds every later unit and its LRTY waits for the DPP.
  assign raw_packet_end = send_unit + {2'd0, packet_units(raw_header[4:0], raw_header[47:32])};

  always_ff @(posedge clk) begin
    packet_fits <= unit_distance(raw_packet_end, free_unit) <= 7'd64;
  end

  // READ RETURN INTO THE OUT REGISTER

  logic      arrive;
  logic      candidate_valid;
  read_tag_t candidate_tag;
  logic      out_free;
  logic      move;
  logic      drop;
  logic      header_sent;

  assign arrive = tag_3 != TAG_NONE && tag_3 != TAG_SAVED_LOW && tag_3 != TAG_SAVED_HIGH;
  assign candidate_valid = landed_valid || arrive;
  assign candidate_tag = landed_valid ? landed_tag : tag_3;
  assign out_free = !out_valid || out_grant;

  // A new header waiting for a hub credit gives way to a retry
  assign drop = candidate_valid && candidate_tag == TAG_RAW_HEADER && retry_pending;
  assign move = candidate_valid && out_free && !drop
             && (candidate_tag != TAG_RAW_HEADER || (landed_valid && packet_fits && hub_credit_ready));
  assign header_sent = out_valid && out_grant;

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      out_kind <= KIND_HEADER;
      out_sop <= 1'b0;
      out_eop <= 1'b0;
      out_bytes <= 4'd0;
      landed_valid <= 1'b0;
      out_first_header <= 1'b0;
    end else begin
      landed_valid <= candidate_valid && !move && !drop;
      if (move || tag_3 == TAG_SAVED_HIGH) begin
        out_valid <= 1'b1;
      end else if (out_grant) begin
        out_valid <= 1'b0;
      end

      if (move) begin
        out_kind <= candidate_tag == TAG_RAW_HEADER ? KIND_HEADER : KIND_DATA;
        out_sop <= candidate_tag == TAG_RAW_HEADER || candidate_tag == TAG_PAYLOAD_FIRST;
        out_eop <= candidate_tag == TAG_RAW_HEADER || candidate_tag == TAG_CRC;
        out_bytes <= candidate_tag == TAG_CRC ? 4'd3 : 4'd15;
      end else if (tag_3 == TAG_SAVED_HIGH) begin
        out_kind <= KIND_HEADER;
        out_sop <= 1'b1;
        out_eop <= 1'b1;
        out_bytes <= 4'd15;
      end

      if (move && candidate_tag == TAG_RAW_HEADER) begin
        out_first_header <= 1'b1;
      end else if (header_sent) begin
        out_first_header <= 1'b0;
      end
    end

    landed_tag <= candidate_tag;

    if (move && candidate_tag == TAG_RAW_HEADER) begin
      out_data <= first_send_beat;
    end else if (move && candidate_tag == TAG_CRC) begin
      // A payload with a bad verdict is sent with its CRC-32 inverted
      out_data <= {96'd0, crc_bad ? crc_state : ~crc_state};
    end else if (move) begin
      out_data <= buffer_rdata;
    end else if (tag_3 == TAG_SAVED_LOW) begin
      out_data[63:0] <= header_rdata;
    end else if (tag_3 == TAG_SAVED_HIGH) begin
      out_data[127:64] <= header_rdata;
    end
  end

  // SENDER

  logic      ack_ahead;
  logic      read_header_raw;
  logic      read_saved_low;
  logic      read_saved_high;
  logic      read_payload;
  logic      read_crc;
  logic      buffer_read;
  logic      request_retry;
  logic      drop_retry;
  logic      start_retry;
  logic      header_loaded;
  logic      decode_payload;
  logic [6:0] decode_beats;
  logic [4:0] decode_size;
  logic [6:0] packet_end;
  read_tag_t issue_tag;

  assign ack_ahead = unit_distance(ack_unit, free_unit) > unit_distance(send_unit, free_unit);

  always_comb begin
    read_header_raw = 1'b0;
    read_saved_low = 1'b0;
    request_retry = 1'b0;
    drop_retry = 1'b0;
    if (send_state == SEND_IDLE) begin
      if (retry_pending) begin
        drop_retry = unacked_count == 4'd0;
        request_retry = unacked_count != 4'd0 && pipe_count == 2'd0;
      end else if (retrying) begin
        read_saved_low = !ack_ahead && send_unit != new_unit && pipe_count == 2'd0
                      && save_step == 2'd0;
      end else begin
        read_header_raw = send_unit != write_unit && unacked_count != 4'(UNACKED_DEPTH)
                       && pipe_count == 2'd0 && !port_busy;
      end
    end
  end

  // With at most two beats between read and grant, a beat never lands while an
  // older one still waits in the capture register.
  assign read_saved_high = send_state == SEND_HEADER && tag_1 == TAG_SAVED_LOW;
  // A payload beat is read only once written, so a DPP can pause between data
  // TLPs. The CRC-32 beat takes a slot in the read pipe but no buffer access.
  assign read_payload = send_state == SEND_PAYLOAD && pipe_count != 2'd2 && !port_busy
                     && payload_address != written_beat;
  assign read_crc = send_state == SEND_CRC && pipe_count != 2'd2;
  assign buffer_read = read_header_raw || read_payload;

  assign start_retry = send_state == SEND_RETRY_WAIT && retry_sent;
  assign header_loaded = (move && candidate_tag == TAG_RAW_HEADER) || tag_3 == TAG_SAVED_HIGH;

  // The header in the out register gives the DPP length for both kinds of send
  assign decode_payload = out_data[4:0] == TYPE_DP && out_data[47:32] != 16'd0;
  assign decode_beats = 7'((out_data[47:32] + 16'd15) >> 4);
  assign decode_size = packet_units(out_data[4:0], out_data[47:32]);
  assign packet_end = send_unit + {2'd0, packet_size};

  always_comb begin
    issue_tag = TAG_NONE;
    if (read_header_raw) begin
      issue_tag = TAG_RAW_HEADER;
    end else if (read_saved_low) begin
      issue_tag = TAG_SAVED_LOW;
    end else if (read_saved_high) begin
      issue_tag = TAG_SAVED_HIGH;
    end else if (read_payload) begin
      issue_tag = payload_started ? TAG_PAYLOAD : TAG_PAYLOAD_FIRST;
    end else if (read_crc) begin
      issue_tag = TAG_CRC;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      send_state <= SEND_IDLE;
      retrying <= 1'b0;
      send_unit <= 7'd0;
      new_unit <= 7'd0;
      first_send <= 1'b0;
      pipe_count <= 2'd0;
      tag_1 <= TAG_NONE;
      tag_2 <= TAG_NONE;
      tag_3 <= TAG_NONE;
      save_step <= 2'd0;
    end else begin
      tag_1 <= issue_tag;
      tag_2 <= tag_1;
      tag_3 <= tag_2;
      pipe_count <= pipe_count
                  + {1'b0, read_header_raw || read_saved_low || read_payload || read_crc}
                  - {1'b0, header_sent} - {1'b0, drop};
      save_step <= {save_step[0], move && candidate_tag == TAG_RAW_HEADER};

      case (send_state)
        SEND_IDLE: begin
          if (request_retry) begin
            send_state <= SEND_RETRY_WAIT;
          end else if (retry_pending) begin
            send_state <= SEND_IDLE;
          end else if (retrying) begin
            if (ack_ahead) begin
              send_unit <= ack_unit;
            end else if (send_unit == new_unit) begin
              retrying <= 1'b0;
            end else if (read_saved_low) begin
              send_state <= SEND_HEADER;
              first_send <= 1'b0;
            end
          end else if (read_header_raw) begin
            send_state <= SEND_HEADER;
            first_send <= 1'b1;
          end
        end

        SEND_RETRY_WAIT: begin
          if (start_retry) begin
            send_state <= SEND_IDLE;
            retrying <= 1'b1;
            send_unit <= ack_unit;
          end
        end

        SEND_HEADER: begin
          if (drop) begin
            send_state <= SEND_IDLE;
          end else if (header_loaded) begin
            send_state <= SEND_DECODE;
          end
        end

        SEND_DECODE: begin
          if (decode_payload) begin
            send_state <= SEND_PAYLOAD;
          end else begin
            send_state <= SEND_IDLE;
            send_unit <= send_unit + 7'd1;
            if (first_send) begin
              new_unit <= send_unit + 7'd1;
            end
          end
        end

        SEND_PAYLOAD: begin
          if (read_payload && payload_left == 7'd1) begin
            send_state <= SEND_CRC;
          end
        end

        SEND_CRC: begin
          if (read_crc) begin
            send_state <= SEND_IDLE;
            send_unit <= packet_end;
            if (first_send) begin
              new_unit <= packet_end;
            end
          end
        end

        default: begin
          send_state <= SEND_IDLE;
        end
      endcase
    end

    if (send_state == SEND_DECODE) begin
      payload_address <= {send_unit + 7'd1, 2'b00};
      payload_left <= decode_beats;
      payload_started <= 1'b0;
      packet_size <= decode_size;
    end else if (read_payload) begin
      payload_address <= payload_address + 9'd1;
      payload_left <= payload_left - 7'd1;
      payload_started <= 1'b1;
    end

    if (move && candidate_tag == TAG_RAW_HEADER) begin
      save_unit <= send_unit[5:0];
    end

    // CRC-32 OF THE PAYLOAD AS SENT
    if (send_state == SEND_DECODE) begin
      crc_state <= CRC32_INIT;
    end else if (move && (candidate_tag == TAG_PAYLOAD_FIRST || candidate_tag == TAG_PAYLOAD)) begin
      crc_state <= crc32_parallel(crc_state, buffer_rdata);
    end
    if (read_crc) begin
      crc_bad <= unit_bad[last_read_unit[5:0]];
    end
  end

  // RETRY CONTROL

  logic retry_timer_run;
  logic retry_timer_expired;

  assign retry_timer_run = unacked_count > {3'd0, out_first_header}
                        && !retry_pending && !retrying && send_state != SEND_RETRY_WAIT;
  assign retry_timer_expired = retry_timer_run && retry_timer >= retry_timeout;

  always_ff @(posedge clk) begin
    if (reset) begin
      retry_pending <= 1'b0;
      retry_request <= 1'b0;
      retry_timer <= 16'd0;
    end else begin
      // LBAD before the LRTY has gone out is covered by that LRTY
      if ((lbad_seen && send_state != SEND_RETRY_WAIT && !request_retry) || retry_timer_expired) begin
        retry_pending <= 1'b1;
      end else if (request_retry || drop_retry) begin
        retry_pending <= 1'b0;
      end
      retry_request <= request_retry;

      // An expiry raises retry_pending, which stops the timer and clears it
      // at the next edge, so the compare stays off the timer's own input.
      if (!retry_timer_run || accept_any) begin
        retry_timer <= 16'd0;
      end else begin
        retry_timer <= retry_timer + 16'd1;
      end
    end
  end

  // ACKNOWLEDGE BOOKKEEPING

  logic decode_first;
  logic new_header_out;

  assign decode_first = send_state == SEND_DECODE && first_send;
  assign new_header_out = move && candidate_tag == TAG_RAW_HEADER;

  always_ff @(posedge clk) begin
    if (reset) begin
      unacked_head <= 3'd0;
      unacked_tail <= 3'd0;
      unacked_count <= 4'd0;
      ack_seq <= 4'd0;
      ack_unit <= 7'd0;
      acked_units_q <= 7'd0;
      next_seq <= 4'd0;
      hub_credits_1 <= 3'd0;
      hub_credits_2 <= 3'd0;
    end else begin
      unacked_head <= unacked_head + {2'd0, accept_0} + {2'd0, accept_1};
      if (decode_first) begin
        unacked_tail <= unacked_tail + 3'd1;
      end
      unacked_count <= unacked_count + {3'd0, decode_first} - {3'd0, accept_0} - {3'd0, accept_1};
      ack_seq <= ack_seq + {3'd0, accept_0} + {3'd0, accept_1};
      acked_units_q <= acked_units;
      ack_unit <= ack_unit + acked_units_q;
      if (new_header_out) begin
        next_seq <= next_seq + 4'd1;
      end

      hub_credits_1 <= hub_credits_1 + {2'd0, is_lcrd_1[0]} + {2'd0, is_lcrd_1[1]}
                     - {2'd0, new_header_out && raw_header_dp};
      hub_credits_2 <= hub_credits_2 + {2'd0, is_lcrd_2[0]} + {2'd0, is_lcrd_2[1]}
                     - {2'd0, new_header_out && !raw_header_dp};
    end

    if (decode_first) begin
      unacked_units[unacked_tail] <= decode_size;
    end
  end

  // BUFFER PORT

  always_comb begin
    buffer_ce = port_busy || buffer_read;
    buffer_we = port_busy;
    buffer_wdata = beat_data;
    if (write_header) begin
      buffer_addr = {header_unit[5:0], 2'b00};
    end else if (write_payload) begin
      buffer_addr = beat_pointer[7:0];
    end else if (read_payload) begin
      buffer_addr = payload_address[7:0];
    end else begin
      buffer_addr = {send_unit[5:0], 2'b00};
    end
  end

  // RETRY BUFFER PORT

  // Each header takes rows {unit, 0} and {unit, 1}. A header is saved from the
  // out register in the two cycles after it is loaded, before any later read
  // can land there.
  always_comb begin
    header_ce = save_step != 2'd0 || read_saved_low || read_saved_high;
    header_we = save_step != 2'd0;
    header_wdata = save_step[1] ? out_data[127:64] : out_data[63:0];
    if (save_step != 2'd0) begin
      header_addr = {save_unit, save_step[1]};
    end else begin
      header_addr = {send_unit[5:0], read_saved_high};
    end
  end

  // LINK ERROR PULSES

  logic [1:0] error_backlog;
  logic [2:0] error_total;

  assign error_total = {1'b0, error_backlog} + {1'b0, error_count};

  always_ff @(posedge clk) begin
    if (reset) begin
      error_backlog <= 2'd0;
      link_error <= 1'b0;
    end else begin
      link_error <= error_total != 3'd0;
      if (error_total == 3'd0) begin
        error_backlog <= 2'd0;
      end else if (error_total > 3'd3) begin
        error_backlog <= 2'd3;
      end else begin
        error_backlog <= 2'(error_total - 3'd1);
      end
    end
  end

endmodule
