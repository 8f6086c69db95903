--- a/rtl/dse_loader.sv
+++ b/rtl/dse_loader.sv
@@ -36,12 +36,25 @@
   // Request rules
   // --------------------------------------------------------------------------
 
+  // An update is in progress until its kern_last is transferred. The loader
+  // sees that transfer a cycle late, through last_taken, so kern_ready stays
+  // off the request logic. In that cycle the pending pair is already the
+  // update in progress.
   logic       busy;
   logic       current_valid;
   logic [7:0] current_pair;
   logic       pending_valid;
   logic [7:0] pending_pair;
   logic       force_request;
+  logic       last_taken;
+
+  logic       busy_now;
+  logic [7:0] current_now;
+  logic       pending_now;
+
+  assign busy_now    = last_taken ? pending_valid : busy;
+  assign current_now = (last_taken && pending_valid) ? pending_pair : current_pair;
+  assign pending_now = pending_valid && !last_taken;
 
   logic [7:0] selected_pair;
   logic       estimate;
@@ -54,9 +67,9 @@
 
   assign selected_pair   = {pair_freq, pair_time};
   assign estimate        = pair_valid && cfg_enable;
-  assign newest_pair     = pending_valid ? pending_pair : current_pair;
-  assign matches_newest  = (pending_valid || current_valid) && selected_pair == newest_pair;
-  assign matches_current = busy && selected_pair == current_pair;
+  assign newest_pair     = pending_now ? pending_pair : current_now;
+  assign matches_newest  = (pending_now || current_valid) && selected_pair == newest_pair;
+  assign matches_current = busy_now && selected_pair == current_now;
 
   always_comb begin
     request = 1'b0;
@@ -66,7 +79,7 @@
         request = 1'b1;
       end else if (matches_newest) begin
         request = 1'b0;
-      end else if (pending_valid && matches_current) begin
+      end else if (pending_now && matches_current) begin
         cancel = 1'b1;
       end else begin
         request = 1'b1;
@@ -74,18 +87,18 @@
     end
   end
 
-  assign start = request && !busy;
+  assign start = request && !busy_now;
 
   // Pending pair as it stands after this cycle's estimate
   logic       next_pending_valid;
   logic [7:0] next_pending_pair;
 
   always_comb begin
-    next_pending_valid = pending_valid;
+    next_pending_valid = pending_now;
     next_pending_pair  = pending_pair;
     if (!cfg_enable || cancel) begin
       next_pending_valid = 1'b0;
-    end else if (request && busy) begin
+    end else if (request && busy_now) begin
       next_pending_valid = 1'b1;
       next_pending_pair  = selected_pair;
     end
@@ -95,9 +108,30 @@
     if (!rst_n) begin
       force_request <= 1'b0;
       set_overrun   <= 1'b0;
+      busy          <= 1'b0;
+      current_valid <= 1'b0;
+      pending_valid <= 1'b0;
     end else begin
       force_request <= (force_request && !estimate) || cfg_enable_rise || kernel_write_done;
-      set_overrun   <= cancel || (request && busy && pending_valid);
+      set_overrun   <= cancel || (request && busy_now && pending_now);
+      pending_valid <= next_pending_valid;
+      if (start) begin
+        busy          <= 1'b1;
+        current_valid <= 1'b1;
+      end else if (last_taken) begin
+        busy          <= pending_valid;
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (start) begin
+      current_pair <= selected_pair;
+    end else if (last_taken && pending_valid) begin
+      current_pair <= pending_pair;
+    end
+    if (next_pending_valid) begin
+      pending_pair <= next_pending_pair;
     end
   end
 
@@ -106,15 +140,32 @@
   // --------------------------------------------------------------------------
 
   // An update reads the 16 time beats from store 0, then the 32 frequency
-  // beats from store 1 or 2.
+  // beats from store 1 or 2. Once the update in progress has issued its last
+  // read, the pending pair is read ahead so that its beat 0 follows kern_last
+  // with no gap. Those early beats are flushed when the pending pair changes
+  // or is dropped, and the pair is then read again from beat 0.
+  logic                 read_active;
+  logic                 read_ahead;
+  logic [7:0]           read_pair;
   logic                 time_phase;
   logic [4:0]           beat_index;
   logic [2:0]           outstanding;
   logic                 popped;
+  logic                 beat_held;
+  logic [2:0]           ahead_issued;
 
