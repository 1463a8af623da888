// Per-slot state of the open chunks of one channel.
module crd_chunk_table
  import crd_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      alloc_valid,
  input  logic [4:0]                alloc_slot,
  input  logic [3:0]                alloc_desc,
  input  logic [CHUNK_W-1:0]        alloc_chunk,

  input  logic [4:0][SLOTS-1:0]     lookup_slot_select,   // one-hot
  input  logic [4:0]                lookup_gen,
  input  logic [4:0][1:0]           lookup_host,
  input  logic [4:0][1:0]           lookup_index,
  output logic [4:0]                lookup_open,      // open with a matching generation
  output logic [4:0]                lookup_landed,    // this host has landed this beat
  output logic [4:0]                lookup_first,     // no host has landed this beat

  input  logic                      land_valid,
  input  logic [4:0]                land_slot,
  input  logic [1:0]                land_host,
  input  logic [1:0]                land_index,
  input  logic                      land_poison,

  input  logic [4:0]                full_slot,
  output logic                      full,

  input  logic                      ecc_poison_valid,
  input  logic [6:0]                ecc_poison_entry,

  input  logic [4:0]                egress_slot,
  input  logic [1:0]                egress_index,
  output logic [3:0]                egress_desc,
  output logic [CHUNK_W-1:0]        egress_chunk,
  output logic                      egress_poison,

  input  logic                      free_valid,
  input  logic [4:0]                free_slot,
  output logic [5:0]                open_count
);

  logic [SLOTS-1:0]                 open_q;
  logic [SLOTS-1:0]                 gen_q;
  logic [SLOTS-1:0][15:0]           landed_q;         // bit host * 4 + beat
  logic [SLOTS-1:0][BEATS-1:0]      poison_q;
  logic [SLOTS-1:0][3:0]            desc_q;
  logic [SLOTS-1:0][CHUNK_W-1:0]    chunk_q;

  // ALLOCATION REGISTER
  // Allocations are registered at the edge because they come from across
  // the die. A slot is opened long before its first completion can arrive.
  logic               alloc_q;
  logic [4:0]         alloc_slot_q;
  logic [3:0]         alloc_desc_q;
  logic [CHUNK_W-1:0] alloc_chunk_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_q <= 1'b0;
    end else begin
      alloc_q <= alloc_valid;
    end
  end

  always_ff @(posedge clk) begin
    alloc_slot_q <= alloc_slot;
    alloc_desc_q <= alloc_desc;
    alloc_chunk_q <= alloc_chunk;
  end

  // SLOT STATE
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (!rst_n) begin
        open_q[s] <= 1'b0;
        gen_q[s] <= 1'b0;
        landed_q[s] <= '0;
        poison_q[s] <= '0;
      end else if (alloc_q && alloc_slot_q == s[4:0]) begin
        open_q[s] <= 1'b1;
        gen_q[s] <= ~gen_q[s];
        landed_q[s] <= '0;
        poison_q[s] <= '0;
      end else begin
        if (free_valid && free_slot == s[4:0]) begin
          open_q[s] <= 1'b0;
        end
        if (land_valid && land_slot == s[4:0]) begin
          landed_q[s][{land_host, land_index}] <= 1'b1;
        end
        for (int b = 0; b < BEATS; b++) begin
          if (land_valid && land_poison && land_slot == s[4:0] && land_index == b[1:0]) begin
            poison_q[s][b] <= 1'b1;
          end
          if (ecc_poison_valid && ecc_poison_entry == {s[4:0], b[1:0]}) begin
            poison_q[s][b] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_q) begin
      desc_q[alloc_slot_q] <= alloc_desc_q;
      chunk_q[alloc_slot_q] <= alloc_chunk_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_count <= '0;
    end else if (alloc_q && !free_valid) begin
      open_count <= open_count + 6'd1;
    end else if (free_valid && !alloc_q) begin
      open_count <= open_count - 6'd1;
    end
  end

  // DISPATCH LOOKUPS
  // The one-hot slot turns each lookup into a flat AND-OR over the slots.
  for (genvar i = 0; i < 5; i++) begin : g_lookup
    logic [15:0] landed;
    logic [3:0]  beat_landed;
    logic        open_match;

    always_comb begin
      landed = '0;
      open_match = 1'b0;
      for (int s = 0; s < SLOTS; s++) begin
        landed = landed | ({16{lookup_slot_select[i][s]}} & landed_q[s]);
        open_match = open_match | (lookup_slot_select[i][s] & open_q[s] & (gen_q[s] == lookup_gen[i]));
      end
    end

    assign beat_landed = {landed[{2'd3, lookup_index[i]}], landed[{2'd2, lookup_index[i]}], landed[{2'd1, lookup_index[i]}], landed[{2'd0, lookup_index[i]}]};
    assign lookup_open[i] = open_match;
    assign lookup_landed[i] = beat_landed[lookup_host[i]];
    assign lookup_first[i] = beat_landed == 4'd0;
  end

  // LAST LANDING
  assign full = &landed_q[full_slot];

  // EGRESS LOOKUP
  assign egress_desc = desc_q[egress_slot];
  assign egress_chunk = chunk_q[egress_slot];
  assign egress_poison = poison_q[egress_slot][egress_index];

endmodule
