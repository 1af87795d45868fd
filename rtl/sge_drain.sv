// Drain sequencer, read tracking, output FIFO and shared-memory port.
module sge_drain
  import sge_pkg::*;
  import sge_types_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,

  input  logic [3:0]       slot_full,
  input  tile_t [3:0]      records,
  output logic             start,
  output logic [1:0]       start_slot,
  output logic             release_valid,   // edge 3 of the last read of a tile
  output logic [1:0]       release_slot,

  output logic             r_valid,         // edge 0, to every spine lane
  output logic [1:0]       r_mode,
  output logic [1:0]       r_slot,
  output logic [6:0]       r_pos,
  output logic             r_half,

  input  logic [3:0]       q_valid,         // edge 5, from the spine lanes
  output logic [1:0]       drain_rot,       // drain crossbar, edge 5 to 6
  output logic [1:0]       drain_swizzle,
  input  logic [511:0]     drain_out,

  output logic             smem_valid,
  input  logic             smem_ready,
  output logic [25:0]      smem_addr,
  output logic [511:0]     smem_data,

  input  logic             credit_ok,
  output logic             credit_take,
  output logic             copy_mode,
  output logic             wr_valid,
  output logic [41:0]      wr_addr,
  output logic             wr_last,
  output logic [7:0]       wr_id,
  output logic [3:0]       wr_attr,
  output logic [511:0]     wr_data,

  output logic             done_valid,
  output logic [7:0]       done_id,
  output logic [31:0]      done_count,
  input  logic             done_ready
);

  // A line holds its FIFO place from its issue (edge 0) until it moves on
  // to the output register or the request register, at edge 7 at the
  // earliest. Seven lines are in that loop at one line per cycle, and the
  // sequencer sees the count one edge late, so eight entries keep a drain
  // at one line per cycle while smem_ready stays high.
  localparam int DEPTH = 8;
  localparam int DONES = 4;

  typedef struct packed {
    logic        last;       // last line of a descriptor
    logic [41:0] addr;
    logic [7:0]  id;
    logic [3:0]  attr;
    logic [1:0]  rot;
    logic [1:0]  swizzle;
  } track_t;

  typedef struct packed {
    logic         last;
    logic [41:0]  addr;
    logic [7:0]   id;
    logic [3:0]   attr;
    logic [511:0] data;
  } entry_t;

  // CURRENT TILE
  logic        cur_valid;
  logic [1:0]  ptr;
  logic [1:0]  mode;
  logic [1:0]  swizzle;
  logic        to_link;
  logic [6:0]  out_last;
  logic [7:0]  stride;
  logic [7:0]  id;
  logic [3:0]  attr;
  logic        desc_last;
  logic [31:0] line_count;
  logic [6:0]  col;
  logic        half;
  logic [41:0] addr;
  logic        last_target;  // target of every line in flight
  logic [3:0]  reserved;     // lines issued and not yet out of the FIFO

  logic        smem_q_valid;
  logic        smem_q_last;
  logic [2:0]  done_used;
  logic [2:0]  done_complete;
  logic        pop;

  // ISSUE
  logic        fp8;
  logic        line_read;
  logic        col_last;
  logic        desc_line;
  logic        issue;
  logic        reserve;
  logic        tile_done;
  logic [1:0]  cand;
  logic        empty_all;
  logic        compat;
  logic        load;
  tile_t       next;

  // An FP8 column is read in two halves on consecutive cycles. The first
  // half takes the FIFO place, the credit and the DONE entry for the line.
  assign fp8 = (mode == MODE_FP8T);
  assign line_read = ~fp8 | half;
  assign col_last = (col == out_last);
  assign desc_line = desc_last & col_last;
  assign issue = cur_valid & (half | ((reserved != 4'(DEPTH)) & (~to_link | credit_ok) &
                                      (~desc_line | (done_used != 3'(DONES)))));
  assign reserve = issue & ~half;
  assign tile_done = issue & line_read & col_last;

  assign cand = cur_valid ? ptr + 2'd1 : ptr;
  assign next = records[cand];
  assign empty_all = (reserved == 4'd0) & ~smem_q_valid;
  assign compat = (next.to_link == last_target) | (~cur_valid & empty_all);
  assign load = (tile_done | ~cur_valid) & slot_full[cand] & compat;

  assign start = load;
  assign start_slot = cand;
  assign credit_take = reserve & to_link;
  assign copy_mode = cur_valid & to_link;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cur_valid <= 1'b0;
      ptr <= 2'd0;
      last_target <= 1'b0;
    end else begin
      if (load) begin
        cur_valid <= 1'b1;
        ptr <= cand;
        last_target <= next.to_link;
      end else if (tile_done) begin
        cur_valid <= 1'b0;
        ptr <= ptr + 2'd1;
      end
    end
  end

  // The tile fields and the column walk load through clock gates, so the
  // late load decision drives two gate enables and no data multiplexer. The
  // walk restarts whenever a tile ends, from the candidate record, which is
  // harmless when no tile follows because cur_valid falls with it.
  logic fresh;
  logic gclk_tile;
  logic gclk_walk;

  assign fresh = ~cur_valid | (line_read & col_last);

  sge_cg u_cg_tile (
    .clk     (clk),
    .en      (load),
    .test_en (test_mode),
    .gclk    (gclk_tile)
  );

  always_ff @(posedge gclk_tile) begin
    mode <= next.mode;
    swizzle <= next.swizzle;
    to_link <= next.to_link;
    out_last <= next.out_last;
    stride <= next.out_stride;
    id <= next.id;
    attr <= next.attr;
    desc_last <= next.desc_last;
    line_count <= next.line_count;
  end

  sge_cg u_cg_walk (
    .clk     (clk),
    .en      (load | issue),
    .test_en (test_mode),
    .gclk    (gclk_walk)
  );

  always_ff @(posedge gclk_walk) begin
    if (fresh) begin
      col <= 7'd0;
      half <= 1'b0;
      addr <= next.out_first;
    end else if (fp8 & ~half) begin
      half <= 1'b1;
    end else begin
      half <= 1'b0;
      col <= col + 7'd1;
      addr <= addr + {34'd0, stride};
    end
  end

  // READ COMMAND (EDGE 0)
  logic [5:0] track_valid;        // line valid at edges 0 to 5
  track_t     track [6];
  logic       free0;
  logic       free1;
  logic       free2;
  logic [1:0] free1_slot;
  logic [1:0] free2_slot;
  track_t     column;

  always_comb begin
    column.last = desc_line;
    column.addr = addr;
    column.id = id;
    column.attr = attr;
    case (mode)
      MODE_FP8T: column.rot = col[5:4];
      MODE_BF16T: column.rot = col[4:3];
      MODE_FP32T: column.rot = col[3:2];
      default: column.rot = 2'd0;
    endcase
    case (swizzle)
      2'd1: column.swizzle = {1'b0, addr[0] & ~to_link};
      2'd2: column.swizzle = addr[1:0] & {2{~to_link}};
      default: column.swizzle = 2'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_valid <= 1'b0;
      track_valid <= 6'd0;
      free0 <= 1'b0;
      free1 <= 1'b0;
      free2 <= 1'b0;
    end else begin
      r_valid <= issue;
      track_valid <= {track_valid[4:0], issue & line_read};
      free0 <= tile_done;
      free1 <= free0;
      free2 <= free1;
    end
  end

  always_ff @(posedge clk) begin
    r_mode <= mode;
    r_slot <= ptr;
    r_pos <= col;
    r_half <= half;
    free1_slot <= r_slot;
    free2_slot <= free1_slot;
  end

  assign release_valid = free2;
  assign release_slot = free2_slot;

  // READ TRACKING (EDGES 0 TO 5)
  logic       gclk_track;
  track_t     first;

  sge_cg u_cg_track (
    .clk     (clk),
    .en      (issue & line_read),
    .test_en (test_mode),
    .gclk    (gclk_track)
  );

  always_ff @(posedge gclk_track) begin
    first <= column;
  end

  assign track[0] = first;

  for (genvar n = 1; n < 6; n++) begin : g_track
    logic   gclk;
    track_t stage;

    sge_cg u_cg (
      .clk     (clk),
      .en      (track_valid[n-1]),
      .test_en (test_mode),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      stage <= track[n-1];
    end

    assign track[n] = stage;
  end

  // CHECKS
  // The checks start after the first reset, because the state is arbitrary
  // before it.
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // The slices return exactly the lines that the tracking expects.
  always @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (q_valid == {4{track_valid[5]}});
    end
  end

  // OUTPUT FIFO (EDGE 6)
  entry_t             fifo [DEPTH];
  entry_t             head;
  entry_t             incoming;
  logic [2:0]         fifo_wr;
  logic [3:0]         fifo_count;
  logic               smem_load;

  track_t             arriving;

  assign arriving = track[5];
  assign drain_rot = arriving.rot;
  assign drain_swizzle = arriving.swizzle;

  always_comb begin
    incoming.last = arriving.last;
    incoming.addr = arriving.addr;
    incoming.id = arriving.id;
    incoming.attr = arriving.attr;
    incoming.data = drain_out;
  end

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic   gclk;
    entry_t stored;

    sge_cg u_cg (
      .clk     (clk),
      .en      (track_valid[5] & (fifo_wr == 3'(e))),
      .test_en (test_mode),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      stored <= incoming;
    end

    assign fifo[e] = stored;
  end

  // HEAD SELECT
  // The one-hot read pointer is kept in nine copies, one for each 64 data
  // bits and one for the header, because a single copy drove 567 select
  // gates through six levels of buffers and missed setup into the link's
  // request registers by 85 ps.
  localparam int SELECT_COPIES = 9;

  (* keep *) logic [SELECT_COPIES-1:0][DEPTH-1:0] fifo_rd;
  logic [$bits(entry_t)-1:0] select_mask [DEPTH];

  for (genvar e = 0; e < DEPTH; e++) begin : g_select
    for (genvar g = 0; g < SELECT_COPIES - 1; g++) begin : g_lane
      assign select_mask[e][64*g +: 64] = {64{fifo_rd[g][e]}};
    end
    assign select_mask[e][$bits(entry_t)-1:512] = {($bits(entry_t) - 512){fifo_rd[SELECT_COPIES-1][e]}};
  end

  always_comb begin
    head = '0;
    for (int e = 0; e < DEPTH; e++) begin
      head = head | (fifo[e] & select_mask[e]);
    end
  end
  assign wr_valid = (fifo_count != 4'd0) & last_target;
  assign smem_load = (fifo_count != 4'd0) & ~last_target & (~smem_q_valid | smem_ready);
  assign pop = wr_valid | smem_load;

  assign wr_addr = head.addr;
  assign wr_last = head.last;
  assign wr_id = head.id;
  assign wr_attr = head.attr;
  assign wr_data = head.data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_wr <= 3'd0;
      fifo_rd <= {SELECT_COPIES{DEPTH'(1)}};
      fifo_count <= 4'd0;
      reserved <= 4'd0;
    end else begin
      if (track_valid[5]) begin
        fifo_wr <= fifo_wr + 3'd1;
      end
      if (pop) begin
        for (int c = 0; c < SELECT_COPIES; c++) begin
          fifo_rd[c] <= {fifo_rd[c][DEPTH-2:0], fifo_rd[c][DEPTH-1]};
        end
      end
      fifo_count <= fifo_count + {3'd0, track_valid[5]} - {3'd0, pop};
      reserved <= reserved + {3'd0, reserve} - {3'd0, pop};
    end
  end

  // SHARED-MEMORY OUTPUT REGISTER
  logic gclk_smem;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      smem_q_valid <= 1'b0;
    end else if (smem_load) begin
      smem_q_valid <= 1'b1;
    end else if (smem_ready) begin
      smem_q_valid <= 1'b0;
    end
  end

  sge_cg u_cg_smem (
    .clk     (clk),
    .en      (smem_load),
    .test_en (test_mode),
    .gclk    (gclk_smem)
  );

  always_ff @(posedge gclk_smem) begin
    smem_addr <= head.addr[25:0];
    smem_data <= head.data;
    smem_q_last <= head.last;
  end

  assign smem_valid = smem_q_valid & rst_n;

  // DONE QUEUE
  // An entry is made when the last line of a descriptor is issued and is
  // complete once that line is accepted by shared memory or leaves on the
  // link. Lines leave in issue order, so completions arrive in entry order.
  logic [7:0]  done_ids [DONES];
  logic [31:0] done_counts [DONES];
  logic [1:0]  done_wr;
  logic [1:0]  done_rd;
  logic        done_push;
  logic        done_event;
  logic        done_pop;

  assign done_push = reserve & desc_line;
  assign done_event = (smem_q_valid & smem_ready & smem_q_last) | (wr_valid & head.last);
  assign done_pop = done_valid & done_ready;
  assign done_valid = (done_complete != 3'd0);
  assign done_id = done_ids[done_rd];
  assign done_count = done_counts[done_rd];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_wr <= 2'd0;
      done_rd <= 2'd0;
      done_used <= 3'd0;
      done_complete <= 3'd0;
    end else begin
      if (done_push) begin
        done_wr <= done_wr + 2'd1;
      end
      if (done_pop) begin
        done_rd <= done_rd + 2'd1;
      end
      done_used <= done_used + {2'd0, done_push} - {2'd0, done_pop};
      done_complete <= done_complete + {2'd0, done_event} - {2'd0, done_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (done_push) begin
      done_ids[done_wr] <= id;
      done_counts[done_wr] <= line_count;
    end
  end

endmodule
