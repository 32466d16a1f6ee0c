module finger_select
  import hrp_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic [4:0]              span_pre,
  input  logic                    cir_wr_en,
  input  logic [8:0]              cir_wr_addr,
  input  logic [31:0]             cir_wr_data,
  input  logic                    start,
  input  logic                    abort,
  output logic                    fingers_valid,
  output logic [8:0]              span_start,
  output logic [FINGERS-1:0][4:0] finger_delay,
  output logic [FINGERS-1:0][7:0] finger_wi,
  output logic [FINGERS-1:0][7:0] finger_wq,
  output logic [6:0]              c_on,
  output logic [9:0]              c_diff,
  output logic [9:0]              c_on_pay,
  output logic [9:0]              c_diff_pay
);

  typedef enum logic [2:0] {
    PHASE_IDLE   = 3'd0,
    PHASE_READ   = 3'd1,
    PHASE_SHIFT  = 3'd2,
    PHASE_WEIGHT = 3'd3,
    PHASE_REFS   = 3'd4
  } phase_e;

  function automatic logic [16:0] tap_magnitude(input logic [31:0] tap);
    logic [15:0] abs_i;
    logic [15:0] abs_q;
    abs_i = tap[15] ? 16'(-tap[15:0]) : tap[15:0];
    abs_q = tap[31] ? 16'(-tap[31:16]) : tap[31:16];
    return {1'b0, abs_i} + {1'b0, abs_q};
  endfunction

  function automatic logic [9:0] saturate(input logic signed [26:0] value);
    if (value > 27'sd511)
      saturate = 10'sd511;
    else if (value < -27'sd511)
      saturate = -10'sd511;
    else
      saturate = value[9:0];
  endfunction

  phase_e phase;
  logic   selecting;

  assign selecting = start | (phase != PHASE_IDLE);

  // north port input registers
  logic        port_wr_en;
  logic [8:0]  port_wr_addr;
  logic [31:0] port_wr_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_wr_en   <= 1'b0;
      port_wr_addr <= '0;
      port_wr_data <= '0;
    end else begin
      port_wr_en   <= cir_wr_en;
      port_wr_addr <= cir_wr_addr;
      port_wr_data <= cir_wr_data;
    end
  end

  // CIR macro access, a port write wins over a span or reference read
  logic [5:0]  read_count;
  logic        span_issue;
  logic        ref_issue;
  logic        read_issue;
  logic [8:0]  read_addr;
  logic [8:0]  span_addr;
  logic [2:0]  ref_count;
  logic [10:0] ref_tap_addr;
  logic [8:0]  ref_addr;
  logic        ref_zero;
  logic        mem_en;
  logic        mem_we;
  logic [8:0]  mem_addr;
  logic [31:0] mem_wdata;
  logic [31:0] mem_rdata;

  assign span_issue = (phase == PHASE_READ) & ~read_count[5] & ~port_wr_en;
  assign span_addr = span_start + 9'(read_count[4:0]);

  // taps a0 - 2 to a0 + 2 around finger 0, zero outside the CIR
  assign ref_issue = ((phase == PHASE_SHIFT) | (phase == PHASE_WEIGHT) | (phase == PHASE_REFS)) & (ref_count < 3'd5)
                     & ~port_wr_en;
  assign ref_tap_addr = 11'(span_start) + 11'(finger_delay[0]) + 11'(ref_count) - 11'd2;
  assign ref_addr = ref_tap_addr[8:0];
  assign ref_zero = ref_tap_addr[10] | ref_tap_addr[9];

  assign read_issue = span_issue | ref_issue;
  assign read_addr = span_issue ? span_addr : ref_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_en    <= 1'b0;
      mem_we    <= 1'b0;
      mem_addr  <= '0;
      mem_wdata <= '0;
    end else begin
      mem_en    <= port_wr_en | read_issue;
      mem_we    <= port_wr_en;
      mem_addr  <= port_wr_en ? port_wr_addr : read_addr;
      mem_wdata <= port_wr_data;
    end
  end

  cir_mem u_cir (
    .clk   (clk),
    .en    (mem_en),
    .we    (mem_we),
    .addr  (mem_addr),
    .wdata (mem_wdata),
    .rdata (mem_rdata)
  );

  // peak of the writes since the last selection
  logic        wr_mag_valid;
  logic [16:0] wr_mag;
  logic [8:0]  wr_mag_addr;
  logic        wr_mag_gclk;
  logic        peak_valid;
  logic [16:0] peak_mag;
  logic [8:0]  peak_addr;
  logic        peak_update;
  logic        peak_gclk;

  clock_gate u_gate_wr_mag (
    .clk         (clk),
    .enable      (port_wr_en),
    .test_enable (scan_en),
    .gclk        (wr_mag_gclk)
  );

  always_ff @(posedge wr_mag_gclk or negedge rst_n) begin
    if (!rst_n) begin
      wr_mag      <= '0;
      wr_mag_addr <= '0;
    end else begin
      wr_mag      <= tap_magnitude(port_wr_data);
      wr_mag_addr <= port_wr_addr;
    end
  end

  // a write taken after the SFD event would reach the compare after the selection has cleared the search
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      wr_mag_valid <= 1'b0;
    else
      wr_mag_valid <= port_wr_en & ~selecting;
  end

  assign peak_update = wr_mag_valid & (~peak_valid | (wr_mag > peak_mag));

  clock_gate u_gate_peak (
    .clk         (clk),
    .enable      (peak_update),
    .test_enable (scan_en),
    .gclk        (peak_gclk)
  );

  always_ff @(posedge peak_gclk or negedge rst_n) begin
    if (!rst_n) begin
      peak_mag  <= '0;
      peak_addr <= '0;
    end else begin
      peak_mag  <= wr_mag;
      peak_addr <= wr_mag_addr;
    end
  end

  // span from the peak
  logic signed [9:0] span_offset;
  logic [8:0]        span_first;
  logic              span_gclk;

  assign span_offset = $signed({1'b0, peak_addr}) - $signed({5'b0, span_pre});

  always_comb begin
    if (span_offset < 0)
      span_first = '0;
    else if (span_offset > 10'sd480)
      span_first = 9'd480;
    else
      span_first = span_offset[8:0];
  end

  clock_gate u_gate_span (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gclk        (span_gclk)
  );

  always_ff @(posedge span_gclk or negedge rst_n) begin
    if (!rst_n)
      span_start <= '0;
    else
      span_start <= span_first;
  end

  // read data pipeline
  logic [2:0]      read_valid;
  logic [2:0]      read_ref;
  logic [2:0]      read_zero;
  logic [2:0][4:0] read_delay;
  logic            span_data;
  logic            ref_data;
  logic            tap_valid;
  logic [16:0]     tap_mag;
  logic [4:0]      tap_delay;
  logic [31:0]     tap_data;
  logic            tap_gclk;
  logic            tap_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= '0;
      tap_valid  <= 1'b0;
    end else if (abort | start) begin
      read_valid <= '0;
      tap_valid  <= 1'b0;
    end else begin
      read_valid <= {read_valid[1:0], read_issue};
      tap_valid  <= span_data;
    end
  end

  assign span_data = read_valid[2] & ~read_ref[2];
  assign ref_data = read_valid[2] & read_ref[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_ref   <= '0;
      read_zero  <= '0;
      read_delay <= '0;
      tap_delay  <= '0;
    end else begin
      read_ref   <= {read_ref[1:0], ~span_issue};
      read_zero  <= {read_zero[1:0], ref_zero};
      read_delay <= {read_delay[1:0], span_issue ? read_count[4:0] : {2'd0, ref_count}};
      tap_delay  <= read_delay[2];
    end
  end

  // magnitude in the cycle after the capture register
  clock_gate u_gate_tap (
    .clk         (clk),
    .enable      (span_data),
    .test_enable (scan_en),
    .gclk        (tap_gclk)
  );

  always_ff @(posedge tap_gclk or negedge rst_n) begin
    if (!rst_n) begin
      tap_mag  <= '0;
      tap_data <= '0;
    end else begin
      tap_mag  <= tap_magnitude(mem_rdata);
      tap_data <= mem_rdata;
    end
  end

  assign tap_last = tap_valid & (tap_delay == 5'd31);

  // sorted list of the strongest taps
  logic [3:0]                list_count;
  logic [FINGERS-1:0][16:0]  list_mag;
  logic [FINGERS-1:0][31:0]  list_data;
  logic [FINGERS-1:0]        move;
  logic [FINGERS-1:0]        list_load;

  always_comb begin
    for (int f = 0; f < FINGERS; f++) begin
      move[f] = (list_count <= 4'(f)) | (tap_mag > list_mag[f]);
      list_load[f] = tap_valid & move[f];
    end
  end

  for (genvar f = 0; f < FINGERS; f++) begin : g_list
    logic        entry_gclk;
    logic [16:0] entry_mag;
    logic [31:0] entry_data;
    logic [4:0]  entry_delay;
    logic [16:0] shift_mag;
    logic [31:0] shift_data;
    logic [4:0]  shift_delay;
    logic        shift_in;

    clock_gate u_gate_entry (
      .clk         (clk),
      .enable      (list_load[f]),
      .test_enable (scan_en),
      .gclk        (entry_gclk)
    );

    if (f == 0) begin : g_head
      assign shift_in = 1'b0;
      assign shift_mag = '0;
      assign shift_data = '0;
      assign shift_delay = '0;
    end else begin : g_tail
      assign shift_in = move[f-1];
      assign shift_mag = list_mag[f-1];
      assign shift_data = list_data[f-1];
      assign shift_delay = finger_delay[f-1];
    end

    always_ff @(posedge entry_gclk or negedge rst_n) begin
      if (!rst_n) begin
        entry_mag   <= '0;
        entry_data  <= '0;
        entry_delay <= '0;
      end else if (shift_in) begin
        entry_mag   <= shift_mag;
        entry_data  <= shift_data;
        entry_delay <= shift_delay;
      end else begin
        entry_mag   <= tap_mag;
        entry_data  <= tap_data;
        entry_delay <= tap_delay;
      end
    end

    assign list_mag[f] = entry_mag;
    assign list_data[f] = entry_data;
    assign finger_delay[f] = entry_delay;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      list_count <= '0;
    else if (start)
      list_count <= '0;
    else if (tap_valid && list_count != 4'(FINGERS))
      list_count <= list_count + 4'd1;
  end

  // weight shift from the strongest finger
  logic [3:0] weight_shift;
  logic [3:0] shift_next;

  always_comb begin
    shift_next = '0;
    for (int b = 7; b < 17; b++) begin
      if (list_mag[0][b])
        shift_next = 4'(b - 6);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      weight_shift <= '0;
    else if (phase == PHASE_SHIFT)
      weight_shift <= shift_next;
  end

  // finger weights
  logic [FINGERS-1:0][7:0] weight_i;
  logic [FINGERS-1:0][7:0] weight_q;
  logic                    weight_gclk;

  for (genvar f = 0; f < FINGERS; f++) begin : g_weight
    assign weight_i[f] = 8'($signed(list_data[f][15:0]) >>> weight_shift);
    assign weight_q[f] = 8'($signed(list_data[f][31:16]) >>> weight_shift);
  end

  clock_gate u_gate_weight (
    .clk         (clk),
    .enable      (phase == PHASE_WEIGHT),
    .test_enable (scan_en),
    .gclk        (weight_gclk)
  );

  always_ff @(posedge weight_gclk or negedge rst_n) begin
    if (!rst_n) begin
      finger_wi <= '0;
      finger_wq <= '0;
    end else begin
      finger_wi <= weight_i;
      finger_wq <= weight_q;
    end
  end

  // projection of the reference taps on finger 0's weight
  logic [31:0]        ref_tap;
  logic               ref_prod_valid;
  logic [2:0]         ref_prod_index;
  logic signed [23:0] ref_prod_i;
  logic signed [23:0] ref_prod_q;
  logic               ref_prod_gclk;
  logic               ref_proj_valid;
  logic [2:0]         ref_proj_index;
  logic signed [24:0] ref_proj;
  logic               ref_proj_gclk;

  assign ref_tap = read_zero[2] ? '0 : mem_rdata;

  clock_gate u_gate_ref_prod (
    .clk         (clk),
    .enable      (ref_data),
    .test_enable (scan_en),
    .gclk        (ref_prod_gclk)
  );

  always_ff @(posedge ref_prod_gclk or negedge rst_n) begin
    if (!rst_n) begin
      ref_prod_index <= '0;
      ref_prod_i     <= '0;
      ref_prod_q     <= '0;
    end else begin
      ref_prod_index <= read_delay[2][2:0];
      ref_prod_i     <= $signed(finger_wi[0]) * $signed(ref_tap[15:0]);
      ref_prod_q     <= $signed(finger_wq[0]) * $signed(ref_tap[31:16]);
    end
  end

  clock_gate u_gate_ref_proj (
    .clk         (clk),
    .enable      (ref_prod_valid),
    .test_enable (scan_en),
    .gclk        (ref_proj_gclk)
  );

  always_ff @(posedge ref_proj_gclk or negedge rst_n) begin
    if (!rst_n) begin
      ref_proj_index <= '0;
      ref_proj       <= '0;
    end else begin
      ref_proj_index <= ref_prod_index;
      ref_proj       <= 25'(ref_prod_i) + 25'(ref_prod_q);
    end
  end

  // sums of the projections P(-2) to P(2) that the references need
  logic signed [24:0] ref_center;
  logic signed [25:0] ref_sum_diff;
  logic signed [26:0] ref_sum_on_pay;
  logic signed [26:0] ref_sum_diff_pay;
  logic signed [26:0] ref_single;
  logic signed [26:0] ref_double;
  logic               ref_sum_gclk;
  logic               ref_summed;

  assign ref_single = 27'(ref_proj);
  assign ref_double = 27'(ref_proj) <<< 1;

  clock_gate u_gate_ref_sum (
    .clk         (clk),
    .enable      (ref_proj_valid | (phase == PHASE_SHIFT)),
    .test_enable (scan_en),
    .gclk        (ref_sum_gclk)
  );

  always_ff @(posedge ref_sum_gclk or negedge rst_n) begin
    if (!rst_n) begin
      ref_center       <= '0;
      ref_sum_diff     <= '0;
      ref_sum_on_pay   <= '0;
      ref_sum_diff_pay <= '0;
    end else if (!ref_proj_valid) begin
      ref_center       <= '0;
      ref_sum_diff     <= '0;
      ref_sum_on_pay   <= '0;
      ref_sum_diff_pay <= '0;
    end else begin
      case (ref_proj_index)
        3'd0: begin
          ref_sum_diff_pay <= ref_sum_diff_pay + ref_single;
        end
        3'd1: begin
          ref_sum_diff     <= ref_sum_diff + 26'(ref_proj);
          ref_sum_on_pay   <= ref_sum_on_pay + ref_single;
          ref_sum_diff_pay <= ref_sum_diff_pay + ref_double;
        end
        3'd2: begin
          ref_center     <= ref_proj;
          ref_sum_on_pay <= ref_sum_on_pay + ref_double;
        end
        3'd3: begin
          ref_sum_diff     <= ref_sum_diff - 26'(ref_proj);
          ref_sum_on_pay   <= ref_sum_on_pay + ref_single;
          ref_sum_diff_pay <= ref_sum_diff_pay - ref_double;
        end
        default: begin
          ref_sum_diff_pay <= ref_sum_diff_pay - ref_single;
        end
      endcase
    end
  end

  // references scaled by R, the shift that brings P(0) to 127 or less
  logic [4:0]         ref_scale;
  logic signed [26:0] ref_diff_scaled;
  logic signed [26:0] ref_on_pay_scaled;
  logic signed [26:0] ref_diff_pay_scaled;
  logic               ref_out_gclk;

  always_comb begin
    ref_scale = '0;
    for (int b = 7; b < 24; b++) begin
      if (ref_center[b])
        ref_scale = 5'(b - 6);
    end
  end

  assign ref_diff_scaled = 27'(ref_sum_diff) >>> ref_scale;
  assign ref_on_pay_scaled = ref_sum_on_pay >>> (ref_scale + 5'd1);
  assign ref_diff_pay_scaled = ref_sum_diff_pay >>> (ref_scale + 5'd1);

  clock_gate u_gate_ref_out (
    .clk         (clk),
    .enable      (ref_summed),
    .test_enable (scan_en),
    .gclk        (ref_out_gclk)
  );

  always_ff @(posedge ref_out_gclk or negedge rst_n) begin
    if (!rst_n) begin
      c_on       <= '0;
      c_diff     <= '0;
      c_on_pay   <= '0;
      c_diff_pay <= '0;
    end else begin
      c_on       <= 7'(ref_center >>> ref_scale);
      c_diff     <= saturate(ref_diff_scaled);
      c_on_pay   <= saturate(ref_on_pay_scaled);
      c_diff_pay <= saturate(ref_diff_pay_scaled);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_prod_valid <= 1'b0;
      ref_proj_valid <= 1'b0;
      ref_summed     <= 1'b0;
    end else if (abort | start) begin
      ref_prod_valid <= 1'b0;
      ref_proj_valid <= 1'b0;
      ref_summed     <= 1'b0;
    end else begin
      ref_prod_valid <= ref_data;
      ref_proj_valid <= ref_prod_valid;
      ref_summed     <= ref_proj_valid & (ref_proj_index == 3'd4);
    end
  end

  // selection sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase         <= PHASE_IDLE;
      read_count    <= '0;
      ref_count     <= '0;
      fingers_valid <= 1'b0;
    end else if (abort) begin
      phase         <= PHASE_IDLE;
      fingers_valid <= 1'b0;
    end else if (start) begin
      phase         <= PHASE_READ;
      read_count    <= '0;
      ref_count     <= '0;
      fingers_valid <= 1'b0;
    end else begin
      if (span_issue)
        read_count <= read_count + 6'd1;
      if (ref_issue)
        ref_count <= ref_count + 3'd1;
      if (phase == PHASE_READ && tap_last)
        phase <= PHASE_SHIFT;
      if (phase == PHASE_SHIFT)
        phase <= PHASE_WEIGHT;
      if (phase == PHASE_WEIGHT)
        phase <= PHASE_REFS;
      if (phase == PHASE_REFS && ref_summed) begin
        phase         <= PHASE_IDLE;
        fingers_valid <= 1'b1;
      end
    end
  end

  // a selection, finished or aborted, opens a new peak search
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      peak_valid <= 1'b0;
    else if ((phase == PHASE_REFS && ref_summed) || (abort && phase != PHASE_IDLE))
      peak_valid <= 1'b0;
    else if (peak_update)
      peak_valid <= 1'b1;
  end

endmodule
