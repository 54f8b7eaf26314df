module dsf_clkctl (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic cfg_rst_n,
  input  logic test_mode,
  output logic cfg_clk,
  output logic cfg_phase,
  output logic cfg_tick,
  output logic core_rst_sync_n,
  output logic cfg_rst_sync_n,
  output logic core_rst_warn,
  output logic cfg_rst_warn
);

  logic core_rst_seen_n;
  logic core_rst_late_n;
  logic cfg_rst_seen_n;
  logic cfg_rst_late_n;
  logic both_rst_late_n;
  logic divider_rst_n;
  logic divider_n;
  logic divider;

  // core reset
  dsf_sync u_core_rst_sync (
    .clk (core_clk),
    .d   (core_rst_n),
    .q   (core_rst_seen_n)
  );

  // The last stage has no reset of its own, so that assertion stays synchronous to core_clk and
  // cannot cut into a capture in the other, running domain.
  always_ff @(posedge core_clk) begin
    core_rst_late_n <= core_rst_seen_n;
  end

  assign core_rst_warn = ~test_mode & ~core_rst_seen_n;
  assign core_rst_sync_n = test_mode ? core_rst_n : core_rst_late_n;

  // cfg reset
  dsf_sync u_cfg_rst_sync (
    .clk (core_clk),
    .d   (cfg_rst_n),
    .q   (cfg_rst_seen_n)
  );

  always_ff @(posedge core_clk) begin
    cfg_rst_late_n <= cfg_rst_seen_n;
  end

  assign cfg_rst_warn = ~test_mode & ~cfg_rst_seen_n;
  assign cfg_rst_sync_n = test_mode ? cfg_rst_n : cfg_rst_late_n;

  // The divider is reset while both domains are. Its condition is taken after the two port
  // synchronisers, because a gate in front of a first stage can glitch when both ports turn together.
  always_ff @(posedge core_clk) begin
    both_rst_late_n <= core_rst_seen_n | cfg_rst_seen_n;
  end

  // The divider takes the port bypass as well, because the synchronisers carry scan data in shift.
  assign divider_rst_n = test_mode ? (core_rst_n | cfg_rst_n) : both_rst_late_n;

  // The divider resets to 1, so cfg_clk keeps running while both resets are held and the cfg flops
  // also see their reset on a clock edge. Its flop holds the complement and resets to 0, because
  // the kit has no plain flop with an asynchronous set.
  always_ff @(posedge core_clk or negedge divider_rst_n) begin
    if (!divider_rst_n) begin
      divider_n <= 1'b0;
    end else begin
      divider_n <= ~divider_n;
    end
  end

  assign divider = ~divider_n;

  assign cfg_phase = divider;
  assign cfg_tick = divider;

  dsf_clock_gate u_cfg_gate (
    .clk         (core_clk),
    .enable      (divider),
    .test_enable (test_mode),
    .gclk        (cfg_clk)
  );

endmodule
