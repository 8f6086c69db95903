--- a/design.json
+++ b/design.json
@@ -43,7 +43,7 @@
       "+test=kern_stall",
       "+test=framing",
       "+test=count_change +then=saturation",
-      "+test=enable",
+      "+test=enable +then=loader",
       "+test=ring",
       "+test=ring_break",
       "+test=reset",
--- a/tb/dse_tb.sv
+++ b/tb/dse_tb.sv
@@ -74,6 +74,7 @@
   `include "dse_tb_own.svh"
   `include "dse_tb_runs.svh"
   `include "dse_tb_hold.svh"
+  `include "dse_tb_loader.svh"
 
   // ---------------------------------------------------------------------------
   // Clocks
@@ -113,13 +114,15 @@
   // cases therefore share one run (+test=count_change +then=saturation): both
   // are plain case runs with the default settings, print no figure and leave
   // the ring alone. A core reset and the second case's own configuration
-  // stand between them, and every error of either part fails the run.
+  // stand between them, and every error of either part fails the run. The
+  // loader run follows the enable run in the same way (+test=enable
+  // +then=loader), once the enable run's own directed part has finished.
   string then_test = "";
 
   // Ends the case run, or starts the case that follows it
   task automatic next_case(output bit more);
     more = 1'b0;
-    if (then_test == "")
+    if (then_test == "" || then_test == "loader")
       return;
     if (test != "count_change" || then_test != "saturation") begin
       fail($sformatf("test %s cannot be followed by %s", test, then_test));
@@ -233,7 +236,7 @@
         framing_check = FLAG_WORD;
         case_run      = 1'b0;
       end
-      "ring_break", "test_mode":
+      "ring_break", "test_mode", "loader":
         case_run = 1'b0;
       default: begin
         fail($sformatf("unknown test %s", test));
@@ -259,8 +262,18 @@
       "hold":
         if (errors == 0)
           run_hold();
+      "loader":
+        run_loader();
       default: ;
     endcase
+
+    // Loader run behind another run, from a core reset of its own
+    if (then_test == "loader") begin
+      note($sformatf("%s done, loader follows after a core reset", test));
+      test      = then_test;
+      then_test = "";
+      run_loader();
+    end
     finish_run();
   end
 
--- a/tb/dse_tb_kernel.svh
+++ b/tb/dse_tb_kernel.svh
@@ -145,11 +145,17 @@
 logic [127:0] kernel_image   [0:2][0:255];
 bit           kernel_written [0:2][0:255];
 
+// Contents before a write that an update may still stream
+logic [127:0] kernel_prior    [0:2][0:255];
+bit           kernel_prior_ok [0:2][0:255];
+
 initial
   for (int sram = 0; sram < 3; sram++)
     for (int row = 0; row < 256; row++) begin
-      kernel_image[sram][row]   = '0;
-      kernel_written[sram][row] = 1'b0;
+      kernel_image[sram][row]    = '0;
+      kernel_written[sram][row]  = 1'b0;
+      kernel_prior[sram][row]    = '0;
+      kernel_prior_ok[sram][row] = 1'b0;
     end
 
 // Coefficient c of a row carries its SRAM, row and position
@@ -258,7 +264,7 @@
 
   if (!kernel_written[sram][row])
     fail($sformatf("beat %0d streams SRAM %0d row %0d, which was never written", update_beat, sram, row));
-  else if (word !== kernel_image[sram][row])
+  else if (word !== kernel_image[sram][row] && !(kernel_prior_ok[sram][row] && word === kernel_prior[sram][row]))
     fail($sformatf("beat %0d is %h, SRAM %0d row %0d holds %h", update_beat, word, sram, row, kernel_image[sram][row]));
 
   kern_beats++;
