// Engine testbench with an ENERGY_RUN preset
`timescale 1ns/1ps

module nnp_engine_wrap_tb;

  nnp_engine_tb bench ();

  // Force both halves of the sum between clock edges and release them at
  // once, so that each keeps the value until the next atom energy. The low
  // half has a register of its own a cycle ahead of ENERGY_RUN, and the two
  // must agree or the next add takes the old low half.
  initial begin
    forever begin
      wait (bench.energy_preset_requests != bench.energy_preset_served);
      @(negedge bench.core_clk);
      force bench.dut.u_regs.energy_run = bench.energy_preset_value;
      force bench.dut.u_regs.energy_low = bench.energy_preset_value[15:0];
      #0.1;
      release bench.dut.u_regs.energy_run;
      release bench.dut.u_regs.energy_low;
      bench.note($sformatf("ENERGY_RUN forced to 0x%08h (%0d) in the register block, and released",
                           bench.energy_preset_value, signed'(bench.energy_preset_value)));
      bench.energy_preset_served++;
    end
  end

endmodule
