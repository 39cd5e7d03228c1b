module u3a_repair_tb;
  import u3a_tb_pkg::KIND_HEADER;
  import u3a_tb_pkg::KIND_DATA;
  import u3a_tb_pkg::KIND_COMMAND;
  import u3a_tb_pkg::LGOOD;
  import u3a_tb_pkg::LBAD;
  import u3a_tb_pkg::LCRD;
  import u3a_tb_pkg::LRTY;
  import u3a_tb_pkg::TYPE_TP;
  import u3a_tb_pkg::TYPE_DP;
  import u3a_tb_pkg::PDF_HEADER;
  import u3a_tb_pkg::PDF_LAST_BAD;
  import u3a_tb_pkg::REG_ENABLE;
  import u3a_tb_pkg::REG_TUNNEL_DROPS;
  import u3a_tb_pkg::crc16;
  import u3a_tb_pkg::crc5;
  import u3a_tb_pkg::hec8;
  import u3a_tb_pkg::header_beat;
  import u3a_tb_pkg::command;
  import u3a_tb_pkg::tlp_head;
  import u3a_tb_pkg::credit_type;
  import u3a_tb_pkg::header_length;
  import u3a_tb_pkg::packet;
  import u3a_tb_pkg::tlp;
  import u3a_tb_pkg::make_packet;
  import u3a_tb_pkg::segment;

  localparam int ENGINES = u3a_size::ENGINES;
  localparam int SCAN_CHAINS = u3a_size::SCAN_CHAINS;
  localparam int PATHS = 8;
  localparam int USED = 5;                  // engines driven, so that both sizes of the part run alike
  localparam logic [31:0] ALL_ENABLED = 32'((64'd1 << ENGINES) - 1);

  // The ENABLE change lands about 13 ns after a write request is placed on
  // ring_in. The readout sweep times the hub traffic against it.
  localparam real ENABLE_WRITE_NS = 13.0;

  // CLOCKS AND RESETS
  logic core_clk = 0;
  logic ring_clk = 0;
  logic core_rst_n = 0;
  logic ring_rst_n = 0;
  real period_ns = 0.709;
  longint cycle = 0;

  initial begin
    longint edges = 0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.709;
    forever begin
      edges++;
      #(edges * period_ns / 2.0 - $realtime);
      core_clk = ~core_clk;
    end
  end

  initial begin
    longint edges = 0;
    #1.234;
    forever begin
      edges++;
      #(1.234 + edges * 2.5 - $realtime);
      ring_clk = ~ring_clk;
    end
  end

  always @(posedge core_clk) cycle <= cycle + 1;

  // DUT PORTS
  logic                   hub_in_valid = 0;
  logic                   hub_in_ready;
  logic [127:0]           hub_in_data = '0;
  logic [2:0]             hub_in_adapter = '0;
  logic                   hub_in_sop = 0;
  logic                   hub_in_eop = 0;
  logic [3:0]             hub_in_bytes = '0;
  logic [1:0]             hub_in_kind = '0;
  logic                   hub_out_valid;
  logic                   hub_out_ready = 0;
  logic [127:0]           hub_out_data;
  logic [2:0]             hub_out_adapter;
  logic                   hub_out_sop;
  logic                   hub_out_eop;
  logic [3:0]             hub_out_bytes;
  logic [1:0]             hub_out_kind;
  logic                   tunnel_in_valid = 0;
  logic                   tunnel_in_ready;
  logic [127:0]           tunnel_in_data = '0;
  logic                   tunnel_in_sop = 0;
  logic                   tunnel_in_eop = 0;
  logic [3:0]             tunnel_in_bytes = '0;
  logic [7:0]             tunnel_in_credit;
  logic                   tunnel_out_valid;
  logic                   tunnel_out_ready = 0;
  logic [127:0]           tunnel_out_data;
  logic                   tunnel_out_sop;
  logic                   tunnel_out_eop;
  logic [3:0]             tunnel_out_bytes;
  logic [7:0]             tunnel_out_credit = '0;
  logic                   ring_in_valid = 0;
  logic [63:0]            ring_in_data = '0;
  logic                   ring_out_valid;
  logic [63:0]            ring_out_data;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  tranas_u3a dut (
    .core_clk         (core_clk),
    .ring_clk         (ring_clk),
    .core_rst_n       (core_rst_n),
    .ring_rst_n       (ring_rst_n),
    .hub_in_valid     (hub_in_valid),
    .hub_in_ready     (hub_in_ready),
    .hub_in_data      (hub_in_data),
    .hub_in_adapter   (hub_in_adapter),
    .hub_in_sop       (hub_in_sop),
    .hub_in_eop       (hub_in_eop),
    .hub_in_bytes     (hub_in_bytes),
    .hub_in_kind      (hub_in_kind),
    .hub_out_valid    (hub_out_valid),
    .hub_out_ready    (hub_out_ready),
    .hub_out_data     (hub_out_data),
    .hub_out_adapter  (hub_out_adapter),
    .hub_out_sop      (hub_out_sop),
    .hub_out_eop      (hub_out_eop),
    .hub_out_bytes    (hub_out_bytes),
    .hub_out_kind     (hub_out_kind),
    .tunnel_in_valid  (tunnel_in_valid),
    .tunnel_in_ready  (tunnel_in_ready),
    .tunnel_in_data   (tunnel_in_data),
    .tunnel_in_sop    (tunnel_in_sop),
    .tunnel_in_eop    (tunnel_in_eop),
    .tunnel_in_bytes  (tunnel_in_bytes),
    .tunnel_in_credit (tunnel_in_credit),
    .tunnel_out_valid (tunnel_out_valid),
    .tunnel_out_ready (tunnel_out_ready),
    .tunnel_out_data  (tunnel_out_data),
    .tunnel_out_sop   (tunnel_out_sop),
    .tunnel_out_eop   (tunnel_out_eop),
    .tunnel_out_bytes (tunnel_out_bytes),
    .tunnel_out_credit(tunnel_out_credit),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .scan_en          (1'b0),
    .test_mode        (1'b0)
  );

  // RUN STATE
  bit failed = 0;
  bit in_reset = 1;
  longint watchdog = 100000;

  function automatic void fail_run(string reason);
    if (!failed) begin
      $display("BENCH FAIL %s (core cycle %0d)", reason, cycle);
      failed = 1;
      $error("%s", reason);
    end
    $finish;
  endfunction

  always @(posedge core_clk) if (cycle > watchdog) fail_run($sformatf("watchdog after %0d cycles", watchdog));

  // Tasks of the run move the ready inputs through these, so that the ports
  // see them change at a clock edge like every other input.
  bit hub_ready_want = 0;
  bit tunnel_ready_want = 0;

  always @(posedge core_clk) begin
    hub_out_ready <= hub_ready_want;
    tunnel_out_ready <= tunnel_ready_want;
  end

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // REGISTER RING
  logic [7:0] ring_tag = 0;
  longint ring_sent_cycle = 0;              // core cycle at which the last request entered ring_in

  task automatic ring_access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                             output bit error, output logic [31:0] rdata);
    logic [7:0] tag = ring_tag;
    ring_tag++;
    // Ring inputs change a nanosecond after the edge, away from the node's sampling.
    @(posedge ring_clk);
    #1;
    ring_in_valid = 1;
    ring_in_data = {write ? 2'd1 : 2'd0, 5'd1, 1'b0, tag, address, write ? wdata : 32'd0};
    ring_sent_cycle = cycle;
    @(posedge ring_clk);
    #1;
    ring_in_valid = 0;
    for (int i = 0; i < 100; i++) begin
      @(posedge ring_clk);
      if (ring_out_valid && ring_out_data[63:62] == 2'd2 && ring_out_data[61:57] == 5'd1 && ring_out_data[55:48] == tag) begin
        error = ring_out_data[56];
        rdata = ring_out_data[31:0];
        return;
      end
    end
    fail_run($sformatf("no ring response to the access of %h", address));
  endtask

  task automatic ring_write(input logic [15:0] address, input logic [31:0] value);
    bit error;
    logic [31:0] data;
    ring_access(1, address, value, error, data);
    if (error) fail_run($sformatf("ring write of %h to %h ended with error", value, address));
  endtask

  task automatic ring_read(input logic [15:0] address, output logic [31:0] value);
    bit error;
    ring_access(0, address, 0, error, value);
    if (error) fail_run($sformatf("ring read of %h ended with error", address));
  endtask

  // HUB DRIVER
  typedef struct {
    logic [127:0] data;
    logic [1:0]   kind;
    logic         sop;
    logic         eop;
    logic [3:0]   bytes;
  } beat_t;

  beat_t hub_stream[PATHS][$];
  int hub_current = -1;
  int hub_turn = 0;

  always @(posedge core_clk) begin
    if (hub_in_valid && hub_in_ready && hub_current >= 0) begin
      void'(hub_stream[hub_current].pop_front());
      hub_current = -1;
    end
    if (hub_current < 0) begin
      for (int k = 0; k < PATHS; k++) begin
        int e;
        e = (hub_turn + k) % PATHS;
        if (hub_stream[e].size() != 0) begin
          hub_current = e;
          hub_turn = e + 1;
          break;
        end
      end
      if (hub_current >= 0) begin
        hub_in_valid <= 1;
        hub_in_adapter <= 3'(hub_current);
        hub_in_data <= hub_stream[hub_current][0].data;
        hub_in_kind <= hub_stream[hub_current][0].kind;
        hub_in_sop <= hub_stream[hub_current][0].sop;
        hub_in_eop <= hub_stream[hub_current][0].eop;
        hub_in_bytes <= hub_stream[hub_current][0].bytes;
      end else begin
        hub_in_valid <= 0;
      end
    end
  end

  function automatic void hub_command(int e, logic [3:0] code, logic [3:0] argument);
    hub_stream[e].push_back('{{112'd0, command(code, argument)}, KIND_COMMAND, 1'b1, 1'b1, 4'd7});
  endfunction

  function automatic void hub_give_credits(int e);
    for (int t = 1; t <= 2; t++) for (int i = 0; i < 4; i++) hub_command(e, LCRD, 4'(t));
  endfunction

  // One header and its DPP toward engine e. A damaged header has one CRC-16 bit flipped.
  function automatic void hub_send(int e, packet p, int hseq, bit damaged = 0);
    logic [127:0] beat = header_beat(p.header, 4'(hseq));
    if (damaged) beat[96] = ~beat[96];
    hub_stream[e].push_back('{beat, KIND_HEADER, 1'b1, 1'b1, 4'd15});
    if (p.length == 0) return;
    foreach (p.beats[i]) hub_stream[e].push_back('{p.beats[i], KIND_DATA, i == 0, 1'b0, 4'd15});
    hub_stream[e].push_back('{{96'd0, p.crc_sent}, KIND_DATA, 1'b0, 1'b1, 4'd3});
  endfunction

  // Drops what the hub still had to send to engine e, except a beat already on hub_in.
  function automatic void hub_flush(int e);
    int keep = hub_current == e ? 1 : 0;
    while (hub_stream[e].size() > keep) void'(hub_stream[e].pop_back());
  endfunction

  // HUB MONITOR
  typedef struct {
    logic [127:0] data;
    logic [1:0]   kind;
  } seen_t;

  class received;
    logic [95:0]  header;
    int           hseq;
    logic [127:0] beats[$];
    logic [31:0]  crc;
  endclass

  seen_t   hub_seen[PATHS][$];              // every beat of each adapter since its restart
  logic [95:0] session_headers[PATHS][$];   // headers sent toward the hub in this session
  logic [95:0] old_headers[PATHS][$];       // and in earlier ones
  int      ack_seen[PATHS][$];              // LGOOD and LBAD as code * 16 + argument
  int      lcrd_seen[PATHS][3];
  int      block_credit[PATHS][3];          // header credits the block has given the hub
  received hub_received[PATHS][$];
  received hub_open[PATHS];
  int      hub_left[PATHS];
  bit      hub_skip_next = 0;               // the beat on hub_out belongs to a session ended meanwhile
  int      hub_skip_engine = -1;
  bit      hub_held = 0;
  logic [127:0] hub_held_data;
  logic [9:0]   hub_held_fields;

  function automatic string beat_name(seen_t s);
    case (s.kind)
      KIND_HEADER: return $sformatf("header HSEQ %0d (%h)", s.data[115:112], s.data[95:0]);
      KIND_DATA: return $sformatf("data beat %h", s.data);
      KIND_COMMAND: return $sformatf("command %0d argument %0d", s.data[7:4], s.data[3:0]);
      default: return "reserved beat";
    endcase
  endfunction

  function automatic void hub_restart(int e);
    foreach (session_headers[e][i]) old_headers[e].push_back(session_headers[e][i]);
    session_headers[e].delete();
    hub_seen[e].delete();
    ack_seen[e].delete();
    hub_received[e].delete();
    hub_open[e] = null;
    hub_left[e] = 0;
    for (int t = 0; t < 3; t++) begin
      lcrd_seen[e][t] = 0;
      block_credit[e][t] = 0;
    end
    hub_flush(e);
  endfunction

  function automatic void hub_finish(int e);
    received r = hub_open[e];
    hub_received[e].push_back(r);
    hub_open[e] = null;
    hub_command(e, LCRD, 4'(credit_type(r.header)));
  endfunction

  function automatic void hub_take(int e);
    logic [15:0] word = hub_out_data[15:0];
    hub_seen[e].push_back('{hub_out_data, hub_out_kind});
    case (hub_out_kind)
      KIND_COMMAND: begin
        if (!hub_out_sop || !hub_out_eop || hub_out_bytes != 4'd7 || hub_out_data[127:16] != 0)
          fail_run($sformatf("adapter %0d: command beat framing", e));
        if (word[15:11] != crc5(word[10:0]) || word[10:8] != 0)
          fail_run($sformatf("adapter %0d: command word %h", e, word));
        case (word[7:4])
          LGOOD, LBAD: ack_seen[e].push_back(int'(word[7:0]));
          LCRD: begin
            if (word[3:0] != 1 && word[3:0] != 2) fail_run($sformatf("adapter %0d: LCRD of type %0d", e, word[3:0]));
            lcrd_seen[e][word[3:0]]++;
            block_credit[e][word[3:0]]++;
          end
          LRTY: ;
          default: fail_run($sformatf("adapter %0d: command code %0d", e, word[7:4]));
        endcase
      end
      KIND_HEADER: begin
        received r = new();
        if (!hub_out_sop || !hub_out_eop || hub_out_bytes != 4'd15) fail_run($sformatf("adapter %0d: header beat framing", e));
        if (hub_out_data[111:96] != crc16(hub_out_data[95:0])) fail_run($sformatf("adapter %0d: header CRC-16", e));
        if (hub_out_data[127:123] != crc5(hub_out_data[122:112]) || hub_out_data[122:116] != 0)
          fail_run($sformatf("adapter %0d: link control word %h", e, hub_out_data[127:112]));
        foreach (old_headers[e][i])
          if (old_headers[e][i] == hub_out_data[95:0])
            fail_run($sformatf("adapter %0d: header HSEQ %0d of the old session after its restart", e, hub_out_data[115:112]));
        if (hub_open[e] != null) fail_run($sformatf("adapter %0d: header inside a DPP", e));
        r.header = hub_out_data[95:0];
        r.hseq = int'(hub_out_data[115:112]);
        hub_open[e] = r;
        hub_command(e, LGOOD, 4'(r.hseq));
        hub_left[e] = header_length(r.header) > 0 ? (header_length(r.header) + 15) / 16 + 1 : 0;
        if (hub_left[e] == 0) hub_finish(e);
      end
      KIND_DATA: begin
        if (hub_open[e] == null) fail_run($sformatf("adapter %0d: data beat %h with no header", e, hub_out_data));
        hub_left[e]--;
        if (hub_left[e] == 0) begin
          if (!hub_out_eop || hub_out_sop || hub_out_bytes != 4'd3 || hub_out_data[127:32] != 0)
            fail_run($sformatf("adapter %0d: CRC-32 beat framing", e));
          hub_open[e].crc = hub_out_data[31:0];
          hub_finish(e);
        end else begin
          if (hub_out_eop || hub_out_bytes != 4'd15 || hub_out_sop != (hub_open[e].beats.size() == 0))
            fail_run($sformatf("adapter %0d: payload beat %0d framing", e, hub_open[e].beats.size()));
          hub_open[e].beats.push_back(hub_out_data);
        end
      end
      default: fail_run($sformatf("adapter %0d: reserved beat kind on hub_out", e));
    endcase
  endfunction

  always @(posedge core_clk) begin
    if (in_reset) begin
      hub_held = 0;
    end else begin
      if (hub_held && (!hub_out_valid || hub_out_data != hub_held_data ||
                       {hub_out_adapter, hub_out_sop, hub_out_eop, hub_out_bytes} != hub_held_fields))
        fail_run("hub_out beat changed before its transfer");
      if (hub_out_valid && hub_out_ready) begin
        int e;
        bit skip;
        e = int'(hub_out_adapter);
        skip = hub_skip_next && e == hub_skip_engine;
        hub_skip_next = 0;
        if (e >= ENGINES) fail_run($sformatf("hub_out beat of adapter %0d", e));
        if (!skip) hub_take(e);
      end
      hub_held = hub_out_valid && !hub_out_ready;
      hub_held_data = hub_out_data;
      hub_held_fields = {hub_out_adapter, hub_out_sop, hub_out_eop, hub_out_bytes};
    end
  end

  // TRANSPORT LAYER
  int  transport_credit[PATHS];             // credits the block has given us
  int  credit_pulses[PATHS];                // tunnel_in_credit pulses since the path started
  int  give_credit[PATHS];                  // pulses still to send on tunnel_out_credit
  bit  tunnel_in_seen = 0;
  tlp  tunnel_stream[$];
  tlp  tunnel_sending;
  int  send_index;

  always @(posedge core_clk) begin
    logic [7:0] pulses;
    pulses = '0;
    if (!in_reset) begin
      for (int e = 0; e < PATHS; e++) begin
        if (tunnel_in_credit[e]) begin
          if (e >= ENGINES) fail_run($sformatf("tunnel_in_credit on path %0d", e));
          transport_credit[e]++;
          credit_pulses[e]++;
        end
      end
      if (!tunnel_in_seen && tunnel_in_ready) begin
        tunnel_in_seen = 1;
        for (int e = 0; e < ENGINES; e++) give_credit[e] += 64;
      end
      if (tunnel_in_seen) begin
        for (int e = 0; e < PATHS; e++) begin
          if (give_credit[e] > 0) begin
            pulses[e] = 1;
            give_credit[e]--;
          end
        end
      end

      if (tunnel_in_valid && tunnel_in_ready && tunnel_sending != null) begin
        send_index++;
        if (send_index == tunnel_sending.beats.size()) tunnel_sending = null;
      end
      if (!tunnel_in_valid || tunnel_in_ready) begin
        if (tunnel_sending == null && tunnel_stream.size() != 0
            && transport_credit[tunnel_stream[0].engine] >= tunnel_stream[0].credits) begin
          tunnel_sending = tunnel_stream.pop_front();
          transport_credit[tunnel_sending.engine] -= tunnel_sending.credits;
          send_index = 0;
        end
        if (tunnel_sending != null) begin
          tunnel_in_valid <= 1;
          tunnel_in_data <= tunnel_sending.beats[send_index];
          tunnel_in_sop <= send_index == 0;
          tunnel_in_eop <= send_index == tunnel_sending.beats.size() - 1;
          tunnel_in_bytes <= send_index == tunnel_sending.beats.size() - 1 ? tunnel_sending.last_bytes : 4'd15;
        end else begin
          tunnel_in_valid <= 0;
        end
      end
    end
    tunnel_out_credit <= pulses;
  end

  function automatic void tunnel_packet(int e, packet p);
    tlp list[$];
    session_headers[e].push_back(p.header);
    segment(p, 11'(16 + e), p.bad, list);
    foreach (list[i]) tunnel_stream.push_back(list[i]);
  endfunction

  // A path restarts with its engine: our credits and queued TLPs go, and
  // the block's own credits are counted afresh.
  function automatic void tunnel_stop(int e);
    tlp kept[$];
    foreach (tunnel_stream[i]) if (tunnel_stream[i].engine != e) kept.push_back(tunnel_stream[i]);
    tunnel_stream = kept;
    transport_credit[e] = 0;
    give_credit[e] = 0;
  endfunction

  function automatic void tunnel_start(int e);
    give_credit[e] += 64;
  endfunction

  // TUNNEL MONITOR
  tlp           forward_expect[PATHS][$];
  tlp           forward_dropped[PATHS][$];  // TLPs of a session ended by a disable
  bit           path_closed[PATHS];         // engine disabled, so no TLP of it may start
  bit           out_open = 0;
  int           out_engine = -1;
  logic [127:0] out_beats[$];
  int           out_length;
  bit           tunnel_held = 0;
  logic [127:0] tunnel_held_data;
  logic [5:0]   tunnel_held_fields;

  function automatic bit same_beats(ref logic [127:0] first[$], ref logic [127:0] second[$]);
    if (first.size() != second.size()) return 0;
    foreach (first[i]) if (first[i] != second[i]) return 0;
    return 1;
  endfunction

  function automatic int hop_engine(logic [31:0] head);
    int hop = int'(head[26:16]) - 16;
    return hop >= 0 && hop < ENGINES ? hop : -1;
  endfunction

  function automatic void expect_forward(int e, packet p);
    tlp list[$];
    segment(p, 11'(16 + e), 0, list);
    foreach (list[i]) forward_expect[e].push_back(list[i]);
  endfunction

  function automatic bit forward_done();
    for (int e = 0; e < PATHS; e++) if (forward_expect[e].size() != 0) return 0;
    return !out_open;
  endfunction

  function automatic void tunnel_finish();
    int e = out_engine;
    tlp want;
    logic [3:0] pdf = out_beats[0][31:28];
    int beats = pdf == PDF_HEADER ? 1 : 1 + (out_length + 15) / 16;
    logic [3:0] bytes = pdf == PDF_HEADER ? 4'd15 : 4'((out_length - 1) % 16);
    out_open = 0;
    if (out_beats.size() != beats) fail_run($sformatf("path %0d: eop on beat %0d of a %0d-beat TLP", e, out_beats.size() - 1, beats));
    if (tunnel_out_bytes != bytes) fail_run($sformatf("path %0d: bytes %0d on the eop beat, expected %0d", e, tunnel_out_bytes, bytes));
    foreach (forward_dropped[e][i])
      if (same_beats(forward_dropped[e][i].beats, out_beats))
        fail_run($sformatf("path %0d: TLP %h of the old session left after the disable", e, out_beats[0][31:0]));
    if (forward_expect[e].size() == 0) fail_run($sformatf("path %0d: TLP %h not expected", e, out_beats[0][31:0]));
    want = forward_expect[e].pop_front();
    if (want.beats.size() != out_beats.size()) fail_run($sformatf("path %0d: TLP of %0d beats, expected %0d", e, out_beats.size(), want.beats.size()));
    foreach (want.beats[i])
      if (want.beats[i] != out_beats[i])
        fail_run($sformatf("path %0d: TLP beat %0d is %h, expected %h", e, i, out_beats[i], want.beats[i]));
    if (!path_closed[e]) give_credit[e] += want.credits;
  endfunction

  function automatic void tunnel_take();
    logic [31:0] head = tunnel_out_data[31:0];
    if (tunnel_out_sop) begin
      if (out_open) fail_run($sformatf("path %0d: sop inside a TLP", out_engine));
      if (head[7:0] != hec8(head[31:8])) fail_run($sformatf("tunnel_out TLP header %h has a bad HEC", head));
      if (head[27] || head[31:28] < PDF_HEADER || head[31:28] > PDF_LAST_BAD) fail_run($sformatf("tunnel_out TLP header %h", head));
      if (hop_engine(head) < 0) fail_run($sformatf("tunnel_out TLP with HopID %0d", head[26:16]));
      if (head[31:28] == PDF_HEADER && head[15:8] != 8'd12) fail_run($sformatf("header TLP of length %0d", head[15:8]));
      out_open = 1;
      out_engine = hop_engine(head);
      out_length = head[15:8] == 0 ? 256 : int'(head[15:8]);
      out_beats.delete();
    end else if (!out_open) begin
      fail_run("tunnel_out beat outside a TLP");
    end
    out_beats.push_back(tunnel_out_data);
    if (tunnel_out_eop) tunnel_finish();
    else if (out_beats.size() >= 17 || out_beats[0][31:28] == PDF_HEADER)
      fail_run($sformatf("path %0d: no eop on beat %0d of a TLP of length %0d", out_engine, out_beats.size() - 1, out_length));
  endfunction

  always @(posedge core_clk) begin
    if (in_reset) begin
      tunnel_held = 0;
      out_open = 0;
    end else begin
      if (tunnel_held && (!tunnel_out_valid || tunnel_out_data != tunnel_held_data ||
                          {tunnel_out_sop, tunnel_out_eop, tunnel_out_bytes} != tunnel_held_fields))
        fail_run("tunnel_out beat changed before its transfer");
      if (tunnel_out_valid && !tunnel_held && tunnel_out_sop) begin
        int e;
        e = hop_engine(tunnel_out_data[31:0]);
        if (e >= 0 && path_closed[e]) fail_run($sformatf("path %0d: TLP %h started after its engine was disabled", e, tunnel_out_data[31:0]));
      end
      if (tunnel_out_valid && tunnel_out_ready) tunnel_take();
      tunnel_held = tunnel_out_valid && !tunnel_out_ready;
      tunnel_held_data = tunnel_out_data;
      tunnel_held_fields = {tunnel_out_sop, tunnel_out_eop, tunnel_out_bytes};
    end
  end

  // RESETS AND ENGINE ENABLE
  task automatic clear_models();
    hub_current = -1;
    hub_skip_next = 0;
    tunnel_stream.delete();
    tunnel_sending = null;
    tunnel_in_seen = 0;
    out_open = 0;
    for (int e = 0; e < PATHS; e++) begin
      hub_stream[e].delete();
      hub_restart(e);
      forward_expect[e].delete();
      forward_dropped[e].delete();
      session_headers[e].delete();
      old_headers[e].delete();
      path_closed[e] = 0;
      transport_credit[e] = 0;
      credit_pulses[e] = 0;
      give_credit[e] = 0;
    end
  endtask

  // The hub and the transport layer reset with the block. Each side's
  // initial credits follow once the ports have opened.
  task automatic core_reset(bit hub_ready, bit tunnel_ready, bit ring_too = 0);
    #(period_ns * 0.3);
    in_reset = 1;
    core_rst_n = 0;
    if (ring_too) ring_rst_n = 0;
    hub_in_valid = 0;
    tunnel_in_valid = 0;
    hub_out_ready = 0;
    tunnel_out_ready = 0;
    hub_ready_want = 0;
    tunnel_ready_want = 0;
    clear_models();
    #(ring_too ? 60.0 : 40.0);
    ring_rst_n = 1;
    core_rst_n = 1;
    hub_out_ready = hub_ready;
    tunnel_out_ready = tunnel_ready;
    hub_ready_want = hub_ready;
    tunnel_ready_want = tunnel_ready;
    for (int i = 0; i < 20 && !hub_in_ready; i++) @(posedge core_clk);
    if (!hub_in_ready) fail_run("hub_in_ready did not rise after reset");
    in_reset = 0;
    for (int e = 0; e < USED; e++) hub_give_credits(e);
  endtask

  task automatic wait_home(int timeout = 1000);
    for (int i = 0; i < timeout; i++) begin
      bit home = 1;
      @(posedge core_clk);
      for (int e = 0; e < USED; e++)
        if (lcrd_seen[e][1] < 4 || lcrd_seen[e][2] < 4 || transport_credit[e] < 64) home = 0;
      if (home) return;
    end
    for (int e = 0; e < USED; e++)
      $display("engine %0d: LCRD %0d %0d, path credits %0d", e, lcrd_seen[e][1], lcrd_seen[e][2], transport_credit[e]);
    fail_run("initial credits did not arrive");
  endtask

  // Disable engine e. The hub restarts its link at the write, and a beat of
  // the old session that waits on hub_out is taken as such.
  task automatic disable_engine(int e);
    ring_write(REG_ENABLE, ALL_ENABLED & ~(32'd1 << e));
    hub_skip_next = hub_out_valid && int'(hub_out_adapter) == e;
    hub_skip_engine = e;
    hub_restart(e);
    tunnel_stop(e);
    close_path(e);
  endtask

  // A TLP of the engine already on tunnel_out is finished whole, every later one is dropped.
  function automatic void close_path(int e);
    bit started = out_open && out_engine == e
                  || tunnel_out_valid && tunnel_out_sop && hop_engine(tunnel_out_data[31:0]) == e;
    path_closed[e] = 1;
    while (forward_expect[e].size() > (started ? 1 : 0)) forward_dropped[e].push_back(forward_expect[e].pop_back());
  endfunction

  task automatic enable_engine(int e);
    credit_pulses[e] = 0;
    path_closed[e] = 0;
    ring_write(REG_ENABLE, ALL_ENABLED);
    hub_give_credits(e);
    tunnel_start(e);
  endtask

  task automatic wait_forward(string what, int timeout = 3000);
    for (int i = 0; i < timeout && !forward_done(); i++) @(posedge core_clk);
    if (!forward_done())
      for (int e = 0; e < PATHS; e++)
        if (forward_expect[e].size() != 0) fail_run($sformatf("%s: path %0d still awaits %0d TLPs", what, e, forward_expect[e].size()));
  endtask

  // Only the new session's LCRDs may show for adapter e, four of each type.
  task automatic check_restart_credits(int e, string what);
    foreach (hub_seen[e][i])
      if (hub_seen[e][i].kind != KIND_COMMAND || hub_seen[e][i].data[7:4] != LCRD)
        fail_run($sformatf("%s: adapter %0d sent %s after its restart", what, e, beat_name(hub_seen[e][i])));
    if (lcrd_seen[e][1] != 4 || lcrd_seen[e][2] != 4)
      fail_run($sformatf("%s: adapter %0d sent %0d LCRD of type 1 and %0d of type 2 after its restart",
                         what, e, lcrd_seen[e][1], lcrd_seen[e][2]));
  endtask

  // ENGINE DISABLE, HUB SIDE
  // Every engine's initial LCRDs wait on hub_out while engine e is disabled
  // and enabled again. Its four new type-1 credits then carry maximum packets
  // that wait together in its receive buffer.
  task automatic test_disable_hub();
    int offsets[6] = '{5, 12, 19, 26, 33, 40};
    int targets[6] = '{1, 2, 0, 2, 1, 3};
    watchdog = 40000;
    foreach (offsets[n]) begin
      int e = targets[n];
      packet sent[$];
      core_reset(0, 0, n == 0);
      wait_cycles(offsets[n]);
      disable_engine(e);
      wait_cycles(50);
      enable_engine(e);
      @(posedge core_clk);
      hub_ready_want = 1;
      wait_cycles(300);
      check_restart_credits(e, $sformatf("offset %0d", offsets[n]));

      for (int i = 0; i < block_credit[e][1]; i++) begin
        packet p = make_packet(e, TYPE_DP, 1024);
        hub_send(e, p, i);
        expect_forward(e, p);
        sent.push_back(p);
      end
      block_credit[e][1] = 0;
      for (int i = 0; i < 1000 && ack_seen[e].size() < sent.size(); i++) @(posedge core_clk);
      foreach (sent[i])
        if (i >= ack_seen[e].size() || ack_seen[e][i] != 16 * LGOOD + i)
          fail_run($sformatf("offset %0d: adapter %0d answer %0d missing or not LGOOD %0d", offsets[n], e, i, i));
      @(posedge core_clk);
      tunnel_ready_want = 1;
      wait_forward($sformatf("offset %0d", offsets[n]));
      $display("offset %0d: engine %0d restarted with 4 + 4 LCRDs, %0d packets of 1,024 bytes forwarded", offsets[n], e, sent.size());
    end
  endtask

  // ENGINE DISABLE, OLD HEADER
  // Engine e has packets toward the hub and answers to the hub's headers
  // waiting behind hub_out_ready when it is disabled.
  task automatic test_disable_old_header();
    int delays[6] = '{50, 75, 100, 125, 150, 60};
    int gaps[6] = '{0, 10, 30, 20, 5, 15};
    int targets[6] = '{1, 2, 0, 3, 4, 2};
    watchdog = 40000;
    foreach (delays[n]) begin
      int e = targets[n];
      packet fresh = make_packet(e, TYPE_TP, 0);
      core_reset(1, 1, n == 0);
      wait_home();
      @(posedge core_clk);
      hub_ready_want = 0;
      tunnel_packet(e, make_packet(e, TYPE_DP, 200));
      tunnel_packet(e, make_packet(e, TYPE_TP, 0));
      tunnel_packet(e, make_packet(e, TYPE_TP, 0));
      for (int i = 0; i < 2; i++) begin
        packet p = make_packet(e, TYPE_TP, 0);
        hub_send(e, p, i);
        expect_forward(e, p);
      end
      wait_cycles(delays[n]);
      disable_engine(e);
      wait_cycles(50);
      enable_engine(e);
      wait_cycles(gaps[n]);
      @(posedge core_clk);
      hub_ready_want = 1;

      for (int i = 0; i < 500 && credit_pulses[e] < 64; i++) @(posedge core_clk);
      tunnel_packet(e, fresh);
      wait_cycles(400);
      foreach (hub_seen[e][i]) begin
        seen_t s = hub_seen[e][i];
        if (s.kind == KIND_COMMAND && s.data[7:4] == LCRD) continue;
        if (s.kind == KIND_HEADER && s.data[95:0] == fresh.header && s.data[115:112] == 0) continue;
        fail_run($sformatf("delay %0d: adapter %0d sent %s after its restart", delays[n], e, beat_name(s)));
      end
      if (lcrd_seen[e][1] != 4 || lcrd_seen[e][2] != 4)
        fail_run($sformatf("delay %0d: adapter %0d sent %0d LCRD of type 1 and %0d of type 2 after its restart",
                           delays[n], e, lcrd_seen[e][1], lcrd_seen[e][2]));
      if (hub_received[e].size() != 1) fail_run($sformatf("delay %0d: adapter %0d sent %0d headers of the new session", delays[n], e, hub_received[e].size()));
      if (credit_pulses[e] != 65) fail_run($sformatf("delay %0d: path %0d got %0d credits after its restart, expected 64 and 1", delays[n], e, credit_pulses[e]));
      $display("delay %0d: engine %0d restarted, its first header is the new session's", delays[n], e);
    end
  endtask

  // ENGINE DISABLE, TUNNEL SIDE
  // Header TLPs of every engine are granted while tunnel_out_ready is low.
  task automatic test_disable_tunnel();
    int targets[5] = '{1, 2, 3, 4, 2};
    watchdog = 40000;
    foreach (targets[n]) begin
      int e = targets[n];
      packet fresh = make_packet(e, TYPE_DP, 32);
      core_reset(1, 0, n == 0);
      for (int i = 0; i < 300 && (lcrd_seen[USED - 1][1] < 4 || give_credit[USED - 1] != 0); i++) @(posedge core_clk);
      for (int x = 0; x < USED; x++) begin
        packet p = make_packet(x, TYPE_DP, 32);
        hub_send(x, p, 0);
        expect_forward(x, p);
        block_credit[x][1]--;
      end
      wait_cycles(60);
      disable_engine(e);
      wait_cycles(50);
      enable_engine(e);
      @(posedge core_clk);
      tunnel_ready_want = 1;
      wait_forward($sformatf("engine %0d disabled", e));

      for (int i = 0; i < 500 && block_credit[e][1] == 0; i++) @(posedge core_clk);
      hub_send(e, fresh, 0);
      expect_forward(e, fresh);
      wait_forward($sformatf("engine %0d enabled again", e));
      wait_cycles(100);
      if (credit_pulses[e] != 64) fail_run($sformatf("path %0d got %0d credits after its restart, expected 64", e, credit_pulses[e]));
      $display("engine %0d: old header TLP dropped, %0d TLPs of the other engines intact", e, 2 * (USED - 1));
    end
  endtask

  // ENGINE DISABLE DURING READ-OUT
  // Engine 0 streams maximum packets while engine 1 is disabled at a sweep of
  // points against its two packets of 300 bytes.
  bit streaming = 0;
  int stream_seq = 0;

  task automatic stream_engine_0();
    while (streaming) begin
      @(posedge core_clk);
      if (block_credit[0][1] > 0 && hub_stream[0].size() < 70) begin
        packet p = make_packet(0, TYPE_DP, 1024);
        hub_send(0, p, stream_seq % 16);
        expect_forward(0, p);
        stream_seq++;
        block_credit[0][1]--;
      end
    end
  endtask

  task automatic test_disable_readout();
    int offsets[$];
    int write_cycles = int'(ENABLE_WRITE_NS / period_ns);
    for (int k = 0; k < 40; k++) offsets.push_back(k);
    for (int k = 44; k <= 120; k += 4) offsets.push_back(k);
    watchdog = 60000;
    core_reset(1, 1, 1);
    wait_home();
    streaming = 1;
    fork
      stream_engine_0();
    join_none
    wait_cycles(120);

    foreach (offsets[n]) begin
      int lead = write_cycles - offsets[n];
      packet first = make_packet(1, TYPE_DP, 300);
      packet second = make_packet(1, TYPE_DP, 300);
      for (int i = 0; i < 1000 && (block_credit[1][1] < 2 || transport_credit[1] < 64 || give_credit[1] != 0); i++)
        @(posedge core_clk);
      if (block_credit[1][1] < 2) fail_run($sformatf("offset %0d: engine 1 gave no type-1 credits", offsets[n]));
      block_credit[1][1] -= 2;
      ring_sent_cycle = 0;
      fork
        begin
          if (lead < 0) wait_cycles(-lead);
          disable_engine(1);
        end
        begin
          if (lead > 0) begin
            wait (ring_sent_cycle != 0);
            wait_cycles(lead);
          end
          hub_send(1, first, 0);
          hub_send(1, second, 1);
          expect_forward(1, first);
          expect_forward(1, second);
        end
      join
      for (int i = 0; i < 100 && out_open && out_engine == 1; i++) @(posedge core_clk);
      if (forward_expect[1].size() != 0)
        fail_run($sformatf("offset %0d: engine 1 TLP started before the disable did not finish", offsets[n]));
      wait_cycles(30);
      enable_engine(1);
    end

    streaming = 0;
    wait_forward("engine 0 stream", 5000);
    foreach (ack_seen[0][i])
      if (ack_seen[0][i] != 16 * LGOOD + i % 16) fail_run($sformatf("adapter 0: answer %0d is %h, expected LGOOD %0d", i, ack_seen[0][i], i % 16));
    $display("engine 1 disabled at %0d points, engine 0 forwarded %0d packets", offsets.size(), stream_seq);
  endtask

  // BAD HEC ON TUNNEL_IN
  function automatic tlp damaged_header(int e, int flip);
    tlp t = new();
    packet p = make_packet(e, TYPE_TP, 0);
    logic [31:0] head = tlp_head(PDF_HEADER, 11'(16 + e), 8'd12);
    head[flip % 8] = ~head[flip % 8];
    t.engine = e;
    t.beats.push_back({p.header, head});
    t.last_bytes = 4'd15;
    t.credits = 1;
    t.is_header = 1;
    return t;
  endfunction

  task automatic wait_path_home(int e, string what, int timeout = 3000);
    for (int i = 0; i < timeout && (transport_credit[e] < 64 || tunnel_stream.size() != 0 || tunnel_sending != null); i++)
      @(posedge core_clk);
    if (tunnel_stream.size() != 0 || tunnel_sending != null)
      fail_run($sformatf("%s: %0d TLPs of path %0d still wait for credits, %0d credits held", what, tunnel_stream.size(), e, transport_credit[e]));
    if (transport_credit[e] != 64) fail_run($sformatf("%s: path %0d holds %0d credits, expected 64", what, e, transport_credit[e]));
  endtask

  task automatic check_received(int e, received r, packet p, int hseq, string what);
    if (r.header != p.header || r.hseq != hseq)
      fail_run($sformatf("%s: adapter %0d header %h HSEQ %0d, expected %h HSEQ %0d", what, e, r.header, r.hseq, p.header, hseq));
    if (r.beats.size() != p.beats.size()) fail_run($sformatf("%s: adapter %0d DPP of %0d beats, expected %0d", what, e, r.beats.size(), p.beats.size()));
  endtask

  task automatic test_bad_hec_headers();
    int e = 3;
    packet p = make_packet(e, TYPE_DP, 1024);
    logic [31:0] drops;
    watchdog = 20000;
    core_reset(1, 1, 1);
    wait_home();
    for (int i = 0; i < 70; i++) tunnel_stream.push_back(damaged_header(e, i));
    wait_path_home(e, "70 header TLPs with a bad HEC");
    ring_read(REG_TUNNEL_DROPS, drops);
    if (drops != 70) fail_run($sformatf("TUNNEL_DROPS %0d after 70 header TLPs with a bad HEC", drops));
    tunnel_packet(e, p);
    for (int i = 0; i < 2000 && hub_received[e].size() == 0; i++) @(posedge core_clk);
    if (hub_received[e].size() != 1) fail_run($sformatf("adapter %0d: %0d packets on hub_out, expected 1", e, hub_received[e].size()));
    check_received(e, hub_received[e][0], p, 0, "packet after the bad HECs");
    foreach (p.beats[i])
      if (hub_received[e][0].beats[i] != p.beats[i]) fail_run($sformatf("adapter %0d: payload beat %0d differs", e, i));
    if (hub_received[e][0].crc != p.crc_sent) fail_run($sformatf("adapter %0d: CRC-32 %h, expected %h", e, hub_received[e][0].crc, p.crc_sent));
    wait_path_home(e, "packet after the bad HECs");
    if (credit_pulses[e] != 64 + 70 + 17) fail_run($sformatf("path %0d: %0d credits returned, expected 64 + 70 + 17", e, credit_pulses[e]));
    $display("path %0d: 70 header TLPs dropped with their credits returned, TUNNEL_DROPS %0d", e, drops);
  endtask

  // One data TLP of a maximum packet is lost in each round, then three TP
  // headers follow on the same path.
  task automatic test_bad_hec_data();
    int e = 2;
    int hseq = 0;
    logic [31:0] drops;
    watchdog = 30000;
    core_reset(1, 1, 1);
    wait_home();
    for (int lost = 0; lost < 4; lost++) begin
      string what = $sformatf("data TLP %0d lost", lost);
      packet p = make_packet(e, TYPE_DP, 1024);
      packet headers[3];
      tlp list[$];
      int pulses = credit_pulses[e];
      logic [31:0] crc = 32'hFFFF_FFFF;
      hub_received[e].delete();
      segment(p, 11'(16 + e), 0, list);
      list[1 + lost].beats[0][2 * lost] = ~list[1 + lost].beats[0][2 * lost];
      foreach (list[i]) tunnel_stream.push_back(list[i]);
      foreach (headers[i]) begin
        headers[i] = make_packet(e, TYPE_TP, 0);
        tunnel_packet(e, headers[i]);
      end
      for (int i = 0; i < 3000 && hub_received[e].size() < 4; i++) @(posedge core_clk);
      if (hub_received[e].size() != 4) fail_run($sformatf("%s: %0d packets of 4 on hub_out", what, hub_received[e].size()));
      check_received(e, hub_received[e][0], p, hseq, what);
      foreach (p.beats[i]) begin
        if (i / 16 != lost && hub_received[e][0].beats[i] != p.beats[i])
          fail_run($sformatf("%s: payload beat %0d differs", what, i));
        crc = u3a_tb_pkg::crc32_step(crc, hub_received[e][0].beats[i]);
      end
      if (hub_received[e][0].crc == ~crc) fail_run($sformatf("%s: CRC-32 beat matches the payload sent", what));
      foreach (headers[i]) check_received(e, hub_received[e][1 + i], headers[i], (hseq + 1 + i) % 16, what);
      hseq = (hseq + 4) % 16;
      wait_path_home(e, what);
      if (credit_pulses[e] - pulses != 20) fail_run($sformatf("%s: path %0d got %0d credits back, expected 20", what, e, credit_pulses[e] - pulses));
      $display("%s: packet ended with a bad CRC-32, 20 credits back", what);
    end
    ring_read(REG_TUNNEL_DROPS, drops);
    if (drops != 4) fail_run($sformatf("TUNNEL_DROPS %0d after 4 lost data TLPs", drops));
  endtask

  // BAD HEC ON EVERY ENGINE
  // The damage moves between the header fields, because a lost TLP must be
  // judged by its HopID and its beats alone.
  function automatic void damage(tlp t, int position);
    t.beats[0][position] = ~t.beats[0][position];
  endfunction

  // Queues the TLPs of a list on their path and gives their cost.
  function automatic int queue_tlps(ref tlp list[$]);
    int credits = 0;
    foreach (list[i]) begin
      tunnel_stream.push_back(list[i]);
      credits += list[i].credits;
    end
    return credits;
  endfunction

  task automatic check_whole(int e, received r, packet p, int hseq, string what);
    check_received(e, r, p, hseq, what);
    foreach (p.beats[i])
      if (r.beats[i] != p.beats[i]) fail_run($sformatf("%s: adapter %0d payload beat %0d differs", what, e, i));
    if (p.length > 0 && r.crc != p.crc_sent)
      fail_run($sformatf("%s: adapter %0d CRC-32 %h, expected %h", what, e, r.crc, p.crc_sent));
  endtask

  // The beats of the lost TLP are undefined, and the CRC-32 beat is the
  // inverse of the good one for the beats that left.
  task automatic check_damaged(int e, received r, packet p, int hseq, int lost, string what);
    logic [31:0] state = 32'hFFFF_FFFF;
    check_received(e, r, p, hseq, what);
    foreach (p.beats[i]) begin
      if (i / 16 != lost && r.beats[i] != p.beats[i]) fail_run($sformatf("%s: adapter %0d payload beat %0d differs", what, e, i));
      state = u3a_tb_pkg::crc32_step(state, r.beats[i]);
    end
    if (r.crc != state) fail_run($sformatf("%s: adapter %0d CRC-32 %h, expected the inverted %h", what, e, r.crc, state));
  endtask

  task automatic settle_path(int e, int pulses, int credits, string what);
    wait_path_home(e, what);
    wait_cycles(40);
    if (transport_credit[e] != 64 || credit_pulses[e] - pulses != credits)
      fail_run($sformatf("%s: path %0d got %0d credits back, expected %0d, and holds %0d",
                         what, e, credit_pulses[e] - pulses, credits, transport_credit[e]));
  endtask

  task automatic wait_received(int e, int count, string what);
    for (int i = 0; i < 3000 && hub_received[e].size() < count; i++) @(posedge core_clk);
    wait_cycles(20);
    if (hub_received[e].size() != count || hub_open[e] != null)
      fail_run($sformatf("%s: adapter %0d sent %0d packets, expected %0d", what, e, hub_received[e].size(), count));
  endtask

  // Each engine takes two lost header TLPs, a maximum packet that loses each
  // of its data TLPs in turn with a TP header behind it, two packets of 300
  // bytes with a lost header TLP, and a whole maximum packet last. The first
  // packet of 300 bytes loses its data TLPs too, outside any open packet, and
  // the second leaves them as orphans.
  task automatic test_bad_hec_engines();
    int in_packet[4] = '{28, 30, 12, 28};   // PDF 2 to 3, PDF 2 to 6, length, PDF 3 to 2
    int lost_total = 0;
    logic [31:0] drops;
    watchdog = 60000;
    core_reset(1, 1, 1);
    wait_home();
    for (int e = 0; e < USED; e++) begin
      string what = $sformatf("engine %0d", e);
      packet damaged[4];
      packet behind[4];
      packet last = make_packet(e, TYPE_DP, 1024);
      int pulses = credit_pulses[e];
      int credits = 0;

      // lost header TLPs
      for (int n = 0; n < 2; n++) begin
        tlp list[$];
        segment(make_packet(e, TYPE_TP, 0), 11'(16 + e), 0, list);
        damage(list[0], n == 0 ? 5 : 29);
        credits += queue_tlps(list);
      end

      // lost data TLP in an open packet
      foreach (damaged[k]) begin
        tlp list[$];
        damaged[k] = make_packet(e, TYPE_DP, 1024);
        behind[k] = make_packet(e, TYPE_TP, 0);
        segment(damaged[k], 11'(16 + e), 0, list);
        damage(list[1 + k], in_packet[k]);
        credits += queue_tlps(list);
        list.delete();
        segment(behind[k], 11'(16 + e), 0, list);
        credits += queue_tlps(list);
      end

      // lost data TLPs outside a packet, then orphans
      for (int n = 0; n < 2; n++) begin
        tlp list[$];
        segment(make_packet(e, TYPE_DP, 300), 11'(16 + e), 0, list);
        damage(list[0], n == 0 ? 3 : 27);
        if (n == 0) begin
          damage(list[1], 28);                // PDF 2 to 3
          damage(list[2], 13);                // length 44 to 12
        end
        credits += queue_tlps(list);
      end

      begin
        tlp list[$];
        segment(last, 11'(16 + e), 0, list);
        credits += queue_tlps(list);
      end
      lost_total += 10;

      wait_received(e, 9, what);
      foreach (damaged[k]) begin
        string round = $sformatf("%s, data TLP %0d lost", what, k);
        check_damaged(e, hub_received[e][2 * k], damaged[k], 2 * k, k, round);
        check_whole(e, hub_received[e][2 * k + 1], behind[k], 2 * k + 1, round);
      end
      check_whole(e, hub_received[e][8], last, 8, $sformatf("%s, packet after the lost TLPs", what));
      settle_path(e, pulses, credits, what);
      ring_read(REG_TUNNEL_DROPS, drops);
      if (drops != lost_total) fail_run($sformatf("%s: TUNNEL_DROPS %0d, expected %0d", what, drops, lost_total));
      $display("%s: 10 lost TLPs, 4 damaged packets and 5 whole ones on hub_out, %0d credits back", what, credits);
    end
  endtask

  // EMPTY DP HEADERS AND ORPHAN DATA
  // A DP header TLP of length 0 opens no packet. The data TLPs that follow it
  // lost their header TLP before the engine, to an unknown HopID and to an
  // oversize length, so nothing of theirs may end a packet opened by mistake.
  localparam logic [10:0] UNKNOWN_HOPID = 11'd7;   // no engine's ingress HopID

  task automatic test_orphan_data();
    int lengths[2] = '{1024, 1100};
    logic [31:0] drops;
    watchdog = 40000;
    core_reset(1, 1, 1);
    wait_home();
    for (int e = 0; e < USED; e++) begin
      string what = $sformatf("engine %0d", e);
      packet empty[2];
      packet later[3];
      int pulses = credit_pulses[e];
      int credits = 0;

      // empty headers and orphans
      foreach (empty[n]) begin
        tlp list[$];
        empty[n] = make_packet(e, TYPE_DP, 0);
        segment(empty[n], 11'(16 + e), 0, list);
        credits += queue_tlps(list);
        list.delete();
        segment(make_packet(e, TYPE_DP, lengths[n]), 11'(16 + e), 0, list);
        if (n == 0) begin
          list[0].beats[0][31:0] = tlp_head(PDF_HEADER, UNKNOWN_HOPID, 8'd12);
          list[0].credits = 0;
        end
        credits += queue_tlps(list);
      end
      settle_path(e, pulses, credits, $sformatf("%s, orphan data", what));
      wait_received(e, 2, what);
      foreach (empty[n]) check_whole(e, hub_received[e][n], empty[n], n, what);

      // later packets
      pulses = credit_pulses[e];
      credits = 0;
      later[0] = make_packet(e, TYPE_DP, 1024);
      later[1] = make_packet(e, TYPE_TP, 0);
      later[2] = make_packet(e, TYPE_DP, 100);
      foreach (later[n]) begin
        tlp list[$];
        segment(later[n], 11'(16 + e), 0, list);
        credits += queue_tlps(list);
      end
      wait_received(e, 5, what);
      foreach (later[n]) check_whole(e, hub_received[e][2 + n], later[n], 2 + n, $sformatf("%s, packet after the orphans", what));
      settle_path(e, pulses, credits, $sformatf("%s, later packets", what));
      $display("%s: empty DP headers sent alone, orphan data dropped with its credits", what);
    end
    ring_read(REG_TUNNEL_DROPS, drops);
    if (drops != 2 * USED) fail_run($sformatf("TUNNEL_DROPS %0d, expected %0d", drops, 2 * USED));
  endtask

  // ONE-BIT CORRECTION AND TLPS IN DOUBT
  // Each single-bit error of the 32 header bits has a syndrome of its own, so
  // the block puts the bit back and charges the lost TLP to its true path. A
  // TLP with two bits in error is in doubt and is charged to no path. Every
  // step below counts the credits of each path exactly.
  bit    credit_cap_on = 0;
  string step = "";
  int    step_pulses[PATHS];               // credit pulses of each path when the step began
  int    step_back[PATHS];                 // credits each path must get back in the step
  int    credits_lost[PATHS];              // credits the far side lost to TLPs in doubt
  int    drops_expected = 0;

  always @(posedge core_clk)
    if (credit_cap_on)
      for (int e = 0; e < PATHS; e++)
        if (transport_credit[e] > 64)
          fail_run($sformatf("%s: path %0d holds %0d credits on a buffer of 64 units", step, e, transport_credit[e]));

  task automatic start_correction_run(longint limit);
    watchdog = limit;
    credit_cap_on = 0;
    core_reset(1, 1, 1);
    wait_home();
    foreach (credits_lost[e]) credits_lost[e] = 0;
    drops_expected = 0;
    credit_cap_on = 1;
  endtask

  function automatic void begin_step(string what);
    step = what;
    for (int e = 0; e < PATHS; e++) begin
      step_pulses[e] = credit_pulses[e];
      step_back[e] = 0;
    end
  endfunction

  function automatic void queue_step(ref tlp list[$]);
    foreach (list[i]) begin
      tunnel_stream.push_back(list[i]);
      step_back[list[i].engine] += list[i].credits;
    end
  endfunction

  function automatic void lose_credits(int e, int credits);
    step_back[e] -= credits;
    credits_lost[e] += credits;
  endfunction

  function automatic int path_holding(int e);
    return e < ENGINES ? 64 - credits_lost[e] : 0;
  endfunction

  function automatic bit paths_settled();
    if (tunnel_stream.size() != 0 || tunnel_sending != null) return 0;
    for (int e = 0; e < PATHS; e++) if (transport_credit[e] < path_holding(e)) return 0;
    return 1;
  endfunction

  task automatic end_step();
    for (int i = 0; i < 4000 && !paths_settled(); i++) @(posedge core_clk);
    wait_cycles(40);
    for (int e = 0; e < PATHS; e++) begin
      if (credit_pulses[e] - step_pulses[e] != step_back[e])
        fail_run($sformatf("%s: path %0d got %0d credits back, expected %0d", step, e, credit_pulses[e] - step_pulses[e], step_back[e]));
      if (transport_credit[e] != path_holding(e))
        fail_run($sformatf("%s: path %0d holds %0d credits, expected %0d", step, e, transport_credit[e], path_holding(e)));
    end
  endtask

  task automatic check_drops();
    logic [31:0] drops;
    ring_read(REG_TUNNEL_DROPS, drops);
    if (drops != drops_expected) fail_run($sformatf("%s: TUNNEL_DROPS %0d, expected %0d", step, drops, drops_expected));
  endtask

  // The TLPs behind the lost one land in its units, so only the beats before
  // it are known. The CRC-32 beat is the inverse of the good one for the beats
  // that left.
  task automatic check_doubt(int e, received r, packet p, int hseq, int lost, string what);
    logic [31:0] state = 32'hFFFF_FFFF;
    check_received(e, r, p, hseq, what);
    foreach (p.beats[i]) begin
      if (i < 16 * lost && r.beats[i] != p.beats[i]) fail_run($sformatf("%s: adapter %0d payload beat %0d differs", what, e, i));
      state = u3a_tb_pkg::crc32_step(state, r.beats[i]);
    end
    if (r.crc != state) fail_run($sformatf("%s: adapter %0d CRC-32 %h, expected the inverted %h", what, e, r.crc, state));
  endtask

  // Queues TLPs of two lists in turn, so that both packets are open together.
  function automatic void queue_mixed(ref tlp first[$], ref tlp second[$], input int lead);
    tlp list[$];
    for (int i = 0; i < lead && i < first.size(); i++) list.push_back(first[i]);
    foreach (second[i]) list.push_back(second[i]);
    for (int i = lead; i < first.size(); i++) list.push_back(first[i]);
    queue_step(list);
  endfunction

  // HEADER TLPS WITH ONE BIT IN ERROR
  // A header TLP of path 1 has each of its 32 header bits flipped in turn. The
  // HopID bits name engines 0 and 3, engine 5 at eight engines, and no engine
  // otherwise. Pairs of engines whose HopIDs differ in one bit then swap a
  // header TLP and a data TLP outside a packet. Engine 4 is disabled last, so
  // that its credits come from the corrected length.
  task automatic test_hopid_credit();
    int pairs[5][2] = '{'{0, 1}, '{0, 2}, '{0, 4}, '{1, 3}, '{2, 3}};
    start_correction_run(20000);

    // every header bit
    for (int b = 0; b < 32; b++) begin
      tlp list[$];
      segment(make_packet(1, TYPE_TP, 0), 11'd17, 0, list);
      damage(list[0], b);
      if (b >= 16 && b <= 26) begin_step($sformatf("path 1 header TLP read as HopID %0d", 17 ^ (1 << (b - 16))));
      else begin_step($sformatf("path 1 header TLP with header bit %0d flipped", b));
      queue_step(list);
      end_step();
      drops_expected++;
    end
    check_drops();

    // engines one bit apart
    foreach (pairs[n]) begin
      for (int side = 0; side < 2; side++) begin
        int e = pairs[n][side];
        int other = pairs[n][1 - side];
        int b = $clog2((16 + e) ^ (16 + other));
        tlp list[$];
        segment(make_packet(e, TYPE_DP, 256), 11'(16 + e), 0, list);
        damage(list[0], 16 + b);
        damage(list[1], 16 + b);
        begin_step($sformatf("engine %0d header and data TLPs read as HopID %0d", e, 16 + other));
        queue_step(list);
        end_step();
        drops_expected += 2;
      end
    end
    check_drops();

    // disabled engine
    ring_write(REG_ENABLE, ALL_ENABLED & ~(32'd1 << 4));
    wait_cycles(20);
    for (int b = 8; b < 16; b++) begin
      tlp list[$];
      segment(make_packet(4, TYPE_DP, 256), 11'd20, 0, list);
      void'(list.pop_front());
      damage(list[0], b);
      begin_step($sformatf("engine 4 data TLP of length 256 read as %0d", 1 << (b - 8)));
      queue_step(list);
      end_step();
      drops_expected++;
    end
    begin
      int owners[6] = '{4, 4, 4, 4, 0, 0};
      int lengths[6] = '{0, 100, 256, 0, 0, 256};
      int flips[6] = '{15, 14, 16, 18, 18, 18};
      string names[6] = '{"engine 4 header TLP of length 12 read as 140",
                          "engine 4 data TLP of length 100 read as 36",
                          "engine 4 data TLP read as HopID 21",
                          "engine 4 header TLP read as HopID 16 of engine 0",
                          "engine 0 header TLP read as HopID 20 of the disabled engine 4",
                          "engine 0 data TLP read as HopID 20 of the disabled engine 4"};
      foreach (owners[n]) begin
        int e = owners[n];
        tlp list[$];
        segment(make_packet(e, TYPE_DP, lengths[n]), 11'(16 + e), 0, list);
        if (lengths[n] > 0) void'(list.pop_front());
        damage(list[0], flips[n]);
        begin_step(names[n]);
        queue_step(list);
        end_step();
        drops_expected++;
      end
    end
    check_drops();
    $display("%0d TLPs with one header bit flipped, each charged to its own path", drops_expected);
  endtask

  // DATA TLPS WITH ONE BIT IN ERROR
  // Engine 2 loses a data TLP of a maximum packet in each round to a flipped
  // HopID bit, and a TP header follows it. The first round names engine 0,
  // whose four maximum packets then fill its buffer behind hub_out_ready, so
  // that a credit returned in excess would let the far side overwrite a unit.
  // The third round names engine 3 while a packet of its own is open. The
  // second names no engine, and the fourth names engine 6 at eight engines.
  task automatic test_hopid_data();
    int lost_tlp[4] = '{1, 2, 3, 0};
    int flips[4] = '{17, 20, 16, 18};
    start_correction_run(20000);
    foreach (lost_tlp[n]) begin
      int hopid = 18 ^ (1 << (flips[n] - 16));
      int base = hub_received[2].size();
      packet p = make_packet(2, TYPE_DP, 1024);
      packet tp = make_packet(2, TYPE_TP, 0);
      packet other[$];
      tlp list[$];
      tlp mixed[$];
      begin_step($sformatf("engine 2 data TLP %0d read as HopID %0d", lost_tlp[n], hopid));
      segment(p, 11'd18, 0, list);
      damage(list[1 + lost_tlp[n]], flips[n]);

      if (n == 0) begin
        @(posedge core_clk);
        hub_ready_want = 0;
        queue_step(list);
        list.delete();
        segment(tp, 11'd18, 0, list);
        queue_step(list);
        for (int i = 0; i < 4; i++) begin
          other.push_back(make_packet(0, TYPE_DP, 1024));
          list.delete();
          segment(other[i], 11'd16, 0, list);
          queue_step(list);
        end
        // hold hub_out until the far side has spent every credit of path 0
        for (int i = 0; i < 3000 && (tunnel_stream.size() > 1 || tunnel_sending != null); i++) @(posedge core_clk);
        wait_cycles(100);
        hub_ready_want = 1;
      end else if (n == 2) begin
        other.push_back(make_packet(3, TYPE_DP, 1024));
        other.push_back(make_packet(3, TYPE_TP, 0));
        segment(other[0], 11'd19, 0, mixed);
        queue_mixed(mixed, list, 2);
        list.delete();
        segment(tp, 11'd18, 0, list);
        queue_step(list);
        list.delete();
        segment(other[1], 11'd19, 0, list);
        queue_step(list);
      end else begin
        queue_step(list);
        list.delete();
        segment(tp, 11'd18, 0, list);
        queue_step(list);
      end

      wait_received(2, base + 2, step);
      check_damaged(2, hub_received[2][base], p, base % 16, lost_tlp[n], step);
      check_whole(2, hub_received[2][base + 1], tp, (base + 1) % 16, step);
      if (other.size() != 0) begin
        int e = n == 0 ? 0 : 3;
        wait_received(e, other.size(), step);
        foreach (other[i]) check_whole(e, hub_received[e][i], other[i], i, $sformatf("%s, adapter %0d packet %0d", step, e, i));
      end
      end_step();
      drops_expected++;
      $display("%s: packet left damaged in its place, %0d credits back on path 2", step, step_back[2]);
    end
    check_drops();
  endtask

  // TLPS IN DOUBT
  // Each engine in turn sends a TP header TLP in doubt, a maximum packet whose
  // header TLP and second data TLP are in doubt, a maximum packet that loses a
  // data TLP in doubt while a packet of a partner engine is open, one that
  // loses its last data TLP before a TP header, and a whole maximum packet.
  // The partner's HopID is two bits from the engine's own, and those two bits
  // are flipped in the TLP lost inside the packet.
  int doubt_pairs[9][2] = '{'{16, 17}, '{17, 26}, '{16, 12}, '{3, 20}, '{0, 7}, '{9, 15}, '{29, 22}, '{27, 10}, '{5, 31}};
  int partners[5] = '{3, 2, 1, 0, 1};

  function automatic void doubt(tlp t, int pair);
    damage(t, doubt_pairs[pair % 9][0]);
    damage(t, doubt_pairs[pair % 9][1]);
  endfunction

  task automatic test_hec_doubt();
    start_correction_run(30000);
    for (int e = 0; e < USED; e++) begin
      int partner = partners[e];
      int apart = (16 + e) ^ (16 + partner);
      int lost = e % 3;
      int base = hub_received[e].size();
      int partner_base = hub_received[partner].size();
      packet damaged[2];
      packet closing = make_packet(e, TYPE_TP, 0);
      packet last = make_packet(e, TYPE_DP, 1024);
      packet partner_packets[2];

      // header TLP in doubt
      begin
        tlp list[$];
        begin_step($sformatf("engine %0d header TLP in doubt", e));
        segment(make_packet(e, TYPE_TP, 0), 11'(16 + e), 0, list);
        doubt(list[0], 4 * e);
        queue_step(list);
        lose_credits(e, 1);
        end_step();
        drops_expected++;
      end

      // orphans behind a header TLP in doubt
      begin
        tlp list[$];
        begin_step($sformatf("engine %0d packet with its header TLP in doubt", e));
        segment(make_packet(e, TYPE_DP, 1024), 11'(16 + e), 0, list);
        doubt(list[0], 4 * e + 1);
        doubt(list[2], 4 * e + 2);
        queue_step(list);
        lose_credits(e, 5);
        end_step();
        if (hub_received[e].size() != base || hub_open[e] != null)
          fail_run($sformatf("%s: adapter %0d sent a packet of it", step, e));
        drops_expected += 2;
        check_drops();
      end

      // data TLPs in doubt inside packets
      begin
        tlp list[$];
        tlp mixed[$];
        begin_step($sformatf("engine %0d data TLPs in doubt", e));
        damaged[0] = make_packet(e, TYPE_DP, 1024);
        damaged[1] = make_packet(e, TYPE_DP, 1024);
        partner_packets[0] = make_packet(partner, TYPE_DP, 1024);
        partner_packets[1] = make_packet(partner, TYPE_TP, 0);
        segment(damaged[0], 11'(16 + e), 0, list);
        for (int b = 0; b < 11; b++) if (apart[b]) damage(list[1 + lost], 16 + b);
        segment(partner_packets[0], 11'(16 + partner), 0, mixed);
        queue_mixed(mixed, list, 2);
        list.delete();
        segment(damaged[1], 11'(16 + e), 0, list);
        doubt(list[4], 4 * e + 3);
        queue_step(list);
        list.delete();
        segment(closing, 11'(16 + e), 0, list);
        queue_step(list);
        list.delete();
        segment(last, 11'(16 + e), 0, list);
        queue_step(list);
        list.delete();
        segment(partner_packets[1], 11'(16 + partner), 0, list);
        queue_step(list);

        wait_received(e, base + 4, step);
        wait_received(partner, partner_base + 2, step);
        check_doubt(e, hub_received[e][base], damaged[0], base % 16, lost, $sformatf("%s, data TLP %0d", step, lost));
        check_doubt(e, hub_received[e][base + 1], damaged[1], (base + 1) % 16, 3, $sformatf("%s, last data TLP", step));
        check_whole(e, hub_received[e][base + 2], closing, (base + 2) % 16, $sformatf("%s, TP header behind", step));
        check_whole(e, hub_received[e][base + 3], last, (base + 3) % 16, $sformatf("%s, packet after", step));
        foreach (partner_packets[i])
          check_whole(partner, hub_received[partner][partner_base + i], partner_packets[i], (partner_base + i) % 16,
                      $sformatf("%s, partner packet %0d", step, i));
        end_step();
        drops_expected += 2;
        check_drops();
      end
      $display("engine %0d: 5 TLPs in doubt dropped, 2 packets damaged in place, %0d credits lost on path %0d",
               e, credits_lost[e], e);
    end

    // disabled engine
    ring_write(REG_ENABLE, ALL_ENABLED & ~(32'd1 << 4));
    wait_cycles(20);
    begin
      tlp list[$];
      tlp stray[$];
      begin_step("TLPs in doubt toward the disabled engine 4");
      segment(make_packet(4, TYPE_DP, 256), 11'd20, 0, list);
      doubt(list[0], 5);
      doubt(list[1], 3);
      queue_step(list);
      lose_credits(4, 5);
      segment(make_packet(1, TYPE_DP, 256), 11'd17, 0, stray);
      void'(stray.pop_front());
      damage(stray[0], 16);
      damage(stray[0], 18);
      queue_step(stray);
      lose_credits(1, 4);
      end_step();
      drops_expected += 3;
      check_drops();
    end
  endtask

  // ACKNOWLEDGE QUEUE
  // The hub resends its eight unacknowledged headers each time its retry
  // timer of 200 cycles expires while hub_out_ready is low. Rounds with 14, 13
  // and 15 expiries follow on one engine. A bad header in the variant asks for
  // an LBAD in its place, and a bad copy later asks for none, since that LBAD
  // still waits.
  function automatic bit same_answers(ref int first[$], ref int second[$]);
    foreach (first[i]) if (first[i] != second[i]) return 0;
    return 1;
  endfunction

  task automatic test_ack_stall(bit with_lbad);
    int e = 4;
    int expiries[3] = '{14, 13, 15};
    int base = 0;
    watchdog = 30000;
    core_reset(1, 1, 1);
    wait_home();
    foreach (expiries[r]) begin
      packet headers[8];
      int want[$];
      longint start;
      string what = $sformatf("round of %0d expiries", expiries[r]);
      for (int i = 0; i < 1000 && (block_credit[e][1] < 4 || block_credit[e][2] < 4); i++) @(posedge core_clk);
      if (block_credit[e][1] < 4 || block_credit[e][2] < 4) fail_run($sformatf("%s: adapter %0d returned no header credits", what, e));
      block_credit[e][1] -= 4;
      block_credit[e][2] -= 4;
      ack_seen[e].delete();
      foreach (headers[i]) begin
        headers[i] = make_packet(e, i % 2 == 0 ? TYPE_DP : TYPE_TP, 0);
        expect_forward(e, headers[i]);
      end
      @(posedge core_clk);
      hub_ready_want = 0;
      start = cycle;
      foreach (headers[i]) hub_send(e, headers[i], (base + i) % 16, with_lbad && i == 5);
      for (int retry = 1; retry <= expiries[r]; retry++) begin
        while (cycle < start + 200 * retry) @(posedge core_clk);
        hub_command(e, LRTY, 4'd0);
        foreach (headers[i]) hub_send(e, headers[i], (base + i) % 16, with_lbad && retry == 7 && i == 2);
      end
      while (cycle < start + 200 * expiries[r] + 200) @(posedge core_clk);
      hub_ready_want = 1;
      wait_cycles(300);

      for (int i = 0; i < 8; i++) begin
        if (with_lbad && i == 5) want.push_back(16 * LBAD);
        want.push_back(16 * LGOOD + (base + i) % 16);
      end
      if (ack_seen[e].size() != want.size() || !same_answers(ack_seen[e], want)) begin
        string list = "";
        foreach (ack_seen[e][i]) list = {list, $sformatf(" %s %0d", ack_seen[e][i] / 16 == LGOOD ? "LGOOD" : "LBAD", ack_seen[e][i] % 16)};
        fail_run($sformatf("%s: adapter %0d gave %0d answers, expected %0d:%s", what, e, ack_seen[e].size(), want.size(), list));
      end
      wait_forward(what);
      base = (base + 8) % 16;
      $display("%s: adapter %0d gave %0d answers in order", what, e, want.size());
    end

    for (int i = 0; i < 500 && block_credit[e][2] == 0; i++) @(posedge core_clk);
    begin
      packet last = make_packet(e, TYPE_TP, 0);
      ack_seen[e].delete();
      hub_send(e, last, base);
      expect_forward(e, last);
      wait_cycles(100);
      if (ack_seen[e].size() != 1 || ack_seen[e][0] != 16 * LGOOD + base)
        fail_run($sformatf("adapter %0d: header %0d after the stalls not answered with LGOOD %0d alone", e, base, base));
      wait_forward("header after the stalls");
    end
  endtask

  // RUN
  initial begin
    string test;
    if (!$value$plusargs("test=%s", test)) test = "";
    case (test)
      "disable_hub": test_disable_hub();
      "disable_old_header": test_disable_old_header();
      "disable_tunnel": test_disable_tunnel();
      "disable_readout": test_disable_readout();
      "bad_hec_headers": test_bad_hec_headers();
      "bad_hec_data": test_bad_hec_data();
      "bad_hec_engines": test_bad_hec_engines();
      "orphan_data": test_orphan_data();
      "hopid_credit": test_hopid_credit();
      "hopid_data": test_hopid_data();
      "hec_doubt": test_hec_doubt();
      "ack_stall": test_ack_stall(0);
      "ack_stall_lbad": test_ack_stall(1);
      default: fail_run($sformatf("unknown test %s", test));
    endcase
    if (!failed) $display("BENCH PASS");
    $finish;
  end

endmodule
