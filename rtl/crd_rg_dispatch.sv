// Chunk dispatch: slot allocation, allocation messages and reads to every host queue.
module crd_rg_dispatch (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         quarantine_active,
  input  logic         next_valid,
  input  logic [223:0] next_source,
  input  logic [15:0]  next_count,
  input  logic [3:0]   next_entry,
  output logic         next_take,
  output logic [1:0]   channel,
  input  logic         slot_ready,
  input  logic [4:0]   slot_choice,
  input  logic         slot_generation,
  output logic         alloc_fire,
  input  logic [3:0]   host_space,
  output logic         host_push,
  output logic [255:0] host_data,
  output logic [3:0]   alloc_valid,
  output logic [19:0]  alloc_slot,
  output logic [15:0]  alloc_desc,
  output logic [63:0]  alloc_chunk
);

  logic        current_valid;
  logic [55:0] address [4];               // next read of each host, bits 63:8
  logic [3:0]  entry;
  logic [15:0] chunk;
  logic [15:0] remaining;
  logic        last;
  logic [4:0]  slot_q;
  logic [3:0]  entry_q;
  logic [15:0] chunk_q;

  assign last = (remaining == 16'd1);
  assign alloc_fire = current_valid && slot_ready && (&host_space) && !quarantine_active;
  assign next_take = next_valid && (!current_valid || (alloc_fire && last));

  // CURRENT DESCRIPTOR
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      channel <= '0;
    end else begin
      if (next_take) begin
        current_valid <= 1'b1;
      end else if (alloc_fire && last) begin
        current_valid <= 1'b0;
      end
      if (alloc_fire) begin
        channel <= channel + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (next_take) begin
      entry <= next_entry;
      chunk <= '0;
      remaining <= next_count;
    end else if (alloc_fire) begin
      chunk <= chunk + 16'd1;
      remaining <= remaining - 16'd1;
    end
  end

  // The address steps in two halves to keep the upper carry out of a long chain.
  for (genvar h = 0; h < 4; h++) begin : g_host
    logic [15:0] low_next;
    logic [39:0] high_next;

    assign low_next = address[h][15:0] + 16'd1;
    assign high_next = (address[h][15:0] == 16'hffff) ? address[h][55:16] + 40'd1 : address[h][55:16];

    always_ff @(posedge clk) begin
      if (next_take) begin
        address[h] <= next_source[56*h +: 56];
      end else if (alloc_fire) begin
        address[h] <= {high_next, low_next};
      end
    end

    assign host_data[64*h +: 64] = {~slot_generation, channel, slot_choice, address[h]};
  end

  assign host_push = alloc_fire;

  // ALLOCATION MESSAGE
  // At most one channel is allocated in a cycle, and the four channels read one set of field registers.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_valid <= '0;
    end else begin
      alloc_valid <= alloc_fire ? (4'd1 << channel) : 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_fire) begin
      slot_q <= slot_choice;
      entry_q <= entry;
      chunk_q <= chunk;
    end
  end

  assign alloc_slot = {4{slot_q}};
  assign alloc_desc = {4{entry_q}};
  assign alloc_chunk = {4{chunk_q}};

endmodule
