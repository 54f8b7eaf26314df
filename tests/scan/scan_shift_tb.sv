`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int RUN = 32;
  localparam int PATTERN = RUN + 8 + 8;
  localparam real PERIOD = 40.0;

  logic core_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  int length [CHAINS];
  int longest = 0;
  int errors = 0;
  int checked [CHAINS];

`ifdef DSF_DEEP
  dsf_deep_top dut (
`else
  dsf_top dut (
`endif
    .core_clk       (core_clk),
    .core_rst_n     (1'b1),
    .cfg_rst_n      (1'b1),
    .cfg_phase      (),
    .s_axis_tdata   (64'd0),
    .s_axis_tkeep   (8'd0),
    .s_axis_tlast   (1'b0),
    .s_axis_tuser   (16'd0),
    .s_axis_tvalid  (1'b0),
    .s_axis_tready  (),
    .wch_data       (),
    .wch_valid      (),
    .wch_credit     (1'b0),
    .s_axil_awaddr  (8'd0),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (),
    .s_axil_wdata   (32'd0),
    .s_axil_wstrb   (4'd0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (),
    .s_axil_bresp   (),
    .s_axil_bvalid  (),
    .s_axil_bready  (1'b0),
    .s_axil_araddr  (8'd0),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (),
    .s_axil_rdata   (),
    .s_axil_rresp   (),
    .s_axil_rvalid  (),
    .s_axil_rready  (1'b0),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  always #(PERIOD / 2) core_clk = ~core_clk;

  // 1100 repeated, then a marker that carries the chain number, then zeros
  function automatic logic pattern_bit(int chain, int step);
    logic [7:0] marker;
    marker = {4'b1110, 3'(chain), 1'b1};
    if (step < RUN) begin
      return step % 4 < 2;
    end
    if (step < RUN + 8) begin
      return marker[7 - (step - RUN)];
    end
    return 1'b0;
  endfunction

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $fatal(1, "no length for chain %0d", chain);
      end
      longest = length[chain] > longest ? length[chain] : longest;
      checked[chain] = 0;
    end

    // inputs change and outputs are read half a period after the rising edge
    @(posedge core_clk);
    #(PERIOD / 2);
    for (int step = 0; step < longest + PATTERN; step++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = step < PATTERN ? pattern_bit(chain, step) : 1'b0;
      end
      @(posedge core_clk);
      #(PERIOD / 2);

      // after step + 1 edges, scan_out carries the bit given length edges earlier
      for (int chain = 0; chain < CHAINS; chain++) begin
        int sent;
        sent = step + 1 - length[chain];
        if (sent >= 0 && sent < PATTERN) begin
          checked[chain]++;
          if (scan_out[chain] !== pattern_bit(chain, sent)) begin
            errors++;
            if (errors <= 20) begin
              $display("chain %0d: bit %0d out as %b, sent %b", chain, sent, scan_out[chain],
                       pattern_bit(chain, sent));
            end
          end
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d bits checked", chain, length[chain], checked[chain]);
    end
    if (errors) begin
      $error("FAIL scan_shift: %0d bits wrong", errors);
    end else begin
      $display("PASS scan_shift: every chain returns the pattern after exactly its length");
    end
    $finish;
  end

endmodule
