module accumulator_tag_check (
  input  logic       clk,
  input  logic       rst,
  input  logic       accumulating,
  input  logic [5:0] index,
  output logic       holds
);

  // from the first edge in reset on
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  assign holds = !reset_seen || accumulating || index == 6'd0;

endmodule

// the tag that enables the accumulator writes
bind mac_lane accumulator_tag_check u_tag_check (
  .clk          (clk),
  .rst          (rst),
  .accumulating (accumulating),
  .index        (tag_5.index),
  .holds        ()
);
