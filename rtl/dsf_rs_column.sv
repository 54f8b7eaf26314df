module dsf_rs_column (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         step,
  input  logic         last,
  input  logic [9:0]   symbol,
  output logic [159:0] parity
);

  // g_0 to g_15 as printed by tests/units/rs_generator.py
  localparam logic [9:0] GENERATOR [16] = '{
    10'h378, 10'h3c0, 10'h2ea, 10'h1cd, 10'h253, 10'h0da, 10'h269, 10'h0cc,
    10'h01b, 10'h2e8, 10'h3ed, 10'h28a, 10'h2d4, 10'h2ec, 10'h226, 10'h238
  };

  // product in GF(2^10), x^10 + x^3 + 1
  function automatic logic [9:0] gf_multiply(input logic [9:0] a, input logic [9:0] b);
    logic [9:0] product;
    logic [9:0] shifted;
    product = '0;
    shifted = a;
    for (int k = 0; k < 10; k++) begin
      if (b[k]) begin
        product = product ^ shifted;
      end
      shifted = {shifted[8:0], 1'b0} ^ (shifted[9] ? 10'h009 : 10'h000);
    end
    return product;
  endfunction

  logic [159:0] state;
  logic [9:0]   feedback;

  assign feedback = symbol ^ state[159:150];

  always_comb begin
    parity[9:0] = gf_multiply(feedback, GENERATOR[0]);
    for (int j = 1; j < 16; j++) begin
      parity[10*j +: 10] = state[10*(j-1) +: 10] ^ gf_multiply(feedback, GENERATOR[j]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= '0;
    end else if (step) begin
      if (last) begin
        state <= '0;
      end else begin
        state <= parity;
      end
    end
  end

endmodule
