// Two-entry skid buffer with a registered ready.
module crd_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  localparam int COPIES = (WIDTH + 31) / 32;

  logic [1:0][WIDTH-1:0] entry;
  logic                  write_pointer;
  logic [COPIES-1:0]     read_pointer;      // one copy per 32 output bits
  logic [1:0]            count;
  logic [1:0]            count_next;
  logic                  in_fire;
  logic                  out_fire;

  assign in_fire = in_valid & in_ready;
  assign out_fire = out_valid & out_ready;

  // CONTROL
  always_comb begin
    count_next = count;
    if (in_fire && !out_fire) begin
      count_next = count + 2'd1;
    end else if (out_fire && !in_fire) begin
      count_next = count - 2'd1;
    end
  end

  // Ready is held low through reset so that no beat is taken before the
  // pointers are cleared. The read pointer copies are equal registers, which
  // synthesis keeps only when told to.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      write_pointer <= 1'b0;
      read_pointer <= '0;
      in_ready <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      count <= count_next;
      if (in_fire) begin
        write_pointer <= ~write_pointer;
      end
      if (out_fire) begin
        read_pointer <= ~read_pointer;
      end
      in_ready <= count_next != 2'd2;
      out_valid <= count_next != 2'd0;
    end
  end

  // DATA
  // The entry under the write pointer is free whenever in_ready is high, so
  // it loads on in_ready alone. Neither the input valid nor the output ready
  // reaches the wide data registers.
  always_ff @(posedge clk) begin
    if (in_ready) begin
      entry[write_pointer] <= in_data;
    end
  end

  for (genvar b = 0; b < WIDTH; b++) begin : g_out
    assign out_data[b] = entry[read_pointer[b / 32]][b];
  end

endmodule
