// Claim map count check
module claims_count_proof (
  input  logic clk
);

  logic first_step;

  formal_first_step u_first_step (
    .first (first_step)
  );

  // Hold one free matrix with a single source in each lane
  logic [15:0][15:0] source_matrix;
  logic [15:0]       duplicate;
  logic [15:0]       unclaimed;

  always_ff @(posedge clk) begin
    source_matrix <= source_matrix;
  end

  always_comb begin
    for (int row = 0; row < 16; row++) begin
      assume (source_matrix[row] != '0 && (source_matrix[row] & (source_matrix[row] - 16'd1)) == '0);
    end
  end

`ifdef COUNT_MUTANT
  perm_solver_claims_mutant u_claims (
`else
  perm_solver_claims u_claims (
`endif
    .source_matrix (source_matrix),
    .duplicate     (duplicate),
    .unclaimed     (unclaimed)
  );

  function automatic logic [4:0] popcount(input logic [15:0] bits);
    popcount = '0;
    for (int i = 0; i < 16; i++) begin
      popcount = popcount + 5'(bits[i]);
    end
  endfunction

  // Walk the lanes one a cycle
  // Each lane either claims a new source or is marked, so after j lanes the claimed sources and
  // the marked lanes add up to j. The same count over all lanes in one step is a pigeonhole
  // problem that the solvers do not finish, so it is carried from lane to lane instead.
  logic [4:0]  lane;
  logic [15:0] claimed;
  logic [4:0]  marked;
  logic [15:0] prefix [17];
  logic [15:0] lane_mask;

  always_comb begin
    prefix[0] = '0;
    for (int j = 0; j < 16; j++) begin
      prefix[j + 1] = prefix[j] | source_matrix[j];
    end
    lane_mask = 16'((17'd1 << lane) - 17'd1);
  end

  always_ff @(posedge clk) begin
    if (lane != 5'd16) begin
      claimed <= claimed | source_matrix[lane[3:0]];
      marked  <= marked + 5'(|(claimed & source_matrix[lane[3:0]]));
      lane    <= lane + 5'd1;
    end
  end

  always_comb begin
    if (first_step) begin
      assume (lane == '0 && claimed == '0 && marked == '0);
    end
  end

  // Check the walk against the claim map
  always_comb begin
    assert (lane <= 5'd16);
    assert (claimed == prefix[lane]);
    assert (marked == popcount(duplicate & lane_mask));
    assert (popcount(claimed) + marked == lane);
    if (lane == 5'd16) begin
      assert (popcount(unclaimed) == popcount(duplicate));
    end
  end

endmodule
