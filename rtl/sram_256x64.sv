// ============================================================================
// sram_256x64.sv
// Control-point bank, one 256x64 single-port macro
// ============================================================================

module sram_256x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  // The macro is not scanned, so its chip enable is held off during shift.
  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (enable & ~scan_en),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
