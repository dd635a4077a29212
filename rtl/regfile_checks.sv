// Store shadow of one edge-store bank: every read returns the last word written at or before its edge
module regfile_checks (
  input logic clk,
  input logic ren,
  input logic [4:0] raddr,
  input logic [45:0] rdata,
  input logic wen,
  input logic [4:0] waddr,
  input logic [45:0] wdata
);

  logic [45:0] shadow [32];
  logic [45:0] expected;
  logic read_done;

  initial read_done = 1'b0;

  always_ff @(posedge clk) begin
    if (wen) begin
      shadow[waddr] <= wdata;
    end
    if (ren) begin
      expected <= wen && waddr == raddr ? wdata : shadow[raddr];
      read_done <= 1'b1;
    end
  end

  store_shadow: assert property (@(posedge clk) read_done |-> rdata === expected)
    else $error("regfile_32x46: read returned %h, the shadow holds %h", rdata, expected);

endmodule
