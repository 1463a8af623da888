`timescale 1ns/1ps

module crd_tb_ring (
  input  logic        clk_ring,
  input  logic        sample,                 // just before each clk_ring edge
  input  logic        ring_rst_n,
  output logic        ring_in_valid,
  output logic [31:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic [31:0] ring_out_data,
  input  logic        request,                // toggles to start an access
  input  logic [63:0] request_words,          // word 1 in bits 63:32
  input  logic        request_blind,          // send even in reset, expect nothing back
  output logic        done,                   // toggles when the access has ended
  output logic [63:0] response_words,
  output logic        response_lost
);
  import crd_tb_pkg::*;

  localparam int IDLE = 0;
  localparam int FIRST = 1;
  localparam int SECOND = 2;
  localparam int WAITING = 3;

  int          phase = IDLE;
  bit          last_request;
  bit          blind;
  logic [63:0] words;
  bit          have_first;
  logic [31:0] first_word;
  int          waited;
  longint      ring_cycle;
  bit          in_reset;
  bit          checking;                      // the first ring reset has acted
  bit          started;                       // the first ring reset has ended
  longint      fall_cycle;
  longint      rise_cycle;
  bit          log_words;

  initial begin
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    done = 1'b0;
    response_words = '0;
    response_lost = 1'b0;
    log_words = $test$plusargs("ring_log");
  end

  function automatic void finish_access(logic [63:0] response, bit lost);
    response_words = response;
    response_lost = lost;
    phase = IDLE;
    have_first = 0;
    waited = 0;
    done = !done;
  endfunction

  // SAMPLE
  always @(posedge sample) begin
    ring_cycle++;
    if (!ring_rst_n && !in_reset) begin
      in_reset = 1;
      fall_cycle = ring_cycle;
    end else if (ring_rst_n && in_reset) begin
      in_reset = 0;
      rise_cycle = ring_cycle;
      started = 1;
    end
    if (in_reset && ring_cycle >= fall_cycle + RING_GRACE) begin
      checking = 1;
    end

    if (log_words && (ring_out_valid !== 1'b0 || ring_in_valid)) begin
      note($sformatf("ring %0d: in %b %h out %b %h", ring_cycle, ring_in_valid, ring_in_data,
               ring_out_valid, ring_out_data));
    end
    if (checking && in_reset && ring_cycle >= fall_cycle + RING_GRACE && ring_out_valid === 1'b1) begin
      fail("ring_out_valid is high during the ring reset");
    end
    if (started) begin
      if ($isunknown(ring_out_valid)) begin
        fail("ring_out_valid is unknown");
      end else if (ring_out_valid && $isunknown(ring_out_data)) begin
        fail("ring_out_data is unknown while ring_out_valid is high");
      end

      if (ring_out_valid === 1'b1) begin
        if (phase != WAITING) begin
          fail($sformatf("ring word %h arrived with no request outstanding", ring_out_data));
        end else if (!have_first) begin
          have_first = 1;
          first_word = ring_out_data;
        end else begin
          finish_access({ring_out_data, first_word}, 0);
        end
      end else if (have_first) begin
        if (in_reset) begin
          finish_access('0, 1);
        end else begin
          fail($sformatf("ring packet %h ended after one word", first_word));
          have_first = 0;
        end
      end

      if (phase == WAITING && !have_first) begin
        waited++;
        if (in_reset && ring_cycle >= fall_cycle + RING_GRACE) begin
          finish_access('0, 1);
        end else if (waited > RING_TIMEOUT) begin
          fail($sformatf("no ring response to %h within %0d clk_ring cycles", words, RING_TIMEOUT));
          finish_access('0, 1);
        end
      end
    end
  end

  // DRIVE
  always @(negedge clk_ring) begin
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    if (phase == IDLE && request != last_request) begin
      // The ring reset ends at a falling edge, so the first edge a full four
      // periods later is the fifth one, and the first word is sampled there.
      if (request_blind || (!in_reset && started && ring_cycle >= rise_cycle + RING_TAKE - 1)) begin
        last_request = request;
        blind = request_blind;
        words = request_words;
        phase = FIRST;
      end
    end
    if (phase == FIRST) begin
      ring_in_valid = 1'b1;
      ring_in_data = words[31:0];
      phase = SECOND;
    end else if (phase == SECOND) begin
      ring_in_valid = 1'b1;
      ring_in_data = words[63:32];
      if (blind) begin
        finish_access('0, 1);
      end else begin
        phase = WAITING;
        waited = 0;
      end
    end
  end

endmodule
