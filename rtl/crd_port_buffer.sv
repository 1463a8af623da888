// Two-entry output buffer with registered outputs and a registered ready.
module crd_port_buffer #(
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

  // The spare register takes every beat that enters, so out_ready steers
  // only the output register and two flags. The outputs come straight from
  // flip-flops for the port budgets.
  logic             spare_valid;
  logic             spare_valid_next;
  logic [WIDTH-1:0] spare_data;
  logic             in_fire;
  logic             out_load;

  assign in_fire = in_valid & in_ready;
  assign out_load = ~out_valid | out_ready;

  // CONTROL
  always_comb begin
    spare_valid_next = spare_valid;
    if (out_load) begin
      spare_valid_next = 1'b0;
    end else if (in_fire) begin
      spare_valid_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (out_load) begin
        out_valid <= spare_valid | in_fire;
      end
      spare_valid <= spare_valid_next;
      in_ready <= ~spare_valid_next;
    end
  end

  // DATA
  always_ff @(posedge clk) begin
    if (in_fire) begin
      spare_data <= in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      out_data <= spare_valid ? spare_data : in_data;
    end
  end

endmodule
