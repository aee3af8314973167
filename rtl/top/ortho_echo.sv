// -----------------------------------------------------------------------------
// ortho_echo.sv : Z entry echo onto the broadcast chain
// -----------------------------------------------------------------------------
module ortho_echo (
  input  logic         clk,
  input  logic         rst_n,

  // Arriving beats, two entries each
  input  logic         in_valid,

  // Buffer entry read
  output logic [4:0]   echo_entry,
  input  logic [63:0]  echo_data,
  input  logic [4:0]   echo_group,

  // Z beats
  output logic         z_valid,
  output logic [127:0] z_data,
  input  logic         z_ready,

  // Order against the factor beats
  output logic         z_complete,
  input  logic         factor_sent
);

  logic [5:0] write_count;
  logic [5:0] read_count;
  logic       available;
  logic       boundary;
  logic       load;
  logic       last_taken;

  // Entries written and read, the buffer acting as a queue
  assign available  = write_count != read_count;
  assign echo_entry = read_count[4:0];

  // The next group's entries wait until this group's factor has left
  assign boundary   = echo_entry == 5'd0 && (z_valid || z_complete);
  assign load       = available && !boundary && (!z_valid || z_ready);
  assign last_taken = z_valid && z_ready && z_data[68:64] == 5'd31;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_count <= 6'd0;
      read_count  <= 6'd0;
      z_valid     <= 1'b0;
      z_complete  <= 1'b0;
    end else begin
      write_count <= in_valid ? write_count + 6'd2 : write_count;
      read_count  <= load ? read_count + 6'd1 : read_count;
      z_valid     <= load || (z_valid && !z_ready);
      z_complete  <= last_taken || (z_complete && !factor_sent);
    end
  end

  // Z beat register
  always_ff @(posedge clk) begin
    if (load) begin
      z_data <= {54'd0, echo_group, echo_entry, echo_data};
    end
  end

endmodule
