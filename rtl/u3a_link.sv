// Hub-side link layer of one adapter engine.
module u3a_link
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
  input  logic [1:0]       in_kind,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic             in_sop,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic             in_eop,
  input  logic [3:0]       in_bytes,
  output logic             ack_valid,
  output logic [15:0]      ack_word,
  input  logic             ack_grant,
  output logic             cmd_valid,
  output logic [15:0]      cmd_word,
  input  logic             cmd_grant,
  output logic             header_valid,
  output logic [95:0]      header_data,
  output logic             payload_valid,
  output logic [127:0]     payload_data,
  output logic             payload_crc,
  input  logic             credit_return_1,
  input  logic             credit_return_2,
  output logic [1:0]       rx_command_valid,
  output logic [1:0][10:0] rx_command_body,
  input  logic             retry_request,
  output logic             retry_sent,
  output logic             header_error,
  output logic             link_error
);

  localparam int ACK_DEPTH = 16;

  // Nonzero bits mark a CRC mismatch
  function automatic logic [15:0] crc16_syndrome(input logic [111:0] packet);
    logic [15:0] syndrome;
    for (int out = 0; out < 16; out++) begin
      syndrome[out] = ^(packet[95:0] & CRC16_TAPS[out]) ^ CRC16_OFFSET[out] ^ packet[96 + out];
    end
    return syndrome;
  endfunction

  function automatic logic [4:0] crc5_syndrome(input logic [15:0] word);
    logic [4:0] syndrome;
    for (int out = 0; out < 5; out++) begin
      syndrome[out] = ^(word[10:0] & CRC5_TAPS[out]) ^ CRC5_OFFSET[out] ^ word[11 + out];
    end
    return syndrome;
  endfunction

  typedef enum logic [1:0] {
    DATA_NONE,
    DATA_FORWARD,
    DATA_DISCARD
  } data_mode_t;

  logic [3:0]  expected_seq;
  logic        wait_retry;                // LBAD sent, headers dropped until LRTY
  data_mode_t  data_mode;

  // HEADER CHECK

  logic        is_header;
  logic        is_data;
  logic        is_command;
  logic        crc16_good;
  logic        crc5_good;
  logic        seq_good;
  logic [3:0]  seq_behind;
  logic        header_duplicate;
  logic        header_accept;
  logic        header_reject;
  logic        header_dropped;
  logic        header_payload;
  logic        header_oversize;

  assign is_header = in_valid && in_kind == KIND_HEADER;
  assign is_data = in_valid && in_kind == KIND_DATA;
  assign is_command = in_valid && in_kind == KIND_COMMAND;

  assign crc16_good = crc16_syndrome(in_data[111:0]) == 16'd0;
  assign crc5_good = crc5_syndrome(in_data[127:112]) == 5'd0;
  assign seq_good = in_data[115:112] == expected_seq;
  assign seq_behind = expected_seq - in_data[115:112];

  // A resent header that was accepted before is answered again and dropped,
  // because its first LGOOD may have been lost and a LBAD would loop forever.
  assign header_duplicate = is_header && !wait_retry && crc16_good && crc5_good
                         && seq_behind != 4'd0 && seq_behind <= 4'd8;
  assign header_accept = is_header && !wait_retry && crc16_good && crc5_good && seq_good;
  assign header_reject = is_header && !wait_retry && !header_duplicate
                      && !(crc16_good && crc5_good && seq_good);
  assign header_dropped = is_header && !header_accept;
  assign header_payload = in_data[4:0] == TYPE_DP && in_data[47:32] != 16'd0;
  assign header_oversize = in_data[4:0] == TYPE_DP && in_data[47:32] > 16'd1024;

  // RECEIVED LINK COMMANDS

  logic [1:0]       slot_present;
  logic [1:0][15:0] slot_word;
  logic [1:0]       slot_good;
  logic [1:0]       slot_bad;
  logic [1:0]       slot_retry;

  assign slot_word[0] = in_data[15:0];
  assign slot_word[1] = in_data[79:64];
  assign slot_present[0] = is_command;
  assign slot_present[1] = is_command && in_bytes == 4'd15;

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      logic [3:0] code;
      logic [3:0] argument;
      logic       known;
      code = slot_word[slot][7:4];
      argument = slot_word[slot][3:0];
      known = slot_word[slot][10:8] == 3'd0
           && (code == CMD_LGOOD || code == CMD_LBAD || code == CMD_LRTY
               || (code == CMD_LCRD && (argument == 4'd1 || argument == 4'd2)));
      slot_good[slot] = slot_present[slot] && known && crc5_syndrome(slot_word[slot]) == 5'd0;
      slot_bad[slot] = slot_present[slot] && !slot_good[slot];
      slot_retry[slot] = slot_good[slot] && code == CMD_LRTY;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      rx_command_valid <= 2'b00;
    end else begin
      rx_command_valid <= slot_good;
    end
    rx_command_body[0] <= slot_word[0][10:0];
    rx_command_body[1] <= slot_word[1][10:0];
  end

  // RECEIVE STATE

  logic forward_beat;
  logic stray_beat;

  assign forward_beat = is_data && data_mode == DATA_FORWARD;
  assign stray_beat = is_data && data_mode == DATA_NONE;

  always_ff @(posedge clk) begin
    if (reset) begin
      expected_seq <= 4'd0;
      wait_retry <= 1'b0;
      data_mode <= DATA_NONE;
    end else begin
      if (header_accept) begin
        expected_seq <= expected_seq + 4'd1;
      end

      if (header_reject) begin
        wait_retry <= 1'b1;
      end else if (|slot_retry) begin
        wait_retry <= 1'b0;
      end

      // A dropped header with a bad CRC-16 may still have a DPP behind it, so its
      // data beats are discarded without counting them as stray. So are those of
      // a DP header longer than 1,024 bytes, which is acknowledged, since its
      // CRC-16 is good, but not forwarded.
      if (header_accept) begin
        data_mode <= !header_payload ? DATA_NONE
                   : header_oversize ? DATA_DISCARD
                   : DATA_FORWARD;
      end else if (header_dropped) begin
        data_mode <= (header_payload || !crc16_good) ? DATA_DISCARD : DATA_NONE;
      end else if (is_data && in_eop) begin
        data_mode <= DATA_NONE;
      end
    end
  end

  // ACCEPTED TRAFFIC

  logic [127:0] received_beat;

  always_ff @(posedge clk) begin
    if (reset) begin
      header_valid <= 1'b0;
      payload_valid <= 1'b0;
      payload_crc <= 1'b0;
      header_error <= 1'b0;
    end else begin
      header_valid <= header_accept && !header_oversize;
      payload_valid <= forward_beat;
      payload_crc <= forward_beat && in_eop;
      header_error <= header_reject || (header_accept && header_oversize);
    end
    if (is_header || is_data) begin
      received_beat <= in_data;
    end
  end

  assign header_data = received_beat[95:0];
  assign payload_data = received_beat;

  // VERDICT REGISTER

  logic       verdict_valid;
  logic       verdict_good;
  logic       verdict_copy;
  logic [3:0] verdict_seq;

  always_ff @(posedge clk) begin
    if (reset) begin
      verdict_valid <= 1'b0;
    end else begin
      verdict_valid <= header_accept || header_reject || header_duplicate;
    end
    verdict_good <= header_accept || header_duplicate;
    verdict_copy <= header_duplicate;
    verdict_seq <= in_data[115:112];
  end

  // ACKNOWLEDGE QUEUE

  function automatic logic [15:0] acknowledge_word(input logic good, input logic [3:0] seq);
    return good ? command_word(CMD_LGOOD, seq) : command_word(CMD_LBAD, 4'd0);
  endfunction

  // Answers leave in verdict order. Behind a long hub_out stall the hub resends its
  // unacknowledged headers again and again, so an answer to a copy is dropped while any
  // answer waits, and an LBAD while another LBAD waits. The first answers then number at
  // most the hub's window of 8, and the queue never fills.
  logic [ACK_DEPTH-1:0][4:0] ack_queue;     // {good, HSEQ}
  logic [3:0]                ack_head;
  logic [3:0]                ack_tail;
  logic [4:0]                ack_count;
  logic                      ack_free;
  logic                      ack_from_queue;
  logic                      ack_from_verdict;
  logic                      ack_push;
  logic                      ack_is_lbad;      // ack_word holds an LBAD
  logic                      lbad_waiting;
  logic                      lbad_still_waiting;
  logic                      answer_waiting;
  logic                      verdict_kept;

  assign ack_free = !ack_valid || ack_grant;
  assign answer_waiting = ack_count != 5'd0 || !ack_free;
  assign lbad_still_waiting = lbad_waiting && !(ack_valid && ack_grant && ack_is_lbad);
  assign verdict_kept = verdict_valid && ack_count != 5'(ACK_DEPTH)
                     && !(verdict_copy && answer_waiting)
                     && !(!verdict_good && lbad_still_waiting);
  assign ack_from_queue = ack_free && ack_count != 5'd0;
  assign ack_from_verdict = ack_free && ack_count == 5'd0 && verdict_kept;
  assign ack_push = verdict_kept && !ack_from_verdict;

  always_ff @(posedge clk) begin
    if (reset) begin
      ack_valid <= 1'b0;
      ack_head <= 4'd0;
      ack_tail <= 4'd0;
      ack_count <= 5'd0;
      lbad_waiting <= 1'b0;
    end else begin
      if (ack_free) begin
        ack_valid <= ack_from_queue || ack_from_verdict;
      end
      if (ack_from_queue) begin
        ack_head <= ack_head + 4'd1;
      end
      if (ack_push) begin
        ack_tail <= ack_tail + 4'd1;
      end
      ack_count <= ack_count + {4'd0, ack_push} - {4'd0, ack_from_queue};
      lbad_waiting <= lbad_still_waiting || (verdict_kept && !verdict_good);
    end

    if (ack_from_queue) begin
      ack_word <= acknowledge_word(ack_queue[ack_head][4], ack_queue[ack_head][3:0]);
      ack_is_lbad <= !ack_queue[ack_head][4];
    end else if (ack_from_verdict) begin
      ack_word <= acknowledge_word(verdict_good, verdict_seq);
      ack_is_lbad <= !verdict_good;
    end
    if (ack_push) begin
      ack_queue[ack_tail] <= {verdict_good, verdict_seq};
    end
  end

  // LCRD AND LRTY

  logic [2:0] credits_1_owed;
  logic [2:0] credits_2_owed;
  logic       retry_owed;
  logic       cmd_is_retry;
  logic       cmd_free;
  logic       send_retry;
  logic       send_credit_1;
  logic       send_credit_2;
  logic       oversize_credit;
  logic [2:0] credits_1_gained;

  // The type-1 credit of a dropped oversize header is owed at once. Only such a
  // header raises header_error together with an LGOOD verdict. The late grant
  // only selects between the sums, so that it passes no adder.
  assign oversize_credit = header_error && verdict_good;
  assign credits_1_gained = credits_1_owed + {2'd0, credit_return_1} + {2'd0, oversize_credit};
  assign cmd_free = !cmd_valid || cmd_grant;
  assign send_retry = cmd_free && retry_owed;
  assign send_credit_1 = cmd_free && !retry_owed && credits_1_owed != 3'd0;
  assign send_credit_2 = cmd_free && !retry_owed && credits_1_owed == 3'd0 && credits_2_owed != 3'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      credits_1_owed <= 3'(INITIAL_HEADER_CREDITS);
      credits_2_owed <= 3'(INITIAL_HEADER_CREDITS);
      retry_owed <= 1'b0;
      cmd_valid <= 1'b0;
      cmd_is_retry <= 1'b0;
      retry_sent <= 1'b0;
    end else begin
      credits_1_owed <= send_credit_1 ? credits_1_gained - 3'd1 : credits_1_gained;
      credits_2_owed <= credits_2_owed + {2'd0, credit_return_2} - {2'd0, send_credit_2};
      retry_owed <= (retry_owed && !send_retry) || retry_request;
      if (cmd_free) begin
        cmd_valid <= send_retry || send_credit_1 || send_credit_2;
        cmd_is_retry <= send_retry;
      end
      retry_sent <= cmd_valid && cmd_grant && cmd_is_retry;
    end

    if (send_retry) begin
      cmd_word <= command_word(CMD_LRTY, 4'd0);
    end else if (send_credit_1) begin
      cmd_word <= command_word(CMD_LCRD, 4'd1);
    end else if (send_credit_2) begin
      cmd_word <= command_word(CMD_LCRD, 4'd2);
    end
  end

  // LINK ERROR PULSES

  // Two bad commands can share one beat, so a small backlog spreads them over
  // later cycles and the error counter still sees each one.
  logic [1:0] error_backlog;
  logic [2:0] error_total;

  assign error_total = {1'b0, error_backlog} + {2'd0, slot_bad[0]} + {2'd0, slot_bad[1]}
                     + {2'd0, stray_beat};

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
