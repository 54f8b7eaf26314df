module dsf_sram_bank #(
  parameter int ADDRESS_BITS = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic        write,
  input  logic        read,
  input  logic [ADDRESS_BITS-1:0] address,
  input  logic [59:0] write_data,
  output logic [59:0] read_data
);

  logic [63:0] dout;
  logic        read_issued;

  // The derivative's 512-word macro is picked by a define rather than a generate block, so that
  // the base keeps its instance names.
`ifdef DSF_DEEP
  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
`else
  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
`endif
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (write),
    .A_REN       (read),
    .A_ADDR      (address),
    .A_DIN       ({4'b0000, write_data}),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ('0),
    .A_BIST_DIN  (64'h0),
    .A_BIST_BM   (64'h0)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
    end else begin
      read_issued <= enable & read;
    end
  end

  // read register at the macro pins, loaded only after a read
  always_ff @(posedge clk) begin
    if (read_issued) begin
      read_data <= dout[59:0];
    end
  end

  // The bank depth comes from the define and the slot count from a parameter of the top, so a build
  // that pairs them wrongly stops here rather than wrapping or halving the bank address.
`ifdef DSF_DEEP
  localparam int MACRO_ADDRESS_BITS = 9;
`else
  localparam int MACRO_ADDRESS_BITS = 8;
`endif
  if (ADDRESS_BITS != MACRO_ADDRESS_BITS) begin : g_depth_check
    $error("dsf_sram_bank: %0d address bits from the slot count, the macro takes %0d",
           ADDRESS_BITS, MACRO_ADDRESS_BITS);
  end

endmodule
