// ============================================================================
// fakeram7_256x256.sv
// SRAM macro model: plain write, old data on read
// ============================================================================

// The clock checks are hidden from synthesis tools, because Yosys reads this
// file as a black box in plain Verilog and cannot parse them.
`ifndef SYNTHESIS

// Rising clock edges over every instance, which the testbench compares with
// the clock gating that the design must show
package fakeram7_256x256_clocks;
  int      instances     = 0;
  int      rises         = 0;
  realtime rise_time     = -1.0;
  int      rises_at_time = 0;
endpackage

`endif

// The kit's model ORs each write into the stored word and drives the read data
// unknown when ce_in is low. This model has the LEF's pins, writes the word as
// given and returns the stored word before the write on every enabled edge.
module fakeram7_256x256 (
  output reg  [255:0] rd_out,
  input       [7:0]   addr_in,
  input               we_in,
  input       [255:0] wd_in,
  input               clk,
  input               ce_in
);

  reg [255:0] mem [0:255];

  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in)
        mem[addr_in] <= wd_in;
    end
  end

`ifndef SYNTHESIS

  // ==========================================================================
  // Clock activity
  // ==========================================================================

  import fakeram7_256x256_clocks::*;

  initial instances = instances + 1;

  always @(posedge clk) begin
    if (rise_time != $realtime) begin
      rise_time     = $realtime;
      rises_at_time = 0;
    end
    rises_at_time = rises_at_time + 1;
    rises         = rises + 1;
  end

  // ==========================================================================
  // Clock phase
  // ==========================================================================

  // Every pin is tied off or driven by a register on the rising edge of the
  // clock that also drives clk, so no pin may change in the time step of a
  // falling edge of clk. A pin that does shows a macro clocked on the opposite
  // phase, which zero-delay simulation cannot see otherwise. Time 0 is left
  // out, because every net takes its first value there.
  reg           clk_level  = 1'b0;
  reg           clk_seen   = 1'b0;
  reg   [265:0] pins_level = '0;
  realtime      fall_time  = -1.0;
  realtime      pins_time  = -1.0;

  always @(clk) begin
    if ($realtime > 0.0 && clk_seen && clk_level === 1'b1 && clk === 1'b0) begin
      fall_time = $realtime;
      assert (pins_time != fall_time)
        else $error("pins changed in the time step of a falling edge of clk");
    end
    clk_level = clk;
    clk_seen  = 1'b1;
  end

  always @(ce_in, we_in, addr_in, wd_in) begin
    if ({ce_in, we_in, addr_in, wd_in} !== pins_level) begin
      pins_level = {ce_in, we_in, addr_in, wd_in};
      pins_time  = $realtime;
      assert (pins_time != fall_time)
        else $error("pins changed in the time step of a falling edge of clk");
    end
  end

`endif

endmodule
