// Proof clock and reset

module proof_clock (
  input  logic step,
  input  logic clk,
  input  logic rst,
  output logic reset_done
);

  logic started = 1'b0;
  logic clk_past;

  always_ff @(posedge step) begin
    started <= 1'b1;
    clk_past <= clk;
  end

  // start the clock low and toggle it every step
  always_comb begin
    if (!started) begin
      clock_starts_low: assume (!clk);
    end else begin
      clock_toggles: assume (clk != clk_past);
    end
  end

  // hold reset until the first rising edge
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  always_comb begin
    if (!reset_seen) begin
      reset_first: assume (rst);
    end
  end

  assign reset_done = reset_seen;

endmodule
