// Tunnel-side port registers, HopID distribution, path credits and the tunnel-out arbiter.
module u3a_tunnel_if
  import u3a_pkg::*;
#(
  parameter int ENGINES = 8
) (
  input  logic                         clk,
  input  logic                         reset,

  // TUNNEL PORTS
  input  logic                         tunnel_in_valid,
  output logic                         tunnel_in_ready,
  input  logic [127:0]                 tunnel_in_data,
  input  logic                         tunnel_in_sop,
  input  logic                         tunnel_in_eop,
  input  logic [3:0]                   tunnel_in_bytes,
  output logic [7:0]                   tunnel_in_credit,
  output logic                         tunnel_out_valid,
  input  logic                         tunnel_out_ready,
  output logic [127:0]                 tunnel_out_data,
  output logic                         tunnel_out_sop,
  output logic                         tunnel_out_eop,
  output logic [3:0]                   tunnel_out_bytes,
  input  logic [7:0]                   tunnel_out_credit,

  // CONFIGURATION
  input  logic [ENGINES-1:0][10:0]     hopid_in,
  input  logic [ENGINES-1:0]           enable,

  // TO THE TRANSMIT PATHS
  output logic [ENGINES-1:0]           in_valid,
  output logic [127:0]                 in_data,
  output logic                         in_sop,
  output logic                         in_eop,
  output logic [3:0]                   in_bytes,
  output logic                         in_lost,         // TLP with a bad HEC
  input  logic [ENGINES-1:0]           credit_return,
  output logic                         peer_ready_seen,

  // FROM THE RECEIVE PATHS
  input  logic [ENGINES-1:0]           tlp_request,
  input  logic [ENGINES-1:0]           tlp_is_header,
  input  logic [ENGINES-1:0][2:0]      tlp_credits,
  input  logic [ENGINES-1:0][4:0]      tlp_beats,
  output logic [ENGINES-1:0]           tlp_grant,
  output logic [ENGINES-1:0]           tlp_sent,        // last beat of a granted TLP left
  output logic [ENGINES-1:0]           tlp_streaming,   // granted TLP still read from the tile
  input  logic [ENGINES-1:0]           out_valid,
  input  logic [ENGINES-1:0][127:0]    out_data,
  input  logic [ENGINES-1:0]           out_sop,
  input  logic [ENGINES-1:0]           out_eop,
  input  logic [ENGINES-1:0][3:0]      out_bytes,

  output logic                         tunnel_drop
);

  localparam int MAX_TLP_BEATS = 17;
  localparam int SKID_DEPTH = 21;         // with the port register, holds every granted beat
  localparam int CREDIT_BITS = 10;
  localparam int RETURN_BITS = 8;
  localparam int RESERVE_LIMIT = SKID_DEPTH + 1 - MAX_TLP_BEATS;

  // HEC syndrome of a single-bit error in each of header bits [31:8]
  function automatic logic [23:0][7:0] hec_syndromes();
    logic [23:0][7:0] syndromes;
    for (int bit_index = 0; bit_index < 24; bit_index++) begin
      syndromes[bit_index] = hec_tlp(24'd1 << bit_index);
    end
    return syndromes;
  endfunction

  localparam logic [23:0][7:0] HEC_SYNDROMES = hec_syndromes();

  function automatic logic [ENGINES-1:0] round_robin(input logic [ENGINES-1:0] request,
                                                     input logic [ENGINES-1:0] served);
    logic [ENGINES-1:0] upper;
    upper = request & ~served;
    if (upper != '0) return upper & (~upper + 1'b1);
    return request & (~request + 1'b1);
  endfunction

  function automatic logic [ENGINES-1:0] served_mask(input logic [ENGINES-1:0] winner);
    return winner | (winner - 1'b1);
  endfunction

  function automatic logic [2:0] engine_index(input logic [ENGINES-1:0] onehot);
    logic [2:0] index;
    index = '0;
    for (int e = 0; e < ENGINES; e++) begin
      if (onehot[e]) index = index | 3'(e);
    end
    return index;
  endfunction

  // Drops follow a copy of ENABLE that falls with the engine's reset
  logic [ENGINES-1:0] enable_seen;

  function automatic logic engine_enabled(input logic [2:0] engine);
    logic enabled;
    enabled = 1'b0;
    for (int e = 0; e < ENGINES; e++) begin
      if (engine == 3'(e)) enabled = enable_seen[e];
    end
    return enabled;
  endfunction

  // RESET STRETCH
  logic [1:0] reset_delay;
  logic       port_reset;

  always_ff @(posedge clk) begin
    reset_delay <= {reset_delay[0], reset};
  end

  assign port_reset = reset | (|reset_delay);

  // TUNNEL-IN PORT REGISTERS
  logic         rx_valid;
  logic [127:0] rx_data;
  logic         rx_sop;
  logic         rx_eop;
  logic [3:0]   rx_bytes;

  always_ff @(posedge clk) begin
    if (reset) begin
      tunnel_in_ready <= 1'b0;
      rx_valid <= 1'b0;
    end else begin
      tunnel_in_ready <= ~port_reset;
      rx_valid <= tunnel_in_valid & tunnel_in_ready;
    end
  end

  always_ff @(posedge clk) begin
    rx_data <= tunnel_in_data;
    rx_sop <= tunnel_in_sop;
    rx_eop <= tunnel_in_eop;
    rx_bytes <= tunnel_in_bytes;
  end

  // SYNDROME STAGE
  // The HEC syndrome, the same syndrome without the HopID field, and the PDF
  // check are registered near the port, because the check stage sits with the
  // HopID registers near the middle of the block.
  localparam logic [23:0] HOPID_FIELD = 24'h07FF00;   // bits [26:16] of the header

  logic                   syndrome_valid;
  logic [127:0]           syndrome_data;
  logic                   syndrome_sop;
  logic                   syndrome_eop;
  logic [3:0]             syndrome_bytes;
  logic [7:0]             syndrome_full;
  logic [7:0]             syndrome_partial;
  logic                   syndrome_pdf_known;

  always_ff @(posedge clk) begin
    if (reset) syndrome_valid <= 1'b0;
    else syndrome_valid <= rx_valid;
  end

  // A header TLP whose DP header is longer than 1,024 bytes is handled as one with a
  // reserved PDF: it is dropped and counted, and its credit is returned. The data
  // TLPs behind it then find no open packet and are discarded.
  always_ff @(posedge clk) begin
    if (rx_valid) begin
      syndrome_data <= rx_data;
      syndrome_sop <= rx_sop;
      syndrome_eop <= rx_eop;
      syndrome_bytes <= rx_bytes;
      syndrome_full <= hec_parallel(rx_data[31:8]) ^ rx_data[7:0];
      syndrome_partial <= hec_parallel(rx_data[31:8] & ~HOPID_FIELD) ^ rx_data[7:0];
      syndrome_pdf_known <= rx_data[31:28] >= PDF_HEADER && rx_data[31:28] <= PDF_LAST_BAD
                            && !(rx_data[31:28] == PDF_HEADER && rx_data[36:32] == TYPE_DP
                                 && rx_data[79:64] > 16'd1024);
    end
  end

  // HEADER CHECK
  // The HEC locates a single-bit error anywhere in the 32 header bits. A TLP is
  // taken for engine e when its header with e's HopID in the HopID field is a code
  // word and the two HopIDs differ in at most one bit, or when the HopIDs are equal
  // and the error lies outside that field. The match is split in this way so that
  // no corrected HopID is built in the cycle. A TLP whose error is not located
  // matches no engine, so no path is charged for it. A matched TLP with a bad HEC
  // goes to its engine marked lost, because only the transmit path knows whether
  // it fell inside an open packet and what it cost. The compares are registered
  // before they are combined, because the credit add behind them does not fit in
  // the same cycle.
  function automatic logic at_most_one(input logic [10:0] bits);
    logic seen;
    logic two;
    seen = 1'b0;
    two = 1'b0;
    for (int i = 0; i < 11; i++) begin
      two = two | (seen & bits[i]);
      seen = seen | bits[i];
    end
    return ~two;
  endfunction

  logic [7:0]             length_flip;     // located error in the length field
  logic                   outside;         // located error outside the HopID field
  logic [ENGINES-1:0]     match;

  always_comb begin
    outside = 1'b0;
    for (int i = 0; i < 8; i++) begin
      length_flip[i] = syndrome_full == HEC_SYNDROMES[i];
      if (syndrome_full == 8'd1 << i) outside = 1'b1;
    end
    for (int i = 0; i < 24; i++) begin
      if (!HOPID_FIELD[i] && syndrome_full == HEC_SYNDROMES[i]) outside = 1'b1;
    end
  end

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      match[e] = (syndrome_partial == hec_parallel({5'd0, hopid_in[e], 8'd0})
                  && at_most_one(hopid_in[e] ^ syndrome_data[26:16]))
               || (hopid_in[e] == syndrome_data[26:16] && outside);
    end
  end

  logic                   check_valid;
  logic [127:0]           check_data;
  logic                   check_sop;
  logic                   check_eop;
  logic [3:0]             check_bytes;
  logic                   check_hec_good;
  logic                   check_pdf_known;
  logic [ENGINES-1:0]     check_match;
  logic [2:0]             check_cost;

  always_ff @(posedge clk) begin
    if (reset) check_valid <= 1'b0;
    else check_valid <= syndrome_valid;
  end

  // The stages load only with a beat, since every reader of them waits for a valid bit.
  always_ff @(posedge clk) begin
    if (syndrome_valid) begin
      check_data <= syndrome_data;
      check_sop <= syndrome_sop;
      check_eop <= syndrome_eop;
      check_bytes <= syndrome_bytes;
      check_hec_good <= syndrome_full == '0;
      check_pdf_known <= syndrome_pdf_known;
      check_cost <= data_tlp_credits(syndrome_data[15:8] ^ length_flip);
      check_match <= match;
    end
  end

  // HOPID ROUTING
  logic                   tlp_start;
  logic [ENGINES-1:0]     target;
  logic                   hopid_known;
  logic                   target_enabled;
  logic [ENGINES-1:0]     route;
  logic [ENGINES-1:0]     route_held;
  logic                   lost;
  logic                   lost_held;

  assign tlp_start = check_valid & check_sop;
  assign target = check_match & (~check_match + 1'b1);
  assign hopid_known = |check_match;
  assign target_enabled = |(target & enable);
  assign route = tlp_start ? target & {ENGINES{(~check_hec_good | check_pdf_known) & target_enabled}}
                           : route_held;
  assign lost = tlp_start ? ~check_hec_good : lost_held;

  always_ff @(posedge clk) begin
    if (reset) begin
      route_held <= '0;
      lost_held <= 1'b0;
      in_valid <= '0;
      tunnel_drop <= 1'b0;
    end else begin
      if (check_valid) route_held <= route;
      if (check_valid) lost_held <= lost;
      in_valid <= route & {ENGINES{check_valid}};
      tunnel_drop <= tlp_start & ~(check_hec_good & hopid_known & check_pdf_known);
    end
  end

  always_ff @(posedge clk) begin
    if (check_valid) begin
      in_data <= check_data;
      in_sop <= check_sop;
      in_eop <= check_eop;
      in_bytes <= check_bytes;
      in_lost <= lost;
    end
  end

  // CREDITS OF DISCARDED TLPS
  // A TLP for a disabled engine, or one with a good HEC, a known HopID and a reserved
  // PDF, gives its credits back here. They wait while the transmit path returns one in
  // the same cycle. Those of the old session are cleared when the engine is enabled.
  logic [ENGINES-1:0]                   discard_return;
  logic [ENGINES-1:0][RETURN_BITS-1:0]  pending_return;
  logic [ENGINES-1:0]                   pending_send;

  assign discard_return = target & {ENGINES{tlp_start & ((check_hec_good & ~check_pdf_known)
                                                         | ~target_enabled)}};

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      pending_send[e] = pending_return[e] != '0 && !credit_return[e] && !(enable[e] && !enable_seen[e]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_return <= '0;
      tunnel_in_credit <= '0;
      enable_seen <= '0;
    end else begin
      enable_seen <= enable;
      for (int e = 0; e < ENGINES; e++) begin
        if (enable[e] && !enable_seen[e]) begin
          pending_return[e] <= '0;
        end else begin
          pending_return[e] <= pending_return[e]
                               + (discard_return[e] ? RETURN_BITS'(check_cost) : '0)
                               - RETURN_BITS'(pending_send[e]);
        end
        tunnel_in_credit[e] <= ~port_reset & (credit_return[e] | pending_send[e]);
      end
    end
  end

  // PEER READY
  // Sampled only once the ports are open, so that no initial credit of a transmit path
  // falls into the cycles in which tunnel_in_credit is still held low.
  always_ff @(posedge clk) begin
    if (reset) peer_ready_seen <= 1'b0;
    else if (tunnel_out_ready && !port_reset) peer_ready_seen <= 1'b1;
  end

  // PATH CREDITS
  // A grant is charged one cycle late. The arbiter never picks the engine it granted in
  // the cycle before, so the late charge is never seen.
  logic [7:0]                           credit_in;
  logic [ENGINES-1:0][CREDIT_BITS-1:0]  path_credit;
  logic [ENGINES-1:0][CREDIT_BITS-1:0]  path_credit_next;
  logic [ENGINES-1:0][3:0]              credit_at_least;    // bit k: at least k + 1 credits
  logic [2:0]                           granted_credits;

  always_ff @(posedge clk) begin
    if (reset) credit_in <= '0;
    else credit_in <= tunnel_out_credit;
  end

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      path_credit_next[e] = path_credit[e]
                            + CREDIT_BITS'(credit_in[e])
                            - (tlp_grant[e] ? CREDIT_BITS'(granted_credits) : '0);
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENGINES; e++) begin
      if (reset || !enable[e]) begin
        path_credit[e] <= '0;
        credit_at_least[e] <= '0;
      end else begin
        path_credit[e] <= path_credit_next[e];
        for (int k = 0; k < 4; k++) begin
          credit_at_least[e][k] <= path_credit_next[e] > CREDIT_BITS'(k);
        end
      end
    end
  end

  // TUNNEL-OUT ARBITER
  logic [ENGINES-1:0] credit_ok;
  logic [ENGINES-1:0] eligible;
  logic [ENGINES-1:0] header_request;
  logic [ENGINES-1:0] data_request;
  logic [ENGINES-1:0] header_served;
  logic [ENGINES-1:0] data_served;
  logic [ENGINES-1:0] header_pick;
  logic [ENGINES-1:0] data_pick;
  logic [ENGINES-1:0] pick;
  logic               header_chosen;
  logic               arbiter_open;
  logic [4:0]         pick_beats;
  logic [2:0]         pick_credits;

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      credit_ok[e] = tlp_credits[e] != '0 && credit_at_least[e][tlp_credits[e][1:0] - 2'd1];
    end
  end

  assign eligible = tlp_request & ~tlp_grant & credit_ok & enable & {ENGINES{arbiter_open}};
  assign header_request = eligible & tlp_is_header;
  assign data_request = eligible & ~tlp_is_header;
  assign header_pick = round_robin(header_request, header_served);
  assign data_pick = round_robin(data_request, data_served);
  assign header_chosen = header_request != '0;
  assign pick = header_chosen ? header_pick : data_pick;

  always_comb begin
    pick_beats = '0;
    pick_credits = '0;
    for (int e = 0; e < ENGINES; e++) begin
      pick_beats = pick_beats | (tlp_beats[e] & {5{pick[e]}});
      pick_credits = pick_credits | (tlp_credits[e] & {3{pick[e]}});
    end
  end

  // GRANT SCHEDULE
  // The tile drives a granted TLP from the cycle after its grant, so the arbiter opens again
  // when the TLP in progress has one beat left to start. Reserved counts every granted beat
  // not yet transferred, and a grant is given only when a maximum TLP fits behind it.
  // Transfers are taken off reserved one cycle late, so that tunnel_out_ready reaches only
  // the port register and the skid pointers. The skid has one entry more to cover this.
  logic       grant_active;
  logic [4:0] granted_beats;
  logic [4:0] stream_left;
  logic [4:0] stream_left_next;
  logic       stream_first;
  logic [2:0] stream_engine;             // engine of the beat at the tiles
  logic [4:0] reserved;
  logic [4:0] reserved_next;
  logic       port_transfer;
  logic       port_transfer_q;
  logic       beat_dropped;
  logic       beat_dropped_q;

  assign grant_active = tlp_grant != '0;
  assign port_transfer = tunnel_out_valid & tunnel_out_ready;
  assign stream_left_next = grant_active ? granted_beats
                          : stream_left - 5'(stream_left != '0);
  assign reserved_next = reserved + (grant_active ? granted_beats : '0)
                       - 5'(port_transfer_q) - 5'(beat_dropped_q);

  always_ff @(posedge clk) begin
    if (port_reset) begin
      tlp_grant <= '0;
      granted_beats <= '0;
      granted_credits <= '0;
      stream_left <= '0;
      stream_first <= 1'b0;
      stream_engine <= '0;
      reserved <= '0;
      port_transfer_q <= 1'b0;
      beat_dropped_q <= 1'b0;
      arbiter_open <= 1'b0;
      header_served <= '0;
      data_served <= '0;
    end else begin
      tlp_grant <= pick;
      granted_beats <= pick_beats;
      granted_credits <= pick_credits;
      stream_left <= stream_left_next;
      stream_first <= grant_active;
      if (grant_active) stream_engine <= engine_index(tlp_grant);
      reserved <= reserved_next;
      port_transfer_q <= port_transfer;
      beat_dropped_q <= beat_dropped;
      if (pick != '0) begin
        arbiter_open <= header_chosen && reserved_next <= 5'(RESERVE_LIMIT - 1);
      end else begin
        arbiter_open <= stream_left_next <= 5'd2 && reserved_next <= 5'(RESERVE_LIMIT);
      end
      if (header_chosen) header_served <= served_mask(header_pick);
      else if (data_pick != '0) data_served <= served_mask(data_pick);
    end
  end

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      tlp_streaming[e] = tlp_grant[e] || (stream_left != '0 && stream_engine == 3'(e));
    end
  end

  // GATHER REGISTER
  // Valid, sop and eop follow the grant schedule. An engine disabled during its
  // read-out stays out of reset until the stream ends, so its tile's framing holds.
  logic         gather_valid;
  logic [127:0] gather_data;
  logic         gather_sop;
  logic         gather_eop;
  logic [3:0]   gather_bytes;
  logic [2:0]   gather_engine;
  logic [127:0] tile_data;
  logic [3:0]   tile_bytes;

  always_comb begin
    tile_data = '0;
    tile_bytes = '0;
    for (int e = 0; e < ENGINES; e++) begin
      tile_data = tile_data | out_data[e];
      tile_bytes = tile_bytes | out_bytes[e];
    end
  end

  always_ff @(posedge clk) begin
    if (port_reset) gather_valid <= 1'b0;
    else gather_valid <= stream_left != '0;
  end

  // The fields load only with a tile beat. Every reader waits for gather_valid,
  // but the port register copies the sideband while idle, so it resets.
  always_ff @(posedge clk) begin
    if (port_reset) begin
      gather_sop <= 1'b0;
      gather_eop <= 1'b0;
      gather_bytes <= '0;
      gather_engine <= '0;
    end else if (stream_left != '0) begin
      gather_sop <= stream_first;
      gather_eop <= stream_left == 5'd1;
      gather_bytes <= tile_bytes;
      gather_engine <= stream_engine;
    end
  end

  always_ff @(posedge clk) begin
    if (stream_left != '0) gather_data <= tile_data;
  end

  // The tiles' own framing must match the schedule.
  always_ff @(posedge clk) begin
    if (!port_reset) begin
      assert ((|out_valid) == (stream_left != '0));
      assert ((|out_sop) == stream_first);
      assert ((|out_eop) == (stream_left == 5'd1));
    end
  end

  // SKID FIFO
  logic [SKID_DEPTH-1:0][127:0] skid_data;
  logic [SKID_DEPTH-1:0]        skid_sop;
  logic [SKID_DEPTH-1:0]        skid_eop;
  logic [SKID_DEPTH-1:0][3:0]   skid_bytes;
  logic [SKID_DEPTH-1:0][2:0]   skid_engine;
  logic [SKID_DEPTH-1:0]        skid_live;       // engine not disabled since the beat was gathered
  logic [SKID_DEPTH-1:0]        skid_write;      // one-hot
  logic [SKID_DEPTH-1:0]        skid_read;       // one-hot
  logic [4:0]                   skid_count;
  logic                         skid_empty;
  logic                         port_free;
  logic                         skid_push;
  logic                         skid_pop;
  logic                         skid_head_live;
  logic                         skid_head_drop;
  logic                         gather_live;
  logic                         gather_drop;
  logic                         port_open;       // port holds a TLP whose eop is still to come
  logic                         port_current;    // port TLP belongs to its engine's present session

  // DROPS AFTER A DISABLE
  // Once its engine is disabled a granted beat is dropped, unless it continues the TLP
  // whose first beat is on the port, which must leave whole. Beats leave in grant order,
  // so the beat after an open port beat always belongs to the same TLP.
  assign gather_live = engine_enabled(gather_engine);
  assign gather_drop = gather_valid & ~gather_live & ~port_open & skid_empty;
  assign skid_head_drop = ~skid_empty & ~skid_head_live & ~port_open;
  assign beat_dropped = gather_drop | skid_head_drop;

  assign skid_empty = skid_count == '0;

  // Both moved counts are formed ahead of tunnel_out_ready, which only picks one.
  logic [4:0]                   skid_count_up;
  logic [4:0]                   skid_count_down;

  assign skid_count_up = skid_count + 5'd1;
  assign skid_count_down = skid_count - 5'd1;

  assign port_free = ~tunnel_out_valid | tunnel_out_ready;
  assign skid_push = gather_valid & ~(port_free & skid_empty) & ~gather_drop;
  assign skid_pop = ~skid_empty & (port_free | skid_head_drop);

  always_ff @(posedge clk) begin
    if (port_reset) begin
      skid_write <= SKID_DEPTH'(1);
      skid_read <= SKID_DEPTH'(1);
      skid_count <= '0;
      skid_live <= '0;
    end else begin
      if (skid_push && !skid_pop) skid_count <= skid_count_up;
      else if (skid_pop && !skid_push) skid_count <= skid_count_down;
      for (int i = 0; i < SKID_DEPTH; i++) begin
        if (gather_valid && skid_write[i]) skid_live[i] <= gather_live;
        else if (!engine_enabled(skid_engine[i])) skid_live[i] <= 1'b0;
      end
      if (skid_push) skid_write <= {skid_write[SKID_DEPTH-2:0], skid_write[SKID_DEPTH-1]};
      if (skid_pop) skid_read <= {skid_read[SKID_DEPTH-2:0], skid_read[SKID_DEPTH-1]};
    end
  end

  // Every gathered beat is written at skid_write, so that the write enables do not wait
  // for tunnel_out_ready. A beat that goes straight to the port does not move the pointer.
  always_ff @(posedge clk) begin
    for (int i = 0; i < SKID_DEPTH; i++) begin
      if (gather_valid && skid_write[i]) begin
        skid_data[i] <= gather_data;
        skid_sop[i] <= gather_sop;
        skid_eop[i] <= gather_eop;
        skid_bytes[i] <= gather_bytes;
        skid_engine[i] <= gather_engine;
      end
    end
  end

  // Skid head, selected by the one-hot read pointer
  logic [127:0] skid_head_data;
  logic         skid_head_sop;
  logic         skid_head_eop;
  logic [3:0]   skid_head_bytes;
  logic [2:0]   skid_head_engine;
  logic         skid_head_mark;

  always_comb begin
    skid_head_data = '0;
    skid_head_mark = 1'b0;
    skid_head_sop = 1'b0;
    skid_head_eop = 1'b0;
    skid_head_bytes = '0;
    skid_head_engine = '0;
    for (int i = 0; i < SKID_DEPTH; i++) begin
      skid_head_data = skid_head_data | (skid_data[i] & {128{skid_read[i]}});
      skid_head_sop = skid_head_sop | (skid_sop[i] & skid_read[i]);
      skid_head_eop = skid_head_eop | (skid_eop[i] & skid_read[i]);
      skid_head_bytes = skid_head_bytes | (skid_bytes[i] & {4{skid_read[i]}});
      skid_head_engine = skid_head_engine | (skid_engine[i] & {3{skid_read[i]}});
      skid_head_mark = skid_head_mark | (skid_live[i] & skid_read[i]);
    end
  end

  assign skid_head_live = skid_head_mark & engine_enabled(skid_head_engine);

  // TUNNEL-OUT PORT REGISTER
  logic       port_load;
  logic [2:0] port_engine;

  assign port_load = port_free & (skid_empty ? gather_valid & ~gather_drop : ~skid_head_drop);

  always_ff @(posedge clk) begin
    if (port_reset) tunnel_out_valid <= 1'b0;
    else if (port_free) tunnel_out_valid <= port_load;
  end

  always_ff @(posedge clk) begin
    if (port_reset) begin
      tunnel_out_sop <= 1'b0;
      tunnel_out_eop <= 1'b0;
      tunnel_out_bytes <= '0;
      port_engine <= '0;
      port_open <= 1'b0;
      port_current <= 1'b0;
    end else begin
      if (port_free) begin
        tunnel_out_sop <= skid_empty ? gather_sop : skid_head_sop;
        tunnel_out_eop <= skid_empty ? gather_eop : skid_head_eop;
        tunnel_out_bytes <= skid_empty ? gather_bytes : skid_head_bytes;
        port_engine <= skid_empty ? gather_engine : skid_head_engine;
      end
      if (port_load) begin
        port_open <= ~(skid_empty ? gather_eop : skid_head_eop);
        port_current <= skid_empty ? gather_live : skid_head_live;
      end else if (!engine_enabled(port_engine)) begin
        port_current <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (port_free) tunnel_out_data <= skid_empty ? gather_data : skid_head_data;
  end

  // TLP SENT
  // Header credits go back to the hub only once the packet has left on tunnel_out, so each
  // engine hears when the last beat of one of its TLPs is transferred.
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENGINES; e++) begin
      if (port_reset) tlp_sent[e] <= 1'b0;
      else tlp_sent[e] <= port_transfer & tunnel_out_eop & port_current & port_engine == 3'(e);
    end
  end

endmodule
