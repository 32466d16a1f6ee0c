module hrp_demod_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // register map
  localparam logic [11:0] REG_ID               = 12'h000;
  localparam logic [11:0] REG_CTRL             = 12'h004;
  localparam logic [11:0] REG_SCR_SEED         = 12'h008;
  localparam logic [11:0] REG_SPAN_PRE         = 12'h00C;
  localparam logic [11:0] REG_PHR_LOOP         = 12'h010;
  localparam logic [11:0] REG_PAY_LOOP         = 12'h014;
  localparam logic [11:0] REG_PHR_TE_THRESHOLD = 12'h018;
  localparam logic [11:0] REG_PAY_TE_THRESHOLD = 12'h01C;
  localparam logic [11:0] REG_NCO_FREQ_INIT    = 12'h020;
  localparam logic [11:0] REG_IRQ_ENABLE       = 12'h024;
  localparam logic [11:0] REG_IRQ_STATUS       = 12'h028;
  localparam logic [11:0] REG_STATUS           = 12'h030;
  localparam logic [11:0] REG_FRAME_COUNT      = 12'h034;
  localparam logic [11:0] REG_ERROR_COUNT      = 12'h038;
  localparam logic [11:0] REG_SFD_IGNORED      = 12'h03C;
  localparam logic [11:0] REG_COMB_CYCLES      = 12'h040;
  localparam logic [11:0] REG_PAY_SYMBOLS      = 12'h044;
  localparam logic [11:0] REG_TIMING_STEPS     = 12'h048;
  localparam logic [11:0] REG_RS_COUNTS        = 12'h04C;
  localparam logic [11:0] REG_NCO_FREQ         = 12'h050;

  localparam logic [31:0] BLOCK_ID = 32'h4852_4430;

  localparam logic [1:0] HTRANS_IDLE   = 2'b00;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [2:0] HSIZE_BYTE    = 3'b000;
  localparam logic [2:0] HSIZE_WORD    = 3'b010;

  // case limits
  localparam int MAX_BEATS  = 1 << 18;
  localparam int MAX_FRAMES = 40;
  localparam int MAX_EXPECT = 1 << 14;
  localparam int MAX_CONFIG = 256;
  localparam int MAX_LATE   = 256;
  localparam int MAX_ERRORS = 10;
  localparam int FRAME_WORDS = 11;
  localparam logic [31:0] NONE = 32'hFFFF_FFFF;
  localparam int STATUS_READS = 10;

  // a frame aligned to its first beat gets its first core_clk edge this long after that beat
  localparam real CORE_ALIGN_NS = 30.0;

  // NCO_FREQ of a frame that ends without payload is read again until the next frame's SFD event, for at most
  // this long after irq
  localparam real HOLD_READ_NS = 2000.0;

  // offers that the ports must ignore: a tap stronger than any path, away from the paths of the core_reset case
  localparam logic [8:0]  JUNK_TAP_ADDRESS = 9'd400;
  localparam logic [31:0] JUNK_TAP = 32'h7FFF_7FFF;
  localparam int          STRAY_AFTER_BEATS = 200;
  localparam int          STRAY_AFTER_CYCLES = 3;

  // frame classes of the byte stream
  localparam int CLASS_COMPLETE = 0;
  localparam int CLASS_SILENT   = 1;
  localparam int CLASS_ABORTED  = 2;
  localparam int CLASS_DROPPED  = 3;

  // design ports
  logic        smp_clk = 1'b0;
  logic        smp_rst_n = 1'b1;
  logic [63:0] smp_data = '0;
  logic        smp_valid = 1'b0;
  logic        smp_overflow;
  logic        cir_wr_en = 1'b0;
  logic [8:0]  cir_wr_addr = '0;
  logic [31:0] cir_wr_data = '0;
  logic        cir_sfd = 1'b0;
  logic [15:0] cir_sfd_sample = '0;
  logic [7:0]  mac_data;
  logic        mac_valid;
  logic        mac_last;
  logic        mac_err;
  logic        mac_ready = 1'b0;
  logic        hclk = 1'b0;
  logic        hresetn = 1'b1;
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = HTRANS_IDLE;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = HSIZE_WORD;
  logic [31:0] hwdata = '0;
  logic        hready;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic        irq;
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  // one slave on the bus
  assign hready = hreadyout;

  // assert every reset with an edge, since registers behind gated clocks see no other event
  initial begin : power_on_reset
    #0.5;
    smp_rst_n = 1'b0;
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    smp_valid = 1'b1;
    smp_data = next_junk();
  end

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

  // case data
  string       test_name = "";
  string       case_dir = "";
  logic [63:0] beat_words [MAX_BEATS];
  logic [31:0] frame_words [1 + FRAME_WORDS * MAX_FRAMES];
  logic [31:0] cir_words [512 * MAX_FRAMES];
  logic [31:0] config_words [1 + 2 * MAX_CONFIG];
  logic [31:0] expect_words [MAX_EXPECT];
  logic [31:0] late_words [1 + 4 * MAX_LATE];

  int          frame_total = 0;
  int unsigned gap_beats [MAX_FRAMES];
  int unsigned frame_beats [MAX_FRAMES];
  int unsigned sfd_at_beat [MAX_FRAMES];
  logic [15:0] sfd_sample [MAX_FRAMES];
  logic [31:0] smp_reset_at [MAX_FRAMES];
  logic [31:0] core_reset_at [MAX_FRAMES];
  logic [31:0] hclk_reset_at [MAX_FRAMES];
  int unsigned core_period_ps [MAX_FRAMES];
  bit          core_aligned [MAX_FRAMES];
  bit          mac_hold [MAX_FRAMES];
  int unsigned hold_after [MAX_FRAMES];
  int unsigned period_from_beat [MAX_FRAMES];
  bit          cir_kept [MAX_FRAMES];

  logic [31:0] expected_status [MAX_FRAMES];
  logic [31:0] expected_length [MAX_FRAMES];
  int unsigned expected_bytes [MAX_FRAMES];
  logic [31:0] expected_early [MAX_FRAMES];
  logic [31:0] expected_late [MAX_FRAMES];
  logic [31:0] expected_nco [MAX_FRAMES];
  logic [31:0] expected_rs_fixed [MAX_FRAMES];
  logic [31:0] expected_rs_failed [MAX_FRAMES];
  int unsigned expected_first_byte [MAX_FRAMES];
  int unsigned expected_entered [MAX_FRAMES];

  // run state
  int          error_count = 0;
  bit          stop_run = 1'b0;
  real         nominal_core_ns = 8.333;
  real         core_period_ns = 8.333;
  realtime     core_align_at = 0;
  real         smp_period_ns = 8.012;
  real         hclk_period_ns = 20.0;
  bit          random_ready = 1'b0;
  logic [31:0] random_state = 32'h1234_5678;
  bit          smp_live = 1'b0;
  bit          core_live = 1'b0;
  bit          ahb_live = 1'b0;
  bit          bus_busy = 1'b0;
  bit          stream_go = 1'b0;
  bit          stream_done = 1'b0;
  realtime     stream_done_time = 0;
  int          core_edges = 0;
  int          smp_edges = 0;
  int unsigned beats_accepted = 0;
  bit          print_bytes = 1'b0;
  bit          early_core_offers = 1'b0;
  logic [63:0] junk_state = 64'h0123_4567_89AB_CDEF;

  // SFD events that must start no frame, each counted in SFD_IGNORED
  bit          stray_pending = 1'b0;
  int          stray_frame = 0;
  int          stray_wait = 0;
  int          strays_sent = 0;
  int          strays_of_frame [MAX_FRAMES];
  bit          event_pending = 1'b0;
  logic [15:0] event_sample = '0;

  bit          frame_end_seen [MAX_FRAMES];
  bit          sfd_raised [MAX_FRAMES];
  realtime     sfd_time [MAX_FRAMES];
  bit          cir_started [MAX_FRAMES];
  bit          overflow_seen [MAX_FRAMES];
  int          last_core_reset_frame = -1;
  int          core_reset_frame = -1;
  bit          core_reset_request = 1'b0;
  int          hclk_reset_frame = -1;
  bit          hclk_reset_request = 1'b0;
  int          overflow_window = -1;
  int          hold_frame = -1;
  int          hold_armed = -1;
  realtime     hold_deadline = 0;

  bit          overflow_reported = 1'b0;
  bit          cir_pending = 1'b0;
  int          cir_frame = 0;
  int          cir_address = 0;
  bit          sfd_pending = 1'b0;
  int          sfd_frame = 0;

  // CIR writes from an SFD event on, counted in cycles from the edge that takes the event, or with bit 31 of
  // the cycle set, in rising core_clk edges after smp_rst_n falls (1 is the first)
  int          late_total = 0;
  int          late_next = 0;
  int          late_frame = -1;
  int          late_cycle = 0;
  int          fall_frame = -1;
  int          fall_edges = 0;
  bit          fall_on_edge = 1'b0;
  realtime     fall_time = -1.0;
  realtime     core_rise_time = -1.0;

  int          sink_frame = 0;
  int unsigned sink_index = 0;
  bit          held_valid = 1'b0;
  logic [9:0]  held_word = '0;

  function automatic logic [63:0] next_junk();
    junk_state = junk_state ^ (junk_state << 13);
    junk_state = junk_state ^ (junk_state >> 7);
    junk_state = junk_state ^ (junk_state << 17);
    return junk_state;
  endfunction

  // reporting
  function automatic void fail(input string message);
    $display("ERROR at %0.1f ns: %s", $realtime, message);
    error_count++;
    if (error_count >= MAX_ERRORS)
      stop_run = 1'b1;
  endfunction

  function automatic void fatal(input string message);
    $display("ERROR at %0.1f ns: %s", $realtime, message);
    error_count++;
    stop_run = 1'b1;
  endfunction

  initial begin : early_stop
    wait (stop_run);
    $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  end

  // clocks
  function automatic real high_ns(input real period);
    int unsigned picoseconds;
    picoseconds = $rtoi(period * 1000.0 + 0.5);
    return real'(picoseconds / 2) / 1000.0;
  endfunction

  function automatic real low_ns(input real period);
    int unsigned picoseconds;
    picoseconds = $rtoi(period * 1000.0 + 0.5);
    return real'(picoseconds - picoseconds / 2) / 1000.0;
  endfunction

  initial begin : core_clock
    real period;
    #1.3;
    forever begin
      period = core_period_ns;
      core_clk = 1'b1;
      #(high_ns(period));
      core_clk = 1'b0;

      // a frame aligned to its first beat gets its first rising edge at core_align_at, by one long low phase
      if (core_align_at > 0 && core_align_at - $realtime < low_ns(period) + period) begin
        if (core_align_at - $realtime < low_ns(period))
          fatal("bench error: core_clk can't reach its aligned edge without a short low phase");
        #(core_align_at - $realtime);
        core_align_at = 0;
      end else begin
        #(low_ns(period));
      end
    end
  end

  initial begin : smp_clock
    #3.7;
    forever begin
      smp_clk = 1'b1;
      #(high_ns(smp_period_ns));
      smp_clk = 1'b0;
      #(low_ns(smp_period_ns));
    end
  end

  initial begin : hclk_clock
    #6.1;
    forever begin
      hclk = 1'b1;
      #(high_ns(hclk_period_ns));
      hclk = 1'b0;
      #(low_ns(hclk_period_ns));
    end
  end

  // rising edges since each reset was released
  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n)
      core_edges <= 0;
    else if (core_edges < 15)
      core_edges <= core_edges + 1;
  end

  always @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n)
      smp_edges <= 0;
    else if (smp_edges < 15)
      smp_edges <= smp_edges + 1;
  end

  // case loading
  string name_list [5] = '{"samples.hex", "frames.hex", "cir.hex", "config.hex", "expect.hex"};

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  function automatic void load_case();
    string name;
    int position;
    foreach (beat_words[i])
      beat_words[i] = '0;
    foreach (expect_words[i])
      expect_words[i] = '0;
    foreach (config_words[i])
      config_words[i] = '0;
    foreach (frame_words[i])
      frame_words[i] = '0;
    foreach (cir_words[i])
      cir_words[i] = '0;
    foreach (late_words[i])
      late_words[i] = '0;
    foreach (name_list[i]) begin
      name = {case_dir, "/", test_name, "/", name_list[i]};
      if (!file_exists(name)) begin
        fatal($sformatf("case file %s is missing", name));
        return;
      end
    end
    $readmemh({case_dir, "/", test_name, "/samples.hex"}, beat_words);
    $readmemh({case_dir, "/", test_name, "/frames.hex"}, frame_words);
    $readmemh({case_dir, "/", test_name, "/cir.hex"}, cir_words);
    $readmemh({case_dir, "/", test_name, "/config.hex"}, config_words);
    $readmemh({case_dir, "/", test_name, "/expect.hex"}, expect_words);

    // older case folders have no late writes
    name = {case_dir, "/", test_name, "/cir_late.hex"};
    if (file_exists(name))
      $readmemh(name, late_words);
    late_total = int'(late_words[0]);
    if (late_total > MAX_LATE) begin
      fatal($sformatf("cir_late.hex gives %0d writes", late_total));
      return;
    end
    for (int i = 1; i < late_total; i++)
      if (late_words[4 * i + 1] < late_words[4 * i - 3]
          || late_words[4 * i + 1] == late_words[4 * i - 3] && late_words[4 * i + 2] <= late_words[4 * i - 2])
        fatal("cir_late.hex is not in order of frame and cycle");

    frame_total = int'(frame_words[0]);
    if (frame_total < 1 || frame_total > MAX_FRAMES) begin
      fatal($sformatf("frames.hex gives %0d frames", frame_total));
      return;
    end
    if (config_words[0] > MAX_CONFIG) begin
      fatal($sformatf("config.hex gives %0d writes", config_words[0]));
      return;
    end

    position = 0;
    for (int f = 0; f < frame_total; f++) begin
      gap_beats[f] = frame_words[1 + FRAME_WORDS * f];
      frame_beats[f] = frame_words[2 + FRAME_WORDS * f];
      sfd_at_beat[f] = frame_words[3 + FRAME_WORDS * f];
      sfd_sample[f] = frame_words[4 + FRAME_WORDS * f][15:0];
      smp_reset_at[f] = frame_words[5 + FRAME_WORDS * f];
      core_reset_at[f] = frame_words[6 + FRAME_WORDS * f];
      hclk_reset_at[f] = frame_words[7 + FRAME_WORDS * f];
      core_period_ps[f] = frame_words[8 + FRAME_WORDS * f][30:0];
      core_aligned[f] = frame_words[8 + FRAME_WORDS * f][31];
      mac_hold[f] = frame_words[9 + FRAME_WORDS * f][0];
      hold_after[f] = frame_words[9 + FRAME_WORDS * f][31:8];
      period_from_beat[f] = frame_words[10 + FRAME_WORDS * f];
      cir_kept[f] = frame_words[11 + FRAME_WORDS * f][0];

      expected_status[f] = expect_words[position];
      expected_length[f] = expect_words[position + 1];
      expected_bytes[f] = expect_words[position + 2];
      expected_early[f] = expect_words[position + 3];
      expected_late[f] = expect_words[position + 4];
      expected_nco[f] = expect_words[position + 5];
      expected_rs_fixed[f] = expect_words[position + 6];
      expected_rs_failed[f] = expect_words[position + 7];
      expected_entered[f] = expect_words[position + 8];
      expected_first_byte[f] = position + 9;
      position += 9 + expected_bytes[f];
      if (position > MAX_EXPECT) begin
        fatal("expect.hex is longer than the bench holds");
        return;
      end

      if (expected_status[f] > 7)
        fatal($sformatf("frame %0d: expected status %0d is not a status code", f, expected_status[f]));
      if ((expected_status[f] == 7) != (core_reset_at[f] != NONE))
        fatal($sformatf("frame %0d: status 7 and a core reset go together", f));
      if (sfd_at_beat[f] >= frame_beats[f])
        fatal($sformatf("frame %0d: SFD at beat %0d of %0d", f, sfd_at_beat[f], frame_beats[f]));
      if (expected_entered[f] > expected_bytes[f])
        fatal($sformatf("frame %0d: %0d bytes must leave before the abort, of %0d", f, expected_entered[f],
                        expected_bytes[f]));
      if (period_from_beat[f] >= frame_beats[f] || period_from_beat[f] != 0 && core_period_ps[f] == 0)
        fatal($sformatf("frame %0d: core_clk period changes at beat %0d of %0d", f, period_from_beat[f],
                        frame_beats[f]));
      if (core_aligned[f] && (core_period_ps[f] == 0 || period_from_beat[f] != 0))
        fatal($sformatf("frame %0d: core_clk aligned to the first beat without a period of its own", f));
      // a bad PHR ends the frame with the loops as PHR symbol 20 left them, which the case must give
      if (expected_status[f] == 1 && (expected_early[f] == NONE || expected_late[f] == NONE || expected_nco[f] == NONE))
        fatal($sformatf("frame %0d: a bad PHR without expected step counts and NCO_FREQ", f));
    end
  endfunction

  function automatic int frame_class(input int f);
    case (expected_status[f])
      0, 2:    return CLASS_COMPLETE;
      1, 3:    return CLASS_SILENT;
      7:       return CLASS_DROPPED;
      default: return CLASS_ABORTED;
    endcase
  endfunction

  // a frame that ends before its PHR is accepted counts no payload symbol, read ahead or not
  function automatic bit no_payload(input int f);
    return expected_status[f] == 1 || expected_status[f] == 3 || (expected_status[f] == 6 && expected_length[f] == 0);
  endfunction

  function automatic logic [9:0] expected_byte(input int f, input int unsigned index);
    return expect_words[expected_first_byte[f] + index][9:0];
  endfunction

  function automatic int unsigned payload_symbols(input int unsigned length);
    int unsigned symbols;
    int unsigned blocks;
    symbols = (8 * length + 5) / 6;
    blocks = (symbols + 54) / 55;
    return 6 * (symbols + 8 * blocks) + 2;
  endfunction

  // AHB-Lite master
  task automatic ahb_address(input logic write, input logic [11:0] address, input logic [2:0] size);
    hsel = 1'b1;
    htrans = HTRANS_NONSEQ;
    hwrite = write;
    haddr = address;
    hsize = size;
  endtask

  task automatic ahb_idle();
    hsel = 1'b0;
    htrans = HTRANS_IDLE;
    hwrite = 1'b0;
  endtask

  // the rising edge that ends the current phase
  task automatic ahb_wait_ready();
    do
      @(posedge hclk);
    while (hready !== 1'b1);
  endtask

  task automatic ahb_take_read(input logic [11:0] address, output logic [31:0] data);
    data = hrdata;
    if ($isunknown(hrdata))
      fail($sformatf("hrdata is unknown in the data phase of a read of 0x%03h", address));
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data,
                          input logic [2:0] size = HSIZE_WORD);
    @(negedge hclk);
    ahb_address(1'b0, address, size);
    ahb_wait_ready();
    @(negedge hclk);
    ahb_idle();
    ahb_wait_ready();
    ahb_take_read(address, data);
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data,
                           input logic [2:0] size = HSIZE_WORD);
    @(negedge hclk);
    ahb_address(1'b1, address, size);
    ahb_wait_ready();
    @(negedge hclk);
    ahb_idle();
    hwdata = data;
    ahb_wait_ready();
  endtask

  // the read's address phase overlaps the write's data phase
  task automatic ahb_write_read(input logic [11:0] address, input logic [31:0] data, output logic [31:0] readback);
    @(negedge hclk);
    ahb_address(1'b1, address, HSIZE_WORD);
    ahb_wait_ready();
    @(negedge hclk);
    ahb_address(1'b0, address, HSIZE_WORD);
    hwdata = data;
    ahb_wait_ready();
    @(negedge hclk);
    ahb_idle();
    ahb_wait_ready();
    ahb_take_read(address, readback);
  endtask

  // back-to-back reads, each address phase in the data phase of the read before it; the first address is
  // driven at once while hclk is low
  task automatic ahb_read_burst(input logic [11:0] address [STATUS_READS], output logic [31:0] data [STATUS_READS]);
    if (hclk !== 1'b0)
      @(negedge hclk);
    ahb_address(1'b0, address[0], HSIZE_WORD);
    ahb_wait_ready();
    for (int i = 1; i < STATUS_READS; i++) begin
      @(negedge hclk);
      ahb_address(1'b0, address[i], HSIZE_WORD);
      ahb_wait_ready();
      ahb_take_read(address[i - 1], data[i - 1]);
    end
    @(negedge hclk);
    ahb_idle();
    ahb_wait_ready();
    ahb_take_read(address[STATUS_READS - 1], data[STATUS_READS - 1]);
  endtask

  task automatic bus_acquire();
    while (bus_busy)
      @(posedge hclk);
    bus_busy = 1'b1;
  endtask

  task automatic bus_release();
    bus_busy = 1'b0;
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    bus_acquire();
    ahb_read(address, data);
    bus_release();
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    bus_acquire();
    ahb_write(address, data);
    bus_release();
  endtask

  // the caller holds the bus
  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    ahb_read(address, data);
    if (data !== expected)
      fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", what, address, data, expected));
  endtask

  task automatic check_read(input logic [11:0] address, input logic [31:0] expected, input string what);
    bus_acquire();
    expect_read(address, expected, what);
    bus_release();
  endtask

  function automatic logic [31:0] field_mask(input logic [11:0] address);
    case (address)
      REG_CTRL:             return 32'h0000_0001;
      REG_SCR_SEED:         return 32'h0000_7FFF;
      REG_SPAN_PRE:         return 32'h0000_001F;
      REG_PHR_LOOP:         return 32'h0F1F_1F0F;
      REG_PAY_LOOP:         return 32'h0F1F_1F0F;
      REG_PHR_TE_THRESHOLD: return 32'h00FF_FFFF;
      REG_PAY_TE_THRESHOLD: return 32'h00FF_FFFF;
      REG_NCO_FREQ_INIT:    return 32'hFFFF_FFFF;
      REG_IRQ_ENABLE:       return 32'h0000_0003;
      default:              return 32'h0000_0000;
    endcase
  endfunction

  // the caller holds the bus
  task automatic expect_config_defaults(input string what);
    expect_read(REG_CTRL, 32'h0000_0001, what);
    expect_read(REG_SCR_SEED, 32'h0000_5A5A, what);
    expect_read(REG_SPAN_PRE, 32'h0000_0008, what);
    expect_read(REG_PHR_LOOP, 32'h0A0A_150A, what);
    expect_read(REG_PAY_LOOP, 32'h0708_1407, what);
    expect_read(REG_PHR_TE_THRESHOLD, 32'h0000_0004, what);
    expect_read(REG_PAY_TE_THRESHOLD, 32'h0000_0004, what);
    expect_read(REG_NCO_FREQ_INIT, 32'h0000_0000, what);
    expect_read(REG_IRQ_ENABLE, 32'h0000_0000, what);
    expect_read(REG_IRQ_STATUS, 32'h0000_0000, what);
  endtask

  // DR-3: the read in the first cycle after hresetn rises must be taken
  task automatic ahb_release_with_id_read();
    logic [31:0] data;
    @(negedge hclk);
    hresetn = 1'b1;
    ahb_address(1'b0, REG_ID, HSIZE_WORD);
    ahb_wait_ready();
    @(negedge hclk);
    ahb_idle();
    ahb_wait_ready();
    ahb_take_read(REG_ID, data);
    if (data !== BLOCK_ID)
      fail($sformatf("DR-3: ID read in the first cycle after hresetn rose returned 0x%08h", data));
  endtask

  // writes offered at every edge of the reset, which must take none of them
  task automatic ahb_offer_in_reset(input int cycles);
    logic [11:0] address [6];
    logic [31:0] value [6];
    address = '{REG_CTRL, REG_SCR_SEED, REG_SPAN_PRE, REG_NCO_FREQ_INIT, REG_IRQ_ENABLE, REG_PAY_TE_THRESHOLD};
    value = '{32'h0, 32'h1357, 32'h15, 32'hDEAD_BEEF, 32'h3, 32'h77};
    for (int c = 0; c < cycles; c++) begin
      @(negedge hclk);
      ahb_address(1'b1, address[c % 6], HSIZE_WORD);
      hwdata = value[(c + 5) % 6];
      @(posedge hclk);
      if (hreadyout !== 1'b1)
        fail("hreadyout is not 1 while hresetn is low");
    end
  endtask

  task automatic ahb_reset_pulse();
    @(negedge hclk);
    hresetn = 1'b0;
    #1;
    if (irq !== 1'b0)
      fail("irq did not fall with hresetn");
    ahb_offer_in_reset(6);
    ahb_release_with_id_read();
  endtask

  // register file at power-up
  task automatic check_register_file();
    logic [31:0] data;
    bus_acquire();
    expect_read(REG_ID, BLOCK_ID, "reset value");
    expect_config_defaults("reset value");
    bus_release();
    check_read(REG_STATUS, 32'h0, "reset value");
    check_read(REG_FRAME_COUNT, 32'h0, "reset value");
    check_read(REG_ERROR_COUNT, 32'h0, "reset value");
    check_read(REG_SFD_IGNORED, 32'h0, "reset value");
    check_read(REG_COMB_CYCLES, 32'h0, "reset value");
    check_read(REG_PAY_SYMBOLS, 32'h0, "reset value");
    check_read(REG_TIMING_STEPS, 32'h0, "reset value");
    check_read(REG_RS_COUNTS, 32'h0, "reset value");
    check_read(REG_NCO_FREQ, 32'h0, "reset value");

    // unmapped, read-only and sub-word accesses
    reg_write(12'h02C, 32'hFFFF_FFFF);
    check_read(12'h02C, 32'h0, "unmapped address");
    reg_write(12'hFFC, 32'hFFFF_FFFF);
    check_read(12'hFFC, 32'h0, "unmapped address");
    reg_write(REG_ID, 32'h0);
    check_read(REG_ID, BLOCK_ID, "write to a read-only register");
    reg_write(REG_FRAME_COUNT, 32'hFFFF);
    check_read(REG_FRAME_COUNT, 32'h0, "write to a read-only register");

    bus_acquire();
    ahb_read(12'h003, data, HSIZE_BYTE);
    if (data !== BLOCK_ID)
      fail($sformatf("byte read at 0x003 returned 0x%08h, expected the whole ID", data));
    ahb_write(REG_SCR_SEED, 32'hFFFF_FFFF, HSIZE_BYTE);
    ahb_read(REG_SCR_SEED, data);
    if (data !== 32'h0000_7FFF)
      fail($sformatf("byte write of SCR_SEED reads back 0x%08h, expected 0x00007FFF", data));
    ahb_write_read(REG_SCR_SEED, 32'h0000_5A5A, data);
    if (data !== 32'h0000_5A5A)
      fail($sformatf("SCR_SEED read at once after its write returned 0x%08h", data));
    bus_release();
  endtask

  task automatic write_config();
    logic [11:0] address;
    logic [31:0] value;
    logic [31:0] readback;
    for (int i = 0; i < int'(config_words[0]); i++) begin
      address = config_words[1 + 2 * i][11:0];
      value = config_words[2 + 2 * i];
      bus_acquire();
      ahb_write_read(address, value, readback);
      bus_release();
      if (field_mask(address) != 0 && readback !== (value & field_mask(address)))
        fail($sformatf("config write 0x%08h to 0x%03h reads back 0x%08h at once", value, address, readback));
    end
  endtask

  // sample bus, called at a rising edge; the sender's outputs change 1 ns after the edge, so that a
  // port that samples on the other edge or one edge early takes a different beat
  task automatic send_beat(input logic [63:0] data);
    #1;
    if (smp_edges < 3)
      fatal("bench error: a beat offered before the port accepts");
    smp_valid = 1'b1;
    smp_data = data;
    @(posedge smp_clk);
    beats_accepted++;
  endtask

  // DR-3: release after the falling edge, with beats offered to edges 1 to 3 that the port must ignore;
  // the next beat meets the fourth edge and is sample 0
  task automatic smp_release();
    @(posedge smp_clk);
    #(0.7 * smp_period_ns);
    smp_rst_n = 1'b1;
    smp_valid = 1'b1;
    smp_data = next_junk();
    for (int edge_count = 1; edge_count <= 3; edge_count++) begin
      @(posedge smp_clk);
      if (edge_count < 3) begin
        #1;
        smp_data = next_junk();
      end
    end
    if (smp_overflow !== 1'b0)
      fail("smp_overflow is not low after the sample domain reset");
    beats_accepted = 0;
    smp_live = 1'b1;
  endtask

  // DR-4: an smp reset alone in mid-frame; the next gap starts at the first accepting edge (DR-3).
  // Beats are offered all through the reset, and an SFD event while the sample domain is in reset
  // must be ignored and counted.
  task automatic smp_reset_pulse(input int f);
    #1;
    smp_rst_n = 1'b0;
    fall_frame = f;
    fall_time = $realtime;
    fall_edges = 0;
    fall_on_edge = core_rise_time == $realtime;
    smp_valid = 1'b1;
    for (int edge_count = 1; edge_count <= 4; edge_count++) begin
      smp_data = next_junk();
      @(posedge smp_clk);
      if (edge_count == 2 && f + 1 < frame_total)
        request_stray(f + 1, 0);
      #1;
    end
    smp_release();
  endtask

  task automatic frame_first_beat(input int f);
    $display("frame %0d: first beat at %0.1f ns", f, $realtime);
    if (core_period_ps[f] == 0 || period_from_beat[f] != 0)
      core_period_ns = nominal_core_ns;
    else
      core_period_ns = real'(core_period_ps[f]) / 1000.0;
    if (expected_status[f] == 4)
      overflow_window = f;
    if (mac_hold[f]) begin
      hold_armed = f;
      hold_deadline = $realtime + real'(frame_beats[f]) * smp_period_ns + 50000.0;
    end
    // a frame that keeps the CIR sends no writes before its SFD event
    if (!cir_started[f] && !cir_kept[f]) begin
      cir_started[f] = 1'b1;
      if (cir_pending)
        fail($sformatf("bench: CIR writes of frame %0d still running at frame %0d", cir_frame, f));
      cir_frame = f;
      cir_address = 0;
      cir_pending = 1'b1;
    end
  endtask

  initial begin : sample_driver
    int unsigned first;
    int unsigned accepted;
    wait (stream_go);
    smp_release();
    first = 0;
    for (int f = 0; f < frame_total; f++) begin
      for (int unsigned g = 0; g < gap_beats[f]; g++)
        send_beat(64'h0);

      frame_first_beat(f);
      for (int unsigned b = 0; b < frame_beats[f]; b++) begin
        send_beat(beat_words[first + b]);
        accepted = b + 1;
        if (accepted == 1 && core_aligned[f]) begin
          core_align_at = $realtime + CORE_ALIGN_NS;
          $display("frame %0d: core_clk rises at %0.3f ns, %0.1f ns after the first beat", f, core_align_at,
                   CORE_ALIGN_NS);
        end
        if (accepted == sfd_at_beat[f]) begin
          if (sfd_pending)
            fail($sformatf("bench: SFD of frame %0d still pending at frame %0d", sfd_frame, f));
          if (cir_pending && cir_frame == f)
            $display("note: the SFD of frame %0d waits for its CIR writes", f);
          sfd_frame = f;
          sfd_pending = 1'b1;
        end
        if (accepted == core_reset_at[f]) begin
          core_reset_frame = f;
          core_reset_request = 1'b1;
        end
        if (accepted == hclk_reset_at[f]) begin
          hclk_reset_frame = f;
          hclk_reset_request = 1'b1;
        end
        if (accepted == period_from_beat[f]) begin
          core_period_ns = real'(core_period_ps[f]) / 1000.0;
          $display("frame %0d: core_clk period %0.3f ns from %0.1f ns", f, core_period_ns, $realtime);
        end
        if (accepted == sfd_at_beat[f] + STRAY_AFTER_BEATS && stray_in_frame(f))
          request_stray(f, 0);
        if (accepted == smp_reset_at[f]) begin
          smp_reset_pulse(f);
          break;
        end
      end
      first += frame_beats[f];
    end
    stream_done = 1'b1;
    stream_done_time = $realtime;

    // the front end keeps streaming idle beats
    forever
      send_beat(64'h0);
  end

  // SFD events during a frame: one during finger selection, and one while the frame surely runs
  function automatic bit stray_in_frame(input int f);
    return frame_class(f) != CLASS_DROPPED && expected_status[f] != 3 && expected_status[f] != 4
           && (smp_reset_at[f] == NONE || smp_reset_at[f] > sfd_at_beat[f] + STRAY_AFTER_BEATS + 64);
  endfunction

  function automatic void request_stray(input int f, input int cycles);
    if (stray_pending)
      $display("note: an ignored SFD event is still pending for frame %0d", stray_frame);
    stray_pending = 1'b1;
    stray_frame = f;
    stray_wait = cycles;
  endfunction

  // a rising edge at the time of the fall may or may not meet the synchronizer, so it leaves the count undefined
  always @(posedge core_clk) begin
    core_rise_time = $realtime;
    if (fall_time == $realtime)
      fall_on_edge = 1'b1;
    else
      fall_edges++;
  end

  function automatic bit late_due(input logic [31:0] cycle);
    int edge_number;
    if (!cycle[31])
      return int'(cycle) == late_cycle;
    if (fall_frame != late_frame)
      return 1'b0;
    edge_number = int'(cycle[30:0]);
    if (fall_on_edge)
      fatal($sformatf("bench: smp_rst_n fell on a rising edge of core_clk in frame %0d, so its edges are not counted",
                      late_frame));
    else if (fall_edges >= edge_number)
      fatal($sformatf("bench: the CIR write at edge %0d after smp_rst_n fell in frame %0d was missed", edge_number,
                      late_frame));
    return fall_edges == edge_number - 1;
  endfunction

  // CIR writes and SFD events. With +early_core, every edge before the fourth after core_rst_n rises is
  // offered a CIR write of a tap stronger than any path and an SFD event, which the port must ignore.
  always @(negedge core_clk) begin : cir_driver
    cir_wr_en = 1'b0;
    cir_sfd = 1'b0;
    if (stray_wait > 0)
      stray_wait--;
    if (late_frame >= 0)
      late_cycle++;
    if (!core_rst_n || core_edges < 3) begin
      if (early_core_offers) begin
        cir_wr_en = 1'b1;
        cir_wr_addr = JUNK_TAP_ADDRESS;
        cir_wr_data = JUNK_TAP;
        cir_sfd = 1'b1;
        cir_sfd_sample = next_junk()[15:0];
      end
    end else if (cir_pending) begin
      cir_wr_en = 1'b1;
      cir_wr_addr = 9'(cir_address);
      cir_wr_data = cir_words[512 * cir_frame + cir_address];
      cir_address++;
      if (cir_address == 512)
        cir_pending = 1'b0;
    end else if (sfd_pending) begin
      cir_sfd = 1'b1;
      cir_sfd_sample = sfd_sample[sfd_frame];
      sfd_pending = 1'b0;
      sfd_raised[sfd_frame] = 1'b1;
      sfd_time[sfd_frame] = $realtime;
      $display("frame %0d: SFD at %0.1f ns", sfd_frame, $realtime);
      while (late_next < late_total && int'(late_words[1 + 4 * late_next]) < sfd_frame) begin
        fail($sformatf("bench: the CIR write %0d of frame %0d was never made", late_next,
                       late_words[1 + 4 * late_next]));
        late_next++;
      end
      if (late_next < late_total && int'(late_words[1 + 4 * late_next]) == sfd_frame) begin
        late_frame = sfd_frame;
        late_cycle = 0;
      end
      if (frame_class(sfd_frame) != CLASS_DROPPED)
        request_stray(sfd_frame, STRAY_AFTER_CYCLES);

      // the release count needs a few microseconds at full clock to catch up after a slow frame
      if (overflow_window >= 0 && sfd_frame > overflow_window)
        overflow_window = -1;
    end else if (event_pending) begin
      cir_sfd = 1'b1;
      cir_sfd_sample = event_sample;
      event_pending = 1'b0;
      $display("SFD event at %0.1f ns, sample %0d", $realtime, event_sample);
    end else if (stray_pending && stray_wait == 0) begin
      cir_sfd = 1'b1;
      cir_sfd_sample = next_junk()[15:0];
      stray_pending = 1'b0;
      strays_sent++;
      strays_of_frame[stray_frame]++;
      $display("frame %0d: ignored SFD event at %0.1f ns", stray_frame, $realtime);
    end

    // writes that meet the finger selection of the frame whose SFD event was just taken
    if (late_frame >= 0 && core_rst_n) begin
      if (late_next < late_total && int'(late_words[1 + 4 * late_next]) == late_frame
          && late_due(late_words[2 + 4 * late_next])) begin
        if (cir_wr_en)
          fatal($sformatf("bench: a late CIR write of frame %0d meets the frame's own CIR writes", late_frame));
        cir_wr_en = 1'b1;
        cir_wr_addr = late_words[3 + 4 * late_next][8:0];
        cir_wr_data = late_words[4 + 4 * late_next];
        late_next++;
      end
      if (late_next >= late_total || int'(late_words[1 + 4 * late_next]) != late_frame)
        late_frame = -1;
    end
  end

  // DR-4: a core reset alone in mid-frame drops the frame and the byte FIFO at once
  initial begin : core_reset_driver
    int f;
    forever begin
      wait (core_reset_request);
      core_reset_request = 1'b0;
      f = core_reset_frame;
      #0.7;
      core_rst_n = 1'b0;
      strays_sent = 0;
      foreach (strays_of_frame[i])
        strays_of_frame[i] = 0;
      #0.5;
      if (mac_valid !== 1'b0)
        fail("mac_valid did not fall at once with core_rst_n");
      repeat (4)
        @(posedge core_clk);
      #(0.35 * core_period_ns);
      core_rst_n = 1'b1;
      $display("core_rst_n released at %0.1f ns", $realtime);
      last_core_reset_frame = f;

      // DR-3: the next frame's CIR writes start at the first accepting edge
      if (f + 1 < frame_total && !cir_kept[f + 1]) begin
        cir_started[f + 1] = 1'b1;
        cir_frame = f + 1;
        cir_address = 0;
        cir_pending = 1'b1;
      end
    end
  end

  // DR-5: an hclk reset alone leaves the core's configuration copy in place
  initial begin : hclk_reset_driver
    forever begin
      wait (hclk_reset_request);
      hclk_reset_request = 1'b0;
      bus_acquire();
      ahb_reset_pulse();
      expect_config_defaults($sformatf("after the hclk reset in frame %0d", hclk_reset_frame));

      // not a configuration register, so no copy becomes due
      ahb_write(REG_IRQ_ENABLE, 32'h3);

      // hold the bus until a status renewal has refilled the register file
      #2000;
      bus_release();
    end
  end

  // byte stream to the MAC
  function automatic void close_sink_frame();
    sink_frame++;
    sink_index = 0;
  endfunction

  function automatic void take_byte(input logic [9:0] got);
    int f;
    logic [9:0] expected;
    f = sink_frame;
    if (f >= frame_total) begin
      fail($sformatf("MISMATCH byte 0x%03h after the last frame", got));
      return;
    end
    case (frame_class(f))
      CLASS_COMPLETE: begin
        expected = expected_byte(f, sink_index);
        if (got !== expected)
          fail($sformatf("MISMATCH frame %0d byte %0d: expected 0x%03h, got 0x%03h", f, sink_index, expected, got));
        sink_index++;
        if (sink_index == expected_bytes[f])
          close_sink_frame();
      end
      CLASS_SILENT: begin
        fail($sformatf("MISMATCH frame %0d (status %0d) sends no bytes, got 0x%03h", f, expected_status[f], got));
      end
      CLASS_ABORTED: begin
        if (sink_index > expected_bytes[f] || sink_index == expected_bytes[f] && got !== 10'h300) begin
          fail($sformatf("MISMATCH frame %0d byte %0d: aborted frame sends more than its %0d bytes, got 0x%03h",
                         f, sink_index, expected_bytes[f], got));
        end else if (got[8]) begin
          // the newest byte in the FIFO, or a 0x00 after all were taken
          expected = {2'b11, expected_byte(f, sink_index)[7:0]};
          if (mac_hold[f] && expected_status[f] == 5) begin
            // the MAC stopped after hold_after bytes, so the 64th byte behind them closes the frame
            if (sink_index != hold_after[f] + 63 || got !== expected)
              fail($sformatf("MISMATCH frame %0d byte %0d: held MAC, expected closing byte %0d = 0x%03h, got 0x%03h",
                             f, sink_index, hold_after[f] + 63,
                             {2'b11, expected_byte(f, hold_after[f] + 63)[7:0]}, got));
          end else if (!(got === expected || got === 10'h300 && sink_index > 0)) begin
            fail($sformatf("MISMATCH frame %0d byte %0d: expected closing 0x%03h or 0x300, got 0x%03h",
                           f, sink_index, expected, got));
          end
          if (sink_index + (got === expected ? 1 : 0) < expected_entered[f])
            fail($sformatf("MISMATCH frame %0d: closed by byte %0d, before its first %0d bytes had left",
                           f, sink_index, expected_entered[f]));
          $display("frame %0d: closed by byte %0d (0x%03h)", f, sink_index, got);
          close_sink_frame();
        end else begin
          expected = {2'b00, expected_byte(f, sink_index)[7:0]};
          if (got !== expected)
            fail($sformatf("MISMATCH frame %0d byte %0d: expected 0x%03h, got 0x%03h", f, sink_index, expected, got));
          sink_index++;
        end
      end
      default: begin
        expected = {2'b00, expected_byte(f, sink_index)[7:0]};
        if (sink_index >= expected_bytes[f] || got !== expected)
          fail($sformatf("MISMATCH frame %0d byte %0d: dropped frame, expected 0x%03h, got 0x%03h",
                         f, sink_index, expected, got));
        sink_index++;
      end
    endcase
  endfunction

  // frames that end with no byte to close them
  function automatic void advance_sink();
    while (sink_frame < frame_total) begin
      if (frame_class(sink_frame) == CLASS_SILENT && frame_end_seen[sink_frame])
        close_sink_frame();
      else if (frame_class(sink_frame) == CLASS_ABORTED && frame_end_seen[sink_frame] && sink_index == 0
               && !mac_valid) begin
        if (expected_entered[sink_frame] != 0)
          fail($sformatf("MISMATCH frame %0d: aborted without bytes, expected its first %0d bytes",
                         sink_frame, expected_entered[sink_frame]));
        close_sink_frame();
      end else if (frame_class(sink_frame) == CLASS_DROPPED && last_core_reset_frame >= sink_frame)
        close_sink_frame();
      else
        break;
    end
  endfunction

  always @(posedge core_clk) begin
    if (core_live && $isunknown({mac_valid, mac_data, mac_last, mac_err}))
      fail("mac_valid, mac_data, mac_last or mac_err is unknown");
    if (!core_rst_n) begin
      if (mac_valid !== 1'b0)
        fail("mac_valid is high while core_rst_n is low");
      held_valid = 1'b0;
    end else if (core_live) begin
      if (held_valid && (mac_valid !== 1'b1 || {mac_err, mac_last, mac_data} !== held_word))
        fail($sformatf("byte 0x%03h changed while mac_ready was low", held_word));
      if (mac_valid && mac_err && !mac_last)
        fail("mac_err without mac_last");
      if (mac_valid && mac_ready) begin
        if (print_bytes)
          $display("BYTE %0d %0d %02x %0d %0d", sink_frame, sink_index, mac_data, mac_last, mac_err);
        take_byte({mac_err, mac_last, mac_data});
      end
      held_valid = mac_valid && !mac_ready;
      held_word = {mac_err, mac_last, mac_data};
      advance_sink();
    end
  end

  // ready: held low for a mac_hold frame, else seeded random in some runs
  always @(negedge core_clk) begin
    if (hold_armed >= 0 && sink_frame == hold_armed && sink_index >= hold_after[hold_armed]) begin
      hold_frame = hold_armed;
      hold_armed = -1;
    end
    if (hold_frame >= 0 && (frame_end_seen[hold_frame] || $realtime > hold_deadline))
      hold_frame = -1;
    if (hold_frame >= 0) begin
      mac_ready = 1'b0;
    end else if (random_ready) begin
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 17);
      random_state = random_state ^ (random_state << 5);
      mac_ready = random_state[0] | random_state[1];
      if (random_state[9:2] == 0)
        mac_ready = 1'b0;
    end else begin
      mac_ready = 1'b1;
    end
  end

  // DR-1: smp_overflow never rises, except in a frame that the model overflows
  always @(posedge smp_clk) begin
    if (smp_live) begin
      if ($isunknown(smp_overflow))
        fail("smp_overflow is unknown");
      else if (smp_overflow) begin
        if (overflow_window >= 0)
          overflow_seen[overflow_window] = 1'b1;
        else if (!overflow_reported) begin
          overflow_reported = 1'b1;
          fail("DR-1: smp_overflow rose outside a frame with a ring overflow");
        end
      end
    end
  end

  // AHB outputs
  always @(posedge hclk) begin
    if (ahb_live) begin
      if ($isunknown({hreadyout, hresp, irq}))
        fail("hreadyout, hresp or irq is unknown");
      if (hreadyout !== 1'b1 || hresp !== 1'b0)
        fail("the slave inserted a wait state or answered ERROR");
    end
  end

  // frame ends, over AHB
  logic [15:0] seen_frames = '0;
  logic [15:0] seen_errors = '0;
  logic [15:0] seen_early = '0;
  logic [15:0] seen_late = '0;
  logic [15:0] seen_rs_fixed = '0;
  logic [15:0] seen_rs_failed = '0;
  logic [31:0] seen_pay_symbols = '0;
  logic [31:0] seen_comb_cycles = '0;

  function automatic bit frame_overdue(input int f);
    if (f + 1 < frame_total)
      return sfd_raised[f + 1] && $realtime > sfd_time[f + 1] + 3000.0;
    return stream_done && $realtime > stream_done_time + 400000.0;
  endfunction

  task automatic check_counters_cleared(input int f);
    string what;
    what = $sformatf("counters after the core reset in frame %0d", f);
    #2000;
    check_read(REG_FRAME_COUNT, 32'h0, what);
    check_read(REG_ERROR_COUNT, 32'h0, what);
    check_read(REG_SFD_IGNORED, 32'(strays_sent), what);
    check_read(REG_COMB_CYCLES, 32'h0, what);
    check_read(REG_PAY_SYMBOLS, 32'h0, what);
    check_read(REG_TIMING_STEPS, 32'h0, what);
    check_read(REG_RS_COUNTS, 32'h0, what);
    check_read(REG_STATUS, 32'h0, what);
    seen_frames = '0;
    seen_errors = '0;
    seen_early = '0;
    seen_late = '0;
    seen_rs_fixed = '0;
    seen_rs_failed = '0;
    seen_pay_symbols = '0;
    seen_comb_cycles = '0;
  endtask

  // A frame that ends without payload shows one NCO_FREQ until the next frame starts, also when a payload
  // symbol is decided in the cycle of the end, so every renewal after irq must give the value read on irq.
  // The reads hold the bus, so that no hclk reset falls among them.
  task automatic check_nco_held(input int f, input logic [31:0] first, input realtime irq_time);
    logic [31:0] nco;
    int          reads;
    reads = 0;
    bus_acquire();
    while (!(f + 1 < frame_total && sfd_raised[f + 1]) && $realtime < irq_time + HOLD_READ_NS) begin
      ahb_read(REG_NCO_FREQ, nco);
      reads++;
      if (nco !== first) begin
        fail($sformatf("MISMATCH frame %0d: NCO_FREQ 0x%08h %0.1f ns after irq, 0x%08h on irq", f, nco,
                       $realtime - irq_time, first));
        break;
      end
    end
    bus_release();
    $display("frame %0d: NCO_FREQ read %0d times after irq, 0x%08h", f, reads + 1, first);
  endtask

  task automatic check_frame_end(input int f);
    logic [31:0] count;
    logic [31:0] status;
    logic [31:0] steps;
    logic [31:0] nco;
    logic [31:0] rs;
    logic [31:0] errors;
    logic [31:0] symbols;
    logic [31:0] cycles;
    logic [31:0] ignored;
    logic [31:0] events;
    logic [31:0] cleared;
    logic        irq_seen;
    realtime     irq_time;
    logic [15:0] delta;
    logic        is_error;
    int          floor;
    logic [11:0] address [STATUS_READS];
    logic [31:0] value [STATUS_READS];

    // Wait for irq, as software does, and poll FRAME_COUNT every 240 ns as well, so that an end without irq
    // is still read. The reads start at the first falling edge of hclk with irq high, so the first of them
    // come from the renewal that carries the frame end.
    forever begin
      for (int i = 0; i < 12 && irq !== 1'b1; i++)
        @(negedge hclk);
      if (irq === 1'b1)
        break;
      reg_read(REG_FRAME_COUNT, count);
      if (count[15:0] == seen_frames + 16'd1)
        break;
      if (count !== {16'h0, seen_frames}) begin
        fatal($sformatf("frame %0d: FRAME_COUNT reads 0x%08h, expected %0d or %0d",
                        f, count, seen_frames, seen_frames + 16'd1));
        return;
      end
      if (frame_overdue(f)) begin
        fatal($sformatf("frame %0d: no frame end seen (FRAME_COUNT stays %0d)", f, seen_frames));
        return;
      end
    end

    irq_time = $realtime;

    // registers that a frame end changes first; one hold of the bus, so that an hclk reset can't fall
    // between the reads
    address = '{REG_NCO_FREQ, REG_FRAME_COUNT, REG_TIMING_STEPS, REG_PAY_SYMBOLS, REG_COMB_CYCLES, REG_STATUS,
                REG_RS_COUNTS, REG_ERROR_COUNT, REG_SFD_IGNORED, REG_IRQ_STATUS};
    bus_acquire();
    ahb_read_burst(address, value);
    irq_seen = irq;
    ahb_write_read(REG_IRQ_STATUS, 32'h3, cleared);
    bus_release();
    nco = value[0];
    count = value[1];
    steps = value[2];
    symbols = value[3];
    cycles = value[4];
    status = value[5];
    rs = value[6];
    errors = value[7];
    ignored = value[8];
    events = value[9];

    if (count[15:0] != seen_frames + 16'd1) begin
      fatal($sformatf("frame %0d: FRAME_COUNT reads 0x%08h with irq high, expected %0d", f, count,
                      seen_frames + 16'd1));
      return;
    end
    seen_frames++;

    if (status[2:0] != expected_status[f][2:0])
      fail($sformatf("MISMATCH frame %0d: LAST_STATUS %0d, expected %0d", f, status[2:0], expected_status[f]));
    if (status[14:8] != expected_length[f][6:0])
      fail($sformatf("MISMATCH frame %0d: LAST_LENGTH %0d, expected %0d", f, status[14:8], expected_length[f]));
    if (status[16] && !(f + 1 < frame_total && sfd_raised[f + 1]))
      fail($sformatf("frame %0d: STATUS.BUSY is set after the frame end", f));
    if (status[31:17] != 0 || status[15] || status[7:3] != 0)
      fail($sformatf("frame %0d: reserved bits of STATUS set (0x%08h)", f, status));

    // DR-2: window steps of this frame
    delta = steps[15:0] - seen_early;
    if (expected_early[f] != NONE && delta != expected_early[f][15:0])
      fail($sformatf("MISMATCH frame %0d: DR-2 early steps %0d, expected %0d", f, delta, expected_early[f]));
    delta = steps[31:16] - seen_late;
    if (expected_late[f] != NONE && delta != expected_late[f][15:0])
      fail($sformatf("MISMATCH frame %0d: DR-2 late steps %0d, expected %0d", f, delta, expected_late[f]));

    seen_early = steps[15:0];
    seen_late = steps[31:16];

    if (expected_nco[f] != NONE && nco !== expected_nco[f])
      fail($sformatf("MISMATCH frame %0d: NCO_FREQ 0x%08h, expected 0x%08h", f, nco, expected_nco[f]));

    delta = rs[15:0] - seen_rs_fixed;
    if (expected_rs_fixed[f] != NONE && delta != expected_rs_fixed[f][15:0])
      fail($sformatf("MISMATCH frame %0d: RS symbols corrected %0d, expected %0d", f, delta, expected_rs_fixed[f]));
    delta = rs[31:16] - seen_rs_failed;
    if (expected_rs_failed[f] != NONE && delta != expected_rs_failed[f][15:0])
      fail($sformatf("MISMATCH frame %0d: RS blocks failed %0d, expected %0d", f, delta, expected_rs_failed[f]));
    seen_rs_fixed = rs[15:0];
    seen_rs_failed = rs[31:16];

    is_error = expected_status[f] != 0;
    delta = errors[15:0] - seen_errors;
    if (delta != 16'(is_error))
      fail($sformatf("MISMATCH frame %0d: ERROR_COUNT rose by %0d, expected %0d", f, delta, is_error));
    seen_errors = errors[15:0];

    if (frame_class(f) == CLASS_COMPLETE && symbols - seen_pay_symbols != payload_symbols(expected_length[f]))
      fail($sformatf("MISMATCH frame %0d: PAY_SYMBOLS rose by %0d, expected %0d",
                     f, symbols - seen_pay_symbols, payload_symbols(expected_length[f])));
    if (no_payload(f) && symbols != seen_pay_symbols)
      fail($sformatf("MISMATCH frame %0d: PAY_SYMBOLS rose by %0d in a frame without payload",
                     f, symbols - seen_pay_symbols));
    if (no_payload(f) && cycles != seen_comb_cycles)
      fail($sformatf("MISMATCH frame %0d: COMB_CYCLES rose by %0d in a frame without payload",
                     f, cycles - seen_comb_cycles));
    seen_pay_symbols = symbols;
    seen_comb_cycles = cycles;

    // every ignored event of this frame and the ones before it came before its end
    floor = 0;
    for (int i = 0; i <= f; i++)
      floor += strays_of_frame[i];
    if (ignored < floor || ignored > strays_sent)
      fail($sformatf("MISMATCH frame %0d: SFD_IGNORED %0d, expected %0d to %0d", f, ignored, floor, strays_sent));

    // interrupt of this frame end, then cleared
    if (events !== {30'h0, is_error, 1'b1})
      fail($sformatf("frame %0d: IRQ_STATUS 0x%08h, expected 0x%08h", f, events, {30'h0, is_error, 1'b1}));
    if (irq_seen !== 1'b1)
      fail($sformatf("frame %0d: irq is low with IRQ_STATUS set and enabled", f));
    if (cleared !== 32'h0)
      fail($sformatf("frame %0d: IRQ_STATUS reads 0x%08h after the write of ones", f, cleared));
    repeat (2)
      @(posedge hclk);
    if (irq !== 1'b0)
      fail($sformatf("frame %0d: irq stays high after IRQ_STATUS was cleared", f));

    if (no_payload(f))
      check_nco_held(f, nco, irq_time);

    frame_end_seen[f] = 1'b1;
  endtask

  // an SFD event while ENABLE is 0 is ignored and counted; once ENABLE is set again, an event whose
  // first sample has left the ring ends as a late SFD
  task automatic check_enable();
    logic [31:0] count;
    logic [31:0] status;
    logic [31:0] errors;
    logic [31:0] events;
    logic [31:0] cleared;
    realtime     deadline;

    reg_write(REG_CTRL, 32'h0);
    #1200;
    event_sample = next_junk()[15:0];
    event_pending = 1'b1;
    wait (!event_pending);
    #2000;
    bus_acquire();
    expect_read(REG_SFD_IGNORED, 32'(strays_sent + 1), "SFD event while ENABLE is 0");
    expect_read(REG_FRAME_COUNT, {16'h0, seen_frames}, "SFD event while ENABLE is 0");
    ahb_read(REG_STATUS, status);
    bus_release();
    if (status[16])
      fail("STATUS.BUSY is set after an SFD event while ENABLE is 0");

    reg_write(REG_CTRL, 32'h1);
    #1200;
    cir_frame = frame_total - 1;
    cir_address = 0;
    cir_pending = 1'b1;
    wait (!cir_pending);
    event_sample = 16'(4 * beats_accepted - 6000);
    event_pending = 1'b1;
    wait (!event_pending);

    deadline = $realtime + 20000.0;
    forever begin
      reg_read(REG_FRAME_COUNT, count);
      if (count[15:0] != seen_frames || $realtime > deadline)
        break;
      #250;
    end
    if (count[15:0] != seen_frames + 16'd1) begin
      fail($sformatf("MISMATCH late SFD event after ENABLE was set again: FRAME_COUNT 0x%08h, expected %0d",
                     count, seen_frames + 16'd1));
      return;
    end
    bus_acquire();
    ahb_read(REG_STATUS, status);
    ahb_read(REG_ERROR_COUNT, errors);
    expect_read(REG_SFD_IGNORED, 32'(strays_sent + 1), "late SFD event after ENABLE was set again");
    ahb_read(REG_IRQ_STATUS, events);
    ahb_write_read(REG_IRQ_STATUS, 32'h3, cleared);
    bus_release();
    if (status !== 32'h0000_0003)
      fail($sformatf("MISMATCH late SFD event after ENABLE was set again: STATUS 0x%08h, expected 0x00000003",
                     status));
    if (errors[15:0] != seen_errors + 16'd1)
      fail($sformatf("MISMATCH late SFD event: ERROR_COUNT %0d, expected %0d", errors[15:0], seen_errors + 16'd1));
    if (events !== 32'h3 || cleared !== 32'h0)
      fail($sformatf("late SFD event: IRQ_STATUS 0x%08h, then 0x%08h after the write of ones", events, cleared));
  endtask

  // run
  initial begin : main
    string argument;
    int unsigned seed;
    real stream_ns;
    logic [31:0] cycles;
    logic [31:0] symbols;
    logic [31:0] ignored;
    realtime sink_deadline;

    for (int f = 0; f < MAX_FRAMES; f++) begin
      frame_end_seen[f] = 1'b0;
      sfd_raised[f] = 1'b0;
      sfd_time[f] = 0;
      cir_started[f] = 1'b0;
      overflow_seen[f] = 1'b0;
      strays_of_frame[f] = 0;
    end

    if (!$value$plusargs("test=%s", test_name)) begin
      fatal("no +test=NAME given");
      wait (0);
    end
    if (!$value$plusargs("cases=%s", case_dir))
      case_dir = "tests/cases";
    if ($value$plusargs("period_ns=%s", argument))
      nominal_core_ns = argument.atoreal();
    core_period_ns = nominal_core_ns;
    if ($test$plusargs("bytes"))
      print_bytes = 1'b1;
    if ($test$plusargs("early_core"))
      early_core_offers = 1'b1;
    if ($value$plusargs("seed=%d", seed)) begin
      random_ready = 1'b1;
      random_state = 32'h9E37_79B9 ^ seed;
      if (random_state == 0)
        random_state = 32'h1;
    end
    $display("hrp_demod_tb: case %s/%s, core_clk %0.3f ns, random mac_ready %0d", case_dir, test_name,
             nominal_core_ns, random_ready);

    load_case();
    if (stop_run)
      wait (0);

    // watchdog over the whole stream
    stream_ns = 0;
    for (int f = 0; f < frame_total; f++)
      stream_ns += real'(gap_beats[f] + frame_beats[f]) * smp_period_ns;
    fork
      begin
        #(stream_ns + 600000.0);
        fatal("watchdog: the run did not finish");
      end
    join_none

    // hresetn is low from the start
    ahb_offer_in_reset(6);
    ahb_live = 1'b1;
    bus_acquire();
    ahb_release_with_id_read();
    bus_release();

    #3.1;
    core_rst_n = 1'b1;
    $display("core_rst_n released at %0.1f ns", $realtime);
    repeat (4)
      @(posedge core_clk);
    core_live = 1'b1;

    check_register_file();
    write_config();
    reg_write(REG_IRQ_ENABLE, 32'h3);

    // a write reaches the core's copy within 1 us
    #1200;
    stream_go = 1'b1;

    for (int f = 0; f < frame_total; f++) begin
      if (frame_class(f) == CLASS_DROPPED) begin
        wait (last_core_reset_frame >= f);
        check_counters_cleared(f);
      end else begin
        check_frame_end(f);
      end
    end

    if (test_name == "workload") begin
      reg_read(REG_COMB_CYCLES, cycles);
      reg_read(REG_PAY_SYMBOLS, symbols);
      if (symbols == 0)
        fail("PAY_SYMBOLS is zero at the end of the workload");
      else
        $display("FIGURE payload_symbol_cycles %0.2f", real'(cycles) / real'(symbols));
    end

    sink_deadline = $realtime + 200000.0;
    while (sink_frame < frame_total && $realtime < sink_deadline)
      #1000;
    if (sink_frame < frame_total)
      fail($sformatf("MISMATCH frame %0d: %0d bytes taken, the frame was never closed", sink_frame, sink_index));

    // no stray bytes
    #3000;

    for (int f = 0; f < frame_total; f++)
      if (expected_status[f] == 4 && !overflow_seen[f])
        fail($sformatf("frame %0d: ring overflow expected, smp_overflow never rose", f));
    if (late_next < late_total)
      fail($sformatf("bench: %0d CIR writes after SFD events were never made", late_total - late_next));
    reg_read(REG_SFD_IGNORED, ignored);
    if (ignored != strays_sent)
      fail($sformatf("MISMATCH SFD_IGNORED is %0d at the end, expected %0d", ignored, strays_sent));

    check_enable();

    // DR-9: the carrier loop's own latency assertion stops any run with a frame, so it needs no check here
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", error_count);
    end
    $finish;
  end

endmodule
