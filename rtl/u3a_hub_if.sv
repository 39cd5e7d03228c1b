// Hub-side port registers, distribution of hub beats and the hub-out arbiter.
module u3a_hub_if
  import u3a_pkg::*;
#(
  parameter int ENGINES = 8
) (
  input  logic                         clk,
  input  logic                         reset,

  // HUB PORTS
  input  logic                         hub_in_valid,
  output logic                         hub_in_ready,
  input  logic [127:0]                 hub_in_data,
  input  logic [2:0]                   hub_in_adapter,
  input  logic                         hub_in_sop,
  input  logic                         hub_in_eop,
  input  logic [3:0]                   hub_in_bytes,
  input  logic [1:0]                   hub_in_kind,
  output logic                         hub_out_valid,
  input  logic                         hub_out_ready,
  output logic [127:0]                 hub_out_data,
  output logic [2:0]                   hub_out_adapter,
  output logic                         hub_out_sop,
  output logic                         hub_out_eop,
  output logic [3:0]                   hub_out_bytes,
  output logic [1:0]                   hub_out_kind,

  // Beats of a disabled engine that were chosen before its reset and still wait
  // here are dropped before they reach the port.
  input  logic [ENGINES-1:0]           enable,

  // TO THE LINKS
  output logic [ENGINES-1:0]           in_valid,
  output logic [127:0]                 in_data,
  output logic [1:0]                   in_kind,
  output logic                         in_sop,
  output logic                         in_eop,
  output logic [3:0]                   in_bytes,

  // LGOOD AND LBAD
  input  logic [ENGINES-1:0]           ack_valid,
  input  logic [ENGINES-1:0][15:0]     ack_word,
  output logic [ENGINES-1:0]           ack_grant,

  // LCRD AND LRTY
  input  logic [ENGINES-1:0]           cmd_valid,
  input  logic [ENGINES-1:0][15:0]     cmd_word,
  output logic [ENGINES-1:0]           cmd_grant,

  // PACKET BEATS
  input  logic [ENGINES-1:0]           out_valid,
  input  logic [ENGINES-1:0][127:0]    out_data,
  input  logic [ENGINES-1:0][1:0]      out_kind,
  input  logic [ENGINES-1:0]           out_sop,
  input  logic [ENGINES-1:0]           out_eop,
  input  logic [ENGINES-1:0][3:0]      out_bytes,
  output logic [ENGINES-1:0]           out_grant
);

  localparam int QUEUE_DEPTH = 3;

  // Round robin: the first request above the last winner, else the lowest one.
  function automatic logic [ENGINES-1:0] round_robin(input logic [ENGINES-1:0] request,
                                                     input logic [ENGINES-1:0] served);
    logic [ENGINES-1:0] upper;
    upper = request & ~served;
    if (upper != '0) return upper & (~upper + 1'b1);
    return request & (~request + 1'b1);
  endfunction

  // Bits up to and including the winner, kept as the next round's mask.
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

  // A copy of ENABLE that falls with the engine's reset, one cycle after the write
  logic [ENGINES-1:0] engine_on;

  always_ff @(posedge clk) begin
    engine_on <= enable;
  end

  function automatic logic engine_enabled(input logic [2:0] adapter);
    logic enabled;
    enabled = 1'b0;
    for (int e = 0; e < ENGINES; e++) begin
      if (adapter == 3'(e)) enabled = engine_on[e];
    end
    return enabled;
  endfunction

  // RESET STRETCH
  // The ports stay closed for two cycles after reset falls, so that hub_in_ready and
  // hub_out_valid stay low for four cycles after the pin rises.
  logic [1:0] reset_delay;
  logic       port_reset;

  always_ff @(posedge clk) begin
    reset_delay <= {reset_delay[0], reset};
  end

  assign port_reset = reset | (|reset_delay);

  // HUB-IN PORT REGISTERS
  logic hub_in_accept;

  assign hub_in_accept = hub_in_valid & hub_in_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      hub_in_ready <= 1'b0;
      in_valid <= '0;
    end else begin
      hub_in_ready <= ~port_reset;
      for (int e = 0; e < ENGINES; e++) begin
        in_valid[e] <= hub_in_accept && hub_in_adapter == 3'(e) && hub_in_kind != 2'd3;
      end
    end
  end

  always_ff @(posedge clk) begin
    in_data <= hub_in_data;
    in_kind <= hub_in_kind;
    in_sop <= hub_in_sop;
    in_eop <= hub_in_eop;
    in_bytes <= hub_in_bytes;
  end

  // PACKET BEAT PICK
  // The packet grant is registered because the tiles sit across the die. A tile holds its
  // beat until it sees out_grant, so the beat is fetched one cycle after the pick and the
  // engine just picked is masked for that cycle.
  logic [ENGINES-1:0] beat_served;
  logic [ENGINES-1:0] beat_pick;
  logic [1:0]         queue_count;
  logic               queue_space;

  assign queue_space = 3'(queue_count) + 3'(|out_grant) < 3'(QUEUE_DEPTH);
  assign beat_pick = queue_space ? round_robin(out_valid & ~out_grant, beat_served) : '0;

  always_ff @(posedge clk) begin
    if (port_reset) begin
      out_grant <= '0;
      beat_served <= '0;
    end else begin
      out_grant <= beat_pick;
      if (beat_pick != '0) beat_served <= served_mask(beat_pick);
    end
  end

  // PACKET BEAT FETCH
  logic [127:0] fetch_data;
  logic [1:0]   fetch_kind;
  logic         fetch_sop;
  logic         fetch_eop;
  logic [3:0]   fetch_bytes;
  logic         fetch_valid;

  always_comb begin
    fetch_data = '0;
    fetch_kind = '0;
    fetch_sop = 1'b0;
    fetch_eop = 1'b0;
    fetch_bytes = '0;
    for (int e = 0; e < ENGINES; e++) begin
      fetch_data = fetch_data | (out_data[e] & {128{out_grant[e]}});
      fetch_kind = fetch_kind | (out_kind[e] & {2{out_grant[e]}});
      fetch_sop = fetch_sop | (out_sop[e] & out_grant[e]);
      fetch_eop = fetch_eop | (out_eop[e] & out_grant[e]);
      fetch_bytes = fetch_bytes | (out_bytes[e] & {4{out_grant[e]}});
    end
  end

  assign fetch_valid = |(out_grant & out_valid);

  // PACKET BEAT QUEUE
  logic [QUEUE_DEPTH-1:0][127:0] queue_data;
  logic [QUEUE_DEPTH-1:0][1:0]   queue_kind;
  logic [QUEUE_DEPTH-1:0]        queue_sop;
  logic [QUEUE_DEPTH-1:0]        queue_eop;
  logic [QUEUE_DEPTH-1:0][3:0]   queue_bytes;
  logic [QUEUE_DEPTH-1:0][2:0]   queue_adapter;
  logic [QUEUE_DEPTH-1:0]        queue_filled;
  logic [QUEUE_DEPTH-1:0]        queue_live;       // engine not disabled since the fetch
  logic [QUEUE_DEPTH-1:0]        queue_write;      // one-hot
  logic [QUEUE_DEPTH-1:0]        queue_read;       // one-hot
  logic                          queue_pop;

  always_ff @(posedge clk) begin
    if (port_reset) begin
      queue_count <= '0;
      queue_write <= QUEUE_DEPTH'(1);
      queue_read <= QUEUE_DEPTH'(1);
      queue_filled <= '0;
      queue_live <= '0;
    end else begin
      queue_count <= queue_count + 2'(fetch_valid) - 2'(queue_pop);
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        if (fetch_valid && queue_write[i]) queue_filled[i] <= 1'b1;
        else if (queue_pop && queue_read[i]) queue_filled[i] <= 1'b0;
        if (fetch_valid && queue_write[i]) queue_live[i] <= 1'b1;
        else if (!engine_enabled(queue_adapter[i])) queue_live[i] <= 1'b0;
      end
      if (fetch_valid) queue_write <= {queue_write[QUEUE_DEPTH-2:0], queue_write[QUEUE_DEPTH-1]};
      if (queue_pop) queue_read <= {queue_read[QUEUE_DEPTH-2:0], queue_read[QUEUE_DEPTH-1]};
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (fetch_valid && queue_write[i]) begin
        queue_data[i] <= fetch_data;
        queue_kind[i] <= fetch_kind;
        queue_sop[i] <= fetch_sop;
        queue_eop[i] <= fetch_eop;
        queue_bytes[i] <= fetch_bytes;
        queue_adapter[i] <= engine_index(out_grant);
      end
    end
  end

  // Queue head, selected by the one-hot read pointer
  logic [127:0] head_data;
  logic [1:0]   head_kind;
  logic         head_sop;
  logic         head_eop;
  logic [3:0]   head_bytes;
  logic [2:0]   head_adapter;
  logic         head_live;
  logic         head_ok;

  always_comb begin
    head_data = '0;
    head_kind = '0;
    head_sop = 1'b0;
    head_eop = 1'b0;
    head_bytes = '0;
    head_adapter = '0;
    head_live = 1'b0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      head_data = head_data | (queue_data[i] & {128{queue_read[i]}});
      head_kind = head_kind | (queue_kind[i] & {2{queue_read[i]}});
      head_sop = head_sop | (queue_sop[i] & queue_read[i]);
      head_eop = head_eop | (queue_eop[i] & queue_read[i]);
      head_bytes = head_bytes | (queue_bytes[i] & {4{queue_read[i]}});
      head_adapter = head_adapter | (queue_adapter[i] & {3{queue_read[i]}});
      head_live = head_live | (queue_live[i] & queue_read[i]);
    end
  end

  // A dead head is popped without being chosen
  assign head_ok = head_live & engine_enabled(head_adapter);

  // LRTY HOLD
  // An LRTY waits while its engine still has packet beats granted or queued here, because
  // it outranks them and must never fall between a header and its payload.
  logic [ENGINES-1:0] beats_held;
  logic [ENGINES-1:0] cmd_open;

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      beats_held[e] = out_grant[e];
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        beats_held[e] = beats_held[e] | (queue_filled[i] && queue_adapter[i] == 3'(e));
      end
      cmd_open[e] = cmd_valid[e] && !(cmd_word[e][7:4] == CMD_LRTY && beats_held[e]);
    end
  end

  // LINK COMMAND PICK
  logic [ENGINES-1:0] ack_served;
  logic [ENGINES-1:0] cmd_served;
  logic [ENGINES-1:0] ack_pick;
  logic [ENGINES-1:0] cmd_pick;
  logic               any_ack;
  logic               any_cmd;
  logic [15:0]        ack_selected;
  logic [15:0]        cmd_selected;

  assign ack_pick = round_robin(ack_valid, ack_served);
  assign cmd_pick = round_robin(cmd_open, cmd_served);
  assign any_ack = |ack_valid;
  assign any_cmd = |cmd_open;

  always_comb begin
    ack_selected = '0;
    cmd_selected = '0;
    for (int e = 0; e < ENGINES; e++) begin
      ack_selected = ack_selected | (ack_word[e] & {16{ack_pick[e]}});
      cmd_selected = cmd_selected | (cmd_word[e] & {16{cmd_pick[e]}});
    end
  end

  // HUB-OUT CHOICE
  // The arbiter fills a two-beat skid ahead of the port register, and its grants wait only
  // on the registered room flag. hub_out_ready then reaches the port register and the skid
  // pointers alone, not the grants and counters of the links.
  localparam int SKID_DEPTH = 2;

  logic         room;                  // skid can take a beat this cycle
  logic         choice_valid;
  logic         choice_command;
  logic [127:0] choice_data;
  logic [2:0]   choice_adapter;
  logic [1:0]   choice_kind;
  logic         choice_sop;
  logic         choice_eop;
  logic [3:0]   choice_bytes;

  assign choice_command = any_ack | any_cmd;
  assign choice_valid = room & (choice_command | (queue_count != '0 & head_ok));
  assign queue_pop = queue_count != '0 & (~head_ok | (room & ~choice_command));
  assign ack_grant = ack_pick & {ENGINES{room}};
  assign cmd_grant = cmd_pick & {ENGINES{room & ~any_ack}};

  always_comb begin
    if (choice_command) begin
      choice_data = {112'd0, any_ack ? ack_selected : cmd_selected};
      choice_adapter = engine_index(any_ack ? ack_pick : cmd_pick);
      choice_kind = KIND_COMMAND;
      choice_sop = 1'b1;
      choice_eop = 1'b1;
      choice_bytes = 4'd7;
    end else begin
      choice_data = head_data;
      choice_adapter = head_adapter;
      choice_kind = head_kind;
      choice_sop = head_sop;
      choice_eop = head_eop;
      choice_bytes = head_bytes;
    end
  end

  always_ff @(posedge clk) begin
    if (port_reset) begin
      ack_served <= '0;
      cmd_served <= '0;
    end else begin
      if (room & any_ack) ack_served <= served_mask(ack_pick);
      if (room & ~any_ack & any_cmd) cmd_served <= served_mask(cmd_pick);
    end
  end

  // OUTPUT SKID
  logic [SKID_DEPTH-1:0][127:0] skid_data;
  logic [SKID_DEPTH-1:0][2:0]   skid_adapter;
  logic [SKID_DEPTH-1:0][1:0]   skid_kind;
  logic [SKID_DEPTH-1:0]        skid_sop;
  logic [SKID_DEPTH-1:0]        skid_eop;
  logic [SKID_DEPTH-1:0][3:0]   skid_bytes;
  logic [SKID_DEPTH-1:0]        skid_live;       // engine not disabled since the choice
  logic                         skid_head_ok;
  logic                         skid_write;
  logic                         skid_read;
  logic [1:0]                   skid_count;
  logic [1:0]                   skid_count_next;
  logic                         skid_empty;
  logic                         skid_push;
  logic                         skid_pop;
  logic                         port_free;

  assign skid_empty = skid_count == '0;
  assign skid_head_ok = skid_live[skid_read] & engine_enabled(skid_adapter[skid_read]);
  assign port_free = ~hub_out_valid | hub_out_ready;
  assign skid_push = choice_valid & ~(port_free & skid_empty);
  assign skid_pop = ~skid_empty & (port_free | ~skid_head_ok);
  assign skid_count_next = skid_count + 2'(skid_push) - 2'(skid_pop);

  always_ff @(posedge clk) begin
    if (port_reset) begin
      skid_write <= 1'b0;
      skid_read <= 1'b0;
      skid_count <= '0;
      skid_live <= '0;
      room <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      if (skid_push) skid_write <= ~skid_write;
      if (skid_pop) skid_read <= ~skid_read;
      room <= skid_count_next < 2'(SKID_DEPTH);
      for (int i = 0; i < SKID_DEPTH; i++) begin
        if (choice_valid && skid_write == 1'(i)) skid_live[i] <= 1'b1;
        else if (!engine_enabled(skid_adapter[i])) skid_live[i] <= 1'b0;
      end
    end
  end

  // A chosen beat is written at skid_write even when it goes straight to the port, so that
  // the write enables do not wait for hub_out_ready.
  always_ff @(posedge clk) begin
    if (choice_valid) begin
      skid_data[skid_write] <= choice_data;
      skid_adapter[skid_write] <= choice_adapter;
      skid_kind[skid_write] <= choice_kind;
      skid_sop[skid_write] <= choice_sop;
      skid_eop[skid_write] <= choice_eop;
      skid_bytes[skid_write] <= choice_bytes;
    end
  end

  // HUB-OUT PORT REGISTER
  always_ff @(posedge clk) begin
    if (port_reset) hub_out_valid <= 1'b0;
    else if (port_free) hub_out_valid <= skid_empty ? choice_valid : skid_head_ok;
  end

  // Sideband fields reset so that no qualifier of the port is unknown after reset.
  always_ff @(posedge clk) begin
    if (port_reset) begin
      hub_out_adapter <= '0;
      hub_out_kind <= '0;
      hub_out_sop <= 1'b0;
      hub_out_eop <= 1'b0;
      hub_out_bytes <= '0;
    end else if (port_free && (choice_valid || !skid_empty)) begin
      hub_out_adapter <= skid_empty ? choice_adapter : skid_adapter[skid_read];
      hub_out_kind <= skid_empty ? choice_kind : skid_kind[skid_read];
      hub_out_sop <= skid_empty ? choice_sop : skid_sop[skid_read];
      hub_out_eop <= skid_empty ? choice_eop : skid_eop[skid_read];
      hub_out_bytes <= skid_empty ? choice_bytes : skid_bytes[skid_read];
    end
  end

  always_ff @(posedge clk) begin
    if (port_free) hub_out_data <= skid_empty ? choice_data : skid_data[skid_read];
  end

endmodule
