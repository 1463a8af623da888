// Free slots, generation bits and cooling of the request generator.
module crd_rg_slots (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] cpl_timeout,
  input  logic [1:0]  query_channel,
  output logic        slot_ready,
  output logic [4:0]  slot_choice,
  output logic        slot_generation,
  input  logic        alloc_fire,
  input  logic [3:0]  free_valid,
  input  logic [19:0] free_slot,
  input  logic [3:0]  unsuccess_valid,
  input  logic [27:0] unsuccess_slot
);

  logic [31:0] free_map [4];
  logic [31:0] generation [4];
  logic [38:0] half_count;
  logic        tick;
  logic        slot_tick;                 // tick again, beside the slots
  logic [1:0]  following_channel;
  logic [31:0] available_same;
  logic [31:0] available_following;
  logic [4:0]  choice_same;
  logic [4:0]  choice_following;

  // HALF PERIOD TICK
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_count <= '0;
      tick <= 1'b0;
    end else if (half_count[38:7] >= cpl_timeout) begin
      half_count <= '0;
      tick <= 1'b1;
    end else begin
      half_count <= half_count + 39'd1;
      tick <= 1'b0;
    end
  end

  // The tick reaches all 128 slots from a register of its own, so that the counter can sit apart from them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_tick <= 1'b0;
    end else begin
      slot_tick <= tick;
    end
  end

  // UNSUCCESSFUL COMPLETION REPORTS
  // The west stations report from the far side of the die. Each report is registered once beside the
  // slots, so that the path across the die ends on these 32 registers instead of reaching the logic of
  // all 128 slots in one cycle. A report for a slot in use comes many cycles before that slot's release,
  // since the error beats must still cross the channel and close the chunk; the four-state runs check
  // that no release meets a report still in this register.
  logic [3:0]  unsuccess_valid_q;
  logic [27:0] unsuccess_slot_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unsuccess_valid_q <= '0;
    end else begin
      unsuccess_valid_q <= unsuccess_valid;
    end
  end

  always_ff @(posedge clk) begin
    unsuccess_slot_q <= unsuccess_slot;
  end

  // CANDIDATE SLOT
  // The candidate is chosen a cycle ahead to keep the search off the path from the allocation decision to the host queues.
  // It cannot go stale, because only an allocation clears a bit and the next allocation is for another channel.
  // Both channels that the next query can name are searched, and the allocation only selects between the two
  // results, because the search behind the allocation decision missed the clock at the top.
  assign following_channel = query_channel + 2'd1;
  assign available_same = free_map[query_channel];
  assign available_following = free_map[following_channel];

  always_comb begin
    choice_same = '0;
    choice_following = '0;
    for (int s = 31; s >= 0; s--) begin
      if (available_same[s]) begin
        choice_same = 5'(s);
      end
      if (available_following[s]) begin
        choice_following = 5'(s);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_ready <= 1'b0;
    end else begin
      slot_ready <= alloc_fire ? |available_following : |available_same;
    end
  end

  always_ff @(posedge clk) begin
    slot_choice <= alloc_fire ? choice_following : choice_same;
    slot_generation <= alloc_fire ? generation[following_channel][choice_following]
                                  : generation[query_channel][choice_same];
  end

  // PER SLOT STATE
  for (genvar c = 0; c < 4; c++) begin : g_channel
    for (genvar s = 0; s < 32; s++) begin : g_slot
      logic       free_bit;
      logic       generation_bit;
      logic       marked_bit;
      logic [1:0] cool_ticks;               // half periods left before release
      logic       alloc_hit;
      logic       free_hit;
      logic       unsuccess_hit;
      logic       cooling;
      logic       release_now;

      assign free_map[c][s] = free_bit;
      assign generation[c][s] = generation_bit;

      assign alloc_hit = alloc_fire && (query_channel == 2'(c)) && (slot_choice == 5'(s));
      assign free_hit = free_valid[c] && (free_slot[5*c +: 5] == 5'(s));
      assign cooling = free_hit && (marked_bit || unsuccess_hit);
      assign release_now = slot_tick && (cool_ticks == 2'd1);

      always_comb begin
        unsuccess_hit = 1'b0;
        for (int w = 0; w < 4; w++) begin
          if (unsuccess_valid_q[w] && (unsuccess_slot_q[7*w +: 7] == {2'(c), 5'(s)})) begin
            unsuccess_hit = 1'b1;
          end
        end
      end

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          free_bit <= 1'b1;
          generation_bit <= 1'b0;
          marked_bit <= 1'b0;
          cool_ticks <= 2'd0;
        end else begin
          if (alloc_hit) begin
            free_bit <= 1'b0;
            generation_bit <= ~generation_bit;
          end else if ((free_hit && !cooling) || release_now) begin
            free_bit <= 1'b1;
          end

          if (free_hit) begin
            marked_bit <= 1'b0;
          end else if (unsuccess_hit) begin
            marked_bit <= 1'b1;
          end

          // A tick in the cycle of entry is not counted, which keeps the hold above two half periods.
          if (cooling) begin
            cool_ticks <= 2'd3;
          end else if (slot_tick && (cool_ticks != 2'd0)) begin
            cool_ticks <= cool_ticks - 2'd1;
          end
        end
      end
    end
  end

endmodule
