module rake_combiner
  import hrp_pkg::*;
#(
  parameter int LANES = hrp_kit_pkg::LANES
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    frame_abort,

  // fingers
  input  logic                    fingers_valid,
  input  logic [FINGERS-1:0][4:0] finger_delay,
  input  logic [FINGERS-1:0][7:0] finger_wi,
  input  logic [FINGERS-1:0][7:0] finger_wq,

  // window buffers
  input  logic                    wb_we,
  input  logic                    wb_buf,
  input  logic [2:0]              wb_slot,
  input  logic [7:0][15:0]        wb_data,
  input  logic                    win_valid,
  input  logic                    win_buf,
  input  win_desc_t               win_desc,
  input  logic [1:0]              buf_shift_ok,
  input  logic [1:0][1:0]         buf_shift,
  output logic [1:0]              buf_release,

  // metrics
  output logic                    met_valid,
  input  logic                    met_ready,
  output win_desc_t               met_desc,
  output logic [25:0]             met_i,
  output logic [25:0]             met_q,
  output logic [25:0]             early_i,
  output logic [25:0]             early_q,
  output logic [25:0]             late_i,
  output logic [25:0]             late_q,
  output logic [25:0]             ontime_i,
  output logic [25:0]             ontime_q
);

  localparam int GROUPS     = (FINGERS + LANES - 1) / LANES;
  localparam int UNITS      = LANES + 1;
  localparam int ARM        = LANES;
  localparam int DEPTH      = 2;
  localparam int PHR_CYCLES = 16 * GROUPS;
  localparam int PAY_CYCLES = 2 * GROUPS;

  // window buffers, one clock gate per row
  logic [1:0][47:0][15:0] window;

  for (genvar b = 0; b < 2; b++) begin : g_window
    for (genvar r = 0; r < 6; r++) begin : g_row
      logic [7:0][15:0] row_q;
      logic             row_clk;

      clock_gate u_row_gate (
        .clk         (clk),
        .enable      (wb_we && (wb_buf == 1'(b)) && (wb_slot == 3'(r))),
        .test_enable (scan_en),
        .gclk        (row_clk)
      );

      always_ff @(posedge row_clk or negedge rst_n) begin
        if (!rst_n)
          row_q <= '0;
        else
          row_q <= wb_data;
      end

      assign window[b][8*r +: 8] = row_q;
    end
  end

  // windows announced by the fetch
  logic [1:0]            ready;
  win_desc_t [1:0]       desc;
  logic                  cur_buf;
  logic                  start;

  for (genvar b = 0; b < 2; b++) begin : g_desc
    win_desc_t desc_q;
    logic      desc_clk;

    clock_gate u_desc_gate (
      .clk         (clk),
      .enable      (win_valid && (win_buf == 1'(b))),
      .test_enable (scan_en),
      .gclk        (desc_clk)
    );

    always_ff @(posedge desc_clk or negedge rst_n) begin
      if (!rst_n)
        desc_q <= '0;
      else
        desc_q <= win_desc;
    end

    assign desc[b] = desc_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        ready[b] <= 1'b0;
      else if (frame_abort)
        ready[b] <= 1'b0;
      else if (win_valid && (win_buf == 1'(b)))
        ready[b] <= 1'b1;
      else if (start && (cur_buf == 1'(b)))
        ready[b] <= 1'b0;
    end
  end

  // lane schedule: chip j outer, finger group g inner
  logic                  run;
  logic [5:0]            pos;
  logic [3:0]            chip;
  logic [1:0]            group;
  logic                  run_buf;
  logic                  run_phr;
  logic [1:0]            run_shift;
  logic                  run_first;
  logic                  run_last;
  logic                  run_sign;
  logic [UNITS-1:0]      take;
  logic [1:0]            pending;
  logic                  pop;

  logic                  at_end;
  logic                  next_run;
  logic [5:0]            next_pos;
  logic [3:0]            next_chip;
  logic [1:0]            next_group;
  logic                  next_buf;
  logic                  next_last;
  logic                  next_sign;
  logic                  next_release;
  logic [UNITS-1:0][5:0] next_idx;
  logic [UNITS-1:0]      next_take;

  logic [3:0]            cont_chip;
  logic [1:0]            cont_group;
  logic [UNITS-1:0][5:0] cont_idx;
  logic [UNITS-1:0]      cont_take;
  logic [UNITS-1:0][5:0] start_idx;

  assign at_end = (chip == (run_phr ? 4'd15 : 4'd1)) && (group == 2'(GROUPS - 1));
  assign start  = (!run || at_end) && ready[cur_buf] && buf_shift_ok[cur_buf] && (pending < 2'(DEPTH))
                  && fingers_valid && !frame_abort;

  assign cont_group = (group == 2'(GROUPS - 1)) ? 2'd0 : (group + 2'd1);
  assign cont_chip  = (group == 2'(GROUPS - 1)) ? (chip + 4'd1) : chip;

  assign next_run   = start || (run && !at_end);
  assign next_pos   = start ? 6'd0 : (pos + 6'd1);
  assign next_chip  = start ? 4'd0 : cont_chip;
  assign next_group = start ? 2'd0 : cont_group;
  assign next_buf   = start ? cur_buf : run_buf;

  // last cycle, chip sign and release of the next cycle, formed alike
  logic cont_last;
  logic cont_sign;
  logic cont_release;
  logic start_release;

  assign cont_last     = (cont_chip == (run_phr ? 4'd15 : 4'd1)) && (cont_group == 2'(GROUPS - 1));
  assign cont_sign     = desc[run_buf].signs[cont_chip];
  assign cont_release  = (pos + 6'd1) == (run_phr ? 6'(PHR_CYCLES - 4) : 6'(PAY_CYCLES - 4));
  assign start_release = desc[cur_buf].phr ? (PHR_CYCLES == 4) : (PAY_CYCLES == 4);

  assign next_last    = !start && run && !at_end && cont_last;
  assign next_sign    = start ? desc[cur_buf].signs[0] : cont_sign;
  assign next_release = start ? start_release : (run && !at_end && cont_release);

  // crossbar index: j + d + 1 + shift for the lanes; the arm takes the
  // early sample (-1) in group 0 and the late one (+1) in group 1; the next
  // cycle of a running window and the first of a new one are formed apart,
  // so the late start decision only selects between them
  always_comb begin
    int         finger;
    logic [5:0] base;
    base = 6'(cont_chip) + 6'(run_shift);
    for (int l = 0; l < LANES; l++) begin
      finger       = int'(cont_group) * LANES + l;
      cont_take[l] = (finger < FINGERS);
      if (finger >= FINGERS)
        finger = 0;
      cont_idx[l]  = base + 6'(finger_delay[finger]) + 6'd1;
      start_idx[l] = 6'(buf_shift[cur_buf]) + 6'(finger_delay[l]) + 6'd1;
    end
    cont_take[ARM] = (cont_group < 2'd2) && ((7'(cont_chip) + 7'(finger_delay[0])) <= 7'd45);
    cont_idx[ARM]  = base + 6'(finger_delay[0]) + {4'd0, cont_group[0], 1'b0};
    start_idx[ARM] = 6'(buf_shift[cur_buf]) + 6'(finger_delay[0]);
  end

  assign next_idx  = start ? start_idx : cont_idx;
  assign next_take = start ? {UNITS{1'b1}} : (cont_take & {UNITS{run && !at_end}});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run         <= 1'b0;
      cur_buf     <= 1'b0;
      buf_release <= '0;
    end else if (frame_abort) begin
      run         <= 1'b0;
      cur_buf     <= 1'b0;
      buf_release <= '0;
    end else begin
      run <= next_run;
      if (start)
        cur_buf <= !cur_buf;
      for (int b = 0; b < 2; b++)
        buf_release[b] <= next_release && (next_buf == 1'(b));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_first <= 1'b0;
      run_last  <= 1'b0;
      run_sign  <= 1'b0;
    end else begin
      run_first <= start;
      run_last  <= next_last;
      run_sign  <= next_sign;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_buf   <= 1'b0;
      run_phr   <= 1'b0;
      run_shift <= '0;
    end else if (start) begin
      run_buf   <= cur_buf;
      run_phr   <= desc[cur_buf].phr;
      run_shift <= buf_shift[cur_buf];
    end
  end

  // lane position, loaded only for a lane cycle
  logic index_clk;

  clock_gate u_index_gate (
    .clk         (clk),
    .enable      (next_run),
    .test_enable (scan_en),
    .gclk        (index_clk)
  );

  always_ff @(posedge index_clk or negedge rst_n) begin
    if (!rst_n) begin
      pos   <= '0;
      chip  <= '0;
      group <= '0;
      take  <= '0;
    end else begin
      pos   <= next_pos;
      chip  <= next_chip;
      group <= next_group;
      take  <= next_take;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      pending <= '0;
    else if (frame_abort)
      pending <= '0;
    else
      pending <= pending + 2'(start) - 2'(pop);
  end

  // control alongside the lanes: crossbar register, term, sum
  logic [2:0]       tok_run;
  logic [2:0]       tok_first;
  logic [2:0]       tok_last;
  logic [2:0]       tok_buf;
  logic [1:0]       tok_arm;
  logic [1:0]       tok_late;
  logic [1:0]       tok_chip0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tok_run <= '0;
      tok_arm <= '0;
    end else if (frame_abort) begin
      tok_run <= '0;
      tok_arm <= '0;
    end else begin
      tok_run <= {tok_run[1:0], run};
      tok_arm <= {tok_arm[0], run && take[ARM]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tok_first <= '0;
      tok_last  <= '0;
      tok_buf   <= '0;
      tok_late  <= '0;
      tok_chip0 <= '0;
    end else begin
      tok_first <= {tok_first[1:0], run_first};
      tok_last  <= {tok_last[1:0], run_last};
      tok_buf   <= {tok_buf[1:0], run_buf};
      tok_late  <= {tok_late[0], group[0]};
      tok_chip0 <= {tok_chip0[0], chip == 4'd0};
    end
  end

  // crossbar selects, decoded from the next index
  logic [UNITS-1:0][47:0] next_select;

  always_comb begin
    for (int u = 0; u < UNITS; u++)
      for (int i = 0; i < 48; i++)
        next_select[u][i] = (next_idx[u] == 6'(i));
  end

  // crossbar, one slice per window row: buffer choice, then 8:1 per unit
  logic [5:0][UNITS-1:0][15:0] row_sample;

  for (genvar r = 0; r < 6; r++) begin : g_select
    logic [UNITS-1:0][7:0] unit_i;
    logic [UNITS-1:0][7:0] unit_q;
    logic                  buffer_i [8];
    logic                  buffer_q [8];

    // each select is held twice, for the I and the Q byte, so that no register
    // drives more than eight gates, and keep stops synthesis from merging the
    // copies. The buffer copies are unpacked, because equal bits of one packed
    // register are merged in spite of keep. Loading next_buf under the index
    // gate leaves them equal to run_buf in every cycle
    (* keep *)
    always_ff @(posedge index_clk or negedge rst_n) begin
      if (!rst_n) begin
        unit_i   <= '0;
        unit_q   <= '0;
        buffer_i <= '{default: 1'b0};
        buffer_q <= '{default: 1'b0};
      end else begin
        for (int u = 0; u < UNITS; u++) begin
          unit_i[u] <= next_select[u][8*r +: 8];
          unit_q[u] <= next_select[u][8*r +: 8];
        end
        for (int k = 0; k < 8; k++) begin
          buffer_i[k] <= next_buf;
          buffer_q[k] <= next_buf;
        end
      end
    end

    logic [7:0][15:0]       active;
    logic [UNITS-1:0][15:0] share;

    always_comb begin
      for (int k = 0; k < 8; k++) begin
        active[k][7:0]  = buffer_i[k] ? window[1][8*r+k][7:0] : window[0][8*r+k][7:0];
        active[k][15:8] = buffer_q[k] ? window[1][8*r+k][15:8] : window[0][8*r+k][15:8];
      end
      for (int u = 0; u < UNITS; u++) begin
        share[u] = '0;
        for (int k = 0; k < 8; k++) begin
          share[u][7:0]  = share[u][7:0] | ({8{unit_i[u][k]}} & active[k][7:0]);
          share[u][15:8] = share[u][15:8] | ({8{unit_q[u][k]}} & active[k][15:8]);
        end
      end
    end

    assign row_sample[r] = share;
  end

  // lane samples, the rows' shares combined
  logic [UNITS-1:0][15:0] lane_sample;
  logic [UNITS-1:0][7:0]  lane_wi;
  logic [UNITS-1:0][7:0]  lane_wq;
  logic [UNITS-1:0][16:0] term_re;
  logic [UNITS-1:0][16:0] term_im;

  always_comb begin
    for (int u = 0; u < UNITS; u++) begin
      lane_sample[u] = '0;
      for (int r = 0; r < 6; r++)
        lane_sample[u] = lane_sample[u] | row_sample[r][u];
    end
  end

  // weights of the lane cycle; idle lanes get zero
  always_comb begin
    int finger;
    for (int l = 0; l < LANES; l++) begin
      finger = int'(group) * LANES + l;
      if (take[l] && (finger < FINGERS)) begin
        lane_wi[l] = finger_wi[finger];
        lane_wq[l] = finger_wq[finger];
      end else begin
        lane_wi[l] = '0;
        lane_wq[l] = '0;
      end
    end
    lane_wi[ARM] = finger_wi[0];
    lane_wq[ARM] = finger_wq[0];
  end

  // the arm runs only in the cycles that it takes
  logic [UNITS-1:0] lane_run;

  assign lane_run = {run && take[ARM], {LANES{run}}};

  for (genvar u = 0; u < UNITS; u++) begin : g_lane
    rake_lane u_lane (
      .clk      (clk),
      .rst_n    (rst_n),
      .scan_en  (scan_en),
      .run      (lane_run[u]),
      .negate   (run_sign),
      .sample   (lane_sample[u]),
      .weight_i (lane_wi[u]),
      .weight_q (lane_wq[u]),
      .term_re  (term_re[u]),
      .term_im  (term_im[u])
    );
  end

  // sum over lanes
  logic signed [19:0] sum_re;
  logic signed [19:0] sum_im;
  logic signed [19:0] lane_sum_re;
  logic signed [19:0] lane_sum_im;
  logic               sum_clk;
  logic               s_run;

  assign s_run = tok_run[1];

  always_comb begin
    lane_sum_re = '0;
    lane_sum_im = '0;
    for (int l = 0; l < LANES; l++) begin
      lane_sum_re = lane_sum_re + 20'(signed'(term_re[l]));
      lane_sum_im = lane_sum_im + 20'(signed'(term_im[l]));
    end
  end

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (s_run),
    .test_enable (scan_en),
    .gclk        (sum_clk)
  );

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_re <= '0;
      sum_im <= '0;
    end else begin
      sum_re <= lane_sum_re;
      sum_im <= lane_sum_im;
    end
  end

  // early, late and on-time arms of finger 0; lane 0 carries finger 0 in
  // group 0, so the on-time arm is its share of M over the arm's chips
  logic signed [25:0] acc_on_re;
  logic signed [25:0] acc_on_im;
  logic signed [25:0] acc_early_re;
  logic signed [25:0] acc_early_im;
  logic signed [25:0] acc_late_re;
  logic signed [25:0] acc_late_im;
  logic               early_clk;
  logic               late_clk;

  clock_gate u_early_gate (
    .clk         (clk),
    .enable      (tok_arm[1] && !tok_late[1]),
    .test_enable (scan_en),
    .gclk        (early_clk)
  );

  clock_gate u_late_gate (
    .clk         (clk),
    .enable      (tok_arm[1] && tok_late[1]),
    .test_enable (scan_en),
    .gclk        (late_clk)
  );

  always_ff @(posedge early_clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_early_re <= '0;
      acc_early_im <= '0;
      acc_on_re    <= '0;
      acc_on_im    <= '0;
    end else begin
      acc_early_re <= accumulate(acc_early_re, tok_chip0[1], 26'(signed'(term_re[ARM])));
      acc_early_im <= accumulate(acc_early_im, tok_chip0[1], 26'(signed'(term_im[ARM])));
      acc_on_re    <= accumulate(acc_on_re, tok_chip0[1], 26'(signed'(term_re[0])));
      acc_on_im    <= accumulate(acc_on_im, tok_chip0[1], 26'(signed'(term_im[0])));
    end
  end

  always_ff @(posedge late_clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_late_re <= '0;
      acc_late_im <= '0;
    end else begin
      acc_late_re <= accumulate(acc_late_re, tok_chip0[1], 26'(signed'(term_re[ARM])));
      acc_late_im <= accumulate(acc_late_im, tok_chip0[1], 26'(signed'(term_im[ARM])));
    end
  end

  // combined metric
  logic signed [25:0] acc_re;
  logic signed [25:0] acc_im;
  logic signed [25:0] acc_re_next;
  logic signed [25:0] acc_im_next;
  logic               acc_clk;
  logic               t_run;
  logic               t_first;
  logic               t_last;
  logic               t_buf;
  logic               push;

  assign t_run   = tok_run[2];
  assign t_first = tok_first[2];
  assign t_last  = tok_last[2];
  assign t_buf   = tok_buf[2];
  assign push    = t_run && t_last;

  assign acc_re_next = accumulate(acc_re, t_first, 26'(sum_re));
  assign acc_im_next = accumulate(acc_im, t_first, 26'(sum_im));

  clock_gate u_acc_gate (
    .clk         (clk),
    .enable      (t_run),
    .test_enable (scan_en),
    .gclk        (acc_clk)
  );

  always_ff @(posedge acc_clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_re <= '0;
      acc_im <= '0;
    end else begin
      acc_re <= acc_re_next;
      acc_im <= acc_im_next;
    end
  end

  // result queue; a window starts only when its result has a slot
  typedef struct packed {
    win_desc_t   desc;
    logic [25:0] met_i;
    logic [25:0] met_q;
    logic [25:0] early_i;
    logic [25:0] early_q;
    logic [25:0] late_i;
    logic [25:0] late_q;
    logic [25:0] ontime_i;
    logic [25:0] ontime_q;
  } result_t;

  result_t [DEPTH-1:0] slot;
  result_t             result;
  logic [1:0]          count;

  assign pop = met_valid && met_ready;

  assign result.desc    = desc[t_buf];
  assign result.met_i   = acc_re_next;
  assign result.met_q   = acc_im_next;
  assign result.early_i = acc_early_re;
  assign result.early_q = acc_early_im;
  assign result.late_i  = acc_late_re;
  assign result.late_q  = acc_late_im;
  assign result.ontime_i = acc_on_re;
  assign result.ontime_q = acc_on_im;

  for (genvar k = 0; k < DEPTH; k++) begin : g_slot
    result_t slot_q;
    result_t above;
    logic    slot_load;
    logic    slot_clk;

    if (k < DEPTH - 1) begin : g_shift
      assign above     = slot[k+1];
      assign slot_load = pop || (push && (count == 2'(k)));
    end else begin : g_top
      assign above     = result;
      assign slot_load = push && (count == 2'(2'(k) + pop));
    end

    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (slot_load),
      .test_enable (scan_en),
      .gclk        (slot_clk)
    );

    always_ff @(posedge slot_clk or negedge rst_n) begin
      if (!rst_n)
        slot_q <= '0;
      else if (push && (count == 2'(2'(k) + pop)))
        slot_q <= result;
      else
        slot_q <= above;
    end

    assign slot[k] = slot_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count     <= '0;
      met_valid <= 1'b0;
    end else if (frame_abort) begin
      count     <= '0;
      met_valid <= 1'b0;
    end else begin
      count     <= count + 2'(push) - 2'(pop);
      met_valid <= (count + 2'(push) - 2'(pop)) != 2'd0;
    end
  end

  assign met_desc = slot[0].desc;
  assign met_i    = slot[0].met_i;
  assign met_q    = slot[0].met_q;
  assign early_i  = slot[0].early_i;
  assign early_q  = slot[0].early_q;
  assign late_i   = slot[0].late_i;
  assign late_q   = slot[0].late_q;
  assign ontime_i = slot[0].ontime_i;
  assign ontime_q = slot[0].ontime_q;

  // the descriptor of a finished window is read from its buffer's entry, so
  // the fetch must not announce that buffer again before the result is queued
  logic buf_in_use;

  assign buf_in_use = (run && (run_buf == win_buf)) || (tok_run[0] && (tok_buf[0] == win_buf))
                      || (tok_run[1] && (tok_buf[1] == win_buf));

  always_ff @(posedge clk) begin
    if (win_valid)
      assert (!buf_in_use) else $error("window buffer announced while in use");
  end

  // the first term loads past the adder, so the select is not in series with it
  function automatic logic [25:0] accumulate(input logic [25:0] acc, input logic first, input logic [25:0] term);
    logic [25:0] sum;
    sum = acc + term;
    return first ? term : sum;
  endfunction

endmodule
