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

  // beat count, binary and Gray
  logic [13:0] beat_count;
  logic [13:0] beat_gray;
  logic [13:0] beat_next;
  logic        count_clk;

  assign beat_next = beat_count + 14'd1;

  clock_gate u_count_gate (
    .clk         (smp_clk),
    .enable      (beat_write),
    .test_enable (scan_en),
    .gclk        (count_clk)
  );

  always_ff @(posedge count_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      beat_count <= '0;
      beat_gray  <= '0;
    end else begin
      beat_count <= beat_next;
      beat_gray  <= beat_next ^ (beat_next >> 1);
    end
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

  // the synchronizers leave reset at zero rather than at the core's flag, so
  // the overflow compare waits until ring-ready has been seen low after the
  // port opened; a short smp reset would otherwise meet the core's old count
  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n)
      armed <= 1'b0;
    else if (port_accept && !ready_smp)
      armed <= 1'b1;
  end

  // overflow flag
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

  // write count and smp reset state into core_clk
  logic [13:0] beat_gray_core;
  logic        open_core;

  sync_cell #(
    .WIDTH (14)
  ) u_beat_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (beat_gray),
    .q     (beat_gray_core)
  );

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
    if (!core_rst_n) begin
      wr_beats <= '0;
      rel_gray <= '0;
    end else begin
      wr_beats <= gray_to_bin14(beat_gray_core);
      rel_gray <= rel_rows ^ (rel_rows >> 1);
    end
  end

  // read capture enable
  logic rd_capture;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n)
      rd_capture <= 1'b0;
    else
      rd_capture <= rd_en;
  end

  // banks
  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic        bank_write;
    logic [15:0] bank_dout;
    logic [15:0] bank_capture;
    logic        capture_clk;

    assign bank_write = beat_write && (beat_count[0] == 1'(b / 4));

    RM_IHPSG13_2P_256x16_c2_bm_bist u_sram (
      .A_CLK       (smp_clk),
      .A_MEN       (bank_write),
      .A_WEN       (bank_write),
      .A_REN       (1'b0),
      .A_ADDR      (beat_count[8:1]),
      .A_DIN       (beat_data[16*(b%4) +: 16]),
      .A_DLY       (1'b1),
      .A_DOUT      (),
      .A_BM        ({16{1'b1}}),
      .A_BIST_CLK  (1'b0),
      .A_BIST_EN   (1'b0),
      .A_BIST_MEN  (1'b0),
      .A_BIST_WEN  (1'b0),
      .A_BIST_REN  (1'b0),
      .A_BIST_ADDR (8'd0),
      .A_BIST_DIN  (16'd0),
      .A_BIST_BM   (16'd0),
      .B_CLK       (core_clk),
      .B_MEN       (rd_en),
      .B_WEN       (1'b0),
      .B_REN       (rd_en),
      .B_ADDR      (rd_addr[b]),
      .B_DIN       (16'd0),
      .B_DLY       (1'b1),
      .B_DOUT      (bank_dout),
      .B_BM        ({16{1'b1}}),
      .B_BIST_CLK  (1'b0),
      .B_BIST_EN   (1'b0),
      .B_BIST_MEN  (1'b0),
      .B_BIST_WEN  (1'b0),
      .B_BIST_REN  (1'b0),
      .B_BIST_ADDR (8'd0),
      .B_BIST_DIN  (16'd0),
      .B_BIST_BM   (16'd0)
    );

    // bare capture at the read pins
    clock_gate u_capture_gate (
      .clk         (core_clk),
      .enable      (rd_capture),
      .test_enable (scan_en),
      .gclk        (capture_clk)
    );

    always_ff @(posedge capture_clk or negedge core_rst_n) begin
      if (!core_rst_n)
        bank_capture <= '0;
      else
        bank_capture <= bank_dout;
    end

    assign rd_data[b] = bank_capture;
  end

  function automatic logic [12:0] gray_to_bin13(input logic [12:0] gray);
    logic [12:0] bin;
    bin[12] = gray[12];
    for (int i = 11; i >= 0; i--)
      bin[i] = bin[i+1] ^ gray[i];
    return bin;
  endfunction

  function automatic logic [13:0] gray_to_bin14(input logic [13:0] gray);
    logic [13:0] bin;
    bin[13] = gray[13];
    for (int i = 12; i >= 0; i--)
      bin[i] = bin[i+1] ^ gray[i];
    return bin;
  endfunction

endmodule
