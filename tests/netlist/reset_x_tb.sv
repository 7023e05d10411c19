// Four-state reset bench

`timescale 1ns/1ps

module reset_x_tb;

  localparam real CLK_HALF = 6.0095;
  localparam real PCLK_HALF = 10.0;
  localparam int RESET_CYCLES = 16;
  localparam int READY_TIMEOUT = 400;
  localparam logic [23:0] ID_UPPER = 24'h465002;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic [13:0] apb_paddr = '0;
  wire         sts_ready;
  wire         res_valid;
  wire  [63:0] res_data;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire  [7:0]  scan_out;

  int          idle_cycles;
  int          failures = 0;
  int          unknown_count [4];
  bit          watching = 1'b0;

  // Keep the idle inputs low, res_ready included, so a queue entry that
  // starts unknown holds its value and shows.
  sts_fpv dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .smp_valid     (1'b0),
    .smp_data      ('0),
    .smp_sts_start (1'b0),
    .sts_valid     (1'b0),
    .sts_head      (1'b0),
    .sts_data      ('0),
    .sts_ready     (sts_ready),
    .res_valid     (res_valid),
    .res_data      (res_data),
    .res_ready     (1'b0),
    .pclk          (pclk),
    .presetn       (presetn),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (1'b0),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    ('0),
    .apb_pstrb     ('0),
    .apb_pprot     ('0),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  always #(CLK_HALF) clk = ~clk;
  always #(PCLK_HALF) pclk = ~pclk;

  function automatic void fail(string text);
    failures++;
    if (failures <= 20) begin
      $display("reset_x_tb: FAIL %s at %0.1f ns", text, $realtime);
    end
  endfunction

  // Watch the control outputs at every edge of either clock
  task automatic watch_outputs();
    logic [3:0] controls;
    string      names [4] = '{"sts_ready", "res_valid", "apb_pready", "apb_pslverr"};
    controls = {apb_pslverr, apb_pready, res_valid, sts_ready};
    for (int i = 0; i < 4; i++) begin
      if ($isunknown(controls[i])) begin
        unknown_count[i]++;
        if (unknown_count[i] == 1) begin
          fail($sformatf("%s is %b after reset", names[i], controls[i]));
        end
      end
    end
    if (res_valid === 1'b1 && $isunknown(res_data)) begin
      fail($sformatf("res_data is %h while res_valid is high", res_data));
    end
  endtask

  always @(posedge clk or posedge pclk) begin
    if (watching) begin
      watch_outputs();
    end
  end

  initial begin
    if (!$value$plusargs("idle_cycles=%d", idle_cycles)) begin
      idle_cycles = 400;
    end

    // Show the unknown start
    #0.5;
    $display("reset_x_tb: at start sts_ready %b, res_valid %b, apb_pready %b, apb_pslverr %b",
             sts_ready, res_valid, apb_pready, apb_pslverr);

    // Hold both resets with both clocks running
    $display("reset_x_tb: holding rst_n and presetn low for %0d pclk cycles", RESET_CYCLES);
    repeat (RESET_CYCLES) @(posedge pclk);
    if (sts_ready !== 1'b0 || res_valid !== 1'b0) begin
      fail($sformatf("sts_ready %b, res_valid %b in core reset", sts_ready, res_valid));
    end
    if (apb_pready !== 1'b0 || apb_pslverr !== 1'b0) begin
      fail($sformatf("apb_pready %b, apb_pslverr %b in APB reset", apb_pready, apb_pslverr));
    end

    // Release both resets between clock edges
    #3;
    rst_n = 1'b1;
    presetn = 1'b1;
    watching = 1'b1;
    $display("reset_x_tb: resets released, idling %0d clk cycles", idle_cycles);
    repeat (idle_cycles) @(posedge clk);
    $display("reset_x_tb: controls unknown at %0d, %0d, %0d, %0d edges (sts_ready, res_valid, apb_pready, apb_pslverr)",
             unknown_count[0], unknown_count[1], unknown_count[2], unknown_count[3]);

    // Read the ID register
    $display("reset_x_tb: reading ID");
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_paddr = 14'h0000;
    @(negedge pclk);
    apb_penable = 1'b1;
    for (int wait_cycles = 0; ; wait_cycles++) begin
      @(posedge pclk);
      if (apb_pready === 1'b1) begin
        $display("reset_x_tb: ID read %h, apb_pslverr %b, after %0d wait cycles", apb_prdata, apb_pslverr, wait_cycles);
        if ($isunknown(apb_prdata)) begin
          fail($sformatf("apb_prdata is %h", apb_prdata));
        end else if (apb_prdata[31:8] !== ID_UPPER) begin
          fail($sformatf("ID reads %h", apb_prdata));
        end
        if (apb_pslverr !== 1'b0) begin
          fail($sformatf("ID read ends with apb_pslverr %b", apb_pslverr));
        end
        break;
      end
      if (wait_cycles == READY_TIMEOUT) begin
        fail($sformatf("no apb_pready in %0d pclk cycles", READY_TIMEOUT));
        break;
      end
    end
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;

    // Idle past the read
    repeat (32) @(posedge pclk);
    $display("reset_x_tb: done, %0d failures", failures);
    $finish;
  end

endmodule
