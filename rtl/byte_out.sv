module byte_out (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       byte_valid,
  input  logic [7:0] byte_data,
  input  logic       byte_last,
  input  logic       byte_err,
  output logic       byte_ready,
  input  logic       frame_start,
  input  logic       frame_abort,
  output logic       byte_overflow,
  output logic [7:0] mac_data,
  output logic       mac_valid,
  output logic       mac_last,
  output logic       mac_err,
  input  logic       mac_ready
);

  localparam int DEPTH = 64;

  logic [5:0] write_pointer;
  logic [5:0] read_pointer;
  logic [6:0] count;
  logic       pop;
  logic       accept;
  logic       close;
  logic       close_push;
  logic       close_mark;
  logic       push;
  logic [7:0] push_data;
  logic       push_last;
  logic       push_err;
  logic       frame_open;
  logic       dropping;

  // the byte on the port counts towards the 64
  assign byte_ready = count + 7'(mac_valid) != 7'(DEPTH);
  assign byte_overflow = byte_valid & ~byte_ready;
  assign pop = count != 7'd0 && (!mac_valid || mac_ready);
  assign accept = byte_valid && byte_ready && !dropping && !frame_abort;

  // closing an aborted frame
  assign close = frame_abort & frame_open;
  assign close_mark = close && (count - 7'(pop)) != 7'd0;
  assign close_push = close && (count - 7'(pop)) == 7'd0;

  assign push = accept | close_push;
  assign push_data = close_push ? 8'd0 : byte_data;
  assign push_last = close_push | byte_last;
  assign push_err = close_push | byte_err;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_open <= 1'b0;
      dropping <= 1'b0;
    end else if (frame_start || frame_abort) begin
      frame_open <= 1'b0;
      dropping <= 1'b0;
    end else begin
      if (accept) begin
        frame_open <= ~byte_last;
      end
      if (byte_overflow) begin
        dropping <= 1'b1;
      end
    end
  end

  // storage
  logic [DEPTH-1:0][7:0] entry_data;
  logic [DEPTH-1:0]      entry_last;
  logic [DEPTH-1:0]      entry_err;
  logic [5:0]            newest;

  assign newest = write_pointer - 6'd1;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [7:0] data;
    logic       write;
    logic       mark;
    logic       data_clk;

    assign write = push && write_pointer == 6'(i);
    assign mark = close_mark && newest == 6'(i);

    clock_gate u_data_gate (
      .clk         (clk),
      .enable      (write),
      .test_enable (scan_en),
      .gclk        (data_clk)
    );

    always_ff @(posedge data_clk or negedge rst_n) begin
      if (!rst_n) begin
        data <= '0;
      end else begin
        data <= push_data;
      end
    end

    assign entry_data[i] = data;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_last[i] <= 1'b0;
        entry_err[i] <= 1'b0;
      end else if (write) begin
        entry_last[i] <= push_last;
        entry_err[i] <= push_err;
      end else if (mark) begin
        entry_last[i] <= 1'b1;
        entry_err[i] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 6'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 6'd1;
      end
      count <= count + 7'(push) - 7'(pop);
    end
  end

  // port registers
  logic port_clk;

  clock_gate u_port_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gclk        (port_clk)
  );

  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      mac_data <= '0;
      mac_last <= 1'b0;
      mac_err <= 1'b0;
    end else begin
      mac_data <= entry_data[read_pointer];
      mac_last <= entry_last[read_pointer];
      mac_err <= entry_err[read_pointer];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mac_valid <= 1'b0;
    end else if (!mac_valid || mac_ready) begin
      mac_valid <= pop;
    end
  end

endmodule
