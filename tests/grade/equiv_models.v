// Stand-ins for the completion stage's equivalence run (scripts/grade_rtl_equiv.tcl) only.
// The kit's clock gate passes the clock while its enable or test enable is high.
module ICGx1_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
  assign GCLK = CLK & (ENA | SE);
endmodule

// The register file's read data is a registered function of the macro's inputs, the same in both
// designs, so that equal inputs give equal data; its contents are not modelled.
module fakeregfile_128x64 (input rclk, input ren_in, input [6:0] raddr_in, output reg [63:0] rdata_out,
                           input wclk, input wen_in, input [6:0] waddr_in, input [63:0] wdata_in,
                           input [63:0] wmask_in);
  always @(posedge rclk) if (ren_in) rdata_out <= wdata_in ^ {raddr_in, 50'd0, waddr_in} ^ {64{wen_in}};
endmodule
