module ring_mem (
  input  logic             smp_clk,
  input  logic             smp_rst_n,
  input  logic [63:0]      smp_data,
  input  logic             smp_valid,
  output logic             smp_overflow,

  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             scan_en,
  input  logic             rd_en,
  input  logic [7:0][7:0]  rd_addr,
  output logic [7:0][15:0] rd_data,
  output logic [13:0]      wr_beats,
  input  logic [12:0]      rel_rows,
  input  logic             ring_ready,
  output logic             smp_in_reset
);

  // input registers
  logic [63:0] beat_data;
  logic        beat_valid;

  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      beat_data  <= '0;
      beat_valid <= 1'b0;
    end else begin
      beat_data  <= smp_data;
      beat_valid <= smp_valid;
    end
  end

  // port opens at the fourth edge after the reset release
  logic port_open;
  logic port_accept;
  logic beat_write;

  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      port_open   <= 1'b0;
      port_accept <= 1'b0;
    end else begin
      port_open   <= 1'b1;
      port_accept <= port_open;
    end
  end

  assign beat_write = beat_valid & port_accept;

  // beat count
  logic [13:0] beat_count;
  logic        count_clk;

  clock_gate u_count_gate (
    .clk         (smp_clk),
    .enable      (beat_write),
    .test_enable (scan_en),
    .gclk        (count_clk)
  );

  always_ff @(posedge count_clk or negedge smp_rst_n) begin
    if (!smp_rst_n)
      beat_count <= '0;
    else
      beat_count <= beat_count + 14'd1;
  end

  // release count and ring-ready into smp_clk
  logic [12:0] rel_gray;
  logic [12:0] rel_gray_smp;
  logic [12:0] rel_rows_smp;
  logic        ready_smp;
  logic        armed;

  sync_cell #(
    .WIDTH (13)
  ) u_rel_sync (
    .clk   (smp_clk),
    .rst_n (smp_rst_n),
    .d     (rel_gray),
    .q     (rel_gray_smp)
  );

  sync_cell #(
    .WIDTH (1)
  ) u_ready_sync (
    .clk   (smp_clk),
    .rst_n (smp_rst_n),
    .d     (ring_ready),
    .q     (ready_smp)
  );

  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n)
      rel_rows_smp <= '0;
    else
      rel_rows_smp <= gray_to_bin13(rel_gray_smp);
  end

  // The synchronizers leave reset holding zero, not the core's flag, so the
  // overflow compare waits until ring-ready has been seen low after the port
  // opened. A short smp reset would otherwise meet the core's old count.
  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n)
      armed <= 1'b0;
    else if (port_accept && !ready_smp)
      armed <= 1'b1;
  end

  // The overflow flag is judged here at each accepted beat, as the interface
  // requires. The beat reaches its macro later, when the release count can
  // only have grown, so the flag never misses an overwrite.
  logic [12:0] row_lead;
  logic        row_overrun;

  assign row_lead    = beat_count[13:1] - rel_rows_smp;
  assign row_overrun = !row_lead[12] && (row_lead[11:8] != 4'd0);

  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n)
      smp_overflow <= 1'b0;
    else if (beat_write)
      smp_overflow <= armed && ready_smp && row_overrun;
  end

  // smp reset state into core_clk
  logic open_core;

  sync_cell #(
    .WIDTH (1)
  ) u_open_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (port_open),
    .q     (open_core)
  );

  assign smp_in_reset = !open_core;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n)
      rel_gray <= '0;
    else
      rel_gray <= rel_rows ^ (rel_rows >> 1);
  end

  // Rows cross to core_clk through a FIFO of 16 rows. A macro's read-write
  // port writes one row in each cycle that no window read takes from it, and
  // a window takes it at most once. At 85 MHz no macro falls more than two
  // rows behind the count that it sees, and below about 75 MHz it can lap.
  localparam int DEPTH = 16;
  localparam int SLOT_BITS = $clog2(DEPTH);
  localparam logic [12:0] LAP_LIMIT = 13'(DEPTH - 4);

  logic [12:0]               rows_ready;
  logic [3:0][SLOT_BITS-1:0] lane_slot;
  logic [3:0][31:0]          lane_word;

  ring_fifo #(
    .DEPTH (DEPTH)
  ) u_fifo (
    .smp_clk    (smp_clk),
    .smp_rst_n  (smp_rst_n),
    .scan_en    (scan_en),
    .beat_write (beat_write),
    .beat_count (beat_count),
    .beat_data  (beat_data),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .rows_ready (rows_ready),
    .lane_slot  (lane_slot),
    .lane_word  (lane_word)
  );

  // read capture enable
  logic rd_capture;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n)
      rd_capture <= 1'b0;
    else
      rd_capture <= rd_en;
  end

  // Macro m holds banks 2m (low half) and 2m+1 (high half) of each row, and
  // its read port reads bank 2m's row. In a window that straddles the macro,
  // bank 2m+1 needs the row before, which the previous read of the window
  // took on the read port and which is kept. Only the first read of a window
  // falls back to the read-write port, and that cycle's row write waits.
  logic [3:0][12:0] row_written;
  logic [3:0]       lap;
  logic [12:0]      rows_all;

  for (genvar m = 0; m < 4; m++) begin : g_macro
    logic        straddle;
    logic        held_hit;
    logic        port_read;
    logic        straddle_read;
    logic        held_read;
    logic [12:0] backlog;
    logic        lapped;
    logic        row_write;
    logic        row_load;
    logic        row_clk;
    logic [7:0]  held_row;
    logic        held_valid;
    logic        held_drop;
    logic        held_clk;
    logic [15:0] held_high;
    logic [31:0] dout_write_port;
    logic [31:0] dout_read_port;
    logic [31:0] capture;
    logic        capture_clk;

    assign straddle  = rd_en && (rd_addr[2*m] != rd_addr[2*m+1]);
    assign held_hit  = held_valid && (held_row == rd_addr[2*m+1]);
    assign port_read = straddle && !held_hit;
    assign backlog   = rows_ready - row_written[m];
    assign lapped    = !smp_in_reset && (backlog > LAP_LIMIT);
    assign row_write = !smp_in_reset && !lapped && !port_read && (backlog != 13'd0);
    assign row_load  = smp_in_reset || lapped || row_write;
    assign lap[m]    = lapped;

    // A backlog past the limit means that the FIFO has lapped this macro, as
    // at a core reset. The pointer then jumps to the oldest slot that is
    // still intact, so the rows keep their place in the ring.
    clock_gate u_row_gate (
      .clk         (core_clk),
      .enable      (row_load),
      .test_enable (scan_en),
      .gclk        (row_clk)
    );

    always_ff @(posedge row_clk or negedge core_rst_n) begin
      if (!core_rst_n)
        row_written[m] <= '0;
      else if (smp_in_reset)
        row_written[m] <= '0;
      else if (lapped)
        row_written[m] <= rows_ready - LAP_LIMIT;
      else
        row_written[m] <= row_written[m] + 13'd1;
    end

    assign lane_slot[m] = row_written[m][SLOT_BITS-1:0];

    sky130_sram_1kbyte_1rw1r_32x256_8 u_sram (
      .clk0   (core_clk),
      .csb0   (!(port_read || row_write)),
      .web0   (!row_write),
      .wmask0 (4'hF),
      .addr0  (port_read ? rd_addr[2*m+1] : row_written[m][7:0]),
      .din0   (lane_word[m]),
      .dout0  (dout_write_port),
      .clk1   (core_clk),
      .csb1   (!rd_en),
      .addr1  (rd_addr[2*m]),
      .dout1  (dout_read_port)
    );

    // row last read on the read port; a later write to that row drops it
    assign held_drop = row_write && (row_written[m][7:0] == (rd_en ? rd_addr[2*m] : held_row));

    clock_gate u_held_gate (
      .clk         (core_clk),
      .enable      (rd_en),
      .test_enable (scan_en),
      .gclk        (held_clk)
    );

    always_ff @(posedge held_clk or negedge core_rst_n) begin
      if (!core_rst_n)
        held_row <= '0;
      else
        held_row <= rd_addr[2*m];
    end

    always_ff @(posedge core_clk or negedge core_rst_n) begin
      if (!core_rst_n)
        held_valid <= 1'b0;
      else if (smp_in_reset || held_drop)
        held_valid <= 1'b0;
      else if (rd_en)
        held_valid <= 1'b1;
    end

    always_ff @(posedge core_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        straddle_read <= 1'b0;
        held_read     <= 1'b0;
      end else begin
        straddle_read <= port_read;
        held_read     <= straddle && held_hit;
      end
    end

    // bare capture at the read pins, after the macro's falling-edge read
    clock_gate u_capture_gate (
      .clk         (core_clk),
      .enable      (rd_capture),
      .test_enable (scan_en),
      .gclk        (capture_clk)
    );

    always_ff @(posedge capture_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        capture   <= '0;
        held_high <= '0;
      end else begin
        capture[15:0]  <= dout_read_port[15:0];
        capture[31:16] <= held_read     ? held_high :
                          straddle_read ? dout_write_port[31:16] :
                                          dout_read_port[31:16];
        held_high      <= dout_read_port[31:16];
      end
    end

    assign rd_data[2*m]   = capture[15:0];
    assign rd_data[2*m+1] = capture[31:16];
  end

  // rows held by all four macros
  logic [12:0] rows_low;
  logic [12:0] rows_high;

  assign rows_low  = earlier(row_written[0], row_written[1]);
  assign rows_high = earlier(row_written[2], row_written[3]);
  assign rows_all  = earlier(rows_low, rows_high);

  // rows lost to a lap
  // Below about 75 MHz the FIFO can lap a macro while the core's ring is
  // live, and the rows that the pointer skips keep stale data. The range is
  // kept until the release count passes it, and a read inside it shows the
  // core a write count 256 rows ahead for one cycle, so that the fetch ends
  // the frame as a ring overflow rather than combine stale samples.
  logic        lap_live;
  logic        lost;
  logic        lost_wide;
  logic [12:0] lost_first;
  logic [12:0] lost_end;
  logic [12:0] lap_end;
  logic [12:0] lap_span;
  logic [12:0] lost_span;
  logic [12:0] past_end;
  logic        lost_clk;
  logic [7:0]  lost_bank;
  logic        lost_read;

  assign lap_live  = ring_ready && !smp_in_reset && (lap != 4'd0);
  assign lap_end   = rows_ready - LAP_LIMIT;
  assign lap_span  = lap_end - (lost ? lost_first : rows_all);
  assign lost_span = lost_end - lost_first;
  assign past_end  = rel_rows - lost_end;

  clock_gate u_lost_gate (
    .clk         (core_clk),
    .enable      (lap_live),
    .test_enable (scan_en),
    .gclk        (lost_clk)
  );

  always_ff @(posedge lost_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      lost_first <= '0;
      lost_end   <= '0;
    end else begin
      if (!lost)
        lost_first <= rows_all;
      lost_end <= lap_end;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      lost      <= 1'b0;
      lost_wide <= 1'b0;
    end else if (smp_in_reset) begin
      lost      <= 1'b0;
      lost_wide <= 1'b0;
    end else if (lap_live) begin
      lost      <= 1'b1;
      lost_wide <= (lost && lost_wide) || (lap_span > 13'd255);
    end else if (lost && !past_end[12]) begin
      lost      <= 1'b0;
      lost_wide <= 1'b0;
    end
  end

  for (genvar b = 0; b < 8; b++) begin : g_lost
    logic [7:0] into;

    assign into         = rd_addr[b] - lost_first[7:0];
    assign lost_bank[b] = lost_wide || (into < lost_span[7:0]);
  end

  assign lost_read = rd_en && lost && (lost_bank != 8'd0);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n)
      wr_beats <= '0;
    else
      wr_beats <= {rows_all + (lost_read ? 13'd256 : 13'd0), 1'b0};
  end

  function automatic logic [12:0] earlier(input logic [12:0] a, input logic [12:0] b);
    logic [12:0] difference;
    difference = a - b;
    return difference[12] ? a : b;
  endfunction

  function automatic logic [12:0] gray_to_bin13(input logic [12:0] gray);
    logic [12:0] bin;
    bin[12] = gray[12];
    for (int i = 11; i >= 0; i--)
      bin[i] = bin[i+1] ^ gray[i];
    return bin;
  endfunction

endmodule
