// Memory BIST of the whole engine's final netlists, run through the test access port.
`timescale 1ns/1ps

module bist_final_tb;

  localparam bit [3:0] IR_IDCODE = 4'b0001;
  localparam bit [3:0] IR_MBIST_CTRL = 4'b0100;
  localparam bit [3:0] IR_MBIST_STAT = 4'b0101;
  localparam bit [31:0] JTAG_IDCODE = 32'h15C6_E0B5;
  localparam int MACROS = 35;
  localparam int MARCH_CYCLES = 2562;
  localparam int LIMIT_CYCLES = 4 * MARCH_CYCLES;

  // PORTS
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic tck = 1'b0;
  logic trst_n = 1'b1;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  wire tdo;
  wire [7:0] scan_out;

  sge_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .cmd_valid      (1'b0),
    .cmd_ready      (),
    .cmd_data       (256'd0),
    .sts_valid      (),
    .sts_ready      (1'b1),
    .sts_data       (),
    .lnk_req_valid  (),
    .lnk_req_hdr    (),
    .lnk_req_data   (),
    .lnk_req_credit (1'b0),
    .lnk_flush_req  (),
    .lnk_flush_done (1'b0),
    .lnk_cpl_valid  (1'b0),
    .lnk_cpl_tag    (8'd0),
    .lnk_cpl_data   (512'd0),
    .smem_valid     (),
    .smem_ready     (1'b1),
    .smem_addr      (),
    .smem_data      (),
    .pt_in          (512'd0),
    .pt_out         (),
    .tck            (tck),
    .trst_n         (trst_n),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  // CLOCKS
  // clk at 1.0 GHz and tck at 50 MHz
  always #0.5 clk = ~clk;

  longint cycle = 0;
  longint tck_cycle = 0;    // clk count at the last rising edge of tck
  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge tck) tck_cycle = cycle;

  // MACRO NAMES
  // In status bit order, bit 0 being done. The paths are those that the
  // macro models print for %m in the final netlists, where the hierarchy
  // inside each level is flattened with slashes.
  function automatic string macro_name(int index);
    if (index < 32)
      return $sformatf("slice%0d.bank%0d", index / 8, index % 8);
    case (index)
      32: return "tag.table0";
      33: return "tag.table1";
      default: return "dq.ram";
    endcase
  endfunction

  function automatic string macro_path(int index);
    if (index < 32)
      return $sformatf("bist_final_tb.dut.u_slice%0d.g_bank[%0d].u_bank/u_mem", index / 8, index % 8);
    case (index)
      32: return "bist_final_tb.dut.u_tag/u_table0/u_mem";
      33: return "bist_final_tb.dut.u_tag/u_table1/u_mem";
      default: return "bist_final_tb.dut.u_dq/u_ram/u_mem";
    endcase
  endfunction

  // The models select every instance whose path ends with +mem_fault.
  function automatic bit ends_with(string name, string suffix);
    if (suffix.len() == 0 || suffix.len() > name.len())
      return 0;
    return name.substr(name.len() - suffix.len(), name.len() - 1) == suffix;
  endfunction

  // TEST ACCESS PORT
  int errors = 0;

  task automatic fail(string text);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, text);
  endtask

  task automatic tap_clock(bit tms_value, bit tdi_value, output bit tdo_value);
    tms = tms_value;
    tdi = tdi_value;
    #10;
    tdo_value = tdo;
    tck = 1'b1;
    #10;
    tck = 1'b0;
  endtask

  // From and back to Run-Test/Idle
  task automatic shift_ir(bit [3:0] code);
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
      fail($sformatf("instruction register captured %b", captured));
  endtask

  // Shifts n bits, bit 0 first, and gives the clk count at the edges that
  // capture and update the register.
  task automatic shift_dr(int n, bit [63:0] din, output bit [63:0] dout, output longint capture_cycle,
                          output longint update_cycle);
    bit out;
    dout = '0;
    tap_clock(1, 0, out);
    tap_clock(0, 0, out);
    tap_clock(0, 0, out);
    capture_cycle = tck_cycle;
    for (int i = 0; i < n; i++) begin
      tap_clock(i == n - 1, din[i], out);
      dout[i] = out;
    end
    tap_clock(1, 0, out);
    tap_clock(0, 0, out);
    update_cycle = tck_cycle;
  endtask

  // RUN
  initial begin
    bit unused;
    bit [63:0] out;
    bit [35:0] status;
    longint capture;
    longint update;
    longint start;
    longint last_not_done;
    longint first_done;
    string fault;
    bit [34:0] expect_fail;
    int failing;

    // EXPECTED FAIL BITS
    expect_fail = '0;
    if ($value$plusargs("mem_fault=%s", fault)) begin
      for (int i = 0; i < MACROS; i++)
        expect_fail[i] = ends_with(macro_path(i), fault);
      if ($countones(expect_fail) != 1)
        fail($sformatf("+mem_fault=%s names %0d macros, not one", fault, $countones(expect_fail)));
    end

    // Reset both ports. trst_n falls after time 0 so that its asynchronous
    // clear is an edge in simulation.
    #1;
    trst_n = 1'b0;
    repeat (20) @(posedge clk);
    trst_n = 1'b1;
    repeat (20) @(posedge clk);
    rst_n = 1'b1;
    repeat (5) tap_clock(1, 0, unused);
    tap_clock(0, 0, unused);

    // IDCODE after reset
    shift_dr(32, '0, out, capture, update);
    if (out[31:0] != JTAG_IDCODE)
      fail($sformatf("IDCODE reads %h", out[31:0]));
    else
      $display("IDCODE %h", out[31:0]);

    // SELECT AND START
    shift_ir(IR_MBIST_CTRL);
    shift_dr(2, 64'b01, out, capture, update);
    if (out[1:0] != 2'b00)
      fail($sformatf("MBIST_CTRL captured %b before the first write", out[1:0]));
    shift_dr(2, 64'b11, out, capture, update);
    if (out[1:0] != 2'b01)
      fail($sformatf("MBIST_CTRL captured %b, its own value is 01", out[1:0]));
    start = update;

    // WAIT FOR DONE
    // Only the done bit is shifted while polling, so done is located within
    // about six tck periods.
    shift_ir(IR_MBIST_STAT);
    last_not_done = start;
    first_done = -1;
    while (first_done < 0 && cycle - start < LIMIT_CYCLES) begin
      shift_dr(1, '0, out, capture, update);
      if (out[0])
        first_done = capture;
      else
        last_not_done = capture;
    end
    if (first_done < 0)
      fail($sformatf("BIST not done %0d cycles after its start", cycle - start));
    else begin
      $display("CYCLES done read %0d cycles after the start, not yet read %0d cycles after it",
               first_done - start, last_not_done - start);
      if (first_done - start < MARCH_CYCLES)
        fail($sformatf("done rose before the %0d cycles of the march", MARCH_CYCLES));
    end

    // RESULTS
    shift_dr(36, '0, out, capture, update);
    status = out[35:0];
    $display("STATUS %h", status);
    if (!status[0])
      fail("done reads 0 in the full status read");
    failing = 0;
    for (int i = 0; i < MACROS; i++) begin
      bit fail_bit;
      fail_bit = status[1 + i];
      failing += fail_bit;
      $display("MACRO %2d %-12s %-4s expected %-4s %s", 1 + i, macro_name(i), fail_bit ? "fail" : "pass",
               expect_fail[i] ? "fail" : "pass", fail_bit == expect_fail[i] ? "ok" : "WRONG");
      if (fail_bit != expect_fail[i])
        fail($sformatf("%s reads %s", macro_name(i), fail_bit ? "fail" : "pass"));
    end
    $display("MACROS %0d failing of %0d", failing, MACROS);

    // DESELECT
    // Select 0 clears done and the fail bits.
    shift_ir(IR_MBIST_CTRL);
    shift_dr(2, 64'b00, out, capture, update);
    if (out[1:0] != 2'b11)
      fail($sformatf("MBIST_CTRL captured %b, its own value is 11", out[1:0]));
    repeat (40) @(posedge clk);
    shift_ir(IR_MBIST_STAT);
    repeat (4) tap_clock(0, 0, unused);
    shift_dr(36, '0, out, capture, update);
    if (out[35:0] != 0)
      fail($sformatf("status %h after the deselect", out[35:0]));

    $display("SIMULATED %0d cycles of clk", cycle);
    if (errors == 0)
      $display("BIST PASS");
    else
      $display("BIST FAIL, %0d errors", errors);
    $finish;
  end

  // WATCHDOG
  initial begin
    #100_000;
    $display("ERROR: watchdog at %0t", $time);
    $display("BIST FAIL, watchdog");
    $finish;
  end

endmodule

// CLOCK GATE
// Read_liberty leaves the integrated clock gate out, so its model is here:
// the enable is latched while the clock is low.
module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  logic enable;
  always_latch
    if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
