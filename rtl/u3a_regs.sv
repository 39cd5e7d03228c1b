// Register file of the block, reached from the ring through the crossing.
module u3a_regs #(
  parameter int ENGINES = 8
) (
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         req_valid,
  input  logic                         req_write,
  input  logic [15:0]                  req_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]                  req_wdata,  // bits 31:27 belong to no field
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                         resp_valid,
  output logic                         resp_error,
  output logic [31:0]                  resp_rdata,
  output logic [ENGINES-1:0]           enable,
  output logic                         bist_select,
  output logic                         bist_start,
  output logic [15:0]                  retry_timeout,
  output logic [ENGINES-1:0][10:0]     hopid_out,
  output logic [ENGINES-1:0][10:0]     hopid_in,
  input  logic                         bist_running,
  input  logic                         bist_done,
  input  logic                         bist_fail,
  input  logic [ENGINES-1:0]           bist_engine_done,
  input  logic [ENGINES-1:0][5:0]      bist_engine_fail,
  input  logic [ENGINES-1:0]           header_error,
  input  logic [ENGINES-1:0]           payload_error,
  input  logic [ENGINES-1:0]           link_error,
  input  logic                         tunnel_drop
);

  localparam logic [31:0] ID_VALUE = 32'h5533_0000 + 32'(ENGINES);
  localparam logic [15:0] RETRY_TIMEOUT_RESET = 16'd4096;
  localparam logic [15:0] RETRY_TIMEOUT_MIN = 16'd16;

  localparam logic [15:0] ADDRESS_ID = 16'h000;
  localparam logic [15:0] ADDRESS_ENABLE = 16'h004;
  localparam logic [15:0] ADDRESS_BIST_CONTROL = 16'h008;
  localparam logic [15:0] ADDRESS_BIST_STATUS = 16'h00C;
  localparam logic [15:0] ADDRESS_RETRY_TIMEOUT = 16'h010;
  localparam logic [15:0] ADDRESS_TUNNEL_DROPS = 16'h014;
  localparam logic [1:0] PAGE_HOPID = 2'd1;        // 0x040 + 4e
  localparam logic [1:0] PAGE_BIST_RESULT = 2'd2;  // 0x080 + 4e
  localparam logic [1:0] PAGE_ERRORS = 2'd3;       // 0x0C0 + 4e

  logic [15:0]              tunnel_drops;
  logic [ENGINES-1:0][7:0]  header_errors;
  logic [ENGINES-1:0][7:0]  payload_errors;
  logic [ENGINES-1:0][7:0]  link_errors;

  // ADDRESS DECODE
  logic [1:0] page;
  logic [3:0] engine_index;
  logic       page_hit;
  logic       engine_hit;

  assign page = req_address[7:6];
  assign engine_index = req_address[5:2];
  assign page_hit = req_address[15:8] == 8'd0 && req_address[1:0] == 2'd0;
  assign engine_hit = page_hit && page != 2'd0 && 32'(engine_index) < ENGINES;

  logic hit_id;
  logic hit_enable;
  logic hit_bist_control;
  logic hit_bist_status;
  logic hit_retry_timeout;
  logic hit_tunnel_drops;
  logic hit_hopid;
  logic hit_bist_result;
  logic hit_errors;

  assign hit_id = req_address == ADDRESS_ID;
  assign hit_enable = req_address == ADDRESS_ENABLE;
  assign hit_bist_control = req_address == ADDRESS_BIST_CONTROL;
  assign hit_bist_status = req_address == ADDRESS_BIST_STATUS;
  assign hit_retry_timeout = req_address == ADDRESS_RETRY_TIMEOUT;
  assign hit_tunnel_drops = req_address == ADDRESS_TUNNEL_DROPS;
  assign hit_hopid = engine_hit && page == PAGE_HOPID;
  assign hit_bist_result = engine_hit && page == PAGE_BIST_RESULT;
  assign hit_errors = engine_hit && page == PAGE_ERRORS;

  // ACCESS CHECK
  logic known;
  logic read_only;
  logic refused;

  assign known = hit_id | hit_enable | hit_bist_control | hit_bist_status | hit_retry_timeout
               | hit_tunnel_drops | hit_hopid | hit_bist_result | hit_errors;
  assign read_only = hit_id | hit_bist_status | hit_bist_result;

  // BIST overwrites the buffers, so it may be selected only with every engine
  // disabled, and no engine may come back while it is selected or running.
  // A BIST_CONTROL write during a run is refused too, to keep select steady.
  assign refused = req_write
                 & ((hit_bist_control & ((|req_wdata[1:0] & |enable) | bist_running))
                  | (hit_enable & |req_wdata[ENGINES-1:0] & (bist_select | bist_running)));

  // ACCESS REGISTER
  // The decoded request is registered, and the access takes place in the
  // next cycle. This keeps the decode off the paths into the counters.
  logic               access_valid;
  logic               access_write;
  logic               access_error;
  logic [26:0]        access_wdata;
  logic [ENGINES-1:0] access_engine;
  logic               access_id;
  logic               access_enable;
  logic               access_bist_control;
  logic               access_bist_status;
  logic               access_retry_timeout;
  logic               access_tunnel_drops;
  logic               access_hopid;
  logic               access_bist_result;
  logic               access_errors;

  always_ff @(posedge clk) begin
    if (reset) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= req_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (req_valid) begin
      access_write <= req_write;
      access_error <= ~known | (req_write & read_only) | refused;
      access_wdata <= req_wdata[26:0];
      for (int e = 0; e < ENGINES; e++) begin
        access_engine[e] <= engine_index == 4'(e);
      end
      access_id <= hit_id;
      access_enable <= hit_enable;
      access_bist_control <= hit_bist_control;
      access_bist_status <= hit_bist_status;
      access_retry_timeout <= hit_retry_timeout;
      access_tunnel_drops <= hit_tunnel_drops;
      access_hopid <= hit_hopid;
      access_bist_result <= hit_bist_result;
      access_errors <= hit_errors;
    end
  end

  logic write_accepted;

  assign write_accepted = access_valid & access_write & ~access_error;

  // READ MUX
  // At most one select is set, since each comes from one decoded address, so
  // the registers are ORed under their selects rather than chained by
  // priority, which kept every bit behind all the later selects.
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    read_value |= {32{access_id}} & ID_VALUE;
    read_value |= {32{access_enable}} & 32'(enable);
    read_value |= {32{access_bist_control}} & 32'(bist_select);
    read_value |= {32{access_bist_status}} & 32'({bist_fail, bist_done, bist_running});
    read_value |= {32{access_retry_timeout}} & 32'(retry_timeout);
    read_value |= {32{access_tunnel_drops}} & 32'(tunnel_drops);
    for (int e = 0; e < ENGINES; e++) begin
      read_value |= {32{access_engine[e] & access_hopid}} & {5'd0, hopid_in[e], 5'd0, hopid_out[e]};
      read_value |= {32{access_engine[e] & access_bist_result}} & {23'd0, bist_engine_done[e], 2'd0, bist_engine_fail[e]};
      read_value |= {32{access_engine[e] & access_errors}} & {8'd0, link_errors[e], payload_errors[e], header_errors[e]};
    end
  end

  // RESPONSE
  always_ff @(posedge clk) begin
    if (reset) begin
      resp_valid <= 1'b0;
    end else begin
      resp_valid <= access_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (access_valid) begin
      resp_error <= access_error;
      resp_rdata <= (access_error | access_write) ? 32'd0 : read_value;
    end
  end

  // CONTROL REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      enable <= '1;
      bist_select <= 1'b0;
      bist_start <= 1'b0;
      retry_timeout <= RETRY_TIMEOUT_RESET;
    end else begin
      bist_start <= 1'b0;
      if (write_accepted & access_enable) begin
        enable <= access_wdata[ENGINES-1:0];
      end
      if (write_accepted & access_bist_control) begin
        bist_select <= access_wdata[0];
        bist_start <= access_wdata[0] & access_wdata[1];
      end
      if (write_accepted & access_retry_timeout) begin
        retry_timeout <= access_wdata[15:0] < RETRY_TIMEOUT_MIN ? RETRY_TIMEOUT_MIN : access_wdata[15:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENGINES; e++) begin
      if (reset) begin
        hopid_out[e] <= 11'(16 + e);
        hopid_in[e] <= 11'(16 + e);
      end else if (write_accepted & access_hopid & access_engine[e]) begin
        hopid_out[e] <= access_wdata[10:0];
        hopid_in[e] <= access_wdata[26:16];
      end
    end
  end

  // COUNTERS
  // A ring write wins over an event counted in the same cycle.
  always_ff @(posedge clk) begin
    if (reset) begin
      tunnel_drops <= '0;
    end else if (write_accepted & access_tunnel_drops) begin
      tunnel_drops <= access_wdata[15:0];
    end else if (tunnel_drop & ~&tunnel_drops) begin
      tunnel_drops <= tunnel_drops + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENGINES; e++) begin
      if (reset) begin
        header_errors[e] <= '0;
        payload_errors[e] <= '0;
        link_errors[e] <= '0;
      end else if (write_accepted & access_errors & access_engine[e]) begin
        header_errors[e] <= access_wdata[7:0];
        payload_errors[e] <= access_wdata[15:8];
        link_errors[e] <= access_wdata[23:16];
      end else begin
        if (header_error[e] & ~&header_errors[e]) header_errors[e] <= header_errors[e] + 8'd1;
        if (payload_error[e] & ~&payload_errors[e]) payload_errors[e] <= payload_errors[e] + 8'd1;
        if (link_error[e] & ~&link_errors[e]) link_errors[e] <= link_errors[e] + 8'd1;
      end
    end
  end

endmodule
