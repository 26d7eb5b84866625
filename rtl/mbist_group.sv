module mbist_group #(
  parameter int ADDR_WIDTH = 7,
  parameter int BUS_STAGES = 1
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  run,
  output logic                  done,
  output logic                  bist_sel,
  output logic                  bist_write,
  output logic [ADDR_WIDTH-1:0] bist_addr,
  output logic                  bist_bit
);

  localparam int COMMAND_WIDTH = ADDR_WIDTH + 3;

  // the collar command, read register, fail flag and the flag register in mbist_top follow
  // the bus stages, so done rises in the cycle in which the last compare is visible there
  localparam int DRAIN_CYCLES = BUS_STAGES + 4;

  typedef enum logic [1:0] {
    IDLE,
    MARCH,
    DRAIN,
    FINISHED
  } phase_t;

  phase_t                   phase;
  logic [2:0]               element;
  logic                     step;
  logic [ADDR_WIDTH-1:0]    address;
  logic [3:0]               drain_count;
  logic                     operation_write;
  logic                     operation_bit;
  logic                     last_step;
  logic                     descending;
  logic                     last_address;
  logic                     next_descending;
  logic [COMMAND_WIDTH-1:0] command;
  logic [COMMAND_WIDTH-1:0] stage [BUS_STAGES+1];
  logic [COMMAND_WIDTH-1:0] bus;

  // march c- elements
  // 0 any(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1), 4 down(r1,w0), 5 any(r0)
  always_comb begin
    operation_write = 1'b0;
    operation_bit = 1'b0;
    last_step = step;
    case (element)
      3'd0: begin
        operation_write = 1'b1;
        last_step = 1'b1;
      end
      3'd1, 3'd3: begin
        operation_write = step;
        operation_bit = step;
      end
      3'd2, 3'd4: begin
        operation_write = step;
        operation_bit = !step;
      end
      default: begin
        last_step = 1'b1;
      end
    endcase
  end

  assign descending = (element == 3'd3) || (element == 3'd4);
  assign next_descending = (element == 3'd2) || (element == 3'd3);
  assign last_address = descending ? (address == '0) : (address == '1);

  // sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= IDLE;
      element <= 3'd0;
      step <= 1'b0;
      address <= '0;
      drain_count <= 4'd0;
    end else begin
      case (phase)
        IDLE: begin
          if (run) begin
            phase <= MARCH;
          end
        end
        MARCH: begin
          if (!last_step) begin
            step <= 1'b1;
          end else begin
            step <= 1'b0;
            if (!last_address) begin
              address <= descending ? address - 1'b1 : address + 1'b1;
            end else begin
              address <= next_descending ? '1 : '0;
              if (element == 3'd5) begin
                phase <= DRAIN;
              end else begin
                element <= element + 3'd1;
              end
            end
          end
        end
        DRAIN: begin
          drain_count <= drain_count + 4'd1;
          if (drain_count == 4'(DRAIN_CYCLES - 1)) begin
            phase <= FINISHED;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // bus registers
  assign command = {
    phase == MARCH,
    operation_write,
    address,
    operation_bit
  };

  // Each stage holds the complement of the one before, because the kit's flip-flops have only an
  // inverted output and a plain copy would take an inverter a bit. Only the select is reset, since
  // the collars use the other fields only with it.
  always_ff @(posedge clk) begin
    stage[0] <= command;
    for (int i = 1; i <= BUS_STAGES; i++) begin
      stage[i] <= ~stage[i-1];
    end
    if (rst) begin
      for (int i = 0; i <= BUS_STAGES; i++) begin
        stage[i][COMMAND_WIDTH-1] <= 1'(i % 2);
      end
    end
  end

  assign bus = (BUS_STAGES % 2 == 1) ? ~stage[BUS_STAGES] : stage[BUS_STAGES];
  assign bist_sel = bus[COMMAND_WIDTH-1];
  assign bist_write = bus[COMMAND_WIDTH-2];
  assign bist_addr = bus[ADDR_WIDTH:1];
  assign bist_bit = bus[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      done <= 1'b0;
    end else begin
      done <= phase == FINISHED;
    end
  end

endmodule
