// Scan-enable checker: the scan data pins stay out of every functional capture
//
// The scan chains join the fabric tree's flops to the core tree's through a
// lockup latch, so a core flop's scan data pin (SCD) follows a fabric register
// and may change at any time against the core clock. In a functional mode that
// is harmless only because scan_en is 0: every scan flop's SCE is scan_en
// through buffers and inverter pairs, and with SCE at 0 the flop takes D, the
// functional input, and not SCD. The SDC states the same with
// set_case_analysis 0 on scan_en. This checker asserts it at the ports: while
// test_mode is 0, scan_en is 0 at every moment, from time 0 on. It prints one
// line per violation and a closing line that the switching record reads.
//
// It is bound into the testbench by the switching record's runs
// (tests/switching/run_switching.py puts it in their file lists); any other
// bench of pce_tb may bind it the same way.

`timescale 1ns/1ps

module pce_scan_enable_checker (
  input logic clk_wide,
  input logic clk_prec,
  input logic clk_fab,
  input logic test_mode,
  input logic scan_en
);

  int violations = 0;
  longint edges = 0;

  function automatic void check(input string where);
    if (test_mode !== 1'b1 && scan_en !== 1'b0) begin
      violations++;
      if (violations <= 10)
        $display("ERROR scan-enable checker: scan_en is %b while test_mode is %b, %s at %0.3f ns",
                 scan_en, test_mode, where, $realtime);
    end
  endfunction

  // any change of the two ports, and the sampling edges of every source clock
  always @(scan_en or test_mode)
    check("on a change");

  always @(posedge clk_wide or posedge clk_prec or posedge clk_fab) begin
    edges++;
    check("at a clock edge");
  end

  final
    $display("SCAN_ENABLE checked %0d source clock edges: %0d violations", edges, violations);

endmodule

bind pce_tb pce_scan_enable_checker scan_enable_checker (
  .clk_wide(clk_wide),
  .clk_prec(clk_prec),
  .clk_fab(clk_fab),
  .test_mode(test_mode),
  .scan_en(scan_en)
);
