// Byte latency of every RS block, taken beside hrp_demod_tb through hierarchical references, because the bound
// starts at a payload decision, which no port shows. A late block fails the bench through its fail(). The count
// of blocks checked is complete only after the bench's verdict, so scripts/trace_check.py reads it from the
// TRACE LATENCY line and fails the run on it.
module byte_latency #(
  parameter int BYTE_LATENCY_CYCLES = 297,
  parameter int BIT_DELAY_SYMBOLS = 15,
  parameter int MAX_PAYLOAD_SYMBOLS = 2048,
  parameter int MAX_BLOCKS = 4
);

  timeunit 1ns;
  timeprecision 1ps;

  logic core_clk;
  logic core_rst_n;

  assign core_clk   = hrp_demod_tb.dut.core_clk;
  assign core_rst_n = hrp_demod_tb.dut.core_rst_n_sync;

  longint unsigned cycle = 0;
  longint unsigned decision_cycle [MAX_PAYLOAD_SYMBOLS];
  bit              frame_open = 1'b0;
  int              frame = 0;
  int              decided = 0;
  int              blocks = 0;
  int              block = 0;
  int              byte_count = 0;
  int              block_symbol [MAX_BLOCKS];
  int              block_bytes [MAX_BLOCKS];
  int              checked = 0;
  int              failed = 0;
  int              worst_latency = 0;
  int              worst_frame = -1;
  int              worst_block = -1;

  function automatic void miss(input string message);
    failed++;
    hrp_demod_tb.fail($sformatf("byte latency: %s", message));
  endfunction

  // each block's completing symbol and the byte count through its message symbols
  function automatic void layout(input int length);
    int symbols;
    int last_symbol;
    int coded;
    int message;
    int size;
    symbols = (8 * length + 5) / 6;
    blocks = (symbols + 54) / 55;
    last_symbol = int'(hrp_demod_tb.payload_symbols(length)) - 1;
    coded = 0;
    message = 0;
    for (int b = 0; b < blocks; b++) begin
      size = b + 1 < blocks ? 55 : symbols - 55 * b;
      coded += 6 * (size + 8);
      message += 6 * size;
      block_symbol[b] = coded - 1 + BIT_DELAY_SYMBOLS < last_symbol ? coded - 1 + BIT_DELAY_SYMBOLS : last_symbol;
      block_bytes[b] = message / 8 < length ? message / 8 : length;
    end
  endfunction

  function automatic void take_byte();
    int symbol;
    int latency;
    if (blocks == 0) begin
      miss($sformatf("frame %0d: a byte entered the FIFO before the PHR length", frame));
      frame_open = 1'b0;
      return;
    end
    byte_count++;
    if (block >= blocks || byte_count != block_bytes[block])
      return;
    symbol = block_symbol[block];
    if (symbol >= decided) begin
      miss($sformatf("frame %0d block %0d: last byte before payload symbol %0d was decided", frame, block, symbol));
    end else begin
      latency = int'(cycle - decision_cycle[symbol]) + 1;
      checked++;
      if (latency > worst_latency) begin
        worst_latency = latency;
        worst_frame = frame;
        worst_block = block;
      end
      if (latency > BYTE_LATENCY_CYCLES)
        miss($sformatf("frame %0d block %0d: %0d cycles from symbol %0d to its last byte, bound %0d", frame, block,
                       latency, symbol, BYTE_LATENCY_CYCLES));
    end
    block++;
    if (block == blocks)
      frame_open = 1'b0;
  endfunction

  // a block still short of bytes when its bound runs out
  function automatic void check_deadline();
    int symbol;
    if (block >= blocks)
      return;
    symbol = block_symbol[block];
    if (symbol < decided && cycle - decision_cycle[symbol] + 1 > BYTE_LATENCY_CYCLES) begin
      checked++;
      miss($sformatf("frame %0d block %0d: %0d bytes missing %0d cycles after payload symbol %0d", frame, block,
                     block_bytes[block] - byte_count, BYTE_LATENCY_CYCLES, symbol));
      frame_open = 1'b0;
    end
  endfunction

  // sampled at the falling edge, half a cycle after the design's registers moved
  always @(negedge core_clk) begin
    cycle++;
    if (!core_rst_n) begin
      frame_open = 1'b0;
    end else begin
      if (hrp_demod_tb.dut.frame_start) begin
        frame_open = 1'b1;
        frame = hrp_demod_tb.sfd_frame;
        decided = 0;
        blocks = 0;
        block = 0;
        byte_count = 0;
      end

      // an abort, or a byte that finds the FIFO full (status 5), ends the frame's blocks
      if (hrp_demod_tb.dut.frame_abort)
        frame_open = 1'b0;
      if (frame_open) begin
        if (hrp_demod_tb.dut.dec_valid && !hrp_demod_tb.dut.dec_phr) begin
          if (decided < MAX_PAYLOAD_SYMBOLS)
            decision_cycle[decided] = cycle;
          decided++;
        end
        if (hrp_demod_tb.dut.phr_done && hrp_demod_tb.dut.phr_ok && blocks == 0)
          layout(int'(hrp_demod_tb.dut.phr_length));
        if (hrp_demod_tb.dut.u_bytes.accept)
          take_byte();
        if (hrp_demod_tb.dut.byte_overflow)
          frame_open = 1'b0;
        else if (frame_open)
          check_deadline();
      end
    end
  end

  final
    $display("TRACE LATENCY %0d %0d %0d %0d %0d %0d", checked, failed, worst_latency, worst_frame, worst_block,
             BYTE_LATENCY_CYCLES);

endmodule
