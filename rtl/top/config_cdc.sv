// -----------------------------------------------------------------------------
// config_cdc.sv : configuration and status crossing between clocks
// -----------------------------------------------------------------------------
module config_cdc (
  // Fabric side
  input  logic       hclk,
  input  logic       hresetn,
  input  logic       enable,
  input  logic       load_request,
  input  logic [5:0] load_groups,
  input  logic [3:0] load_iters,
  output logic       load_ack,
  output logic       status_idle,
  output logic       status_running,
  output logic       status_configured,
  output logic       status_apply_pending,
  output logic       status_core_alive,
  output logic       status_deficient,

  // Core side
  input  logic       clk,
  input  logic       rst_n,
  input  logic       idle,
  input  logic       deficient_pulse,
  output logic       tracker_enable,
  output logic       apply,
  output logic [5:0] groups,
  output logic [3:0] iters
);

  logic       request_sync;
  logic       enable_sync;
  logic       fabric_alive;
  logic       ack;
  logic       core_reset_q;
  logic       reset_start;
  logic       capture;
  logic       shadow_valid;
  logic [5:0] shadow_groups;
  logic [3:0] shadow_iters;
  logic       applied;
  logic       running;
  logic       configured;
  logic       deficient;
  logic       core_alive;

  // Into the core
  sync_bit u_request_sync (
    .clk      (clk),
    .data_in  (load_request),
    .data_out (request_sync)
  );

  sync_bit u_enable_sync (
    .clk      (clk),
    .data_in  (enable),
    .data_out (enable_sync)
  );

  sync_bit u_fabric_sync (
    .clk      (clk),
    .data_in  (hresetn),
    .data_out (fabric_alive)
  );

  // Load handshake, four phases. The acknowledge and the shadow are cleared by
  // the fabric reset only: a core reset must not lose a load that the fabric
  // still shows as crossing. A load stays open in the core until the request
  // falls, which the fabric lets happen only after it has seen the acknowledge.
  assign capture = request_sync & ~ack;

  always_ff @(posedge clk) begin
    if (!fabric_alive) begin
      ack <= 1'b0;
    end else begin
      ack <= request_sync;
    end
  end

  // First cycle of a core reset
  always_ff @(posedge clk) begin
    core_reset_q <= rst_n;
  end

  assign reset_start = ~rst_n & core_reset_q;

  // Shadow of the last load, valid until it is applied. A core reset drops a
  // load whose handshake has ended and keeps one that is open (ack high), or
  // that opens during the reset, so that it is applied once the reset ends.
  always_ff @(posedge clk) begin
    if (!fabric_alive) begin
      shadow_valid <= 1'b0;
    end else if (capture) begin
      shadow_valid <= 1'b1;
    end else if (!rst_n) begin
      shadow_valid <= ack | (shadow_valid & ~reset_start);
    end else if (apply) begin
      shadow_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      shadow_groups <= load_groups;
      shadow_iters  <= load_iters;
    end
  end

  // Applied configuration
  assign apply = shadow_valid & idle & fabric_alive & rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      applied <= 1'b0;
      groups  <= '0;
      iters   <= '0;
    end else if (apply) begin
      applied <= 1'b1;
      groups  <= shadow_groups;
      iters   <= shadow_iters;
    end
  end

  // Enable level
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tracker_enable <= 1'b0;
    end else begin
      tracker_enable <= enable_sync & fabric_alive & applied;
    end
  end

  // Status registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running    <= 1'b0;
      configured <= 1'b0;
      deficient  <= 1'b0;
      core_alive <= 1'b0;
    end else begin
      running    <= enable_sync & fabric_alive;
      configured <= applied | shadow_valid;
      core_alive <= 1'b1;
      if (apply) begin
        deficient <= 1'b0;
      end else if (deficient_pulse) begin
        deficient <= 1'b1;
      end
    end
  end

  // Back to the fabric clock
  sync_bit u_ack_sync (
    .clk      (hclk),
    .data_in  (ack),
    .data_out (load_ack)
  );

  sync_bit u_idle_sync (
    .clk      (hclk),
    .data_in  (idle),
    .data_out (status_idle)
  );

  sync_bit u_running_sync (
    .clk      (hclk),
    .data_in  (running),
    .data_out (status_running)
  );

  sync_bit u_configured_sync (
    .clk      (hclk),
    .data_in  (configured),
    .data_out (status_configured)
  );

  sync_bit u_apply_pending_sync (
    .clk      (hclk),
    .data_in  (shadow_valid),
    .data_out (status_apply_pending)
  );

  sync_bit u_core_alive_sync (
    .clk      (hclk),
    .data_in  (core_alive),
    .data_out (status_core_alive)
  );

  sync_bit u_deficient_sync (
    .clk      (hclk),
    .data_in  (deficient),
    .data_out (status_deficient)
  );

endmodule
