// Four-state monitors of the clock gate enables and macro selects, bound
// into the design by the reset check

package shg_xcheck_gates_pkg;
  bit armed;
  int unsigned gates;
  int unsigned selects;
  int unsigned unknown;
endpackage

module shg_xcheck_arm (
  input logic clk,
  input logic rst_n
);
  import shg_xcheck_gates_pkg::*;

  // Armed at the first clock edge after the core reset is released
  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      armed <= 1'b1;
    end
  end

  final begin
    if (gates == 0 || selects == 0) begin
      $display("XGATES FAIL no gate or macro select was monitored (%0d gates, %0d selects)", gates, selects);
    end else if (unknown != 0) begin
      $display("XGATES FAIL %0d unknown gate enables or macro selects after reset", unknown);
    end else begin
      $display("XGATES %0d gate enables and %0d macro selects known in every cycle after reset", gates, selects);
    end
  end
endmodule

module shg_xcheck_gate (
  input logic clk,
  input logic enable
);
  import shg_xcheck_gates_pkg::*;

  initial gates++;

  always @(posedge clk) begin
    if (armed && $isunknown(enable)) begin
      if (unknown < 10) begin
        $display("XGATES unknown enable at %m, %0t", $time);
      end
      unknown++;
    end
  end
endmodule

module shg_xcheck_select (
  input logic clk,
  input logic write_enable,
  input logic read_enable
);
  import shg_xcheck_gates_pkg::*;

  initial selects += 2;

  always @(posedge clk) begin
    if (armed && $isunknown({write_enable, read_enable})) begin
      if (unknown < 10) begin
        $display("XGATES unknown macro select at %m, %0t", $time);
      end
      unknown++;
    end
  end
endmodule

bind shg shg_xcheck_arm u_xcheck_arm (.clk(clk), .rst_n(rst_sync_n));
bind shg_clock_gate shg_xcheck_gate u_xcheck_gate (.clk(clk), .enable(enable));
bind shg_sram shg_xcheck_select u_xcheck_select (.clk(clk), .write_enable(write_enable), .read_enable(read_enable));
