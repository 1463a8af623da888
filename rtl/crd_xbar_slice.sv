// Crossbar slice of one channel: lane inputs, through traffic and local beats.
module crd_xbar_slice
  import crd_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [1:0]                  channel_id,

  input  logic                        st_valid,
  output logic                        st_ready,
  input  logic [BEAT_W-1:0]           st_beat,
  input  logic                        dn_in0_valid,
  output logic                        dn_in0_ready,
  input  logic [BEAT_W-1:0]           dn_in0_beat,
  input  logic                        dn_in1_valid,
  output logic                        dn_in1_ready,
  input  logic [BEAT_W-1:0]           dn_in1_beat,
  input  logic                        up_in0_valid,
  output logic                        up_in0_ready,
  input  logic [BEAT_W-1:0]           up_in0_beat,
  input  logic                        up_in1_valid,
  output logic                        up_in1_ready,
  input  logic [BEAT_W-1:0]           up_in1_beat,

  output logic                        dn_out0_valid,
  input  logic                        dn_out0_ready,
  output logic [BEAT_W-1:0]           dn_out0_beat,
  output logic                        dn_out1_valid,
  input  logic                        dn_out1_ready,
  output logic [BEAT_W-1:0]           dn_out1_beat,
  output logic                        up_out0_valid,
  input  logic                        up_out0_ready,
  output logic [BEAT_W-1:0]           up_out0_beat,
  output logic                        up_out1_valid,
  input  logic                        up_out1_ready,
  output logic [BEAT_W-1:0]           up_out1_beat,

  output logic [4:0]                  local_valid,   // st, dn_in0, dn_in1, up_in0, up_in1
  output logic [4:0][BEAT_W-1:0]      local_beat,
  output logic [4:0][SLOTS-1:0]       local_slot_select,   // one-hot slot of each head
  input  logic [4:0]                  local_pop
);

  // INPUT SKID BUFFERS
  // The header fields and the route, both worked out as a beat enters, sit in
  // a narrow buffer with a registered head beside the data. Both buffers see
  // the same handshake, so they stay in step, and the arbiters start from
  // registers. The wide data buffer loads under registered control alone.
  localparam int HEADER_W = BEAT_W - DATA_W;
  localparam int ROUTE_W = 3;               // local, south, north
  localparam int HEAD_W = ROUTE_W + HEADER_W;
  localparam int HOLD_DEPTH = 3;

  logic [4:0]                        in_valid;
  logic [4:0]                        in_ready;
  logic [4:0][BEAT_W-1:0]            in_beat;
  logic [4:0]                        head_valid;
  logic [4:0]                        head_ready;
  logic [4:0][BEAT_W-1:0]            head_beat;
  logic [4:0][ROUTE_W-1:0]           head_route;
  logic [4:0]                        next_valid;
  logic [4:0][ROUTE_W-1:0]           next_route;
  logic [4:0]                        head_spill;
  logic [4:0]                        spill_taken;
  logic                              station_next_lane;

  assign in_valid = {up_in1_valid, up_in0_valid, dn_in1_valid, dn_in0_valid, st_valid};
  assign in_beat = {up_in1_beat, up_in0_beat, dn_in1_beat, dn_in0_beat, st_beat};
  assign st_ready = in_ready[0];
  assign dn_in0_ready = in_ready[1];
  assign dn_in1_ready = in_ready[2];
  assign up_in0_ready = in_ready[3];
  assign up_in1_ready = in_ready[4];

  for (genvar i = 0; i < 5; i++) begin : g_input
    logic [1:0]         channel;
    logic [ROUTE_W-1:0] route;
    logic               direct;
    logic [1:0]         skid_locals;        // local beats in the skid
    logic               skid_valid;
    logic               hold_valid;
    logic               hold_ready;
    logic [BEAT_W-1:0]  hold_beat;
    logic [SLOTS-1:0]   hold_slot_select;
    // verilator lint_off UNUSEDSIGNAL
    logic               data_ready;         // same as in_ready
    logic               data_valid;         // same as head_valid
    logic [HEAD_W-1:0]  next_head;          // only its route and lane are read
    // verilator lint_on UNUSEDSIGNAL

    assign channel = in_beat[i][BEAT_CHANNEL_LO +: 2];
    assign route = {channel < channel_id, channel > channel_id, channel == channel_id};

    // A local beat goes straight into the hold queue only when the queue has
    // room and no local beat waits in the skid. The local beats of one input
    // then stay in order, so a host's repeated beat is still the one dropped.
    assign head_spill[i] = head_valid[i] & head_route[i][0];
    assign spill_taken[i] = head_spill[i] & hold_ready;
    assign direct = route[0] & hold_ready & (skid_locals == 2'd0);
    assign skid_valid = in_valid[i] & ~direct;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        skid_locals <= '0;
      end else if (skid_valid && in_ready[i] && route[0] && !spill_taken[i]) begin
        skid_locals <= skid_locals + 2'd1;
      end else if (spill_taken[i] && !(skid_valid && in_ready[i] && route[0])) begin
        skid_locals <= skid_locals - 2'd1;
      end
    end

    crd_header_skid #(.WIDTH(HEAD_W)) u_header (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (skid_valid),
      .in_ready  (in_ready[i]),
      .in_data   ({route, in_beat[i][BEAT_W-1:DATA_W]}),
      .out_valid (head_valid[i]),
      .out_ready (head_ready[i]),
      .out_data  ({head_route[i], head_beat[i][BEAT_W-1:DATA_W]}),
      .next_valid (next_valid[i]),
      .next_data  (next_head)
    );

    assign next_route[i] = next_head[HEADER_W +: ROUTE_W];
    if (i == 0) begin : g_station
      assign station_next_lane = next_head[BEAT_HOST_LO - DATA_W];
    end

    crd_skid #(.WIDTH(DATA_W)) u_data (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (skid_valid),
      .in_ready  (data_ready),
      .in_data   (in_beat[i][DATA_W-1:0]),
      .out_valid (data_valid),
      .out_ready (head_ready[i]),
      .out_data  (head_beat[i][DATA_W-1:0])
    );

    // HOLD QUEUE
    // A local beat that waits at the skid head for the accumulator blocks the
    // through traffic behind it, and every such wait costs a west port one
    // cycle for good. Local beats therefore leave the lane for a queue of
    // their own, and the skid head moves into it ahead of a new beat. Two
    // entries lose about 3% of the rate when host latencies are equal, so
    // the queue holds three.
    assign hold_valid = head_spill[i] | (in_valid[i] & in_ready[i] & direct);
    assign hold_beat = head_spill[i] ? head_beat[i] : in_beat[i];
    assign hold_slot_select = SLOTS'(1) << hold_beat[BEAT_SLOT_LO +: 5];

    crd_hold_queue #(
      .DEPTH  (HOLD_DEPTH),
      .HEAD_W (SLOTS + HEADER_W),
      .BODY_W (DATA_W)
    ) u_hold (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (hold_valid),
      .in_ready  (hold_ready),
      .in_head   ({hold_slot_select, hold_beat[BEAT_W-1:DATA_W]}),
      .in_body   (hold_beat[DATA_W-1:0]),
      .out_valid (local_valid[i]),
      .out_ready (local_pop[i]),
      .out_head  ({local_slot_select[i], local_beat[i][BEAT_W-1:DATA_W]}),
      .out_body  (local_beat[i][DATA_W-1:0])
    );
  end

  // LANE OUTPUT ARBITERS
  // Output o is dn_out0, dn_out1, up_out0, up_out1, and its through traffic
  // comes from input o + 1. A beat once presented is held until it is taken,
  // and the round robin turns only on a transfer. The grant is worked out a
  // cycle early from the heads that the buffers will show next, so the wide
  // output select starts at a register.
  localparam int COPIES = (BEAT_W + 31) / 32;

  logic                       station_lane;
  logic [3:0]                 out_valid;
  logic [3:0]                 out_ready;
  logic [3:0][BEAT_W-1:0]     out_beat;
  logic [3:0]                 through_request;
  logic [3:0]                 station_request;
  logic [3:0]                 station_grant;
  logic [3:0]                 out_fire;

  assign out_ready = {up_out1_ready, up_out0_ready, dn_out1_ready, dn_out0_ready};
  assign station_lane = head_beat[0][BEAT_HOST_LO];

  for (genvar o = 0; o < 4; o++) begin : g_output
    localparam logic LANE = (o % 2) == 1;
    localparam int DIRECTION = (o < 2) ? 1 : 2;   // route bit: south or north

    logic              prefer_station;
    logic              prefer_next;
    logic              held_next;
    logic              station_next;
    logic              through_next;
    logic              grant_next;
    logic [COPIES-1:0] grant_copy;                // one copy per 32 bits of the select

    assign through_request[o] = head_valid[o + 1] & ~head_route[o + 1][0];
    assign station_request[o] = head_valid[0] & head_route[0][DIRECTION] & (station_lane == LANE);
    assign station_grant[o] = grant_copy[0];
    assign out_valid[o] = station_grant[o] ? station_request[o] : through_request[o];
    assign out_fire[o] = out_valid[o] & out_ready[o];

    for (genvar b = 0; b < BEAT_W; b++) begin : g_select
      assign out_beat[o][b] = grant_copy[b / 32] ? head_beat[0][b] : head_beat[o + 1][b];
    end

    assign through_next = next_valid[o + 1] & ~next_route[o + 1][0];
    assign station_next = next_valid[0] & next_route[0][DIRECTION] & (station_next_lane == LANE);
    assign held_next = out_valid[o] & ~out_ready[o];
    assign prefer_next = out_fire[o] ? ~station_grant[o] : prefer_station;
    assign grant_next = held_next ? station_grant[o] : station_next & (~through_next | prefer_next);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        prefer_station <= 1'b0;
        grant_copy <= '0;
      end else begin
        prefer_station <= prefer_next;
        grant_copy <= {COPIES{grant_next}};
      end
    end
  end

  assign dn_out0_valid = out_valid[0];
  assign dn_out0_beat = out_beat[0];
  assign dn_out1_valid = out_valid[1];
  assign dn_out1_beat = out_beat[1];
  assign up_out0_valid = out_valid[2];
  assign up_out0_beat = out_beat[2];
  assign up_out1_valid = out_valid[3];
  assign up_out1_beat = out_beat[3];

  // HEAD POPS
  logic [3:0] station_taken;

  assign station_taken = out_fire & station_grant;
  assign head_ready[0] = spill_taken[0] | (|station_taken);

  for (genvar i = 1; i < 5; i++) begin : g_pop
    assign head_ready[i] = spill_taken[i] | (out_fire[i - 1] & ~station_grant[i - 1]);
  end

endmodule
