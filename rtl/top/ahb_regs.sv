// -----------------------------------------------------------------------------
// ahb_regs.sv : AHB-Lite slave and register file
// -----------------------------------------------------------------------------
module ahb_regs #(
  parameter int LANES = 1
) (
  input  logic        hclk,
  input  logic        hresetn,

  // AHB-Lite
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [2:0]  hburst,
  input  logic [3:0]  hprot,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  // Core status, already synchronized
  input  logic        status_idle,
  input  logic        status_running,
  input  logic        status_configured,
  input  logic        status_apply_pending,
  input  logic        status_core_alive,
  input  logic        status_deficient,
  input  logic        load_ack,

  // Towards the core
  output logic        enable,
  output logic        load_request,
  output logic [5:0]  load_groups,
  output logic [3:0]  load_iters
);

  localparam logic [2:0]  ADDRESS_ID     = 3'd0;
  localparam logic [2:0]  ADDRESS_CTRL   = 3'd1;
  localparam logic [2:0]  ADDRESS_CONFIG = 3'd2;
  localparam logic [2:0]  ADDRESS_LOAD   = 3'd3;
  localparam logic [2:0]  ADDRESS_STATUS = 3'd4;
  localparam logic [2:0]  ADDRESS_PARAM  = 3'd5;
  localparam logic [31:0] ID_VALUE       = 32'h5356_4431;
  localparam logic [2:0]  SIZE_WORD      = 3'b010;

  logic       data_valid;
  logic       data_write;
  logic       data_listed;
  logic [2:0] data_address;
  logic       data_word;
  logic       error_second;
  logic       write_phase;
  logic       is_ctrl;
  logic       is_config;
  logic       is_load;
  logic       load_busy;
  logic       load_start;
  logic       config_invalid;
  logic       refuse;
  logic       error_first;
  logic       write_wait;
  logic       write_checked;
  logic       write_refused;
  logic [11:0] write_data;
  logic       commit;
  logic [5:0] config_groups;
  logic [3:0] config_iters;
  logic [31:0] read_word;
  logic       unused_inputs;

  assign unused_inputs = ^{hburst, hprot, htrans[0], haddr[1:0], hwdata[31:12], hwdata[7:6]};

  // Address phase
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      data_valid   <= 1'b0;
      data_write   <= 1'b0;
      data_listed  <= 1'b0;
      data_address <= '0;
      data_word    <= 1'b0;
    end else if (hready) begin
      data_valid   <= hsel & htrans[1];
      data_write   <= hwrite;
      data_listed  <= (haddr[11:2] <= 10'(ADDRESS_PARAM));
      data_address <= haddr[4:2];
      data_word    <= hsize == SIZE_WORD;
    end
  end

  // Write checks
  // Every write takes one wait state, in which hwdata is checked and
  // registered. hresp and hreadyout then come from registers only.
  assign write_phase    = data_valid & data_write & ~error_second;
  assign write_wait     = write_phase & ~write_checked;
  assign is_ctrl        = data_listed && data_address == ADDRESS_CTRL;
  assign is_config      = data_listed && data_address == ADDRESS_CONFIG;
  assign is_load        = data_listed && data_address == ADDRESS_LOAD;
  assign config_invalid = hwdata[5:0] == '0 || hwdata[5:0] > 6'd32 || hwdata[11:8] == '0;

  assign refuse = ~data_word
                | (is_config & config_invalid)
                | ((is_config | is_load) & load_busy)
                | (is_load & ~status_core_alive)
                | (is_ctrl & hwdata[0] & ~status_configured);

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      write_checked <= 1'b0;
    end else begin
      write_checked <= write_wait;
    end
  end

  always_ff @(posedge hclk) begin
    if (write_wait) begin
      write_refused <= refuse;
      write_data    <= hwdata[11:0];
    end
  end

  assign error_first = write_phase & write_checked & write_refused;
  assign commit      = write_phase & write_checked & ~write_refused;

  // Two-cycle ERROR response
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      error_second <= 1'b0;
    end else begin
      error_second <= error_first;
    end
  end

  assign hreadyout = ~(write_wait | error_first);
  assign hresp     = error_first | error_second;

  // Control and configuration
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      enable        <= 1'b0;
      config_groups <= 6'd32;
      config_iters  <= 4'd2;
    end else if (commit) begin
      if (is_ctrl) begin
        enable <= write_data[0];
      end
      if (is_config) begin
        config_groups <= write_data[5:0];
        config_iters  <= write_data[11:8];
      end
    end
  end

  // Load request and LOAD_BUSY. LOAD_BUSY rises with the LOAD write and falls
  // when the acknowledge of its request is seen; the core keeps a load that it
  // has acknowledged through a core reset until it sees the request fall. The
  // request rises only while the acknowledge of the last one is low, so a load
  // written before the handshake is at rest waits here with LOAD_BUSY high.
  assign load_start = commit & is_load & write_data[0];

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      load_busy    <= 1'b0;
      load_request <= 1'b0;
    end else if (load_request & load_ack) begin
      load_busy    <= 1'b0;
      load_request <= 1'b0;
    end else begin
      if (load_start) begin
        load_busy <= 1'b1;
      end
      if ((load_start | load_busy) & ~load_ack) begin
        load_request <= 1'b1;
      end
    end
  end

  // Held data has no reset, so a fabric reset during a load cannot change it
  always_ff @(posedge hclk) begin
    if (load_start) begin
      load_groups <= config_groups;
      load_iters  <= config_iters;
    end
  end

  // Read data
  always_comb begin
    read_word = '0;
    if (data_listed) begin
      case (data_address)
        ADDRESS_ID: begin
          read_word = ID_VALUE;
        end
        ADDRESS_CTRL: begin
          read_word[0] = enable;
        end
        ADDRESS_CONFIG: begin
          read_word[5:0]  = config_groups;
          read_word[11:8] = config_iters;
        end
        ADDRESS_STATUS: begin
          read_word[6:0] = {status_deficient, status_core_alive, load_busy,
                            status_apply_pending, status_configured,
                            status_running, status_idle};
        end
        ADDRESS_PARAM: begin
          read_word[1:0] = 2'(LANES);
        end
        default: begin
          read_word = '0;
        end
      endcase
    end
  end

  assign hrdata = (data_valid & ~data_write) ? read_word : 32'd0;

endmodule
