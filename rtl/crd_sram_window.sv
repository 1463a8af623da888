// Window table SRAM wrapper, one 128x64 single-port SRAM.
module crd_sram_window (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [6:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  // Enables are held off during scan shift so that shifting never disturbs the array
  logic chip_enable;
  logic write_enable;

  assign chip_enable = ce & ~scan_en;
  assign write_enable = we & ~scan_en;

  fakeram7_128x64 u_macro (
    .clk     (clk),
    .ce_in   (chip_enable),
    .we_in   (write_enable),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
