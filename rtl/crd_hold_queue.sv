// Queue of beats for the local accumulator, with a registered ready and a registered head.
module crd_hold_queue #(
  parameter int DEPTH = 3,
  parameter int HEAD_W = 8,                 // fields that leave from a register
  parameter int BODY_W = 8                  // fields that leave through the read select
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              in_valid,
  output logic              in_ready,
  input  logic [HEAD_W-1:0] in_head,
  input  logic [BODY_W-1:0] in_body,
  output logic              out_valid,
  input  logic              out_ready,
  output logic [HEAD_W-1:0] out_head,
  output logic [BODY_W-1:0] out_body
);

  localparam int COUNT_W = $clog2(DEPTH + 1);
  localparam int COPIES = (BODY_W + 31) / 32;

  logic [COUNT_W-1:0] count;
  logic [COUNT_W-1:0] count_next;
  logic [COUNT_W-1:0] level;                // position that an incoming beat takes
  logic               in_fire;
  logic               out_fire;

  assign in_fire = in_valid & in_ready;
  assign out_fire = out_valid & out_ready;

  // CONTROL
  always_comb begin
    count_next = count;
    if (in_fire && !out_fire) begin
      count_next = count + COUNT_W'(1);
    end else if (out_fire && !in_fire) begin
      count_next = count - COUNT_W'(1);
    end
  end

  assign level = out_fire ? count - COUNT_W'(1) : count;

  // Ready is held low through reset so that no beat is taken before the
  // count and the selects are cleared.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      in_ready <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      count <= count_next;
      in_ready <= count_next != COUNT_W'(DEPTH);
      out_valid <= count_next != '0;
    end
  end

  // HEAD FIELDS
  // These move up one place on every pop, so the head is always a register
  // and the dispatch stage sees no select in front of it. The first free
  // place loads the input whether or not a beat arrives, which keeps the
  // input handshake off these selects.
  logic [DEPTH-1:0][HEAD_W-1:0] head;

  for (genvar k = 0; k < DEPTH; k++) begin : g_head
    logic [HEAD_W-1:0] shifted;

    if (k == DEPTH - 1) begin : g_last
      assign shifted = head[k];
    end else begin : g_inner
      assign shifted = out_fire ? head[k + 1] : head[k];
    end

    always_ff @(posedge clk) begin
      if (level == COUNT_W'(k)) begin
        head[k] <= in_head;
      end else begin
        head[k] <= shifted;
      end
    end
  end

  assign out_head = head[0];

  // BODY FIELDS
  // The wide entries stay in place under one-hot write and read selects. The
  // entry under the write select is free whenever in_ready is high, so it
  // loads on in_ready alone, and the late pop reaches only the selects.
  logic [DEPTH-1:0][BODY_W-1:0]  body;
  logic [DEPTH-1:0]              write_select;
  logic [COPIES-1:0][DEPTH-1:0]  read_select;   // one copy per 32 output bits

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= DEPTH'(1);
      read_select <= {COPIES{DEPTH'(1)}};
    end else begin
      if (in_fire) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (out_fire) begin
        for (int c = 0; c < COPIES; c++) begin
          read_select[c] <= {read_select[c][DEPTH-2:0], read_select[c][DEPTH-1]};
        end
      end
    end
  end

  for (genvar k = 0; k < DEPTH; k++) begin : g_body
    always_ff @(posedge clk) begin
      if (in_ready && write_select[k]) begin
        body[k] <= in_body;
      end
    end
  end

  for (genvar b = 0; b < BODY_W; b++) begin : g_out
    logic [DEPTH-1:0] column;

    for (genvar k = 0; k < DEPTH; k++) begin : g_column
      assign column[k] = body[k][b];
    end

    assign out_body[b] = |(column & read_select[b / 32]);
  end

endmodule
