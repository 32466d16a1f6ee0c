module fourstate_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h030;
  localparam logic [31:0] BLOCK_ID = 32'h4852_4430;
  localparam int CIR_TAPS = 512;
  localparam int FIRST_BEAT = 600;
  localparam int BEATS = 400;
  localparam int MAX_TAPS = 512 * 16;
  localparam int MAX_BEATS = 1 << 18;
  localparam int MAX_REPORTS = 20;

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
  logic        mac_ready = 1'b1;
  logic        hclk = 1'b0;
  logic        hresetn = 1'b1;
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'b010;
  logic [31:0] hwdata = '0;
  wire         hready;
  wire         hreadyout;
  wire         hresp;
  wire  [31:0] hrdata;
  wire         irq;
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;

  assign hready = hreadyout;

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

  // clocks
  initial begin
    #1.3;
    forever begin
      core_clk = 1'b1;
      #4.166;
      core_clk = 1'b0;
      #4.167;
    end
  end

  initial begin
    #3.7;
    forever begin
      smp_clk = 1'b1;
      #4.006;
      smp_clk = 1'b0;
      #4.006;
    end
  end

  initial begin
    #6.1;
    forever begin
      hclk = 1'b1;
      #10.0;
      hclk = 1'b0;
      #10.0;
    end
  end

  // unknowns on control outputs, checked at both edges of their clock once that domain's reset has acted
  int  unknowns = 0;
  int  errors = 0;
  bit  core_armed = 1'b0;
  bit  smp_armed = 1'b0;
  bit  hclk_armed = 1'b0;
  bit  read_phase = 1'b0;

  localparam int OUTPUTS = 9;
  localparam int MAC_VALID = 0;
  localparam int MAC_LAST = 1;
  localparam int MAC_ERR = 2;
  localparam int HREADYOUT = 3;
  localparam int HRESP = 4;
  localparam int IRQ = 5;
  localparam int SMP_OVERFLOW = 6;
  localparam int SCAN_OUT = 7;
  localparam int HRDATA = 8;

  string output_name [OUTPUTS] = '{"mac_valid", "mac_last", "mac_err", "hreadyout", "hresp", "irq",
                                   "smp_overflow", "scan_out", "hrdata"};
  int    unknown_count [OUTPUTS];
  string unknown_first [OUTPUTS];

  function automatic void check(input int index, input bit unknown, input string value);
    if (unknown) begin
      unknowns++;
      if (unknown_count[index] == 0)
        unknown_first[index] = $sformatf("%s at %0.3f ns", value, $realtime);
      unknown_count[index]++;
      if (unknowns <= MAX_REPORTS)
        $display("UNKNOWN %s = %s at %0.3f ns", output_name[index], value, $realtime);
    end
  endfunction

  always @(negedge core_rst_n)
    core_armed <= 1'b1;

  always @(negedge smp_rst_n)
    smp_armed <= 1'b1;

  always @(negedge hresetn)
    hclk_armed <= 1'b1;

  always @(core_clk) begin
    if (core_armed) begin
      check(MAC_VALID, $isunknown(mac_valid), $sformatf("%b", mac_valid));
      check(MAC_LAST, $isunknown(mac_last), $sformatf("%b", mac_last));
      check(MAC_ERR, $isunknown(mac_err), $sformatf("%b", mac_err));
      check(SCAN_OUT, $isunknown(scan_out), $sformatf("%b", scan_out));
    end
  end

  always @(smp_clk) begin
    if (smp_armed)
      check(SMP_OVERFLOW, $isunknown(smp_overflow), $sformatf("%b", smp_overflow));
  end

  always @(hclk) begin
    if (hclk_armed) begin
      check(HREADYOUT, $isunknown(hreadyout), $sformatf("%b", hreadyout));
      check(HRESP, $isunknown(hresp), $sformatf("%b", hresp));
      check(IRQ, $isunknown(irq), $sformatf("%b", irq));
    end
  end

  // hrdata is sampled at the edge that ends a read data phase
  always @(posedge hclk) begin
    if (read_phase && hready === 1'b1)
      check(HRDATA, $isunknown(hrdata), $sformatf("%h", hrdata));
    if (hready === 1'b1 || !hresetn)
      read_phase <= hresetn && hsel && htrans[1] && !hwrite;
  end

  // stimulus
  logic [31:0] cir_words [MAX_TAPS];
  logic [63:0] beat_words [MAX_BEATS];
  string       case_dir = "tests/cases/basic";

  // a read whose address phase starts now, just after a rising edge of hclk
  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = 1'b0;
    @(posedge hclk);
    while (hready !== 1'b1)
      @(posedge hclk);
    #1;
    hsel = 1'b0;
    htrans = 2'b00;
    @(posedge hclk);
    while (hready !== 1'b1)
      @(posedge hclk);
    data = hrdata;
  endtask

  task automatic write_cir();
    repeat (8) @(posedge core_clk);
    for (int tap = 0; tap < CIR_TAPS; tap++) begin
      #1;
      cir_wr_en = 1'b1;
      cir_wr_addr = 9'(tap);
      cir_wr_data = cir_words[tap];
      @(posedge core_clk);
    end
    #1;
    cir_wr_en = 1'b0;
  endtask

  task automatic send_beats();
    repeat (8) @(posedge smp_clk);
    for (int beat = 0; beat < BEATS; beat++) begin
      #1;
      smp_valid = 1'b1;
      smp_data = beat_words[FIRST_BEAT + beat];
      @(posedge smp_clk);
    end
    #1;
    smp_valid = 1'b0;
  endtask

  logic [31:0] read_data;

  initial begin
    void'($value$plusargs("case=%s", case_dir));
    foreach (cir_words[i])
      cir_words[i] = 'x;
    foreach (beat_words[i])
      beat_words[i] = 'x;
    $readmemh({case_dir, "/cir.hex"}, cir_words);
    $readmemh({case_dir, "/samples.hex"}, beat_words);
    if ($isunknown(cir_words[CIR_TAPS - 1]) || $isunknown(beat_words[FIRST_BEAT + BEATS - 1])) begin
      $display("ERROR: %s holds too few CIR taps or beats", case_dir);
      $finish;
    end

    // the three resets, each asserted with an edge and held for five hclk cycles
    #0.5;
    core_rst_n = 1'b0;
    smp_rst_n = 1'b0;
    hresetn = 1'b0;
    #100.0;
    core_rst_n = 1'b1;
    #2.9;
    smp_rst_n = 1'b1;
    @(posedge hclk);
    #1;
    hresetn = 1'b1;

    // CIR and beats side by side, one register read in the middle
    fork
      write_cir();
      send_beats();
      begin
        #1500.0;
        @(posedge hclk);
        #1;
        ahb_read(REG_ID, read_data);
        $display("ID reads %h at %0.3f ns", read_data, $realtime);
        if (read_data !== BLOCK_ID) begin
          $display("ERROR: ID reads %h, not %h", read_data, BLOCK_ID);
          errors++;
        end
      end
    join

    // each reset alone, then a read in the first cycle after hresetn rises
    #200.0;
    smp_rst_n = 1'b0;
    #50.0;
    smp_rst_n = 1'b1;
    #400.0;
    core_rst_n = 1'b0;
    #50.0;
    core_rst_n = 1'b1;
    #400.0;
    @(posedge hclk);
    #1;
    hresetn = 1'b0;
    repeat (3) @(posedge hclk);
    #1;
    hresetn = 1'b1;
    ahb_read(REG_STATUS, read_data);
    $display("STATUS reads %h at %0.3f ns", read_data, $realtime);
    repeat (20) @(posedge hclk);

    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_count[index] != 0)
        $display("UNKNOWNS %s %0d, first %s", output_name[index], unknown_count[index], unknown_first[index]);
    end
    if (unknowns == 0 && errors == 0)
      $display("FOURSTATE PASS at %0.3f ns", $realtime);
    else
      $display("FOURSTATE FAIL: %0d unknowns, %0d errors", unknowns, errors);
    $finish;
  end

endmodule
