// North request port buffer

module req_port (
  input         clk,
  input         rst,
  input         scan_en,
  input         push_valid,
  input  [63:0] push_data,
  output        req_valid,
  output [63:0] req_data,
  input         req_ready,
  output        credit_return,
  output        empty
);

  // Output register and three entries behind it
  reg        output_valid;
  reg [63:0] output_data;
  reg [63:0] entry0;
  reg [63:0] entry1;
  reg [63:0] entry2;
  reg [1:0]  count;
  reg [1:0]  read_slot;
  reg [1:0]  write_slot;
  reg        returned;

  wire transfer = output_valid && req_ready;
  wire output_free = !output_valid || req_ready;
  wire buffer_pop = output_free && (count != 2'd0);
  wire push_to_output = push_valid && output_free && (count == 2'd0);
  wire push_to_buffer = push_valid && !push_to_output;

  // Select the oldest buffered entry
  reg [63:0] oldest;

  always @(*) begin
    case (read_slot)
      2'd0: oldest = entry0;
      2'd1: oldest = entry1;
      default: oldest = entry2;
    endcase
  end

  // Advance the output register
  always @(posedge clk) begin
    if (rst)
      output_valid <= 1'b0;
    else if (output_free)
      output_valid <= buffer_pop || push_to_output;
  end

  // Clock the output data only when it loads
  wire output_clk;

  clock_gate output_clock_gate (
    .clk       (clk),
    .enable    (buffer_pop | push_to_output),
    .rst       (1'b0),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always @(posedge output_clk) begin
    if (buffer_pop)
      output_data <= oldest;
    else
      output_data <= push_data;
  end

  // Store a push that cannot go to the output
  wire entry0_clk;

  clock_gate entry0_clock_gate (
    .clk       (clk),
    .enable    (push_to_buffer && write_slot == 2'd0),
    .rst       (1'b0),
    .scan_en   (scan_en),
    .gated_clk (entry0_clk)
  );

  wire entry1_clk;

  clock_gate entry1_clock_gate (
    .clk       (clk),
    .enable    (push_to_buffer && write_slot == 2'd1),
    .rst       (1'b0),
    .scan_en   (scan_en),
    .gated_clk (entry1_clk)
  );

  wire entry2_clk;

  clock_gate entry2_clock_gate (
    .clk       (clk),
    .enable    (push_to_buffer && write_slot == 2'd2),
    .rst       (1'b0),
    .scan_en   (scan_en),
    .gated_clk (entry2_clk)
  );

  always @(posedge entry0_clk) begin
    entry0 <= push_data;
  end

  always @(posedge entry1_clk) begin
    entry1 <= push_data;
  end

  always @(posedge entry2_clk) begin
    entry2 <= push_data;
  end

  // Count and wrap the slot pointers at three
  always @(posedge clk) begin
    if (rst) begin
      count <= 2'd0;
      read_slot <= 2'd0;
      write_slot <= 2'd0;
    end else begin
      count <= count + {1'b0, push_to_buffer} - {1'b0, buffer_pop};
      if (buffer_pop)
        read_slot <= (read_slot == 2'd2) ? 2'd0 : read_slot + 2'd1;
      if (push_to_buffer)
        write_slot <= (write_slot == 2'd2) ? 2'd0 : write_slot + 2'd1;
    end
  end

  // Return one credit for each request that leaves
  always @(posedge clk) begin
    if (rst)
      returned <= 1'b0;
    else
      returned <= transfer;
  end

  assign req_valid = output_valid;
  assign req_data = output_data;
  assign credit_return = returned;
  assign empty = !output_valid && (count == 2'd0);

endmodule
