module dsf_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic first;

  // no reset, because the reset synchronisers are built from this cell
  always_ff @(posedge clk) begin
    first <= d;
    q <= first;
  end

endmodule
