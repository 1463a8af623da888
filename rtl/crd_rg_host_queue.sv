// Read request queue of one host port, holding each entry back by a set number of cycles.
module crd_rg_host_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  hold_back,          // cycles an entry waits before it may leave
  input  logic        push,
  input  logic [63:0] push_data,          // {generation, channel, slot, address[63:8]}
  output logic        space,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data
);

  localparam int DEPTH = 8;

  logic [63:0] storage [DEPTH];
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [3:0]  count;
  logic [3:0]  count_kept;
  logic [3:0]  count_loaded;
  logic [3:0]  age [DEPTH];               // cycles since the push, held at 15
  logic        head_ripe;
  logic        load;

  assign space = (count != 4'(DEPTH));
  assign head_ripe = (count != 4'd0) && (age[read_pointer] >= hold_back);
  assign load = head_ripe && (!out_valid || out_ready);

  // Both outcomes of the port are prepared, because its ready arrives late in the cycle.
  assign count_kept = count + 4'(push);
  assign count_loaded = count_kept - 4'd1;

  // AGES
  // Entries leave in order, so only the head's age is compared. A change of the hold-back takes effect at the
  // head at once: a shorter one lets the waiting entries go one per cycle.
  for (genvar e = 0; e < DEPTH; e++) begin : g_age
    always_ff @(posedge clk) begin
      if (push && write_pointer == 3'(e)) begin
        age[e] <= 4'd0;
      end else if (age[e] != 4'd15) begin
        age[e] <= age[e] + 4'd1;
      end
    end
  end

  // STORAGE
  always_ff @(posedge clk) begin
    if (push) begin
      storage[write_pointer] <= push_data;
    end
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (load) begin
        read_pointer <= read_pointer + 3'd1;
        count <= count_loaded;
      end else begin
        count <= count_kept;
      end
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (load) begin
      out_valid <= 1'b1;
    end else if (out_ready) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      out_data <= storage[read_pointer];
    end
  end

endmodule
