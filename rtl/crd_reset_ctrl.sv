// Reset synchronizers, reset distribution and the reset epoch.
module crd_reset_ctrl (
  input  logic       clk_core,
  input  logic       clk_ring,
  input  logic       core_rst_n,              // raw, asynchronous
  input  logic       ring_rst_n,              // raw, asynchronous

  output logic [3:0] channel_core_rst_n,
  output logic [3:0] channel_ring_rst_n,
  output logic [3:0] west_rst_n,
  output logic       east_rst_n,
  output logic       request_rst_n,
  output logic       regs_rst_n,
  output logic       node_ring_rst_n,

  output logic [1:0] epoch,
  output logic       quarantine_start
);

  // SYNCHRONIZERS
  logic core_sync_n;
  logic ring_sync_n;
  logic ring_running_in_core;
  logic ring_reset_in_core;

  crd_reset_sync u_core_reset_sync (
    .clk         (clk_core),
    .rst_n_async (core_rst_n),
    .rst_n_sync  (core_sync_n)
  );

  crd_reset_sync u_ring_reset_sync (
    .clk         (clk_ring),
    .rst_n_async (ring_rst_n),
    .rst_n_sync  (ring_sync_n)
  );

  crd_sync #(.STAGES(2)) u_ring_reset_to_core (
    .clk (clk_core),
    .d   (ring_sync_n),
    .q   (ring_running_in_core)
  );

  assign ring_reset_in_core = ~ring_running_in_core;

  // CORE DISTRIBUTION
  // Every destination gets its own register at the same depth, so that all
  // partitions leave reset on the same edge. The replicas must not be merged.
  logic core_stage_n;
  logic core_end_n;                            // replica that times the epoch

  always_ff @(posedge clk_core) begin
    core_stage_n <= core_sync_n;
    channel_core_rst_n <= {4{core_stage_n}};
    west_rst_n <= {4{core_stage_n}};
    east_rst_n <= core_stage_n;
    request_rst_n <= core_stage_n;
    regs_rst_n <= core_stage_n;
    core_end_n <= core_stage_n;
  end

  // RING DISTRIBUTION
  // One stage only, so that ring_in is taken from the fourth clk_ring edge
  // after ring_rst_n rises, counting the synchronizer.
  always_ff @(posedge clk_ring) begin
    channel_ring_rst_n <= {4{ring_sync_n}};
    node_ring_rst_n <= ring_sync_n;
  end

  // EPOCH
  // The epoch has no core reset of its own. It is cleared only while both
  // resets are seen together, and it advances in the cycle in which the
  // distributed core reset ends.
  logic joint_reset;
  logic core_reset_ends;

  assign core_reset_ends = core_stage_n & ~core_end_n;

  always_ff @(posedge clk_core) begin
    joint_reset <= ~core_end_n & (joint_reset | ring_reset_in_core);
  end

  always_ff @(posedge clk_core) begin
    if (~core_end_n & ring_reset_in_core) begin
      epoch <= 2'd0;
    end else if (core_reset_ends & ~joint_reset) begin
      epoch <= epoch + 2'd1;
    end
  end

  always_ff @(posedge clk_core) begin
    quarantine_start <= core_reset_ends;
  end

endmodule
