// Request arbiter and ID allocation

module req_arbiter #(
  parameter NUM_ENGINES = 8
) (
  input                        clk,
  input                        rst,
  input                        scan_en,
  input                        issue_enable,
  input  [NUM_ENGINES-1:0]     request_valid,
  input  [NUM_ENGINES*40-1:0]  request_line,
  input  [NUM_ENGINES-1:0]     request_store,
  output [NUM_ENGINES-1:0]     grant,
  output                       access_valid,
  output [39:0]                access_line,
  output                       access_store,
  output [3:0]                 access_engine,
  output [7:0]                 access_id,
  input                        credit_return,
  input                        retire_valid,
  input  [7:0]                 retire_id,
  input                        clear_valid,
  input  [7:0]                 clear_id,
  input  [15:0]                age_limit,
  output [255:0]               id_busy,
  output [8:0]                 outstanding,
  output                       timeout_valid,
  output [7:0]                 timeout_id,
  input                        timeout_ready,
  output                       idle
);

  localparam [2:0] PORT_ENTRIES = 3'd4;

  // Decide in even cycles, capture the request in odd cycles.
  // The model's tag reads (A1) then fall on even cycles and its writes (A4) on odd ones, so they never meet.
  reg phase;

  always @(posedge clk) begin
    if (rst)
      phase <= 1'b0;
    else
      phase <= ~phase;
  end

  wire decide = !phase;

  // North port credits, one per req_port entry
  reg  [2:0] credits;
  wire       credit_available = (credits != 3'd0) || credit_return;

  // Precomputed free ID
  reg [7:0] next_id;
  reg       next_valid;

  // Serve the engines round robin
  reg  [NUM_ENGINES-1:0] above_last;
  wire                   can_issue = decide && issue_enable && next_valid && credit_available;
  wire [NUM_ENGINES-1:0] eligible = request_valid & {NUM_ENGINES{can_issue}};
  wire [NUM_ENGINES-1:0] eligible_above = eligible & above_last;
  wire [NUM_ENGINES-1:0] candidates = (|eligible_above) ? eligible_above : eligible;
  wire                   take = |eligible;
  wire [NUM_ENGINES-1:0] winner;
  wire [NUM_ENGINES-1:0] winner_above;

  // Mark the engines above the first candidate
  genvar c;
  generate
    for (c = 0; c < NUM_ENGINES; c = c + 1) begin : gen_winner
      if (c == 0) begin : gen_first
        assign winner_above[c] = 1'b0;
      end else begin : gen_rest
        assign winner_above[c] = winner_above[c-1] | candidates[c-1];
      end
    end
  endgenerate

  assign winner = candidates & ~winner_above;

  // Register the decision
  reg [NUM_ENGINES-1:0] granted;
  reg                   granted_any;
  reg [7:0]             granted_id;

  // Cancel a grant whose engine withdrew its request after the decision.
  // A stop, a seed write or a target change flushes the engine's request, and it must not be sent.
  wire captured = granted_any && |(granted & request_valid);
  wire cancelled = granted_any && !captured;

  always @(posedge clk) begin
    if (rst) begin
      granted <= {NUM_ENGINES{1'b0}};
      granted_any <= 1'b0;
      above_last <= {NUM_ENGINES{1'b0}};
      credits <= PORT_ENTRIES;
    end else begin
      granted <= winner;
      granted_any <= take;
      if (take)
        above_last <= winner_above;
      credits <= credits - {2'd0, take} + {2'd0, credit_return} + {2'd0, cancelled};
    end
  end

  // Reset the ID too, because it steers the busy vector
  always @(posedge clk) begin
    if (rst)
      granted_id <= 8'd0;
    else if (take)
      granted_id <= next_id;
  end

  assign grant = granted & request_valid;

  // Capture the granted request for the model
  reg  [39:0] selected_line;
  reg         selected_store;
  reg  [3:0]  selected_engine;
  integer     k;

  always @(*) begin
    selected_line = 40'd0;
    selected_store = 1'b0;
    selected_engine = 4'd0;
    for (k = 0; k < NUM_ENGINES; k = k + 1) begin
      selected_line = selected_line | (request_line[k*40 +: 40] & {40{granted[k]}});
      selected_store = selected_store | (request_store[k] & granted[k]);
      selected_engine = selected_engine | (k[3:0] & {4{granted[k]}});
    end
  end

  reg        model_valid;
  reg [39:0] model_line;
  reg        model_store;
  reg [3:0]  model_engine;
  reg [7:0]  model_id;

  always @(posedge clk) begin
    if (rst)
      model_valid <= 1'b0;
    else
      model_valid <= captured;
  end

  // Clock the model request only on a capture
  wire model_clk;

  clock_gate model_clock_gate (
    .clk       (clk),
    .enable    (captured),
    .rst       (1'b0),
    .scan_en   (scan_en),
    .gated_clk (model_clk)
  );

  always @(posedge model_clk) begin
    model_line <= selected_line;
    model_store <= selected_store;
    model_engine <= selected_engine;
    model_id <= granted_id;
  end

  assign access_valid = model_valid;
  assign access_line = model_line;
  assign access_store = model_store;
  assign access_engine = model_engine;
  assign access_id = model_id;
  assign idle = !granted_any && !model_valid;

  // Busy vector, set in the capture cycle
  reg  [255:0] busy;
  wire [255:0] taken_onehot = {255'd0, captured} << granted_id;
  wire [255:0] retired_onehot = {255'd0, retire_valid} << retire_id;
  wire [255:0] cleared_onehot = {255'd0, clear_valid} << clear_id;

  // A grant wins over a clear of the same ID, so a live ID is never freed
  wire [255:0] busy_next = (busy & ~retired_onehot & ~cleared_onehot) | taken_onehot;

  assign id_busy = busy;

  // Count IDs in use one cycle behind the busy vector
  reg       count_take;
  reg       count_retire;
  reg       count_clear;
  reg [8:0] in_use;

  always @(posedge clk) begin
    if (rst) begin
      count_take <= 1'b0;
      count_retire <= 1'b0;
      count_clear <= 1'b0;
      in_use <= 9'd0;
    end else begin
      count_take <= captured;
      count_retire <= retire_valid && busy[retire_id];
      count_clear <= clear_valid && busy[clear_id] && !(retire_valid && retire_id == clear_id);
      in_use <= in_use + {8'd0, count_take} - {8'd0, count_retire} - {8'd0, count_clear};
    end
  end

  assign outstanding = in_use;

  // Search stage 1 in even cycles: the first free ID of each group of 16, the pointer excluded
  wire [255:0] free = ~busy;
  wire [15:0]  pointer_group = 16'd1 << next_id[7:4];
  wire [15:0]  pointer_local = 16'd1 << next_id[3:0];
  wire [15:0]  groups_after = ~((pointer_group << 1) - 16'd1);
  wire [15:0]  locals_after = ~((pointer_local << 1) - 16'd1);
  wire [255:0] free_other;
  wire [15:0]  group_any;
  wire [63:0]  group_first;
  wire [15:0]  pointer_group_free;

  genvar g;
  genvar b;
  generate
    for (g = 0; g < 16; g = g + 1) begin : gen_group
      for (b = 0; b < 16; b = b + 1) begin : gen_bit
        assign free_other[g*16 + b] = free[g*16 + b] && !(pointer_group[g] && pointer_local[b]);
      end

      assign group_any[g] = |free_other[g*16 +: 16];
      assign group_first[g*4 +: 4] = first_one(free_other[g*16 +: 16]);
    end

    // Select the free bits of the pointer's own group
    for (b = 0; b < 16; b = b + 1) begin : gen_pointer_group
      wire [15:0] column;

      for (g = 0; g < 16; g = g + 1) begin : gen_column
        assign column[g] = free[g*16 + b];
      end

      assign pointer_group_free[b] = |(column & pointer_group);
    end
  endgenerate

  // Lowest set bit of 16
  function [3:0] first_one;
    input [15:0] bits;
    integer i;
    begin
      first_one = 4'd0;
      for (i = 15; i >= 0; i = i - 1) begin
        if (bits[i])
          first_one = i[3:0];
      end
    end
  endfunction

  wire [15:0] pointer_group_after = pointer_group_free & locals_after;

  reg [15:0] search_later_any;
  reg [15:0] search_any;
  reg [63:0] search_first;
  reg        search_local_any;
  reg [3:0]  search_local_first;
  reg        search_pointer_free;

  // Clock the search results only in even cycles
  wire search_clk;

  clock_gate search_clock_gate (
    .clk       (clk),
    .enable    (decide),
    .rst       (1'b0),
    .scan_en   (scan_en),
    .gated_clk (search_clk)
  );

  always @(posedge search_clk) begin
    search_later_any <= group_any & groups_after;
    search_any <= group_any;
    search_first <= group_first;
    search_local_any <= |pointer_group_after;
    search_local_first <= first_one(pointer_group_after);
    search_pointer_free <= free[next_id];
  end

  // Search stage 2 in odd cycles: keep an untaken ID, else take the first free one after it
  wire [3:0] later_group = first_one(search_later_any);
  wire [3:0] wrap_group = first_one(search_any);
  wire [3:0] found_group = (|search_later_any) ? later_group : wrap_group;
  wire [3:0] found_local = search_first[found_group*4 +: 4];

  always @(posedge clk) begin
    if (rst) begin
      next_id <= 8'd0;
      next_valid <= 1'b0;
    end else if (phase) begin
      if (!captured && search_pointer_free) begin
        next_valid <= 1'b1;
      end else if (search_local_any) begin
        next_id <= {next_id[7:4], search_local_first};
        next_valid <= 1'b1;
      end else if (|search_any) begin
        next_id <= {found_group, found_local};
        next_valid <= 1'b1;
      end else begin
        next_valid <= 1'b0;
      end
    end
  end

  // Age ticks every 64 times AGE_LIMIT cycles, registered before it reaches every ID
  reg  [5:0]  prescale;
  reg  [15:0] units;
  reg         tick;
  wire        unit_end = (prescale == 6'd63);
  wire        period_end = unit_end && (age_limit != 16'd0) && (units >= age_limit - 16'd1);

  always @(posedge clk) begin
    if (rst) begin
      prescale <= 6'd0;
      units <= 16'd0;
      tick <= 1'b0;
    end else begin
      prescale <= prescale + 6'd1;
      tick <= period_end;
      if (period_end || age_limit == 16'd0)
        units <= 16'd0;
      else if (unit_end)
        units <= units + 16'd1;
    end
  end

  // Age state of each ID: 0 granted, 1 one tick seen, 2 timed out, 3 logged
  reg [255:0] age_low;
  reg [255:0] age_high;
  reg         report_valid;
  reg [7:0]   report_id;
  wire [255:0] logged_onehot = {255'd0, report_valid && timeout_ready} << report_id;
  wire [255:0] aging = busy & {256{tick}};

  wire [255:0] age_low_next = ~taken_onehot & ((aging & ~(age_low ^ age_high)) | (~aging & age_low) | (logged_onehot & age_high));
  wire [255:0] age_high_next = ~taken_onehot & (age_high | (aging & age_low));

  // Decode the group of 16 IDs that each event touches
  wire [15:0] taken_group = {15'd0, captured} << granted_id[7:4];
  wire [15:0] retired_group = {15'd0, retire_valid} << retire_id[7:4];
  wire [15:0] cleared_group = {15'd0, clear_valid} << clear_id[7:4];
  wire [15:0] logged_group = {15'd0, report_valid && timeout_ready} << report_id[7:4];

  // Clock the busy and age bits of a group only on an event in it or an age tick.
  // Every other cycle leaves the group's bits as they are.
  generate
    for (g = 0; g < 16; g = g + 1) begin : gen_id_state
      wire state_clk;

      clock_gate state_clock_gate (
        .clk       (clk),
        .enable    (tick | taken_group[g] | retired_group[g] | cleared_group[g] | logged_group[g]),
        .rst       (rst),
        .scan_en   (scan_en),
        .gated_clk (state_clk)
      );

      always @(posedge state_clk) begin
        if (rst) begin
          busy[g*16 +: 16] <= 16'd0;
          age_low[g*16 +: 16] <= 16'd0;
          age_high[g*16 +: 16] <= 16'd0;
        end else begin
          busy[g*16 +: 16] <= busy_next[g*16 +: 16];
          age_low[g*16 +: 16] <= age_low_next[g*16 +: 16];
          age_high[g*16 +: 16] <= age_high_next[g*16 +: 16];
        end
      end
    end
  endgenerate

  // Scan one ID per cycle, registering the lookup, and stall while a found ID waits
  reg  [7:0]   scan;
  reg          found;
  reg  [7:0]   found_id;
  wire [255:0] timed_out = busy & age_high & ~age_low;
  wire         report_taken = report_valid && timeout_ready;

  // Drop a find of the ID that is being reported, so each timeout is logged once
  wire         scan_hit = timed_out[scan] && (age_limit != 16'd0) && !(report_taken && report_id == scan);
  wire         found_new = found && !(report_valid && found_id == report_id);
  wire         stall = found_new && report_valid && !timeout_ready;

  always @(posedge clk) begin
    if (rst) begin
      scan <= 8'd0;
      found <= 1'b0;
      found_id <= 8'd0;
    end else if (!stall) begin
      scan <= scan + 8'd1;
      found <= scan_hit;
      found_id <= scan;
    end
  end

  // Hold a timeout until the log takes it
  always @(posedge clk) begin
    if (rst) begin
      report_valid <= 1'b0;
      report_id <= 8'd0;
    end else if (!report_valid || timeout_ready) begin
      report_valid <= found_new;
      report_id <= found_id;
    end
  end

  assign timeout_valid = report_valid;
  assign timeout_id = report_id;

endmodule
