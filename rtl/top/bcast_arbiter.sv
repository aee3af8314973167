// -----------------------------------------------------------------------------
// bcast_arbiter.sv : broadcast beat priority and broadcast register
// -----------------------------------------------------------------------------
module bcast_arbiter (
  input  logic         clk,
  input  logic         rst_n,

  // Sources, highest priority first
  input  logic         command_valid,
  input  logic [23:0]  command_data,
  input  logic         z_valid,
  input  logic [127:0] z_data,
  output logic         z_ready,
  input  logic         factor_valid,
  input  logic [127:0] factor_data,
  output logic         factor_ready,
  input  logic         beat_valid,
  input  logic [127:0] beat_data,
  output logic         beat_take,

  // Broadcast register
  output logic         bcast_valid,
  output logic [1:0]   bcast_kind,
  output logic [127:0] bcast_data,

  // Last factor beat of a group sent
  output logic         factor_sent
);

  localparam logic [1:0] KIND_COMMAND = 2'd0;
  localparam logic [1:0] KIND_Z       = 2'd1;
  localparam logic [1:0] KIND_FACTOR  = 2'd2;
  localparam logic [1:0] KIND_CHANNEL = 2'd3;

  logic z_take;
  logic factor_take;

  // Grants
  assign z_ready      = ~command_valid;
  assign z_take       = z_valid & z_ready;
  assign factor_ready = ~command_valid & ~z_valid;
  assign factor_take  = factor_valid & factor_ready;
  assign beat_take    = beat_valid & ~command_valid & ~z_valid & ~factor_valid;

  // Broadcast register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bcast_valid <= 1'b0;
      bcast_kind  <= KIND_COMMAND;
      factor_sent <= 1'b0;
    end else begin
      bcast_valid <= command_valid | z_take | factor_take | beat_take;
      factor_sent <= factor_take && factor_data[127:126] == 2'd2;
      if (command_valid) begin
        bcast_kind <= KIND_COMMAND;
      end else if (z_valid) begin
        bcast_kind <= KIND_Z;
      end else if (factor_valid) begin
        bcast_kind <= KIND_FACTOR;
      end else begin
        bcast_kind <= KIND_CHANNEL;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (command_valid) begin
      bcast_data <= {104'd0, command_data};
    end else if (z_valid) begin
      bcast_data <= z_data;
    end else if (factor_valid) begin
      bcast_data <= factor_data;
    end else begin
      bcast_data <= beat_data;
    end
  end

endmodule
