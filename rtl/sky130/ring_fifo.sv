module ring_fifo #(
  parameter int DEPTH = 16,
  parameter int SLOT_BITS = $clog2(DEPTH)
) (
  input  logic                      smp_clk,
  input  logic                      smp_rst_n,
  input  logic                      scan_en,
  input  logic                      beat_write,
  input  logic [13:0]               beat_count,
  input  logic [63:0]               beat_data,

  input  logic                      core_clk,
  input  logic                      core_rst_n,
  output logic [12:0]               rows_ready,
  input  logic [3:0][SLOT_BITS-1:0] lane_slot,
  output logic [3:0][31:0]          lane_word
);

  // slots of one row each, the even beat in half 0 and the odd beat in half 1
  logic [DEPTH-1:0][1:0][63:0] slot;

  for (genvar s = 0; s < DEPTH; s++) begin : g_slot
    for (genvar h = 0; h < 2; h++) begin : g_half
      logic half_write;
      logic half_clk;

      assign half_write = beat_write && (beat_count[SLOT_BITS:1] == SLOT_BITS'(s)) && (beat_count[0] == 1'(h));

      clock_gate u_half_gate (
        .clk         (smp_clk),
        .enable      (half_write),
        .test_enable (scan_en),
        .gclk        (half_clk)
      );

      // data only, read after its row count has crossed
      always_ff @(posedge half_clk) begin
        slot[s][h] <= beat_data;
      end
    end
  end

  // complete rows, Gray coded
  logic [13:0] beat_next;
  logic [12:0] row_next;
  logic [12:0] row_gray;
  logic        row_clk;

  assign beat_next = beat_count + 14'd1;
  assign row_next  = beat_next[13:1];

  clock_gate u_row_gate (
    .clk         (smp_clk),
    .enable      (beat_write),
    .test_enable (scan_en),
    .gclk        (row_clk)
  );

  always_ff @(posedge row_clk or negedge smp_rst_n) begin
    if (!smp_rst_n)
      row_gray <= '0;
    else
      row_gray <= row_next ^ (row_next >> 1);
  end

  // row count into core_clk
  logic [12:0] row_gray_core;

  sync_cell #(
    .WIDTH (13)
  ) u_row_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (row_gray),
    .q     (row_gray_core)
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n)
      rows_ready <= '0;
    else
      rows_ready <= gray_to_bin13(row_gray_core);
  end

  // macro m takes samples 2m and 2m+1 of a row
  for (genvar m = 0; m < 4; m++) begin : g_lane
    assign lane_word[m] = slot[lane_slot[m]][m / 2][32 * (m % 2) +: 32];
  end

  function automatic logic [12:0] gray_to_bin13(input logic [12:0] gray);
    logic [12:0] bin;
    bin[12] = gray[12];
    for (int i = 11; i >= 0; i--)
      bin[i] = bin[i+1] ^ gray[i];
    return bin;
  endfunction

endmodule
