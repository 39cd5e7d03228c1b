// Engine tile: receive and transmit paths, their six memories and the memory BIST.
module u3a_engine
#(
  parameter int ENGINE = 0
) (
  input  logic              clk,
  input  logic              reset,            // engine reset, held while disabled
  input  logic              rx_reset,         // the same, held off while a TLP streams out
  input  logic              bist_reset,       // core reset, so BIST runs on disabled engines

  // RECEIVE PATH
  input  logic              header_valid,
  input  logic [95:0]       header_data,
  input  logic              payload_valid,
  input  logic [127:0]      payload_data,
  input  logic              payload_crc,
  output logic              credit_return_1,
  output logic              credit_return_2,
  output logic              ingress_empty,
  input  logic [10:0]       hopid_out,
  output logic              payload_error,
  output logic              tlp_request,
  output logic              tlp_is_header,
  output logic [2:0]        tlp_credits,
  output logic [4:0]        tlp_beats,
  input  logic              tlp_grant,
  input  logic              tlp_sent,
  output logic              rx_out_valid,
  output logic [127:0]      rx_out_data,
  output logic              rx_out_sop,
  output logic              rx_out_eop,
  output logic [3:0]        rx_out_bytes,

  // TRANSMIT PATH
  input  logic              tx_in_valid,
  input  logic [127:0]      tx_in_data,
  input  logic              tx_in_sop,
  input  logic              tx_in_eop,
  input  logic [3:0]        tx_in_bytes,
  input  logic              tx_in_lost,       // TLP failed its HEC, kept only for its place and credits
  output logic              credit_return,
  input  logic              peer_ready_seen,
  output logic              tx_out_valid,
  output logic [127:0]      tx_out_data,
  output logic [1:0]        tx_out_kind,
  output logic              tx_out_sop,
  output logic              tx_out_eop,
  output logic [3:0]        tx_out_bytes,
  input  logic              tx_out_grant,
  input  logic [1:0]        rx_command_valid,
  input  logic [1:0][10:0]  rx_command_body,
  output logic              retry_request,
  input  logic              retry_sent,
  input  logic [15:0]       retry_timeout,
  output logic              link_error,

  // TEST
  input  logic              scan_en,
  input  logic              bist_select_in,
  input  logic              bist_start,
  output logic              bist_done,
  output logic [5:0]        bist_fail
);

  // MEMORY SIGNALS
  logic         rx_buffer_ce;
  logic         rx_buffer_we;
  logic [7:0]   rx_buffer_addr;
  logic [127:0] rx_buffer_wdata;
  logic [127:0] rx_buffer_rdata;
  logic         rx_header_ce;
  logic         rx_header_we;
  logic [6:0]   rx_header_addr;
  logic [63:0]  rx_header_wdata;
  logic [63:0]  rx_header_rdata;

  logic         tx_buffer_ce;
  logic         tx_buffer_we;
  logic [7:0]   tx_buffer_addr;
  logic [127:0] tx_buffer_wdata;
  logic [127:0] tx_buffer_rdata;
  logic         tx_header_ce;
  logic         tx_header_we;
  logic [6:0]   tx_header_addr;
  logic [63:0]  tx_header_wdata;
  logic [63:0]  tx_header_rdata;

  logic         bist_select;
  logic         bist_ce;
  logic         bist_we;
  logic [7:0]   bist_addr;
  logic [63:0]  bist_wdata;
  logic         bist_ce_short;              // 128-row macros see only the lower half
  logic [5:0][63:0] bist_rdata;

  assign bist_ce_short = bist_ce & ~bist_addr[7];

  // RECEIVE PATH
  u3a_rx_path #(.ENGINE(ENGINE)) u_rx (
    .clk            (clk),
    .reset          (rx_reset),
    .header_valid   (header_valid),
    .header_data    (header_data),
    .payload_valid  (payload_valid),
    .payload_data   (payload_data),
    .payload_crc    (payload_crc),
    .credit_return_1(credit_return_1),
    .credit_return_2(credit_return_2),
    .ingress_empty  (ingress_empty),
    .hopid_out      (hopid_out),
    .payload_error  (payload_error),
    .tlp_request    (tlp_request),
    .tlp_is_header  (tlp_is_header),
    .tlp_credits    (tlp_credits),
    .tlp_beats      (tlp_beats),
    .tlp_grant      (tlp_grant),
    .tlp_sent       (tlp_sent),
    .out_valid      (rx_out_valid),
    .out_data       (rx_out_data),
    .out_sop        (rx_out_sop),
    .out_eop        (rx_out_eop),
    .out_bytes      (rx_out_bytes),
    .buffer_ce      (rx_buffer_ce),
    .buffer_we      (rx_buffer_we),
    .buffer_addr    (rx_buffer_addr),
    .buffer_wdata   (rx_buffer_wdata),
    .buffer_rdata   (rx_buffer_rdata),
    .header_ce      (rx_header_ce),
    .header_we      (rx_header_we),
    .header_addr    (rx_header_addr),
    .header_wdata   (rx_header_wdata),
    .header_rdata   (rx_header_rdata)
  );

  // TRANSMIT PATH
  u3a_tx_path #(.ENGINE(ENGINE)) u_tx (
    .clk             (clk),
    .reset           (reset),
    .in_valid        (tx_in_valid),
    .in_data         (tx_in_data),
    .in_sop          (tx_in_sop),
    .in_eop          (tx_in_eop),
    .in_bytes        (tx_in_bytes),
    .in_lost         (tx_in_lost),
    .credit_return   (credit_return),
    .peer_ready_seen (peer_ready_seen),
    .out_valid       (tx_out_valid),
    .out_data        (tx_out_data),
    .out_kind        (tx_out_kind),
    .out_sop         (tx_out_sop),
    .out_eop         (tx_out_eop),
    .out_bytes       (tx_out_bytes),
    .out_grant       (tx_out_grant),
    .rx_command_valid(rx_command_valid),
    .rx_command_body (rx_command_body),
    .retry_request   (retry_request),
    .retry_sent      (retry_sent),
    .retry_timeout   (retry_timeout),
    .link_error      (link_error),
    .buffer_ce       (tx_buffer_ce),
    .buffer_we       (tx_buffer_we),
    .buffer_addr     (tx_buffer_addr),
    .buffer_wdata    (tx_buffer_wdata),
    .buffer_rdata    (tx_buffer_rdata),
    .header_ce       (tx_header_ce),
    .header_we       (tx_header_we),
    .header_addr     (tx_header_addr),
    .header_wdata    (tx_header_wdata),
    .header_rdata    (tx_header_rdata)
  );

  // MEMORY BIST
  u3a_mbist #(.ENGINE(ENGINE)) u_mbist (
    .clk       (clk),
    .reset     (bist_reset),
    .scan_en   (scan_en),
    .select_in (bist_select_in),
    .select_q  (bist_select),
    .start     (bist_start),
    .done      (bist_done),
    .fail      (bist_fail),
    .bist_ce   (bist_ce),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_wdata(bist_wdata),
    .rdata     (bist_rdata)
  );

  // RECEIVE BUFFER
  u3a_sram_256x64 u_rx_lo (
    .clk        (clk),
    .scan_en    (scan_en),
    .bist_select(bist_select),
    .ce         (rx_buffer_ce),
    .we         (rx_buffer_we),
    .addr       (rx_buffer_addr),
    .wdata      (rx_buffer_wdata[63:0]),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .rdata      (bist_rdata[0])
  );

  u3a_sram_256x64 u_rx_hi (
    .clk        (clk),
    .scan_en    (scan_en),
    .bist_select(bist_select),
    .ce         (rx_buffer_ce),
    .we         (rx_buffer_we),
    .addr       (rx_buffer_addr),
    .wdata      (rx_buffer_wdata[127:64]),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .rdata      (bist_rdata[1])
  );

  assign rx_buffer_rdata = {bist_rdata[1], bist_rdata[0]};

  // TRANSMIT BUFFER
  u3a_sram_256x64 u_tx_lo (
    .clk        (clk),
    .scan_en    (scan_en),
    .bist_select(bist_select),
    .ce         (tx_buffer_ce),
    .we         (tx_buffer_we),
    .addr       (tx_buffer_addr),
    .wdata      (tx_buffer_wdata[63:0]),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .rdata      (bist_rdata[2])
  );

  u3a_sram_256x64 u_tx_hi (
    .clk        (clk),
    .scan_en    (scan_en),
    .bist_select(bist_select),
    .ce         (tx_buffer_ce),
    .we         (tx_buffer_we),
    .addr       (tx_buffer_addr),
    .wdata      (tx_buffer_wdata[127:64]),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .rdata      (bist_rdata[3])
  );

  assign tx_buffer_rdata = {bist_rdata[3], bist_rdata[2]};

  // HEADER MEMORIES
  u3a_sram_128x64 u_rx_hdr (
    .clk        (clk),
    .scan_en    (scan_en),
    .bist_select(bist_select),
    .ce         (rx_header_ce),
    .we         (rx_header_we),
    .addr       (rx_header_addr),
    .wdata      (rx_header_wdata),
    .bist_ce    (bist_ce_short),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr[6:0]),
    .bist_wdata (bist_wdata),
    .rdata      (bist_rdata[4])
  );

  u3a_sram_128x64 u_retry_hdr (
    .clk        (clk),
    .scan_en    (scan_en),
    .bist_select(bist_select),
    .ce         (tx_header_ce),
    .we         (tx_header_we),
    .addr       (tx_header_addr),
    .wdata      (tx_header_wdata),
    .bist_ce    (bist_ce_short),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr[6:0]),
    .bist_wdata (bist_wdata),
    .rdata      (bist_rdata[5])
  );

  assign rx_header_rdata = bist_rdata[4];
  assign tx_header_rdata = bist_rdata[5];

endmodule
