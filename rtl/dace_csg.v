// Dace-CSG top level

module dace_csg #(
  parameter NUM_ENGINES = 6
) (
  input          clk_core,
  input          clk_ring,
  input          rst_core_n,
  input          rst_ring_n,
  input          obs_valid,
  input  [127:0] obs_data,
  output         ann_valid,
  output [127:0] ann_data,
  output [3:0]   ann_verdict,
  output         req_valid,
  output [63:0]  req_data,
  input          req_ready,
  input          ring_in_valid,
  input  [7:0]   ring_in_data,
  output         ring_out_valid,
  output [7:0]   ring_out_data,
  input          scan_en,
  input  [8:0]   scan_in,
  output [8:0]   scan_out
);

  // Synchronize each reset in its own domain
  wire core_reset_released;
  wire ring_reset_released;

  sync_2ff core_reset_sync (
    .clk (clk_core),
    .rst (1'b0),
    .d   (rst_core_n),
    .q   (core_reset_released)
  );

  sync_2ff ring_reset_sync (
    .clk (clk_ring),
    .rst (1'b0),
    .d   (rst_ring_n),
    .q   (ring_reset_released)
  );

  wire rst_core = ~core_reset_released;
  wire rst_ring = ~ring_reset_released;

  // Tie the scan outputs until the chains are stitched
  assign scan_out = 9'd0;

  // Configuration from the register bank
  wire arm;
  wire clear_counters;
  wire clear_log;
  wire sweep_start;
  wire solver_start;
  wire [3:0] model_slice;
  wire [2:0] model_window;
  wire [15:0] age_limit;
  wire clear_valid;
  wire [7:0] clear_id;
  wire [159:0] hash_masks;
  wire [NUM_ENGINES-1:0] engine_run;
  wire [NUM_ENGINES-1:0] engine_random_sets;
  wire [NUM_ENGINES*8-1:0] engine_store_ratio;
  wire [NUM_ENGINES*8-1:0] engine_repeat_ratio;
  wire [NUM_ENGINES*4-1:0] engine_target_slice;
  wire [NUM_ENGINES*11-1:0] engine_set_base;
  wire [NUM_ENGINES*11-1:0] engine_set_mask;
  wire [NUM_ENGINES*29-1:0] engine_tag_base;
  wire [NUM_ENGINES*29-1:0] engine_tag_mask;
  wire [NUM_ENGINES-1:0] engine_seed_load;
  wire [NUM_ENGINES*32-1:0] engine_seed;

  // Hash solver
  wire solver_busy;
  wire hash_solvable;
  wire [115:0] corrections;

  hash_solver hash_solver (
    .clk         (clk_core),
    .rst         (rst_core),
    .start       (solver_start),
    .hash_masks  (hash_masks),
    .busy        (solver_busy),
    .solvable    (hash_solvable),
    .corrections (corrections)
  );

  // Stream engines
  wire [NUM_ENGINES-1:0] request_valid;
  wire [NUM_ENGINES*40-1:0] request_line;
  wire [NUM_ENGINES-1:0] request_store;
  wire [NUM_ENGINES-1:0] grant;

  genvar e;
  generate
    for (e = 0; e < NUM_ENGINES; e = e + 1) begin : engine
      stream_engine #(
        .ENGINE_INDEX (e)
      ) stream_engine (
        .clk           (clk_core),
        .rst           (rst_core),
        .run           (engine_run[e]),
        .random_sets   (engine_random_sets[e]),
        .store_ratio   (engine_store_ratio[e*8 +: 8]),
        .repeat_ratio  (engine_repeat_ratio[e*8 +: 8]),
        .target_slice  (engine_target_slice[e*4 +: 4]),
        .set_base      (engine_set_base[e*11 +: 11]),
        .set_mask      (engine_set_mask[e*11 +: 11]),
        .tag_base      (engine_tag_base[e*29 +: 29]),
        .tag_mask      (engine_tag_mask[e*29 +: 29]),
        .seed_load     (engine_seed_load[e]),
        .seed          (engine_seed[e*32 +: 32]),
        .hash_masks    (hash_masks),
        .corrections   (corrections),
        .request_valid (request_valid[e]),
        .request_line  (request_line[e*40 +: 40]),
        .request_store (request_store[e]),
        .grant         (grant[e])
      );
    end
  endgenerate

  // Arbiter
  wire [1:0] model_state;
  wire issue_enable = (model_state == 2'd2) & hash_solvable & !solver_busy;
  wire access_valid;
  wire [39:0] access_line;
  wire access_store;
  wire [3:0] access_engine;
  wire [7:0] access_id;
  wire credit_return;
  wire retire_valid;
  wire [7:0] retire_id;
  wire [255:0] id_busy;
  wire [8:0] outstanding;
  wire timeout_valid;
  wire [7:0] timeout_id;
  wire timeout_ready;
  wire arbiter_idle;

  req_arbiter #(
    .NUM_ENGINES (NUM_ENGINES)
  ) req_arbiter (
    .clk           (clk_core),
    .rst           (rst_core),
    .scan_en       (scan_en),
    .issue_enable  (issue_enable),
    .request_valid (request_valid),
    .request_line  (request_line),
    .request_store (request_store),
    .grant         (grant),
    .access_valid  (access_valid),
    .access_line   (access_line),
    .access_store  (access_store),
    .access_engine (access_engine),
    .access_id     (access_id),
    .credit_return (credit_return),
    .retire_valid  (retire_valid),
    .retire_id     (retire_id),
    .clear_valid   (clear_valid),
    .clear_id      (clear_id),
    .age_limit     (age_limit),
    .id_busy       (id_busy),
    .outstanding   (outstanding),
    .timeout_valid (timeout_valid),
    .timeout_id    (timeout_id),
    .timeout_ready (timeout_ready),
    .idle          (arbiter_idle)
  );

  // Shadow model
  wire sweep_active;
  wire model_pipeline_empty;
  wire prediction_valid;
  wire [7:0] prediction_id;
  wire [63:0] prediction_entry;
  wire push_valid;
  wire [63:0] push_data;

  shadow_model shadow_model (
    .clk              (clk_core),
    .rst              (rst_core),
    .scan_en          (scan_en),
    .access_valid     (access_valid),
    .access_line      (access_line),
    .access_store     (access_store),
    .access_engine    (access_engine),
    .access_id        (access_id),
    .model_slice      (model_slice),
    .model_window     (model_window),
    .hash_masks       (hash_masks),
    .sweep_start      (sweep_start),
    .arm              (arm),
    .model_state      (model_state),
    .sweep_active     (sweep_active),
    .pipeline_empty   (model_pipeline_empty),
    .prediction_valid (prediction_valid),
    .prediction_id    (prediction_id),
    .prediction_entry (prediction_entry),
    .push_valid       (push_valid),
    .push_data        (push_data)
  );

  // Prediction queue
  wire prediction_read_valid;
  wire [7:0] prediction_read_id;
  wire [63:0] prediction_read_entry;

  pred_queue pred_queue (
    .clk         (clk_core),
    .rst         (rst_core),
    .scan_en     (scan_en),
    .write_valid (prediction_valid),
    .write_id    (prediction_id),
    .write_entry (prediction_entry),
    .read_valid  (prediction_read_valid),
    .read_id     (prediction_read_id),
    .read_entry  (prediction_read_entry)
  );

  // North request port
  wire port_valid;
  wire port_empty;

  req_port req_port (
    .clk           (clk_core),
    .rst           (rst_core),
    .scan_en       (scan_en),
    .push_valid    (push_valid),
    .push_data     (push_data),
    .req_valid     (port_valid),
    .req_data      (req_data),
    .req_ready     (req_ready),
    .credit_return (credit_return),
    .empty         (port_empty)
  );

  // Withdraw the north request as soon as the synchronized reset rises
  assign req_valid = port_valid & ~rst_core;

  // Checker
  wire count_valid;
  wire [2:0] count_kind;
  wire [95:0] snapshot_counts;
  wire snapshot_agree;
  wire mismatch;
  wire [63:0] log_entry;

  record_checker record_checker (
    .clk                   (clk_core),
    .rst                   (rst_core),
    .obs_valid             (obs_valid),
    .obs_data              (obs_data),
    .ann_valid             (ann_valid),
    .ann_data              (ann_data),
    .ann_verdict           (ann_verdict),
    .prediction_read_valid (prediction_read_valid),
    .prediction_read_id    (prediction_read_id),
    .prediction_entry      (prediction_read_entry),
    .id_busy               (id_busy),
    .retire_valid          (retire_valid),
    .retire_id             (retire_id),
    .clear_valid           (clear_valid),
    .clear_id              (clear_id),
    .sweep_active          (sweep_active),
    .model_slice           (model_slice),
    .model_window          (model_window),
    .hash_masks            (hash_masks),
    .count_valid           (count_valid),
    .count_kind            (count_kind),
    .snapshot_counts       (snapshot_counts),
    .snapshot_agree        (snapshot_agree),
    .mismatch              (mismatch),
    .log_entry             (log_entry)
  );

  // Event counters
  wire timeout_logged = timeout_valid & timeout_ready;
  wire [31:0] fill_count;
  wire [31:0] hit_count;
  wire [31:0] writeback_count;
  wire [31:0] other_count;
  wire [31:0] snapshot_count;
  wire [31:0] mismatch_count;
  wire [31:0] timeout_count;
  wire [31:0] request_count;

  event_counters event_counters (
    .clk             (clk_core),
    .rst             (rst_core),
    .clear           (clear_counters),
    .record_valid    (count_valid),
    .record_kind     (count_kind),
    .snapshot_counts (snapshot_counts),
    .snapshot_agree  (snapshot_agree),
    .mismatch        (mismatch),
    .timeout         (timeout_logged),
    .request         (credit_return),
    .fill_count      (fill_count),
    .hit_count       (hit_count),
    .writeback_count (writeback_count),
    .other_count     (other_count),
    .snapshot_count  (snapshot_count),
    .mismatch_count  (mismatch_count),
    .timeout_count   (timeout_count),
    .request_count   (request_count)
  );

  // Mismatch log
  wire log_read_start;
  wire [7:0] log_read_index;
  wire log_read_done;
  wire [63:0] log_read_data;
  wire [8:0] log_count;
  wire [31:0] log_overflow;

  mismatch_log mismatch_log (
    .clk           (clk_core),
    .rst           (rst_core),
    .scan_en       (scan_en),
    .clear         (clear_log),
    .entry_valid   (mismatch),
    .entry_data    (log_entry),
    .timeout_valid (timeout_valid),
    .timeout_id    (timeout_id),
    .timeout_ready (timeout_ready),
    .read_start    (log_read_start),
    .read_index    (log_read_index),
    .read_done     (log_read_done),
    .read_data     (log_read_data),
    .count         (log_count),
    .overflow      (log_overflow)
  );

  // Register bank
  wire core_access_valid;
  wire core_access_write;
  wire [15:0] core_access_address;
  wire [31:0] core_access_data;
  wire core_reply_valid;
  wire [1:0] core_reply_status;
  wire [31:0] core_reply_data;

  csr_bank #(
    .NUM_ENGINES (NUM_ENGINES)
  ) csr_bank (
    .clk                  (clk_core),
    .rst                  (rst_core),
    .scan_en              (scan_en),
    .access_valid         (core_access_valid),
    .access_write         (core_access_write),
    .access_address       (core_access_address),
    .access_data          (core_access_data),
    .reply_valid          (core_reply_valid),
    .reply_status         (core_reply_status),
    .reply_data           (core_reply_data),
    .model_state          (model_state),
    .hash_ok              (hash_solvable),
    .solver_busy          (solver_busy),
    .corrections          (corrections),
    .arbiter_idle         (arbiter_idle),
    .model_pipeline_empty (model_pipeline_empty),
    .port_empty           (port_empty),
    .outstanding          (outstanding),
    .grant                (grant),
    .fill_count           (fill_count),
    .hit_count            (hit_count),
    .writeback_count      (writeback_count),
    .other_count          (other_count),
    .snapshot_count       (snapshot_count),
    .mismatch_count       (mismatch_count),
    .timeout_count        (timeout_count),
    .request_count        (request_count),
    .log_count            (log_count),
    .log_overflow         (log_overflow),
    .log_read_start       (log_read_start),
    .log_read_index       (log_read_index),
    .log_read_done        (log_read_done),
    .log_read_data        (log_read_data),
    .arm                  (arm),
    .clear_counters       (clear_counters),
    .clear_log            (clear_log),
    .sweep_start          (sweep_start),
    .solver_start         (solver_start),
    .model_slice          (model_slice),
    .model_window         (model_window),
    .age_limit            (age_limit),
    .clear_valid          (clear_valid),
    .clear_id             (clear_id),
    .hash_masks           (hash_masks),
    .engine_run           (engine_run),
    .engine_random_sets   (engine_random_sets),
    .engine_store_ratio   (engine_store_ratio),
    .engine_repeat_ratio  (engine_repeat_ratio),
    .engine_target_slice  (engine_target_slice),
    .engine_set_base      (engine_set_base),
    .engine_set_mask      (engine_set_mask),
    .engine_tag_base      (engine_tag_base),
    .engine_tag_mask      (engine_tag_mask),
    .engine_seed_load     (engine_seed_load),
    .engine_seed          (engine_seed)
  );

  // Ring node and bridge
  wire ring_access_ready;
  wire ring_access_start;
  wire ring_access_write;
  wire [15:0] ring_access_address;
  wire [31:0] ring_access_data;
  wire ring_reply_valid;
  wire [1:0] ring_reply_status;
  wire [31:0] ring_reply_data;

  ring_node ring_node (
    .clk            (clk_ring),
    .rst            (rst_ring),
    .in_valid       (ring_in_valid),
    .in_data        (ring_in_data),
    .out_valid      (ring_out_valid),
    .out_data       (ring_out_data),
    .access_ready   (ring_access_ready),
    .access_start   (ring_access_start),
    .access_write   (ring_access_write),
    .access_address (ring_access_address),
    .access_data    (ring_access_data),
    .reply_valid    (ring_reply_valid),
    .reply_status   (ring_reply_status),
    .reply_data     (ring_reply_data)
  );

  ring_bridge ring_bridge (
    .ring_clk            (clk_ring),
    .ring_rst            (rst_ring),
    .ring_access_start   (ring_access_start),
    .ring_access_write   (ring_access_write),
    .ring_access_address (ring_access_address),
    .ring_access_data    (ring_access_data),
    .ring_ready          (ring_access_ready),
    .ring_reply_valid    (ring_reply_valid),
    .ring_reply_status   (ring_reply_status),
    .ring_reply_data     (ring_reply_data),
    .core_clk            (clk_core),
    .core_rst            (rst_core),
    .core_access_valid   (core_access_valid),
    .core_access_write   (core_access_write),
    .core_access_address (core_access_address),
    .core_access_data    (core_access_data),
    .core_reply_valid    (core_reply_valid),
    .core_reply_status   (core_reply_status),
    .core_reply_data     (core_reply_data)
  );

endmodule
