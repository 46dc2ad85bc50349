diff -ruN a/rtl/csr_bank.v b/rtl/csr_bank.v
--- a/rtl/csr_bank.v
+++ b/rtl/csr_bank.v
@@ -57,10 +57,14 @@
   output [NUM_ENGINES*29-1:0]  engine_tag_base,
   output [NUM_ENGINES*29-1:0]  engine_tag_mask,
   output [NUM_ENGINES-1:0]     engine_seed_load,
-  output [NUM_ENGINES*32-1:0]  engine_seed
+  output [NUM_ENGINES*32-1:0]  engine_seed,
+  input                        halted,
+  output                       halt_on_mismatch,
+  output                       halt_on_timeout,
+  output                       resume
 );
 
-  localparam [7:0] VERSION = 8'd1;
+  localparam [7:0] VERSION = 8'd2;
   localparam [7:0] ENGINE_COUNT = NUM_ENGINES;
 
   localparam [1:0] STATUS_DONE = 2'd0;
@@ -132,6 +136,7 @@
   reg select_age;
   reg select_id_clear;
   reg select_outstanding;
+  reg select_halt_control;
   reg [7:0] select_mask;
   reg [3:0] select_correction;
   reg [9:0] select_counter;
@@ -148,6 +153,7 @@
   wire next_age = aligned & (word == 14'h04);
   wire next_id_clear = aligned & (word == 14'h05);
   wire next_outstanding = aligned & (word == 14'h06);
+  wire next_halt_control = aligned & (word == 14'h14);
   wire next_mask_page = aligned & lower_page & (command_address[7:5] == 3'd1);
   wire next_correction_page = aligned & lower_page & (command_address[7:4] == 4'h4);
   wire next_counter_page = aligned & lower_page & (command_address[7:6] == 2'd2) & (command_address[5:2] <= 4'd9);
@@ -155,7 +161,7 @@
   wire [7:0] next_mask = {8{next_mask_page}} & (8'd1 << command_address[4:2]);
   wire [3:0] next_correction = {4{next_correction_page}} & (4'd1 << command_address[3:2]);
   wire [9:0] next_counter = {10{next_counter_page}} & (10'd1 << command_address[5:2]);
-  wire next_exists = next_info | next_control | next_status | next_model | next_age | next_id_clear | next_outstanding | next_mask_page | next_correction_page | next_counter_page | next_log | (|engine_match);
+  wire next_exists = next_info | next_control | next_status | next_model | next_age | next_id_clear | next_outstanding | next_halt_control | next_mask_page | next_correction_page | next_counter_page | next_log | (|engine_match);
 
   always @(posedge clk) begin
     if (rst)
@@ -175,6 +181,7 @@
     select_age <= next_age;
     select_id_clear <= next_id_clear;
     select_outstanding <= next_outstanding;
+    select_halt_control <= next_halt_control;
     select_mask <= next_mask;
     select_correction <= next_correction;
     select_counter <= next_counter;
@@ -202,7 +209,9 @@
   reg sweep_pulse;
   reg solver_pulse;
   reg id_clear_pulse;
+  reg resume_pulse;
   reg [7:0] id_to_clear;
+  reg [1:0] halt_control;
 
   always @(posedge clk) begin
     if (rst) begin
@@ -214,6 +223,14 @@
     end
   end
 
+  // Keep the halt enables
+  always @(posedge clk) begin
+    if (rst)
+      halt_control <= 2'd0;
+    else if (write_accept & select_halt_control)
+      halt_control <= decode_data[1:0];
+  end
+
   // Clock the age limit only when it is written
   wire age_clk;
 
@@ -270,6 +287,7 @@
       sweep_pulse <= 1'b0;
       solver_pulse <= 1'b0;
       id_clear_pulse <= 1'b0;
+      resume_pulse <= 1'b0;
     end else begin
       arm_pulse <= write_accept & select_control & decode_data[0];
       clear_counters_pulse <= write_accept & select_control & decode_data[1];
@@ -277,6 +295,7 @@
       sweep_pulse <= write_accept & model_write;
       solver_pulse <= write_accept & (|select_mask);
       id_clear_pulse <= write_accept & select_id_clear;
+      resume_pulse <= write_accept & select_control & decode_data[3];
     end
   end
 
@@ -309,6 +328,9 @@
   assign model_window = window;
   assign age_limit = age;
   assign hash_masks = masks;
+  assign halt_on_mismatch = halt_control[0];
+  assign halt_on_timeout = halt_control[1];
+  assign resume = resume_pulse;
 
   // Engine registers
   wire [NUM_ENGINES*32-1:0] engine_read;
@@ -469,7 +491,7 @@
   // Select the core register read word
   wire pipeline_empty = arbiter_idle & model_pipeline_empty & port_empty;
   wire [31:0] info_word = {16'd0, VERSION, ENGINE_COUNT};
-  wire [31:0] status_word = {27'd0, pipeline_empty, solver_busy, hash_ok, model_state};
+  wire [31:0] status_word = {26'd0, halted, pipeline_empty, solver_busy, hash_ok, model_state};
   wire [31:0] model_word = {25'd0, window, slice};
 
   wire [31:0] mask_word =
@@ -506,6 +528,7 @@
     | ({32{select_model}} & model_word)
     | ({32{select_age}} & {16'd0, age})
     | ({32{select_outstanding}} & {23'd0, outstanding})
+    | ({32{select_halt_control}} & {30'd0, halt_control})
     | mask_word
     | correction_word
     | counter_word
diff -ruN a/rtl/dace_csg.v b/rtl/dace_csg.v
--- a/rtl/dace_csg.v
+++ b/rtl/dace_csg.v
@@ -139,6 +139,9 @@
   wire [7:0] timeout_id;
   wire timeout_ready;
   wire arbiter_idle;
+  wire halt_event;
+  wire resume;
+  wire halted;
 
   req_arbiter #(
     .NUM_ENGINES (NUM_ENGINES)
@@ -167,7 +170,10 @@
     .timeout_valid (timeout_valid),
     .timeout_id    (timeout_id),
     .timeout_ready (timeout_ready),
-    .idle          (arbiter_idle)
+    .idle          (arbiter_idle),
+    .halt_event    (halt_event),
+    .resume        (resume),
+    .halted        (halted)
   );
 
   // Shadow model
@@ -241,6 +247,9 @@
   assign req_valid = port_valid & ~rst_core;
 
   // Checker
+  wire timeout_logged = timeout_valid & timeout_ready;
+  wire halt_on_mismatch;
+  wire halt_on_timeout;
   wire count_valid;
   wire [2:0] count_kind;
   wire [95:0] snapshot_counts;
@@ -273,11 +282,14 @@
     .snapshot_counts       (snapshot_counts),
     .snapshot_agree        (snapshot_agree),
     .mismatch              (mismatch),
-    .log_entry             (log_entry)
+    .log_entry             (log_entry),
+    .halt_on_mismatch      (halt_on_mismatch),
+    .halt_on_timeout       (halt_on_timeout),
+    .timeout_logged        (timeout_logged),
+    .halt_event            (halt_event)
   );
 
   // Event counters
-  wire timeout_logged = timeout_valid & timeout_ready;
   wire [31:0] fill_count;
   wire [31:0] hit_count;
   wire [31:0] writeback_count;
@@ -400,7 +412,11 @@
     .engine_tag_base      (engine_tag_base),
     .engine_tag_mask      (engine_tag_mask),
     .engine_seed_load     (engine_seed_load),
-    .engine_seed          (engine_seed)
+    .engine_seed          (engine_seed),
+    .halted               (halted),
+    .halt_on_mismatch     (halt_on_mismatch),
+    .halt_on_timeout      (halt_on_timeout),
+    .resume               (resume)
   );
 
   // Ring node and bridge
diff -ruN a/rtl/record_checker.v b/rtl/record_checker.v
--- a/rtl/record_checker.v
+++ b/rtl/record_checker.v
@@ -25,7 +25,11 @@
   output [95:0]  snapshot_counts,
   input          snapshot_agree,
   output         mismatch,
-  output [63:0]  log_entry
+  output [63:0]  log_entry,
+  input          halt_on_mismatch,
+  input          halt_on_timeout,
+  input          timeout_logged,
+  output         halt_event
 );
 
   localparam [3:0] VERDICT_MATCH = 4'h0;
@@ -356,6 +360,18 @@
   assign mismatch = c3_valid & c3_verdict[3];
   assign log_entry = {8'd0, c3_data[51:12], c3_data[11:4], 1'b0, c3_data[2:0], c3_verdict};
 
+  // Register an enabled halt event for the arbiter (C4)
+  reg c4_halt;
+
+  always @(posedge clk) begin
+    if (rst)
+      c4_halt <= 1'b0;
+    else
+      c4_halt <= (mismatch & halt_on_mismatch) | (timeout_logged & halt_on_timeout);
+  end
+
+  assign halt_event = c4_halt;
+
   // Move the record east (C4)
   reg c4_valid;
   reg [127:0] c4_data;
diff -ruN a/rtl/req_arbiter.v b/rtl/req_arbiter.v
--- a/rtl/req_arbiter.v
+++ b/rtl/req_arbiter.v
@@ -27,7 +27,10 @@
   output                       timeout_valid,
   output [7:0]                 timeout_id,
   input                        timeout_ready,
-  output                       idle
+  output                       idle,
+  input                        halt_event,
+  input                        resume,
+  output                       halted
 );
 
   localparam [2:0] PORT_ENTRIES = 3'd4;
@@ -53,9 +56,22 @@
   reg [7:0] next_id;
   reg       next_valid;
 
+  // Hold the halt flag until a resume.
+  // An event in the cycle of a resume wins, so a failure seen while resuming still stops the engines.
+  reg halt_flag;
+
+  always @(posedge clk) begin
+    if (rst)
+      halt_flag <= 1'b0;
+    else
+      halt_flag <= halt_event | (halt_flag & !resume);
+  end
+
+  assign halted = halt_flag;
+
   // Serve the engines round robin
   reg  [NUM_ENGINES-1:0] above_last;
-  wire                   can_issue = decide && issue_enable && next_valid && credit_available;
+  wire                   can_issue = decide && issue_enable && next_valid && credit_available && !halt_flag;
   wire [NUM_ENGINES-1:0] eligible = request_valid & {NUM_ENGINES{can_issue}};
   wire [NUM_ENGINES-1:0] eligible_above = eligible & above_last;
   wire [NUM_ENGINES-1:0] candidates = (|eligible_above) ? eligible_above : eligible;
