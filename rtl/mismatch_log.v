// Mismatch log

module mismatch_log (
  input         clk,
  input         rst,
  input         scan_en,
  input         clear,
  input         entry_valid,
  input  [63:0] entry_data,
  input         timeout_valid,
  input  [7:0]  timeout_id,
  output        timeout_ready,
  input         read_start,
  input  [7:0]  read_index,
  output        read_done,
  output [63:0] read_data,
  output [8:0]  count,
  output [31:0] overflow
);

  localparam [3:0] VERDICT_TIMEOUT = 4'h7;

  reg [8:0] entries;
  reg [31:0] lost;
  reg read_pending;
  reg [7:0] pending_index;
  reg read_issued;
  reg read_captured;
  reg [63:0] captured_data;

  // Give a mismatch entry priority over a timeout entry
  assign timeout_ready = ~entry_valid;

  wire timeout_write = timeout_valid & ~entry_valid;
  wire write_request = entry_valid | timeout_write;
  wire log_full = entries[8];
  wire macro_write = write_request & ~log_full;

  // Form the timeout entry
  wire [63:0] timeout_entry = {40'd0, 8'd0, timeout_id, 1'b0, 3'd0, VERDICT_TIMEOUT};
  wire [63:0] write_data = entry_valid ? entry_data : timeout_entry;

  // Let a log read wait while an entry is written
  wire read_issue = read_pending & ~macro_write;

  // Count entries
  always @(posedge clk) begin
    if (rst | clear)
      entries <= 9'd0;
    else if (write_request & ~log_full)
      entries <= entries + 9'd1;
  end

  // Count lost entries, clocked only on a loss or a clear
  wire lost_clk;

  clock_gate lost_clock_gate (
    .clk       (clk),
    .enable    (write_request & log_full),
    .rst       (rst | clear),
    .scan_en   (scan_en),
    .gated_clk (lost_clk)
  );

  always @(posedge lost_clk) begin
    if (rst | clear)
      lost <= 32'd0;
    else
      lost <= lost + 32'd1;
  end

  // Track a log read
  always @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
      read_issued <= 1'b0;
      read_captured <= 1'b0;
    end else begin
      read_issued <= read_issue;
      read_captured <= read_issued;
      if (read_start)
        read_pending <= 1'b1;
      else if (read_issue)
        read_pending <= 1'b0;
    end
  end

  // Hold the read index
  always @(posedge clk) begin
    if (read_start)
      pending_index <= read_index;
  end

  // Drive the log macro
  wire macro_enable = macro_write | read_issue;
  wire [7:0] macro_address = macro_write ? entries[7:0] : pending_index;
  wire [63:0] read_word;

  sram_256x64 mlog (
    .clk          (clk),
    .enable       (macro_enable),
    .write_enable (macro_write),
    .address      (macro_address),
    .write_data   (write_data),
    .read_data    (read_word)
  );

  // Capture the read word from the macro
  wire capture_clk;

  clock_gate capture_clock_gate (
    .clk       (clk),
    .enable    (read_issued),
    .rst       (1'b0),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always @(posedge capture_clk) begin
    captured_data <= read_word;
  end

  assign read_done = read_captured;
  assign read_data = captured_data;
  assign count = entries;
  assign overflow = lost;

endmodule
