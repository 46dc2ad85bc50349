// Stream engine

module stream_engine #(
  parameter ENGINE_INDEX = 0
) (
  input          clk,
  input          rst,
  input          run,
  input          random_sets,
  input  [7:0]   store_ratio,
  input  [7:0]   repeat_ratio,
  input  [3:0]   target_slice,
  input  [10:0]  set_base,
  input  [10:0]  set_mask,
  input  [28:0]  tag_base,
  input  [28:0]  tag_mask,
  input          seed_load,
  input  [31:0]  seed,
  input  [159:0] hash_masks,
  input  [115:0] corrections,
  output         request_valid,
  output [39:0]  request_line,
  output         request_store,
  input          grant
);

  localparam [31:0] INITIAL_STATE = ENGINE_INDEX + 1;

  // Step the LFSR 32 times, x^32 + x^22 + x^2 + x + 1
  function [31:0] leap;
    input [31:0] value;
    integer i;
    begin
      leap = value;
      for (i = 0; i < 32; i = i + 1)
        leap = {leap[0] ^ leap[1] ^ leap[2] ^ leap[22], leap[31:1]};
    end
  endfunction

  // Pipeline registers, oldest request in the output stage
  reg         first_valid;
  reg  [39:0] first_line;
  reg         first_store;
  reg         first_repeat;
  reg  [10:0] first_sequence;
  reg         second_valid;
  reg  [39:0] second_line;
  reg         second_store;
  reg         second_repeat;
  reg  [10:0] second_sequence;
  reg  [15:0] second_parity;
  reg         output_valid;
  reg  [39:0] output_line;
  reg         output_store;
  reg  [10:0] output_sequence;
  reg  [39:0] sent_line;
  reg         sent_any;
  reg  [31:0] lfsr;
  reg  [10:0] set_sequence;

  // Restart the pipeline on a stop, a new seed or a new target
  reg  [3:0]  held_target;

  always @(posedge clk) begin
    held_target <= target_slice;
  end

  wire target_change = (held_target != target_slice);
  wire flush = !run || seed_load || target_change;
  wire shift = !output_valid || grant;

  // Draw 64 bits per request from two LFSR leaps
  wire [31:0] draw = leap(lfsr);
  wire [28:0] tag_random = lfsr[28:0];
  wire [10:0] set_random = draw[10:0];
  wire [7:0]  store_random = draw[18:11];
  wire [7:0]  repeat_random = draw[26:19];

  // Form the set index and the uncorrected tag
  wire [10:0] set_source = random_sets ? set_random : set_sequence;
  wire [10:0] new_set = (set_base & ~set_mask) | (set_source & set_mask);
  wire [28:0] new_tag = (tag_base & ~tag_mask) | (tag_random & tag_mask);

  // Restart the sequence at the oldest request that was not sent
  reg [10:0] oldest_sequence;

  always @(*) begin
    if (output_valid && !grant)
      oldest_sequence = output_sequence;
    else if (second_valid)
      oldest_sequence = second_sequence;
    else if (first_valid)
      oldest_sequence = first_sequence;
    else
      oldest_sequence = set_sequence;
  end

  // Start each engine from its own state so streams differ before a seed is written
  always @(posedge clk) begin
    if (rst) begin
      lfsr <= INITIAL_STATE;
      set_sequence <= 11'd0;
    end else if (seed_load) begin
      lfsr <= (seed == 32'd0) ? 32'd1 : seed;
      set_sequence <= oldest_sequence;
    end else if (!run || target_change) begin
      set_sequence <= oldest_sequence;
    end else if (shift) begin
      lfsr <= leap(draw);
      if (!random_sets)
        set_sequence <= set_sequence + 11'd1;
    end
  end

  // Stage 1: new request
  always @(posedge clk) begin
    if (rst || flush)
      first_valid <= 1'b0;
    else if (shift)
      first_valid <= 1'b1;
  end

  always @(posedge clk) begin
    if (shift) begin
      first_line <= {new_tag, new_set};
      first_store <= (store_random < store_ratio);
      first_repeat <= (repeat_random < repeat_ratio);
      first_sequence <= set_sequence;
    end
  end

  // Stage 2: parity of each mask over four groups of ten line bits
  wire [15:0] group_parity;

  genvar s;
  genvar g;
  generate
    for (s = 0; s < 4; s = s + 1) begin : gen_mask
      for (g = 0; g < 4; g = g + 1) begin : gen_group
        assign group_parity[s*4 + g] = ^(first_line[g*10 +: 10] & hash_masks[s*40 + g*10 +: 10]);
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (rst || flush)
      second_valid <= 1'b0;
    else if (shift)
      second_valid <= first_valid;
  end

  always @(posedge clk) begin
    if (shift) begin
      second_line <= first_line;
      second_store <= first_store;
      second_repeat <= first_repeat;
      second_sequence <= first_sequence;
      second_parity <= group_parity;
    end
  end

  // Stage 3: flip tag bits by the correction vectors where the slice differs
  wire [3:0]  slice;
  wire [3:0]  difference = slice ^ target_slice;

  generate
    for (s = 0; s < 4; s = s + 1) begin : gen_slice
      assign slice[s] = ^second_parity[s*4 +: 4];
    end
  endgenerate

  wire [28:0] correction = ({29{difference[0]}} & corrections[28:0])
                         ^ ({29{difference[1]}} & corrections[57:29])
                         ^ ({29{difference[2]}} & corrections[86:58])
                         ^ ({29{difference[3]}} & corrections[115:87]);
  wire [39:0] corrected_line = {second_line[39:11] ^ correction, second_line[10:0]};

  // Stage 3: a repeat takes the line of the request just before it
  wire        previous_any = output_valid || sent_any;
  wire [39:0] previous_line = output_valid ? output_line : sent_line;
  wire        repeat_line = second_repeat && previous_any;

  always @(posedge clk) begin
    if (rst || flush)
      output_valid <= 1'b0;
    else if (shift)
      output_valid <= second_valid;
  end

  always @(posedge clk) begin
    if (shift) begin
      output_line <= repeat_line ? previous_line : corrected_line;
      output_store <= second_store;
      output_sequence <= second_sequence;
    end
  end

  // Remember the line of the last request taken
  // A stop or a target change ends the run of repeats, so a repeat never crosses a mask change
  always @(posedge clk) begin
    if (rst || flush)
      sent_any <= 1'b0;
    else if (grant)
      sent_any <= 1'b1;
  end

  always @(posedge clk) begin
    if (grant)
      sent_line <= output_line;
  end

  assign request_valid = output_valid && run;
  assign request_line = output_line;
  assign request_store = output_store;

endmodule
