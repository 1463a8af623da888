`timescale 1ns/1ps

module crd_tb_channel;
  import crd_tb_pkg::*;

  localparam int CHANNEL = 2;
  localparam int NODE = CHANNEL + 1;
  localparam int INPUTS = 5;                // st, dn_in0, dn_in1, up_in0, up_in1
  localparam int OUTPUTS = 4;               // up_out0, up_out1, dn_out0, dn_out1
  localparam int BEAT_BITS = 525;
  localparam int EGRESS_BITS = 535;
  localparam int SLOT = 4;
  localparam int DESC = 9;
  localparam int CHUNK = 'hA35C;
  localparam int WAIT_CYCLES = 400;         // bound on every wait
  localparam int DRAIN_CYCLES = 60;

  localparam int ST = 0;
  localparam int DN_IN0 = 1;
  localparam int DN_IN1 = 2;
  localparam int UP_IN0 = 3;
  localparam int UP_IN1 = 4;
  localparam int UP_OUT0 = 0;
  localparam int UP_OUT1 = 1;
  localparam int DN_OUT0 = 2;
  localparam int DN_OUT1 = 3;

  localparam logic [31:0] ID_CHANNEL = 32'h4352_4410;
  localparam int REG_ID = 'h00;
  localparam int REG_DROP_COUNT = 'h04;
  localparam int REG_STATUS = 'h05;

  string input_names [INPUTS] = '{"st", "dn_in0", "dn_in1", "up_in0", "up_in1"};
  string output_names [OUTPUTS] = '{"up_out0", "up_out1", "dn_out0", "dn_out1"};
  int    input_host [INPUTS] = '{CHANNEL, 0, 1, 2, 3};

  // CLOCKS AND RESETS
  real    core_period = 0.952;
  real    ring_period = 4.0;
  logic   clk_core = 1'b0;
  logic   clk_ring = 1'b0;
  logic   core_sample = 1'b0;
  logic   ring_sample = 1'b0;
  logic   core_rst_n = 1'b0;
  logic   ring_rst_n = 1'b0;
  bit     running = 1;
  bit     started = 0;                      // the core reset has ended
  bit     done = 0;
  longint core_cycle = 0;

  // PORTS
  logic [INPUTS-1:0]    in_valid = '0;
  logic [INPUTS-1:0]    in_ready;
  logic [BEAT_BITS-1:0] in_beat [INPUTS] = '{default: '0};
  logic [OUTPUTS-1:0]   out_valid;
  logic [BEAT_BITS-1:0] out_beat [OUTPUTS];
  logic                 eg_valid;
  logic                 eg_ready = 1'b0;
  logic [EGRESS_BITS-1:0] eg_beat;
  logic                 alloc_valid = 1'b0;
  logic [4:0]           alloc_slot = '0;
  logic [3:0]           alloc_desc = '0;
  logic [15:0]          alloc_chunk = '0;
  logic                 free_valid;
  logic [4:0]           free_slot;
  logic                 ring_in_valid;
  logic [31:0]          ring_in_data;
  logic                 ring_out_valid;
  logic [31:0]          ring_out_data;
  logic [3:0]           scan_out;

  // RING MASTER
  logic        ring_request = 1'b0;
  logic [63:0] ring_request_words = '0;
  logic        ring_done;
  logic [63:0] ring_response;
  logic        ring_lost;

  // TRAFFIC
  logic [BEAT_BITS-1:0]   sending [INPUTS][128];
  int                     send_head [INPUTS] = '{default: 0};
  int                     send_tail [INPUTS] = '{default: 0};
  bit                     taken [INPUTS] = '{default: 0};
  logic [EGRESS_BITS-1:0] egress_seen [$];
  logic [BEAT_BITS-1:0]   lane_seen [$];
  int                     lane_seen_port [$];
  int                     free_seen [$];
  int                     free_after [$];    // egress beats taken before each free pulse
  bit                     egress_waiting = 0;
  logic [EGRESS_BITS-1:0] egress_held;
  int                     drops_expected = 0;

  // DESIGN
  crd_channel u_channel (
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (1'b0),
    .scan_in        (4'd0),
    .scan_out       (scan_out),
    .channel_id     (2'(CHANNEL)),
    .st_valid       (in_valid[ST]),
    .st_ready       (in_ready[ST]),
    .st_beat        (in_beat[ST]),
    .dn_in0_valid   (in_valid[DN_IN0]),
    .dn_in0_ready   (in_ready[DN_IN0]),
    .dn_in0_beat    (in_beat[DN_IN0]),
    .dn_in1_valid   (in_valid[DN_IN1]),
    .dn_in1_ready   (in_ready[DN_IN1]),
    .dn_in1_beat    (in_beat[DN_IN1]),
    .up_out0_valid  (out_valid[UP_OUT0]),
    .up_out0_ready  (1'b1),
    .up_out0_beat   (out_beat[UP_OUT0]),
    .up_out1_valid  (out_valid[UP_OUT1]),
    .up_out1_ready  (1'b1),
    .up_out1_beat   (out_beat[UP_OUT1]),
    .dn_out0_valid  (out_valid[DN_OUT0]),
    .dn_out0_ready  (1'b1),
    .dn_out0_beat   (out_beat[DN_OUT0]),
    .dn_out1_valid  (out_valid[DN_OUT1]),
    .dn_out1_ready  (1'b1),
    .dn_out1_beat   (out_beat[DN_OUT1]),
    .up_in0_valid   (in_valid[UP_IN0]),
    .up_in0_ready   (in_ready[UP_IN0]),
    .up_in0_beat    (in_beat[UP_IN0]),
    .up_in1_valid   (in_valid[UP_IN1]),
    .up_in1_ready   (in_ready[UP_IN1]),
    .up_in1_beat    (in_beat[UP_IN1]),
    .eg_valid       (eg_valid),
    .eg_ready       (eg_ready),
    .eg_beat        (eg_beat),
    .alloc_valid    (alloc_valid),
    .alloc_slot     (alloc_slot),
    .alloc_desc     (alloc_desc),
    .alloc_chunk    (alloc_chunk),
    .free_valid     (free_valid),
    .free_slot      (free_slot),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  crd_tb_ring u_ring (
    .clk_ring       (clk_ring),
    .sample         (ring_sample),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .request        (ring_request),
    .request_words  (ring_request_words),
    .request_blind  (1'b0),
    .done           (ring_done),
    .response_words (ring_response),
    .response_lost  (ring_lost)
  );

  // CLOCK GENERATION
  // Both clocks stop once the channel's own checks are done, so the runs of the top's
  // bench do not pay for a fifth channel.
  initial begin : core_clock
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 0.952;
    end
    while (running) begin
      #(core_period * 0.4);
      core_sample = 1'b1;
      #(core_period * 0.1);
      core_sample = 1'b0;
      clk_core = 1'b1;
      core_cycle++;
      #(core_period * 0.5);
      clk_core = 1'b0;
    end
  end

  initial begin : ring_clock
    #0.7;
    while (running) begin
      #(ring_period * 0.4);
      ring_sample = 1'b1;
      #(ring_period * 0.1);
      ring_sample = 1'b0;
      clk_ring = 1'b1;
      #(ring_period * 0.5);
      clk_ring = 1'b0;
    end
  end

  // BEATS
  function automatic logic [31:0] fp32_of(int value);
    int top = 0;
    for (int position = 0; position < 24; position++) begin
      if (value[position]) begin
        top = position;
      end
    end
    return {1'b0, 8'(127 + top), 23'((value << (23 - top)) & 'h7F_FFFF)};
  endfunction

  // Value i of beat b from host h is (h + 1) * (16 * b + i + 1), so every sum is
  // 10 * (16 * b + i + 1) and exact in any order of the hosts.
  function automatic logic [511:0] host_data(int host, int position);
    logic [511:0] data;
    for (int value = 0; value < 16; value++) begin
      data[32*value +: 32] = fp32_of((host + 1) * (16 * position + value + 1));
    end
    return data;
  endfunction

  function automatic logic [511:0] sum_data(int position);
    logic [511:0] data;
    for (int value = 0; value < 16; value++) begin
      data[32*value +: 32] = fp32_of(10 * (16 * position + value + 1));
    end
    return data;
  endfunction

  function automatic logic [511:0] marked_data(int port, int slot, int generation);
    return {16{fp32_of(1000 + 64 * port + 2 * slot + generation)}};
  endfunction

  function automatic logic [BEAT_BITS-1:0] lane_beat(int channel, int slot, int generation,
                                                     int position, int host, logic [511:0] data);
    return {1'b0, 2'(host), 2'(position), 2'(channel), 1'(generation), 5'(slot), data};
  endfunction

  function automatic logic [EGRESS_BITS-1:0] egress_beat(int position, logic [511:0] data);
    return {1'b0, 4'(DESC), 16'(CHUNK), 2'(position), data};
  endfunction

  // MONITOR
  always @(posedge core_sample) begin
    for (int port = 0; port < INPUTS; port++) begin
      taken[port] = in_valid[port] && in_ready[port] === 1'b1;
    end

    if (started) begin
      for (int port = 0; port < INPUTS; port++) begin
        if ($isunknown(in_ready[port])) begin
          fail($sformatf("channel bench: %s_ready is unknown", input_names[port]));
        end
      end
      for (int port = 0; port < OUTPUTS; port++) begin
        if ($isunknown(out_valid[port])) begin
          fail($sformatf("channel bench: %s_valid is unknown", output_names[port]));
        end else if (out_valid[port] && $isunknown(out_beat[port])) begin
          fail($sformatf("channel bench: %s_beat is unknown while its valid is high", output_names[port]));
        end else if (out_valid[port]) begin
          lane_seen.push_back(out_beat[port]);
          lane_seen_port.push_back(port);
        end
      end
      if ($isunknown(scan_out)) begin
        fail("channel bench: scan_out is unknown");
      end

      if ($isunknown(eg_valid)) begin
        fail("channel bench: eg_valid is unknown");
      end else if (eg_valid && ($isunknown(eg_beat[534:512])
                                || !eg_beat[534] && $isunknown(eg_beat[511:0]))) begin
        fail("channel bench: eg_beat is unknown while eg_valid is high");
      end else if (egress_waiting && (!eg_valid || eg_beat !== egress_held)) begin
        fail("channel bench: an egress beat changed before it was taken");
      end
      egress_waiting = eg_valid && !eg_ready;
      egress_held = eg_beat;
      if (eg_valid && eg_ready) begin
        egress_seen.push_back(eg_beat);
      end

      if ($isunknown(free_valid)) begin
        fail("channel bench: free_valid is unknown");
      end else if (free_valid && $isunknown(free_slot)) begin
        fail("channel bench: free_slot is unknown while free_valid is high");
      end else if (free_valid) begin
        free_seen.push_back(int'(free_slot));
        free_after.push_back(egress_seen.size());
      end
    end
  end

  // DRIVE
  // eg_ready is low in every third cycle, so that a waiting egress beat is seen held.
  always @(negedge clk_core) begin
    for (int port = 0; port < INPUTS; port++) begin
      if (taken[port]) begin
        send_head[port]++;
        taken[port] = 0;
      end
      in_valid[port] = send_head[port] < send_tail[port];
      in_beat[port] = in_valid[port] ? sending[port][send_head[port]] : '0;
    end
    eg_ready = core_cycle % 3 != 1;
  end

  // STEPS
  function automatic void send(int port, logic [BEAT_BITS-1:0] beat);
    if (send_tail[port] == 128) begin
      fail($sformatf("channel bench: more than 128 beats for %s", input_names[port]));
      return;
    end
    sending[port][send_tail[port]] = beat;
    send_tail[port]++;
  endfunction

  function automatic bit all_sent();
    for (int port = 0; port < INPUTS; port++) begin
      if (send_head[port] < send_tail[port]) begin
        return 0;
      end
    end
    return 1;
  endfunction

  task automatic send_all(string step);
    int waited = 0;
    while (!all_sent()) begin
      @(posedge clk_core);
      waited++;
      if (waited > WAIT_CYCLES) begin
        fail($sformatf("channel bench, %s: lane inputs still not ready after %0d cycles", step, WAIT_CYCLES));
        return;
      end
    end
  endtask

  task automatic read_register(int address, output logic [31:0] value);
    logic [31:0] word0;
    word0 = {2'b01, 3'(NODE), 11'd0, 16'(address)};
    ring_request_words = {32'd0, word0};
    ring_request = !ring_request;
    @(ring_done);
    value = ring_response[63:32];
    if (ring_lost) begin
      fail($sformatf("channel bench: no response to the read of register %02h", address));
    end else if (ring_response[31:0] != {2'b11, 3'(NODE), 11'd0, 16'(address)}) begin
      fail($sformatf("channel bench: response %h does not answer the read of register %02h",
                     ring_response[31:0], address));
    end
  endtask

  task automatic check_registers(string step, int open_slots);
    logic [31:0] value;
    read_register(REG_DROP_COUNT, value);
    if (value != 32'(drops_expected)) begin
      fail($sformatf("channel bench, %s: DROP_COUNT reads %0d, expected %0d", step, value, drops_expected));
    end
    read_register(REG_STATUS, value);
    if (value[5:0] != 6'(open_slots)) begin
      fail($sformatf("channel bench, %s: STATUS shows %0d open slots, expected %0d", step, value[5:0], open_slots));
    end
  endtask

  task automatic check_quiet(string step, int egress, int lanes, int frees);
    if (egress_seen.size() != egress || lane_seen.size() != lanes || free_seen.size() != frees) begin
      fail($sformatf("channel bench, %s: %0d egress beats, %0d lane beats and %0d frees, expected %0d, %0d and %0d",
                     step, egress_seen.size(), lane_seen.size(), free_seen.size(), egress, lanes, frees));
    end
  endtask

  // Before the first allocation after a reset no slot is open, so every beat that
  // this channel would take is dropped: each input, each slot, both generations.
  task automatic closed_slots();
    for (int port = 0; port < INPUTS; port++) begin
      for (int slot = 0; slot < 32; slot++) begin
        for (int generation = 0; generation < 2; generation++) begin
          send(port, lane_beat(CHANNEL, slot, generation, (slot + generation + port) % 4,
                               input_host[port], marked_data(port, slot, generation)));
          drops_expected++;
        end
      end
    end
    send_all("closed slots");
    repeat (DRAIN_CYCLES) @(posedge clk_core);
    check_quiet("closed slots", 0, 0, 0);
    check_registers("closed slots", 0);
  endtask

  // One chunk in slot 4 from the four hosts on the lanes that carry them in the top,
  // with a beat for another channel on each input that has a way on.
  task automatic one_chunk();
    logic [BEAT_BITS-1:0] passing [$];
    int                   passing_port [$];
    int                   port_of_host [4] = '{DN_IN0, DN_IN1, ST, UP_IN1};
    int                   waited;

    @(negedge clk_core);
    alloc_valid = 1'b1;
    alloc_slot = 5'(SLOT);
    alloc_desc = 4'(DESC);
    alloc_chunk = 16'(CHUNK);
    @(negedge clk_core);
    alloc_valid = 1'b0;
    check_registers("slot 4 allocated", 1);

    for (int host = 0; host < 4; host++) begin
      for (int count = 0; count < 4; count++) begin
        int position;
        position = (count + host) % 4;
        send(port_of_host[host], lane_beat(CHANNEL, SLOT, 1, position, host, host_data(host, position)));
        if (count == 1) begin
          logic [BEAT_BITS-1:0] beat;
          int                   target;
          target = host == 3 ? 0 : 3;
          beat = lane_beat(target, 17 + host, host % 2, count, host, marked_data(port_of_host[host], 17, host));
          send(port_of_host[host], beat);
          passing.push_back(beat);
          passing_port.push_back(host == 3 ? UP_OUT1 : host % 2 == 1 ? DN_OUT1 : DN_OUT0);
        end
      end
    end
    begin
      logic [BEAT_BITS-1:0] beat;
      beat = lane_beat(1, 9, 0, 2, CHANNEL, marked_data(ST, 9, 0));
      send(ST, beat);
      passing.push_back(beat);
      passing_port.push_back(UP_OUT0);
    end
    send_all("one chunk");

    waited = 0;
    while ((egress_seen.size() < 4 || free_seen.size() < 1) && waited < WAIT_CYCLES) begin
      @(posedge clk_core);
      waited++;
    end
    repeat (DRAIN_CYCLES) @(posedge clk_core);
    check_quiet("one chunk", 4, 5, 1);
    for (int position = 0; position < 4 && position < egress_seen.size(); position++) begin
      if (egress_seen[position] !== egress_beat(position, sum_data(position))) begin
        string data;
        data = egress_seen[position][511:0] === sum_data(int'(egress_seen[position][513:512]))
               ? "its sum" : "other data";
        fail($sformatf("channel bench: egress beat %0d has position %0d, chunk %h, entry %0d, poison %0d and %s, expected position %0d, chunk %h, entry %0d, no poison and the sum",
                       position, egress_seen[position][513:512], egress_seen[position][529:514],
                       egress_seen[position][533:530], egress_seen[position][534], data,
                       position, 16'(CHUNK), DESC));
      end
    end
    if (free_seen.size() == 1 && (free_seen[0] != SLOT || free_after[0] != 4)) begin
      fail($sformatf("channel bench: slot %0d freed after %0d egress beats, expected slot %0d after 4",
                     free_seen[0], free_after[0], SLOT));
    end
    foreach (passing[index]) begin
      bit found = 0;
      foreach (lane_seen[seen]) begin
        found |= lane_seen_port[seen] == passing_port[index] && lane_seen[seen] === passing[index];
      end
      if (!found) begin
        fail($sformatf("channel bench: a beat for channel %0d from host %0d did not leave on %s unchanged",
                       passing[index][519:518], passing[index][523:522], output_names[passing_port[index]]));
      end
    end
    check_registers("slot 4 freed", 0);
  endtask

  // Late beats of the chunk and of the slot's next generation, after the slot was freed.
  task automatic late_beats();
    for (int generation = 1; generation >= 0; generation--) begin
      for (int position = 0; position < 4; position++) begin
        send(DN_IN1, lane_beat(CHANNEL, SLOT, generation, position, 1, host_data(1, position)));
        drops_expected++;
      end
    end
    send_all("late beats");
    repeat (DRAIN_CYCLES) @(posedge clk_core);
    check_quiet("late beats", 4, 5, 1);
    check_registers("late beats", 0);
  endtask

  // MAIN
  initial begin : main
    logic [31:0] value;
    fork
      begin
        repeat (32) @(posedge clk_core);
        @(negedge clk_core);
        core_rst_n = 1'b1;
        started = 1;
      end
      begin
        repeat (8) @(posedge clk_ring);
        @(negedge clk_ring);
        ring_rst_n = 1'b1;
      end
    join

    read_register(REG_ID, value);
    if (value != ID_CHANNEL + CHANNEL) begin
      fail($sformatf("channel bench: ID reads %h, expected %h", value, ID_CHANNEL + CHANNEL));
    end
    closed_slots();
    one_chunk();
    late_beats();

    note($sformatf("channel %0d at its own ports: %0d beats dropped, %0d egress beats, %0d beats passed on, %0d clk_core cycles",
                   CHANNEL, drops_expected, egress_seen.size(), lane_seen.size(), core_cycle));
    done = 1;
    running = 0;
  end

  // The top's bench ends the run, so the verdict fails here if these checks were cut short.
  final begin
    if (!done && error_count == 0) begin
      $display("BENCH FAIL channel bench did not finish");
    end
  end

endmodule
