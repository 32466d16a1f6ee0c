module phr_decode (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       frame_abort,
  input  logic       bit_valid,
  input  logic       bit_data,
  input  logic       bit_last,
  output logic       phr_done,
  output logic       phr_ok,
  output logic [6:0] phr_length
);

  // hamming positions of data bits d0 to d12
  localparam logic [12:0][4:0] DATA_POSITION = {
    5'd18, 5'd17, 5'd15, 5'd14, 5'd13, 5'd12, 5'd11, 5'd10, 5'd9, 5'd7, 5'd6, 5'd5, 5'd3
  };

  logic [4:0] bit_count;
  logic [4:0] weight;
  logic [4:0] syndrome;
  logic       parity;
  logic [8:0] fields;
  logic       complete;

  // syndrome contribution of each received bit
  always_comb begin
    if (bit_count < 5'd13) begin
      weight = DATA_POSITION[bit_count[3:0]];
    end else if (bit_count < 5'd18) begin
      weight = 5'(1) << (bit_count - 5'd13);
    end else begin
      weight = '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bit_count <= '0;
      syndrome <= '0;
      parity <= 1'b0;
      complete <= 1'b0;
    end else if (frame_abort) begin
      bit_count <= '0;
      syndrome <= '0;
      parity <= 1'b0;
      complete <= 1'b0;
    end else begin
      complete <= bit_valid && bit_count == 5'd18;
      if (bit_valid) begin
        if (bit_count == 5'd18) begin
          bit_count <= '0;
        end else begin
          bit_count <= bit_count + 5'd1;
        end
        if (bit_count == 5'd0) begin
          syndrome <= bit_data ? weight : 5'd0;
          parity <= bit_data;
        end else begin
          syndrome <= syndrome ^ (bit_data ? weight : 5'd0);
          parity <= parity ^ bit_data;
        end
      end
    end
  end

  // rate and length bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fields <= '0;
    end else begin
      for (int i = 0; i < 9; i++) begin
        if (bit_valid && bit_count == 5'(i)) begin
          fields[i] <= bit_data;
        end
      end
    end
  end

  // secded outcome
  logic [8:0] flip;
  logic [8:0] corrected;
  logic       data_error;
  logic       check_error;
  logic       correctable;

  always_comb begin
    for (int i = 0; i < 9; i++) begin
      flip[i] = syndrome == DATA_POSITION[i];
    end
  end

  assign data_error = (syndrome == DATA_POSITION[9]) || (syndrome == DATA_POSITION[10])
                      || (syndrome == DATA_POSITION[11]) || (syndrome == DATA_POSITION[12]) || (|flip);
  assign check_error = (syndrome & (syndrome - 5'd1)) == 5'd0;
  assign correctable = parity ? (check_error || data_error) : (syndrome == 5'd0);
  assign corrected = parity ? (fields ^ flip) : fields;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phr_done <= 1'b0;
      phr_ok <= 1'b0;
      phr_length <= '0;
    end else begin
      phr_done <= complete & ~frame_abort;
      if (complete) begin
        phr_ok <= correctable && corrected[1:0] == 2'b01 && corrected[8:2] != 7'd0;
        phr_length <= corrected[8:2];
      end
    end
  end

  assert property (@(posedge clk) !(bit_valid && (bit_last != (bit_count == 5'd18))))
    else $error("phr_decode: last bit out of place");

endmodule
