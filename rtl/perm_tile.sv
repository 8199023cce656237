// Permute tile
module perm_tile
  import perm_pkg::*;
(
  // Lane edge
  input  logic                     op_valid,
  output logic                     op_ready,
  input  logic [GROUP_DATA-1:0]    op_data,
  input  logic [GROUP_INDEX-1:0]   op_index,
  output logic                     res_valid,
  output logic [GROUP_DATA-1:0]    res_data,

  // Clocks, resets and test
  input  logic                     core_clk,
  input  logic                     ring_clk,
  input  logic                     shift_clk,
  input  logic                     core_rst_n,
  input  logic                     ring_rst_n,
  input  logic                     test_mode,
  input  logic                     scan_en,
  input  logic [TILE_CHAINS-1:0]   scan_in,
  output logic [TILE_CHAINS-1:0]   scan_out,
  input  logic [2:0]               tile_id,

  // Configuration ring
  input  logic [RING_BITS-1:0]     ring_in_data,
  input  logic                     ring_in_frame,
  output logic [RING_BITS-1:0]     ring_out_data,
  output logic                     ring_out_frame,

  // Beat links
  output logic [BEAT_BITS-1:0]     beat_out_data,
  input  logic [BEAT_BITS-1:0]     beat_in_data,

  // Spine control
  output logic                     ctl_fw_present,
  output logic                     ctl_fw_match,
  output logic                     ctl_idle,
  output logic                     ctl_prefetch_loaded,
  output logic                     ctl_index_valid,
  output logic                     ctl_solve_done,
  input  logic                     ctl_mode_fw,
  input  logic                     ctl_launch,
  input  logic                     ctl_open,
  input  logic                     ctl_res_valid,
  input  logic                     ctl_index_req,
  input  logic                     ctl_index_sel,
  input  logic                     ctl_colour_valid
);

  logic                     free_clk;
  logic                     tile_clk;
  logic                     node_clk;
  logic                     solver_clk;
  logic                     root_enable;
  logic                     core_reset_n;
  logic                     ring_reset_n;

  logic                     mode_fw;
  logic                     mode_next;
  logic                     accept;
  logic                     advance;
  logic                     buffer_busy;
  logic                     head_valid;
  logic                     head_match;
  logic [GROUP_DATA-1:0]    head_data;
  logic [GROUP_INDEX-1:0]   head_index;

  logic [GROUP_INDEX-1:0]   fw_tag;
  logic [GROUP_INDEX-1:0]   compare_tag;
  logic                     bank_valid_next;
  logic                     index_request;
  logic                     index_select;
  logic [TILE_SWITCHES-1:0] input_settings;
  logic [TILE_SWITCHES-1:0] output_settings;

  logic                     half_valid;
  logic                     array_valid;
  logic [GROUP_DATA-1:0]    array_data;
  logic                     serializer_busy;
  logic                     index_load;
  logic [BEAT_BITS-1:0]     index_beat;
  logic [BEAT_BITS-1:0]     beat_data;
  logic                     colour_beat;
  logic                     deserializer_busy;
  logic                     gather_valid;
  logic [GROUP_DATA-1:0]    gather_data;
  logic                     output_valid;
  logic [GROUP_DATA-1:0]    output_data;

  logic                     transfer_busy;
  logic                     colour_done;
  logic [COLOUR_BITS-1:0]   colour;
  logic                     prefetch_valid;
  logic [GROUP_INDEX-1:0]   prefetch_index;

  logic                     solver_start;
  logic                     solver_scatter;
  logic [GROUP_LANES*LOCAL_BITS-1:0] solver_vector;
  logic                     solver_busy;
  logic                     solver_done;
  logic [TILE_SWITCHES-1:0] solver_settings;
  logic                     part_tag_load;
  logic                     part_write;
  logic                     fw_input_write;
  logic                     fw_output_write;

  logic                     ring_write_valid;
  logic [3:0]               ring_write_register;
  logic [8*PREFETCH_BYTES-1:0] ring_write_data;

  // Chains are stitched by the flow
  assign scan_out = '0;

  // Clocks and resets
  perm_tile_clocking u_clocking (
    .core_clk    (core_clk),
    .ring_clk    (ring_clk),
    .shift_clk   (shift_clk),
    .scan_en     (scan_en),
    .root_enable (root_enable),
    .free_clk    (free_clk),
    .tile_clk    (tile_clk),
    .node_clk    (node_clk)
  );

  perm_tile_reset u_reset (
    .free_clk     (free_clk),
    .node_clk     (node_clk),
    .core_rst_n   (core_rst_n),
    .ring_rst_n   (ring_rst_n),
    .core_reset_n (core_reset_n),
    .ring_reset_n (ring_reset_n)
  );

  // Operand path
  perm_tile_operand_buffer u_operand_buffer (
    .free_clk        (free_clk),
    .tile_clk        (tile_clk),
    .core_rst_n      (core_rst_n),
    .core_reset_n    (core_reset_n),
    .op_valid        (op_valid),
    .op_ready        (op_ready),
    .op_data         (op_data),
    .op_index        (op_index),
    .ctl_open        (ctl_open),
    .ctl_mode_fw     (ctl_mode_fw),
    .ctl_launch      (ctl_launch),
    .mode_fw         (mode_fw),
    .ctl_fw_present  (ctl_fw_present),
    .ctl_fw_match    (ctl_fw_match),
    .mode_next       (mode_next),
    .compare_tag     (compare_tag),
    .bank_valid_next (bank_valid_next),
    .accept          (accept),
    .advance         (advance),
    .buffer_busy     (buffer_busy),
    .head_valid      (head_valid),
    .head_match      (head_match),
    .head_data       (head_data),
    .head_index      (head_index)
  );

  perm_tile_input_array u_input_array (
    .tile_clk     (tile_clk),
    .core_reset_n (core_reset_n),
    .scan_en      (scan_en),
    .head_valid   (head_valid),
    .head_match   (head_match),
    .enter        (advance | ctl_launch),
    .head_data    (head_data),
    .settings     (input_settings),
    .half_valid   (half_valid),
    .array_valid  (array_valid),
    .array_data   (array_data)
  );

  perm_tile_serializer u_serializer (
    .tile_clk        (tile_clk),
    .core_reset_n    (core_reset_n),
    .mode_fw         (mode_fw),
    .array_valid     (array_valid),
    .array_data      (array_data),
    .index_load      (index_load),
    .index_beat      (index_beat),
    .serializer_busy (serializer_busy),
    .beat_out_data   (beat_out_data)
  );

  perm_tile_deserializer u_deserializer (
    .tile_clk          (tile_clk),
    .core_reset_n      (core_reset_n),
    .scan_en           (scan_en),
    .mode_fw           (mode_fw),
    .beat_in_data      (beat_in_data),
    .ctl_res_valid     (ctl_res_valid),
    .ctl_colour_valid  (ctl_colour_valid),
    .beat_data         (beat_data),
    .colour_beat       (colour_beat),
    .array_valid       (array_valid),
    .array_data        (array_data),
    .deserializer_busy (deserializer_busy),
    .gather_valid      (gather_valid),
    .gather_data       (gather_data)
  );

  perm_tile_output_array u_output_array (
    .tile_clk     (tile_clk),
    .core_reset_n (core_reset_n),
    .scan_en      (scan_en),
    .gather_valid (gather_valid),
    .gather_data  (gather_data),
    .settings     (output_settings),
    .output_valid (output_valid),
    .output_data  (output_data)
  );

  perm_tile_result u_result (
    .tile_clk     (tile_clk),
    .core_reset_n (core_reset_n),
    .output_valid (output_valid),
    .output_data  (output_data),
    .res_valid    (res_valid),
    .res_data     (res_data)
  );

  // Routes
  perm_tile_banks u_banks (
    .tile_clk        (tile_clk),
    .core_reset_n    (core_reset_n),
    .scan_en         (scan_en),
    .mode_fw         (mode_fw),
    .mode_next       (mode_next),
    .part_tag_load   (part_tag_load),
    .fw_tag_load     (index_request),
    .fw_tag_select   (index_select),
    .head_index      (head_index),
    .prefetch_index  (prefetch_index),
    .part_write      (part_write),
    .fw_input_write  (fw_input_write),
    .fw_output_write (fw_output_write),
    .solver_settings (solver_settings),
    .fw_tag          (fw_tag),
    .compare_tag     (compare_tag),
    .bank_valid_next (bank_valid_next),
    .input_settings  (input_settings),
    .output_settings (output_settings)
  );

  perm_route_solver u_solver (
    .clk      (solver_clk),
    .rst_n    (core_reset_n),
    .start    (solver_start),
    .scatter  (solver_scatter),
    .vector   (solver_vector),
    .busy     (solver_busy),
    .done     (solver_done),
    .settings (solver_settings)
  );

  perm_tile_transfers u_transfers (
    .free_clk            (free_clk),
    .tile_clk            (tile_clk),
    .core_reset_n        (core_reset_n),
    .scan_en             (scan_en),
    .ctl_index_req       (ctl_index_req),
    .ctl_index_sel       (ctl_index_sel),
    .index_request       (index_request),
    .index_select        (index_select),
    .fw_tag              (fw_tag),
    .ctl_index_valid     (ctl_index_valid),
    .index_load          (index_load),
    .index_beat          (index_beat),
    .prefetch_valid      (prefetch_valid),
    .ctl_prefetch_loaded (ctl_prefetch_loaded),
    .colour_beat         (colour_beat),
    .beat_data           (beat_data),
    .colour_done         (colour_done),
    .colour              (colour),
    .transfer_busy       (transfer_busy)
  );

  perm_tile_control u_control (
    .free_clk          (free_clk),
    .tile_clk          (tile_clk),
    .core_reset_n      (core_reset_n),
    .scan_en           (scan_en),
    .ctl_mode_fw       (ctl_mode_fw),
    .ctl_index_req     (ctl_index_req),
    .ctl_index_sel     (ctl_index_sel),
    .ctl_solve_done    (ctl_solve_done),
    .ctl_idle          (ctl_idle),
    .mode_fw           (mode_fw),
    .mode_next         (mode_next),
    .index_request     (index_request),
    .index_select      (index_select),
    .op_valid          (op_valid),
    .head_valid        (head_valid),
    .head_match        (head_match),
    .head_index        (head_index),
    .buffer_busy       (buffer_busy),
    .half_valid        (half_valid),
    .array_valid       (array_valid),
    .serializer_busy   (serializer_busy),
    .deserializer_busy (deserializer_busy),
    .gather_valid      (gather_valid),
    .output_valid      (output_valid),
    .res_valid         (res_valid),
    .transfer_busy     (transfer_busy),
    .colour_done       (colour_done),
    .colour            (colour),
    .solver_busy       (solver_busy),
    .solver_done       (solver_done),
    .solver_clk        (solver_clk),
    .solver_start      (solver_start),
    .solver_scatter    (solver_scatter),
    .solver_vector     (solver_vector),
    .part_tag_load     (part_tag_load),
    .part_write        (part_write),
    .fw_input_write    (fw_input_write),
    .fw_output_write   (fw_output_write),
    .root_enable       (root_enable)
  );

  // Configuration ring and prefetch crossing
  perm_ring_node #(
    .REGISTER0_BYTES (PREFETCH_BYTES),
    .REGISTER1_BYTES (0)
  ) u_ring_node (
    .clk            (node_clk),
    .rst_n          (ring_reset_n),
    .node_address   ({1'b0, tile_id}),
    .in_data        (ring_in_data),
    .in_frame       (ring_in_frame),
    .out_data       (ring_out_data),
    .out_frame      (ring_out_frame),
    .write_valid    (ring_write_valid),
    .write_register (ring_write_register),
    .write_data     (ring_write_data)
  );

  // The crossing's core register holds the prefetch vector until the next frame, so the tile keeps
  // no copy of its own.
  perm_config_crossing #(
    .WIDTH (GROUP_INDEX)
  ) u_prefetch_crossing (
    .ring_clk   (node_clk),
    .ring_rst_n (ring_reset_n),
    .load       (ring_write_valid),
    .load_data  (ring_write_data[GROUP_INDEX-1:0]),
    .ring_busy  (),
    .core_clk   (free_clk),
    .core_rst_n (core_reset_n),
    .core_valid (prefetch_valid),
    .core_data  (prefetch_index)
  );


endmodule
