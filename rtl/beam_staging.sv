module beam_staging
  import precoder_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic                                  bist_mode,
  input  logic                                  bist_bit,
  input  logic                                  bank,
  input  logic [LANES-1:0][SLICES_PER_LANE-1:0] lane_we,
  input  logic [LANES-1:0][7:0]                 lane_addr,
  input  logic [LANES-1:0][63:0]                lane_wdata,
  output logic [3:0]                            write_enable,
  output logic [15:0]                           write_address,
  output logic [127:0]                          write_data
);

  // at most one lane of a macro writes in a cycle, so the lanes are merged by an or
  logic [1:0]        position_we;
  logic [1:0][7:0]   position_addr;
  logic [1:0][63:0]  position_wdata;

  always_comb begin
    position_we = '0;
    position_addr = '0;
    position_wdata = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int m = 0; m < SLICES_PER_LANE; m++) begin
        int position;
        position = (lane + m * LANES) / 4;
        if (lane_we[lane][m]) begin
          position_we[position] = 1'b1;
          position_addr[position] = position_addr[position] | lane_addr[lane];
          position_wdata[position] = position_wdata[position] | lane_wdata[lane];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_enable <= '0;
    end else begin
      write_enable <= bank ? {position_we, 2'b00} : {2'b00, position_we};
    end
  end

  always_ff @(posedge clk) begin
    write_address <= position_addr;
    // the memory test's data background enters here, so the beam macros' data pins need no test select
    write_data <= bist_mode ? {128{bist_bit}} : position_wdata;
  end

endmodule
