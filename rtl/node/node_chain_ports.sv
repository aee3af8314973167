// -----------------------------------------------------------------------------
// node_chain_ports.sv : reduce and broadcast port registers
// -----------------------------------------------------------------------------
module node_chain_ports (
  input  logic         clk,
  input  logic         rst_n,

  // Reduce chain
  input  logic         reduce_in_valid,
  input  logic         reduce_in_kind,
  input  logic [127:0] reduce_in_data,
  output logic         reduce_out_valid,
  output logic         reduce_out_kind,
  output logic [127:0] reduce_out_data,

  // Broadcast chain
  input  logic         bcast_in_valid,
  input  logic [1:0]   bcast_in_kind,
  input  logic [127:0] bcast_in_data,
  output logic         bcast_out_valid,
  output logic [1:0]   bcast_out_kind,
  output logic [127:0] bcast_out_data,

  // Own reduce beat
  input  logic         own_valid,
  input  logic         own_kind,
  input  logic [127:0] own_data,

  // Broadcast beat for local use
  output logic         beat_valid,
  output logic [1:0]   beat_kind,
  output logic [127:0] beat_data
);

  logic         upstream_valid;
  logic         upstream_kind;
  logic [127:0] upstream_data;
  logic [127:0] sum_data;

  // Input registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upstream_valid <= 1'b0;
      beat_valid     <= 1'b0;
    end else begin
      upstream_valid <= reduce_in_valid;
      beat_valid     <= bcast_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    upstream_kind <= reduce_in_kind;
    upstream_data <= reduce_in_data;
    beat_kind     <= bcast_in_kind;
    beat_data     <= bcast_in_data;
  end

  // Partial adder, one saturating sum per 32-bit field
  for (genvar field = 0; field < 4; field++) begin : g_field
    logic signed [31:0] upstream_field;
    logic signed [31:0] own_field;
    logic signed [32:0] wide_sum;

    assign upstream_field = upstream_valid ? upstream_data[32*field +: 32] : 32'sd0;
    assign own_field      = own_valid ? own_data[32*field +: 32] : 32'sd0;
    assign wide_sum       = 33'(upstream_field) + 33'(own_field);

    always_comb begin
      if (wide_sum[32] != wide_sum[31]) begin
        sum_data[32*field +: 32] = wide_sum[32] ? 32'h8000_0000 : 32'h7FFF_FFFF;
      end else begin
        sum_data[32*field +: 32] = wide_sum[31:0];
      end
    end
  end

  // Output registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reduce_out_valid <= 1'b0;
      bcast_out_valid  <= 1'b0;
    end else begin
      reduce_out_valid <= upstream_valid | own_valid;
      bcast_out_valid  <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    reduce_out_kind <= own_valid ? own_kind : upstream_kind;
    reduce_out_data <= sum_data;
    bcast_out_kind  <= beat_kind;
    bcast_out_data  <= beat_data;
  end

endmodule
