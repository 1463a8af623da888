// Read request queue of one host port, holding each entry back by a fixed delay.
module crd_rg_host_queue #(
  parameter int DELAY = 0                 // cycles an entry waits before it may leave
) (
  input  logic        clk,
  input  logic        rst_n,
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
  logic [3:0]  ripe_count;                // stored entries whose delay has passed
  logic [3:0]  ripe_kept;
  logic [3:0]  ripe_loaded;
  logic [3:0]  count_kept;
  logic [3:0]  count_loaded;
  logic        ripe_in;
  logic        load;

  assign space = (count != 4'(DEPTH));
  assign load = (ripe_count != 4'd0) && (!out_valid || out_ready);

  // Both outcomes of the port are prepared, because its ready arrives late in the cycle.
  assign ripe_kept = ripe_count + 4'(ripe_in);
  assign ripe_loaded = ripe_kept - 4'd1;
  assign count_kept = count + 4'(push);
  assign count_loaded = count_kept - 4'd1;

  // DELAY LINE
  // Every entry waits the same time and entries leave in order. A line of push events therefore tells when the head is ripe.
  if (DELAY == 0) begin : g_no_delay
    assign ripe_in = push;
  end else begin : g_delay
    logic [DELAY-1:0] pending;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pending <= '0;
      end else begin
        pending <= (pending << 1) | DELAY'(push);
      end
    end

    assign ripe_in = pending[DELAY-1];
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
      ripe_count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (load) begin
        read_pointer <= read_pointer + 3'd1;
        count <= count_loaded;
        ripe_count <= ripe_loaded;
      end else begin
        count <= count_kept;
        ripe_count <= ripe_kept;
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
