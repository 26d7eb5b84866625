module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_early,
  output logic rst_main
);

  logic meta;
  logic sync;
  logic sync_delayed;
  logic early;
  logic main;

  // both edges of rst_n pass the same two flops, so assertion is synchronous too
  always_ff @(posedge clk) begin
    meta <= !rst_n;
    sync <= meta;
    sync_delayed <= sync;
  end

  // early asserts one cycle ahead of main and is held until main releases
  always_ff @(posedge clk) begin
    early <= sync | sync_delayed;
    main <= sync_delayed;
  end

  assign rst_early = test_mode ? !rst_n : early;
  assign rst_main = test_mode ? !rst_n : main;

endmodule
