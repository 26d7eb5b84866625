module packer_proof (
  input  logic         clk,
  input  logic         rst_in,
  input  logic         rst_early,
  input  logic [1:0]   beam_full,
  input  logic [15:0]  beam_exponent,
  output logic [1:0]   beam_release,
  input  logic [3:0]   beam_write_enable,
  input  logic [15:0]  beam_write_address,
  output logic [3:0]   beam_ce,
  output logic [3:0]   beam_we,
  output logic [31:0]  beam_address,
  input  logic [255:0] beam_rdata,
  output logic [63:0]  m_axis_tdata,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  output logic [7:0]   m_axis_tuser,
  input  logic         m_axis_tready
);

  // every reset lasts two cycles or more, as the synchronizer passes on the reset rule
  logic rst_last;

  always_ff @(posedge clk) begin
    rst_last <= rst_in;
  end

  packer u_packer (
    .clk                (clk),
    .scan_en            (1'b0),
    .rst                (rst_in | rst_last),
    .rst_early          (rst_early),
    .beam_full          (beam_full),
    .beam_exponent      (beam_exponent),
    .beam_release       (beam_release),
    .beam_write_enable  (beam_write_enable),
    .beam_write_address (beam_write_address),
    .beam_ce            (beam_ce),
    .beam_we            (beam_we),
    .beam_address       (beam_address),
    .beam_rdata         (beam_rdata),
    .m_axis_tdata       (m_axis_tdata),
    .m_axis_tvalid      (m_axis_tvalid),
    .m_axis_tlast       (m_axis_tlast),
    .m_axis_tuser       (m_axis_tuser),
    .m_axis_tready      (m_axis_tready)
  );

endmodule
