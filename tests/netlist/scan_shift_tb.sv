// Scan shift bench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real HALF_PERIOD = 20.0;

  logic              clk = 1'b0;
  logic              pclk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  logic [15:0]       pattern [CHAINS];
  int                cycles;

  // Hold the resets high, since test_mode takes them past their synchronizers
  sts_fpv dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .smp_valid     (1'b0),
    .smp_data      ('0),
    .smp_sts_start (1'b0),
    .sts_valid     (1'b0),
    .sts_head      (1'b0),
    .sts_data      ('0),
    .sts_ready     (),
    .res_valid     (),
    .res_data      (),
    .res_ready     (1'b0),
    .pclk          (pclk),
    .presetn       (1'b1),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_paddr     ('0),
    .apb_pwdata    ('0),
    .apb_pstrb     ('0),
    .apb_pprot     ('0),
    .apb_prdata    (),
    .apb_pready    (),
    .apb_pslverr   (),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $display("scan_shift_tb: no +cycles given");
      $finish;
    end

    // Seed one sequence for each chain
    for (int i = 0; i < CHAINS; i++) begin
      pattern[i] = 16'hace1 ^ (16'h1357 * (i + 1));
    end
    $display("scan_shift_tb: shifting %0d cycles of 40 ns into %0d chains", cycles, CHAINS);

    // Shift and print each pushed bit beside the chain outputs
    // scan_out is read before the edge that takes the new bits, so a
    // chain of n flops returns the bit of cycle t in cycle t+n.
    for (int t = 0; t < cycles; t++) begin
      for (int i = 0; i < CHAINS; i++) begin
        scan_in[i] = pattern[i][0];
      end
      $display("shift %0d %b %b", t, scan_in, scan_out);

      #(HALF_PERIOD);
      clk = 1'b1;
      pclk = 1'b1;
      #(HALF_PERIOD);
      clk = 1'b0;
      pclk = 1'b0;

      // Step each 16-bit sequence, whose period of 65,535 cycles rules out a false lag
      for (int i = 0; i < CHAINS; i++) begin
        pattern[i] = {1'b0, pattern[i][15:1]} ^ (pattern[i][0] ? 16'hb400 : 16'h0000);
      end
      if ((t + 1) % 500 == 0) begin
        $display("scan_shift_tb: %0d cycles shifted", t + 1);
      end
    end

    $display("scan_shift_tb: done");
    $finish;
  end

endmodule
