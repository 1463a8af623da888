// Accumulator pipeline of one channel: dispatch, read and correct, add, write.
module crd_accumulator
  import crd_pkg::*;
#(
  parameter int LANES = 16
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic [4:0]                  local_valid,
  input  logic [4:0][BEAT_W-1:0]      local_beat,
  input  logic [4:0][SLOTS-1:0]       local_slot_select,
  output logic [4:0]                  local_pop,

  output logic [4:0][SLOTS-1:0]       lookup_slot_select,
  output logic [4:0]                  lookup_gen,
  output logic [4:0][1:0]             lookup_host,
  output logic [4:0][1:0]             lookup_index,
  input  logic [4:0]                  lookup_open,
  input  logic [4:0]                  lookup_landed,
  input  logic [4:0]                  lookup_first,

  output logic                        land_valid,
  output logic [4:0]                  land_slot,
  output logic [1:0]                  land_host,
  output logic [1:0]                  land_index,
  output logic                        land_poison,
  output logic                        drop,
  output logic [4:0]                  full_slot,
  input  logic                        full,
  output logic                        ecc_poison_valid,
  output logic [6:0]                  ecc_poison_entry,
  output logic                        close_valid,
  output logic [4:0]                  close_slot,

  input  logic                        egress_request,
  input  logic                        egress_claim,   // egress reads take priority
  input  logic [6:0]                  egress_entry,
  output logic                        egress_read,
  output logic                        egress_data_valid,
  output logic [DATA_W-1:0]           egress_data,
  output logic                        egress_double,

  input  logic                        inject_arm,
  input  logic                        inject_double,
  input  logic [6:0]                  inject_entry,
  input  logic [2:0]                  inject_word,
  input  logic [5:0]                  inject_bit,
  output logic                        inject_done,
  output logic [3:0]                  ecc_corrected_add,
  output logic [3:0]                  ecc_uncorrectable_add
);

  localparam int WORDS = DATA_W / 64;
  localparam logic [31:0] MINUS_ZERO = 32'h8000_0000;

  // LANE COUNT
  // Only the planned width is built. Fewer lanes would need several adder
  // passes per beat, which the forwarding distances below do not cover.
  if (LANES != VALUES) begin : g_lanes_check
    $error("crd_accumulator supports LANES = 16 only");
  end

  // PIPELINE STATE
  logic                     r_valid;
  logic [6:0]               r_entry;
  logic                     r_first;
  logic                     r_forward2;
  logic                     r_forward3;
  logic                     r_forward4;
  logic                     r_sram;
  logic                     r_egress;
  logic [DATA_W-1:0]        r_value;
  logic                     a1_valid;
  logic [6:0]               a1_entry;
  logic                     a1_last;
  logic [4*LANES-1:0]       a1_forward2;    // one copy per byte of the select
  logic [DATA_W-1:0]        a1_value;
  logic [DATA_W-1:0]        a1_base;
  logic                     a2_valid;
  logic [6:0]               a2_entry;
  logic                     a2_last;
  logic                     w_valid;
  logic [6:0]               w_entry;
  logic                     w_last;
  logic [DATA_W-1:0]        sum;
  logic [DATA_W-1:0]        h_sum;

  // DISPATCH CANDIDATES
  // The pick looks only at valid heads and the distance-1 skip. The table
  // lookups run beside it and are selected afterwards, which keeps them off
  // the pick and the skid pops.
  logic [4:0][6:0]          entry;
  logic [4:0]               poison;
  logic [4:0]               drop_beat;
  logic [4:0]               match2;
  logic [4:0]               match3;
  logic [4:0]               match4;
  logic [4:0]               needs_read;
  logic [4:0]               candidate;

  for (genvar i = 0; i < 5; i++) begin : g_candidate
    logic [4:0] slot;

    assign slot = local_beat[i][BEAT_SLOT_LO +: 5];
    assign lookup_slot_select[i] = local_slot_select[i];
    assign lookup_gen[i] = local_beat[i][BEAT_GEN];
    assign lookup_host[i] = local_beat[i][BEAT_HOST_LO +: 2];
    assign lookup_index[i] = local_beat[i][BEAT_INDEX_LO +: 2];
    assign entry[i] = {slot, lookup_index[i]};
    assign poison[i] = local_beat[i][BEAT_POISON];

    assign candidate[i] = local_valid[i] & ~(r_valid & (r_entry == entry[i]));
    assign drop_beat[i] = ~lookup_open[i] | lookup_landed[i];
    assign match2[i] = a1_valid & (a1_entry == entry[i]);
    assign match3[i] = a2_valid & (a2_entry == entry[i]);
    assign match4[i] = w_valid & (w_entry == entry[i]);
    assign needs_read[i] = ~drop_beat[i] & ~lookup_first[i] & ~match2[i] & ~match3[i] & ~match4[i];
  end

  // ROUND ROBIN PICK
  logic [4:0] turn_mask;                    // inputs at or after the turn
  logic [4:0] upper;
  logic [4:0] pool;
  logic [4:0] pick;
  logic       dispatch;

  assign upper = candidate & turn_mask;
  assign pool = (upper != 5'd0) ? upper : candidate;
  assign pick = pool & ~(pool - 5'd1);
  assign dispatch = candidate != 5'd0;

  // SELECTED BEAT
  logic [6:0]        pick_entry;
  logic [1:0]        pick_host;
  logic              pick_poison;
  logic              pick_drop;
  logic              pick_first;
  logic              pick_match2;
  logic              pick_match3;
  logic              pick_match4;
  logic              pick_read;
  logic [DATA_W-1:0] pick_value;

  always_comb begin
    pick_entry = '0;
    pick_host = '0;
    pick_poison = 1'b0;
    pick_drop = 1'b0;
    pick_first = 1'b0;
    pick_match2 = 1'b0;
    pick_match3 = 1'b0;
    pick_match4 = 1'b0;
    pick_read = 1'b0;
    pick_value = '0;
    for (int i = 0; i < 5; i++) begin
      pick_entry = pick_entry | ({7{pick[i]}} & entry[i]);
      pick_host = pick_host | ({2{pick[i]}} & lookup_host[i]);
      pick_poison = pick_poison | (pick[i] & poison[i]);
      pick_drop = pick_drop | (pick[i] & drop_beat[i]);
      pick_first = pick_first | (pick[i] & lookup_first[i]);
      pick_match2 = pick_match2 | (pick[i] & match2[i]);
      pick_match3 = pick_match3 | (pick[i] & match3[i]);
      pick_match4 = pick_match4 | (pick[i] & match4[i]);
      pick_read = pick_read | (pick[i] & needs_read[i]);
      pick_value = pick_value | ({DATA_W{pick[i]}} & local_beat[i][DATA_W-1:0]);
    end
  end

  // DISPATCH
  // A waiting egress read that has reached its priority takes the read port,
  // and a picked update that needs the port waits for the next cycle.
  logic       stall;
  logic       taken;
  logic       update;
  logic       read_update;
  logic       read_enable;
  logic [6:0] read_address;

  assign stall = egress_claim & pick_read;
  assign taken = dispatch & ~stall;
  assign local_pop = stall ? 5'd0 : pick;
  assign update = taken & ~pick_drop;
  assign read_update = taken & pick_read;
  assign egress_read = egress_request & ~read_update;
  assign read_enable = read_update | egress_read;
  assign read_address = read_update ? pick_entry : egress_entry;

  assign drop = taken & pick_drop;
  assign land_valid = update;
  assign land_slot = pick_entry[6:2];
  assign land_host = pick_host;
  assign land_index = pick_entry[1:0];
  assign land_poison = pick_poison;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn_mask <= 5'h1F;
    end else if (taken) begin
      turn_mask <= ~((pick << 1) - 5'd1);
    end
  end

  // CLOCK GATES
  logic r_clk;
  logic read_clk;
  logic write_clk;

  crd_clock_gate u_gate_r (
    .clk         (clk),
    .enable      (r_valid),
    .test_enable (scan_en),
    .gclk        (r_clk)
  );

  // The read clock runs whenever a read is possible. The exact enable comes
  // too late for the gate, and the SRAM read enable still decides.
  logic read_possible;

  assign read_possible = dispatch | egress_request;

  crd_clock_gate u_gate_read (
    .clk         (clk),
    .enable      (read_possible),
    .test_enable (scan_en),
    .gclk        (read_clk)
  );

  crd_clock_gate u_gate_write (
    .clk         (clk),
    .enable      (w_valid),
    .test_enable (scan_en),
    .gclk        (write_clk)
  );

  // DISPATCH REGISTERS
  // The nearest earlier update of the entry supplies the sum, so distance 2
  // wins over 3 and 3 over 4.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_valid <= 1'b0;
      r_sram <= 1'b0;
      r_egress <= 1'b0;
    end else begin
      r_valid <= update;
      r_sram <= read_update;
      r_egress <= egress_read;
    end
  end

  always_ff @(posedge clk) begin
    r_entry <= pick_entry;
    r_first <= pick_first;
    r_forward2 <= pick_match2;
    r_forward3 <= pick_match3 & ~pick_match2;
    r_forward4 <= pick_match4 & ~pick_match3 & ~pick_match2;
  end

  // The beat value loads every cycle, because an enable here would hang on
  // the end of the dispatch decision.
  always_ff @(posedge clk) begin
    r_value <= pick_value;
  end

  // SRAMS
  logic [WORDS-1:0][63:0] read_data;
  logic [63:0]            read_check;
  logic [WORDS-1:0][63:0] write_data;
  logic [63:0]            write_check;

  for (genvar m = 0; m <= WORDS; m++) begin : g_sram
    logic [63:0] rdata;
    logic [63:0] wdata;

    if (m < WORDS) begin : g_data
      assign read_data[m] = rdata;
      assign wdata = write_data[m];
    end else begin : g_check
      assign read_check = rdata;
      assign wdata = write_check;
    end

    crd_sram_acc u_sram (
      .rclk    (read_clk),
      .wclk    (write_clk),
      .scan_en (scan_en),
      .ren     (read_enable),
      .raddr   (read_address),
      .rdata   (rdata),
      .wen     (w_valid),
      .waddr   (w_entry),
      .wdata   (wdata)
    );
  end

  // R STAGE CORRECTION
  logic [DATA_W-1:0] corrected;
  logic [WORDS-1:0]  single_error;
  logic [WORDS-1:0]  double_error;

  for (genvar m = 0; m < WORDS; m++) begin : g_decode
    crd_secded_dec u_decode (
      .data         (read_data[m]),
      .check        (read_check[8*m +: 8]),
      .corrected    (corrected[64*m +: 64]),
      .single_error (single_error[m]),
      .double_error (double_error[m])
    );
  end

  assign egress_data_valid = r_egress;
  assign egress_data = corrected;
  assign egress_double = |double_error;
  assign ecc_poison_valid = r_sram & (|double_error);
  assign ecc_poison_entry = r_entry;
  assign full_slot = r_entry[6:2];

  // R STAGE OPERAND
  logic [DATA_W-1:0] base;

  always_comb begin
    if (r_first) begin
      base = {VALUES{MINUS_ZERO}};
    end else if (r_forward3) begin
      base = sum;
    end else if (r_forward4) begin
      base = h_sum;
    end else begin
      base = corrected;
    end
  end

  always_ff @(posedge r_clk) begin
    a1_value <= r_value;
    a1_base <= base;
  end

  // ECC COUNTS
  logic [WORDS-1:0] counted_single;
  logic [WORDS-1:0] counted_double;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counted_single <= '0;
      counted_double <= '0;
    end else if (r_sram | r_egress) begin
      counted_single <= single_error;
      counted_double <= double_error;
    end else begin
      counted_single <= '0;
      counted_double <= '0;
    end
  end

  always_comb begin
    ecc_corrected_add = '0;
    ecc_uncorrectable_add = '0;
    for (int m = 0; m < WORDS; m++) begin
      ecc_corrected_add = ecc_corrected_add + {3'd0, counted_single[m]};
      ecc_uncorrectable_add = ecc_uncorrectable_add + {3'd0, counted_double[m]};
    end
  end

  // STAGE CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a1_valid <= 1'b0;
      a2_valid <= 1'b0;
      w_valid <= 1'b0;
    end else begin
      a1_valid <= r_valid;
      a2_valid <= a1_valid;
      w_valid <= a2_valid;
    end
  end

  always_ff @(posedge clk) begin
    a1_entry <= r_entry;
    a1_last <= full;
    a1_forward2 <= {4*LANES{r_forward2}};
    a2_entry <= a1_entry;
    a2_last <= a1_last;
    w_entry <= a2_entry;
    w_last <= a2_last;
  end

  // FP32 LANES
  // A distance-2 update meets its predecessor's sum only at the adder
  // inputs, one cycle after the R register was loaded.
  logic lane_enable;

  assign lane_enable = a1_valid | a2_valid;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic        lane_clk;
    logic [31:0] lane_base;

    crd_clock_gate u_gate (
      .clk         (clk),
      .enable      (lane_enable),
      .test_enable (scan_en),
      .gclk        (lane_clk)
    );

    for (genvar k = 0; k < 4; k++) begin : g_byte
      assign lane_base[8*k +: 8] = a1_forward2[4*l + k] ? sum[32*l + 8*k +: 8] : a1_base[32*l + 8*k +: 8];
    end

    crd_fp32_add u_add (
      .clk (lane_clk),
      .a   (a1_value[32*l +: 32]),
      .b   (lane_base),
      .sum (sum[32*l +: 32])
    );
  end

  // W STAGE ENCODE AND INJECT
  logic [WORDS-1:0][63:0] encoded_data;
  logic                   inject_hit;
  logic [63:0]            flip;
  logic [5:0]             next_bit;

  for (genvar m = 0; m < WORDS; m++) begin : g_encode
    assign encoded_data[m] = sum[64*m +: 64];

    crd_secded_enc u_encode (
      .data  (sum[64*m +: 64]),
      .check (write_check[8*m +: 8])
    );
  end

  assign inject_hit = inject_arm & w_valid & (w_entry == inject_entry);
  assign next_bit = inject_bit + 6'd1;
  assign flip = (64'd1 << inject_bit) | ({63'd0, inject_double} << next_bit);
  assign inject_done = inject_hit;

  for (genvar m = 0; m < WORDS; m++) begin : g_inject
    assign write_data[m] = encoded_data[m] ^ ((inject_hit && inject_word == m[2:0]) ? flip : 64'd0);
  end

  assign close_valid = w_valid & w_last;
  assign close_slot = w_entry[6:2];

  // H STAGE
  always_ff @(posedge write_clk) begin
    h_sum <= sum;
  end

endmodule
