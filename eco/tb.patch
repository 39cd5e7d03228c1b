diff -ruN a/tb/tranas_u3a_tb.sv b/tb/tranas_u3a_tb.sv
--- a/tb/tranas_u3a_tb.sv
+++ b/tb/tranas_u3a_tb.sv
@@ -2050,6 +2050,589 @@
     check_error_registers();
   endtask
 
+  // FURTHER RUNS
+  // The bench check takes twelve runs at most, so these runs are built only
+  // into the further bench of the sign-off configuration.
+`ifdef FURTHER_RUNS
+
+  // OVERSIZE DP HEADERS
+  localparam int LENGTH_LIMIT = 1024;
+  localparam int OVERSIZE_LCRD_LIMIT = 32;    // cycles from the LGOOD of a dropped header to its LCRD
+
+  packet oversize_sent[MAX_ENGINES][$];       // oversize headers queued at the hub, oldest first
+  packet loose_packets[$];                    // forwarded with undefined payload bytes
+  longint oversize_lgood[MAX_ENGINES][$];
+  int oversize_accepted = 0;
+  int oversize_lcrds = 0;
+  int oversize_lcrd_max = 0;
+
+  function automatic bit oversize(packet p);
+    return p != null && p.header[4:0] == TYPE_DP && int'(p.header[47:32]) > LENGTH_LIMIT;
+  endfunction
+
+  function automatic bit loose(packet p);
+    foreach (loose_packets[i]) if (loose_packets[i] == p) return 1;
+    return 0;
+  endfunction
+
+  // The hub model expects every header that it sees answered with LGOOD on
+  // tunnel_out, so the TLPs of an oversize header are taken off its list as
+  // soon as they are queued, long before the block could send them.
+  always @(posedge core_clk) begin
+    tlp queued;
+    for (int e = 0; e < MAX_ENGINES; e++) begin
+      for (int i = forward_expect[e].size() - 1; i >= 0; i--) begin
+        queued = forward_expect[e][i];
+        if (!oversize(queued.source)) continue;
+        if (queued.is_header) begin
+          oversize_accepted++;
+          if (verdict_bad(queued.source)) expect_bad_payloads[e]--;
+        end
+        forward_expect[e].delete(i);
+      end
+    end
+  end
+
+  // Payload beats of a packet whose DPP did not match its header are taken as
+  // sent. The TLP heads, and so the lengths and the verdict, are still checked.
+  // Sampling at the falling edge sees the beat that the next rising edge takes.
+  always @(negedge core_clk)
+    if (tunnel_out_valid && tunnel.in_tlp && tunnel.expected != null && tunnel.beat_index > 0 && loose(tunnel.expected.source))
+      tunnel.expected.beats[tunnel.beat_index] = tunnel_out_data;
+
+  // LGOOD of a dropped header and the type-1 LCRD after it
+  always @(negedge core_clk) begin
+    int e;
+    int latency;
+    logic [15:0] word;
+    if (checks_on && hub_out_valid && hub_out_ready && hub_out_kind == KIND_COMMAND) begin
+      e = int'(hub_out_adapter);
+      word = hub_out_data[15:0];
+      if (word[7:4] == LGOOD && oversize_sent[e].size() != 0 && hub.unacked[e].size() != 0
+          && hub.unacked[e][0] == oversize_sent[e][0] && int'(word[3:0]) == oversize_sent[e][0].hseq) begin
+        void'(oversize_sent[e].pop_front());
+        oversize_lgood[e].push_back(cycle);
+      end else if (word == command(LCRD, 4'd1) && oversize_lgood[e].size() != 0) begin
+        latency = int'(cycle - oversize_lgood[e].pop_front());
+        oversize_lcrds++;
+        if (latency > oversize_lcrd_max) oversize_lcrd_max = latency;
+        if (latency > OVERSIZE_LCRD_LIMIT)
+          fail($sformatf("engine %0d: type-1 LCRD %0d cycles after the LGOOD of an oversize header", e, latency));
+      end
+    end
+  end
+
+  // A DP header of the given length with a DPP of beats payload beats, or of
+  // the header's length when beats is negative.
+  function automatic packet announced(int e, int length, int beats, bit bad_crc = 0);
+    packet p;
+    if (beats < 0) begin
+      p = make_packet(e, TYPE_DP, length);
+    end else begin
+      p = make_packet(e, TYPE_DP, 0);
+      p.header[47:32] = 16'(length);
+      p.length = length;
+      for (int i = 0; i < beats; i++) p.beats.push_back(random_beat());
+      p.crc_sent = payload_crc(p.beats);
+    end
+    if (bad_crc) p.crc_sent = ~p.crc_sent;
+    return p;
+  endfunction
+
+  function automatic void hub_case(int e, int length, int beats, bit bad_crc = 0);
+    packet p = announced(e, length, beats, bad_crc);
+    if (oversize(p)) begin
+      oversize_sent[e].push_back(p);
+      expect_header_errors[e]++;
+    end else if (beats >= 0 && beats != (length + 15) / 16) begin
+      loose_packets.push_back(p);
+    end
+    hub_send[e].push_back(p);
+  endfunction
+
+  // TLPs of an oversize header go in as raw TLPs with no packet behind them,
+  // so that neither model expects anything of them on hub_out.
+  function automatic void raw_tlps(int e, ref tlp list[$]);
+    foreach (list[i]) begin
+      list[i].engine = e;
+      list[i].source = null;
+      tunnel_raw.push_back(list[i]);
+    end
+    list.delete();
+  endfunction
+
+  function automatic void tunnel_exact(int e, int length);
+    tlp list[$];
+    packet p = make_packet(e, TYPE_DP, length);
+    segment(p, ingress_hopid[e], 0, list);
+    raw_tlps(e, list);
+    if (length > LENGTH_LIMIT) expect_drops++;
+  endfunction
+
+  // A header TLP announcing length bytes, then data TLPs of the given sizes
+  function automatic void tunnel_cut(int e, int length, int sizes[$]);
+    tlp list[$];
+    tlp t = new();
+    packet p = make_packet(e, TYPE_DP, 0);
+    logic [127:0] beat;
+    p.header[47:32] = 16'(length);
+    t.beats.push_back({p.header, tlp_head(PDF_HEADER, ingress_hopid[e], 8'd12)});
+    t.last_bytes = 4'd15;
+    t.credits = 1;
+    t.is_header = 1;
+    list.push_back(t);
+    foreach (sizes[i]) begin
+      t = new();
+      t.beats.push_back({96'd0, tlp_head(i == sizes.size() - 1 ? PDF_LAST_GOOD : PDF_DATA, ingress_hopid[e], 8'(sizes[i]))});
+      for (int b = 0; b < (sizes[i] + 15) / 16; b++) begin
+        beat = random_beat();
+        if (b == (sizes[i] + 15) / 16 - 1 && sizes[i] % 16 != 0) beat &= (128'd1 << (8 * (sizes[i] % 16))) - 1;
+        t.beats.push_back(beat);
+      end
+      t.last_bytes = 4'((sizes[i] - 1) % 16);
+      t.credits = data_credits(sizes[i]);
+      t.is_last = i == sizes.size() - 1;
+      list.push_back(t);
+    end
+    raw_tlps(e, list);
+    if (length > LENGTH_LIMIT) expect_drops++;
+  endfunction
+
+  // Raw TLPs go ahead of queued packets at every TLP boundary, so a path's
+  // next packet is queued only once its raw TLPs are all in.
+  task automatic wait_raw_in();
+    while (tunnel_raw.size() != 0 || tunnel.sending != null) @(posedge core_clk);
+  endtask
+
+  task automatic next_packets(int length = 200);
+    wait_raw_in();
+    for (int e = 0; e < engines; e++) begin
+      hub_send[e].push_back(make_packet(e, TYPE_DP, length));
+      tunnel_send[e].push_back(make_packet(e, TYPE_DP, length));
+    end
+    drain();
+    check_path_credits();
+  endtask
+
+  function automatic void check_lcrds_seen();
+    for (int e = 0; e < engines; e++)
+      if (oversize_sent[e].size() != 0 || oversize_lgood[e].size() != 0)
+        fail($sformatf("engine %0d: %0d oversize headers without LGOOD and %0d without LCRD", e,
+                       oversize_sent[e].size(), oversize_lgood[e].size()));
+  endfunction
+
+  // Each round gives every engine one case, then its next packet both ways.
+  // Rounds 3 and 4 hold lengths whose low 11, 12 or 15 bits alone read as
+  // 1,024 or less.
+  task automatic oversize_from_hub();
+    for (int round = 0; round < 5; round++) begin
+      case (round)
+        0: begin
+          hub_case(0, 1024, -1);
+          hub_case(1, 1025, -1);
+          hub_case(2, 2047, -1);
+          hub_case(3, 65535, -1);
+          hub_case(4, 0, -1);
+        end
+        1: begin
+          hub_case(0, 1024, 10);
+          hub_case(1, 1025, 2);
+          hub_case(2, 2047, 200);
+          hub_case(3, 65535, 1);
+          hub_case(4, 1024, 70);
+        end
+        2: begin
+          hub_case(0, 1024, 10, 1);
+          hub_case(1, 1025, -1, 1);
+          hub_case(2, 2047, 0);
+          hub_case(3, 1025, 300);
+          hub_case(4, 2047, 129);
+        end
+        3: begin
+          hub_case(0, 2048, -1);
+          hub_case(1, 3072, 1);
+          hub_case(2, 4096, 2);
+          hub_case(3, 8192, 0);
+          hub_case(4, 16384, 3);
+        end
+        default: begin
+          hub_case(0, 32768, 4);
+          hub_case(1, 33792, -1);
+          hub_case(2, 5120, 1);
+          hub_case(3, 9216, 1);
+          hub_case(4, 17408, 1);
+        end
+      endcase
+      next_packets();
+    end
+    check_lcrds_seen();
+    check_error_registers();
+    $display("oversize from the hub: %0d headers accepted and dropped, LCRD at most %0d cycles after the LGOOD",
+             oversize_accepted, oversize_lcrd_max);
+  endtask
+
+  task automatic oversize_from_tunnel();
+    for (int round = 0; round < 4; round++) begin
+      case (round)
+        0: begin
+          tunnel_send[0].push_back(make_packet(0, TYPE_DP, 1024));
+          tunnel_exact(1, 1025);
+          tunnel_exact(2, 2047);
+          tunnel_exact(3, 65535);
+          tunnel_send[4].push_back(make_packet(4, TYPE_DP, 0));
+        end
+        1: begin
+          tunnel_cut(0, 1025, '{16});
+          tunnel_cut(1, 2047, '{256, 256, 256, 256, 256, 256, 256, 256, 256});
+          tunnel_cut(2, 65535, '{256, 100});
+          tunnel_cut(3, 2047, '{});
+          tunnel_cut(4, 1025, '{64, 64});
+        end
+        2: begin
+          tunnel_exact(0, 2048);
+          tunnel_cut(1, 3072, '{16});
+          tunnel_cut(2, 4096, '{});
+          tunnel_cut(3, 8192, '{256});
+          tunnel_cut(4, 16384, '{100});
+        end
+        default: begin
+          tunnel_cut(0, 32768, '{});
+          tunnel_exact(1, 33792);
+          tunnel_cut(2, 5120, '{16});
+          tunnel_cut(3, 9216, '{});
+          tunnel_cut(4, 17408, '{64});
+        end
+      endcase
+      next_packets();
+    end
+    check_error_registers();
+    $display("oversize from the tunnel: TUNNEL_DROPS at %0d", expect_drops);
+  endtask
+
+  // Engine 0 gets oversize headers back to back on both sides, more than its
+  // four type-1 credits, while the other engines are offered 20 Gb/s each way.
+  task automatic oversize_back_to_back();
+    int accepted = oversize_accepted;
+    int drops = expect_drops;
+    real smallest;
+    offer(1024, 10, 1, 1, 8'hFE);
+    hub_case(0, 1025, -1);
+    hub_case(0, 65535, 1);
+    hub_case(0, 2047, -1);
+    hub_case(0, 1025, 3);
+    hub_case(0, 4000, -1);
+    hub_case(0, 1100, 0);
+    tunnel_exact(0, 1025);
+    tunnel_cut(0, 65535, '{256, 256});
+    tunnel_exact(0, 2047);
+    tunnel_cut(0, 1100, '{});
+    tunnel_exact(0, 1500);
+    wait_offer_done();
+    next_packets();
+    check_lcrds_seen();
+    check_error_registers();
+    smallest = smallest_rate(2, "oversize back to back");
+    $display("oversize back to back: %0d from the hub and %0d from the tunnel on engine 0, others at %0.2f Gb/s at the least",
+             oversize_accepted - accepted, expect_drops - drops, smallest);
+  endtask
+
+  // A packet queued on a path among raw TLPs keeps its place and is still
+  // expected on hub_out.
+  function automatic void tunnel_packet(int e, packet p);
+    tlp list[$];
+    segment(p, ingress_hopid[e], p.bad, list);
+    foreach (list[i]) tunnel_raw.push_back(list[i]);
+  endfunction
+
+  // Oversize and forwarded packets alternate on every engine, so that the
+  // credit of a dropped header is returned among those of forwarded ones.
+  task automatic oversize_mixed();
+    for (int e = 0; e < engines; e++) begin
+      hub_send[e].push_back(make_packet(e, TYPE_DP, 1024));
+      hub_case(e, 1025, -1);
+      hub_send[e].push_back(make_packet(e, TYPE_DP, 64));
+      hub_case(e, 65535, 1);
+      hub_send[e].push_back(make_packet(e, TYPE_DP, 0));
+      hub_send[e].push_back(make_packet(e, TYPE_TP, 0));
+      hub_case(e, 2047, -1);
+      hub_send[e].push_back(make_packet(e, TYPE_DP, 300));
+    end
+    for (int e = 0; e < engines; e++) begin
+      tunnel_packet(e, make_packet(e, TYPE_DP, 1024));
+      tunnel_exact(e, 1025);
+      tunnel_packet(e, make_packet(e, TYPE_DP, 64));
+      tunnel_cut(e, 65535, '{256});
+      tunnel_packet(e, make_packet(e, TYPE_DP, 0));
+      tunnel_packet(e, make_packet(e, TYPE_TP, 0));
+      tunnel_cut(e, 2047, '{});
+      tunnel_packet(e, make_packet(e, TYPE_DP, 300));
+    end
+    next_packets();
+    check_lcrds_seen();
+    check_error_registers();
+  endtask
+
+  // Whole packets in turn, so that a long oversize DPP streams on hub_in while
+  // the same engine reads a maximum packet for tunnel_out.
+  task automatic oversize_behind_packet(int e);
+    hub_contiguous = 1;
+    hub_send[e].push_back(make_packet(e, TYPE_DP, 1024));
+    hub_case(e, 65535, -1);
+    hub_send[e].push_back(make_packet(e, TYPE_DP, 1024));
+    hub_case(e, 2047, 300);
+    hub_send[e].push_back(make_packet(e, TYPE_DP, 1024));
+    drain();
+    hub_contiguous = 0;
+    next_packets();
+    check_lcrds_seen();
+  endtask
+
+  // An LBAD of a damaged TP header makes the engine wait, so the oversize
+  // header behind it is first discarded unanswered and then taken from the
+  // resend after our LRTY. A second one follows the resend.
+  // The damaged header and the 67 beats of the first oversize one go twice.
+  // The other engines stay idle meanwhile, because their beats on hub_in
+  // would let our LBAD arrive before the oversize header is sent.
+  task automatic oversize_in_retry(int e);
+    packet first = make_packet(e, TYPE_TP, 0);
+    int accepted = oversize_accepted;
+    int beats = hub_in_packet_beats[e];
+    first.damage = 1;
+    hub_send[e].push_back(first);
+    hub_case(e, 1025, -1);
+    hub_case(e, 2047, 5);
+    hub_send[e].push_back(make_packet(e, TYPE_DP, 100));
+    drain();
+    next_packets();
+    check_lcrds_seen();
+    if (oversize_accepted - accepted != 2) fail($sformatf("engine %0d: %0d oversize headers accepted around a retry", e, oversize_accepted - accepted));
+    if (hub_in_packet_beats[e] - beats < 2 * (1 + 67) + 7 + 9 + 15)
+      fail($sformatf("engine %0d: %0d packet beats on hub_in, so the oversize header was not resent", e, hub_in_packet_beats[e] - beats));
+  endtask
+
+  // An oversize header with a bad CRC-16 fails the link check first, so it is
+  // answered with LBAD and counted, and counted again when its resend is dropped.
+  task automatic oversize_damaged(int e);
+    packet p;
+    hub_case(e, 1025, -1);
+    p = hub_send[e][hub_send[e].size() - 1];
+    p.damage = 1;
+    hub_send[e].push_back(make_packet(e, TYPE_DP, 64));
+    next_packets();
+    check_lcrds_seen();
+  endtask
+
+  // We ignore the LGOOD of an oversize header and resend it. The copy is
+  // answered with LGOOD and returns no second credit, which the hub model
+  // would see as an LCRD beyond the credits in use.
+  task automatic oversize_copy(int e);
+    int copies = copy_lgoods[e];
+    hub_drop_lgood[e] = 1;
+    hub_case(e, 1025, -1);
+    for (int i = 0; i < 2000 && hub_drop_lgood[e]; i++) @(posedge core_clk);
+    if (hub_drop_lgood[e]) fail($sformatf("engine %0d: no LGOOD of the oversize header to ignore", e));
+    hub_send[e].push_back(make_packet(e, TYPE_TP, 0));
+    next_packets();
+    check_lcrds_seen();
+    if (copy_lgoods[e] != copies + 1) fail($sformatf("engine %0d: resent copy of an oversize header not answered with LGOOD", e));
+  endtask
+
+  // Our LBAD makes the engine resend toward the hub, and hub_out_ready stays
+  // low after its LRTY, so the oversize header TLP arrives while the retry is
+  // still to be sent.
+  task automatic oversize_during_resend(int e);
+    int retries = lrty_seen[e];
+    int replays = replayed_headers[e];
+    longint arrived;
+    hub_lbad_next[e] = 1;
+    hub_stall_after_retry[e] = 100;
+    tunnel_send[e].push_back(make_packet(e, TYPE_DP, 1024));
+    tunnel_send[e].push_back(make_packet(e, TYPE_TP, 0));
+    tunnel_send[e].push_back(make_packet(e, TYPE_DP, 300));
+    for (int i = 0; i < 3000 && (lrty_seen[e] == retries || tunnel.queue[e].size() != 0 || tunnel_send[e].size() != 0); i++)
+      @(posedge core_clk);
+    if (lrty_seen[e] == retries) fail($sformatf("engine %0d: no LRTY after our LBAD", e));
+    tunnel_exact(e, 1025);
+    tunnel_cut(e, 65535, '{100});
+    wait_raw_in();
+    arrived = cycle;
+    if (arrived >= stall_end[e] || hub.replay_left[e] == 0)
+      fail($sformatf("engine %0d: oversize TLPs in %0d cycles after the LRTY, with the resend done", e, arrived - lrty_cycle[e]));
+    next_packets();
+    if (lrty_seen[e] != retries + 1 || replayed_headers[e] == replays)
+      fail($sformatf("engine %0d: %0d retries and %0d resent headers around an oversize header TLP", e,
+                     lrty_seen[e] - retries, replayed_headers[e] - replays));
+    $display("engine %0d: oversize header TLPs in %0d cycles after the LRTY, %0d headers resent", e,
+             arrived - lrty_cycle[e], replayed_headers[e] - replays);
+  endtask
+
+  // Data TLPs that do not add up to a header of 1,024 bytes or less leave the
+  // engine undefined until it is disabled and enabled again. We take its four
+  // type-1 credits by losing their LCRDs, so that it can show nothing on
+  // hub_out, and check that the other engines run on and that it recovers.
+  task automatic mismatch_recovery(int e);
+    int taken;
+    int result;
+    logic [31:0] errors;
+    for (int i = 0; i < HEADER_CREDITS; i++) begin
+      hub_lose_lcrd[e] = 1;
+      tunnel_send[e].push_back(make_packet(e, TYPE_DP, 64));
+      drain();
+    end
+    taken = hub.headers_taken[e][1];
+    tunnel_send[e].push_back(make_packet(e, TYPE_DP, 0));
+    wait_cycles(300);
+    if (hub.headers_taken[e][1] != taken) fail($sformatf("engine %0d: DP header sent after its type-1 LCRDs were lost", e));
+    tunnel_cut(e, 1024, '{256, 100});
+    tunnel_cut(e, 1024, '{256, 256, 256, 256, 256});
+    offer(1024, 4, 1, 1, ~(8'd1 << e));
+    wait_offer_done();
+    wait_raw_in();
+    for (int i = 0; i <= 20000; i++) begin
+      bit busy = !hub_idle;
+      for (int other = 0; other < engines; other++) begin
+        if (other == e) continue;
+        if (forward_expect[other].size() != 0 || reverse_expect[other].size() != 0) busy = 1;
+        if (hub_send[other].size() != 0 || tunnel_send[other].size() != 0 || tunnel.queue[other].size() != 0) busy = 1;
+      end
+      if (!busy) break;
+      if (i == 20000) fail($sformatf("other engines did not drain while engine %0d was undefined", e));
+      @(posedge core_clk);
+    end
+
+    // disable and enable
+    engine_reset[e] = 1;
+    ring.write_expect(REG_ENABLE, enable_mask() & ~(32'd1 << e));
+    clear_engine(e);
+    engine_reset[e] = 0;
+    ring.write_expect(REG_ENABLE, enable_mask());
+    hub_start[e] = 1;
+    tunnel_start[e] = 1;
+    wait_link_up();
+
+    // The interface does not say whether an engine's enable clears its ERRORS,
+    // so both the four lost LCRDs and zero pass.
+    ring.access(0, REG_ERRORS + 16'(4 * e), 0, result, errors);
+    if (result != RING_OK) fail($sformatf("engine %0d: ERRORS read failed", e));
+    if (errors != 0 && errors != {8'd0, saturated(expect_link_errors[e]), saturated(expect_bad_payloads[e]), saturated(expect_header_errors[e])})
+      fail($sformatf("engine %0d: ERRORS %h after the engine was enabled again", e, errors));
+    $display("engine %0d: ERRORS %h after disable and enable", e, errors);
+    ring.write_expect(REG_ERRORS + 16'(4 * e), 0);
+    expect_link_errors[e] = 0;
+    expect_bad_payloads[e] = 0;
+    expect_header_errors[e] = 0;
+
+    hub_send[e].push_back(make_packet(e, TYPE_DP, 1024));
+    tunnel_send[e].push_back(make_packet(e, TYPE_DP, 1024));
+    next_packets();
+    check_error_registers();
+  endtask
+
+  task automatic test_oversize();
+    watchdog_cycles = 80000;
+    power_on();
+    oversize_from_hub();
+    oversize_from_tunnel();
+    oversize_back_to_back();
+    oversize_mixed();
+    oversize_behind_packet(1);
+    oversize_in_retry(1);
+    oversize_damaged(0);
+    oversize_copy(2);
+    oversize_during_resend(3);
+    check_error_registers();
+    mismatch_recovery(4);
+    check_lcrds_seen();
+    check_error_registers();
+    check_path_credits();
+    $display("oversize run: %0d oversize headers from the hub and %0d LCRDs, each at most %0d cycles after its LGOOD, TUNNEL_DROPS %0d",
+             oversize_accepted, oversize_lcrds, oversize_lcrd_max, expect_drops);
+  endtask
+
+  // RECEIVE HEADER BACKLOG
+  // A DP header with a payload takes the head of the engine's TLP list, and seven
+  // header-only packets follow it back to back. They arrive faster than the header
+  // queue hands them to the header memory, so that several wait in the queue at once.
+  localparam int BACKLOG_LENGTH = 300;
+  localparam int BACKLOG_TLPS = 3 + 7;      // the DP packet's header and two data TLPs, then seven headers
+
+  logic [4:0] backlog_kinds[7] = '{TYPE_TP, TYPE_DP, TYPE_ITP, TYPE_DP, TYPE_LMP, TYPE_DP, TYPE_TP};
+
+  task automatic header_burst(int e, output int longest);
+    int run = 0;
+    longest = 0;
+    hub_send[e].push_back(make_packet(e, TYPE_DP, BACKLOG_LENGTH));
+    foreach (backlog_kinds[i]) hub_send[e].push_back(make_packet(e, backlog_kinds[i], 0));
+
+    for (int i = 0; hub_send[e].size() != 0 || hub.stream[e].size() != 0; i++) begin
+      @(posedge core_clk);
+      if (hub_in_valid && hub_in_ready && int'(hub_in_adapter) == e && hub_in_kind == KIND_HEADER) run++;
+      else run = 0;
+      if (run > longest) longest = run;
+      if (i > 2000) fail($sformatf("engine %0d: %0d packets of the burst not sent", e, hub_send[e].size()));
+    end
+    wait_cycles(2);
+  endtask
+
+  task automatic test_header_backlog();
+    int longest;
+    int bursts_left;
+    bit trickle;
+    watchdog_cycles = 20000;
+    for (int e = 0; e < MAX_ENGINES; e++) tunnel_hold[e] = 1;
+    power_on(60.0, 0);
+    for (int i = 0; i < 3000 && !hub_credits_home; i++) @(posedge core_clk);
+    if (!hub_credits_home) fail("header credits did not arrive");
+
+    // no path credits
+    for (int e = 0; e < engines; e++) begin
+      header_burst(e, longest);
+      $display("engine %0d: %0d headers back to back behind a DP header, no path credits", e, longest);
+      if (longest < 7) fail($sformatf("engine %0d: only %0d headers back to back", e, longest));
+    end
+    wait_cycles(100);
+    for (int e = 0; e < engines; e++) begin
+      if (tunnel_tlps_seen[e] != 0) fail($sformatf("path %0d: %0d TLPs sent without path credits", e, tunnel_tlps_seen[e]));
+      if (forward_expect[e].size() != BACKLOG_TLPS) fail($sformatf("engine %0d: %0d TLPs expected after the burst", e, forward_expect[e].size()));
+      if (hub.credit[e][1] != 0 || hub.credit[e][2] != 0)
+        fail($sformatf("engine %0d: LCRD before any TLP left (%0d of type 1, %0d of type 2)", e, hub.credit[e][1], hub.credit[e][2]));
+    end
+
+    // path credits trickled
+    // Two credits every 25 cycles let one TLP leave at a time. The second bursts
+    // then arrive header by header as their LCRDs come back, while the head of
+    // each list moves on.
+    trickle = 1;
+    fork
+      while (trickle) begin
+        wait_cycles(25);
+        for (int e = 0; e < engines; e++) tunnel_allow[e] += 2;
+      end
+    join_none
+    bursts_left = engines;
+    for (int e = 0; e < engines; e++) begin
+      fork
+        automatic int engine = e;
+        automatic int ignored;
+        begin
+          header_burst(engine, ignored);
+          bursts_left--;
+        end
+      join_none
+    end
+    while (bursts_left != 0) @(posedge core_clk);
+    trickle = 0;
+    for (int e = 0; e < engines; e++) tunnel_hold[e] = 0;
+    drain();
+    for (int e = 0; e < engines; e++)
+      if (tunnel_tlps_seen[e] != 2 * BACKLOG_TLPS) fail($sformatf("path %0d: %0d TLPs for two bursts", e, tunnel_tlps_seen[e]));
+
+    check_path_credits();
+    check_error_registers();
+  endtask
+
+`endif
+
   // RUN
   initial begin
     string test;
@@ -2074,6 +2657,10 @@
       "resets": test_resets();
       "random": test_random();
       "ring": test_ring();
+`ifdef FURTHER_RUNS
+      "oversize": test_oversize();
+      "header_backlog": test_header_backlog();
+`endif
       default: fail($sformatf("unknown test %s", test));
     endcase
     $display("FIGURE cycles %0d", cycle);
