// Register block of a channel's ring node.
module crd_channel_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  channel_id,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_error,

  input  logic        drop,
  input  logic [3:0]  ecc_corrected_add,
  input  logic [3:0]  ecc_uncorrectable_add,
  input  logic [5:0]  open_count,
  input  logic        inject_done,

  output logic        inject_arm,
  output logic        inject_double,
  output logic [6:0]  inject_entry,
  output logic [2:0]  inject_word,
  output logic [5:0]  inject_bit,
  output logic [31:0] egress_wait
);

  // ADDRESS MAP
  localparam logic [15:0] ADDR_ID = 16'h00;
  localparam logic [15:0] ADDR_ECC_INJECT = 16'h01;
  localparam logic [15:0] ADDR_ECC_CORRECTED = 16'h02;
  localparam logic [15:0] ADDR_ECC_UNCORRECTABLE = 16'h03;
  localparam logic [15:0] ADDR_DROP_COUNT = 16'h04;
  localparam logic [15:0] ADDR_STATUS = 16'h05;
  localparam logic [15:0] ADDR_EGRESS_WAIT = 16'h06;
  localparam logic [31:0] ID_BASE = 32'h4352_4410;

  logic [31:0] ecc_corrected;
  logic [31:0] ecc_uncorrectable;
  logic [31:0] drop_count;
  logic        write_inject;
  logic        write_wait;

  assign write_inject = reg_req & reg_write & (reg_addr == ADDR_ECC_INJECT);
  assign write_wait = reg_req & reg_write & (reg_addr == ADDR_EGRESS_WAIT);

  // CONFIGURATION
  // A ring write to ECC_INJECT in the cycle of an injection wins, so a new
  // arm is never lost.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_arm <= 1'b0;
      inject_double <= 1'b0;
      inject_entry <= '0;
      inject_word <= '0;
      inject_bit <= '0;
      egress_wait <= 32'd16;
    end else begin
      if (write_inject) begin
        inject_arm <= reg_wdata[0];
        inject_double <= reg_wdata[1];
        inject_entry <= reg_wdata[8:2];
        inject_word <= reg_wdata[11:9];
        inject_bit <= reg_wdata[17:12];
      end else if (inject_done) begin
        inject_arm <= 1'b0;
      end
      if (write_wait) begin
        egress_wait <= reg_wdata;
      end
    end
  end

  // COUNTERS
  // The drop pulse comes at the end of the dispatch decision and is counted a
  // cycle later.
  logic drop_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ecc_corrected <= '0;
      ecc_uncorrectable <= '0;
      drop_count <= '0;
      drop_q <= 1'b0;
    end else begin
      ecc_corrected <= ecc_corrected + {28'd0, ecc_corrected_add};
      ecc_uncorrectable <= ecc_uncorrectable + {28'd0, ecc_uncorrectable_add};
      drop_count <= drop_count + {31'd0, drop_q};
      drop_q <= drop;
    end
  end

  // READ RESPONSE
  logic [31:0] read_value;
  logic        undefined;

  always_comb begin
    read_value = '0;
    undefined = 1'b0;
    case (reg_addr)
      ADDR_ID: read_value = ID_BASE + {30'd0, channel_id};
      ADDR_ECC_INJECT: read_value = {14'd0, inject_bit, inject_word, inject_entry, inject_double, inject_arm};
      ADDR_ECC_CORRECTED: read_value = ecc_corrected;
      ADDR_ECC_UNCORRECTABLE: read_value = ecc_uncorrectable;
      ADDR_DROP_COUNT: read_value = drop_count;
      ADDR_STATUS: read_value = {26'd0, open_count};
      ADDR_EGRESS_WAIT: read_value = egress_wait;
      default: undefined = 1'b1;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
      reg_error <= 1'b0;
    end else begin
      reg_ack <= reg_req;
      if (reg_req) begin
        reg_rdata <= reg_write ? 32'd0 : read_value;
        reg_error <= undefined;
      end
    end
  end

endmodule
