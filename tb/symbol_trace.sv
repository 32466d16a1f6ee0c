// Per-symbol trace of the demodulator, taken beside hrp_demod_tb through hierarchical references.
// Every value is sampled at the falling edge of its clock, half a cycle after the registers moved, so
// that the trace does not race the design's own edges.
module symbol_trace #(
  // rows of eight samples arrive at 62.4 M/s, and a window read can take a sky130 macro's read-write port one
  // cycle in six, so below about 74.9 MHz that ring can fall behind
  parameter int unsigned LAP_FREE_PERIOD_PS = 13355,
  parameter int unsigned CAUGHT_UP_ROWS = 4
);

  timeunit 1ns;
  timeprecision 1ps;

  logic core_clk;
  logic core_rst_n;
  logic smp_clk;

  assign core_clk   = hrp_demod_tb.dut.core_clk;
  assign core_rst_n = hrp_demod_tb.dut.core_rst_n_sync;
  assign smp_clk    = hrp_demod_tb.dut.smp_clk_int;

  longint unsigned cycle = 0;
  int              frame = -1;
  realtime         last_edge = 0;
  int unsigned     period_ps = 0;

  // the bench slows core_clk for some frames, so every record carries the period in use
  always @(negedge core_clk) begin
    cycle++;
    period_ps = $rtoi(($realtime - last_edge) * 1000.0 + 0.5);
    last_edge = $realtime;
  end

  // window of each buffer as the fetch issued it
  typedef struct {
    int unsigned start_now;
    int          toff;
    int unsigned sym;
    int unsigned hop;
    bit          cand;
    bit          pay;
  } window_t;

  // a window once the combiner has started on it, with the offset it used
  typedef struct {
    int unsigned start;
    int          toff;
    int unsigned sym;
    int unsigned hop;
    bit          cand;
  } combined_t;

  window_t   issued [2];
  combined_t combining [$];

  int  rotated = 0;
  int  decided = 0;
  int  timed = 0;
  int  softened = 0;
  bit  te_pending = 1'b0;
  int  te_value = 0;
  int  step_value = 0;

  function automatic int te_of(input logic [1:0] pick);
    if (!pick[0])
      return 0;
    return pick[1] ? -1 : 1;
  endfunction

  function automatic void clear_frame();
    combining.delete();
    rotated = 0;
    decided = 0;
    timed = 0;
    softened = 0;
    te_pending = 1'b0;
  endfunction

  always @(negedge core_clk) begin
    int unsigned shift;
    window_t     window;
    combined_t   entry;
    logic [26:0] decided_i;

    if (!core_rst_n) begin
      clear_frame();
    end else begin

      // frame start and abort
      if (hrp_demod_tb.dut.frame_start) begin
        frame++;
        clear_frame();
        $display("TRACE F %0d %0d %0d %0d", frame, cycle, hrp_demod_tb.dut.frame_base, period_ps);
      end
      if (hrp_demod_tb.dut.frame_abort) begin
        $display("TRACE A %0d %0d", frame, cycle);
        clear_frame();
      end else begin

        // fetch issue
        if (hrp_demod_tb.dut.u_fetch.issue) begin
          window.start_now = hrp_demod_tb.dut.u_fetch.start_now;
          window.toff      = int'($signed(hrp_demod_tb.dut.u_fetch.toff));
          window.sym       = hrp_demod_tb.dut.u_fetch.sym;
          window.hop       = hrp_demod_tb.dut.u_fetch.hop;
          window.cand      = hrp_demod_tb.dut.u_fetch.cand;
          window.pay       = hrp_demod_tb.dut.u_fetch.sym_pay;
          issued[hrp_demod_tb.dut.u_fetch.fill_buf] = window;
        end

        // combiner start; a payload window adds the step that the crossbar applies
        if (hrp_demod_tb.dut.u_combiner.start) begin
          window = issued[hrp_demod_tb.dut.u_combiner.cur_buf];
          shift = hrp_demod_tb.dut.u_fetch.buf_shift[hrp_demod_tb.dut.u_combiner.cur_buf];
          entry.start = (window.start_now + 1 + shift) & 16'hFFFF;
          entry.toff  = window.pay ? window.toff + int'(shift) - 1 : window.toff;
          entry.sym   = window.sym;
          entry.hop   = window.hop;
          entry.cand  = window.cand;
          combining.push_back(entry);
        end

        // metric taken by the carrier loop, with the NCO state that derotates it
        if (hrp_demod_tb.dut.met_valid && hrp_demod_tb.dut.met_ready) begin
          if (combining.size() == 0) begin
            $display("TRACE ERROR %0d %0d metric taken with no window started", frame, cycle);
          end else begin
            entry = combining.pop_front();
            if (entry.cand != hrp_demod_tb.dut.met_desc.cand)
              $display("TRACE ERROR %0d %0d metric of candidate %0d, window of candidate %0d", frame, cycle,
                       hrp_demod_tb.dut.met_desc.cand, entry.cand);
            $display("TRACE M %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %08h %08h", frame,
                     entry.sym, entry.cand, cycle, entry.start, entry.toff, entry.hop,
                     $signed(hrp_demod_tb.dut.met_i), $signed(hrp_demod_tb.dut.met_q),
                     $signed(hrp_demod_tb.dut.early_i), $signed(hrp_demod_tb.dut.early_q),
                     $signed(hrp_demod_tb.dut.late_i), $signed(hrp_demod_tb.dut.late_q),
                     $signed(hrp_demod_tb.dut.ontime_i), $signed(hrp_demod_tb.dut.ontime_q),
                     hrp_demod_tb.dut.u_carrier.theta, hrp_demod_tb.dut.nco_freq);
          end
        end

        // derotated candidates
        if (hrp_demod_tb.dut.u_carrier.rot_valid) begin
          $display("TRACE R %0d %0d %0d %0d %0d %0d", frame, rotated / 2, hrp_demod_tb.dut.u_carrier.rot_cand, cycle,
                   hrp_demod_tb.dut.u_carrier.rot_i, hrp_demod_tb.dut.u_carrier.rot_q);
          rotated++;
        end

        // decision and phase error
        if (hrp_demod_tb.dut.dec_valid) begin
          decided_i = hrp_demod_tb.dut.dec_pos ? hrp_demod_tb.dut.dec_d1 : hrp_demod_tb.dut.dec_d0;
          $display("TRACE D %0d %0d %0d %0d %0d %0d", frame, decided, cycle, hrp_demod_tb.dut.dec_pos, decided_i[26],
                   hrp_demod_tb.dut.u_carrier.err_sat);
          decided++;
        end

        // timing error and step; the accumulator is read once it has taken them
        if (te_pending) begin
          $display("TRACE T %0d %0d %0d %0d %0d %0d", frame, timed, cycle, te_value,
                   hrp_demod_tb.dut.u_timing.count_neg ? -int'(hrp_demod_tb.dut.u_timing.count)
                                                       : int'(hrp_demod_tb.dut.u_timing.count),
                   step_value);
          timed++;
          te_pending = 1'b0;
        end
        if (hrp_demod_tb.dut.u_timing.decide && !hrp_demod_tb.dut.frame_start) begin
          te_pending = 1'b1;
          te_value = te_of(hrp_demod_tb.dut.u_timing.te_pick);
          step_value = hrp_demod_tb.dut.u_timing.over ? -1 : (hrp_demod_tb.dut.u_timing.under ? 1 : 0);
        end

        // soft values
        if (hrp_demod_tb.dut.soft_valid) begin
          $display("TRACE S %0d %0d %0d %0d %0d", frame, softened, cycle, hrp_demod_tb.dut.soft_pos,
                   hrp_demod_tb.dut.soft_pol);
          softened++;
        end
      end
    end
  end

  // every sample that enters the ring, by its 16-bit index, against every row that reaches a window buffer
  logic [15:0] shadow [65536];
  int unsigned sample_errors = 0;
  int unsigned slow_sample_errors = 0;

  always @(negedge smp_clk) begin
    logic [15:0] index;
    if (hrp_demod_tb.dut.u_ring.beat_write) begin
      index = {hrp_demod_tb.dut.u_ring.beat_count, 2'b00};
      for (int k = 0; k < 4; k++)
        shadow[16'(index + 16'(k))] = hrp_demod_tb.dut.u_ring.beat_data[16*k +: 16];
    end
  end

  always @(negedge core_clk) begin
    logic [15:0] index;
    logic [15:0] got;
    if (core_rst_n && hrp_demod_tb.dut.u_fetch.wb_we && !hrp_demod_tb.dut.frame_abort) begin
      for (int k = 0; k < 8; k++) begin
        index = 16'(issued[hrp_demod_tb.dut.u_fetch.wb_buf].start_now + 8 * hrp_demod_tb.dut.u_fetch.wb_slot + k);
        got = hrp_demod_tb.dut.u_fetch.wb_data[k];
        if (got !== shadow[index] && period_ps > LAP_FREE_PERIOD_PS) begin
          slow_sample_errors++;
          if (slow_sample_errors <= 3)
            $display("TRACE W %0d %0d %0d %04h %04h %0d", frame, cycle, index, shadow[index], got, period_ps);
        end else if (got !== shadow[index]) begin
          sample_errors++;
          if (sample_errors <= 10)
            $display("TRACE W %0d %0d %0d %04h %04h %0d", frame, cycle, index, shadow[index], got, period_ps);
        end
      end
    end
  end

