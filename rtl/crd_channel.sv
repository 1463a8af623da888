// Channel partition: crossbar slice, accumulator, egress and ring node.
module crd_channel
  import crd_pkg::*;
#(
  parameter int LANES = 16
) (
  input  logic                clk_core,
  input  logic                clk_ring,
  input  logic                core_rst_n,
  input  logic                ring_rst_n,
  input  logic                scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]          scan_in,      // used once the chains are stitched
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]          scan_out,
  input  logic [1:0]          channel_id,

  input  logic                st_valid,
  output logic                st_ready,
  input  logic [BEAT_W-1:0]   st_beat,

  input  logic                dn_in0_valid,
  output logic                dn_in0_ready,
  input  logic [BEAT_W-1:0]   dn_in0_beat,
  input  logic                dn_in1_valid,
  output logic                dn_in1_ready,
  input  logic [BEAT_W-1:0]   dn_in1_beat,
  output logic                up_out0_valid,
  input  logic                up_out0_ready,
  output logic [BEAT_W-1:0]   up_out0_beat,
  output logic                up_out1_valid,
  input  logic                up_out1_ready,
  output logic [BEAT_W-1:0]   up_out1_beat,

  output logic                dn_out0_valid,
  input  logic                dn_out0_ready,
  output logic [BEAT_W-1:0]   dn_out0_beat,
  output logic                dn_out1_valid,
  input  logic                dn_out1_ready,
  output logic [BEAT_W-1:0]   dn_out1_beat,
  input  logic                up_in0_valid,
  output logic                up_in0_ready,
  input  logic [BEAT_W-1:0]   up_in0_beat,
  input  logic                up_in1_valid,
  output logic                up_in1_ready,
  input  logic [BEAT_W-1:0]   up_in1_beat,

  output logic                eg_valid,
  input  logic                eg_ready,
  output logic [EG_W-1:0]     eg_beat,
  input  logic                alloc_valid,
  input  logic [4:0]          alloc_slot,
  input  logic [3:0]          alloc_desc,
  input  logic [CHUNK_W-1:0]  alloc_chunk,
  output logic                free_valid,
  output logic [4:0]          free_slot,

  input  logic                ring_in_valid,
  input  logic [31:0]         ring_in_data,
  output logic                ring_out_valid,
  output logic [31:0]         ring_out_data
);

  // Scan chains are stitched in the layout flow.
  assign scan_out = 4'd0;

  // CROSSBAR SLICE
  logic [4:0]             local_valid;
  logic [4:0][BEAT_W-1:0] local_beat;
  logic [4:0][SLOTS-1:0]  local_slot_select;
  logic [4:0]             local_pop;

  crd_xbar_slice u_xbar (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .channel_id    (channel_id),
    .st_valid      (st_valid),
    .st_ready      (st_ready),
    .st_beat       (st_beat),
    .dn_in0_valid  (dn_in0_valid),
    .dn_in0_ready  (dn_in0_ready),
    .dn_in0_beat   (dn_in0_beat),
    .dn_in1_valid  (dn_in1_valid),
    .dn_in1_ready  (dn_in1_ready),
    .dn_in1_beat   (dn_in1_beat),
    .up_in0_valid  (up_in0_valid),
    .up_in0_ready  (up_in0_ready),
    .up_in0_beat   (up_in0_beat),
    .up_in1_valid  (up_in1_valid),
    .up_in1_ready  (up_in1_ready),
    .up_in1_beat   (up_in1_beat),
    .dn_out0_valid (dn_out0_valid),
    .dn_out0_ready (dn_out0_ready),
    .dn_out0_beat  (dn_out0_beat),
    .dn_out1_valid (dn_out1_valid),
    .dn_out1_ready (dn_out1_ready),
    .dn_out1_beat  (dn_out1_beat),
    .up_out0_valid (up_out0_valid),
    .up_out0_ready (up_out0_ready),
    .up_out0_beat  (up_out0_beat),
    .up_out1_valid (up_out1_valid),
    .up_out1_ready (up_out1_ready),
    .up_out1_beat  (up_out1_beat),
    .local_valid   (local_valid),
    .local_beat    (local_beat),
    .local_slot_select (local_slot_select),
    .local_pop     (local_pop)
  );

  // CHUNK TABLE
  logic [4:0][SLOTS-1:0] lookup_slot_select;
  logic [4:0]           lookup_gen;
  logic [4:0][1:0]      lookup_host;
  logic [4:0][1:0]      lookup_index;
  logic [4:0]           lookup_open;
  logic [4:0]           lookup_landed;
  logic [4:0]           lookup_first;
  logic                 land_valid;
  logic [4:0]           land_slot;
  logic [1:0]           land_host;
  logic [1:0]           land_index;
  logic                 land_poison;
  logic [4:0]           full_slot;
  logic                 full;
  logic                 ecc_poison_valid;
  logic [6:0]           ecc_poison_entry;
  logic [4:0]           egress_slot;
  logic [1:0]           egress_index;
  logic [3:0]           egress_desc;
  logic [CHUNK_W-1:0]   egress_chunk;
  logic                 egress_poison;
  logic                 release_valid;
  logic [4:0]           release_slot;
  logic [5:0]           open_count;

  crd_chunk_table u_table (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .alloc_valid      (alloc_valid),
    .alloc_slot       (alloc_slot),
    .alloc_desc       (alloc_desc),
    .alloc_chunk      (alloc_chunk),
    .lookup_slot_select (lookup_slot_select),
    .lookup_gen       (lookup_gen),
    .lookup_host      (lookup_host),
    .lookup_index     (lookup_index),
    .lookup_open      (lookup_open),
    .lookup_landed    (lookup_landed),
    .lookup_first     (lookup_first),
    .land_valid       (land_valid),
    .land_slot        (land_slot),
    .land_host        (land_host),
    .land_index       (land_index),
    .land_poison      (land_poison),
    .full_slot        (full_slot),
    .full             (full),
    .ecc_poison_valid (ecc_poison_valid),
    .ecc_poison_entry (ecc_poison_entry),
    .egress_slot      (egress_slot),
    .egress_index     (egress_index),
    .egress_desc      (egress_desc),
    .egress_chunk     (egress_chunk),
    .egress_poison    (egress_poison),
    .free_valid       (release_valid),
    .free_slot        (release_slot),
    .open_count       (open_count)
  );

  // ACCUMULATOR
  logic                 drop;
  logic                 close_valid;
  logic [4:0]           close_slot;
  logic                 egress_request;
  logic                 egress_claim;
  logic [6:0]           egress_entry;
  logic                 egress_read;
  logic                 egress_data_valid;
  logic [DATA_W-1:0]    egress_data;
  logic                 egress_double;
  logic                 inject_arm;
  logic                 inject_double;
  logic [6:0]           inject_entry;
  logic [2:0]           inject_word;
  logic [5:0]           inject_bit;
  logic                 inject_done;
  logic [3:0]           ecc_corrected_add;
  logic [3:0]           ecc_uncorrectable_add;

  crd_accumulator #(.LANES(LANES)) u_accumulator (
    .clk                   (clk_core),
    .rst_n                 (core_rst_n),
    .scan_en               (scan_en),
    .local_valid           (local_valid),
    .local_beat            (local_beat),
    .local_slot_select     (local_slot_select),
    .local_pop             (local_pop),
    .lookup_slot_select    (lookup_slot_select),
    .lookup_gen            (lookup_gen),
    .lookup_host           (lookup_host),
    .lookup_index          (lookup_index),
    .lookup_open           (lookup_open),
    .lookup_landed         (lookup_landed),
    .lookup_first          (lookup_first),
    .land_valid            (land_valid),
    .land_slot             (land_slot),
    .land_host             (land_host),
    .land_index            (land_index),
    .land_poison           (land_poison),
    .drop                  (drop),
    .full_slot             (full_slot),
    .full                  (full),
    .ecc_poison_valid      (ecc_poison_valid),
    .ecc_poison_entry      (ecc_poison_entry),
    .close_valid           (close_valid),
    .close_slot            (close_slot),
    .egress_request        (egress_request),
    .egress_claim          (egress_claim),
    .egress_entry          (egress_entry),
    .egress_read           (egress_read),
    .egress_data_valid     (egress_data_valid),
    .egress_data           (egress_data),
    .egress_double         (egress_double),
    .inject_arm            (inject_arm),
    .inject_double         (inject_double),
    .inject_entry          (inject_entry),
    .inject_word           (inject_word),
    .inject_bit            (inject_bit),
    .inject_done           (inject_done),
    .ecc_corrected_add     (ecc_corrected_add),
    .ecc_uncorrectable_add (ecc_uncorrectable_add)
  );

  // EGRESS
  logic [31:0] egress_wait;

  crd_egress u_egress (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .egress_wait       (egress_wait),
    .close_valid       (close_valid),
    .close_slot        (close_slot),
    .egress_request    (egress_request),
    .egress_claim      (egress_claim),
    .egress_entry      (egress_entry),
    .egress_read       (egress_read),
    .egress_data_valid (egress_data_valid),
    .egress_data       (egress_data),
    .egress_double     (egress_double),
    .lookup_slot       (egress_slot),
    .lookup_index      (egress_index),
    .lookup_desc       (egress_desc),
    .lookup_chunk      (egress_chunk),
    .lookup_poison     (egress_poison),
    .eg_valid          (eg_valid),
    .eg_ready          (eg_ready),
    .eg_beat           (eg_beat),
    .release_valid     (release_valid),
    .release_slot      (release_slot),
    .free_valid        (free_valid),
    .free_slot         (free_slot)
  );

  // RING NODE AND REGISTERS
  logic        reg_req;
  logic        reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_error;
  logic [2:0]  node_id;

  assign node_id = {1'b0, channel_id} + 3'd1;

  crd_ring_node u_ring_node (
    .clk_ring       (clk_ring),
    .ring_rst_n     (ring_rst_n),
    .clk_core       (clk_core),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .node_id        (node_id),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .reg_error      (reg_error)
  );

  crd_channel_regs u_regs (
    .clk                   (clk_core),
    .rst_n                 (core_rst_n),
    .channel_id            (channel_id),
    .reg_req               (reg_req),
    .reg_write             (reg_write),
    .reg_addr              (reg_addr),
    .reg_wdata             (reg_wdata),
    .reg_ack               (reg_ack),
    .reg_rdata             (reg_rdata),
    .reg_error             (reg_error),
    .drop                  (drop),
    .ecc_corrected_add     (ecc_corrected_add),
    .ecc_uncorrectable_add (ecc_uncorrectable_add),
    .open_count            (open_count),
    .inject_done           (inject_done),
    .inject_arm            (inject_arm),
    .inject_double         (inject_double),
    .inject_entry          (inject_entry),
    .inject_word           (inject_word),
    .inject_bit            (inject_bit),
    .egress_wait           (egress_wait)
  );

endmodule
