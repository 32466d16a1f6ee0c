module frame_ctrl
  import hrp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        cir_sfd,
  input  logic [15:0] cir_sfd_sample,
  output logic        fingers_start,
  input  logic        fingers_valid,
  input  logic [8:0]  span_start,
  output logic        frame_start,
  output logic        frame_busy,
  output logic [15:0] frame_base,
  output logic        frame_abort,
  input  logic        frame_late,
  input  logic        ring_overflow,
  input  logic        smp_in_reset,
  input  logic        phr_done,
  input  logic        phr_ok,
  input  logic [6:0]  phr_length,
  output logic        pay_len_valid,
  output logic [10:0] pay_symbols,
  output logic        pay_open,
  output logic        pay_commit,
  output logic        pay_drop,
  input  logic        comb_busy,
  input  logic        dec_valid,
  input  logic        dec_phr,
  input  logic        rs_block_done,
  input  logic        rs_block_fail,
  input  logic [2:0]  rs_corrected,
  input  logic        byte_valid,
  input  logic        byte_ready,
  input  logic        byte_last,
  input  logic        byte_overflow,
  input  logic [15:0] steps_early,
  input  logic [15:0] steps_late,
  input  logic [31:0] nco_freq,
  output status_t     status
);

  typedef enum logic [1:0] {
    STATE_IDLE   = 2'd0,
    STATE_SELECT = 2'd1,
    STATE_RUN    = 2'd2
  } state_e;

  state_e state;

  // north port input registers, open from the fourth edge after the reset release
  logic        port_open;
  logic        sfd_port;
  logic [15:0] sfd_sample_port;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_open       <= 1'b0;
      sfd_port        <= 1'b0;
      sfd_sample_port <= '0;
    end else begin
      port_open       <= 1'b1;
      sfd_port        <= cir_sfd & port_open;
      sfd_sample_port <= cir_sfd_sample;
    end
  end

  // SFD event acceptance
  logic        sfd_accept;
  logic        sfd_ignore;
  logic [15:0] sfd_sample;
  logic        sfd_gclk;

  assign sfd_accept = sfd_port & (state == STATE_IDLE) & enable & ~smp_in_reset;
  assign sfd_ignore = sfd_port & ~sfd_accept;

  // the ring keeps its history from the accepted event until the fetch takes the frame
  assign frame_busy = sfd_accept | (state != STATE_IDLE);

  clock_gate u_gate_sfd (
    .clk         (clk),
    .enable      (sfd_accept),
    .test_enable (scan_en),
    .gclk        (sfd_gclk)
  );

  always_ff @(posedge sfd_gclk or negedge rst_n) begin
    if (!rst_n)
      sfd_sample <= '0;
    else
      sfd_sample <= sfd_sample_port;
  end

  // frame end and its cause
  logic          running;
  logic          selected;
  logic          rs_fail_seen;
  logic          end_normal;
  logic          abort_smp;
  logic          abort_late;
  logic          abort_ring;
  logic          abort_phr;
  logic          abort_byte;
  logic          frame_end;
  frame_status_e end_code;
  logic          end_error;

  assign running = state == STATE_RUN;
  assign selected = (state == STATE_SELECT) & fingers_valid & ~fingers_start & ~smp_in_reset;
  assign end_normal = running & byte_valid & byte_ready & byte_last;
  assign abort_smp = (state != STATE_IDLE) & smp_in_reset;
  assign abort_late = running & frame_late;
  assign abort_ring = running & ring_overflow;
  assign abort_phr = running & phr_done & ~phr_ok;
  assign abort_byte = running & byte_overflow;
  assign frame_end = end_normal | abort_smp | abort_late | abort_ring | abort_phr | abort_byte;

  always_comb begin
    if (end_normal & (rs_fail_seen | (rs_block_done & rs_block_fail)))
      end_code = FRAME_RS_FAIL;
    else if (end_normal)
      end_code = FRAME_OK;
    else if (abort_smp)
      end_code = FRAME_SMP_RESET;
    else if (abort_late)
      end_code = FRAME_LATE_SFD;
    else if (abort_ring)
      end_code = FRAME_RING_OVF;
    else if (abort_phr)
      end_code = FRAME_BAD_PHR;
    else
      end_code = FRAME_BYTE_OVF;
  end

  assign end_error = end_code != FRAME_OK;

  // frame sequence
  logic base_gclk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= STATE_IDLE;
      fingers_start <= 1'b0;
      frame_start   <= 1'b0;
      frame_abort   <= 1'b0;
      rs_fail_seen  <= 1'b0;
    end else begin
      fingers_start <= sfd_accept;
      frame_start   <= selected;
      frame_abort   <= frame_end & ~end_normal;
      if (sfd_accept)
        state <= STATE_SELECT;
      else if (frame_end)
        state <= STATE_IDLE;
      else if (selected)
        state <= STATE_RUN;
      if (sfd_accept)
        rs_fail_seen <= 1'b0;
      else if (rs_block_done & rs_block_fail)
        rs_fail_seen <= 1'b1;
    end
  end

  clock_gate u_gate_base (
    .clk         (clk),
    .enable      (selected),
    .test_enable (scan_en),
    .gclk        (base_gclk)
  );

  always_ff @(posedge base_gclk or negedge rst_n) begin
    if (!rst_n)
      frame_base <= '0;
    else
      frame_base <= sfd_sample + 16'(span_start);
  end

  // payload length from the accepted PHR
  logic        phr_accept;
  logic        length_step;
  logic [6:0]  frame_length;
  logic [7:0]  message_symbols;
  logic [2:0]  blocks;
  logic [18:0] thirds;
  logic        length_gclk;
  logic        count_gclk;

  assign phr_accept = (state == STATE_RUN) & phr_done & phr_ok & ~frame_end;
  assign thirds = 19'({phr_length, 2'b10}) * 19'd683;

  clock_gate u_gate_length (
    .clk         (clk),
    .enable      (phr_accept),
    .test_enable (scan_en),
    .gclk        (length_gclk)
  );

  // n = ceil(8 L / 6) = (4 L + 2) / 3, exact as (4 L + 2) * 683 >> 11 for 4 L + 2 < 1024
  always_ff @(posedge length_gclk or negedge rst_n) begin
    if (!rst_n) begin
      frame_length    <= '0;
      message_symbols <= '0;
    end else begin
      frame_length    <= phr_length;
      message_symbols <= thirds[18:11];
    end
  end

  always_comb begin
    if (message_symbols > 8'd165)
      blocks = 3'd4;
    else if (message_symbols > 8'd110)
      blocks = 3'd3;
    else if (message_symbols > 8'd55)
      blocks = 3'd2;
    else
      blocks = 3'd1;
  end

  clock_gate u_gate_count (
    .clk         (clk),
    .enable      (length_step),
    .test_enable (scan_en),
    .gclk        (count_gclk)
  );

  always_ff @(posedge count_gclk or negedge rst_n) begin
    if (!rst_n)
      pay_symbols <= '0;
    else
      pay_symbols <= 11'({message_symbols, 2'b00}) + 11'({message_symbols, 1'b0}) + 11'({blocks, 5'd0})
                     + 11'({blocks, 4'd0}) + 11'd2;
  end

  // payload symbols decided before the PHR is accepted are held apart, then committed or dropped
  assign pay_drop = frame_end & ~end_normal & running & ~pay_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pay_open   <= 1'b0;
      pay_commit <= 1'b0;
    end else begin
      pay_commit <= phr_accept;
      if (sfd_accept)
        pay_open <= 1'b0;
      else if (phr_accept)
        pay_open <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      length_step   <= 1'b0;
      pay_len_valid <= 1'b0;
    end else if (frame_end | sfd_accept) begin
      length_step   <= 1'b0;
      pay_len_valid <= 1'b0;
    end else begin
      length_step <= phr_accept;
      if (length_step)
        pay_len_valid <= 1'b1;
    end
  end

  // status fields
  logic        busy;
  logic [2:0]  last_status;
  logic [6:0]  last_length;
  logic        evt_done;
  logic        evt_error;
  logic        last_gclk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy      <= 1'b0;
      evt_done  <= 1'b0;
      evt_error <= 1'b0;
    end else begin
      evt_done  <= frame_end;
      evt_error <= frame_end & end_error;
      if (sfd_accept)
        busy <= 1'b1;
      else if (frame_end)
        busy <= 1'b0;
    end
  end

  clock_gate u_gate_last (
    .clk         (clk),
    .enable      (frame_end),
    .test_enable (scan_en),
    .gclk        (last_gclk)
  );

  // a frame that ends before its PHR is accepted reports length 0
  always_ff @(posedge last_gclk or negedge rst_n) begin
    if (!rst_n) begin
      last_status <= '0;
      last_length <= '0;
    end else begin
      last_status <= end_code;
      last_length <= (pay_len_valid | length_step) ? frame_length : 7'd0;
    end
  end

  // counters
  logic [15:0] frame_count;
  logic [15:0] error_count;
  logic [15:0] sfd_ignored;
  logic [31:0] comb_cycles;
  logic [31:0] pay_count;
  logic [6:0]  comb_held;
  logic [5:0]  pay_held;
  logic [6:0]  comb_held_next;
  logic [5:0]  pay_held_next;
  logic [31:0] comb_base;
  logic [31:0] pay_base;
  logic        pay_inc;
  logic        held_gclk;
  logic [15:0] rs_fixed;
  logic [15:0] rs_failed;
  logic        frame_count_gclk;
  logic        error_count_gclk;
  logic        ignored_gclk;
  logic        comb_gclk;
  logic        pay_gclk;
  logic        fixed_gclk;
  logic        failed_gclk;

  clock_gate u_gate_frame_count (
    .clk         (clk),
    .enable      (frame_end),
    .test_enable (scan_en),
    .gclk        (frame_count_gclk)
  );

  clock_gate u_gate_error_count (
    .clk         (clk),
    .enable      (frame_end & end_error),
    .test_enable (scan_en),
    .gclk        (error_count_gclk)
  );

  clock_gate u_gate_ignored (
    .clk         (clk),
    .enable      (sfd_ignore),
    .test_enable (scan_en),
    .gclk        (ignored_gclk)
  );

  assign pay_inc = dec_valid & ~dec_phr;
  assign comb_held_next = comb_held + 7'(comb_busy);
  assign pay_held_next = pay_held + 6'(pay_inc);

  // sums formed from registers alone; this cycle's count only selects the one with its carry
  assign comb_base = comb_cycles + 32'(pay_commit ? comb_held : 7'd0);
  assign pay_base = pay_count + 32'(pay_commit ? pay_held : 6'd0);

  clock_gate u_gate_comb (
    .clk         (clk),
    .enable      ((comb_busy & pay_open) | pay_commit),
    .test_enable (scan_en),
    .gclk        (comb_gclk)
  );

  clock_gate u_gate_pay (
    .clk         (clk),
    .enable      ((pay_inc & pay_open) | pay_commit),
    .test_enable (scan_en),
    .gclk        (pay_gclk)
  );

  clock_gate u_gate_held (
    .clk         (clk),
    .enable      (((comb_busy | pay_inc) & ~pay_open) | pay_commit | frame_start),
    .test_enable (scan_en),
    .gclk        (held_gclk)
  );

  clock_gate u_gate_fixed (
    .clk         (clk),
    .enable      (rs_block_done),
    .test_enable (scan_en),
    .gclk        (fixed_gclk)
  );

  clock_gate u_gate_failed (
    .clk         (clk),
    .enable      (rs_block_done & rs_block_fail),
    .test_enable (scan_en),
    .gclk        (failed_gclk)
  );

  always_ff @(posedge frame_count_gclk or negedge rst_n) begin
    if (!rst_n)
      frame_count <= '0;
    else
      frame_count <= frame_count + 16'd1;
  end

  always_ff @(posedge error_count_gclk or negedge rst_n) begin
    if (!rst_n)
      error_count <= '0;
    else
      error_count <= error_count + 16'd1;
  end

  always_ff @(posedge ignored_gclk or negedge rst_n) begin
    if (!rst_n)
      sfd_ignored <= '0;
    else
      sfd_ignored <= sfd_ignored + 16'd1;
  end

  always_ff @(posedge comb_gclk or negedge rst_n) begin
    if (!rst_n)
      comb_cycles <= '0;
    else
      comb_cycles <= comb_busy ? comb_base + 32'd1 : comb_base;
  end

  always_ff @(posedge pay_gclk or negedge rst_n) begin
    if (!rst_n)
      pay_count <= '0;
    else
      pay_count <= pay_inc ? pay_base + 32'd1 : pay_base;
  end

  // counts of the read-ahead payload before the PHR is accepted; the PHR is accepted a fixed decode time after
  // its last decision, which bounds the combiner cycles held to about 100 (the assertion holds the bench to 127)
  always_ff @(posedge held_gclk or negedge rst_n) begin
    if (!rst_n) begin
      comb_held <= '0;
      pay_held  <= '0;
    end else if (frame_start | pay_commit) begin
      comb_held <= '0;
      pay_held  <= '0;
    end else begin
      comb_held <= comb_held_next;
      pay_held  <= pay_held_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && !pay_open && !pay_commit && !frame_start)
      assert (!(comb_busy && (comb_held == '1)) && !(pay_inc && (pay_held == '1)))
      else $error("frame control: held payload count wraps before the PHR is accepted");
  end

  always_ff @(posedge fixed_gclk or negedge rst_n) begin
    if (!rst_n)
      rs_fixed <= '0;
    else
      rs_fixed <= rs_fixed + 16'(rs_corrected);
  end

  always_ff @(posedge failed_gclk or negedge rst_n) begin
    if (!rst_n)
      rs_failed <= '0;
    else
      rs_failed <= rs_failed + 16'd1;
  end

  always_comb begin
    status.frame_count  = frame_count;
    status.error_count  = error_count;
    status.sfd_ignored  = sfd_ignored;
    status.last_status  = last_status;
    status.last_length  = last_length;
    status.busy         = busy;
    status.comb_cycles  = comb_cycles;
    status.pay_symbols  = pay_count;
    status.steps_early  = steps_early;
    status.steps_late   = steps_late;
    status.rs_corrected = rs_fixed;
    status.rs_failed    = rs_failed;
    status.nco_freq     = nco_freq;
    status.evt_done     = evt_done;
    status.evt_error    = evt_error;
  end

endmodule
