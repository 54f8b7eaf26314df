module dsf_rs_enc #(
  parameter int COLUMNS = 12
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [COLUMNS/6-1:0]    col_step,
  input  logic [COLUMNS/6-1:0]    col_last,
  input  logic [COLUMNS/6*60-1:0] col_word,
  output logic [COLUMNS/6-1:0]    par_pending,
  output logic [COLUMNS/6*60-1:0] par_word,
  input  logic [COLUMNS/6-1:0]    par_shift
);

  localparam int LANES = COLUMNS / 6;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [159:0] parity [6];
    logic [59:0]  words [16];
    logic [15:0]  filled;
    logic         load;
    logic         shift;
    logic         last_shift;

    // column encoders
    for (genvar column = 0; column < 6; column++) begin : g_column
      dsf_rs_column u_column (
        .clk    (clk),
        .rst_n  (rst_n),
        .step   (col_step[lane]),
        .last   (col_last[lane]),
        .symbol (col_word[60*lane + 10*column +: 10]),
        .parity (parity[column])
      );
    end

    assign load = col_step[lane] & col_last[lane];
    assign shift = par_shift[lane] & filled[0];
    assign last_shift = shift & ~filled[1];

    // hand-off register
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int i = 0; i < 16; i++) begin
          words[i] <= '0;
        end
      end else if (load) begin
        for (int i = 0; i < 16; i++) begin
          for (int column = 0; column < 6; column++) begin
            words[i][10*column +: 10] <= parity[column][10*(15-i) +: 10];
          end
        end
      end else if (shift) begin
        for (int i = 0; i < 15; i++) begin
          words[i] <= words[i+1];
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        filled <= '0;
      end else if (load) begin
        filled <= '1;
      end else if (shift) begin
        filled <= {1'b0, filled[15:1]};
      end
    end

    // a load over waiting parity would lose it, except in the cycle of its last shift
    always @(posedge clk) begin
      if (rst_n) begin
        assert (!(load && filled[0] && !last_shift));
      end
    end

    assign par_pending[lane] = filled[0];
    assign par_word[60*lane +: 60] = words[0];
  end

endmodule
