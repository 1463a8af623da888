`timescale 1ns/1ps

module crd_tb;
  import crd_tb_pkg::*;

  // CLOCKS AND RESETS
  real    core_period = 0.952;
  real    ring_period = 4.0;
  logic   clk_core = 1'b0;
  logic   clk_ring = 1'b0;
  logic   core_sample = 1'b0;
  logic   ring_sample = 1'b0;
  logic   core_rst_n = 1'b0;
  logic   ring_rst_n = 1'b0;
  longint ring_edges;

  // PORTS
  logic [3:0]   cpl_valid;
  logic [3:0]   cpl_ready;
  logic [511:0] cpl_data [4];
  logic [95:0]  cpl_header [4];
  logic [3:0]   rq_valid;
  logic [3:0]   rq_ready;
  logic [127:0] rq_header [4];
  logic [3:0]   wr_valid;
  logic [3:0]   wr_ready;
  logic [511:0] wr_data [4];
  logic [127:0] wr_header [4];
  logic         ring_in_valid;
  logic [31:0]  ring_in_data;
  logic         ring_out_valid;
  logic [31:0]  ring_out_data;
  logic [19:0]  scan_out;

  // RING MASTER
  logic         ring_request = 1'b0;
  logic [63:0]  ring_request_words = '0;
  logic         ring_request_blind = 1'b0;
  logic         ring_done;
  logic [63:0]  ring_response;
  logic         ring_lost;

  string  test_name;
  string  case_folder;
  longint watchdog_cycles = 3_000_000;

  // DESIGN
  jamun_crd dut (
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .cpl0_valid     (cpl_valid[0]),
    .cpl0_ready     (cpl_ready[0]),
    .cpl0_data      (cpl_data[0]),
    .cpl0_header    (cpl_header[0]),
    .cpl1_valid     (cpl_valid[1]),
    .cpl1_ready     (cpl_ready[1]),
    .cpl1_data      (cpl_data[1]),
    .cpl1_header    (cpl_header[1]),
    .cpl2_valid     (cpl_valid[2]),
    .cpl2_ready     (cpl_ready[2]),
    .cpl2_data      (cpl_data[2]),
    .cpl2_header    (cpl_header[2]),
    .cpl3_valid     (cpl_valid[3]),
    .cpl3_ready     (cpl_ready[3]),
    .cpl3_data      (cpl_data[3]),
    .cpl3_header    (cpl_header[3]),
    .rq0_valid      (rq_valid[0]),
    .rq0_ready      (rq_ready[0]),
    .rq0_header     (rq_header[0]),
    .rq1_valid      (rq_valid[1]),
    .rq1_ready      (rq_ready[1]),
    .rq1_header     (rq_header[1]),
    .rq2_valid      (rq_valid[2]),
    .rq2_ready      (rq_ready[2]),
    .rq2_header     (rq_header[2]),
    .rq3_valid      (rq_valid[3]),
    .rq3_ready      (rq_ready[3]),
    .rq3_header     (rq_header[3]),
    .wr0_valid      (wr_valid[0]),
    .wr0_ready      (wr_ready[0]),
    .wr0_data       (wr_data[0]),
    .wr0_header     (wr_header[0]),
    .wr1_valid      (wr_valid[1]),
    .wr1_ready      (wr_ready[1]),
    .wr1_data       (wr_data[1]),
    .wr1_header     (wr_header[1]),
    .wr2_valid      (wr_valid[2]),
    .wr2_ready      (wr_ready[2]),
    .wr2_data       (wr_data[2]),
    .wr2_header     (wr_header[2]),
    .wr3_valid      (wr_valid[3]),
    .wr3_ready      (wr_ready[3]),
    .wr3_data       (wr_data[3]),
    .wr3_header     (wr_header[3]),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_in        (20'd0),
    .scan_out       (scan_out)
  );

  // BENCH MODELS
  for (genvar host = 0; host < HOSTS; host++) begin : hosts
    crd_tb_host #(.HOST(host)) u_host (
      .clk_core   (clk_core),
      .sample     (core_sample),
      .core_rst_n (core_rst_n),
      .rq_valid   (rq_valid[host]),
      .rq_ready   (rq_ready[host]),
      .rq_header  (rq_header[host]),
      .cpl_valid  (cpl_valid[host]),
      .cpl_ready  (cpl_ready[host]),
      .cpl_data   (cpl_data[host]),
      .cpl_header (cpl_header[host])
    );
  end

  crd_tb_east u_east (
    .clk_core   (clk_core),
    .sample     (core_sample),
    .wr_valid   (wr_valid),
    .wr_ready   (wr_ready),
    .wr_data    (wr_data),
    .wr_header  (wr_header)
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
    .request_blind  (ring_request_blind),
    .done           (ring_done),
    .response_words (ring_response),
    .response_lost  (ring_lost)
  );

  // CLOCK GENERATION
  // Inputs change at the falling edge and outputs are sampled a tenth of a period
  // previous the rising edge, so zero-delay netlists and combinational paths both settle.
  initial begin : core_clock
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 0.952;
    end
    forever begin
      #(core_period * 0.4);
      core_sample = 1'b1;
      #(core_period * 0.1);
      core_sample = 1'b0;
      clk_core = 1'b1;
      cycle++;
      #(core_period * 0.5);
      clk_core = 1'b0;
    end
  end

  initial begin : ring_clock
    #1.3;
    forever begin
      #(ring_period * 0.4);
      ring_sample = 1'b1;
      #(ring_period * 0.1);
      ring_sample = 1'b0;
      clk_ring = 1'b1;
      ring_edges++;
      #(ring_period * 0.5);
      clk_ring = 1'b0;
    end
  end

  // OUTPUTS NOT WATCHED BY THE MODELS
  always @(posedge core_sample) begin
    if (core_started && $isunknown(scan_out)) begin
      fail("scan_out is unknown");
    end
  end

  // RESETS
  function automatic void core_rise(bit joint);
    core_rst_n = 1'b1;
    core_reset_low = 0;
    core_rise_cycle = cycle;
    core_resets++;
    epoch = joint ? 0 : (epoch + 1) % 4;
    cpl_timeout = 256;
    cpl_timeout_floor = 256;
    quarantine_over = 0;
    slot_free_after.delete();
    stale_top = 0;
    stale_channel = '{default: 0};
  endfunction

  task automatic wait_mid_completion(output bit met);
    met = 0;
    for (int count = 0; count < 64; count++) begin
      for (int host = 0; host < HOSTS; host++) begin
        if (host_mid[host]) begin
          note($sformatf("core reset at cycle %0d meets a completion part sent at host %0d", cycle, host));
          met = 1;
          return;
        end
      end
      @(posedge clk_core);
    end
  endtask

  task automatic apply_reset(bit core, bit ring, int core_cycles, int ring_cycles, bit on_core_edge);
    if (on_core_edge) begin
      @(negedge clk_core);
    end else begin
      @(negedge clk_ring);
    end
    if (core) begin
      core_rst_n = 1'b0;
      core_reset_low = 1;
      core_fall_cycle = cycle;
    end
    if (ring) begin
      ring_rst_n = 1'b0;
    end
    fork
      begin
        if (core) begin
          repeat (core_cycles) @(posedge clk_core);
          @(negedge clk_core);
          core_rise(ring);
        end
      end
      begin
        if (ring) begin
          repeat (ring_cycles) @(posedge clk_ring);
          @(negedge clk_ring);
          ring_rst_n = 1'b1;
        end
      end
    join
  endtask

  task automatic first_reset();
    // Both resets start together at time zero and last exactly their minimum lengths.
    core_reset_low = 1;
    core_fall_cycle = 0;
    fork
      begin
        repeat (CORE_GRACE) @(posedge clk_core);
        core_checking = 1;
        repeat (32 - CORE_GRACE) @(posedge clk_core);
        @(negedge clk_core);
        core_rst_n = 1'b1;
        core_reset_low = 0;
        core_rise_cycle = cycle;
        core_started = 1;
        epoch = 0;
      end
      begin
        repeat (8) @(posedge clk_ring);
        @(negedge clk_ring);
        ring_rst_n = 1'b1;
      end
    join
  endtask

  // RING ACCESS
  task automatic ring_access(input logic [31:0] word0, input logic [31:0] word1, input bit blind,
                             output logic [31:0] reply0, output logic [31:0] reply1, output bit lost);
    ring_request_words = {word1, word0};
    ring_request_blind = blind;
    ring_request = !ring_request;
    @(ring_done);
    reply0 = ring_response[31:0];
    reply1 = ring_response[63:32];
    lost = ring_lost;
  endtask

  function automatic logic [31:0] ring_word(logic [1:0] command, int node, int address);
    return {command, 3'(node), 1'b0, 10'd0, 16'(address)};
  endfunction

  function automatic bit response_ok(logic [31:0] word0, logic [31:0] reply0,
                                     logic [31:0] reply1, bit lost, bit error, bit returned,
                                     bit write);
    if (lost) begin
      fail("the response was lost");
      return 0;
    end
    if (returned) begin
      if (reply0 != word0) begin
        fail($sformatf("expected the request back unchanged, got %h %h", reply0, reply1));
        return 0;
      end
      return 1;
    end
    if (reply0[31:30] != 2'b11 || reply0[29:27] != word0[29:27] || reply0[15:0] != word0[15:0]
        || reply0[25:16] != 0) begin
      fail($sformatf("response word %h does not answer %h", reply0, word0));
      return 0;
    end
    if (reply0[26] != error) begin
      fail($sformatf("response error bit %0d, expected %0d", reply0[26], error));
      return 0;
    end
    if ((write || error) && reply1 != 0) begin
      fail($sformatf("response data %h, expected 0", reply1));
      return 0;
    end
    return 1;
  endfunction

  // RING PROGRAM
  function automatic string step_label(int step, int operation, int node, int address);
    return $sformatf("step %0d op %0d node %0d address %02h", step, operation, node, address);
  endfunction

  function automatic bit completions_sent(int read);
    for (int host = 0; host < HOSTS; host++) begin
      int key;
      key = read * 4 + host;
      if (plans_of.exists(key)) begin
        int plans [$];
        plans = plans_of[key];
        foreach (plans[index]) begin
          int plan;
          int gate;
          plan = plans[index];
          gate = int'(plan_records[plan][167:160]);
          if ((gate == 0 || gate_open.exists(gate)) && !plan_sent.exists(plan)) begin
            return 0;
          end
        end
      end else if (!default_sent.exists(key)) begin
        return 0;
      end
    end
    return 1;
  endfunction

  task automatic check_done_count(logic [31:0] value);
    int prefix;
    prefix = finished_prefix();
    if (int'(value) > prefix) begin
      fail($sformatf("DONE_COUNT reads %0d, only %0d descriptors have finished in queue order",
                     value, prefix));
    end
  endtask

  task automatic program_write(int node, int address, logic [31:0] data, logic [31:0] argument);
    logic [31:0] word0;
    logic [31:0] reply0;
    logic [31:0] reply1;
    bit          lost;
    word0 = ring_word(2'b10, node, address);

    // A quarantine that has passed stays over when CPL_TIMEOUT is raised afterwards.
    if (node == 0 && address == 'h17) begin
      if (!core_reset_low && cycle - core_rise_cycle >= 256 * cpl_timeout) begin
        quarantine_over = 1;
      end
      cpl_timeout_floor = longint'(data) < cpl_timeout ? longint'(data) : cpl_timeout;
    end
    ring_access(word0, data, 0, reply0, reply1, lost);
    if (!response_ok(word0, reply0, reply1, lost, argument[0], argument[1], 1)) begin
      return;
    end
    if (node == 0 && address == 'h17 && !argument[0]) begin
      cpl_timeout = longint'(data);
      cpl_timeout_floor = longint'(data);
    end
    if (node == 0 && address == 'h08 && !argument[0]) begin
      if (pushes >= desc_count) begin
        fail("more descriptor pushes than the case lists");
      end
      desc_pushed[pushes] = 1;
      pushes++;
    end
  endtask

  task automatic program_read(int node, int address, logic [31:0] data, logic [31:0] mask,
                              logic [31:0] argument);
    logic [31:0] word0;
    logic [31:0] reply0;
    logic [31:0] reply1;
    logic [31:0] expected;
    bit          lost;
    word0 = ring_word(2'b01, node, address);
    ring_access(word0, 32'd0, 0, reply0, reply1, lost);
    if (!response_ok(word0, reply0, reply1, lost, argument[0], argument[1], 0)) begin
      return;
    end
    if (argument[1] || argument[0]) begin
      return;
    end
    expected = data;
    if (argument[11:8] == 1) begin
      expected = data + 32'(stale_top);
      note($sformatf("%0d stale beats counted for the top", stale_top));
    end else if (argument[11:8] == 2) begin
      expected = data + 32'(stale_channel[(node - 1) & 3]);
      note($sformatf("%0d stale beats counted for channel %0d", stale_channel[(node - 1) & 3],
                     node - 1));
    end
    if ((reply1 & mask) != (expected & mask)) begin
      fail($sformatf("read %h, expected %h under mask %h", reply1, expected, mask));
    end
    if (node == 0 && address == 'h12) begin
      check_done_count(reply1);
    end
  endtask

  task automatic program_poll(int node, int address, logic [31:0] data, logic [31:0] mask,
                              logic [31:0] argument);
    logic [31:0] word0;
    logic [31:0] reply0;
    logic [31:0] reply1;
    bit          lost;
    longint      start;
    start = cycle;
    word0 = ring_word(2'b01, node, address);
    forever begin
      ring_access(word0, 32'd0, 0, reply0, reply1, lost);
      if (!response_ok(word0, reply0, reply1, lost, 0, 0, 0)) begin
        return;
      end
      if (node == 0 && address == 'h12) begin
        check_done_count(reply1);
      end
      if ((reply1 & mask) == (data & mask)) begin
        return;
      end
      if (cycle - start > longint'(argument)) begin
        fail($sformatf("still reads %h after %0d cycles, waiting for %h under mask %h",
                       reply1, argument, data, mask));
        return;
      end
    end
  endtask

  task automatic program_arm_ecc(int read, logic [31:0] data);
    logic [31:0] word0;
    logic [31:0] value;
    logic [31:0] reply0;
    logic [31:0] reply1;
    logic [9:0]  tag;
    bit          lost;
    if (!read_tag.exists(read)) begin
      fail($sformatf("read record %0d has not been taken, so its slot is unknown", read));
      return;
    end
    tag = read_tag[read];
    value = data | (32'(tag[4:0]) << 4);
    word0 = ring_word(2'b10, int'(tag[6:5]) + 1, 'h01);
    ring_access(word0, value, 0, reply0, reply1, lost);
    void'(response_ok(word0, reply0, reply1, lost, 0, 0, 1));
  endtask

  task automatic run_program();
    for (int step = 0; step < ring_count; step++) begin
      logic [127:0] entry;
      int           operation;
      int           node;
      int           address;
      logic [31:0]  data;
      logic [31:0]  mask;
      logic [31:0]  argument;
      entry = ring_steps[step];
      operation = int'(entry[127:120]);
      node = int'(entry[119:112]);
      address = int'(entry[111:96]);
      data = entry[95:64];
      mask = entry[63:32];
      argument = entry[31:0];
      step_name = step_label(step, operation, node, address);
      case (operation)
        'h00: return;
        'h01: program_write(node, address, data, argument);
        'h02: program_read(node, address, data, mask, argument);
        'h03: program_poll(node, address, data, mask, argument);
        'h04: repeat (argument) @(posedge clk_core);
        'h05: while (writes_done < int'(argument)) @(posedge clk_core);
        'h06: begin
          bit met;
          if (argument[0]) begin
            wait_mid_completion(met);
            if (argument[2] && !met) begin
              fail("the core reset met no completion part sent");
            end
          end
          apply_reset(argument[0], argument[1], int'(data[15:0]), int'(data[31:16]), 0);
        end
        'h07: begin
          if (!gate_open.exists(int'(argument))) begin
            gate_open[int'(argument)] = 1;
            gate_cycle[int'(argument)] = cycle;
          end
        end
        'h08: program_arm_ecc(int'(argument), data);
        'h09: while (!read_hosts.exists(int'(argument)) || read_hosts[int'(argument)] < HOSTS) begin
          @(posedge clk_core);
        end
        'h0A: while (!completions_sent(int'(argument))) @(posedge clk_core);
        default: fail("unknown operation");
      endcase
    end
    fail("the ring program has no end step");
  endtask

  // END CHECKS
  task automatic end_checks();
    step_name = "end checks";
    for (int read = 0; read < read_count; read++) begin
      if (read_records[read][296]) begin
        continue;
      end
      for (int host = 0; host < HOSTS; host++) begin
        if (!read_taken.exists(read * 4 + host)) begin
          fail($sformatf("read record %0d (descriptor %0d chunk %0d) never reached host %0d",
                         read, read_records[read][271:256], read_records[read][287:272], host));
        end
      end
      if (!completions_sent(read)) begin
        fail($sformatf("read record %0d still has completions to send", read));
      end
      for (int host = 0; host < HOSTS; host++) begin
        int key;
        key = read * 4 + host;
        if (plans_of.exists(key)) begin
          int plans [$];
          plans = plans_of[key];
          foreach (plans[index]) begin
            if (!plan_sent.exists(plans[index])) begin
              fail($sformatf("planned completion %0d was never sent", plans[index]));
            end
          end
        end
      end
    end
    for (int record = 0; record < expect_count; record++) begin
      if (expect_records[record][304]) begin
        continue;
      end
      for (int host = 0; host < HOSTS; host++) begin
        if (!expect_seen.exists(record * 4 + host)) begin
          fail($sformatf("write of descriptor %0d chunk %0d beat %0d never reached host %0d",
                         expect_records[record][271:256], expect_records[record][287:272],
                         expect_records[record][295:288], host));
        end
      end
    end
  endtask

  // UPDATE DISTANCES
  // The accumulator is not visible, so the distance between two updates of one entry is
  // estimated from their west port cycles plus one cycle per lane hop to the channel.
  task automatic report_distances();
    int counts [8];
    step_name = "update distances";
    counts = '{default: 0};
    foreach (arrivals[key]) begin
      longint times [$];
      times = arrivals[key];
      times.sort();
      for (int index = 1; index < times.size(); index++) begin
        counts[times[index] - times[index-1] > 7 ? 7 : int'(times[index] - times[index-1])]++;
      end
    end
    for (int distance = 0; distance < 7; distance++) begin
      note($sformatf("updates of one entry at estimated distance %0d: %0d", distance,
                     counts[distance]));
    end
    note($sformatf("updates of one entry at estimated distance 7 or more: %0d", counts[7]));
    for (int distance = 1; distance <= 5; distance++) begin
      if (counts[distance] == 0) begin
        fail($sformatf("no two updates of one entry came at estimated distance %0d", distance));
      end
    end
  endtask

  // PHASE ALIGNMENT
  // A decision is judged from the beats taken up to each cutoff in this range before
  // cpl3_ready falls, because the station's delay to the alignment unit is not specified.
  // Every pause of phase_sparse under seeds 0 to 3 met the cutoff of 4 cycles and no other
  // common one, so the range holds only that value. Widen it if that delay changes.
  localparam int CUTOFF_NEAREST = 4;
  localparam int CUTOFF_FARTHEST = 4;

  longint pause_starts [$];
  int     pause_lengths [$];
  bit     pause_at [longint];
  longint pause_fall = -1;

  // A case with the phase check is too light for a station to hold back a beat, so every
  // run of cpl3_ready low after start-up is taken as a move of host 3.
  always @(posedge core_sample) begin
    if (phase_check && core_started && !core_reset_low && cycle > core_rise_cycle + READY_RISE) begin
      if (cpl_ready[3] !== 1'b1 && pause_fall < 0) begin
        pause_fall = cycle;
      end else if (cpl_ready[3] === 1'b1 && pause_fall >= 0) begin
        pause_starts.push_back(pause_fall);
        pause_lengths.push_back(int'(cycle - pause_fall));
        pause_at[pause_fall] = 1;
        pause_fall = -1;
      end
    end
  end

  task automatic report_alignment();
    longint first;
    longint instant;
    int     judged = 0;
    int     holds = 0;
    int     quiet = 0;
    step_name = "phase alignment";
    if (pause_fall >= 0) begin
      fail($sformatf("cpl3_ready has been low since cycle %0d", pause_fall));
    end
    if (pause_starts.size() == 0) begin
      fail("cpl3_ready never went low, so no alignment decision could be judged");
      return;
    end

    // Pauses
    first = pause_starts[0];
    foreach (pause_starts[index]) begin
      longint start;
      int     length;
      bit     matched;
      string  phases;
      start = pause_starts[index];
      length = pause_lengths[index];
      matched = 0;
      phases = "";
      if (length < PAUSE_SHORTEST || length > PAUSE_LONGEST) begin
        fail($sformatf("cpl3_ready was low for %0d cycles from cycle %0d, outside %0d to %0d",
                       length, start, PAUSE_SHORTEST, PAUSE_LONGEST));
      end
      if ((start - first) % DECISION_INTERVAL != 0) begin
        fail($sformatf("pause at cycle %0d is %0d cycles after the first one at %0d, not a multiple of %0d",
                       start, start - first, first, DECISION_INTERVAL));
      end
      for (int cutoff = CUTOFF_NEAREST; cutoff <= CUTOFF_FARTHEST; cutoff++) begin
        int relative;
        int move;
        move = required_move(start - cutoff, relative);
        if (move == length) begin
          matched = 1;
        end
        phases = {phases, $sformatf(" %0d", relative)};
      end
      if (!matched) begin
        fail($sformatf("pause of %0d cycles at cycle %0d, but host 3's phase relative to host 1 is%s at cutoffs %0d to %0d",
                       length, start, phases, CUTOFF_NEAREST, CUTOFF_FARTHEST));
      end
    end

    // Decision instants
    instant = first - DECISION_INTERVAL * ((first - core_rise_cycle) / DECISION_INTERVAL);
    for (; instant + PHASE_ROUND < cycle; instant += DECISION_INTERVAL) begin
      bit    move_everywhere;
      bit    hold_everywhere;
      bit    beats_everywhere;
      string phases;
      if (pause_at.exists(instant)) begin
        judged++;
        continue;
      end
      move_everywhere = 1;
      hold_everywhere = 1;
      beats_everywhere = 1;
      phases = "";
      for (int cutoff = CUTOFF_NEAREST; cutoff <= CUTOFF_FARTHEST; cutoff++) begin
        int relative;
        if (required_move(instant - cutoff, relative) == 0) begin
          move_everywhere = 0;
        end else begin
          hold_everywhere = 0;
        end
        beats_everywhere &= relative >= 0;
        phases = {phases, $sformatf(" %0d", relative)};
      end
      if (move_everywhere) begin
        fail($sformatf("no pause at cycle %0d, but host 3's phase relative to host 1 is%s at cutoffs %0d to %0d",
                       instant, phases, CUTOFF_NEAREST, CUTOFF_FARTHEST));
      end else if (hold_everywhere) begin
        judged++;
        holds++;
        quiet += int'(!beats_everywhere);
      end
    end

    note($sformatf("alignment: %0d pauses, %0d decisions judged (%0d without a move, %0d of them with no beat from host 1 or 3)",
                   pause_starts.size(), judged, holds, quiet));
    if (holds - quiet == 0) begin
      fail("no decision without a move was judged while hosts 1 and 3 both took beats");
    end
  endtask

  // FIGURES
  task automatic report_figures();
    step_name = "figures";
    if (phase_check) begin
      report_alignment();
    end
    if (distance_report) begin
      note($sformatf("%0d timed beats, %0d taken after their planned cycle (worst %0d cycles late)",
                     timed_beats, timed_late, timed_worst));
      report_distances();
    end
    if (measure_latency) begin
      if (latency_chunks == 0) begin
        fail("no chunk gave a latency sample");
      end else begin
        note($sformatf("FIGURE latency_cycles %0d", latency_worst));
        if (latency_worst > LATENCY_BOUND) begin
          fail($sformatf("worst latency %0d cycles is over the bound of %0d", latency_worst,
                         LATENCY_BOUND));
        end

        // The channels are copies, and every lane hop and merge point costs one cycle, so
        // the latency less those cycles must be the same for every chunk.
        begin
          int reference = -1;
          foreach (latency_base[read]) begin
            if (reference < 0) begin
              reference = read;
            end else if (latency_base[read] != latency_base[reference]) begin
              fail($sformatf("read record %0d has %0d cycles of latency beyond its hops and merge points, read record %0d has %0d",
                             read, latency_base[read], reference, latency_base[reference]));
            end
          end
        end
      end
    end

    if (window_first != 0) begin
      real lowest;
      string slowest;
      longint cycles;
      if (window_start_cycle < 0 || window_end_cycle <= window_start_cycle) begin
        fail("the throughput window was never closed");
        return;
      end
      cycles = window_end_cycle - window_start_cycle;
      lowest = 1.0e9;
      for (int host = 0; host < HOSTS; host++) begin
        real inbound;
        real outbound;
        inbound = 64.0 * (window_west[1][host] - window_west[0][host]) / (cycles * core_period);
        outbound = 64.0 * (window_east[1][host] - window_east[0][host]) / (cycles * core_period);
        note($sformatf("host %0d: %0.2f GB/s in, %0.2f GB/s out over %0d cycles", host, inbound,
                       outbound, cycles));
        if (inbound < lowest) begin
          lowest = inbound;
          slowest = $sformatf("host %0d in", host);
        end
        if (outbound < lowest) begin
          lowest = outbound;
          slowest = $sformatf("host %0d out", host);
        end
      end
      note($sformatf("FIGURE host_gbps %0.2f", lowest));

      // Every west port must take a beat in every cycle of the window. A case judged by its
      // rate only reports the cycles that a port missed.
      for (int host = 0; host < HOSTS; host++) begin
        int    missed = 0;
        int    starved = 0;
        string first;
        foreach (idle_cycles[host][index]) begin
          if (idle_cycles[host][index] > window_start_cycle
              && idle_cycles[host][index] <= window_end_cycle) begin
            if (missed == 0) begin
              first = $sformatf("%0d", idle_cycles[host][index]);
            end
            missed++;
            starved += int'(idle_ready[host][index]);
          end
        end
        if (judge_rate) begin
          note($sformatf("west port %0d took no beat in %0d cycles of the steady window (%0d with cpl_ready low, %0d with nothing to send)",
                         host, missed, missed - starved, starved));
        end else if (missed > 0) begin
          fail($sformatf("west port %0d took no beat in %0d cycles of the steady window, first at cycle %s (%0d with cpl_ready low, %0d with nothing to send)",
                         host, missed, first, missed - starved, starved));
        end
      end
      if (judge_rate && lowest < HOST_RATE_FLOOR) begin
        fail($sformatf("%s moved %0.2f GB/s in the steady window, below %0.1f GB/s", slowest,
                       lowest, HOST_RATE_FLOOR));
      end
    end

    if (reorder_unplanned || shuffle_due) begin
      for (int host = 0; host < HOSTS; host++) begin
        note($sformatf("host %0d sent %0d completions ahead of an older read's", host,
                       sent_ahead[host]));
        if (shuffle_due && sent_ahead[host] == 0) begin
          fail($sformatf("host %0d sent every completion in read order under +shuffle", host));
        end
      end
    end
  endtask

  // RESET SWEEP
  localparam logic [31:0] ID_TOP = 32'h4352_4400;
  localparam logic [31:0] ID_CHANNEL = 32'h4352_4410;

  task automatic sweep_read(int node, int address, output logic [31:0] value);
    logic [31:0] reply0;
    bit          lost;
    logic [31:0] word0;
    word0 = ring_word(2'b01, node, address);
    ring_access(word0, 32'd0, 0, reply0, value, lost);
    void'(response_ok(word0, reply0, value, lost, 0, 0, 0));
  endtask

  task automatic sweep_once(int kind, int access, int offset, bit unit_core);
    logic [31:0] word0;
    logic [31:0] word1;
    logic [31:0] reply0;
    logic [31:0] reply1;
    logic [31:0] value;
    logic [31:0] previous;
    logic [31:0] reset_value;
    bit          lost;
    bit          core;
    bit          ring;
    int          node;
    int          address;
    bit          write;
    core = kind != 1;
    ring = kind != 0;
    node = access % 2 == 0 ? 0 : 4;
    write = access >= 2;
    address = !write ? 'h00 : node == 0 ? 'h17 : 'h06;
    reset_value = node == 0 ? 32'd256 : 32'd16;
    step_name = $sformatf("sweep %s reset at %0d %s into a %s of node %0d",
                          kind == 0 ? "core" : kind == 1 ? "ring" : "joint", offset,
                          unit_core ? "clk_core cycles" : "clk_ring cycles",
                          write ? "write" : "read", node);
    if (write) begin
      sweep_read(node, address, previous);
      word1 = 32'(3 + offset % 5 + (previous == 32'(3 + offset % 5) ? 1 : 0));
    end else begin
      word1 = 0;
    end
    word0 = ring_word(write ? 2'b10 : 2'b01, node, address);

    fork
      ring_access(word0, word1, 0, reply0, reply1, lost);
      begin
        if (unit_core) begin
          repeat (offset) @(posedge clk_core);
        end else begin
          repeat (offset) @(posedge clk_ring);
        end
        apply_reset(core, ring, 32, 8, unit_core);
      end
    join

    if (lost && !ring) begin
      fail("a core reset lost a ring response");
    end else if (!lost) begin
      if (reply0[31:30] != 2'b11 || reply0[29:27] != 3'(node) || reply0[15:0] != 16'(address)) begin
        fail($sformatf("response %h %h does not answer %h", reply0, reply1, word0));
      end else if (reply0[26] && !core) begin
        fail("a ring reset alone gave an error response");
      end else if (!write && !reply0[26] && reply1 != (node == 0 ? ID_TOP : ID_CHANNEL + 3)) begin
        fail($sformatf("ID read %h through a reset", reply1));
      end else if ((write || reply0[26]) && reply1 != 0) begin
        fail($sformatf("response data %h, expected 0", reply1));
      end
    end

    if (write) begin
      sweep_read(node, address, value);
      if (core && value != reset_value) begin
        fail($sformatf("register reads %h after a core reset, expected %h", value, reset_value));
      end else if (!core && !lost && !reply0[26] && value != word1) begin
        fail($sformatf("register reads %h after an answered write of %h", value, word1));
      end else if (!core && value != word1 && value != previous) begin
        fail($sformatf("register reads %h, neither the old %h nor the new %h", value, previous, word1));
      end
    end
    sweep_read(0, 'h02, value);
    if (int'(value[18:17]) != epoch) begin
      fail($sformatf("STATUS epoch %0d, expected %0d", value[18:17], epoch));
    end
  endtask

  task automatic reset_sweep();
    logic [31:0] reply0;
    logic [31:0] reply1;
    logic [31:0] value;
    bit          lost;
    longint      start;
    int          length;

    step_name = "sweep length";
    start = ring_edges;
    sweep_read(4, 'h00, value);
    length = int'(ring_edges - start);
    note($sformatf("one register access of node 4 takes %0d clk_ring cycles", length));

    for (int kind = 0; kind < 3; kind++) begin
      for (int access = 0; access < 4; access++) begin
        if (kind == 0) begin
          // A core reset moves in clk_core cycles, reads in steps of one and writes of four.
          for (int offset = 0; offset <= 4 * length + 4; offset += access < 2 ? 1 : 4) begin
            sweep_once(kind, access, offset, 1);
          end
        end else begin
          for (int offset = 0; offset <= length + 1; offset++) begin
            sweep_once(kind, access, offset, 0);
          end
        end
      end
    end

    // Words sent while the ring reset is asserted must be ignored.
    for (int count = 0; count < 3; count++) begin
      step_name = $sformatf("ring words during the ring reset, try %0d", count);
      fork
        apply_reset(0, 1, 0, 8, 0);
        begin
          repeat (RING_GRACE + 1) @(posedge clk_ring);
          ring_access(ring_word(2'b01, count == 1 ? 4 : 0, 'h00), 32'd0, 1, reply0, reply1, lost);
        end
      join
      repeat (40) @(posedge clk_ring);
      sweep_read(count == 1 ? 4 : 0, 'h00, value);
    end
  endtask

  // WATCHDOG
  initial begin : watchdog
    longint limit;
    #1;
    limit = watchdog_cycles;
    forever begin
      repeat (1000) @(posedge clk_core);
      if (case_timeout > 0 && cycle > case_timeout && case_timeout < limit) begin
        limit = case_timeout;
      end
      if (cycle > limit) begin
        fail($sformatf("watchdog: the run did not end within %0d clk_core cycles", limit));
        finish_run();
      end
    end
  end

  // MAIN
  initial begin : main
    int  seed;
    bit  loaded;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("cases=%s", case_folder)) begin
      case_folder = "tests/cases";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 0;
    end
    void'($value$plusargs("max_errors=%d", max_errors));
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    measure_latency = test_name == "latency";
    reorder_unplanned = $test$plusargs("reorder");
    shuffle_due = $test$plusargs("shuffle");

    if (test_name == "reset_sweep") begin
      loaded = 1;
      seed_random(longint'(seed));
    end else begin
      loaded = load_case({case_folder, "/", test_name});
      seed_random(case_words[1] ^ (longint'(seed) << 32));
    end
    note($sformatf("test %s, seed %0d, clk_core period %0.3f ns", test_name, seed, core_period));

    first_reset();
    if (loaded) begin
      if (test_name == "reset_sweep") begin
        reset_sweep();
      end else begin
        run_program();
        end_checks();
      end
      step_name = "drain";
      repeat (200) @(posedge clk_core);
      report_figures();
    end
    note($sformatf("%0d clk_core cycles, %0d write beats, stale beats %0d in the top", cycle,
             east_taken[0], stale_top));
    finish_run();
  end

endmodule
