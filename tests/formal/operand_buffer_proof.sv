// Operand buffer mutant check
module operand_buffer_proof
  import perm_pkg::*;
(
  input  logic                       core_rst_in_n,

  // Lane edge of tile 0
  input  logic                       op_valid_in,
  input  logic [GROUP_DATA-1:0]      op_data_in,
  input  logic [GROUP_INDEX-1:0]     op_index_in,

  // Tile units that are cut out
  input  logic [GROUP_INDEX-1:0]     compare_tag_in,
  input  logic                       bank_valid_next_in,
  input  logic [TILE_SWITCHES-1:0]   input_settings_in,
  input  logic [5:0]                 busy_in,
  input  logic                       colour_done_in,
  input  logic [COLOUR_BITS-1:0]     colour_in,
  input  logic                       solver_busy_in,
  input  logic                       solver_done_in,

  // Tiles 1 to 7 and the spine's other inputs
  input  logic [GROUPS-1:1]          other_present_in,
  input  logic [GROUPS-1:1]          other_match_in,
  input  logic [GROUPS-1:1]          other_idle_in,
  input  logic [GROUPS-1:0]          prefetch_loaded_in,
  input  logic [GROUPS-1:1]          other_done_in,
  input  logic                       requested_mode_in,
  input  logic                       prefetch_command_in,
  input  logic                       router_colour_valid_in,
  input  logic                       router_done_in,
  input  logic                       router_middle_write_in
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
  // Each of them is a flop output or a port sampled on core_clk, so it changes only just after a
  // rising edge and never between the latch of a clock gate and the edge. Data, indices, tags and settings reach
  // only flop inputs and stay free at every step.
  logic               op_valid;
  logic [5:0]         busy;
  logic               colour_done;
  logic               solver_busy;
  logic               solver_done;
  logic [GROUPS-1:1]  other_present;
  logic [GROUPS-1:1]  other_match;
  logic [GROUPS-1:1]  other_idle;
  logic [GROUPS-1:0]  prefetch_loaded;
  logic [GROUPS-1:1]  other_done;
  logic               requested_mode;
  logic               prefetch_command;
  logic               router_colour_valid;
  logic               router_done;
  logic               router_middle_write;

  always_ff @(posedge core_clk) begin
    op_valid            <= op_valid_in;
    busy                <= busy_in;
    colour_done         <= colour_done_in;
    solver_busy         <= solver_busy_in;
    solver_done         <= solver_done_in;
    other_present       <= other_present_in;
    other_match         <= other_match_in;
    other_idle          <= other_idle_in;
    prefetch_loaded     <= prefetch_loaded_in;
    other_done          <= other_done_in;
    requested_mode      <= requested_mode_in;
    prefetch_command    <= prefetch_command_in;
    router_colour_valid <= router_colour_valid_in;
    router_done         <= router_done_in;
    router_middle_write <= router_middle_write_in;
  end

  wire [GROUP_DATA-1:0]    op_data        = op_data_in;
  wire [GROUP_INDEX-1:0]   op_index       = op_index_in;
  wire [GROUP_INDEX-1:0]   compare_tag    = compare_tag_in;
  wire                     bank_valid_next = bank_valid_next_in;
  wire [TILE_SWITCHES-1:0] input_settings = input_settings_in;
  wire [COLOUR_BITS-1:0]   colour         = colour_in;

  // Spine control with tile 0 real
  logic              spine_mode_fw;
  logic              launch;
  logic [GROUPS-1:0] open;
  logic              res_beat_valid;
  logic              index_req;
  logic              index_sel;
  logic              colour_valid;
  logic              tile_present;
  logic              tile_match;
  logic              tile_idle;
  logic              tile_done;

  perm_spine_control u_spine (
    .clk                 (core_clk),
    .rst_n               (core_rst_n),
    .fw_present          ({other_present, tile_present}),
    .fw_match            ({other_match, tile_match}),
    .tile_idle           ({other_idle, tile_idle}),
    .prefetch_loaded     (prefetch_loaded),
    .solve_done          ({other_done, tile_done}),
    .requested_mode      (requested_mode),
    .prefetch_command    (prefetch_command),
    .prefetch_taken      (),
    .router_colour_valid (router_colour_valid),
    .router_done         (router_done),
    .router_middle_write (router_middle_write),
    .mode_fw             (spine_mode_fw),
    .launch              (launch),
    .open                (open),
    .res_valid           (res_beat_valid),
    .index_req           (index_req),
    .index_sel           (index_sel),
    .colour_valid        (colour_valid),
    .router_enable       (),
    .merge_enable        ()
  );

  // Tile 0 clocks and reset in func mode
  // scan_en and test_mode are static and low in func mode (Test modes), and the ring side of the
  // tile reaches none of these units.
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

  // Original buffer, input array and control of tile 0
  logic                              op_ready;
  logic                              mode_fw;
  logic                              mode_next;
  logic                              accept;
  logic                              advance;
  logic                              buffer_busy;
  logic                              head_valid;
  logic                              head_match;
  logic [GROUP_DATA-1:0]             head_data;
  logic [GROUP_INDEX-1:0]            head_index;
  logic                              half_valid;
  logic                              array_valid;
  logic [GROUP_DATA-1:0]             array_data;
  logic                              index_request;
  logic                              index_select;
  logic                              solver_clk;
  logic                              solver_start;
  logic                              solver_scatter;
  logic [GROUP_LANES*LOCAL_BITS-1:0] solver_vector;
  logic                              part_tag_load;
  logic                              part_write;
  logic                              fw_input_write;
  logic                              fw_output_write;

  perm_tile_operand_buffer u_buffer (
    .free_clk        (free_clk),
    .tile_clk        (tile_clk),
    .core_rst_n      (core_rst_n),
    .core_reset_n    (core_reset_n),
    .op_valid        (op_valid),
    .op_ready        (op_ready),
    .op_data         (op_data),
    .op_index        (op_index),
    .ctl_open        (open[0]),
    .ctl_mode_fw     (spine_mode_fw),
    .ctl_launch      (launch),
    .ctl_fw_present  (tile_present),
    .ctl_fw_match    (tile_match),
    .mode_fw         (mode_fw),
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

  perm_tile_input_array u_array (
    .tile_clk     (tile_clk),
    .core_reset_n (core_reset_n),
    .scan_en      (1'b0),
    .head_valid   (head_valid),
    .head_match   (head_match),
    .enter        (advance | launch),
    .head_data    (head_data),
    .settings     (input_settings),
    .half_valid   (half_valid),
    .array_valid  (array_valid),
    .array_data   (array_data)
  );

  perm_tile_control u_control (
    .free_clk          (free_clk),
    .tile_clk          (tile_clk),
    .core_reset_n      (core_reset_n),
    .scan_en           (1'b0),
    .ctl_mode_fw       (spine_mode_fw),
    .ctl_index_req     (index_req),
    .ctl_index_sel     (index_sel),
    .ctl_solve_done    (tile_done),
    .ctl_idle          (tile_idle),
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
    .serializer_busy   (busy[0]),
    .deserializer_busy (busy[1]),
    .gather_valid      (busy[2]),
    .output_valid      (busy[3]),
    .res_valid         (busy[4]),
    .transfer_busy     (busy[5]),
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

  // Start in reset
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
    end
    if (cycles < 2'd2) begin
      assume (!core_rst_in_n);
    end
  end

  // Facts about the launch
  // LEMMAS proves them on the original tile and spine. The mutant check assumes them, which is
  // sound because the mutant tile sees the same inputs as the original for as long as their
  // outputs agree.
  logic launch_seen;

  always_ff @(posedge core_clk) begin
    launch_seen <= launch;
  end

  wire after_reset  = cycles != 2'd0;
  wire fact_open    = !(launch && open[0]);
  wire fact_spare   = !(launch && u_buffer.entry_valid[!u_buffer.read_pointer]);
  wire fact_head    = !launch || (head_valid && head_match && mode_next);
  wire fact_spacing = !(launch && launch_seen);

`ifdef LEMMAS
  always_comb begin
    if (after_reset) begin
      assert (fact_open);
      assert (fact_spare);
      assert (fact_head);
      assert (fact_spacing);
    end
  end
`else
  always_comb begin
    if (after_reset) begin
      assume (fact_open && fact_spare && fact_head && fact_spacing);
    end
  end
`endif

`ifdef MITER
  // Mutant buffer and copies of the two units that read its head
  // Every input that the rest of the tile drives comes from the original. Where the outputs of
  // these three units equal the originals', the tile with the mutant behaves exactly as the
  // original one.
  logic                              mutant_op_ready;
  logic                              mutant_present;
  logic                              mutant_fw_match;
  logic                              mutant_accept;
  logic                              mutant_advance;
  logic                              mutant_busy;
  logic                              mutant_head_valid;
  logic                              mutant_head_match;
  logic [GROUP_DATA-1:0]             mutant_head_data;
  logic [GROUP_INDEX-1:0]            mutant_head_index;
  logic                              copy_half_valid;
  logic                              copy_array_valid;
  logic [GROUP_DATA-1:0]             copy_array_data;
  logic                              copy_solve_done;
  logic                              copy_idle;
  logic                              copy_mode_fw;
  logic                              copy_mode_next;
  logic                              copy_index_request;
  logic                              copy_index_select;
  logic                              copy_solver_clk;
  logic                              copy_solver_start;
  logic                              copy_solver_scatter;
  logic [GROUP_LANES*LOCAL_BITS-1:0] copy_solver_vector;
  logic                              copy_part_tag_load;
  logic                              copy_part_write;
  logic                              copy_fw_input_write;
  logic                              copy_fw_output_write;
  logic                              copy_root_enable;

  perm_tile_operand_buffer_mutant u_mutant (
    .free_clk        (free_clk),
    .tile_clk        (tile_clk),
    .core_rst_n      (core_rst_n),
    .core_reset_n    (core_reset_n),
    .op_valid        (op_valid),
    .op_ready        (mutant_op_ready),
    .op_data         (op_data),
    .op_index        (op_index),
    .ctl_open        (open[0]),
    .ctl_mode_fw     (spine_mode_fw),
    .ctl_launch      (launch),
    .ctl_fw_present  (mutant_present),
    .ctl_fw_match    (mutant_fw_match),
    .mode_fw         (mode_fw),
    .mode_next       (mode_next),
    .compare_tag     (compare_tag),
    .bank_valid_next (bank_valid_next),
    .accept          (mutant_accept),
    .advance         (mutant_advance),
    .buffer_busy     (mutant_busy),
    .head_valid      (mutant_head_valid),
    .head_match      (mutant_head_match),
    .head_data       (mutant_head_data),
    .head_index      (mutant_head_index)
  );

  perm_tile_input_array u_copy_array (
    .tile_clk     (tile_clk),
    .core_reset_n (core_reset_n),
    .scan_en      (1'b0),
    .head_valid   (mutant_head_valid),
    .head_match   (mutant_head_match),
    .enter        (mutant_advance | launch),
    .head_data    (mutant_head_data),
    .settings     (input_settings),
    .half_valid   (copy_half_valid),
    .array_valid  (copy_array_valid),
    .array_data   (copy_array_data)
  );

  perm_tile_control u_copy_control (
    .free_clk          (free_clk),
    .tile_clk          (tile_clk),
    .core_reset_n      (core_reset_n),
    .scan_en           (1'b0),
    .ctl_mode_fw       (spine_mode_fw),
    .ctl_index_req     (index_req),
    .ctl_index_sel     (index_sel),
    .ctl_solve_done    (copy_solve_done),
    .ctl_idle          (copy_idle),
    .mode_fw           (copy_mode_fw),
    .mode_next         (copy_mode_next),
    .index_request     (copy_index_request),
    .index_select      (copy_index_select),
    .op_valid          (op_valid),
    .head_valid        (mutant_head_valid),
    .head_match        (mutant_head_match),
    .head_index        (mutant_head_index),
    .buffer_busy       (mutant_busy),
    .half_valid        (copy_half_valid),
    .array_valid       (copy_array_valid),
    .serializer_busy   (busy[0]),
    .deserializer_busy (busy[1]),
    .gather_valid      (busy[2]),
    .output_valid      (busy[3]),
    .res_valid         (busy[4]),
    .transfer_busy     (busy[5]),
    .colour_done       (colour_done),
    .colour            (colour),
    .solver_busy       (solver_busy),
    .solver_done       (solver_done),
    .solver_clk        (copy_solver_clk),
    .solver_start      (copy_solver_start),
    .solver_scatter    (copy_solver_scatter),
    .solver_vector     (copy_solver_vector),
    .part_tag_load     (copy_part_tag_load),
    .part_write        (copy_part_write),
    .fw_input_write    (copy_fw_input_write),
    .fw_output_write   (copy_fw_output_write),
    .root_enable       (copy_root_enable)
  );

  // Start the mutant and the copies from the originals' power-up state
  always_comb begin
    if (first_step) begin
      assume (u_mutant.entry_valid == u_buffer.entry_valid);
      assume (u_mutant.write_pointer == u_buffer.write_pointer);
      assume (u_mutant.read_pointer == u_buffer.read_pointer);
      assume (u_mutant.op_ready == u_buffer.op_ready);
      assume (u_mutant.entry_load == u_buffer.entry_load);
      assume (u_mutant.head_valid == u_buffer.head_valid);
      assume (u_mutant.ctl_fw_present == u_buffer.ctl_fw_present);
      assume (u_mutant.entry_data[0] == u_buffer.entry_data[0]);
      assume (u_mutant.entry_data[1] == u_buffer.entry_data[1]);
      assume (u_mutant.entry_index[0] == u_buffer.entry_index[0]);
      assume (u_mutant.entry_index[1] == u_buffer.entry_index[1]);
      assume (u_mutant.head_match == u_buffer.head_match);
      assume (u_mutant.ctl_fw_match == u_buffer.ctl_fw_match);
      assume (u_copy_array.half_valid == u_array.half_valid);
      assume (u_copy_array.array_valid == u_array.array_valid);
      assume (u_copy_array.half_data == u_array.half_data);
      assume (u_copy_array.array_data == u_array.array_data);
      assume (u_copy_control.mode_request == u_control.mode_request);
      assume (u_copy_control.index_request == u_control.index_request);
      assume (u_copy_control.index_select == u_control.index_select);
      assume (u_copy_control.mode_fw == u_control.mode_fw);
      assume (u_copy_control.part_request == u_control.part_request);
      assume (u_copy_control.fw_input_pending == u_control.fw_input_pending);
      assume (u_copy_control.fw_output_pending == u_control.fw_output_pending);
      assume (u_copy_control.solve_kind == u_control.solve_kind);
      assume (u_copy_control.ctl_solve_done == u_control.ctl_solve_done);
      assume (u_copy_control.ctl_idle == u_control.ctl_idle);
    end
  end

  // Compare what the rest of the tile and the spine see
  always_comb begin
      assert (mutant_op_ready == op_ready);
      assert (mutant_present == tile_present);
      assert (mutant_fw_match == tile_match);
      assert (mutant_accept == accept);
      assert (mutant_busy == buffer_busy);
      assert (mutant_head_index == head_index);
      assert (copy_half_valid == half_valid);
      assert (copy_array_valid == array_valid);
      assert (copy_array_data == array_data);
      assert (copy_solve_done == tile_done);
      assert (copy_idle == tile_idle);
      assert (copy_mode_fw == mode_fw);
      assert (copy_mode_next == mode_next);
      assert (copy_index_request == index_request);
      assert (copy_index_select == index_select);
      assert (copy_solver_clk == solver_clk);
      assert (copy_solver_start == solver_start);
      assert (copy_solver_scatter == solver_scatter);
      assert (copy_solver_vector == solver_vector);
      assert (copy_part_tag_load == part_tag_load);
      assert (copy_part_write == part_write);
      assert (copy_fw_input_write == fw_input_write);
      assert (copy_fw_output_write == fw_output_write);
      assert (copy_root_enable == root_enable);
  end

  // Compare the state
  // An inverted launch_head leaves head_valid wrong for the cycle after a launch, and the first
  // half may then load or skip one value until the next entry reloads it.
  always_comb begin
    assert (u_mutant.entry_valid == u_buffer.entry_valid);
    assert (u_mutant.write_pointer == u_buffer.write_pointer);
    assert (u_mutant.read_pointer == u_buffer.read_pointer);
    assert (u_mutant.op_ready == u_buffer.op_ready);
    assert (u_mutant.entry_load == u_buffer.entry_load);
    assert (u_mutant.ctl_fw_present == u_buffer.ctl_fw_present);
    assert (u_mutant.entry_data[0] == u_buffer.entry_data[0]);
    assert (u_mutant.entry_data[1] == u_buffer.entry_data[1]);
    assert (u_mutant.entry_index[0] == u_buffer.entry_index[0]);
    assert (u_mutant.entry_index[1] == u_buffer.entry_index[1]);
    assert (u_mutant.head_match == u_buffer.head_match);
    assert (u_mutant.ctl_fw_match == u_buffer.ctl_fw_match);
    assert (u_copy_array.half_valid == u_array.half_valid);
    assert (u_copy_array.array_valid == u_array.array_valid);
    assert (u_copy_array.array_data == u_array.array_data);
    assert (u_copy_control.mode_request == u_control.mode_request);
    assert (u_copy_control.index_request == u_control.index_request);
    assert (u_copy_control.index_select == u_control.index_select);
    assert (u_copy_control.mode_fw == u_control.mode_fw);
    assert (u_copy_control.part_request == u_control.part_request);
    assert (u_copy_control.fw_input_pending == u_control.fw_input_pending);
    assert (u_copy_control.fw_output_pending == u_control.fw_output_pending);
    assert (u_copy_control.solve_kind == u_control.solve_kind);
    assert (u_copy_control.ctl_solve_done == u_control.ctl_solve_done);
    assert (u_copy_control.ctl_idle == u_control.ctl_idle);
`ifdef LAUNCH_HEAD
    assert (u_mutant.head_valid == u_buffer.head_valid || launch_seen);
    assert (u_copy_array.half_data == u_array.half_data || !u_array.half_valid);
`else
    assert (u_mutant.head_valid == u_buffer.head_valid);
    assert (u_copy_array.half_data == u_array.half_data);
`endif
  end
`endif

endmodule
