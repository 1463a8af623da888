`timescale 1ns/1ps

// Like the egress monitor, this one looks inside the design, so it is bound into
// crd_tb only for the four-state runs and is not one of the sign-off bench's files.
// It checks nothing unless +check_channel_x is given.
module crd_tb_channel_x;
  import crd_tb_pkg::*;
  import crd_pkg::*;

  localparam int LANE_PORTS = 4;            // up_out0, up_out1, dn_out0, dn_out1
  localparam int READY_PORTS = 5;           // st, dn_in0, dn_in1, up_in0, up_in1

  bit enabled;
  bit announced;
  bit reported [string];

  string lane_names [LANE_PORTS] = '{"up_out0", "up_out1", "dn_out0", "dn_out1"};
  string ready_names [READY_PORTS] = '{"st_ready", "dn_in0_ready", "dn_in1_ready", "up_in0_ready",
                                       "up_in1_ready"};

  logic [CHANNELS-1:0][3:0]                       scan_out;
  logic [CHANNELS-1:0][READY_PORTS-1:0]           ready;
  logic [CHANNELS-1:0][LANE_PORTS-1:0]            lane_valid;
  logic [CHANNELS-1:0][LANE_PORTS-1:0][BEAT_W-1:0] lane_beat;
  logic [CHANNELS-1:0]                            eg_valid;
  logic [CHANNELS-1:0][EG_W-1:0]                  eg_beat;
  logic [CHANNELS-1:0]                            free_valid;
  logic [CHANNELS-1:0][4:0]                       free_slot;
  logic [CHANNELS-1:0]                            ring_out_valid;
  logic [CHANNELS-1:0][31:0]                      ring_out_data;

  // CHANNEL 0
  assign scan_out[0] = crd_tb.dut.u_channel0.scan_out;
  assign ready[0] = {crd_tb.dut.u_channel0.up_in1_ready, crd_tb.dut.u_channel0.up_in0_ready,
                     crd_tb.dut.u_channel0.dn_in1_ready, crd_tb.dut.u_channel0.dn_in0_ready,
                     crd_tb.dut.u_channel0.st_ready};
  assign lane_valid[0] = {crd_tb.dut.u_channel0.dn_out1_valid, crd_tb.dut.u_channel0.dn_out0_valid,
                          crd_tb.dut.u_channel0.up_out1_valid, crd_tb.dut.u_channel0.up_out0_valid};
  assign lane_beat[0] = {crd_tb.dut.u_channel0.dn_out1_beat, crd_tb.dut.u_channel0.dn_out0_beat,
                         crd_tb.dut.u_channel0.up_out1_beat, crd_tb.dut.u_channel0.up_out0_beat};
  assign eg_valid[0] = crd_tb.dut.u_channel0.eg_valid;
  assign eg_beat[0] = crd_tb.dut.u_channel0.eg_beat;
  assign free_valid[0] = crd_tb.dut.u_channel0.free_valid;
  assign free_slot[0] = crd_tb.dut.u_channel0.free_slot;
  assign ring_out_valid[0] = crd_tb.dut.u_channel0.ring_out_valid;
  assign ring_out_data[0] = crd_tb.dut.u_channel0.ring_out_data;

  // CHANNEL 1
  assign scan_out[1] = crd_tb.dut.u_channel1.scan_out;
  assign ready[1] = {crd_tb.dut.u_channel1.up_in1_ready, crd_tb.dut.u_channel1.up_in0_ready,
                     crd_tb.dut.u_channel1.dn_in1_ready, crd_tb.dut.u_channel1.dn_in0_ready,
                     crd_tb.dut.u_channel1.st_ready};
  assign lane_valid[1] = {crd_tb.dut.u_channel1.dn_out1_valid, crd_tb.dut.u_channel1.dn_out0_valid,
                          crd_tb.dut.u_channel1.up_out1_valid, crd_tb.dut.u_channel1.up_out0_valid};
  assign lane_beat[1] = {crd_tb.dut.u_channel1.dn_out1_beat, crd_tb.dut.u_channel1.dn_out0_beat,
                         crd_tb.dut.u_channel1.up_out1_beat, crd_tb.dut.u_channel1.up_out0_beat};
  assign eg_valid[1] = crd_tb.dut.u_channel1.eg_valid;
  assign eg_beat[1] = crd_tb.dut.u_channel1.eg_beat;
  assign free_valid[1] = crd_tb.dut.u_channel1.free_valid;
  assign free_slot[1] = crd_tb.dut.u_channel1.free_slot;
  assign ring_out_valid[1] = crd_tb.dut.u_channel1.ring_out_valid;
  assign ring_out_data[1] = crd_tb.dut.u_channel1.ring_out_data;

  // CHANNEL 2
  assign scan_out[2] = crd_tb.dut.u_channel2.scan_out;
  assign ready[2] = {crd_tb.dut.u_channel2.up_in1_ready, crd_tb.dut.u_channel2.up_in0_ready,
                     crd_tb.dut.u_channel2.dn_in1_ready, crd_tb.dut.u_channel2.dn_in0_ready,
                     crd_tb.dut.u_channel2.st_ready};
  assign lane_valid[2] = {crd_tb.dut.u_channel2.dn_out1_valid, crd_tb.dut.u_channel2.dn_out0_valid,
                          crd_tb.dut.u_channel2.up_out1_valid, crd_tb.dut.u_channel2.up_out0_valid};
  assign lane_beat[2] = {crd_tb.dut.u_channel2.dn_out1_beat, crd_tb.dut.u_channel2.dn_out0_beat,
                         crd_tb.dut.u_channel2.up_out1_beat, crd_tb.dut.u_channel2.up_out0_beat};
  assign eg_valid[2] = crd_tb.dut.u_channel2.eg_valid;
  assign eg_beat[2] = crd_tb.dut.u_channel2.eg_beat;
  assign free_valid[2] = crd_tb.dut.u_channel2.free_valid;
  assign free_slot[2] = crd_tb.dut.u_channel2.free_slot;
  assign ring_out_valid[2] = crd_tb.dut.u_channel2.ring_out_valid;
  assign ring_out_data[2] = crd_tb.dut.u_channel2.ring_out_data;

  // CHANNEL 3
  assign scan_out[3] = crd_tb.dut.u_channel3.scan_out;
  assign ready[3] = {crd_tb.dut.u_channel3.up_in1_ready, crd_tb.dut.u_channel3.up_in0_ready,
                     crd_tb.dut.u_channel3.dn_in1_ready, crd_tb.dut.u_channel3.dn_in0_ready,
                     crd_tb.dut.u_channel3.st_ready};
  assign lane_valid[3] = {crd_tb.dut.u_channel3.dn_out1_valid, crd_tb.dut.u_channel3.dn_out0_valid,
                          crd_tb.dut.u_channel3.up_out1_valid, crd_tb.dut.u_channel3.up_out0_valid};
  assign lane_beat[3] = {crd_tb.dut.u_channel3.dn_out1_beat, crd_tb.dut.u_channel3.dn_out0_beat,
                         crd_tb.dut.u_channel3.up_out1_beat, crd_tb.dut.u_channel3.up_out0_beat};
  assign eg_valid[3] = crd_tb.dut.u_channel3.eg_valid;
  assign eg_beat[3] = crd_tb.dut.u_channel3.eg_beat;
  assign free_valid[3] = crd_tb.dut.u_channel3.free_valid;
  assign free_slot[3] = crd_tb.dut.u_channel3.free_slot;
  assign ring_out_valid[3] = crd_tb.dut.u_channel3.ring_out_valid;
  assign ring_out_data[3] = crd_tb.dut.u_channel3.ring_out_data;

  initial begin
    enabled = $test$plusargs("check_channel_x");
  end

  // Each port is reported once, so a run with +max_errors is not flooded.
  function automatic void unknown(int channel, string what);
    string message;
    message = $sformatf("channel %0d %s", channel, what);
    if (reported.exists(message)) begin
      return;
    end
    reported[message] = 1;
    $error("%s", message);
    fail(message);
  endfunction

  // CLK_CORE OUTPUTS
  // Checked from the end of the first core reset on, as the bench does for the top's ports.
  // Beat data with the poison bit set may be unknown, as the top's write data with EP may.
  always @(posedge crd_tb.core_sample) begin
    if (enabled && core_started) begin
      if (!announced) begin
        note($sformatf("channel outputs checked for unknown values from cycle %0d", cycle));
        announced = 1;
      end
      for (int channel = 0; channel < CHANNELS; channel++) begin
        if ($isunknown(scan_out[channel])) begin
          unknown(channel, "scan_out is unknown");
        end
        for (int port = 0; port < READY_PORTS; port++) begin
          if ($isunknown(ready[channel][port])) begin
            unknown(channel, {ready_names[port], " is unknown"});
          end
        end

        for (int lane = 0; lane < LANE_PORTS; lane++) begin
          if ($isunknown(lane_valid[channel][lane])) begin
            unknown(channel, {lane_names[lane], "_valid is unknown"});
          end else if (lane_valid[channel][lane]) begin
            if ($isunknown(lane_beat[channel][lane][BEAT_W-1:BEAT_SLOT_LO])) begin
              unknown(channel, {lane_names[lane], "_beat header is unknown while ", lane_names[lane],
                                "_valid is high"});
            end else if (!lane_beat[channel][lane][BEAT_POISON]
                         && $isunknown(lane_beat[channel][lane][DATA_W-1:BEAT_DATA_LO])) begin
              unknown(channel, {lane_names[lane], "_beat data is unknown in a beat without poison"});
            end
          end
        end

        if ($isunknown(eg_valid[channel])) begin
          unknown(channel, "eg_valid is unknown");
        end else if (eg_valid[channel]) begin
          if ($isunknown(eg_beat[channel][EG_W-1:EG_INDEX_LO])) begin
            unknown(channel, "eg_beat header is unknown while eg_valid is high");
          end else if (!eg_beat[channel][EG_POISON] && $isunknown(eg_beat[channel][DATA_W-1:EG_DATA_LO])) begin
            unknown(channel, "eg_beat data is unknown in a beat without poison");
          end
        end

        if ($isunknown(free_valid[channel])) begin
          unknown(channel, "free_valid is unknown");
        end else if (free_valid[channel] && $isunknown(free_slot[channel])) begin
          unknown(channel, "free_slot is unknown while free_valid is high");
        end
      end
    end
  end

  // CLK_RING OUTPUTS
  always @(posedge crd_tb.ring_sample) begin
    if (enabled && crd_tb.u_ring.started) begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        if ($isunknown(ring_out_valid[channel])) begin
          unknown(channel, "ring_out_valid is unknown");
        end else if (ring_out_valid[channel] && $isunknown(ring_out_data[channel])) begin
          unknown(channel, "ring_out_data is unknown while ring_out_valid is high");
        end
      end
    end
  end

endmodule

bind crd_tb crd_tb_channel_x u_channel_x ();
