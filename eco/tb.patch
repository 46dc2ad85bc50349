diff -ruN a/tb/csg_reference.sv b/tb/csg_reference.sv
--- a/tb/csg_reference.sv
+++ b/tb/csg_reference.sv
@@ -122,6 +122,10 @@
     int timeout_entries;
     int log_total;
 
+    // Halt on error
+    bit [1:0] halt_control;
+    bit halted;
+
     // Coverage of the verdict codes
     int verdict_seen [16];
 
@@ -145,6 +149,8 @@
       for (int e = 0; e < 16; e++) begin
         engine_issued[e] = '0;
       end
+      halt_control = '0;
+      halted = 1'b0;
     endfunction
 
     function void sweep();
@@ -359,6 +365,9 @@
         mismatch_count++;
         mismatch_entry.push_back(log_entry(record, verdict));
         log_total++;
+        if (halt_control[0]) begin
+          halted = 1'b1;
+        end
       end
       verdict_seen[verdict]++;
       return verdict;
@@ -372,6 +381,14 @@
       timeout_count++;
       timeout_entries++;
       log_total++;
+      if (halt_control[1]) begin
+        halted = 1'b1;
+      end
+    endfunction
+
+    // Resume after a halt
+    function void resume();
+      halted = 1'b0;
     endfunction
 
   endclass
diff -ruN a/tb/dace_csg_tb.sv b/tb/dace_csg_tb.sv
--- a/tb/dace_csg_tb.sv
+++ b/tb/dace_csg_tb.sv
@@ -14,6 +14,7 @@
   localparam bit [15:0] REG_OUTSTANDING = 16'h0018;
   localparam bit [15:0] REG_HASH_MASK = 16'h0020;
   localparam bit [15:0] REG_CORRECTION = 16'h0040;
+  localparam bit [15:0] REG_HALT_CONTROL = 16'h0050;
   localparam bit [15:0] REG_FILL_COUNT = 16'h0080;
   localparam bit [15:0] REG_HIT_COUNT = 16'h0084;
   localparam bit [15:0] REG_WRITEBACK_COUNT = 16'h0088;
@@ -63,6 +64,28 @@
 
   localparam int SLOTS = 8192;
   localparam real RESET_NS = 40.0;
+  localparam bit [7:0] INFO_VERSION = 8'd2;
+  localparam bit [31:0] CONTROL_RESUME = 32'h8;
+
+  // Halt bounds, in clk_core edges from the west edge of the halting record
+  localparam int HALT_FLAG_EDGE = 5;
+  localparam int HALT_LAST_OFFER = 10;
+  localparam int HALT_MOST_AFTER = 4;
+  localparam int HALT_SETTLE = 100;
+
+  // Timeouts in the halt run, T = 64 cycles
+  localparam bit [31:0] HALT_AGE_LIMIT = 32'd1;
+  localparam int HALT_TIMEOUT_UNIT = 64;
+
+  // Counter clears in a record stream, in clk_core cycles
+  localparam bit [31:0] CONTROL_CLEAR_COUNTERS = 32'h2;
+  localparam int CLEAR_STREAM_CYCLES = 1200;
+  localparam int CLEAR_STOP_MOST = 30;
+  localparam int CLEAR_SETTLE = 20;
+
+  // Pattern slots of the clear run besides the record kinds
+  localparam int SLOT_IDLE = -1;
+  localparam int SLOT_MALFORMED = 5;
 
   typedef bit [7:0] byte_queue_t [$];
 
@@ -251,6 +274,15 @@
   longint west_busy_window = 0;
   bit west_count_window = 1'b0;
 
+  // Halt on error, from the west edge of the record that set the flag
+  longint halt_event_edge = -1;
+  bit halt_ready_held = 1'b0;
+  bit halt_valid_at_event = 1'b0;
+  int halt_north_after = 0;
+  longint halt_last_north = 0;
+  bit north_closed = 1'b0;
+  bit status_empty = 1'b0;
+
   // East port
   east_item_t east_expect [$];
   int west_east_max = 0;
@@ -445,6 +477,7 @@
   function automatic void send_record(west_item_t item, longint accept_edge);
     bit [127:0] data;
     bit [3:0] verdict;
+    bit halted_before;
     east_item_t expectation;
     data = item.data;
     if (item.snapshot_live) begin
@@ -461,7 +494,17 @@
     end
     obs_valid = 1'b1;
     obs_data = data;
+    halted_before = reference.halted;
     verdict = reference.judge(data);
+    if (reference.halted && !halted_before) begin
+      halt_event_edge = accept_edge;
+      halt_ready_held = !ready_stall && ready_percent == 100;
+      halt_valid_at_event = req_valid;
+      halt_north_after = 0;
+      halt_last_north = 0;
+      $display("[%0d] record %h with verdict %h at edge %0d halts the block, req_valid %0d", core_cycle, data, verdict,
+               accept_edge, req_valid);
+    end
     if (!faults_allowed && verdict >= VERDICT_HIT_MISMATCH) begin
       fail($sformatf("bench: the reference judges %h as %h in a phase without faults", data, verdict));
     end
