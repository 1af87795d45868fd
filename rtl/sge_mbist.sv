// March C- self-test of the register files and the RAM behind one controller.
module sge_mbist #(
  parameter int NRF = 8,
  parameter int NRAM = 0
) (
  input  logic                clk,
  input  logic                sel,
  input  logic                start,
  output logic                rf_ren,
  output logic [6:0]          rf_raddr,
  output logic                rf_wen,
  output logic [6:0]          rf_waddr,
  output logic [63:0]         rf_wdata,
  input  logic [NRF*64-1:0]   rf_rdata,
  output logic                ram_ce,
  output logic                ram_we,
  output logic [5:0]          ram_addr,
  output logic [255:0]        ram_wdata,
  input  logic [255:0]        ram_rdata,
  output logic                done,
  output logic [NRF+NRAM-1:0] fail
);

  logic       armed;         // sel was 1 on the previous edge
  logic       start_seen;    // start on the previous edge, once armed
  logic [2:0] clearing;      // done cleared one, two and three edges ago
  logic       started;
  logic       running;
  logic       checkerboard;  // second pass
  logic [2:0] element;
  logic       second;        // write half of a read-write element
  logic [6:0] addr;

  logic       launch;
  logic       paired;
  logic       descending;
  logic       last_word;
  logic       word_end;
  logic       turn;
  logic       op_read;
  logic       op_write;
  logic       data_bit;
  logic       even_bit;
  logic       odd_bit;

  logic [6:0] out_addr;
  logic       out_even;
  logic       out_odd;
  logic       rf_check;
  logic       expect_even;
  logic       expect_odd;

  // SEQUENCER
  // The run is March C- twice, first on a solid background and then on a
  // checkerboard (bits alternate along the word and from word to word):
  //   element 0  any order   w0
  //   element 1  ascending   r0 w1
  //   element 2  ascending   r1 w0
  //   element 3  descending  r0 w1
  //   element 4  descending  r1 w0
  //   element 5  any order   r0
  // Elements 0 and 5 run ascending. A read and its write use one cycle each,
  // so a pass takes 10 x 128 cycles, and done rises 2,562 cycles after the
  // edge that starts the run. The RAM follows the same word sequence and
  // idles on words 64 to 127. Every rise of start launches, and a launch
  // during a run starts it again.
  assign launch = start & armed & ~start_seen;
  assign paired = (element != 3'd0) & (element != 3'd5);
  assign descending = (element == 3'd3) | (element == 3'd4);
  assign last_word = descending ? (addr == 7'd0) : (addr == 7'd127);
  assign word_end = ~paired | second;

  // Elements 2 and 4 are followed by an element running the other way, which
  // starts on the word where they ended. Every other element wraps around.
  assign turn = (element == 3'd2) | (element == 3'd4);

  // sel is held low while the core is in reset, so it is the only reset
  // needed here.
  always_ff @(posedge clk) begin
    armed <= sel;
    if (!sel) begin
      start_seen <= 1'b0;
    end else if (armed) begin
      start_seen <= start;
    end
    if (!sel) begin
      started <= 1'b0;
      running <= 1'b0;
      checkerboard <= 1'b0;
      element <= 3'd0;
      second <= 1'b0;
      addr <= 7'd0;
    end else if (launch) begin
      started <= 1'b1;
      running <= 1'b1;
      checkerboard <= 1'b0;
      element <= 3'd0;
      second <= 1'b0;
      addr <= 7'd0;
    end else if (running) begin
      second <= paired & ~second;
      if (word_end && !(last_word && turn)) begin
        addr <= descending ? addr - 7'd1 : addr + 7'd1;
      end
      if (word_end && last_word) begin
        element <= (element == 3'd5) ? 3'd0 : element + 3'd1;
      end
      if (word_end && last_word && element == 3'd5) begin
        checkerboard <= 1'b1;
        running <= ~checkerboard;
      end
    end
  end

  // OPERATION AND DATA
  // The data bit is the one written on a write and the one expected on a read,
  // so the write data register also carries the expected word to the compare.
  assign op_read = running & (element != 3'd0) & ~second;
  assign op_write = running & ((element == 3'd0) | second);
  assign data_bit = element[0] ^ op_read;
  assign even_bit = data_bit ^ (checkerboard & addr[0]);
  assign odd_bit = even_bit ^ checkerboard;

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!sel) begin
      rf_ren <= 1'b0;
      rf_wen <= 1'b0;
    end else begin
      rf_ren <= op_read;
      rf_wen <= op_write;
    end
  end

  always_ff @(posedge clk) begin
    out_addr <= addr;
    out_even <= even_bit;
    out_odd <= odd_bit;
  end

  assign rf_raddr = out_addr;
  assign rf_waddr = out_addr;
  assign rf_wdata = {32{out_odd, out_even}};
  assign ram_addr = out_addr[5:0];
  assign ram_wdata = {128{out_odd, out_even}};

  // COMPARE
  // Both macros return read data one cycle after the read, so the expected
  // word is delayed by one stage. The fail bits clear three edges after done
  // does, so that the test access port, which samples them on the edge that
  // samples done, sees done fall before they change.
  always_ff @(posedge clk) begin
    clearing <= {clearing[1:0], ~sel | launch};
  end

  always_ff @(posedge clk) begin
    if (!sel) begin
      rf_check <= 1'b0;
    end else begin
      rf_check <= rf_ren;
    end
  end

  always_ff @(posedge clk) begin
    expect_even <= out_even;
    expect_odd <= out_odd;
  end

  for (genvar i = 0; i < NRF; i++) begin : g_rf_fail
    always_ff @(posedge clk) begin
      if (clearing[2]) begin
        fail[i] <= 1'b0;
      end else if (rf_check && rf_rdata[64*i +: 64] != {32{expect_odd, expect_even}}) begin
        fail[i] <= 1'b1;
      end
    end
  end

  if (NRAM > 0) begin : g_ram
    logic ram_check;

    always_ff @(posedge clk) begin
      if (!sel) begin
        ram_ce <= 1'b0;
        ram_we <= 1'b0;
        ram_check <= 1'b0;
      end else begin
        ram_ce <= (op_read | op_write) & ~addr[6];
        ram_we <= op_write;
        ram_check <= ram_ce & ~ram_we;
      end
      if (clearing[2]) begin
        fail[NRF] <= 1'b0;
      end else if (ram_check && ram_rdata != {128{expect_odd, expect_even}}) begin
        fail[NRF] <= 1'b1;
      end
    end
  end else begin : g_no_ram
    assign ram_ce = 1'b0;
    assign ram_we = 1'b0;
  end

  // DONE
  // The last read of a run is a register file read, so done rises on the edge
  // that stores its compare.
  always_ff @(posedge clk) begin
    if (!sel || launch) begin
      done <= 1'b0;
    end else begin
      done <= started & ~running & ~rf_ren;
    end
  end

endmodule
