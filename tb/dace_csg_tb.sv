// Dace-CSG testbench
module dace_csg_tb;

  import csg_reference_pkg::*;
  import csg_cluster_pkg::*;

  // Register addresses
  localparam bit [15:0] REG_INFO = 16'h0000;
  localparam bit [15:0] REG_CONTROL = 16'h0004;
  localparam bit [15:0] REG_STATUS = 16'h0008;
  localparam bit [15:0] REG_MODEL_SELECT = 16'h000C;
  localparam bit [15:0] REG_AGE_LIMIT = 16'h0010;
  localparam bit [15:0] REG_ID_CLEAR = 16'h0014;
  localparam bit [15:0] REG_OUTSTANDING = 16'h0018;
  localparam bit [15:0] REG_HASH_MASK = 16'h0020;
  localparam bit [15:0] REG_CORRECTION = 16'h0040;
  localparam bit [15:0] REG_FILL_COUNT = 16'h0080;
  localparam bit [15:0] REG_HIT_COUNT = 16'h0084;
  localparam bit [15:0] REG_WRITEBACK_COUNT = 16'h0088;
  localparam bit [15:0] REG_OTHER_COUNT = 16'h008C;
  localparam bit [15:0] REG_SNAPSHOT_COUNT = 16'h0090;
  localparam bit [15:0] REG_MISMATCH_COUNT = 16'h0094;
  localparam bit [15:0] REG_TIMEOUT_COUNT = 16'h0098;
  localparam bit [15:0] REG_LOG_COUNT = 16'h009C;
  localparam bit [15:0] REG_LOG_OVERFLOW = 16'h00A0;
  localparam bit [15:0] REG_REQUEST_COUNT = 16'h00A4;
  localparam bit [15:0] REG_ENGINE = 16'h0100;
  localparam bit [15:0] REG_LOG = 16'h0800;

  // Engine register offsets
  localparam bit [15:0] ENG_CTRL = 16'h00;
  localparam bit [15:0] ENG_TARGET = 16'h04;
  localparam bit [15:0] ENG_SET = 16'h08;
  localparam bit [15:0] ENG_TAG_BASE = 16'h0C;
  localparam bit [15:0] ENG_TAG_MASK = 16'h10;
  localparam bit [15:0] ENG_SEED = 16'h14;
  localparam bit [15:0] ENG_COUNT = 16'h18;
  localparam bit [15:0] ENG_ISSUED = 16'h1C;

  // Ring status codes
  localparam bit [7:0] STATUS_DONE = 8'd0;
  localparam bit [7:0] STATUS_NO_REGISTER = 8'd1;
  localparam bit [7:0] STATUS_REFUSED = 8'd2;
  localparam bit [7:0] STATUS_ABORTED = 8'd3;

  // Injected cluster faults
  localparam int FAULT_FLIP_KIND = 1;
  localparam int FAULT_SET_BIT = 2;
  localparam int FAULT_TAG_LOW = 3;
  localparam int FAULT_TAG_HIGH = 4;
  localparam int FAULT_WRITEBACK_TAG = 5;
  localparam int FAULT_WRITEBACK_SET = 6;
  localparam int FAULT_WRITEBACK_EXTRA = 7;
  localparam int FAULT_BIT3_SET = 8;
  localparam int FAULT_BIT3_CLEAR = 9;
  localparam int FAULT_UNTRACKED_WRITEBACK_SET = 10;
  localparam int FAULT_UNTRACKED_BIT3 = 11;
  localparam int FAULT_DUPLICATE_COMPLETION = 12;
  localparam int FAULT_DUPLICATE_WRITEBACK = 13;
  localparam int FAULT_HOLD = 14;
  localparam int FAULT_SPLIT_UNTRACKED = 15;
  localparam int FAULT_KINDS = 16;

  localparam int SLOTS = 8192;
  localparam real RESET_NS = 40.0;

  typedef bit [7:0] byte_queue_t [$];

  typedef struct packed {
    bit         snapshot_live;
    bit [1:0]   snapshot_field;
    bit         snapshot_error;
    bit [127:0] data;
  } west_item_t;

  typedef struct packed {
    longint     accept;
    bit [127:0] data;
    bit [3:0]   verdict;
    bit         optional;
  } east_item_t;

  typedef struct packed {
    bit [15:0][7:0] bytes;
    int             length;
    longint         first_edge;
    longint         last_edge;
  } ring_frame_t;

  typedef struct packed {
    bit        run;
    bit        random_sets;
    bit [7:0]  store_ratio;
    bit [7:0]  repeat_ratio;
    bit [3:0]  target;
    bit [10:0] set_base;
    bit [10:0] set_mask;
    bit [28:0] tag_base;
    bit [28:0] tag_mask;
    bit [31:0] seed;
    bit [31:0] count;
  } engine_config_t;

  // Ports
  logic clk_core;
  logic clk_ring;
  logic rst_core_n;
  logic rst_ring_n;
  logic obs_valid;
  logic [127:0] obs_data;
  wire ann_valid;
  wire [127:0] ann_data;
  wire [3:0] ann_verdict;
  wire req_valid;
  wire [63:0] req_data;
  logic req_ready;
  logic ring_in_valid;
  logic [7:0] ring_in_data;
  wire ring_out_valid;
  wire [7:0] ring_out_data;
  logic scan_en;
  logic [8:0] scan_in;
  wire [8:0] scan_out;

  // Copy the stimulus to the input ports from a module process
  // The steps run as class methods, and a Verilator model of a netlist does not always evaluate the
  // input logic again after a write made there. A flop whose D input is a shared net then samples a stale value.
  logic port_rst_core_n;
  logic port_rst_ring_n;
  logic port_obs_valid;
  logic [127:0] port_obs_data;
  logic port_req_ready;
  logic port_ring_in_valid;
  logic [7:0] port_ring_in_data;
  logic port_scan_en;
  logic [8:0] port_scan_in;

  always @(rst_core_n, rst_ring_n, obs_valid, obs_data, req_ready, ring_in_valid, ring_in_data, scan_en, scan_in) begin
    port_rst_core_n <= rst_core_n;
    port_rst_ring_n <= rst_ring_n;
    port_obs_valid <= obs_valid;
    port_obs_data <= obs_data;
    port_req_ready <= req_ready;
    port_ring_in_valid <= ring_in_valid;
    port_ring_in_data <= ring_in_data;
    port_scan_en <= scan_en;
    port_scan_in <= scan_in;
  end

  dace_csg dut (
    .clk_core(clk_core),
    .clk_ring(clk_ring),
    .rst_core_n(port_rst_core_n),
    .rst_ring_n(port_rst_ring_n),
    .obs_valid(port_obs_valid),
    .obs_data(port_obs_data),
    .ann_valid(ann_valid),
    .ann_data(ann_data),
    .ann_verdict(ann_verdict),
    .req_valid(req_valid),
    .req_data(req_data),
    .req_ready(port_req_ready),
    .ring_in_valid(port_ring_in_valid),
    .ring_in_data(port_ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(port_scan_en),
    .scan_in(port_scan_in),
    .scan_out(scan_out)
  );

  // Run state
  string test_name = "workload";
  real core_period = 1.111;
  real core_edge_time = 0.0;
  real ring_edge_time = 0.0;
  longint core_cycle = 0;
  longint ring_cycle = 0;
  int error_count = 0;
  csg_reference reference;
  csg_cluster cluster;
  int num_engines = 0;

  // Core reset tracking, in clk_core edges
  longint core_fall_edge = 0;
  longint core_accept_edge = 4;
  bit core_in_reset = 1'b1;
  bit core_junk = 1'b0;
  bit core_rise_soon = 1'b0;
  bit core_checks_on = 1'b0;
  bit first_record_after_reset = 1'b0;
  bit [127:0] first_record_data = '0;

  // Ring reset tracking, in clk_ring edges
  longint ring_fall_edge = 0;
  bit ring_quiet = 1'b1;
  bit ring_checks_on = 1'b0;

  // Model and engine state as the bench knows it
  bit issue_allowed = 1'b0;
  bit hash_ok_expected = 1'b1;
  bit [3:0][28:0] correction = '0;
  bit corrections_known = 1'b0;
  engine_config_t engine_config [16];
  bit engine_known [16];
  longint engine_sent [16];
  longint engine_sent_window [16];
  bit [39:0] engine_last_line [16];
  bit engine_has_line [16];
  int repeats_across_programming = 0;

  // Request streams by engine, and engines whose next request must not repeat
  bit record_streams = 1'b0;
  bit [40:0] engine_stream [16][$];
  bit engine_fresh [16];
  bit engine_target_moving [16];
  bit [3:0] engine_old_target [16];
  int sequence_errors [16];
  int target_errors [16];

  // North port
  int ready_percent = 100;
  bit ready_stall = 1'b0;
  bit north_waiting = 1'b0;
  bit [63:0] north_waiting_data = '0;
  longint north_count = 0;
  longint north_window_start = 0;
  longint north_window_end = 0;
  longint north_window_count = 0;

  // Cluster behaviour
  int latency_min = 4;
  int latency_max = 40;
  int pair_percent = 10;
  int writeback_first_percent = 50;
  int snapshot_after_fill_percent = 0;
  int snapshot_per_mille = 0;
  int other_per_mille = 0;
  bit faults_allowed = 1'b0;
  int fault_queue [$];
  int fault_applied [FAULT_KINDS];
  bit [31:0] cluster_fill_sent = '0;
  bit [31:0] cluster_hit_sent = '0;
  bit [31:0] cluster_writeback_sent = '0;
  west_item_t west_slot [SLOTS][$];
  west_item_t west_ready [$];
  int west_scheduled = 0;
  west_item_t held_records [256][$];
  int held_count = 0;
  int split_id = -1;
  longint west_busy_window = 0;
  bit west_count_window = 1'b0;

  // East port
  east_item_t east_expect [$];
  int west_east_max = 0;
  longint east_count = 0;

  // Same-set coverage
  prediction_t last_prediction;
  bit last_prediction_valid = 1'b0;
  int same_set_fill_fill = 0;
  int same_set_store_hit_next = 0;
  int same_set_store_hit_evicted = 0;
  int fill_race_hits = 0;
  bit store_hit_line [bit [36:0]];

  // Ring monitor
  ring_frame_t ring_received [$];
  ring_frame_t ring_current;
  bit ring_in_frame = 1'b0;
  longint ring_last_byte_edge = 0;

  // Report an error and stop after many
  function automatic void fail(string message);
    error_count++;
    $display("ERROR at %0.3f ns, core cycle %0d: %s", $realtime, core_cycle, message);
    if (error_count >= 25) begin
      $display("BENCH FAIL: %0d errors", error_count);
      $finish;
    end
  endfunction

  function automatic bit [31:0] random_word();
    return $urandom;
  endfunction

  function automatic bit [75:0] random_unchecked();
    return {random_word(), random_word(), 12'(random_word())};
  endfunction

  function automatic bit chance(int percent);
    return $urandom_range(0, 99) < percent;
  endfunction

  // Core clock from the period that the run is given
  initial begin
    real half;
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 1.111;
    end
    half = core_period / 2.0;
    clk_core = 1'b0;
    #(0.25);
    forever begin
      #(half);
      clk_core = ~clk_core;
    end
  end

  // Ring clock at 10 ns with a random phase
  initial begin
    real phase;
    clk_ring = 1'b0;
    phase = 0.3 + real'($urandom_range(0, 9000)) / 1000.0;
    #(phase);
    forever begin
      #(5.0);
      clk_ring = 1'b1;
      #(5.0);
      clk_ring = 1'b0;
    end
  end

  always @(posedge clk_core) begin
    core_cycle++;
    core_edge_time = $realtime;
  end

  always @(posedge clk_ring) begin
    ring_cycle++;
    ring_edge_time = $realtime;
  end

  // East port

  function automatic void east_flush(longint fall_edge);
    east_item_t kept [$];
    foreach (east_expect[i]) begin
      if (east_expect[i].accept + 5 < fall_edge) begin
        kept.push_back(east_expect[i]);
      end else if (east_expect[i].accept + 5 == fall_edge) begin
        east_item_t item;
        item = east_expect[i];
        item.optional = 1'b1;
        kept.push_back(item);
      end
    end
    east_expect = kept;
  endfunction

  // Compare the east output with the expected records, five edges after acceptance
  function automatic void check_east(longint cycle);
    east_item_t head;
    bit have;
    have = east_expect.size() != 0;
    if (have) begin
      head = east_expect[0];
    end
    if (ann_valid) begin
      if (!have) begin
        fail($sformatf("ann_valid with no record accepted five cycles before (data %h verdict %h)", ann_data, ann_verdict));
        return;
      end
      if (cycle - head.accept != 5) begin
        fail($sformatf("record accepted at edge %0d reached the east port after %0d cycles, not 5", head.accept, cycle - head.accept));
      end
      if (int'(cycle - head.accept) > west_east_max) begin
        west_east_max = int'(cycle - head.accept);
      end
      if (ann_data !== head.data) begin
        fail($sformatf("ann_data %h differs from the accepted record %h", ann_data, head.data));
      end
      if (ann_verdict !== head.verdict) begin
        fail($sformatf("verdict %h for record %h (kind %0d, ID %0d, accepted at edge %0d), expected %h",
                       ann_verdict, head.data, head.data[2:0], head.data[11:4], head.accept, head.verdict));
      end
      void'(east_expect.pop_front());
      east_count++;
    end else if (have && cycle >= head.accept + 5) begin
      if (head.optional) begin
        void'(east_expect.pop_front());
      end else if (cycle == head.accept + 5) begin
        fail($sformatf("no east record five cycles after the record %h accepted at edge %0d", head.data, head.accept));
      end else if (cycle > head.accept + 20) begin
        void'(east_expect.pop_front());
      end
    end
  endfunction

  // West port

  function automatic void west_at(west_item_t item, longint accept_edge);
    west_slot[int'(accept_edge % SLOTS)].push_back(item);
    west_scheduled++;
  endfunction

  function automatic west_item_t plain_item(bit [127:0] data);
    west_item_t item;
    item = '0;
    item.data = data;
    return item;
  endfunction

  function automatic bit [127:0] completion_record(bit hit, bit bit3, bit [7:0] id, bit [39:0] line);
    return {random_unchecked(), line, id, bit3, hit ? KIND_HIT : KIND_FILL};
  endfunction

  function automatic bit [127:0] writeback_record(bit [7:0] id, bit [39:0] line);
    return {random_unchecked(), line, id, 1'(random_word()), KIND_WRITEBACK};
  endfunction

  function automatic west_item_t snapshot_item(bit error, bit [1:0] field);
    west_item_t item;
    item = '0;
    item.snapshot_live = 1'b1;
    item.snapshot_error = error;
    item.snapshot_field = field;
    item.data = {96'h0, 20'(random_word()), 8'h00, 1'(random_word()), KIND_SNAPSHOT};
    return item;
  endfunction

  // Line of another requester, in or out of the tracked window
  function automatic bit [39:0] other_line(bit tracked, bit [7:0] index);
    bit [39:0] line;
    for (int attempt = 0; attempt < 4000; attempt++) begin
      line = {random_word(), 8'(random_word())};
      if (tracked) begin
        line[10:0] = {reference.model_window, index};
      end
      if (reference.tracked_line(line) == tracked) begin
        return line;
      end
    end
    fail("bench could not find a line for another requester");
    return line;
  endfunction

  function automatic west_item_t other_item(bit [39:0] line);
    void'(cluster.access(line, 1'b0, slice_hash(line, reference.hash_mask)));
    return plain_item({random_unchecked(), line, 8'(random_word()), 1'(random_word()), KIND_OTHER});
  endfunction

  // Accept one record on the west port: judge it now, expect it east five edges later
  function automatic void send_record(west_item_t item, longint accept_edge);
    bit [127:0] data;
    bit [3:0] verdict;
    east_item_t expectation;
    data = item.data;
    if (item.snapshot_live) begin
      data[63:32] = cluster_fill_sent;
      data[95:64] = cluster_hit_sent;
      data[127:96] = cluster_writeback_sent;
      if (item.snapshot_error) begin
        case (item.snapshot_field)
          2'd0: data[63:32] = data[63:32] + 1;
          2'd1: data[95:64] = data[95:64] - 1;
          default: data[127:96] = data[127:96] + 32'h0001_0000;
        endcase
      end
    end
    obs_valid = 1'b1;
    obs_data = data;
    verdict = reference.judge(data);
    if (!faults_allowed && verdict >= VERDICT_HIT_MISMATCH) begin
      fail($sformatf("bench: the reference judges %h as %h in a phase without faults", data, verdict));
    end
    case (data[2:0])
      KIND_FILL: cluster_fill_sent++;
      KIND_HIT: cluster_hit_sent++;
      KIND_WRITEBACK: cluster_writeback_sent++;
      default: ;
    endcase
    expectation.accept = accept_edge;
    expectation.data = data;
    expectation.verdict = verdict;
    expectation.optional = 1'b0;
    east_expect.push_back(expectation);
    if (west_count_window) begin
      west_busy_window++;
    end
  endfunction

  // Drive the west port for the next edge
  function automatic void drive_west(longint cycle);
    longint accept_edge;
    west_item_t item;
    accept_edge = cycle + 1;
    obs_valid = 1'b0;
    obs_data = {random_word(), random_word(), random_word(), random_word()};
    if (core_junk && !rst_core_n && !core_rise_soon && accept_edge >= core_fall_edge + 2) begin
      obs_valid = 1'b1;
      return;
    end
    if (core_in_reset || accept_edge < core_accept_edge) begin
      return;
    end
    while (west_slot[int'(accept_edge % SLOTS)].size() != 0) begin
      west_ready.push_back(west_slot[int'(accept_edge % SLOTS)].pop_front());
      west_scheduled--;
    end
    if (first_record_after_reset && accept_edge == core_accept_edge) begin
      first_record_after_reset = 1'b0;
      send_record(plain_item(first_record_data), accept_edge);
      return;
    end
    if (snapshot_per_mille != 0 && $urandom_range(0, 999) < snapshot_per_mille) begin
      west_ready.push_back(snapshot_item(1'b0, 2'd0));
    end
    if (other_per_mille != 0 && $urandom_range(0, 999) < other_per_mille) begin
      west_ready.push_back(other_item(other_line(1'b0, 8'h00)));
    end
    if (west_ready.size() != 0) begin
      item = west_ready.pop_front();
      send_record(item, accept_edge);
      if (item.data[2:0] == KIND_FILL && !item.snapshot_live && chance(snapshot_after_fill_percent)) begin
        west_ready.push_front(snapshot_item(1'b0, 2'd0));
      end
    end
  endfunction

  // North port and the cluster

  // Tag before correction satisfies TAG_BASE and TAG_MASK for some correction set
  function automatic bit tag_fits(bit [39:0] line, engine_config_t config_value);
    bit [28:0] tag;
    bit [28:0] untouched;
    bit [39:0] line_before;
    for (int pick = 0; pick < 16; pick++) begin
      untouched = line[39:11];
      for (int s = 0; s < 4; s++) begin
        if (pick[s]) begin
          untouched = untouched ^ correction[s];
        end
      end
      line_before = {untouched, line[10:0]};
      tag = untouched;
      if ((tag & ~config_value.tag_mask) == (config_value.tag_base & ~config_value.tag_mask)
          && (slice_hash(line_before, reference.hash_mask) ^ config_value.target) == 4'(pick)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void check_request(bit [63:0] request);
    int id;
    int engine;
    bit [39:0] line;
    bit [10:0] previous_set;
    engine_config_t config_value;
    id = int'(request[52:45]);
    engine = int'(request[44:41]);
    line = request[39:0];
    if (request[63:53] != 0) begin
      fail($sformatf("request %h has nonzero bits 63 to 53", request));
    end
    if (reference.in_use[id]) begin
      fail($sformatf("request %h reuses ID %0d while it is in use", request, id));
    end
    if (!issue_allowed) begin
      fail($sformatf("request %h while the model is not armed or the hash has no solution", request));
    end
    if (engine >= num_engines) begin
      fail($sformatf("request %h from engine %0d of %0d", request, engine, num_engines));
      return;
    end
    if (!engine_known[engine]) begin
      fail($sformatf("request %h from engine %0d, which was never started", request, engine));
      return;
    end
    config_value = engine_config[engine];
    previous_set = engine_last_line[engine][10:0];

    // Accept the old target while ENG_TARGET is being written
    if (engine_target_moving[engine] && slice_hash(line, reference.hash_mask) == engine_old_target[engine]) begin
      config_value.target = engine_old_target[engine];
    end
    if (slice_hash(line, reference.hash_mask) != config_value.target) begin
      target_errors[engine]++;
      if (target_errors[engine] == 1) begin
        fail($sformatf("request %h hashes to slice %0d, engine %0d targets %0d", request,
                       slice_hash(line, reference.hash_mask), engine, config_value.target));
      end
    end
    if (config_value.store_ratio == 0 && request[40]) begin
      fail($sformatf("request %h is a store with STORE_RATIO 0", request));
    end
    if (config_value.count != 0 && engine_sent[engine] >= longint'(config_value.count)) begin
      fail($sformatf("engine %0d sends more than its ENG_COUNT of %0d", engine, config_value.count));
    end

    // Check that the first request after a stop is not a repeat
    if (engine_fresh[engine]) begin
      engine_fresh[engine] = 1'b0;
      if (engine_has_line[engine] && line == engine_last_line[engine]) begin
        fail($sformatf("engine %0d repeated line %h in its first request after a stop", engine, line));
      end
    end

    // A repeat takes the previous line as it was, even one formed before the engine was programmed again
    if (engine_has_line[engine] && line == engine_last_line[engine]) begin
      if (engine_sent[engine] == 0) begin
        repeats_across_programming++;
      end
      return;
    end
    engine_has_line[engine] = 1'b1;
    engine_last_line[engine] = line;
    if ((line[10:0] & ~config_value.set_mask) != (config_value.set_base & ~config_value.set_mask)) begin
      fail($sformatf("request %h set %h outside SET_BASE %h and SET_MASK %h", request, line[10:0],
                     config_value.set_base, config_value.set_mask));
    end
    if (corrections_known && !tag_fits(line, config_value)) begin
      fail($sformatf("request %h tag %h is not TAG_BASE %h under TAG_MASK %h with corrections", request,
                     line[39:11], config_value.tag_base, config_value.tag_mask));
    end
    if (!config_value.random_sets && config_value.repeat_ratio == 0 && engine_sent[engine] != 0
        && ((config_value.set_mask + 11'd1) & config_value.set_mask) == 0) begin
      if ((line[10:0] & config_value.set_mask) != ((previous_set + 11'd1) & config_value.set_mask)) begin
        sequence_errors[engine]++;
        if (sequence_errors[engine] == 1) begin
          fail($sformatf("engine %0d in sequential mode went from set %h to %h", engine, previous_set, line[10:0]));
        end
      end
    end
  endfunction

  function automatic bit fault_fits(int fault, prediction_t entry, outcome_t outcome);
    case (fault)
      FAULT_FLIP_KIND, FAULT_TAG_HIGH: return entry.tracked;
      FAULT_SET_BIT, FAULT_TAG_LOW, FAULT_HOLD: return 1'b1;
      FAULT_WRITEBACK_TAG, FAULT_WRITEBACK_SET, FAULT_BIT3_CLEAR: return entry.tracked && outcome.writeback;
      FAULT_WRITEBACK_EXTRA, FAULT_BIT3_SET: return entry.tracked && !outcome.writeback;
      FAULT_UNTRACKED_WRITEBACK_SET, FAULT_UNTRACKED_BIT3: return !entry.tracked && outcome.writeback;
      FAULT_DUPLICATE_COMPLETION, FAULT_DUPLICATE_WRITEBACK: return outcome.writeback;
      FAULT_SPLIT_UNTRACKED: return !entry.tracked && outcome.writeback && reference.outstanding() >= 250;
      default: return 1'b0;
    endcase
  endfunction

  function automatic int pick_fault(prediction_t entry, outcome_t outcome);
    int fault;
    foreach (fault_queue[i]) begin
      if (fault_fits(fault_queue[i], entry, outcome)) begin
        fault = fault_queue[i];
        fault_queue.delete(i);
        fault_applied[fault]++;
        return fault;
      end
    end
    return 0;
  endfunction

  // Same-set coverage of consecutive model slots
  function automatic void note_same_set(prediction_t entry);
    if (entry.tracked && last_prediction_valid && last_prediction.tracked && last_prediction.set == entry.set) begin
      if (!last_prediction.hit && !entry.hit) begin
        same_set_fill_fill++;
      end
      if (last_prediction.hit && last_prediction.store) begin
        same_set_store_hit_next++;
        store_hit_line[{entry.set[7:0], last_prediction.line[39:11]}] = 1'b1;
      end
      if (last_prediction.line == entry.line && !last_prediction.hit && entry.hit) begin
        fill_race_hits++;
      end
    end
    if (entry.tracked && entry.writeback && store_hit_line.exists({entry.set[7:0], entry.victim_tag})) begin
      same_set_store_hit_evicted++;
      store_hit_line.delete({entry.set[7:0], entry.victim_tag});
    end
    last_prediction = entry;
    last_prediction_valid = 1'b1;
  endfunction

  // A request transfers at this edge: predict it, apply it in the cluster, schedule its records
  function automatic void handle_request(bit [63:0] request, longint accept_edge);
    prediction_t entry;
    outcome_t outcome;
    bit [39:0] line;
    bit [7:0] id;
    bit [127:0] completion;
    bit [127:0] writeback;
    int fault;
    longint due;
    longint due_writeback;
    int engine;
    int flip;
    check_request(request);
    line = request[39:0];
    id = request[52:45];
    engine = int'(request[44:41]);
    entry = reference.predict(request, accept_edge);
    note_same_set(entry);
    if (record_streams && engine < 16) begin
      engine_stream[engine].push_back({request[40], line});
    end
    outcome = cluster.access(line, request[40], slice_hash(line, reference.hash_mask));
    north_count++;
    if (engine < 16) begin
      engine_sent[engine]++;
      if (accept_edge >= north_window_start && accept_edge < north_window_end) begin
        engine_sent_window[engine]++;
      end
    end
    if (accept_edge >= north_window_start && accept_edge < north_window_end) begin
      north_window_count++;
    end
    completion = completion_record(outcome.hit, outcome.writeback, id, line);
    writeback = writeback_record(id, outcome.victim_line);
    fault = pick_fault(entry, outcome);
    due = accept_edge + $urandom_range(latency_min, latency_max);
    due_writeback = accept_edge + $urandom_range(latency_min, latency_max);
    if (chance(pair_percent)) begin
      due_writeback = due;
    end
    flip = $urandom_range(0, 10);
    case (fault)
      FAULT_FLIP_KIND: completion[0] = ~completion[0];
      FAULT_SET_BIT: completion[12 + flip] = ~completion[12 + flip];
      FAULT_TAG_LOW: completion[23 + flip % 8] = ~completion[23 + flip % 8];
      FAULT_TAG_HIGH: completion[51:44] = completion[51:44] ^ 8'($urandom_range(1, 255));
      FAULT_WRITEBACK_TAG: writeback[23 + 2 * flip] = ~writeback[23 + 2 * flip];
      FAULT_WRITEBACK_SET: writeback[12 + flip] = ~writeback[12 + flip];
      FAULT_UNTRACKED_WRITEBACK_SET: writeback[12 + flip] = ~writeback[12 + flip];
      FAULT_BIT3_CLEAR: completion[3] = 1'b0;
      default: ;
    endcase
    case (fault)
      FAULT_HOLD: begin
        held_records[id].push_back(plain_item(completion));
        if (outcome.writeback) begin
          held_records[id].push_back(plain_item(writeback));
        end
        held_count++;
      end
      FAULT_WRITEBACK_EXTRA: begin
        west_at(plain_item(writeback_record(id, {29'(random_word()), line[10:0]})), due);
        west_at(plain_item(completion), due + 2);
      end
      FAULT_BIT3_SET: begin
        completion[3] = 1'b1;
        west_at(plain_item(completion), due);
        west_at(plain_item(writeback_record(id, {29'(random_word()), line[10:0]})), due + 3);
      end
      FAULT_BIT3_CLEAR: begin
        west_at(plain_item(completion), due);
      end
      FAULT_UNTRACKED_BIT3: begin
        completion[3] = 1'b0;
        west_at(plain_item(writeback), due);
        west_at(plain_item(completion), due + 1);
      end
      FAULT_DUPLICATE_COMPLETION: begin
        west_at(plain_item(completion), due);
        west_at(plain_item(completion_record(outcome.hit, 1'b1, id, line)), due + 1);
        west_at(plain_item(writeback), due + 4);
      end
      FAULT_DUPLICATE_WRITEBACK: begin
        west_at(plain_item(writeback), due);
        west_at(plain_item(writeback_record(id, outcome.victim_line)), due + 1);
        west_at(plain_item(completion), due + 5);
      end
      FAULT_SPLIT_UNTRACKED: begin
        split_id = int'(id);
        west_at(plain_item(completion), accept_edge + 300);
        west_at(plain_item(writeback), accept_edge + 700);
      end
      default: begin
        if (outcome.writeback && chance(writeback_first_percent) && due_writeback > due) begin
          west_at(plain_item(writeback), due);
          west_at(plain_item(completion), due_writeback);
        end else begin
          west_at(plain_item(completion), due);
          if (outcome.writeback) begin
            west_at(plain_item(writeback), due_writeback);
          end
        end
      end
    endcase
  endfunction

  // Watch the north port and play the cluster's req_ready for the next edge
  function automatic void drive_north(longint cycle);
    bit ready;
    if (core_checks_on && north_waiting && cycle > core_fall_edge) begin
      if (!req_valid) begin
        fail($sformatf("req_valid fell before the request %h transferred", north_waiting_data));
      end else if (req_data !== north_waiting_data) begin
        fail($sformatf("req_data changed from %h to %h before the transfer", north_waiting_data, req_data));
      end
    end
    north_waiting = 1'b0;
    if (core_checks_on && req_valid && !issue_allowed && cycle > core_fall_edge) begin
      fail($sformatf("req_valid with request %h while the model may not issue", req_data));
    end
    ready = !core_in_reset && rst_core_n && !ready_stall && chance(ready_percent);
    req_ready = ready;
    if (!core_checks_on || !req_valid || cycle <= core_fall_edge) begin
      return;
    end
    if (ready) begin
      handle_request(req_data, cycle + 1);
    end else begin
      north_waiting = 1'b1;
      north_waiting_data = req_data;
    end
  endfunction

  always @(negedge clk_core) begin
    if (core_checks_on) begin
      check_east(core_cycle);
    end
    drive_north(core_cycle);
    drive_west(core_cycle);
  end

  // Ring

  always @(negedge clk_ring) begin
    if (ring_checks_on && ring_quiet && ring_out_valid && ring_cycle > ring_fall_edge) begin
      fail("ring_out_valid while the ring node has nothing to send");
    end
    if (ring_out_valid === 1'b1 && ring_checks_on) begin
      if (!ring_in_frame) begin
        ring_current = '0;
        ring_current.first_edge = ring_cycle;
        ring_in_frame = 1'b1;
      end
      if (ring_current.length < 16) begin
        ring_current.bytes[ring_current.length] = ring_out_data;
      end
      ring_current.length++;
      ring_current.last_edge = ring_cycle;
    end else if (ring_in_frame) begin
      ring_received.push_back(ring_current);
      ring_in_frame = 1'b0;
    end
  end

  function automatic void check_reply_form(ring_frame_t reply, bit write);
    if (reply.length != 6 || reply.bytes[0] != 8'hFF) begin
      fail($sformatf("ring reply of %0d bytes starting %h is not a reply frame", reply.length, reply.bytes[0]));
    end
    if (write && {reply.bytes[2], reply.bytes[3], reply.bytes[4], reply.bytes[5]} != 0) begin
      fail("write reply data is not 0");
    end
  endfunction

  // Forget the core domain's state at a core reset
  function automatic void core_state_reset();
    reference.reset_core();
    east_flush(core_fall_edge);
    for (int slot = 0; slot < SLOTS; slot++) begin
      west_slot[slot].delete();
    end
    west_ready.delete();
    west_scheduled = 0;
    for (int id = 0; id < 256; id++) begin
      held_records[id].delete();
    end
    held_count = 0;
    split_id = -1;
    fault_queue.delete();
    cluster_fill_sent = '0;
    cluster_hit_sent = '0;
    cluster_writeback_sent = '0;
    issue_allowed = 1'b0;
    hash_ok_expected = 1'b1;
    corrections_known = 1'b0;
    north_waiting = 1'b0;
    last_prediction_valid = 1'b0;
    for (int e = 0; e < 16; e++) begin
      engine_config[e] = '0;
      engine_known[e] = 1'b0;
      engine_sent[e] = 0;
      engine_has_line[e] = 1'b0;
      engine_fresh[e] = 1'b0;
    end
    store_hit_line.delete();
  endfunction

  // Engine registers
  function automatic bit [15:0] engine_address(int engine, bit [15:0] offset);
    return REG_ENGINE + 16'(32 * engine) + offset;
  endfunction

  function automatic bit [31:0] engine_ctrl_word(engine_config_t config_value);
    return {8'h00, config_value.repeat_ratio, config_value.store_ratio, 6'h00, config_value.random_sets, config_value.run};
  endfunction

  // Engine aimed at the tracked slice and window, or away from it
  function automatic engine_config_t engine_plan(bit tracked, bit [10:0] set_mask, int tag_bits, bit [7:0] store_ratio,
                                       bit [7:0] repeat_ratio);
    engine_config_t config_value;
    config_value = '0;
    config_value.run = 1'b1;
    config_value.random_sets = 1'b1;
    config_value.store_ratio = store_ratio;
    config_value.repeat_ratio = repeat_ratio;
    config_value.set_mask = set_mask;
    config_value.set_base = 11'(random_word());
    config_value.tag_base = 29'(random_word());
    config_value.tag_mask = tag_bits == 0 ? 29'h0 : 29'((64'd1 << tag_bits) - 1) << $urandom_range(4, 29 - tag_bits);
    config_value.seed = random_word() | 32'h1;
    if (tracked) begin
      config_value.target = reference.model_slice;
      config_value.set_base[10:8] = reference.model_window;
      config_value.set_mask[10:8] = 3'b000;
    end else if (chance(50)) begin
      config_value.target = reference.model_slice + 4'($urandom_range(1, 15));
    end else begin
      config_value.target = 4'(random_word());
      config_value.set_base[10:8] = reference.model_window + 3'($urandom_range(1, 7));
      config_value.set_mask[10:8] = 3'b000;
    end
    return config_value;
  endfunction

  // Cluster latency and record order
  function automatic void set_cluster(int min_latency, int max_latency, int pairs, int writeback_first);
    latency_min = min_latency;
    latency_max = max_latency;
    pair_percent = pairs;
    writeback_first_percent = writeback_first;
  endfunction

  function automatic void report_verdicts();
    string line;
    line = "verdicts seen:";
    for (int v = 0; v < 16; v++) begin
      if (reference.verdict_seen[v] != 0) begin
        line = {line, $sformatf(" %h=%0d", v, reference.verdict_seen[v])};
      end
    end
    $display("[%0d] %s", core_cycle, line);
  endfunction

  function automatic void require_verdicts(bit [3:0] codes [$]);
    foreach (codes[i]) begin
      if (reference.verdict_seen[codes[i]] == 0) begin
        fail($sformatf("no record with verdict %h was produced", codes[i]));
      end
    end
  endfunction

  // Held and free request IDs
  function automatic void release_held(int id);
    while (held_records[id].size() != 0) begin
      west_ready.push_back(held_records[id].pop_front());
    end
    held_count--;
  endfunction

  function automatic int free_id();
    int id;
    id = $urandom_range(0, 255);
    for (int step = 0; step < 256; step++) begin
      if (!reference.in_use[(id + step) % 256]) begin
        return (id + step) % 256;
      end
    end
    return id;
  endfunction

  // Release a held request's records, then repeat its completion: a duplicate while its writeback is
  // still due, else a stale record in the cycle after it retires
  function automatic void release_stale(int id, bit duplicate);
    west_item_t items [$];
    items = held_records[id];
    held_records[id].delete();
    held_count--;
    if (duplicate && items[0].data[3]) begin
      west_ready.push_back(items[0]);
      west_ready.push_back(items[0]);
      for (int i = 1; i < items.size(); i++) begin
        west_ready.push_back(items[i]);
      end
    end else begin
      foreach (items[i]) begin
        west_ready.push_back(items[i]);
      end
      west_ready.push_back(items[0]);
    end
  endfunction

  function automatic int first_held();
    for (int id = 0; id < 256; id++) begin
      if (held_records[id].size() != 0) begin
        return id;
      end
    end
    return -1;
  endfunction

  // Random masks whose tag bits are independent
  function automatic bit masks_solvable(bit [3:0][39:0] masks);
    bit [3:0][28:0] rows;
    bit [28:0] pivot_row;
    int rank;
    for (int s = 0; s < 4; s++) begin
      rows[s] = masks[s][39:11];
    end
    rank = 0;
    for (int column = 0; column < 29 && rank < 4; column++) begin
      for (int r = rank; r < 4; r++) begin
        if (rows[r][column]) begin
          pivot_row = rows[r];
          rows[r] = rows[rank];
          rows[rank] = pivot_row;
          for (int k = 0; k < 4; k++) begin
            if (k != rank && rows[k][column]) begin
              rows[k] = rows[k] ^ pivot_row;
            end
          end
          rank++;
          break;
        end
      end
    end
    return rank == 4;
  endfunction

  function automatic bit [127:0] first_record_choice(int choice);
    case (choice)
      0: return {96'h0, 20'(random_word()), 8'h00, 1'b0, KIND_SNAPSHOT};
      1: return completion_record(1'b0, 1'b0, 8'(random_word()), {random_word(), 8'(random_word())});
      default: return {random_unchecked(), other_line(1'b0, 8'h00), 8'(random_word()), 1'b0, KIND_OTHER};
    endcase
  endfunction

  // Bench steps, kept as methods so that the simulator compiles each once
  class bench_steps;

    task automatic ring_send(input byte_queue_t frame);
      ring_quiet = 1'b0;
      foreach (frame[i]) begin
        @(negedge clk_ring);
        ring_in_valid = 1'b1;
        ring_in_data = frame[i];
      end
      @(negedge clk_ring);
      ring_in_valid = 1'b0;
      ring_in_data = 8'(random_word());
      ring_last_byte_edge = ring_cycle;
    endtask

    // Wait for frames until a number of ring edges after the last byte sent
    task automatic ring_collect(input int edges);
      while (ring_cycle < ring_last_byte_edge + edges || ring_in_frame) begin
        @(negedge clk_ring);
      end
    endtask

    task automatic ring_transact(input byte_queue_t request, output ring_frame_t reply, output bit replied);
      if (ring_received.size() != 0) begin
        fail($sformatf("ring frame %h arrived with no request", ring_received[0].bytes));
        ring_received.delete();
      end
      ring_send(request);
      replied = 1'b0;
      reply = '0;
      while (ring_received.size() == 0 && ring_cycle <= ring_last_byte_edge + 64 + 16) begin
        @(negedge clk_ring);
      end
      if (ring_received.size() == 0) begin
        return;
      end
      reply = ring_received.pop_front();
      replied = 1'b1;
      if (reply.first_edge - ring_last_byte_edge > 64) begin
        fail($sformatf("ring reply started %0d clk_ring cycles after the request", reply.first_edge - ring_last_byte_edge));
      end
      repeat (8) @(negedge clk_ring);
      if (ring_received.size() != 0) begin
        fail($sformatf("a second ring frame %h followed the reply", ring_received[0].bytes));
        ring_received.delete();
      end
    endtask

    task automatic ring_access(input bit write, input bit [15:0] address, input bit [31:0] data,
                               output bit [7:0] status, output bit [31:0] read_data, output bit replied);
      byte_queue_t frame;
      ring_frame_t reply;
      frame.push_back(8'h00);
      frame.push_back(write ? 8'h02 : 8'h01);
      frame.push_back(address[15:8]);
      frame.push_back(address[7:0]);
      if (write) begin
        frame.push_back(data[31:24]);
        frame.push_back(data[23:16]);
        frame.push_back(data[15:8]);
        frame.push_back(data[7:0]);
      end
      ring_transact(frame, reply, replied);
      status = 8'hEE;
      read_data = '0;
      if (replied) begin
        check_reply_form(reply, write);
        status = reply.bytes[1];
        read_data = {reply.bytes[2], reply.bytes[3], reply.bytes[4], reply.bytes[5]};
      end
    endtask

    task automatic reg_read(input bit [15:0] address, output bit [31:0] data);
      bit [7:0] status;
      bit replied;
      ring_access(1'b0, address, 32'h0, status, data, replied);
      if (!replied) begin
        fail($sformatf("no ring reply to a read of %h", address));
      end else if (status != STATUS_DONE) begin
        fail($sformatf("read of %h answered with status %0d", address, status));
      end
    endtask

    task automatic reg_write_status(input bit [15:0] address, input bit [31:0] data, input bit [7:0] expected);
      bit [7:0] status;
      bit [31:0] unused;
      bit replied;
      ring_access(1'b1, address, data, status, unused, replied);
      if (!replied) begin
        fail($sformatf("no ring reply to a write of %h to %h", data, address));
      end else if (status != expected) begin
        fail($sformatf("write of %h to %h answered with status %0d, expected %0d", data, address, status, expected));
      end
    endtask

    task automatic reg_write(input bit [15:0] address, input bit [31:0] data);
      reg_write_status(address, data, STATUS_DONE);
    endtask

    task automatic reg_expect(input bit [15:0] address, input bit [31:0] expected, input string name);
      bit [31:0] data;
      reg_read(address, data);
      if (data != expected) begin
        fail($sformatf("%s (%h) reads %h, expected %h", name, address, data, expected));
      end
    endtask

    task automatic wait_core(input int cycles);
      repeat (cycles) @(negedge clk_core);
    endtask

    task automatic wait_ring(input int cycles);
      repeat (cycles) @(negedge clk_ring);
    endtask

    // Wait until every request has left and retired, and every record has gone east
    task automatic drain(input string what);
      longint limit;
      int idle;
      snapshot_per_mille = 0;
      other_per_mille = 0;
      snapshot_after_fill_percent = 0;
      limit = core_cycle + 40000;
      idle = 0;
      while (idle < 40 && core_cycle < limit) begin
        @(negedge clk_core);
        if (!req_valid && west_scheduled == 0 && west_ready.size() == 0 && east_expect.size() == 0
            && reference.outstanding() == held_count) begin
          idle++;
        end else begin
          idle = 0;
        end
      end
      if (idle < 40) begin
        fail($sformatf("%s: did not drain (%0d in use, %0d records waiting, req_valid %0d)", what,
                       reference.outstanding(), west_scheduled + west_ready.size(), req_valid));
      end
    endtask

    // Put an edge of a reset between two clock edges, away from both
    task automatic wait_core_phase();
      @(posedge clk_core);
      #(core_period * (0.2 + 0.6 * real'($urandom_range(0, 1000)) / 1000.0));
    endtask

    task automatic core_fall(input bit junk);
      rst_core_n = 1'b0;
      core_fall_edge = core_cycle + 1;
      core_in_reset = 1'b1;
      core_junk = junk;
      core_rise_soon = 1'b0;
      core_state_reset();
    endtask

    task automatic core_rise();
      rst_core_n = 1'b1;
      core_junk = 1'b0;
      core_rise_soon = 1'b0;
      core_accept_edge = core_cycle + 4;
      core_in_reset = 1'b0;
    endtask

    // Hold rst_core_n low for a length from the present moment
    task automatic core_reset_from_now(input real length, input bit junk);
      core_fall(junk);
      #(length - 1.5 * core_period);
      core_rise_soon = 1'b1;
      #(1.5 * core_period);
      core_rise();
    endtask

    task automatic ring_fall();
      rst_ring_n = 1'b0;
      ring_fall_edge = ring_cycle + 1;
      ring_quiet = 1'b1;
    endtask

    task automatic ring_reset_from_now(input real length);
      ring_fall();
      #(length);
      rst_ring_n = 1'b1;
    endtask

    task automatic both_reset_from_now(input real length, input bit junk);
      ring_fall();
      core_fall(junk);
      #(length - 1.5 * core_period);
      core_rise_soon = 1'b1;
      #(1.5 * core_period);
      rst_ring_n = 1'b1;
      core_rise();
    endtask

    task automatic program_engine(input int engine, input engine_config_t config_value);
      engine_config[engine] = config_value;
      engine_known[engine] = 1'b1;
      engine_sent[engine] = 0;
      reg_write(engine_address(engine, ENG_TARGET), {28'h0, config_value.target});
      reg_write(engine_address(engine, ENG_SET), {5'h00, config_value.set_mask, 5'h00, config_value.set_base});
      reg_write(engine_address(engine, ENG_TAG_BASE), {3'h0, config_value.tag_base});
      reg_write(engine_address(engine, ENG_TAG_MASK), {3'h0, config_value.tag_mask});
      reg_write(engine_address(engine, ENG_SEED), config_value.seed);
      reg_write(engine_address(engine, ENG_COUNT), config_value.count);
      reg_write(engine_address(engine, ENG_CTRL), engine_ctrl_word(config_value));
    endtask

    task automatic set_engine_run(input int engine, input bit run);
      engine_config[engine].run = run;
      reg_write(engine_address(engine, ENG_CTRL), engine_ctrl_word(engine_config[engine]));
    endtask

    task automatic stop_engines();
      for (int e = 0; e < num_engines; e++) begin
        if (engine_config[e].run) begin
          set_engine_run(e, 1'b0);
        end
      end
    endtask

    task automatic read_status(output bit [1:0] state, output bit hash_ok, output bit busy, output bit empty);
      bit [31:0] data;
      reg_read(REG_STATUS, data);
      state = data[1:0];
      hash_ok = data[2];
      busy = data[3];
      empty = data[4];
      if (data[31:5] != 0) begin
        fail($sformatf("STATUS reads %h, bits 31 to 5 are not 0", data));
      end
    endtask

    // Read the correction vectors and check that each flips exactly its own slice bit
    task automatic read_corrections();
      bit [31:0] data;
      for (int s = 0; s < 4; s++) begin
        reg_read(REG_CORRECTION + 16'(4 * s), data);
        if (data[31:29] != 0) begin
          fail($sformatf("CORRECTION %0d reads %h, bits 31 to 29 are not 0", s, data));
        end
        correction[s] = data[28:0];
        if (slice_hash({data[28:0], 11'h000}, reference.hash_mask) != 4'(1 << s)) begin
          fail($sformatf("CORRECTION %0d (%h) flips slice bits %b, not bit %0d alone", s, data[28:0],
                         slice_hash({data[28:0], 11'h000}, reference.hash_mask), s));
        end
      end
      corrections_known = 1'b1;
    endtask

    // Wait for the sweep, invalidate the cluster's window, arm
    task automatic arm_model();
      bit [1:0] state;
      bit hash_ok;
      bit busy;
      bit empty;
      int polls;
      polls = 0;
      state = 2'd0;
      while (state != 2'd1 && polls < 20) begin
        read_status(state, hash_ok, busy, empty);
        polls++;
        if (state == 2'd2) begin
          fail("model state reads armed before it was armed");
        end
      end
      if (state != 2'd1) begin
        fail("the model sweep did not end");
      end
      if (busy) begin
        fail("STATUS.solver busy more than 64 cycles after a mask write");
      end
      if (hash_ok != hash_ok_expected) begin
        fail($sformatf("STATUS.hash_ok reads %0d, expected %0d", hash_ok, hash_ok_expected));
      end
      cluster.invalidate_window(reference.model_slice, reference.model_window);
      issue_allowed = hash_ok_expected;
      reg_write(REG_CONTROL, 32'h1);
      read_status(state, hash_ok, busy, empty);
      if (state != 2'd2) begin
        fail($sformatf("model state reads %0d after arm, expected 2", state));
      end
    endtask

    // Write a model or hash register with every engine stopped and nothing in flight
    task automatic write_model_register(input bit [15:0] address, input bit [31:0] data);
      reg_write(address, data);
      issue_allowed = 1'b0;
      reference.sweep();
      corrections_known = 1'b0;
      if (address == REG_MODEL_SELECT) begin
        reference.model_slice = data[3:0];
        reference.model_window = data[6:4];
      end else begin
        int s;
        s = int'((address - REG_HASH_MASK) / 8);
        if (address[2]) begin
          reference.hash_mask[s][39:32] = data[7:0];
        end else begin
          reference.hash_mask[s][31:0] = data;
        end
        cluster.invalidate_all();
      end
    endtask

    // Compare the counters with the reference while nothing is in flight
    task automatic check_counters(input string when);
      $display("[%0d] %s: checking counters", core_cycle, when);
      reg_expect(REG_FILL_COUNT, reference.fill_count, "FILL_COUNT");
      reg_expect(REG_HIT_COUNT, reference.hit_count, "HIT_COUNT");
      reg_expect(REG_WRITEBACK_COUNT, reference.writeback_count, "WRITEBACK_COUNT");
      reg_expect(REG_OTHER_COUNT, reference.other_count, "OTHER_COUNT");
      reg_expect(REG_SNAPSHOT_COUNT, reference.snapshot_count, "SNAPSHOT_COUNT");
      reg_expect(REG_MISMATCH_COUNT, reference.mismatch_count, "MISMATCH_COUNT");
      reg_expect(REG_TIMEOUT_COUNT, reference.timeout_count, "TIMEOUT_COUNT");
      reg_expect(REG_LOG_COUNT, 32'(reference.log_count()), "LOG_COUNT");
      reg_expect(REG_LOG_OVERFLOW, 32'(reference.log_overflow()), "LOG_OVERFLOW");
      reg_expect(REG_REQUEST_COUNT, reference.request_count, "REQUEST_COUNT");
      reg_expect(REG_OUTSTANDING, 32'(reference.outstanding()), "OUTSTANDING");
      for (int e = 0; e < num_engines; e++) begin
        reg_expect(engine_address(e, ENG_ISSUED), reference.engine_issued[e], $sformatf("ENG_ISSUED %0d", e));
      end
    endtask

    // Read the log and compare: mismatch entries in order, timeouts anywhere among them
    task automatic check_log(input int expected_timeouts, input bit [7:0] timeout_ids [$]);
      bit [31:0] count;
      bit [31:0] low;
      bit [31:0] high;
      bit [63:0] entry;
      int next;
      int timeouts;
      bit found;
      reg_read(REG_LOG_COUNT, count);
      $display("[%0d] reading %0d log entries", core_cycle, count);
      if (count != 32'(reference.log_count())) begin
        fail($sformatf("LOG_COUNT reads %0d, expected %0d", count, reference.log_count()));
      end
      next = 0;
      timeouts = 0;
      for (int i = 0; i < int'(count) && i < 256; i++) begin
        reg_read(REG_LOG + 16'(8 * i), low);
        reg_read(REG_LOG + 16'(8 * i + 4), high);
        entry = {high, low};
        if (entry[3:0] == VERDICT_TIMEOUT) begin
          found = 1'b0;
          foreach (timeout_ids[k]) begin
            if (entry == {48'h0, timeout_ids[k], 8'h07}) begin
              found = 1'b1;
            end
          end
          if (!found) begin
            fail($sformatf("log entry %0d (%h) is a timeout entry that was not expected", i, entry));
          end
          timeouts++;
        end else if (next >= reference.mismatch_entry.size()) begin
          fail($sformatf("log entry %0d (%h) was not expected", i, entry));
        end else begin
          if (entry != reference.mismatch_entry[next]) begin
            fail($sformatf("log entry %0d reads %h, expected %h", i, entry, reference.mismatch_entry[next]));
          end
          next++;
        end
      end
      if (timeouts != expected_timeouts) begin
        fail($sformatf("the log holds %0d timeout entries, expected %0d", timeouts, expected_timeouts));
      end
    endtask

    task automatic power_up();
      bit [31:0] info;
      rst_core_n = 1'b0;
      rst_ring_n = 1'b0;
      core_fall_edge = 0;
      core_in_reset = 1'b1;
      core_state_reset();
      #(100.0);
      wait_core_phase();
      rst_ring_n = 1'b1;
      core_rise();
      ring_fall_edge = ring_cycle + 4;
      ring_checks_on = 1'b1;
      core_checks_on = 1'b1;
      wait_ring(3);
      reg_read(REG_INFO, info);
      num_engines = int'(info[7:0]);
      $display("[%0d] INFO %h: %0d engines, version %0d", core_cycle, info, num_engines, info[15:8]);
      if (info[15:8] != 8'd1 || info[31:16] != 0 || num_engines < 6 || num_engines > 12) begin
        fail($sformatf("INFO reads %h, expected version 1 and 6 to 12 engines", info));
      end
    endtask

    // Set the tracked slice and window, then arm
    task automatic select_model(input bit [3:0] slice, input bit [2:0] window);
      write_model_register(REG_MODEL_SELECT, {25'h0, window, slice});
      arm_model();
      read_corrections();
    endtask

    task automatic start_traffic(input engine_config_t plans [$]);
      foreach (plans[e]) begin
        program_engine(e, plans[e]);
      end
      snapshot_per_mille = 5;
      snapshot_after_fill_percent = 5;
    endtask

    task automatic finish_phase(input string what);
      stop_engines();
      drain(what);
      check_counters(what);
    endtask

    task automatic wait_faults(input int limit);
      longint stop;
      stop = core_cycle + limit;
      while (fault_queue.size() != 0 && core_cycle < stop) begin
        wait_core(50);
      end
      if (fault_queue.size() != 0) begin
        fail($sformatf("%0d injected faults found no fitting request, first kind %0d", fault_queue.size(), fault_queue[0]));
        fault_queue.delete();
      end
    endtask

    task automatic random_model();
      select_model(4'(random_word()), 3'(random_word()));
      $display("[%0d] model tracks slice %0d window %0d", core_cycle, reference.model_slice, reference.model_window);
    endtask

    // Sustained workload with every engine, for throughput, latency and power
    task automatic run_workload();
      engine_config_t plans [$];
      int rate;
      longint least;
      longint most;
      random_model();
      for (int e = 0; e < num_engines; e++) begin
        plans.push_back(engine_plan(e % 2 == 0, 11'h03F, 5, 8'd96, 8'd24));
      end

      // A seed of 0 loads 1
      plans[num_engines - 1].seed = 32'h0;
      set_cluster(4, 48, 10, 50);
      ready_percent = 100;
      snapshot_per_mille = 4;
      other_per_mille = 2;
      snapshot_after_fill_percent = 2;
      start_traffic(plans);
      wait_core(800);
      for (int e = 0; e < 16; e++) begin
        engine_sent_window[e] = 0;
      end
      north_window_start = core_cycle + 2;
      north_window_end = north_window_start + 8000;
      $display("[%0d] measuring from edge %0d to %0d", core_cycle, north_window_start, north_window_end);
      $display("FIGURE workload_window_start_ns %0.0f", $realtime);
      while (core_cycle <= north_window_end + 1) begin
        wait_core(100);
      end
      $display("FIGURE workload_window_end_ns %0.0f", $realtime);
      rate = int'((north_window_count * 900) / (north_window_end - north_window_start));
      $display("[%0d] %0d requests in %0d cycles", core_cycle, north_window_count, north_window_end - north_window_start);
      $display("FIGURE model_maccess_per_s %0d", rate);
      if (rate < 450) begin
        fail($sformatf("model throughput %0d million accesses per second, the specification gives 450", rate));
      end
      least = engine_sent_window[0];
      most = engine_sent_window[0];
      for (int e = 1; e < num_engines; e++) begin
        least = engine_sent_window[e] < least ? engine_sent_window[e] : least;
        most = engine_sent_window[e] > most ? engine_sent_window[e] : most;
      end
      $display("[%0d] requests per engine in the window: %0d to %0d", core_cycle, least, most);
      if (most - least > 2 + north_window_count / num_engines / 50) begin
        fail($sformatf("round robin: engines sent %0d to %0d requests in one window", least, most));
      end
      finish_phase("workload");
      check_log(0, '{});
      report_verdicts();
    endtask

    // Back-to-back dirty evictions with a record in every cycle, then one engine alone
    task automatic run_evict();
      engine_config_t plans [$];
      engine_config_t single;
      longint writebacks;
      longint requests;
      random_model();
      for (int e = 0; e < num_engines; e++) begin
        plans.push_back(engine_plan(1'b1, 11'h003, 14, 8'd255, 8'd0));
      end
      set_cluster(2, 6, 100, 50);
      ready_percent = 100;
      start_traffic(plans);
      wait_core(1500);
      writebacks = reference.writeback_count;
      requests = north_count;
      west_busy_window = 0;
      west_count_window = 1'b1;
      wait_core(3000);
      west_count_window = 1'b0;
      writebacks = reference.writeback_count - writebacks;
      requests = north_count - requests;
      $display("[%0d] dirty evictions: %0d requests, %0d writebacks, records in %0d of 3000 cycles", core_cycle,
               requests, writebacks, west_busy_window);
      if (west_busy_window < 2900 || writebacks * 10 < requests * 9) begin
        fail("the eviction run did not reach a record in nearly every cycle with dirty victims");
      end
      snapshot_per_mille = 30;
      snapshot_after_fill_percent = 20;
      wait_core(1500);
      finish_phase("evictions");
      check_log(0, '{});

      // One engine alone still gives one access every two cycles
      snapshot_per_mille = 0;
      snapshot_after_fill_percent = 0;
      set_cluster(2, 30, 10, 50);
      single = engine_plan(1'b1, 11'h0FF, 6, 8'd128, 8'd16);
      program_engine(0, single);
      wait_core(300);
      north_window_count = 0;
      north_window_start = core_cycle + 2;
      north_window_end = north_window_start + 2000;
      wait_core(2010);
      $display("[%0d] one engine: %0d requests in 2000 cycles", core_cycle, north_window_count);
      if (north_window_count < 1000) begin
        fail($sformatf("one engine gave %0d requests in 2000 cycles, the model takes one every two cycles", north_window_count));
      end
      finish_phase("one engine");
      report_verdicts();
    endtask

    // Accesses to one set in consecutive model slots, snapshots after fills, sequential sets
    task automatic run_sameset();
      engine_config_t plans [$];
      engine_config_t shared;
      bit [31:0] data;
      random_model();
      shared = engine_plan(1'b1, 11'h000, 5, 8'd128, 8'd64);
      for (int e = 0; e < 3; e++) begin
        plans.push_back(shared);
        plans[e].seed = random_word() | 32'h1;
      end
      set_cluster(1, 12, 50, 50);
      ready_percent = 100;
      snapshot_after_fill_percent = 30;
      snapshot_per_mille = 10;
      start_traffic(plans);
      wait_core(3000);
      ready_percent = 60;
      wait_core(1500);
      ready_percent = 100;
      finish_phase("same set");
      $display("[%0d] same set in consecutive slots: fill then fill %0d, store hit then access %0d, that line evicted %0d, fill races %0d",
               core_cycle, same_set_fill_fill, same_set_store_hit_next, same_set_store_hit_evicted, fill_race_hits);
      if (same_set_fill_fill == 0 || same_set_store_hit_next == 0 || same_set_store_hit_evicted == 0 || fill_race_hits == 0) begin
        fail("the same-set run missed one of its cases");
      end

      // Sequential sets and a request count
      snapshot_after_fill_percent = 0;
      snapshot_per_mille = 0;
      shared = engine_plan(1'b1, 11'h00F, 6, 8'd0, 8'd0);
      shared.random_sets = 1'b0;
      shared.count = 200;
      program_engine(1, shared);
      wait_core(1200);
      reg_read(engine_address(1, ENG_CTRL), data);
      if (data[0]) begin
        fail("engine 1 still runs after its ENG_COUNT of 200");
      end
      engine_config[1].run = 1'b0;
      reg_expect(engine_address(1, ENG_COUNT), 32'h0, "ENG_COUNT after the count");
      if (engine_sent[1] != 200) begin
        fail($sformatf("engine 1 sent %0d requests for an ENG_COUNT of 200", engine_sent[1]));
      end
      drain("sequential");
      check_counters("sequential");
      check_log(0, '{});
      report_verdicts();
    endtask

    // Injected cluster faults and every mismatch verdict, the log and its overflow
    task automatic run_faults();
      engine_config_t plans [$];
      int id;
      int extra;
      bit [127:0] record;
      bit [31:0] data;
      bit [7:0] index;
      bit [63:0] kept;
      random_model();
      for (int e = 0; e < num_engines; e++) begin
        if (e % 2 == 0) begin
          plans.push_back(engine_plan(1'b1, 11'h007, 6, 8'd128, 8'd16));
        end else begin
          plans.push_back(engine_plan(1'b0, 11'h003, 5, 8'd160, 8'd0));
        end
      end
      set_cluster(3, 30, 10, 50);
      ready_percent = 80;
      snapshot_per_mille = 5;
      faults_allowed = 1'b1;
      start_traffic(plans);
      wait_core(1500);
      $display("[%0d] injecting cache faults", core_cycle);
      for (int fault = FAULT_FLIP_KIND; fault <= FAULT_DUPLICATE_WRITEBACK; fault++) begin
        fault_queue.push_back(fault);
        fault_queue.push_back(fault);
      end
      fault_queue.push_back(FAULT_HOLD);
      fault_queue.push_back(FAULT_HOLD);
      for (int field = 0; field < 3; field++) begin
        west_ready.push_back(snapshot_item(1'b1, 2'(field)));
      end
      for (int kind = 5; kind < 8; kind++) begin
        west_ready.push_back(plain_item({random_unchecked(), random_word(), 8'(random_word()), 8'h00, 1'(random_word()), 3'(kind)}));
      end
      wait_faults(20000);
      wait_core(300);

      // Pollute a tracked set that engine 0 uses
      index = plans[0].set_base[7:0];
      $display("[%0d] another requester fills tracked set %h", core_cycle, index);
      west_ready.push_back(other_item(other_line(1'b1, index)));
      wait_core(1500);
      stop_engines();
      drain("faults");

      // Unknown, stale and duplicate IDs with no request in flight
      $display("[%0d] unknown, stale and duplicate IDs", core_cycle);
      id = free_id();
      west_ready.push_back(plain_item(completion_record(1'b0, 1'b0, 8'(id), 40'(random_word()))));
      west_ready.push_back(plain_item(writeback_record(8'(free_id()), 40'(random_word()))));
      for (int round = 0; round < 2; round++) begin
        id = first_held();
        if (id < 0) begin
          fail("no held request for the stale and duplicate ID checks");
        end else begin
          release_stale(id, round == 0);
        end
        wait_core(30);
      end
      drain("stale IDs");
      check_counters("faults");
      check_log(0, '{});

      // Fill the log past its end
      $display("[%0d] filling the log past 256 entries", core_cycle);
      extra = 256 + 20 - reference.log_total;
      for (int i = 0; i < extra; i++) begin
        west_ready.push_back(plain_item(completion_record(1'b1, 1'b0, 8'(free_id()), {random_word(), 8'(random_word())})));
      end
      drain("log overflow");
      check_counters("log overflow");
      for (int i = 250; i < 256; i++) begin
        reg_read(REG_LOG + 16'(8 * i), data);
        if (data != reference.mismatch_entry[i][31:0]) begin
          fail($sformatf("log entry %0d low word reads %h, expected %h", i, data, reference.mismatch_entry[i][31:0]));
        end
        reg_read(REG_LOG + 16'(8 * i + 4), data);
        if (data != reference.mismatch_entry[i][63:32]) begin
          fail($sformatf("log entry %0d high word reads %h, expected %h", i, data, reference.mismatch_entry[i][63:32]));
        end
      end

      // Clear counters, then the log
      reg_write(REG_CONTROL, 32'h2);
      reference.clear_counters();
      check_counters("counter clear");
      reg_write(REG_CONTROL, 32'h4);
      reference.clear_log();
      check_counters("log clear");
      west_ready.push_back(plain_item({random_unchecked(), random_word(), 8'(random_word()), 8'h00, 1'(random_word()), 3'd6}));
      drain("after log clear");
      check_log(0, '{});

      // The log keeps its contents through a core reset
      kept = reference.mismatch_entry[0];
      wait_core_phase();
      core_reset_from_now(RESET_NS, 1'b1);
      wait_core(20);
      reg_expect(REG_LOG_COUNT, 32'h0, "LOG_COUNT after a core reset");
      reg_expect(REG_LOG, kept[31:0], "log entry 0 low word after a core reset");
      reg_expect(REG_LOG + 16'h4, kept[63:32], "log entry 0 high word after a core reset");
      report_verdicts();
      require_verdicts('{VERDICT_MATCH, VERDICT_UNTRACKED, VERDICT_OTHER, VERDICT_SNAPSHOT_MATCH, VERDICT_POLLUTED,
                         VERDICT_HIT_MISMATCH, VERDICT_ADDRESS_MISMATCH, VERDICT_WRITEBACK_MISMATCH,
                         VERDICT_SNAPSHOT_MISMATCH, VERDICT_UNKNOWN_ID, VERDICT_DUPLICATE, VERDICT_MALFORMED});
    endtask

    // Slow cluster with every ID in use, an untracked split writeback, timeouts, late records, ID_CLEAR
    task automatic run_ids();
      engine_config_t plans [$];
      bit [31:0] data;
      bit [7:0] timeout_ids [$];
      longint start;
      longint earlier;
      int most_in_use;
      int id;
      random_model();
      plans.push_back(engine_plan(1'b1, 11'h0FF, 8, 8'd128, 8'd8));
      plans.push_back(engine_plan(1'b0, 11'h000, 6, 8'd220, 8'd0));
      plans.push_back(engine_plan(1'b1, 11'h0FF, 8, 8'd128, 8'd8));
      plans.push_back(engine_plan(1'b0, 11'h000, 6, 8'd220, 8'd0));
      set_cluster(2, 20, 10, 0);
      ready_percent = 100;
      faults_allowed = 1'b1;
      start_traffic(plans);
      wait_core(1500);

      // Miss latency above 600 cycles: every ID fills, the arbiter stops, then resumes
      $display("[%0d] slow cluster, records after 900 to 1000 cycles", core_cycle);
      set_cluster(900, 1000, 0, 0);
      fault_queue.push_back(FAULT_SPLIT_UNTRACKED);
      start = core_cycle;
      most_in_use = 0;
      while (core_cycle < start + 640) begin
        wait_core(10);
        most_in_use = reference.outstanding() > most_in_use ? reference.outstanding() : most_in_use;
      end
      reg_read(REG_OUTSTANDING, data);
      $display("[%0d] %0d IDs in use, OUTSTANDING reads %0d", core_cycle, reference.outstanding(), data);
      if (most_in_use != 256 || data != 32'd256) begin
        fail($sformatf("with a slow cluster %0d IDs came into use and OUTSTANDING read %0d, expected 256", most_in_use, data));
      end
      earlier = north_count;
      wait_core(2000);
      $display("[%0d] %0d requests while IDs retired at the slow rate", core_cycle, north_count - earlier);
      if (north_count - earlier < 300) begin
        fail("the arbiter did not resume as IDs retired");
      end
      if (fault_applied[FAULT_SPLIT_UNTRACKED] != 1) begin
        fail("no untracked dirty eviction arrived while every ID was in use");
      end else begin
        $display("[%0d] untracked request ID %0d got its completion 400 cycles before its writeback", core_cycle, split_id);
      end
      set_cluster(2, 30, 10, 50);
      wait_core(1200);

      // Timeouts: T = 128 cycles, entries due between 128 and 768 cycles of use
      $display("[%0d] timeouts with AGE_LIMIT 2", core_cycle);
      reg_write(REG_AGE_LIMIT, 32'd2);
      for (int i = 0; i < 3; i++) begin
        fault_queue.push_back(FAULT_HOLD);
      end
      wait_faults(2000);
      wait_core(1300);
      for (int i = 0; i < 3; i++) begin
        id = first_held();
        timeout_ids.push_back(8'(id));
        reference.note_timeout();
        if (i < 2) begin
          $display("[%0d] late records for ID %0d", core_cycle, id);
          release_held(id);
        end
      end
      reg_expect(REG_TIMEOUT_COUNT, 32'd3, "TIMEOUT_COUNT");
      stop_engines();
      drain("late records");

      // Free the last lost ID through the ring; its late record then has an unknown ID
      id = first_held();
      $display("[%0d] ID_CLEAR %0d", core_cycle, id);
      reg_write(REG_ID_CLEAR, 32'(id));
      reference.free_id(id);
      reg_expect(REG_OUTSTANDING, 32'(reference.outstanding()), "OUTSTANDING after ID_CLEAR");
      release_held(id);
      wait_core(1000);
      drain("after ID_CLEAR");
      reg_expect(REG_TIMEOUT_COUNT, 32'd3, "TIMEOUT_COUNT once per ID");
      check_counters("IDs");
      check_log(3, timeout_ids);
      report_verdicts();
      require_verdicts('{VERDICT_UNKNOWN_ID});
    endtask

    // North port stalled with most IDs free; engine counts; writes refused while a request waits
    task automatic run_stall();
      engine_config_t plans [$];
      bit [31:0] data;
      bit [1:0] state;
      bit hash_ok;
      bit busy;
      bit empty;
      bit [31:0] selected;
      random_model();
      for (int e = 0; e < 4; e++) begin
        plans.push_back(engine_plan(e < 2, 11'h07F, 6, 8'd100, 8'd10));
        plans[e].count = 250;
      end
      set_cluster(2, 40, 10, 50);
      ready_percent = 70;
      start_traffic(plans);
      for (int burst = 0; burst < 3; burst++) begin
        wait_core(200);
        $display("[%0d] north port stalled for 400 cycles", core_cycle);
        ready_stall = 1'b1;
        wait_core(400);
        ready_stall = 1'b0;
      end
      wait_core(1500);
      for (int e = 0; e < 4; e++) begin
        reg_read(engine_address(e, ENG_CTRL), data);
        if (data[0]) begin
          fail($sformatf("engine %0d still runs after its ENG_COUNT", e));
        end
        engine_config[e].run = 1'b0;
        reg_expect(engine_address(e, ENG_COUNT), 32'h0, $sformatf("ENG_COUNT %0d at the end of its count", e));
        if (engine_sent[e] != 250) begin
          fail($sformatf("engine %0d sent %0d requests for an ENG_COUNT of 250", e, engine_sent[e]));
        end
      end
      drain("counted engines");
      check_counters("counted engines");

      // Stall while engines run, stop them, and find the model writes refused
      for (int e = 0; e < num_engines; e++) begin
        plans[e % 4].count = 0;
        program_engine(e, e < 4 ? plans[e] : engine_plan(1'b0, 11'h0FF, 6, 8'd100, 8'd0));
      end
      wait_core(300);
      ready_stall = 1'b1;
      $display("[%0d] north port stalled with engines running", core_cycle);
      wait_core(200);
      reg_read(REG_MODEL_SELECT, selected);
      reg_write_status(REG_MODEL_SELECT, selected ^ 32'h1, STATUS_REFUSED);
      stop_engines();
      wait_core(100);
      read_status(state, hash_ok, busy, empty);
      if (empty) begin
        fail("STATUS.pipeline empty reads 1 while requests wait at the north port");
      end
      reg_write_status(REG_MODEL_SELECT, selected ^ 32'h1, STATUS_REFUSED);
      reg_write_status(REG_HASH_MASK, 32'h0000_0800, STATUS_REFUSED);
      reg_expect(REG_MODEL_SELECT, selected, "MODEL_SELECT after refused writes");
      wait_core(300);
      ready_stall = 1'b0;
      drain("stalled port");
      read_status(state, hash_ok, busy, empty);
      if (!empty || state != 2'd2) begin
        fail($sformatf("STATUS reads state %0d, pipeline empty %0d after the port drained", state, empty));
      end
      check_counters("stalled port");
      write_model_register(REG_MODEL_SELECT, selected ^ 32'h1);
      arm_model();
      read_corrections();
      report_verdicts();
    endtask

    // Window change between traffic phases, refused writes, a hash with no solution, then a new hash
    task automatic run_window();
      engine_config_t plans [$];
      engine_config_t moved;
      bit [31:0] data;
      bit [3:0][39:0] masks;
      bit [1:0] state;
      bit hash_ok;
      bit busy;
      bit empty;
      bit [2:0] first_window;
      bit [2:0] second_window;
      bit [7:0] index;
      int polluted_sets;
      bit first_half [256];
      int polluted_before;
      int match_before;
      int lowest;
      random_model();
      first_window = reference.model_window;
      second_window = first_window + 3'($urandom_range(1, 7));
      for (int e = 0; e < num_engines; e++) begin
        plans.push_back(engine_plan(e % 2 == 0, 11'h00F, 4, 8'd128, 8'd8));
      end

      // An untracked engine warms the next window's sets with the same tags
      plans[1] = plans[0];
      plans[1].set_base[10:8] = second_window;
      plans[1].seed = random_word() | 32'h1;
      set_cluster(2, 30, 10, 50);
      ready_percent = 90;
      start_traffic(plans);
      wait_core(1500);
      index = plans[0].set_base[7:0];
      $display("[%0d] another requester fills tracked set %h", core_cycle, index);
      west_ready.push_back(other_item(other_line(1'b1, index)));
      wait_core(800);

      // Writes refused while engines run
      reg_write_status(REG_MODEL_SELECT, {25'h0, second_window, reference.model_slice}, STATUS_REFUSED);
      reg_write_status(REG_HASH_MASK + 16'h8, 32'h0, STATUS_REFUSED);
      reg_expect(REG_MODEL_SELECT, {25'h0, first_window, reference.model_slice}, "MODEL_SELECT after a refused write");
      reg_expect(REG_HASH_MASK + 16'h8, reference.hash_mask[1][31:0], "HASH_MASK_LO 1 after a refused write");
      stop_engines();
      drain("first window");
      check_counters("first window");

      // Move the window: sweep, invalidate, arm
      $display("[%0d] window %0d to %0d", core_cycle, first_window, second_window);
      write_model_register(REG_MODEL_SELECT, {25'h0, second_window, reference.model_slice});
      read_status(state, hash_ok, busy, empty);
      if (state == 2'd2) begin
        fail("model state reads armed right after a window change");
      end
      arm_model();
      read_corrections();
      for (int e = 0; e < num_engines; e++) begin
        moved = plans[e];
        if (moved.target == reference.model_slice && moved.set_base[10:8] == first_window) begin
          moved.set_base[10:8] = second_window;
        end else if (e == 1) begin
          moved.set_base[10:8] = first_window;
        end
        moved.seed = random_word() | 32'h1;
        plans[e] = moved;
        program_engine(e, moved);
      end
      wait_core(2000);
      finish_phase("second window");

      // Pollute a random half of the tracked sets, then the other half after a sweep, and visit all 256 each time
      for (int set = 0; set < 256; set++) begin
        first_half[set] = chance(50);
      end
      for (int round = 0; round < 2; round++) begin
        if (round == 1) begin
          write_model_register(REG_MODEL_SELECT, {25'h0, reference.model_window, reference.model_slice});
          arm_model();
          read_corrections();
        end
        polluted_sets = 0;
        for (int set = 0; set < 256; set++) begin
          if (first_half[set] == (round == 0)) begin
            west_ready.push_back(other_item(other_line(1'b1, 8'(set))));
            polluted_sets++;
          end
        end
        $display("[%0d] another requester fills %0d of the 256 tracked sets", core_cycle, polluted_sets);
        drain("pollution");
        polluted_before = reference.verdict_seen[VERDICT_POLLUTED];
        match_before = reference.verdict_seen[VERDICT_MATCH];
        moved = engine_plan(1'b1, 11'h0FF, 4, 8'd128, 8'd0);
        moved.random_sets = 1'b0;
        moved.count = 256;
        program_engine(0, moved);
        wait_counted(0, 0, "every tracked set");
        finish_phase("polluted sets");
        $display("[%0d] records of polluted sets %0d, matches %0d", core_cycle,
                 reference.verdict_seen[VERDICT_POLLUTED] - polluted_before, reference.verdict_seen[VERDICT_MATCH] - match_before);
        if (reference.verdict_seen[VERDICT_POLLUTED] == polluted_before
            || reference.verdict_seen[VERDICT_MATCH] == match_before) begin
          fail("the run over every tracked set gave no polluted verdict or no match");
        end
      end

      // Masks with dependent tag bits: no solution, no request
      $display("[%0d] hash masks with no solution", core_cycle);
      write_model_register(REG_HASH_MASK + 16'h18, 32'h0000_07FF);
      write_model_register(REG_HASH_MASK + 16'h1C, 32'h0);
      hash_ok_expected = 1'b0;
      arm_model();
      for (int e = 0; e < num_engines; e++) begin
        set_engine_run(e, 1'b1);
      end
      wait_core(1500);
      for (int e = 0; e < num_engines; e++) begin
        reg_expect(engine_address(e, ENG_ISSUED), reference.engine_issued[e], $sformatf("ENG_ISSUED %0d with no hash solution", e));
      end
      reg_write_status(REG_HASH_MASK + 16'h18, 32'h0000_1000, STATUS_REFUSED);
      stop_engines();

      // Step the lowest tag bit of each mask over every column, so that each mask is a pivot in each column
      for (int trial = 0; trial < 29; trial++) begin
        for (int s = 0; s < 4; s++) begin
          lowest = (trial + 7 * s) % 29;
          masks[s] = {random_word(), 8'(random_word())};
          masks[s][39:11] = (masks[s][39:11] & ~((29'd1 << lowest) - 29'd1)) | (29'd1 << lowest);
        end
        for (int s = 0; s < 4; s++) begin
          write_model_register(REG_HASH_MASK + 16'(8 * s), masks[s][31:0]);
          write_model_register(REG_HASH_MASK + 16'(8 * s + 4), {24'h0, masks[s][39:32]});
        end
        read_status(state, hash_ok, busy, empty);
        if (busy || !hash_ok) begin
          fail($sformatf("mask set %0d: STATUS solver busy %0d, hash_ok %0d", trial, busy, hash_ok));
        end
        read_corrections();
      end
      $display("[%0d] correction vectors checked for 29 mask sets", core_cycle);

      // Solvable random masks that together select every address bit
      do begin
        for (int s = 0; s < 4; s++) begin
          masks[s] = {random_word(), 8'(random_word())};
        end
      end while (!masks_solvable(masks) || (masks[0] | masks[1] | masks[2] | masks[3]) != {40{1'b1}});
      $display("[%0d] new hash masks", core_cycle);
      for (int s = 0; s < 4; s++) begin
        write_model_register(REG_HASH_MASK + 16'(8 * s), masks[s][31:0]);
        write_model_register(REG_HASH_MASK + 16'(8 * s + 4), {24'h0, masks[s][39:32]});
      end
      hash_ok_expected = 1'b1;
      for (int s = 0; s < 4; s++) begin
        reg_expect(REG_HASH_MASK + 16'(8 * s), masks[s][31:0], "HASH_MASK_LO");
        reg_expect(REG_HASH_MASK + 16'(8 * s + 4), {24'h0, masks[s][39:32]}, "HASH_MASK_HI");
      end
      arm_model();
      read_corrections();
      // A high repeat ratio makes the first request after the mask change likely to repeat an old line
      plans.delete();
      for (int e = 0; e < num_engines; e++) begin
        plans.push_back(engine_plan(e % 2 == 0, 11'h01F, 5, 8'd128, e < 3 ? 8'd192 : 8'd8));
      end
      start_traffic(plans);
      wait_core(2000);
      finish_phase("new hash");
      dense_masks();
      check_log(0, '{});
      report_verdicts();
    endtask

    // Give every mask all address bits but one, so that every line bit reaches every slice bit of each hash
    task automatic dense_masks();
      engine_config_t plans [$];
      bit [39:0] mask;
      bit [7:0] index;
      int untracked_before;
      int match_before;
      $display("[%0d] hash masks that select every address bit but one", core_cycle);

      // Leave PA[17 + s] out of mask s, which keeps the tag bits of the four masks independent
      for (int s = 0; s < 4; s++) begin
        mask = ~(40'd1 << (11 + s));
        write_model_register(REG_HASH_MASK + 16'(8 * s), mask[31:0]);
        write_model_register(REG_HASH_MASK + 16'(8 * s + 4), {24'h0, mask[39:32]});
      end
      arm_model();
      read_corrections();

      // Run tracked and untracked engines over the whole tag, with other requesters in and out of the window
      for (int e = 0; e < num_engines; e++) begin
        plans.push_back(engine_plan(e % 2 == 0, 11'h01F, 24, 8'd128, 8'd0));
      end
      untracked_before = reference.verdict_seen[VERDICT_UNTRACKED];
      match_before = reference.verdict_seen[VERDICT_MATCH];
      start_traffic(plans);
      other_per_mille = 10;
      wait_core(1000);
      for (int i = 0; i < 4; i++) begin
        index = {plans[0].set_base[7:5], 5'(random_word())};
        west_ready.push_back(other_item(other_line(1'b1, index)));
      end
      wait_core(1500);
      finish_phase("dense masks");

      // Check that both verdicts came up
      $display("[%0d] dense masks: %0d matches, %0d untracked records", core_cycle,
               reference.verdict_seen[VERDICT_MATCH] - match_before, reference.verdict_seen[VERDICT_UNTRACKED] - untracked_before);
      if (reference.verdict_seen[VERDICT_MATCH] == match_before || reference.verdict_seen[VERDICT_UNTRACKED] == untracked_before) begin
        fail("the run with dense hash masks gave no match or no untracked record");
      end
    endtask

    // Send a frame and expectation it forwarded, changed or not, or dropped
    task automatic ring_expect_frames(input byte_queue_t frame, input byte_queue_t expected, input string what);
      ring_frame_t seen;
      if (ring_received.size() != 0) begin
        ring_received.delete();
      end
      ring_send(frame);
      ring_collect(64 + 24);
      if (expected.size() == 0) begin
        if (ring_received.size() != 0) begin
          fail($sformatf("%s: the node sent a frame of %0d bytes, expected none", what, ring_received[0].length));
        end
      end else if (ring_received.size() != 1) begin
        fail($sformatf("%s: the node sent %0d frames, expected one", what, ring_received.size()));
      end else begin
        seen = ring_received[0];
        if (seen.first_edge - ring_last_byte_edge > 64) begin
          fail($sformatf("%s: the frame started %0d cycles after the last byte", what, seen.first_edge - ring_last_byte_edge));
        end
        if (seen.length != expected.size()) begin
          fail($sformatf("%s: the node sent %0d bytes, expected %0d", what, seen.length, expected.size()));
        end else begin
          foreach (expected[i]) begin
            if (seen.bytes[i] != expected[i]) begin
              fail($sformatf("%s: byte %0d is %h, expected %h", what, i, seen.bytes[i], expected[i]));
            end
          end
        end
      end
      ring_received.delete();
    endtask

    // Register ring frames, reset values, unlisted bits and missing registers
    task automatic run_ring();
      bit [31:0] data;
      bit [7:0] status;
      bit replied;
      bit [1:0] state;
      bit hash_ok;
      bit busy;
      bit empty;
      int last;
      byte_queue_t frame;
      byte_queue_t expected;
      ring_frame_t reply;
      bit [31:0] engine_values [16][7];
      bit [31:0] engine_fields [7];

      // Writable bits of each engine register, without the run bit so that no engine starts
      engine_fields = '{32'h00FF_FF02, 32'h0000_000F, 32'h07FF_07FF, 32'h1FFF_FFFF, 32'h1FFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF};

      // Reset values
      $display("[%0d] reset values", core_cycle);
      last = num_engines - 1;
      read_status(state, hash_ok, busy, empty);
      if (state == 2'd2 || !hash_ok || busy) begin
        fail($sformatf("STATUS after reset: state %0d, hash_ok %0d, busy %0d", state, hash_ok, busy));
      end
      reg_expect(REG_MODEL_SELECT, 32'h0, "MODEL_SELECT");
      reg_expect(REG_AGE_LIMIT, 32'h0, "AGE_LIMIT");
      reg_expect(REG_OUTSTANDING, 32'h0, "OUTSTANDING");
      for (int s = 0; s < 4; s++) begin
        reg_expect(REG_HASH_MASK + 16'(8 * s), 32'h1 << (11 + s), $sformatf("HASH_MASK_LO %0d", s));
        reg_expect(REG_HASH_MASK + 16'(8 * s + 4), 32'h0, $sformatf("HASH_MASK_HI %0d", s));
      end
      for (bit [15:0] address = REG_FILL_COUNT; address <= REG_REQUEST_COUNT; address += 4) begin
        reg_expect(address, 32'h0, "counter");
      end
      for (int e = 0; e < num_engines; e++) begin
        for (bit [15:0] offset = ENG_CTRL; offset <= ENG_ISSUED; offset += 4) begin
          reg_expect(engine_address(e, offset), 32'h0, $sformatf("engine %0d register %h after reset", e, offset));
        end
      end

      // Write a different value to every engine register, then read them all back
      $display("[%0d] engine registers written and read back", core_cycle);
      for (int e = 0; e < num_engines; e++) begin
        for (int r = 0; r < 7; r++) begin
          engine_values[e][r] = random_word() & engine_fields[r];
          if (r == 5) begin
            engine_values[e][r][0] = 1'b1;
          end
          reg_write(engine_address(e, 16'(4 * r)), engine_values[e][r]);
        end
      end
      for (int e = 0; e < num_engines; e++) begin
        for (int r = 0; r < 7; r++) begin
          reg_expect(engine_address(e, 16'(4 * r)), engine_values[e][r], $sformatf("engine %0d register %h", e, 4 * r));
        end
        reg_expect(engine_address(e, ENG_ISSUED), 32'h0, $sformatf("ENG_ISSUED %0d", e));
      end
      for (int e = 0; e < num_engines; e++) begin
        for (int r = 0; r < 7; r++) begin
          reg_write(engine_address(e, 16'(4 * r)), 32'h0);
        end
      end

      // Unlisted bits read 0
      $display("[%0d] unlisted bits", core_cycle);
      reg_write(REG_AGE_LIMIT, 32'hFFFF_FFFF);
      reg_expect(REG_AGE_LIMIT, 32'h0000_FFFF, "AGE_LIMIT after all ones");
      reg_write(REG_AGE_LIMIT, 32'h0);
      write_model_register(REG_MODEL_SELECT, 32'hFFFF_FFFF);
      reg_expect(REG_MODEL_SELECT, 32'h0000_007F, "MODEL_SELECT after all ones");
      write_model_register(REG_MODEL_SELECT, 32'h0);
      write_model_register(REG_HASH_MASK + 16'h4, 32'hFFFF_FFFF);
      reg_expect(REG_HASH_MASK + 16'h4, 32'h0000_00FF, "HASH_MASK_HI 0 after all ones");
      write_model_register(REG_HASH_MASK + 16'h4, 32'h0);
      reg_write(engine_address(last, ENG_CTRL), 32'hFFFF_FFFE);
      reg_expect(engine_address(last, ENG_CTRL), 32'h00FF_FF02, "ENG_CTRL after all ones");
      reg_write(engine_address(last, ENG_TARGET), 32'hFFFF_FFFF);
      reg_expect(engine_address(last, ENG_TARGET), 32'h0000_000F, "ENG_TARGET after all ones");
      reg_write(engine_address(last, ENG_SET), 32'hFFFF_FFFF);
      reg_expect(engine_address(last, ENG_SET), 32'h07FF_07FF, "ENG_SET after all ones");
      reg_write(engine_address(last, ENG_TAG_BASE), 32'hFFFF_FFFF);
      reg_expect(engine_address(last, ENG_TAG_BASE), 32'h1FFF_FFFF, "ENG_TAG_BASE after all ones");
      reg_write(engine_address(last, ENG_TAG_MASK), 32'hFFFF_FFFF);
      reg_expect(engine_address(last, ENG_TAG_MASK), 32'h1FFF_FFFF, "ENG_TAG_MASK after all ones");
      reg_write(engine_address(last, ENG_COUNT), 32'hFFFF_FFFF);
      reg_expect(engine_address(last, ENG_COUNT), 32'hFFFF_FFFF, "ENG_COUNT after all ones");
      for (bit [15:0] offset = ENG_CTRL; offset <= ENG_COUNT; offset += 4) begin
        reg_write(engine_address(last, offset), 32'h0);
      end
      reg_expect(engine_address(last, ENG_ISSUED), 32'h0, "ENG_ISSUED");
      reg_write(REG_CONTROL, 32'hFFFF_FFF8);
      arm_model();

      // Missing registers
      $display("[%0d] missing registers", core_cycle);
      check_missing(16'h001C);
      check_missing(16'h00A8);
      check_missing(16'h00FC);
      check_missing(engine_address(num_engines, ENG_CTRL));
      check_missing(16'h07FC);
      check_missing(16'h1000);
      check_missing(16'hFFFC);
      ring_access(1'b1, 16'h001C, 32'h1234_5678, status, data, replied);
      if (!replied || status != STATUS_NO_REGISTER) begin
        fail($sformatf("write to missing register 001C: replied %0d status %0d", replied, status));
      end

      // Forwarding by hop count
      $display("[%0d] forwarding", core_cycle);
      frame = '{8'h01, 8'h01, 8'h00, 8'h10};
      expected = '{8'h00, 8'h01, 8'h00, 8'h10};
      ring_expect_frames(frame, expected, "read with hop 1");
      frame = '{8'hFE, 8'h02, 8'h00, 8'h10, 8'h00, 8'h00, 8'h12, 8'h34};
      expected = '{8'hFD, 8'h02, 8'h00, 8'h10, 8'h00, 8'h00, 8'h12, 8'h34};
      ring_expect_frames(frame, expected, "write with hop FE");
      frame = '{8'hFF, 8'h00, 8'hDE, 8'hAD, 8'hBE, 8'hEF};
      ring_expect_frames(frame, frame, "reply from another node");
      reg_expect(REG_AGE_LIMIT, 32'h0, "AGE_LIMIT after a forwarded write");

      // Frames of the wrong length or command are dropped
      $display("[%0d] malformed and truncated frames", core_cycle);
      expected.delete();
      frame = '{8'h00, 8'h01, 8'h00, 8'h00, 8'h00};
      ring_expect_frames(frame, expected, "read of 5 bytes");
      frame = '{8'h00, 8'h02, 8'h00, 8'h10, 8'h00, 8'h00, 8'h56};
      ring_expect_frames(frame, expected, "write of 7 bytes");
      frame = '{8'h00, 8'h02, 8'h00, 8'h10, 8'h00, 8'h00, 8'h56, 8'h78, 8'h9A};
      ring_expect_frames(frame, expected, "write of 9 bytes");
      frame = '{8'h00, 8'h03, 8'h00, 8'h00};
      ring_expect_frames(frame, expected, "command 3");
      frame = '{8'h00, 8'h00, 8'h00, 8'h00};
      ring_expect_frames(frame, expected, "command 0");
      frame = '{8'hFF, 8'h00, 8'h00, 8'h00, 8'h00};
      ring_expect_frames(frame, expected, "reply of 5 bytes");
      frame = '{8'h03, 8'h01, 8'h00, 8'h00, 8'h00, 8'h00};
      ring_expect_frames(frame, expected, "forwarded read of 6 bytes");
      frame = '{8'h00, 8'h02, 8'h00, 8'h10, 8'h00};
      ring_expect_frames(frame, expected, "truncated write");
      reg_expect(REG_AGE_LIMIT, 32'h0, "AGE_LIMIT after dropped writes");

      // A frame that arrives while the node still handles the previous one is dropped
      $display("[%0d] frame during a frame", core_cycle);
      frame = '{8'h00, 8'h01, 8'h00, 8'h00};
      ring_send(frame);
      frame = '{8'h00, 8'h02, 8'h00, 8'h10, 8'h00, 8'h00, 8'h00, 8'h77};
      ring_send(frame);
      ring_collect(64 + 24);
      if (ring_received.size() != 1) begin
        fail($sformatf("two frames back to back gave %0d replies, expected 1", ring_received.size()));
      end else begin
        reply = ring_received[0];
        check_reply_form(reply, 1'b0);
        if ({reply.bytes[2], reply.bytes[3], reply.bytes[4], reply.bytes[5]} != {16'h0000, 8'h01, 8'(num_engines)}) begin
          fail("the reply to the first of two frames is not INFO");
        end
      end
      ring_received.delete();
      reg_expect(REG_AGE_LIMIT, 32'h0, "AGE_LIMIT after a frame during a frame");

      // Registers still work, and a short traffic phase reads the counters back
      reg_write(REG_AGE_LIMIT, 32'h0000_ABCD);
      reg_expect(REG_AGE_LIMIT, 32'h0000_ABCD, "AGE_LIMIT");
      reg_write(REG_AGE_LIMIT, 32'h0);
      read_corrections();
    endtask

    task automatic check_missing(input bit [15:0] address);
      bit [7:0] status;
      bit [31:0] data;
      bit replied;
      ring_access(1'b0, address, 32'h0, status, data, replied);
      if (!replied || status != STATUS_NO_REGISTER) begin
        fail($sformatf("read of missing register %h: replied %0d status %0d", address, replied, status));
      end
    endtask

    // Restart after a core reset: registers at reset, arm with no engine, then traffic again
    task automatic restart_after_core_reset(input engine_config_t plans [$], input bit arm_in_sweep);
      bit [1:0] state;
      bit hash_ok;
      bit busy;
      bit empty;
      snapshot_per_mille = 0;
      snapshot_after_fill_percent = 0;
      if (arm_in_sweep) begin
        reg_write(REG_CONTROL, 32'h1);
      end
      read_status(state, hash_ok, busy, empty);
      if (state == 2'd2) begin
        fail("model state reads armed after a core reset");
      end
      reg_expect(REG_MODEL_SELECT, 32'h0, "MODEL_SELECT after a core reset");
      reg_expect(REG_OUTSTANDING, 32'h0, "OUTSTANDING after a core reset");
      reg_expect(engine_address(0, ENG_CTRL), 32'h0, "ENG_CTRL 0 after a core reset");
      reg_expect(REG_HASH_MASK, 32'h0000_0800, "HASH_MASK_LO 0 after a core reset");
      check_counters("after core reset");

      // Arm with no engine programmed: nothing may issue
      arm_model();
      wait_core(400);
      write_model_register(REG_MODEL_SELECT, {25'h0, 3'(random_word()), 4'(random_word())});
      arm_model();
      read_corrections();
      for (int e = 0; e < plans.size(); e++) begin
        program_engine(e, engine_plan(e % 2 == 0, 11'h03F, 5, 8'd128, 8'd16));
      end
      snapshot_per_mille = 5;
      snapshot_after_fill_percent = 5;
    endtask

    // Core resets in mid-traffic with engines running, and both resets together
    task automatic run_reset_core();
      engine_config_t plans [$];
      random_model();
      for (int e = 0; e < num_engines; e++) begin
        plans.push_back(engine_plan(e % 2 == 0, 11'h03F, 5, 8'd128, 8'd16));
      end
      set_cluster(2, 60, 20, 50);
      ready_percent = 80;
      snapshot_per_mille = 5;
      snapshot_after_fill_percent = 5;
      faults_allowed = 1'b1;
      start_traffic(plans);
      for (int round = 0; round < 4; round++) begin
        wait_core($urandom_range(600, 1500));
        wait_core_phase();
        first_record_data = first_record_choice(round % 3);
        if (round == 2) begin
          $display("[%0d] both resets together, %0d IDs in use", core_cycle, reference.outstanding());
          both_reset_from_now(RESET_NS, 1'b1);
        end else begin
          $display("[%0d] core reset, %0d IDs in use", core_cycle, reference.outstanding());
          core_reset_from_now(RESET_NS, 1'b1);
        end
        first_record_after_reset = 1'b1;
        wait_core(10);
        wait_ring(4);
        if (first_record_after_reset) begin
          fail("the record at the first accepted cycle after reset was not sent");
        end
        restart_after_core_reset(plans, round == 1);
      end
      wait_core(1000);
      finish_phase("after core resets");
      report_verdicts();
    endtask

    // Ring resets in mid-frame and mid-reply while the core runs on; a frame right after
    task automatic run_reset_ring();
      engine_config_t plans [$];
      byte_queue_t frame;
      bit [31:0] value;
      bit [31:0] data;
      bit [7:0] status;
      bit replied;
      real phase;
      longint last_byte;
      bit write_replied;
      random_model();
      for (int e = 0; e < num_engines; e++) begin
        plans.push_back(engine_plan(e % 2 == 0, 11'h03F, 5, 8'd128, 8'd16));
      end
      set_cluster(2, 40, 20, 50);
      ready_percent = 90;
      snapshot_per_mille = 5;
      start_traffic(plans);
      reg_write(REG_AGE_LIMIT, 32'h0);

      // Cut a write frame after each of its bytes; the sender keeps going
      for (int cut = 1; cut <= 8; cut++) begin
        value = 32'h100 + 32'(cut);
        frame = '{8'h00, 8'h02, 8'h00, 8'h10, value[31:24], value[23:16], value[15:8], value[7:0]};
        phase = 1.0 + 8.0 * real'($urandom_range(0, 100)) / 100.0;
        $display("[%0d] ring reset after byte %0d of a write", core_cycle, cut);
        fork
          ring_send(frame);
          begin
            repeat (cut) @(negedge clk_ring);
            #(phase);
            ring_reset_from_now(RESET_NS);
          end
        join
        ring_collect(64 + 24);
        ring_received.delete();
        last_byte = ring_last_byte_edge;
        wait_ring(4);
        ring_access(1'b0, REG_AGE_LIMIT, 32'h0, status, data, replied);
        if (!replied || status != STATUS_DONE) begin
          fail($sformatf("read after a ring reset: replied %0d status %0d", replied, status));
        end else if (data != 32'h0 && (data != value || last_byte > ring_fall_edge)) begin
          fail($sformatf("AGE_LIMIT reads %h after a ring reset cut its write after byte %0d", data, cut));
        end
        if (data != 0) begin
          reg_write(REG_AGE_LIMIT, 32'h0);
        end
      end

      // Cut a reply while the node sends it
      $display("[%0d] ring reset during a reply", core_cycle);
      frame = '{8'h00, 8'h01, 8'h00, 8'h00};
      ring_send(frame);
      while (!ring_in_frame && ring_cycle < ring_last_byte_edge + 70) begin
        @(negedge clk_ring);
      end
      if (!ring_in_frame) begin
        fail("no reply to cut");
      end
      @(negedge clk_ring);
      #(2.0);
      ring_reset_from_now(RESET_NS);
      ring_collect(64 + 24);
      foreach (ring_received[i]) begin
        if (ring_received[i].length >= 6) begin
          fail("a ring reply went on after a ring reset cut it");
        end
      end
      ring_received.delete();

      // A frame from the first clk_ring edge after reset may be dropped whole, never parsed in part
      for (int delay = 0; delay < 5; delay++) begin
        $display("[%0d] ring reset, then a write from edge %0d after it ends", core_cycle, delay + 1);
        value = 32'h200 + 32'(delay);
        wait_ring(2);
        #(3.0);
        fork
          ring_reset_from_now(RESET_NS);
          begin
            repeat (3 + delay) @(negedge clk_ring);
            ring_access(1'b1, REG_AGE_LIMIT, value, status, data, write_replied);
          end
        join
        replied = write_replied;
        if (replied && status != STATUS_DONE) begin
          fail($sformatf("write right after a ring reset answered with status %0d", status));
        end
        if (!replied && delay >= 3) begin
          fail($sformatf("no reply to a frame that began at clk_ring edge %0d after the ring reset", delay + 1));
        end
        wait_ring(4);
        ring_access(1'b0, REG_AGE_LIMIT, 32'h0, status, data, replied);
        if (!replied || status != STATUS_DONE) begin
          fail($sformatf("read after a ring reset: replied %0d status %0d", replied, status));
        end else if (data != 32'h0 && data != value) begin
          fail($sformatf("AGE_LIMIT reads %h after a write right after a ring reset", data));
        end else if (write_replied && data != value) begin
          fail($sformatf("a write of %h right after a ring reset was answered done, but AGE_LIMIT reads %h", value, data));
        end
        reg_write(REG_AGE_LIMIT, 32'h0);
      end

      // Withdraw a log read by a ring reset while the log takes a malformed record in every cycle
      stop_engines();
      drain("before the withdrawn log read");
      faults_allowed = 1'b1;
      reg_write(REG_CONTROL, 32'h4);
      reference.clear_log();
      $display("[%0d] ring reset while a log read waits behind a log write in every cycle", core_cycle);
      frame = '{8'h00, 8'h01, 8'h08, 8'h00};
      ring_send(frame);
      for (int i = 0; i < 300; i++) begin
        west_ready.push_back(plain_item({random_unchecked(), random_word(), 8'(random_word()), 8'h00, 1'(random_word()),
                                         3'(5 + i % 3)}));
      end
      wait_ring(1);
      away_from_edges();
      ring_reset_from_now(RESET_NS);
      wait_ring(5);

      // Check that the next access gets its own reply
      ring_access(1'b0, REG_INFO, 32'h0, status, data, replied);
      if (!replied || status != STATUS_DONE || data != {16'h0000, 8'h01, 8'(num_engines)}) begin
        fail($sformatf("read of INFO after a withdrawn log read: replied %0d status %0d data %h", replied, status, data));
      end
      drain("after the withdrawn log read");
      check_counters("after the withdrawn log read");
      faults_allowed = 1'b0;
      finish_phase("after ring resets");
      report_verdicts();
    endtask

    // Keep a reset edge off every clock edge, so the bench counts edges without a race
    task automatic away_from_edges();
      real since_core;
      real since_ring;
      for (int i = 0; i < 40; i++) begin
        since_core = $realtime - core_edge_time;
        since_ring = $realtime - ring_edge_time;
        while (since_core > core_period / 2.0) begin
          since_core -= core_period / 2.0;
        end
        while (since_ring > 5.0) begin
          since_ring -= 5.0;
        end
        if (since_core > 0.08 && since_core < core_period / 2.0 - 0.08 && since_ring > 0.08 && since_ring < 4.92) begin
          return;
        end
        #(0.11);
      end
    endtask

    // One ring access with a reset of one domain or both at an offset from its last byte
    task automatic reset_during_access(input byte_queue_t frame, input int domain, input real offset,
                                       output ring_frame_t reply, output int complete, output int cut);
      longint deadline;
      ring_received.delete();
      fork
        ring_send(frame);
        begin
          @(posedge ring_in_valid);
          #(5.0 + 10.0 * real'(frame.size() - 1) + offset);
          away_from_edges();
          case (domain)
            0: core_reset_from_now(RESET_NS, 1'b1);
            1: ring_reset_from_now(RESET_NS);
            default: both_reset_from_now(RESET_NS, 1'b1);
          endcase
        end
      join
      deadline = ring_last_byte_edge + 72;
      while (ring_cycle < deadline || ring_in_frame) begin
        @(negedge clk_ring);
        if (domain == 0 && ring_received.size() != 0 && !ring_in_frame && ring_cycle > ring_received[0].last_edge + 6) begin
          break;
        end
      end
      complete = 0;
      cut = 0;
      reply = '0;
      foreach (ring_received[i]) begin
        if (ring_received[i].length == 6 && ring_received[i].bytes[0] == 8'hFF) begin
          complete++;
          reply = ring_received[i];
        end else begin
          cut++;
        end
        if (domain != 0 && ring_received[i].first_edge > ring_fall_edge) begin
          fail($sformatf("a ring frame started at clk_ring edge %0d, after the ring reset at edge %0d", ring_received[i].first_edge,
                         ring_fall_edge));
        end
        if (domain == 0 && ring_received[i].first_edge - ring_last_byte_edge > 64) begin
          fail($sformatf("reply started %0d clk_ring cycles after the request with a core reset between",
                         ring_received[i].first_edge - ring_last_byte_edge));
        end
      end
      ring_received.delete();
      if (domain == 0 && (complete != 1 || cut != 0)) begin
        fail($sformatf("a core reset %0.1f ns from the last byte left %0d replies and %0d cut frames, expected one reply",
                       offset, complete, cut));
      end
      wait_ring(6);
    endtask

    // Resets of each domain, and of both, stepped over a ring-to-core transfer
    task automatic run_reset_step();
      byte_queue_t write_run;
      byte_queue_t read_mask;
      byte_queue_t frame;
      ring_frame_t reply;
      bit [31:0] data;
      bit [31:0] value;
      bit [31:0] previous;
      bit [7:0] status;
      bit replied;
      int complete;
      int cut;
      int delay;
      real done;
      real offset;
      longint last_byte;
      int outcome [8];
      int step;
      write_run = '{8'h00, 8'h02, 8'h01, 8'h00, 8'h00, 8'h00, 8'h80, 8'h01};
      read_mask = '{8'h00, 8'h01, 8'h00, 8'h20};
      for (int i = 0; i < 8; i++) begin
        outcome[i] = 0;
      end

      // Transfer length without a reset
      ring_transact(write_run, reply, replied);
      if (!replied) begin
        fail("no reply to the first write");
      end
      delay = int'(reply.first_edge - ring_last_byte_edge);
      done = 10.0 * real'(delay + 6);
      reg_expect(engine_address(0, ENG_CTRL), 32'h8001, "ENG_CTRL 0");
      reg_write(engine_address(0, ENG_CTRL), 32'h0);
      $display("[%0d] a write is answered %0d clk_ring cycles after its last byte; stepping resets over %0.0f ns", core_cycle,
               delay, done + 40.0);

      // Core reset: an aborted access answers status 3 and is never done after the reset
      step = 0;
      for (offset = -25.0; offset < done + 15.0; offset += core_period) begin
        step++;
        frame = step % 3 == 0 ? read_mask : write_run;
        reset_during_access(frame, 0, offset + 0.3 * real'($urandom_range(0, 100)) / 100.0, reply, complete, cut);
        if (complete != 1) begin
          continue;
        end
        status = reply.bytes[1];
        data = {reply.bytes[2], reply.bytes[3], reply.bytes[4], reply.bytes[5]};
        if (status != STATUS_DONE && status != STATUS_ABORTED) begin
          fail($sformatf("core reset at %0.1f ns: status %0d", offset, status));
        end
        outcome[status == STATUS_DONE ? 0 : 1]++;
        if (frame.size() == 4) begin
          if (status == STATUS_DONE && data != 32'h0000_0800) begin
            fail($sformatf("core reset at %0.1f ns: read answered done with %h, HASH_MASK_LO 0 is 00000800", offset, data));
          end
          continue;
        end
        if (data != 0) begin
          fail("write reply data is not 0");
        end
        reg_read(engine_address(0, ENG_CTRL), value);
        if (status == STATUS_ABORTED && value != 0) begin
          fail($sformatf("core reset at %0.1f ns: the write was answered aborted but ENG_CTRL reads %h", offset, value));
        end
        if (value != 0 && value != 32'h8001) begin
          fail($sformatf("core reset at %0.1f ns: ENG_CTRL reads %h", offset, value));
        end
        if (offset < -12.0 && (status != STATUS_DONE || value != 32'h8001)) begin
          fail($sformatf("core reset %0.1f ns before the last byte: status %0d, ENG_CTRL %h, expected done after the reset",
                         -offset, status, value));
        end
        if (offset > done + 5.0 && (status != STATUS_DONE || value != 0)) begin
          fail($sformatf("core reset %0.1f ns after the reply: status %0d, ENG_CTRL %h", offset, status, value));
        end
        outcome[value != 0 ? 2 : 3]++;
        if (value != 0) begin
          reg_write(engine_address(0, ENG_CTRL), 32'h0);
        end
      end
      $display("[%0d] core resets: %0d done, %0d aborted; %0d writes done after the reset, %0d cleared", core_cycle,
               outcome[0], outcome[1], outcome[2], outcome[3]);
      reg_expect(REG_INFO, {16'h0000, 8'h01, 8'(num_engines)}, "INFO after the core resets");

      // Ring reset: a cut frame is never done, a lost reply stays lost, no other register changes
      reg_write(REG_MODEL_SELECT, 32'h0000_0035);
      reg_write(REG_HASH_MASK + 16'h8, 32'h0123_1000);
      previous = 32'h0;
      reg_write(REG_AGE_LIMIT, previous);
      step = 0;
      for (offset = -75.0; offset < done + 15.0; offset += 3.3) begin
        step++;
        value = 32'h100 + 32'(step);
        frame = '{8'h00, 8'h02, 8'h00, 8'h10, value[31:24], value[23:16], value[15:8], value[7:0]};
        reset_during_access(frame, 1, offset + 0.5 * real'($urandom_range(0, 100)) / 100.0, reply, complete, cut);
        last_byte = ring_last_byte_edge;
        if (complete != 0 && reply.bytes[1] != STATUS_DONE) begin
          fail($sformatf("ring reset at %0.1f ns: status %0d", offset, reply.bytes[1]));
        end
        reg_read(REG_AGE_LIMIT, data);
        if (data != previous && data != value) begin
          fail($sformatf("ring reset at %0.1f ns: AGE_LIMIT reads %h, expected %h or %h", offset, data, previous, value));
        end
        if (last_byte > ring_fall_edge && data != previous) begin
          fail($sformatf("ring reset at %0.1f ns cut the frame, but the write was done", offset));
        end
        if (complete != 0 && data != value) begin
          fail($sformatf("ring reset at %0.1f ns: the write was answered but AGE_LIMIT reads %h", offset, data));
        end
        outcome[4 + (complete != 0 ? 0 : data == value ? 1 : 2)]++;
        previous = data;
      end
      $display("[%0d] ring resets: %0d answered, %0d done with the reply lost, %0d not done", core_cycle, outcome[4], outcome[5],
               outcome[6]);
      reg_expect(REG_MODEL_SELECT, 32'h0000_0035, "MODEL_SELECT after the ring resets");
      reg_expect(REG_HASH_MASK + 16'h8, 32'h0123_1000, "HASH_MASK_LO 1 after the ring resets");
      reg_expect(REG_HASH_MASK, 32'h0000_0800, "HASH_MASK_LO 0 after the ring resets");
      reg_expect(REG_CONTROL, 32'h0, "CONTROL after the ring resets");
      for (bit [15:0] offset_register = ENG_CTRL; offset_register <= ENG_ISSUED; offset_register += 4) begin
        if (offset_register != ENG_SEED) begin
          reg_expect(engine_address(0, offset_register), 32'h0, "engine 0 register after the ring resets");
        end
      end

      // Both resets: nothing is aborted, nothing is done after them
      outcome[7] = 0;
      for (offset = -25.0; offset < done + 15.0; offset += 2.2) begin
        reset_during_access(write_run, 2, offset + 0.3 * real'($urandom_range(0, 100)) / 100.0, reply, complete, cut);
        if (complete != 0 && reply.bytes[1] != STATUS_DONE) begin
          fail($sformatf("both resets at %0.1f ns: status %0d", offset, reply.bytes[1]));
        end
        reg_expect(engine_address(0, ENG_CTRL), 32'h0, $sformatf("ENG_CTRL 0 after both resets at %0.1f ns", offset));
        outcome[7]++;
      end
      $display("[%0d] both resets: %0d steps", core_cycle, outcome[7]);
      reg_expect(REG_MODEL_SELECT, 32'h0, "MODEL_SELECT after both resets");
      arm_model();
    endtask

    // Wait until engines stop at the end of their ENG_COUNT
    task automatic wait_counted(input int first, input int last, input string what);
      longint limit;
      bit done;
      bit [31:0] data;
      limit = core_cycle + 40000;
      done = 1'b0;
      while (!done && core_cycle < limit) begin
        wait_core(50);
        done = 1'b1;
        for (int e = first; e <= last; e++) begin
          if (engine_sent[e] < longint'(engine_config[e].count)) begin
            done = 1'b0;
          end
        end
      end
      for (int e = first; e <= last; e++) begin
        if (engine_sent[e] != longint'(engine_config[e].count)) begin
          fail($sformatf("%s: engine %0d sent %0d requests for an ENG_COUNT of %0d", what, e, engine_sent[e],
                         engine_config[e].count));
        end
        reg_read(engine_address(e, ENG_CTRL), data);
        if (data[0]) begin
          fail($sformatf("%s: engine %0d still runs after its ENG_COUNT", what, e));
        end
        engine_config[e].run = 1'b0;
      end
    endtask

    // Compare one engine's request stream with an expected one
    task automatic compare_stream(input int engine, input bit [40:0] expected [$], input string what);
      if (engine_stream[engine].size() != expected.size()) begin
        fail($sformatf("%s: engine %0d sent %0d requests, expected %0d", what, engine, engine_stream[engine].size(),
                       expected.size()));
        return;
      end
      foreach (expected[i]) begin
        if (engine_stream[engine][i] != expected[i]) begin
          fail($sformatf("%s: request %0d of engine %0d is line %h store %0d, expected line %h store %0d", what, i, engine,
                         engine_stream[engine][i][39:0], engine_stream[engine][i][40], expected[i][39:0], expected[i][40]));
          return;
        end
      end
    endtask

    task automatic clear_streams();
      for (int e = 0; e < 16; e++) begin
        engine_stream[e].delete();
      end
    endtask

    task automatic write_seed(input int engine, input bit [31:0] seed);
      engine_config[engine].seed = seed;
      reg_write(engine_address(engine, ENG_SEED), seed);
    endtask

    // Engine streams by seed, store and repeat ratios, random and sequential set order
    task automatic run_engines();
      engine_config_t plans [$];
      engine_config_t shared;
      engine_config_t plan;
      bit [40:0] first_stream [$];
      bit [7:0] store_ratios [3];
      bit [10:0] sequential_masks [6];
      bit [15:0] seen;
      int stores;
      int changes;
      int low;
      int high;
      random_model();
      set_cluster(2, 30, 10, 50);
      ready_percent = 100;

      // Check that engines with one seed and one setting send one stream
      $display("[%0d] every engine with one seed and one setting", core_cycle);
      shared = engine_plan(1'b1, 11'h00F, 6, 8'd160, 8'd96);
      shared.count = 120;
      for (int e = 0; e < num_engines; e++) begin
        plans.push_back(shared);
      end
      clear_streams();
      record_streams = 1'b1;
      start_traffic(plans);
      wait_counted(0, num_engines - 1, "one seed");
      first_stream = engine_stream[0];
      for (int e = 1; e < num_engines; e++) begin
        compare_stream(e, first_stream, "same seed as engine 0");
      end

      // Write the same seed again for the same stream, with a stalling north port
      $display("[%0d] the same seed written again, north port ready in half the cycles", core_cycle);
      clear_streams();
      ready_percent = 50;
      for (int e = 0; e < num_engines; e++) begin
        engine_sent[e] = 0;
        write_seed(e, shared.seed);
        reg_write(engine_address(e, ENG_COUNT), shared.count);
        set_engine_run(e, 1'b1);
      end
      wait_counted(0, num_engines - 1, "seed again");
      for (int e = 0; e < num_engines; e++) begin
        compare_stream(e, first_stream, "seed written again");
      end
      ready_percent = 100;
      drain("same seed");

      // Check the store share against STORE_RATIO, and the spread of random sets over a 4-bit mask
      store_ratios = '{8'd0, 8'd128, 8'd255};
      for (int round = 0; round < 3; round++) begin
        $display("[%0d] store ratios, round %0d", core_cycle, round);
        clear_streams();
        for (int e = 0; e < num_engines; e++) begin
          plan = engine_plan(e % 2 == 0, 11'h00F, 8, store_ratios[(e + round) % 3], 8'd0);
          plan.count = 256;
          program_engine(e, plan);
        end
        wait_counted(0, num_engines - 1, "store ratios");
        for (int e = 0; e < num_engines; e++) begin
          stores = 0;
          seen = '0;
          foreach (engine_stream[e][i]) begin
            stores += int'(engine_stream[e][i][40]);
            seen[engine_stream[e][i][3:0]] = 1'b1;
          end
          low = store_ratios[(e + round) % 3] == 8'd0 ? 0 : store_ratios[(e + round) % 3] == 8'd128 ? 88 : 240;
          high = store_ratios[(e + round) % 3] == 8'd0 ? 0 : store_ratios[(e + round) % 3] == 8'd128 ? 168 : 256;
          $display("[%0d] engine %0d, STORE_RATIO %0d: %0d stores in 256 requests, %0d set values", core_cycle, e,
                   store_ratios[(e + round) % 3], stores, $countones(seen));
          if (stores < low || stores > high) begin
            fail($sformatf("engine %0d with STORE_RATIO %0d sent %0d stores in 256 requests, expected %0d to %0d", e,
                           store_ratios[(e + round) % 3], stores, low, high));
          end
          if (seen != 16'hFFFF) begin
            fail($sformatf("engine %0d in random set mode with SET_MASK 00F gave set values %b in 256 requests", e, seen));
          end
        end
      end
      drain("store ratios");

      // Check that REPEAT_RATIO 255 repeats nearly every line, and never across a stop
      $display("[%0d] REPEAT_RATIO 255", core_cycle);
      clear_streams();
      for (int e = 0; e < num_engines; e++) begin
        plan = engine_plan(e % 2 == 0, 11'h0FF, 8, 8'd128, 8'd255);
        program_engine(e, plan);
      end
      for (int stop = 0; stop < 4; stop++) begin
        wait_core($urandom_range(200, 400));
        for (int e = 0; e < num_engines; e++) begin
          set_engine_run(e, 1'b0);
        end
        wait_core(20);
        for (int e = 0; e < num_engines; e++) begin
          engine_fresh[e] = 1'b1;
          set_engine_run(e, 1'b1);
        end
      end
      wait_core(300);
      stop_engines();

      drain("repeats");
      for (int e = 0; e < num_engines; e++) begin
        changes = 0;
        for (int i = 1; i < engine_stream[e].size(); i++) begin
          changes += int'(engine_stream[e][i][39:0] != engine_stream[e][i - 1][39:0]);
        end
        $display("[%0d] engine %0d, REPEAT_RATIO 255: %0d line changes in %0d requests", core_cycle, e, changes,
                 engine_stream[e].size());
        if (engine_stream[e].size() < 50 || changes > 4 + 4 + engine_stream[e].size() / 32) begin
          fail($sformatf("engine %0d with REPEAT_RATIO 255 changed line %0d times in %0d requests", e, changes,
                         engine_stream[e].size()));
        end
      end
      record_streams = 1'b0;
      check_counters("repeats");

      // Count sequential sets on across stops and ENG_COUNT, one engine at a time
      sequential_masks = '{11'h00F, 11'h03F, 11'h0FF, 11'h007, 11'h01F, 11'h001};
      for (int e = 0; e < num_engines; e++) begin
        $display("[%0d] engine %0d alone in sequential set order", core_cycle, e);
        plan = engine_plan(e % 2 == 0, sequential_masks[e % 6], 6, 8'd64, 8'd0);
        plan.random_sets = 1'b0;
        program_engine(e, plan);
        for (int step = 0; step < 8; step++) begin
          wait_core($urandom_range(10, 80));
          set_engine_run(e, 1'b0);
          wait_core($urandom_range(0, 30));
          set_engine_run(e, 1'b1);
        end
        set_engine_run(e, 1'b0);
        wait_core(20);
        engine_config[e].count = 37;
        engine_sent[e] = 0;
        reg_write(engine_address(e, ENG_COUNT), 32'd37);
        set_engine_run(e, 1'b1);
        wait_counted(e, e, "sequential count");
        engine_config[e].count = 0;
        reg_write(engine_address(e, ENG_COUNT), 32'd0);
        set_engine_run(e, 1'b1);
        wait_core(100);
        set_engine_run(e, 1'b0);
      end
      finish_phase("sequential sets");
      engine_writes_while_running();
      finish_phase("writes while running");
      check_log(0, '{});
      report_verdicts();
    endtask

    // Write seeds and targets to a running engine, which keeps its set order and ends its run of repeats
    task automatic engine_writes_while_running();
      engine_config_t plan;
      bit [39:0] line_before;
      string what;
      int repeat_errors;
      repeat_errors = 0;
      for (int e = 0; e < num_engines; e++) begin
        $display("[%0d] engine %0d alone: seed writes while it runs in sequential set order", core_cycle, e);
        plan = engine_plan(e % 2 == 0, 11'h03F, 6, 8'd64, 8'd0);
        plan.random_sets = 1'b0;
        program_engine(e, plan);

        // Start the writes on clk_ring edges of alternating parity. A clk_ring cycle is close to nine clk_core
        // cycles, so the seed load then falls in both phases of the arbiter, and in one of them on a grant.
        for (int step = 0; step < 8; step++) begin
          wait_core($urandom_range(10, 80));
          @(negedge clk_ring);
          if (ring_cycle % 2 != step % 2) begin
            @(negedge clk_ring);
          end
          write_seed(e, random_word());
        end

        // Change the target while the engine runs, which must not skip a set
        for (int step = 0; step < 6; step++) begin
          wait_core($urandom_range(10, 80));
          engine_old_target[e] = engine_config[e].target;
          engine_target_moving[e] = 1'b1;
          engine_config[e].target = engine_config[e].target + 4'($urandom_range(1, 15));
          reg_write(engine_address(e, ENG_TARGET), {28'h0, engine_config[e].target});
          wait_core(10);
          engine_target_moving[e] = 1'b0;
        end
        set_engine_run(e, 1'b0);

        // Keep one line at REPEAT_RATIO 255 until a seed or target write starts a new one
        $display("[%0d] engine %0d alone: seed and target writes while it repeats", core_cycle, e);
        plan = engine_plan(e % 2 == 0, 11'h0FF, 8, 8'd128, 8'd255);
        engine_fresh[e] = 1'b1;
        program_engine(e, plan);
        for (int step = 0; step < 6; step++) begin
          wait_core($urandom_range(20, 90));
          line_before = engine_last_line[e];
          if (step % 3 == 2) begin
            what = "target";
            engine_old_target[e] = engine_config[e].target;
            engine_target_moving[e] = 1'b1;
            engine_config[e].target = engine_config[e].target + 4'($urandom_range(1, 15));
            reg_write(engine_address(e, ENG_TARGET), {28'h0, engine_config[e].target});
            wait_core(10);
            engine_target_moving[e] = 1'b0;
          end else begin
            what = "seed";
            write_seed(e, random_word());
          end
          wait_core(30);
          if (engine_last_line[e] == line_before) begin
            repeat_errors++;
            if (repeat_errors == 1) begin
              fail($sformatf("engine %0d still repeats line %h after a %s write while it ran", e, line_before, what));
            end
          end
        end
        set_engine_run(e, 1'b0);
      end
      for (int e = 0; e < num_engines; e++) begin
        if (sequence_errors[e] != 0) begin
          $display("[%0d] engine %0d broke the sequential set order %0d times", core_cycle, e, sequence_errors[e]);
        end
        if (target_errors[e] != 0) begin
          $display("[%0d] engine %0d sent %0d requests for another slice than its target", core_cycle, e, target_errors[e]);
        end
      end
      if (repeat_errors != 0) begin
        $display("[%0d] %0d of %0d seed and target writes left the engine repeating the line of before the write",
                 core_cycle, repeat_errors, 6 * num_engines);
      end
    endtask

    task automatic run_test(input string name);
      case (name)
        "workload": run_workload();
        "evict": run_evict();
        "sameset": run_sameset();
        "faults": run_faults();
        "ids": run_ids();
        "stall": run_stall();
        "window": run_window();
        "ring": run_ring();
        "reset_core": run_reset_core();
        "reset_ring": run_reset_ring();
        "reset_step": run_reset_step();
        "engines": run_engines();
        default: fail($sformatf("unknown run %s", name));
      endcase
    endtask

  endclass

  bench_steps steps;

  // Watchdog
  initial begin
    real limit;
    limit = 3_000_000.0;
    #(limit);
    $display("BENCH FAIL: watchdog after %0.0f ns in run %s", limit, test_name);
    $finish;
  end

  initial begin
    reference = new();
    cluster = new();
    for (int id = 0; id < 256; id++) begin
      held_records[id].delete();
    end
    for (int f = 0; f < FAULT_KINDS; f++) begin
      fault_applied[f] = 0;
    end
    obs_valid = 1'b0;
    obs_data = '0;
    req_ready = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    scan_en = 1'b0;
    scan_in = '0;
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    void'($value$plusargs("test=%s", test_name));
    $display("[0] run %s, clk_core %0.3f ns, clk_ring 10 ns", test_name, core_period);
    steps = new();
    steps.power_up();
    steps.run_test(test_name);
    if (east_expect.size() > 1) begin
      fail($sformatf("%0d accepted records never reached the east port", east_expect.size()));
    end
    if (east_count != 0) begin
      $display("FIGURE west_east_cycles %0d", west_east_max);
    end
    if (repeats_across_programming != 0) begin
      $display("[%0d] %0d first requests after programming repeated the line from before it", core_cycle, repeats_across_programming);
    end
    $display("[%0d] %0d records checked on the east port, %0d requests on the north port", core_cycle, east_count, north_count);
    if (error_count != 0) begin
      $display("BENCH FAIL: %0d errors", error_count);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
