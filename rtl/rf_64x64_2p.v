// Two-port register file wrapper

module rf_64x64_2p (
  input         clk,
  input         read_enable,
  input  [5:0]  read_address,
  output [63:0] read_data,
  input         write_enable,
  input  [5:0]  write_address,
  input  [63:0] write_data,
  input  [63:0] write_mask
);

  // Clock the macro only in cycles that read or write it
  wire macro_clk;

  // Tie SE low because the macro is on no scan chain, so it keeps its own enables while shifting
  ICGx1_ASAP7_75t_R clock_gate (
    .CLK  (clk),
    .ENA  (read_enable | write_enable),
    .SE   (1'b0),
    .GCLK (macro_clk)
  );

  fakeregfile_64x64 macro (
    .wclk      (macro_clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  (write_mask),
    .rclk      (macro_clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data)
  );

endmodule