@@ -626,6 +669,29 @@
     end
   endfunction
 
+  // Check a transfer against the halt
+  function automatic void check_halt_request(bit [63:0] request, longint accept_edge);
+    if (north_closed) begin
+      fail($sformatf("request %h transferred at edge %0d while the block is halted and its requests in flight have left",
+                     request, accept_edge));
+    end
+    if (!reference.halted || halt_event_edge < 0 || accept_edge <= halt_event_edge + HALT_FLAG_EDGE) begin
+      return;
+    end
+    halt_north_after++;
+    halt_last_north = accept_edge;
+    if (halt_north_after > HALT_MOST_AFTER) begin
+      fail($sformatf("request %h is transfer %0d after the halted flag was set at edge %0d, at most %0d may follow",
+                     request, halt_north_after, halt_event_edge + HALT_FLAG_EDGE, HALT_MOST_AFTER));
+    end
+
+    // Check the last offer with req_ready at 1 since the event
+    if (halt_ready_held && accept_edge > halt_event_edge + HALT_LAST_OFFER + 1) begin
+      fail($sformatf("request %h transferred at edge %0d, so it was offered from edge %0d, %0d edges after the halting record and not at most %0d",
+                     request, accept_edge, accept_edge - 1, accept_edge - 1 - halt_event_edge, HALT_LAST_OFFER));
+    end
+  endfunction
+
   function automatic bit fault_fits(int fault, prediction_t entry, outcome_t outcome);
     case (fault)
       FAULT_FLIP_KIND, FAULT_TAG_HIGH: return entry.tracked;
@@ -688,6 +754,7 @@
     int engine;
     int flip;
     check_request(request);
+    check_halt_request(request, accept_edge);
     line = request[39:0];
     id = request[52:45];
     engine = int'(request[44:41]);
@@ -797,6 +864,9 @@
     end
     ready = !core_in_reset && rst_core_n && !ready_stall && chance(ready_percent);
     req_ready = ready;
+    if (!ready) begin
+      halt_ready_held = 1'b0;
+    end
     if (!core_checks_on || !req_valid || cycle <= core_fall_edge) begin
       return;
     end
@@ -879,6 +949,8 @@
       engine_fresh[e] = 1'b0;
     end
     store_hit_line.delete();
+    halt_event_edge = -1;
+    north_closed = 1'b0;
   endfunction
 
   // Engine registers
@@ -1022,6 +1094,10 @@
     return rank == 4;
   endfunction
 
+  function automatic west_item_t malformed_item();
+    return plain_item({random_unchecked(), random_word(), 8'(random_word()), 8'h00, 1'(random_word()), 3'($urandom_range(5, 7))});
+  endfunction
+
   function automatic bit [127:0] first_record_choice(int choice);
     case (choice)
       0: return {96'h0, 20'(random_word()), 8'h00, 1'b0, KIND_SNAPSHOT};
@@ -1257,8 +1333,11 @@
       hash_ok = data[2];
       busy = data[3];
       empty = data[4];
-      if (data[31:5] != 0) begin
-        fail($sformatf("STATUS reads %h, bits 31 to 5 are not 0", data));
+      if (data[31:6] != 0) begin
+        fail($sformatf("STATUS reads %h, bits 31 to 6 are not 0", data));
+      end
+      if (data[5] != reference.halted) begin
+        fail($sformatf("STATUS reads %h, halted %0d, expected %0d", data, data[5], reference.halted));
       end
     endtask
 
@@ -1416,8 +1495,8 @@
       reg_read(REG_INFO, info);
       num_engines = int'(info[7:0]);
       $display("[%0d] INFO %h: %0d engines, version %0d", core_cycle, info, num_engines, info[15:8]);
