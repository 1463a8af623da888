`timescale 1ns/1ps

package crd_tb_pkg;

  // BENCH LIMITS
  localparam int HOSTS = 4;
  localparam int CHANNELS = 4;
  localparam int CORE_GRACE = 6;            // clk_core cycles a synchronized reset may take to act
  localparam int RING_GRACE = 4;            // clk_ring cycles, the same on the ring side
  localparam int READY_RISE = 6;
  localparam int RING_TAKE = 4;
  localparam int LATENCY_BOUND = 20;
  localparam int RING_TIMEOUT = 400;        // clk_ring cycles for one response
  localparam real HOST_RATE_FLOOR = 67.0;   // GB/s in and out at every host
  localparam int FORMAT_VERSION = 2;

  // ALIGNMENT RULE
  localparam int DECISION_INTERVAL = 512;
  localparam int PHASE_ROUND = 16;
  localparam int SAFE_LOW = 2;
  localparam int SAFE_HIGH = 10;
  localparam int PHASE_TARGET = 6;
  localparam int PAUSE_SHORTEST = 5;
  localparam int PAUSE_LONGEST = 11;

  // CASE FILES
  logic [63:0]  case_words [int];
  logic [127:0] ring_steps [int];
  logic [255:0] desc_records [int];
  logic [319:0] read_records [int];
  logic [255:0] plan_records [int];
  logic [127:0] region_records [int];
  logic [511:0] memory_words [int];
  logic [351:0] expect_records [int];
  logic [511:0] candidate_words [int];
  logic [63:0]  stall_records [int];

  int ring_count;
  int desc_count;
  int read_count;
  int plan_count;
  int region_count;
  int memory_count;
  int expect_count;
  int candidate_count;
  int stall_count;

  // CASE PARAMETERS
  int     latency_low [HOSTS];
  int     latency_high [HOSTS];
  int     rq_stall_chance [HOSTS];
  int     wr_stall_chance [HOSTS];
  int     gap_chance [HOSTS];
  bit     deliver_stale;
  bit     distance_report;
  bit     reorder_unplanned;
  bit     shuffle_due;
  bit     judge_rate;
  bit     phase_check;
  int     window_first;
  int     window_last;
  longint case_timeout;

  // INDEXES
  int reads_at [HOSTS][longint unsigned][$];
  int expects_at [HOSTS][longint unsigned][$];
  int plans_of [int][$];                    // read * 4 + host, in sending order
  int read_of_chunk [longint];              // descriptor << 16 | chunk

  // RESET STATE
  longint cycle;
  bit     core_checking;                    // the first core reset has acted
  bit     core_started;                     // the first core reset has ended
  bit     core_reset_low;
  longint core_fall_cycle;
  longint core_rise_cycle;
  int     core_resets;                      // after the first one
  int     epoch;
  longint cpl_timeout = 256;
  longint cpl_timeout_floor = 256;          // lower of old and new while a write is in flight
  bit     quarantine_over;

  // READS AND COMPLETIONS
  logic [9:0] read_tag [int];
  bit         read_taken [int];             // read * 4 + host
  longint     read_cycle [int];             // read * 4 + host: cycle the read was taken
  int         read_reset [int];             // read * 4 + host: core resets before it
  int         read_hosts [int];
  bit         plan_sent [int];
  bit         default_sent [int];           // read * 4 + host
  bit         gate_open [int];
  longint     gate_cycle [int];
  int         landed [int];                 // read * 4 + host: positions landed
  int         landing_count [int];
  longint     last_landing [int];
  int         last_landing_host [int];
  bit         unsuccessful_read [int];
  longint     slot_free_after [int];        // channel * 32 + slot
  bit         host_mid [HOSTS];             // a completion is part sent
  int         sent_ahead [HOSTS];           // completions sent before an older read's
  int         west_taken [HOSTS];
  int         stale_top;
  int         stale_channel [CHANNELS];
  longint     arrivals [int][$];            // read * 4 + position: landing cycle plus lane hops
  int         timed_beats;
  int         timed_late;
  longint     timed_worst;

  // PHASES
  longint phase_cycles [HOSTS][$];          // take cycle of every data beat at hosts 1 and 3
  int     phase_slots [HOSTS][$];           // 4 * channel + position of the same beat

  // WRITES
  bit expect_seen [int];                    // record * 4 + host
  int desc_beats_done [int];
  bit desc_pushed [int];
  int pushes;
  int writes_done;                          // beats taken at all four ports since the last core reset
  int east_taken [HOSTS];

  // FIGURES
  bit     measure_latency;
  int     latency_worst = -1;
  int     latency_chunks;
  int     latency_base [int];               // read: latency less its lane hops and merge points
  longint window_start_cycle = -1;
  longint window_end_cycle = -1;
  int     window_west [2][HOSTS];
  int     window_east [2][HOSTS];
  longint idle_cycles [HOSTS][$];
  bit     idle_ready [HOSTS][$];

  // REPORTING
  int    error_count;
  int    max_errors = 1;
  string first_error;
  string step_name = "start";

  bit    finished;

  // A run may go on to the end of the time step after $finish, so once the
  // verdict is out every later message is held back to keep it last.
  function automatic void note(string message);
    if (!finished) begin
      $display("%s", message);
    end
  endfunction

  function automatic void finish_run();
    if (finished) begin
      return;
    end
    finished = 1;
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors, first: %s", error_count, first_error);
    end
    $finish;
  endfunction

  function automatic void fail(string message);
    if (finished) begin
      return;
    end
    error_count++;
    if (error_count == 1) begin
      first_error = message;
    end
    $display("ERROR cycle %0d (%s): %s", cycle, step_name, message);
    if (error_count >= max_errors) begin
      finish_run();
    end
  endfunction

  // HOLD-BACKS
  // With every port ready, hosts 1 and 2 take a chunk's read 4 and 8 cycles after host 0 does.
  function automatic void check_hold_back(int read);
    for (int host = 0; host < 3; host++) begin
      if (!read_cycle.exists(read * 4 + host) || read_reset[read * 4 + host] != core_resets
          || rq_stall_chance[host] != 0) begin
        return;
      end
    end
    for (int host = 1; host < 3; host++) begin
      if (read_cycle[read * 4 + host] - read_cycle[read * 4] != 4 * host) begin
        fail($sformatf("host %0d took read %0d %0d cycles after host 0, not %0d",
                       host, read, read_cycle[read * 4 + host] - read_cycle[read * 4], 4 * host));
      end
    end
  endfunction

  // PHASES
  function automatic int last_phase_beat(int host, longint limit);
    int found = -1;
    foreach (phase_cycles[host][index]) begin
      if (phase_cycles[host][index] > limit) begin
        break;
      end
      found = index;
    end
    return found;
  endfunction

  // Length of the move that the last beats taken up to cycle limit ask for, 0 for none.
  // Relative is -1 when host 1 or host 3 took no beat in the interval before limit.
  function automatic int required_move(longint limit, output int relative);
    int     last1;
    int     last3;
    longint phase1;
    longint phase3;
    relative = -1;
    last1 = last_phase_beat(1, limit);
    last3 = last_phase_beat(3, limit);
    if (last1 < 0 || last3 < 0 || phase_cycles[1][last1] <= limit - DECISION_INTERVAL
        || phase_cycles[3][last3] <= limit - DECISION_INTERVAL) begin
      return 0;
    end
    phase1 = phase_cycles[1][last1] - phase_slots[1][last1];
    phase3 = phase_cycles[3][last3] - phase_slots[3][last3];
    relative = int'(((phase3 - phase1) % PHASE_ROUND + PHASE_ROUND) % PHASE_ROUND);
    if (relative >= SAFE_LOW && relative <= SAFE_HIGH) begin
      return 0;
    end
    return (PHASE_TARGET - relative + PHASE_ROUND) % PHASE_ROUND;
  endfunction

  // RANDOM STREAMS
  // Every module draws from its own stream, so a run repeats exactly in any simulator.
  longint unsigned random_state [10];

  function automatic void seed_random(longint unsigned seed);
    for (int stream = 0; stream < 10; stream++) begin
      random_state[stream] = (seed + 64'h9E37_79B9_7F4A_7C15 * longint'(stream + 1)) | 64'h1;
    end
  endfunction

  function automatic int random_below(int stream, int bound);
    longint unsigned state;
    state = random_state[stream];
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    random_state[stream] = state;
    if (bound <= 0) begin
      return 0;
    end
    return int'((state >> 11) % longint'(bound));
  endfunction

  // LOADING
  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 0;
    end
    $fclose(handle);
    return 1;
  endfunction

  function automatic bit list_ok(string name, int count, int loaded);
    if (loaded < count + 1) begin
      fail($sformatf("%s.hex holds %0d lines, the case names %0d records", name, loaded, count));
      return 0;
    end
    return 1;
  endfunction

  function automatic bit load_case(string folder);
    string names [10] = '{"case", "ring", "desc", "reads", "plan", "regions", "mem", "expect",
                          "cand", "stalls"};
    foreach (names[index]) begin
      if (!file_exists({folder, "/", names[index], ".hex"})) begin
        fail($sformatf("missing case file %s/%s.hex", folder, names[index]));
        return 0;
      end
    end

    $readmemh({folder, "/case.hex"}, case_words);
    if (case_words.num() < 19 || case_words[0] != FORMAT_VERSION) begin
      fail($sformatf("%s/case.hex is not format %0d with 19 words", folder, FORMAT_VERSION));
      return 0;
    end
    ring_count = int'(case_words[2]);
    desc_count = int'(case_words[3]);
    read_count = int'(case_words[4]);
    plan_count = int'(case_words[5]);
    region_count = int'(case_words[6]);
    memory_count = int'(case_words[7]);
    expect_count = int'(case_words[8]);
    candidate_count = int'(case_words[9]);
    stall_count = int'(case_words[10]);

    $readmemh({folder, "/ring.hex"}, ring_steps);
    $readmemh({folder, "/desc.hex"}, desc_records);
    $readmemh({folder, "/reads.hex"}, read_records);
    $readmemh({folder, "/plan.hex"}, plan_records);
    $readmemh({folder, "/regions.hex"}, region_records);
    $readmemh({folder, "/mem.hex"}, memory_words);
    $readmemh({folder, "/expect.hex"}, expect_records);
    $readmemh({folder, "/cand.hex"}, candidate_words);
    $readmemh({folder, "/stalls.hex"}, stall_records);
    if (!list_ok("ring", ring_count, ring_steps.num())
        || !list_ok("desc", desc_count, desc_records.num())
        || !list_ok("reads", read_count, read_records.num())
        || !list_ok("plan", plan_count, plan_records.num())
        || !list_ok("regions", region_count, region_records.num())
        || !list_ok("mem", memory_count, memory_words.num())
        || !list_ok("expect", expect_count, expect_records.num())
        || !list_ok("cand", candidate_count, candidate_words.num())
        || !list_ok("stalls", stall_count, stall_records.num())) begin
      return 0;
    end

    for (int host = 0; host < HOSTS; host++) begin
      latency_low[host] = int'(case_words[11 + host][15:0]);
      latency_high[host] = int'(case_words[11 + host][31:16]);
      rq_stall_chance[host] = int'(case_words[11 + host][39:32]);
      wr_stall_chance[host] = int'(case_words[11 + host][47:40]);
      gap_chance[host] = int'(case_words[11 + host][55:48]);
    end
    deliver_stale = case_words[15][0];
    distance_report = case_words[15][1];
    judge_rate = case_words[15][2];
    phase_check = case_words[15][3];
    window_first = int'(case_words[16]);
    window_last = int'(case_words[17]);
    case_timeout = longint'(case_words[18]);

    build_indexes();
    return 1;
  endfunction

  function automatic int plan_rank(int plan);
    // The model sends gated completions after the others, each group by delay.
    return int'(plan_records[plan][167:160] != 0);
  endfunction

  function automatic void build_indexes();
    for (int read = 0; read < read_count; read++) begin
      for (int host = 0; host < HOSTS; host++) begin
        reads_at[host][read_records[read][64*host +: 64]].push_back(read);
      end
      read_of_chunk[longint'(read_records[read][271:256]) << 16
                    | longint'(read_records[read][287:272])] = read;
    end

    for (int record = 0; record < expect_count; record++) begin
      for (int host = 0; host < HOSTS; host++) begin
        expects_at[host][expect_records[record][64*host +: 64]].push_back(record);
      end
    end

    for (int plan = 0; plan < plan_count; plan++) begin
      int key;
      int place;
      key = int'(plan_records[plan][191:176]) * 4 + int'(plan_records[plan][175:168]);
      place = plans_of.exists(key) ? plans_of[key].size() : 0;
      while (place > 0 && (plan_rank(plans_of[key][place-1]) > plan_rank(plan)
             || (plan_rank(plans_of[key][place-1]) == plan_rank(plan)
                 && plan_records[plans_of[key][place-1]][159:128] > plan_records[plan][159:128]))) begin
        place--;
      end
      plans_of[key].insert(place, plan);
    end
  endfunction

  // HOST MEMORY
  function automatic bit memory_word(int host, logic [63:0] address, output logic [511:0] word);
    word = '0;
    for (int region = 0; region < region_count; region++) begin
      logic [127:0] entry;
      logic [63:0]  base;
      longint       words;
      entry = region_records[region];
      base = entry[63:0];
      words = longint'(entry[95:64]);
      if (int'(entry[127:120]) == host && address >= base && address - base < 64 * words) begin
        word = memory_words[int'(entry[119:96]) + int'((address - base) / 64)];
        return 1;
      end
    end
    return 0;
  endfunction

  // DESCRIPTORS
  function automatic bit desc_finished(int record);
    if (!desc_pushed.exists(record)) begin
      return 0;
    end
    if (desc_records[record][151:144] != 0) begin
      return 1;
    end
    return desc_beats_done.exists(record)
           && desc_beats_done[record] >= int'(desc_records[record][191:160]);
  endfunction

  function automatic int finished_prefix();
    int count = 0;
    for (int record = 0; record < desc_count; record++) begin
      if (int'(desc_records[record][215:208]) != core_resets) begin
        continue;
      end
      if (!desc_finished(record)) begin
        break;
      end
      count++;
    end
    return count;
  endfunction

  // COMPLETION HEADERS
  function automatic logic [9:0] header_tag(logic [95:0] header);
    return {header[23], header[19], header[79:72]};
  endfunction

  function automatic logic [95:0] with_tag(logic [95:0] header, logic [9:0] tag);
    logic [95:0] result;
    result = header;
    result[79:72] = tag[7:0];
    result[19] = tag[8];
    result[23] = tag[9];
    return result;
  endfunction

  function automatic bit malformed(logic [95:0] header);
    int byte_count;
    int length;
    byte_count = int'(header[43:32]);
    length = int'(header[9:0]);
    if (header[28:24] != 5'b01010 || header[31:29] != 3'b010) begin
      return 1;
    end
    if (byte_count == 0 || byte_count > 256 || byte_count % 64 != 0) begin
      return 1;
    end
    if (int'(header[70:64]) != (256 - byte_count) % 128) begin
      return 1;
    end
    if (length == 0 || length % 16 != 0 || length / 16 > byte_count / 64) begin
      return 1;
    end
    return 0;
  endfunction

endpackage
