// Route solver claim map mutant check
module solver_claims_proof (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        scatter,
  input  logic [63:0] vector
);

  logic first_step;

  formal_first_step u_first_step (
    .first (first_step)
  );

  // Original and mutant solver on one gated clock
  logic        busy;
  logic        done;
  logic [55:0] settings;
  logic        mutant_busy;
  logic        mutant_done;
  logic [55:0] mutant_settings;

  perm_route_solver u_solver (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (start),
    .scatter  (scatter),
    .vector   (vector),
    .busy     (busy),
    .done     (done),
    .settings (settings)
  );

  perm_route_solver_mutant u_mutant (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (start),
    .scatter  (scatter),
    .vector   (vector),
    .busy     (mutant_busy),
    .done     (mutant_done),
    .settings (mutant_settings)
  );

  function automatic logic [4:0] popcount(input logic [15:0] bits);
    popcount = '0;
    for (int i = 0; i < 16; i++) begin
      popcount = popcount + 5'(bits[i]);
    end
  endfunction

  function automatic logic one_source(input logic [15:0][15:0] matrix);
    one_source = 1'b1;
    for (int row = 0; row < 16; row++) begin
      one_source &= matrix[row] != '0 && (matrix[row] & (matrix[row] - 16'd1)) == '0;
    end
  endfunction

  // Scatter vectors hold each colour once
  // A scatter solve takes the source colours of the tile's lanes, and the merge router has every
  // tile send exactly one element of each colour (Three-stage network).
  logic [15:0][15:0] colour_lanes;

  always_comb begin
    for (int colour = 0; colour < 16; colour++) begin
      for (int lane = 0; lane < 16; lane++) begin
        colour_lanes[colour][lane] = vector[4*lane +: 4] == 4'(colour);
      end
    end
    if (start && !busy && scatter) begin
      assume (one_source(colour_lanes));
    end
  end

  // Count of marked lanes and unclaimed sources
  // With one source in each lane, every lane claims a new source or is marked, so the two counts
  // are equal. The claims_count task proves this for every such matrix.
  always_comb begin
    if (one_source(u_solver.source_matrix)) begin
      assume (popcount(u_solver.claims_duplicate) == popcount(u_solver.claims_unclaimed));
    end
  end

  // Start from one power-up state in reset
  always_comb begin
    if (first_step) begin
      assume (!rst_n);
      assume (u_mutant.settings == u_solver.settings);
      assume (u_mutant.source_matrix == u_solver.source_matrix);
      assume (u_mutant.duplicate == u_solver.duplicate);
      assume (u_mutant.unclaimed == u_solver.unclaimed);
      assume (u_mutant.lane == u_solver.lane);
      assume (u_mutant.entered == u_solver.entered);
      assume (u_mutant.busy == u_solver.busy);
      assume (u_mutant.done == u_solver.done);
      assume (u_mutant.cycle == u_solver.cycle);
      assume (u_mutant.marking == u_solver.marking);
      assume (u_mutant.filling == u_solver.filling);
      assume (u_mutant.stepping == u_solver.stepping);
      assume (u_mutant.splitting == u_solver.splitting);
      assume (u_mutant.middle == u_solver.middle);
      assume (u_mutant.finishing == u_solver.finishing);
      assume (u_mutant.level == u_solver.level);
    end
  end

  // Compare the outputs
  always_comb begin
    assert (mutant_busy == busy);
    assert (mutant_done == done);
    assert (mutant_settings == settings);
  end

  // Compare the state
  // The mutant's map can hold source 15 as unclaimed when it is claimed. The fill hands out the
  // lowest unclaimed source to the lowest marked lane, and while a lane is marked an unclaimed
  // source below 15 is left, so the extra source is never handed out.
  always_comb begin
    if (!first_step) begin
      assert (u_mutant.cycle == u_solver.cycle);
      assert (u_mutant.marking == u_solver.marking);
      assert (u_mutant.filling == u_solver.filling);
      assert (u_mutant.stepping == u_solver.stepping);
      assert (u_mutant.splitting == u_solver.splitting);
      assert (u_mutant.middle == u_solver.middle);
      assert (u_mutant.finishing == u_solver.finishing);
      assert (u_mutant.level == u_solver.level);
      assert (u_mutant.source_matrix == u_solver.source_matrix);
      assert (u_mutant.duplicate == u_solver.duplicate);
      assert (u_mutant.lane == u_solver.lane);
      assert (u_mutant.entered == u_solver.entered);
      assert (u_mutant.unclaimed == u_solver.unclaimed || u_mutant.unclaimed == (u_solver.unclaimed | 16'h8000));
      assert (!u_solver.busy || u_solver.cycle <= 6'd47);
      assert (u_solver.marking == (u_solver.busy && u_solver.cycle == 6'd0));
      assert (u_solver.filling == (u_solver.busy && u_solver.cycle >= 6'd1 && u_solver.cycle <= 6'd15));
      assert (u_solver.finishing == (u_solver.busy && u_solver.cycle == 6'd47));
      assert (!u_solver.marking || one_source(u_solver.source_matrix));
      assert (!u_solver.filling || popcount(u_solver.duplicate) <= popcount(u_solver.unclaimed));
    end
  end

endmodule
