// Register ring node with a four-phase crossing into the core clock.
module crd_ring_node
  import crd_pkg::*;
(
  input  logic        clk_ring,
  input  logic        ring_rst_n,
  input  logic        clk_core,
  input  logic        core_rst_n,
  // verilator lint_off UNUSEDSIGNAL
  input  logic        scan_en,                // no macro or clock gate here
  // verilator lint_on UNUSEDSIGNAL
  input  logic [2:0]  node_id,
  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,
  output logic        reg_req,
  output logic        reg_write,
  output logic [15:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata,
  input  logic        reg_error
);

  typedef enum logic [2:0] {
    IDLE,
    DATA,
    LAUNCH,
    WAIT_ACK,
    WAIT_RELEASE,
    REPLY,
    REPLY_DATA
  } ring_state_t;

  // RING SIDE STATE
  ring_state_t ring_state;
  logic        second_word;                  // next valid word is word 1 of a packet
  logic        req_ring;
  logic        reply_abort;                  // core reset met the access
  logic        ack_ring;
  logic        core_running_ring;
  logic        core_reset_ring;
  logic [1:0]  launch_wait;                  // clk_ring cycles spent waiting out a core reset

  // HELD REQUEST, NO RESET
  logic        hold_write;
  logic [15:0] hold_addr;
  logic [31:0] hold_wdata;

  // CORE SIDE STATE
  logic        req_core;
  logic        ack_core;
  logic        pending;
  logic        done;

  // HELD RESPONSE, NO RESET
  logic [31:0] reply_rdata;
  logic        reply_error;

  // SYNCHRONIZERS
  crd_sync #(.STAGES(2)) u_sync_req (
    .clk (clk_core),
    .d   (req_ring),
    .q   (req_core)
  );

  crd_sync #(.STAGES(2)) u_sync_ack (
    .clk (clk_ring),
    .d   (ack_core),
    .q   (ack_ring)
  );

  crd_sync #(.STAGES(2)) u_sync_core_reset (
    .clk (clk_ring),
    .d   (core_rst_n),
    .q   (core_running_ring)
  );

  assign core_reset_ring = ~core_running_ring;

  // PACKET DECODE
  logic [1:0] in_command;
  logic [2:0] in_node;
  logic       addressed;
  logic       take;
  logic       slot_free;
  logic       reply_word0_fire;

  assign in_command = ring_in_data[RING_CMD_LO +: 2];
  assign in_node = ring_in_data[RING_NODE_LO +: 3];
  assign addressed = ((in_command == RING_CMD_READ) | (in_command == RING_CMD_WRITE)) & (in_node == node_id);
  // A request that arrives while an earlier access is still open on the core
  // side is passed on unchanged, as for a node that does not exist.
  assign take = ring_in_valid & ~second_word & addressed & (ring_state == IDLE) & ~ack_ring;
  assign slot_free = ~ring_in_valid;
  assign reply_word0_fire = (ring_state == REPLY) & slot_free;

  always_ff @(posedge clk_ring) begin
    if (!ring_rst_n) begin
      second_word <= 1'b0;
    end else begin
      second_word <= ring_in_valid & ~second_word;
    end
  end

  // RING STATE MACHINE
  always_ff @(posedge clk_ring) begin
    if (!ring_rst_n) begin
      ring_state <= IDLE;
      req_ring <= 1'b0;
      reply_abort <= 1'b0;
      launch_wait <= 2'd0;
    end else begin
      case (ring_state)
        IDLE: begin
          if (take) begin
            ring_state <= DATA;
          end
        end
        DATA: begin
          launch_wait <= 2'd0;
          ring_state <= LAUNCH;
        end
        // The core reset is seen here several cycles after it has ended at
        // the pin. A request waits that long before it is answered with an
        // error, so that an access right after a core reset succeeds.
        LAUNCH: begin
          if (core_reset_ring) begin
            launch_wait <= launch_wait + 2'd1;
            if (launch_wait == 2'd3) begin
              reply_abort <= 1'b1;
              ring_state <= REPLY;
            end
          end else begin
            reply_abort <= 1'b0;
            req_ring <= 1'b1;
            ring_state <= WAIT_ACK;
          end
        end
        WAIT_ACK: begin
          if (ack_ring) begin
            req_ring <= 1'b0;
            ring_state <= WAIT_RELEASE;
          end else if (core_reset_ring) begin
            req_ring <= 1'b0;
            reply_abort <= 1'b1;
            ring_state <= WAIT_RELEASE;
          end
        end
        WAIT_RELEASE: begin
          if (!ack_ring) begin
            ring_state <= REPLY;
          end
        end
        REPLY: begin
          if (slot_free) begin
            ring_state <= REPLY_DATA;
          end
        end
        default: begin
          ring_state <= IDLE;
        end
      endcase
    end
  end

  // Request fields load only while no handshake is open, so the core side
  // sees them stable from reg_req to reg_ack.
  always_ff @(posedge clk_ring) begin
    if (take) begin
      hold_write <= in_command == RING_CMD_WRITE;
      hold_addr <= ring_in_data[RING_ADDR_LO +: 16];
    end
  end

  always_ff @(posedge clk_ring) begin
    if (ring_state == DATA) begin
      hold_wdata <= ring_in_data;
    end
  end

  // RING OUTPUT
  logic        drop_word;
  logic        reply_error_bit;
  logic [31:0] reply_word0;
  logic [31:0] reply_word1;

  assign drop_word = take | ((ring_state == DATA) & second_word);
  assign reply_error_bit = reply_abort | reply_error;
  assign reply_word0 = {RING_CMD_RESPONSE, node_id, reply_error_bit, 10'd0, hold_addr};
  assign reply_word1 = (reply_error_bit | hold_write) ? 32'd0 : reply_rdata;

  always_ff @(posedge clk_ring) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= (ring_in_valid & ~drop_word) | reply_word0_fire | (ring_state == REPLY_DATA);
    end
  end

  // The reply is sent only into an idle input cycle. The ring master keeps
  // one request outstanding, so the cycle after it is idle as well.
  always_ff @(posedge clk_ring) begin
    if (reply_word0_fire) begin
      ring_out_data <= reply_word0;
    end else if (ring_state == REPLY_DATA) begin
      ring_out_data <= reply_word1;
    end else begin
      ring_out_data <= ring_in_data;
    end
  end

  // CORE SIDE
  assign reg_req = req_core & ~ack_core & ~pending & core_rst_n;
  assign reg_write = hold_write;
  assign reg_addr = hold_addr;
  assign reg_wdata = hold_wdata;
  assign done = reg_ack & (reg_req | pending);

  // An access whose request was withdrawn by a ring reset still runs to its
  // end. The acknowledge is held high meanwhile so that the ring side starts
  // no new request over the held fields.
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      pending <= 1'b0;
      ack_core <= 1'b0;
    end else begin
      if (done) begin
        pending <= 1'b0;
      end else if (reg_req) begin
        pending <= 1'b1;
      end

      if (done | (pending & ~req_core)) begin
        ack_core <= 1'b1;
      end else if (~req_core & ~pending) begin
        ack_core <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (done) begin
      reply_rdata <= reg_rdata;
      reply_error <= reg_error;
    end
  end

endmodule
