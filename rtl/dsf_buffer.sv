module dsf_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [7:0]   enable,
  input  logic [7:0]   write,
  input  logic [7:0]   read,
  input  logic [63:0]  address,
  input  logic [479:0] write_data,
  output logic [479:0] read_data
);

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    dsf_sram_bank u_bank (
      .clk        (clk),
      .rst_n      (rst_n),
      .enable     (enable[bank]),
      .write      (write[bank]),
      .read       (read[bank]),
      .address    (address[8*bank +: 8]),
      .write_data (write_data[60*bank +: 60]),
      .read_data  (read_data[60*bank +: 60])
    );
  end

endmodule
