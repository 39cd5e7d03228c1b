// Receive path of one engine: hub headers and payloads to tunnel TLPs.
module u3a_rx_path
  import u3a_pkg::*;
#(
  parameter int ENGINE = 0
) (
  input  logic         clk,
  input  logic         reset,

  // FROM THE LINK
  input  logic         header_valid,
  input  logic [95:0]  header_data,
  input  logic         payload_valid,
  input  logic [127:0] payload_data,
  input  logic         payload_crc,
  output logic         credit_return_1,
  output logic         credit_return_2,
  output logic         ingress_empty,
  input  logic [10:0]  hopid_out,
  output logic         payload_error,

  // TUNNEL ARBITER
  output logic         tlp_request,
  output logic         tlp_is_header,
  output logic [2:0]   tlp_credits,
  output logic [4:0]   tlp_beats,
  input  logic         tlp_grant,
  input  logic         tlp_sent,          // the last beat of one of this engine's TLPs left

  // GATHER
  output logic         out_valid,
  output logic [127:0] out_data,
  output logic         out_sop,
  output logic         out_eop,
  output logic [3:0]   out_bytes,

  // MEMORIES
  output logic         buffer_ce,
  output logic         buffer_we,
  output logic [7:0]   buffer_addr,
  output logic [127:0] buffer_wdata,
  input  logic [127:0] buffer_rdata,
  output logic         header_ce,
  output logic         header_we,
  output logic [6:0]   header_addr,
  output logic [63:0]  header_wdata,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]  header_rdata       // the upper row holds 32 bits
  /* verilator lint_on UNUSEDSIGNAL */
);

  localparam int INGRESS_DEPTH = 16;     // reads of one data TLP, the most it can hold
  localparam int PREFETCH_DEPTH = 4;     // covers the grant lead and the 3-cycle read
  localparam int HEADER_QUEUE_DEPTH = 5;

  // ARRIVAL REGISTER
  // Payload beats are registered in the tile because the link column sits at the west
  // edge and the CRC tree needs the whole cycle.
  logic         arrival_valid;
  logic         arrival_crc;
  logic [127:0] arrival_beat;

  always_ff @(posedge clk) begin
    if (reset) arrival_valid <= 1'b0;
    else arrival_valid <= payload_valid;
  end

  always_ff @(posedge clk) begin
    if (payload_valid) begin
      arrival_crc <= payload_crc;
      arrival_beat <= payload_data;
    end
  end

  // PAYLOAD CRC-32
  logic [31:0] crc_state;
  logic        crc_good;

  assign crc_good = ~crc_state == arrival_beat[31:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      crc_state <= CRC32_INIT;
      payload_error <= 1'b0;
    end else begin
      if (arrival_valid) crc_state <= arrival_crc ? CRC32_INIT : crc32_parallel(crc_state, arrival_beat);
      payload_error <= arrival_valid & arrival_crc & ~crc_good;
    end
  end

  // INGRESS QUEUE
  // A CRC beat only closes its packet, so its entry carries the verdict in bit 0 and never
  // needs the buffer port. Its other bits are left as they came, which keeps arrival_crc
  // off the 128-bit write data.
  logic [INGRESS_DEPTH-1:0][127:0] ingress_data;
  logic [INGRESS_DEPTH-1:0]        ingress_crc;
  logic [3:0]                      ingress_write;
  logic [3:0]                      ingress_read;
  logic [4:0]                      ingress_count;
  logic                            ingress_push;
  logic                            ingress_pop;
  logic [127:0]                    arrival_data;
  logic                            queue_busy;

  assign arrival_data = {arrival_beat[127:1], arrival_crc ? crc_good : arrival_beat[0]};
  assign queue_busy = ~ingress_empty;

  // WRITE SIDE
  // Payload beats go to slot write_sequence[1:0], 64 beats a slot. A packet counts as
  // complete once write_sequence has moved past it.
  logic         read_now;
  logic         item_valid;
  logic         item_crc;
  logic [127:0] item_data;
  logic         item_done;
  logic         buffer_write;
  logic [2:0]   write_sequence;
  logic [6:0]   write_count;
  logic [3:0]   verdict_good;

  assign item_valid = queue_busy | arrival_valid;
  assign item_crc = queue_busy ? ingress_crc[ingress_read] : arrival_crc;
  assign item_data = queue_busy ? ingress_data[ingress_read] : arrival_data;
  assign item_done = item_valid & (item_crc | ~read_now);
  assign buffer_write = item_done & ~item_crc;
  assign ingress_pop = queue_busy & item_done;
  assign ingress_push = arrival_valid & (queue_busy | ~item_done);

  always_ff @(posedge clk) begin
    if (reset) begin
      ingress_write <= '0;
      ingress_read <= '0;
      ingress_count <= '0;
      ingress_empty <= 1'b1;
      write_sequence <= '0;
      write_count <= '0;
    end else begin
      ingress_count <= ingress_count + 5'(ingress_push) - 5'(ingress_pop);
      if (ingress_push) ingress_write <= ingress_write + 4'd1;
      if (ingress_pop) ingress_read <= ingress_read + 4'd1;
      ingress_empty <= queue_busy ? ingress_count == 5'd1 && ingress_pop && !ingress_push : !ingress_push;
      if (item_done & item_crc) begin
        write_sequence <= write_sequence + 3'd1;
        write_count <= '0;
      end else if (buffer_write) begin
        write_count <= write_count + 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ingress_push) begin
      ingress_data[ingress_write] <= arrival_data;
      ingress_crc[ingress_write] <= arrival_crc;
    end
    if (item_done & item_crc) verdict_good[write_sequence[1:0]] <= item_data[0];
  end

  // QUEUE BOUND
  // The queue grows only while a granted data TLP streams, by at most one
  // beat for each of its 16 reads, and it starts empty, because a data TLP
  // is requested only with the queue empty. The hub is never stalled, so a
  // push into a full queue would overwrite a beat.
  always_ff @(posedge clk) begin
    if (!reset && ingress_push && !ingress_pop) begin
      assert (ingress_count < 5'(INGRESS_DEPTH))
        else $error("engine %0d: hub beat pushed into a full ingress queue", ENGINE);
    end
  end

  // HEAD PACKET
  // The head register holds the oldest packet that still has TLPs to send. head_next is
  // 0 while its header TLP waits and k while data TLP k waits.
  logic         head_valid;
  logic [95:0]  head_header;
  logic         head_is_dp;
  logic [10:0]  head_length;          // payload bytes, zero unless DP; the link drops longer ones
  logic [2:0]   head_tlps;
  logic [6:0]   head_total_beats;
  logic [7:0]   head_last_length;
  logic [4:0]   head_last_beats;
  logic [2:0]   head_next;
  logic         head_read_started;
  logic [2:0]   next_sequence;
  logic         reader_start;
  logic [2:0]   reader_sequence;

  logic         head_load;
  logic [95:0]  load_header;
  logic         head_granted;
  logic         head_finishing;
  logic         head_free_next;

  logic         load_is_dp;

  assign load_is_dp = load_header[4:0] == TYPE_DP;

  // Segmentation
  assign head_total_beats = 7'((12'(head_length) + 12'd15) >> 4);
  assign head_tlps = 3'((12'(head_length) + 12'd255) >> 8);
  assign head_last_length = head_length[7:0];
  assign head_last_beats = 5'(head_total_beats - {head_tlps - 3'd1, 4'd0});

  // TLP AT THE HEAD
  logic         head_on_header;
  logic         head_on_last;
  logic [4:0]   tlp_payload_beats;
  logic [7:0]   tlp_length;
  logic [3:0]   tlp_pdf;
  logic         head_complete;
  logic         head_written;
  logic         data_ready;
  logic [4:0]   stream_left;
  logic [2:0]   prefetch_count;

  assign head_on_header = head_next == '0;
  assign head_on_last = head_next == head_tlps;
  assign tlp_payload_beats = head_on_last ? head_last_beats : 5'd16;
  assign tlp_length = head_on_last ? head_last_length : 8'd0;
  assign tlp_pdf = !head_on_last ? PDF_DATA
                 : verdict_good[reader_sequence[1:0]] ? PDF_LAST_GOOD : PDF_LAST_BAD;
  assign head_complete = write_sequence != reader_sequence;
  assign head_written = head_on_last ? head_complete
                      : head_complete || write_count >= {head_next, 4'd0};
  assign data_ready = head_valid && !head_on_header && head_read_started && head_written
                      && stream_left == '0
                      && ingress_empty
                      && 5'(prefetch_count) >= (tlp_payload_beats < 5'(PREFETCH_DEPTH)
                                                 ? tlp_payload_beats : 5'(PREFETCH_DEPTH));

  assign head_granted = tlp_grant & head_valid;
  assign head_finishing = head_granted & (head_on_header ? head_tlps == '0 : head_on_last);
  assign head_free_next = ~head_valid | head_finishing;

  // HEADER STORAGE
  // Headers that cannot take the head register wait in a flop queue, which writes them two
  // rows each into the header memory. Eight headers can be outstanding, so at most five
  // wait in the queue while the memory is written and read.
  logic [HEADER_QUEUE_DEPTH-1:0][95:0] queue_header;
  logic [HEADER_QUEUE_DEPTH-1:0] queue_write;   // one-hot
  logic [HEADER_QUEUE_DEPTH-1:0] queue_read;    // one-hot
  logic [95:0]  queue_head;
  logic [2:0]   queue_count;
  logic         queue_push;
  logic         queue_pop;
  logic         queue_to_head;
  logic         memory_row;            // row of the queue head being written
  logic [2:0]   memory_write_entry;
  logic [2:0]   memory_read_entry;
  logic [3:0]   memory_count;
  logic [2:0]   memory_read_timer;
  logic [31:0]  memory_high;
  logic [3:0]   stored_count;
  logic         bypass;
  logic         memory_write;
  logic         memory_read_start;
  logic         memory_to_head;

  assign bypass = header_valid & stored_count == '0 & head_free_next;
  assign queue_push = header_valid & ~bypass;
  assign queue_to_head = head_free_next & queue_count != '0 & memory_count == '0
                         & memory_read_timer == '0;
  assign memory_write = queue_count != '0 & ~queue_to_head & memory_read_timer != 3'd1;
  assign queue_pop = queue_to_head | (memory_write & memory_row);
  assign memory_read_start = ~head_valid & queue_count == '0 & memory_count != '0
                             & memory_read_timer == '0;
  assign memory_to_head = memory_read_timer == 3'd4;

  // The source is chosen without the grant, which arrives late from the tunnel side and
  // only enables the load.
  assign head_load = bypass | queue_to_head | memory_to_head;
  always_comb begin
    queue_head = '0;
    for (int i = 0; i < HEADER_QUEUE_DEPTH; i++) begin
      queue_head = queue_head | (queue_header[i] & {96{queue_read[i]}});
    end
  end

  assign load_header = memory_to_head ? {memory_high, header_rdata}
                     : queue_count != '0 ? queue_head
                     : header_data;

  always_comb begin
    header_ce = 1'b0;
    header_we = 1'b0;
    header_addr = '0;
    header_wdata = '0;
    if (memory_read_timer == 3'd1) begin
      header_ce = 1'b1;
      header_addr = {3'd0, memory_read_entry, 1'b0};
    end else if (memory_write) begin
      header_ce = 1'b1;
      header_we = 1'b1;
      header_addr = {3'd0, memory_write_entry, memory_row};
      header_wdata = memory_row ? {32'd0, queue_head[95:64]}
                                : queue_head[63:0];
    end else if (memory_read_start) begin
      header_ce = 1'b1;
      header_addr = {3'd0, memory_read_entry, 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_write <= HEADER_QUEUE_DEPTH'(1);
      queue_read <= HEADER_QUEUE_DEPTH'(1);
      queue_count <= '0;
      memory_row <= 1'b0;
      memory_write_entry <= '0;
      memory_read_entry <= '0;
      memory_count <= '0;
      memory_read_timer <= '0;
      stored_count <= '0;
    end else begin
      queue_count <= queue_count + 3'(queue_push) - 3'(queue_pop);
      if (queue_push) queue_write <= {queue_write[HEADER_QUEUE_DEPTH-2:0], queue_write[HEADER_QUEUE_DEPTH-1]};
      if (queue_pop) queue_read <= {queue_read[HEADER_QUEUE_DEPTH-2:0], queue_read[HEADER_QUEUE_DEPTH-1]};
      if (queue_to_head) memory_row <= 1'b0;
      else if (memory_write) memory_row <= ~memory_row;
      if (memory_write & memory_row) memory_write_entry <= memory_write_entry + 3'd1;
      if (memory_read_timer == 3'd1) memory_read_entry <= memory_read_entry + 3'd1;
      memory_count <= memory_count + 4'(memory_write & memory_row) - 4'(memory_read_start);
      if (memory_read_start) memory_read_timer <= 3'd1;
      else if (memory_read_timer == 3'd4) memory_read_timer <= '0;
      else if (memory_read_timer != '0) memory_read_timer <= memory_read_timer + 3'd1;
      stored_count <= stored_count + 4'(queue_push) - 4'((queue_to_head | memory_to_head));
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < HEADER_QUEUE_DEPTH; i++) begin
      if (queue_push && queue_write[i]) queue_header[i] <= header_data;
    end
    if (memory_read_timer == 3'd3) memory_high <= header_rdata[31:0];
  end

  // HEAD REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      head_next <= '0;
      head_read_started <= 1'b0;
    end else begin
      if (head_load) begin
        head_valid <= 1'b1;
        head_next <= '0;
        head_read_started <= 1'b0;
      end else begin
        if (head_finishing) head_valid <= 1'b0;
        else if (head_granted) head_next <= head_next + 3'd1;
        if (reader_start) head_read_started <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_header <= load_header;
      head_is_dp <= load_is_dp;
      head_length <= load_is_dp ? load_header[42:32] : '0;
    end
  end

  // CREDIT RETURN
  // A header credit goes back once the packet's last TLP has left on tunnel_out. Every
  // packet holds a credit until then, so at most eight are in flight. TLPs leave in the
  // order of their grants, and each entry counts the TLPs of its packet still to leave.
  logic [7:0]        return_type_1;
  logic [7:0][2:0]   return_left;
  logic [2:0]        return_write;
  logic [2:0]        return_read;
  logic              return_push;
  logic              return_last;

  assign return_push = head_granted & head_on_header;
  assign return_last = return_left[return_read] == 3'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      return_write <= '0;
      return_read <= '0;
      credit_return_1 <= 1'b0;
      credit_return_2 <= 1'b0;
    end else begin
      if (return_push) return_write <= return_write + 3'd1;
      if (tlp_sent & return_last) return_read <= return_read + 3'd1;
      credit_return_1 <= tlp_sent & return_last & return_type_1[return_read];
      credit_return_2 <= tlp_sent & return_last & ~return_type_1[return_read];
    end
  end

  always_ff @(posedge clk) begin
    if (return_push) begin
      return_type_1[return_write] <= head_is_dp;
      return_left[return_write] <= head_tlps + 3'd1;
    end
    if (tlp_sent & ~return_last) return_left[return_read] <= return_left[return_read] - 3'd1;
  end

  // TLP REQUEST
  always_ff @(posedge clk) begin
    if (reset) begin
      tlp_request <= 1'b0;
      tlp_is_header <= 1'b0;
      tlp_credits <= '0;
      tlp_beats <= '0;
    end else if (head_load) begin
      tlp_request <= 1'b1;
      tlp_is_header <= 1'b1;
      tlp_credits <= 3'd1;
      tlp_beats <= 5'd1;
    end else if (head_granted) begin
      tlp_request <= 1'b0;
    end else if (head_valid & head_on_header) begin
      tlp_request <= 1'b1;
    end else begin
      // A data request falls again when hub beats start to wait. A grant that was
      // already given is still served, since the TLP stays ready.
      tlp_request <= data_ready;
      if (data_ready) begin
        tlp_is_header <= 1'b0;
        tlp_credits <= data_tlp_credits(tlp_length);
        tlp_beats <= tlp_payload_beats + 5'd1;
      end
    end
  end

  // BUFFER READER
  // The reader walks the payload of one packet from its first beat and keeps the prefetch
  // queue filled. Reads win the buffer port over hub beats.
  logic         reader_active;
  logic [6:0]   reader_offset;
  logic [6:0]   reader_end;
  logic [6:0]   reader_written;
  logic [2:0]   read_pipe;
  logic [2:0]   prefetch_reserved;     // prefetch entries plus reads in flight
  logic         stream_pop;

  assign reader_start = ~reader_active & head_valid & head_tlps != '0 & ~head_read_started;
  assign reader_written = write_sequence != reader_sequence ? 7'd64 : write_count;
  assign stream_pop = stream_left != '0;
  assign read_now = reader_active && reader_offset < reader_written
                    && 4'(prefetch_reserved) < 4'(PREFETCH_DEPTH) + 4'(stream_pop)
                    && (stream_pop || !queue_busy);

  // The head packet's payload sits in slot reader_sequence[1:0] once its reads have started.
  always_ff @(posedge clk) begin
    if (reset) begin
      reader_active <= 1'b0;
      read_pipe <= '0;
      prefetch_reserved <= '0;
      next_sequence <= '0;
      reader_sequence <= '0;
    end else begin
      read_pipe <= {read_pipe[1:0], read_now};
      prefetch_reserved <= prefetch_reserved + 3'(read_now) - 3'(stream_pop);
      if (reader_start) begin
        reader_active <= 1'b1;
        reader_sequence <= next_sequence;
        next_sequence <= next_sequence + 3'd1;
        reader_offset <= '0;
        reader_end <= head_total_beats;
      end else if (read_now) begin
        reader_offset <= reader_offset + 7'd1;
        if (reader_offset + 7'd1 == reader_end) reader_active <= 1'b0;
      end
    end
  end

  // BUFFER PORT
  always_comb begin
    buffer_ce = read_now | buffer_write;
    buffer_we = ~read_now & buffer_write;
    buffer_addr = read_now ? {reader_sequence[1:0], reader_offset[5:0]}
                           : {write_sequence[1:0], write_count[5:0]};
    buffer_wdata = item_data;
  end

  // PREFETCH QUEUE
  logic [PREFETCH_DEPTH-1:0][127:0] prefetch_data;
  logic [1:0]   prefetch_write;
  logic [1:0]   prefetch_read;

  always_ff @(posedge clk) begin
    if (reset) begin
      prefetch_write <= '0;
      prefetch_read <= '0;
      prefetch_count <= '0;
    end else begin
      prefetch_count <= prefetch_count + 3'(read_pipe[2]) - 3'(stream_pop);
      if (read_pipe[2]) prefetch_write <= prefetch_write + 2'd1;
      if (stream_pop) prefetch_read <= prefetch_read + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pipe[2]) prefetch_data[prefetch_write] <= buffer_rdata;
  end

  // STREAM
  logic [3:0]   stream_last_bytes;
  logic [127:0] first_beat;

  assign first_beat = head_on_header ? {head_header, tlp_header(PDF_HEADER, hopid_out, 8'd12)}
                                     : {96'd0, tlp_header(tlp_pdf, hopid_out, tlp_length)};

  always_ff @(posedge clk) begin
    if (reset) begin
      stream_left <= '0;
      out_valid <= 1'b0;
      out_data <= '0;
      out_sop <= 1'b0;
      out_eop <= 1'b0;
      out_bytes <= '0;
    end else if (head_granted) begin
      stream_left <= head_on_header ? '0 : tlp_payload_beats;
      stream_last_bytes <= 4'(tlp_length - 8'd1);
      out_valid <= 1'b1;
      out_data <= first_beat;
      out_sop <= 1'b1;
      out_eop <= head_on_header;
      out_bytes <= 4'd15;
    end else if (stream_pop) begin
      stream_left <= stream_left - 5'd1;
      out_valid <= 1'b1;
      out_data <= prefetch_data[prefetch_read];
      out_sop <= 1'b0;
      out_eop <= stream_left == 5'd1;
      out_bytes <= stream_left == 5'd1 ? stream_last_bytes : 4'd15;
    end else begin
      out_valid <= 1'b0;
      out_data <= '0;
      out_sop <= 1'b0;
      out_eop <= 1'b0;
      out_bytes <= '0;
    end
  end

endmodule
