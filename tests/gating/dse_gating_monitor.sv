// =============================================================================
// dse_gating_monitor.sv
// Reset tracking, traffic window and verdict of the gating run
// =============================================================================

`timescale 1ns / 1ps

module dse_gating_monitor;

  import dse_gating_pkg::*;

  string  counts_file  = "";
  string  window_file  = "";
  string  mode         = "";
  int     macros_due   = 0;

  bit     reset_seen   = 1'b0;
  logic   enable_last  = 1'bx;
  real    enable_ns    = -1.0;
  int     enable_rises = 0;

  // Run settings
  initial begin
    void'($value$plusargs("gating=%s", mode));
    void'($value$plusargs("gating_macros=%d", macros_due));
    void'($value$plusargs("gating_counts=%s", counts_file));
    void'($value$plusargs("gating_window=%s", window_file));
    gated = mode != "delivered";
  end

  // ---------------------------------------------------------------------------
  // Reset
  // ---------------------------------------------------------------------------

  // Judging starts at the second core clock edge after the bench releases
  // rst_n, which it holds low for over 50 core cycles from time 0. A netlist
  // starts from X, and its macro enables and clock gates are known only
  // after some edges under reset, so the start is taken from the bench's
  // reset and not from the design. The counts leave out that first reset.
  always @(posedge dse_tb.clk) begin
    if (judging && judging_from_ns < 0.0)
      judging_from_ns = $realtime;
    if (dse_tb.rst_n === 1'b0)
      reset_seen <= 1'b1;
    if (reset_seen && dse_tb.rst_n === 1'b1 && !judging)
      judging <= 1'b1;
  end

  // ---------------------------------------------------------------------------
  // Traffic window
  // ---------------------------------------------------------------------------

  // The block's enable register, named for the RTL or the netlist by the
  // make rule, rises when the CONTROL write that sets enable takes effect.
  wire block_enable = `DSE_GATING_ENABLE;

  always @(block_enable) begin
    if (enable_last === 1'b0 && block_enable === 1'b1) begin
      enable_rises++;
      if (enable_ns < 0.0)
        enable_ns = $realtime;
    end
    enable_last = block_enable;
  end

  // ---------------------------------------------------------------------------
  // Verdict
  // ---------------------------------------------------------------------------

  function automatic int judge(real end_ns);
    macro_counts_t sum;
    int            faults = 0;

    sum = totals();
    if (mode != "gated" && mode != "delivered") begin
      $error("gating: +gating=gated or +gating=delivered is required, got '%s'", mode);
      faults++;
    end
    if (macros.size() != macros_due) begin
      $error("gating: %0d SRAM models counted, %0d due", macros.size(), macros_due);
      faults++;
    end
    if (!judging) begin
      $error("gating: the core reset was never applied and released, so nothing was judged");
      faults++;
    end
    if (dse_tb.errors != 0) begin
      $error("gating: the bench failed with %0d errors", dse_tb.errors);
      faults++;
    end
    if (enable_ns < 0.0) begin
      $error("gating: the block enable never rose, so the traffic window is unknown");
      faults++;
    end
    foreach (macros[index]) begin
      if (macros[index].chip_enables == 0) begin
        $error("gating: %s was never accessed", macros[index].name);
        faults++;
      end
      if (gated && macros[index].pulses != macros[index].chip_enables) begin
        $error("gating: %s has %0d pulses for %0d chip enables", macros[index].name, macros[index].pulses,
               macros[index].chip_enables);
        faults++;
      end
    end
    if (gated && sum.pulses_without_enable != 0) begin
      $error("gating: %0d pulses without chip enable", sum.pulses_without_enable);
      faults++;
    end
    if (sum.enables_without_pulse != 0) begin
      $error("gating: %0d chip enables without a clock pulse", sum.enables_without_pulse);
      faults++;
    end
    if (sum.extra_pulses != 0) begin
      $error("gating: %0d clock pulses beyond one in a cycle", sum.extra_pulses);
      faults++;
    end
    if (sum.misplaced_pulses != 0) begin
      $error("gating: %0d clock pulses off the core clock's rising edge", sum.misplaced_pulses);
      faults++;
    end
    if (sum.unknown_enables != 0) begin
      $error("gating: %0d core clock edges with ce_in unknown", sum.unknown_enables);
      faults++;
    end
    if (sum.unknown_writes != 0) begin
      $error("gating: %0d accesses with we_in unknown", sum.unknown_writes);
      faults++;
    end
    if (counts_file == "" || !write_table(counts_file)) begin
      $error("gating: cannot write the counts to '%s'", counts_file);
      faults++;
    end
    if (window_file == "" || !write_window(window_file, end_ns)) begin
      $error("gating: cannot write the window to '%s'", window_file);
      faults++;
    end
    return faults;
  endfunction

  function automatic bit write_window(string path, real end_ns);
    int file;

    file = $fopen(path, "w");
    if (file == 0)
      return 1'b0;
    $fdisplay(file, "enable_ns\t%0.3f", enable_ns);
    $fdisplay(file, "end_ns\t%0.3f", end_ns);
    $fdisplay(file, "window_ns\t%0.3f", end_ns - enable_ns);
    $fdisplay(file, "counted_from_ns\t%0.3f", judging_from_ns);
    $fdisplay(file, "enable_rises\t%0d", enable_rises);
    $fclose(file);
    return 1'b1;
  endfunction

  final begin
    real end_ns;
    int  faults;

    end_ns = $realtime;
    sort_macros();
    $display("gating: %s design, counted from %0.3f ns to %0.3f ns", mode, judging_from_ns, end_ns);
    print_table();
    $display("gating: the CONTROL write that sets enable takes effect at %0.3f ns (%0d rises)", enable_ns,
             enable_rises);
    $display("gating: the run ends at %0.3f ns, a traffic window of %0.3f ns", end_ns, end_ns - enable_ns);
    faults = judge(end_ns);
    if (faults != 0)
      $display("GATING FAIL");
    else if (gated)
      $display("GATING PASS");
    else
      $display("GATING RECORDED");
  end

endmodule

bind dse_tb dse_gating_monitor u_gating_monitor ();
