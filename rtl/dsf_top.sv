module dsf_top #(
  parameter int COLUMNS = 12,
  parameter int SLOTS = 2,
  parameter logic [31:0] BLOCK_ID = 32'h4453_4631
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         cfg_rst_n,
  output logic         cfg_phase,

  input  logic [63:0]  s_axis_tdata,
  input  logic [7:0]   s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic [15:0]  s_axis_tuser,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  output logic [127:0] wch_data,
  output logic         wch_valid,
  input  logic         wch_credit,

  input  logic [7:0]   s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [7:0]   s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int LANES = COLUMNS / 6;
  localparam int SLOT_BITS = $clog2(SLOTS);
  localparam int ADDRESS_BITS = 7 + SLOT_BITS;

  logic                  cfg_clk;
  logic                  cfg_tick;
  logic                  core_rst_sync_n;
  logic                  cfg_rst_sync_n;
  logic                  core_rst_warn;
  logic                  cfg_rst_warn;
  logic                  core_in_reset;

  logic                  cmd_apply;
  logic                  cmd_flush;
  logic                  apply;
  logic                  flush;
  logic                  load_copies;
  logic [31:0]           set_start;
  logic [3:0]            rotation_start;
  logic [7:0]            credit_limit;
  logic [31:0]           set_number;
  logic [31:0]           records;
  logic [31:0]           pad_bytes;
  logic [31:0]           drop_bytes;
  logic [31:0]           sets_sent;
  logic [31:0]           credits;
  logic [31:0]           status;

  logic [SLOTS-1:0]      slot_free;
  logic                  open_event;
  logic [SLOT_BITS-1:0]  open_slot;
  logic [3:0]            open_rotation;
  logic                  word_valid;
  logic [59:0]           word;
  logic                  word_grant;
  logic                  filling;
  logic                  encoding;

  logic [LANES-1:0]      column_grant;
  logic [8*LANES-1:0]    column_bank;
  logic [LANES-1:0]      column_last;
  logic [LANES-1:0]      col_step;
  logic [LANES-1:0]      col_last;
  logic [60*LANES-1:0]   col_word;
  logic [LANES-1:0]      par_pending;
  logic [60*LANES-1:0]   par_word;
  logic [LANES-1:0]      parity_grant;

  logic                  row_start;
  logic [7:0]            row_grant;
  logic                  row_done;
  logic [2:0]            row_offset;
  logic [3:0]            row_track;
  logic                  row_first;
  logic                  row_final;
  logic                  credit_ready;
  logic                  limit_pending;

  logic [7:0]            sram_enable;
  logic [7:0]            sram_write;
  logic [7:0]            sram_read;
  logic [8*ADDRESS_BITS-1:0] sram_address;
  logic [479:0]          sram_write_data;
  logic [479:0]          read_data;

  // chains are stitched after placement
  assign scan_out = 8'h00;

  dsf_clkctl u_clkctl (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .cfg_rst_n       (cfg_rst_n),
    .test_mode       (test_mode),
    .cfg_clk         (cfg_clk),
    .cfg_phase       (cfg_phase),
    .cfg_tick        (cfg_tick),
    .core_rst_sync_n (core_rst_sync_n),
    .cfg_rst_sync_n  (cfg_rst_sync_n),
    .core_rst_warn   (core_rst_warn),
    .cfg_rst_warn    (cfg_rst_warn)
  );

  assign core_in_reset = core_rst_warn | ~core_rst_sync_n;
  assign status = {28'h0, limit_pending, encoding, filling, 1'b0};

  dsf_csr u_csr (
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_rst_sync_n),
    .core_in_reset  (core_in_reset),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .cmd_apply      (cmd_apply),
    .cmd_flush      (cmd_flush),
    .set_start      (set_start),
    .rotation_start (rotation_start),
    .credit_limit   (credit_limit),
    .block_id       (BLOCK_ID),
    .status         (status),
    .set_number     (set_number),
    .sets_sent      (sets_sent),
    .records        (records),
    .pad_bytes      (pad_bytes),
    .drop_bytes     (drop_bytes),
    .credits        (credits)
  );

  // a command held for one cfg_clk cycle acts once, and never from a resetting cfg domain
  assign apply = cmd_apply & cfg_tick & ~cfg_rst_warn;
  assign flush = cmd_flush & cfg_tick & ~cfg_rst_warn;

  dsf_packer #(
    .SLOTS (SLOTS)
  ) u_packer (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tkeep   (s_axis_tkeep),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .apply          (apply),
    .flush          (flush),
    .set_start      (set_start),
    .rotation_start (rotation_start),
    .load_copies    (load_copies),
    .slot_free      (slot_free),
    .open_event     (open_event),
    .open_slot      (open_slot),
    .open_rotation  (open_rotation),
    .word_valid     (word_valid),
    .word           (word),
    .word_grant     (word_grant),
    .set_number     (set_number),
    .records        (records),
    .pad_bytes      (pad_bytes),
    .drop_bytes     (drop_bytes)
  );

  dsf_bank_arb #(
    .COLUMNS (COLUMNS),
    .SLOTS   (SLOTS)
  ) u_bank_arb (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .open_event      (open_event),
    .open_slot       (open_slot),
    .open_rotation   (open_rotation),
    .slot_free       (slot_free),
    .filling         (filling),
    .encoding        (encoding),
    .packer_valid    (word_valid),
    .packer_word     (word),
    .packer_grant    (word_grant),
    .column_grant    (column_grant),
    .column_bank     (column_bank),
    .column_last     (column_last),
    .parity_load     (col_step & col_last),
    .parity_pending  (par_pending),
    .parity_word     (par_word),
    .parity_grant    (parity_grant),
    .credit_ready    (credit_ready),
    .limit_pending   (limit_pending),
    .row_start       (row_start),
    .row_offset      (row_offset),
    .row_track       (row_track),
    .row_first       (row_first),
    .row_final       (row_final),
    .row_grant       (row_grant),
    .row_done        (row_done),
    .sram_enable     (sram_enable),
    .sram_write      (sram_write),
    .sram_read       (sram_read),
    .sram_address    (sram_address),
    .sram_write_data (sram_write_data)
  );

  dsf_buffer #(
    .ADDRESS_BITS (ADDRESS_BITS)
  ) u_buffer (
    .clk        (core_clk),
    .rst_n      (core_rst_sync_n),
    .enable     (sram_enable),
    .write      (sram_write),
    .read       (sram_read),
    .address    (sram_address),
    .write_data (sram_write_data),
    .read_data  (read_data)
  );

  dsf_colmux #(
    .COLUMNS (COLUMNS)
  ) u_colmux (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .column_grant (column_grant),
    .column_bank  (column_bank),
    .column_last  (column_last),
    .read_data    (read_data),
    .col_step     (col_step),
    .col_last     (col_last),
    .col_word     (col_word)
  );

  dsf_rs_enc #(
    .COLUMNS (COLUMNS)
  ) u_rs_enc (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .col_step    (col_step),
    .col_last    (col_last),
    .col_word    (col_word),
    .par_pending (par_pending),
    .par_word    (par_word),
    .par_shift   (parity_grant)
  );

  dsf_framer u_framer (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .rst_warn      (core_rst_warn),
    .row_grant     (row_grant),
    .row_done      (row_done),
    .row_offset    (row_offset),
    .row_start     (row_start),
    .row_track     (row_track),
    .row_first     (row_first),
    .row_final     (row_final),
    .read_data     (read_data),
    .wch_credit    (wch_credit),
    .wch_data      (wch_data),
    .wch_valid     (wch_valid),
    .load_copies   (load_copies),
    .credit_limit  (credit_limit),
    .credit_ready  (credit_ready),
    .limit_pending (limit_pending),
    .sets_sent     (sets_sent),
    .credits       (credits)
  );

endmodule
