`timescale 1ns/1ps

// Looks inside the design, so like the channel monitor it is bound into crd_tb only for the four-state
// runs and is not one of the sign-off bench's files. It checks nothing unless +check_slot_order is given.
//
// The request generator registers each report of an unsuccessful completion once before the slots use
// it. That is the same as the slots taking the report at once unless a report and the release of the same
// slot reach the slots in one cycle: the release would then pass the report, and the slot would not cool.
// A report for a slot in use must come before its release, since the error beats still have to close the
// chunk. This monitor fails a run in which a report and a release of the same slot meet.
module crd_tb_slot_order;
  import crd_tb_pkg::*;

  bit enabled;
  int reports;

  logic [3:0]  free_valid;
  logic [19:0] free_slot;
  logic [3:0]  unsuccess_valid;
  logic [27:0] unsuccess_slot;

  assign free_valid = crd_tb.dut.u_request_gen.u_slots.free_valid;
  assign free_slot = crd_tb.dut.u_request_gen.u_slots.free_slot;
  assign unsuccess_valid = crd_tb.dut.u_request_gen.u_slots.unsuccess_valid;
  assign unsuccess_slot = crd_tb.dut.u_request_gen.u_slots.unsuccess_slot;

  initial begin
    enabled = $test$plusargs("check_slot_order");
  end

  always @(posedge crd_tb.core_sample) begin
    if (enabled && crd_tb.dut.u_request_gen.u_slots.rst_n === 1'b1) begin
      for (int w = 0; w < 4; w++) begin
        if (unsuccess_valid[w] === 1'b1) begin
          reports++;
          if (reports == 1) begin
            note($sformatf("slot order checked from the first unsuccessful report, cycle %0d", cycle));
          end
        end
      end
      for (int c = 0; c < 4; c++) begin
        if (free_valid[c] === 1'b1) begin
          for (int w = 0; w < 4; w++) begin
            if (unsuccess_valid[w] === 1'b1 && unsuccess_slot[7*w +: 7] == {2'(c), free_slot[5*c +: 5]}) begin
              $error("channel %0d slot %0d released in the cycle of its unsuccessful report from station %0d",
                     c, free_slot[5*c +: 5], w);
              fail($sformatf("slot %0d.%0d released in the cycle of its unsuccessful report", c, free_slot[5*c +: 5]));
            end
          end
        end
      end
    end
  end

endmodule


bind crd_tb crd_tb_slot_order u_slot_order ();
