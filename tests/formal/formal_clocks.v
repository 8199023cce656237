// Formal clock sources

// Toggle the core clock at every step
module formal_core_clock (
  output reg clk
);

  always @($global_clock) begin
    clk <= !clk;
  end

endmodule

// Hold each ring clock phase for LOW to HIGH steps
module formal_ring_clock #(
  parameter integer LOW  = 9,
  parameter integer HIGH = 11
) (
  output reg clk
);

  (* anyseq *) wire early;
  reg [4:0] phase_steps;

  always @($global_clock) begin
    if (phase_steps == HIGH - 1 || (phase_steps >= LOW - 1 && early)) begin
      clk         <= !clk;
      phase_steps <= 5'd0;
    end else begin
      phase_steps <= phase_steps + 5'd1;
    end
  end

  always @* begin
    assume (phase_steps < HIGH);
  end

endmodule

// Mark the first step of a trace
module formal_first_step (
  output reg first
);

  initial first = 1'b1;

  always @($global_clock) begin
    first <= 1'b0;
  end

endmodule

// Clock gate for the formal builds
// The latch is modelled as a register on the global clock that loads while clk is low. The gated
// clock is low in those steps, so the output is the latch's own, and the model has no
// transparent path, which the prover's clock-to-flop logic would see as a loop through the root
// gate.
module perm_clock_gate (
  input  wire clk,
  input  wire enable,
  input  wire test_enable,
  output wire gated_clk
);

  reg enable_latched;

  always @($global_clock) begin
    if (!clk) begin
      enable_latched <= enable | test_enable;
    end
  end

  assign gated_clk = clk & enable_latched;

endmodule