-      if (info[15:8] != 8'd1 || info[31:16] != 0 || num_engines < 6 || num_engines > 12) begin
-        fail($sformatf("INFO reads %h, expected version 1 and 6 to 12 engines", info));
+      if (info[15:8] != INFO_VERSION || info[31:16] != 0 || num_engines < 6 || num_engines > 12) begin
+        fail($sformatf("INFO reads %h, expected version %0d and 6 to 12 engines", info, INFO_VERSION));
       end
     endtask
 
@@ -2185,6 +2264,18 @@
         end
         reg_expect(engine_address(e, ENG_ISSUED), 32'h0, $sformatf("ENG_ISSUED %0d", e));
       end
+
+      // A core reset returns every engine register to 0, whatever was written before it
+      $display("[%0d] engine registers after a core reset", core_cycle);
+      wait_core_phase();
+      core_reset_from_now(RESET_NS, 1'b0);
+      wait_core(10);
+      wait_ring(4);
+      for (int e = 0; e < num_engines; e++) begin
+        for (bit [15:0] offset = ENG_CTRL; offset <= ENG_ISSUED; offset += 4) begin
+          reg_expect(engine_address(e, offset), 32'h0, $sformatf("engine %0d register %h after a core reset", e, offset));
+        end
+      end
       for (int e = 0; e < num_engines; e++) begin
         for (int r = 0; r < 7; r++) begin
           reg_write(engine_address(e, 16'(4 * r)), 32'h0);
@@ -2280,7 +2371,7 @@
       end else begin
         reply = ring_received[0];
         check_reply_form(reply, 1'b0);
-        if ({reply.bytes[2], reply.bytes[3], reply.bytes[4], reply.bytes[5]} != {16'h0000, 8'h01, 8'(num_engines)}) begin
+        if ({reply.bytes[2], reply.bytes[3], reply.bytes[4], reply.bytes[5]} != {16'h0000, INFO_VERSION, 8'(num_engines)}) begin
           fail("the reply to the first of two frames is not INFO");
         end
       end
@@ -2498,7 +2589,7 @@
 
       // Check that the next access gets its own reply
       ring_access(1'b0, REG_INFO, 32'h0, status, data, replied);
-      if (!replied || status != STATUS_DONE || data != {16'h0000, 8'h01, 8'(num_engines)}) begin
+      if (!replied || status != STATUS_DONE || data != {16'h0000, INFO_VERSION, 8'(num_engines)}) begin
         fail($sformatf("read of INFO after a withdrawn log read: replied %0d status %0d data %h", replied, status, data));
       end
       drain("after the withdrawn log read");
@@ -2662,7 +2753,7 @@
       end
       $display("[%0d] core resets: %0d done, %0d aborted; %0d writes done after the reset, %0d cleared", core_cycle,
                outcome[0], outcome[1], outcome[2], outcome[3]);
-      reg_expect(REG_INFO, {16'h0000, 8'h01, 8'(num_engines)}, "INFO after the core resets");
+      reg_expect(REG_INFO, {16'h0000, INFO_VERSION, 8'(num_engines)}, "INFO after the core resets");
 
       // Ring reset: a cut frame is never done, a lost reply stays lost, no other register changes
       reg_write(REG_MODEL_SELECT, 32'h0000_0035);
@@ -3008,6 +3099,565 @@
       end
     endtask
 
+    // Set the halt enables in the block and the reference
+    task automatic set_halt_control(input bit [1:0] enables);
+      reg_write(REG_HALT_CONTROL, {30'h0, enables});
+      reference.halt_control = enables;
+    endtask
+
+    // Check that the north port carries traffic at least at half the model's rate
+    task automatic expect_traffic(input string what);
+      longint earlier;
+      earlier = north_count;
+      wait_core(1000);
+      $display("[%0d] %s: %0d requests in 1000 cycles", core_cycle, what, north_count - earlier);
+      if (north_count - earlier < 400) begin
+        fail($sformatf("%s: %0d requests in 1000 cycles, expected traffic to go on", what, north_count - earlier));
+      end
+    endtask
+
+    task automatic wait_for_halt(input string what, input int limit);
+      longint stop;
+      stop = core_cycle + limit;
+      while (!reference.halted && core_cycle < stop) begin
+        wait_core(1);
+      end
+      if (!reference.halted) begin
+        fail($sformatf("%s: no record halted the block", what));
+      end
+    endtask
+
+    // Let the requests in flight leave, then allow no more transfers
+    task automatic close_north_port(input string what);
+      wait_core(HALT_SETTLE);
+      $display("[%0d] %s: %0d requests transferred after the flag was set, the last at edge %0d after the halting record",
+               core_cycle, what, halt_north_after, halt_north_after == 0 ? 0 : halt_last_north - halt_event_edge);
+      north_closed = 1'b1;
+    endtask
+
+    // Read the request counts twice while halted, with the reference and with each other
+    task automatic check_halted_counts(input string what, input int counted_engine, input bit [31:0] count);
+      for (int pass = 0; pass < 2; pass++) begin
+        reg_expect(REG_REQUEST_COUNT, reference.request_count, $sformatf("REQUEST_COUNT while halted, %s", what));
+        for (int e = 0; e < num_engines; e++) begin
+          reg_expect(engine_address(e, ENG_ISSUED), reference.engine_issued[e], $sformatf("ENG_ISSUED %0d while halted, %s", e, what));
+        end
+        reg_expect(engine_address(counted_engine, ENG_COUNT), count - 32'(engine_sent[counted_engine]),
+                   $sformatf("ENG_COUNT %0d while halted, %s", counted_engine, what));
+        if (pass == 0) begin
+          wait_core(500);
+        end
+      end
+    endtask
+
+    // Resume and check that traffic starts again
+    task automatic resume_traffic(input string what);
+      $display("[%0d] resume after %s", core_cycle, what);
+      halt_event_edge = -1;
+      north_closed = 1'b0;
+      reg_write(REG_CONTROL, CONTROL_RESUME);
+      reference.resume();
+      check_halt_flag(what);
+      expect_traffic($sformatf("after the resume from %s", what));
+    endtask
+
+    task automatic check_halt_flag(input string what);
+      bit [1:0] state;
+      bit hash_ok;
+      bit busy;
+      bit empty;
+      $display("[%0d] %s: STATUS.halted expected %0d", core_cycle, what, reference.halted);
+      read_status(state, hash_ok, busy, empty);
+      status_empty = empty;
+    endtask
+
+    // Wait out the timeout window of a held request
+    task automatic time_out_held(input int id);
+      while (core_cycle < reference.use_start[id] + 2 * HALT_TIMEOUT_UNIT + 512 + HALT_SETTLE) begin
+        wait_core(10);
+      end
+      reg_expect(REG_TIMEOUT_COUNT, reference.timeout_count + 1, $sformatf("TIMEOUT_COUNT after ID %0d was held", id));
+      reference.note_timeout();
+    endtask
+
+    // Halt enables, a halt at full rate, at a stalled port, by a timeout and with the log full, resume and resets
+    task automatic run_halt();
+      engine_config_t plans [$];
+      bit [7:0] timeout_ids [$];
+      bit [31:0] issued [16];
+      bit [31:0] data;
+      bit [31:0] count_before;
+      bit [1:0] enables;
+      longint earlier;
+      longint start;
+      int id;
+      int extra;
+      string errors;
+      random_model();
+      faults_allowed = 1'b1;
+      for (int e = 0; e < num_engines; e++) begin
+        plans.push_back(engine_plan(e % 2 == 0, 11'h03F, 5, 8'd96, 8'd24));
+      end
+
+      // Engine 0 counts down, engine 1 keeps a sequential set order across each halt
+      plans[0].count = 32'd50000;
+      plans[1].random_sets = 1'b0;
+      plans[1].repeat_ratio = 8'd0;
+      set_cluster(4, 40, 10, 50);
+      ready_percent = 100;
+
+      // Reset value and fields
+      $display("[%0d] HALT_CONTROL fields", core_cycle);
+      reg_expect(REG_HALT_CONTROL, 32'h0, "HALT_CONTROL after reset");
+      reg_write(REG_HALT_CONTROL, 32'hFFFF_FFFF);
+      reg_expect(REG_HALT_CONTROL, 32'h3, "HALT_CONTROL after all ones");
+      set_halt_control(2'b00);
+      reg_write(REG_CONTROL, CONTROL_RESUME);
+      check_halt_flag("resume while not halted");
+
+      // Errors with both enables at 0, or with only the other enable, halt nothing
+      start_traffic(plans);
+      wait_core(600);
+      reg_write(REG_AGE_LIMIT, HALT_AGE_LIMIT);
+      for (int round = 0; round < 3; round++) begin
+        enables = round == 0 ? 2'b00 : round == 1 ? 2'b10 : 2'b01;
+        errors = enables == 2'b00 ? "mismatches and a timeout" : enables == 2'b10 ? "mismatches" : "a timeout";
+        set_halt_control(enables);
+        $display("[%0d] HALT_CONTROL %b with %s", core_cycle, enables, errors);
+        if (enables != 2'b01) begin
+          fault_queue.push_back(FAULT_FLIP_KIND);
+          fault_queue.push_back(FAULT_TAG_LOW);
+          west_ready.push_back(malformed_item());
+        end
+        if (enables != 2'b10) begin
+          fault_queue.push_back(FAULT_HOLD);
+        end
+        wait_faults(3000);
+        if (enables != 2'b10) begin
+          id = first_held();
+          time_out_held(id);
+          timeout_ids.push_back(8'(id));
+          release_held(id);
+        end
+        expect_traffic($sformatf("HALT_CONTROL %b", enables));
+        check_halt_flag($sformatf("errors with HALT_CONTROL %b", enables));
+      end
+      reg_write(REG_AGE_LIMIT, 32'h0);
+      finish_phase("no halt");
+      check_log(timeout_ids.size(), timeout_ids);
+
+      // A mismatch with every engine at full rate
+      $display("[%0d] a mismatch halts the block with every engine at full rate", core_cycle);
+      set_halt_control(2'b01);
+      start_traffic(plans);
+      wait_core(600);
+      earlier = north_count;
+      wait_core(400);
+      if (north_count - earlier < 190) begin
+        fail($sformatf("%0d requests in 400 cycles before the halt, expected the model's full rate", north_count - earlier));
+      end
+      fault_queue.push_back(FAULT_FLIP_KIND);
+      wait_for_halt("full rate", 3000);
+      close_north_port("full rate");
+      check_halt_flag("halted at full rate");
+
+      // Judge, count and log records while halted, a later mismatch too
+      west_ready.push_back(malformed_item());
+      west_ready.push_back(other_item(other_line(1'b0, 8'h00)));
+      west_ready.push_back(snapshot_item(1'b0, 2'd0));
+      west_ready.push_back(snapshot_item(1'b1, 2'd1));
+      wait_core(200);
+      drain("halted at full rate");
+      check_counters("halted at full rate");
+      check_halted_counts("full rate", 0, plans[0].count);
+      check_halt_flag("halted at full rate, drained");
+      if (!status_empty) begin
+        fail("STATUS.pipeline empty reads 0 after the requests in flight of a halted block left");
+      end
+      check_log(timeout_ids.size(), timeout_ids);
+      reg_read(engine_address(0, ENG_COUNT), count_before);
+      resume_traffic("a mismatch at full rate");
+      reg_read(engine_address(0, ENG_COUNT), data);
+      if (data >= count_before) begin
+        fail($sformatf("ENG_COUNT 0 reads %0d after the resume, %0d before it", data, count_before));
+      end
+
+      // A halt while the north port stalls with a request offered
+      $display("[%0d] a mismatch halts the block while the north port stalls", core_cycle);
+      ready_stall = 1'b1;
+      wait_core(60);
+      if (!req_valid) begin
+        fail("no request offered on the stalled north port");
+      end
+      west_ready.push_back(malformed_item());
+      wait_for_halt("stalled port", 100);
+      if (!halt_valid_at_event) begin
+        fail("req_valid was 0 when the block halted at the stalled port");
+      end
+      wait_core(300);
+      if (!req_valid) begin
+        fail("req_valid fell during the halt before its request transferred");
+      end
+      check_halt_flag("halted at a stalled port");
+      if (status_empty) begin
+        fail("STATUS.pipeline empty reads 1 while granted requests wait at the stalled north port");
+      end
+
+      // Grants are counted, transfers wait
+      reg_expect(REG_REQUEST_COUNT, reference.request_count, "REQUEST_COUNT while halted at a stalled port");
+      for (int e = 0; e < num_engines; e++) begin
+        reg_read(engine_address(e, ENG_ISSUED), issued[e]);
+      end
+      reg_read(engine_address(0, ENG_COUNT), count_before);
+      earlier = north_count;
+      ready_stall = 1'b0;
+      wait_core(60);
+      $display("[%0d] %0d granted requests transferred after the stall ended", core_cycle, north_count - earlier);
+      if (north_count == earlier) begin
+        fail("no granted request transferred after the stall of a halted block ended");
+      end
+      close_north_port("stalled port");
+      for (int e = 0; e < num_engines; e++) begin
+        if (issued[e] != reference.engine_issued[e]) begin
+          fail($sformatf("ENG_ISSUED %0d read %0d while halted at the stalled port, but %0d of its requests were granted",
+                         e, issued[e], reference.engine_issued[e]));
+        end
+      end
+      if (count_before != plans[0].count - 32'(engine_sent[0])) begin
+        fail($sformatf("ENG_COUNT 0 read %0d while halted at the stalled port, expected %0d", count_before,
+                       plans[0].count - 32'(engine_sent[0])));
+      end
+      drain("halted at a stalled port");
+      check_counters("halted at a stalled port");
+
+      // A resume at the edge of an event leaves the flag set, so nothing is granted
+      // A resume that won would clear the flag for one cycle, which lets a grant through only when the arbiter
+      // decides in that cycle. The rounds therefore start the ring write at random core and ring phases.
+      for (int round = 0; round < 8; round++) begin
+        $display("[%0d] resume while a mismatch arrives in every cycle, round %0d", core_cycle, round);
+        for (int i = 0; i < 600; i++) begin
+          west_ready.push_back(malformed_item());
+        end
+        wait_core(20);
+        wait_ring($urandom_range(0, 1));
+        wait_core($urandom_range(0, 8));
+        reg_write(REG_CONTROL, CONTROL_RESUME);
+        $display("[%0d] resume answered, %0d mismatches still to come", core_cycle, west_ready.size());
+        if (west_ready.size() == 0) begin
+          fail("the mismatches ran out before the resume was answered");
+        end
+        drain("resume with an event in every cycle");
+        check_halt_flag("resume with an event in every cycle");
+      end
+      check_counters("events and resumes");
+      resume_traffic("resumes with events");
+
+      // A timeout halts the block, and not before the ID has been in use for T
+      $display("[%0d] a timeout halts the block", core_cycle);
+      reg_write(REG_CONTROL, 32'h4);
+      reference.clear_log();
+      set_halt_control(2'b10);
+      reg_write(REG_AGE_LIMIT, HALT_AGE_LIMIT);
+      timeout_ids.delete();
+      fault_queue.push_back(FAULT_HOLD);
+      wait_faults(3000);
+      id = first_held();
+      start = reference.use_start[id];
+      while (core_cycle < start + HALT_TIMEOUT_UNIT / 2) begin
+        wait_core(1);
+      end
+      earlier = north_count;
+      while (core_cycle < start + HALT_TIMEOUT_UNIT) begin
+        wait_core(1);
+      end
+      if (north_count - earlier < HALT_TIMEOUT_UNIT / 8) begin
+        fail($sformatf("%0d requests while ID %0d was in use for %0d to %0d cycles, before any timeout", north_count - earlier,
+                       id, HALT_TIMEOUT_UNIT / 2, HALT_TIMEOUT_UNIT));
+      end
+      time_out_held(id);
+      timeout_ids.push_back(8'(id));
+      north_closed = 1'b1;
+      check_halt_flag("halted by a timeout");
+
+      // Only a resume or a core reset clears the flag, not the enables
+      set_halt_control(2'b00);
+      check_halt_flag("halted, enables cleared");
+      release_held(id);
+      reg_write(REG_AGE_LIMIT, 32'h0);
+      drain("halted by a timeout");
+      check_counters("halted by a timeout");
+      check_log(1, timeout_ids);
+      resume_traffic("a timeout");
+
+      // A timeout, then a mismatch, halts the block with the log full
+      $display("[%0d] a timeout halts the block with the log full", core_cycle);
+      extra = 270 - reference.log_total;
+      for (int i = 0; i < extra; i++) begin
+        west_ready.push_back(malformed_item());
+      end
+      wait_core(400);
+      reg_expect(REG_LOG_COUNT, 32'd256, "LOG_COUNT before the halt");
+      set_halt_control(2'b10);
+      reg_write(REG_AGE_LIMIT, HALT_AGE_LIMIT);
+      fault_queue.push_back(FAULT_HOLD);
+      wait_faults(3000);
+      id = first_held();
+      time_out_held(id);
+      north_closed = 1'b1;
+      release_held(id);
+      reg_write(REG_AGE_LIMIT, 32'h0);
+      drain("halted by a timeout with the log full");
+      check_counters("halted by a timeout with the log full");
+      check_halt_flag("halted by a timeout with the log full");
+      resume_traffic("a timeout with the log full");
+      $display("[%0d] a mismatch halts the block with the log full", core_cycle);
+      set_halt_control(2'b11);
+      fault_queue.push_back(FAULT_WRITEBACK_TAG);
+      wait_for_halt("log full", 3000);
+      close_north_port("log full");
+      drain("halted by a mismatch with the log full");
+      check_counters("halted by a mismatch with the log full");
+      check_halt_flag("halted by a mismatch with the log full");
+
+      // A ring reset alone keeps the flag and the enables
+      $display("[%0d] ring reset while halted", core_cycle);
+      wait_ring(1);
+      away_from_edges();
+      ring_reset_from_now(RESET_NS);
+      wait_ring(5);
+      check_halt_flag("after a ring reset");
+      reg_expect(REG_HALT_CONTROL, 32'h3, "HALT_CONTROL after a ring reset");
+
+      // A core reset clears both
+      $display("[%0d] core reset while halted", core_cycle);
+      wait_core_phase();
+      core_reset_from_now(RESET_NS, 1'b1);
+      wait_core(10);
+      wait_ring(4);
+      check_halt_flag("after a core reset");
+      reg_expect(REG_HALT_CONTROL, 32'h0, "HALT_CONTROL after a core reset");
+      restart_after_core_reset(plans, 1'b0);
+      fault_queue.push_back(FAULT_FLIP_KIND);
+      wait_faults(3000);
+      expect_traffic("after the core reset, with a mismatch");
+      check_halt_flag("after the core reset, with a mismatch");
+      finish_phase("after the core reset");
+      report_verdicts();
+    endtask
+
+    // Schedule records with unknown IDs from an edge, one pattern slot per cycle from a phase of the pattern
+    task automatic schedule_unknown_ids(input int pattern [$], input int phase, input longint first,
+                                        output bit [2:0] kinds [$], output longint edges [$]);
+      int slot;
+      bit [39:0] line;
+      west_item_t item;
+      kinds.delete();
+      edges.delete();
+      for (int i = 0; i < CLEAR_STREAM_CYCLES; i++) begin
+        slot = pattern[(i + phase) % pattern.size()];
+        if (slot == SLOT_IDLE) begin
+          continue;
+        end
+        line = {random_word(), 8'(random_word())};
+        case (slot)
+          int'(KIND_FILL): item = plain_item(completion_record(1'b0, 1'b0, 8'(random_word()), line));
+          int'(KIND_HIT): item = plain_item(completion_record(1'b1, 1'b0, 8'(random_word()), line));
+          int'(KIND_WRITEBACK): item = plain_item(writeback_record(8'(random_word()), line));
+          int'(KIND_OTHER): item = other_item(other_line(1'b0, 8'h00));
+          default: item = malformed_item();
+        endcase
+        west_at(item, first + i);
+        kinds.push_back(item.data[2:0]);
+        edges.push_back(first + i);
+      end
+    endtask
+
+    // Drop the scheduled records after an edge
+    task automatic west_cut(input longint last, input longint stream_end);
+      for (longint edge_number = last + 1; edge_number <= stream_end; edge_number++) begin
+        west_scheduled -= west_slot[int'(edge_number % SLOTS)].size();
+        west_slot[int'(edge_number % SLOTS)].delete();
+      end
+    endtask
+
+    // Read the counts after a clear and find the first record that they include
+    // Every record is counted whole on one side of the clear, so the counts must be those of every record from
+    // one point of the stream on. That point lies between the start of the write and the start of its reply.
+    task automatic check_clear_split(input string what, input bit [2:0] kinds [$], input longint edges [$],
+                                     input longint write_start, input longint reply_edge, output int taken);
+      bit [31:0] fills;
+      bit [31:0] hits;
+      bit [31:0] writebacks;
+      bit [31:0] others;
+      bit [31:0] mismatches;
+      int counted [8];
+      int split;
+      reg_read(REG_FILL_COUNT, fills);
+      reg_read(REG_HIT_COUNT, hits);
+      reg_read(REG_WRITEBACK_COUNT, writebacks);
+      reg_read(REG_OTHER_COUNT, others);
+      reg_read(REG_MISMATCH_COUNT, mismatches);
+      $display("[%0d] %s: FILL_COUNT %0d, HIT_COUNT %0d, WRITEBACK_COUNT %0d, OTHER_COUNT %0d, MISMATCH_COUNT %0d", core_cycle,
+               what, fills, hits, writebacks, others, mismatches);
+
+      // Walk back from the end of the stream, counting the records after each point
+      for (int k = 0; k < 8; k++) begin
+        counted[k] = 0;
+      end
+      split = -1;
+      taken = -1;
+      for (int i = kinds.size(); i >= 0; i--) begin
+        if (i < kinds.size()) begin
+          if (edges[i] < write_start) begin
+            break;
+          end
+          counted[kinds[i]]++;
+        end
+        if (i > 0 && edges[i - 1] > reply_edge) begin
+          continue;
+        end
+
+        // Every record but another requester's is a mismatch
+        if (fills == counted[KIND_FILL] && hits == counted[KIND_HIT] && writebacks == counted[KIND_WRITEBACK]
+            && others == counted[KIND_OTHER]
+            && mismatches == counted[KIND_FILL] + counted[KIND_HIT] + counted[KIND_WRITEBACK] + counted[5] + counted[6] + counted[7]) begin
+          split = i;
+          break;
+        end
+      end
+      if (split < 0) begin
+        fail($sformatf("%s: FILL_COUNT %0d, HIT_COUNT %0d, WRITEBACK_COUNT %0d, OTHER_COUNT %0d and MISMATCH_COUNT %0d after a counter clear are not the counts of the records from any one point on, between edges %0d and %0d",
+                       what, fills, hits, writebacks, others, mismatches, write_start, reply_edge));
+      end else if (split == 0 || split == kinds.size()) begin
+        fail($sformatf("%s: the counter clear fell outside the stream of records", what));
+      end else begin
+        taken = int'(kinds[split - 1]);
+        $display("[%0d] %s: the clear took the record of kind %0d at edge %0d and left the one of kind %0d at edge %0d", core_cycle,
+                 what, kinds[split - 1], edges[split - 1], kinds[split], edges[split]);
+      end
+    endtask
+
+    // Write a counter clear while a pattern of records runs, then stop the records soon after the reply
+    task automatic clear_in_stream(input string what, input int pattern [$], input int phase, input int stop_after,
+                                   output int taken);
+      bit [2:0] kinds [$];
+      longint edges [$];
+      longint first;
+      longint write_start;
+      longint reply_edge;
+      longint last;
+
+      // Start the stream on a clk_ring edge, so that the phase alone moves the pattern under the clear
+      @(negedge clk_ring);
+      first = core_cycle + 2;
+      schedule_unknown_ids(pattern, phase, first, kinds, edges);
+      write_start = core_cycle;
+      fork
+        reg_write(REG_CONTROL, CONTROL_CLEAR_COUNTERS);
+        begin
+          while (!ring_in_frame && core_cycle < write_start + CLEAR_STREAM_CYCLES) begin
+            @(negedge clk_core);
+          end
+          reply_edge = core_cycle;
+          wait_core(stop_after);
+
+          // The records of the next two edges may already be on their way to the port
+          last = core_cycle + 2;
+          west_cut(last, first + CLEAR_STREAM_CYCLES - 1);
+        end
+      join
+      wait_core(CLEAR_SETTLE);
+      $display("[%0d] %s: records from edge %0d, clear written from edge %0d, reply at edge %0d, last record at edge %0d",
+               core_cycle, what, first, write_start, reply_edge, last);
+      if (last >= first + CLEAR_STREAM_CYCLES) begin
+        fail($sformatf("%s: the records ran out before the reply to the counter clear", what));
+      end
+
+      // Keep the records that were sent
+      while (edges.size() != 0 && edges[edges.size() - 1] > last) begin
+        void'(edges.pop_back());
+        void'(kinds.pop_back());
+      end
+      check_clear_split(what, kinds, edges, write_start, reply_edge, taken);
+    endtask
+
+    // Counter clears through the ring while records with unknown IDs arrive, with no engine running
+    task automatic run_clear();
+      int fills_only [$];
+      int mixed [$];
+      int taken;
+      int taken_count [8];
+      int unmatched;
+      arm_model();
+      faults_allowed = 1'b1;
+      for (int k = 0; k < 8; k++) begin
+        taken_count[k] = 0;
+      end
+      unmatched = 0;
+
+      // A fill in every cycle, the records stopped up to 30 cycles after the reply
+      fills_only = '{int'(KIND_FILL)};
+      for (int trial = 0; trial < 4; trial++) begin
+        clear_in_stream($sformatf("clear in fills, trial %0d", trial), fills_only, 0, 10 * trial, taken);
+      end
+
+      // Every counted kind, other requesters, malformed records and idle cycles, the pattern stepped under the clear
+      // The clear reaches the counters a cycle earlier or later from one write to the next, so the pattern is
+      // stepped through twice.
+      mixed = '{int'(KIND_FILL), int'(KIND_HIT), int'(KIND_WRITEBACK), SLOT_IDLE, int'(KIND_HIT), int'(KIND_OTHER), SLOT_MALFORMED,
+                int'(KIND_FILL)};
+      for (int trial = 0; trial < 2 * mixed.size(); trial++) begin
+        clear_in_stream($sformatf("clear in mixed records, trial %0d", trial), mixed, trial % mixed.size(),
+                        (7 * trial) % (CLEAR_STOP_MOST + 1), taken);
+        if (taken >= 0) begin
+          taken_count[taken]++;
+        end else begin
+          unmatched++;
+        end
+      end
+      $display("[%0d] the clears in mixed records took a fill %0d times, a hit %0d, a writeback %0d, another requester's record %0d, a malformed record %0d",
+               core_cycle, taken_count[KIND_FILL], taken_count[KIND_HIT], taken_count[KIND_WRITEBACK], taken_count[KIND_OTHER],
+               taken_count[5] + taken_count[6] + taken_count[7]);
+      if (unmatched == 0 && (taken_count[KIND_FILL] == 0 || taken_count[KIND_HIT] == 0 || taken_count[KIND_WRITEBACK] == 0)) begin
+        fail("the counter clears in mixed records never took a fill, a hit or a writeback");
+      end
+
+      // A clear with no record, then every counter against the reference
+      reg_write(REG_CONTROL, CONTROL_CLEAR_COUNTERS);
+      reference.clear_counters();
+      check_counters("counter clears");
+      report_verdicts();
+      require_verdicts('{VERDICT_OTHER, VERDICT_UNKNOWN_ID, VERDICT_MALFORMED});
+    endtask
+
+    // Run each of the names joined by plus signs, the later ones after both resets
+    task automatic run_tests(input string names);
+      int first;
+      first = 0;
+      for (int i = 0; i <= names.len(); i++) begin
+        if (i == names.len() || names[i] == "+") begin
+          if (first != 0) begin
+            reset_between_runs();
+          end
+          run_test(names.substr(first, i - 1));
+          first = i + 1;
+        end
+      end
+    endtask
+
+    task automatic reset_between_runs();
+      stop_engines();
+      drain("end of the run");
+      $display("[%0d] both resets before the next run", core_cycle);
+      wait_core_phase();
+      both_reset_from_now(RESET_NS, 1'b0);
+      wait_core(10);
+      wait_ring(4);
+      faults_allowed = 1'b0;
+      ready_percent = 100;
+      set_cluster(4, 40, 10, 50);
+    endtask
+
     task automatic run_test(input string name);
       case (name)
         "workload": run_workload();
@@ -3022,6 +3672,8 @@
         "reset_ring": run_reset_ring();
         "reset_step": run_reset_step();
         "engines": run_engines();
+        "halt": run_halt();
+        "clear": run_clear();
         default: fail($sformatf("unknown run %s", name));
       endcase
     endtask
@@ -3061,7 +3713,7 @@
     $display("[0] run %s, clk_core %0.3f ns, clk_ring 10 ns", test_name, core_period);
     steps = new();
     steps.power_up();
-    steps.run_test(test_name);
+    steps.run_tests(test_name);
     if (east_expect.size() > 1) begin
       fail($sformatf("%0d accepted records never reached the east port", east_expect.size()));
     end
diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -38,8 +38,8 @@
     "data": [],
     "seconds": 40,
     "timescale": "1ns/1ps",
-    "plusargs": ["+test=workload", "+test=evict", "+test=sameset", "+test=faults", "+test=ids", "+test=stall",
-                 "+test=window", "+test=ring", "+test=reset_core", "+test=reset_ring", "+test=reset_step",
+    "plusargs": ["+test=workload", "+test=evict", "+test=sameset", "+test=faults+clear", "+test=ids", "+test=stall",
+                 "+test=window", "+test=ring+halt", "+test=reset_core", "+test=reset_ring", "+test=reset_step",
                  "+test=engines"]
   },
   "spec": "doc/interface.rst",
