// Configuration crossing mutant check
module config_crossing_proof
  import perm_pkg::*;
(
  input  logic                   core_rst_in_n,
  input  logic                   ring_rst_in_n,
  input  logic                   load_in,
  input  logic [GROUP_INDEX-1:0] load_data_in
);

  logic core_clk;
  logic ring_clk;
  logic first_step;

  // Clocks and first step
  formal_core_clock u_core_clock (
    .clk (core_clk)
  );

  formal_ring_clock u_ring_clock (
    .clk (ring_clk)
  );

  formal_first_step u_first_step (
    .first (first_step)
  );

  // Register the inputs on their own clocks
  // In the tile both resets and the ring node's write come from flops on these clocks.
  logic                   core_rst_n;
  logic                   ring_rst_n;
  logic                   load;
  logic [GROUP_INDEX-1:0] load_data;

  always_ff @(posedge core_clk) begin
    core_rst_n <= core_rst_in_n;
  end

  always_ff @(posedge ring_clk) begin
    ring_rst_n <= ring_rst_in_n;
    load       <= load_in;
    load_data  <= load_data_in;
  end

  // Original and mutant crossing as in the tile
  logic                   ring_busy;
  logic                   core_valid;
  logic [GROUP_INDEX-1:0] core_data;
  logic                   mutant_ring_busy;
  logic                   mutant_core_valid;
  logic [GROUP_INDEX-1:0] mutant_core_data;

  perm_config_crossing #(
    .WIDTH (GROUP_INDEX)
  ) u_crossing (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .load       (load),
    .load_data  (load_data),
    .ring_busy  (ring_busy),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .core_valid (core_valid),
    .core_data  (core_data)
  );

  perm_config_crossing_mutant #(
    .WIDTH (GROUP_INDEX)
  ) u_mutant (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .load       (load),
    .load_data  (load_data),
    .ring_busy  (mutant_ring_busy),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .core_valid (mutant_core_valid),
    .core_data  (mutant_core_data)
  );

  // Start with both resets applied
  // Both crossings start from one power-up state. The ring side has no known value until the ring
  // reset reaches it, so the core reset covers the first ring cycles, as the interface requires.
  logic [4:0] cycles;

  always_ff @(posedge core_clk) begin
    if (cycles != 5'd24) begin
      cycles <= cycles + 5'd1;
    end
  end

  always_comb begin
    if (first_step) begin
      assume (cycles == 5'd0);
      assume (!ring_rst_n && !core_rst_n);
      assume (u_mutant.held_data == u_crossing.held_data);
      assume (u_mutant.request == u_crossing.request);
      assume (u_mutant.request_seen == u_crossing.request_seen);
      assume (u_mutant.acknowledge == u_crossing.acknowledge);
      assume (u_mutant.core_valid == u_crossing.core_valid);
      assume (u_mutant.core_data == u_crossing.core_data);
      assume (u_mutant.u_request_sync.first_stage == u_crossing.u_request_sync.first_stage);
      assume (u_mutant.u_request_sync.q == u_crossing.u_request_sync.q);
      assume (u_mutant.u_acknowledge_sync.first_stage == u_crossing.u_acknowledge_sync.first_stage);
      assume (u_mutant.u_acknowledge_sync.q == u_crossing.u_acknowledge_sync.q);
    end
    if (cycles < 5'd24) begin
      assume (!ring_rst_in_n && !core_rst_in_n);
    end
  end

  // Compare both sides
  // The tile reads the core register only after a valid pulse, so the data is compared with it.
  // Both crossings load that register during a core reset, from a request left over from before.
  always_comb begin
    assert (mutant_ring_busy == ring_busy);
    assert (mutant_core_valid == core_valid);
    if (core_valid) begin
      assert (mutant_core_data == core_data);
    end
  end

endmodule
