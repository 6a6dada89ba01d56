// Bad reference for the equivalence check: the counter subtracts, so the proof must fail
module eq_counter (
  input  logic       clk_sample,
  input  logic       rst_sample_n,
  input  logic       enable,
  input  logic [7:0] step,
  input  logic       scan_en,
  input  logic       scan_in,
  output logic [7:0] count,
  output logic       scan_out
);

  always_ff @(posedge clk_sample or negedge rst_sample_n) begin
    if (!rst_sample_n) begin
      count <= 8'd0;
    end else if (enable) begin
      count <= count - step;
    end
  end

  assign scan_out = 1'b0;

endmodule
