`timescale 1ns/1ps

module crd_tb_host #(
  parameter int HOST = 0
) (
  input  logic         clk_core,
  input  logic         sample,                // just before each clk_core edge
  input  logic         core_rst_n,
  input  logic         rq_valid,
  output logic         rq_ready,
  input  logic [127:0] rq_header,
  output logic         cpl_valid,
  input  logic         cpl_ready,
  output logic [511:0] cpl_data,
  output logic [95:0]  cpl_header
);
  import crd_tb_pkg::*;

  typedef struct {
    int          read;
    int          plan;                        // -1 for the default completion
    int          order;
    logic [95:0] header;
    int          beats;
    int          position;
    longint      due;
    int          gate;
    int          start;                       // cycles after the gate opens
    int          gap;                         // idle cycles between beats
    longint      planned;                     // cycle of the first beat
    longint      hold_until;
    longint      read_cycle;
    logic [63:0] address;
    int          sent;
  } completion_t;

  completion_t waiting [$];
  completion_t current;
  bit          sending;
  bit          presented;
  int          next_order [int];              // read -> next completion to send
  int          tags_open [int];               // tag -> completions not yet sent
  bit          reset_seen;
  longint      last_unplanned_due;
  longint      tag_cycle [int];               // tag bits 7:0 -> cycle of the last read
  longint      first_read_rise = -1;

  initial begin
    rq_ready = 1'b0;
    cpl_valid = 1'b0;
    cpl_data = '0;
    cpl_header = '0;
  end

  // READ REQUESTS
  function automatic int match_read(logic [63:0] address, logic [9:0] tag);
    int chosen = -1;
    int candidates [$];
    if (!reads_at[HOST].exists(address)) begin
      return -1;
    end
    candidates = reads_at[HOST][address];
    foreach (candidates[index]) begin
      int read;
      read = candidates[index];
      if (read_taken.exists(read * 4 + HOST)) begin
        continue;
      end
      if (read_tag.exists(read)) begin
        if (read_tag[read] == tag) begin
          return read;
        end
      end else if (chosen < 0 && int'(read_records[read][295:288]) == int'(tag[6:5])) begin
        chosen = read;
      end
    end
    return chosen;
  endfunction

  function automatic void schedule(int read, logic [9:0] tag, logic [63:0] address);
    int key;
    key = read * 4 + HOST;
    next_order[read] = 0;
    if (plans_of.exists(key)) begin
      int plans [$];
      plans = plans_of[key];
      foreach (plans[order]) begin
        completion_t item;
        logic [255:0] plan;
        plan = plan_records[plans[order]];
        item.read = read;
        item.plan = plans[order];
        item.order = order;
        item.header = with_tag(plan[95:0], tag ^ plan[105:96]);
        item.beats = int'(plan[119:112]);
        item.position = int'(plan[127:120]);
        item.due = cycle + longint'(plan[159:128]);
        item.gate = int'(plan[167:160]);
        item.start = int'(plan[207:192]);
        item.gap = int'(plan[215:208]);
        item.read_cycle = cycle;
        item.address = address;
        item.sent = 0;
        waiting.push_back(item);
        tags_open[tag] = tags_open.exists(tag) ? tags_open[tag] + 1 : 1;
      end
    end else begin
      completion_t item;
      logic [95:0] header;
      header = '0;
      header[9:0] = 10'd64;
      header[28:24] = 5'b01010;
      header[31:29] = 3'b010;
      header[43:32] = 12'd256;
      item.read = read;
      item.plan = -1;
      item.order = 0;
      item.header = with_tag(header, tag);
      item.beats = 4;
      item.position = 0;
      item.due = cycle + latency_low[HOST]
                 + random_below(HOST, latency_high[HOST] - latency_low[HOST] + 1);
      // Unplanned completions keep request order unless +reorder or +shuffle is given,
      // as a host does whose latency varies but which answers in order.
      if (!reorder_unplanned && !shuffle_due && item.due < last_unplanned_due) begin
        item.due = last_unplanned_due;
      end
      last_unplanned_due = item.due;
      item.gate = 0;
      item.start = 0;
      item.gap = 0;
      item.read_cycle = cycle;
      item.address = address;
      item.sent = 0;
      waiting.push_back(item);
      tags_open[tag] = tags_open.exists(tag) ? tags_open[tag] + 1 : 1;
    end
  endfunction

  function automatic void take_read();
    logic [63:0]  address;
    logic [9:0]   tag;
    logic [511:0] word;
    int           read;
    int           slot_key;
    address = rq_header[63:0];
    tag = rq_header[73:64];

    if (address[7:0] != 0 || rq_header[84:74] != 11'd256 || rq_header[87:85] != 3'b000
        || rq_header[127:88] != 0) begin
      fail($sformatf("host %0d read header %h is malformed", HOST, rq_header));
    end
    if (int'(tag[9:8]) != epoch) begin
      fail($sformatf("host %0d read tag %h has epoch %0d, current epoch is %0d",
                     HOST, tag, tag[9:8], epoch));
    end
    if (!core_reset_low && !quarantine_over && cycle - core_rise_cycle < 256 * cpl_timeout_floor) begin
      fail($sformatf("host %0d read %h left %0d cycles after the core reset, inside the quarantine of %0d",
                     HOST, address, cycle - core_rise_cycle, 256 * cpl_timeout_floor));
    end
    slot_key = int'(tag[6:0]);
    if (slot_free_after.exists(slot_key)) begin
      if (cycle < slot_free_after[slot_key]) begin
        fail($sformatf("host %0d read tag %h reuses a slot %0d cycles before its quarantine ends",
                       HOST, tag, slot_free_after[slot_key] - cycle));
      end else begin
        note($sformatf("slot %h reused %0d cycles after its quarantine ended", tag[6:0],
                       cycle - slot_free_after[slot_key]));
        slot_free_after.delete(slot_key);
      end
    end
    if (tags_open.exists(tag) && tags_open[tag] > 0) begin
      fail($sformatf("host %0d read tag %h is already outstanding", HOST, tag));
    end
    if (HOST == 0 && first_read_rise != core_rise_cycle) begin
      first_read_rise = core_rise_cycle;
      if (tag_cycle.exists(tag[7:0])) begin
        note($sformatf("the first read after the core reset, tag %h, has the slot, channel and generation of a read before it",
                       tag));
      end
    end
    tag_cycle[tag[7:0]] = cycle;

    read = match_read(address, tag);
    if (read < 0) begin
      fail($sformatf("host %0d read of %h with tag %h matches no read record", HOST, address, tag));
      return;
    end
    read_taken[read * 4 + HOST] = 1;
    read_cycle[read * 4 + HOST] = cycle;
    read_reset[read * 4 + HOST] = core_resets;
    if (HOST < 3) begin
      check_hold_back(read);
    end
    read_hosts[read] = read_hosts.exists(read) ? read_hosts[read] + 1 : 1;
    if (!read_tag.exists(read)) begin
      read_tag[read] = tag;
    end

    for (int beat = 0; beat < 4; beat++) begin
      if (!memory_word(HOST, address + 64 * beat, word)) begin
        fail($sformatf("host %0d read of %h leaves the source buffers", HOST, address));
        break;
      end
    end
    schedule(read, tag, address);
  endfunction

  // COMPLETION BEATS
  function automatic void note_landings(logic [95:0] header, int beat);
    int key;
    int first;
    int positions;
    int hops;
    logic [9:0] tag;
    key = current.read * 4 + HOST;
    tag = read_tag[current.read];
    if (header_tag(header) != tag) begin
      return;
    end
    if (header[47:45] != 0) begin
      if (header[43:32] == 0 || header[43:32] > 256 || header[37:32] != 0) begin
        return;
      end
      first = (256 - int'(header[43:32])) / 64;
      positions = (4'b1111 << first) & 4'b1111;
      unsuccessful_read[current.read] = 1;
    end else if (malformed(header)) begin
      return;
    end else begin
      positions = 1 << ((256 - int'(header[43:32])) / 64 + beat);
      if (phase_check && (HOST == 1 || HOST == 3)) begin
        phase_cycles[HOST].push_back(cycle);
        phase_slots[HOST].push_back(4 * int'(read_records[current.read][295:288])
                                    + (256 - int'(header[43:32])) / 64 + beat);
      end
      if (distance_report && !(landed.exists(key) && (landed[key] & positions) != 0)) begin
        hops = HOST - int'(read_records[current.read][295:288]);
        hops = hops < 0 ? -hops : hops;
        arrivals[current.read * 4 + (256 - int'(header[43:32])) / 64 + beat].push_back(cycle + hops);
      end
    end

    for (int position = 0; position < 4; position++) begin
      if (positions[position] && !(landed.exists(key) && landed[key][position])) begin
        landed[key] = (landed.exists(key) ? landed[key] : 0) | (1 << position);
        landing_count[current.read] = landing_count.exists(current.read)
                                      ? landing_count[current.read] + 1 : 1;
        last_landing[current.read] = cycle;
        last_landing_host[current.read] = HOST;
        if (landing_count[current.read] == 16 && unsuccessful_read.exists(current.read)) begin
          slot_free_after[int'(tag[6:0])] = cycle + 256 * cpl_timeout;
        end
      end
    end
  endfunction

  function automatic void note_stale(logic [95:0] header);
    logic [9:0] tag;
    int count;
    tag = header_tag(header);
    count = 1;
    if (int'(tag[9:8]) != epoch) begin
      stale_top += count;
    end else begin
      if (header[47:45] != 0 && header[43:32] != 0 && header[43:32] <= 256) begin
        count = 4 - (256 - int'(header[43:32])) / 64;
      end
      stale_channel[tag[6:5]] += count;
    end
  endfunction

  function automatic void take_beat();
    logic [9:0] tag;
    longint     expected;
    if (distance_report && current.gate != 0) begin
      expected = current.planned + longint'(current.sent) * (1 + current.gap);
      timed_beats++;
      if (cycle > expected) begin
        timed_late++;
        timed_worst = cycle - expected > timed_worst ? cycle - expected : timed_worst;
      end
    end
    current.hold_until = cycle + 1 + current.gap;
    if (!core_reset_low) begin
      if (current.read_cycle < core_rise_cycle) begin
        note_stale(current.header);
      end else begin
        note_landings(current.header, current.sent);
      end
    end
    west_taken[HOST]++;
    current.sent++;
    presented = 0;
    if (current.sent == current.beats) begin
      if (current.plan >= 0) begin
        plan_sent[current.plan] = 1;
      end else begin
        default_sent[current.read * 4 + HOST] = 1;
      end
      next_order[current.read]++;
      tag = read_tag[current.read];
      if (tags_open.exists(tag)) begin
        tags_open[tag]--;
      end
      sending = 0;
    end
    host_mid[HOST] = sending && current.sent > 0;
  endfunction

  // SAMPLE
  always @(posedge sample) begin
    if (core_checking && core_reset_low && cycle >= core_fall_cycle + CORE_GRACE
        && (cpl_ready === 1'b1 || rq_valid === 1'b1)) begin
      fail($sformatf("host %0d cpl_ready or rq_valid is high during the core reset", HOST));
    end
    if (core_started) begin
      if ($isunknown(cpl_ready) || $isunknown(rq_valid)) begin
        fail($sformatf("host %0d cpl_ready or rq_valid is unknown", HOST));
      end else if (rq_valid && $isunknown(rq_header)) begin
        fail($sformatf("host %0d rq_header is unknown while rq_valid is high", HOST));
      end
      if (!core_reset_low && cycle == core_rise_cycle + READY_RISE && cpl_ready !== 1'b1) begin
        fail($sformatf("host %0d cpl_ready is still low %0d cycles after the core reset",
                       HOST, READY_RISE));
      end
      if (window_first != 0 && !(cpl_valid && cpl_ready === 1'b1)) begin
        idle_cycles[HOST].push_back(cycle);
        idle_ready[HOST].push_back(cpl_ready === 1'b1);
      end
    end

    if (core_started && rq_valid === 1'b1 && rq_ready) begin
      take_read();
    end
    if (presented && cpl_ready === 1'b1) begin
      take_beat();
    end
  end

  // DRIVE
  // A gated completion goes no earlier than its start after the gate opens.
  function automatic longint first_cycle(completion_t item);
    if (item.gate != 0 && gate_cycle[item.gate] + item.start > item.due) begin
      return gate_cycle[item.gate] + item.start;
    end
    return item.due;
  endfunction

  // With +shuffle any due completion may go next, drawn from the host's own stream.
  function automatic bit pick_next();
    int best = -1;
    int due [$];
    foreach (waiting[index]) begin
      completion_t item;
      item = waiting[index];
      if (item.order != next_order[item.read]) begin
        continue;
      end
      if (item.gate != 0 && !gate_open.exists(item.gate)) begin
        continue;
      end
      if (first_cycle(item) > cycle) begin
        continue;
      end
      due.push_back(index);
      if (best < 0 || first_cycle(item) < first_cycle(waiting[best])) begin
        best = index;
      end
    end
    if (best < 0) begin
      return 0;
    end
    if (shuffle_due) begin
      best = due[random_below(HOST, due.size())];
    end
    foreach (waiting[index]) begin
      if (waiting[index].read_cycle < waiting[best].read_cycle) begin
        sent_ahead[HOST]++;
        break;
      end
    end
    current = waiting[best];
    current.planned = first_cycle(current);
    current.hold_until = cycle;
    waiting.delete(best);
    return 1;
  endfunction

  function automatic void present_beat();
    logic [511:0] word;
    if (current.header[31:29] == 3'b010) begin
      void'(memory_word(HOST, current.address + 64 * ((current.position + current.sent) % 4), word));
    end else begin
      for (int part = 0; part < 16; part++) begin
        word[32*part +: 32] = 32'(random_below(HOST, 1 << 30));
      end
    end
    cpl_valid = 1'b1;
    cpl_header = current.header;
    cpl_data = word;
    presented = 1;
  endfunction

  always @(negedge clk_core) begin
    if (!core_rst_n && !reset_seen) begin
      reset_seen = 1;
      if (!deliver_stale) begin
        waiting.delete();
        tags_open.delete();
        sending = 0;
        presented = 0;
        host_mid[HOST] = 0;
      end
    end else if (core_rst_n) begin
      reset_seen = 0;
    end

    // Reads are held off during a core reset, so that none is taken from a port in reset.
    rq_ready = core_started && core_rst_n && random_below(HOST, 256) >= rq_stall_chance[HOST];

    if (!presented) begin
      cpl_valid = 1'b0;
      if (!sending && core_started) begin
        sending = pick_next();
        if (sending) begin
          present_beat();
        end
      end else if (sending && cycle >= current.hold_until
                   && random_below(HOST, 256) >= gap_chance[HOST]) begin
        present_beat();
      end
    end
  end

endmodule
