`timescale 1ns/1ps

module four_state_tb;

  localparam real PERIOD = 7.5;
  localparam int RESET_CYCLES = 8;
  localparam int IDLE_CYCLES = 48;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  wire cfg_phase;
  wire s_axis_tready;
  wire wch_valid;
  wire s_axil_awready;
  wire s_axil_wready;
  wire [1:0] s_axil_bresp;
  wire s_axil_bvalid;
  wire s_axil_arready;
  wire [1:0] s_axil_rresp;
  wire s_axil_rvalid;
  int errors = 0;

`ifdef DSF_DEEP
  dsf_deep_top dut (
`else
  dsf_top dut (
`endif
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .cfg_phase      (cfg_phase),
    .s_axis_tdata   (64'd0),
    .s_axis_tkeep   (8'd0),
    .s_axis_tlast   (1'b0),
    .s_axis_tuser   (16'd0),
    .s_axis_tvalid  (1'b0),
    .s_axis_tready  (s_axis_tready),
    .wch_data       (),
    .wch_valid      (wch_valid),
    .wch_credit     (1'b0),
    .s_axil_awaddr  (8'd0),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (32'd0),
    .s_axil_wstrb   (4'd0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (1'b0),
    .s_axil_araddr  (8'd0),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b0),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (8'd0),
    .scan_out       ()
  );

  always #(PERIOD / 2) core_clk = ~core_clk;

  task automatic check(string name, logic [1:0] value, int bits, int cycle);
    if ($isunknown(value)) begin
      errors++;
      if (errors <= 20) begin
        $display("cycle %0d after release: %s is %s", cycle, name,
                 bits == 1 ? $sformatf("%b", value[0]) : $sformatf("%b", value));
      end
    end
  endtask

  initial begin
    repeat (RESET_CYCLES) @(posedge core_clk);
    #(PERIOD / 4);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;

    // outputs are read a quarter period before each rising edge
    for (int cycle = 0; cycle < IDLE_CYCLES; cycle++) begin
      @(posedge core_clk);
      #(PERIOD * 3 / 4);
      check("s_axis_tready", {1'b0, s_axis_tready}, 1, cycle);
      check("wch_valid", {1'b0, wch_valid}, 1, cycle);
      check("cfg_phase", {1'b0, cfg_phase}, 1, cycle);
      check("s_axil_awready", {1'b0, s_axil_awready}, 1, cycle);
      check("s_axil_wready", {1'b0, s_axil_wready}, 1, cycle);
      check("s_axil_bvalid", {1'b0, s_axil_bvalid}, 1, cycle);
      check("s_axil_bresp", s_axil_bresp, 2, cycle);
      check("s_axil_arready", {1'b0, s_axil_arready}, 1, cycle);
      check("s_axil_rvalid", {1'b0, s_axil_rvalid}, 1, cycle);
      check("s_axil_rresp", s_axil_rresp, 2, cycle);
    end

    if (errors) begin
      $error("FAIL four_state: %0d unknown control outputs after reset", errors);
    end else begin
      $display("PASS four_state: every control output known for %0d cycles after reset", IDLE_CYCLES);
    end
    $finish;
  end

endmodule
