`timescale 1ns/1ps

module crd_tb_east (
  input  logic                clk_core,
  input  logic                sample,         // just before each clk_core edge
  input  logic [3:0]          wr_valid,
  output logic [3:0]          wr_ready,
  input  logic [511:0]        wr_data [4],
  input  logic [127:0]        wr_header [4]
);
  import crd_tb_pkg::*;

  localparam int STREAM = 4;

  int           taken [HOSTS];               // beats taken since the lockstep base
  int           complete;                    // beats taken at every port
  int           beat_record [int];
  logic [511:0] beat_data [int];
  bit           beat_poisoned [int];
  int           next_beat [longint];         // (descriptor << 16 | chunk) * 4 + host
  bit           holding [HOSTS];
  logic [127:0] held_header [HOSTS];
  logic [511:0] held_data [HOSTS];
  int           stall_left [HOSTS];
  bit           stall_used [int];
  bit           lockstep_cleared;

  initial begin
    wr_ready = '0;
  end

  // EXPECTED WRITES
  function automatic bit data_allowed(int record, logic [511:0] data);
    int first;
    int count;
    first = int'(expect_records[record][351:320]);
    count = int'(expect_records[record][319:312]);
    for (int index = 0; index < count; index++) begin
      if (candidate_words[first + index] == data) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic longint chunk_key(int record, int host);
    return (longint'(expect_records[record][271:256]) << 16
            | longint'(expect_records[record][287:272])) * 4 + host;
  endfunction

  function automatic int choose_record(int host, logic [63:0] address, bit poisoned,
                                       logic [511:0] data);
    int fallback = -1;
    int candidates [$];
    if (!expects_at[host].exists(address)) begin
      return -1;
    end
    candidates = expects_at[host][address];
    foreach (candidates[index]) begin
      int  record;
      int  expected_beat;
      longint key;
      record = candidates[index];
      if (expect_seen.exists(record * 4 + host)) begin
        continue;
      end
      key = chunk_key(record, host);
      expected_beat = next_beat.exists(key) ? next_beat[key] : 0;
      if (expect_records[record][296] == poisoned && int'(expect_records[record][295:288]) == expected_beat
          && (poisoned || data_allowed(record, data))) begin
        return record;
      end
      if (fallback < 0) begin
        fallback = record;
      end
    end
    return fallback;
  endfunction

  function automatic void take_write(int host);
    logic [127:0] header;
    logic [511:0] data;
    logic [63:0]  address;
    bit           poisoned;
    int           record;
    int           sequence_number;
    longint       key;
    int           expected_beat;
    header = wr_header[host];
    data = wr_data[host];
    address = header[63:0];
    poisoned = header[88];
    sequence_number = taken[host];

    if (address[5:0] != 0 || header[73:64] != 0 || header[84:74] != 11'd64
        || header[87:85] != 3'b001 || header[127:89] != 0) begin
      fail($sformatf("host %0d write header %h is malformed", host, header));
    end

    if (beat_record.exists(sequence_number)) begin
      record = beat_record[sequence_number];
      if (expect_records[record][64*host +: 64] != address) begin
        fail($sformatf("host %0d write %0d goes to %h, another port took it for %h (descriptor %0d chunk %0d beat %0d)",
                       host, sequence_number, address, expect_records[record][64*host +: 64],
                       expect_records[record][271:256], expect_records[record][287:272],
                       expect_records[record][295:288]));
        return;
      end
      if (!poisoned && !beat_poisoned[sequence_number] && data != beat_data[sequence_number]) begin
        fail($sformatf("host %0d write %0d to %h carries other data than the other ports",
                       host, sequence_number, address));
      end
    end else begin
      record = choose_record(host, address, poisoned, data);
      if (record < 0) begin
        fail($sformatf("host %0d write to %h matches no expected write", host, address));
        return;
      end
      beat_record[sequence_number] = record;
      beat_data[sequence_number] = data;
      beat_poisoned[sequence_number] = poisoned;
    end

    if (expect_seen.exists(record * 4 + host)) begin
      fail($sformatf("host %0d write to %h was taken twice", host, address));
    end
    // A core reset loses every beat behind the east ports, so no write of an
    // earlier descriptor may follow it, although its record is optional.
    if (int'(desc_records[int'(expect_records[record][271:256])][215:208]) != core_resets) begin
      fail($sformatf("host %0d write to %h belongs to descriptor %0d, pushed before the last core reset",
                     host, address, expect_records[record][271:256]));
    end
    expect_seen[record * 4 + host] = 1;
    if (expect_records[record][296] != poisoned) begin
      fail($sformatf("host %0d write to %h has EP %0d, expected %0d (descriptor %0d chunk %0d beat %0d)",
                     host, address, poisoned, expect_records[record][296],
                     expect_records[record][271:256], expect_records[record][287:272],
                     expect_records[record][295:288]));
    end else if (!poisoned && !data_allowed(record, data)) begin
      fail($sformatf("host %0d write to %h carries a sum under no order of the hosts (descriptor %0d chunk %0d beat %0d)",
                     host, address, expect_records[record][271:256], expect_records[record][287:272],
                     expect_records[record][295:288]));
    end
    key = chunk_key(record, host);
    expected_beat = next_beat.exists(key) ? next_beat[key] : 0;
    if (int'(expect_records[record][295:288]) != expected_beat) begin
      fail($sformatf("host %0d wrote beat %0d of descriptor %0d chunk %0d before beat %0d",
                     host, expect_records[record][295:288], expect_records[record][271:256],
                     expect_records[record][287:272], expected_beat));
    end
    next_beat[key] = int'(expect_records[record][295:288]) + 1;
    taken[host]++;
    east_taken[host]++;
  endfunction

  function automatic void beat_complete(int sequence_number);
    int     record;
    int     descriptor;
    int     read;
    longint key;
    record = beat_record[sequence_number];
    descriptor = int'(expect_records[record][271:256]);
    writes_done++;
    desc_beats_done[descriptor] = desc_beats_done.exists(descriptor) ? desc_beats_done[descriptor] + 1 : 1;
    if (writes_done == window_first && window_first != 0) begin
      window_start_cycle = cycle;
    end
    if (writes_done == window_last && window_first != 0) begin
      window_end_cycle = cycle;
    end

    if (measure_latency && expect_records[record][295:288] == 0) begin
      key = longint'(descriptor) << 16 | longint'(expect_records[record][287:272]);
      read = read_of_chunk.exists(key) ? read_of_chunk[key] : -1;
      if (read < 0 || !landing_count.exists(read) || landing_count[read] != 16) begin
        fail($sformatf("descriptor %0d chunk %0d was written before all sixteen landings were seen",
                       descriptor, expect_records[record][287:272]));
      end else begin
        int channel;
        int hops;
        channel = int'(read_records[read][295:288]);
        hops = last_landing_host[read] - channel;
        hops = hops < 0 ? -hops : hops;
        latency_base[read] = int'(cycle - last_landing[read]) - hops - (CHANNELS - 1 - channel);
        latency_chunks++;
        if (cycle - last_landing[read] > latency_worst) begin
          latency_worst = int'(cycle - last_landing[read]);
        end
        note($sformatf("latency descriptor %0d chunk %0d: %0d cycles, closed by host %0d in channel %0d",
                 descriptor, expect_records[record][287:272], cycle - last_landing[read],
                 last_landing_host[read], channel));
      end
    end
  endfunction

  // SAMPLE
  always @(posedge sample) begin
    int lowest;
    if (core_checking && core_reset_low && cycle >= core_fall_cycle + CORE_GRACE) begin
      for (int host = 0; host < HOSTS; host++) begin
        if (wr_valid[host] === 1'b1) begin
          fail($sformatf("host %0d wr_valid is high during the core reset", host));
        end
      end
    end
    if (core_started) begin
      if (core_reset_low && cycle >= core_fall_cycle + CORE_GRACE && !lockstep_cleared) begin
        // Beats that some ports took before the reset acted are abandoned here.
        taken = '{default: 0};
        complete = 0;
        beat_record.delete();
        beat_data.delete();
        beat_poisoned.delete();
        writes_done = 0;
        lockstep_cleared = 1;
      end
      if (!core_reset_low) begin
        lockstep_cleared = 0;
      end

      for (int host = 0; host < HOSTS; host++) begin
        if ($isunknown(wr_valid[host])) begin
          fail($sformatf("host %0d wr_valid is unknown", host));
          continue;
        end
        if (wr_valid[host] && $isunknown(wr_header[host])) begin
          fail($sformatf("host %0d wr_header is unknown while wr_valid is high", host));
        end else if (wr_valid[host] && !wr_header[host][88] && $isunknown(wr_data[host])) begin
          fail($sformatf("host %0d wr_data is unknown in a write without EP", host));
        end
        if (holding[host] && !core_reset_low
            && (!wr_valid[host] || wr_header[host] != held_header[host] || wr_data[host] != held_data[host])) begin
          fail($sformatf("host %0d write changed or dropped before it was taken", host));
        end
        if (taken[host] > complete && wr_valid[host]) begin
          fail($sformatf("host %0d wr_valid is high before every port has taken write %0d",
                         host, complete));
        end
      end

      for (int host = 0; host < HOSTS; host++) begin
        holding[host] = wr_valid[host] === 1'b1 && wr_ready[host] === 1'b0 && !core_reset_low;
        held_header[host] = wr_header[host];
        held_data[host] = wr_data[host];
        if (wr_valid[host] === 1'b1 && wr_ready[host] === 1'b1) begin
          take_write(host);
        end
      end

      lowest = taken[0];
      for (int host = 1; host < HOSTS; host++) begin
        if (taken[host] < lowest) begin
          lowest = taken[host];
        end
      end
      while (complete < lowest) begin
        beat_complete(complete);
        complete++;
      end
    end
  end

  // READY
  always @(negedge clk_core) begin
    if (window_start_cycle >= 0 && window_start_cycle == cycle - 1) begin
      for (int host = 0; host < HOSTS; host++) begin
        window_west[0][host] = west_taken[host];
        window_east[0][host] = east_taken[host];
      end
    end
    if (window_end_cycle >= 0 && window_end_cycle == cycle - 1) begin
      for (int host = 0; host < HOSTS; host++) begin
        window_west[1][host] = west_taken[host];
        window_east[1][host] = east_taken[host];
      end
    end

    for (int host = 0; host < HOSTS; host++) begin
      if (stall_left[host] == 0) begin
        for (int stall = 0; stall < stall_count; stall++) begin
          if (!stall_used.exists(stall) && int'(stall_records[stall][55:48]) == host
              && longint'(east_taken[host]) >= longint'(stall_records[stall][31:0])) begin
            stall_used[stall] = 1;
            stall_left[host] = int'(stall_records[stall][47:32]);
            note($sformatf("host %0d wr_ready held low for %0d cycles after %0d writes",
                     host, stall_left[host], east_taken[host]));
            break;
          end
        end
      end
      if (!core_started) begin
        wr_ready[host] = 1'b0;
      end else if (stall_left[host] > 0) begin
        wr_ready[host] = 1'b0;
        stall_left[host]--;
      end else begin
        wr_ready[host] = random_below(STREAM + host, 256) >= wr_stall_chance[host];
      end
    end
  end

endmodule
