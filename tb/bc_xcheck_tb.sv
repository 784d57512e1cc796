// Blackcap-RMS four-state reset check

`timescale 1ns/1ps

module bc_xcheck_tb;

  localparam real TRIG_PERIOD_NS = 8.70;
  localparam real RING_PERIOD_NS = 50.0;
  localparam int RESET_CYCLES = 30;
  localparam int RUN_CYCLES = 600;

  // design ports
  reg trig_clk = 1'b0;
  reg ring_clk = 1'b0;
  reg trig_rst_n = 1'b1;
  reg ring_rst_n = 1'b1;
  reg [2:0] hit_valid = 3'b000;
  reg [23:0] hit_inner_data = 24'h0;
  reg [23:0] hit_middle_data = 24'h0;
  reg [23:0] hit_outer_data = 24'h0;
  wire [2:0] hit_ready;
  wire dec_valid;
  wire [39:0] dec_record;
  reg ring_in_valid = 1'b0;
  reg [7:0] ring_in_data = 8'h00;
  wire ring_out_valid;
  wire [7:0] ring_out_data;
  wire [8:0] scan_out;

  blackcap_rms dut (
    .trig_clk(trig_clk),
    .trig_rst_n(trig_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .hit_inner_valid(hit_valid[0]),
    .hit_inner_data(hit_inner_data),
    .hit_inner_ready(hit_ready[0]),
    .hit_middle_valid(hit_valid[1]),
    .hit_middle_data(hit_middle_data),
    .hit_middle_ready(hit_ready[1]),
    .hit_outer_valid(hit_valid[2]),
    .hit_outer_data(hit_outer_data),
    .hit_outer_ready(hit_ready[2]),
    .dec_valid(dec_valid),
    .dec_record(dec_record),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(9'h000),
    .scan_out(scan_out)
  );

  // clocks with a fractional phase between them
  always #(TRIG_PERIOD_NS / 2.0) trig_clk = ~trig_clk;

  initial begin
    #3.217;
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  integer checked = 0;
  integer unknown = 0;
  integer records = 0;
  integer ring_bytes = 0;
  reg reset_seen = 1'b0;

  // check the control outputs at every edge after reset asserts
  always @(posedge trig_clk) begin
    if (reset_seen) begin
      checked = checked + 1;
      if ((^hit_ready) === 1'bx || (^dec_valid) === 1'bx) begin
        unknown = unknown + 1;
        if (unknown <= 5) begin
          $display("xcheck: unknown at %0t: hit ready %b, dec_valid %b", $realtime, hit_ready, dec_valid);
        end
      end
      if (dec_valid === 1'b1) begin
        records = records + 1;
      end
    end
  end

  always @(posedge ring_clk) begin
    if (reset_seen) begin
      if ((^ring_out_valid) === 1'bx) begin
        unknown = unknown + 1;
        if (unknown <= 5) begin
          $display("xcheck: unknown at %0t: ring_out_valid %b", $realtime, ring_out_valid);
        end
      end
      if (ring_out_valid === 1'b1) begin
        ring_bytes = ring_bytes + 1;
      end
    end
  end

  // offer one word on every layer and hold it until ready
  task offer(input [23:0] inner, input [23:0] middle, input [23:0] outer);
    integer layer;
    reg [2:0] left;
    begin
      @(posedge trig_clk);
      hit_inner_data <= inner;
      hit_middle_data <= middle;
      hit_outer_data <= outer;
      hit_valid <= 3'b111;
      left = 3'b111;
      while (left != 3'b000) begin
        @(posedge trig_clk);
        for (layer = 0; layer < 3; layer = layer + 1) begin
          if (left[layer] && hit_ready[layer] === 1'b1) begin
            left[layer] = 1'b0;
          end
        end
        hit_valid <= left;
      end
    end
  endtask

  // send one ring frame, a read of the identity register, once the node is idle
  task send_frame;
    integer index;
    begin
      repeat (10) @(posedge ring_clk);
      for (index = 0; index < 7; index = index + 1) begin
        @(posedge ring_clk);
        ring_in_valid <= 1'b1;
        ring_in_data <= 8'h00;
      end
      @(posedge ring_clk);
      ring_in_valid <= 1'b0;
    end
  endtask

  initial begin
    $display("xcheck: reset both domains");
    #1.0;
    trig_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    reset_seen = 1'b1;
    repeat (RESET_CYCLES) @(posedge trig_clk);
    #2.6;
    trig_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    $display("xcheck: reset released at %0t", $realtime);

    // send a closing word that the ingest discards, then one empty event
    fork
      begin
        offer(24'h800000 | (24'd63 << 16), 24'h800000 | (24'd63 << 16), 24'h800000 | (24'd63 << 16));
        offer(24'h800000 | (24'd0 << 16), 24'h800000 | (24'd0 << 16), 24'h800000 | (24'd0 << 16));
      end
      send_frame;
    join
    repeat (RUN_CYCLES) @(posedge trig_clk);

    $display("xcheck: %0d edges checked, %0d records, %0d ring bytes returned", checked, records, ring_bytes);
    if (unknown != 0) begin
      $display("xcheck: FAIL, %0d edges with an unknown control output", unknown);
    end else begin
      $display("xcheck: PASS");
    end
    $finish;
  end

  // stop a run that hangs
  initial begin
    #(TRIG_PERIOD_NS * (RESET_CYCLES + RUN_CYCLES + 5000));
    $display("xcheck: FAIL, the run did not finish");
    $finish;
  end

endmodule