-  logic                 read_active;
+  logic                 ahead_now;
+  logic                 ahead_kept;
+  logic                 ahead_fresh;
+  logic                 fresh;
+  logic                 ahead_dropped;
+  logic                 write_hit;
+  logic                 write_refresh;
+  logic                 write_deferred;
+  logic                 flush;
   logic                 credit;
   logic                 issue;
+  logic                 issue_ahead;
   logic [7:0]           beat_pair;
   logic                 beat_time_phase;
   logic [4:0]           beat_index_now;
@@ -122,20 +173,48 @@
   logic [SRAMS-1:0]     beat_sram;
   logic                 beat_first;
   logic                 beat_last;
-  logic                 update_end;
+
+  // Read-ahead beats become beats of the update in progress when it starts.
+  // The pair read is the pending pair while reading ahead, and the pair in
+  // progress otherwise, so only a newly selected pair needs a compare, which
+  // then runs beside the request rules.
+  assign ahead_now   = read_ahead && !last_taken;
+  assign read_pair   = ahead_now ? pending_pair : current_now;
+  assign ahead_kept  = read_active && next_pending_valid && (!(request && busy_now) || selected_pair == read_pair);
+  assign ahead_fresh = busy_now && !(read_active && !ahead_now) && next_pending_valid && !ahead_kept;
+  assign fresh       = start || ahead_fresh;
+
+  // While a pair is read ahead it is the pending pair, so an estimate with
+  // any other pair replaces or cancels it, and so does a clear of enable.
+  // This short form keeps the request rules off the flush path. A flush by
+  // the request rules restarts the read-ahead in the same cycle. kern_last of
+  // the update in progress keeps one of the five credits, so at most four
+  // time rows of store 0 are read ahead, rows 16t to 16t + 3.
+  assign ahead_dropped = ahead_now && read_active && (!cfg_enable || (estimate && selected_pair != read_pair));
+
+  // A kernel write to a row read ahead waits until the pending update has
+  // started, because a flush there would cost the gap-free start. Once the
+  // filter holds a beat, the start can be far off, so the reads then pause
+  // for a cycle, the write is performed, and the pair is read again from
+  // beat 0 in the next cycle.
+  assign write_hit      = ahead_now && read_active && kernel_write_request && !kernel_write_done
+                          && kernel_write_sram == 2'd0 && kernel_write_row[7:4] == read_pair[3:0]
+                          && kernel_write_row[3:0] < 4'(ahead_issued);
+  assign write_refresh  = write_hit && beat_held;
+  assign write_deferred = write_hit && !beat_held;
+  assign flush          = ahead_dropped || write_refresh;
 
   // Credits count every beat issued and not yet taken at the port. The take
   // is seen one cycle late, through popped, so kern_ready stays off this path.
