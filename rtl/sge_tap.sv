// IEEE 1149.1 test access port with the memory BIST registers.
module sge_tap
  import sge_pkg::*;
(
  input  logic               tck,
  input  logic               trst_n,
  input  logic               tms,
  input  logic               tdi,
  output logic               tdo,
  output logic               bist_sel,
  output logic               bist_start,
  input  logic               bist_done,
  input  logic [NMACROS-1:0] bist_fail
);

  // TAP STATES
  localparam logic [3:0] EXIT2_DR = 4'h0;
  localparam logic [3:0] EXIT1_DR = 4'h1;
  localparam logic [3:0] SHIFT_DR = 4'h2;
  localparam logic [3:0] PAUSE_DR = 4'h3;
  localparam logic [3:0] SELECT_IR = 4'h4;
  localparam logic [3:0] UPDATE_DR = 4'h5;
  localparam logic [3:0] CAPTURE_DR = 4'h6;
  localparam logic [3:0] SELECT_DR = 4'h7;
  localparam logic [3:0] EXIT2_IR = 4'h8;
  localparam logic [3:0] EXIT1_IR = 4'h9;
  localparam logic [3:0] SHIFT_IR = 4'hA;
  localparam logic [3:0] PAUSE_IR = 4'hB;
  localparam logic [3:0] RUN_TEST_IDLE = 4'hC;
  localparam logic [3:0] UPDATE_IR = 4'hD;
  localparam logic [3:0] CAPTURE_IR = 4'hE;
  localparam logic [3:0] TEST_LOGIC_RESET = 4'hF;

  logic [3:0]       state;
  logic [3:0]       state_next;
  logic [3:0]       ir;
  logic [3:0]       ir_shift;
  logic [NMACROS:0] dr;          // shared by every data register, LSB nearest tdo
  logic             done_sync;
  logic [NMACROS-1:0] fail_meta;
  logic [NMACROS-1:0] fail_sync;

  // STATE MACHINE
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // INSTRUCTION REGISTER
  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR) begin
      ir_shift <= 4'b0001;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir <= IR_IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      ir <= IR_IDCODE;
    end else if (state == UPDATE_IR) begin
      ir <= ir_shift;
    end
  end

  // DATA REGISTERS
  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      case (ir)
        IR_IDCODE:     dr[31:0] <= JTAG_IDCODE;
        IR_MBIST_CTRL: dr[1:0] <= {bist_start, bist_sel};
        IR_MBIST_STAT: dr <= {fail_sync & {NMACROS{done_sync}}, done_sync};
        default:       dr[0] <= 1'b0;
      endcase
    end else if (state == SHIFT_DR) begin
      case (ir)
        IR_IDCODE:     dr[31:0] <= {tdi, dr[31:1]};
        IR_MBIST_CTRL: dr[1:0] <= {tdi, dr[1]};
        IR_MBIST_STAT: dr <= {tdi, dr[NMACROS:1]};
        default:       dr[0] <= tdi;
      endcase
    end
  end

  // BIST RESULT
  // The fail bits pass two stages, as done does, so that a capture pairs
  // them with done sampled on the same edge. They stop changing before done
  // rises and change again only three clk cycles after it falls, so wherever
  // that sample of done is 1 they were stable.
  sge_sync u_done_sync (
    .clk   (tck),
    .clear (~trst_n),
    .d     (bist_done),
    .q     (done_sync)
  );

  always_ff @(posedge tck) begin
    fail_meta <= bist_fail;
    fail_sync <= fail_meta;
  end

  // BIST CONTROL
  // Test-Logic-Reset also drops the select, so a TMS reset returns the core
  // to functional operation as a trst_n reset does.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bist_sel <= 1'b0;
      bist_start <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      bist_sel <= 1'b0;
      bist_start <= 1'b0;
    end else if (state == UPDATE_DR && ir == IR_MBIST_CTRL) begin
      bist_sel <= dr[0];
      bist_start <= dr[1];
    end
  end

  // TDO
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= dr[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
