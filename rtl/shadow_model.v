// Shadow model of one slice

module shadow_model (
  input          clk,
  input          rst,
  input          scan_en,
  input          access_valid,
  input  [39:0]  access_line,
  input          access_store,
  input  [3:0]   access_engine,
  input  [7:0]   access_id,
  input  [3:0]   model_slice,
  input  [2:0]   model_window,
  input  [159:0] hash_masks,
  input          sweep_start,
  input          arm,
  output [1:0]   model_state,
  output         sweep_active,
  output         pipeline_empty,
  output         prediction_valid,
  output [7:0]   prediction_id,
  output [63:0]  prediction_entry,
  output         push_valid,
  output [63:0]  push_data
);

  localparam [1:0] STATE_SWEEP = 2'd0;
  localparam [1:0] STATE_WAIT = 2'd1;
  localparam [1:0] STATE_ARMED = 2'd2;

  // Way entry fields
  localparam VALID_BIT = 29;
  localparam DIRTY_BIT = 30;

  // Sweep and arm
  reg  [1:0] state;
  reg  [7:0] sweep_address;
  wire       sweeping = (state == STATE_SWEEP);

  always @(posedge clk) begin
    if (rst || sweep_start) begin
      state <= STATE_SWEEP;
      sweep_address <= 8'd0;
    end else if (sweeping) begin
      sweep_address <= sweep_address + 8'd1;
      if (sweep_address == 8'd255)
        state <= STATE_WAIT;
    end else if (arm && state == STATE_WAIT) begin
      state <= STATE_ARMED;
    end
  end

  assign model_state = state;
  assign sweep_active = sweeping;

  // A1: request fields from the arbiter registers
  wire [7:0]  access_set = access_line[7:0];
  wire [3:0]  access_slice;

  slice_hash hash (
    .line       (access_line),
    .hash_masks (hash_masks),
    .slice      (access_slice)
  );

  wire access_tracked = (access_slice == model_slice) && (access_line[10:8] == model_window);

  // A1: flag a read of the set that the access in A3 will write
  reg        a3_valid;
  reg        a3_tracked;
  reg [39:0] a3_line;
  wire       access_same = a3_valid && a3_tracked && (access_set == a3_line[7:0]);

  // A2 request registers
  reg        a2_valid;
  reg        a2_tracked;
  wire [3:0] a2_same;
  reg [39:0] a2_line;
  reg        a2_store;
  reg [3:0]  a2_engine;
  reg [7:0]  a2_id;

  always @(posedge clk) begin
    if (rst)
      a2_valid <= 1'b0;
    else
      a2_valid <= access_valid;
  end

  // Clock the A2 request only on an access
  wire a2_request_clock;

  clock_gate a2_request_gate (
    .clk       (clk),
    .enable    (access_valid),
    .rst       (1'b0),
    .scan_en   (scan_en),
    .gated_clk (a2_request_clock)
  );

  always @(posedge a2_request_clock) begin
    a2_tracked <= access_tracked;
    a2_line <= access_line;
    a2_store <= access_store;
    a2_engine <= access_engine;
    a2_id <= access_id;
  end

  // A2: one copy of the same-set flag for each tag macro's quarter of the word,
  // so that each copy drives about 140 selects rather than one driving 560
  genvar c;
  generate
    for (c = 0; c < 4; c = c + 1) begin : gen_same
      flag_copy same_copy (
        .clk  (clk),
        .load (access_valid),
        .d    (access_same),
        .q    (a2_same[c])
      );
    end
  endgenerate

  // A4 registers that the tag and PLRU writes use
  reg         a4_valid;
  reg  [3:0]  a4_tag_write;
  reg         a4_plru_write;
  reg  [7:0]  a4_set;
  reg  [14:0] a4_plru;
  reg  [511:0] a4_word;
  wire        a4_write = |a4_tag_write;

  // Share the tag ports between read, write and sweep.
  // A1 and A4 never meet because the arbiter issues only in even cycles.
  wire [7:0]   tag_address = sweeping ? sweep_address : (a4_write ? a4_set : access_set);
  wire [511:0] tag_write_word = a4_word & {512{~sweeping}};
  wire [3:0]   tag_enable = {4{sweeping | access_valid}} | a4_tag_write;
  wire [3:0]   tag_write_enable = {4{sweeping}} | a4_tag_write;
  wire [511:0] tag_read_word;

  sram_256x128 tag0 (
    .clk          (clk),
    .enable       (tag_enable[0]),
    .write_enable (tag_write_enable[0]),
    .address      (tag_address),
    .write_data   (tag_write_word[127:0]),
    .read_data    (tag_read_word[127:0])
  );

  sram_256x128 tag1 (
    .clk          (clk),
    .enable       (tag_enable[1]),
    .write_enable (tag_write_enable[1]),
    .address      (tag_address),
    .write_data   (tag_write_word[255:128]),
    .read_data    (tag_read_word[255:128])
  );

  sram_256x128 tag2 (
    .clk          (clk),
    .enable       (tag_enable[2]),
    .write_enable (tag_write_enable[2]),
    .address      (tag_address),
    .write_data   (tag_write_word[383:256]),
    .read_data    (tag_read_word[383:256])
  );

  sram_256x128 tag3 (
    .clk          (clk),
    .enable       (tag_enable[3]),
    .write_enable (tag_write_enable[3]),
    .address      (tag_address),
    .write_data   (tag_write_word[511:384]),
    .read_data    (tag_read_word[511:384])
  );

  // Place the PLRU field of a set in its 16-bit quarter of the word
  wire        plru_sweep_write = sweeping && (sweep_address[7:6] == 2'd0);
  wire [63:0] plru_field_mask;

  // Bit 15 of each quarter is spare and never read
  /* verilator lint_off UNUSEDSIGNAL */
  wire [63:0] plru_read_word;
  /* verilator lint_on UNUSEDSIGNAL */

  genvar q;
  generate
    for (q = 0; q < 4; q = q + 1) begin : gen_plru_mask
      assign plru_field_mask[q*16 +: 16] = {1'b0, {15{a4_set[1:0] == q}}};
    end
  endgenerate

  rf_64x64_2p plru (
    .clk           (clk),
    .read_enable   (access_valid),
    .read_address  (access_set[7:2]),
    .read_data     (plru_read_word),
    .write_enable  (plru_sweep_write | a4_plru_write),
    .write_address (sweeping ? sweep_address[5:0] : a4_set[7:2]),
    .write_data    ({4{1'b0, a4_plru}} & {64{~sweeping}}),
    .write_mask    (plru_field_mask | {64{sweeping}})
  );

  // A2: compare the read ways and the previous access's new word in parallel
  wire [28:0]  a2_tag = a2_line[39:11];
  wire [15:0]  hit_read;
  wire [15:0]  hit_bypass;

  genvar w;
  generate
    for (w = 0; w < 16; w = w + 1) begin : gen_compare
      assign hit_read[w] = tag_read_word[w*32 + VALID_BIT] && (tag_read_word[w*32 +: 29] == a2_tag);
      assign hit_bypass[w] = a4_word[w*32 + VALID_BIT] && (a4_word[w*32 +: 29] == a2_tag);
    end
  endgenerate

  // A2: select the PLRU field of the set
  reg [14:0] plru_read_field;

  always @(*) begin
    case (a2_line[1:0])
      2'd0: plru_read_field = plru_read_word[14:0];
      2'd1: plru_read_field = plru_read_word[30:16];
      2'd2: plru_read_field = plru_read_word[46:32];
      default: plru_read_field = plru_read_word[62:48];
    endcase
  end

  // A2: merge the read data with the previous access's new word
  wire [511:0] merged_word;
  wire [14:0]  merged_plru = a2_same[0] ? a4_plru : plru_read_field;
  wire [15:0]  a2_hit;

  generate
    for (w = 0; w < 4; w = w + 1) begin : gen_merge
      assign merged_word[w*128 +: 128] = a2_same[w] ? a4_word[w*128 +: 128] : tag_read_word[w*128 +: 128];
      assign a2_hit[w*4 +: 4] = a2_same[w] ? hit_bypass[w*4 +: 4] : hit_read[w*4 +: 4];
    end
  endgenerate
  wire [15:0]  merged_valid;

  generate
    for (w = 0; w < 16; w = w + 1) begin : gen_merged_valid
      assign merged_valid[w] = merged_word[w*32 + VALID_BIT];
    end
  endgenerate

  // A2: find the lowest invalid way
  reg [15:0] invalid_onehot;
  reg [3:0]  invalid_way;
  reg        invalid_found;
  integer    i;

  always @(*) begin
    invalid_onehot = 16'd0;
    invalid_way = 4'd0;
    invalid_found = 1'b0;
    for (i = 0; i < 16; i = i + 1) begin
      if (!merged_valid[i] && !invalid_found) begin
        invalid_onehot[i] = 1'b1;
        invalid_way = i[3:0];
        invalid_found = 1'b1;
      end
    end
  end

  // A2: take the PLRU victim, so that A3 starts from registered choices
  wire [3:0] victim_way;

  // Each tree instance uses one of its two outputs
  /* verilator lint_off UNUSEDSIGNAL */
  wire [14:0] victim_tree_state;
  wire [3:0]  update_tree_victim;
  /* verilator lint_on UNUSEDSIGNAL */

  plru_tree victim_tree (
    .state      (merged_plru),
    .access_way (4'd0),
    .victim_way (victim_way),
    .next_state (victim_tree_state)
  );

  wire [20:0] a2_crc;

  tag_crc tag_check (
    .tag (a2_tag),
    .crc (a2_crc)
  );

  // A3 request registers
  reg        a3_store;
  reg [3:0]  a3_engine;
  reg [7:0]  a3_id;
  reg [15:0] a3_hit;
  reg [14:0] a3_plru;
  reg [20:0] a3_crc;
  reg        a3_all_valid;
  reg [15:0] a3_invalid_onehot;
  reg [3:0]  a3_invalid_way;
  reg [15:0] a3_victim_onehot;
  reg [3:0]  a3_victim_way;

  always @(posedge clk) begin
    if (rst)
      a3_valid <= 1'b0;
    else
      a3_valid <= a2_valid;
  end

  // Clock the A3 request only when A2 holds an access
  wire a3_request_clock;

  clock_gate a3_request_gate (
    .clk       (clk),
    .enable    (a2_valid),
    .rst       (1'b0),
    .scan_en   (scan_en),
    .gated_clk (a3_request_clock)
  );

  always @(posedge a3_request_clock) begin
    a3_tracked <= a2_tracked;
    a3_line <= a2_line;
    a3_store <= a2_store;
    a3_engine <= a2_engine;
    a3_id <= a2_id;
    a3_hit <= a2_hit;
    a3_plru <= merged_plru;
    a3_crc <= a2_crc;
    a3_all_valid <= &merged_valid;
    a3_invalid_onehot <= invalid_onehot;
    a3_invalid_way <= invalid_way;
    a3_victim_onehot <= 16'd1 << victim_way;
    a3_victim_way <= victim_way;
  end

  // Register the merged ways only for a tracked access
  wire         a3_word_clock;
  reg  [511:0] a3_word;

  clock_gate a3_word_gate (
    .clk       (clk),
    .enable    (a2_valid & a2_tracked),
    .rst       (rst),
    .scan_en   (scan_en),
    .gated_clk (a3_word_clock)
  );

  always @(posedge a3_word_clock) begin
    a3_word <= merged_word;
  end

  // A3: encode the hit way
  wire       hit_any = |a3_hit;
  reg  [3:0] hit_way;
  integer    j;

  always @(*) begin
    hit_way = 4'd0;
    for (j = 0; j < 16; j = j + 1) begin
      if (a3_hit[j])
        hit_way = hit_way | j[3:0];
    end
  end

  // A3: choose the hit way, else the lowest invalid way, else the PLRU victim
  wire [15:0] access_onehot = hit_any ? a3_hit : (a3_all_valid ? a3_victim_onehot : a3_invalid_onehot);
  wire [3:0]  access_way = hit_any ? hit_way : (a3_all_valid ? a3_victim_way : a3_invalid_way);
  wire [14:0] next_plru;

  plru_tree update_tree (
    .state      (a3_plru),
    .access_way (access_way),
    .victim_way (update_tree_victim),
    .next_state (next_plru)
  );

  // A3: the victim's state decides the writeback
  reg [31:0] victim_entry;
  integer    k;

  always @(*) begin
    victim_entry = 32'd0;
    for (k = 0; k < 16; k = k + 1)
      victim_entry = victim_entry | (a3_word[k*32 +: 32] & {32{a3_victim_onehot[k]}});
  end

  wire        writeback = a3_tracked && !hit_any && a3_all_valid && victim_entry[DIRTY_BIT];
  wire [28:0] victim_tag = victim_entry[28:0] & {29{writeback}};

  // A3: rewrite the accessed way
  wire [28:0]  a3_tag = a3_line[39:11];
  wire [511:0] new_word;

  generate
    for (w = 0; w < 16; w = w + 1) begin : gen_update
      assign new_word[w*32 +: 32] = access_onehot[w]
                                    ? {1'b0, a3_store | (hit_any & a3_word[w*32 + DIRTY_BIT]), 1'b1, a3_tag}
                                    : a3_word[w*32 +: 32];
    end
  endgenerate

  // A3: prediction, written to the first queue copy now
  assign prediction_valid = a3_valid;
  assign prediction_id = a3_id;
  assign prediction_entry = {a3_crc, victim_tag, a3_line[10:0], writeback, a3_tracked & hit_any, a3_tracked};

  // A4 registers
  reg [39:0] a4_line;
  reg        a4_store;
  reg [3:0]  a4_engine;
  reg [7:0]  a4_id;

  always @(posedge clk) begin
    if (rst) begin
      a4_valid <= 1'b0;
      a4_tag_write <= 4'd0;
      a4_plru_write <= 1'b0;
    end else begin
      a4_valid <= a3_valid;
      a4_tag_write[0] <= a3_valid && a3_tracked && (|access_onehot[3:0]);
      a4_tag_write[1] <= a3_valid && a3_tracked && (|access_onehot[7:4]);
      a4_tag_write[2] <= a3_valid && a3_tracked && (|access_onehot[11:8]);
      a4_tag_write[3] <= a3_valid && a3_tracked && (|access_onehot[15:12]);
      a4_plru_write <= a3_valid && a3_tracked;
    end
  end

  // Clock the A4 request only when A3 holds an access
  wire a4_request_clock;

  clock_gate a4_request_gate (
    .clk       (clk),
    .enable    (a3_valid),
    .rst       (1'b0),
    .scan_en   (scan_en),
    .gated_clk (a4_request_clock)
  );

  always @(posedge a4_request_clock) begin
    a4_line <= a3_line;
    a4_store <= a3_store;
    a4_engine <= a3_engine;
    a4_id <= a3_id;
    a4_set <= a3_line[7:0];
    a4_plru <= next_plru;
  end

  // Register the new ways only for a tracked access
  wire a4_word_clock;

  clock_gate a4_word_gate (
    .clk       (clk),
    .enable    (a3_valid & a3_tracked),
    .rst       (rst),
    .scan_en   (scan_en),
    .gated_clk (a4_word_clock)
  );

  always @(posedge a4_word_clock) begin
    a4_word <= new_word;
  end

  // A4: request to the north port queue
  assign push_valid = a4_valid;
  assign push_data = {11'd0, a4_id, a4_engine, a4_store, a4_line};

  assign pipeline_empty = !(access_valid || a2_valid || a3_valid || a4_valid);

endmodule
