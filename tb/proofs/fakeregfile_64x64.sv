module fakeregfile_64x64 (
  output logic [63:0] rdata_out,
  input  logic [5:0]  raddr_in,
  input  logic        ren_in,
  input  logic [63:0] wdata_in,
  input  logic [5:0]  waddr_in,
  input  logic        wen_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        wclk
);

  // A read returns the word on the write pins, which the proof leaves free in function, so each
  // read can return any word. Like the kit's register file, rdata_out changes only at a read edge.
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= wdata_in;
    end
  end

endmodule
