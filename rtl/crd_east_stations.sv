// East stations: present each egress beat as a posted write on all four hosts in lockstep.
module crd_east_stations
  import crd_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic              in_valid,
  output logic              in_ready,
  input  logic [EG_W-1:0]   in_beat,
  input  logic [223:0]      in_base,          // destination bits 63:8, 56 per host

  output logic [3:0]        wr_valid,
  input  logic [3:0]        wr_ready,
  output logic [511:0]      wr_data,
  output logic [511:0]      wr_header,        // 128 per host

  output logic              beat_done_valid,
  output logic [3:0]        beat_done_desc,
  output logic              poison_pulse
);

  // NEXT WRITE
  logic [15:0]  in_chunk;
  logic [1:0]   in_index;
  logic [511:0] in_header;

  assign in_chunk = in_beat[EG_CHUNK_LO +: CHUNK_W];
  assign in_index = in_beat[EG_INDEX_LO +: 2];

  always_comb begin
    for (int host = 0; host < 4; host++) begin
      in_header[128*host +: 128] = {39'd0, in_beat[EG_POISON], 3'b001, 11'd64, 10'd0, in_base[56*host +: 56] + 56'(in_chunk), in_index, 6'd0};
    end
  end

  // PORT BUFFER
  logic       port_valid;
  logic       all_done;
  logic [3:0] port_desc;

  crd_port_buffer #(.WIDTH(4 + 512 + 512)) u_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   ({in_beat[EG_DESC_LO +: 4], in_header, in_beat[EG_DATA_LO +: 512]}),
    .out_valid (port_valid),
    .out_ready (all_done),
    .out_data  ({port_desc, wr_header, wr_data})
  );

  // LOCKSTEP CONTROL
  logic [3:0] taken;                          // ports that have taken the current beat

  assign all_done = port_valid & (&(taken | wr_ready));
  assign wr_valid = {4{port_valid}} & ~taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken <= 4'd0;
    end else if (~port_valid | all_done) begin
      taken <= 4'd0;
    end else begin
      taken <= taken | wr_ready;
    end
  end

  // COMPLETED BEATS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_done_valid <= 1'b0;
      poison_pulse <= 1'b0;
    end else begin
      beat_done_valid <= all_done;
      poison_pulse <= all_done & wr_header[88];
    end
  end

  always_ff @(posedge clk) begin
    beat_done_desc <= port_desc;
  end

endmodule
