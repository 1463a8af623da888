// Two-entry skid buffer with a registered ready and a registered head.
module crd_header_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,
  output logic             next_valid,      // head in the next cycle
  output logic [WIDTH-1:0] next_data
);

  logic             skid_valid;
  logic             skid_valid_next;
  logic [WIDTH-1:0] skid_data;
  logic             in_fire;
  logic             head_open;

  assign in_fire = in_valid & in_ready;
  assign head_open = ~out_valid | out_ready;

  // NEXT HEAD
  always_comb begin
    next_valid = out_valid;
    next_data = out_data;
    skid_valid_next = skid_valid;
    if (head_open) begin
      next_valid = skid_valid | in_fire;
      next_data = skid_valid ? skid_data : in_data;
      skid_valid_next = 1'b0;
    end else if (in_fire) begin
      skid_valid_next = 1'b1;
    end
  end

  // CONTROL
  // Ready is held low through reset so that no beat is taken before the
  // valid registers are cleared.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      out_valid <= next_valid;
      skid_valid <= skid_valid_next;
      in_ready <= ~skid_valid_next;
    end
  end

  // DATA
  always_ff @(posedge clk) begin
    out_data <= next_data;
  end

  always_ff @(posedge clk) begin
    if (~head_open & in_fire) begin
      skid_data <= in_data;
    end
  end

endmodule
