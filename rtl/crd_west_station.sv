// West station: takes completion beats from one host and places them as lane beats.
module crd_west_station
  import crd_pkg::*;
#(
  parameter int STATION = 0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [1:0]         epoch,
  input  logic               quarantine,         // no read outstanding since the last core reset

  input  logic               cpl_valid,
  output logic               cpl_ready,
  input  logic [511:0]       cpl_data,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [95:0]        cpl_header,         // fields the station does not use are ignored
  // verilator lint_on UNUSEDSIGNAL

  output logic               st_valid,
  input  logic               st_ready,
  output logic [BEAT_W-1:0]  st_beat,

  input  logic               pause,              // take no beat
  output logic               arrival_valid,      // a data beat was taken
  output logic [3:0]         arrival_lead,       // {channel, position} of it

  output logic               drop_pulse,
  output logic               unsuccess_valid,
  output logic [6:0]         unsuccess_slot      // {channel, slot}
);

  // The header is decoded before the skid buffer so that the lane beat leaves
  // through few gates. Beats leave in the order they enter, so completion
  // boundaries are tracked on this side as well.

  // HEADER FIELDS
  logic [9:0]  in_length;
  logic [11:0] in_byte_count;
  logic [6:0]  in_lower_address;
  logic [2:0]  in_format;
  logic [9:0]  in_tag;
  logic        in_type_ok;
  logic        in_successful;
  logic        in_poison;

  assign in_length = cpl_header[9:0];
  assign in_byte_count = cpl_header[43:32];
  assign in_lower_address = cpl_header[70:64];
  assign in_format = cpl_header[31:29];
  assign in_tag = {cpl_header[23], cpl_header[19], cpl_header[79:72]};
  assign in_type_ok = cpl_header[28:24] == 5'b01010;
  assign in_successful = cpl_header[47:45] == 3'b000;
  assign in_poison = cpl_header[14];

  // CHECKS
  logic in_byte_count_bad;
  logic in_lower_address_bad;
  logic in_length_bad;
  logic in_malformed;
  logic in_drop;

  assign in_byte_count_bad = (in_byte_count == 12'd0) | (in_byte_count > 12'd256) | (in_byte_count[5:0] != 6'd0);
  assign in_lower_address_bad = in_lower_address != {in_byte_count[6], 6'd0};
  assign in_length_bad = (in_length[9:4] == 6'd0) | (in_length[3:0] != 4'd0) | (in_length[9:4] > in_byte_count[11:6]);

  // An unsuccessful completion must come without data. Its Lower Address and
  // Length are not checked because it places no data of its own.
  always_comb begin
    if (in_successful) begin
      in_malformed = ~in_type_ok | (in_format != 3'b010) | in_byte_count_bad | in_lower_address_bad | in_length_bad;
    end else begin
      in_malformed = ~in_type_ok | (in_format != 3'b000) | in_byte_count_bad;
    end
  end

  assign in_drop = in_malformed | (in_tag[TAG_EPOCH_LO +: 2] != epoch);

  // COMPLETION TRACKING
  // Only the fields in use are compared, so a change in an ignored field does
  // not start a new completion.
  localparam int KEY_W = 51;

  logic [KEY_W-1:0] in_key;
  logic [KEY_W-1:0] previous_key;
  logic             completion_open;           // more beats of the last completion are due
  logic [1:0]       next_index;
  logic             new_completion;
  logic [1:0]       first_position;
  logic [1:0]       last_index;
  logic [1:0]       beat_index;
  logic [1:0]       in_position;
  logic             in_fire;

  assign in_key = {in_tag, in_lower_address, cpl_header[47:45], in_byte_count, cpl_header[31:24], in_poison, in_length};
  assign new_completion = ~completion_open | (in_key != previous_key);
  assign first_position = 2'd0 - in_byte_count[7:6];
  assign last_index = in_length[5:4] - 2'd1;
  assign beat_index = new_completion ? 2'd0 : next_index;
  assign in_position = first_position + beat_index;
  assign in_fire = cpl_valid & cpl_ready;

  // A completion cut by a joint reset sends its tail during the quarantine, and the first completion after it can
  // carry the same header. Keep the framing closed until the quarantine ends, so that completion starts at beat 0.
  always_ff @(posedge clk) begin
    if (!rst_n || quarantine) begin
      completion_open <= 1'b0;
    end else if (in_fire) begin
      completion_open <= ~in_drop & in_successful & (beat_index != last_index);
    end
  end

  always_ff @(posedge clk) begin
    if (in_fire) begin
      previous_key <= in_key;
      next_index <= beat_index + 2'd1;
    end
  end

  // SKID BUFFER
  localparam int ENTRY_W = 7 + 10 + 512;

  logic               entry_valid;
  logic               entry_ready;
  logic [ENTRY_W-1:0] entry;
  logic [6:0]         in_flags;
  logic [511:0]       in_data;

  assign in_flags = {in_drop, ~in_successful, first_position, in_position, in_poison};
  assign in_data = in_successful ? cpl_data : 512'd0;

  // A pause refuses beats at the port, which moves the host's stream by its length. Beats already taken go on.
  logic pause_q;
  logic skid_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pause_q <= 1'b0;
    end else begin
      pause_q <= pause;
    end
  end

  assign cpl_ready = skid_ready & ~pause_q;

  crd_skid #(.WIDTH(ENTRY_W)) u_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (cpl_valid & ~pause_q),
    .in_ready  (skid_ready),
    .in_data   ({in_flags, in_tag, in_data}),
    .out_valid (entry_valid),
    .out_ready (entry_ready),
    .out_data  (entry)
  );

  // ENTRY FIELDS
  logic [511:0] entry_data;
  logic [9:0]   entry_tag;
  logic         entry_drop;
  logic         entry_unsuccess;
  logic [1:0]   entry_first_position;
  logic [1:0]   entry_position;
  logic         entry_poison;

  assign entry_data = entry[511:0];
  assign entry_tag = entry[512 +: 10];
  assign {entry_drop, entry_unsuccess, entry_first_position, entry_position, entry_poison} = entry[522 +: 7];

  // ERROR BEATS
  // An unsuccessful completion stays at the head of the buffer until one
  // poisoned beat has been sent for each remaining beat position.
  logic [1:0] error_count;                    // error beats already sent for this entry
  logic [1:0] error_position;
  logic       last_error_beat;
  logic       entry_pop;
  logic       st_fire;

  assign error_position = entry_first_position + error_count;
  assign last_error_beat = error_position == 2'd3;

  // OUTPUT HANDSHAKE
  assign st_valid = entry_valid & ~entry_drop;
  assign st_fire = st_valid & st_ready;
  assign entry_ready = entry_drop | (st_ready & (~entry_unsuccess | last_error_beat));
  assign entry_pop = entry_valid & entry_ready;

  always_comb begin
    st_beat = '0;
    st_beat[BEAT_DATA_LO +: 512] = entry_data;
    st_beat[BEAT_SLOT_LO +: 5] = entry_tag[TAG_SLOT_LO +: 5];
    st_beat[BEAT_GEN] = entry_tag[TAG_GEN];
    st_beat[BEAT_CHANNEL_LO +: 2] = entry_tag[TAG_CHANNEL_LO +: 2];
    st_beat[BEAT_INDEX_LO +: 2] = entry_unsuccess ? error_position : entry_position;
    st_beat[BEAT_HOST_LO +: 2] = 2'(STATION);
    st_beat[BEAT_POISON] = entry_unsuccess | entry_poison;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_count <= 2'd0;
    end else if (entry_pop) begin
      error_count <= 2'd0;
    end else if (st_fire & entry_unsuccess) begin
      error_count <= error_count + 2'd1;
    end
  end

  // ARRIVALS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_valid <= 1'b0;
    end else begin
      arrival_valid <= in_fire & ~in_drop & in_successful;
    end
  end

  always_ff @(posedge clk) begin
    arrival_lead <= {in_tag[TAG_CHANNEL_LO +: 2], in_position};
  end

  // EVENTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_pulse <= 1'b0;
      unsuccess_valid <= 1'b0;
    end else begin
      drop_pulse <= entry_pop & entry_drop;
      unsuccess_valid <= entry_pop & entry_unsuccess & ~entry_drop;
    end
  end

  always_ff @(posedge clk) begin
    unsuccess_slot <= {entry_tag[TAG_CHANNEL_LO +: 2], entry_tag[TAG_SLOT_LO +: 5]};
  end

endmodule
