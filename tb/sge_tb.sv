`timescale 1ns/1ps

module sge_tb;

  // RUN OPTIONS
  real period_ns = 1.0;
  string test_name = "";
  int seed = 1;
  string mem_fault = "";
  int mem_fault_bit = 3;
  string mem_coupling = "";
  int mem_coupling_word = 0;
  int mem_coupling_aggressor = 126;
  string mem_coupling_edge = "rise";
  string mem_stuck0 = "";

  // PORTS
  bit clk = 0;
  bit rst_n = 0;
  bit cmd_valid = 0;
  logic cmd_ready;
  bit [255:0] cmd_data = '0;
  logic sts_valid;
  bit sts_ready = 1;
  logic [63:0] sts_data;
  logic lnk_req_valid;
  logic [63:0] lnk_req_hdr;
  logic [511:0] lnk_req_data;
  bit lnk_req_credit = 0;
  logic lnk_flush_req;
  bit lnk_flush_done = 0;
  bit lnk_cpl_valid = 0;
  bit [7:0] lnk_cpl_tag = '0;
  bit [511:0] lnk_cpl_data = '0;
  logic smem_valid;
  bit smem_ready = 1;
  logic [25:0] smem_addr;
  logic [511:0] smem_data;
  bit [511:0] pt_in = '0;
  logic [511:0] pt_out;
  bit tck = 0;
  bit trst_n = 1;
  bit tms = 1;
  bit tdi = 0;
  logic tdo;
  bit scan_en = 0;
  bit test_mode = 0;
  bit [7:0] scan_in = '0;
  logic [7:0] scan_out;

  sge_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_data       (cmd_data),
    .sts_valid      (sts_valid),
    .sts_ready      (sts_ready),
    .sts_data       (sts_data),
    .lnk_req_valid  (lnk_req_valid),
    .lnk_req_hdr    (lnk_req_hdr),
    .lnk_req_data   (lnk_req_data),
    .lnk_req_credit (lnk_req_credit),
    .lnk_flush_req  (lnk_flush_req),
    .lnk_flush_done (lnk_flush_done),
    .lnk_cpl_valid  (lnk_cpl_valid),
    .lnk_cpl_tag    (lnk_cpl_tag),
    .lnk_cpl_data   (lnk_cpl_data),
    .smem_valid     (smem_valid),
    .smem_ready     (smem_ready),
    .smem_addr      (smem_addr),
    .smem_data      (smem_data),
    .pt_in          (pt_in),
    .pt_out         (pt_out),
    .tck            (tck),
    .trst_n         (trst_n),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ENCODINGS
  localparam bit [3:0] OP_GATHER = 4'd1;
  localparam bit [3:0] OP_COPY = 4'd2;
  localparam bit [3:0] OP_CFG_WR = 4'd8;
  localparam bit [3:0] OP_CFG_RD = 4'd9;
  localparam bit [3:0] STS_DONE = 4'd1;
  localparam bit [3:0] STS_ERROR = 4'd2;
  localparam bit [3:0] STS_CFG_DATA = 4'd3;
  localparam bit [3:0] STS_CFG_ACK = 4'd4;
  localparam bit [3:0] STS_CFG_ERR = 4'd5;
  localparam bit [7:0] REG_ID = 8'h00;
  localparam bit [7:0] REG_CTRL = 8'h01;
  localparam bit [7:0] REG_DROPPED = 8'h02;
  localparam bit [7:0] REG_REJECTED = 8'h03;
  localparam bit [7:0] REG_DONE_COUNT = 8'h04;
  localparam bit [7:0] REG_STATE = 8'h05;
  localparam bit [31:0] BLOCK_ID = 32'h5C6E_0001;
  localparam bit [31:0] JTAG_IDCODE = 32'h15C6_E0B5;
  localparam bit [3:0] IR_EXTEST = 4'b0000;
  localparam bit [3:0] IR_IDCODE = 4'b0001;
  localparam bit [3:0] IR_MBIST_CTRL = 4'b0100;
  localparam bit [3:0] IR_MBIST_STAT = 4'b0101;
  localparam bit [3:0] IR_BYPASS = 4'b1111;
  localparam longint ADDR_MASK = 64'hFFFF_FFFF_FFFF;
  localparam int QUIET_CYCLES = 256;
  localparam int RST_MIN = 16;

  // The synchronizers and lane registers add a few clk cycles to the march,
  // and the done synchronizer of the TAP up to three tck periods (60 cycles).
  localparam int BIST_DONE_SLACK = 120;

  // Edges from a tile becoming full to its first request: one for the drain
  // sequencer to see it, six for the read loop into the output FIFO, one
  // through the FIFO and one for the request register. The remote write
  // rate counts a waiting tile only after that.
  localparam int DRAIN_START_EDGES = 9;

  typedef string string_list_t[$];

  // REPORTING
  int errors = 0;

  function automatic void fail(string msg);
    errors++;
    if (errors <= 40)
      $display("ERROR %0.3f ns: %s", $realtime, msg);
    if (errors == 40)
      $display("ERROR further errors not printed");
  endfunction

  function automatic void note(string msg);
    $display("NOTE %0.3f ns: %s", $realtime, msg);
  endfunction

  // PSEUDO-RANDOM NUMBERS
  // Own generator, so a run does not depend on the simulator's seeding.
  bit [63:0] rng_state = 64'h1234_5678_9ABC_DEF0;

  function automatic bit [63:0] splitmix64(bit [63:0] x);
    bit [63:0] z;
    z = x + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  function automatic bit [63:0] rnd64();
    rng_state = rng_state + 64'h9E37_79B9_7F4A_7C15;
    return splitmix64(rng_state);
  endfunction

  function automatic int rnd(int low, int high);
    bit [63:0] r;
    r = rnd64();
    return low + int'(r % 64'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return rnd(0, 99) < percent;
  endfunction

  function automatic bit [511:0] rnd512();
    bit [511:0] v;
    for (int i = 0; i < 8; i++)
      v[64*i +: 64] = rnd64();
    return v;
  endfunction

  // REMOTE MEMORY
  function automatic bit [511:0] remote_line(longint address);
    bit [511:0] line;
    bit [63:0] base;
    base = 64'(address) & 64'hFFFF_FFFF_FFC0;
    for (int w = 0; w < 8; w++)
      line[64*w +: 64] = splitmix64(base + 64'(8 * w));
    return line;
  endfunction

  // DESCRIPTORS
  typedef struct {
    bit [3:0] op;
    bit [7:0] id;
    bit [1:0] elem;
    bit transpose;
    bit [1:0] swizzle;
    bit [3:0] attr;
    bit [2:0] reserved;
    bit [47:0] src;
    bit [47:0] dst;
    bit [15:0] size0;
    bit [11:0] size1;
    bit [11:0] size2;
    bit [11:0] size3;
    bit [27:0] stride1;
    bit [27:0] stride2;
    bit [27:0] stride3;
  } desc_t;

  function automatic bit [255:0] encode(desc_t d);
    bit [255:0] w;
    w = '0;
    w[3:0] = d.op;
    w[11:4] = d.id;
    w[13:12] = d.elem;
    w[14] = d.transpose;
    w[16:15] = d.swizzle;
    w[20:17] = d.attr;
    w[23:21] = d.reserved;
    w[71:24] = d.src;
    w[119:72] = d.dst;
    w[135:120] = d.size0;
    w[147:136] = d.size1;
    w[159:148] = d.size2;
    w[171:160] = d.size3;
    w[199:172] = d.stride1;
    w[227:200] = d.stride2;
    w[255:228] = d.stride3;
    return w;
  endfunction

  function automatic desc_t decode(bit [255:0] w);
    desc_t d;
    d.op = w[3:0];
    d.id = w[11:4];
    d.elem = w[13:12];
    d.transpose = w[14];
    d.swizzle = w[16:15];
    d.attr = w[20:17];
    d.reserved = w[23:21];
    d.src = w[71:24];
    d.dst = w[119:72];
    d.size0 = w[135:120];
    d.size1 = w[147:136];
    d.size2 = w[159:148];
    d.size3 = w[171:160];
    d.stride1 = w[199:172];
    d.stride2 = w[227:200];
    d.stride3 = w[255:228];
    return d;
  endfunction

  function automatic desc_t plain_desc(bit [3:0] op, longint src, longint dst, int size0, int size1, int stride1);
    desc_t d;
    d = '{default: '0};
    d.op = op;
    d.src = 48'(src);
    d.dst = 48'(dst);
    d.size0 = 16'(size0);
    d.size1 = 12'(size1);
    d.size2 = 12'd1;
    d.size3 = 12'd1;
    d.stride1 = 28'(stride1);
    return d;
  endfunction

  function automatic int row_group(int elem);
    return 64 >> elem;
  endfunction

  function automatic int desc_lines(desc_t d);
    return int'(d.size0) / 64 * int'(d.size1) * int'(d.size2) * int'(d.size3);
  endfunction

  // Rejection code, checked in the order of the interface table.
  function automatic int validate(desc_t d);
    if (!(d.op inside {OP_GATHER, OP_COPY, OP_CFG_WR, OP_CFG_RD}))
      return 1;
    if (d.elem == 2'd3)
      return 2;
    if (d.src[5:0] != 0 || d.dst[5:0] != 0 || d.stride1[5:0] != 0 || d.stride2[5:0] != 0 || d.stride3[5:0] != 0)
      return 3;
    if (d.size0 == 0 || d.size0[5:0] != 0 || d.size1 == 0 || d.size2 == 0 || d.size3 == 0)
      return 4;
    if (d.transpose && (int'(d.size1) % row_group(d.elem)) != 0)
      return 5;
    if (d.swizzle == 2'd3)
      return 6;
    return 0;
  endfunction

  function automatic bit [511:0] swizzle_line(bit [511:0] data, bit [25:0] address, bit [1:0] mode);
    bit [511:0] out;
    bit [1:0] s;
    s = (mode == 2'd0) ? 2'd0 : (mode == 2'd1) ? {1'b0, address[0]} : address[1:0];
    for (int q = 0; q < 4; q++)
      out[128*(q ^ int'(s)) +: 128] = data[128*q +: 128];
    return out;
  endfunction

  // SCOREBOARD STATE
  typedef struct {
    bit [41:0] line;
    bit [7:0] id;
    bit [3:0] attr;
    bit last;
    int seq;
    int tile;
  } read_exp_t;

  typedef struct {
    bit [41:0] line;
    bit [511:0] data;
    bit [7:0] id;
    bit [3:0] attr;
    bit last;
    int seq;
    int tile;
  } out_exp_t;

  typedef struct {
    bit [3:0] kind;
    bit [7:0] id;
    bit [3:0] code;
    bit [7:0] register;
    bit [31:0] data;
    bit [31:0] mask;
    int tag;
    int slots;
    int after_seq;
  } resp_exp_t;

  typedef struct {
    bit [255:0] word;
    bit [31:0] data;
    bit [31:0] mask;
    int tag;
    int slots;
  } cmd_t;

  cmd_t cmd_q[$];
  out_exp_t ref_smem[$];
  out_exp_t ref_rw[$];
  int ref_compared = 0;
  read_exp_t exp_reads[$];
  out_exp_t exp_smem[$];
  out_exp_t exp_rw[$];
  int done_q[$];
  resp_exp_t resp_q[$];

  // per descriptor, by sequence number
  int desc_total[int];
  int desc_out[int];
  bit [7:0] desc_id[int];
  longint desc_accept[int];
  longint desc_done[int];
  bit desc_done_seen[int];
  int desc_seq = 0;

  // per tile, by global tile number
  int tile_size[int];
  int tile_fill[int];
  int tile_out[int];
  longint tile_full_cyc[int];
  int tile_next = 0;
  int copy_tiles[$];

  // response bookkeeping for the tests
  longint resp_cycle[int];
  int resp_tag_next = 1;

  // A configuration write other than CTRL, taken while pause is 0, closes
  // the command port from the cycle after it is taken until the DONE of the
  // last earlier descriptor has been transferred.
  bit cfg_block = 0;
  longint cfg_block_from = 0;
  int cfg_block_seq = -1;

  // counters the registers must match
  int exp_rejected = 0;
  int exp_done_count = 0;
  int exp_dropped = 0;
  bit [31:0] exp_ctrl = 0;

  // COUNTERS AND WINDOWS
  longint cyc = 0;
  longint last_progress = 0;
  bit progress_check = 1;
  longint lines_in_total = 0;
  longint lines_out_total = 0;
  longint rwrites_total = 0;
  longint reads_total = 0;
  bit win_on = 0;
  longint win_in = 0;
  longint win_out = 0;
  longint win_cycles = 0;
  longint rw_num = 0;
  longint rw_den = 0;
  realtime last_edge_time = 0;

  // RESET MODEL
  // sync1..sync3 follow rst_n as the engine's three-stage synchronizer does.
  bit sync1 = 1;
  bit sync2 = 1;
  bit sync3 = 1;
  bit armed = 0;
  bit bist_hold = 0;
  bit held_q = 0;
  bit tap_select = 0;
  bit tap_select_seen = 0;
  int hold_countdown = 0;
  longint release_cyc = 0;
  bit release_exact = 1;
  bit first_read_pending = 0;
  bit awaiting_flush = 0;
  longint flush_deadline = 0;
  longint flush_rise_cyc = 0;
  int resets_seen = 0;
  bit accept_at_release = 0;
  longint accept_check_cyc = -1;

  // LINK MODEL
  localparam int L_RUN = 0;
  localparam int L_GRACE = 1;
  localparam int L_DISCARD = 2;
  localparam int L_DONE = 3;
  int link_credits = 16;
  int credit_delay_min = 1;
  int credit_delay_max = 3;
  int cpl_delay_min = 100;
  int cpl_delay_max = 200;
  int flush_grace_max = 6;
  int flush_delay_min = 4;
  int flush_delay_max = 12;
  int flush_linger = 0;
  int linger_left = 0;
  int lstate = L_RUN;
  int ltimer = 0;
  longint ldone_cyc = 0;
  bit flush_done_drv = 0;
  longint credit_due[$];
  longint credit_last_due = 0;
  int engine_credits = 0;
  int credits_q = 0;
  bit [47:0] link_addr[256];
  bit link_busy[256];
  int bucket[1024][$];
  int ready_tags[$];
  int block_tags[$];
  longint block_cycles[$];
  longint delay_max = 0;
  longint delay_min = 1 << 30;
  longint issued_at[256];
  bit link_mute = 0;
  int spurious_credits = 0;
  int spurious_cpls = 0;
  int stray_q[$];
  int hold_read_at = -1;
  int hold_tag = -1;
  int hold_read_cycles = 600;
  bit eng_out[256];
  int eng_tile[256];
  int last_tag = -1;

  // READY PATTERNS
  int smem_ready_pct = 100;
  int sts_ready_pct = 100;
  bit smem_force_low = 0;
  bit sts_force_low = 0;
  int burst_left = 0;
  bit burst_level = 1;
  int cmd_gap_pct = 0;

  // previous-edge samples
  bit cmd_taken = 0;
  bit sts_wait_prev = 0;

  // EXPECTED TRAFFIC OF ONE DESCRIPTOR
  function automatic int new_tile(int lines, bit is_copy);
    int t;
    t = tile_next++;
    tile_size[t] = lines;
    tile_fill[t] = 0;
    tile_out[t] = 0;
    tile_full_cyc[t] = -1;
    if (is_copy)
      copy_tiles.push_back(t);
    return t;
  endfunction

  function automatic void push_out(desc_t d, int seq, int tile, longint offset, bit [511:0] data);
    out_exp_t o;
    o.id = d.id;
    o.attr = d.attr;
    o.last = 0;
    o.seq = seq;
    o.tile = tile;
    if (d.op == OP_GATHER) begin
      bit [31:0] byte_address;
      byte_address = 32'(longint'(d.dst[31:0]) + offset);
      o.line = 42'(byte_address[31:6]);
      o.data = swizzle_line(data, byte_address[31:6], d.swizzle);
      exp_smem.push_back(o);
    end else begin
      o.line = 42'(((longint'(d.dst) + offset) & ADDR_MASK) >> 6);
      o.data = data;
      exp_rw.push_back(o);
    end
  endfunction

  function automatic void push_read(desc_t d, int seq, int tile, longint address);
    read_exp_t r;
    r.line = 42'((address & ADDR_MASK) >> 6);
    r.id = d.id;
    r.attr = d.attr;
    r.last = 0;
    r.seq = seq;
    r.tile = tile;
    exp_reads.push_back(r);
  endfunction

  function automatic void expand(desc_t d, int seq);
    int e;
    int group;
    int width;
    int row_lines;
    int tile;
    int k;
    longint base;
    e = 1 << d.elem;
    group = row_group(d.elem);
    width = 2 << d.elem;
    row_lines = int'(d.size0) / 64;
    tile = -1;

    if (!d.transpose) begin
      k = 0;
      for (int i3 = 0; i3 < int'(d.size3); i3++)
        for (int i2 = 0; i2 < int'(d.size2); i2++)
          for (int r = 0; r < int'(d.size1); r++)
            for (int b = 0; b < row_lines; b++) begin
              longint address;
              if (k % 128 == 0)
                tile = new_tile((desc_lines(d) - k) < 128 ? desc_lines(d) - k : 128, d.op == OP_COPY);
              base = longint'(d.src) + longint'(i3) * longint'(d.stride3) + longint'(i2) * longint'(d.stride2);
              address = (base + longint'(r) * longint'(d.stride1) + 64 * b) & ADDR_MASK;
              push_read(d, seq, tile, address);
              push_out(d, seq, tile, 64 * longint'(k), remote_line(address));
              k++;
            end
    end else begin
      longint columns;
      longint out_row;
      columns = longint'(d.size0) / e;
      out_row = longint'(d.size1) * e;
      for (int i3 = 0; i3 < int'(d.size3); i3++)
        for (int i2 = 0; i2 < int'(d.size2); i2++) begin
          longint m;
          m = longint'(i3) * longint'(d.size2) + i2;
          base = longint'(d.src) + longint'(i3) * longint'(d.stride3) + longint'(i2) * longint'(d.stride2);
          for (int kc = 0; kc < row_lines; kc += width) begin
            int chunk;
            chunk = (row_lines - kc) < width ? row_lines - kc : width;
            for (int g = 0; g < int'(d.size1) / group; g++) begin
              tile = new_tile(chunk * group, d.op == OP_COPY);
              for (int r = 0; r < group; r++)
                for (int w = 0; w < chunk; w++)
                  push_read(d, seq, tile, base + longint'(g * group + r) * longint'(d.stride1) + 64 * longint'(kc + w));
              for (int c = 0; c < chunk * 64 / e; c++) begin
                longint column;
                bit [511:0] data;
                column = longint'(kc / width) * 128 + c;
                for (int j = 0; j < group; j++) begin
                  longint row_address;
                  int byte_in_line;
                  bit [63:0] word;
                  row_address = (base + longint'(g * group + j) * longint'(d.stride1) + (column * e / 64) * 64) & ADDR_MASK;
                  byte_in_line = int'((column * e) % 64);
                  word = splitmix64(64'(row_address) + 64'(byte_in_line / 8 * 8));
                  for (int bb = 0; bb < e; bb++)
                    data[8 * (e * j + bb) +: 8] = word[8 * (byte_in_line % 8 + bb) +: 8];
                end
                push_out(d, seq, tile, m * columns * out_row + column * out_row + 64 * g, data);
              end
            end
          end
        end
    end

    if (d.op == OP_GATHER)
      exp_reads[$].last = 1;
    else
      exp_rw[$].last = 1;
  endfunction

  // COMMAND INTAKE
  function automatic void on_command(cmd_t c);
    desc_t d;
    int code;
    resp_exp_t r;
    d = decode(c.word);
    r = '{default: '0};
    r.id = d.id;
    r.tag = c.tag;
    r.after_seq = -1;
    last_progress = cyc;

    if (d.op == OP_CFG_RD || d.op == OP_CFG_WR) begin
      r.register = c.word[23:16];
      if (d.op == OP_CFG_RD && r.register <= REG_STATE) begin
        r.kind = STS_CFG_DATA;
        r.data = c.data;
        r.mask = c.mask;
        r.slots = c.slots;
      end else if (d.op == OP_CFG_WR && r.register == REG_CTRL) begin
        r.kind = STS_CFG_ACK;
        exp_ctrl = {31'd0, c.word[64]};
      end else begin
        r.kind = STS_CFG_ERR;
        if (d.op == OP_CFG_WR && done_q.size() > 0 && !exp_ctrl[0]) begin
          cfg_block = 1;
          cfg_block_from = cyc;
          cfg_block_seq = done_q[$];
          r.after_seq = done_q[$];
        end
      end
      resp_q.push_back(r);
      return;
    end

    code = validate(d);
    if (code != 0) begin
      r.kind = STS_ERROR;
      r.code = 4'(code);
      resp_q.push_back(r);
      exp_rejected++;
      return;
    end

    desc_total[desc_seq] = desc_lines(d);
    desc_out[desc_seq] = 0;
    desc_id[desc_seq] = d.id;
    desc_accept[desc_seq] = cyc;
    desc_done[desc_seq] = -1;
    desc_done_seen[desc_seq] = 0;
    expand(d, desc_seq);
    done_q.push_back(desc_seq);
    desc_seq++;
  endfunction

  // RESET EVENTS
  function automatic void clear_engine_state();
    cmd_t keep[$];
    exp_reads.delete();
    exp_smem.delete();
    exp_rw.delete();
    done_q.delete();
    resp_q.delete();
    cfg_block = 0;
    copy_tiles.delete();
    for (int t = 0; t < 256; t++)
      eng_out[t] = 0;
    engine_credits = 0;
    last_tag = -1;
    exp_rejected = 0;
    exp_done_count = 0;
    exp_dropped = 0;
    exp_ctrl = 0;
    win_on = 0;
  endfunction

  function automatic void on_reset_asserted();
    if (!armed)
      note("core reset seen, checks armed");
    armed = 1;
    resets_seen++;
    clear_engine_state();
  endfunction

  function automatic void on_release(bit exact, int deadline);
    release_cyc = cyc;
    release_exact = exact;
    first_read_pending = 1;
    awaiting_flush = 1;
    flush_deadline = cyc + deadline;
    if (accept_at_release)
      accept_check_cyc = cyc + 1;
  endfunction

  // LINK REQUESTS
  function automatic void on_link_request(bit [63:0] hdr, bit [511:0] data);
    bit [41:0] line;
    int tag;
    bit write;
    bit last;
    bit [7:0] id;
    bit [3:0] attr;
    line = hdr[41:0];
    tag = int'(hdr[49:42]);
    write = hdr[50];
    last = hdr[51];
    id = hdr[59:52];
    attr = hdr[63:60];
    last_progress = cyc;

    // a_credit reports a request without a credit
    if (engine_credits > 0)
      engine_credits--;
    begin
      longint due;
      due = cyc + rnd(credit_delay_min, credit_delay_max);
      credit_last_due = (credit_last_due > due) ? credit_last_due : due;
      credit_due.push_back(credit_last_due);
    end

    if (!write) begin
      read_exp_t r;
      reads_total++;
      if (data != '0)
        fail($sformatf("read request with nonzero data (hdr %h)", hdr));
      if (lstate != L_RUN || awaiting_flush)
        fail("read request during the flush exchange");
      if (first_read_pending) begin
        longint need;
        if (tag != 0)
          fail($sformatf("first tag after the release is %0d, the counter starts again at 0", tag));
        need = release_cyc + QUIET_CYCLES - (release_exact ? 2 : 8);
        if (cyc < need)
          fail($sformatf("first read %0d cycles after the release, the quiet window is %0d", cyc - release_cyc, QUIET_CYCLES));
        first_read_pending = 0;
      end
      if (eng_out[tag])
        fail($sformatf("tag %0d issued while outstanding", tag));
      if (last_tag >= 0 && tag != ((last_tag + 1) % 256))
        fail($sformatf("tag %0d follows tag %0d", tag, last_tag));
      last_tag = tag;
      if (exp_reads.size() == 0) begin
        fail($sformatf("unexpected read request, line %h tag %0d id %0d", line, tag, id));
        eng_tile[tag] = -1;
      end else begin
        r = exp_reads.pop_front();
        if (r.line != line || r.id != id || r.attr != attr || r.last != last)
          fail($sformatf("read request line %h id %0d attr %0d last %0d, expected line %h id %0d attr %0d last %0d",
                         line, id, attr, last, r.line, r.id, r.attr, r.last));
        eng_tile[tag] = r.tile;
      end
      eng_out[tag] = 1;

      if (link_busy[tag])
        fail($sformatf("link still holds a read with tag %0d", tag));
      link_busy[tag] = 1;
      link_addr[tag] = {line, 6'd0};
      issued_at[tag] = cyc;
      if (hold_read_at >= 0 && reads_total == longint'(hold_read_at)) begin
        note($sformatf("link holds tag %0d for %0d cycles", tag, hold_read_cycles));
        hold_tag = tag;
        bucket[int'((cyc + hold_read_cycles) % 1024)].push_back(tag);
      end else begin
        if (block_tags.size() > 0 && cyc - block_cycles[0] >= (cpl_delay_max - cpl_delay_min) / 2)
          close_block();
        block_tags.push_back(tag);
        block_cycles.push_back(cyc);
      end
    end else begin
      out_exp_t o;
      rwrites_total++;
      if (hdr[49:42] != 0)
        fail($sformatf("remote write with tag %0d", tag));
      if (exp_rw.size() == 0)
        fail($sformatf("unexpected remote write, line %h id %0d", line, id));
      else begin
        if (exp_smem.size() > 0 && exp_smem[0].tile < exp_rw[0].tile)
          fail($sformatf("remote write of tile %0d leaves before the shared-memory lines of tile %0d", exp_rw[0].tile, exp_smem[0].tile));
        o = exp_rw.pop_front();
        if (o.line != line || o.id != id || o.attr != attr || o.last != last)
          fail($sformatf("remote write line %h id %0d attr %0d last %0d, expected line %h id %0d attr %0d last %0d",
                         line, id, attr, last, o.line, o.id, o.attr, o.last));
        if (o.data != data)
          fail($sformatf("remote write data at line %h differs: %h expected %h", line, data[127:0], o.data[127:0]));
        if (ref_rw.size() > 0) begin
          out_exp_t f;
          f = ref_rw.pop_front();
          ref_compared++;
          if (f.line != line || f.data != data)
            fail($sformatf("remote write at line %h differs from the reference model (line %h)", line, f.line));
        end
        desc_out[o.seq]++;
        tile_out[o.tile]++;
      end
    end
  endfunction

  // Reads are gathered in blocks that span less than half the delay range.
  // The block's completions are returned in the block's own request cycles,
  // shifted by the middle delay, in a random order, so every delay lies in
  // the range and the link returns at most one completion per cycle.
  function automatic void close_block();
    int middle;
    int n;
    middle = (cpl_delay_min + cpl_delay_max) / 2;
    n = block_tags.size();
    for (int i = n - 1; i > 0; i--) begin
      int j;
      int t;
      j = rnd(0, i);
      t = block_tags[i];
      block_tags[i] = block_tags[j];
      block_tags[j] = t;
    end
    for (int i = 0; i < n; i++)
      bucket[int'((block_cycles[i] + middle) % 1024)].push_back(block_tags[i]);
    block_tags.delete();
    block_cycles.delete();
  endfunction

  // COMPLETIONS SEEN BY THE ENGINE
  function automatic void on_completion(int tag);
    last_progress = cyc;
    if (eng_out[tag]) begin
      int t;
      eng_out[tag] = 0;
      lines_in_total++;
      if (win_on)
        win_in++;
      t = eng_tile[tag];
      if (t >= 0 && tile_size.exists(t)) begin
        tile_fill[t]++;
        if (tile_fill[t] == tile_size[t])
          tile_full_cyc[t] = cyc + 6;
      end
    end else begin
      exp_dropped++;
    end
  endfunction

  // SHARED MEMORY
  function automatic void on_smem(bit [25:0] address, bit [511:0] data);
    out_exp_t o;
    last_progress = cyc;
    lines_out_total++;
    if (win_on)
      win_out++;
    if (exp_smem.size() == 0) begin
      fail($sformatf("unexpected shared-memory write at line %h", address));
      return;
    end
    if (exp_rw.size() > 0 && exp_rw[0].tile < exp_smem[0].tile)
      fail($sformatf("shared-memory line of tile %0d leaves before the remote writes of tile %0d", exp_smem[0].tile, exp_rw[0].tile));
    o = exp_smem.pop_front();
    if (o.line[25:0] != address)
      fail($sformatf("shared-memory write at line %h, expected line %h (descriptor id %0d)", address, o.line[25:0], o.id));
    else if (o.data != data)
      fail($sformatf("shared-memory data at line %h differs, quarter 0 %h expected %h", address, data[127:0], o.data[127:0]));
    desc_out[o.seq]++;
    tile_out[o.tile]++;
    if (ref_smem.size() > 0) begin
      out_exp_t f;
      f = ref_smem.pop_front();
      ref_compared++;
      if (f.line[25:0] != address || f.data != data)
        fail($sformatf("shared-memory line %h differs from the reference model (line %h)", address, f.line[25:0]));
    end
  endfunction

  // STATUS
  function automatic void on_status_first(bit [63:0] w);
    // a DONE word may be shown only once its last line has left
    if (w[3:0] == STS_DONE && done_q.size() > 0) begin
      int seq;
      seq = done_q[0];
      if (!desc_done_seen[seq]) begin
        desc_done_seen[seq] = 1;
        if (desc_out[seq] != desc_total[seq])
          fail($sformatf("DONE for id %0d shown after %0d of %0d lines", desc_id[seq], desc_out[seq], desc_total[seq]));
      end
    end
  endfunction

  function automatic void on_status(bit [63:0] w);
    last_progress = cyc;
    if (w[3:0] == STS_DONE) begin
      int seq;
      if (done_q.size() == 0) begin
        fail($sformatf("unexpected DONE %h", w));
        return;
      end
      seq = done_q.pop_front();
      if (cfg_block && seq == cfg_block_seq)
        cfg_block = 0;
      if (w[11:4] != desc_id[seq] || w[15:12] != 0 || w[23:16] != 0 || w[63:32] != 32'(desc_total[seq]))
        fail($sformatf("DONE word %h, expected id %0d count %0d", w, desc_id[seq], desc_total[seq]));
      desc_done[seq] = cyc;
      exp_done_count++;
    end else begin
      resp_exp_t r;
      if (resp_q.size() == 0) begin
        fail($sformatf("unexpected status word %h", w));
        return;
      end
      r = resp_q.pop_front();
      if (r.after_seq >= 0 && desc_done[r.after_seq] < 0)
        fail($sformatf("configuration write answered before the DONE of id %0d", desc_id[r.after_seq]));
      if (w[3:0] != r.kind || w[11:4] != r.id || w[15:12] != r.code || w[23:16] != r.register
          || (w[63:32] & r.mask) != (r.data & r.mask))
        fail($sformatf("status word %h, expected kind %0d id %0d code %0d register %0d data %h mask %h",
                       w, r.kind, r.id, r.code, r.register, r.data, r.mask));
      // The state word's slot field is four bits wide for four slots; it is
      // read as a count or as one bit per slot.
      if (r.slots >= 0 && w[35:32] != 4'(r.slots) && $countones(w[35:32]) != r.slots)
        fail($sformatf("state word %h, expected %0d slots in use", w, r.slots));
      if (r.kind != STS_CFG_DATA && w[63:32] != 0)
        fail($sformatf("status word %h carries data", w));
      if (r.tag != 0) begin
        resp_cycle[r.tag] = cyc;
      end
    end
  endfunction

  // CYCLE LOOP
  always @(posedge clk) begin
    bit held;
    bit cmd_x;
    bit sts_x;
    bit smem_x;
    bit rw_now;
    bit counted;
    bit s1;
    bit s2;
    bit s3;

    cyc = cyc + 1;
    last_edge_time = $realtime;
    cmd_taken = 0;
    held = !sync3 || bist_hold;
    cmd_x = cmd_valid && cmd_ready;
    sts_x = sts_valid && sts_ready;
    smem_x = smem_valid && smem_ready;
    rw_now = 0;

    if (armed) begin
      // transfers seen at this edge
      if (held && (cmd_x || sts_x || smem_x || lnk_req_valid))
        fail("transfer while the core is in reset");

      if (cfg_block && cyc > cfg_block_from && cmd_ready && !held)
        fail($sformatf("command port ready while a configuration write waits for the DONE of id %0d", desc_id[cfg_block_seq]));

      cmd_taken = cmd_x && !held;
      if (cmd_taken) begin
        if (cmd_q.size() == 0)
          fail("command accepted with none offered");
        else
          on_command(cmd_q.pop_front());
        if (accept_check_cyc >= 0) begin
          if (cyc != accept_check_cyc)
            fail($sformatf("first command after reset taken %0d cycles after the release", cyc - accept_check_cyc + 1));
          accept_check_cyc = -1;
          accept_at_release = 0;
        end
      end else if (accept_check_cyc >= 0 && cyc >= accept_check_cyc) begin
        if (cmd_valid)
          fail("command port not ready at the first edge after the release");
        accept_check_cyc = -1;
        accept_at_release = 0;
      end

      if (lnk_req_valid && !held) begin
        rw_now = lnk_req_hdr[50] && copy_tiles.size() > 0 && exp_rw.size() > 0 && exp_rw[0].tile == copy_tiles[0];
        on_link_request(lnk_req_hdr, lnk_req_data);
      end

      if (lnk_req_credit && !lnk_flush_req && !lnk_flush_done && !held) begin
        engine_credits++;
        if (engine_credits > link_credits)
          fail($sformatf("engine holds %0d credits, the link gave %0d", engine_credits, link_credits));
      end

      if (lnk_cpl_valid && !held)
        on_completion(int'(lnk_cpl_tag));

      if (smem_x && !held)
        on_smem(smem_addr, smem_data);

      if (sts_valid && !held && !sts_wait_prev)
        on_status_first(sts_data);
      if (sts_x && !held)
        on_status(sts_data);
      sts_wait_prev = sts_valid && !sts_ready && !held;


      // remote write rate from staged tiles
      while (copy_tiles.size() > 0 && tile_out[copy_tiles[0]] >= tile_size[copy_tiles[0]])
        void'(copy_tiles.pop_front());
      if (win_on) begin
        win_cycles++;
        counted = 0;
        if (copy_tiles.size() > 0) begin
          int h;
          h = copy_tiles[0];
          counted = rw_now || tile_out[h] > 0
                    || (tile_full_cyc[h] >= 0 && cyc >= tile_full_cyc[h] + DRAIN_START_EDGES);
        end
        if (counted) begin
          rw_den++;
          if (rw_now)
            rw_num++;
        end
      end

      if (tap_select || bist_hold || !sync3)
        last_progress = cyc;
      if (progress_check && cyc - last_progress > 4000
          && (done_q.size() > 0 || resp_q.size() > 0 || cmd_q.size() > 0)) begin
        fail($sformatf("no progress for 4000 cycles (commands %0d, DONE %0d, answers %0d, reads %0d, lines %0d, writes %0d)",
                       cmd_q.size(), done_q.size(), resp_q.size(), exp_reads.size(), exp_smem.size(), exp_rw.size()));
        last_progress = cyc;
      end

      // flush exchange, engine side
      if (lnk_flush_req && lstate == L_RUN && !awaiting_flush && !held)
        fail("flush request without a reset");
      if (awaiting_flush && !lnk_flush_req && cyc > flush_deadline) begin
        fail("no flush request after the release");
        awaiting_flush = 0;
      end
    end

    // reset synchronizer model
    s1 = rst_n;
    s2 = sync1;
    s3 = sync2;
    sync1 = s1;
    sync2 = s2;
    if (sync3 && !s3) begin
      sync3 = s3;
      on_reset_asserted();
    end else if (!sync3 && s3) begin
      sync3 = s3;
      if (!bist_hold)
        on_release(1, 8);
    end

    // BIST hold model, from the select written through the TAP
    if (tap_select != tap_select_seen) begin
      tap_select_seen = tap_select;
      // The interface gives no figure for how soon the select holds the
      // core, so transfers are still scored for 24 cycles after it is set.
      if (tap_select) begin
        hold_countdown = 24;
        link_mute = 1;
      end else begin
        if (hold_countdown > 0) begin
          hold_countdown = 0;
          bist_hold = 1;
          on_reset_asserted();
        end
        if (bist_hold) begin
          bist_hold = 0;
          if (sync3)
            on_release(0, 40);
        end
      end
    end
    if (hold_countdown > 0) begin
      hold_countdown--;
      if (hold_countdown == 0) begin
        bist_hold = 1;
        on_reset_asserted();
      end
    end

    link_step();
    drive_inputs();
    held_q <= !sync3 || bist_hold;
    credits_q <= engine_credits;
  end

  // LINK MODEL STEP
  task automatic link_step();
    bit engine_down;
    int now;
    bit cpl;
    bit credit;
    bit credit_mute;

    // the link learns of a reset only through the flush exchange
    engine_down = !sync3 || bist_hold || awaiting_flush;
    case (lstate)
      L_RUN: begin
        if (armed && lnk_flush_req && awaiting_flush) begin
          awaiting_flush = 0;
          linger_left = flush_linger;
          flush_rise_cyc = cyc;
          if (!release_exact)
            release_cyc = cyc - 1;
          credit_due.delete();
          credit_last_due = cyc;
          lstate = L_GRACE;
          ltimer = rnd(0, flush_grace_max);
          link_mute = 0;
        end
      end
      L_GRACE: begin
        if (!lnk_flush_req && !engine_down)
          fail("flush request dropped before the flush was done");
        if (ltimer == 0) begin
          for (int i = 0; i < 1024; i++)
            bucket[i].delete();
          ready_tags.delete();
          block_tags.delete();
          block_cycles.delete();
          for (int t = 0; t < 256; t++)
            link_busy[t] = 0;
          lstate = L_DISCARD;
          ltimer = rnd(flush_delay_min, flush_delay_max);
        end else
          ltimer--;
      end
      L_DISCARD: begin
        if (!lnk_flush_req && !engine_down)
          fail("flush request dropped before the flush was done");
        if (ltimer == 0) begin
          flush_done_drv = 1;
          ldone_cyc = cyc;
          lstate = L_DONE;
        end else
          ltimer--;
      end
      // With flush_linger set, lnk_flush_done stays at 1 for a while after
      // the request falls. A request raised again after a reset in that
      // time is answered by it.
      L_DONE: begin
        if (lnk_flush_req && awaiting_flush) begin
          awaiting_flush = 0;
          flush_rise_cyc = cyc;
          ldone_cyc = cyc;
          credit_due.delete();
          note("flush request raised again is answered by lnk_flush_done still at 1");
        end
        if (lnk_flush_req) begin
          linger_left = flush_linger;
          if (cyc - ldone_cyc > 12 && !engine_down) begin
            fail("flush request still high 12 cycles after lnk_flush_done");
            ldone_cyc = cyc;
          end
        end else if (linger_left > 0)
          linger_left--;
        else begin
          flush_done_drv = 0;
          for (int i = 0; i < link_credits; i++)
            credit_due.push_back(cyc + 2);
          credit_last_due = cyc + 2;
          lstate = L_RUN;
        end
      end
      default: lstate = L_RUN;
    endcase

    // completions due now join the ready queue
    if (block_tags.size() > 0 && cyc - block_cycles[0] >= (cpl_delay_max - cpl_delay_min) / 2)
      close_block();
    now = int'(cyc % 1024);
    for (int i = 0; i < bucket[now].size(); i++)
      ready_tags.push_back(bucket[now][i]);
    bucket[now].delete();

    cpl = 0;
    if ((lstate == L_RUN || lstate == L_GRACE) && !link_mute && ready_tags.size() > 0) begin
      int i;
      int t;
      i = 0;
      t = ready_tags[i];
      ready_tags.delete(i);
      link_busy[t] = 0;
      if (t != hold_tag) begin
        delay_max = (cyc + 1 - issued_at[t] > delay_max) ? cyc + 1 - issued_at[t] : delay_max;
        delay_min = (cyc + 1 - issued_at[t] < delay_min) ? cyc + 1 - issued_at[t] : delay_min;
      end
      cpl = 1;
      lnk_cpl_tag <= 8'(t);
      lnk_cpl_data <= remote_line(longint'(link_addr[t]));
    end else if (lstate == L_DISCARD && spurious_cpls > 0) begin
      spurious_cpls--;
      cpl = 1;
      lnk_cpl_tag <= 8'(rnd(0, 255));
      lnk_cpl_data <= rnd512();
    end else if (stray_q.size() > 0 && lstate == L_RUN && !link_mute) begin
      cpl = 1;
      lnk_cpl_tag <= 8'(stray_q.pop_front());
      lnk_cpl_data <= rnd512();
    end else begin
      lnk_cpl_tag <= 8'(rnd(0, 255));
      lnk_cpl_data <= (cyc % 4 == 0) ? rnd512() : lnk_cpl_data;
    end
    lnk_cpl_valid <= cpl;

    // credits, one per cycle at most
    credit_mute = !rst_n || !sync3 || bist_hold || tap_select || awaiting_flush || link_mute;
    credit = 0;
    if (lstate == L_DISCARD && spurious_credits > 0) begin
      spurious_credits--;
      credit = 1;
    end else if (lstate == L_RUN && !credit_mute && credit_due.size() > 0 && credit_due[0] <= cyc) begin
      void'(credit_due.pop_front());
      credit = 1;
    end
    lnk_req_credit <= credit;
    lnk_flush_done <= flush_done_drv;
  endtask

  // INPUT DRIVE
  task automatic drive_inputs();
    bit level;
    bit [511:0] junk;

    // command port: hold an offered command until it is taken
    if (cmd_valid && !cmd_taken && armed && cmd_q.size() > 0) begin
      cmd_data <= cmd_q[0].word;
    end else if (armed && cmd_q.size() > 0 && !(cmd_gap_pct > 0 && chance(cmd_gap_pct))) begin
      cmd_valid <= 1;
      cmd_data <= cmd_q[0].word;
    end else begin
      cmd_valid <= 0;
      junk = rnd512();
      cmd_data <= junk[255:0];
    end

    // ready patterns run in bursts so that long stalls also occur
    if (burst_left == 0) begin
      burst_left = rnd(1, 40);
      burst_level = chance(smem_ready_pct);
    end else
      burst_left--;
    level = (smem_ready_pct >= 100) ? 1'b1 : (smem_ready_pct <= 0) ? 1'b0 : (burst_level && chance(90));
    smem_ready <= level && !smem_force_low;
    sts_ready <= !sts_force_low && ((sts_ready_pct >= 100) ? 1'b1 : chance(sts_ready_pct));

    // pass-through bus, every bit toggling with probability one half
    pt_in <= rnd512();
  endtask

  // The command offered must not change once it is shown; the engine may
  // take it on any edge.
  always @(posedge clk) begin
    if (cmd_valid && cmd_q.size() > 0 && cmd_data != cmd_q[0].word && armed && !(cmd_ready))
      fail("bench changed an offered command");
  end

  // PROTOCOL ASSERTIONS
  bit pt_armed = 0;
  int pt_edges = 0;
  always @(posedge clk) begin
    if (pt_edges < 3)
      pt_edges <= pt_edges + 1;
    else
      pt_armed <= 1;
  end

  a_outputs_in_reset: assert property (@(posedge clk) disable iff (!armed)
    held_q |-> !cmd_ready && !sts_valid && !lnk_req_valid && !smem_valid && !lnk_flush_req)
    else fail($sformatf("outputs not at 0 while the core is in reset (cmd_ready %b sts_valid %b lnk_req_valid %b smem_valid %b lnk_flush_req %b)",
                        cmd_ready, sts_valid, lnk_req_valid, smem_valid, lnk_flush_req));

  a_credit: assert property (@(posedge clk) disable iff (!armed || held_q)
    lnk_req_valid |-> credits_q > 0)
    else fail("request sent without a credit");

  a_sts_hold: assert property (@(posedge clk) disable iff (!armed || held_q)
    sts_valid && !sts_ready |=> sts_valid && $stable(sts_data))
    else fail("status word not held under backpressure");

  a_smem_hold: assert property (@(posedge clk) disable iff (!armed || held_q)
    smem_valid && !smem_ready |=> smem_valid && $stable(smem_addr) && $stable(smem_data))
    else fail("shared-memory line not held under backpressure");

  a_no_request_in_flush: assert property (@(posedge clk) disable iff (!armed || held_q)
    lnk_flush_req |-> !lnk_req_valid)
    else fail("link request during the flush exchange");

  a_pass_through: assert property (@(posedge clk) disable iff (!pt_armed)
    pt_out == $past(pt_in, 2))
    else fail("pt_out is not pt_in delayed by two cycles");

  // Core outputs may change only at a rising edge of clk; rst_n falls and
  // rises between edges in the reset runs.
  always @(cmd_ready or sts_valid or sts_data or lnk_req_valid or lnk_req_hdr or lnk_req_data
           or lnk_flush_req or smem_valid or smem_addr or smem_data or pt_out) begin
    if (armed && $realtime != last_edge_time)
      fail($sformatf("core output changed %0.3f ns after a clock edge", $realtime - last_edge_time));
  end

  // COMMAND HELPERS
  int next_id = 1;

  function automatic bit [7:0] take_id();
    next_id = (next_id + 1) % 256;
    return 8'(next_id);
  endfunction

  function automatic int send_word(bit [255:0] w, bit [31:0] data = 0, bit [31:0] mask = 0);
    cmd_t c;
    c.word = w;
    c.data = data;
    c.mask = mask;
    c.tag = resp_tag_next++;
    c.slots = -1;
    resp_cycle[c.tag] = -1;
    cmd_q.push_back(c);
    return c.tag;
  endfunction

  function automatic int send_desc(desc_t d);
    d.id = take_id();
    return send_word(encode(d));
  endfunction

  function automatic bit [255:0] cfg_word(bit [3:0] op, bit [7:0] register, bit [31:0] data);
    bit [255:0] w;
    w = '0;
    w[3:0] = op;
    w[11:4] = take_id();
    w[23:16] = register;
    w[95:64] = data;
    return w;
  endfunction

  function automatic int cfg_read(bit [7:0] register, bit [31:0] value, bit [31:0] mask = 32'hFFFF_FFFF);
    return send_word(cfg_word(OP_CFG_RD, register, 0), value, mask);
  endfunction

  // Read STATE, expecting `slots` slots in use and the rest of the word
  // as given.
  function automatic int state_read(int slots, bit [31:0] value);
    int tag;
    tag = cfg_read(REG_STATE, value, 32'h0001_1FF0);
    cmd_q[$].slots = slots;
    return tag;
  endfunction

  function automatic int cfg_write(bit [7:0] register, bit [31:0] value);
    return send_word(cfg_word(OP_CFG_WR, register, value));
  endfunction

  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  function automatic bit idle();
    return cmd_q.size() == 0 && done_q.size() == 0 && resp_q.size() == 0 && exp_reads.size() == 0
           && exp_smem.size() == 0 && exp_rw.size() == 0;
  endfunction

  task automatic wait_idle(int limit, string what);
    int n;
    n = 0;
    while (!idle() && n < limit) begin
      @(posedge clk);
      n++;
    end
    if (!idle())
      fail($sformatf("%s: not idle after %0d cycles (commands %0d, DONE %0d, answers %0d, reads %0d, lines %0d, writes %0d)",
                     what, limit, cmd_q.size(), done_q.size(), resp_q.size(), exp_reads.size(), exp_smem.size(), exp_rw.size()));
  endtask

  task automatic wait_answer(int tag, int limit, string what);
    int n;
    n = 0;
    while (resp_cycle[tag] < 0 && n < limit) begin
      @(posedge clk);
      n++;
    end
    if (resp_cycle[tag] < 0)
      fail($sformatf("%s: no answer after %0d cycles", what, limit));
  endtask

  task automatic wait_taken(int limit, string what);
    int n;
    n = 0;
    while (cmd_q.size() > 0 && n < limit) begin
      @(posedge clk);
      n++;
    end
    if (cmd_q.size() > 0)
      fail($sformatf("%s: %0d commands not taken after %0d cycles, cmd_ready %b", what, cmd_q.size(), limit, cmd_ready));
  endtask

  task automatic wait_link_run(int limit);
    int n;
    n = 0;
    while ((awaiting_flush || lstate != L_RUN || !sync3 || bist_hold) && n < limit) begin
      @(posedge clk);
      n++;
    end
    if (n >= limit)
      fail("flush exchange did not finish");
  endtask

  task automatic wait_link_state(int state);
    int n;
    n = 0;
    while (lstate != state && n < 2000) begin
      @(posedge clk);
      n++;
    end
    if (lstate != state)
      fail($sformatf("link model never reached state %0d", state));
  endtask

  // Wait until the engine may issue tags again.
  task automatic wait_ready_for_traffic();
    wait_link_run(2000);
    while (cyc < release_cyc + QUIET_CYCLES + 4)
      @(posedge clk);
  endtask

  // Check the engine is idle through its registers.
  task automatic check_registers_idle(string what);
    int tag;
    wait_idle(20000, what);
    note($sformatf("%s: registers expected DONE_COUNT %0d, REJECTED %0d, DROPPED %0d", what, exp_done_count, exp_rejected, exp_dropped));
    void'(cfg_read(REG_ID, BLOCK_ID));
    void'(cfg_read(REG_CTRL, exp_ctrl));
    void'(cfg_read(REG_DROPPED, 32'(exp_dropped)));
    void'(cfg_read(REG_REJECTED, 32'(exp_rejected)));
    void'(cfg_read(REG_DONE_COUNT, 32'(exp_done_count)));
    tag = state_read(0, 0);
    wait_idle(2000, what);
  endtask

  // RESET DRIVERS
  // rst_n falls `fraction` of a period after an edge and stays low for
  // `cycles` rising edges.
  task automatic core_reset(int cycles, real fraction);
    @(posedge clk);
    #(period_ns * fraction);
    rst_n = 0;
    repeat (cycles) @(posedge clk);
    #(period_ns * fraction);
    rst_n = 1;
  endtask

  // TEST ACCESS PORT DRIVER
  real tck_half = 10.0;
  bit [3:0] tap_ir = IR_IDCODE;
  realtime dr_capture_ns = 0;  // rising tck edge of the last Capture-DR
  realtime dr_update_ns = 0;   // rising tck edge that left the last Update-DR

  task automatic tap_clock(bit tms_value, bit tdi_value, output bit tdo_value);
    tms = tms_value;
    tdi = tdi_value;
    #(tck_half);
    tdo_value = tdo;
    tck = 1;
    #(tck_half);
    tck = 0;
  endtask

  task automatic tap_idle(int n);
    bit unused;
    repeat (n) tap_clock(0, 0, unused);
  endtask

  task automatic tap_reset();
    bit unused;
    repeat (5) tap_clock(1, 0, unused);
    tap_clock(0, 0, unused);
    tap_ir = IR_IDCODE;
  endtask

  task automatic tap_shift_ir(bit [3:0] code);
    bit out;
    bit [3:0] captured;
    tap_clock(1, 0, out);
    tap_clock(1, 0, out);
    tap_clock(0, 0, out);
    tap_clock(0, 0, out);
    for (int i = 0; i < 4; i++) begin
      tap_clock(i == 3, code[i], out);
      captured[i] = out;
    end
    tap_clock(1, 0, out);
    tap_clock(0, 0, out);
    if (captured[1:0] != 2'b01)
      fail($sformatf("instruction register captured %b, its two low bits must be 01", captured));
    tap_ir = code;
  endtask

  task automatic tap_shift_dr(int n, bit [63:0] din, output bit [63:0] dout);
    bit out;
    dout = '0;
    tap_clock(1, 0, out);
    tap_clock(0, 0, out);
    dr_capture_ns = $realtime + tck_half;
    tap_clock(0, 0, out);
    for (int i = 0; i < n; i++) begin
      tap_clock(i == n - 1, din[i], out);
      dout[i] = out;
    end
    tap_clock(1, 0, out);
    if (tap_ir == IR_MBIST_CTRL)
      tap_select = din[0];
    dr_update_ns = $realtime + tck_half;
    tap_clock(0, 0, out);
  endtask

  task automatic tap_select_ir(bit [3:0] code);
    if (tap_ir != code)
      tap_shift_ir(code);
  endtask

  task automatic tap_check_idcode(string what);
    bit [63:0] out;
    tap_shift_dr(32, 64'h0, out);
    if (out[31:0] != JTAG_IDCODE)
      fail($sformatf("%s: IDCODE read %h", what, out[31:0]));
  endtask

  task automatic trst_pulse(real width);
    trst_n = 0;
    tap_select = 0;
    #(width);
    trst_n = 1;
    tap_ir = IR_IDCODE;
  endtask

  // After a TAP reset the port is in Test-Logic-Reset; one low TMS
  // reaches Run-Test/Idle, where the shift tasks start.
  task automatic tap_leave_reset();
    bit unused;
    tap_clock(0, 0, unused);
  endtask

  // MEMORY BIST
  task automatic mbist_ctrl(bit select, bit start, bit [1:0] previous);
    bit [63:0] out;
    tap_select_ir(IR_MBIST_CTRL);
    tap_shift_dr(2, {62'd0, start, select}, out);
    if (out[1:0] != previous)
      fail($sformatf("MBIST_CTRL captured %b, expected its own value %b", out[1:0], previous));
  endtask

  task automatic mbist_status(output bit [35:0] status);
    bit [63:0] out;
    tap_select_ir(IR_MBIST_STAT);
    tap_shift_dr(36, 64'h0, out);
    status = out[35:0];
  endtask

  task automatic mbist_run(output bit [35:0] status, input int limit_cycles);
    longint start;
    mbist_ctrl(1, 0, 2'b00);
    mbist_ctrl(1, 1, 2'b01);
    start = cyc;
    status = '0;

    // early reads, all captured well before the march can end
    while (cyc - start < 1500) begin
      mbist_status(status);
      if (status[0])
        fail($sformatf("BIST reads done %0d cycles after its start, the march takes 2562", cyc - start));
    end

    // A read begun BIST_DONE_SLACK cycles after the march time must show
    // done, so a march that runs long is seen too.
    tap_select_ir(IR_MBIST_STAT);
    while (cyc - start < 2562 + BIST_DONE_SLACK)
      @(posedge clk);
    mbist_status(status);
    if (!status[0])
      fail($sformatf("BIST not done in a read begun %0d cycles after its start, the march takes 2562",
                     2562 + BIST_DONE_SLACK));
    while (!status[0] && cyc - start < limit_cycles)
      mbist_status(status);
    if (!status[0])
      fail($sformatf("BIST not done after %0d cycles", cyc - start));
    else
      note($sformatf("BIST done within %0d cycles, status %h", cyc - start, status));
  endtask

  // EXPECTED FAIL BITS FOR +mem_fault
  // The macro models select every instance whose path ends with the text,
  // so the same suffix test is applied here to each macro's path.
  function automatic bit ends_with(string name, string suffix);
    if (suffix.len() == 0 || suffix.len() > name.len())
      return 0;
    return name.substr(name.len() - suffix.len(), name.len() - 1) == suffix;
  endfunction

  function automatic bit [35:0] fault_mask(string text);
    bit [35:0] mask;
    mask = '0;
    for (int s = 0; s < 4; s++)
      for (int b = 0; b < 8; b++)
        mask[1 + 8 * s + b] = ends_with($sformatf("sge_tb.dut.u_slice%0d.g_bank[%0d].u_bank.u_mem", s, b), text);
    mask[33] = ends_with("sge_tb.dut.u_tag.u_table0.u_mem", text);
    mask[34] = ends_with("sge_tb.dut.u_tag.u_table1.u_mem", text);
    mask[35] = ends_with("sge_tb.dut.u_dq.u_ram.u_mem", text);
    return mask;
  endfunction

  // POWER-UP
  // rst_n and trst_n go low; the core is released after `cycles` edges.
  // trst_n falls after time 0, because the asynchronous clear of the test
  // access port acts on an edge in simulation.
  task automatic power_up(int cycles, bit hold_read_cmd);
    rst_n = 0;
    trst_n = 1;
    #(0.5);
    trst_n = 0;
    #(3.3);
    trst_n = 1;
    repeat (cycles) @(posedge clk);
    if (hold_read_cmd) begin
      accept_at_release = 1;
      void'(state_read(0, 32'h0001_0000));
    end
    #(period_ns * 0.3);
    rst_n = 1;
    wait_ready_for_traffic();
  endtask

  // THROUGHPUT WINDOW
  task automatic measure_window(longint start_lines, int cycles, output real pct_in, output real pct_out,
                                output realtime from_ns, output realtime to_ns);
    int n;
    n = 0;
    while (lines_out_total + rwrites_total < start_lines && n < 40000) begin
      @(posedge clk);
      n++;
    end
    @(posedge clk);
    win_in = 0;
    win_out = 0;
    win_cycles = 0;
    rw_num = 0;
    rw_den = 0;
    win_on = 1;
    from_ns = $realtime;
    repeat (cycles) @(posedge clk);
    win_on = 0;
    to_ns = $realtime;
    pct_in = 100.0 * real'(win_in) / real'(win_cycles);
    pct_out = 100.0 * real'(win_out) / real'(win_cycles);
  endtask

  // STREAM RUNS
  task automatic stream_test(string name, int elem, bit transpose, int descriptors, int size0, int size1,
                             int start_lines, bit print_window);
    real pct_in;
    real pct_out;
    realtime from_ns;
    realtime to_ns;
    desc_t d;
    power_up(20, 0);
    for (int i = 0; i < descriptors; i++) begin
      d = plain_desc(OP_GATHER, 64'h0000_1000_0000 + i * 64'h0100_0000, 32'h0100_0000 + i * 32'h0040_0000,
                     size0, size1, size0);
      d.elem = 2'(elem);
      d.transpose = transpose;
      d.swizzle = 2'(i % 3);
      d.attr = 4'(i + 3);
      void'(send_desc(d));
    end
    // The window starts once the slots have settled and spans a whole
    // number of tile periods (128 cycles, 256 for transposed FP8), since
    // lines arrive a tile at a time.
    measure_window(start_lines, 2560, pct_in, pct_out, from_ns, to_ns);
    note($sformatf("%s window %0d cycles: lines in %0.2f, lines out %0.2f per 100 cycles", name, win_cycles, pct_in, pct_out));
    if (print_window) begin
      $display("FIGURE peak_from_ns %0d", longint'(from_ns));
      $display("FIGURE peak_to_ns %0d", longint'(to_ns));
    end
    $display("FIGURE %s_pct %0.2f", name, pct_in < pct_out ? pct_in : pct_out);
    wait_idle(20000, name);
    check_registers_idle(name);
  endtask

  // REMOTE WRITE RUN
  task automatic rwrite_test();
    real pct_in;
    real pct_out;
    realtime from_ns;
    realtime to_ns;
    desc_t d;
    int first;
    longint start;
    power_up(20, 0);

    // 40 KB copy, five tiles through four slots
    d = plain_desc(OP_COPY, 64'h0000_2000_0000, 64'h0000_9000_0000, 4096, 10, 4096);
    d.attr = 4'h5;
    first = desc_seq;
    void'(send_desc(d));
    d = plain_desc(OP_COPY, 64'h0000_2100_0000, 64'h0000_9100_0000, 8192, 16, 8192);
    d.attr = 4'h9;
    void'(send_desc(d));
    measure_window(256, 3000, pct_in, pct_out, from_ns, to_ns);
    note($sformatf("rwrite window %0d cycles: %0d remote writes in %0d cycles with a staged tile waiting",
                   win_cycles, rw_num, rw_den));
    if (rw_den < 1000)
      fail($sformatf("only %0d cycles with a staged tile waiting", rw_den));
    $display("FIGURE rwrite_pct %0.2f", rw_den > 0 ? 100.0 * real'(rw_num) / real'(rw_den) : 0.0);
    wait_idle(20000, "rwrite copies");
    for (int s = first; s < first + 2; s++) begin
      longint took;
      took = desc_done[s] - ((s > first && desc_done[s - 1] > desc_accept[s]) ? desc_done[s - 1] : desc_accept[s]);
      if (took > 2 * desc_total[s] + 500)
        fail($sformatf("copy of %0d lines took %0d cycles", desc_total[s], took));
      else
        note($sformatf("copy of %0d lines took %0d cycles", desc_total[s], took));
    end

    // fills mixed with remote writes under shared-memory backpressure
    smem_ready_pct = 60;
    first = desc_seq;
    start = cyc;
    for (int i = 0; i < 4; i++) begin
      d = plain_desc(i % 2 ? OP_GATHER : OP_COPY, 64'h0000_3000_0000 + i * 64'h10_0000,
                     64'h0000_0800_0000 + i * 64'h10_0000, 1024, 8, 1024);
      d.elem = (i == 3) ? 2'd1 : 2'(i % 3);
      d.transpose = (i >= 2);
      d.size1 = d.transpose ? 12'(row_group(d.elem)) : 12'd8;
      d.swizzle = 2'(i % 3);
      void'(send_desc(d));
    end
    wait_idle(30000, "rwrite mixed");
    note($sformatf("mixed copies and gathers took %0d cycles", cyc - start));
    for (int s = first; s < first + 4; s++)
      if (desc_done[s] < 0)
        fail($sformatf("mixed descriptor %0d did not finish", s - first));
    smem_ready_pct = 100;
    check_registers_idle("rwrite");
  endtask

  // CONFIGURATION RUN
  task automatic config_test();
    desc_t d;
    desc_t base;
    int tag;
    int id_tag;
    int write_tag;
    longint t0;
    bit [3:0] bad_ops[$];
    bit [7:0] refused[9];
    flush_delay_min = 60;
    flush_delay_max = 80;
    power_up(20, 1);
    flush_delay_min = 4;
    flush_delay_max = 12;
    wait_idle(500, "state during the flush");

    // every register after reset
    check_registers_idle("registers after reset");

    // writes to read-only and absent registers, reads of absent ones
    refused = '{REG_ID, REG_DROPPED, REG_REJECTED, REG_DONE_COUNT, REG_STATE, 8'h06, 8'h10, 8'h80, 8'hFF};
    foreach (refused[i])
      void'(cfg_write(refused[i], 32'hFFFF_FFFF));
    void'(cfg_read(8'h06, 0));
    void'(cfg_read(8'h3F, 0));
    void'(cfg_read(8'hFF, 0));
    void'(cfg_write(REG_CTRL, 32'h0));
    check_registers_idle("registers after refused writes");

    // rejections, each code, each checked ahead of the later ones
    base = plain_desc(OP_GATHER, 64'h0000_4000_0000, 64'h0000_0020_0000, 256, 4, 1024);
    bad_ops = '{4'd0, 4'd3, 4'd4, 4'd5, 4'd6, 4'd7, 4'd10, 4'd11, 4'd12, 4'd13, 4'd14, 4'd15};
    foreach (bad_ops[i]) begin
      d = base;
      d.op = bad_ops[i];
      d.elem = 2'd3;
      void'(send_desc(d));
    end
    d = base; d.elem = 2'd3; d.src = d.src + 8; void'(send_desc(d));
    d = base; d.op = OP_COPY; d.elem = 2'd3; d.swizzle = 2'd3; void'(send_desc(d));
    d = base; d.src = d.src + 32; d.size0 = 0; void'(send_desc(d));
    d = base; d.dst = d.dst + 16; void'(send_desc(d));
    d = base; d.op = OP_COPY; d.dst = d.dst + 4; void'(send_desc(d));
    d = base; d.stride1 = 28'd96; void'(send_desc(d));
    d = base; d.stride2 = 28'd32; void'(send_desc(d));
    d = base; d.stride3 = 28'd1; void'(send_desc(d));
    d = base; d.size0 = 0; d.transpose = 1; d.size1 = 3; void'(send_desc(d));
    d = base; d.size0 = 100; void'(send_desc(d));
    d = base; d.size0 = 32; void'(send_desc(d));
    d = base; d.size0 = 16'd4097; void'(send_desc(d));
    d = base; d.size1 = 0; void'(send_desc(d));
    d = base; d.size2 = 0; void'(send_desc(d));
    d = base; d.size3 = 0; d.swizzle = 2'd3; void'(send_desc(d));
    d = base; d.elem = 0; d.transpose = 1; d.size1 = 32; void'(send_desc(d));
    d = base; d.elem = 1; d.transpose = 1; d.size0 = 1024; d.size1 = 8; d.swizzle = 2'd3; void'(send_desc(d));
    d = base; d.elem = 2; d.transpose = 1; d.size1 = 24; void'(send_desc(d));
    d = base; d.swizzle = 2'd3; void'(send_desc(d));
    d = base; d.op = OP_COPY; d.swizzle = 2'd3; d.transpose = 1; d.elem = 2; d.size1 = 16; void'(send_desc(d));
    wait_idle(2000, "rejections");
    wait_cycles(300);
    if (lines_out_total != 0 || reads_total != 0 || rwrites_total != 0)
      fail("rejected descriptors moved data");
    check_registers_idle("registers after rejections");

    // a 32-row BF16 matrix 1024 bytes wide, split into four full tiles
    d = plain_desc(OP_GATHER, 64'h0000_4100_0000, 64'h0000_0030_0000, 1024, 32, 1024);
    d.elem = 2'd1;
    d.transpose = 1;
    d.swizzle = 2'd2;
    void'(send_desc(d));
    d.op = OP_COPY;
    d.dst = 48'h0000_7700_0000;
    void'(send_desc(d));
    wait_idle(4000, "BF16 32 x 1024");

    // state word with one tile waiting on one held read
    hold_read_at = int'(reads_total) + 10;
    d = plain_desc(OP_GATHER, 64'h0000_4180_0000, 64'h0000_0038_0000, 1024, 4, 1024);
    void'(send_desc(d));
    wait_cycles(350);
    tag = state_read(1, 32'h0000_0010);
    wait_answer(tag, 100, "state with a held read");
    wait_idle(2000, "held read");

    // tags wrap onto a read the link holds, so issue must wait for it
    hold_read_at = int'(reads_total) + 5;
    d = plain_desc(OP_GATHER, 64'h0000_41C0_0000, 64'h0000_0040_0000, 4096, 8, 4096);
    void'(send_desc(d));
    wait_idle(3000, "tags wrapping onto a held read");

    // a configuration read is answered while descriptors wait on backpressure
    smem_force_low = 1;
    for (int i = 0; i < 3; i++) begin
      d = plain_desc(OP_GATHER, 64'h0000_4200_0000 + i * 64'h1_0000, 64'h0000_0040_0000 + i * 64'h1_0000, 4096, 4, 4096);
      void'(send_desc(d));
    end
    id_tag = cfg_read(REG_ID, BLOCK_ID);
    progress_check = 0;
    wait_answer(id_tag, 200, "read behind stalled descriptors");

    // all four slots full and waiting for the drain, no tag outstanding
    wait_cycles(900);
    tag = state_read(4, 32'h0000_0000);
    wait_answer(tag, 100, "state with four slots full");

    // A write that ends in CFG_ERR waits for the DONE of every earlier
    // descriptor, and the read behind it waits too.
    write_tag = cfg_write(REG_ID, 32'h0000_1234);
    tag = cfg_read(REG_ID, BLOCK_ID);
    wait_cycles(600);
    if (resp_cycle[write_tag] >= 0)
      fail("configuration write answered while earlier descriptors were stalled");
    if (cmd_q.size() != 1)
      fail($sformatf("command behind a waiting configuration write handled (%0d commands left)", cmd_q.size()));
    smem_force_low = 0;
    progress_check = 1;
    wait_answer(tag, 3000, "read behind a waiting write");
    wait_idle(2000, "write behind descriptors");

    // pause while idle holds a new descriptor back; clearing it is
    // executed at once
    void'(cfg_write(REG_CTRL, 32'h1));
    t0 = reads_total;
    d = plain_desc(OP_GATHER, 64'h0000_4300_0000, 64'h0000_0050_0000, 512, 2, 512);
    void'(send_desc(d));
    progress_check = 0;
    wait_cycles(400);
    if (reads_total != t0)
      fail("paused engine sent read requests");
    write_tag = cfg_write(REG_CTRL, 32'h0);
    wait_answer(write_tag, 50, "write clearing the pause");
    progress_check = 1;
    wait_idle(2000, "descriptor after the pause");

    // pause in mid-descriptor: tiles that hold a slot complete, no new one
    // starts, and the other bits of CTRL read as 0
    t0 = reads_total;
    d = plain_desc(OP_GATHER, 64'h0000_4380_0000, 64'h0000_0060_0000, 8192, 8, 8192);
    void'(send_desc(d));
    while (reads_total - t0 < 200)
      @(posedge clk);
    write_tag = cfg_write(REG_CTRL, 32'hFFFF_FFFF);
    wait_answer(write_tag, 50, "pause in mid-descriptor");
    begin
      longint started;
      started = (reads_total - t0 + 127) / 128 * 128;
      progress_check = 0;
      wait_cycles(900);
      if (reads_total - t0 != started)
        fail($sformatf("%0d reads after pausing with %0d lines of tiles started", reads_total - t0, started));
      if (exp_smem.size() != 1024 - started)
        fail($sformatf("%0d lines left after pausing with %0d lines of tiles started", exp_smem.size(), started));
    end
    void'(cfg_read(REG_CTRL, 32'h1));
    tag = state_read(0, 0);
    wait_answer(tag, 100, "state while paused");
    void'(cfg_write(REG_CTRL, 32'h0));
    progress_check = 1;
    wait_idle(4000, "descriptor resumed after the pause");

    // 64 descriptors wait in the queue behind stalled tiles and all of them
    // run once the stall ends. A one-line descriptor has left the queue once
    // its read is out. The interface does not bound those held between the
    // queue and their first request, so only the queue depth is checked.
    smem_force_low = 1;
    t0 = reads_total;
    for (int i = 0; i < 80; i++) begin
      d = plain_desc(OP_GATHER, 64'h0000_4500_0000 + i * 64'h1000, 64'h0000_0070_0000 + i * 64'h40, 64, 1, 64);
      d.swizzle = 2'(i % 3);
      void'(send_desc(d));
    end
    progress_check = 0;
    wait_cycles(400);
    note($sformatf("%0d of 80 descriptors taken behind stalled tiles, %0d of them started", 80 - cmd_q.size(), reads_total - t0));
    if (80 - cmd_q.size() - (reads_total - t0) < 64)
      fail($sformatf("%0d descriptors taken and not started behind stalled tiles, the queue holds 64",
                     80 - cmd_q.size() - (reads_total - t0)));
    smem_force_low = 0;
    progress_check = 1;
    wait_idle(4000, "full descriptor queue");

    // Behind a pause the queue fills and closes the command port, so a write
    // clearing the pause cannot arrive; a reset ends it, and the commands
    // still held by the bench run after it.
    void'(cfg_write(REG_CTRL, 32'h1));
    for (int i = 0; i < 80; i++) begin
      d = plain_desc(OP_GATHER, 64'h0000_4400_0000 + i * 64'h1000, 64'h0000_0060_0000 + i * 64'h40, 64, 1, 64);
      d.swizzle = 2'(i % 3);
      void'(send_desc(d));
    end
    progress_check = 0;
    wait_cycles(300);
    note($sformatf("%0d of 80 descriptors taken behind the pause", 80 - cmd_q.size()));
    if (80 - cmd_q.size() < 64 || cmd_q.size() == 0)
      fail($sformatf("command port took %0d descriptors behind the pause, the queue holds 64", 80 - cmd_q.size()));
    accept_at_release = 1;
    core_reset(RST_MIN, 0.45);
    progress_check = 1;
    wait_ready_for_traffic();
    wait_idle(4000, "after the pause");
    check_registers_idle("registers after the pause reset");

    // status backpressure: answers are held and none is lost
    sts_force_low = 1;
    for (int i = 0; i < 100; i++)
      void'(cfg_read(REG_ID, BLOCK_ID));
    progress_check = 0;
    wait_cycles(400);
    note($sformatf("%0d of 100 reads taken while the status port was stalled", 100 - cmd_q.size()));
    if (cmd_q.size() == 0)
      note("status buffer took all 100 reads");
    sts_force_low = 0;
    progress_check = 1;
    wait_idle(2000, "status backpressure");

    // a completion for a free tag is dropped and counted
    stray_q.push_back(77);
    stray_q.push_back(200);
    wait_cycles(50);
    if (exp_dropped != 2)
      fail($sformatf("bench counted %0d dropped completions, 2 were sent", exp_dropped));
    check_registers_idle("final registers");
  endtask

  // CONFIGURATION WRITES WHILE PAUSED
  task automatic cfg_pause_write_test();
    desc_t d;
    int tag;
    int id_tag;
    int ctrl_tag;
    int seq;
    longint t0;
    power_up(20, 0);

    // a refused write behind a paused descriptor is answered at once
    tag = cfg_write(REG_CTRL, 32'h1);
    wait_answer(tag, 100, "write setting the pause");
    t0 = reads_total;
    seq = desc_seq;
    d = plain_desc(OP_GATHER, 64'h0000_4600_0000, 64'h0000_0080_0000, 256, 1, 256);
    void'(send_desc(d));
    progress_check = 0;
    wait_taken(100, "GATHER while paused");
    wait_cycles(300);
    if (reads_total != t0)
      fail("paused engine sent read requests");
    id_tag = cfg_write(REG_ID, 32'h0000_1234);
    wait_taken(100, "write of ID while paused");
    ctrl_tag = cfg_write(REG_CTRL, 32'h0);
    wait_taken(100, "write clearing the pause behind a write of ID");
    if (resp_cycle[id_tag] < 0)
      fail("write of ID while paused not answered before the write clearing the pause was due");

    // A port that stays closed is reopened by a core reset, so the rest of
    // the run still goes ahead.
    if (cmd_q.size() > 0) begin
      core_reset(RST_MIN, 0.45);
      progress_check = 1;
      wait_ready_for_traffic();
      wait_idle(2000, "after the reset that reopened the port");
    end else begin
      wait_answer(ctrl_tag, 100, "write clearing the pause");
      progress_check = 1;
      wait_idle(2000, "GATHER after the pause");
      if (desc_done[seq] < 0)
        fail("GATHER held by the pause did not finish");
    end
    check_registers_idle("after the paused writes");

    // with pause at 0 a refused write still waits for the running descriptor
    seq = desc_seq;
    d = plain_desc(OP_GATHER, 64'h0000_4680_0000, 64'h0000_0090_0000, 1024, 4, 1024);
    void'(send_desc(d));
    tag = cfg_write(REG_DONE_COUNT, 32'h0000_0005);
    wait_taken(100, "write of DONE_COUNT behind a descriptor");
    if (!cfg_block)
      fail("write of DONE_COUNT taken with no descriptor running, so its wait was not seen");
    wait_answer(tag, 3000, "write of DONE_COUNT behind a descriptor");
    if (desc_done[seq] < 0 || resp_cycle[tag] <= desc_done[seq])
      fail("write of DONE_COUNT answered before the DONE of the descriptor ahead of it");
    check_registers_idle("cfg_pause_write");
  endtask

  // RANDOM RUN
  function automatic desc_t random_desc();
    desc_t d;
    d = '{default: '0};
    d.op = chance(65) ? OP_GATHER : OP_COPY;
    d.elem = 2'(rnd(0, 2));
    d.transpose = chance(55);
    d.swizzle = 2'(rnd(0, 2));
    d.attr = 4'(rnd(0, 15));
    d.reserved = 3'(rnd(0, 7));
    if (d.transpose) begin
      d.size0 = 16'(64 * rnd(1, (2 << d.elem) * 3));
      d.size1 = 12'(row_group(d.elem) * rnd(1, 2));
    end else begin
      d.size0 = 16'(64 * rnd(1, 10));
      d.size1 = 12'(rnd(1, 6));
    end
    d.size2 = 12'(rnd(1, 3));
    d.size3 = 12'(rnd(1, 2));
    // at most 700 lines a descriptor
    while (desc_lines(d) > 700) begin
      if (d.size3 > 1)
        d.size3 = 1;
      else if (d.size2 > 1)
        d.size2 = d.size2 - 1;
      else
        d.size0 = 16'(64 * ((int'(d.size0) / 128 > 0) ? int'(d.size0) / 128 : 1));
    end
    d.stride1 = 28'(int'(d.size0) + 64 * rnd(0, 3));
    if (chance(10))
      d.stride1 = 28'(64 * rnd(0, 4));
    d.stride2 = 28'(int'(d.stride1) * int'(d.size1) + 64 * rnd(0, 8));
    d.stride3 = 28'(int'(d.stride2) * int'(d.size2) + 64 * rnd(0, 8));
    if (chance(10))
      d.stride2 = 28'(64 * rnd(0, 100));
    d.src = 48'(64 * longint'(rnd64() % 64'h0000_0100_0000_0000));
    // some shared-memory outputs run past the top and wrap
    if (d.op == OP_GATHER && chance(15))
      d.dst = 48'(64'h1_0000_0000 - 64 * rnd(1, 300));
    else if (d.op == OP_GATHER)
      d.dst = 48'(64 * longint'(rnd64() % 64'h0100_0000));
    else
      d.dst = 48'(64 * longint'(rnd64() % 64'h0000_0100_0000_0000));

    // a gather uses only dst[31:0]
    if (d.op == OP_GATHER && chance(30))
      d.dst[47:32] = 16'(rnd(1, 65535));
    return d;
  endfunction

  function automatic desc_t break_desc(desc_t d);
    case (rnd(0, 6))
      0: d.op = 4'(rnd(0, 1) ? rnd(3, 7) : rnd(10, 15));
      1: d.elem = 2'd3;
      2: d.src[5:0] = 6'(rnd(1, 63));
      3: d.stride2[5:0] = 6'(rnd(1, 63));
      4: d.size0 = 16'(rnd(1, 63) + 64 * rnd(0, 4));
      5: begin
        d.transpose = 1;
        d.size1 = 12'(row_group(d.elem) + rnd(1, 7));
      end
      default: d.swizzle = 2'd3;
    endcase
    return d;
  endfunction

  task automatic random_test();
    desc_t d;
    int n;
    link_credits = 2;
    credit_delay_min = 1;
    credit_delay_max = 4;
    cpl_delay_min = 20;
    cpl_delay_max = 200;
    smem_ready_pct = 75;
    sts_ready_pct = 70;
    cmd_gap_pct = 30;
    power_up(20, 0);
    n = 0;
    for (int i = 0; i < 36; i++) begin
      int pick;
      pick = rnd(0, 99);
      if (pick < 80) begin
        d = random_desc();
        void'(send_desc(d));
        n += desc_lines(d);
      end else if (pick < 90)
        void'(send_desc(break_desc(random_desc())));
      else if (pick < 95)
        void'(cfg_read(REG_ID, BLOCK_ID));
      else
        void'(cfg_read(8'(rnd(0, 5)), 0, 0));
      if (i == 12)
        smem_ready_pct = 40;
      if (i == 24)
        smem_ready_pct = 90;
    end
    note($sformatf("random run: %0d lines in descriptors", n));
    wait_idle(60000, "random");
    corner_descriptors();
    cmd_gap_pct = 0;
    sts_ready_pct = 100;
    smem_ready_pct = 100;
    check_registers_idle("random");
  endtask

  // Line addresses that carry out of their low 22 bits on a row, matrix
  // and outer step, and loop counts past 2048 in dimensions 2 and 3.
  task automatic corner_descriptors();
    desc_t d;
    d = plain_desc(OP_GATHER, 64'h0000_0FFF_FF80, 64'h0000_0090_0000, 128, 3, 192);
    d.size2 = 12'd2;
    d.stride2 = 28'h010_0000;
    d.size3 = 12'd2;
    d.stride3 = 28'hFFF_FFC0;
    d.swizzle = 2'd1;
    void'(send_desc(d));
    d = plain_desc(OP_COPY, 64'h0000_3FFF_FC00, 64'h0000_5500_0000, 1024, 16, 64);
    d.elem = 2'd2;
    d.transpose = 1;
    d.size2 = 12'd2;
    d.stride2 = 28'hFFF_FF00;
    void'(send_desc(d));
    d = plain_desc(OP_GATHER, 64'h0000_6600_0000, 64'h0000_00A0_0000, 64, 1, 64);
    d.size2 = 12'd2050;
    d.stride2 = 28'd64;
    void'(send_desc(d));
    d = plain_desc(OP_GATHER, 64'h0000_6700_0000, 64'h0000_00B0_0000, 64, 1, 64);
    d.size3 = 12'd2049;
    d.stride3 = 28'd128;
    d.swizzle = 2'd2;
    void'(send_desc(d));
    wait_idle(30000, "corner descriptors");
  endtask

  // CORE RESET RUN
  // Wait for a handshake to be under way at the middle of a cycle, then
  // drop rst_n before the next edge.
  task automatic reset_during(string port, int cycles, int limit);
    int n;
    bit seen;
    n = 0;
    seen = 0;
    while (!seen && n < limit) begin
      @(negedge clk);
      case (port)
        "cmd": seen = cmd_valid && cmd_ready;
        "sts": seen = sts_valid && sts_ready;
        "lnk": seen = lnk_req_valid;
        default: seen = smem_valid && smem_ready;
      endcase
      n++;
    end
    if (!seen)
      fail($sformatf("no %s handshake to reset into", port));
    #(period_ns * 0.2);
    rst_n = 0;
    note($sformatf("rst_n falls during a %s handshake, %0d tags outstanding", port, count_outstanding()));
    repeat (cycles) @(posedge clk);
    #(period_ns * 0.7);
    accept_at_release = 1;
    void'(state_read(0, 0));
    cmd_q[$].mask = 32'h0000_1FF0;
    rst_n = 1;
  endtask

  function automatic int count_outstanding();
    int n;
    n = 0;
    for (int t = 0; t < 256; t++)
      n += eng_out[t];
    return n;
  endfunction

  // BF16 transposed gather, FP32 transposed copy, plain gather, FP8
  // transposed gather, in turn
  task automatic traffic(int count, longint src);
    desc_t d;
    for (int i = 0; i < count; i++) begin
      d = plain_desc(i % 4 == 1 ? OP_COPY : OP_GATHER, src + i * 64'h10_0000, 64'h0000_0100_0000 + i * 64'h8_0000,
                     1024, 8, 1024);
      case (i % 4)
        0: begin
          d.elem = 2'd1;
          d.transpose = 1;
          d.size1 = 12'd32;
        end
        1: begin
          d.elem = 2'd2;
          d.transpose = 1;
          d.size1 = 12'd16;
        end
        3: begin
          d.elem = 2'd0;
          d.transpose = 1;
          d.size0 = 16'd512;
          d.size1 = 12'd64;
          d.stride1 = 28'd512;
        end
        default: ;
      endcase
      d.swizzle = 2'(i % 3);
      d.attr = 4'(i + 1);
      void'(send_desc(d));
    end
  endtask

  task automatic reset_core_test();
    string ports[4];
    int lengths[4];
    real fractions[2];
    int tag;
    ports = '{"cmd", "sts", "smem", "lnk"};
    fractions = '{0.6, 0.15};
    lengths = '{RST_MIN, 40, RST_MIN, RST_MIN};
    link_credits = 4;
    credit_delay_min = 6;
    credit_delay_max = 10;
    cpl_delay_min = 190;
    cpl_delay_max = 250;
    power_up(RST_MIN, 1);

    // a read held for 600 cycles makes the tags wrap onto it
    hold_read_at = int'(reads_total) + 5;
    link_credits = 4;
    traffic(2, 64'h0000_5000_0000);
    wait_idle(20000, "held read");
    check_registers_idle("held read");

    for (int k = 0; k < 4; k++) begin
      // in mid-traffic, with a read held across the reset and stale
      // completions arriving in reset, in the flush and after it
      if (k == 2) begin
        link_credits = 16;
        credit_delay_min = 1;
        credit_delay_max = 2;
      end
      hold_read_at = int'(reads_total) + 20;
      traffic(2, 64'h0000_6000_0000 + k * 64'h100_0000);

      // Reset once completions stream back, so that some arrive in reset.
      // The last reset meets the most tags outstanding, as in the review case.
      begin
        longint seen;
        seen = lines_in_total;
        for (int n = 0; n < 3000 && (lines_in_total < seen + 40 || (k == 3 && count_outstanding() < 180)); n++)
          @(posedge clk);
      end
      if (ports[k] == "cmd" || ports[k] == "sts")
        for (int i = 0; i < 6; i++)
          void'(cfg_read(REG_ID, BLOCK_ID));
      spurious_credits = 3;
      spurious_cpls = 3;
      reset_during(ports[k], lengths[k], 20000);
      wait_link_run(2000);
      stray_q.push_back(rnd(0, 255));
      stray_q.push_back(rnd(0, 255));
      wait_ready_for_traffic();
      wait_idle(2000, "after reset");
      traffic(2, 64'h0000_7000_0000 + k * 64'h100_0000);
      wait_cycles(100);
      // a completion for a tag far from the ones in use
      if (last_tag >= 0 && !eng_out[(last_tag + 128) % 256])
        stray_q.push_back((last_tag + 128) % 256);
      wait_idle(20000, "traffic after reset");
      check_registers_idle($sformatf("after reset %0d", k));
    end

    // A reset in the middle of a flush exchange, before lnk_flush_done.
    // The link finishes the old exchange in the reset first, then after
    // the release while the new request is already up.
    foreach (fractions[i]) begin
      flush_delay_min = i == 0 ? 8 : 40;
      flush_delay_max = i == 0 ? 10 : 50;
      core_reset(RST_MIN, 0.3);
      wait_link_state(L_DISCARD);
      wait_cycles(2);
      core_reset(RST_MIN, fractions[i]);
      flush_delay_min = 4;
      flush_delay_max = 12;
      wait_ready_for_traffic();
      traffic(2, 64'h0000_7A00_0000 + i * 64'h100_0000);
      wait_idle(20000, "traffic after a reset inside the flush exchange");
      check_registers_idle("after a reset inside the flush exchange");
    end

    // a reset while lnk_flush_done lingers after the exchange
    flush_linger = 40;
    core_reset(RST_MIN, 0.3);
    wait_link_state(L_DONE);
    while (lnk_flush_req)
      @(posedge clk);
    wait_cycles(2);
    core_reset(RST_MIN, 0.6);
    wait_ready_for_traffic();
    flush_linger = 0;
    traffic(2, 64'h0000_7C00_0000);
    wait_idle(20000, "traffic after a reset with lnk_flush_done at 1");
    check_registers_idle("after a reset with lnk_flush_done at 1");

    // registers cleared by a reset at the end of a long one
    void'(cfg_write(REG_CTRL, 32'h1));
    wait_idle(200, "pause before reset");
    core_reset(60, 0.5);
    wait_ready_for_traffic();
    check_registers_idle("after the long reset");
    traffic(1, 64'h0000_7800_0000);
    wait_idle(20000, "last traffic");

    // test_mode raised and lowered inside a core reset, which then comes
    // straight from the pin; nothing may leave the engine meanwhile
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 0;
    repeat (RST_MIN) @(posedge clk);
    #(period_ns * 0.3);
    test_mode = 1;
    repeat (8) @(posedge clk);
    #(period_ns * 0.3);
    test_mode = 0;
    repeat (4) @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1;
    wait_ready_for_traffic();
    traffic(2, 64'h0000_7900_0000);
    wait_idle(20000, "traffic after test_mode in reset");
    check_registers_idle("after test_mode in reset");
  endtask

  // TEST ACCESS PORT RESET RUN
  task automatic reset_tap_test();
    bit [63:0] out;
    bit [35:0] status;
    real fractions[4];
    real release_after;
    bit [3:0] codes[4];
    bit unused;
    fractions = '{0.1, 0.35, 0.6, 0.85};
    power_up(20, 0);
    #(0.37);
    tap_reset();
    tap_check_idcode("after power-up");

    // bypass and unused codes
    codes = '{IR_BYPASS, IR_EXTEST, 4'b0111, 4'b1010};
    foreach (codes[i]) begin
      tap_shift_ir(codes[i]);
      tap_shift_dr(9, 64'h1A5, out);
      if (out[8:0] != 9'h14A)
        fail($sformatf("bypass with code %b shifted out %h", codes[i], out[8:0]));
    end

    // trst_n alone, tck stopped, with traffic running in the core
    traffic(3, 64'h0000_8000_0000);
    wait_cycles(200);
    tap_shift_ir(IR_BYPASS);
    #(7.0);
    trst_pulse(1.0);
    #(5.0);
    tap_leave_reset();
    tap_check_idcode("after trst_n with tck stopped");

    // trst_n in the middle of a shift
    tap_shift_ir(IR_BYPASS);
    fork
      begin
        #(tck_half * 2 * 9 + 3.0);
        trst_pulse(2.0);
      end
    join_none
    tap_clock(1, 0, unused);
    tap_clock(0, 0, unused);
    tap_clock(0, 0, unused);
    repeat (12) tap_clock(0, 1, unused);
    tap_leave_reset();
    tap_check_idcode("after trst_n during a shift");
    wait_idle(20000, "traffic beside TAP resets");
    if (resets_seen != 1)
      fail("a TAP reset reset the core");

    // trst_n during a BIST: the core leaves its hold and works
    mbist_ctrl(1, 0, 2'b00);
    mbist_ctrl(1, 1, 2'b01);
    wait_cycles(400);
    trst_pulse(1.5);
    wait_ready_for_traffic();
    traffic(1, 64'h0000_8100_0000);
    wait_idle(20000, "after trst_n during BIST");
    tap_reset();
    mbist_status(status);
    if (status[0])
      fail($sformatf("BIST status after trst_n reads done (%h)", status));

    // trst_n released in each phase of clk, with the select set and tck
    // running with TMS high
    foreach (fractions[i]) begin
      mbist_ctrl(1, 0, 2'b00);
      wait_cycles(40);
      @(posedge clk);
      #(0.2);
      trst_n = 0;
      tap_select = 0;
      release_after = period_ns * (7 + i) + period_ns * fractions[i];
      fork
        begin
          #(release_after);
          trst_n = 1;
        end
      join_none
      repeat (3) tap_clock(1, 0, unused);
      wait (trst_n);
      tap_ir = IR_IDCODE;
      tap_leave_reset();
      tap_check_idcode($sformatf("trst_n released %0.2f into a clk cycle", fractions[i]));
      wait_ready_for_traffic();
      void'(cfg_read(REG_ID, BLOCK_ID));
      wait_idle(200, "after trst_n release");
    end

    // trst_n and rst_n together, then an access in the first tck cycle
    traffic(2, 64'h0000_8200_0000);
    wait_cycles(300);
    @(posedge clk);
    #(period_ns * 0.4);
    rst_n = 0;
    trst_n = 0;
    tap_select = 0;
    repeat (RST_MIN) @(posedge clk);
    #(period_ns * 0.6);
    accept_at_release = 1;
    void'(state_read(0, 0));
    cmd_q[$].mask = 32'h0000_1FF0;
    rst_n = 1;
    #(0.31);
    trst_n = 1;
    tap_ir = IR_IDCODE;
    tap_leave_reset();
    tap_check_idcode("first tck cycle after trst_n");
    wait_ready_for_traffic();
    traffic(2, 64'h0000_8300_0000);
    wait_idle(20000, "after both resets");
    check_registers_idle("reset_tap");

    tap_pause_paths();
    wait_ready_for_traffic();
    traffic(1, 64'h0000_8400_0000);
    check_registers_idle("after the pause paths");
  endtask

  // Pause and exit states of both register columns, and captures with no
  // shift, each followed by an access that shows the result.
  task automatic tap_pause_paths();
    bit out;
    bit [3:0] captured;
    bit [31:0] id;
    bit [63:0] dout;

    // MBIST_STAT shifted in two parts around Pause-IR; its first half alone
    // would select MBIST_CTRL. No BIST has run since the last TAP reset, so
    // the status reads 0 whatever is shifted in.
    tap_clock(1, 0, out);
    tap_clock(1, 0, out);
    tap_clock(0, 0, out);
    tap_clock(0, 0, out);
    tap_clock(0, IR_MBIST_STAT[0], captured[0]);
    tap_clock(1, IR_MBIST_STAT[1], captured[1]);
    tap_clock(0, 0, out);
    tap_clock(0, 0, out);
    tap_clock(1, 0, out);
    tap_clock(0, 0, out);
    tap_clock(0, IR_MBIST_STAT[2], captured[2]);
    tap_clock(1, IR_MBIST_STAT[3], captured[3]);
    tap_clock(1, 0, out);
    tap_clock(0, 0, out);
    if (captured[1:0] != 2'b01)
      fail($sformatf("instruction register captured %b across Pause-IR", captured));
    tap_ir = IR_MBIST_STAT;
    tap_shift_dr(36, 64'h0_A5C3_3C5A, dout);
    if (dout[35:0] != 0)
      fail($sformatf("MBIST_STAT loaded across Pause-IR shifted out %h", dout[35:0]));

    // Capture-IR to Exit1-IR and Exit2-IR to Update-IR load the captured
    // 0001, which is IDCODE
    tap_clock(1, 0, out);
    tap_clock(1, 0, out);
    tap_clock(0, 0, out);
    tap_clock(1, 0, out);
    tap_clock(0, 0, out);
    tap_clock(1, 0, out);
    tap_clock(1, 0, out);
    tap_clock(0, 0, out);
    tap_ir = IR_IDCODE;

    // IDCODE read in two halves around Pause-DR
    tap_clock(1, 0, out);
    tap_clock(0, 0, out);
    tap_clock(0, 0, out);
    for (int i = 0; i < 16; i++)
      tap_clock(i == 15, 0, id[i]);
    tap_clock(0, 0, out);
    tap_clock(0, 0, out);
    tap_clock(1, 0, out);
    tap_clock(0, 0, out);
    for (int i = 16; i < 32; i++)
      tap_clock(i == 31, 0, id[i]);
    tap_clock(1, 0, out);
    tap_clock(0, 0, out);
    if (id != JTAG_IDCODE)
      fail($sformatf("IDCODE read across Pause-DR as %h", id));

    // MBIST_CTRL updated with no shift keeps the select it captured
    mbist_ctrl(1, 0, 2'b00);
    tap_clock(1, 0, out);
    tap_clock(0, 0, out);
    tap_clock(1, 0, out);
    tap_clock(0, 0, out);
    tap_clock(1, 0, out);
    tap_clock(1, 0, out);
    tap_clock(0, 0, out);
    mbist_ctrl(0, 0, 2'b01);
  endtask

  // MEMORY BIST RUNS
  task automatic mbist_test(bit [35:0] want, bit with_traffic);
    bit [35:0] status;
    power_up(20, 0);
    #(0.37);
    tap_reset();

    // started right after traffic, with descriptors still queued; with a
    // fault in staging the data would be wrong, so no traffic then
    if (with_traffic) begin
      traffic(4, 64'h0000_A000_0000);
      wait_cycles(700);
    end
    mbist_run(status, 6000);
    if (status[35:1] != want[35:1])
      fail($sformatf("BIST fail bits %h, expected %h", status[35:1], want[35:1]));
    mbist_ctrl(0, 0, 2'b11);
    mbist_status(status);
    if (status != 0)
      fail($sformatf("BIST status %h after deselect", status));

    // nothing left over from the traffic before the BIST
    wait_ready_for_traffic();
    wait_cycles(300);
    if (!idle())
      fail("residue after BIST");
    check_registers_idle("after BIST");

    // interrupted by rst_n: done must not read as a pass
    mbist_ctrl(1, 0, 2'b00);
    mbist_ctrl(1, 1, 2'b01);
    wait_cycles(300);
    // read at once, and again after the time a full march would take,
    // since no run starts without a new write of start
    core_reset(RST_MIN + 4, 0.3);
    mbist_status(status);
    if (status[0] && status[35:1] == 0)
      fail($sformatf("BIST interrupted by rst_n reads as a pass right after the reset (%h)", status));
    wait_cycles(3000);
    mbist_status(status);
    if (status[0] && status[35:1] == 0)
      fail($sformatf("BIST interrupted by rst_n reads as a pass 3000 cycles after the reset (%h)", status));
    mbist_ctrl(0, 0, 2'b11);
    wait_ready_for_traffic();

    // a full run again, then traffic
    mbist_run(status, 6000);
    if (status[35:1] != want[35:1])
      fail($sformatf("BIST fail bits %h on the second run, expected %h", status[35:1], want[35:1]));
    mbist_ctrl(0, 0, 2'b11);
    wait_ready_for_traffic();
    if (with_traffic) begin
      traffic(3, 64'h0000_A100_0000);
      wait_idle(20000, "traffic after BIST");
    end
    check_registers_idle("mbist");
  endtask

  // BIST RESTARTS
  // Start raised again with the select held must begin a new march. The
  // reads follow the update at once, so they are captured about 260, 1,080
  // and 1,900 ns after it, all before the march can end.
  task automatic mbist_restart(bit [35:0] want, string what);
    bit [35:0] status;
    longint start;
    realtime update_ns;
    mbist_ctrl(1, 1, 2'b01);
    start = cyc;
    update_ns = dr_update_ns;
    for (int i = 0; i < 3; i++) begin
      mbist_status(status);
      if (status != 0)
        fail($sformatf("%s: MBIST_STAT %h captured %0.0f ns after the update that raised start, expected done 0",
                       what, status, dr_capture_ns - update_ns));
    end
    while (cyc - start < 2562 + BIST_DONE_SLACK)
      @(posedge clk);
    mbist_status(status);
    if (status != {want[35:1], 1'b1})
      fail($sformatf("%s: MBIST_STAT %h captured %0.0f ns after the update that raised start, expected %h",
                     what, status, dr_capture_ns - update_ns, {want[35:1], 1'b1}));
    else
      note($sformatf("%s: BIST done again, status %h", what, status));
  endtask

  task automatic bist_restart_test(bit [35:0] want);
    bit [35:0] status;
    longint first;
    power_up(20, 0);
    #(0.37);
    tap_reset();

    // start raised again after a finished run
    mbist_run(status, 6000);
    if (status[35:1] != want[35:1])
      fail($sformatf("BIST fail bits %h, expected %h", status[35:1], want[35:1]));
    mbist_ctrl(1, 0, 2'b11);
    mbist_status(status);
    if (status != {want[35:1], 1'b1})
      fail($sformatf("MBIST_STAT %h after start fell with select held, expected %h", status, {want[35:1], 1'b1}));
    mbist_restart(want, "start raised again after done");

    // start raised again about 1,000 cycles into a fresh run
    mbist_ctrl(0, 0, 2'b11);
    wait_ready_for_traffic();
    mbist_ctrl(1, 0, 2'b00);
    mbist_ctrl(1, 1, 2'b01);
    first = cyc;
    while (cyc - first < 1000)
      @(posedge clk);
    mbist_ctrl(1, 0, 2'b11);
    mbist_restart(want, "start raised again during a run");

    mbist_ctrl(0, 0, 2'b11);
    mbist_status(status);
    if (status != 0)
      fail($sformatf("BIST status %h after deselect", status));
    wait_ready_for_traffic();
    check_registers_idle("bist_restart");
  endtask

  // BIST STATUS ACROSS A CORE RESET
  // Each step runs a march, then drops rst_n a set time before the capture
  // edge of the next MBIST_STAT scan. The capture must show the finished
  // result or done 0, never done with the fail bits already cleared.
  task automatic bist_reset_read_test(bit [35:0] want);
    bit [35:0] status;
    real delays[$];
    real capture_ns;
    realtime fall_ns;
    int finished;
    int cleared;
    for (int i = 0; i <= 15; i++)
      delays.push_back(4.0 * i);
    delays.push_back(0.7);
    delays.push_back(5.4);
    delays.push_back(21.5);
    delays.push_back(44.9);
    finished = 0;
    cleared = 0;
    power_up(20, 0);
    #(0.37);
    tap_reset();

    // A scan begun in Run-Test/Idle captures on its third rising tck edge,
    // five half periods in. The scan starts 10 ns late so that rst_n can
    // fall up to 60 ns ahead of that edge.
    capture_ns = 10.0 + 5 * tck_half;
    foreach (delays[i]) begin
      mbist_run(status, 6000);
      if (status[35:1] != want[35:1])
        fail($sformatf("BIST fail bits %h, expected %h", status[35:1], want[35:1]));

      // The scan starts 0.3 ns after a clk edge. No delay in the list ends
      // in .3, so rst_n never falls on an edge.
      @(posedge clk);
      #(0.3);
      fork
        begin
          #(capture_ns - delays[i]);
          rst_n = 0;
          fall_ns = $realtime;
        end
        begin
          #(10.0);
          mbist_status(status);
        end
      join
      if (dr_capture_ns - fall_ns < delays[i] - 0.01 || dr_capture_ns - fall_ns > delays[i] + 0.01)
        fail($sformatf("capture %0.2f ns after rst_n fell, the step asks for %0.2f ns", dr_capture_ns - fall_ns, delays[i]));
      if (status == {want[35:1], 1'b1})
        finished++;
      else if (status == 0)
        cleared++;
      else
        fail($sformatf("MBIST_STAT %h captured %0.1f ns after rst_n fell, expected %h or 0",
                       status, delays[i], {want[35:1], 1'b1}));

      @(posedge clk);
      #(period_ns * 0.3);
      rst_n = 1;
      mbist_ctrl(0, 0, 2'b11);
      wait_ready_for_traffic();
    end
    note($sformatf("%0d captures after rst_n fell: %0d read the result, %0d read done 0",
                   delays.size(), finished, cleared));
    check_registers_idle("bist_reset_read");
  endtask

  // REFERENCE VECTORS
  // The reference model's generator writes one hexadecimal word per line:
  // the descriptor count, then for each descriptor its command word, its
  // line count and, per line in departure order, the line address and the
  // 512 data bits. Each line leaving the engine is compared with the file
  // as well as with the bench's own expectation.
  localparam int REF_WORDS = 16384;
  bit [511:0] ref_words[REF_WORDS];

  task automatic refcheck_test();
    int fd;
    int count;
    int index;
    int lines;
    fd = $fopen("tests/cases/ref_vectors.hex", "r");
    if (fd == 0) begin
      fail("tests/cases/ref_vectors.hex cannot be read, so the reference check cannot run");
      return;
    end
    $fclose(fd);
    // all ones marks a word the file did not fill
    for (int i = 0; i < REF_WORDS; i++)
      ref_words[i] = '1;
    $readmemh("tests/cases/ref_vectors.hex", ref_words);
    count = int'(ref_words[0]);
    if (count <= 0 || count > 1000) begin
      fail($sformatf("ref_vectors.hex: descriptor count %0d", count));
      return;
    end
    power_up(20, 0);
    index = 1;
    lines = 0;
    for (int n = 0; n < count; n++) begin
      desc_t d;
      int length;
      if (index + 1 >= REF_WORDS) begin
        fail("ref_vectors.hex ends early");
        return;
      end
      d = decode(ref_words[index][255:0]);
      length = int'(ref_words[index + 1]);
      if (ref_words[index][511:256] != 0 || validate(d) != 0 || length != desc_lines(d)) begin
        fail($sformatf("ref_vectors.hex: descriptor %0d (id %0d) has %0d lines, the bench expects %0d", n, d.id, length,
                       validate(d) != 0 ? 0 : desc_lines(d)));
        return;
      end
      index += 2;
      for (int k = 0; k < length; k++) begin
        out_exp_t o;
        o = '{default: '0};
        o.line = 42'(ref_words[index]);
        o.data = ref_words[index + 1];
        o.id = d.id;
        if (d.op == OP_GATHER)
          ref_smem.push_back(o);
        else
          ref_rw.push_back(o);
        index += 2;
      end
      lines += length;
      void'(send_word(encode(d)));
    end
    for (int i = 0; i < index; i++)
      if (ref_words[i] == '1) begin
        fail($sformatf("ref_vectors.hex ends early, at word %0d", i));
        break;
      end
    wait_idle(60000, "reference vectors");
    if (ref_smem.size() != 0 || ref_rw.size() != 0)
      fail($sformatf("%0d reference lines not seen", ref_smem.size() + ref_rw.size()));
    note($sformatf("reference vectors: %0d descriptors, %0d lines, %0d compared", count, lines, ref_compared));
    if (ref_compared != lines)
      fail("not every reference line was compared");
  endtask

  // TEST SELECTION
  function automatic string_list_t split_names(string text);
    string_list_t names;
    int from;
    from = 0;
    for (int i = 0; i <= text.len(); i++)
      if (i == text.len() || text[i] == ",") begin
        names.push_back(text.substr(from, i - 1));
        from = i + 1;
      end
    return names;
  endfunction

  task automatic run_test(string name);
    case (name)
      "workload": stream_test("stream_bf16t", 1, 1, 2, 4096, 32, 1024, 1);
      "stream_plain": stream_test("stream_plain", 0, 0, 4, 8192, 8, 1024, 0);
      "stream_fp32t": stream_test("stream_fp32t", 2, 1, 2, 8192, 16, 1024, 0);
      "stream_fp8t": stream_test("stream_fp8t", 0, 1, 2, 1280, 64, 512, 0);
      "rwrite": rwrite_test();
      "config": config_test();
      "random": random_test();
      "reset_core": reset_core_test();
      "reset_tap": reset_tap_test();
      // A fault in a reserved bit of the descriptor queue (bits 21 to 23)
      // leaves traffic intact, so the BIST run with traffic can carry one.
      "mbist": begin
        bit [35:0] want;
        want = fault_mask(mem_fault);
        if (mem_fault != "" && (want != 36'h8_0000_0000 || mem_fault_bit < 21 || mem_fault_bit > 23))
          fail($sformatf("+mem_fault=%s +mem_fault_bit=%0d would corrupt the traffic of this run", mem_fault, mem_fault_bit));
        else
          mbist_test(want, 1);
      end
      // A coupling fault replaces the stuck bit in the register files that
      // both texts name. Its aggressor and victim words have the same
      // parity, so both hold the same value on either background. A rising
      // aggressor lies above the victim: an ascending element reads the
      // victim before it writes the aggressor, and finds the victim's bit
      // set only where it expects a 1, so only the descending elements can
      // catch the fault. By default the aggressor is word 126 and the victim
      // word 0, because a descending order with any one bit of its decrement
      // stuck at 0 skips the first and still reaches the second. A falling
      // aggressor (+mem_coupling_edge=fall) lies below the victim: element 4
      // clears the victim before it reaches the aggressor, whose fall sets
      // the victim again, and where the bit is not inverted on the
      // checkerboard (an even bit of an even word, an odd bit of an odd
      // word) only element 5 reads it. A bit stuck at 0 (+mem_stuck0) is
      // found only if the march writes its bit to 1.
      "mbist_fault": begin
        bit [35:0] coupled;
        bit [35:0] stuck0;
        bit [35:0] want;
        coupled = fault_mask(mem_coupling);
        stuck0 = fault_mask(mem_stuck0);
        want = fault_mask(mem_fault) | coupled | stuck0;
        if (want == 0)
          fail($sformatf("+mem_fault=%s names no macro", mem_fault));
        else if (mem_stuck0 != "" && (stuck0 == 0 || stuck0[35]))
          fail($sformatf("+mem_stuck0=%s must name register files", mem_stuck0));
        else if (mem_coupling != "" && (coupled == 0 || coupled[35]
                                         || (mem_coupling_edge == "fall") != (mem_coupling_aggressor < mem_coupling_word)
                                         || mem_coupling_aggressor == mem_coupling_word
                                         || (mem_coupling_aggressor - mem_coupling_word) % 2 != 0))
          fail($sformatf("+mem_coupling=%s must name register files, and word %0d must lie %s word %0d with its parity",
                         mem_coupling, mem_coupling_aggressor, mem_coupling_edge == "fall" ? "below" : "above",
                         mem_coupling_word));
        else
          mbist_test(want, 0);
      end
      "refcheck": refcheck_test();
      "cfg_pause_write": cfg_pause_write_test();
      "bist_restart": bist_restart_test(fault_mask(mem_fault));
      // Without a fault, a read whose fail bits were cleared looks like a
      // pass, so this run must name a macro.
      "bist_reset_read": begin
        if (fault_mask(mem_fault) == 0)
          fail($sformatf("+mem_fault=%s names no macro", mem_fault));
        else
          bist_reset_read_test(fault_mask(mem_fault));
      end
      default: fail($sformatf("unknown test '%s'", name));
    endcase
  endtask

  // CLOCK
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // MAIN
  initial begin
    bit [63:0] seed64;
    realtime limit_ns;
    string_list_t names;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("mem_fault=%s", mem_fault));
    void'($value$plusargs("mem_fault_bit=%d", mem_fault_bit));
    void'($value$plusargs("mem_coupling=%s", mem_coupling));
    void'($value$plusargs("mem_coupling_word=%d", mem_coupling_word));
    void'($value$plusargs("mem_coupling_aggressor=%d", mem_coupling_aggressor));
    void'($value$plusargs("mem_coupling_edge=%s", mem_coupling_edge));
    void'($value$plusargs("mem_stuck0=%s", mem_stuck0));
    rng_state = splitmix64(64'(seed) * 64'h1000_0001 + 64'h5EED);
    for (int t = 0; t < 256; t++) begin
      eng_out[t] = 0;
      eng_tile[t] = -1;
      link_busy[t] = 0;
      link_addr[t] = '0;
    end
    note($sformatf("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns));

    // watchdog
    limit_ns = 400_000.0 * period_ns;
    fork
      begin
        #(limit_ns);
        fail($sformatf("watchdog: run not finished after %0.0f ns", limit_ns));
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    // +test can name several tests, which run in turn, each from its own
    // power-up
    names = split_names(test_name);
    foreach (names[i]) begin
      int errors_before;
      errors_before = errors;
      run_test(names[i]);
      if (names.size() > 1)
        note($sformatf("test %s: %0d errors", names[i], errors - errors_before));
    end

    wait_cycles(20);
    note($sformatf("%0d cycles, %0d lines in, %0d lines out, %0d remote writes, %0d resets",
                   cyc, lines_in_total, lines_out_total, rwrites_total, resets_seen));
    if (delay_max > 0)
      note($sformatf("completions returned %0d to %0d cycles after their request", delay_min, delay_max));
    $display("FIGURE cycles %0d", cyc);
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
