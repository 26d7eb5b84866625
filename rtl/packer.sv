module packer (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         rst,
  input  logic         rst_early,

  input  logic [1:0]   beam_full,
  input  logic [9:0]   beam_exponent,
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

  // five entries cover the five cycles from a read decision to the pop of its word, so
  // reads never wait at full rate
  localparam int Depth = 5;

  // read requests
  logic       bank;
  logic [8:0] index;
  logic [3:0] read_select;
  logic [7:0] read_word;
  logic       read_last;
  logic [2:0] fifo_count;
  logic [2:0] outstanding;
  logic       access_valid;
  logic [1:0] access_macro;
  logic       access_last;
  logic       data_valid;
  logic [1:0] data_macro;
  logic       data_last;
  logic       issue;
  logic       index_clk;

  assign issue = beam_full[bank] && (outstanding != 3'(Depth));

  // beat 8a+k from macro (a%8)/4 at word 8*(4*(a/8)+a%4)+k
  clock_gate u_index_clock_gate (
    .clk     (clk),
    .en      (issue | rst),
    .test_en (scan_en),
    .gclk    (index_clk)
  );

  always_ff @(posedge index_clk) begin
    if (rst) begin
      bank <= 1'b0;
      index <= 9'd0;
    end else begin
      index <= index + 9'd1;
      if (index == 9'd511)
        bank <= !bank;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || !issue)
      read_select <= 4'd0;
    else
      read_select <= 4'd1 << {bank, index[5]};
  end

  always_ff @(posedge clk) begin
    read_word <= {index[8:6], index[4:3], index[2:0]};
    read_last <= (index == 9'd511);
  end

  // wrapper mux, the packer reads only full banks and the sequencer writes only free ones
  always_comb begin
    for (int macro = 0; macro < 4; macro++) begin
      beam_ce[macro] = read_select[macro] | beam_write_enable[macro];
      beam_we[macro] = beam_write_enable[macro] & !read_select[macro];
      beam_address[8*macro +: 8] = read_select[macro] ? read_word
                                                      : beam_write_address[8*(macro%2) +: 8];
    end
  end

  // read pipeline tags
  always_ff @(posedge clk) begin
    if (rst) begin
      access_valid <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      access_valid <= |read_select;
      data_valid <= access_valid;
    end
  end

  always_ff @(posedge clk) begin
    access_macro <= {read_select[3] | read_select[2], read_select[3] | read_select[1]};
    access_last <= read_last;
    data_macro <= access_macro;
    data_last <= access_last;
  end

  // skid buffer, outstanding counts its words and the reads still on their way to it
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic        pop;
  logic        output_bank;
  logic [63:0] head_data;
  logic        head_last;
  logic        head_bank;
  logic        output_clk;
  logic [Depth-1:0][65:0] entry_selected;

  // m_axis_tready is taken straight from the pin, because the transfer happens at this edge
  // and the output register cannot wait a cycle for a registered copy
  assign pop = (fifo_count != 3'd0) && (!m_axis_tvalid || m_axis_tready);

  // one gate an entry, and the entry's part of the head
  for (genvar entry = 0; entry < Depth; entry++) begin : entries
    logic        entry_clk;
    logic [63:0] fifo_data;
    logic        fifo_last;
    logic        fifo_bank;

    clock_gate u_clock_gate (
      .clk     (clk),
      .en      (data_valid & (write_pointer == 3'(entry))),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      fifo_data <= beam_rdata[64*data_macro +: 64];
      fifo_last <= data_last;
      fifo_bank <= data_macro[1];
    end

    assign entry_selected[entry] = (read_pointer == 3'(entry)) ? {fifo_last, fifo_bank, fifo_data} : '0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      fifo_count <= 3'd0;
      outstanding <= 3'd0;
    end else begin
      if (data_valid)
        write_pointer <= (write_pointer == 3'(Depth - 1)) ? 3'd0 : write_pointer + 3'd1;
      if (pop)
        read_pointer <= (read_pointer == 3'(Depth - 1)) ? 3'd0 : read_pointer + 3'd1;
      fifo_count <= fifo_count + {2'b00, data_valid} - {2'b00, pop};
      outstanding <= outstanding + {2'b00, issue} - {2'b00, pop};
    end
  end

  // head entry, of constant indices so that no read passes the last entry
  always_comb begin
    {head_last, head_bank, head_data} = '0;
    for (int entry = 0; entry < Depth; entry++)
      {head_last, head_bank, head_data} = {head_last, head_bank, head_data} | entry_selected[entry];
  end

  // output register, open at a pop and in reset
  // m_axis_tdata may take any word in reset, because m_axis_tvalid is low from the cycle before
  clock_gate u_output_clock_gate (
    .clk     (clk),
    .en      (pop | rst),
    .test_en (scan_en),
    .gclk    (output_clk)
  );

  always_ff @(posedge output_clk) begin
    m_axis_tdata <= head_data;
    output_bank <= head_bank;
  end

  // The exponent is a sideband the next block may sample at any time, so it is known from reset on.
  // It lies from -15 to 1, so five bits are kept and the port takes their sign.
  logic signed [4:0] tuser_exponent;

  always_ff @(posedge output_clk) begin
    if (rst) begin
      tuser_exponent <= 5'd0;
      m_axis_tlast <= 1'b0;
    end else begin
      tuser_exponent <= beam_exponent[5*head_bank +: 5];
      m_axis_tlast <= head_last;
    end
  end

  assign m_axis_tuser = 8'(tuser_exponent);

  always_ff @(posedge clk) begin
    if (rst_early)
      m_axis_tvalid <= 1'b0;
    else
      m_axis_tvalid <= pop || (m_axis_tvalid && !m_axis_tready);
  end

  // bank release after the last beat
  always_ff @(posedge clk) begin
    if (rst)
      beam_release <= 2'b00;
    else if (m_axis_tvalid && m_axis_tready && m_axis_tlast)
      beam_release <= output_bank ? 2'b10 : 2'b01;
    else
      beam_release <= 2'b00;
  end

endmodule
