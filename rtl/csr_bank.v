// Configuration and status registers

module csr_bank #(
  parameter NUM_ENGINES = 8
) (
  input                        clk,
  input                        rst,
  input                        scan_en,
  input                        access_valid,
  input                        access_write,
  input  [15:0]                access_address,
  input  [31:0]                access_data,
  output                       reply_valid,
  output [1:0]                 reply_status,
  output [31:0]                reply_data,
  input  [1:0]                 model_state,
  input                        hash_ok,
  input                        solver_busy,
  input  [115:0]               corrections,
  input                        arbiter_idle,
  input                        model_pipeline_empty,
  input                        port_empty,
  input  [8:0]                 outstanding,
  input  [NUM_ENGINES-1:0]     grant,
  input  [31:0]                fill_count,
  input  [31:0]                hit_count,
  input  [31:0]                writeback_count,
  input  [31:0]                other_count,
  input  [31:0]                snapshot_count,
  input  [31:0]                mismatch_count,
  input  [31:0]                timeout_count,
  input  [31:0]                request_count,
  input  [8:0]                 log_count,
  input  [31:0]                log_overflow,
  output                       log_read_start,
  output [7:0]                 log_read_index,
  input                        log_read_done,
  input  [63:0]                log_read_data,
  output                       arm,
  output                       clear_counters,
  output                       clear_log,
  output                       sweep_start,
  output                       solver_start,
  output [3:0]                 model_slice,
  output [2:0]                 model_window,
  output [15:0]                age_limit,
  output                       clear_valid,
  output [7:0]                 clear_id,
  output [159:0]               hash_masks,
  output [NUM_ENGINES-1:0]     engine_run,
  output [NUM_ENGINES-1:0]     engine_random_sets,
  output [NUM_ENGINES*8-1:0]   engine_store_ratio,
  output [NUM_ENGINES*8-1:0]   engine_repeat_ratio,
  output [NUM_ENGINES*4-1:0]   engine_target_slice,
  output [NUM_ENGINES*11-1:0]  engine_set_base,
  output [NUM_ENGINES*11-1:0]  engine_set_mask,
  output [NUM_ENGINES*29-1:0]  engine_tag_base,
  output [NUM_ENGINES*29-1:0]  engine_tag_mask,
  output [NUM_ENGINES-1:0]     engine_seed_load,
  output [NUM_ENGINES*32-1:0]  engine_seed
);

  localparam [7:0] VERSION = 8'd1;
  localparam [7:0] ENGINE_COUNT = NUM_ENGINES;

  localparam [1:0] STATUS_DONE = 2'd0;
  localparam [1:0] STATUS_NO_REGISTER = 2'd1;
  localparam [1:0] STATUS_REFUSED = 2'd2;

  localparam OFFSET_CTRL = 0;
  localparam OFFSET_TARGET = 1;
  localparam OFFSET_SET = 2;
  localparam OFFSET_TAG_BASE = 3;
  localparam OFFSET_TAG_MASK = 4;
  localparam OFFSET_SEED = 5;
  localparam OFFSET_COUNT = 6;
  localparam OFFSET_ISSUED = 7;

  // Capture the access from the bridge
  reg command_valid;
  reg command_write;
  reg [15:0] command_address;
  reg [31:0] command_data;

  always @(posedge clk) begin
    if (rst)
      command_valid <= 1'b0;
    else
      command_valid <= access_valid;
  end

  // Clock the command only on an access
  wire command_clk;

  clock_gate command_clock_gate (
    .clk       (clk),
    .enable    (access_valid),
    .rst       (1'b0),
    .scan_en   (scan_en),
    .gated_clk (command_clk)
  );

  always @(posedge command_clk) begin
    command_write <= access_write;
    command_address <= access_address;
    command_data <= access_data;
  end

  // Decode the address
  wire aligned = command_address[1:0] == 2'd0;
  wire [13:0] word = command_address[15:2];
  wire lower_page = command_address[15:8] == 8'd0;

  wire [NUM_ENGINES-1:0] engine_match;

  genvar e;
  generate
    for (e = 0; e < NUM_ENGINES; e = e + 1) begin : engine_decode
      localparam [10:0] ENGINE_WORD = 8 + e;
      assign engine_match[e] = aligned & (command_address[15:5] == ENGINE_WORD);
    end
  endgenerate

  reg decode_valid;
  reg decode_write;
  reg [31:0] decode_data;
  reg decode_exists;
  reg select_info;
  reg select_control;
  reg select_status;
  reg select_model;
  reg select_age;
  reg select_id_clear;
  reg select_outstanding;
  reg [7:0] select_mask;
  reg [3:0] select_correction;
  reg [9:0] select_counter;
  reg [NUM_ENGINES-1:0] select_engine;
  reg [7:0] select_offset;
  reg select_log;
  reg [7:0] log_index;
  reg log_high_word;

  wire next_info = aligned & (word == 14'h00);
  wire next_control = aligned & (word == 14'h01);
  wire next_status = aligned & (word == 14'h02);
  wire next_model = aligned & (word == 14'h03);
  wire next_age = aligned & (word == 14'h04);
  wire next_id_clear = aligned & (word == 14'h05);
  wire next_outstanding = aligned & (word == 14'h06);
  wire next_mask_page = aligned & lower_page & (command_address[7:5] == 3'd1);
  wire next_correction_page = aligned & lower_page & (command_address[7:4] == 4'h4);
  wire next_counter_page = aligned & lower_page & (command_address[7:6] == 2'd2) & (command_address[5:2] <= 4'd9);
  wire next_log = aligned & (command_address[15:11] == 5'd1);
  wire [7:0] next_mask = {8{next_mask_page}} & (8'd1 << command_address[4:2]);
  wire [3:0] next_correction = {4{next_correction_page}} & (4'd1 << command_address[3:2]);
  wire [9:0] next_counter = {10{next_counter_page}} & (10'd1 << command_address[5:2]);
  wire next_exists = next_info | next_control | next_status | next_model | next_age | next_id_clear | next_outstanding | next_mask_page | next_correction_page | next_counter_page | next_log | (|engine_match);

  always @(posedge clk) begin
    if (rst)
      decode_valid <= 1'b0;
    else
      decode_valid <= command_valid;
  end

  always @(posedge clk) begin
    decode_write <= command_write;
    decode_data <= command_data;
    decode_exists <= next_exists;
    select_info <= next_info;
    select_control <= next_control;
    select_status <= next_status;
    select_model <= next_model;
    select_age <= next_age;
    select_id_clear <= next_id_clear;
    select_outstanding <= next_outstanding;
    select_mask <= next_mask;
    select_correction <= next_correction;
    select_counter <= next_counter;
    select_engine <= engine_match;
    select_offset <= 8'd1 << command_address[4:2];
    select_log <= next_log;
    log_index <= command_address[10:3];
    log_high_word <= command_address[2];
  end

  // Refuse a model or hash write while anything can still issue
  wire configuration_busy = (|engine_run) | !arbiter_idle | !model_pipeline_empty | !port_empty;
  wire model_write = select_model | (|select_mask);
  wire refused = decode_write & model_write & configuration_busy;
  wire write_accept = decode_valid & decode_write & decode_exists & !refused;

  // Write the core registers
  reg [3:0] slice;
  reg [2:0] window;
  reg [15:0] age;
  reg [159:0] masks;
  reg arm_pulse;
  reg clear_counters_pulse;
  reg clear_log_pulse;
  reg sweep_pulse;
  reg solver_pulse;
  reg id_clear_pulse;
  reg [7:0] id_to_clear;

  always @(posedge clk) begin
    if (rst) begin
      slice <= 4'd0;
      window <= 3'd0;
    end else if (write_accept & select_model) begin
      slice <= decode_data[3:0];
      window <= decode_data[6:4];
    end
  end

  // Clock the age limit only when it is written
  wire age_clk;

  clock_gate age_clock_gate (
    .clk       (clk),
    .enable    (write_accept & select_age),
    .rst       (rst),
    .scan_en   (scan_en),
    .gated_clk (age_clk)
  );

  always @(posedge age_clk) begin
    if (rst)
      age <= 16'd0;
    else
      age <= decode_data[15:0];
  end

  // Reset mask s to the single bit 11 + s so that the hash is solvable
  localparam [159:0] MASK_RESET = {40'd1 << 14, 40'd1 << 13, 40'd1 << 12, 40'd1 << 11};

  // Clock each mask word only when it is written
  genvar s;
  generate
    for (s = 0; s < 8; s = s + 1) begin : mask_register
      localparam LOW = (s / 2) * 40 + (s % 2) * 32;
      localparam WIDTH = (s % 2) ? 8 : 32;

      wire mask_clk;

      clock_gate mask_clock_gate (
        .clk       (clk),
        .enable    (write_accept & select_mask[s]),
        .rst       (rst),
        .scan_en   (scan_en),
        .gated_clk (mask_clk)
      );

      always @(posedge mask_clk) begin
        if (rst)
          masks[LOW +: WIDTH] <= MASK_RESET[LOW +: WIDTH];
        else
          masks[LOW +: WIDTH] <= decode_data[WIDTH-1:0];
      end
    end
  endgenerate

  // Pulse the write-one actions
  always @(posedge clk) begin
    if (rst) begin
      arm_pulse <= 1'b0;
      clear_counters_pulse <= 1'b0;
      clear_log_pulse <= 1'b0;
      sweep_pulse <= 1'b0;
      solver_pulse <= 1'b0;
      id_clear_pulse <= 1'b0;
    end else begin
      arm_pulse <= write_accept & select_control & decode_data[0];
      clear_counters_pulse <= write_accept & select_control & decode_data[1];
      clear_log_pulse <= write_accept & select_control & decode_data[2];
      sweep_pulse <= write_accept & model_write;
      solver_pulse <= write_accept & (|select_mask);
      id_clear_pulse <= write_accept & select_id_clear;
    end
  end

  // Reset the ID to clear, because the arbiter decodes it in every cycle
  wire id_clear_clk;

  clock_gate id_clear_clock_gate (
    .clk       (clk),
    .enable    (write_accept & select_id_clear),
    .rst       (rst),
    .scan_en   (scan_en),
    .gated_clk (id_clear_clk)
  );

  always @(posedge id_clear_clk) begin
    if (rst)
      id_to_clear <= 8'd0;
    else
      id_to_clear <= decode_data[7:0];
  end

  assign arm = arm_pulse;
  assign clear_counters = clear_counters_pulse;
  assign clear_log = clear_log_pulse;
  assign sweep_start = sweep_pulse;
  assign solver_start = solver_pulse;
  assign clear_valid = id_clear_pulse;
  assign clear_id = id_to_clear;
  assign model_slice = slice;
  assign model_window = window;
  assign age_limit = age;
  assign hash_masks = masks;

  // Engine registers
  wire [NUM_ENGINES*32-1:0] engine_read;

  generate
    for (e = 0; e < NUM_ENGINES; e = e + 1) begin : engine_register
      reg run;
      reg [31:0] count;
      reg [31:0] issued;
      reg random_sets;
      reg [7:0] store_ratio;
      reg [7:0] repeat_ratio;
      reg [3:0] target_slice;
      reg [10:0] set_base;
      reg [10:0] set_mask;
      reg [28:0] tag_base;
      reg [28:0] tag_mask;
      reg [31:0] seed;
      reg seed_load;

      wire engine_write = write_accept & select_engine[e];

      // Keep run from the grants
      always @(posedge clk) begin
        if (rst) begin
          run <= 1'b0;
          seed_load <= 1'b0;
        end else begin
          if (engine_write & select_offset[OFFSET_CTRL])
            run <= decode_data[0];
          else if (grant[e] & (count == 32'd1))
            run <= 1'b0;
          seed_load <= engine_write & select_offset[OFFSET_SEED];
        end
      end

      // Count the grants
      wire issued_clk;

      clock_gate issued_clock_gate (
        .clk       (clk),
        .enable    (grant[e]),
        .rst       (rst),
        .scan_en   (scan_en),
        .gated_clk (issued_clk)
      );

      always @(posedge issued_clk) begin
        if (rst)
          issued <= 32'd0;
        else
          issued <= issued + 32'd1;
      end

      // Load the count, or count it down on a grant
      wire count_write = engine_write & select_offset[OFFSET_COUNT];
      wire count_clk;

      clock_gate count_clock_gate (
        .clk       (clk),
        .enable    (count_write | (grant[e] & (count != 32'd0))),
        .rst       (rst),
        .scan_en   (scan_en),
        .gated_clk (count_clk)
      );

      always @(posedge count_clk) begin
        if (rst)
          count <= 32'd0;
        else if (count_write)
          count <= decode_data;
        else
          count <= count - 32'd1;
      end

      // Clock the configuration only when this engine is written
      wire gated_clk;

      clock_gate engine_clock_gate (
        .clk       (clk),
        .enable    (engine_write),
        .rst       (rst),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
      );

      always @(posedge gated_clk) begin
        if (rst) begin
          random_sets <= 1'b0;
          store_ratio <= 8'd0;
          repeat_ratio <= 8'd0;
          target_slice <= 4'd0;
          set_base <= 11'd0;
          set_mask <= 11'd0;
          tag_base <= 29'd0;
          tag_mask <= 29'd0;
          seed <= 32'd0;
        end else begin
          if (select_offset[OFFSET_CTRL]) begin
            random_sets <= decode_data[1];
            store_ratio <= decode_data[15:8];
            repeat_ratio <= decode_data[23:16];
          end
          if (select_offset[OFFSET_TARGET])
            target_slice <= decode_data[3:0];
          if (select_offset[OFFSET_SET]) begin
            set_base <= decode_data[10:0];
            set_mask <= decode_data[26:16];
          end
          if (select_offset[OFFSET_TAG_BASE])
            tag_base <= decode_data[28:0];
          if (select_offset[OFFSET_TAG_MASK])
            tag_mask <= decode_data[28:0];
          if (select_offset[OFFSET_SEED])
            seed <= decode_data;
        end
      end

      // Drive the engine
      assign engine_run[e] = run;
      assign engine_random_sets[e] = random_sets;
      assign engine_store_ratio[e*8 +: 8] = store_ratio;
      assign engine_repeat_ratio[e*8 +: 8] = repeat_ratio;
      assign engine_target_slice[e*4 +: 4] = target_slice;
      assign engine_set_base[e*11 +: 11] = set_base;
      assign engine_set_mask[e*11 +: 11] = set_mask;
      assign engine_tag_base[e*29 +: 29] = tag_base;
      assign engine_tag_mask[e*29 +: 29] = tag_mask;
      assign engine_seed_load[e] = seed_load;
      assign engine_seed[e*32 +: 32] = (seed == 32'd0) ? 32'd1 : seed;

      // Select this engine's read word
      wire [31:0] control_word = {8'd0, repeat_ratio, store_ratio, 6'd0, random_sets, run};
      wire [31:0] set_word = {5'd0, set_mask, 5'd0, set_base};

      assign engine_read[e*32 +: 32] = {32{select_engine[e]}} & (
          ({32{select_offset[OFFSET_CTRL]}} & control_word)
        | ({32{select_offset[OFFSET_TARGET]}} & {28'd0, target_slice})
        | ({32{select_offset[OFFSET_SET]}} & set_word)
        | ({32{select_offset[OFFSET_TAG_BASE]}} & {3'd0, tag_base})
        | ({32{select_offset[OFFSET_TAG_MASK]}} & {3'd0, tag_mask})
        | ({32{select_offset[OFFSET_SEED]}} & seed)
        | ({32{select_offset[OFFSET_COUNT]}} & count)
        | ({32{select_offset[OFFSET_ISSUED]}} & issued));
    end
  endgenerate

  // Merge the engine read words
  reg [31:0] engine_word;
  integer i;

  always @(*) begin
    engine_word = 32'd0;
    for (i = 0; i < NUM_ENGINES; i = i + 1)
      engine_word = engine_word | engine_read[i*32 +: 32];
  end

  // Select the core register read word
  wire pipeline_empty = arbiter_idle & model_pipeline_empty & port_empty;
  wire [31:0] info_word = {16'd0, VERSION, ENGINE_COUNT};
  wire [31:0] status_word = {27'd0, pipeline_empty, solver_busy, hash_ok, model_state};
  wire [31:0] model_word = {25'd0, window, slice};

  wire [31:0] mask_word =
      ({32{select_mask[0]}} & masks[31:0])
    | ({32{select_mask[1]}} & {24'd0, masks[39:32]})
    | ({32{select_mask[2]}} & masks[71:40])
    | ({32{select_mask[3]}} & {24'd0, masks[79:72]})
    | ({32{select_mask[4]}} & masks[111:80])
    | ({32{select_mask[5]}} & {24'd0, masks[119:112]})
    | ({32{select_mask[6]}} & masks[151:120])
    | ({32{select_mask[7]}} & {24'd0, masks[159:152]});

  wire [31:0] correction_word =
      ({32{select_correction[0]}} & {3'd0, corrections[28:0]})
    | ({32{select_correction[1]}} & {3'd0, corrections[57:29]})
    | ({32{select_correction[2]}} & {3'd0, corrections[86:58]})
    | ({32{select_correction[3]}} & {3'd0, corrections[115:87]});

  wire [31:0] counter_word =
      ({32{select_counter[0]}} & fill_count)
    | ({32{select_counter[1]}} & hit_count)
    | ({32{select_counter[2]}} & writeback_count)
    | ({32{select_counter[3]}} & other_count)
    | ({32{select_counter[4]}} & snapshot_count)
    | ({32{select_counter[5]}} & mismatch_count)
    | ({32{select_counter[6]}} & timeout_count)
    | ({32{select_counter[7]}} & {23'd0, log_count})
    | ({32{select_counter[8]}} & log_overflow)
    | ({32{select_counter[9]}} & request_count);

  wire [31:0] read_word =
      ({32{select_info}} & info_word)
    | ({32{select_status}} & status_word)
    | ({32{select_model}} & model_word)
    | ({32{select_age}} & {16'd0, age})
    | ({32{select_outstanding}} & {23'd0, outstanding})
    | mask_word
    | correction_word
    | counter_word
    | engine_word;

  // Start a log read, which waits in the log while an entry is written
  wire log_read = decode_valid & !decode_write & select_log;
  reg log_waiting;
  reg log_high_selected;

  always @(posedge clk) begin
    if (rst)
      log_waiting <= 1'b0;
    else if (log_read)
      log_waiting <= 1'b1;
    else if (log_read_done)
      log_waiting <= 1'b0;
  end

  always @(posedge clk) begin
    if (log_read)
      log_high_selected <= log_high_word;
  end

  assign log_read_start = log_read;
  assign log_read_index = log_index;

  // Register the reply
  reg reply_pulse;
  reg [1:0] status;
  reg [31:0] reply_word;
  wire reply_now = decode_valid & !log_read;
  wire log_reply = log_waiting & log_read_done;

  always @(posedge clk) begin
    if (rst)
      reply_pulse <= 1'b0;
    else
      reply_pulse <= reply_now | log_reply;
  end

  // Clock the reply word only when a reply is formed
  wire reply_clk;

  clock_gate reply_clock_gate (
    .clk       (clk),
    .enable    (log_reply | reply_now),
    .rst       (1'b0),
    .scan_en   (scan_en),
    .gated_clk (reply_clk)
  );

  always @(posedge reply_clk) begin
    if (log_reply) begin
      status <= STATUS_DONE;
      reply_word <= log_high_selected ? log_read_data[63:32] : log_read_data[31:0];
    end else begin
      if (!decode_exists)
        status <= STATUS_NO_REGISTER;
      else if (refused)
        status <= STATUS_REFUSED;
      else
        status <= STATUS_DONE;
      reply_word <= decode_write ? 32'd0 : read_word;
    end
  end

  assign reply_valid = reply_pulse;
  assign reply_status = status;
  assign reply_data = reply_word;

endmodule
