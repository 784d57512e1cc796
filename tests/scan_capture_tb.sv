// Scan capture reset test

`timescale 1ns/1ps

module scan_capture_tb;

  localparam real TRIG_PERIOD_NS = 8.70;
  localparam real RING_PERIOD_NS = 50.0;
  localparam int RESET_CYCLES = 30;
  localparam int ZERO_TRIG_CYCLES = 24;
  localparam int PULSE_TRIG_CYCLES = 3;
  localparam int RING_TIMEOUT_CYCLES = 200;
  localparam int PRINTED_FAILURES = 10;

  localparam logic [7:0] REG_SAG_WINDOW = 8'h05;
  localparam logic [31:0] WINDOW_WRITTEN = 32'h0000_1234;
  localparam logic [31:0] WINDOW_RESET = 32'h0000_0400;

  // design ports
  logic trig_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic trig_rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = 8'h00;
  wire ring_out_valid;
  wire [7:0] ring_out_data;
  wire [2:0] hit_ready;
  wire dec_valid;
  wire [39:0] dec_record;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  wire [8:0] scan_out;

  blackcap_rms dut (
    .trig_clk(trig_clk),
    .trig_rst_n(trig_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .hit_inner_valid(1'b0),
    .hit_inner_data(24'h0),
    .hit_inner_ready(hit_ready[0]),
    .hit_middle_valid(1'b0),
    .hit_middle_data(24'h0),
    .hit_middle_ready(hit_ready[1]),
    .hit_outer_valid(1'b0),
    .hit_outer_data(24'h0),
    .hit_outer_ready(hit_ready[2]),
    .dec_valid(dec_valid),
    .dec_record(dec_record),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(9'h000),
    .scan_out(scan_out)
  );

  // clocks with a fractional phase between them
  always #(TRIG_PERIOD_NS / 2.0) trig_clk = ~trig_clk;

  initial begin
    #3.217;
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  int failures = 0;
  int trig_cycle = 0;

  // count trig_clk cycles
  always @(posedge trig_clk) begin
    trig_cycle <= trig_cycle + 1;
  end

  // record one failure, print the first few
  task automatic fail(input string reason);
    failures++;
    if (failures <= PRINTED_FAILURES) begin
      $display("scan_capture: FAIL at trig cycle %0d: %s", trig_cycle, reason);
    end
  endtask

  // watch both domains while zeros sit in the synchronizers
  // The domain reset is the output of each bc_reset_sync, as the logic sees it.
  bit watching = 1'b0;
  bit expect_pulse = 1'b0;
  int trig_zero_cycles = 0;
  int ring_zero_cycles = 0;
  logic [31:0] window_held;

  always @(posedge trig_clk) begin
    if (watching) begin
      if ((!dut.u_trig_reset_sync.stage1 || !dut.u_trig_reset_sync.stage2) && trig_rst_n) begin
        trig_zero_cycles++;
        if (dut.u_trig_reset_sync.rst_out_n !== 1'b1) begin
          fail($sformatf("trig domain reset is %b while its synchronizer holds %b%b (scan_en %b)",
                         dut.u_trig_reset_sync.rst_out_n, dut.u_trig_reset_sync.stage1,
                         dut.u_trig_reset_sync.stage2, scan_en));
        end
      end
      if (!expect_pulse && 32'(dut.u_cfg_regs.cfg_sag_window) !== window_held) begin
        fail($sformatf("SAG_WINDOW changed to %0h from %0h (scan_en %b)",
                       dut.u_cfg_regs.cfg_sag_window, window_held, scan_en));
      end
    end
  end

  always @(posedge ring_clk) begin
    if (watching) begin
      if ((!dut.u_ring_reset_sync.stage1 || !dut.u_ring_reset_sync.stage2) && ring_rst_n) begin
        ring_zero_cycles++;
        if (dut.u_ring_reset_sync.rst_out_n !== 1'b1) begin
          fail($sformatf("ring domain reset is %b while its synchronizer holds %b%b (scan_en %b)",
                         dut.u_ring_reset_sync.rst_out_n, dut.u_ring_reset_sync.stage1,
                         dut.u_ring_reset_sync.stage2, scan_en));
        end
      end
      if (!expect_pulse && dut.u_handshake.acknowledge_low_cycles !== 2'd2) begin
        fail($sformatf("ring handshake count changed to %0d (scan_en %b)",
                       dut.u_handshake.acknowledge_low_cycles, scan_en));
      end
    end
  end

  // send one ring frame and collect the frame that comes back
  task automatic ring_frame(input logic [55:0] frame, output logic [55:0] returned);
    int count;
    int waited;
    returned = '0;
    for (int index = 0; index < 7; index++) begin
      @(posedge ring_clk);
      #1;
      ring_in_valid = 1'b1;
      ring_in_data = frame[55 - 8 * index -: 8];
    end
    @(posedge ring_clk);
    #1;
    ring_in_valid = 1'b0;
    count = 0;
    waited = 0;
    while (count < 7 && waited < RING_TIMEOUT_CYCLES) begin
      @(posedge ring_clk);
      if (ring_out_valid === 1'b1) begin
        returned = {returned[47:0], ring_out_data};
        count++;
      end
      waited++;
    end
    if (count < 7) begin
      fail($sformatf("ring frame %014h did not come back", frame));
    end
  endtask

  // write a register through the ring
  task automatic write_register(input logic [7:0] address, input logic [31:0] value);
    logic [55:0] returned;
    ring_frame({8'h40, 8'h00, address, value}, returned);
    if (returned !== {8'hC0, 8'h00, address, value}) begin
      fail($sformatf("write of register %02h came back as %014h", address, returned));
    end
  endtask

  // read a register through the ring and compare it
  task automatic check_register(input logic [7:0] address, input logic [31:0] expected, input string when);
    logic [55:0] returned;
    ring_frame({8'h00, 8'h00, address, 32'h0}, returned);
    if (returned !== {8'h80, 8'h00, address, expected}) begin
      fail($sformatf("%s: register %02h reads %014h, expected data %08h", when, address, returned, expected));
    end else begin
      $display("scan_capture: %s: register %02h reads %08h", when, address, returned[31:0]);
    end
  endtask

  // hold zeros in both synchronizers for a while
  // A forced value stands for what the scan chains load into the flops.
  task automatic hold_zeros(input logic shift);
    scan_en = shift;
    @(negedge trig_clk);
    trig_zero_cycles = 0;
    ring_zero_cycles = 0;
    watching = 1'b1;
    force dut.u_trig_reset_sync.stage1 = 1'b0;
    force dut.u_trig_reset_sync.stage2 = 1'b0;
    force dut.u_ring_reset_sync.stage1 = 1'b0;
    force dut.u_ring_reset_sync.stage2 = 1'b0;
    repeat (ZERO_TRIG_CYCLES) @(negedge trig_clk);
    release dut.u_trig_reset_sync.stage1;
    release dut.u_trig_reset_sync.stage2;
    release dut.u_ring_reset_sync.stage1;
    release dut.u_ring_reset_sync.stage2;

    // let the synchronizers fill with ones again
    repeat (3) @(posedge ring_clk);
    @(negedge trig_clk);
    watching = 1'b0;
    scan_en = 1'b0;
    $display("scan_capture: zeros held with scan_en %b for %0d trig_clk and %0d ring_clk cycles", shift,
             trig_zero_cycles, ring_zero_cycles);
    if (trig_zero_cycles < ZERO_TRIG_CYCLES || ring_zero_cycles < 3) begin
      fail("the synchronizers did not hold zeros for the whole window");
    end
  endtask

  // pulse both reset ports while scan_mode is high
  task automatic pulse_resets();
    bit trig_followed;
    bit ring_followed;
    @(negedge trig_clk);
    trig_zero_cycles = 0;
    ring_zero_cycles = 0;
    expect_pulse = 1'b1;
    watching = 1'b1;
    trig_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #1;
    trig_followed = dut.u_trig_reset_sync.rst_out_n === 1'b0;
    ring_followed = dut.u_ring_reset_sync.rst_out_n === 1'b0;
    if (!trig_followed || !ring_followed) begin
      fail($sformatf("a reset port pulse does not reach the domains in scan mode (trig %b, ring %b)",
                     dut.u_trig_reset_sync.rst_out_n, dut.u_ring_reset_sync.rst_out_n));
    end
    repeat (PULSE_TRIG_CYCLES) @(negedge trig_clk);
    @(posedge ring_clk);
    #1;
    trig_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #1;
    if (dut.u_trig_reset_sync.rst_out_n !== 1'b1 || dut.u_ring_reset_sync.rst_out_n !== 1'b1) begin
      fail("a domain reset stays asserted after the port is released in scan mode");
    end
    repeat (4) @(posedge ring_clk);
    @(negedge trig_clk);
    watching = 1'b0;
    expect_pulse = 1'b0;
    $display("scan_capture: reset pulse released, zeros held for %0d trig_clk and %0d ring_clk cycles after it",
             trig_zero_cycles, ring_zero_cycles);
    if (trig_zero_cycles < 1 || ring_zero_cycles < 1) begin
      fail("the synchronizers did not hold zeros after the pulse");
    end
  endtask

  // request every macro access while scan_mode is high
  // The wrappers must hold every macro enable low, whatever the logic asks for.
  task automatic request_macros(input logic shift);
    int active;
    scan_en = shift;
    force dut.u_inner_buffer.wr_en = 1'b1;
    force dut.u_inner_buffer.rd_en = 1'b1;
    force dut.u_middle_buffer.wr_en = 1'b1;
    force dut.u_middle_buffer.rd_en = 1'b1;
    force dut.u_outer_bank.u_macro_0.wr_en = 1'b1;
    force dut.u_outer_bank.u_macro_0.rd_en = 1'b1;
    force dut.u_outer_bank.u_macro_1.wr_en = 1'b1;
    force dut.u_outer_bank.u_macro_1.rd_en = 1'b1;
    force dut.u_outer_bank.u_macro_2.wr_en = 1'b1;
    force dut.u_outer_bank.u_macro_2.rd_en = 1'b1;
    force dut.u_outer_bank.u_macro_3.wr_en = 1'b1;
    force dut.u_outer_bank.u_macro_3.rd_en = 1'b1;
    force dut.u_cfg_regs.u_table.en = 1'b1;
    repeat (4) @(negedge trig_clk);

    // count the enable pins that are high
    active = 0;
    active += dut.u_inner_buffer.u_macro.A_MEN + dut.u_inner_buffer.u_macro.B_MEN;
    active += dut.u_middle_buffer.u_macro.A_MEN + dut.u_middle_buffer.u_macro.B_MEN;
    active += dut.u_outer_bank.u_macro_0.u_macro.A_MEN + dut.u_outer_bank.u_macro_0.u_macro.B_MEN;
    active += dut.u_outer_bank.u_macro_1.u_macro.A_MEN + dut.u_outer_bank.u_macro_1.u_macro.B_MEN;
    active += dut.u_outer_bank.u_macro_2.u_macro.A_MEN + dut.u_outer_bank.u_macro_2.u_macro.B_MEN;
    active += dut.u_outer_bank.u_macro_3.u_macro.A_MEN + dut.u_outer_bank.u_macro_3.u_macro.B_MEN;
    active += dut.u_cfg_regs.u_table.u_macro.A_MEN;
    if (scan_mode && active != 0) begin
      fail($sformatf("%0d macro enables are high with scan_mode high (scan_en %b)", active, shift));
    end else if (!scan_mode && active != 13) begin
      fail($sformatf("%0d of 13 macro enables follow the requests with scan_mode low", active));
    end else begin
      $display("scan_capture: %0d of 13 macro enables high with scan_mode %b and scan_en %b", active, scan_mode,
               shift);
    end
    release dut.u_inner_buffer.wr_en;
    release dut.u_inner_buffer.rd_en;
    release dut.u_middle_buffer.wr_en;
    release dut.u_middle_buffer.rd_en;
    release dut.u_outer_bank.u_macro_0.wr_en;
    release dut.u_outer_bank.u_macro_0.rd_en;
    release dut.u_outer_bank.u_macro_1.wr_en;
    release dut.u_outer_bank.u_macro_1.rd_en;
    release dut.u_outer_bank.u_macro_2.wr_en;
    release dut.u_outer_bank.u_macro_2.rd_en;
    release dut.u_outer_bank.u_macro_3.wr_en;
    release dut.u_outer_bank.u_macro_3.rd_en;
    release dut.u_cfg_regs.u_table.en;
    @(negedge trig_clk);
    scan_en = 1'b0;
  endtask

  // run the test
  initial begin
    $display("scan_capture: functional reset of both domains");
    trig_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge trig_clk);
    #1;
    trig_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (10) @(posedge ring_clk);

    // write a configuration register
    write_register(REG_SAG_WINDOW, WINDOW_WRITTEN);
    check_register(REG_SAG_WINDOW, WINDOW_WRITTEN, "before scan");
    window_held = WINDOW_WRITTEN;

    // check that forced requests reach the macros in functional mode
    request_macros(1'b0);

    // hold zeros in shift, then in capture
    $display("scan_capture: scan_mode high, both reset ports high");
    @(negedge trig_clk);
    scan_mode = 1'b1;
    repeat (4) @(negedge trig_clk);
    hold_zeros(1'b1);
    hold_zeros(1'b0);

    // ask for every macro access in shift and in capture
    $display("scan_capture: every macro request forced high");
    request_macros(1'b1);
    request_macros(1'b0);
    @(negedge trig_clk);
    scan_mode = 1'b0;
    repeat (4) @(posedge ring_clk);
    check_register(REG_SAG_WINDOW, WINDOW_WRITTEN, "after the zeros");

    // pulse the reset ports in scan mode
    $display("scan_capture: reset ports pulsed while scan_mode is high");
    @(negedge trig_clk);
    scan_mode = 1'b1;
    repeat (4) @(negedge trig_clk);
    pulse_resets();
    @(negedge trig_clk);
    scan_mode = 1'b0;
    repeat (10) @(posedge ring_clk);
    check_register(REG_SAG_WINDOW, WINDOW_RESET, "after the pulse");

    // report
    if (failures == 0) begin
      $display("scan_capture: PASS");
    end else begin
      $display("scan_capture: FAIL, %0d failures", failures);
    end
    $finish;
  end

  // stop a hung run
  initial begin
    #2ms;
    $display("scan_capture: FAIL, watchdog");
    $finish;
  end

endmodule
