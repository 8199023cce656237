// Capture entry proof
module capture_entry_proof #(
  parameter int PULSES = 2
) (
  input logic scan_en
);

  logic clk;
  logic first_step;
  logic test_mode;
  logic gated_clk;

  // Clock and first step
  formal_core_clock u_clock (
    .clk (clk)
  );

  formal_first_step u_first_step (
    .first (first_step)
  );

  perm_clock_controller #(
    .PULSES (PULSES)
  ) u_controller (
    .clk       (clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // Keep the samples of scan_en
  // sampled[0] is the value taken at the latest rising edge, as the synchronizer's first stage takes it.
  logic [4:0] sampled;
  logic [3:0] edges;

  always_ff @(posedge clk) begin
    sampled <= {sampled[3:0], scan_en};
    if (edges != 4'd15) begin
      edges <= edges + 4'd1;
    end
  end

  // Run in func mode first, then stay in test mode
  // The block runs in func mode before test, so the controller's registers hold real samples and a
  // cleared count when test_mode rises. scan_en may then change at any step.
  assign test_mode = edges >= 4'd6;

  always_comb begin
    if (first_step) begin
      assume (edges == 4'd0);
    end
  end

  // Check every pulse in test mode against the fall before it
  // A pulse at edge m needs scan_en sampled low at edge m - 3, so the fall has three full cycles
  // from the edge that first takes it to reach the flops.
  always_comb begin
    if (test_mode && gated_clk && edges >= 4'd10) begin
      assert (!sampled[3]);
    end
  end

  // Reach the first pulse exactly three edges after the fall is first taken
  always_comb begin
    cover (test_mode && gated_clk && edges >= 4'd10 && !sampled[3] && sampled[4]);
  end

endmodule
