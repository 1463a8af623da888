// Accumulator SRAM wrapper, one 128x64 1R1W register file.
module crd_sram_acc (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        scan_en,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata
);

  // Enables are held off during scan shift so that shifting never disturbs the array
  logic read_enable;
  logic write_enable;

  assign read_enable = ren & ~scan_en;
  assign write_enable = wen & ~scan_en;

  fakeregfile_128x64 u_macro (
    .rclk      (rclk),
    .wclk      (wclk),
    .ren_in    (read_enable),
    .raddr_in  (raddr),
    .rdata_out (rdata),
    .wen_in    (write_enable),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}})
  );

endmodule
