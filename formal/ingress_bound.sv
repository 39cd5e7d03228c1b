// Formal wrapper that proves the ingress queue bound of u3a_rx_path.
module ingress_bound
  import u3a_pkg::*;
#(
  parameter int BOUND = 16,               // entries the queue may hold
  parameter bit GRANT_NEEDS_REQUEST = 1,  // tunnel arbiter: grant only on a request
  parameter bit NO_SEQUENCE_ALIAS = 1,    // hub credits: payloads never lap the reader
  parameter bit LENGTH_LIMIT = 1,         // hub: a DP header's length is at most 1,024
  parameter bit PAYLOAD_LIMIT = 1,        // hub: a payload has at most 64 data beats
  parameter bit INVARIANTS = 1            // auxiliary invariants
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         header_valid,
  input  logic [95:0]  header_data,
  input  logic         payload_valid,
  input  logic [127:0] payload_data,
  input  logic         payload_crc,
  input  logic [10:0]  hopid_out,
  input  logic         tlp_grant,
  input  logic         tlp_sent,
  input  logic [127:0] buffer_rdata,
  input  logic [63:0]  header_rdata
);

  logic tlp_request;

  u3a_rx_path #(.ENGINE(0)) dut (
    .clk, .reset,
    .header_valid, .header_data, .payload_valid, .payload_data, .payload_crc,
    .credit_return_1(), .credit_return_2(), .ingress_empty(), .hopid_out,
    .payload_error(),
    .tlp_request, .tlp_is_header(), .tlp_credits(), .tlp_beats(),
    .tlp_grant, .tlp_sent,
    .out_valid(), .out_data(), .out_sop(), .out_eop(), .out_bytes(),
    .buffer_ce(), .buffer_we(), .buffer_addr(), .buffer_wdata(), .buffer_rdata,
    .header_ce(), .header_we(), .header_addr(), .header_wdata(), .header_rdata
  );

  // ENVIRONMENT
  // The grant rule is that of u3a_tunnel_if. The sequence, payload and length
  // rules are the hub's, which u3a_link does not enforce, so they are stated
  // on the receive path's own signals.
  logic past_valid = 1'b0;             // low only in the first cycle
  logic past_request;
  logic past_grant;

  always_ff @(posedge clk) begin
    past_valid <= 1'b1;
    past_request <= tlp_request;
    past_grant <= tlp_grant;
  end

  always_comb begin
    if (!past_valid) assume (reset);
    // u3a_tunnel_if: eligible = tlp_request & ~tlp_grant & ..., tlp_grant <= pick
    if (GRANT_NEEDS_REQUEST && past_valid && tlp_grant) assume (past_request && !past_grant);
    // four type-1 header credits: at most five payloads complete from the reader's on
    if (NO_SEQUENCE_ALIAS && !reset && dut.item_done && dut.item_crc)
      assume (dut.write_sequence + 3'd1 != dut.reader_sequence);
    // a payload has at most 64 data beats before its CRC beat
    if (PAYLOAD_LIMIT && !reset && dut.buffer_write) assume (dut.write_count < 7'd64);
    // a DP header that reaches the head register has a length of at most 1,024
    if (LENGTH_LIMIT && !reset && dut.head_load && dut.load_is_dp)
      assume (dut.load_header[42:32] <= 11'd1024);
  end

  // PROPERTY
  // The RTL's own QUEUE BOUND assertion is in the model too. It is clocked, so
  // it fails one cycle after this one.
  always_comb begin
    if (!reset && dut.ingress_push && !dut.ingress_pop) begin
      queue_bound: assert (dut.ingress_count < 5'(BOUND));
    end
  end

  // AUXILIARY INVARIANTS
  // Beats are counted from the start of the packet at the reader. "consumed" is
  // what the head packet's granted data TLPs have taken, "needed" what the stream
  // in progress still needs from reads not yet issued.
  logic       on_data;         // the head waits for a data TLP
  logic       started;         // the reader works on the head packet
  logic [4:0] beats;           // payload beats of the head's data TLP
  logic [2:0] in_flight;       // buffer reads on their way to the prefetch queue
  logic [7:0] consumed;
  logic [7:0] needed;
  logic       data_ready_seen; // conditions of data_ready that hold until the grant

  assign on_data = dut.head_valid && !dut.head_on_header;
  assign started = dut.head_valid && dut.head_read_started;
  assign beats = dut.tlp_payload_beats;
  assign in_flight = 3'(dut.read_pipe[0]) + 3'(dut.read_pipe[1]) + 3'(dut.read_pipe[2]);
  assign consumed = dut.head_next == '0 ? 8'd0 : {1'b0, dut.head_next - 3'd1, 4'd0};
  assign needed = 8'(dut.stream_left) - 8'(dut.prefetch_reserved);
  assign data_ready_seen = dut.stream_left == '0 && dut.ingress_count <= 5'd1
                           && started && dut.head_written
                           && 5'(dut.prefetch_count) >= (beats < 5'd4 ? beats : 5'd4)
                           && (beats < 5'd4 || dut.ingress_count == '0);

  // COVERS: the bound is reached, so it is tight
  always_comb begin
    if (!reset) begin
      cover (dut.ingress_count == 5'(BOUND));
    end
  end

  generate if (INVARIANTS) begin : aux
    always_comb begin
      if (past_valid && !reset) begin
        // queue and prefetch counters
        assert (dut.ingress_empty == (dut.ingress_count == '0));
        assert (dut.ingress_count <= 5'd16);
        assert (dut.stream_left <= 5'd16);
        assert (dut.prefetch_reserved <= 3'd4);
        assert (4'(dut.prefetch_reserved) == 4'(dut.prefetch_count) + 4'(in_flight));
        // a stream adds at most one beat to the queue for each beat it still sends
        if (dut.stream_left != '0) assert (dut.ingress_count + dut.stream_left <= 5'd16);
        // the prefetch queue never runs dry during a stream
        if (dut.stream_left != '0) begin
          assert (dut.prefetch_count >= 3'd1);
          assert (4'(dut.prefetch_count) + 4'(dut.read_pipe[2]) >= (dut.stream_left < 5'd2 ? 4'(dut.stream_left) : 4'd2));
          assert (4'(dut.prefetch_count) + 4'(dut.read_pipe[2]) + 4'(dut.read_pipe[1])
                  >= (dut.stream_left < 5'd3 ? 4'(dut.stream_left) : 4'd3));
          assert (5'(dut.prefetch_reserved) >= (dut.stream_left < 5'd4 ? dut.stream_left : 5'd4));
        end
        if (5'(dut.prefetch_reserved) < dut.stream_left) begin
          assert (dut.prefetch_reserved == 3'd4);
          assert (dut.reader_active);
          assert (8'(dut.reader_offset) + needed <= 8'(dut.reader_end));
          assert (8'(dut.reader_offset) + needed <= 8'(dut.reader_written));
        end
        // reader position
        assert (dut.write_count <= 7'd64);
        if (dut.reader_active) begin
          assert (dut.reader_offset < dut.reader_end);
          assert (dut.reader_offset <= dut.reader_written);
        end
        if (dut.head_valid && !dut.head_read_started) assert (dut.head_next <= 3'd1);
        if (dut.head_valid) assert (dut.head_length <= 11'd1024);
        if (dut.reader_active || started) assert (dut.reader_end <= 7'd64);
        if (started) begin
          assert (dut.reader_end == dut.head_total_beats);
          assert (dut.head_tlps != '0);
          assert (dut.head_next <= dut.head_tlps);
          if (!dut.reader_active) assert (dut.reader_offset == dut.reader_end);
          assert (8'(dut.reader_offset) + 8'(dut.stream_left)
                  <= 8'(dut.prefetch_reserved) + consumed);
          assert (8'(dut.prefetch_reserved) + consumed
                  <= 8'(dut.reader_offset) + 8'(dut.stream_left) + 8'd4);
        end else if (dut.reader_active) begin
          assert (8'(dut.reader_offset) + 8'(dut.stream_left)
                  <= 8'(dut.prefetch_reserved) + 8'(dut.reader_end));
        end else begin
          assert (5'(dut.prefetch_reserved) >= dut.stream_left);
        end
        // a data request was data_ready one cycle before
        if (dut.tlp_request && on_data) assert (data_ready_seen);
        // a grant may come in this cycle
        if (past_request && !past_grant && on_data) assert (data_ready_seen);
      end
    end
  end endgenerate

endmodule
