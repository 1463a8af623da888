// Jamun-CRD top: west stations, request generator, four channels, egress and ring node 0.
module jamun_crd
  import crd_pkg::*;
(
  input  logic         clk_core,
  input  logic         clk_ring,
  input  logic         core_rst_n,
  input  logic         ring_rst_n,

  input  logic         cpl0_valid,
  output logic         cpl0_ready,
  input  logic [511:0] cpl0_data,
  input  logic [95:0]  cpl0_header,
  input  logic         cpl1_valid,
  output logic         cpl1_ready,
  input  logic [511:0] cpl1_data,
  input  logic [95:0]  cpl1_header,
  input  logic         cpl2_valid,
  output logic         cpl2_ready,
  input  logic [511:0] cpl2_data,
  input  logic [95:0]  cpl2_header,
  input  logic         cpl3_valid,
  output logic         cpl3_ready,
  input  logic [511:0] cpl3_data,
  input  logic [95:0]  cpl3_header,

  output logic         rq0_valid,
  input  logic         rq0_ready,
  output logic [127:0] rq0_header,
  output logic         rq1_valid,
  input  logic         rq1_ready,
  output logic [127:0] rq1_header,
  output logic         rq2_valid,
  input  logic         rq2_ready,
  output logic [127:0] rq2_header,
  output logic         rq3_valid,
  input  logic         rq3_ready,
  output logic [127:0] rq3_header,

  output logic         wr0_valid,
  input  logic         wr0_ready,
  output logic [511:0] wr0_data,
  output logic [127:0] wr0_header,
  output logic         wr1_valid,
  input  logic         wr1_ready,
  output logic [511:0] wr1_data,
  output logic [127:0] wr1_header,
  output logic         wr2_valid,
  input  logic         wr2_ready,
  output logic [511:0] wr2_data,
  output logic [127:0] wr2_header,
  output logic         wr3_valid,
  input  logic         wr3_ready,
  output logic [511:0] wr3_data,
  output logic [127:0] wr3_header,

  input  logic         ring_in_valid,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [31:0]  ring_out_data,

  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [19:0]  scan_in,               // top chains are stitched in the flow
  // verilator lint_on UNUSEDSIGNAL
  output logic [19:0]  scan_out
);

  // RESETS
  logic [3:0] channel_core_rst_n;
  logic [3:0] channel_ring_rst_n;
  logic [3:0] west_rst_n;
  logic       east_rst_n;
  logic       request_rst_n;
  logic       regs_rst_n;
  logic       node_ring_rst_n;
  logic [1:0] epoch;
  logic       quarantine_start;

  crd_reset_ctrl u_reset (
    .clk_core           (clk_core),
    .clk_ring           (clk_ring),
    .core_rst_n         (core_rst_n),
    .ring_rst_n         (ring_rst_n),
    .channel_core_rst_n (channel_core_rst_n),
    .channel_ring_rst_n (channel_ring_rst_n),
    .west_rst_n         (west_rst_n),
    .east_rst_n         (east_rst_n),
    .request_rst_n      (request_rst_n),
    .regs_rst_n         (regs_rst_n),
    .node_ring_rst_n    (node_ring_rst_n),
    .epoch              (epoch),
    .quarantine_start   (quarantine_start)
  );

  // PORT BUNDLES
  logic [3:0]   rq_port_valid;
  logic [3:0]   rq_port_ready;
  logic [127:0] rq_port_header [4];
  logic [3:0]   wr_valid;
  logic [3:0]   wr_ready;
  logic [511:0] wr_data;
  logic [511:0] wr_header;

  assign rq_port_ready = {rq3_ready, rq2_ready, rq1_ready, rq0_ready};
  assign rq0_valid = rq_port_valid[0];
  assign rq1_valid = rq_port_valid[1];
  assign rq2_valid = rq_port_valid[2];
  assign rq3_valid = rq_port_valid[3];
  assign rq0_header = rq_port_header[0];
  assign rq1_header = rq_port_header[1];
  assign rq2_header = rq_port_header[2];
  assign rq3_header = rq_port_header[3];

  assign wr_ready = {wr3_ready, wr2_ready, wr1_ready, wr0_ready};
  assign wr0_valid = wr_valid[0];
  assign wr1_valid = wr_valid[1];
  assign wr2_valid = wr_valid[2];
  assign wr3_valid = wr_valid[3];
  assign wr0_data = wr_data;
  assign wr1_data = wr_data;
  assign wr2_data = wr_data;
  assign wr3_data = wr_data;
  assign wr0_header = wr_header[127:0];
  assign wr1_header = wr_header[255:128];
  assign wr2_header = wr_header[383:256];
  assign wr3_header = wr_header[511:384];

  // RING NODE 0 AND REGISTERS
  logic        reg_req;
  logic        reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_error;
  logic        ring_valid [5];                 // ring_valid[k + 1] leaves channel k
  logic [31:0] ring_data [5];

  crd_ring_node u_node0 (
    .clk_ring       (clk_ring),
    .ring_rst_n     (node_ring_rst_n),
    .clk_core       (clk_core),
    .core_rst_n     (regs_rst_n),
    .scan_en        (scan_en),
    .node_id        (3'd0),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_valid[0]),
    .ring_out_data  (ring_data[0]),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .reg_error      (reg_error)
  );

  assign ring_out_valid = ring_valid[4];
  assign ring_out_data = ring_data[4];

  logic         run;
  logic [31:0]  cpl_timeout;
  logic         push_valid;
  logic [127:0] push_desc;
  logic         push_done;
  logic         push_error;
  logic         win_write_valid;
  logic         win_read_valid;
  logic [6:0]   win_index;
  logic [127:0] win_entry_in;
  logic         win_write_done;
  logic         win_read_done;
  logic [127:0] win_entry_out;
  logic [8:0]   queue_count;
  logic [4:0]   inflight_count;
  logic         quarantine_active;
  logic         desc_done;
  logic         desc_reject;
  logic [7:0]   reject_index;
  logic [2:0]   reject_code;
  logic [3:0]   drop_pulse;
  logic [3:0]   arrival_valid;
  logic [15:0]  arrival_lead;
  logic         station3_pause;
  logic [3:0]   unsuccess_valid;
  logic [27:0]  unsuccess_slot;
  logic         poison_pulse;

  crd_top_regs u_regs (
    .clk               (clk_core),
    .rst_n             (regs_rst_n),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .reg_error         (reg_error),
    .run               (run),
    .cpl_timeout       (cpl_timeout),
    .push_valid        (push_valid),
    .push_desc         (push_desc),
    .push_done         (push_done),
    .push_error        (push_error),
    .win_write_valid   (win_write_valid),
    .win_read_valid    (win_read_valid),
    .win_index         (win_index),
    .win_entry_in      (win_entry_in),
    .win_write_done    (win_write_done),
    .win_read_done     (win_read_done),
    .win_entry_out     (win_entry_out),
    .queue_count       (queue_count),
    .inflight_count    (inflight_count),
    .quarantine_active (quarantine_active),
    .epoch             (epoch),
    .desc_done         (desc_done),
    .desc_reject       (desc_reject),
    .reject_index      (reject_index),
    .reject_code       (reject_code),
    .drop_pulse        (drop_pulse),
    .unsuccess_pulse   (unsuccess_valid),
    .poison_pulse      (poison_pulse)
  );

  // REQUEST GENERATOR
  logic [3:0]   alloc_valid;
  logic [19:0]  alloc_slot;
  logic [15:0]  alloc_desc;
  logic [63:0]  alloc_chunk;
  logic [3:0]   free_valid;
  logic [19:0]  free_slot;
  logic [3:0]   rq_valid;
  logic [3:0]   rq_ready;
  logic [511:0] rq_header;
  logic [3:0]   dst_lookup_desc;
  logic [223:0] dst_lookup_base;
  logic         beat_done_valid;
  logic [3:0]   beat_done_desc;

  crd_request_gen u_request_gen (
    .clk               (clk_core),
    .rst_n             (request_rst_n),
    .scan_en           (scan_en),
    .epoch             (epoch),
    .quarantine_start  (quarantine_start),
    .run               (run),
    .cpl_timeout       (cpl_timeout),
    .push_valid        (push_valid),
    .push_desc         (push_desc),
    .push_done         (push_done),
    .push_error        (push_error),
    .win_write_valid   (win_write_valid),
    .win_index         (win_index),
    .win_entry_in      (win_entry_in),
    .win_write_done    (win_write_done),
    .win_read_valid    (win_read_valid),
    .win_read_done     (win_read_done),
    .win_entry_out     (win_entry_out),
    .queue_count       (queue_count),
    .inflight_count    (inflight_count),
    .quarantine_active (quarantine_active),
    .desc_done         (desc_done),
    .desc_reject       (desc_reject),
    .reject_index      (reject_index),
    .reject_code       (reject_code),
    .alloc_valid       (alloc_valid),
    .alloc_slot        (alloc_slot),
    .alloc_desc        (alloc_desc),
    .alloc_chunk       (alloc_chunk),
    .free_valid        (free_valid),
    .free_slot         (free_slot),
    .unsuccess_valid   (unsuccess_valid),
    .unsuccess_slot    (unsuccess_slot),
    .rq_valid          (rq_valid),
    .rq_ready          (rq_ready),
    .rq_header         (rq_header),
    .dst_lookup_desc   (dst_lookup_desc),
    .dst_lookup_base   (dst_lookup_base),
    .beat_done_valid   (beat_done_valid),
    .beat_done_desc    (beat_done_desc),
    .arrival_valid     (arrival_valid),
    .arrival_lead      (arrival_lead),
    .station3_pause    (station3_pause)
  );

  // READ REQUEST PORTS
  for (genvar host = 0; host < 4; host++) begin : g_rq
    crd_port_buffer #(.WIDTH(128)) u_rq_buffer (
      .clk       (clk_core),
      .rst_n     (east_rst_n),
      .in_valid  (rq_valid[host]),
      .in_ready  (rq_ready[host]),
      .in_data   (rq_header[128*host +: 128]),
      .out_valid (rq_port_valid[host]),
      .out_ready (rq_port_ready[host]),
      .out_data  (rq_port_header[host])
    );
  end

  // ALLOCATION AND RELEASE
  // Both cross the east strip, so they are registered once on the way.
  logic [3:0]   channel_alloc_valid;
  logic [19:0]  channel_alloc_slot;
  logic [15:0]  channel_alloc_desc;
  logic [63:0]  channel_alloc_chunk;
  logic [3:0]   channel_free_valid;
  logic [19:0]  channel_free_slot;

  always_ff @(posedge clk_core) begin
    if (!request_rst_n) begin
      channel_alloc_valid <= 4'd0;
      free_valid <= 4'd0;
    end else begin
      channel_alloc_valid <= alloc_valid;
      free_valid <= channel_free_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    channel_alloc_slot <= alloc_slot;
    channel_alloc_desc <= alloc_desc;
    channel_alloc_chunk <= alloc_chunk;
    free_slot <= channel_free_slot;
  end

  // WEST STATIONS AND CHANNELS
  logic [3:0]        st_valid;
  logic [3:0]        st_ready;
  logic [BEAT_W-1:0] st_beat [4];
  logic [3:0]        eg_valid;
  logic [3:0]        eg_ready;
  logic [EG_W-1:0]   eg_beat [4];

  // Lane boundary k lies north of channel k. Boundaries 0 and 4 are the
  // tied edges of the column.
  logic              dn_valid [5][2];
  logic              dn_ready [5][2];
  logic [BEAT_W-1:0] dn_beat [5][2];
  logic              up_valid [5][2];
  logic              up_ready [5][2];
  logic [BEAT_W-1:0] up_beat [5][2];

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane_ties
    assign dn_valid[0][lane] = 1'b0;
    assign dn_beat[0][lane] = '0;
    assign up_ready[0][lane] = 1'b0;
    assign up_valid[4][lane] = 1'b0;
    assign up_beat[4][lane] = '0;
    assign dn_ready[4][lane] = 1'b0;
  end

  crd_west_station #(.STATION(0)) u_west0 (
    .clk             (clk_core),
    .rst_n           (west_rst_n[0]),
    .epoch           (epoch),
    .quarantine      (quarantine_active),
    .cpl_valid       (cpl0_valid),
    .cpl_ready       (cpl0_ready),
    .cpl_data        (cpl0_data),
    .cpl_header      (cpl0_header),
    .st_valid        (st_valid[0]),
    .st_ready        (st_ready[0]),
    .st_beat         (st_beat[0]),
    .pause           (1'b0),
    .arrival_valid   (arrival_valid[0]),
    .arrival_lead    (arrival_lead[3:0]),
    .drop_pulse      (drop_pulse[0]),
    .unsuccess_valid (unsuccess_valid[0]),
    .unsuccess_slot  (unsuccess_slot[6:0])
  );

  crd_west_station #(.STATION(1)) u_west1 (
    .clk             (clk_core),
    .rst_n           (west_rst_n[1]),
    .epoch           (epoch),
    .quarantine      (quarantine_active),
    .cpl_valid       (cpl1_valid),
    .cpl_ready       (cpl1_ready),
    .cpl_data        (cpl1_data),
    .cpl_header      (cpl1_header),
    .st_valid        (st_valid[1]),
    .st_ready        (st_ready[1]),
    .st_beat         (st_beat[1]),
    .pause           (1'b0),
    .arrival_valid   (arrival_valid[1]),
    .arrival_lead    (arrival_lead[7:4]),
    .drop_pulse      (drop_pulse[1]),
    .unsuccess_valid (unsuccess_valid[1]),
    .unsuccess_slot  (unsuccess_slot[13:7])
  );

  crd_west_station #(.STATION(2)) u_west2 (
    .clk             (clk_core),
    .rst_n           (west_rst_n[2]),
    .epoch           (epoch),
    .quarantine      (quarantine_active),
    .cpl_valid       (cpl2_valid),
    .cpl_ready       (cpl2_ready),
    .cpl_data        (cpl2_data),
    .cpl_header      (cpl2_header),
    .st_valid        (st_valid[2]),
    .st_ready        (st_ready[2]),
    .st_beat         (st_beat[2]),
    .pause           (1'b0),
    .arrival_valid   (arrival_valid[2]),
    .arrival_lead    (arrival_lead[11:8]),
    .drop_pulse      (drop_pulse[2]),
    .unsuccess_valid (unsuccess_valid[2]),
    .unsuccess_slot  (unsuccess_slot[20:14])
  );

  crd_west_station #(.STATION(3)) u_west3 (
    .clk             (clk_core),
    .rst_n           (west_rst_n[3]),
    .epoch           (epoch),
    .quarantine      (quarantine_active),
    .cpl_valid       (cpl3_valid),
    .cpl_ready       (cpl3_ready),
    .cpl_data        (cpl3_data),
    .cpl_header      (cpl3_header),
    .st_valid        (st_valid[3]),
    .st_ready        (st_ready[3]),
    .st_beat         (st_beat[3]),
    .pause           (station3_pause),
    .arrival_valid   (arrival_valid[3]),
    .arrival_lead    (arrival_lead[15:12]),
    .drop_pulse      (drop_pulse[3]),
    .unsuccess_valid (unsuccess_valid[3]),
    .unsuccess_slot  (unsuccess_slot[27:21])
  );

  crd_channel u_channel0 (
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .core_rst_n     (channel_core_rst_n[0]),
    .ring_rst_n     (channel_ring_rst_n[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0]),
    .channel_id     (2'd0),
    .st_valid       (st_valid[0]),
    .st_ready       (st_ready[0]),
    .st_beat        (st_beat[0]),
    .dn_in0_valid   (dn_valid[0][0]),
    .dn_in0_ready   (dn_ready[0][0]),
    .dn_in0_beat    (dn_beat[0][0]),
    .dn_in1_valid   (dn_valid[0][1]),
    .dn_in1_ready   (dn_ready[0][1]),
    .dn_in1_beat    (dn_beat[0][1]),
    .up_out0_valid  (up_valid[0][0]),
    .up_out0_ready  (up_ready[0][0]),
    .up_out0_beat   (up_beat[0][0]),
    .up_out1_valid  (up_valid[0][1]),
    .up_out1_ready  (up_ready[0][1]),
    .up_out1_beat   (up_beat[0][1]),
    .dn_out0_valid  (dn_valid[1][0]),
    .dn_out0_ready  (dn_ready[1][0]),
    .dn_out0_beat   (dn_beat[1][0]),
    .dn_out1_valid  (dn_valid[1][1]),
    .dn_out1_ready  (dn_ready[1][1]),
    .dn_out1_beat   (dn_beat[1][1]),
    .up_in0_valid   (up_valid[1][0]),
    .up_in0_ready   (up_ready[1][0]),
    .up_in0_beat    (up_beat[1][0]),
    .up_in1_valid   (up_valid[1][1]),
    .up_in1_ready   (up_ready[1][1]),
    .up_in1_beat    (up_beat[1][1]),
    .eg_valid       (eg_valid[0]),
    .eg_ready       (eg_ready[0]),
    .eg_beat        (eg_beat[0]),
    .alloc_valid    (channel_alloc_valid[0]),
    .alloc_slot     (channel_alloc_slot[4:0]),
    .alloc_desc     (channel_alloc_desc[3:0]),
    .alloc_chunk    (channel_alloc_chunk[15:0]),
    .free_valid     (channel_free_valid[0]),
    .free_slot      (channel_free_slot[4:0]),
    .ring_in_valid  (ring_valid[0]),
    .ring_in_data   (ring_data[0]),
    .ring_out_valid (ring_valid[1]),
    .ring_out_data  (ring_data[1])
  );

  crd_channel u_channel1 (
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .core_rst_n     (channel_core_rst_n[1]),
    .ring_rst_n     (channel_ring_rst_n[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4]),
    .channel_id     (2'd1),
    .st_valid       (st_valid[1]),
    .st_ready       (st_ready[1]),
    .st_beat        (st_beat[1]),
    .dn_in0_valid   (dn_valid[1][0]),
    .dn_in0_ready   (dn_ready[1][0]),
    .dn_in0_beat    (dn_beat[1][0]),
    .dn_in1_valid   (dn_valid[1][1]),
    .dn_in1_ready   (dn_ready[1][1]),
    .dn_in1_beat    (dn_beat[1][1]),
    .up_out0_valid  (up_valid[1][0]),
    .up_out0_ready  (up_ready[1][0]),
    .up_out0_beat   (up_beat[1][0]),
    .up_out1_valid  (up_valid[1][1]),
    .up_out1_ready  (up_ready[1][1]),
    .up_out1_beat   (up_beat[1][1]),
    .dn_out0_valid  (dn_valid[2][0]),
    .dn_out0_ready  (dn_ready[2][0]),
    .dn_out0_beat   (dn_beat[2][0]),
    .dn_out1_valid  (dn_valid[2][1]),
    .dn_out1_ready  (dn_ready[2][1]),
    .dn_out1_beat   (dn_beat[2][1]),
    .up_in0_valid   (up_valid[2][0]),
    .up_in0_ready   (up_ready[2][0]),
    .up_in0_beat    (up_beat[2][0]),
    .up_in1_valid   (up_valid[2][1]),
    .up_in1_ready   (up_ready[2][1]),
    .up_in1_beat    (up_beat[2][1]),
    .eg_valid       (eg_valid[1]),
    .eg_ready       (eg_ready[1]),
    .eg_beat        (eg_beat[1]),
    .alloc_valid    (channel_alloc_valid[1]),
    .alloc_slot     (channel_alloc_slot[9:5]),
    .alloc_desc     (channel_alloc_desc[7:4]),
    .alloc_chunk    (channel_alloc_chunk[31:16]),
    .free_valid     (channel_free_valid[1]),
    .free_slot      (channel_free_slot[9:5]),
    .ring_in_valid  (ring_valid[1]),
    .ring_in_data   (ring_data[1]),
    .ring_out_valid (ring_valid[2]),
    .ring_out_data  (ring_data[2])
  );

  crd_channel u_channel2 (
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .core_rst_n     (channel_core_rst_n[2]),
    .ring_rst_n     (channel_ring_rst_n[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8]),
    .channel_id     (2'd2),
    .st_valid       (st_valid[2]),
    .st_ready       (st_ready[2]),
    .st_beat        (st_beat[2]),
    .dn_in0_valid   (dn_valid[2][0]),
    .dn_in0_ready   (dn_ready[2][0]),
    .dn_in0_beat    (dn_beat[2][0]),
    .dn_in1_valid   (dn_valid[2][1]),
    .dn_in1_ready   (dn_ready[2][1]),
    .dn_in1_beat    (dn_beat[2][1]),
    .up_out0_valid  (up_valid[2][0]),
    .up_out0_ready  (up_ready[2][0]),
    .up_out0_beat   (up_beat[2][0]),
    .up_out1_valid  (up_valid[2][1]),
    .up_out1_ready  (up_ready[2][1]),
    .up_out1_beat   (up_beat[2][1]),
    .dn_out0_valid  (dn_valid[3][0]),
    .dn_out0_ready  (dn_ready[3][0]),
    .dn_out0_beat   (dn_beat[3][0]),
    .dn_out1_valid  (dn_valid[3][1]),
    .dn_out1_ready  (dn_ready[3][1]),
    .dn_out1_beat   (dn_beat[3][1]),
    .up_in0_valid   (up_valid[3][0]),
    .up_in0_ready   (up_ready[3][0]),
    .up_in0_beat    (up_beat[3][0]),
    .up_in1_valid   (up_valid[3][1]),
    .up_in1_ready   (up_ready[3][1]),
    .up_in1_beat    (up_beat[3][1]),
    .eg_valid       (eg_valid[2]),
    .eg_ready       (eg_ready[2]),
    .eg_beat        (eg_beat[2]),
    .alloc_valid    (channel_alloc_valid[2]),
    .alloc_slot     (channel_alloc_slot[14:10]),
    .alloc_desc     (channel_alloc_desc[11:8]),
    .alloc_chunk    (channel_alloc_chunk[47:32]),
    .free_valid     (channel_free_valid[2]),
    .free_slot      (channel_free_slot[14:10]),
    .ring_in_valid  (ring_valid[2]),
    .ring_in_data   (ring_data[2]),
    .ring_out_valid (ring_valid[3]),
    .ring_out_data  (ring_data[3])
  );

  crd_channel u_channel3 (
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .core_rst_n     (channel_core_rst_n[3]),
    .ring_rst_n     (channel_ring_rst_n[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12]),
    .channel_id     (2'd3),
    .st_valid       (st_valid[3]),
    .st_ready       (st_ready[3]),
    .st_beat        (st_beat[3]),
    .dn_in0_valid   (dn_valid[3][0]),
    .dn_in0_ready   (dn_ready[3][0]),
    .dn_in0_beat    (dn_beat[3][0]),
    .dn_in1_valid   (dn_valid[3][1]),
    .dn_in1_ready   (dn_ready[3][1]),
    .dn_in1_beat    (dn_beat[3][1]),
    .up_out0_valid  (up_valid[3][0]),
    .up_out0_ready  (up_ready[3][0]),
    .up_out0_beat   (up_beat[3][0]),
    .up_out1_valid  (up_valid[3][1]),
    .up_out1_ready  (up_ready[3][1]),
    .up_out1_beat   (up_beat[3][1]),
    .dn_out0_valid  (dn_valid[4][0]),
    .dn_out0_ready  (dn_ready[4][0]),
    .dn_out0_beat   (dn_beat[4][0]),
    .dn_out1_valid  (dn_valid[4][1]),
    .dn_out1_ready  (dn_ready[4][1]),
    .dn_out1_beat   (dn_beat[4][1]),
    .up_in0_valid   (up_valid[4][0]),
    .up_in0_ready   (up_ready[4][0]),
    .up_in0_beat    (up_beat[4][0]),
    .up_in1_valid   (up_valid[4][1]),
    .up_in1_ready   (up_ready[4][1]),
    .up_in1_beat    (up_beat[4][1]),
    .eg_valid       (eg_valid[3]),
    .eg_ready       (eg_ready[3]),
    .eg_beat        (eg_beat[3]),
    .alloc_valid    (channel_alloc_valid[3]),
    .alloc_slot     (channel_alloc_slot[19:15]),
    .alloc_desc     (channel_alloc_desc[15:12]),
    .alloc_chunk    (channel_alloc_chunk[63:48]),
    .free_valid     (channel_free_valid[3]),
    .free_slot      (channel_free_slot[19:15]),
    .ring_in_valid  (ring_valid[3]),
    .ring_in_data   (ring_data[3]),
    .ring_out_valid (ring_valid[4]),
    .ring_out_data  (ring_data[4])
  );

  assign scan_out[19:16] = 4'd0;

  // EGRESS MERGE CHAIN
  // Every channel's egress ready comes from a register. Channel 0 enters
  // through a skid buffer of its own, because the merge point beside
  // channel 1 would otherwise steer its ready from channel 1's valid. The
  // last merge point needs no skid buffer because the east stations give it
  // a registered ready.
  logic            merge0_valid;
  logic            merge0_ready;
  logic [EG_W-1:0] merge0_beat;
  logic            merge1_valid;
  logic            merge1_ready;
  logic [EG_W-1:0] merge1_beat;
  logic            merge2_valid;
  logic            merge2_ready;
  logic [EG_W-1:0] merge2_beat;
  logic            merge3_valid;
  logic            merge3_ready;
  logic [EG_W-1:0] merge3_beat;

  crd_skid #(.WIDTH(EG_W)) u_merge0 (
    .clk       (clk_core),
    .rst_n     (east_rst_n),
    .in_valid  (eg_valid[0]),
    .in_ready  (eg_ready[0]),
    .in_data   (eg_beat[0]),
    .out_valid (merge0_valid),
    .out_ready (merge0_ready),
    .out_data  (merge0_beat)
  );

  crd_merge_point #(.WIDTH(EG_W)) u_merge1 (
    .clk         (clk_core),
    .rst_n       (east_rst_n),
    .up_valid    (merge0_valid),
    .up_ready    (merge0_ready),
    .up_data     (merge0_beat),
    .local_valid (eg_valid[1]),
    .local_ready (eg_ready[1]),
    .local_data  (eg_beat[1]),
    .out_valid   (merge1_valid),
    .out_ready   (merge1_ready),
    .out_data    (merge1_beat)
  );

  crd_merge_point #(.WIDTH(EG_W)) u_merge2 (
    .clk         (clk_core),
    .rst_n       (east_rst_n),
    .up_valid    (merge1_valid),
    .up_ready    (merge1_ready),
    .up_data     (merge1_beat),
    .local_valid (eg_valid[2]),
    .local_ready (eg_ready[2]),
    .local_data  (eg_beat[2]),
    .out_valid   (merge2_valid),
    .out_ready   (merge2_ready),
    .out_data    (merge2_beat)
  );

  crd_merge_point #(.WIDTH(EG_W), .SKID(1'b0)) u_merge3 (
    .clk         (clk_core),
    .rst_n       (east_rst_n),
    .up_valid    (merge2_valid),
    .up_ready    (merge2_ready),
    .up_data     (merge2_beat),
    .local_valid (eg_valid[3]),
    .local_ready (eg_ready[3]),
    .local_data  (eg_beat[3]),
    .out_valid   (merge3_valid),
    .out_ready   (merge3_ready),
    .out_data    (merge3_beat)
  );

  // The destination lookup is made from the last merge point's register.
  // The east stations add the chunk offset and register the headers.
  assign dst_lookup_desc = merge3_beat[EG_DESC_LO +: 4];

  // EAST STATIONS
  crd_east_stations u_east (
    .clk             (clk_core),
    .rst_n           (east_rst_n),
    .in_valid        (merge3_valid),
    .in_ready        (merge3_ready),
    .in_beat         (merge3_beat),
    .in_base         (dst_lookup_base),
    .wr_valid        (wr_valid),
    .wr_ready        (wr_ready),
    .wr_data         (wr_data),
    .wr_header       (wr_header),
    .beat_done_valid (beat_done_valid),
    .beat_done_desc  (beat_done_desc),
    .poison_pulse    (poison_pulse)
  );

endmodule
