// Egress of closed chunks: read order, four-beat buffer and slot release.
module crd_egress
  import crd_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [31:0]           egress_wait,

  input  logic                  close_valid,
  input  logic [4:0]            close_slot,

  output logic                  egress_request,
  output logic                  egress_claim,
  output logic [6:0]            egress_entry,
  input  logic                  egress_read,
  input  logic                  egress_data_valid,
  input  logic [DATA_W-1:0]     egress_data,
  input  logic                  egress_double,

  output logic [4:0]            lookup_slot,
  output logic [1:0]            lookup_index,
  input  logic [3:0]            lookup_desc,
  input  logic [CHUNK_W-1:0]    lookup_chunk,
  input  logic                  lookup_poison,

  output logic                  eg_valid,
  input  logic                  eg_ready,
  output logic [EG_W-1:0]       eg_beat,
  output logic                  release_valid,  // table side, same edge as free_valid rises
  output logic [4:0]            release_slot,
  output logic                  free_valid,
  output logic [4:0]            free_slot
);

  // CLOSED CHUNKS IN ORDER
  logic [SLOTS-1:0][4:0] closed_slot;
  logic [4:0]            closed_write;
  logic [4:0]            closed_read;
  logic [5:0]            closed_count;
  logic [1:0]            read_index;
  logic                  chunk_done;

  assign chunk_done = egress_read & (read_index == 2'd3);

  always_ff @(posedge clk) begin
    if (close_valid) begin
      closed_slot[closed_write] <= close_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      closed_write <= '0;
      closed_read <= '0;
      closed_count <= '0;
      read_index <= '0;
    end else begin
      if (close_valid) begin
        closed_write <= closed_write + 5'd1;
      end
      if (chunk_done) begin
        closed_read <= closed_read + 5'd1;
      end
      if (close_valid && !chunk_done) begin
        closed_count <= closed_count + 6'd1;
      end else if (chunk_done && !close_valid) begin
        closed_count <= closed_count - 6'd1;
      end
      if (egress_read) begin
        read_index <= read_index + 2'd1;
      end
    end
  end

  // READ REQUESTS
  // A read reserves its buffer entry when it is sent, so at most four
  // beats are held or in flight.
  logic [2:0] reserved;
  logic       out_fire;

  assign egress_entry = {closed_slot[closed_read], read_index};
  assign egress_request = (closed_count != 6'd0) & (reserved != 3'd4);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
    end else if (egress_read && !out_fire) begin
      reserved <= reserved + 3'd1;
    end else if (out_fire && !egress_read) begin
      reserved <= reserved - 3'd1;
    end
  end

  // WAIT BEFORE PRIORITY
  // The wait of a chunk runs from the cycle in which it is the oldest closed
  // chunk not yet read out. Both outcomes of the compare are formed from
  // registers, and the late chunk_done only selects between them.
  logic [31:0] wait_count;
  logic [31:0] wait_step;
  logic        wait_restart;
  logic        priority_q;

  assign wait_step = (wait_count == 32'hFFFF_FFFF) ? wait_count : wait_count + 32'd1;
  assign wait_restart = closed_count == 6'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_count <= '0;
      priority_q <= 1'b0;
    end else if (wait_restart || chunk_done) begin
      wait_count <= '0;
      priority_q <= egress_wait == 32'd0;
    end else begin
      wait_count <= wait_step;
      priority_q <= wait_step >= egress_wait;
    end
  end

  assign egress_claim = priority_q & egress_request;

  // READ IN FLIGHT
  logic [4:0] flight_slot;
  logic [1:0] flight_index;

  always_ff @(posedge clk) begin
    if (egress_read) begin
      flight_slot <= egress_entry[6:2];
      flight_index <= egress_entry[1:0];
    end
  end

  assign lookup_slot = flight_slot;
  assign lookup_index = flight_index;

  // BEAT BUFFER
  // Three entries wait behind the output register, which drives eg_beat
  // directly. Together they hold the four reserved beats.
  localparam int ENTRY_W = EG_W + 5;        // egress beat and its slot

  logic [ENTRY_W-1:0]      incoming;
  logic [2:0][ENTRY_W-1:0] queue;
  logic [1:0]              queue_write;
  logic [1:0]              queue_read;
  logic [1:0]              queue_count;
  logic                    queue_empty;
  logic [ENTRY_W-1:0]      queue_head;
  logic [ENTRY_W-1:0]      out_entry;
  logic                    out_load;
  logic                    from_queue;
  logic                    push;
  logic                    pop;

  assign incoming[EG_DATA_LO +: DATA_W] = egress_data;
  assign incoming[EG_INDEX_LO +: 2] = flight_index;
  assign incoming[EG_CHUNK_LO +: CHUNK_W] = lookup_chunk;
  assign incoming[EG_DESC_LO +: 4] = lookup_desc;
  assign incoming[EG_POISON] = lookup_poison | egress_double;
  assign incoming[EG_W +: 5] = flight_slot;

  assign queue_empty = queue_count == 2'd0;
  assign out_load = ~eg_valid | eg_ready;
  assign from_queue = out_load & ~queue_empty;
  assign pop = from_queue;
  assign push = egress_data_valid & ~(out_load & queue_empty);

  // A beat read out of the SRAM is written into the queue even when it goes
  // straight on to the output register, so that eg_ready stays off the wide
  // write enables. The entry under the write pointer is always free then.
  always_ff @(posedge clk) begin
    if (egress_data_valid) begin
      queue[queue_write] <= incoming;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      if (push) begin
        queue_write <= (queue_write == 2'd2) ? 2'd0 : queue_write + 2'd1;
      end
      if (pop) begin
        queue_read <= (queue_read == 2'd2) ? 2'd0 : queue_read + 2'd1;
      end
      if (push && !pop) begin
        queue_count <= queue_count + 2'd1;
      end else if (pop && !push) begin
        queue_count <= queue_count - 2'd1;
      end
    end
  end

  // The read pointer counts 0 to 2, so its high bit alone picks entry 2 and
  // no read can fall past the end of the queue.
  assign queue_head = queue_read[1] ? queue[2] : queue[queue_read[0]];

  // EGRESS PORT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eg_valid <= 1'b0;
    end else if (out_load) begin
      eg_valid <= ~queue_empty | egress_data_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (from_queue) begin
      out_entry <= queue_head;
    end else if (out_load) begin
      out_entry <= incoming;
    end
  end

  assign out_fire = eg_valid & eg_ready;
  assign eg_beat = out_entry[EG_W-1:0];

  // SLOT RELEASE
  assign release_valid = out_fire & (out_entry[EG_INDEX_LO +: 2] == 2'd3);
  assign release_slot = out_entry[EG_W +: 5];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_valid <= 1'b0;
      free_slot <= '0;
    end else begin
      free_valid <= release_valid;
      if (release_valid) begin
        free_slot <= release_slot;
      end
    end
  end

endmodule
