// Silent simulation model of the 512x32 sky130 SRAM macro with one read/write and one read port
module sky130_sram_2kbyte_1rw1r_32x512_8 (
  clk0,
  csb0,
  web0,
  wmask0,
  addr0,
  din0,
  dout0,
  clk1,
  csb1,
  addr1,
  dout1
);

  timeunit 1ns;
  timeprecision 1ps;

  input         clk0;
  input         csb0;
  input         web0;
  input  [3:0]  wmask0;
  input  [8:0]  addr0;
  input  [31:0] din0;
  output [31:0] dout0;
  input         clk1;
  input         csb1;
  input  [8:0]  addr1;
  output [31:0] dout1;

  reg    [31:0] mem [0:511];

  reg           csb0_reg;
  reg           web0_reg;
  reg    [3:0]  wmask0_reg;
  reg    [8:0]  addr0_reg;
  reg    [31:0] din0_reg;
  reg           csb1_reg;
  reg    [8:0]  addr1_reg;
  reg    [31:0] dout0;
  reg    [31:0] dout1;

  wire          write_now;
  wire          collision;
  wire   [31:0] write_word;

  // Input registers
  always @(posedge clk0) begin
    csb0_reg   <= csb0;
    web0_reg   <= web0;
    wmask0_reg <= wmask0;
    addr0_reg  <= addr0;
    din0_reg   <= din0;
  end

  always @(posedge clk1) begin
    csb1_reg  <= csb1;
    addr1_reg <= addr1;
  end

  assign write_now = !csb0_reg && !web0_reg;

  // A port-1 read of the word that port 0 writes at the same edge has no
  // defined result, so it returns a random word to make any use of it fail.
  assign collision = write_now && !csb1_reg && (addr0_reg == addr1_reg);

  assign write_word = {
    wmask0_reg[3] ? din0_reg[31:24] : mem[addr0_reg][31:24],
    wmask0_reg[2] ? din0_reg[23:16] : mem[addr0_reg][23:16],
    wmask0_reg[1] ? din0_reg[15:8]  : mem[addr0_reg][15:8],
    wmask0_reg[0] ? din0_reg[7:0]   : mem[addr0_reg][7:0]
  };

  // Port 0 write and read
  always @(negedge clk0) begin
    if (write_now) begin
      mem[addr0_reg] <= write_word;
    end
    if (!csb0_reg && web0_reg) begin
      dout0 <= #1 mem[addr0_reg];
    end
  end

  // Port 1 read
  always @(negedge clk1) begin
    if (!csb1_reg) begin
      if (collision) begin
        dout1 <= #1 $urandom;
      end else begin
        dout1 <= #1 mem[addr1_reg];
      end
    end
  end

endmodule