-  assign read_active     = busy || start;
   assign credit          = (outstanding - 3'(popped)) < 3'(BEATS_STORED);
-  assign issue           = read_active && credit;
+  assign issue           = ((read_active && !ahead_dropped) || fresh) && credit && !write_refresh;
+  assign issue_ahead     = fresh ? !start : ahead_now;
 
-  assign beat_pair       = start ? selected_pair : current_pair;
-  assign beat_time_phase = start || time_phase;
-  assign beat_index_now  = start ? 5'd0 : beat_index;
+  assign beat_pair       = start ? selected_pair : ahead_fresh ? next_pending_pair : read_pair;
+  assign beat_time_phase = fresh || time_phase;
+  assign beat_index_now  = fresh ? 5'd0 : beat_index;
   assign beat_first      = beat_time_phase && beat_index_now == 5'd0;
   assign beat_last       = !beat_time_phase && beat_index_now == 5'd31;
-  assign update_end      = issue && beat_last;
 
   always_comb begin
     if (beat_time_phase) begin
@@ -149,26 +228,25 @@
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      busy          <= 1'b0;
-      current_valid <= 1'b0;
-      pending_valid <= 1'b0;
-      time_phase    <= 1'b1;
-      beat_index    <= 5'd0;
+      read_active  <= 1'b0;
+      read_ahead   <= 1'b0;
+      time_phase   <= 1'b1;
+      beat_index   <= 5'd0;
+      ahead_issued <= '0;
     end else begin
-      pending_valid <= next_pending_valid;
-      if (start) begin
-        busy          <= 1'b1;
-        current_valid <= 1'b1;
-      end
-
-      // Back-to-back updates: the pending pair takes over at the edge that
-      // issues the last read, so its first read follows with no gap.
-      if (update_end) begin
-        pending_valid <= 1'b0;
-        busy          <= next_pending_valid;
-        time_phase    <= 1'b1;
-        beat_index    <= 5'd0;
+      if (write_refresh || (!fresh && flush)) begin
+        read_active <= write_refresh && next_pending_valid;
+        read_ahead  <= 1'b1;
+        time_phase  <= 1'b1;
+        beat_index  <= 5'd0;
+      end else if (issue && beat_last) begin
+        read_active <= next_pending_valid;
+        read_ahead  <= 1'b1;
+        time_phase  <= 1'b1;
+        beat_index  <= 5'd0;
       end else if (issue) begin
+        read_active <= 1'b1;
+        read_ahead  <= issue_ahead;
         if (beat_time_phase && beat_index_now == 5'd15) begin
           time_phase <= 1'b0;
           beat_index <= 5'd0;
@@ -176,21 +254,20 @@
           time_phase <= beat_time_phase;
           beat_index <= beat_index_now + 5'd1;
         end
-      end else if (start) begin
-        time_phase <= 1'b1;
-        beat_index <= 5'd0;
+      end else if (fresh) begin
+        read_active <= 1'b1;
+        read_ahead  <= issue_ahead;
+        time_phase  <= 1'b1;
+        beat_index  <= 5'd0;
+      end else begin
+        read_ahead  <= ahead_now;
       end
-    end
-  end
 
-  always_ff @(posedge clk) begin
-    if (start) begin
-      current_pair <= selected_pair;
-    end else if (update_end && next_pending_valid) begin
-      current_pair <= next_pending_pair;
-    end
-    if (next_pending_valid) begin
-      pending_pair <= next_pending_pair;
+      if (flush || last_taken) begin
+        ahead_issued <= 3'(issue && issue_ahead);
+      end else if (issue && issue_ahead) begin
+        ahead_issued <= ahead_issued + 3'd1;
+      end
     end
   end
 
@@ -198,8 +275,9 @@
   // Kernel stores
   // --------------------------------------------------------------------------
 
-  // A ring write takes a store in a cycle in which no read is issued to it.
-  // Store 3 does not exist, and writes to it complete without effect.
+  // A ring write takes a store in a cycle in which no read is issued to it
+  // and no read-ahead beat waits for the row. Store 3 does not exist, and
+  // writes to it complete without effect.
   logic [SRAMS-1:0]            read_to;
   logic [SRAMS-1:0]            write_target;
   logic [SRAMS-1:0]            write_to;
@@ -216,7 +294,7 @@
   end
 
   assign read_to  = issue ? beat_sram : '0;
-  assign write_go = kernel_write_request && !kernel_write_done && !(|(read_to & write_target));
+  assign write_go = kernel_write_request && !kernel_write_done && !(|(read_to & write_target)) && !write_deferred;
   assign write_to = write_go ? write_target : '0;
 
   always_ff @(posedge clk) begin
@@ -260,30 +338,43 @@
   // --------------------------------------------------------------------------
 
   // A beat spends one cycle on the macro pins, one in the macro and one in
-  // the read register before it reaches the FIFO or the output.
+  // the read register before it reaches the FIFO or the output. Read-ahead
+  // beats carry a mark, which is cleared when their update starts.
   logic                 pin_valid;
+  logic                 pin_ahead;
   logic [SRAMS-1:0]     pin_select;
   logic                 pin_first;
   logic                 pin_last;
   logic                 macro_valid;
+  logic                 macro_ahead;
   logic [SRAMS-1:0]     macro_select;
   logic                 macro_first;
   logic                 macro_last;
   logic                 read_valid;
+  logic                 read_ahead_beat;
+  logic                 read_live;
   logic                 read_first;
   logic                 read_last;
   logic [127:0]         read_data;
   logic [127:0]         macro_data;
 
+  assign read_live = read_valid && !(flush && read_ahead_beat);
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      pin_valid   <= 1'b0;
-      macro_valid <= 1'b0;
-      read_valid  <= 1'b0;
+      pin_valid       <= 1'b0;
+      pin_ahead       <= 1'b0;
+      macro_valid     <= 1'b0;
+      macro_ahead     <= 1'b0;
+      read_valid      <= 1'b0;
+      read_ahead_beat <= 1'b0;
     end else begin
-      pin_valid   <= issue;
-      macro_valid <= pin_valid;
-      read_valid  <= macro_valid;
+      pin_valid       <= issue;
+      pin_ahead       <= issue_ahead && !last_taken;
+      macro_valid     <= pin_valid && !(flush && pin_ahead);
+      macro_ahead     <= pin_ahead && !last_taken;
+      read_valid      <= macro_valid && !(flush && macro_ahead);
+      read_ahead_beat <= macro_ahead && !last_taken;
     end
   end
 
@@ -321,51 +412,72 @@
   // Output FIFO and slice
   // --------------------------------------------------------------------------
 
+  // Read-ahead beats always lie behind every beat of the update in progress,
+  // so the FIFO holds them at its tail and a flush moves the tail back.
   logic [FIFO_DEPTH-1:0][129:0] fifo_entry;
   logic [1:0]                   fifo_head;
   logic [1:0]                   fifo_tail;
   logic [2:0]                   fifo_count;
+  logic [2:0]                   fifo_ahead;
   logic                         fifo_empty;
+  logic [2:0]                   kept_count;
+  logic [1:0]                   kept_tail;
+  logic                         fifo_none;
   logic                         advance;
-  logic                         bypass;
-  logic                         push;
-  logic                         pull;
   logic [129:0]                 next_beat;
   logic                         next_valid;
 
   assign fifo_empty = fifo_count == 3'd0;
+  assign kept_count = flush ? fifo_count - fifo_ahead : fifo_count;
+  assign kept_tail  = flush ? fifo_tail - 2'(fifo_ahead) : fifo_tail;
+  assign fifo_none  = kept_count == 3'd0;
   assign advance    = !kern_valid || kern_ready;
-  assign pull       = advance && !fifo_empty;
-  assign bypass     = advance && fifo_empty && read_valid;
-  assign push       = read_valid && !bypass;
 
   // Every read beat is written at the tail. The tail moves only when the
   // beat did not go straight to the output, so kern_ready never reaches the
-  // entry enables.
+  // entry enables. A beat of the update in progress in the read register
+  // finds no read-ahead beat in the FIFO, so a flush never moves its slot.
   always_ff @(posedge clk) begin
     if (read_valid) begin
       fifo_entry[fifo_tail] <= {read_last, read_first, read_data};
     end
   end
 
+  // The pointers are prepared for a held and for an advancing output
+  // register, and kern_ready selects between them last. A read-ahead beat
+  // leaves the FIFO only at the kern_last transfer that starts its update,
+  // after which fifo_ahead is cleared.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       fifo_head   <= '0;
       fifo_tail   <= '0;
       fifo_count  <= '0;
+      fifo_ahead  <= '0;
       popped      <= 1'b0;
+      beat_held   <= 1'b0;
+      last_taken  <= 1'b0;
       outstanding <= '0;
     end else begin
-      fifo_head   <= fifo_head + 2'(pull);
-      fifo_tail   <= fifo_tail + 2'(push);
-      fifo_count  <= fifo_count + 3'(push) - 3'(pull);
       popped      <= kern_valid && kern_ready;
-      outstanding <= outstanding + 3'(issue) - 3'(popped);
+      beat_held   <= kern_valid && !kern_ready;
+      last_taken  <= kern_valid && kern_ready && kern_last;
+      fifo_head   <= fifo_head + 2'(advance && !fifo_none);
+      fifo_tail   <= advance ? kept_tail + 2'(read_live && !fifo_none) : kept_tail + 2'(read_live);
+      fifo_count  <= advance ? kept_count + 3'(read_live && !fifo_none) - 3'(!fifo_none)
+                             : kept_count + 3'(read_live);
+      if (flush || last_taken) begin
+        fifo_ahead <= '0;
+      end else begin
+        fifo_ahead <= fifo_ahead + 3'(read_live && read_ahead_beat);
+      end
+      outstanding <= outstanding - (flush ? ahead_issued : 3'd0) + 3'(issue) - 3'(popped);
     end
   end
 
+  // The data select ignores a flush. Where a flush leaves no beat to take,
+  // next_valid is low and the data are not used.
   assign next_beat  = fifo_empty ? {read_last, read_first, read_data} : fifo_entry[fifo_head];
-  assign next_valid = !fifo_empty || read_valid;
+  assign next_valid = !fifo_none || read_live;
 
   // Plain D-mux register. kern_ready arrives late and only selects between
   // two prepared values, so it must not become a clock-gate enable.
