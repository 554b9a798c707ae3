diff -ru a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -81,7 +81,8 @@
       "+test=apb_reset",
       "+test=strobes",
       "+test=errors",
-      "+test=crossbar"
+      "+test=crossbar",
+      "+test=armed_state"
     ]
   },
   "spec": "doc/specification.rst",
diff -ru a/tb/pimb_tb_tests.sv b/tb/pimb_tb_tests.sv
--- a/tb/pimb_tb_tests.sv
+++ b/tb/pimb_tb_tests.sv
@@ -6,6 +6,8 @@
   import pimb_model_pkg::*;
   import pimb_tb_pkg::*;
 
+  localparam int HELD_AHEAD = 400;   // samples from an ARM to its swap sample, for a cancel to win
+
   class pimb_bench extends pimb_harness;
 
     function new(virtual pimb_tb_drive_if drive_if, virtual pimb_tb_sense_if sense_if);
@@ -25,6 +27,10 @@
         "strobes":    test_strobes();
         "errors":     test_errors();
         "crossbar":   test_crossbar();
+        "armed_across_apb_reset":   test_armed_across_apb_reset();
+        "armed_with_idle_carriers": test_armed_with_idle_carriers();
+        "armed_at_core_flag":       test_armed_at_core_flag();
+        "armed_state":              test_armed_state();
         default:      fail($sformatf("unknown test %s", test_name));
       endcase
       finish_checks();
@@ -1287,16 +1293,10 @@
       apb_reset_assert();
       apb_cycles(6);
       apb_reset_release_served();
