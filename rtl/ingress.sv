module ingress
  import precoder_pkg::*;
(
  input  logic              clk,
  input  logic              scan_en,
  input  logic              rst,
  input  logic              rst_early,
  input  logic              bist_mode,
  input  logic              bist_bit,

  input  logic [63:0]       s_axis_tdata,
  input  logic              s_axis_tvalid,
  input  logic              s_axis_tlast,
  input  logic [7:0]        s_axis_tuser,
  output logic              s_axis_tready,
  output logic              frame_error,

  input  logic [1:0]        channel_read_enable,
  input  logic [6:0]        channel_read_address,
  output logic [7:0]        channel_ce,
  output logic [7:0]        channel_we,
  output logic [13:0]       channel_address,
  output logic [63:0]       channel_wdata,

  output logic [1:0]        channel_full,
  input  logic [1:0]        channel_release,
  output logic [13:0]       channel_exponent,
  output config_t [1:0]     channel_config
);

  localparam logic [8:0] ChannelLast = 9'd511;
  localparam logic [8:0] ConfigLast = 9'd1;

  function automatic logic is_permutation(input logic [63:0] map);
    logic [15:0] seen;
    seen = '0;
    for (int field = 0; field < 16; field++)
      seen[map[4*field +: 4]] = 1'b1;
    return &seen;
  endfunction

  // pin registers
  logic [63:0] beat_data;
  logic [7:0]  beat_user;
  logic        beat_last;
  logic        beat_offered;
  logic        ready_offered;

  always_ff @(posedge clk) begin
    beat_data <= s_axis_tdata;
    beat_user <= s_axis_tuser;
    beat_last <= s_axis_tlast;
    beat_offered <= s_axis_tvalid;
  end

  always_ff @(posedge clk) begin
    if (rst)
      ready_offered <= 1'b0;
    else
      ready_offered <= s_axis_tready;
  end

  // packet framing
  logic       beat;
  logic [8:0] count;
  logic       overrun;
  logic       in_config_packet;
  logic       first;
  logic       config_packet;
  logic       at_last_index;
  logic       packet_end;
  logic       accepted;
  logic       drop;
  logic       complete;
  logic       config_valid;
  logic       map_ok;

  assign beat = beat_offered & ready_offered;
  assign first = (count == 9'd0);
  assign config_packet = first ? beat_user[0] : in_config_packet;
  assign at_last_index = (count == (config_packet ? ConfigLast : ChannelLast));
  assign packet_end = beat & beat_last;
  assign accepted = packet_end & at_last_index & !overrun & (config_packet ? map_ok : config_valid);
  assign drop = packet_end & !accepted;
  assign complete = accepted & !config_packet;

  logic [8:0] count_next;
  logic       overrun_next;

  always_comb begin
    count_next = count;
    overrun_next = overrun;
    if (packet_end) begin
      count_next = 9'd0;
      overrun_next = 1'b0;
    end else if (beat && at_last_index) begin
      overrun_next = 1'b1;
    end else if (beat) begin
      count_next = count + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 9'd0;
      overrun <= 1'b0;
      in_config_packet <= 1'b0;
    end else begin
      count <= count_next;
      overrun <= overrun_next;
      if (beat && first)
        in_config_packet <= beat_user[0];
    end
  end

  // configuration decoder
  logic [63:0] pending_map;
  config_t     received_config;
  config_t     active_config_n;

  logic map_clk;
  logic active_clk;

  clock_gate u_map_clock_gate (
    .clk     (clk),
    .en      (beat & first & config_packet),
    .test_en (scan_en),
    .gclk    (map_clk)
  );

  always_ff @(posedge map_clk) begin
    pending_map <= beat_data;
    map_ok <= is_permutation(beat_data);
  end

  always_comb begin
    for (int user = 0; user < 8; user++) begin
      received_config.first_stream[user] = pending_map[8*user +: 4];
      received_config.second_stream[user] = pending_map[8*user+4 +: 4];
    end
    received_config.lambda_mant = beat_data[15:0];
    received_config.lambda_exp = beat_data[23:16];
    received_config.scale = beat_data[47:32];
  end

  always_ff @(posedge clk) begin
    if (rst)
      config_valid <= 1'b0;
    else if (accepted && config_packet)
      config_valid <= 1'b1;
  end

  clock_gate u_active_clock_gate (
    .clk     (clk),
    .en      (accepted & config_packet),
    .test_en (scan_en),
    .gclk    (active_clk)
  );

  // held inverted, because the kit's flip-flops have only an inverted output and a plain copy
  // into the bank registers would take an inverter a bit
  always_ff @(posedge active_clk) begin
    active_config_n <= ~received_config;
  end

  // bank fill and hand-over
  logic       fill_bank;
  logic [1:0] full_next;

  assign full_next = (channel_full | ({1'b0, complete} << fill_bank)) & ~channel_release;

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_bank <= 1'b0;
      channel_full <= 2'b00;
    end else begin
      fill_bank <= fill_bank ^ complete;
      channel_full <= full_next;
    end
  end

  // configuration and exponent of the bank being filled, one gate a bank
  for (genvar bank = 0; bank < 2; bank++) begin : banks
    logic       bank_clk;
    config_t    bank_config;
    logic [6:0] bank_exponent;

    clock_gate u_clock_gate (
      .clk     (clk),
      .en      (beat & first & !config_packet & (fill_bank == 1'(bank))),
      .test_en (scan_en),
      .gclk    (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      bank_config <= ~active_config_n;
      bank_exponent <= beat_user[7:1];
    end

    assign channel_config[bank] = bank_config;
    assign channel_exponent[7*bank +: 7] = bank_exponent;
  end

  // channel writes, beat 8a+b to macro b/2 at word 2a+b%2
  logic [7:0]  write_enable;
  logic [1:0]  write_bank;
  logic [6:0]  write_address;
  logic [63:0] write_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_enable <= 8'd0;
      write_bank <= 2'b00;
    end else if (beat && !config_packet && !overrun) begin
      write_enable <= 8'd1 << {fill_bank, count[2:1]};
      // a copy of the bank's enables, so the address mux selects from one register
      write_bank <= fill_bank ? 2'b10 : 2'b01;
    end else begin
      write_enable <= 8'd0;
      write_bank <= 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    write_address <= {count[8:3], count[0]};
    // the memory test's data background enters here, so the channel macros' data pins need no test select
    write_data <= bist_mode ? {64{bist_bit}} : beat_data;
  end

  // wrapper mux, ingress writes only free banks and the sequencer reads only full ones
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      channel_address[7*bank +: 7] = write_bank[bank] ? write_address : channel_read_address;
      for (int macro = 0; macro < 4; macro++)
        channel_ce[4*bank+macro] = write_enable[4*bank+macro] | channel_read_enable[bank];
    end
  end

  assign channel_we = write_enable;
  assign channel_wdata = write_data;

  // frame errors
  always_ff @(posedge clk) begin
    if (rst)
      frame_error <= 1'b0;
    else
      frame_error <= drop;
  end

  // ready
  // a last beat at the pins clears ready for one cycle, because ready may fall only between
  // packets and the framing stage learns of a packet end a cycle too late. the bubble also
  // keeps two frame_error pulses apart
  logic pin_end;
  logic ready_next;

  assign pin_end = s_axis_tvalid & s_axis_tready & s_axis_tlast;
  assign ready_next = !pin_end && !((count_next == 9'd0) && full_next[fill_bank ^ complete]);

  always_ff @(posedge clk) begin
    if (rst_early)
      s_axis_tready <= 1'b0;
    else
      s_axis_tready <= ready_next;
  end

endmodule
