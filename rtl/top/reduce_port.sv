// -----------------------------------------------------------------------------
// reduce_port.sv : reduce input register and beat routing
// -----------------------------------------------------------------------------
module reduce_port (
  input  logic         clk,
  input  logic         rst_n,

  // From node 7
  input  logic         reduce_valid,
  input  logic         reduce_kind,
  input  logic [127:0] reduce_data,

  // Issued work, in command order
  input  logic         ab_issue,
  input  logic [4:0]   ab_issue_group,
  input  logic         read_issue,
  input  logic [4:0]   read_issue_group,

  // Partial beats to the orthonormalizer
  output logic         in_valid,
  output logic [127:0] in_data,
  output logic [4:0]   in_group,

  // Basis beats to the output FIFO
  output logic         basis_push,
  output logic         basis_push_first,
  output logic [4:0]   basis_push_group,
  output logic [127:0] basis_push_data
);

  localparam int PARTIAL_BEATS = 16;
  localparam int BASIS_BEATS   = 8;

  logic         beat_valid;
  logic         beat_kind;
  logic [127:0] beat_data;
  logic         partial_beat;
  logic         basis_beat;
  logic [3:0]   partial_count;
  logic [2:0]   basis_count;
  logic [4:0]   ab_group [4];
  logic [1:0]   ab_write;
  logic [1:0]   ab_read;
  logic [4:0]   read_group [2];
  logic         read_write;
  logic         read_read;

  // Input register, the last stage of the reduce chain
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_kind  <= 1'b0;
    end else begin
      beat_valid <= reduce_valid;
      beat_kind  <= reduce_kind;
    end
  end

  always_ff @(posedge clk) begin
    if (reduce_valid) begin
      beat_data <= reduce_data;
    end
  end

  assign partial_beat = beat_valid & ~beat_kind;
  assign basis_beat   = beat_valid & beat_kind;

  // Groups of the A/B phases in issue order
  always_ff @(posedge clk) begin
    if (ab_issue) begin
      ab_group[ab_write] <= ab_issue_group;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ab_write      <= '0;
      ab_read       <= '0;
      partial_count <= '0;
    end else begin
      if (ab_issue) begin
        ab_write <= ab_write + 2'd1;
      end
      if (partial_beat) begin
        partial_count <= partial_count + 4'd1;
        if (partial_count == 4'(PARTIAL_BEATS - 1)) begin
          ab_read <= ab_read + 2'd1;
        end
      end
    end
  end

  // Groups of the readouts in issue order
  always_ff @(posedge clk) begin
    if (read_issue) begin
      read_group[read_write] <= read_issue_group;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_write  <= '0;
      read_read   <= '0;
      basis_count <= '0;
    end else begin
      if (read_issue) begin
        read_write <= ~read_write;
      end
      if (basis_beat) begin
        basis_count <= basis_count + 3'd1;
        if (basis_count == 3'(BASIS_BEATS - 1)) begin
          read_read <= ~read_read;
        end
      end
    end
  end

  // Orthonormalizer input
  assign in_valid = partial_beat;
  assign in_data  = beat_data;
  assign in_group = ab_group[ab_read];

  // Output FIFO input
  assign basis_push       = basis_beat;
  assign basis_push_first = basis_count == '0;
  assign basis_push_group = read_group[read_read];
  assign basis_push_data  = beat_data;

endmodule