--- a/tb/dse_tb_loader.svh
+++ b/tb/dse_tb_loader.svh
@@ -0,0 +1,844 @@
+// =============================================================================
+// dse_tb_loader.svh
+// Selections and writes at the end of a kernel update
+// =============================================================================
+
+// Table entries {frequency kernel, time kernel} of the pairs A, B and C,
+// selected by delay bins 0, 1 and 2 of provisional estimates
+localparam logic [7:0] LOADER_A = 8'h41;
+localparam logic [7:0] LOADER_B = 8'h52;
+localparam logic [7:0] LOADER_C = 8'h63;
+
+localparam int LOADER_PILOTS  = 100;
+
+// Case timing in core cycles
+localparam int LOADER_WRITE   = 70;   // second estimate to the disable or kernel write
+localparam int LOADER_RELEASE = 40;   // third estimate to kern_ready high
+localparam int LOADER_QUIET   = 300;  // idle bus that ends a case
+
+// Stalls start on beat 47 down to beat 42. The loader holds five beats, so
+// from beat 43 on the last read of A is issued while the stalled beat waits
+// at the port, and beat 42 is the first that stays clear of it.
+localparam int LOADER_LATE    = 47;
+localparam int LOADER_EARLY   = 42;
+
+localparam int LOADER_REPLACE = 1;
+localparam int LOADER_DISABLE = 2;
+localparam int LOADER_REWRITE = 3;
+
+// B's first row, in SRAM 0
+localparam int LOADER_ROW     = 32;
+
+// -----------------------------------------------------------------------------
+// Symbols
+// -----------------------------------------------------------------------------
+
+// Flat symbols, one level each for A, B and C. The levels rise from A to C,
+// so that no time lag against an earlier symbol can saturate, while the
+// leading-zero scaling still puts A's frequency lags above B's and B's above
+// C's.
+function automatic int loader_level(int symbol);
+  case (symbol)
+    0:       return 400;
+    1:       return 420;
+    default: return 590;
+  endcase
+endfunction
+
+// TABLE entries 0 to 2 as last written
+logic [7:0] loader_table [0:2] = '{LOADER_A, LOADER_B, LOADER_C};
+
+function automatic logic [7:0] loader_entry(int symbol);
+  return loader_table[symbol < 2 ? symbol : 2];
+endfunction
+
+task automatic loader_table_write(input int symbol, input logic [7:0] entry);
+  register_write(TABLE_BASE + 16'(symbol), 32'(entry));
+  loader_table[symbol] = entry;
+endtask
+
+function automatic string loader_pair_name(logic [7:0] entry);
+  return pair_name(scoreboard_pair(entry));
+endfunction
+
+function automatic int loader_zeros(int level, int pilots = LOADER_PILOTS);
+  logic [42:0] power;
+  power = 43'(pilots) * 43'(level * level);
+  for (int index = 42; index >= 0; index--)
+    if (power[index])
+      return 42 - index;
+  return 43;
+endfunction
+
+// Frequency lag magnitude of a flat symbol
+function automatic logic [35:0] loader_magnitude(int level, int lag, int pilots = LOADER_PILOTS);
+  logic signed [17:0] part;
+  part = own_part(43'(pilots - lag) * 43'(level * level), loader_zeros(level, pilots) - 1);
+  return 36'(part * part);
+endfunction
+
+// Frequency lag thresholds. Lag 8 falls below its own for B and C, lag 7
+// for C alone, and the other lags never do.
+logic [35:0] loader_threshold [1:8];
+
+function automatic void loader_thresholds();
+  for (int lag = 1; lag <= 8; lag++)
+    loader_threshold[lag] = '0;
+  loader_threshold[7] = loader_magnitude(loader_level(2), 7) + 36'd1;
+  loader_threshold[8] = loader_magnitude(loader_level(1), 8) + 36'd1;
+endfunction
+
+function automatic int loader_delay(int symbol);
+  int delay;
+  delay = 0;
+  for (int lag = 1; lag <= 8; lag++)
+    if (loader_magnitude(loader_level(symbol), lag) < loader_threshold[lag])
+      delay++;
+  return delay;
+endfunction
+
+// est_data of a provisional estimate, whose table index is its delay bin
+function automatic logic [31:0] loader_word(int symbol, int history, bit overrun);
+  return {1'b1, 1'b0, overrun, 1'b0, 4'h0, 3'(history), 6'(loader_zeros(loader_level(symbol))),
+          loader_entry(symbol), 4'(symbol), 3'h0};
+endfunction
+
+task automatic loader_symbol(input int symbol);
+  for (int beat = 0; beat < LOADER_PILOTS / 2; beat++)
+    pilot_beat(beat == 0, {2{16'h0000, 16'(loader_level(symbol))}});
+endtask
+
+// New contents of B's first row for each rewrite. Coefficient 0 keeps the
+// row's own mark, so that the update can still be named from its beat 0.
+function automatic logic [127:0] loader_new_row(int stall);
+  logic [127:0] word;
+  word = kernel_row(0, LOADER_ROW);
+  word[127:32] = word[127:32] ^ {3{8'(stall), 24'h5a_c3_96}};
+  return word;
+endfunction
+
+// -----------------------------------------------------------------------------
+// Kernel bus record
+// -----------------------------------------------------------------------------
+
+// Every beat is compared with the kernel rows as they stood when its update
+// first showed kern_valid. A row written before that must arrive new.
+bit           loader_watch = 1'b0;
+string        loader_label = "";
+logic [127:0] loader_image [0:2][0:255];
+bit           loader_open  = 1'b0;
+bit           loader_known = 1'b0;
+int           loader_beat  = 0;
+logic [7:0]   loader_pair  = '0;
+longint       loader_shown = 0;
+logic [7:0]   loader_pairs [$];
+longint       loader_starts [$];
+longint       loader_ends [$];
+
+function automatic void loader_record_clear();
+  loader_open = 1'b0;
+  loader_pairs.delete();
+  loader_starts.delete();
+  loader_ends.delete();
+endfunction
+
+function automatic void loader_take(logic [127:0] word);
+  int sram;
+  int row;
+
+  // Pair from the marks of beats 0 and 16
+  if (loader_beat == 0) begin
+    loader_known = word[31:24] == 8'd0 && word[19:16] == 4'd0;
+    loader_pair  = {4'h0, word[23:20]};
+    if (!loader_known)
+      fail($sformatf("%s: beat 0 %h is not the first row of a time kernel", loader_label, word));
+  end
+  if (loader_beat == TIME_BEATS && loader_known) begin
+    loader_known = (word[31:24] == 8'd1 || word[31:24] == 8'd2) && word[20:16] == 5'd0;
+    loader_pair[7:4] = 4'(8 * (word[31:24] - 1) + word[23:21]);
+    if (!loader_known)
+      fail($sformatf("%s: beat 16 %h is not the first row of a frequency kernel", loader_label, word));
+  end
+
+  // Row of the beat
+  if (loader_beat < TIME_BEATS) begin
+    sram = 0;
+    row  = 16 * loader_pair[3:0] + loader_beat;
+  end
+  else begin
+    sram = 1 + loader_pair[7:4] / 8;
+    row  = 32 * (loader_pair[7:4] % 8) + loader_beat - TIME_BEATS;
+  end
+  if (loader_known && word !== loader_image[sram][row] && !(kernel_prior_ok[sram][row] && word === kernel_prior[sram][row]))
+    fail($sformatf("%s: beat %0d is %h, SRAM %0d row %0d held %h when the update started", loader_label,
+                   loader_beat, word, sram, row, loader_image[sram][row]));
+
+  loader_beat++;
+  if (loader_beat == UPDATE_BEATS) begin
+    loader_pairs.push_back(loader_known ? loader_pair : 8'hff);
+    loader_starts.push_back(loader_shown);
+    loader_ends.push_back(cycle);
+    loader_open = 1'b0;
+  end
+endfunction
+
+always @(posedge clk)
+  if (loader_watch && !core_reset_recent()) begin
+    if (kern_valid === 1'b1 && !loader_open) begin
+      loader_open  = 1'b1;
+      loader_beat  = 0;
+      loader_shown = cycle;
+      loader_image = kernel_image;
+    end
+    if (kern_valid === 1'b1 && kern_ready === 1'b1)
+      loader_take(kern_data);
+  end
+
+function automatic string loader_list(logic [7:0] pairs [$]);
+  string text;
+  text = "";
+  foreach (pairs[index])
+    text = {text, index == 0 ? "" : ", ", pairs[index] == 8'hff ? "?" : loader_pair_name(pairs[index])};
+  return text == "" ? "none" : text;
+endfunction
+
+// Updates of the case, each complete and in order
+function automatic bit loader_check_sent(logic [7:0] due [$]);
+  if (loader_open)
+    fail($sformatf("%s: update left open after %0d beats", loader_label, loader_beat));
+  if (loader_pairs != due) begin
+    fail($sformatf("%s: updates sent %s, where %s are due", loader_label, loader_list(loader_pairs),
+                   loader_list(due)));
+    return 1'b0;
+  end
+  return 1'b1;
+endfunction
+
+// Updates of the case, the idle latency of the first and no gap before the next
+function automatic void loader_check_updates(logic [7:0] due [$], longint estimate_cycle);
+  if (!loader_check_sent(due))
+    return;
+  if (loader_starts[0] != estimate_cycle + 3)
+    fail($sformatf("%s: beat 0 of %s on the bus %0d cycles after est_valid, 3 due", loader_label,
+                   loader_pair_name(due[0]), loader_starts[0] - estimate_cycle));
+  for (int index = 1; index < due.size(); index++)
+    if (loader_starts[index] != loader_ends[index - 1] + 1)
+      fail($sformatf("%s: beat 0 of %s on the bus %0d cycles after kern_last of %s was taken, 1 due", loader_label,
+                     loader_pair_name(due[index]), loader_starts[index] - loader_ends[index - 1],
+                     loader_pair_name(due[index - 1])));
+endfunction
+
+// -----------------------------------------------------------------------------
+// Cases
+// -----------------------------------------------------------------------------
+
+int          loader_stall   = 0;
+int          loader_first   = 0;
+bit          loader_written = 1'b0;
+logic [31:0] loader_words [$];
+longint      loader_word_cycles [$];
+
+always @(posedge clk)
+  if (loader_watch && !core_reset_recent() && est_valid === 1'b1) begin
+    loader_words.push_back(est_data);
+    loader_word_cycles.push_back(cycle);
+  end
+
+// Symbols of a case: A, B, C, C for a replace, A, B before a disable, and
+// A, B, B, B around a kernel write
+function automatic int loader_symbols(int kind);
+  return kind == LOADER_DISABLE ? 2 : 4;
+endfunction
+
+function automatic int loader_order(int kind, int index);
+  if (index < 2)
+    return index;
+  return kind == LOADER_REPLACE ? 2 : 1;
+endfunction
+
+task automatic loader_wait_estimate(input int count);
+  for (int waited = 0; loader_words.size() < count; waited++) begin
+    if (waited == ESTIMATE_TIMEOUT) begin
+      fail($sformatf("%s: estimate %0d of the case missing", loader_label, count));
+      return;
+    end
+    @(posedge clk);
+  end
+endtask
+
+function automatic void loader_expect_beat_held(int beat, string update, string when);
+  if (!update_open || update_beat != beat || kern_valid !== 1'b1 || kern_ready !== 1'b0)
+    fail($sformatf("%s: beat %0d of %s not held %s (open %b, %0d beats taken, kern_valid %b, kern_ready %b)",
+                   loader_label, beat, update, when, update_open, update_beat, kern_valid, kern_ready));
+endfunction
+
+function automatic void loader_expect_held(string when);
+  loader_expect_beat_held(loader_stall, "A", when);
+endfunction
+
+task automatic loader_clear_overrun();
+  register_write(STATUS_CLEAR, 32'h2);
+endtask
+
+// Block enabled with the bus idle and no stall queued
+task automatic loader_open_case();
+  int waited;
+
+  if (control_word[0])
+    register_write(CONTROL, 32'h0);
+  for (waited = 0; (update_open || cycle - last_kern_valid < 20) && waited < DRAIN_TIMEOUT; waited++)
+    @(posedge clk);
+  if (waited == DRAIN_TIMEOUT)
+    fail($sformatf("%s: kernel bus still busy before the case", loader_label));
+  stall_update.delete();
+  stall_beat.delete();
+  stall_length.delete();
+  stall_left     = 0;
+  loader_written = 1'b0;
+  loader_words.delete();
+  loader_word_cycles.delete();
+  loader_record_clear();
+  register_write(CONTROL, 32'h1);
+  loader_first = estimates_seen;
+endtask
+
+// Replace: C meets B pending behind A and takes its place. Disable: B
+// pending behind A is dropped. Kernel write: B's first row is written while
+// B waits, and the estimate that the write forces meets B pending.
+task automatic loader_case(input int kind, input int stall);
+  logic [7:0] due [$];
+
+  case (kind)
+    LOADER_REPLACE: loader_label = $sformatf("replace, kern_ready low from beat %0d", stall);
+    LOADER_DISABLE: loader_label = $sformatf("disable, kern_ready low from beat %0d", stall);
+    default:        loader_label = $sformatf("kernel write, kern_ready low from beat %0d", stall);
+  endcase
+  loader_stall = stall;
+  loader_open_case();
+
+  // A held at the stall beat until released below
+  stall_update.push_back(updates_done);
+  stall_beat.push_back(stall);
+  stall_length.push_back(1 << 30);
+
+  for (int index = 0; index < loader_symbols(kind); index++)
+    expect_estimate(EXPECT_WORD, OWN_MASK & ~OVERRUN_FIELD, loader_word(loader_order(kind, index), index, 1'b0));
+
+  loader_watch = 1'b1;
+  fork
+    begin
+      for (int index = 0; index < loader_symbols(kind); index++) begin
+        if (kind == LOADER_REWRITE && index == 2) begin
+          pilot_pause();
+          wait (loader_written);
+        end
+        loader_symbol(loader_order(kind, index));
+      end
+      pilot_pause();
+    end
+    begin
+      // Flag clear from the start, and B alone sets none
+      loader_wait_estimate(1);
+      if (loader_words[0][29] !== 1'b0) begin
+        fail($sformatf("%s: overrun flag set at the first estimate, before any selection of the case", loader_label));
+        loader_clear_overrun();
+      end
+      loader_wait_estimate(2);
+      loader_expect_held("at the second estimate");
+      if (loader_words[0][29] === 1'b0 && loader_words[1][29] !== 1'b0)
+        fail($sformatf("%s: overrun flag set when B became pending behind A", loader_label));
+
+      case (kind)
+        LOADER_REPLACE: begin
+          loader_wait_estimate(3);
+          loader_expect_held("at the third estimate");
+        end
+        LOADER_DISABLE: begin
+          repeat (LOADER_WRITE)
+            @(posedge clk);
+          register_write(CONTROL, 32'h0);
+          loader_expect_held("after the disable");
+        end
+        default: begin
+          repeat (LOADER_WRITE)
+            @(posedge clk);
+          kernel_write(0, LOADER_ROW, loader_new_row(stall));
+          loader_expect_held("after the kernel write");
+          loader_written = 1'b1;
+          loader_wait_estimate(3);
+          loader_expect_held("at the third estimate");
+        end
+      endcase
+      if (kind != LOADER_DISABLE)
+        repeat (LOADER_RELEASE)
+          @(posedge clk);
+      stall_left = 0;
+    end
+  join
+  estimates_drain();
+
+  // Bus quiet, then the updates that it carried
+  for (int waited = 0; (update_open || cycle - last_kern_valid < LOADER_QUIET) && waited < DRAIN_TIMEOUT; waited++)
+    @(posedge clk);
+  loader_watch = 1'b0;
+  due.push_back(LOADER_A);
+  if (kind == LOADER_REPLACE)
+    due.push_back(LOADER_C);
+  if (kind == LOADER_REWRITE)
+    due.push_back(LOADER_B);
+  loader_check_updates(due, estimate_cycles[loader_first]);
+
+  // The third estimate set the flag, which the fourth shows
+  if (kind != LOADER_DISABLE && loader_words.size() == 4) begin
+    if (loader_words[3][29] !== 1'b1)
+      fail($sformatf("%s: overrun flag clear at the fourth estimate, after the third met %s pending behind A",
+                     loader_label, loader_pair_name(LOADER_B)));
+    loader_clear_overrun();
+  end
+endtask
+
+// -----------------------------------------------------------------------------
+// End of an update at the next estimate
+// -----------------------------------------------------------------------------
+
+// The loader handles an estimate at its edge 11, and an update whose kern_last
+// is taken at that edge is still in progress there. A's kern_last is placed
+// on edges 9 to 12 of the estimate S.
+localparam int LOADER_END_FIRST    = 9;
+localparam int LOADER_END_LAST     = 12;
+localparam int LOADER_HANDLED      = 11;
+
+// Kinds of the sweep
+localparam int LOADER_NONE_PENDING = 4;
+localparam int LOADER_PAIR_PENDING = 5;
+
+// Beat of S held until U has been handled
+localparam int LOADER_MIDDLE       = 20;
+
+localparam int LOADER_SPACING      = (12 * LOADER_PILOTS + LANES - 1) / LANES;
+
+// The sink counts stall_left down at every rising edge and drives kern_ready
+// from the falling edge after it. A count of n written between edges e and
+// e + 1 therefore lets the held beat go at edge e + n + 2. The count is
+// written on a falling edge, where the sink does not run.
+task automatic loader_take_at(input longint edge_cycle);
+  @(negedge clk);
+  if (edge_cycle - cycle - 1 < 0) begin
+    fail($sformatf("%s: kern_last of A cannot be taken at cycle %0d, which has passed", loader_label, edge_cycle));
+    stall_left = 0;
+  end
+  else
+    stall_left = int'(edge_cycle - cycle - 1);
+endtask
+
+// Symbols 0, 1, 2, 2 select A, B and entry 2 twice, the last estimate only
+// to show the overrun flag. With none pending, entry 2 is C, S is B, and U,
+// which is C, arrives while S is held at a middle beat, so U must wait for
+// S whether S started at once or waited behind A. With B pending behind A,
+// entry 2 is A, so S equals the pair in progress while A runs and cancels
+// B, and once B has taken over S waits behind it.
+task automatic loader_end_case(input int kind, input int end_edge);
+  logic [7:0] due [$];
+  logic [7:0] entry;
+  int         target;
+  bit         running;
+  bit         overrun_due;
+  longint     estimate_due;
+  int         measured;
+
+  running     = end_edge >= LOADER_HANDLED;
+  overrun_due = kind == LOADER_PAIR_PENDING && running;
+  entry       = kind == LOADER_NONE_PENDING ? LOADER_C : LOADER_A;
+  if (kind == LOADER_NONE_PENDING) begin
+    loader_label = $sformatf("kern_last of A at edge %0d of S, none pending", end_edge);
+    target       = 1;
+  end
+  else begin
+    loader_label = $sformatf("kern_last of A at edge %0d of S, B pending", end_edge);
+    target       = 2;
+  end
+  loader_stall = UPDATE_BEATS - 1;
+  if (loader_table[2] != entry)
+    loader_table_write(2, entry);
+  loader_open_case();
+
+  // A held on kern_last, and S at its middle beat
+  stall_update.push_back(updates_done);
+  stall_beat.push_back(UPDATE_BEATS - 1);
+  stall_length.push_back(1 << 30);
+  if (kind == LOADER_NONE_PENDING) begin
+    stall_update.push_back(updates_done + 1);
+    stall_beat.push_back(LOADER_MIDDLE);
+    stall_length.push_back(1 << 30);
+  end
+
+  for (int index = 0; index < 4; index++)
+    expect_estimate(EXPECT_WORD, OWN_MASK & ~OVERRUN_FIELD, loader_word(index < 3 ? index : 2, index, 1'b0));
+
+  loader_watch = 1'b1;
+  fork
+    begin
+      for (int index = 0; index < 4; index++)
+        loader_symbol(index < 3 ? index : 2);
+      pilot_pause();
+    end
+    begin
+      // est_valid is sampled at edge 12 of its estimate, and S follows the
+      // estimate before it at the symbol spacing
+      loader_wait_estimate(target);
+      for (int waited = 0; update_beat != UPDATE_BEATS - 1 && waited < DRAIN_TIMEOUT; waited++)
+        @(posedge clk);
+      loader_expect_held("before S");
+      estimate_due = loader_word_cycles[target - 1] + LOADER_SPACING;
+      loader_take_at(estimate_due - 12 + end_edge);
+
+      // Edge of S at which kern_last of A was taken
+      loader_wait_estimate(target + 1);
+      for (int waited = 0; loader_ends.size() == 0 && waited < DRAIN_TIMEOUT; waited++)
+        @(posedge clk);
+      if (loader_ends.size() != 0) begin
+        measured = int'(loader_ends[0] - (loader_word_cycles[target] - 12));
+        note($sformatf("%s: taken at edge %0d", loader_label, measured));
+        if (measured != end_edge)
+          fail($sformatf("%s: kern_last of A taken at edge %0d of S", loader_label, measured));
+      end
+
+      if (kind == LOADER_NONE_PENDING) begin
+        loader_wait_estimate(3);
+        repeat (LOADER_RELEASE)
+          @(posedge clk);
+        loader_expect_beat_held(LOADER_MIDDLE, "S", "after U");
+        @(negedge clk);
+        stall_left = 0;
+      end
+    end
+  join
+  estimates_drain();
+
+  for (int waited = 0; (update_open || cycle - last_kern_valid < LOADER_QUIET) && waited < DRAIN_TIMEOUT; waited++)
+    @(posedge clk);
+  loader_watch = 1'b0;
+
+  // Updates sent
+  due.push_back(LOADER_A);
+  if (kind == LOADER_NONE_PENDING) begin
+    due.push_back(LOADER_B);
+    due.push_back(LOADER_C);
+  end
+  else if (!running) begin
+    due.push_back(LOADER_B);
+    due.push_back(LOADER_A);
+  end
+  void'(loader_check_sent(due));
+
+  // Overrun flag, shown by the estimate after S
+  if (loader_words.size() == 4) begin
+    for (int index = 0; index < 3; index++)
+      if (loader_words[index][29] !== 1'b0)
+        fail($sformatf("%s: overrun flag set at estimate %0d of the case", loader_label, index));
+    if (loader_words[3][29] !== overrun_due)
+      fail($sformatf("%s: overrun flag %b after S, %b due", loader_label, loader_words[3][29], overrun_due));
+    if (loader_words[3][29] === 1'b1)
+      loader_clear_overrun();
+  end
+endtask
+
+// -----------------------------------------------------------------------------
+// Kernel writes between back-to-back updates
+// -----------------------------------------------------------------------------
+
+// At 20 pilots a symbol takes 48 cycles, as long as an update, so with
+// kern_ready high the bus carries a beat in every cycle. Symbols alternate
+// between A and B, and each pair is requested three edges before the
+// kern_last transfer that starts it. The two levels put P either side of
+// 2^22, so B's lags are scaled down by one bit more than A's, and lag 8
+// alone separates delay bins 0 and 1.
+localparam int STREAM_PILOTS  = 20;
+localparam int STREAM_CYCLES  = 12 * STREAM_PILOTS / LANES;
+localparam int STREAM_LEVEL_A = 440;
+localparam int STREAM_LEVEL_B = 460;
+
+// Writes reach the loader 8 edges before to 1 edge after a transfer
+localparam int STREAM_AIM_FIRST = 8;
+localparam int STREAM_AIM_LAST  = -1;
+localparam int STREAM_AIMS      = STREAM_AIM_FIRST - STREAM_AIM_LAST + 1;
+localparam int STREAM_SEARCH    = 4000;
+
+// A kernel write's request is registered in the core at the fourth clk edge
+// after the first clk edge that follows the ring_clk edge ten cycles after
+// its header. This is the crossing's own timing, used only to aim the writes.
+localparam int STREAM_RING_CYCLES = 10;
+localparam int STREAM_CORE_EDGES  = 4;
+
+bit          stream_run        = 1'b0;
+realtime     stream_edge_time  = 0.0;
+longint      stream_edge_cycle = 0;
+realtime     stream_base_time  = 0.0;
+longint      stream_base_cycle = 0;
+int          stream_writes     = 0;
+
+always @(posedge clk) begin
+  stream_edge_time  = $realtime;
+  stream_edge_cycle = cycle;
+end
+
+function automatic int stream_level(bit second);
+  return second ? STREAM_LEVEL_B : STREAM_LEVEL_A;
+endfunction
+
+// Lag 8 threshold just above B's magnitude, and 0 for the other lags
+function automatic logic [35:0] stream_threshold(int lag);
+  return lag == 8 ? loader_magnitude(STREAM_LEVEL_B, 8, STREAM_PILOTS) + 36'd1 : 36'd0;
+endfunction
+
+function automatic int stream_delay(int level);
+  int delay;
+  delay = 0;
+  for (int lag = 1; lag <= 8; lag++)
+    if (loader_magnitude(level, lag, STREAM_PILOTS) < stream_threshold(lag))
+      delay++;
+  return delay;
+endfunction
+
+// Edge, counted as cycle counts it, at which a kernel write whose header is
+// sampled at the next ring_clk edge reaches the loader. A request that
+// leaves the ring side within 5% of a period of a clk edge gives -1, because
+// the simulator may then order the two edges either way.
+function automatic longint stream_arrival(realtime ring_period);
+  realtime period;
+  realtime edges;
+  period = (stream_edge_time - stream_base_time) / real'(stream_edge_cycle - stream_base_cycle);
+  edges  = ($realtime + real'(1 + STREAM_RING_CYCLES) * ring_period - stream_edge_time) / period;
+  if (edges - $floor(edges) < 0.05 || edges - $floor(edges) > 0.95)
+    return -1;
+  return stream_edge_cycle + longint'($floor(edges)) + 1 + STREAM_CORE_EDGES;
+endfunction
+
+// New contents of a time row. Coefficient 0 keeps the row's own mark.
+function automatic logic [127:0] stream_new_row(int row, int serial);
+  logic [127:0] word;
+  word = kernel_image[0][row];
+  word[127:32] = word[127:32] ^ {3{8'(serial), 24'h3c_a5_69}};
+  return word;
+endfunction
+
+task automatic stream_symbols();
+  bit second;
+  second = 1'b0;
+  while (stream_run) begin
+    expect_estimate(EXPECT_WORD, 32'h2000_7f80, {17'h0, second ? LOADER_B : LOADER_A, 7'h0});
+    for (int beat = 0; beat < STREAM_PILOTS / 2; beat++)
+      pilot_beat(beat == 0, {2{16'h0000, 16'(stream_level(second))}});
+    second = !second;
+  end
+  pilot_pause();
+endtask
+
+// One write for each row r of the first four time rows and each aim k, sent
+// when the loader will see it k edges before a transfer that starts pair P,
+// to row 16t + r of P's time kernel t. The row may reach P's update old or
+// new, and must be new in every later update.
+task automatic stream_writes_aimed();
+  bit         aimed [0:3][STREAM_AIM_LAST:STREAM_AIM_FIRST];
+  int         left;
+  int         next_row;
+  int         row;
+  int         aim;
+  int         chosen;
+  int         sram_row;
+  longint     arrival;
+  longint     last_end;
+  longint     transfer;
+  logic [7:0] pair;
+  logic [7:0] tag;
+  logic [127:0] data;
+  int         status;
+  realtime    ring_before;
+  realtime    ring_period;
+
+  foreach (aimed[r, k])
+    aimed[r][k] = 1'b0;
+  left     = 4 * STREAM_AIMS;
+  next_row = 0;
+  ring_acquire();
+  @(posedge ring_clk);
+  ring_before = $realtime;
+  @(posedge ring_clk);
+  ring_period = $realtime - ring_before;
+  for (int search = 0; left > 0 && search < STREAM_SEARCH; search++) begin
+    @(posedge ring_clk);
+    arrival  = stream_arrival(ring_period);
+    if (arrival < 0)
+      continue;
+    last_end = loader_ends[$];
+    transfer = last_end + STREAM_CYCLES * ((arrival + STREAM_AIM_LAST - last_end + STREAM_CYCLES - 1) / STREAM_CYCLES);
+    aim      = int'(transfer - arrival);
+    if (aim > STREAM_AIM_FIRST)
+      continue;
+    chosen = -1;
+    for (int step = 0; step < 4 && chosen < 0; step++)
+      if (!aimed[(next_row + step) % 4][aim])
+        chosen = (next_row + step) % 4;
+    if (chosen < 0)
+      continue;
+
+    // Pairs alternate, and the update that ended at last_end is not P
+    pair = ((transfer - last_end) / STREAM_CYCLES) % 2 == 0 ? (loader_pairs[$] == LOADER_A ? LOADER_B : LOADER_A)
+                                                           : loader_pairs[$];
+    sram_row = 16 * pair[3:0] + chosen;
+    data     = stream_new_row(sram_row, stream_writes);
+    kernel_prior[0][sram_row]    = kernel_image[0][sram_row];
+    kernel_prior_ok[0][sram_row] = 1'b1;
+    kernel_image[0][sram_row]    = data;
+    force_request                = 1'b1;
+    forced_since_update          = 1'b1;
+    tag = new_tag();
+    script_kernel(tag, 2'b00, 4'd0, 2'd0, 8'(sram_row), data);
+    ring_play();
+    ring_result(tag, status);
+    if (status != STATUS_ACCEPTED)
+      fail($sformatf("%s: kernel write to SRAM 0 row %0d %s", loader_label, sram_row, status_name(status)));
+    ring_writes++;
+    stream_writes++;
+    aimed[chosen][aim] = 1'b1;
+    left--;
+    next_row = (chosen + 1) % 4;
+    note($sformatf("%s: SRAM 0 row %0d of %s aimed at %0d edges before kern_last at cycle %0d", loader_label,
+                   sram_row, loader_pair_name(pair), aim, transfer));
+
+    // The write has settled once P's update has ended
+    ring_wait(WRITE_SETTLE);
+    while (cycle <= transfer + UPDATE_BEATS + 2)
+      ring_wait(1);
+    kernel_prior_ok[0][sram_row] = 1'b0;
+  end
+  ring_release();
+  if (left > 0)
+    fail($sformatf("%s: %0d of %0d aims not reached", loader_label, left, 4 * STREAM_AIMS));
+endtask
+
+task automatic loader_stream();
+  int   updates;
+  int   estimates;
+  logic [7:0] due [$];
+
+  loader_label = "back-to-back updates with kernel writes";
+  stream_base_time  = stream_edge_time;
+  stream_base_cycle = stream_edge_cycle;
+  if (stream_delay(STREAM_LEVEL_A) != 0 || stream_delay(STREAM_LEVEL_B) != 1)
+    fail($sformatf("%s: levels fall in delay bins %0d and %0d", loader_label, stream_delay(STREAM_LEVEL_A),
+                   stream_delay(STREAM_LEVEL_B)));
+  register_write(PILOT_COUNT, STREAM_PILOTS);
+  for (int lag = 1; lag <= 8; lag++) begin
+    register_write(THRESHOLD_BASE + 16'(2 * (lag + 3)), stream_threshold(lag)[31:0]);
+    register_write(THRESHOLD_BASE + 16'(2 * (lag + 3) + 1), 32'(stream_threshold(lag)[35:32]));
+  end
+  for (int doppler = 0; doppler < 5; doppler++) begin
+    register_write(TABLE_BASE + 16'(9 * doppler), 32'(LOADER_A));
+    register_write(TABLE_BASE + 16'(9 * doppler + 1), 32'(LOADER_B));
+  end
+  loader_open_case();
+  loader_watch      = 1'b1;
+  stream_run        = 1'b1;
+  fork
+    stream_symbols();
+    begin
+      for (int waited = 0; loader_ends.size() < 4 && waited < DRAIN_TIMEOUT; waited++)
+        @(posedge clk);
+      stream_writes_aimed();
+      stream_run = 1'b0;
+    end
+  join
+  estimates_drain();
+  for (int waited = 0; (update_open || cycle - last_kern_valid < LOADER_QUIET) && waited < DRAIN_TIMEOUT; waited++)
+    @(posedge clk);
+  loader_watch = 1'b0;
+
+  // Every update from its estimate at latency 14, and no gap between them
+  estimates = loader_words.size();
+  for (int index = 0; index < estimates; index++)
+    due.push_back(loader_words[index][14:7]);
+  if (loader_check_sent(due))
+    for (int index = 0; index < due.size(); index++) begin
+      if (loader_starts[index] != loader_word_cycles[index] + 3)
+        fail($sformatf("%s: update %0d of %s has latency %0d, 14 due", loader_label, index,
+                       loader_pair_name(due[index]), 11 + loader_starts[index] - loader_word_cycles[index]));
+      if (index > 0 && loader_starts[index] != loader_ends[index - 1] + 1)
+        fail($sformatf("%s: beat 0 of update %0d on the bus %0d cycles after kern_last of the one before, 1 due",
+                       loader_label, index, loader_starts[index] - loader_ends[index - 1]));
+    end
+  note($sformatf("%s: %0d updates, %0d kernel writes", loader_label, due.size(), stream_writes));
+endtask
+
+// -----------------------------------------------------------------------------
+// Run
+// -----------------------------------------------------------------------------
+
+task automatic run_loader();
+  int errors_before;
+
+  pilot_pause();
+  core_reset_assert();
+  ring_cycles(3);
+  core_reset_release();
+  scoreboard_exact = 1'b0;
+  overrun_check    = FLAG_WORD;
+  ready_mode       = READY_DIRECTED;
+  kern_hold        = 1'b0;
+  hold_after_first = 1'b0;
+  pilot_gaps       = 1'b0;
+
+  // Registers, with hold clear and DEFAULT_DOPPLER at 0
+  loader_thresholds();
+  for (int symbol = 0; symbol < 3; symbol++)
+    if (loader_delay(symbol) != symbol)
+      fail($sformatf("symbol %0d falls in delay bin %0d", symbol, loader_delay(symbol)));
+  register_write(PILOT_COUNT, LOADER_PILOTS);
+  for (int lag = 1; lag <= 8; lag++) begin
+    register_write(THRESHOLD_BASE + 16'(2 * (lag + 3)), loader_threshold[lag][31:0]);
+    register_write(THRESHOLD_BASE + 16'(2 * (lag + 3) + 1), 32'(loader_threshold[lag][35:32]));
+  end
+  for (int symbol = 0; symbol < 3; symbol++)
+    register_write(TABLE_BASE + 16'(symbol), 32'(loader_entry(symbol)));
+
+  // Kernels of A, B and C
+  for (int kernel = 1; kernel <= 3; kernel++) begin
+    write_time_kernel(kernel);
+    write_freq_kernel(kernel + 3);
+  end
+
+  // Each case with the stall on each late beat, then on beat 42
+  for (int kind = LOADER_REPLACE; kind <= LOADER_REWRITE; kind++)
+    for (int stall = LOADER_LATE; stall >= LOADER_EARLY; stall--) begin
+      errors_before = errors;
+      loader_case(kind, stall);
+      note($sformatf("%s: %0d errors", loader_label, errors - errors_before));
+    end
+
+  // kern_last of A on each edge around edge 11 of the next estimate
+  for (int kind = LOADER_NONE_PENDING; kind <= LOADER_PAIR_PENDING; kind++)
+    for (int end_edge = LOADER_END_LAST; end_edge >= LOADER_END_FIRST; end_edge--) begin
+      errors_before = errors;
+      loader_end_case(kind, end_edge);
+      note($sformatf("%s: %0d errors", loader_label, errors - errors_before));
+    end
+
+  // Kernel writes to rows read ahead, with kern_ready high throughout
+  errors_before = errors;
+  loader_stream();
+  note($sformatf("%s: %0d errors", loader_label, errors - errors_before));
+
+  // No flag left after the last case
+  loader_label = "closing estimate";
+  register_write(PILOT_COUNT, LOADER_PILOTS);
+  loader_thresholds();
+  for (int lag = 1; lag <= 8; lag++) begin
+    register_write(THRESHOLD_BASE + 16'(2 * (lag + 3)), loader_threshold[lag][31:0]);
+    register_write(THRESHOLD_BASE + 16'(2 * (lag + 3) + 1), 32'(loader_threshold[lag][35:32]));
+  end
+  loader_open_case();
+  expect_estimate(EXPECT_WORD, OWN_MASK, loader_word(0, 0, 1'b0));
+  loader_symbol(0);
+  pilot_pause();
+  finish_traffic();
+endtask
