module dsf_colmux #(
  parameter int COLUMNS = 12
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [COLUMNS/6-1:0]    column_grant,
  input  logic [8*COLUMNS/6-1:0]  column_bank,
  input  logic [COLUMNS/6-1:0]    column_last,
  input  logic [479:0]            read_data,
  output logic [COLUMNS/6-1:0]    col_step,
  output logic [COLUMNS/6-1:0]    col_last,
  output logic [60*COLUMNS/6-1:0] col_word
);

  localparam int LANES = COLUMNS / 6;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic       valid [2];
    logic       last [2];
    logic [7:0] bank [2];
    logic [59:0] selected;

    // grant to read register: two cycles
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid[0] <= 1'b0;
        valid[1] <= 1'b0;
        last[0] <= 1'b0;
        last[1] <= 1'b0;
        col_step[lane] <= 1'b0;
        col_last[lane] <= 1'b0;
      end else begin
        valid[0] <= column_grant[lane];
        valid[1] <= valid[0];
        last[0] <= column_last[lane];
        last[1] <= last[0];
        col_step[lane] <= valid[1];
        col_last[lane] <= last[1];
      end
    end

    always_ff @(posedge clk) begin
      if (column_grant[lane]) begin
        bank[0] <= column_bank[8*lane +: 8];
      end
    end

    always_ff @(posedge clk) begin
      if (valid[0]) begin
        bank[1] <= bank[0];
      end
    end

    always_comb begin
      selected = '0;
      for (int b = 0; b < 8; b++) begin
        selected = selected | ({60{bank[1][b]}} & read_data[60*b +: 60]);
      end
    end

    always_ff @(posedge clk) begin
      if (valid[1]) begin
        col_word[60*lane +: 60] <= selected;
      end
    end
  end

endmodule
