// Edge-store bank: one write and one read port on the core clock, with a word read at the edge
// that writes it forwarded from the write port
module regfile_32x46 (
  input  logic clk,
  input  logic ren,
  input  logic [4:0] raddr,
  output logic [45:0] rdata,
  input  logic wen,
  input  logic [4:0] waddr,
  input  logic [45:0] wdata
);

  logic [45:0] macro_rdata;
  logic forward;
  logic [45:0] forward_data;

  // The macro returns the old word when one edge reads and writes it, so the output takes the
  // written word instead. The flag follows the macro's read enable, as its output does.
  always_ff @(posedge clk) begin
    if (ren) begin
      forward <= wen && waddr == raddr;
      forward_data <= wdata;
    end
  end

  assign rdata = forward ? forward_data : macro_rdata;

  fakeregfile_32x46 u_macro (
    .rclk(clk),
    .ren_in(ren),
    .raddr_in(raddr),
    .rdata_out(macro_rdata),
    .wclk(clk),
    .wen_in(wen),
    .waddr_in(waddr),
    .wdata_in(wdata),
    .wmask_in({46{1'b1}})
  );

endmodule
