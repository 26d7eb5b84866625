module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] memory [256];
  string       path;
  string       checked_name = "";
  bit          planted = 1'b0;
  logic [63:0] word;
  int          macro_index;

  initial begin
    path = $sformatf("%m");
    macro_index = macro_fault_pkg::add_macro(path);
  end

  // a write leaves rd_out unchanged, and so does a cycle without ce_in
  always @(posedge clk) begin
    if (ce_in) begin
      macro_fault_pkg::macro_accesses[macro_index] += 1;
    end
    macro_fault_pkg::note_clock(path);
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end else if (ce_in) begin
      if (macro_fault_pkg::fault_instance != checked_name) begin
        checked_name = macro_fault_pkg::fault_instance;
        planted = macro_fault_pkg::path_matches(path, checked_name);
      end
      word = memory[addr_in];
      if (planted && int'(addr_in) == macro_fault_pkg::fault_word) begin
        word[macro_fault_pkg::fault_bit] = macro_fault_pkg::fault_value;
      end
      rd_out <= word;
    end
  end

endmodule
