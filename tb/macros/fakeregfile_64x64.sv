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

  logic [63:0] memory [64];
  string       path;
  string       checked_name = "";
  bit          planted = 1'b0;
  logic [63:0] word;
  int          macro_index;

  initial begin
    path = $sformatf("%m");
    macro_index = macro_fault_pkg::add_macro(path);
  end

  always @(posedge wclk) begin
    macro_fault_pkg::note_clock(path);
    if (wen_in) begin
      memory[waddr_in] <= (wdata_in & wmask_in) | (memory[waddr_in] & ~wmask_in);
      macro_fault_pkg::macro_accesses[macro_index] += 1;
    end
  end

  // a read of the word written at the same edge returns the old word
  always @(posedge rclk) begin
    macro_fault_pkg::note_clock(path);
    if (ren_in) begin
      macro_fault_pkg::macro_accesses[macro_index] += 1;
      if (macro_fault_pkg::fault_instance != checked_name) begin
        checked_name = macro_fault_pkg::fault_instance;
        planted = macro_fault_pkg::path_matches(path, checked_name);
      end
      word = memory[raddr_in];
      if (planted && int'(raddr_in) == macro_fault_pkg::fault_word) begin
        word[macro_fault_pkg::fault_bit] = macro_fault_pkg::fault_value;
      end
      rdata_out <= word;
    end
  end

endmodule
