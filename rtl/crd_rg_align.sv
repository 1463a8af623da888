// Phase of host 3's read stream against host 1's, set by its hold-back and by pauses of its station.
module crd_rg_align (
  input  logic        clk,
  input  logic        rst_n,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]  arrival_valid,      // a data beat taken at each west port; hosts 0 and 2 are not compared
  input  logic [15:0] arrival_lead,       // {channel, position} of each
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]  hold_back,          // host 3's hold-back
  output logic        pause               // station 3 takes no beat
);

  // Stations 1 and 3 share lane 1 northward. Their bursts for one channel meet at channel 1 when host 3's
  // beats arrive 13 to 15 cycles after host 1's in the 16-cycle round of the four channels, and each
  // meeting costs a west port a cycle. Host 3 is therefore kept 6 cycles after host 1, the middle of the
  // safe range. A host that streams from a backlog keeps its phase whatever its reads do, so station 3
  // refuses beats to move it, and the hold-back moves with it for the cycles in which the host runs dry.
  localparam logic [3:0] TARGET = 4'd6;
  localparam logic [3:0] SAFE_LOW = 4'd2;
  localparam logic [3:0] SAFE_HIGH = 4'd10;

  // PHASES
  // A beat's phase counts from the round's start: channel c's chunk starts at cycle 4c, beat b one later
  // for each position.
  logic [3:0] round_clock;
  logic [3:0] phase1;
  logic [3:0] phase3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      round_clock <= '0;
    end else begin
      round_clock <= round_clock + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (arrival_valid[1]) begin
      phase1 <= round_clock - arrival_lead[7:4];
    end
    if (arrival_valid[3]) begin
      phase3 <= round_clock - arrival_lead[15:12];
    end
  end

  // CORRECTION
  // One correction at most every 512 cycles, so that the next measurement sees the reads that followed
  // it at any latency up to the 448 cycles of the full-rate budget.
  logic [8:0] interval;
  logic       seen1;
  logic       seen3;
  logic [3:0] relative;
  logic [3:0] shift;
  logic       correct;
  logic [3:0] pause_count;
  logic [3:0] pause_next;

  assign relative = phase3 - phase1;
  assign shift = TARGET - relative;
  assign correct = (interval == 9'd0) && seen1 && seen3 && (relative < SAFE_LOW || relative > SAFE_HIGH);

  always_comb begin
    pause_next = pause_count;
    if (correct) begin
      pause_next = shift;
    end else if (pause_count != 4'd0) begin
      pause_next = pause_count - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      interval <= '0;
      seen1 <= 1'b0;
      seen3 <= 1'b0;
      hold_back <= 4'd12;
      pause_count <= '0;
      pause <= 1'b0;
    end else begin
      interval <= interval + 9'd1;
      if (interval == 9'd0) begin
        seen1 <= arrival_valid[1];
        seen3 <= arrival_valid[3];
      end else begin
        seen1 <= seen1 | arrival_valid[1];
        seen3 <= seen3 | arrival_valid[3];
      end
      if (correct) begin
        hold_back <= hold_back + shift;
      end
      pause_count <= pause_next;
      pause <= pause_next != 4'd0;
    end
  end

endmodule
