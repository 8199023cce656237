// Tile control
module perm_tile_control
  import perm_pkg::*;
(
  input  logic                   free_clk,
  input  logic                   tile_clk,
  input  logic                   core_reset_n,
  input  logic                   scan_en,

  // Spine control
  input  logic                   ctl_mode_fw,
  input  logic                   ctl_index_req,
  input  logic                   ctl_index_sel,
  output logic                   ctl_solve_done,
  output logic                   ctl_idle,
  output logic                   mode_fw,
  output logic                   mode_next,
  output logic                   index_request,
  output logic                   index_select,

  // Pipeline state
  input  logic                   op_valid,
  input  logic                   head_valid,
  input  logic                   head_match,
  input  logic [GROUP_INDEX-1:0] head_index,
  input  logic                   buffer_busy,
  input  logic                   half_valid,
  input  logic                   array_valid,
  input  logic                   serializer_busy,
  input  logic                   deserializer_busy,
  input  logic                   gather_valid,
  input  logic                   output_valid,
  input  logic                   res_valid,
  input  logic                   transfer_busy,
  input  logic                   colour_done,
  input  logic [COLOUR_BITS-1:0] colour,

  // Route solver
  input  logic                   solver_busy,
  input  logic                   solver_done,
  output logic                   solver_clk,
  output logic                   solver_start,
  output logic                   solver_scatter,
  output logic [GROUP_LANES*LOCAL_BITS-1:0] solver_vector,

  // Bank and tag writes
  output logic                   part_tag_load,
  output logic                   part_write,
  output logic                   fw_input_write,
  output logic                   fw_output_write,

  output logic                   root_enable
);

  typedef enum logic [1:0] {
    SOLVE_PART      = 2'd0,
    SOLVE_FW_INPUT  = 2'd1,
    SOLVE_FW_OUTPUT = 2'd2
  } solve_kind_t;

  localparam int VECTOR_BITS = GROUP_LANES * LOCAL_BITS;

  solve_kind_t            solve_kind;
  solve_kind_t            start_kind;
  logic                   part_miss;
  logic                   part_request;
  logic                   fw_input_pending;
  logic                   fw_output_pending;
  logic                   solver_free;
  logic                   mode_request;
  logic                   tile_busy;
  logic [VECTOR_BITS-1:0] head_local;

  // Capture the spine's requests
  // The mode and the index request are registered on the free clock before they are used, because
  // the root gate is clocked well ahead of the tile's registers and a spine input cannot reach its
  // enable in time. The tile therefore follows a new mode one cycle later and sends its index beats
  // one cycle later than an unregistered request would.
  always_ff @(posedge free_clk) begin
    if (!core_reset_n) begin
      mode_request  <= 1'b0;
      index_request <= 1'b0;
    end else begin
      mode_request  <= ctl_mode_fw;
      index_request <= ctl_index_req;
    end
  end

  always_ff @(posedge free_clk) begin
    index_select <= ctl_index_sel;
  end

  // Follow the applied mode
  assign mode_next = core_reset_n & mode_request;

  always_ff @(posedge tile_clk) begin
    mode_fw <= mode_next;
  end

  // Request a partitioned solve
  // The solver waits for the input array to empty, so the bank never changes under a permute. The
  // request is registered to keep the head select out of the solver's input path. A missing head
  // cannot leave or start to match before its own solve, so the request never goes stale, and it
  // is cleared at the bank write.
  assign part_miss = ~mode_fw & head_valid & ~head_match & ~half_valid & ~array_valid;

  always_ff @(posedge tile_clk) begin
    if (!core_reset_n) begin
      part_request <= 1'b0;
    end else begin
      part_request <= part_miss & ~part_write;
    end
  end

  // Queue the two full-width solves after the last colour beat
  always_ff @(posedge tile_clk) begin
    if (!core_reset_n) begin
      fw_input_pending  <= 1'b0;
      fw_output_pending <= 1'b0;
    end else begin
      if (colour_done) begin
        fw_input_pending  <= 1'b1;
        fw_output_pending <= 1'b1;
      end else begin
        if (solver_start && (start_kind == SOLVE_FW_INPUT)) begin
          fw_input_pending <= 1'b0;
        end
        if (solver_start && (start_kind == SOLVE_FW_OUTPUT)) begin
          fw_output_pending <= 1'b0;
        end
      end
    end
  end

  // Arbitrate for the solver
  // A partitioned miss goes first. The solver is taken only after its done cycle, because the
  // request of a finishing partitioned solve is still up in that cycle.
  assign solver_free  = ~solver_busy & ~solver_done;
  assign solver_start = solver_free & (part_request | fw_input_pending | fw_output_pending);

  always_comb begin
    if (part_request) begin
      start_kind = SOLVE_PART;
    end else if (fw_input_pending) begin
      start_kind = SOLVE_FW_INPUT;
    end else begin
      start_kind = SOLVE_FW_OUTPUT;
    end
  end

  always_ff @(posedge tile_clk) begin
    if (solver_start) begin
      solve_kind <= start_kind;
    end
  end

  // Present the vector of the solve
  always_comb begin
    for (int l = 0; l < GROUP_LANES; l++) begin
      head_local[LOCAL_BITS*l +: LOCAL_BITS] = head_index[INDEX_BITS*l +: LOCAL_BITS];
    end
  end

  // The solver samples the vector and the scatter flag with start only.
  always_comb begin
    case (start_kind)
      SOLVE_FW_INPUT:  solver_vector = colour[0 +: VECTOR_BITS];
      SOLVE_FW_OUTPUT: solver_vector = colour[VECTOR_BITS +: VECTOR_BITS];
      default:         solver_vector = head_local;
    endcase
  end

  // The input bank is given as a scatter, each source lane to the port of its colour.
  assign solver_scatter = start_kind == SOLVE_FW_INPUT;

  // Write banks and tags
  assign part_tag_load   = solver_start & (start_kind == SOLVE_PART);
  assign part_write      = solver_done & (solve_kind == SOLVE_PART);
  assign fw_input_write  = solver_done & (solve_kind == SOLVE_FW_INPUT);
  assign fw_output_write = solver_done & (solve_kind == SOLVE_FW_OUTPUT);

  always_ff @(posedge tile_clk) begin
    if (!core_reset_n) begin
      ctl_solve_done <= 1'b0;
    end else begin
      ctl_solve_done <= fw_output_write;
    end
  end

  // Clock the solver only while it works
  perm_clock_gate u_solver_gate (
    .clk         (tile_clk),
    .enable      (solver_start | solver_busy | solver_done | ~core_reset_n),
    .test_enable (scan_en),
    .gated_clk   (solver_clk)
  );

  // Report an empty tile
  assign tile_busy = buffer_busy | half_valid | array_valid | serializer_busy | deserializer_busy |
                     gather_valid | output_valid | res_valid | index_request | transfer_busy |
                     fw_input_pending | fw_output_pending | solver_busy | solver_done | ctl_solve_done;

  // Register the idle flag on the free clock, because the root gate closes as the tile empties.
  // It shows the state one cycle late, which the spine allows for by closing every operand port
  // for two cycles before it applies a mode.
  always_ff @(posedge free_clk) begin
    if (!core_reset_n) begin
      ctl_idle <= 1'b0;
    end else begin
      ctl_idle <= ~tile_busy;
    end
  end

  // Open the root gate for work in the tile or arriving at its ports
  // Every term but op_valid comes from a flop. The result and colour beats are covered by the busy
  // flags held from the launch and from the index request. op_valid opens the gate directly, not
  // through the accept gate, because the root gate sees the clock about 340 ps before the
  // registers and the enable must settle by then. A valid operand held against a low op_ready
  // only keeps the clock running.
  assign root_enable = op_valid | ~core_reset_n | tile_busy | (mode_request ^ mode_fw);

endmodule
