// -----------------------------------------------------------------------------
// svd_top.sv : subspace-iteration SVD tracker
// -----------------------------------------------------------------------------
module svd_top
  import svd_config_pkg::LANES;
(
  input  logic         clk,
  input  logic         rst_n,

  // Channel input
  input  logic         chan_valid,
  output logic         chan_ready,
  input  logic [127:0] chan_data,

  // Basis output
  output logic         basis_valid,
  input  logic         basis_ready,
  output logic [127:0] basis_data,
  output logic         basis_first,
  output logic [4:0]   basis_group,

  // AHB-Lite
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [2:0]   hburst,
  input  logic [3:0]   hprot,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata,

  // Test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  // Resets
  logic         sync_rst_n;
  logic         core_rst_n;
  logic [7:0]   node_rst_n;

  // Chains between nodes
  logic         node_reduce_valid [8];
  logic         node_reduce_kind [8];
  logic [127:0] node_reduce_data [8];
  logic         node_bcast_valid [1:7];
  logic [1:0]   node_bcast_kind [1:7];
  logic [127:0] node_bcast_data [1:7];

  // Broadcast register
  logic         top_bcast_valid;
  logic [1:0]   top_bcast_kind;
  logic [127:0] top_bcast_data;

  // Channel slice
  logic         channel_valid;
  logic [127:0] channel_data;
  logic         channel_take;
  logic         slot_loaded;
  logic [4:0]   lookup_group;
  logic         lookup_swap;
  logic [3:0]   lookup_exponent;

  // Sequencer
  logic         command_valid;
  logic [23:0]  command_data;
  logic         swap_sent;
  logic         ab_issue;
  logic [4:0]   ab_issue_group;
  logic         read_issue;
  logic [4:0]   read_issue_group;
  logic         factor_sent;
  logic         idle;

  // Orthonormalizer
  logic         ortho_in_valid;
  logic [127:0] ortho_in_data;
  logic [4:0]   ortho_in_group;
  logic         z_valid;
  logic [127:0] z_data;
  logic         z_ready;
  logic         factor_valid;
  logic [127:0] factor_data;
  logic         factor_ready;
  logic         deficient_pulse;

  // Basis output
  logic         basis_push;
  logic         basis_push_first;
  logic [4:0]   basis_push_group;
  logic [127:0] basis_push_data;
  logic         basis_pop;

  // Configuration
  logic         enable;
  logic         load_request;
  logic [5:0]   load_groups;
  logic [3:0]   load_iters;
  logic         load_ack;
  logic         status_idle;
  logic         status_running;
  logic         status_configured;
  logic         status_apply_pending;
  logic         status_core_alive;
  logic         status_deficient;
  logic         tracker_enable;
  logic         apply;
  logic [5:0]   groups;
  logic [3:0]   iters;

  logic         unused_scan;

  // Top chains are stitched after synthesis
  assign scan_out[19:16] = 4'b0000;
  assign unused_scan     = ^scan_in[19:16];

  // Core reset
  top_reset u_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (sync_rst_n),
    .core_rst_n (core_rst_n),
    .node_rst_n (node_rst_n)
  );

  // Nodes
  // Each hop is one node's output register straight into the next node's
  // input register, with nothing between them.
  svd_node u_node_0 (
    .clk              (clk),
    .rst_n            (node_rst_n[0]),
    .node_index       (3'd0),
    .reduce_in_valid  (1'b0),
    .reduce_in_kind   (1'b0),
    .reduce_in_data   (128'd0),
    .bcast_out_valid  (),
    .bcast_out_kind   (),
    .bcast_out_data   (),
    .reduce_out_valid (node_reduce_valid[0]),
    .reduce_out_kind  (node_reduce_kind[0]),
    .reduce_out_data  (node_reduce_data[0]),
    .bcast_in_valid   (node_bcast_valid[1]),
    .bcast_in_kind    (node_bcast_kind[1]),
    .bcast_in_data    (node_bcast_data[1]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[1:0]),
    .scan_out         (scan_out[1:0])
  );

  svd_node u_node_1 (
    .clk              (clk),
    .rst_n            (node_rst_n[1]),
    .node_index       (3'd1),
    .reduce_in_valid  (node_reduce_valid[0]),
    .reduce_in_kind   (node_reduce_kind[0]),
    .reduce_in_data   (node_reduce_data[0]),
    .bcast_out_valid  (node_bcast_valid[1]),
    .bcast_out_kind   (node_bcast_kind[1]),
    .bcast_out_data   (node_bcast_data[1]),
    .reduce_out_valid (node_reduce_valid[1]),
    .reduce_out_kind  (node_reduce_kind[1]),
    .reduce_out_data  (node_reduce_data[1]),
    .bcast_in_valid   (node_bcast_valid[2]),
    .bcast_in_kind    (node_bcast_kind[2]),
    .bcast_in_data    (node_bcast_data[2]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[3:2]),
    .scan_out         (scan_out[3:2])
  );

  svd_node u_node_2 (
    .clk              (clk),
    .rst_n            (node_rst_n[2]),
    .node_index       (3'd2),
    .reduce_in_valid  (node_reduce_valid[1]),
    .reduce_in_kind   (node_reduce_kind[1]),
    .reduce_in_data   (node_reduce_data[1]),
    .bcast_out_valid  (node_bcast_valid[2]),
    .bcast_out_kind   (node_bcast_kind[2]),
    .bcast_out_data   (node_bcast_data[2]),
    .reduce_out_valid (node_reduce_valid[2]),
    .reduce_out_kind  (node_reduce_kind[2]),
    .reduce_out_data  (node_reduce_data[2]),
    .bcast_in_valid   (node_bcast_valid[3]),
    .bcast_in_kind    (node_bcast_kind[3]),
    .bcast_in_data    (node_bcast_data[3]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[5:4]),
    .scan_out         (scan_out[5:4])
  );

  svd_node u_node_3 (
    .clk              (clk),
    .rst_n            (node_rst_n[3]),
    .node_index       (3'd3),
    .reduce_in_valid  (node_reduce_valid[2]),
    .reduce_in_kind   (node_reduce_kind[2]),
    .reduce_in_data   (node_reduce_data[2]),
    .bcast_out_valid  (node_bcast_valid[3]),
    .bcast_out_kind   (node_bcast_kind[3]),
    .bcast_out_data   (node_bcast_data[3]),
    .reduce_out_valid (node_reduce_valid[3]),
    .reduce_out_kind  (node_reduce_kind[3]),
    .reduce_out_data  (node_reduce_data[3]),
    .bcast_in_valid   (node_bcast_valid[4]),
    .bcast_in_kind    (node_bcast_kind[4]),
    .bcast_in_data    (node_bcast_data[4]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[7:6]),
    .scan_out         (scan_out[7:6])
  );

  svd_node u_node_4 (
    .clk              (clk),
    .rst_n            (node_rst_n[4]),
    .node_index       (3'd4),
    .reduce_in_valid  (node_reduce_valid[3]),
    .reduce_in_kind   (node_reduce_kind[3]),
    .reduce_in_data   (node_reduce_data[3]),
    .bcast_out_valid  (node_bcast_valid[4]),
    .bcast_out_kind   (node_bcast_kind[4]),
    .bcast_out_data   (node_bcast_data[4]),
    .reduce_out_valid (node_reduce_valid[4]),
    .reduce_out_kind  (node_reduce_kind[4]),
    .reduce_out_data  (node_reduce_data[4]),
    .bcast_in_valid   (node_bcast_valid[5]),
    .bcast_in_kind    (node_bcast_kind[5]),
    .bcast_in_data    (node_bcast_data[5]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[9:8]),
    .scan_out         (scan_out[9:8])
  );

  svd_node u_node_5 (
    .clk              (clk),
    .rst_n            (node_rst_n[5]),
    .node_index       (3'd5),
    .reduce_in_valid  (node_reduce_valid[4]),
    .reduce_in_kind   (node_reduce_kind[4]),
    .reduce_in_data   (node_reduce_data[4]),
    .bcast_out_valid  (node_bcast_valid[5]),
    .bcast_out_kind   (node_bcast_kind[5]),
    .bcast_out_data   (node_bcast_data[5]),
    .reduce_out_valid (node_reduce_valid[5]),
    .reduce_out_kind  (node_reduce_kind[5]),
    .reduce_out_data  (node_reduce_data[5]),
    .bcast_in_valid   (node_bcast_valid[6]),
    .bcast_in_kind    (node_bcast_kind[6]),
    .bcast_in_data    (node_bcast_data[6]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[11:10]),
    .scan_out         (scan_out[11:10])
  );

  svd_node u_node_6 (
    .clk              (clk),
    .rst_n            (node_rst_n[6]),
    .node_index       (3'd6),
    .reduce_in_valid  (node_reduce_valid[5]),
    .reduce_in_kind   (node_reduce_kind[5]),
    .reduce_in_data   (node_reduce_data[5]),
    .bcast_out_valid  (node_bcast_valid[6]),
    .bcast_out_kind   (node_bcast_kind[6]),
    .bcast_out_data   (node_bcast_data[6]),
    .reduce_out_valid (node_reduce_valid[6]),
    .reduce_out_kind  (node_reduce_kind[6]),
    .reduce_out_data  (node_reduce_data[6]),
    .bcast_in_valid   (node_bcast_valid[7]),
    .bcast_in_kind    (node_bcast_kind[7]),
    .bcast_in_data    (node_bcast_data[7]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[13:12]),
    .scan_out         (scan_out[13:12])
  );

  svd_node u_node_7 (
    .clk              (clk),
    .rst_n            (node_rst_n[7]),
    .node_index       (3'd7),
    .reduce_in_valid  (node_reduce_valid[6]),
    .reduce_in_kind   (node_reduce_kind[6]),
    .reduce_in_data   (node_reduce_data[6]),
    .bcast_out_valid  (node_bcast_valid[7]),
    .bcast_out_kind   (node_bcast_kind[7]),
    .bcast_out_data   (node_bcast_data[7]),
    .reduce_out_valid (node_reduce_valid[7]),
    .reduce_out_kind  (node_reduce_kind[7]),
    .reduce_out_data  (node_reduce_data[7]),
    .bcast_in_valid   (top_bcast_valid),
    .bcast_in_kind    (top_bcast_kind),
    .bcast_in_data    (top_bcast_data),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[15:14]),
    .scan_out         (scan_out[15:14])
  );

  // Reduce input register, stage 17
  reduce_port u_reduce_port (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .reduce_valid     (node_reduce_valid[7]),
    .reduce_kind      (node_reduce_kind[7]),
    .reduce_data      (node_reduce_data[7]),
    .ab_issue         (ab_issue),
    .ab_issue_group   (ab_issue_group),
    .read_issue       (read_issue),
    .read_issue_group (read_issue_group),
    .in_valid         (ortho_in_valid),
    .in_data          (ortho_in_data),
    .in_group         (ortho_in_group),
    .basis_push       (basis_push),
    .basis_push_first (basis_push_first),
    .basis_push_group (basis_push_group),
    .basis_push_data  (basis_push_data)
  );

  // Orthonormalizer
  orthonormalizer u_ortho (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .restart_clear   (apply),
    .in_valid        (ortho_in_valid),
    .in_data         (ortho_in_data),
    .in_group        (ortho_in_group),
    .z_valid         (z_valid),
    .z_data          (z_data),
    .z_ready         (z_ready),
    .factor_valid    (factor_valid),
    .factor_data     (factor_data),
    .factor_ready    (factor_ready),
    .deficient_pulse (deficient_pulse)
  );

  // Channel input
  channel_slice u_channel (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .sync_rst_n      (sync_rst_n),
    .scan_en         (scan_en),
    .chan_valid      (chan_valid),
    .chan_ready      (chan_ready),
    .chan_data       (chan_data),
    .beat_valid      (channel_valid),
    .beat_data       (channel_data),
    .beat_take       (channel_take),
    .swap_sent       (swap_sent),
    .slot_loaded     (slot_loaded),
    .lookup_group    (lookup_group),
    .lookup_swap     (lookup_swap),
    .lookup_exponent (lookup_exponent)
  );

  // Sequencer
  top_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .enable           (tracker_enable),
    .apply            (apply),
    .groups           (groups),
    .iters            (iters),
    .idle             (idle),
    .slot_loaded      (slot_loaded),
    .lookup_group     (lookup_group),
    .lookup_swap      (lookup_swap),
    .lookup_exponent  (lookup_exponent),
    .factor_sent      (factor_sent),
    .basis_push       (basis_push),
    .basis_pop        (basis_pop),
    .command_valid    (command_valid),
    .command_data     (command_data),
    .swap_sent        (swap_sent),
    .ab_issue         (ab_issue),
    .ab_issue_group   (ab_issue_group),
    .read_issue       (read_issue),
    .read_issue_group (read_issue_group)
  );

  // Broadcast register
  bcast_arbiter u_bcast (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .command_valid (command_valid),
    .command_data  (command_data),
    .z_valid       (z_valid),
    .z_data        (z_data),
    .z_ready       (z_ready),
    .factor_valid  (factor_valid),
    .factor_data   (factor_data),
    .factor_ready  (factor_ready),
    .beat_valid    (channel_valid),
    .beat_data     (channel_data),
    .beat_take     (channel_take),
    .bcast_valid   (top_bcast_valid),
    .bcast_kind    (top_bcast_kind),
    .bcast_data    (top_bcast_data),
    .factor_sent   (factor_sent)
  );

  // Basis output
  basis_fifo u_basis_fifo (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .sync_rst_n  (sync_rst_n),
    .scan_en     (scan_en),
    .push        (basis_push),
    .push_first  (basis_push_first),
    .push_group  (basis_push_group),
    .push_data   (basis_push_data),
    .basis_valid (basis_valid),
    .basis_ready (basis_ready),
    .basis_data  (basis_data),
    .basis_first (basis_first),
    .basis_group (basis_group),
    .pop         (basis_pop)
  );

  // Registers
  ahb_regs #(
    .LANES (LANES)
  ) u_regs (
    .hclk                 (hclk),
    .hresetn              (hresetn),
    .hsel                 (hsel),
    .haddr                (haddr),
    .htrans               (htrans),
    .hwrite               (hwrite),
    .hsize                (hsize),
    .hburst               (hburst),
    .hprot                (hprot),
    .hwdata               (hwdata),
    .hready               (hready),
    .hreadyout            (hreadyout),
    .hresp                (hresp),
    .hrdata               (hrdata),
    .status_idle          (status_idle),
    .status_running       (status_running),
    .status_configured    (status_configured),
    .status_apply_pending (status_apply_pending),
    .status_core_alive    (status_core_alive),
    .status_deficient     (status_deficient),
    .load_ack             (load_ack),
    .enable               (enable),
    .load_request         (load_request),
    .load_groups          (load_groups),
    .load_iters           (load_iters)
  );

  // Clock crossing
  config_cdc u_config_cdc (
    .hclk                 (hclk),
    .hresetn              (hresetn),
    .enable               (enable),
    .load_request         (load_request),
    .load_groups          (load_groups),
    .load_iters           (load_iters),
    .load_ack             (load_ack),
    .status_idle          (status_idle),
    .status_running       (status_running),
    .status_configured    (status_configured),
    .status_apply_pending (status_apply_pending),
    .status_core_alive    (status_core_alive),
    .status_deficient     (status_deficient),
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .idle                 (idle),
    .deficient_pulse      (deficient_pulse),
    .tracker_enable       (tracker_enable),
    .apply                (apply),
    .groups               (groups),
    .iters                (iters)
  );

endmodule
