// Prediction queue

module pred_queue (
  input         clk,
  input         rst,
  input         scan_en,
  input         write_valid,
  input  [7:0]  write_id,
  input  [63:0] write_entry,
  input         read_valid,
  input  [7:0]  read_id,
  output [63:0] read_entry
);

  // Hold the entry for the second copy
  reg        copy_valid;
  reg [7:0]  copy_id;
  reg [63:0] copy_entry;

  always @(posedge clk) begin
    if (rst)
      copy_valid <= 1'b0;
    else
      copy_valid <= write_valid;
  end

  wire copy_clk;

  clock_gate copy_clock_gate (
    .clk       (clk),
    .enable    (write_valid),
    .rst       (1'b0),
    .scan_en   (scan_en),
    .gated_clk (copy_clk)
  );

  always @(posedge copy_clk) begin
    copy_id <= write_id;
    copy_entry <= write_entry;
  end

  // Read the copy that is not being written in this cycle.
  // The two copies are written in consecutive cycles, so at most one is busy.
  wire read_second = read_valid && write_valid;
  wire read_first = read_valid && !write_valid;
  reg  read_from_second;

  always @(posedge clk) begin
    if (rst)
      read_from_second <= 1'b0;
    else if (read_valid)
      read_from_second <= read_second;
  end

  wire [63:0] first_read_data;
  wire [63:0] second_read_data;

  sram_256x64 pred0 (
    .clk          (clk),
    .enable       (write_valid | read_first),
    .write_enable (write_valid),
    .address      (write_valid ? write_id : read_id),
    .write_data   (write_entry),
    .read_data    (first_read_data)
  );

  sram_256x64 pred1 (
    .clk          (clk),
    .enable       (copy_valid | read_second),
    .write_enable (copy_valid),
    .address      (copy_valid ? copy_id : read_id),
    .write_data   (copy_entry),
    .read_data    (second_read_data)
  );

  assign read_entry = read_from_second ? second_read_data : first_read_data;

endmodule
