`timescale 1ns/1ps

module tb_rs_column;

  localparam int CODEWORDS = 300;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         step = 1'b0;
  logic         last = 1'b0;
  logic [9:0]   symbol = '0;
  logic [159:0] parity;

  dsf_rs_column dut (.*);

  always #5 clk = ~clk;

  int power [1023];
  int logarithm [1024];
  int errors = 0;
  string fault = "";

  task automatic fail(input string name, input string message);
    errors++;
    $error("check %s: %s", name, message);
  endtask

  function automatic int multiply(input int a, input int b);
    if (a == 0 || b == 0) begin
      return 0;
    end
    return power[(logarithm[a] + logarithm[b]) % 1023];
  endfunction

  // syndromes of one column, row 0 first
  task automatic check_codeword(input logic [9:0] column [128], input int number);
    int value;
    for (int i = 0; i < 16; i++) begin
      value = 0;
      for (int row = 0; row < 128; row++) begin
        if ($isunknown(column[row])) begin
          value = -1;
          break;
        end
        value = multiply(value, power[i]) ^ int'(column[row]);
      end
      if (value != 0) begin
        fail("syndrome", $sformatf("codeword %0d: c(alpha^%0d) = %0d", number, i, value));
        return;
      end
    end
  endtask

  // field tables
  initial begin
    int element;
    element = 1;
    for (int i = 0; i < 1023; i++) begin
      power[i] = element;
      logarithm[element] = i;
      element = element << 1;
      if (element & 'h400) begin
        element = element ^ 'h409;
      end
    end
  end

  initial begin
    logic [9:0] column [128];
    int gap;
    void'($value$plusargs("fault=%s", fault));

    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    for (int number = 0; number < CODEWORDS; number++) begin
      for (int row = 0; row < 112; row++) begin
        case (number)
          0: column[row] = '0;
          1: column[row] = '1;
          2: column[row] = (row == 111) ? 10'h001 : '0;
          3: column[row] = (row == 0) ? 10'h3ff : '0;
          default: column[row] = 10'($urandom);
        endcase

        // idle cycles between symbols
        gap = (number % 3 == 0) ? 0 : $urandom_range(0, 2);
        repeat (gap) @(negedge clk);

        step = 1'b1;
        last = (row == 111);
        symbol = column[row];
        #1;
        if (last) begin
          for (int k = 0; k < 16; k++) begin
            column[112 + k] = parity[10*(15-k) +: 10];
          end
        end
        @(negedge clk);
        step = 1'b0;
        last = 1'b0;
        symbol = 10'($urandom);
      end

      if (fault == "syndrome" && number == 5) begin
        column[120][3] = ~column[120][3];
      end
      check_codeword(column, number);
    end

    if (errors == 0) begin
      $display("PASS tb_rs_column: %0d codewords", CODEWORDS);
    end else begin
      $fatal(1, "FAIL tb_rs_column: %0d errors", errors);
    end
    $finish;
  end

endmodule
