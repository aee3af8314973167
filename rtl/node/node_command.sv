// -----------------------------------------------------------------------------
// node_command.sv : command decode and per-node application delay
// -----------------------------------------------------------------------------
module node_command (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  node_index,

  // Broadcast input register
  input  logic        beat_valid,
  input  logic [1:0]  beat_kind,
  input  logic [23:0] beat_command,

  // Applied command
  output logic        command_apply,
  output logic        ab_valid,
  output logic [4:0]  ab_group,
  output logic [3:0]  ab_exponent,
  output logic        ab_cold,
  output logic        c_valid,
  output logic [4:0]  c_group,
  output logic        swap_apply,
  output logic        read_valid,
  output logic [4:0]  read_group
);

  logic        arrival;
  logic        first_node;
  logic        last_node;
  logic        pending;
  logic [4:0]  countdown;
  logic [23:0] held_command;
  logic [23:0] next_command;

  assign arrival    = beat_valid & (beat_kind == 2'd0);
  assign first_node = (node_index == 3'd0);
  assign last_node  = (node_index == 3'd7);

  // Node 0 applies in the arrival cycle, node k 4k cycles later
  assign command_apply = (arrival & first_node) | (pending & (countdown == 5'd0));
  assign next_command  = first_node ? beat_command : held_command;
  assign swap_apply    = command_apply & next_command[17];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else if (arrival & ~first_node) begin
      pending <= 1'b1;
    end else if (countdown == 5'd0) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      countdown <= 5'd0;
    end else if (arrival & ~first_node) begin
      countdown <= {node_index, 2'b00} - 5'd1;
    end else if (pending & (countdown != 5'd0)) begin
      countdown <= countdown - 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (arrival) begin
      held_command <= beat_command;
    end
  end

  // Applied command fields
  always_ff @(posedge clk) begin
    if (command_apply) begin
      ab_valid    <= next_command[0];
      ab_group    <= next_command[5:1];
      ab_exponent <= next_command[9:6];
      ab_cold     <= next_command[10];
      c_valid     <= next_command[11];
      c_group     <= next_command[16:12];
      read_valid  <= next_command[18] & last_node;
      read_group  <= next_command[23:19];
    end
  end

endmodule
