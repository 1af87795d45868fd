// Command intake, descriptor checks, configuration registers and status port.
module sge_cmd
  import sge_pkg::*;
  import sge_types_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [255:0] cmd_data,

  output logic         sts_valid,
  input  logic         sts_ready,
  output logic [63:0]  sts_data,

  output logic         push,
  output logic [255:0] push_data,
  output logic         push_possible,     // a command waits in the input register
  input  logic         queue_busy,        // queue RAM read in this cycle
  input  logic         queue_full,
  input  logic         queue_nearly_full, // 63 entries or more
  input  logic         queue_read_soon,   // a queue RAM read may follow next cycle

  input  logic         done_valid,
  input  logic [7:0]   done_id,
  input  logic [31:0]  done_count,
  output logic         done_ready,

  input  logic         drop,
  input  logic [3:0]   slots_busy,
  input  logic [8:0]   tags_busy,
  input  logic         flush_busy,
  output logic         pause
);

  localparam int ANSWERS = 4;

  typedef struct packed {
    logic [31:0] data;
    logic [7:0]  addr;
    logic [3:0]  code;
    logic [7:0]  id;
    logic [3:0]  kind;
  } answer_t;

  logic         ready_q;
  logic         accept;
  logic         held;             // command register full
  logic         leave;
  logic         gclk_command;
  desc_t        command;

  // INPUT REGISTER
  assign cmd_ready = ready_q & rst_n;
  assign accept = cmd_valid & cmd_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 1'b0;
    end else begin
      held <= accept | (held & ~leave);
    end
  end

  sge_cg u_cg_command (
    .clk     (clk),
    .en      (accept),
    .test_en (test_mode),
    .gclk    (gclk_command)
  );

  always_ff @(posedge gclk_command) begin
    command <= cmd_data;
  end

  // DECODE AND CHECKS
  logic       is_desc;
  logic       is_write;
  logic       is_read;
  logic       is_ctrl;
  logic       misaligned;
  logic       bad_size;
  logic       bad_group;
  logic [3:0] code;
  logic       good_desc;
  logic [7:0] reg_addr;

  assign is_desc = (command.opcode == OP_GATHER) | (command.opcode == OP_COPY);
  assign is_write = (command.opcode == OP_CFG_WR);
  assign is_read = (command.opcode == OP_CFG_RD);
  assign reg_addr = command[23:16];
  assign is_ctrl = (reg_addr == REG_CTRL);

  assign misaligned = |{command.src[5:0], command.dst[5:0], command.stride1[5:0],
                        command.stride2[5:0], command.stride3[5:0]};
  assign bad_size = (command.size0 == 16'd0) | (|command.size0[5:0]) | (command.size1 == 12'd0) |
                    (command.size2 == 12'd0) | (command.size3 == 12'd0);

  always_comb begin
    case (command.elem)
      ELEM_FP8: bad_group = command.transpose & (|command.size1[5:0]);
      ELEM_BF16: bad_group = command.transpose & (|command.size1[4:0]);
      default: bad_group = command.transpose & (|command.size1[3:0]);
    endcase
  end

  // First failing check wins
  always_comb begin
    code = 4'd0;
    if (!(is_desc | is_write | is_read)) begin
      code = ERR_OPCODE;
    end else if (is_desc) begin
      if (command.elem == 2'd3) begin
        code = ERR_ELEM;
      end else if (misaligned) begin
        code = ERR_ALIGN;
      end else if (bad_size) begin
        code = ERR_SIZE;
      end else if (bad_group) begin
        code = ERR_GROUP;
      end else if (command.swizzle == 2'd3) begin
        code = ERR_SWIZZLE;
      end
    end
  end

  assign good_desc = is_desc & (code == 4'd0);

  // REGISTERS
  logic [31:0] dropped;
  logic [31:0] rejected;
  logic [31:0] completed;
  logic [7:0]  outstanding;       // descriptors queued whose DONE has not left
  logic        read_hit;
  logic [31:0] read_value;
  logic        done_sent;
  logic        error_sent;
  logic        count_done;        // a DONE word left in the cycle before
  logic        count_error;       // an ERROR word left in the cycle before

  always_comb begin
    read_hit = 1'b1;
    case (reg_addr)
      REG_ID: read_value = BLOCK_ID;
      REG_CTRL: read_value = {31'd0, pause};
      REG_DROPPED: read_value = dropped;
      REG_REJECTED: read_value = rejected;
      REG_DONE_COUNT: read_value = completed;
      REG_STATE: read_value = {15'd0, flush_busy, 3'd0, tags_busy, slots_busy};
      default: begin
        read_hit = 1'b0;
        read_value = 32'd0;
      end
    endcase
  end

  // EXECUTE
  // A CTRL write, and any write while pause is 1, does not wait for earlier
  // descriptors, because pause can hold their tiles back for good.
  logic    answer_room;
  logic    answer_push;
  answer_t answer;

  assign leave = held & (good_desc ? (~queue_busy & ~queue_full)
                                   : (answer_room & (~is_write | is_ctrl | pause | (outstanding == 8'd0))));
  assign push = held & good_desc & ~queue_busy & ~queue_full;
  assign push_data = command;
  assign push_possible = held;
  assign answer_push = leave & ~good_desc;

  always_comb begin
    answer = '0;
    answer.id = command.id;
    if (code != 4'd0) begin
      answer.kind = STS_ERROR;
      answer.code = code;
    end else if (is_read) begin
      answer.kind = read_hit ? STS_CFG_DATA : STS_CFG_ERR;
      answer.addr = reg_addr;
      answer.data = read_value;
    end else begin
      answer.kind = is_ctrl ? STS_CFG_ACK : STS_CFG_ERR;
      answer.addr = reg_addr;
    end
  end

  // Both counts are formed ahead of done_sent, so that sts_ready selects
  // between them at the register instead of entering the adder.
  logic [7:0]  outstanding_more;
  logic [7:0]  outstanding_less;

  assign outstanding_more = outstanding + {7'd0, push};
  assign outstanding_less = outstanding_more - 8'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pause <= 1'b0;
      rejected <= 32'd0;
      dropped <= 32'd0;
      completed <= 32'd0;
      outstanding <= 8'd0;
      count_done <= 1'b0;
      count_error <= 1'b0;
    end else begin
      if (leave & is_write & is_ctrl) begin
        pause <= command[64];
      end
      // The counters count a word one cycle after it leaves, so that
      // sts_ready, which arrives half a cycle late, meets only a register
      // and not the counters' carry logic.
      count_done <= done_sent;
      count_error <= error_sent;
      if (count_error) begin
        rejected <= rejected + 32'd1;
      end
      if (drop & (dropped != 32'hFFFF_FFFF)) begin
        dropped <= dropped + 32'd1;
      end
      if (count_done) begin
        completed <= completed + 32'd1;
      end
      if (done_sent) begin
        outstanding <= outstanding_less;
      end else begin
        outstanding <= outstanding_more;
      end
    end
  end

  // ANSWER FIFO
  answer_t     answers [ANSWERS];
  logic [1:0]  answer_wr;
  logic [1:0]  answer_rd;
  logic [2:0]  answer_count;
  logic        answer_take;

  assign answer_room = (answer_count != 3'(ANSWERS));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_wr <= 2'd0;
      answer_rd <= 2'd0;
      answer_count <= 3'd0;
    end else begin
      if (answer_push) begin
        answer_wr <= answer_wr + 2'd1;
      end
      if (answer_take) begin
        answer_rd <= answer_rd + 2'd1;
      end
      answer_count <= answer_count + {2'd0, answer_push} - {2'd0, answer_take};
    end
  end

  // The free entry at the write pointer takes every held command's answer,
  // and only a push moves the pointer, so the late checks stay out of the
  // entry enables.
  always_ff @(posedge clk) begin
    if (held & answer_room) begin
      answers[answer_wr] <= answer;
    end
  end

  // STATUS REGISTER
  // DONE words and answers take turns when both wait.
  logic        sts_q_valid;
  logic        sts_q_done;
  logic        prefer_done;
  logic        sts_load;
  logic        answer_ready;
  answer_t     head;

  assign sts_load = ~sts_q_valid | sts_ready;
  assign answer_ready = (answer_count != 3'd0);
  assign done_ready = sts_load & done_valid & (~answer_ready | prefer_done);
  assign answer_take = sts_load & answer_ready & (~done_valid | ~prefer_done);
  assign head = answers[answer_rd];
  assign done_sent = sts_q_valid & sts_ready & sts_q_done;
  assign error_sent = sts_q_valid & sts_ready & (sts_data[3:0] == STS_ERROR);
  assign sts_valid = sts_q_valid & rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sts_q_valid <= 1'b0;
      sts_q_done <= 1'b0;
      prefer_done <= 1'b0;
    end else begin
      if (sts_load) begin
        sts_q_valid <= done_ready | answer_take;
        sts_q_done <= done_ready;
      end
      if (answer_take) begin
        prefer_done <= 1'b1;
      end else if (done_ready) begin
        prefer_done <= 1'b0;
      end
    end
  end

  // The next word is chosen without sts_ready, which then only enables the
  // load.
  logic        pick_done;
  logic [63:0] next_word;

  assign pick_done = done_valid & (~answer_ready | prefer_done);
  assign next_word = pick_done ? {done_count, 8'd0, 8'd0, 4'd0, done_id, STS_DONE}
                               : {head.data, 8'd0, head.addr, head.code, head.id, head.kind};

  always_ff @(posedge clk) begin
    if (sts_load & (done_valid | answer_ready)) begin
      sts_data <= next_word;
    end
  end

  // READY FOR THE NEXT CYCLE
  // The command register must be free at the next edge whenever ready is 1.
  // Its next occupant is not decoded yet, so both the queue and the answer
  // FIFO must have room for it. A configuration write other than CTRL stops
  // intake at once because it waits in the register.
  logic next_held;
  logic next_write;
  logic answer_room_next;

  assign next_held = accept | held;
  assign next_write = accept ? ((cmd_data[3:0] == OP_CFG_WR) & (cmd_data[23:16] != REG_CTRL))
                              : (is_write & ~is_ctrl);
  assign answer_room_next = ({1'b0, answer_count} + {3'd0, held}) < 4'(ANSWERS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b1;
    end else begin
      ready_q <= ~queue_read_soon & (~next_held | (~next_write & ~queue_nearly_full & answer_room_next));
    end
  end

endmodule
