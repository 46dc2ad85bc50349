// Prediction and log memory wrapper

module sram_256x64 (
  input          clk,
  input          enable,
  input          write_enable,
  input  [7:0]   address,
  input  [63:0]  write_data,
  output [63:0]  read_data
);

  // Clock the macro only in cycles that access it
  wire macro_clk;

  // Tie SE low because the macro is on no scan chain, so it keeps its own enable while shifting
  ICGx1_ASAP7_75t_R clock_gate (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (1'b0),
    .GCLK (macro_clk)
  );

  fakeram_256x64 macro (
    .clk     (macro_clk),
    .ce_in   (enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
