// Compare gate mutant check
module compare_gate_proof
  import perm_pkg::*;
(
  input  logic                     core_rst_in_n,

  // Tile control inputs
  input  logic                     op_valid_in,
  input  logic                     ctl_mode_fw_in,
  input  logic                     ctl_index_req_in,
  input  logic                     ctl_index_sel_in,
  input  logic [13:0]              status_in,
  input  logic [COLOUR_BITS-1:0]   colour_in,

  // Data into the banks
  input  logic [GROUP_INDEX-1:0]   head_index,
  input  logic [GROUP_INDEX-1:0]   prefetch_index,
  input  logic [TILE_SWITCHES-1:0] solver_settings
);

  logic core_clk;
  logic core_rst_n;
  logic first_step;

  // Clock, reset and first step
  formal_core_clock u_core_clock (
    .clk (core_clk)
  );

  formal_first_step u_first_step (
    .first (first_step)
  );

  perm_reset_sync u_core_reset (
    .clk         (core_clk),
    .async_rst_n (core_rst_in_n),
    .rst_n       (core_rst_n)
  );

  // Register the control inputs on core_clk
  // Each of them is a flop output in the block, so it changes only just after a rising edge and
  // never between the latch of a clock gate and the edge.
  logic                   op_valid;
  logic                   ctl_mode_fw;
  logic                   ctl_index_req;
  logic                   ctl_index_sel;
  logic [13:0]            status;
  logic [COLOUR_BITS-1:0] colour;

  always_ff @(posedge core_clk) begin
    op_valid      <= op_valid_in;
    ctl_mode_fw   <= ctl_mode_fw_in;
    ctl_index_req <= ctl_index_req_in;
    ctl_index_sel <= ctl_index_sel_in;
    status        <= status_in;
    colour        <= colour_in;
  end

  // Tile clocks, reset and control in func mode
  // scan_en is static and low in func mode (Test modes).
  // The control unit is real, and every unit that drives it is cut, so its bank and tag writes
  // and its mode follow any sequence that the tile can produce.
  logic free_clk;
  logic tile_clk;
  logic root_enable;
  logic core_reset_n;

  perm_tile_clocking u_clocking (
    .core_clk    (core_clk),
    .ring_clk    (1'b0),
    .shift_clk   (1'b0),
    .scan_en     (1'b0),
    .root_enable (root_enable),
    .free_clk    (free_clk),
    .tile_clk    (tile_clk),
    .node_clk    ()
  );

  perm_tile_reset u_reset (
    .free_clk     (free_clk),
    .node_clk     (1'b0),
    .core_rst_n   (core_rst_n),
    .ring_rst_n   (1'b1),
    .core_reset_n (core_reset_n),
    .ring_reset_n ()
  );

  logic mode_fw;
  logic mode_next;
  logic index_request;
  logic index_select;
  logic part_tag_load;
  logic part_write;
  logic fw_input_write;
  logic fw_output_write;

  perm_tile_control u_control (
    .free_clk          (free_clk),
    .tile_clk          (tile_clk),
    .core_reset_n      (core_reset_n),
    .scan_en           (1'b0),
    .ctl_mode_fw       (ctl_mode_fw),
    .ctl_index_req     (ctl_index_req),
    .ctl_index_sel     (ctl_index_sel),
    .ctl_solve_done    (),
    .ctl_idle          (),
    .mode_fw           (mode_fw),
    .mode_next         (mode_next),
    .index_request     (index_request),
    .index_select      (index_select),
    .op_valid          (op_valid),
    .head_valid        (status[0]),
    .head_match        (status[1]),
    .head_index        (head_index),
    .buffer_busy       (status[2]),
    .half_valid        (status[3]),
    .array_valid       (status[4]),
    .serializer_busy   (status[5]),
    .deserializer_busy (status[6]),
    .gather_valid      (status[7]),
    .output_valid      (status[8]),
    .res_valid         (status[9]),
    .transfer_busy     (status[10]),
    .colour_done       (status[11]),
    .colour            (colour),
    .solver_busy       (status[12]),
    .solver_done       (status[13]),
    .solver_clk        (),
    .solver_start      (),
    .solver_scatter    (),
    .solver_vector     (),
    .part_tag_load     (part_tag_load),
    .part_write        (part_write),
    .fw_input_write    (fw_input_write),
    .fw_output_write   (fw_output_write),
    .root_enable       (root_enable)
  );

  // Original and mutant banks
  logic [GROUP_INDEX-1:0]   fw_tag;
  logic [GROUP_INDEX-1:0]   compare_tag;
  logic                     bank_valid_next;
  logic [TILE_SWITCHES-1:0] input_settings;
  logic [TILE_SWITCHES-1:0] output_settings;
  logic [GROUP_INDEX-1:0]   mutant_fw_tag;
  logic [GROUP_INDEX-1:0]   mutant_compare_tag;
  logic                     mutant_bank_valid_next;
  logic [TILE_SWITCHES-1:0] mutant_input_settings;
  logic [TILE_SWITCHES-1:0] mutant_output_settings;

  perm_tile_banks u_banks (
    .tile_clk        (tile_clk),
    .core_reset_n    (core_reset_n),
    .scan_en         (1'b0),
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

  perm_tile_banks_mutant u_mutant (
    .tile_clk        (tile_clk),
    .core_reset_n    (core_reset_n),
    .scan_en         (1'b0),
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
    .fw_tag          (mutant_fw_tag),
    .compare_tag     (mutant_compare_tag),
    .bank_valid_next (mutant_bank_valid_next),
    .input_settings  (mutant_input_settings),
    .output_settings (mutant_output_settings)
  );

  // Start in reset from one power-up state
  // The trace opens with the core reset through its synchronizer and in the tile. After the
  // second cycle the reset input is free, so resets of any length come at any time.
  logic [1:0] cycles;

  always_ff @(posedge core_clk) begin
    if (cycles != 2'd3) begin
      cycles <= cycles + 2'd1;
    end
  end

  always_comb begin
    if (first_step) begin
      assume (cycles == 2'd0);
      assume (!core_clk);
      assume (!u_core_reset.u_sync.first_stage && !u_core_reset.rst_n_sync && !core_rst_n && !core_reset_n);
      assume (u_mutant.part_valid == u_banks.part_valid);
      assume (u_mutant.fw_valid == u_banks.fw_valid);
      assume (u_mutant.part_tag == u_banks.part_tag);
      assume (u_mutant.fw_tag == u_banks.fw_tag);
      assume (u_mutant.compare_tag == u_banks.compare_tag);
      assume (u_mutant.part_bank == u_banks.part_bank);
      assume (u_mutant.fw_input_bank == u_banks.fw_input_bank);
      assume (u_mutant.fw_output_bank == u_banks.fw_output_bank);
      assume (u_mutant.input_settings == u_banks.input_settings);
      assume (u_mutant.output_settings == u_banks.output_settings);
    end
    if (cycles < 2'd2) begin
      assume (!core_rst_in_n);
    end
  end

  // Compare what the rest of the tile sees
  always_comb begin
    assert (mutant_fw_tag == fw_tag);
    assert (mutant_compare_tag == compare_tag);
    assert (mutant_bank_valid_next == bank_valid_next);
    assert (mutant_input_settings == input_settings);
    assert (mutant_output_settings == output_settings);
  end

endmodule
