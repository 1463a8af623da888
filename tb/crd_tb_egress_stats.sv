`timescale 1ns/1ps

// This monitor is the only place where the bench looks inside the design. It is
// bound into crd_tb by tb/run.sh alone and is not one of the sign-off bench's
// files, because that bench must see the ports only and a netlist has no such
// hierarchy. It records and judges nothing unless +egress_stats is given.
module crd_tb_egress_stats;
  import crd_tb_pkg::*;

  localparam int DEPTH = 4;                 // output register and three queue entries

  bit     enabled;
  bit     reported;
  longint occupancy [CHANNELS][DEPTH+1];
  longint accumulate_reads [CHANNELS];
  longint egress_reads [CHANNELS];
  longint idle_count [CHANNELS];
  longint held_updates [CHANNELS];          // a picked update waited for an egress read
  longint cycles;
  longint egress_together;                  // egress reads in all four channels at once
  longint egress_apart;                     // in some channels but not all

  logic [CHANNELS-1:0] out_valid;
  logic [CHANNELS-1:0][1:0] queue_count;
  logic [CHANNELS-1:0] read_update;
  logic [CHANNELS-1:0] egress_read;
  logic [CHANNELS-1:0] update_stall;

  // CHANNEL PROBES
  assign out_valid = {crd_tb.dut.u_channel3.u_egress.eg_valid, crd_tb.dut.u_channel2.u_egress.eg_valid,
                      crd_tb.dut.u_channel1.u_egress.eg_valid, crd_tb.dut.u_channel0.u_egress.eg_valid};
  assign queue_count = {crd_tb.dut.u_channel3.u_egress.queue_count,
                        crd_tb.dut.u_channel2.u_egress.queue_count,
                        crd_tb.dut.u_channel1.u_egress.queue_count,
                        crd_tb.dut.u_channel0.u_egress.queue_count};
  assign read_update = {crd_tb.dut.u_channel3.u_accumulator.read_update,
                        crd_tb.dut.u_channel2.u_accumulator.read_update,
                        crd_tb.dut.u_channel1.u_accumulator.read_update,
                        crd_tb.dut.u_channel0.u_accumulator.read_update};
  assign egress_read = {crd_tb.dut.u_channel3.u_accumulator.egress_read,
                        crd_tb.dut.u_channel2.u_accumulator.egress_read,
                        crd_tb.dut.u_channel1.u_accumulator.egress_read,
                        crd_tb.dut.u_channel0.u_accumulator.egress_read};
  assign update_stall = {crd_tb.dut.u_channel3.u_accumulator.stall,
                         crd_tb.dut.u_channel2.u_accumulator.stall,
                         crd_tb.dut.u_channel1.u_accumulator.stall,
                         crd_tb.dut.u_channel0.u_accumulator.stall};

  initial begin
    enabled = $test$plusargs("egress_stats");
  end

  // STEADY WINDOW SAMPLES
  // The window's end is known only once it has passed, so the cycle that closes
  // it is still counted when window_end_cycle is set in the same sample.
  always @(posedge crd_tb.core_sample) begin
    if (enabled && !reported && core_started) begin
      if (window_first == 0) begin
        fail("+egress_stats needs a case with a throughput window");
        reported = 1;
      end else if (window_end_cycle >= 0 && cycle > window_end_cycle) begin
        report();
        reported = 1;
      end else if (window_start_cycle >= 0 && cycle > window_start_cycle) begin
        take_sample();
      end
    end
  end

  function automatic void take_sample();
    cycles++;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      int held;
      if ($isunknown({out_valid[channel], queue_count[channel], read_update[channel],
                      egress_read[channel]})) begin
        fail($sformatf("egress monitor: channel %0d probes are unknown", channel));
        return;
      end
      held = int'(queue_count[channel]) + int'(out_valid[channel]);
      if (held > DEPTH) begin
        fail($sformatf("egress monitor: channel %0d holds %0d beats", channel, held));
        return;
      end
      occupancy[channel][held]++;
      if (read_update[channel] && egress_read[channel]) begin
        fail($sformatf("egress monitor: channel %0d has two reads in one cycle", channel));
        return;
      end
      accumulate_reads[channel] += longint'(read_update[channel]);
      egress_reads[channel] += longint'(egress_read[channel]);
      idle_count[channel] += longint'(!read_update[channel] && !egress_read[channel]);
      held_updates[channel] += longint'(update_stall[channel]);
    end
    egress_together += longint'(&egress_read);
    egress_apart += longint'(|egress_read && !(&egress_read));
  endfunction

  function automatic real percent(longint count);
    return cycles == 0 ? 0.0 : 100.0 * real'(count) / real'(cycles);
  endfunction

  // REPORT
  function automatic void report();
    if (cycles == 0) begin
      fail("egress monitor: the steady window holds no cycle");
      return;
    end
    note($sformatf("EGRESS window of %0d cycles, after cycle %0d", cycles, window_start_cycle));
    note("EGRESS channel   held 0   held 1   held 2   held 3   held 4   mean");
    for (int channel = 0; channel < CHANNELS; channel++) begin
      real   mean = 0.0;
      string line;
      line = $sformatf("EGRESS %7d", channel);
      for (int held = 0; held <= DEPTH; held++) begin
        line = {line, $sformatf(" %7.2f%%", percent(occupancy[channel][held]))};
        mean += real'(held) * real'(occupancy[channel][held]) / real'(cycles);
      end
      note($sformatf("%s %6.2f", line, mean));
    end
    note("EGRESS channel   accumulate   egress     idle   updates held");
    for (int channel = 0; channel < CHANNELS; channel++) begin
      note($sformatf("EGRESS %7d %11.2f%% %7.2f%% %7.2f%% %9d", channel,
                     percent(accumulate_reads[channel]), percent(egress_reads[channel]),
                     percent(idle_count[channel]), held_updates[channel]));
    end
    note($sformatf("EGRESS egress reads in all four channels in %0d cycles, in some but not all in %0d",
                   egress_together, egress_apart));
  endfunction

endmodule

bind crd_tb crd_tb_egress_stats u_egress_stats ();
