module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real SHIFT_PERIOD_NS = 40.0;
  localparam real SAMPLE_NS = 15.0;
  localparam int MAX_CYCLES = 1 << 16;

  // design ports
  logic        smp_clk = 1'b0;
  logic        smp_rst_n = 1'b1;
  logic [63:0] smp_data = '0;
  logic        smp_valid = 1'b0;
  wire         smp_overflow;
  logic        cir_wr_en = 1'b0;
  logic [8:0]  cir_wr_addr = '0;
  logic [31:0] cir_wr_data = '0;
  logic        cir_sfd = 1'b0;
  logic [15:0] cir_sfd_sample = '0;
  wire  [7:0]  mac_data;
  wire         mac_valid;
  wire         mac_last;
  wire         mac_err;
  logic        mac_ready = 1'b0;
  logic        hclk = 1'b0;
  logic        hresetn = 1'b1;
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = '0;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'b010;
  logic [31:0] hwdata = '0;
  logic        hready = 1'b1;
  wire         hreadyout;
  wire         hresp;
  wire  [31:0] hrdata;
  wire         irq;
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;

  hrp_demod dut (
    .smp_clk        (smp_clk),
    .smp_rst_n      (smp_rst_n),
    .smp_data       (smp_data),
    .smp_valid      (smp_valid),
    .smp_overflow   (smp_overflow),
    .cir_wr_en      (cir_wr_en),
    .cir_wr_addr    (cir_wr_addr),
    .cir_wr_data    (cir_wr_data),
    .cir_sfd        (cir_sfd),
    .cir_sfd_sample (cir_sfd_sample),
    .mac_data       (mac_data),
    .mac_valid      (mac_valid),
    .mac_last       (mac_last),
    .mac_err        (mac_err),
    .mac_ready      (mac_ready),
    .hclk           (hclk),
    .hresetn        (hresetn),
    .hsel           (hsel),
    .haddr          (haddr),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hsize          (hsize),
    .hwdata         (hwdata),
    .hready         (hready),
    .hreadyout      (hreadyout),
    .hresp          (hresp),
    .hrdata         (hrdata),
    .irq            (irq),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // the functional clocks keep running at their own rates, so a clock mux that failed to select
  // core_clk would shift chains 6 and 7 at the wrong rate and show up as a mismatch
  always #4.006 smp_clk = !smp_clk;
  always #10.0 hclk = !hclk;

  // shift
  logic [7:0] pattern [MAX_CYCLES];
  string      pattern_file;
  string      trace_file;
  int         cycles;
  int         trace;

  initial begin
    if (!$value$plusargs("patterns=%s", pattern_file) || !$value$plusargs("trace=%s", trace_file)
        || !$value$plusargs("cycles=%d", cycles)) begin
      $display("SCAN FAIL: +patterns, +trace and +cycles are required");
      $finish;
    end
    if (cycles < 1 || cycles > MAX_CYCLES) begin
      $display("SCAN FAIL: +cycles=%0d is outside 1 to %0d", cycles, MAX_CYCLES);
      $finish;
    end
    $readmemh(pattern_file, pattern, 0, cycles - 1);
    trace = $fopen(trace_file, "w");
    if (trace == 0) begin
      $display("SCAN FAIL: cannot write %s", trace_file);
      $finish;
    end

    // scan_in changes with the falling edge, scan_out is sampled just before the rising edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = pattern[cycle];
      #(SAMPLE_NS);
      $fdisplay(trace, "%b %b", scan_in, scan_out);
      #(SHIFT_PERIOD_NS / 2.0 - SAMPLE_NS);
      core_clk = 1'b1;
      #(SHIFT_PERIOD_NS / 2.0);
      core_clk = 1'b0;
    end
    $fclose(trace);
    $display("SCAN DONE %0d cycles", cycles);
    $finish;
  end

endmodule
