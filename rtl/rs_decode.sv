module rs_decode (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       frame_abort,
  input  logic       len_valid,
  input  logic [6:0] length,
  input  logic       bit_valid,
  input  logic       bit_data,
  output logic       byte_valid,
  output logic [7:0] byte_data,
  output logic       byte_last,
  output logic       byte_err,
  input  logic       byte_ready,
  output logic       block_done,
  output logic       block_fail,
  output logic [2:0] block_fixed
);

  localparam int BLOCK_MESSAGE = 55;
  localparam int PARITY = 8;
  localparam int CODE_LENGTH = 63;

  function automatic logic [5:0] alpha_power(int exponent);
    logic [5:0] value;
    value = 6'd1;
    for (int i = 0; i < exponent % 63; i++) begin
      value = {value[4:0], 1'b0} ^ (value[5] ? 6'b000011 : 6'b000000);
    end
    return value;
  endfunction

  typedef enum logic [3:0] {
    IDLE,
    BM_DELTA,
    BM_UPDATE,
    OMEGA,
    DEGREE,
    CHIEN,
    FORNEY_INVERT,
    FORNEY_VALUE,
    DECIDE,
    DRAIN,
    EMIT
  } decode_state_e;

  decode_state_e state;

  // frame
  logic       active;
  logic [6:0] frame_length;
  logic [9:0] message_bits;
  logic       receive_done;
  logic       frame_failed;
  logic       byte_lost;
  logic [6:0] byte_count;
  logic       frame_clear;
  logic       last_byte_out;

  assign frame_clear = frame_abort | len_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      frame_length <= '0;
    end else if (frame_abort) begin
      active <= 1'b0;
    end else if (len_valid) begin
      active <= 1'b1;
      frame_length <= length;
    end else if (last_byte_out) begin
      active <= 1'b0;
    end
  end

  // bits to symbols, first bit least significant
  logic       bit_take;
  logic [4:0] bit_shift;
  logic [2:0] bit_index;
  logic       symbol_valid;
  logic [5:0] symbol;

  assign bit_take = bit_valid & active & ~receive_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bit_shift <= '0;
      bit_index <= '0;
      symbol_valid <= 1'b0;
      symbol <= '0;
    end else if (frame_clear) begin
      bit_index <= '0;
      symbol_valid <= 1'b0;
    end else begin
      symbol_valid <= bit_take && bit_index == 3'd5;
      if (bit_take) begin
        bit_shift <= {bit_data, bit_shift[4:1]};
        if (bit_index == 3'd5) begin
          bit_index <= '0;
          symbol <= {bit_data, bit_shift};
        end else begin
          bit_index <= bit_index + 3'd1;
        end
      end
    end
  end

  // block framing
  logic       in_parity;
  logic [5:0] message_count;
  logic [2:0] parity_count;
  logic [5:0] block_k;
  logic       block_last;
  logic       receive_buffer;
  logic       first_symbol;
  logic       message_end;
  logic       block_end;

  assign first_symbol = ~in_parity && message_count == 6'd0;
  assign message_end = symbol_valid && !in_parity
                       && (message_count == 6'(BLOCK_MESSAGE - 1) || message_bits <= 10'd6);
  assign block_end = symbol_valid && in_parity && parity_count == 3'(PARITY - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_parity <= 1'b0;
      message_count <= '0;
      parity_count <= '0;
      block_k <= '0;
      block_last <= 1'b0;
      receive_buffer <= 1'b0;
      receive_done <= 1'b0;
      message_bits <= '0;
    end else if (frame_abort) begin
      receive_done <= 1'b0;
    end else if (len_valid) begin
      in_parity <= 1'b0;
      message_count <= '0;
      parity_count <= '0;
      receive_buffer <= 1'b0;
      receive_done <= 1'b0;
      message_bits <= {length, 3'b000};
    end else if (symbol_valid) begin
      if (!in_parity) begin
        message_count <= message_count + 6'd1;
        message_bits <= (message_bits <= 10'd6) ? 10'd0 : message_bits - 10'd6;
        if (message_end) begin
          in_parity <= 1'b1;
          block_k <= message_count + 6'd1;
          block_last <= message_bits <= 10'd6;
        end
      end else if (block_end) begin
        in_parity <= 1'b0;
        message_count <= '0;
        parity_count <= '0;
        receive_buffer <= ~receive_buffer;
        receive_done <= block_last;
      end else begin
        parity_count <= parity_count + 3'd1;
      end
    end
  end

  // syndromes while receiving
  logic [5:0] syndrome [PARITY];
  logic [5:0] syndrome_step [PARITY];
  logic       syndrome_clk;

  for (genvar j = 0; j < PARITY; j++) begin : g_syndrome
    gf64_mul u_step (
      .a       (syndrome[j]),
      .b       (alpha_power(j + 1)),
      .product (syndrome_step[j])
    );
  end

  clock_gate u_syndrome_gate (
    .clk         (clk),
    .enable      (symbol_valid),
    .test_enable (scan_en),
    .gclk        (syndrome_clk)
  );

  always_ff @(posedge syndrome_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < PARITY; j++) begin
        syndrome[j] <= '0;
      end
    end else begin
      for (int j = 0; j < PARITY; j++) begin
        syndrome[j] <= (first_symbol ? 6'd0 : syndrome_step[j]) ^ symbol;
      end
    end
  end

  // block waiting for the decoder
  logic       pending;
  logic [5:0] pending_k;
  logic       pending_buffer;
  logic       take;

  assign take = state == IDLE && pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      pending_k <= '0;
      pending_buffer <= 1'b0;
    end else if (frame_clear) begin
      pending <= 1'b0;
    end else if (block_end) begin
      pending <= 1'b1;
      pending_k <= block_k;
      pending_buffer <= receive_buffer;
    end else if (take) begin
      pending <= 1'b0;
    end
  end

  // two block buffers, shifted in on reception and out after decoding
  logic [1:0][5:0] store_tail;
  logic [1:0]      store_shift;
  logic [1:0]      store_write;
  logic            drain_shift;
  logic            decode_buffer;

  for (genvar b = 0; b < 2; b++) begin : g_store
    logic [CODE_LENGTH-1:0][5:0] stages;
    logic                        store_clk;

    assign store_write[b] = symbol_valid && receive_buffer == 1'(b);
    assign store_shift[b] = store_write[b] | (drain_shift && decode_buffer == 1'(b));

    clock_gate u_store_gate (
      .clk         (clk),
      .enable      (store_shift[b]),
      .test_enable (scan_en),
      .gclk        (store_clk)
    );

    always_ff @(posedge store_clk or negedge rst_n) begin
      if (!rst_n) begin
        stages <= '0;
      end else begin
        stages <= {stages[CODE_LENGTH-2:0], store_write[b] ? symbol : 6'd0};
      end
    end

    assign store_tail[b] = stages[CODE_LENGTH-1];
  end

  // decoder copy of the block
  logic [5:0] decode_syndrome [PARITY];
  logic [5:0] decode_k;
  logic [5:0] decode_length;
  logic       take_clk;

  assign decode_length = decode_k + 6'(PARITY);

  clock_gate u_take_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gclk        (take_clk)
  );

  always_ff @(posedge take_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < PARITY; j++) begin
        decode_syndrome[j] <= '0;
      end
      decode_k <= '0;
      decode_buffer <= 1'b0;
    end else begin
      for (int j = 0; j < PARITY; j++) begin
        decode_syndrome[j] <= syndrome[j];
      end
      decode_k <= pending_k;
      decode_buffer <= pending_buffer;
    end
  end

  // berlekamp-massey without inversion, then omega, one product a cycle
  logic [5:0] lambda [PARITY + 1];
  logic [5:0] previous [PARITY + 1];
  logic [5:0] omega [PARITY];
  logic [5:0] gamma;
  logic [5:0] delta;
  logic [5:0] carry;
  logic [3:0] locator_length;
  logic [2:0] iteration;
  logic [3:0] index;
  logic [5:0] lambda_at_index;
  logic [5:0] previous_at_index;
  logic [5:0] syndrome_at_index;
  logic [5:0] mac_product;
  logic [5:0] scaled_lambda;
  logic [5:0] scaled_previous;
  logic       length_change;
  logic       last_index;

  assign lambda_at_index = lambda[index];
  assign previous_at_index = previous[index];
  assign syndrome_at_index = decode_syndrome[iteration - index[2:0]];
  assign length_change = delta != 6'd0 && {locator_length, 1'b0} <= {2'b00, iteration};
  assign last_index = index == {1'b0, iteration};

  gf64_mul u_mac (
    .a       (lambda_at_index),
    .b       (syndrome_at_index),
    .product (mac_product)
  );

  gf64_mul u_scale_lambda (
    .a       (gamma),
    .b       (lambda_at_index),
    .product (scaled_lambda)
  );

  gf64_mul u_scale_previous (
    .a       (delta),
    .b       (carry),
    .product (scaled_previous)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i <= PARITY; i++) begin
        lambda[i] <= '0;
        previous[i] <= '0;
      end
    end else if (take) begin
      for (int i = 0; i <= PARITY; i++) begin
        lambda[i] <= (i == 0) ? 6'd1 : 6'd0;
        previous[i] <= (i == 0) ? 6'd1 : 6'd0;
      end
    end else if (state == BM_UPDATE) begin
      lambda[index] <= scaled_lambda ^ scaled_previous;
      previous[index] <= length_change ? lambda_at_index : carry;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < PARITY; i++) begin
        omega[i] <= '0;
      end
    end else if (state == OMEGA && last_index) begin
      omega[iteration] <= delta ^ mac_product;
    end
  end

  // chien search with forney values
  logic [5:0] lambda_term [5];
  logic [5:0] omega_term [PARITY];
  logic [5:0] lambda_step [5];
  logic [5:0] omega_step [PARITY];
  logic [5:0] x_inverse;
  logic [5:0] x_inverse_step;
  logic [5:0] position;
  logic [5:0] locator_value;
  logic [5:0] odd_value;
  logic [5:0] omega_value;
  logic [3:0] degree;
  logic       locator_valid;
  logic       chien_start;
  logic       chien_step;
  logic       chien_clk;
  logic       chien_end;

  for (genvar i = 0; i < 5; i++) begin : g_lambda_step
    gf64_mul u_step (
      .a       (lambda_term[i]),
      .b       (alpha_power(63 - i)),
      .product (lambda_step[i])
    );
  end

  for (genvar i = 0; i < PARITY; i++) begin : g_omega_step
    gf64_mul u_step (
      .a       (omega_term[i]),
      .b       (alpha_power(63 - i)),
      .product (omega_step[i])
    );
  end

  gf64_mul u_x_step (
    .a       (x_inverse),
    .b       (alpha_power(62)),
    .product (x_inverse_step)
  );

  always_comb begin
    locator_value = '0;
    for (int i = 0; i < 5; i++) begin
      locator_value = locator_value ^ lambda_term[i];
    end
    omega_value = '0;
    for (int i = 0; i < PARITY; i++) begin
      omega_value = omega_value ^ omega_term[i];
    end
  end

  assign odd_value = lambda_term[1] ^ lambda_term[3];

  always_comb begin
    degree = '0;
    for (int i = 1; i <= PARITY; i++) begin
      if (lambda[i] != 6'd0) begin
        degree = 4'(i);
      end
    end
  end

  // correctable only when the locator's degree equals the length L and L is at most 4
  assign locator_valid = locator_length <= 4'd4 && degree == locator_length;
  assign chien_start = state == DEGREE && locator_valid;
  assign chien_step = (state == CHIEN && locator_value != 6'd0) || state == FORNEY_VALUE;
  assign chien_end = position == decode_length - 6'd1;

  clock_gate u_chien_gate (
    .clk         (clk),
    .enable      (chien_start | chien_step),
    .test_enable (scan_en),
    .gclk        (chien_clk)
  );

  always_ff @(posedge chien_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 5; i++) begin
        lambda_term[i] <= '0;
      end
      for (int i = 0; i < PARITY; i++) begin
        omega_term[i] <= '0;
      end
      x_inverse <= '0;
      position <= '0;
    end else if (chien_start) begin
      for (int i = 0; i < 5; i++) begin
        lambda_term[i] <= lambda[i];
      end
      for (int i = 0; i < PARITY; i++) begin
        omega_term[i] <= omega[i];
      end
      x_inverse <= 6'd1;
      position <= '0;
    end else begin
      for (int i = 0; i < 5; i++) begin
        lambda_term[i] <= lambda_step[i];
      end
      for (int i = 0; i < PARITY; i++) begin
        omega_term[i] <= omega_step[i];
      end
      x_inverse <= x_inverse_step;
      position <= position + 6'd1;
    end
  end

  // error value, x^-1 omega(x^-1) over the odd part of lambda(x^-1)
  logic [5:0] odd_inverse;
  logic [5:0] scaled_omega;
  logic [5:0] forney_inverse;
  logic [5:0] forney_product;
  logic [5:0] error_value;

  gf64_inv u_odd_inverse (
    .value   (odd_value),
    .inverse (odd_inverse)
  );

  gf64_mul u_scale_omega (
    .a       (x_inverse),
    .b       (omega_value),
    .product (scaled_omega)
  );

  gf64_mul u_error_value (
    .a       (forney_inverse),
    .b       (forney_product),
    .product (error_value)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      forney_inverse <= '0;
      forney_product <= '0;
    end else begin
      forney_inverse <= odd_inverse;
      forney_product <= scaled_omega;
    end
  end

  // error list, newest first
  logic [3:0][11:0] errors;
  logic [2:0]       root_count;
  logic             error_clk;
  logic             error_push;

  assign error_push = state == FORNEY_VALUE;

  clock_gate u_error_gate (
    .clk         (clk),
    .enable      (error_push),
    .test_enable (scan_en),
    .gclk        (error_clk)
  );

  always_ff @(posedge error_clk or negedge rst_n) begin
    if (!rst_n) begin
      errors <= '0;
    end else begin
      errors <= {errors[2:0], position, error_value};
    end
  end

  // decoder sequence
  logic       block_ok;
  logic       block_correctable;
  logic [5:0] drain_count;
  logic [5:0] out_position;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      gamma <= '0;
      delta <= '0;
      carry <= '0;
      locator_length <= '0;
      iteration <= '0;
      index <= '0;
      root_count <= '0;
      block_ok <= 1'b0;
      drain_count <= '0;
      out_position <= '0;
    end else if (frame_clear) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (pending) begin
            state <= BM_DELTA;
            gamma <= 6'd1;
            delta <= '0;
            locator_length <= '0;
            iteration <= '0;
            index <= '0;
          end
        end

        BM_DELTA: begin
          if (last_index) begin
            state <= BM_UPDATE;
            index <= '0;
            carry <= '0;
          end else begin
            index <= index + 4'd1;
          end
          delta <= delta ^ mac_product;
        end

        BM_UPDATE: begin
          carry <= previous_at_index;
          if (index == 4'(PARITY)) begin
            if (length_change) begin
              locator_length <= {1'b0, iteration} + 4'd1 - locator_length;
              gamma <= delta;
            end
            index <= '0;
            delta <= '0;
            if (iteration == 3'(PARITY - 1)) begin
              state <= OMEGA;
              iteration <= '0;
            end else begin
              state <= BM_DELTA;
              iteration <= iteration + 3'd1;
            end
          end else begin
            index <= index + 4'd1;
          end
        end

        OMEGA: begin
          if (last_index) begin
            index <= '0;
            delta <= '0;
            if (iteration == 3'(PARITY - 1)) begin
              state <= DEGREE;
            end else begin
              iteration <= iteration + 3'd1;
            end
          end else begin
            index <= index + 4'd1;
            delta <= delta ^ mac_product;
          end
        end

        DEGREE: begin
          root_count <= '0;
          state <= locator_valid ? CHIEN : DECIDE;
        end

        CHIEN: begin
          if (locator_value == 6'd0) begin
            state <= FORNEY_INVERT;
          end else if (chien_end) begin
            state <= DECIDE;
          end
        end

        FORNEY_INVERT: begin
          state <= FORNEY_VALUE;
        end

        FORNEY_VALUE: begin
          root_count <= root_count + 3'd1;
          state <= chien_end ? DECIDE : CHIEN;
        end

        DECIDE: begin
          block_ok <= block_correctable;
          drain_count <= 6'(CODE_LENGTH) - decode_length;
          out_position <= decode_length - 6'd1;
          state <= DRAIN;
        end

        DRAIN: begin
          if (drain_count == 6'd0) begin
            state <= EMIT;
          end else begin
            drain_count <= drain_count - 6'd1;
          end
        end

        EMIT: begin
          out_position <= out_position - 6'd1;
          if (out_position == 6'(PARITY)) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign block_correctable = locator_valid && {1'b0, root_count} == degree;

  // a short block first moves to the end of its buffer, where its symbols leave oldest first
  assign drain_shift = (state == DRAIN && drain_count != 6'd0) || state == EMIT;

  // block outcome
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_done <= 1'b0;
      block_fail <= 1'b0;
      block_fixed <= '0;
      frame_failed <= 1'b0;
    end else if (frame_clear) begin
      block_done <= 1'b0;
      frame_failed <= 1'b0;
    end else begin
      block_done <= state == DECIDE;
      if (state == DECIDE) begin
        block_fail <= !block_correctable;
        block_fixed <= block_correctable ? degree[2:0] : 3'd0;
        if (!block_correctable) begin
          frame_failed <= 1'b1;
        end
      end
    end
  end

  // corrected message symbols
  logic [5:0] correction;
  logic       emit_valid;
  logic [5:0] emit_symbol;

  always_comb begin
    correction = '0;
    for (int e = 0; e < 4; e++) begin
      if (3'(e) < root_count && errors[e][11:6] == out_position) begin
        correction = errors[e][5:0];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      emit_valid <= 1'b0;
      emit_symbol <= '0;
    end else if (frame_clear) begin
      emit_valid <= 1'b0;
    end else begin
      emit_valid <= state == EMIT;
      emit_symbol <= store_tail[decode_buffer] ^ (block_ok ? correction : 6'd0);
    end
  end

  // symbols to bytes, least significant bit first
  logic [5:0]  assembly;
  logic [2:0]  fill;
  logic [11:0] merged;
  logic        byte_ready_out;

  assign merged = {6'd0, assembly} | (12'(emit_symbol) << fill);
  assign byte_ready_out = emit_valid && fill >= 3'd2 && byte_count != frame_length;
  assign last_byte_out = byte_ready_out && byte_count == frame_length - 7'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      assembly <= '0;
      fill <= '0;
      byte_count <= '0;
      byte_lost <= 1'b0;
    end else if (frame_clear) begin
      assembly <= '0;
      fill <= '0;
      byte_count <= '0;
      byte_lost <= 1'b0;
    end else begin
      if (emit_valid) begin
        if (fill >= 3'd2) begin
          assembly <= {2'b00, merged[11:8]};
          fill <= fill - 3'd2;
        end else begin
          assembly <= merged[5:0];
          fill <= fill + 3'd6;
        end
      end
      if (byte_ready_out) begin
        byte_count <= byte_count + 7'd1;
      end
      if (byte_valid && !byte_ready) begin
        byte_lost <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_valid <= 1'b0;
      byte_data <= '0;
      byte_last <= 1'b0;
      byte_err <= 1'b0;
    end else begin
      byte_valid <= byte_ready_out & ~byte_lost & ~(byte_valid & ~byte_ready) & ~frame_clear;
      byte_data <= merged[7:0];
      byte_last <= last_byte_out;
      byte_err <= last_byte_out & frame_failed;
    end
  end

  // the next block must not reach a buffer that is still being decoded
  assert property (@(posedge clk) !(symbol_valid && state != IDLE && receive_buffer == decode_buffer))
    else $error("rs_decode: block buffer overrun");

  assert property (@(posedge clk) !(block_end && pending))
    else $error("rs_decode: syndromes overwritten before the decoder took them");

endmodule
