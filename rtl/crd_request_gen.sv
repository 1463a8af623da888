// Request generator: descriptor queue, translation, in-flight table and read requests.
module crd_request_gen (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [1:0]   epoch,
  input  logic         quarantine_start,
  input  logic         run,
  input  logic [31:0]  cpl_timeout,
  input  logic         push_valid,
  input  logic [127:0] push_desc,
  output logic         push_done,
  output logic         push_error,
  input  logic         win_write_valid,
  input  logic [6:0]   win_index,
  input  logic [127:0] win_entry_in,
  output logic         win_write_done,
  input  logic         win_read_valid,
  output logic         win_read_done,
  output logic [127:0] win_entry_out,
  output logic [8:0]   queue_count,
  output logic [4:0]   inflight_count,
  output logic         quarantine_active,
  output logic         desc_done,
  output logic         desc_reject,
  output logic [7:0]   reject_index,
  output logic [2:0]   reject_code,
  output logic [3:0]   alloc_valid,
  output logic [19:0]  alloc_slot,
  output logic [15:0]  alloc_desc,
  output logic [63:0]  alloc_chunk,
  input  logic [3:0]   free_valid,
  input  logic [19:0]  free_slot,
  input  logic [3:0]   unsuccess_valid,
  input  logic [27:0]  unsuccess_slot,
  output logic [3:0]   rq_valid,
  input  logic [3:0]   rq_ready,
  output logic [511:0] rq_header,
  input  logic [3:0]   dst_lookup_desc,
  output logic [223:0] dst_lookup_base,
  input  logic         beat_done_valid,
  input  logic [3:0]   beat_done_desc,
  input  logic [3:0]   arrival_valid,
  input  logic [15:0]  arrival_lead,
  output logic         station3_pause
);

  logic         queue_ce;
  logic         queue_we;
  logic [7:0]   queue_addr;
  logic [127:0] queue_wdata;
  logic [127:0] queue_rdata;
  logic         window_ce;
  logic         window_we;
  logic [6:0]   window_addr;
  logic [127:0] window_wdata;
  logic [127:0] window_rdata;

  logic         table_full;
  logic [3:0]   table_tail;
  logic         table_allocate;
  logic         base_write;
  logic [3:0]   base_entry;
  logic [1:0]   base_host;
  logic [55:0]  base_value;
  logic         arm;
  logic [3:0]   arm_entry;
  logic         arm_reject;
  logic [15:0]  arm_count;

  logic         next_valid;
  logic [223:0] next_source;
  logic [15:0]  next_count;
  logic [3:0]   next_entry;
  logic         next_take;

  logic [1:0]   channel;
  logic         slot_ready;
  logic [4:0]   slot_choice;
  logic         slot_generation;
  logic         alloc_fire;
  logic [3:0]   host_space;
  logic         host_push;
  logic [255:0] host_data;

  logic [39:0]  quarantine_count;

  // MEMORIES
  crd_sram_queue u_queue_low (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (queue_ce),
    .we      (queue_we),
    .addr    (queue_addr),
    .wdata   (queue_wdata[63:0]),
    .rdata   (queue_rdata[63:0])
  );

  crd_sram_queue u_queue_high (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (queue_ce),
    .we      (queue_we),
    .addr    (queue_addr),
    .wdata   (queue_wdata[127:64]),
    .rdata   (queue_rdata[127:64])
  );

  crd_sram_window u_window_low (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (window_ce),
    .we      (window_we),
    .addr    (window_addr),
    .wdata   (window_wdata[63:0]),
    .rdata   (window_rdata[63:0])
  );

  crd_sram_window u_window_high (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (window_ce),
    .we      (window_we),
    .addr    (window_addr),
    .wdata   (window_wdata[127:64]),
    .rdata   (window_rdata[127:64])
  );

  // TRANSLATION
  crd_rg_translate u_translate (
    .clk             (clk),
    .rst_n           (rst_n),
    .run             (run),
    .push_valid      (push_valid),
    .push_desc       (push_desc),
    .push_done       (push_done),
    .push_error      (push_error),
    .win_write_valid (win_write_valid),
    .win_read_valid  (win_read_valid),
    .win_index       (win_index),
    .win_entry_in    (win_entry_in),
    .win_write_done  (win_write_done),
    .win_read_done   (win_read_done),
    .win_entry_out   (win_entry_out),
    .queue_count     (queue_count),
    .queue_ce        (queue_ce),
    .queue_we        (queue_we),
    .queue_addr      (queue_addr),
    .queue_wdata     (queue_wdata),
    .queue_rdata     (queue_rdata),
    .window_ce       (window_ce),
    .window_we       (window_we),
    .window_addr     (window_addr),
    .window_wdata    (window_wdata),
    .window_rdata    (window_rdata),
    .table_full      (table_full),
    .table_tail      (table_tail),
    .table_allocate  (table_allocate),
    .base_write      (base_write),
    .base_entry      (base_entry),
    .base_host       (base_host),
    .base_value      (base_value),
    .arm             (arm),
    .arm_entry       (arm_entry),
    .arm_reject      (arm_reject),
    .arm_count       (arm_count),
    .desc_reject     (desc_reject),
    .reject_index    (reject_index),
    .reject_code     (reject_code),
    .next_valid      (next_valid),
    .next_source     (next_source),
    .next_count      (next_count),
    .next_entry      (next_entry),
    .next_take       (next_take)
  );

  // IN-FLIGHT TABLE
  crd_rg_inflight u_inflight (
    .clk             (clk),
    .rst_n           (rst_n),
    .allocate        (table_allocate),
    .tail            (table_tail),
    .full            (table_full),
    .base_write      (base_write),
    .base_entry      (base_entry),
    .base_host       (base_host),
    .base_value      (base_value),
    .arm             (arm),
    .arm_entry       (arm_entry),
    .arm_reject      (arm_reject),
    .arm_count       (arm_count),
    .beat_done_valid (beat_done_valid),
    .beat_done_desc  (beat_done_desc),
    .lookup_desc     (dst_lookup_desc),
    .lookup_base     (dst_lookup_base),
    .desc_done       (desc_done),
    .inflight_count  (inflight_count)
  );

  // QUARANTINE
  // The count is compared with the live register because a smaller value written during the wait must end it sooner.
  always_ff @(posedge clk) begin
    if (!rst_n || quarantine_start) begin
      quarantine_active <= 1'b1;
      quarantine_count <= '0;
    end else if (quarantine_active) begin
      quarantine_count <= quarantine_count + 40'd1;
      if (quarantine_count[39:8] >= cpl_timeout) begin
        quarantine_active <= 1'b0;
      end
    end
  end

  // SLOTS
  crd_rg_slots u_slots (
    .clk             (clk),
    .rst_n           (rst_n),
    .cpl_timeout     (cpl_timeout),
    .query_channel   (channel),
    .slot_ready      (slot_ready),
    .slot_choice     (slot_choice),
    .slot_generation (slot_generation),
    .alloc_fire      (alloc_fire),
    .free_valid      (free_valid),
    .free_slot       (free_slot),
    .unsuccess_valid (unsuccess_valid),
    .unsuccess_slot  (unsuccess_slot)
  );

  // CHUNK DISPATCH
  crd_rg_dispatch u_dispatch (
    .clk               (clk),
    .rst_n             (rst_n),
    .quarantine_active (quarantine_active),
    .next_valid        (next_valid),
    .next_source       (next_source),
    .next_count        (next_count),
    .next_entry        (next_entry),
    .next_take         (next_take),
    .channel           (channel),
    .slot_ready        (slot_ready),
    .slot_choice       (slot_choice),
    .slot_generation   (slot_generation),
    .alloc_fire        (alloc_fire),
    .host_space        (host_space),
    .host_push         (host_push),
    .host_data         (host_data),
    .alloc_valid       (alloc_valid),
    .alloc_slot        (alloc_slot),
    .alloc_desc        (alloc_desc),
    .alloc_chunk       (alloc_chunk)
  );

  // HOST PORTS
  // Host h holds each read back 4*h cycles (one chunk time per host), so that hosts of equal latency answer
  // four different channels at once. Host 3's hold-back follows its measured phase against host 1.
  logic [3:0]  host3_hold_back;
  logic [15:0] hold_back;

  crd_rg_align u_align (
    .clk           (clk),
    .rst_n         (rst_n),
    .arrival_valid (arrival_valid),
    .arrival_lead  (arrival_lead),
    .hold_back     (host3_hold_back),
    .pause         (station3_pause)
  );

  assign hold_back = {host3_hold_back, 4'd8, 4'd4, 4'd0};

  for (genvar h = 0; h < 4; h++) begin : g_host
    logic [63:0] request;

    crd_rg_host_queue u_queue (
      .clk       (clk),
      .rst_n     (rst_n),
      .hold_back (hold_back[4*h +: 4]),
      .push      (host_push),
      .push_data (host_data[64*h +: 64]),
      .space     (host_space[h]),
      .out_valid (rq_valid[h]),
      .out_ready (rq_ready[h]),
      .out_data  (request)
    );

    assign rq_header[128*h +: 128] = {40'd0, 3'b000, 11'd256, epoch, request[63:56], request[55:0], 8'd0};
  end

endmodule
