module dsf_buffer #(
  parameter int ADDRESS_BITS = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [7:0]   enable,
  input  logic [7:0]   write,
  input  logic [7:0]   read,
  input  logic [8*ADDRESS_BITS-1:0] address,
  input  logic [479:0] write_data,
  output logic [479:0] read_data
);

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    dsf_sram_bank #(
      .ADDRESS_BITS (ADDRESS_BITS)
    ) u_bank (
      .clk        (clk),
      .rst_n      (rst_n),
      .enable     (enable[bank]),
      .write      (write[bank]),
      .read       (read[bank]),
      .address    (address[ADDRESS_BITS*bank +: ADDRESS_BITS]),
      .write_data (write_data[60*bank +: 60]),
      .read_data  (read_data[60*bank +: 60])
    );
  end

endmodule
