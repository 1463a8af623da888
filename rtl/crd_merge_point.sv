// Egress merge point: round-robin between the stream from the north and one channel.
module crd_merge_point #(
  parameter int WIDTH = 8,
  parameter bit SKID = 1'b1                   // 0 where the next stage has a registered ready
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             up_valid,
  output logic             up_ready,
  input  logic [WIDTH-1:0] up_data,

  input  logic             local_valid,
  output logic             local_ready,
  input  logic [WIDTH-1:0] local_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  // ARBITER
  logic prefer_local;
  logic pick_local;
  logic merge_valid;
  logic merge_ready;

  // Neither ready waits for the channel's valid, which arrives late from the
  // partition. The stream from the north comes from a register.
  assign pick_local = local_valid & (~up_valid | prefer_local);
  assign merge_valid = up_valid | local_valid;
  assign up_ready = merge_ready & ~pick_local;
  assign local_ready = merge_ready & (~up_valid | prefer_local);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefer_local <= 1'b0;
    end else if (merge_valid & merge_ready) begin
      prefer_local <= ~pick_local;
    end
  end

  // OUTPUT REGISTER
  if (SKID) begin : g_skid
    crd_skid #(.WIDTH(WIDTH)) u_skid (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (merge_valid),
      .in_ready  (merge_ready),
      .in_data   (pick_local ? local_data : up_data),
      .out_valid (out_valid),
      .out_ready (out_ready),
      .out_data  (out_data)
    );
  end else begin : g_register
    assign merge_ready = ~out_valid | out_ready;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        out_valid <= 1'b0;
      end else if (merge_ready) begin
        out_valid <= merge_valid;
      end
    end

    always_ff @(posedge clk) begin
      if (merge_ready & merge_valid) begin
        out_data <= pick_local ? local_data : up_data;
      end
    end
  end

endmodule
