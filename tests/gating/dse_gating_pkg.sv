// =============================================================================
// dse_gating_pkg.sv
// Clock pulse and chip enable counts of the SRAM macros
// =============================================================================

`timescale 1ns / 1ps

package dse_gating_pkg;

  // Fault messages printed for each macro and kind
  localparam int PRINT_LIMIT = 10;

  typedef struct {
    string  name;
    longint pulses;
    longint chip_enables;
    longint reads;
    longint writes;
    longint pulses_without_enable;
    longint enables_without_pulse;
    longint extra_pulses;
    longint misplaced_pulses;
    longint unknown_enables;
    longint unknown_writes;
  } macro_counts_t;

  macro_counts_t macros [$];

  // Set by the monitor once reset has acted. Pulses and chip enables before
  // then are neither counted nor judged.
  bit  judging         = 1'b0;
  real judging_from_ns = -1.0;

  // An ungated design clocks its macros in every cycle, so pulses without
  // chip enable are counted there and not judged.
  bit  gated           = 1'b1;

  // ---------------------------------------------------------------------------
  // Macros
  // ---------------------------------------------------------------------------

  // Instance name as the design names it, whatever the simulator prints for
  // the counter's scope
  function automatic string macro_name(string scope);
    string prefix = "dse_tb.dut.";
    string suffix = ".u_gating_counter";
    string name   = scope;

    if (name.len() > suffix.len() && name.substr(name.len() - suffix.len(), name.len() - 1) == suffix)
      name = name.substr(0, name.len() - suffix.len() - 1);
    if (name.len() > prefix.len() && name.substr(0, prefix.len() - 1) == prefix)
      name = name.substr(prefix.len(), name.len() - 1);
    if (name.len() > 0 && name[0] == "\\")
      name = name.substr(1, name.len() - 1);
    if (name.len() > 0 && name[name.len() - 1] == " ")
      name = name.substr(0, name.len() - 2);
    return name;
  endfunction

  function automatic int register_macro(string scope);
    macros.push_back('{name: macro_name(scope), default: 0});
    return macros.size() - 1;
  endfunction

  // ---------------------------------------------------------------------------
  // Faults
  // ---------------------------------------------------------------------------

  function automatic void pulse_without_enable(int index, logic chip_enable);
    macros[index].pulses_without_enable++;
    if (!gated)
      return;
    if (macros[index].pulses_without_enable <= PRINT_LIMIT)
      $error("gating: pulse without chip enable at %s (ce_in %b, time %0.3f ns)", macros[index].name,
             chip_enable, $realtime);
    if (macros[index].pulses_without_enable == PRINT_LIMIT)
      $display("gating: further pulses without chip enable at %s are counted only", macros[index].name);
  endfunction

  function automatic void unknown_write(int index, logic write);
    macros[index].unknown_writes++;
    if (macros[index].unknown_writes <= PRINT_LIMIT)
      $error("gating: access with we_in %b at %s (time %0.3f ns)", write, macros[index].name, $realtime);
  endfunction

  function automatic void unknown_enable(int index, logic chip_enable);
    macros[index].unknown_enables++;
    if (macros[index].unknown_enables <= PRINT_LIMIT)
      $error("gating: ce_in %b at %s (time %0.3f ns)", chip_enable, macros[index].name, $realtime);
  endfunction

  // A macro pulse must fall in the time step of a rising core clock edge
  function automatic void misplaced_pulse(int index);
    macros[index].misplaced_pulses++;
    if (macros[index].misplaced_pulses <= PRINT_LIMIT)
      $error("gating: pulse off the core clock's rising edge at %s (time %0.3f ns)", macros[index].name, $realtime);
  endfunction

  // Checked half a cycle after each core clock edge, once its pulses are in
  function automatic void cycle_check(int index, bit chip_enable, int pulses);
    if (chip_enable && pulses == 0) begin
      macros[index].enables_without_pulse++;
      if (macros[index].enables_without_pulse <= PRINT_LIMIT)
        $error("gating: chip enable without clock pulse at %s (time %0.3f ns)", macros[index].name, $realtime);
    end
    if (pulses > 1) begin
      macros[index].extra_pulses += pulses - 1;
      if (macros[index].extra_pulses <= PRINT_LIMIT)
        $error("gating: %0d clock pulses in one cycle at %s (time %0.3f ns)", pulses, macros[index].name,
               $realtime);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Report
  // ---------------------------------------------------------------------------

  function automatic void sort_macros();
    macros.sort(entry) with (entry.name);
  endfunction

  function automatic macro_counts_t totals();
    macro_counts_t sum = '{name: "total", default: 0};

    foreach (macros[index]) begin
      sum.pulses                += macros[index].pulses;
      sum.chip_enables          += macros[index].chip_enables;
      sum.reads                 += macros[index].reads;
      sum.writes                += macros[index].writes;
      sum.pulses_without_enable += macros[index].pulses_without_enable;
      sum.enables_without_pulse += macros[index].enables_without_pulse;
      sum.extra_pulses          += macros[index].extra_pulses;
      sum.misplaced_pulses      += macros[index].misplaced_pulses;
      sum.unknown_enables       += macros[index].unknown_enables;
      sum.unknown_writes        += macros[index].unknown_writes;
    end
    return sum;
  endfunction

  // Left-aligned name in a column of the given width
  function automatic string padded(string text, int width);
    string result = text;

    while (result.len() < width)
      result = {result, " "};
    return result;
  endfunction

  function automatic string table_row(macro_counts_t counts);
    return $sformatf("%s %10d %13d %8d %8d %16d", padded(counts.name, 38), counts.pulses, counts.chip_enables,
                     counts.reads, counts.writes, counts.pulses_without_enable);
  endfunction

  function automatic string file_row(macro_counts_t counts);
    return $sformatf("%s\t%0d\t%0d\t%0d\t%0d\t%0d", counts.name, counts.pulses, counts.chip_enables, counts.reads,
                     counts.writes, counts.pulses_without_enable);
  endfunction

  function automatic void print_table();
    $display("%s %10s %13s %8s %8s %16s", padded("instance", 38), "pulses", "chip enables", "reads", "writes",
             "without enable");
    foreach (macros[index])
      $display("%s", table_row(macros[index]));
    $display("%s", table_row(totals()));
  endfunction

  // Returns 0 when the file cannot be written
  function automatic bit write_table(string path);
    int file;

    file = $fopen(path, "w");
    if (file == 0)
      return 1'b0;
    $fdisplay(file, "instance\tpulses\tchip_enables\treads\twrites\tpulses_without_enable");
    foreach (macros[index])
      $fdisplay(file, "%s", file_row(macros[index]));
    $fdisplay(file, "%s", file_row(totals()));
    $fclose(file);
    return 1'b1;
  endfunction

endpackage
