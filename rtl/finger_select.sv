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
  output logic [FINGERS-1:0][7:0] finger_wq
);

  typedef enum logic [1:0] {
    PHASE_IDLE   = 2'd0,
    PHASE_READ   = 2'd1,
    PHASE_SHIFT  = 2'd2,
    PHASE_WEIGHT = 2'd3
  } phase_e;

  function automatic logic [16:0] tap_magnitude(input logic [31:0] tap);
    logic [15:0] abs_i;
    logic [15:0] abs_q;
    abs_i = tap[15] ? 16'(-tap[15:0]) : tap[15:0];
    abs_q = tap[31] ? 16'(-tap[31:16]) : tap[31:16];
    return {1'b0, abs_i} + {1'b0, abs_q};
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

  // CIR macro access, a port write wins over a span read
  logic [5:0]  read_count;
  logic        read_issue;
  logic [8:0]  read_addr;
  logic        mem_en;
  logic        mem_we;
  logic [8:0]  mem_addr;
  logic [31:0] mem_wdata;
  logic [31:0] mem_rdata;

  assign read_issue = (phase == PHASE_READ) & ~read_count[5] & ~port_wr_en;
  assign read_addr = span_start + 9'(read_count[4:0]);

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
  logic [2:0][4:0] read_delay;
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
      tap_valid  <= read_valid[2];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_delay <= '0;
      tap_delay  <= '0;
    end else begin
      read_delay <= {read_delay[1:0], read_count[4:0]};
      tap_delay  <= read_delay[2];
    end
  end

  // magnitude in the cycle after the capture register
  clock_gate u_gate_tap (
    .clk         (clk),
    .enable      (read_valid[2]),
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

  // selection sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase         <= PHASE_IDLE;
      read_count    <= '0;
      fingers_valid <= 1'b0;
    end else if (abort) begin
      phase         <= PHASE_IDLE;
      fingers_valid <= 1'b0;
    end else if (start) begin
      phase         <= PHASE_READ;
      read_count    <= '0;
      fingers_valid <= 1'b0;
    end else begin
      if (read_issue)
        read_count <= read_count + 6'd1;
      if (phase == PHASE_READ && tap_last)
        phase <= PHASE_SHIFT;
      if (phase == PHASE_SHIFT)
        phase <= PHASE_WEIGHT;
      if (phase == PHASE_WEIGHT) begin
        phase         <= PHASE_IDLE;
        fingers_valid <= 1'b1;
      end
    end
  end

  // a selection, finished or aborted, opens a new peak search
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      peak_valid <= 1'b0;
    else if ((phase == PHASE_WEIGHT) || (abort && phase != PHASE_IDLE))
      peak_valid <= 1'b0;
    else if (peak_update)
      peak_valid <= 1'b1;
  end

endmodule
