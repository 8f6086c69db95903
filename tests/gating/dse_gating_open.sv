// =============================================================================
// dse_gating_open.sv
// One SRAM clock gate held open
// =============================================================================

`timescale 1ns / 1ps

// The force acts on the gate's own enable port. The wrapper's macro_enable
// is a variable that also drives ce_in, and a force on a port does not
// reach back into it, so the macro keeps its true chip enable.
module dse_gating_open;

  initial
    force dse_tb.dut.u_history.g_bank[0].u_sram.u_clock_gate.enable = 1'b1;

endmodule

bind dse_tb dse_gating_open u_gating_open ();
