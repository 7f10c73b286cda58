// Macro and clock gate stubs

(* blackbox *)
module fakeram7_64x256 (
    input          clk,
    input          ce_in,
    input          we_in,
    input  [5:0]   addr_in,
    input  [255:0] wd_in,
    output [255:0] rd_out
);
endmodule

(* blackbox *)
module fakeregfile_64x64 (
    input         rclk,
    input         ren_in,
    input  [5:0]  raddr_in,
    output [63:0] rdata_out,
    input         wclk,
    input         wen_in,
    input  [5:0]  waddr_in,
    input  [63:0] wdata_in,
    input  [63:0] wmask_in
);
endmodule

(* blackbox *)
module ICGx1_ASAP7_75t_R (
    input  CLK,
    input  ENA,
    input  SE,
    output GCLK
);
endmodule
