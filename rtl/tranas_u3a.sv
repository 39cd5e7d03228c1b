// Top of the Tranas-U3A USB3 tunnel adapter.
module tranas_u3a
  import u3a_pkg::*;
#(
  parameter int ENGINES = u3a_size::ENGINES,
  parameter int SCAN_CHAINS = u3a_size::SCAN_CHAINS,
  parameter int RING_NODE = 1
) (
  input  logic                   core_clk,
  input  logic                   ring_clk,
  input  logic                   core_rst_n,
  input  logic                   ring_rst_n,

  input  logic                   hub_in_valid,
  output logic                   hub_in_ready,
  input  logic [127:0]           hub_in_data,
  input  logic [2:0]             hub_in_adapter,
  input  logic                   hub_in_sop,
  input  logic                   hub_in_eop,
  input  logic [3:0]             hub_in_bytes,
  input  logic [1:0]             hub_in_kind,

  output logic                   hub_out_valid,
  input  logic                   hub_out_ready,
  output logic [127:0]           hub_out_data,
  output logic [2:0]             hub_out_adapter,
  output logic                   hub_out_sop,
  output logic                   hub_out_eop,
  output logic [3:0]             hub_out_bytes,
  output logic [1:0]             hub_out_kind,

  input  logic                   tunnel_in_valid,
  output logic                   tunnel_in_ready,
  input  logic [127:0]           tunnel_in_data,
  input  logic                   tunnel_in_sop,
  input  logic                   tunnel_in_eop,
  input  logic [3:0]             tunnel_in_bytes,
  output logic [7:0]             tunnel_in_credit,

  output logic                   tunnel_out_valid,
  input  logic                   tunnel_out_ready,
  output logic [127:0]           tunnel_out_data,
  output logic                   tunnel_out_sop,
  output logic                   tunnel_out_eop,
  output logic [3:0]             tunnel_out_bytes,
  input  logic [7:0]             tunnel_out_credit,

  input  logic                   ring_in_valid,
  input  logic [63:0]            ring_in_data,
  output logic                   ring_out_valid,
  output logic [63:0]            ring_out_data,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,     // stitched after placement
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out,
  input  logic                   scan_en,
  input  logic                   test_mode
);

  // RESETS
  logic core_reset;
  logic core_reset_ring;
  logic ring_reset;
  logic ring_reset_core;

  u3a_reset_sync u_core_reset_core (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .test_mode(test_mode),
    .reset    (core_reset)
  );

  u3a_reset_sync u_core_reset_ring (
    .clk      (ring_clk),
    .rst_n    (core_rst_n),
    .test_mode(test_mode),
    .reset    (core_reset_ring)
  );

  u3a_reset_sync u_ring_reset_ring (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .test_mode(test_mode),
    .reset    (ring_reset)
  );

  u3a_reset_sync u_ring_reset_core (
    .clk      (core_clk),
    .rst_n    (ring_rst_n),
    .test_mode(test_mode),
    .reset    (ring_reset_core)
  );

  assign scan_out = '0;

  // REGISTER RING
  logic        ring_req_valid;
  logic        ring_req_write;
  logic [15:0] ring_req_address;
  logic [31:0] ring_req_wdata;
  logic        ring_busy;
  logic        ring_resp_valid;
  logic        ring_resp_error;
  logic [31:0] ring_resp_rdata;

  logic        req_valid;
  logic        req_write;
  logic [15:0] req_address;
  logic [31:0] req_wdata;
  logic        resp_valid;
  logic        resp_error;
  logic [31:0] resp_rdata;

  u3a_ring_node #(.RING_NODE(RING_NODE)) u_ring_node (
    .ring_clk        (ring_clk),
    .ring_reset      (ring_reset),
    .core_reset_ring (core_reset_ring),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .ring_req_valid  (ring_req_valid),
    .ring_req_write  (ring_req_write),
    .ring_req_address(ring_req_address),
    .ring_req_wdata  (ring_req_wdata),
    .ring_busy       (ring_busy),
    .ring_resp_valid (ring_resp_valid),
    .ring_resp_error (ring_resp_error),
    .ring_resp_rdata (ring_resp_rdata)
  );

  u3a_ring_cdc u_ring_cdc (
    .ring_clk        (ring_clk),
    .ring_reset      (ring_reset),
    .core_reset_ring (core_reset_ring),
    .ring_req_valid  (ring_req_valid),
    .ring_req_write  (ring_req_write),
    .ring_req_address(ring_req_address),
    .ring_req_wdata  (ring_req_wdata),
    .ring_busy       (ring_busy),
    .ring_resp_valid (ring_resp_valid),
    .ring_resp_error (ring_resp_error),
    .ring_resp_rdata (ring_resp_rdata),
    .core_clk        (core_clk),
    .core_reset      (core_reset),
    .ring_reset_core (ring_reset_core),
    .req_valid       (req_valid),
    .req_write       (req_write),
    .req_address     (req_address),
    .req_wdata       (req_wdata),
    .resp_valid      (resp_valid),
    .resp_error      (resp_error),
    .resp_rdata      (resp_rdata)
  );

  // REGISTERS AND BIST SEQUENCER
  logic [ENGINES-1:0]         enable;
  logic                       bist_select;
  logic                       bist_start;
  logic [15:0]                retry_timeout;
  logic [ENGINES-1:0][10:0]   hopid_out;
  logic [ENGINES-1:0][10:0]   hopid_in;
  logic                       bist_running;
  logic                       bist_done;
  logic                       bist_fail;
  logic [ENGINES-1:0]         engine_bist_start;
  logic [ENGINES-1:0]         engine_bist_done;
  logic [ENGINES-1:0][5:0]    engine_bist_fail;
  logic [ENGINES-1:0]         header_error;
  logic [ENGINES-1:0]         payload_error;
  logic [ENGINES-1:0]         link_error;
  logic                       tunnel_drop;

  u3a_regs #(.ENGINES(ENGINES)) u_regs (
    .clk             (core_clk),
    .reset           (core_reset),
    .req_valid       (req_valid),
    .req_write       (req_write),
    .req_address     (req_address),
    .req_wdata       (req_wdata),
    .resp_valid      (resp_valid),
    .resp_error      (resp_error),
    .resp_rdata      (resp_rdata),
    .enable          (enable),
    .bist_select     (bist_select),
    .bist_start      (bist_start),
    .retry_timeout   (retry_timeout),
    .hopid_out       (hopid_out),
    .hopid_in        (hopid_in),
    .bist_running    (bist_running),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail),
    .bist_engine_done(engine_bist_done),
    .bist_engine_fail(engine_bist_fail),
    .header_error    (header_error),
    .payload_error   (payload_error),
    .link_error      (link_error),
    .tunnel_drop     (tunnel_drop)
  );

  u3a_mbist_seq #(.ENGINES(ENGINES)) u_mbist_seq (
    .clk         (core_clk),
    .reset       (core_reset),
    .start       (bist_start),
    .engine_start(engine_bist_start),
    .engine_done (engine_bist_done),
    .engine_fail (engine_bist_fail),
    .running     (bist_running),
    .done        (bist_done),
    .fail        (bist_fail)
  );

  // ENGINE RESETS
  // The receive path of a disabled engine whose TLP is being read out to
  // tunnel_out enters reset only once the TLP's last beat has left its tile,
  // so that a TLP once granted is never cut short.
  logic [ENGINES-1:0] engine_reset;
  logic [ENGINES-1:0] rx_reset;
  logic [ENGINES-1:0] tlp_streaming;

  always_ff @(posedge core_clk) begin
    engine_reset <= {ENGINES{core_reset}} | ~enable;
    rx_reset <= {ENGINES{core_reset}} | (~enable & ~tlp_streaming);
  end

  // HUB SIDE
  logic [ENGINES-1:0]           hub_valid;
  logic [127:0]                 hub_data;
  logic [1:0]                   hub_kind;
  logic                         hub_sop;
  logic                         hub_eop;
  logic [3:0]                   hub_bytes;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [ENGINES-1:0]           ingress_empty;  // used inside each tile
  /* verilator lint_on UNUSEDSIGNAL */
  logic [ENGINES-1:0]           ack_valid;
  logic [ENGINES-1:0][15:0]     ack_word;
  logic [ENGINES-1:0]           ack_grant;
  logic [ENGINES-1:0]           cmd_valid;
  logic [ENGINES-1:0][15:0]     cmd_word;
  logic [ENGINES-1:0]           cmd_grant;
  logic [ENGINES-1:0]           hub_beat_valid;
  logic [ENGINES-1:0][127:0]    hub_beat_data;
  logic [ENGINES-1:0][1:0]      hub_beat_kind;
  logic [ENGINES-1:0]           hub_beat_sop;
  logic [ENGINES-1:0]           hub_beat_eop;
  logic [ENGINES-1:0][3:0]      hub_beat_bytes;
  logic [ENGINES-1:0]           hub_beat_grant;

  u3a_hub_if #(.ENGINES(ENGINES)) u_hub_if (
    .clk            (core_clk),
    .reset          (core_reset),
    .hub_in_valid   (hub_in_valid),
    .hub_in_ready   (hub_in_ready),
    .hub_in_data    (hub_in_data),
    .hub_in_adapter (hub_in_adapter),
    .hub_in_sop     (hub_in_sop),
    .hub_in_eop     (hub_in_eop),
    .hub_in_bytes   (hub_in_bytes),
    .hub_in_kind    (hub_in_kind),
    .hub_out_valid  (hub_out_valid),
    .hub_out_ready  (hub_out_ready),
    .hub_out_data   (hub_out_data),
    .hub_out_adapter(hub_out_adapter),
    .hub_out_sop    (hub_out_sop),
    .hub_out_eop    (hub_out_eop),
    .hub_out_bytes  (hub_out_bytes),
    .hub_out_kind   (hub_out_kind),
    .enable         (enable),
    .in_valid       (hub_valid),
    .in_data        (hub_data),
    .in_kind        (hub_kind),
    .in_sop         (hub_sop),
    .in_eop         (hub_eop),
    .in_bytes       (hub_bytes),
    .ack_valid      (ack_valid),
    .ack_word       (ack_word),
    .ack_grant      (ack_grant),
    .cmd_valid      (cmd_valid),
    .cmd_word       (cmd_word),
    .cmd_grant      (cmd_grant),
    .out_valid      (hub_beat_valid),
    .out_data       (hub_beat_data),
    .out_kind       (hub_beat_kind),
    .out_sop        (hub_beat_sop),
    .out_eop        (hub_beat_eop),
    .out_bytes      (hub_beat_bytes),
    .out_grant      (hub_beat_grant)
  );

  // TUNNEL SIDE
  logic [ENGINES-1:0]           tunnel_valid;
  logic [127:0]                 tunnel_data;
  logic                         tunnel_sop;
  logic                         tunnel_eop;
  logic [3:0]                   tunnel_bytes;
  logic                         tunnel_lost;
  logic [ENGINES-1:0]           path_credit_return;
  logic                         peer_ready_seen;
  logic [ENGINES-1:0]           tlp_request;
  logic [ENGINES-1:0]           tlp_is_header;
  logic [ENGINES-1:0][2:0]      tlp_credits;
  logic [ENGINES-1:0][4:0]      tlp_beats;
  logic [ENGINES-1:0]           tlp_grant;
  logic [ENGINES-1:0]           tlp_sent;
  logic [ENGINES-1:0]           tlp_valid;
  logic [ENGINES-1:0][127:0]    tlp_data;
  logic [ENGINES-1:0]           tlp_sop;
  logic [ENGINES-1:0]           tlp_eop;
  logic [ENGINES-1:0][3:0]      tlp_bytes;

  u3a_tunnel_if #(.ENGINES(ENGINES)) u_tunnel_if (
    .clk              (core_clk),
    .reset            (core_reset),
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
    .hopid_in         (hopid_in),
    .enable           (enable),
    .in_valid         (tunnel_valid),
    .in_data          (tunnel_data),
    .in_sop           (tunnel_sop),
    .in_eop           (tunnel_eop),
    .in_bytes         (tunnel_bytes),
    .in_lost          (tunnel_lost),
    .credit_return    (path_credit_return),
    .peer_ready_seen  (peer_ready_seen),
    .tlp_request      (tlp_request),
    .tlp_is_header    (tlp_is_header),
    .tlp_credits      (tlp_credits),
    .tlp_beats        (tlp_beats),
    .tlp_grant        (tlp_grant),
    .tlp_sent         (tlp_sent),
    .tlp_streaming    (tlp_streaming),
    .out_valid        (tlp_valid),
    .out_data         (tlp_data),
    .out_sop          (tlp_sop),
    .out_eop          (tlp_eop),
    .out_bytes        (tlp_bytes),
    .tunnel_drop      (tunnel_drop)
  );

  // ENGINES
  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    logic              header_valid;
    logic [95:0]       header_data;
    logic              payload_valid;
    logic [127:0]      payload_data;
    logic              payload_crc;
    logic              credit_return_1;
    logic              credit_return_2;
    logic [1:0]        rx_command_valid;
    logic [1:0][10:0]  rx_command_body;
    logic              retry_request;
    logic              retry_sent;
    logic              link_header_error;
    logic              link_link_error;
    logic              engine_link_error;

    u3a_link #(.ENGINE(e)) u_link (
      .clk             (core_clk),
      .reset           (engine_reset[e]),
      .in_valid        (hub_valid[e]),
      .in_data         (hub_data),
      .in_kind         (hub_kind),
      .in_sop          (hub_sop),
      .in_eop          (hub_eop),
      .in_bytes        (hub_bytes),
      .ack_valid       (ack_valid[e]),
      .ack_word        (ack_word[e]),
      .ack_grant       (ack_grant[e]),
      .cmd_valid       (cmd_valid[e]),
      .cmd_word        (cmd_word[e]),
      .cmd_grant       (cmd_grant[e]),
      .header_valid    (header_valid),
      .header_data     (header_data),
      .payload_valid   (payload_valid),
      .payload_data    (payload_data),
      .payload_crc     (payload_crc),
      .credit_return_1 (credit_return_1),
      .credit_return_2 (credit_return_2),
      .rx_command_valid(rx_command_valid),
      .rx_command_body (rx_command_body),
      .retry_request   (retry_request),
      .retry_sent      (retry_sent),
      .header_error    (link_header_error),
      .link_error      (link_link_error)
    );

    u3a_engine #(.ENGINE(e)) u_engine (
      .clk             (core_clk),
      .reset           (engine_reset[e]),
      .rx_reset        (rx_reset[e]),
      .bist_reset      (core_reset),
      .header_valid    (header_valid),
      .header_data     (header_data),
      .payload_valid   (payload_valid),
      .payload_data    (payload_data),
      .payload_crc     (payload_crc),
      .credit_return_1 (credit_return_1),
      .credit_return_2 (credit_return_2),
      .ingress_empty   (ingress_empty[e]),
      .hopid_out       (hopid_out[e]),
      .payload_error   (payload_error[e]),
      .tlp_request     (tlp_request[e]),
      .tlp_is_header   (tlp_is_header[e]),
      .tlp_credits     (tlp_credits[e]),
      .tlp_beats       (tlp_beats[e]),
      .tlp_grant       (tlp_grant[e]),
      .tlp_sent        (tlp_sent[e]),
      .rx_out_valid    (tlp_valid[e]),
      .rx_out_data     (tlp_data[e]),
      .rx_out_sop      (tlp_sop[e]),
      .rx_out_eop      (tlp_eop[e]),
      .rx_out_bytes    (tlp_bytes[e]),
      .tx_in_valid     (tunnel_valid[e]),
      .tx_in_data      (tunnel_data),
      .tx_in_sop       (tunnel_sop),
      .tx_in_eop       (tunnel_eop),
      .tx_in_bytes     (tunnel_bytes),
      .tx_in_lost      (tunnel_lost),
      .credit_return   (path_credit_return[e]),
      .peer_ready_seen (peer_ready_seen),
      .tx_out_valid    (hub_beat_valid[e]),
      .tx_out_data     (hub_beat_data[e]),
      .tx_out_kind     (hub_beat_kind[e]),
      .tx_out_sop      (hub_beat_sop[e]),
      .tx_out_eop      (hub_beat_eop[e]),
      .tx_out_bytes    (hub_beat_bytes[e]),
      .tx_out_grant    (hub_beat_grant[e]),
      .rx_command_valid(rx_command_valid),
      .rx_command_body (rx_command_body),
      .retry_request   (retry_request),
      .retry_sent      (retry_sent),
      .retry_timeout   (retry_timeout),
      .link_error      (engine_link_error),
      .scan_en         (scan_en),
      .bist_select_in  (bist_select),
      .bist_start      (engine_bist_start[e]),
      .bist_done       (engine_bist_done[e]),
      .bist_fail       (engine_bist_fail[e])
    );

    assign header_error[e] = link_header_error;
    assign link_error[e] = link_link_error | engine_link_error;
  end

endmodule
