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

  // |I| + |Q|, each absolute value as the complement plus a carry
  function automatic logic [16:0] tap_magnitude(input logic [31:0] tap);
    logic [15:0] ones_i;
    logic [15:0] ones_q;
    ones_i = tap[15:0] ^ {16{tap[15]}};
    ones_q = tap[31:16] ^ {16{tap[31]}};
    return {1'b0, ones_i} + {1'b0, ones_q} + 17'(tap[15]) + 17'(tap[31]);
  endfunction

  // a > b, as the carry out of a + ~b
  function automatic logic greater(input logic [16:0] a, input logic [16:0] b);
    logic carry;
    carry = 1'b0;
    for (int i = 0; i < 17; i++)
      carry = (a[i] & ~b[i]) | ((a[i] | ~b[i]) & carry);
    return carry;
  endfunction

  // value >>> shift for shift 0 to 17: the low ten bits, and whether sat_10 clips them; every stage notes
  // whether a bit it drops above the window differs from the sign
  function automatic logic [10:0] shift_saturate(input logic [26:0] value, input logic [4:0] shift);
    logic [24:0] by16;
    logic [16:0] by8;
    logic [12:0] by4;
    logic [10:0] by2;
    logic [9:0]  bits;
    logic        over;
    by16 = shift[4] ? {{14{value[26]}}, value[26:16]} : value[24:0];
    over = ~shift[4] & (value[25] ^ value[26]);
    by8 = shift[3] ? by16[24:8] : by16[16:0];
    over = over | (~shift[3] & (|(by16[24:17] ^ {8{value[26]}})));
    by4 = shift[2] ? by8[16:4] : by8[12:0];
    over = over | (~shift[2] & (|(by8[16:13] ^ {4{value[26]}})));
    by2 = shift[1] ? by4[12:2] : by4[10:0];
    over = over | (~shift[1] & (|(by4[12:11] ^ {2{value[26]}})));
    bits = shift[0] ? by2[10:1] : by2[9:0];
    over = over | (~shift[0] & (by2[10] ^ value[26]));
    over = over | (bits[9] ^ value[26]) | (value[26] & (bits[8:0] == '0));
    return {over, bits};
  endfunction

  // value >>> shift, shift 0 to 10, saturated to -128 to 127 in eight bits
  function automatic logic [7:0] weight(input logic [15:0] value, input logic [3:0] shift);
    logic [15:0] by8;
    logic [15:0] by4;
    logic [15:0] by2;
    logic [15:0] bits;
    logic        over;
    by8 = shift[3] ? {{8{value[15]}}, value[15:8]} : value;
    by4 = shift[2] ? {{4{by8[15]}}, by8[15:4]} : by8;
    by2 = shift[1] ? {{2{by4[15]}}, by4[15:2]} : by4;
    bits = shift[0] ? {by2[15], by2[15:1]} : by2;
    over = |(bits[15:7] ^ {9{bits[15]}});
    return over ? {bits[15], {7{~bits[15]}}} : bits[7:0];
  endfunction

  phase_e phase;
  logic   selecting;

  assign selecting = start | (phase != PHASE_IDLE);

  // north port input registers, open from the fourth edge after the reset release
  logic        port_open;
  logic        port_wr_en;
  logic [8:0]  port_wr_addr;
  logic [31:0] port_wr_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_open    <= 1'b0;
      port_wr_en   <= 1'b0;
      port_wr_addr <= '0;
      port_wr_data <= '0;
    end else begin
      port_open    <= 1'b1;
      port_wr_en   <= cir_wr_en & port_open;
      port_wr_addr <= cir_wr_addr;
      port_wr_data <= cir_wr_data;
    end
  end

  // CIR macro access, a port write wins over any read
  logic [5:0]  read_count;
  logic [2:0]  ref_count;
  logic [1:0]  ref_pace;
  logic        read_want;
  logic        read_issue;
  logic        read_finger;
  logic        read_ref;
  logic [6:0]  read_offset;
  logic [10:0] read_tap;
  logic        read_outside;
  logic        mem_en;
  logic        mem_we;
  logic [8:0]  mem_addr;
  logic [31:0] mem_wdata;
  logic [31:0] mem_rdata;

  // reference reads are four cycles apart, the time the projection takes per tap
  always_comb begin
    read_want = 1'b0;
    read_finger = 1'b0;
    read_ref = 1'b0;
    read_offset = {2'd0, read_count[4:0]};
    case (phase)
      PHASE_READ: begin
        read_want = ~read_count[5];
      end
      PHASE_WEIGHT: begin
        read_want = (read_count < 6'd12);
        read_finger = 1'b1;
        read_offset = {2'd0, finger_delay[FINGERS-1]};
      end
      PHASE_REFS: begin
        read_want = (ref_count < 3'd5) & (ref_pace == 2'd0);
        read_ref = 1'b1;
        read_offset = 7'({2'd0, finger_delay[0]} + {4'd0, ref_count}) - 7'd2;
      end
      default: begin
        read_want = 1'b0;
      end
    endcase
  end

  assign read_issue = read_want & ~port_wr_en;
  assign read_tap = 11'(span_start) + 11'($signed(read_offset));
  assign read_outside = read_tap[10] | read_tap[9];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_en    <= 1'b0;
      mem_we    <= 1'b0;
      mem_addr  <= '0;
      mem_wdata <= '0;
    end else begin
      mem_en    <= port_wr_en | read_issue;
      mem_we    <= port_wr_en;
      mem_addr  <= port_wr_en ? port_wr_addr : read_tap[8:0];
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

  // read pipeline to the capture register
  logic [2:0]      read_valid;
  logic [2:0]      read_fingers;
  logic [2:0]      read_refs;
  logic [2:0]      read_zero;
  logic [2:0][4:0] read_delay;
  logic            data_valid;
  logic            span_data;
  logic            finger_data;
  logic            ref_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      read_valid <= '0;
    else if (abort | start)
      read_valid <= '0;
    else
      read_valid <= {read_valid[1:0], read_issue};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_fingers <= '0;
      read_refs    <= '0;
      read_zero    <= '0;
      read_delay   <= '0;
    end else begin
      read_fingers <= {read_fingers[1:0], read_finger};
      read_refs    <= {read_refs[1:0], read_ref};
      read_zero    <= {read_zero[1:0], read_outside};
      read_delay   <= {read_delay[1:0], (phase == PHASE_REFS) ? {2'd0, ref_count} : read_count[4:0]};
    end
  end

  assign data_valid = read_valid[2];
  assign span_data = data_valid & ~read_fingers[2] & ~read_refs[2];
  assign finger_data = data_valid & read_fingers[2];
  assign ref_data = data_valid & read_refs[2];

  // one magnitude unit, for the writes of the peak search and for the span taps; writes taken during a
  // selection do not count towards the next peak, so the two never meet
  logic        mag_write;
  logic        mag_tap;
  logic [16:0] mag;
  logic [8:0]  mag_addr;
  logic        mag_gclk;
  logic        mag_load;

  assign mag_load = span_data | (port_wr_en & ~selecting);

  clock_gate u_gate_mag (
    .clk         (clk),
    .enable      (mag_load),
    .test_enable (scan_en),
    .gclk        (mag_gclk)
  );

  // a read's magnitude is formed in the cycle after its capture register
  always_ff @(posedge mag_gclk or negedge rst_n) begin
    if (!rst_n) begin
      mag      <= '0;
      mag_addr <= '0;
    end else if (span_data) begin
      mag      <= tap_magnitude(mem_rdata);
      mag_addr <= {4'd0, read_delay[2]};
    end else begin
      mag      <= tap_magnitude(port_wr_data);
      mag_addr <= port_wr_addr;
    end
  end

  // a write taken after the SFD event would reach the compare after the selection has cleared the search
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      mag_write <= 1'b0;
    else
      mag_write <= port_wr_en & ~selecting;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      mag_tap <= 1'b0;
    else if (abort | start)
      mag_tap <= 1'b0;
    else
      mag_tap <= span_data;
  end

  // peak of the writes since the last selection
  logic        peak_valid;
  logic [16:0] peak_mag;
  logic [8:0]  peak_addr;
  logic        peak_update;
  logic        peak_gclk;

  assign peak_update = mag_write & (~peak_valid | greater(mag, peak_mag));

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
      peak_mag  <= mag;
      peak_addr <= mag_addr;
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

  // sorted list of the strongest taps, magnitude and delay; the list turns once through its own shift path
  // while the finger taps are read again for their weights, so finger 11 is always the one being read
  logic                     tap_last;
  logic                     turn;
  logic [3:0]               list_count;
  logic [FINGERS-1:0][16:0] list_mag;
  logic [FINGERS-1:0]       move;
  logic [FINGERS-1:0]       list_load;

  assign tap_last = mag_tap & (mag_addr[4:0] == 5'd31);
  assign turn = (phase == PHASE_WEIGHT) & read_issue;

  always_comb begin
    for (int f = 0; f < FINGERS; f++) begin
      move[f] = (list_count <= 4'(f)) | greater(mag, list_mag[f]);
      list_load[f] = (mag_tap & move[f]) | turn;
    end
  end

  for (genvar f = 0; f < FINGERS; f++) begin : g_list
    logic        entry_gclk;
    logic [16:0] entry_mag;
    logic [4:0]  entry_delay;
    logic [16:0] shift_mag;
    logic [4:0]  shift_delay;
    logic        shift_in;

    clock_gate u_gate_entry (
      .clk         (clk),
      .enable      (list_load[f]),
      .test_enable (scan_en),
      .gclk        (entry_gclk)
    );

    if (f == 0) begin : g_head
      assign shift_in = turn;
      assign shift_mag = list_mag[FINGERS-1];
      assign shift_delay = finger_delay[FINGERS-1];
    end else begin : g_tail
      assign shift_in = turn | move[f-1];
      assign shift_mag = list_mag[f-1];
      assign shift_delay = finger_delay[f-1];
    end

    always_ff @(posedge entry_gclk or negedge rst_n) begin
      if (!rst_n) begin
        entry_mag   <= '0;
        entry_delay <= '0;
      end else if (shift_in) begin
        entry_mag   <= shift_mag;
        entry_delay <= shift_delay;
      end else begin
        entry_mag   <= mag;
        entry_delay <= mag_addr[4:0];
      end
    end

    assign list_mag[f] = entry_mag;
    assign finger_delay[f] = entry_delay;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      list_count <= '0;
    else if (start)
      list_count <= '0;
    else if (mag_tap && list_count != 4'(FINGERS))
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

  // finger weights, one finger a cycle as its tap comes back, shifted in from finger 0's end; the taps are
  // read from finger 11 down, so each weight lands on its own finger
  logic weight_gclk;
  logic weight_push;

  assign weight_push = finger_data;

  clock_gate u_gate_weight (
    .clk         (clk),
    .enable      (weight_push),
    .test_enable (scan_en),
    .gclk        (weight_gclk)
  );

  always_ff @(posedge weight_gclk or negedge rst_n) begin
    if (!rst_n) begin
      finger_wi <= '0;
      finger_wq <= '0;
    end else begin
      finger_wi <= {finger_wi[FINGERS-2:0], weight(mem_rdata[15:0], weight_shift)};
      finger_wq <= {finger_wq[FINGERS-2:0], weight(mem_rdata[31:16], weight_shift)};
    end
  end

  // projection P(n) of the reference taps on finger 0's weight, two Booth digits of each weight component
  // a cycle, least significant first, with the sum shifted right as the digits go
  logic [31:0]        ref_tap;
  logic               ref_tap_gclk;
  logic               ref_take;
  logic               proj_run;
  logic [1:0]         proj_step;
  logic [2:0]         proj_index;
  logic signed [19:0] proj_high;
  logic [5:0]         proj_low;
  logic signed [19:0] proj_sum;
  logic               proj_gclk;
  logic               proj_done;

  assign ref_take = ref_data;

  clock_gate u_gate_ref_tap (
    .clk         (clk),
    .enable      (ref_take),
    .test_enable (scan_en),
    .gclk        (ref_tap_gclk)
  );

  always_ff @(posedge ref_tap_gclk or negedge rst_n) begin
    if (!rst_n)
      ref_tap <= '0;
    else
      ref_tap <= read_zero[2] ? '0 : mem_rdata;
  end

  always_comb begin
    logic [2:0]         bits_i;
    logic [2:0]         bits_q;
    logic signed [17:0] part_i;
    logic signed [17:0] part_q;
    logic [8:0]         coded_i;
    logic [8:0]         coded_q;
    coded_i = {finger_wi[0], 1'b0};
    coded_q = {finger_wq[0], 1'b0};
    bits_i = coded_i[2*proj_step +: 3];
    bits_q = coded_q[2*proj_step +: 3];
    part_i = ((bits_i == 3'b011) | (bits_i == 3'b100)) ? 18'($signed(ref_tap[15:0])) <<< 1
             : ((bits_i[1] ^ bits_i[0]) ? 18'($signed(ref_tap[15:0])) : '0);
    part_q = ((bits_q == 3'b011) | (bits_q == 3'b100)) ? 18'($signed(ref_tap[31:16])) <<< 1
             : ((bits_q[1] ^ bits_q[0]) ? 18'($signed(ref_tap[31:16])) : '0);
    part_i = bits_i[2] ? ~part_i : part_i;
    part_q = bits_q[2] ? ~part_q : part_q;
    proj_sum = (proj_step == 2'd0 ? '0 : proj_high) + 20'(part_i) + 20'(part_q) + 20'(bits_i[2]) + 20'(bits_q[2]);
  end

  clock_gate u_gate_proj (
    .clk         (clk),
    .enable      (proj_run),
    .test_enable (scan_en),
    .gclk        (proj_gclk)
  );

  always_ff @(posedge proj_gclk or negedge rst_n) begin
    if (!rst_n) begin
      proj_high <= '0;
      proj_low  <= '0;
    end else begin
      proj_high <= proj_sum >>> 2;
      proj_low  <= {proj_sum[1:0], proj_low[5:2]};
    end
  end

  assign proj_done = proj_run & (proj_step == 2'd3);

  // P(n) held while the sums take it
  logic signed [23:0] proj;
  logic [2:0]         proj_tap;
  logic               proj_hold_gclk;

  clock_gate u_gate_proj_hold (
    .clk         (clk),
    .enable      (proj_done),
    .test_enable (scan_en),
    .gclk        (proj_hold_gclk)
  );

  always_ff @(posedge proj_hold_gclk or negedge rst_n) begin
    if (!rst_n) begin
      proj     <= '0;
      proj_tap <= '0;
    end else begin
      proj     <= {proj_sum[17:0], proj_low};
      proj_tap <= proj_index;
    end
  end

  // the four sums P(0), P(-1) - P(1), 2 P(0) + P(-1) + P(1) and 2 (P(-1) - P(1)) + P(-2) - P(2) go round a
  // ring of registers through one adder, each taking its share of P(n) as it passes
  logic [3:0][26:0]   ring;
  logic               ring_run;
  logic               ring_out;
  logic [1:0]         ring_step;
  logic               ring_first;
  logic signed [26:0] ring_term;
  logic [26:0]        ring_sum;
  logic               ring_gclk;
  logic [1:0]         ring_coef;
  logic               ring_negate;

  // coefficient of P(n) in sum ring_step: {magnitude two, magnitude one}, with its sign
  always_comb begin
    ring_coef = 2'b00;
    ring_negate = 1'b0;
    case ({proj_tap, ring_step})
      {3'd0, 2'd3}: ring_coef = 2'b01;
      {3'd1, 2'd1}: ring_coef = 2'b01;
      {3'd1, 2'd2}: ring_coef = 2'b01;
      {3'd1, 2'd3}: ring_coef = 2'b10;
      {3'd2, 2'd0}: ring_coef = 2'b01;
      {3'd2, 2'd2}: ring_coef = 2'b10;
      {3'd3, 2'd1}: begin
        ring_coef = 2'b01;
        ring_negate = 1'b1;
      end
      {3'd3, 2'd2}: ring_coef = 2'b01;
      {3'd3, 2'd3}: begin
        ring_coef = 2'b10;
        ring_negate = 1'b1;
      end
      {3'd4, 2'd3}: begin
        ring_coef = 2'b01;
        ring_negate = 1'b1;
      end
      default: ring_coef = 2'b00;
    endcase
  end

  assign ring_term = ring_coef[1] ? (27'(proj) <<< 1) : (ring_coef[0] ? 27'(proj) : '0);
  assign ring_sum = (ring_first ? '0 : ring[0]) + (ring_negate ? ~ring_term : ring_term) + 27'(ring_negate);

  clock_gate u_gate_ring (
    .clk         (clk),
    .enable      (ring_run | ring_out),
    .test_enable (scan_en),
    .gclk        (ring_gclk)
  );

  always_ff @(posedge ring_gclk or negedge rst_n) begin
    if (!rst_n)
      ring <= '0;
    else
      ring <= {ring_out ? ring[0] : ring_sum, ring[3:1]};
  end

  // R, the shift that brings P(0) to 127 or less, taken while P(0) is held
  logic [4:0] ref_shift;
  logic [4:0] shift_of_center;

  always_comb begin
    shift_of_center = '0;
    for (int b = 7; b < 23; b++) begin
      if (proj[b] && !proj[23])
        shift_of_center = 5'(b - 6);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      ref_shift <= '0;
    else if (ring_run && ring_step == 2'd0 && proj_tap == 3'd2)
      ref_shift <= shift_of_center;
  end

  // references: sat_10 of each sum shifted by R, or R + 1 for the payload pair, as it passes
  logic [4:0]  out_shift;
  logic [9:0]  out_bits;
  logic        out_over;

  assign out_shift = ref_shift + 5'(ring_step[1]);
  assign {out_over, out_bits} = shift_saturate(ring[0], out_shift);

  logic [9:0] out_saturated;
  logic [3:0] out_gclk;

  assign out_saturated = out_over ? (ring[0][26] ? 10'h201 : 10'h1FF) : out_bits;

  for (genvar j = 0; j < 4; j++) begin : g_out_gate
    clock_gate u_gate_out (
      .clk         (clk),
      .enable      (ring_out & (ring_step == 2'(j))),
      .test_enable (scan_en),
      .gclk        (out_gclk[j])
    );
  end

  // a negative P(0) holds every reference at zero, so none counts as valid; P(0) is the sum that leaves the
  // ring first and goes back in at its far end, so at step j it sits in ring[(4 - j) % 4]
  logic p0_negative_on;
  logic p0_negative_diff;
  logic p0_negative_on_pay;
  logic p0_negative_diff_pay;

  assign p0_negative_on = ring[0][26];
  assign p0_negative_diff = ring[3][26];
  assign p0_negative_on_pay = ring[2][26];
  assign p0_negative_diff_pay = ring[1][26];

  always_ff @(posedge out_gclk[0] or negedge rst_n) begin
    if (!rst_n)
      c_on <= '0;
    else
      c_on <= p0_negative_on ? '0 : out_bits[6:0];
  end

  always_ff @(posedge out_gclk[1] or negedge rst_n) begin
    if (!rst_n)
      c_diff <= '0;
    else
      c_diff <= p0_negative_diff ? '0 : out_saturated;
  end

  always_ff @(posedge out_gclk[2] or negedge rst_n) begin
    if (!rst_n)
      c_on_pay <= '0;
    else
      c_on_pay <= p0_negative_on_pay ? '0 : out_saturated;
  end

  always_ff @(posedge out_gclk[3] or negedge rst_n) begin
    if (!rst_n)
      c_diff_pay <= '0;
    else
      c_diff_pay <= p0_negative_diff_pay ? '0 : out_saturated;
  end

  // reference schedule: read, project, sum, then the references
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      proj_run   <= 1'b0;
      proj_step  <= '0;
      proj_index <= '0;
      ring_run   <= 1'b0;
      ring_out   <= 1'b0;
      ring_step  <= '0;
      ring_first <= 1'b0;
    end else if (abort | start) begin
      proj_run   <= 1'b0;
      proj_step  <= '0;
      proj_index <= '0;
      ring_run   <= 1'b0;
      ring_out   <= 1'b0;
      ring_step  <= '0;
      ring_first <= 1'b1;
    end else begin
      if (ref_take) begin
        proj_run   <= 1'b1;
        proj_index <= read_delay[2][2:0];
      end else if (proj_done) begin
        proj_run <= 1'b0;
      end
      if (proj_run)
        proj_step <= proj_step + 2'd1;
      if (ring_run | ring_out)
        ring_step <= ring_step + 2'd1;
      if (proj_done)
        ring_run <= 1'b1;
      else if (ring_step == 2'd3)
        ring_run <= 1'b0;
      if (ring_run && ring_step == 2'd3)
        ring_first <= 1'b0;
      if (ring_run && ring_step == 2'd3 && proj_tap == 3'd4)
        ring_out <= 1'b1;
      else if (ring_step == 2'd3)
        ring_out <= 1'b0;
    end
  end

  // selection sequence
  logic refs_done;

  assign refs_done = ring_out & (ring_step == 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase         <= PHASE_IDLE;
      read_count    <= '0;
      ref_count     <= '0;
      ref_pace      <= '0;
      fingers_valid <= 1'b0;
    end else if (abort) begin
      phase         <= PHASE_IDLE;
      fingers_valid <= 1'b0;
    end else if (start) begin
      phase         <= PHASE_READ;
      read_count    <= '0;
      ref_count     <= '0;
      ref_pace      <= '0;
      fingers_valid <= 1'b0;
    end else begin
      if (read_issue && phase != PHASE_REFS)
        read_count <= read_count + 6'd1;
      if (read_issue && phase == PHASE_REFS)
        ref_count <= ref_count + 3'd1;
      if (read_issue && phase == PHASE_REFS)
        ref_pace <= 2'd3;
      else if (ref_pace != 2'd0)
        ref_pace <= ref_pace - 2'd1;
      if (phase == PHASE_READ && tap_last)
        phase <= PHASE_SHIFT;
      if (phase == PHASE_SHIFT) begin
        phase      <= PHASE_WEIGHT;
        read_count <= '0;
      end
      if (phase == PHASE_WEIGHT && read_count == 6'd12)
        phase <= PHASE_REFS;
      if (phase == PHASE_REFS && refs_done) begin
        phase         <= PHASE_IDLE;
        fingers_valid <= 1'b1;
      end
    end
  end

  // a selection, finished or aborted, opens a new peak search
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      peak_valid <= 1'b0;
    else if ((phase == PHASE_REFS && refs_done) || (abort && phase != PHASE_IDLE))
      peak_valid <= 1'b0;
    else if (peak_update)
      peak_valid <= 1'b1;
  end

endmodule
