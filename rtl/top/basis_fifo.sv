// -----------------------------------------------------------------------------
// basis_fifo.sv : sixteen-beat basis output FIFO
// -----------------------------------------------------------------------------
module basis_fifo (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         sync_rst_n,
  input  logic         scan_en,

  // Beats from the reduce port
  input  logic         push,
  input  logic         push_first,
  input  logic [4:0]   push_group,
  input  logic [127:0] push_data,

  // Basis output port
  output logic         basis_valid,
  input  logic         basis_ready,
  output logic [127:0] basis_data,
  output logic         basis_first,
  output logic [4:0]   basis_group,
  output logic         pop
);

  // Fifteen stored beats and the output register make sixteen
  localparam int DEPTH = 15;
  localparam int WIDTH = 134;

  logic [WIDTH-1:0] entry [DEPTH];
  logic [DEPTH-1:0] entry_clk;
  logic [3:0]       write_pointer;
  logic [DEPTH-1:0] read_select;
  logic [3:0]       count;
  logic [3:0]       count_after_push;
  logic             stored;
  logic             output_valid;
  logic             load_output;
  logic [WIDTH-1:0] head;
  logic             output_clk;

  // Storage
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    clock_gate u_gate (
      .clk       (clk),
      .enable    (push && write_pointer == 4'(index)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[index])
    );

    logic [WIDTH-1:0] word;

    always_ff @(posedge entry_clk[index]) begin
      word <= {push_first, push_group, push_data};
    end

    assign entry[index] = word;
  end

  // Pointers
  assign stored      = count != '0;
  assign count_after_push = count + {3'd0, push};
  assign pop         = basis_valid & basis_ready;
  assign load_output = stored & (~output_valid | pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_select   <= DEPTH'(1);
      count         <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == 4'(DEPTH - 1)) ? 4'd0 : write_pointer + 4'd1;
      end
      if (load_output) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      count <= load_output ? count_after_push - 4'd1 : count_after_push;
    end
  end

  // Output register
  // A one-hot read select keeps the decode out of the wide head multiplexer
  always_comb begin
    head = '0;
    for (int index = 0; index < DEPTH; index++) begin
      head = head | (entry[index] & {WIDTH{read_select[index]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_valid <= 1'b0;
      basis_first  <= 1'b0;
      basis_group  <= '0;
    end else begin
      if (load_output) begin
        output_valid <= 1'b1;
        basis_first  <= head[133];
        basis_group  <= head[132:128];
      end else if (pop) begin
        output_valid <= 1'b0;
      end
    end
  end

  // The gate keeps basis_ready off the enables of the data bits
  clock_gate u_output_gate (
    .clk       (clk),
    .enable    (load_output),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    basis_data <= head[127:0];
  end

  // No beat is offered while the core is in reset
  assign basis_valid = output_valid & sync_rst_n;

endmodule
