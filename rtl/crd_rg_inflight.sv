// In-flight descriptor table, retired in queue order.
module crd_rg_inflight (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         allocate,
  output logic [3:0]   tail,
  output logic         full,
  input  logic         base_write,
  input  logic [3:0]   base_entry,
  input  logic [1:0]   base_host,
  input  logic [55:0]  base_value,
  input  logic         arm,
  input  logic [3:0]   arm_entry,
  input  logic         arm_reject,
  input  logic [15:0]  arm_count,
  input  logic         beat_done_valid,
  input  logic [3:0]   beat_done_desc,
  input  logic [3:0]   lookup_desc,
  output logic [223:0] lookup_base,
  output logic         desc_done,
  output logic [4:0]   inflight_count
);

  logic [55:0] destination [16][4];       // translated base, address bits 63:8
  logic [17:0] outstanding [16];          // write beats still to leave
  logic [15:0] finished;
  logic [3:0]  head;
  logic        retire;

  assign full = (inflight_count == 5'd16);
  assign retire = (inflight_count != 5'd0) && finished[head];

  // DESTINATION BASES
  always_ff @(posedge clk) begin
    if (base_write) begin
      destination[base_entry][base_host] <= base_value;
    end
  end

  for (genvar h = 0; h < 4; h++) begin : g_lookup
    assign lookup_base[56*h +: 56] = destination[lookup_desc][h];
  end

  // BEAT COUNTS
  for (genvar e = 0; e < 16; e++) begin : g_entry
    logic beat_hit;

    assign beat_hit = beat_done_valid && (beat_done_desc == 4'(e));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        outstanding[e] <= '0;
        finished[e] <= 1'b0;
      end else if (arm && (arm_entry == 4'(e))) begin
        outstanding[e] <= arm_reject ? 18'd0 : {arm_count, 2'b00};
        finished[e] <= arm_reject;
      end else if (beat_hit) begin
        outstanding[e] <= outstanding[e] - 18'd1;
        finished[e] <= (outstanding[e] == 18'd1);
      end else if (retire && (head == 4'(e))) begin
        finished[e] <= 1'b0;
      end
    end
  end

  // ORDER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      inflight_count <= '0;
      desc_done <= 1'b0;
    end else begin
      if (allocate) begin
        tail <= tail + 4'd1;
      end
      if (retire) begin
        head <= head + 4'd1;
      end
      inflight_count <= inflight_count + 5'(allocate) - 5'(retire);
      desc_done <= retire;
    end
  end

endmodule