`ifdef SKY130_RING
  // rows waiting in the sky130 ring's crossing FIFO for each macro, and any lap of it. After a reset of
  // either side, or a stretch of slow clock, a macro's pointer is expected to jump to the oldest intact slot,
  // so the macro counts again only once the ring is ready and the macro has caught up.
  int unsigned     backlog_max [4] = '{0, 0, 0, 0};
  int unsigned     fill_max = 0;
  longint unsigned fill_cycle = 0;
  int              fill_frame = -1;
  int unsigned     laps = 0;
  int unsigned     slow_laps = 0;
  bit [3:0]        primed = '0;

  always @(negedge core_clk) begin
    int unsigned backlog [4];
    bit [3:0]    lapped;
    if (!core_rst_n || !hrp_demod_tb.dut.ring_ready) begin
      primed = '0;
    end else begin
      backlog[0] = hrp_demod_tb.dut.u_ring.g_macro[0].backlog;
      backlog[1] = hrp_demod_tb.dut.u_ring.g_macro[1].backlog;
      backlog[2] = hrp_demod_tb.dut.u_ring.g_macro[2].backlog;
      backlog[3] = hrp_demod_tb.dut.u_ring.g_macro[3].backlog;
      lapped = {hrp_demod_tb.dut.u_ring.g_macro[3].lapped, hrp_demod_tb.dut.u_ring.g_macro[2].lapped,
                hrp_demod_tb.dut.u_ring.g_macro[1].lapped, hrp_demod_tb.dut.u_ring.g_macro[0].lapped};
      if (lapped != '0 && period_ps > LAP_FREE_PERIOD_PS) begin
        slow_laps++;
        if (slow_laps <= 3)
          $display("TRACE LAP %0d %0d %0d %0d %0d %0d %0d", frame, cycle, backlog[0], backlog[1], backlog[2],
                   backlog[3], period_ps);
      end else if ((lapped & primed) != '0) begin
        laps++;
        if (laps <= 10)
          $display("TRACE LAP %0d %0d %0d %0d %0d %0d %0d", frame, cycle, backlog[0], backlog[1], backlog[2],
                   backlog[3], period_ps);
      end
      for (int m = 0; m < 4; m++) begin
        if (period_ps > LAP_FREE_PERIOD_PS)
          continue;
        if (primed[m] && backlog[m] > backlog_max[m])
          backlog_max[m] = backlog[m];
        if (primed[m] && backlog[m] > fill_max) begin
          fill_max = backlog[m];
          fill_cycle = cycle;
          fill_frame = frame;
        end
      end
      for (int m = 0; m < 4; m++)
        if (backlog[m] < CAUGHT_UP_ROWS)
          primed[m] = 1'b1;
      if (period_ps > LAP_FREE_PERIOD_PS)
        primed = '0;
    end
  end

  final
    $display("TRACE FIFO %0d %0d %0d %0d %0d %0d %0d %0d %0d", fill_max, fill_frame, fill_cycle, laps, slow_laps,
             backlog_max[0], backlog_max[1], backlog_max[2], backlog_max[3]);
`endif

  final
    $display("TRACE END %0d %0d %0d", cycle, sample_errors, slow_sample_errors);

endmodule
