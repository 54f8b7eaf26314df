`timescale 1ns/1ps

module tb_ldpc_enc;

  localparam int SHIFT_A [8] = '{0, 7, 15, 22, 30, 37, 45, 52};
  localparam int SHIFT_B [8] = '{3, 11, 19, 28, 36, 44, 53, 59};
  localparam int RANDOM_ROWS = 2000;

  logic [479:0] data;
  logic [119:0] parity;

  dsf_ldpc_enc dut (.*);

  int errors = 0;
  int rows = 0;
  string fault = "";

  task automatic fail(input string name, input string message);
    errors++;
    $error("check %s: %s", name, message);
  endtask

  // Check i of block row 0 sums bit (i + a_j) mod 60 of every d_j and bit i of p_0. Check i of
  // block row 1 sums bit (i + b_j) mod 60 of every d_j and bit i of both p_0 and p_1.
  task automatic check_row(input logic [479:0] word, input logic [119:0] check_bits);
    logic sum;
    if ($isunknown(check_bits)) begin
      fail("equations", "parity unknown");
      return;
    end
    for (int i = 0; i < 60; i++) begin
      sum = check_bits[i];
      for (int j = 0; j < 8; j++) begin
        sum = sum ^ word[60*j + (i + SHIFT_A[j]) % 60];
      end
      if (sum !== 1'b0) begin
        fail("equations", $sformatf("row %0d: block row 0 check %0d", rows, i));
        return;
      end
      sum = check_bits[i] ^ check_bits[60 + i];
      for (int j = 0; j < 8; j++) begin
        sum = sum ^ word[60*j + (i + SHIFT_B[j]) % 60];
      end
      if (sum !== 1'b0) begin
        fail("equations", $sformatf("row %0d: block row 1 check %0d", rows, i));
        return;
      end
    end
  endtask

  task automatic apply(input logic [479:0] word);
    logic [119:0] observed;
    data = word;
    #1;
    observed = parity;
    if (fault == "equations" && rows == 100) begin
      observed[77] = ~observed[77];
    end
    check_row(word, observed);
    rows++;
  endtask

  initial begin
    logic [479:0] word;
    void'($value$plusargs("fault=%s", fault));

    // zero, ones and every single data bit
    apply('0);
    apply('1);
    for (int k = 0; k < 480; k++) begin
      word = '0;
      word[k] = 1'b1;
      apply(word);
    end

    for (int n = 0; n < RANDOM_ROWS; n++) begin
      for (int w = 0; w < 15; w++) begin
        word[32*w +: 32] = $urandom;
      end
      apply(word);
    end

    if (errors == 0) begin
      $display("PASS tb_ldpc_enc: %0d rows", rows);
    end else begin
      $fatal(1, "FAIL tb_ldpc_enc: %0d errors", errors);
    end
    $finish;
  end

endmodule
