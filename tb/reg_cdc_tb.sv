module reg_cdc_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import hrp_pkg::*;

  localparam real CORE_PERIOD_NS = 8.333;
  localparam real HCLK_PERIOD_NS = 20.0;
  localparam real CROSSING_NS = 8.0;
`ifdef FLOP_INPUT_DELAY
  localparam real WIRE_NS = `FLOP_INPUT_DELAY;
`else
  localparam real WIRE_NS = 0.0;
`endif
  localparam real SETTLE_NS = 1500.0;
  localparam real RENEWAL_NS = 1000.0;
  localparam real CUT_NS = 100.0;
  localparam int  WIDTHS = 11;
  localparam real WIDTH_FIRST_NS = 5.0;
  localparam real WIDTH_STEP_NS = 2.5;
  localparam int  OFFSETS = 200;
  localparam real OFFSET_STEP_NS = 0.5;
  localparam int  WRITE_EVERY = 5;
  localparam int  MAX_REPORTS = 10;

  // sweeps: the reset of one domain, timed from the rise of one handshake's request
  localparam int SWEEPS = 4;

  function automatic string sweep_name(input int which);
    case (which)
      0:       return "core_rst_n/status";
      1:       return "core_rst_n/config";
      2:       return "hresetn/status";
      3:       return "hresetn/config";
      default: return "power-up";
    endcase
  endfunction

  logic    core_clk = 1'b0;
  logic    hclk = 1'b0;
  logic    core_rst_port = 1'b1;
  logic    core_rst_n;
  logic    hresetn = 1'b1;
  status_t status_core;
  cfg_t    cfg_core;
  cfg_t    cfg_hclk;
  logic    cfg_written = 1'b0;
  status_t status_hclk;
  logic    status_new;

  reset_sync u_core_rst_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_port),
    .test_mode (1'b0),
    .rst_n_out (core_rst_n)
  );

  reg_cdc dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .hclk        (hclk),
    .hresetn     (hresetn),
    .scan_en     (1'b0),
    .core_busy   (1'b0),
    .status_core (status_core),
    .cfg_core    (cfg_core),
    .cfg_hclk    (cfg_hclk),
    .cfg_written (cfg_written),
    .status_hclk (status_hclk),
    .status_new  (status_new)
  );

  // clocks, with the main testbench's phases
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
    #6.1;
    forever begin
      hclk = 1'b1;
      #(HCLK_PERIOD_NS / 2.0);
      hclk = 1'b0;
      #(HCLK_PERIOD_NS / 2.0);
    end
  end

  // the core's status changes in every cycle, so that every snapshot differs from the one before
  logic [31:0] core_tick = '0;
  logic [31:0] write_count = '0;
  int          write_wait = 0;

  always @(posedge core_clk)
    core_tick <= core_tick + 32'd1;

  always_comb begin
    status_core = '0;
    status_core.frame_count = core_tick[15:0];
    status_core.comb_cycles = core_tick;
    status_core.nco_freq = ~core_tick;
    status_core.evt_done = core_tick[4:0] == 5'd0;
  end

  // configuration writes every few hclk cycles, each with a new value, so that copies run back to back;
  // the first one after hresetn rises ends its data phase at the second edge, the earliest that AHB allows
  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      cfg_written <= 1'b0;
      write_wait <= WRITE_EVERY - 2;
    end else if (write_wait == WRITE_EVERY - 1) begin
      cfg_written <= 1'b1;
      write_count <= write_count + 32'd1;
      write_wait <= 0;
    end else begin
      cfg_written <= 1'b0;
      write_wait <= write_wait + 1;
    end
  end

  always_comb begin
    cfg_hclk = CFG_DEFAULT;
    cfg_hclk.nco_freq_init = write_count;
  end

  // checks
  int      sweep = -1;
  real     reset_width = 0.0;
  real     reset_offset = 0.0;
  int      errors = 0;
  int      close_loads [SWEEPS][2];
  int      lost_copies [SWEEPS][2];
  int      stalls [SWEEPS];
  int      lags [SWEEPS];
  int      failed_points [SWEEPS];
  int      failed_widths [SWEEPS][WIDTHS];
  real     closest [SWEEPS];
  bit      point_failed = 1'b0;

  function automatic void report(input string message);
    if (errors < MAX_REPORTS)
      $display("ERROR at %0.3f ns (%s, reset %0.1f ns at request + %0.1f ns): %s", $realtime,
               sweep_name(sweep), reset_width, reset_offset, message);
    errors++;
    point_failed = 1'b1;
  endfunction

  // crossing 0 is the status, 1 the configuration
  function automatic void close_load(input int crossing, input real distance);
    if (sweep >= 0) begin
      close_loads[sweep][crossing]++;
      if (distance < closest[sweep])
        closest[sweep] = distance;
    end
    if (crossing == 0)
      report($sformatf("the register file loads the status %0.3f ns after the snapshot changed", distance));
    else
      report($sformatf("the core loads the configuration %0.3f ns after the copy register changed", distance));
  endfunction

  // status: the core's snapshot register, loaded into the register file on hclk
  int  status_taken = 0;
  int  status_loaded = 0;
  real status_changed_at = -1.0e9;
  bit  status_cut = 1'b0;
  int  status_loads = 0;

  always @(dut.status_snapshot) begin
    if (status_taken > 0 && status_loaded != status_taken && !status_cut) begin
      if (sweep >= 0)
        lost_copies[sweep][0]++;
      report($sformatf("status snapshot %0d, taken at %0.3f ns, was never loaded", status_taken, status_changed_at));
    end
    status_taken++;
    status_changed_at = $realtime;
    status_cut = 1'b0;
  end

  always @(posedge dut.status_hclk_clk) begin
    if (hresetn) begin
      if ($realtime - status_changed_at < CROSSING_NS)
        close_load(0, $realtime - status_changed_at);
      status_loaded = status_taken;
      status_loads++;
    end
  end

  // a core reset may drop the snapshot in flight
  always @(negedge core_rst_n)
    if (status_loaded != status_taken)
      status_cut = 1'b1;

  // configuration: the hclk side's copy register, loaded into the core's copy on core_clk
  int  cfg_taken = 0;
  int  cfg_loaded = 0;
  real cfg_changed_at = -1.0e9;
  bit  cfg_cut = 1'b0;
  int  cfg_loads = 0;
  real core_reset_at = -1.0e9;

  // a copy may also be dropped when the hclk side sees a core reset that came shortly before it, because a
  // copy is due again once the core leaves reset; the lag check below still demands the current registers
  always @(dut.cfg_snapshot) begin
    if (cfg_taken > 0 && cfg_loaded != cfg_taken && !cfg_cut && cfg_changed_at - core_reset_at > CUT_NS) begin
      if (sweep >= 0)
        lost_copies[sweep][1]++;
      report($sformatf("configuration copy %0d, taken at %0.3f ns, was never loaded", cfg_taken, cfg_changed_at));
    end
    cfg_taken++;
    cfg_changed_at = $realtime;
    cfg_cut = 1'b0;
  end

  always @(posedge dut.cfg_core_clk) begin
    if (core_rst_n) begin
      if ($realtime - cfg_changed_at < CROSSING_NS)
        close_load(1, $realtime - cfg_changed_at);
      cfg_loaded = cfg_taken;
      cfg_loads++;
    end
  end

  // an hclk reset or a core reset may drop the copy in flight
  always @(negedge hresetn or negedge core_rst_n)
    if (cfg_loaded != cfg_taken)
      cfg_cut = 1'b1;

  always @(negedge core_rst_n)
    core_reset_at = $realtime;

  // write history, for the lag of the core's copy
  localparam int HISTORY = 64;
  real write_time [HISTORY];

  always @(write_count)
    write_time[write_count % HISTORY] = $realtime;

  // the status copy lags the core, and the core's copy the register file, by at most 1 us
  function automatic void check_lags();
    logic [31:0] oldest;
    real lag;
    lag = real'(core_tick - status_hclk.comb_cycles) * CORE_PERIOD_NS;
    if (lag > RENEWAL_NS) begin
      lags[sweep]++;
      report($sformatf("the register file's status is %0.0f ns old", lag));
    end
    oldest = write_count;
    while (oldest > 0 && write_count - oldest < HISTORY - 1 && $realtime - write_time[oldest % HISTORY] < RENEWAL_NS)
      oldest--;
    if (cfg_core.nco_freq_init < oldest) begin
      lags[sweep]++;
      report($sformatf("the core's copy holds write %0d, while write %0d is %0.0f ns old", cfg_core.nco_freq_init,
                       oldest, $realtime - write_time[oldest % HISTORY]));
    end
  endfunction

  // one reset, from the rise of the chosen request
  task automatic reset_pulse(input int which, input real width, input real offset);
    int status_before;
    int cfg_before;
    if (which == 0 || which == 2)
      @(posedge dut.status_request);
    else
      @(posedge dut.cfg_request);
    #(offset);
    if (which < 2) begin
      core_rst_port = 1'b0;
      #(width);
      core_rst_port = 1'b1;
    end else begin
      // hresetn is released synchronously, 1 ns after an hclk edge, as its reset controller drives it
      hresetn = 1'b0;
      #(width);
      @(posedge hclk);
      #1.0;
      hresetn = 1'b1;
    end
    status_before = status_loads;
    cfg_before = cfg_loads;

    // both handshakes must run again within the status copy's lag
    #(RENEWAL_NS);
    if (status_loads == status_before || cfg_loads == cfg_before) begin
      stalls[which]++;
      report($sformatf("%0d status loads and %0d configuration loads in the %0.0f ns after the reset ended",
                       status_loads - status_before, cfg_loads - cfg_before, RENEWAL_NS));
    end
    #(SETTLE_NS - RENEWAL_NS);
    check_lags();
  endtask

  initial begin : main
    int points;

    // assert every reset with an edge, since registers behind gated clocks see no other event
    #0.5;
    core_rst_port = 1'b0;
    hresetn = 1'b0;
    #30.0;
    hresetn = 1'b1;
    #20.0;
    core_rst_port = 1'b1;
    #(SETTLE_NS);
    if (status_loads == 0 || cfg_loads == 0)
      report("no handshake ran after power-up");

    for (int s = 0; s < SWEEPS; s++) begin
      sweep = s;
      for (int c = 0; c < 2; c++) begin
        close_loads[s][c] = 0;
        lost_copies[s][c] = 0;
      end
      stalls[s] = 0;
      lags[s] = 0;
      failed_points[s] = 0;
      closest[s] = 1.0e9;
      for (int w = 0; w < WIDTHS; w++) begin
        failed_widths[s][w] = 0;
        for (int o = 0; o < OFFSETS; o++) begin
          reset_width = WIDTH_FIRST_NS + WIDTH_STEP_NS * w;
          reset_offset = OFFSET_STEP_NS * o;
          point_failed = 1'b0;
          reset_pulse(s, reset_width, reset_offset);
          if (point_failed) begin
            failed_points[s]++;
            failed_widths[s][w]++;
          end
        end
      end
    end

    points = WIDTHS * OFFSETS;
    $display("CDC synchronizer input delay %0.1f ns", WIRE_NS);
    for (int s = 0; s < SWEEPS; s++) begin
      $display("CDC sweep %s points %0d failed %0d status_close %0d status_lost %0d config_close %0d config_lost %0d stalls %0d lags %0d closest %0.3f",
               sweep_name(s), points, failed_points[s], close_loads[s][0], lost_copies[s][0], close_loads[s][1],
               lost_copies[s][1], stalls[s], lags[s], closest[s] < 1.0e9 ? closest[s] : -1.0);
      for (int w = 0; w < WIDTHS; w++)
        if (failed_widths[s][w] != 0)
          $display("CDC width %s %0.1f ns: %0d of %0d offsets fail", sweep_name(s), WIDTH_FIRST_NS + WIDTH_STEP_NS * w,
                   failed_widths[s][w], OFFSETS);
    end
    $display("CDC status loads %0d configuration loads %0d errors %0d", status_loads, cfg_loads, errors);
    $display("CDC %s", errors == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
