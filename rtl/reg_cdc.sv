module reg_cdc
  import hrp_pkg::*;
(
  input  logic    core_clk,
  input  logic    core_rst_n,
  input  logic    hclk,
  input  logic    hresetn,
  input  logic    scan_en,
  input  logic    core_busy,
  input  status_t status_core,
  output cfg_t    cfg_core,
  input  cfg_t    cfg_hclk,
  input  logic    cfg_written,
  output status_t status_hclk,
  output logic    status_new
);

  // each side waits until its synchronizers show the other side
  logic core_up;
  logic core_ready;
  logic core_gone_sync;
  logic [2:0] hclk_alive;

  // a core reset can cut off a handshake that the hclk side still finishes, so after the reset the core
  // raises core_up only on core_gone, and takes snapshots and loads copies only once core_gone has fallen
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_up <= 1'b0;
      core_ready <= 1'b0;
    end else begin
      if (core_gone_sync) begin
        core_up <= 1'b1;
      end
      if (core_up & ~core_gone_sync) begin
        core_ready <= 1'b1;
      end
    end
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      hclk_alive <= '0;
    end else begin
      hclk_alive <= {hclk_alive[1:0], 1'b1};
    end
  end

  // synchronizers
  logic cfg_request;
  logic cfg_request_sync;
  logic cfg_ack;
  logic cfg_ack_sync;
  logic status_request;
  logic status_request_sync;
  logic status_ack;
  logic status_ack_sync;
  logic core_running_sync;
  logic core_gone;

  sync_cell #(.WIDTH(1)) u_cfg_request_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (cfg_request),
    .q     (cfg_request_sync)
  );

  sync_cell #(.WIDTH(1)) u_status_ack_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (status_ack),
    .q     (status_ack_sync)
  );

  sync_cell #(.WIDTH(1)) u_cfg_ack_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (cfg_ack),
    .q     (cfg_ack_sync)
  );

  sync_cell #(.WIDTH(1)) u_status_request_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (status_request),
    .q     (status_request_sync)
  );

  sync_cell #(.WIDTH(1)) u_core_state_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (core_up),
    .q     (core_running_sync)
  );

  sync_cell #(.WIDTH(1)) u_core_gone_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (core_gone),
    .q     (core_gone_sync)
  );

  // configuration copy, hclk side
  logic running_seen;
  logic core_left_reset;
  logic copy_due;
  logic copy_start;
  logic cfg_snapshot_clk;
  cfg_t cfg_snapshot;

  // hclk_alive[2] hides the rise that the synchronizer shows after an hclk reset alone
  assign core_left_reset = core_running_sync & ~running_seen & hclk_alive[2];
  assign copy_start = copy_due & ~cfg_request & ~cfg_ack_sync & core_running_sync & hclk_alive[2];

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      running_seen <= 1'b0;
      copy_due <= 1'b0;
      cfg_request <= 1'b0;
    end else begin
      running_seen <= core_running_sync;
      copy_due <= (copy_due & ~copy_start) | cfg_written | core_left_reset;
      // a copy cut off by a core reset is dropped, and the core's leaving reset makes it due again
      if (copy_start) begin
        cfg_request <= 1'b1;
      end else if (cfg_ack_sync | ~core_running_sync) begin
        cfg_request <= 1'b0;
      end
    end
  end

  clock_gate u_cfg_snapshot_gate (
    .clk         (hclk),
    .enable      (copy_start),
    .test_enable (scan_en),
    .gclk        (cfg_snapshot_clk)
  );

  // no reset, so an hclk reset during a copy cannot hand defaults to the core
  always_ff @(posedge cfg_snapshot_clk) begin
    cfg_snapshot <= cfg_hclk;
  end

  // configuration copy, core side
  logic cfg_load;
  logic cfg_core_clk;

  assign cfg_load = cfg_request_sync & ~cfg_ack & ~core_busy & core_ready;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_ack <= 1'b0;
    end else if (cfg_load) begin
      cfg_ack <= 1'b1;
    end else if (!cfg_request_sync) begin
      cfg_ack <= 1'b0;
    end
  end

  clock_gate u_cfg_core_gate (
    .clk         (core_clk),
    .enable      (cfg_load),
    .test_enable (scan_en),
    .gclk        (cfg_core_clk)
  );

  always_ff @(posedge cfg_core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_core <= CFG_DEFAULT;
    end else begin
      cfg_core <= cfg_snapshot;
    end
  end

  // status renewal, core side
  logic    event_done;
  logic    event_error;
  logic    snapshot_take;
  logic    status_snapshot_clk;
  status_t status_events;
  status_t status_snapshot;

  assign snapshot_take = ~status_request & ~status_ack_sync & core_ready;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      status_request <= 1'b0;
      event_done <= 1'b0;
      event_error <= 1'b0;
    end else begin
      if (snapshot_take) begin
        status_request <= 1'b1;
      end else if (status_ack_sync) begin
        status_request <= 1'b0;
      end
      if (snapshot_take) begin
        event_done <= 1'b0;
        event_error <= 1'b0;
      end else begin
        event_done <= event_done | status_core.evt_done;
        event_error <= event_error | status_core.evt_error;
      end
    end
  end

  clock_gate u_status_snapshot_gate (
    .clk         (core_clk),
    .enable      (snapshot_take),
    .test_enable (scan_en),
    .gclk        (status_snapshot_clk)
  );

  always_comb begin
    status_events = status_core;
    status_events.evt_done = event_done | status_core.evt_done;
    status_events.evt_error = event_error | status_core.evt_error;
  end

  always_ff @(posedge status_snapshot_clk) begin
    status_snapshot <= status_events;
  end

  // status renewal, hclk side
  logic status_load;
  logic status_hclk_clk;

  assign status_load = status_request_sync & ~status_ack;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      status_ack <= 1'b0;
      status_new <= 1'b0;
    end else begin
      status_new <= status_load;
      if (status_load) begin
        status_ack <= 1'b1;
      end else if (!status_request_sync) begin
        status_ack <= 1'b0;
      end
    end
  end

  // core seen in reset with both handshakes idle; a status request taken in before the reset shows in
  // status_request_sync no later than the reset shows in core_running_sync
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      core_gone <= 1'b0;
    end else if (core_running_sync) begin
      core_gone <= 1'b0;
    end else if (~cfg_request & ~cfg_ack_sync & ~status_request_sync & ~status_ack & hclk_alive[2]) begin
      core_gone <= 1'b1;
    end
  end

  clock_gate u_status_hclk_gate (
    .clk         (hclk),
    .enable      (status_load),
    .test_enable (scan_en),
    .gclk        (status_hclk_clk)
  );

  always_ff @(posedge status_hclk_clk or negedge hresetn) begin
    if (!hresetn) begin
      status_hclk <= '0;
    end else begin
      status_hclk <= status_snapshot;
    end
  end

endmodule
