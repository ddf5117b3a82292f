// Wrapper of one 512x32 macro: port 0 writes whole words, port 1 reads
module shg_sram (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        write_enable,
  input  logic [8:0]  write_addr,
  input  logic [31:0] write_data,
  input  logic        read_enable,
  input  logic [8:0]  read_addr,
  output logic [31:0] read_data
);

  // Port 0 is only written, so its read data stays unconnected
  /* verilator lint_off PINCONNECTEMPTY */
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (!write_enable || test_mode),
    .web0   (1'b0),
    .wmask0 (4'hF),
    .addr0  (write_addr),
    .din0   (write_data),
    .dout0  (),
    .clk1   (clk),
    .csb1   (!read_enable || test_mode),
    .addr1  (read_addr),
    .dout1  (read_data)
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
