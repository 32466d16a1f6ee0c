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

  // Rows cross to core_clk through a FIFO of 64 rows. A macro falls behind
  // only while straddling reads hold its read-write port, and the fetch reads
  // only rows that every macro holds. Both windows of a payload symbol
  // straddle the same macro, so a symbol then costs that macro 12 reads and 8
  // writes, 20 cycles against 15.4 at the bench's clocks (2.4 rows). The hop
  // sequence keeps one macro for at most 12 symbols: 29 rows on top of about
  // 12 that the crossing and a window hold, inside the lap limit of 60.
  localparam int DEPTH = 64;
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

  // Macro m holds banks 2m (low half) and 2m+1 (high half) of each row. Its
  // read port reads bank 2m+1's row. When a window straddles the macro, bank
  // 2m needs the next row, which the read-write port reads, and the FIFO's
  // writes to that macro wait.
  logic [3:0][12:0] row_written;

  for (genvar m = 0; m < 4; m++) begin : g_macro
    logic        straddle;
    logic        straddle_read;
    logic [12:0] backlog;
    logic        lapped;
    logic        row_write;
    logic        row_load;
    logic        row_clk;
    logic [31:0] dout_write_port;
    logic [31:0] dout_read_port;
    logic [31:0] capture;
    logic        capture_clk;

    assign straddle  = rd_en && (rd_addr[2*m] != rd_addr[2*m+1]);
    assign backlog   = rows_ready - row_written[m];
    assign lapped    = !smp_in_reset && (backlog > LAP_LIMIT);
    assign row_write = !smp_in_reset && !lapped && !straddle && (backlog != 13'd0);
    assign row_load  = smp_in_reset || lapped || row_write;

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
      .csb0   (!(straddle || row_write)),
      .web0   (!row_write),
      .wmask0 (4'hF),
      .addr0  (straddle ? rd_addr[2*m] : row_written[m][7:0]),
      .din0   (lane_word[m]),
      .dout0  (dout_write_port),
      .clk1   (core_clk),
      .csb1   (!rd_en),
      .addr1  (rd_addr[2*m+1]),
      .dout1  (dout_read_port)
    );

    always_ff @(posedge core_clk or negedge core_rst_n) begin
      if (!core_rst_n)
        straddle_read <= 1'b0;
      else
        straddle_read <= straddle;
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
        capture <= '0;
      end else begin
        capture[31:16] <= dout_read_port[31:16];
        capture[15:0]  <= straddle_read ? dout_write_port[15:0] : dout_read_port[15:0];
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

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n)
      wr_beats <= '0;
    else
      wr_beats <= {earlier(rows_low, rows_high), 1'b0};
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
