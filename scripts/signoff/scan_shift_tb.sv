// Scan shift bench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MARGIN = 64;
  localparam int WALK_START = 8;
  localparam real HALF_PERIOD = 20.0;

  logic scan_clk = 1'b0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  wire  [7:0] smp_range;
  wire  [31:0] pkt_tx_data;
  wire  pkt_rx_ready;
  wire  pkt_tx_valid;
  wire  pkt_tx_last;

  pce dut (
    .clk_wide(1'b0),
    .clk_prec(1'b0),
    .clk_fab(1'b0),
    .scan_clk(scan_clk),
    .rst_core_n(1'b1),
    .rst_fab_n(1'b1),
    .mode_prec(1'b0),
    .test_mode(test_mode),
    .smp_valid(1'b0),
    .smp_frame('0),
    .smp_range(smp_range),
    .pkt_rx_valid(1'b0),
    .pkt_rx_data('0),
    .pkt_rx_last(1'b0),
    .pkt_rx_ready(pkt_rx_ready),
    .pkt_tx_valid(pkt_tx_valid),
    .pkt_tx_data(pkt_tx_data),
    .pkt_tx_last(pkt_tx_last),
    .pkt_tx_ready(1'b1),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(HALF_PERIOD) scan_clk = ~scan_clk;

  int length [CHAINS];
  bit inverted [CHAINS];
  int longest;
  int pattern_length;
  int shifts;
  bit pattern [CHAINS][];
  logic seen [CHAINS][];

  // a walking one, alternating bits, then a chain's own pseudo-random bits
  function automatic void make_pattern(int chain);
    logic [15:0] lfsr = 16'hace1 ^ 16'(chain * 16'h1357);
    pattern[chain] = new[pattern_length];
    for (int k = 0; k < pattern_length; k++) begin
      if (k < WALK_START + 2 * CHAINS + 8)
        pattern[chain][k] = (k == WALK_START + 2 * chain);
      else if (k < WALK_START + 2 * CHAINS + 8 + MARGIN)
        pattern[chain][k] = k[0];
      else begin
        pattern[chain][k] = lfsr[0];
        lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
      end
    end
  endfunction

  initial begin
    int misses;
    int given;
    misses = 0;
    longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", i), given)) begin
        $display("scan_shift: BENCH FAIL, no +length%0d", i);
        $finish;
      end
      length[i] = given;
      inverted[i] = $test$plusargs($sformatf("inverted%0d", i));
      longest = length[i] > longest ? length[i] : longest;
    end
    pattern_length = longest + MARGIN;
    shifts = pattern_length + longest;
    $display("scan_shift: pattern of %0d bits, %0d shifts", pattern_length, shifts);
    for (int i = 0; i < CHAINS; i++) begin
      make_pattern(i);
      seen[i] = new[shifts];
    end

    // sample each output, then drive each input, at the falling edge
    for (int m = 0; m < shifts; m++) begin
      @(negedge scan_clk);
      for (int i = 0; i < CHAINS; i++) begin
        seen[i][m] = scan_out[i];
        scan_in[i] = m < pattern_length ? pattern[i][m] : 1'b0;
      end
      if (m % 500 == 0)
        $display("scan_shift: shift %0d of %0d at %0d ns", m, shifts, $time);
    end

    // compare each output with its input, delayed by the chain's length
    for (int i = 0; i < CHAINS; i++) begin
      int first_one;
      int wrong;
      int first_wrong;
      first_one = -1;
      wrong = 0;
      first_wrong = -1;
      for (int m = 0; m < shifts; m++) begin
        if (first_one < 0 && seen[i][m] === (1'b1 ^ inverted[i]))
          first_one = m;
        if (m >= length[i] && m - length[i] < pattern_length
            && seen[i][m] !== (pattern[i][m - length[i]] ^ inverted[i])) begin
          wrong++;
          if (first_wrong < 0)
            first_wrong = m;
        end
      end
      if (first_one >= 0)
        first_one -= WALK_START + 2 * i;
      if (wrong == 0 && first_one == length[i])
        $display("scan_shift: chain %0d shifts through %0d flops, pattern of %0d bits intact", i, first_one,
                 pattern_length);
      else begin
        misses++;
        if (first_one < 0)
          $display("scan_shift: chain %0d MISS, the walking one never reached scan_out[%0d]", i, i);
        else
          $display("scan_shift: chain %0d MISS, the walking one took %0d shifts, not %0d", i, first_one,
                   length[i]);
        if (wrong)
          $display("scan_shift: chain %0d MISS, %0d bits wrong, the first at shift %0d", i, wrong, first_wrong);
      end
    end

    if (misses == 0)
      $display("scan_shift: BENCH PASS");
    else
      $display("scan_shift: BENCH FAIL, %0d chains", misses);
    $finish;
  end

endmodule
