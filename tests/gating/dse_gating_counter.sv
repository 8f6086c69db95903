// =============================================================================
// dse_gating_counter.sv
// Pulse and access counter inside one SRAM model
// =============================================================================

`timescale 1ns / 1ps

module dse_gating_counter (
  input logic clk,
  input logic ce_in,
  input logic we_in
);

  import dse_gating_pkg::*;

  int   index;
  int   cycle_pulses = 0;
  bit   cycle_enable = 1'b0;
  logic enable_now;
  logic write_now;

  initial
    index = register_macro($sformatf("%m"));

  // Every edge judges the pins as they stood just before it. In a netlist
  // the registers behind ce_in change in the same time step as the edge, and
  // their new value must not be taken for the one that the edge saw.

  // Pulses at the macro's clock pin
  always @(posedge clk)
    if (judging) begin
      enable_now = $sampled(ce_in);
      macros[index].pulses++;
      cycle_pulses++;
      if (enable_now !== 1'b1)
        pulse_without_enable(index, enable_now);
      if (dse_tb.clk !== 1'b1 || $sampled(dse_tb.clk) !== 1'b0)
        misplaced_pulse(index);
    end

  // Chip enables at the bench's core clock. An unknown ce_in is a fault and
  // never counts as an access.
  always @(posedge dse_tb.clk)
    if (judging && $isunknown($sampled(ce_in)))
      unknown_enable(index, $sampled(ce_in));
    else if (judging && $sampled(ce_in) === 1'b1) begin
      write_now    = $sampled(we_in);
      cycle_enable = 1'b1;
      macros[index].chip_enables++;
      if (write_now === 1'b1)
        macros[index].writes++;
      else if (write_now === 1'b0)
        macros[index].reads++;
      else
        unknown_write(index, write_now);
    end

  // One pulse for each chip enable, and none more
  always @(negedge dse_tb.clk) begin
    if (judging)
      cycle_check(index, cycle_enable, cycle_pulses);
    cycle_pulses = 0;
    cycle_enable = 1'b0;
  end

endmodule