-      apb_read_expect(ADDRESS_COMMAND, 32'h0, COMMAND_ARMED);
       check_shadow();
-      core_cycles(2 * LATENCY);
-      wait_core_ready();
-      apb_cycles(CROSSING_CYCLES + 2);
-      expected_status |= STATUS_DONE;
-      check_status();
-      apb_read_expect(ADDRESS_SWAP_SAMPLE, swap_sample);
-      current_swap_sample = swap_sample;
-      clear_status(STATUS_DONE);
+      wait_swap_done(index, SWAP_IN_TIME);
+      if (current_swap_sample != swap_sample)
+        fail($sformatf("the swap held across the APB reset took sample %0d, expected %0d", current_swap_sample, swap_sample));
       apb_read_expect(ADDRESS_COMMAND, COMMAND_CORE_READY);
 
       stage = "apb reset with a table write waiting";
@@ -1327,35 +1327,36 @@
       check_sample_count_live();
       check_status();
 
-      stage = "arm after an apb reset, long before the earlier swap sample";
-      swap_across_apb_reset(-100, 0, 0, 0, 0);
-      swap_across_apb_reset(3, 0, 0, 0, 0);
-      swap_across_apb_reset(100, 0, 0, 0, 0);
-
-      stage = "cancel after an apb reset, with only the earlier swap on its way";
-      swap_across_apb_reset(0, 0, 0, 1, 0);
-
-      stage = "arm and cancel after an apb reset, before the earlier swap sample";
-      swap_across_apb_reset(3, 0, 0, 0, 1);
-
-      // SWAP_AT of Y is 3 samples after S_X, 50 before it, or 100 after it, in turn
-      for (int step = 0; step <= (LATENCY + 15) / 2; step++) begin
-        int offset;
-        offset = 2 * step - 6;
-        stage = $sformatf("arm after an apb reset, completing at t0 %s %0d of the earlier swap sample",
-                          offset < 0 ? "-" : "+", offset < 0 ? -offset : offset);
-        swap_across_apb_reset(step % 3 == 0 ? 3 : (step % 3 == 1 ? -50 : 100), 1, offset, 0, 0);
-      end
-
-      // An ARM written less than 8 apb_clk cycles before the APB reset may be accepted or not; a
-      // CANCEL written before the APB reset may reach the core or not
+      stage = "apb reset with a swap held, then an arm long before its sample";
+      swap_held_across_apb_reset(-100, 0, 0);
+      swap_held_across_apb_reset(3, 0, 0);
+      swap_held_across_apb_reset(100, 0, 0);
+
+      stage = "cancel after an apb reset, with a swap held";
+      swap_held_across_apb_reset(100, 1, 0);
+
+      stage = "apb reset with a swap held, then an arm and a cancel";
+      swap_held_across_apb_reset(100, 0, 1);
+
+      // The ARM completes from before the held swap's sample to after ARMED must have dropped
+      for (int step = 0; step < 11; step++) begin
+        int offsets [11] = '{-6, 10, 22, 30, 45, 60, 75, 90, 105, 120, 135};
+        stage = $sformatf("apb reset with a swap held, arm completing at t0 %s %0d of its sample",
+                          offsets[step] < 0 ? "-" : "+", offsets[step] < 0 ? -offsets[step] : offsets[step]);
+        arm_at_held_swap_end(offsets[step]);
+      end
+
+      // An ARM written less than 8 apb_clk cycles before the APB reset may be accepted or not, and
+      // ARMED says which from F1 + 4. An accepted swap is cancelled or left to complete in turn. A
+      // CANCEL written just before the APB reset may reach the core or not.
       for (int k = 0; k < 12; k++) begin
+        bit armed;
         if (k < 10)
           stage = $sformatf("apb reset %0d apb_clk cycles after an arm", k);
         else
           stage = $sformatf("apb reset %0d apb_clk cycles after a cancel", k - 10);
         write_config(random_config());
-        arm_swap(sample_number + 150, index, 0);
+        arm_swap(sample_number + HELD_AHEAD, index, 0);
         if (k >= 10) begin
           apb_cycles(CROSSING_CYCLES + 1);
           cancel_swap(index);
@@ -1366,11 +1367,11 @@
         apb_reset_assert();
         apb_cycles(3);
         apb_reset_release_served();
-        apb_read_expect(ADDRESS_COMMAND, COMMAND_CORE_READY);
+        read_armed(armed);
+        if (k >= CROSSING_CYCLES && k < 10 && !armed)
+          fail("an ARM written 8 apb_clk cycles or more before the APB reset was not accepted");
+        settle_after_apb_reset(index, armed, k >= 10, k % 2 == 0);
         check_shadow();
-        wait_samples(swaps[index].swap_at + 1);
-        core_cycles(LATENCY + 1);
-        settle_after_apb_reset(index, k >= 8 && k < 10, k >= 10);
         apb_read_expect(ADDRESS_COMMAND, COMMAND_CORE_READY);
       end
 
@@ -1588,13 +1589,15 @@
       apb_read_expect(ADDRESS_SWAP_AT, 32'h0);
     endtask
 
-    // An ARM that completes at F0 or F0 + 1 may or may not be accepted
+    // An ARM that completes at F0 or F0 + 1 may or may not be accepted, and ARMED says which from
+    // F1 + 4
     task arm_at_apb_reset(int completion);
       int index;
       int unsigned swap_at;
+      bit armed;
 
       write_config(varied_config(random_config()));
-      swap_at = sample_number + 150;
+      swap_at = sample_number + HELD_AHEAD;
       apb_write(ADDRESS_SWAP_AT, swap_at);
       shadow_swap_at = swap_at;
       index = new_swap_record(swap_at);
@@ -1611,289 +1614,500 @@
         fail($sformatf("bench fault: the ARM did not complete at F0 + %0d", completion));
       apb_cycles(3);
       apb_reset_release_served();
-      apb_read_expect(ADDRESS_COMMAND, COMMAND_CORE_READY);
-      wait_samples(swap_at + 1);
-      core_cycles(LATENCY + 1);
-      settle_after_apb_reset(index, 0, 0);
+      read_armed(armed);
+      settle_after_apb_reset(index, armed, 0, completion == 1);
     endtask
 
     function bit same_time(real a, real b);
       return a - b < 0.01 && b - a < 0.01;
     endfunction
 
-    // SWAP ACROSS AN APB RESET
-    // Swap X is accepted with its sample S_X far ahead, and the APB reset clears ARMED. Software then
-    // writes configuration Y with SWAP_AT = S_X + y_offset and ARMs it, at once or (timed) so that
-    // the ARM completes arm_offset core cycles after t0(S_X). The core keeps X until S_X has left
-    // the output register at t0(S_X) + 21, and accepts Y from the next edge and at most 8 apb_clk
-    // cycles after the later of that edge and the ARM. With cancel_only, a CANCEL is written
-    // instead of Y and has no effect; with cancel_y, a CANCEL follows Y's ARM and cancels Y alone.
-    task swap_across_apb_reset(int y_offset, bit timed, int arm_offset, bit cancel_only, bit cancel_y);
-      register_read_t reads [$];
-      int             x_index;
-      int             y_index;
-      int             arm_edge;
-      int unsigned    x_sample;
-      int unsigned    y_swap_at;
-      int unsigned    y_sample;
-      int unsigned    lowest;
-      int unsigned    highest;
-      real            target;
-      real            planned_t0;
-      real            x_leaves;
-      real            y_leaves;
-      real            y_arm_done;
-      real            accept_deadline;
-      real            cancel_deadline;
-      bit             y_late;
-      logic [31:0]    previous_sample;
-      value_piece_t   status_pieces [$];
-      value_piece_t   sample_pieces [$];
-      value_piece_t   command_pieces [$];
+    // SWAPS HELD ACROSS AN APB RESET
+    // The core keeps a swap that it has accepted through an APB reset, and ARMED reads 1 for it
+    task read_armed(output bit armed);
+      logic [31:0] command;
+      apb_read(ADDRESS_COMMAND, command);
+      if (command[31:1] !== 31'h1)
+        fail($sformatf("COMMAND reads %08h, expected CORE_READY and no reserved bit", command));
+      armed = command[0] === 1'b1;
+    endtask
 
-      // A core reset now and then keeps the phases inside the table entries that are loaded
+    // A core reset now and then keeps the phases inside the table entries that are loaded
+    task keep_phases_in_tables();
       if (sample_number > 4000) begin
         core_reset_assert();
         core_cycles(4);
         core_reset_release();
         wait_core_ready();
       end
+    endtask
+
+    // While ARMED reads 1, writes of the shadow, SWAP_AT and ARM end with PSLVERR and change nothing
+    task writes_refused_while_armed();
+      int s;
+      int k;
+      s = test_range(0, NUM_SLOTS - 1);
+      k = test_range(0, 3);
+      apb_write(ADDRESS_SLOT + 16'(4 * s), ~shadow.slot[s], 1);
+      apb_write(ADDRESS_TERM_SEL, ~shadow.term_sel, 1);
+      apb_write(ADDRESS_TERM_CONJ, 32'(~shadow.term_conj), 1);
+      apb_write(ADDRESS_FCW + 16'(4 * k), ~shadow.fcw[k], 1);
+      apb_write(ADDRESS_DELAY, shadow.delay == 10'd7 ? 32'd8 : 32'd7, 1);
+      apb_write(ADDRESS_SWAP_AT, sample_number, 1);
+      apb_write(ADDRESS_COMMAND, COMMAND_ARM, 1);
+      check_shadow();
+    endtask
+
+    // CANCEL of a swap that the core holds, whose sample comes after the cancel must have reached
+    // the core. CANCELLED is set before ARMED reads 0, and ARMED reads 0 within 20 apb_clk cycles.
+    task cancel_held_swap(int index);
+      logic [31:0] command;
+      logic [31:0] status;
+      logic [31:0] swap_sample;
+      real         deadline;
+      bit          dropped;
+
+      cancel_swap(index);
+      deadline = apb_cycles_after(swaps[index].cancel_done_time, CANCEL_CYCLES);
+      dropped = 0;
+      for (int poll = 0; poll < CANCEL_CYCLES && !dropped; poll++) begin
+        apb_read(ADDRESS_COMMAND, command);
+        if (command[1] !== 1'b1)
+          fail($sformatf("CORE_READY reads 0 while a swap is held (COMMAND %08h)", command));
+        if (command[0] === 1'b0)
+          dropped = 1;
+        else if (last_setup_edge_time >= deadline - 1.0e-6)
+          break;
+      end
+      if (!dropped) begin
+        fail($sformatf("ARMED still reads 1 %0d apb_clk cycles after the CANCEL of the swap at %0d",
+                       CANCEL_CYCLES, swaps[index].swap_at));
+        wait_swap_done(index, SWAP_RACE);
+        return;
+      end
+
+      apb_read(ADDRESS_STATUS, status);
+      apb_read(ADDRESS_SWAP_SAMPLE, swap_sample);
+      if (status[1:0] !== 2'b10)
+        fail($sformatf("STATUS reads %08h once ARMED has dropped after a CANCEL, expected CANCELLED without DONE", status));
+      if (swap_sample !== current_swap_sample)
+        fail($sformatf("SWAP_SAMPLE reads %0d after a cancel, expected %0d", swap_sample, current_swap_sample));
+      if (sample_time.exists(swaps[index].swap_at) && sample_time[swaps[index].swap_at] < deadline)
+        fail($sformatf("bench fault: sample %0d came before the cancel had to reach the core", swaps[index].swap_at));
+      resolve_swap(index, 1);
+      expected_status |= STATUS_CANCELLED;
+      if ((status & STATUS_ALL) !== expected_status)
+        fail($sformatf("STATUS reads %08h after the cancel, expected %08h", status, expected_status));
+      clear_status(STATUS_CANCELLED);
+    endtask
+
+    // Settles a swap armed just before an APB reset, after ARMED was read at F1 + 4. The core holds
+    // it exactly when ARMED read 1, and it is then cancelled (cancel) or left to complete. One with
+    // a CANCEL written before the reset may end either way.
+    task settle_after_apb_reset(int index, bit armed, bit cancel_written, bit cancel);
+      if (cancel_written) begin
+        wait_swap_done(index, SWAP_RACE);
+      end else if (armed && cancel) begin
+        cancel_held_swap(index);
+      end else if (armed) begin
+        wait_swap_done(index, SWAP_IN_TIME);
+      end else begin
+        wait_samples(swaps[index].swap_at + 1);
+        core_cycles(LATENCY + 1);
+        apb_read_expect(ADDRESS_COMMAND, COMMAND_CORE_READY);
+        check_status();
+        apb_read_expect(ADDRESS_SWAP_SAMPLE, current_swap_sample);
+        resolve_swap(index, 1);
+      end
+      $display("NOTE %s: ARMED %b at F1 + 4, %0s", stage, armed,
+               swaps[index].cancelled ? (armed || cancel_written ? "cancelled" : "not accepted") : "done");
+    endtask
+
+    // Swap X is accepted with its sample 1,000 samples ahead, and an APB reset follows. Writes of the
+    // configuration and ARM are refused until X has been cancelled (cancel_x) or has left the
+    // output register. Swap Y then goes as usual, with SWAP_AT y_offset samples from the count at
+    // its ARM, and with cancel_y a CANCEL follows its ARM at once.
+    task swap_held_across_apb_reset(int y_offset, bit cancel_x, bit cancel_y);
+      int          x_index;
+      int          y_index;
+      int unsigned lowest;
+      int unsigned highest;
+
+      keep_phases_in_tables();
       start_traffic(TRAFFIC_FULL);
       core_cycles(2);
-      previous_sample = current_swap_sample;
       write_config(random_config());
+      arm_swap(sample_number + 1000, x_index, !cancel_x);
+      apb_cycles(CROSSING_CYCLES + 2);
+      apb_reset_assert();
+      apb_cycles(3);
+      apb_reset_release_served();
+      apb_read_expect(ADDRESS_COMMAND, COMMAND_ARMED | COMMAND_CORE_READY);
+      writes_refused_while_armed();
+      if (cancel_x)
+        cancel_held_swap(x_index);
+      else
+        wait_swap_done(x_index, SWAP_IN_TIME);
 
-      // X, with its sample placed for a timed ARM of Y about 75 apb_clk cycles from now
-      if (timed) begin
-        arm_edge = apb_grid_index($realtime) + 75;
-        target = apb_grid_time(arm_edge) - real'(arm_offset) * core_period;
-        x_sample = sample_number + int'($floor((target - predicted_t0(sample_number)) / (2.0 * core_period) + 0.5));
-        planned_t0 = predicted_t0(x_sample);
+      write_config(random_config());
+      lowest = sample_number;
+      arm_swap(sample_number + 32'(y_offset), y_index, 0);
+      highest = sample_number + (CROSSING_CYCLES + 1) * int'(apb_period / core_period) / 2 + 1;
+      if (cancel_y) begin
+        cancel_swap(y_index);
+        wait_swap_done(y_index, SWAP_RACE);
+      end else if (y_offset >= 100) begin
+        wait_swap_done(y_index, SWAP_IN_TIME);
       end else begin
-        x_sample = sample_number + 450;
+        wait_swap_done(y_index, SWAP_LATE, lowest, highest);
       end
+      $display("NOTE %s: X %0s, Y with SWAP_AT %0d %0s", stage, cancel_x ? "cancelled" : "done",
+               swaps[y_index].swap_at, swaps[y_index].cancelled ? "cancelled" : $sformatf("took sample %0d", swaps[y_index].swap_sample));
+    endtask
+
+    // Swap X is held across an APB reset, and a TERM_SEL write and an ARM follow back to back, the
+    // ARM completing offset core cycles after t0 of X's sample. Each must be refused when it
+    // completes before that sample leaves the output register, and performed when it is set up 9
+    // apb_clk cycles or more after, and an ARM never fails after a write that was performed. A
+    // performed ARM arms the cleared shadow with SWAP_AT 0, which is late.
+    task arm_at_held_swap_end(int offset);
+      int          x_index;
+      int          y_index;
+      int          arm_edge;
+      int unsigned x_sample;
+      int unsigned lowest;
+      int unsigned highest;
+      real         target;
+      real         planned_t0;
+      real         x_leaves;
+      real         armed_until;
+      real         write_setup;
+      real         write_done;
+      real         arm_setup;
+      real         arm_done;
+      logic [31:0] term_sel;
+      logic [31:0] data;
+      pimb_config_t fresh;
+      bit          write_error;
+      bit          arm_error;
+
+      keep_phases_in_tables();
+      start_traffic(TRAFFIC_FULL);
+      core_cycles(2);
+      write_config(random_config());
+      arm_edge = apb_grid_index($realtime) + 75;
+      target = apb_grid_time(arm_edge) - real'(offset) * core_period;
+      x_sample = sample_number + int'($floor((target - predicted_t0(sample_number)) / (2.0 * core_period) + 0.5));
+      planned_t0 = predicted_t0(x_sample);
       arm_swap(x_sample, x_index);
       apb_cycles(CROSSING_CYCLES + 2);
-
       apb_reset_assert();
       apb_cycles(3);
       apb_reset_release_served();
-      apb_read_expect(ADDRESS_COMMAND, COMMAND_CORE_READY);
+      apb_read_expect(ADDRESS_COMMAND, COMMAND_ARMED | COMMAND_CORE_READY);
 
-      y_arm_done = 0.0;
+      // TERM_SEL completes at arm_edge - 2 and the ARM at arm_edge
+      if (apb_grid_index($realtime + 0.001) > arm_edge - 4)
+        fail("bench fault: the timed ARM is too late");
+      while (apb_grid_index($realtime + 0.001) < arm_edge - 4)
+        @(posedge drive.apb_clk);
+      fresh = random_config();
+      term_sel = fresh.term_sel;
+      apb_checked(1, ADDRESS_TERM_SEL, term_sel, data, write_error, -1);
+      write_setup = last_setup_edge_time;
+      write_done = last_done_time;
+      lowest = sample_number;
+      apb_checked(1, ADDRESS_COMMAND, COMMAND_ARM, data, arm_error, -1);
+      arm_setup = last_setup_edge_time;
+      arm_done = last_done_time;
+      if (!same_time(arm_done, apb_grid_time(arm_edge)))
+        fail("bench fault: the timed ARM did not complete at the planned edge");
       y_index = -1;
-      if (cancel_only) begin
-        apb_write(ADDRESS_COMMAND, COMMAND_CANCEL);
-      end else begin
-        write_config(random_config());
-        y_swap_at = x_sample + 32'(y_offset);
-        apb_write(ADDRESS_SWAP_AT, y_swap_at);
-        shadow_swap_at = y_swap_at;
-        y_index = new_swap_record(y_swap_at, x_sample);
-        if (timed) begin
-          if (apb_grid_index($realtime + 0.001) > arm_edge - 2)
-            fail("bench fault: the timed ARM is too late");
-          while (apb_grid_index($realtime + 0.001) < arm_edge - 2)
-            @(posedge drive.apb_clk);
-        end
-        apb_write(ADDRESS_COMMAND, COMMAND_ARM);
-        y_arm_done = last_done_time;
-        swaps[y_index].arm_done_time = y_arm_done;
-        if (timed && !same_time(y_arm_done, apb_grid_time(arm_edge)))
-          fail("bench fault: the timed ARM did not complete at the planned edge");
-        if (cancel_y)
-          cancel_swap(y_index);
-      end
-
-      // Follow COMMAND, STATUS and SWAP_SAMPLE until Y has ended, or X alone has
-      for (int poll = 0; poll < 600; poll++) begin
-        register_read_t one;
-        logic [15:0] address;
-        bit finished;
-        address = poll % 3 == 0 ? ADDRESS_COMMAND : (poll % 3 == 1 ? ADDRESS_STATUS : ADDRESS_SWAP_SAMPLE);
-        apb_read(address, one.value);
-        one.address = address;
-        one.setup = last_setup_edge_time;
-        one.done = last_done_time;
-        reads.push_back(one);
-        if (cancel_only)
-          finished = address == ADDRESS_SWAP_SAMPLE && one.value === x_sample;
-        else
-          finished = address == ADDRESS_COMMAND && one.value[0] === 1'b0;
-        if (finished) begin
-          for (int k = 0; k < 2; k++) begin
-            apb_read(k == 0 ? ADDRESS_STATUS : ADDRESS_SWAP_SAMPLE, one.value);
-            one.address = k == 0 ? ADDRESS_STATUS : ADDRESS_SWAP_SAMPLE;
-            one.setup = last_setup_edge_time;
-            one.done = last_done_time;
-            reads.push_back(one);
-          end
-          break;
-        end
-      end
-      if (reads[$].address != ADDRESS_SWAP_SAMPLE || reads.size() < 5) begin
-        fail("the swaps did not end within 600 reads");
-        return;
-      end
+      if (!arm_error) begin
+        y_index = new_swap_record(32'h0);
+        swaps[y_index].arm_done_time = arm_done;
+        highest = sample_number + (CROSSING_CYCLES + 1) * int'(apb_period / core_period) / 2 + 1;
+      end
+      if (!write_error)
+        shadow.term_sel = term_sel;
+      apb_read_expect(ADDRESS_TERM_SEL, shadow.term_sel);
+      if (!write_error && arm_error)
+        fail("an ARM ended with PSLVERR right after a TERM_SEL write had been performed");
 
-      // Timeline of X
-      if (!sample_time.exists(x_sample)) begin
-        fail($sformatf("bench fault: sample %0d of X was not taken", x_sample));
-        return;
-      end
-      if (timed && !same_time(sample_time[x_sample], planned_t0))
+      wait_samples(x_sample + 1);
+      if (!same_time(sample_time[x_sample], planned_t0))
         fail($sformatf("bench fault: X's sample was taken at %0.3f ns, planned for %0.3f ns",
                        sample_time[x_sample], planned_t0));
       x_leaves = sample_time[x_sample] + real'(LATENCY) * core_period;
-      status_pieces.delete();
-      sample_pieces.delete();
-      command_pieces.delete();
-      status_pieces.push_back('{0.0, expected_status, expected_status});
-      status_pieces.push_back('{x_leaves, expected_status | STATUS_DONE, expected_status | STATUS_DONE});
-      sample_pieces.push_back('{0.0, previous_sample, previous_sample});
-      sample_pieces.push_back('{x_leaves, x_sample, x_sample});
-      command_pieces.push_back('{0.0, COMMAND_CORE_READY, COMMAND_CORE_READY});
-
-      // Y: accepted from the edge after X's sample leaves, by the deadline
-      if (!cancel_only) begin
-        accept_deadline = apb_cycles_after(x_leaves + core_period > y_arm_done ? x_leaves + core_period : y_arm_done,
-                                           CROSSING_CYCLES);
-        command_pieces.push_back('{y_arm_done, COMMAND_CORE_READY | COMMAND_ARMED,
-                                   COMMAND_CORE_READY | COMMAND_ARMED});
+      armed_until = apb_cycles_after(x_leaves, ARMED_CYCLES);
+      if (!write_error && write_done < x_leaves)
+        fail($sformatf("TERM_SEL write done at %0.3f ns was performed, before the held swap's sample left at %0.3f ns",
+                       write_done, x_leaves));
+      if (write_error && write_setup >= armed_until - 1.0e-6)
+        fail($sformatf("TERM_SEL write set up at %0.3f ns ended with PSLVERR, 9 apb_clk cycles after the held swap's sample left at %0.3f ns",
+                       write_setup, x_leaves));
+      if (!arm_error && arm_done < x_leaves)
+        fail($sformatf("ARM done at %0.3f ns was performed, before the held swap's sample left at %0.3f ns",
+                       arm_done, x_leaves));
+      if (arm_error && arm_setup >= armed_until - 1.0e-6)
+        fail($sformatf("ARM set up at %0.3f ns ended with PSLVERR, 9 apb_clk cycles after the held swap's sample left at %0.3f ns",
+                       arm_setup, x_leaves));
+
+      if (arm_error) begin
+        wait_swap_done(x_index, SWAP_IN_TIME);
+      end else begin
+        current_swap_sample = x_sample;
+        expected_status |= STATUS_DONE;
+        wait_swap_done(y_index, SWAP_LATE, lowest, highest);
       end
-      if (cancel_y) begin
-        cancel_deadline = apb_cycles_after(swaps[y_index].cancel_done_time > accept_deadline
-                                           ? swaps[y_index].cancel_done_time : accept_deadline, CANCEL_CYCLES);
-        status_pieces.push_back('{x_leaves + core_period, expected_status | STATUS_DONE,
-                                  expected_status | STATUS_DONE | STATUS_CANCELLED});
-        status_pieces.push_back('{cancel_deadline, expected_status | STATUS_DONE | STATUS_CANCELLED,
-                                  expected_status | STATUS_DONE | STATUS_CANCELLED});
-        command_pieces.push_back('{x_leaves + core_period, COMMAND_CORE_READY | COMMAND_ARMED, COMMAND_CORE_READY});
-        command_pieces.push_back('{cancel_deadline, COMMAND_CORE_READY, COMMAND_CORE_READY});
-        resolve_swap(y_index, 1);
-        y_sample = x_sample;
-
-        // CANCELLED may follow ARMED within the bound, so read once more after it
-        while ($realtime < cancel_deadline)
-          @(posedge drive.apb_clk);
-        for (int k = 0; k < 2; k++) begin
-          register_read_t one;
-          one.address = k == 0 ? ADDRESS_STATUS : ADDRESS_COMMAND;
-          apb_read(one.address, one.value);
-          one.setup = last_setup_edge_time;
-          one.done = last_done_time;
-          reads.push_back(one);
-        end
-      end else if (!cancel_only) begin
-        y_sample = reads[$].value;
-        lowest = x_sample + 1;
-        while (sample_time.exists(lowest) && (sample_time[lowest] < x_leaves + core_period - 1.0e-6
-                                              || lowest - y_swap_at >= 32'h8000_0000))
-          lowest++;
-        highest = lowest;
-        while (sample_time.exists(highest) && (sample_time[highest] < accept_deadline
-                                               || highest - y_swap_at >= 32'h8000_0000))
-          highest++;
-        if (!sample_time.exists(highest))
-          fail("bench fault: the last sample that Y can take was not reached");
-        if (y_sample - lowest > highest - lowest) begin
-          fail($sformatf("Y took sample %0d, expected %0d to %0d (X's sample %0d leaves at %0.3f ns, ARM done at %0.3f ns, SWAP_AT %0d)",
-                         y_sample, lowest, highest, x_sample, x_leaves, y_arm_done, y_swap_at));
-          resolve_swap(y_index, 0, y_sample);
-          return;
-        end
-        if (lowest == y_swap_at && highest != lowest)
-          fail("bench fault: Y's SWAP_AT is near enough for Y to be late or not");
-        y_late = y_sample != y_swap_at;
-        y_leaves = sample_time[y_sample] + real'(LATENCY) * core_period;
-        status_pieces.push_back('{y_leaves, expected_status | STATUS_DONE | (y_late ? STATUS_LATE : 32'h0),
-                                  expected_status | STATUS_DONE | (y_late ? STATUS_LATE : 32'h0)});
-        sample_pieces.push_back('{y_leaves, y_sample, y_sample});
-        command_pieces.push_back('{y_leaves, COMMAND_CORE_READY | COMMAND_ARMED, COMMAND_CORE_READY});
-        command_pieces.push_back('{apb_cycles_after(y_leaves, ARMED_CYCLES), COMMAND_CORE_READY, COMMAND_CORE_READY});
-        resolve_swap(y_index, 0, y_sample);
-      end
-
-      judge_reads(reads, ADDRESS_STATUS, status_pieces);
-      judge_reads(reads, ADDRESS_SWAP_SAMPLE, sample_pieces);
-      judge_reads(reads, ADDRESS_COMMAND, command_pieces);
-
-      if (cancel_only)
-        $display("NOTE %s: X took sample %0d", stage, x_sample);
-      else if (cancel_y)
-        $display("NOTE %s: X took sample %0d, Y was cancelled", stage, x_sample);
-      else
-        $display("NOTE %s: ARM done %0.0f core cycles after t0 of X's sample %0d, Y with SWAP_AT %0d took sample %0d (%0s, %0d to %0d)",
-                 stage, (y_arm_done - sample_time[x_sample]) / core_period, x_sample, y_swap_at, y_sample,
-                 y_late ? "late" : "in time", lowest, highest);
-
-      current_swap_sample = cancel_only || cancel_y ? x_sample : y_sample;
-      expected_status = status_pieces[$].first;
-      clear_status(STATUS_DONE | STATUS_CANCELLED | STATUS_LATE);
+      $display("NOTE %s: TERM_SEL write PSLVERR %b, ARM PSLVERR %b, done %0.0f core cycles after the held swap's sample left",
+               stage, write_error, arm_error, (arm_done - x_leaves) / core_period);
     endtask
 
-    // Every read must show a value that some piece overlapping the read allows
-    function void judge_reads(register_read_t reads [$], logic [15:0] address, value_piece_t pieces [$]);
-      real piece_end;
-      bit  allowed;
-      foreach (reads[i]) begin
-        if (reads[i].address != address)
-          continue;
-        allowed = 0;
-        foreach (pieces[p]) begin
-          piece_end = p + 1 < pieces.size() ? pieces[p + 1].start : 1.0e12;
-          if (reads[i].setup <= piece_end && reads[i].done >= pieces[p].start
-              && (reads[i].value === pieces[p].first || reads[i].value === pieces[p].second))
-            allowed = 1;
-        end
-        if (!allowed) begin
-          string text;
-          text = "";
-          foreach (pieces[p])
-            text = {text, $sformatf(" from %0.3f ns %08h", pieces[p].start, pieces[p].first),
-                    pieces[p].second !== pieces[p].first ? $sformatf(" or %08h", pieces[p].second) : ""};
-          fail($sformatf("read of %04h from %0.3f to %0.3f ns gave %08h; expected%s", address, reads[i].setup,
-                         reads[i].done, reads[i].value, text));
-        end
-      end
-    endfunction
+    // ARMED ACROSS RESETS
+    task test_armed_across_apb_reset();
+      bench_start();
+      armed_start();
+      armed_across_apb_reset();
+    endtask
 
-    // Reads how a swap armed before an APB reset ended, once its sample has left the output
-    // register, and settles it
-    task settle_after_apb_reset(int index, bit must_accept, bit cancelled);
-      logic [31:0] status;
-      logic [31:0] swap_sample;
-      apb_read(ADDRESS_STATUS, status);
-      apb_read(ADDRESS_SWAP_SAMPLE, swap_sample);
-      if (status[0] === 1'b1 && status[1] === 1'b1)
-        fail($sformatf("STATUS %08h has both DONE and CANCELLED", status));
-      if (status[0] === 1'b1) begin
-        if (swap_sample !== swaps[index].swap_at)
-          fail($sformatf("SWAP_SAMPLE reads %0d, expected %0d", swap_sample, swaps[index].swap_at));
-        resolve_swap(index, 0, swaps[index].swap_at);
-        current_swap_sample = swaps[index].swap_at;
-        expected_status |= STATUS_DONE;
-      end else begin
-        if (must_accept)
-          fail("an ARM written 8 apb_clk cycles or more before the APB reset was not accepted");
-        if (cancelled && status[1] !== 1'b1)
-          fail($sformatf("STATUS %08h has neither DONE nor CANCELLED for an accepted swap", status));
-        if (!cancelled && status[1] === 1'b1)
-          fail($sformatf("STATUS %08h has CANCELLED, where no CANCEL was written", status));
-        if (swap_sample !== current_swap_sample)
-          fail($sformatf("SWAP_SAMPLE reads %0d, expected %0d", swap_sample, current_swap_sample));
-        resolve_swap(index, 1);
-        if (cancelled)
-          expected_status |= STATUS_CANCELLED;
+    task test_armed_with_idle_carriers();
+      bench_start();
+      armed_start();
+      armed_with_idle_carriers();
+    endtask
+
+    task test_armed_at_core_flag();
+      bench_start();
+      armed_start();
+      armed_at_core_flag();
+    endtask
+
+    task test_armed_state();
+      bench_start();
+      armed_start();
+      armed_across_apb_reset();
+      armed_with_idle_carriers();
+      armed_at_core_flag();
+    endtask
+
+    task armed_start();
+      int index;
+      stage = "armed tables";
+      load_quarter_wave(0, 16);
+      arm_idle(random_config(), index);
+      start_traffic(TRAFFIC_FULL);
+      wait_swap_done(index, SWAP_IN_TIME);
+    endtask
+
+    // A swap accepted far ahead is held across an APB reset at full rate, and cancelled. Another
+    // one, nearer, completes, and software reads its outcome before it can arm again.
+    task armed_across_apb_reset();
+      int           x_index;
+      int           y_index;
+      int unsigned  lowest;
+      int unsigned  highest;
+      logic [31:0]  count;
+      pimb_config_t configuration;
+
+      stage = "apb reset with a swap 200,000 samples ahead";
+      keep_phases_in_tables();
+      start_traffic(TRAFFIC_FULL);
+      write_config(random_config());
+      arm_swap(sample_number + 200000, x_index, 0);
+      apb_cycles(20);
+      apb_read_expect(ADDRESS_COMMAND, COMMAND_ARMED | COMMAND_CORE_READY);
+      apb_reset_assert();
+      apb_cycles(4);
+      apb_reset_release();
+      apb_cycles(6);
+      apb_read_expect(ADDRESS_COMMAND, COMMAND_ARMED | COMMAND_CORE_READY);
+      check_shadow();
+      writes_refused_while_armed();
+      apb_read_expect(ADDRESS_COMMAND, COMMAND_ARMED | COMMAND_CORE_READY);
+      cancel_held_swap(x_index);
+
+      stage = "arm at the sample count after the held swap was cancelled";
+      configuration = random_config();
+      write_config(configuration);
+      apb_read(ADDRESS_SAMPLE_COUNT, count);
+      lowest = sample_number;
+      arm_swap(count, y_index, 0);
+      highest = sample_number + (CROSSING_CYCLES + 1) * int'(apb_period / core_period) / 2 + 1;
+      wait_swap_done(y_index, SWAP_LATE, lowest, highest);
+      configuration.term_sel = ~configuration.term_sel;
+      write_config(configuration);
+      check_shadow();
+
+      stage = "two apb resets with a swap 1,500 samples ahead";
+      write_config(random_config());
+      arm_swap(sample_number + 1500, x_index);
+      apb_cycles(20);
+      for (int reset = 0; reset < 2; reset++) begin
+        apb_reset_assert();
+        apb_cycles(4);
+        apb_reset_release();
+        apb_cycles(6);
+        apb_read_expect(ADDRESS_COMMAND, COMMAND_ARMED | COMMAND_CORE_READY);
+        writes_refused_while_armed();
+      end
+      wait_swap_done(x_index, SWAP_IN_TIME);
+
+      stage = "arm after the held swap completed";
+      arm_ahead(random_config(), y_index);
+      wait_swap_done(y_index, SWAP_IN_TIME);
+    endtask
+
+    // With the carriers stopped, a swap held across an APB reset stays held until it is cancelled
+    // or the carriers run again
+    task armed_with_idle_carriers();
+      int          x_index;
+      int          y_index;
+      int unsigned lowest;
+
+      stage = "apb reset with idle carriers and a swap 10 samples ahead, cancelled";
+      keep_phases_in_tables();
+      stop_traffic();
+      drain();
+      write_config(random_config());
+      arm_swap(sample_number + 10, x_index, 0);
+      apb_cycles(20);
+      apb_read_expect(ADDRESS_COMMAND, COMMAND_ARMED | COMMAND_CORE_READY);
+      apb_reset_assert();
+      apb_cycles(4);
+      apb_reset_release();
+      apb_cycles(6);
+      apb_read_expect(ADDRESS_COMMAND, COMMAND_ARMED | COMMAND_CORE_READY);
+      writes_refused_while_armed();
+      cancel_held_swap(x_index);
+      write_config(random_config());
+      check_shadow();
+      apb_cycles(200);
+      apb_read_expect(ADDRESS_COMMAND, COMMAND_CORE_READY);
+
+      stage = "arm with idle carriers after the held swap was cancelled";
+      arm_idle(random_config(), y_index);
+      start_traffic(TRAFFIC_FULL);
+      wait_swap_done(y_index, SWAP_IN_TIME);
+
+      stage = "apb reset with idle carriers and a swap 10 samples ahead, completing";
+      stop_traffic();
+      drain();
+      write_config(random_config());
+      arm_swap(sample_number + 10, x_index);
+      apb_cycles(20);
+      apb_reset_assert();
+      apb_cycles(4);
+      apb_reset_release();
+      apb_cycles(6);
+      apb_read_expect(ADDRESS_COMMAND, COMMAND_ARMED | COMMAND_CORE_READY);
+      writes_refused_while_armed();
+      apb_cycles(100);
+      apb_read_expect(ADDRESS_COMMAND, COMMAND_ARMED | COMMAND_CORE_READY);
+      start_traffic(TRAFFIC_FULL);
+      wait_swap_done(x_index, SWAP_IN_TIME);
+
+      stage = "apb reset with idle carriers and a late swap, completing";
+      stop_traffic();
+      drain();
+      write_config(random_config());
+      lowest = sample_number;
+      arm_swap(sample_number - 5, x_index, 0);
+      apb_cycles(20);
+      apb_reset_assert();
+      apb_cycles(4);
+      apb_reset_release();
+      apb_cycles(6);
+      apb_read_expect(ADDRESS_COMMAND, COMMAND_ARMED | COMMAND_CORE_READY);
+      writes_refused_while_armed();
+      apb_cycles(100);
+      apb_read_expect(ADDRESS_COMMAND, COMMAND_ARMED | COMMAND_CORE_READY);
+      start_traffic(TRAFFIC_FULL);
+      wait_swap_done(x_index, SWAP_LATE, lowest, lowest);
+
+      stage = "arm after the held swaps";
+      arm_ahead(random_config(), y_index);
+      wait_swap_done(y_index, SWAP_IN_TIME);
+    endtask
+
+    // Every shadow register and SWAP_AT is written with its setup phase at A3, the third apb_clk
+    // edge after E0, while a swap is armed far ahead. The core reset flag is in force there, so
+    // ARMED reads 0 and the write is performed. E0 falls 0 to 9 core cycles after an apb_clk edge,
+    // so every phase of the two clocks is met.
+    task armed_at_core_flag();
+      logic [15:0] addresses [$];
+      for (int s = 0; s < NUM_SLOTS; s++)
+        addresses.push_back(ADDRESS_SLOT + 16'(4 * s));
+      addresses.push_back(ADDRESS_TERM_SEL);
+      addresses.push_back(ADDRESS_TERM_CONJ);
+      for (int k = 0; k < 4; k++)
+        addresses.push_back(ADDRESS_FCW + 16'(4 * k));
+      addresses.push_back(ADDRESS_DELAY);
+      addresses.push_back(ADDRESS_SWAP_AT);
+      for (int round = 0; round < 2; round++)
+        foreach (addresses[i])
+          shadow_write_at_core_flag(addresses[i], (i + 5 * round) % 10);
+    endtask
+
+    task shadow_write_at_core_flag(logic [15:0] address, int place);
+      int          index;
+      int          s;
+      int          k;
+      logic [31:0] value;
+      logic [31:0] expected;
+      logic [31:0] data;
+      bit          slave_error;
+      real         e0_time;
+      real         a3;
+
+      stage = $sformatf("write of %04h at A3, E0 %0d core cycles after an apb_clk edge", address, place);
+      start_traffic(TRAFFIC_FULL);
+      arm_swap(sample_number + 100000, index, 0);
+      apb_cycles(CROSSING_CYCLES + 2);
+      apb_read_expect(ADDRESS_COMMAND, COMMAND_ARMED | COMMAND_CORE_READY);
+
+      @(posedge drive.apb_clk);
+      core_cycles(place);
+      core_reset_assert();
+      e0_time = last_core_posedge + core_period;
+      resolve_swap(index, 1);
+      a3 = apb_edge_after(e0_time, 3);
+      #(a3 - apb_period - $realtime);
+
+      value = step_random(test_random);
+      s = int'(address - ADDRESS_SLOT) / 4;
+      k = int'(address - ADDRESS_FCW) / 4;
+      if (address == ADDRESS_DELAY)
+        value = 32'(test_range(0, DELAY_MAX));
+      apb_checked(1, address, value, data, slave_error, 0);
+      if (!same_time(last_setup_edge_time, a3))
+        fail($sformatf("bench fault: the write was set up at %0.3f ns, A3 is at %0.3f ns (E0 at %0.3f ns)",
+                       last_setup_edge_time, a3, e0_time));
+      expected = value;
+      if (address >= ADDRESS_SLOT && address < ADDRESS_TERM_CONJ)
+        expected = value & SLOT_MASK;
+      if (address == ADDRESS_TERM_CONJ)
+        expected = value & 32'hFF;
+      if (!slave_error) begin
+        if (address >= ADDRESS_SLOT && address < ADDRESS_TERM_CONJ)
+          shadow.slot[s] = value;
+        else if (address == ADDRESS_TERM_SEL)
+          shadow.term_sel = value;
+        else if (address == ADDRESS_TERM_CONJ)
+          shadow.term_conj = value[7:0];
+        else if (address >= ADDRESS_FCW && address < ADDRESS_SLOT)
+          shadow.fcw[k] = value;
+        else if (address == ADDRESS_DELAY)
+          shadow.delay = value[9:0];
+        else
+          shadow_swap_at = value;
+        apb_read_expect(address, expected);
       end
-      if (status[0] === 1'b1)
-        $display("NOTE %s: done", stage);
-      else if (status[1] === 1'b1)
-        $display("NOTE %s: cancelled", stage);
-      else
-        $display("NOTE %s: not accepted", stage);
+      apb_read_expect(ADDRESS_COMMAND, 32'h0);
+      core_reset_release();
+      wait_core_ready();
+      check_shadow();
       check_status();
-      clear_status(STATUS_DONE | STATUS_CANCELLED | STATUS_LATE);
     endtask
 
     task test_strobes();
