`timescale 1ns/1ps

module tb_rs_enc;

  parameter int COLUMNS = 12;
  localparam int LANES = COLUMNS / 6;
  localparam int PASSES = 40;

  logic                    clk = 1'b0;
  logic                    rst_n = 1'b0;
  logic [COLUMNS/6-1:0]    col_step = '0;
  logic [COLUMNS/6-1:0]    col_last = '0;
  logic [COLUMNS/6*60-1:0] col_word = '0;
  logic [COLUMNS/6-1:0]    par_pending;
  logic [COLUMNS/6*60-1:0] par_word;
  logic [COLUMNS/6-1:0]    par_shift = '0;

  dsf_rs_enc #(.COLUMNS(COLUMNS)) dut (.*);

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

  function automatic int syndrome(input logic [9:0] column [128], input int i);
    int value;
    value = 0;
    for (int row = 0; row < 128; row++) begin
      if ($isunknown(column[row])) begin
        return -1;
      end
      value = multiply(value, power[i]) ^ int'(column[row]);
    end
    return value;
  endfunction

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

  // lane state
  logic [9:0] filling [LANES][6][128];
  logic [9:0] draining [LANES][6][128];
  int row [LANES];
  int passes_loaded [LANES];
  int passes_checked [LANES];
  int remaining [LANES];
  int received [LANES];
  int coincident = 0;

  task automatic check_pass(input int lane);
    int value;
    for (int column = 0; column < 6; column++) begin
      for (int i = 0; i < 16; i++) begin
        value = syndrome(draining[lane][column], i);
        if (value != 0) begin
          fail("syndrome", $sformatf("lane %0d pass %0d column %0d: c(alpha^%0d) = %0d",
                                     lane, passes_checked[lane], column, i, value));
          break;
        end
      end
    end
    passes_checked[lane]++;
  endtask

  function automatic bit done();
    for (int lane = 0; lane < LANES; lane++) begin
      if (passes_checked[lane] < PASSES) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  initial begin
    bit shift;
    bit step;
    int cycles;
    void'($value$plusargs("fault=%s", fault));

    for (int lane = 0; lane < LANES; lane++) begin
      row[lane] = 0;
      passes_loaded[lane] = 0;
      passes_checked[lane] = 0;
      remaining[lane] = 0;
      received[lane] = 0;
    end

    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    cycles = 0;
    while (!done() && cycles < 100000) begin
      @(negedge clk);
      cycles++;
      col_step = '0;
      col_last = '0;
      par_shift = '0;
      col_word = '0;

      for (int lane = 0; lane < LANES; lane++) begin
        if (par_pending[lane] !== (remaining[lane] != 0)) begin
          fail("pending", $sformatf("lane %0d: par_pending %b with %0d words left",
                                    lane, par_pending[lane], remaining[lane]));
        end

        // The parity consumer changes its rate from pass to pass. In every fourth pass it holds
        // back until the last symbol waits, so that loads meet the last shift.
        if (passes_loaded[lane] % 4 == 0 && passes_loaded[lane] < PASSES) begin
          shift = (remaining[lane] != 0) && (row[lane] == 111) && ($urandom_range(0, 1) == 1);
        end else begin
          shift = (remaining[lane] != 0) && ($urandom_range(0, 3) <= passes_loaded[lane] % 4);
        end
        if (fault == "pending" && remaining[lane] == 16 && passes_loaded[lane] == 2) begin
          shift = 1'b1;
          remaining[lane]++;
        end
        if (shift) begin
          par_shift[lane] = 1'b1;
          for (int column = 0; column < 6; column++) begin
            draining[lane][column][112 + received[lane]] = par_word[60*lane + 10*column +: 10];
          end
          received[lane]++;
          remaining[lane]--;
          if (received[lane] == 16) begin
            if (fault == "syndrome" && passes_checked[lane] == 3) begin
              draining[lane][2][115][7] = ~draining[lane][2][115][7];
            end
            check_pass(lane);
          end
        end

        // column symbols, the last one only into a free hand-off
        step = (passes_loaded[lane] < PASSES) && ($urandom_range(0, 3) != 0 || passes_loaded[lane] % 2 == 0);
        if (step && row[lane] == 111 && remaining[lane] != 0 && fault != "overrun") begin
          step = 1'b0;
        end
        if (step) begin
          col_step[lane] = 1'b1;
          col_last[lane] = (row[lane] == 111);
          for (int column = 0; column < 6; column++) begin
            filling[lane][column][row[lane]] = 10'($urandom);
            col_word[60*lane + 10*column +: 10] = filling[lane][column][row[lane]];
          end
          if (row[lane] == 111) begin
            if (shift) begin
              coincident++;
            end
            draining[lane] = filling[lane];
            remaining[lane] = 16;
            received[lane] = 0;
            passes_loaded[lane]++;
            row[lane] = 0;
          end else begin
            row[lane]++;
          end
        end
      end
    end

    @(negedge clk);
    col_step = '0;
    par_shift = '0;
    if (!done()) begin
      fail("progress", $sformatf("stopped after %0d cycles", cycles));
    end
    if (coincident == 0) begin
      fail("coverage", "no load in the cycle of a last shift");
    end

    if (errors == 0) begin
      $display("PASS tb_rs_enc: COLUMNS %0d, %0d passes a lane, %0d loads on a last shift",
               COLUMNS, PASSES, coincident);
    end else begin
      $fatal(1, "FAIL tb_rs_enc: %0d errors", errors);
    end
    $finish;
  end

endmodule
