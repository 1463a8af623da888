// Descriptor queue, window table and translation of the head descriptor.
module crd_rg_translate (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         run,
  input  logic         push_valid,
  input  logic [127:0] push_desc,
  output logic         push_done,
  output logic         push_error,
  input  logic         win_write_valid,
  input  logic         win_read_valid,
  input  logic [6:0]   win_index,
  input  logic [127:0] win_entry_in,
  output logic         win_write_done,
  output logic         win_read_done,
  output logic [127:0] win_entry_out,
  output logic [8:0]   queue_count,
  output logic         queue_ce,
  output logic         queue_we,
  output logic [7:0]   queue_addr,
  output logic [127:0] queue_wdata,
  input  logic [127:0] queue_rdata,
  output logic         window_ce,
  output logic         window_we,
  output logic [6:0]   window_addr,
  output logic [127:0] window_wdata,
  input  logic [127:0] window_rdata,
  input  logic         table_full,
  input  logic [3:0]   table_tail,
  output logic         table_allocate,
  output logic         base_write,
  output logic [3:0]   base_entry,
  output logic [1:0]   base_host,
  output logic [55:0]  base_value,
  output logic         arm,
  output logic [3:0]   arm_entry,
  output logic         arm_reject,
  output logic [15:0]  arm_count,
  output logic         desc_reject,
  output logic [7:0]   reject_index,
  output logic [2:0]   reject_code,
  output logic         next_valid,
  output logic [223:0] next_source,
  output logic [15:0]  next_count,
  output logic [3:0]   next_entry,
  input  logic         next_take
);

  logic         push_pending;
  logic [127:0] push_data;
  logic         push_write;
  logic [7:0]   queue_head;
  logic [7:0]   queue_tail;
  logic         start;

  logic         busy;
  logic         descriptor_wait;
  logic         descriptor_loaded;
  logic [7:0]   index;
  logic [3:0]   entry;
  logic [47:0]  source_va;
  logic [47:0]  destination_va;
  logic [15:0]  count;
  logic [43:0]  source_end;
  logic [43:0]  destination_end;
  logic [3:0]   read_step;
  logic         reading;

  logic         ring_write_pending;
  logic         ring_read_pending;
  logic [6:0]   ring_index;
  logic [127:0] ring_data;
  logic         ring_write;
  logic         ring_read;
  logic         translate_read;
  logic [6:0]   translate_addr;

  logic         read_q;
  logic [2:0]   read_step_q;
  logic         window_valid_q;
  logic [2:0]   window_step_q;
  logic [55:0]  window_base_q;
  logic [42:0]  window_length_q;
  logic         window_enabled_q;

  logic         is_destination;
  logic [34:0]  offset;
  logic [55:0]  translated;
  logic         source_in_window;
  logic         destination_in_window;
  logic         source_ok;
  logic         destination_ok;
  logic         finalize;
  logic [2:0]   code;
  logic         unused_reserved;

  // PUSH
  // A push always wins the queue port and is resolved in the cycle after it arrives.
  assign push_write = push_pending && !queue_count[8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_pending <= 1'b0;
      push_done <= 1'b0;
      push_error <= 1'b0;
    end else begin
      push_pending <= push_valid;
      push_done <= push_pending;
      push_error <= push_pending && queue_count[8];
    end
  end

  always_ff @(posedge clk) begin
    if (push_valid) begin
      push_data <= push_desc;
    end
  end

  // QUEUE PORT
  assign start = run && !busy && (queue_count != 9'd0) && !table_full && (!next_valid || next_take) && !push_write;
  assign table_allocate = start;

  assign queue_ce = push_write || start;
  assign queue_we = push_write;
  assign queue_addr = push_write ? queue_tail : queue_head;
  assign queue_wdata = push_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      if (push_write) begin
        queue_tail <= queue_tail + 8'd1;
      end
      if (start) begin
        queue_head <= queue_head + 8'd1;
      end
      queue_count <= queue_count + 9'(push_write) - 9'(start);
    end
  end

  // DESCRIPTOR
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      descriptor_wait <= 1'b0;
      descriptor_loaded <= 1'b0;
    end else begin
      descriptor_wait <= start;
      if (start) begin
        busy <= 1'b1;
      end else if (finalize) begin
        busy <= 1'b0;
      end
      if (descriptor_wait) begin
        descriptor_loaded <= 1'b1;
      end else if (finalize) begin
        descriptor_loaded <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      index <= queue_head;
      entry <= table_tail;
    end
    if (descriptor_wait) begin
      source_va <= queue_rdata[47:0];
      destination_va <= queue_rdata[95:48];
      count <= queue_rdata[111:96];
    end
  end

  // Descriptor bits 127:112 are reserved and ignored.
  assign unused_reserved = ^queue_rdata[127:112];

  always_ff @(posedge clk) begin
    source_end <= {1'b0, source_va[42:0]} + {20'd0, count, 8'd0};
    destination_end <= {1'b0, destination_va[42:0]} + {20'd0, count, 8'd0};
  end

  // WINDOW PORT
  // Ring accesses go first and a translation read waits, because the ring master would otherwise starve behind short descriptors.
  assign ring_write = ring_write_pending;
  assign ring_read = ring_read_pending && !ring_write_pending;
  assign reading = descriptor_loaded && (read_step != 4'd8);
  assign translate_read = reading && !ring_write_pending && !ring_read_pending;
  assign translate_addr = {read_step[2:1], read_step[0] ? destination_va[47:43] : source_va[47:43]};

  assign window_ce = ring_write || ring_read || translate_read;
  assign window_we = ring_write;
  assign window_addr = translate_read ? translate_addr : ring_index;
  assign window_wdata = ring_data;
  assign win_entry_out = window_rdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_write_pending <= 1'b0;
      ring_read_pending <= 1'b0;
      win_write_done <= 1'b0;
      win_read_done <= 1'b0;
    end else begin
      if (win_write_valid) begin
        ring_write_pending <= 1'b1;
      end else if (ring_write) begin
        ring_write_pending <= 1'b0;
      end
      if (win_read_valid) begin
        ring_read_pending <= 1'b1;
      end else if (ring_read) begin
        ring_read_pending <= 1'b0;
      end
      win_write_done <= ring_write;
      win_read_done <= ring_read;
    end
  end

  always_ff @(posedge clk) begin
    if (win_write_valid || win_read_valid) begin
      ring_index <= win_index;
    end
    if (win_write_valid) begin
      ring_data <= win_entry_in;
    end
  end

  // WINDOW READS
  // Step k reads host k/2, source window for even k and destination window for odd k.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_step <= '0;
      read_q <= 1'b0;
      window_valid_q <= 1'b0;
    end else begin
      if (finalize) begin
        read_step <= '0;
      end else if (translate_read) begin
        read_step <= read_step + 4'd1;
      end
      read_q <= translate_read;
      window_valid_q <= read_q;
    end
  end

  always_ff @(posedge clk) begin
    if (translate_read) begin
      read_step_q <= read_step[2:0];
    end
    if (read_q) begin
      window_step_q <= read_step_q;
      window_base_q <= window_rdata[63:8];
      window_length_q <= window_rdata[106:64];
      window_enabled_q <= window_rdata[127];
    end
  end

  // RANGE AND BASE
  assign is_destination = window_step_q[0];
  assign offset = is_destination ? destination_va[42:8] : source_va[42:8];
  assign translated = window_base_q + 56'(offset);

  // Both ends are compared with the window at once, because a compare behind the step select missed the clock.
  assign source_in_window = window_enabled_q && (source_end <= {1'b0, window_length_q});
  assign destination_in_window = window_enabled_q && (destination_end <= {1'b0, window_length_q});

  assign base_write = window_valid_q && is_destination;
  assign base_entry = entry;
  assign base_host = window_step_q[2:1];
  assign base_value = translated;

  always_ff @(posedge clk) begin
    if (window_valid_q && !is_destination) begin
      case (window_step_q[2:1])
        2'd0: next_source[55:0] <= translated;
        2'd1: next_source[111:56] <= translated;
        2'd2: next_source[167:112] <= translated;
        default: next_source[223:168] <= translated;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      source_ok <= 1'b1;
      destination_ok <= 1'b1;
      finalize <= 1'b0;
    end else begin
      if (descriptor_wait) begin
        source_ok <= 1'b1;
        destination_ok <= 1'b1;
      end else if (window_valid_q && !is_destination) begin
        source_ok <= source_ok && source_in_window;
      end else if (window_valid_q) begin
        destination_ok <= destination_ok && destination_in_window;
      end
      finalize <= window_valid_q && (window_step_q == 3'd7);
    end
  end

  // VERDICT
  always_comb begin
    if ((source_va[7:0] != 8'd0) || (destination_va[7:0] != 8'd0)) begin
      code = 3'd1;
    end else if (count == 16'd0) begin
      code = 3'd2;
    end else if (!source_ok) begin
      code = 3'd3;
    end else if (!destination_ok) begin
      code = 3'd4;
    end else begin
      code = 3'd0;
    end
  end

  assign arm = finalize;
  assign arm_entry = entry;
  assign arm_reject = (code != 3'd0);
  assign arm_count = count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_reject <= 1'b0;
      reject_index <= '0;
      reject_code <= '0;
      next_valid <= 1'b0;
    end else begin
      desc_reject <= finalize && (code != 3'd0);
      if (finalize && (code != 3'd0)) begin
        reject_index <= index;
        reject_code <= code;
      end
      if (finalize && (code == 3'd0)) begin
        next_valid <= 1'b1;
      end else if (next_take) begin
        next_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (finalize) begin
      next_count <= count;
      next_entry <= entry;
    end
  end

endmodule
