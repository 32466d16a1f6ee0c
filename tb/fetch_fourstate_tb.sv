module fetch_fourstate_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import hrp_pkg::*;

  localparam real CORE_PERIOD_NS = 8.333;
  localparam int  FRAMES = 8;
  localparam int  PHR_WINDOWS = 2 * PHR_SYMBOLS;
  localparam int  PAY_SYMBOLS = 4;
  localparam int  FRAME_WINDOWS = PHR_WINDOWS + 2 * PAY_SYMBOLS;
  localparam int  HISTORY = 600;
  localparam int  MAX_REPORTS = 20;
  localparam int  TIMEOUT_CYCLES = 200000;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             frame_start = 1'b0;
  logic             frame_busy = 1'b0;
  logic [15:0]      frame_base = '0;
  logic             pay_len_valid = 1'b0;
  logic [13:0]      wr_beats = '0;
  logic             smp_in_reset = 1'b1;
  logic             te_valid = 1'b0;
  logic [1:0]       buf_release = '0;
  logic             frame_late;
  logic             ring_overflow;
  logic             rd_en;
  logic [7:0][7:0]  rd_addr;
  logic [7:0][15:0] rd_data;
  logic [12:0]      rel_rows;
  logic             ring_ready;
  logic             wb_we;
  logic             wb_buf;
  logic [2:0]       wb_slot;
  logic [7:0][15:0] wb_data;
  logic             win_valid;
  logic             win_buf;
  win_desc_t        win_desc;
  logic [1:0]       buf_shift_ok;
  logic [1:0][1:0]  buf_shift;
  logic             comb_busy;

  window_fetch dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .scr_seed      (15'h5A5A),
    .frame_start   (frame_start),
    .frame_busy    (frame_busy),
    .frame_base    (frame_base),
    .frame_abort   (1'b0),
    .pay_len_valid (pay_len_valid),
    .pay_symbols   (11'(PAY_SYMBOLS)),
    .frame_late    (frame_late),
    .ring_overflow (ring_overflow),
    .rd_en         (rd_en),
    .rd_addr       (rd_addr),
    .rd_data       (rd_data),
    .wr_beats      (wr_beats),
    .rel_rows      (rel_rows),
    .ring_ready    (ring_ready),
    .smp_in_reset  (smp_in_reset),
    .te_valid      (te_valid),
    .step_early    (1'b0),
    .step_late     (1'b0),
    .wb_we         (wb_we),
    .wb_buf        (wb_buf),
    .wb_slot       (wb_slot),
    .wb_data       (wb_data),
    .win_valid     (win_valid),
    .win_buf       (win_buf),
    .win_desc      (win_desc),
    .buf_shift_ok  (buf_shift_ok),
    .buf_shift     (buf_shift),
    .buf_release   (buf_release),
    .comb_busy     (comb_busy)
  );

  always #(CORE_PERIOD_NS / 2.0) clk = !clk;

  // ring: sample n sits in bank n mod 8 at address (n div 8) mod 256 and reads as 0xA000 + n mod 2048;
  // read data comes two edges after the address, as from the macro and its capture register
  logic [7:0][15:0] macro_out = '0;
  logic             capture = 1'b0;

  always @(posedge clk) begin
    capture <= rd_en;
    for (int b = 0; b < 8; b++)
      if (rd_en)
        macro_out[b] <= 16'hA000 | {5'd0, rd_addr[b], 3'(b)};
    if (capture)
      rd_data <= macro_out;
  end

  initial
    rd_data = '0;

  always @(posedge clk)
    if (!smp_in_reset)
      wr_beats <= wr_beats + 14'd1;

  // checks
  int          errors = 0;
  int          unknown_rows = 0;
  int          unknown_controls = 0;
  int          rows = 0;
  int          windows = 0;
  int          frame_windows = 0;
  int          frame_number = 0;
  logic [7:0]  rotations = '0;
  logic [10:0] window_first [2];
  string       first_unknown = "";
  logic [15:0] lane;

  function automatic void report(input string message);
    if (errors < MAX_REPORTS)
      $display("ERROR at %0.1f ns: %s", $realtime, message);
    errors++;
  endfunction

  function automatic logic [10:0] sample_of(input logic [15:0] word);
    return word[10:0];
  endfunction

  always @(posedge clk) begin
    if (rst_n) begin
      // one signal at a time, because Icarus 13.0 has read a concatenation as unknown here while
      // every part of it was known
      if ($isunknown(frame_late) || $isunknown(ring_overflow) || $isunknown(rd_en) || $isunknown(rd_addr)
          || $isunknown(rel_rows) || $isunknown(ring_ready) || $isunknown(wb_we) || $isunknown(win_valid)
          || $isunknown(comb_busy) || wb_we && ($isunknown(wb_buf) || $isunknown(wb_slot))
          || win_valid && ($isunknown(win_buf) || $isunknown(win_desc))) begin
        if (unknown_controls == 0)
          report("a control output of the window fetch is unknown");
        unknown_controls++;
      end

      if (wb_we && !$isunknown({wb_buf, wb_slot})) begin
        rows++;
        if ($isunknown(wb_data)) begin
          if (unknown_rows == 0)
            first_unknown = $sformatf("frame %0d window %0d row %0d at %0.1f ns: %h", frame_number, frame_windows,
                                      wb_slot, $realtime, wb_data);
          if (unknown_rows < MAX_REPORTS)
            $display("UNKNOWN frame %0d window %0d row %0d: %h", frame_number, frame_windows, wb_slot, wb_data);
          unknown_rows++;
        end else begin
          if (wb_slot == 3'd0) begin
            window_first[wb_buf] = sample_of(wb_data[0]);
            rotations[window_first[wb_buf][2:0]] = 1'b1;

            // a PHR window starts one sample before its burst, and bursts lie on multiples of 16 from the base
            if (frame_windows < PHR_WINDOWS && window_first[wb_buf][2:0] != 3'(frame_base - 16'd1))
              report($sformatf("frame %0d window %0d starts at sample %0d, expected one of %0d mod 8", frame_number,
                               frame_windows, window_first[wb_buf], 3'(frame_base - 16'd1)));
          end
          for (int k = 0; k < 8; k++) begin
            lane = wb_data[k];
            if (lane != {5'h14, window_first[wb_buf] + 11'(8 * wb_slot + k)})
              report($sformatf("frame %0d window %0d row %0d lane %0d holds 0x%04h, expected sample %0d",
                               frame_number, frame_windows, wb_slot, k, lane,
                               window_first[wb_buf] + 11'(8 * wb_slot + k)));
          end
        end
        if (wb_slot == 3'd5) begin
          windows++;
          frame_windows++;
        end
      end
    end
  end

  // the combiner's side: a window's buffer is released a few cycles after its last row, and each
  // symbol's second window brings a timing decision without a step
  task automatic serve_window();
    logic buffer;
    logic second;
    do
      @(posedge clk);
    while (win_valid !== 1'b1);
    buffer = win_buf;
    second = win_desc.cand;
    repeat (4)
      @(posedge clk);
    #1;
    buf_release[buffer] = 1'b1;
    te_valid = second;
    @(posedge clk);
    #1;
    buf_release = '0;
    te_valid = 1'b0;
  endtask

  initial begin : main
    repeat (3)
      @(posedge clk);
    #1;
    rst_n = 1'b1;
    repeat (2)
      @(posedge clk);
    #1;
    smp_in_reset = 1'b0;

    // every frame base takes another rotation for the PHR windows, and the payload windows take even
    // or odd ones
    repeat (400)
      @(posedge clk);
    for (int f = 0; f < FRAMES; f++) begin
      frame_number = f;
      frame_windows = 0;
      #1;
      frame_busy = 1'b1;
      frame_base = 16'({wr_beats, 2'b00} - HISTORY + f);
      frame_start = 1'b1;
      @(posedge clk);
      #1;
      frame_start = 1'b0;
      for (int w = 0; w < FRAME_WINDOWS; w++) begin
        serve_window();
        if (w == PHR_WINDOWS - 1)
          fork
            begin
              repeat (23)
                @(posedge clk);
              #1;
              pay_len_valid = 1'b1;
            end
          join_none
      end
      repeat (20)
        @(posedge clk);
      if (frame_windows != FRAME_WINDOWS)
        report($sformatf("frame %0d filled %0d windows, expected %0d", f, frame_windows, FRAME_WINDOWS));
      #1;
      pay_len_valid = 1'b0;
      frame_busy = 1'b0;
      repeat (400)
        @(posedge clk);
    end

    if (rotations != 8'hFF)
      report($sformatf("the windows took rotations %b, not all eight", rotations));
    if (frame_late || ring_overflow)
      report("late SFD or ring overflow in the stimulus");
    $display("FETCH windows %0d rows %0d unknown_rows %0d unknown_controls %0d rotations %b", windows, rows,
             unknown_rows, unknown_controls, rotations);
    if (unknown_rows != 0)
      $display("FETCH first unknown row: %s", first_unknown);
    $display("FOURSTATE %s", errors == 0 && unknown_rows == 0 ? "PASS" : "FAIL");
    $finish;
  end

  initial begin : watchdog
    repeat (TIMEOUT_CYCLES)
      @(posedge clk);
    $display("ERROR: watchdog, the fetch did not finish its frames");
    $display("FOURSTATE FAIL");
    $finish;
  end

endmodule
