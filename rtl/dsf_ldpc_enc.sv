module dsf_ldpc_enc (
  input  logic [479:0] data,
  output logic [119:0] parity
);

  localparam int SHIFT_A [8] = '{0, 7, 15, 22, 30, 37, 45, 52};
  localparam int SHIFT_B [8] = '{3, 11, 19, 28, 36, 44, 53, 59};

  function automatic logic [59:0] rotate(input logic [59:0] word, input int shift);
    logic [59:0] result;
    for (int i = 0; i < 60; i++) begin
      result[i] = word[(i + shift) % 60];
    end
    return result;
  endfunction

  logic [59:0] block_a;
  logic [59:0] block_b;

  always_comb begin
    block_a = '0;
    block_b = '0;
    for (int j = 0; j < 8; j++) begin
      block_a = block_a ^ rotate(data[60*j +: 60], SHIFT_A[j]);
      block_b = block_b ^ rotate(data[60*j +: 60], SHIFT_B[j]);
    end
  end

  assign parity[59:0] = block_a;
  assign parity[119:60] = block_a ^ block_b;

endmodule
