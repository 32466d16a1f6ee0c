module window_fetch
  import hrp_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [14:0]      scr_seed,

  // frame control
  input  logic             frame_start,
  input  logic             frame_busy,
  input  logic [15:0]      frame_base,
  input  logic             frame_abort,
  input  logic             pay_len_valid,
  input  logic [10:0]      pay_symbols,
  output logic             frame_late,
  output logic             ring_overflow,

  // sample ring
  output logic             rd_en,
  output logic [7:0][7:0]  rd_addr,
  input  logic [7:0][15:0] rd_data,
  input  logic [13:0]      wr_beats,
  output logic [12:0]      rel_rows,
  output logic             ring_ready,
  input  logic             smp_in_reset,

  // timing loop
  input  logic             te_valid,
  input  logic             step_early,
  input  logic             step_late,

  // window buffers
  output logic             wb_we,
  output logic             wb_buf,
  output logic [2:0]       wb_slot,
  output logic [7:0][15:0] wb_data,
  output logic             win_valid,
  output logic             win_buf,
  output win_desc_t        win_desc,
  output logic [1:0]       buf_shift_ok,
  output logic [1:0][1:0]  buf_shift,
  input  logic [1:0]       buf_release,
  output logic             comb_busy
);

  typedef enum logic [1:0] {
    FETCH_IDLE,
    FETCH_CHECK,
    FETCH_RUN
  } fetch_state_e;

  fetch_state_e state;
  logic         in_frame;
  logic         issue;
  logic         apply;

  assign in_frame = (state != FETCH_IDLE);

  // ring view
  logic [2:0]  settle;
  logic        seeded;
  logic        seed;
  logic [15:0] written;
  logic [12:0] released;
  logic [12:0] hold_row;
  logic [12:0] release_target;
  logic [12:0] release_gap;
  logic        release_step;
  logic        release_load;
  logic        release_clk;

  // a reset of the core alone seeds R from W once the write count has crossed
  // afresh; smp_in_reset also reads high for two cycles after a core reset,
  // so it restarts the settle count but leaves a pending seed in place
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle     <= '0;
      seeded     <= 1'b0;
      ring_ready <= 1'b0;
    end else if (smp_in_reset) begin
      settle     <= '0;
      ring_ready <= 1'b0;
    end else begin
      if (settle != 3'd7)
        settle <= settle + 3'd1;
      if (seed)
        seeded <= 1'b1;
      if (settle == 3'd7)
        ring_ready <= 1'b1;
    end
  end

  assign seed = (settle == 3'd4) && !seeded;

  logic [15:0] written_next;

  assign written_next = (settle[2] && !smp_in_reset) ? {wr_beats, 2'b00} : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      written <= '0;
    else
      written <= written_next;
  end

  // release policy
  // From the accepted SFD event to the frame's start, finger selection takes about 100 cycles, in which the
  // history would otherwise be released row by row and the event's 1,024 samples shrink to about 700. So the
  // release then only keeps the ring 16 rows short of an overflow.
  assign release_target = in_frame   ? hold_row :
                          frame_busy ? (written[15:3] - 13'd240) :
                                       (written[15:3] - 13'd128);
  assign release_gap    = release_target - released;
  assign release_step   = ring_ready && (release_gap != 13'd0) && !release_gap[12];
  assign release_load   = smp_in_reset || seed || release_step;

  clock_gate u_release_gate (
    .clk         (clk),
    .enable      (release_load),
    .test_enable (scan_en),
    .gclk        (release_clk)
  );

  always_ff @(posedge release_clk or negedge rst_n) begin
    if (!rst_n)
      released <= '0;
    else if (smp_in_reset)
      released <= '0;
    else if (seed)
      released <= wr_beats[13:1];
    else
      released <= released + 13'd1;
  end

  assign rel_rows = released;

  // symbol parameters of the next window
  logic [10:0] sym;
  logic        sym_pay;
  logic        sym_phr;
  logic        cand;
  logic [10:0] pay_index;
  logic [15:0] sym_base;
  logic [14:0] scr;
  logic [10:0] target;
  logic        sym_load;
  logic        sym_clk;
  logic        sym_last;
  logic        frame_last;

  assign sym_load = frame_start || (issue && cand);

  clock_gate u_sym_gate (
    .clk         (clk),
    .enable      (sym_load),
    .test_enable (scan_en),
    .gclk        (sym_clk)
  );

  // scrambler outputs of the symbol
  logic [18:0] scr_out;
  logic [14:0] scr_after_phr;
  logic [14:0] scr_after_pay;
  logic [2:0]  hop;
  logic [15:0] signs;

  always_comb begin
    logic [33:0] chain;
    for (int k = 0; k < 15; k++)
      chain[k] = scr[14-k];
    for (int k = 15; k < 34; k++)
      chain[k] = chain[k-14] ^ chain[k-15];
    for (int n = 0; n < 19; n++)
      scr_out[n] = chain[n+15];
    for (int i = 0; i < 15; i++) begin
      scr_after_phr[i] = chain[33-i];
      scr_after_pay[i] = chain[19-i];
    end
  end

  assign sym_phr = !sym_pay;
  assign hop     = scr_out[2:0];
  assign signs   = sym_phr ? scr_out[18:3] : {14'd0, scr_out[4:3]};

  always_ff @(posedge sym_clk or negedge rst_n) begin
    if (!rst_n) begin
      sym       <= '0;
      sym_pay   <= 1'b0;
      pay_index <= '0;
      sym_base  <= '0;
      scr       <= '0;
      target    <= '0;
    end else if (frame_start) begin
      sym       <= '0;
      sym_pay   <= 1'b0;
      pay_index <= '0;
      sym_base  <= frame_base;
      scr       <= scr_seed;
      target    <= '0;
    end else begin
      sym       <= sym + 11'd1;
      sym_pay   <= sym_pay || (sym == 11'd20);
      sym_base  <= sym_base + (sym_phr ? 16'd512 : 16'd64);
      scr       <= sym_phr ? scr_after_phr : scr_after_pay;
      pay_index <= pay_index + 11'(sym_pay);
      target    <= target + 11'((sym != 11'd0) && (sym != 11'd20));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      cand <= 1'b0;
    else if (frame_start)
      cand <= 1'b0;
    else if (issue)
      cand <= !cand;
  end

  assign sym_last   = sym_phr ? (sym == 11'd20) : (pay_len_valid && (pay_index + 11'd1 == pay_symbols));
  assign frame_last = !sym_phr && cand && sym_last;

  // steps from the timing loop
  logic [10:0]     te_count;
  logic [3:0][1:0] step_hist;
  logic [1:0]      step_now;
  logic [1:0]      step_applied;

  assign step_now = {step_early, step_early || step_late};

  logic te_clk;

  clock_gate u_te_gate (
    .clk         (clk),
    .enable      (frame_start || te_valid),
    .test_enable (scan_en),
    .gclk        (te_clk)
  );

  always_ff @(posedge te_clk or negedge rst_n) begin
    if (!rst_n) begin
      te_count  <= '0;
      step_hist <= '0;
    end else if (frame_start) begin
      te_count  <= '0;
    end else begin
      te_count                 <= te_count + 11'd1;
      step_hist[te_count[1:0]] <= step_now;
    end
  end

  // timing offset of the fetch; a PHR window waits for the steps up to
  // symbol k-2, a payload window for those up to k-3
  logic [15:0] toff;
  logic [10:0] applied;
  logic        toff_load;
  logic        toff_clk;

  assign step_applied = step_hist[applied[1:0]];
  assign apply        = (applied != target) && (te_count > applied);
  assign toff_load    = frame_start || apply;

  clock_gate u_toff_gate (
    .clk         (clk),
    .enable      (toff_load),
    .test_enable (scan_en),
    .gclk        (toff_clk)
  );

  always_ff @(posedge toff_clk or negedge rst_n) begin
    if (!rst_n) begin
      toff    <= '0;
      applied <= '0;
    end else if (frame_start) begin
      toff    <= '0;
      applied <= '0;
    end else begin
      toff    <= toff + {{14{step_applied[1]}}, step_applied};
      applied <= applied + 11'd1;
    end
  end

  // payload windows start one sample early and take the offset of symbol k-1,
  // so their reads need not wait for the decision of symbol k-2; that step
  // moves the crossbar index instead (buf_shift) and the sums are the same
  logic [15:0] cand_offset;
  logic [15:0] start_now;
  logic [7:0]  row_base;
  logic [7:0]  row_next;
  logic [15:0] win_start;
  logic [15:0] win_lead;
  logic        settled;
  logic        avail;

  assign cand_offset = sym_phr ? {7'd0, cand, 1'b0, hop, 4'd0} : {10'd0, cand, 1'b0, hop, 1'b0};
  assign start_now   = sym_base + cand_offset + toff - (sym_phr ? 16'd1 : 16'd2);
  assign row_base    = win_start[10:3];
  assign row_next    = row_base + 8'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_start <= '0;
      settled   <= 1'b0;
    end else begin
      win_start <= start_now;
      settled   <= !(frame_start || issue || apply);
    end
  end

  // An issue needs a settled cycle, in which no register that forms start_now has just changed, so the window
  // is addressed from win_start, a register of this clock, and not through the symbol's gated registers.
  always_ff @(posedge clk) begin
    if (rst_n && issue)
      assert (win_start == start_now)
      else $error("window fetch: window issued from a start that has not settled");
  end

  // Samples for the window are judged a cycle ahead, from the next write count and start_now, so that the
  // issue, and the symbol clock gate's enable behind it, start at registers. Every use of avail also needs a
  // settled cycle, in which start_now equals that of the cycle before, so the result is the same.
  logic [15:0] lead_next;

  assign lead_next = written_next - start_now - 16'd48;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      avail <= 1'b0;
    else
      avail <= !lead_next[15];
  end

  assign win_lead = written - win_start - 16'd48;

  always_ff @(posedge clk) begin
    if (rst_n && settled)
      assert (avail == !win_lead[15])
      else $error("window fetch: samples of the window judged from a start that has moved");
  end

  // issue
  logic       fill_buf;
  logic [1:0] buf_full;
  logic       read_free;
  logic       sym_ok;
  logic [2:0] rd_row;

  assign read_free = !rd_en || (rd_row == 3'd5);
  logic       pay_more;

  // While the PHR is decoded the fetch reads on into the payload, up to 61 symbols, fewer than any accepted
  // PHR gives. The term is registered, so that the symbol clock gate's enable starts at a register of this
  // clock and not at frame control's length register behind its own clock gate. It trails its inputs by one
  // cycle: pay_index moves only on an issue, and the cycle after an issue has settled low; pay_symbols moves
  // only while pay_len_valid is low, and at the rise of pay_len_valid both branches are true. The assertion
  // holds the bench to that.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      pay_more <= 1'b0;
    else
      pay_more <= pay_len_valid ? (pay_index < pay_symbols) : (pay_index < 11'd61);
  end

  always_ff @(posedge clk) begin
    if (rst_n && issue && !sym_phr)
      assert (pay_len_valid ? (pay_index < pay_symbols) : (pay_index < 11'd61))
      else $error("window fetch: payload window issued beyond the payload symbol count");
  end

  assign sym_ok    = sym_phr || pay_more;
  assign issue     = (state == FETCH_RUN) && !frame_abort && read_free && (!buf_full[fill_buf] || buf_release[fill_buf])
                     && settled && avail && (applied == target) && sym_ok;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_buf <= 1'b0;
      buf_full <= '0;
    end else if (frame_start || frame_abort) begin
      fill_buf <= 1'b0;
      buf_full <= '0;
    end else begin
      if (issue)
        fill_buf <= !fill_buf;
      for (int b = 0; b < 2; b++) begin
        if (issue && (fill_buf == 1'(b)))
          buf_full[b] <= 1'b1;
        else if (buf_release[b])
          buf_full[b] <= 1'b0;
      end
    end
  end

  // frame state, late SFD and ring overflow
  logic [15:0] base_early;
  logic [12:0] late_gap;
  logic [12:0] hold_lead;
  logic [15:0] hold_sample;
  logic        overflow_sent;
  logic        hold_load;
  logic        hold_clk;

  assign base_early = sym_base - 16'd1;
  assign late_gap   = base_early[15:3] - released;
  assign hold_lead  = written[15:3] - hold_row;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= FETCH_IDLE;
    end else if (frame_abort) begin
      state <= FETCH_IDLE;
    end else if (frame_start) begin
      state <= FETCH_CHECK;
    end else if (state == FETCH_CHECK) begin
      if (late_gap[12])
        state <= FETCH_IDLE;
      else
        state <= FETCH_RUN;
    end else if (issue && frame_last) begin
      state <= FETCH_IDLE;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_late    <= 1'b0;
      ring_overflow <= 1'b0;
      overflow_sent <= 1'b0;
    end else begin
      frame_late    <= (state == FETCH_CHECK) && late_gap[12] && !frame_abort;
      ring_overflow <= (state == FETCH_RUN) && !overflow_sent && !frame_abort
                       && !hold_lead[12] && (hold_lead[11:8] != 4'd0);
      if (frame_start)
        overflow_sent <= 1'b0;
      else if (ring_overflow)
        overflow_sent <= 1'b1;
    end
  end

  // the hold follows the symbol of the last window issued
  assign hold_sample = (frame_start ? frame_base : sym_base) - 16'd16;
  assign hold_load   = frame_start || issue;

  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_load),
    .test_enable (scan_en),
    .gclk        (hold_clk)
  );

  always_ff @(posedge hold_clk or negedge rst_n) begin
    if (!rst_n)
      hold_row <= '0;
    else
      hold_row <= hold_sample[15:3];
  end

  // window address, formed in one cycle
  // The address registers sit at the macros, across the ring from the issue logic, so their load does not wait
  // for the issue: they take the next window's rows in every cycle that is not a row step. The macros read
  // them only with rd_en, which rises with the first row.
  logic       addr_step;
  logic       read_load;
  logic       read_clk;
  logic [2:0] rd_phase;
  logic       rd_buf;
  win_desc_t  rd_desc;

  assign addr_step = rd_en && (rd_row != 3'd5);
  assign read_load = issue;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_addr <= '0;
    end else begin
      for (int b = 0; b < 8; b++) begin
        if (addr_step)
          rd_addr[b] <= rd_addr[b] + 8'd1;
        else if (b[2:0] < win_start[2:0])
          rd_addr[b] <= row_next;
        else
          rd_addr[b] <= row_base;
      end
    end
  end

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_load),
    .test_enable (scan_en),
    .gclk        (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_phase <= '0;
      rd_buf   <= 1'b0;
      rd_desc  <= '0;
    end else begin
      rd_phase      <= win_start[2:0];
      rd_buf        <= fill_buf;
      rd_desc.phr   <= sym_phr;
      rd_desc.cand  <= cand;
      rd_desc.last  <= sym_last;
      rd_desc.signs <= signs;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_en  <= 1'b0;
      rd_row <= '0;
    end else if (frame_abort) begin
      rd_en  <= 1'b0;
      rd_row <= '0;
    end else if (issue) begin
      rd_en  <= 1'b1;
      rd_row <= '0;
    end else if (rd_en && (rd_row != 3'd5)) begin
      rd_row <= rd_row + 3'd1;
    end else begin
      rd_en  <= 1'b0;
    end
  end

  // read data two cycles later, rotated into the window buffer
  logic       pipe1_valid;
  logic [2:0] pipe1_row;
  logic       pipe1_buf;
  logic [2:0] pipe1_phase;
  logic       pipe2_valid;
  logic [2:0] pipe2_row;
  logic       pipe2_buf;
  logic [2:0] pipe2_phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe1_valid <= 1'b0;
      pipe1_row   <= '0;
      pipe1_buf   <= 1'b0;
      pipe1_phase <= '0;
      pipe2_valid <= 1'b0;
      pipe2_row   <= '0;
      pipe2_buf   <= 1'b0;
      pipe2_phase <= '0;
    end else begin
      pipe1_valid <= rd_en && !frame_abort;
      pipe1_row   <= rd_row;
      pipe1_buf   <= rd_buf;
      pipe1_phase <= rd_phase;
      pipe2_valid <= pipe1_valid && !frame_abort;
      pipe2_row   <= pipe1_row;
      pipe2_buf   <= pipe1_buf;
      pipe2_phase <= pipe1_phase;
    end
  end

  assign wb_we   = pipe2_valid;
  assign wb_buf  = pipe2_buf;
  assign wb_slot = pipe2_row;

  always_comb begin
    for (int k = 0; k < 8; k++)
      wb_data[k] = rd_data[3'(3'(k) + pipe2_phase)];
  end

  // the last row lands two cycles after this pulse, in time for the
  // combiner's first crossbar read
  logic desc_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_valid <= 1'b0;
      win_buf   <= 1'b0;
    end else begin
      win_valid <= rd_en && (rd_row == 3'd5) && !frame_abort;
      win_buf   <= rd_buf;
    end
  end

  clock_gate u_desc_gate (
    .clk         (clk),
    .enable      (rd_en && (rd_row == 3'd5)),
    .test_enable (scan_en),
    .gclk        (desc_clk)
  );

  always_ff @(posedge desc_clk or negedge rst_n) begin
    if (!rst_n)
      win_desc <= '0;
    else
      win_desc <= rd_desc;
  end

  // step per buffer for the crossbar shift of payload windows
  logic [10:0]      step_index;
  logic             step_index_now;
  logic [1:0]       step_issue;
  logic [1:0]       buf_pay;
  logic [1:0]       buf_known;
  logic [1:0][1:0]  buf_extra;
  logic [1:0][10:0] buf_step_index;
  logic [1:0]       te_match;

  assign step_index     = sym - 11'd2;
  assign step_index_now = te_valid && (te_count == step_index);
  assign step_issue     = step_index_now ? step_now : step_hist[step_index[1:0]];

  for (genvar b = 0; b < 2; b++) begin : g_buf
    logic index_clk;

    assign te_match[b] = te_valid && (te_count == buf_step_index[b]);

    clock_gate u_index_gate (
      .clk         (clk),
      .enable      (issue && (fill_buf == 1'(b))),
      .test_enable (scan_en),
      .gclk        (index_clk)
    );

    always_ff @(posedge index_clk or negedge rst_n) begin
      if (!rst_n)
        buf_step_index[b] <= '0;
      else
        buf_step_index[b] <= step_index;
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        buf_pay[b]   <= 1'b0;
        buf_known[b] <= 1'b0;
        buf_extra[b] <= '0;
      end else if (issue && (fill_buf == 1'(b))) begin
        buf_pay[b]   <= sym_pay;
        buf_known[b] <= sym_phr || (te_count > step_index) || step_index_now;
        buf_extra[b] <= step_issue + 2'd1;
      end else if (te_match[b] && !buf_known[b]) begin
        buf_known[b] <= 1'b1;
        buf_extra[b] <= step_now + 2'd1;
      end
    end

    assign buf_shift_ok[b] = !buf_pay[b] || buf_known[b] || te_match[b];
    assign buf_shift[b]    = !buf_pay[b] ? 2'd0 : (buf_known[b] ? buf_extra[b] : (step_now + 2'd1));
  end

  // payload cost: from the first payload read to the decision of the last
  // payload symbol, less the cycles in which the fetch waits for samples
  logic pay_active;
  logic starved;

  assign starved = (state == FETCH_RUN) && read_free && (!buf_full[fill_buf] || buf_release[fill_buf])
                   && settled && (applied == target) && sym_ok && !avail;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pay_active <= 1'b0;
      comb_busy  <= 1'b0;
    end else begin
      if (frame_start || frame_abort)
        pay_active <= 1'b0;
      else if (issue && sym_pay)
        pay_active <= 1'b1;
      else if (te_valid && pay_len_valid && (te_count == 11'd20 + pay_symbols))
        pay_active <= 1'b0;
      comb_busy <= pay_active && !starved && !frame_abort;
    end
  end

endmodule
