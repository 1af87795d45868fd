// Simulation model of the kit's 128 x 64 register file, one read and one write port.
module fakeregfile_128x64 (
  input  wire        rclk,
  input  wire        ren_in,
  input  wire [6:0]  raddr_in,
  output reg  [63:0] rdata_out,
  input  wire        wclk,
  input  wire        wen_in,
  input  wire [6:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in
);

  reg [63:0] mem [0:127];

  // FAULT INJECTION
  // +mem_fault=TEXT selects every instance whose %m ends with TEXT. Verilator
  // 5 and Icarus 13 print %m alike, from the bench's top module with no TOP
  // prefix and with generate blocks as g_bank[3] (for example
  // "tb.dut.u_slice1.g_bank[3].u_bank.u_mem"). In a selected instance, bit
  // +mem_fault_bit (default 3) of word +mem_fault_word (default 5) reads as 1.
  //
  // +mem_coupling=TEXT selects instances in the same way for a coupling fault,
  // which replaces the stuck bit where both texts match. A write that takes
  // bit +mem_coupling_bit (default +mem_fault_bit) of word
  // +mem_coupling_aggressor (default 126) from 0 to 1 also sets that bit of
  // word +mem_coupling_word (default 0). A coupling bit of the other parity
  // than the stuck bit lets one run test both the even and the odd data of
  // the BIST's backgrounds. With +mem_coupling_edge=fall the aggressor's bit
  // going from 1 to 0 sets the victim's instead.
  //
  // +mem_stuck0=TEXT selects instances in the same way for a bit that reads
  // as 0: bit +mem_stuck0_bit (default 2) of word +mem_fault_word. It
  // replaces the stuck-at-1 bit where both texts match, and a coupling fault
  // replaces both.
  reg [8*256-1:0] fault_text;
  reg [8*256-1:0] coupling_text;
  reg [8*256-1:0] stuck0_text;
  reg [63:0]      stuck0_mask;
  integer         stuck0_bit;
  reg [8*256-1:0] own_name;
  reg [63:0]      fault_mask;
  integer         fault_bit;
  integer         fault_word;
  integer         coupling_word;
  integer         coupling_bit;
  reg [8*8-1:0]   coupling_edge;
  reg             aggressor_was;
  integer         aggressor_word;
  reg [6:0]       fault_address;
  reg [6:0]       victim_address;
  reg [6:0]       aggressor_address;
  reg             coupled;

  function ends_with;
    input [8*256-1:0] text;
    integer length;
    integer k;
    begin
      length = 0;
      for (k = 0; k < 256; k = k + 1) begin
        if (text[8*k +: 8] != 8'd0) begin
          length = k + 1;
        end
      end
      ends_with = length > 0;
      for (k = 0; k < length; k = k + 1) begin
        if (own_name[8*k +: 8] != text[8*k +: 8]) begin
          ends_with = 1'b0;
        end
      end
    end
  endfunction

  initial begin
    fault_mask = 64'd0;
    stuck0_mask = 64'd0;
    fault_text = 0;
    coupling_text = 0;
    fault_address = 0;
    victim_address = 0;
    aggressor_address = 0;
    coupled = 1'b0;
    if (!$value$plusargs("mem_fault_bit=%d", fault_bit)) begin
      fault_bit = 3;
    end
    if (!$value$plusargs("mem_fault_word=%d", fault_word)) begin
      fault_word = 5;
    end
    if (!$value$plusargs("mem_coupling_bit=%d", coupling_bit)) begin
      coupling_bit = fault_bit;
    end
    if (!$value$plusargs("mem_coupling_edge=%s", coupling_edge)) begin
      coupling_edge = "rise";
    end
    if (coupling_edge != "rise" && coupling_edge != "fall") begin
      $fatal(1, "%m: mem_coupling_edge must be rise or fall");
    end
    aggressor_was = coupling_edge == "fall";
    if (!$value$plusargs("mem_coupling_word=%d", coupling_word)) begin
      coupling_word = 0;
    end
    if (!$value$plusargs("mem_coupling_aggressor=%d", aggressor_word)) begin
      aggressor_word = 126;
    end
    $sformat(own_name, "%m");
    if (!$value$plusargs("mem_fault=%s", fault_text)) begin
      fault_text = 0;
    end
    if (!$value$plusargs("mem_coupling=%s", coupling_text)) begin
      coupling_text = 0;
    end
    if (!$value$plusargs("mem_stuck0=%s", stuck0_text)) begin
      stuck0_text = 0;
    end
    if (!$value$plusargs("mem_stuck0_bit=%d", stuck0_bit)) begin
      stuck0_bit = 2;
    end

    if (ends_with(fault_text) || ends_with(coupling_text) || ends_with(stuck0_text)) begin
      if (fault_bit < 0 || fault_bit > 63 || fault_word < 0 || fault_word > 127 || stuck0_bit < 0 || stuck0_bit > 63) begin
        $fatal(1, "%m: mem_fault_bit %0d, mem_stuck0_bit %0d or mem_fault_word %0d out of range", fault_bit, stuck0_bit,
               fault_word);
      end
      fault_address = fault_word[6:0];
      if (ends_with(coupling_text)) begin
        if (coupling_word < 0 || coupling_word > 127 || aggressor_word < 0 || aggressor_word > 127
            || coupling_word == aggressor_word || coupling_bit < 0 || coupling_bit > 63) begin
          $fatal(1, "%m: mem_coupling_word %0d, mem_coupling_aggressor %0d or mem_coupling_bit %0d out of range, or the words equal",
                 coupling_word, aggressor_word, coupling_bit);
        end
        coupled = 1'b1;
        victim_address = coupling_word[6:0];
        aggressor_address = aggressor_word[6:0];
        $display("%m: bit %0d of word %0d rises as bit %0d of word %0d goes to %0d", coupling_bit, coupling_word,
                 coupling_bit, aggressor_word, !aggressor_was);
      end else if (ends_with(stuck0_text)) begin
        stuck0_mask[stuck0_bit] = 1'b1;
        $display("%m: bit %0d of word %0d reads stuck at 0", stuck0_bit, fault_word);
      end else begin
        fault_mask[fault_bit] = 1'b1;
        $display("%m: bit %0d of word %0d reads stuck at 1", fault_bit, fault_word);
      end
    end
  end

  // READ PORT
  // A read and a write of the same word on the same edge return the old
  // word, because the array is updated only after both ports have sampled.
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= raddr_in == fault_address ? (mem[raddr_in] | fault_mask) & ~stuck0_mask : mem[raddr_in];
    end
  end

  // WRITE PORT
  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      if (coupled && waddr_in == aggressor_address && wmask_in[coupling_bit] === 1'b1
          && mem[waddr_in][coupling_bit] === aggressor_was && wdata_in[coupling_bit] === !aggressor_was) begin
        mem[victim_address][coupling_bit] <= 1'b1;
      end
    end
  end

endmodule
