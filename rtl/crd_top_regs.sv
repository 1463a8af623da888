// Node 0 registers: control, status, staging and event counters of the top.
module crd_top_regs (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  output logic         reg_error,

  output logic         run,
  output logic [31:0]  cpl_timeout,
  output logic         push_valid,
  output logic [127:0] push_desc,
  input  logic         push_done,
  input  logic         push_error,
  output logic         win_write_valid,
  output logic         win_read_valid,
  output logic [6:0]   win_index,         // {host, window}
  output logic [127:0] win_entry_in,
  input  logic         win_write_done,
  input  logic         win_read_done,
  input  logic [127:0] win_entry_out,

  input  logic [8:0]   queue_count,
  input  logic [4:0]   inflight_count,
  input  logic         quarantine_active,
  input  logic [1:0]   epoch,
  input  logic         desc_done,
  input  logic         desc_reject,
  input  logic [7:0]   reject_index,
  input  logic [2:0]   reject_code,
  input  logic [3:0]   drop_pulse,
  input  logic [3:0]   unsuccess_pulse,
  input  logic         poison_pulse
);

  // ADDRESS MAP
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CTRL = 16'h0001;
  localparam logic [15:0] ADDR_STATUS = 16'h0002;
  localparam logic [15:0] ADDR_DESC_STAGE = 16'h0004;     // 0x04 to 0x07
  localparam logic [15:0] ADDR_DESC_PUSH = 16'h0008;
  localparam logic [15:0] ADDR_WIN_STAGE = 16'h000C;      // 0x0C to 0x0F
  localparam logic [15:0] ADDR_WIN_WRITE = 16'h0010;
  localparam logic [15:0] ADDR_WIN_READ = 16'h0011;
  localparam logic [15:0] ADDR_DONE_COUNT = 16'h0012;
  localparam logic [15:0] ADDR_REJECT_COUNT = 16'h0013;
  localparam logic [15:0] ADDR_LAST_REJECT = 16'h0014;
  localparam logic [15:0] ADDR_DROP_COUNT = 16'h0015;
  localparam logic [15:0] ADDR_POISON_COUNT = 16'h0016;
  localparam logic [15:0] ADDR_CPL_TIMEOUT = 16'h0017;
  localparam logic [15:0] ADDR_UNSUCCESS_COUNT = 16'h0018;
  localparam logic [31:0] ID_VALUE = 32'h43524400;

  // REGISTERS
  logic [127:0] desc_stage;
  logic [127:0] win_stage;
  logic [31:0]  done_count;
  logic [31:0]  reject_count;
  logic [10:0]  last_reject;
  logic [31:0]  drop_count;
  logic [31:0]  poison_count;
  logic [31:0]  unsuccess_count;

  // DECODE
  logic is_desc_stage;
  logic is_win_stage;
  logic is_defined;
  logic start_push;
  logic start_win_write;
  logic start_win_read;
  logic start_plain;

  assign is_desc_stage = reg_addr[15:2] == ADDR_DESC_STAGE[15:2];
  assign is_win_stage = reg_addr[15:2] == ADDR_WIN_STAGE[15:2];
  assign start_push = reg_req & reg_write & (reg_addr == ADDR_DESC_PUSH);
  assign start_win_write = reg_req & reg_write & (reg_addr == ADDR_WIN_WRITE);
  assign start_win_read = reg_req & reg_write & (reg_addr == ADDR_WIN_READ);
  assign start_plain = reg_req & ~start_push & ~start_win_write & ~start_win_read;

  always_comb begin
    case (reg_addr)
      ADDR_ID,
      ADDR_CTRL,
      ADDR_STATUS,
      ADDR_DESC_PUSH,
      ADDR_WIN_WRITE,
      ADDR_WIN_READ,
      ADDR_DONE_COUNT,
      ADDR_REJECT_COUNT,
      ADDR_LAST_REJECT,
      ADDR_DROP_COUNT,
      ADDR_POISON_COUNT,
      ADDR_CPL_TIMEOUT,
      ADDR_UNSUCCESS_COUNT: is_defined = 1'b1;
      default: is_defined = is_desc_stage | is_win_stage;
    endcase
  end

  // READ DATA
  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    case (reg_addr)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_CTRL: read_value = {31'd0, run};
      ADDR_STATUS: read_value = {13'd0, epoch, quarantine_active, 2'd0, inflight_count, queue_count};
      ADDR_DONE_COUNT: read_value = done_count;
      ADDR_REJECT_COUNT: read_value = reject_count;
      ADDR_LAST_REJECT: read_value = {21'd0, last_reject};
      ADDR_DROP_COUNT: read_value = drop_count;
      ADDR_POISON_COUNT: read_value = poison_count;
      ADDR_CPL_TIMEOUT: read_value = cpl_timeout;
      ADDR_UNSUCCESS_COUNT: read_value = unsuccess_count;
      default: begin
        for (int word = 0; word < 4; word++) begin
          if (is_desc_stage && (reg_addr[1:0] == 2'(word))) begin
            read_value = desc_stage[32*word +: 32];
          end
          if (is_win_stage && (reg_addr[1:0] == 2'(word))) begin
            read_value = win_stage[32*word +: 32];
          end
        end
      end
    endcase
  end

  // ACCESS SEQUENCE
  logic wait_push;
  logic wait_win_write;
  logic wait_win_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
      push_valid <= 1'b0;
      win_write_valid <= 1'b0;
      win_read_valid <= 1'b0;
      wait_push <= 1'b0;
      wait_win_write <= 1'b0;
      wait_win_read <= 1'b0;
    end else begin
      reg_ack <= start_plain | (wait_push & push_done) | (wait_win_write & win_write_done) | (wait_win_read & win_read_done);
      push_valid <= start_push;
      win_write_valid <= start_win_write;
      win_read_valid <= start_win_read;

      if (start_push) begin
        wait_push <= 1'b1;
      end else if (push_done) begin
        wait_push <= 1'b0;
      end

      if (start_win_write) begin
        wait_win_write <= 1'b1;
      end else if (win_write_done) begin
        wait_win_write <= 1'b0;
      end

      if (start_win_read) begin
        wait_win_read <= 1'b1;
      end else if (win_read_done) begin
        wait_win_read <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_plain) begin
      reg_rdata <= reg_write ? 32'd0 : read_value;
      reg_error <= ~is_defined;
    end else if (wait_push & push_done) begin
      reg_rdata <= 32'd0;
      reg_error <= push_error;
    end else if (wait_win_write | wait_win_read) begin
      reg_rdata <= 32'd0;
      reg_error <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start_win_write | start_win_read) begin
      win_index <= reg_wdata[6:0];
    end
  end

  // WRITABLE REGISTERS
  logic plain_write;

  assign plain_write = start_plain & reg_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run <= 1'b0;
      cpl_timeout <= 32'd256;
      desc_stage <= '0;
      win_stage <= '0;
    end else begin
      if (plain_write & (reg_addr == ADDR_CTRL)) begin
        run <= reg_wdata[0];
      end

      if (plain_write & (reg_addr == ADDR_CPL_TIMEOUT)) begin
        cpl_timeout <= reg_wdata;
      end

      // Words are selected by constant slices, one compare each, rather than by a variable part-select.
      for (int word = 0; word < 4; word++) begin
        if (plain_write && is_desc_stage && (reg_addr[1:0] == 2'(word))) begin
          desc_stage[32*word +: 32] <= reg_wdata;
        end
      end

      if (wait_win_read & win_read_done) begin
        win_stage <= win_entry_out;
      end else begin
        for (int word = 0; word < 4; word++) begin
          if (plain_write && is_win_stage && (reg_addr[1:0] == 2'(word))) begin
            win_stage[32*word +: 32] <= reg_wdata;
          end
        end
      end
    end
  end

  assign push_desc = desc_stage;
  assign win_entry_in = win_stage;

  // EVENT COUNTERS
  logic [2:0] drop_increment;
  logic [2:0] unsuccess_increment;

  assign drop_increment = 3'(drop_pulse[0]) + 3'(drop_pulse[1]) + 3'(drop_pulse[2]) + 3'(drop_pulse[3]);
  assign unsuccess_increment = 3'(unsuccess_pulse[0]) + 3'(unsuccess_pulse[1]) + 3'(unsuccess_pulse[2]) + 3'(unsuccess_pulse[3]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_count <= 32'd0;
      reject_count <= 32'd0;
      last_reject <= 11'd0;
      drop_count <= 32'd0;
      poison_count <= 32'd0;
      unsuccess_count <= 32'd0;
    end else begin
      done_count <= done_count + 32'(desc_done);
      reject_count <= reject_count + 32'(desc_reject);
      if (desc_reject) begin
        last_reject <= {reject_code, reject_index};
      end
      drop_count <= drop_count + 32'(drop_increment);
      poison_count <= poison_count + 32'(poison_pulse);
      unsuccess_count <= unsuccess_count + 32'(unsuccess_increment);
    end
  end

endmodule
