// Ring to trigger clock handshake

module bc_cdc_handshake (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_start,
  input  logic        ring_write,
  input  logic        ring_table,
  input  logic [15:0] ring_addr,
  input  logic [31:0] ring_wdata,
  output logic        ring_busy,
  output logic        ring_done,
  output logic [31:0] ring_rdata,
  input  logic        trig_clk,
  // verilator lint_off SYNCASYNCNET
  input  logic        trig_rst_n,
  // verilator lint_on SYNCASYNCNET
  input  logic        scan_en,
  output logic        trig_op_valid,
  output logic        trig_write,
  output logic        trig_table,
  output logic [15:0] trig_addr,
  output logic [31:0] trig_wdata,
  output logic        trig_op_live,
  input  logic        trig_op_done,
  input  logic [31:0] trig_rdata
);

  // ring side
  logic        ring_request;
  logic        held_write;
  logic        held_table;
  logic [15:0] held_addr;
  logic [31:0] held_wdata;
  logic        ring_acknowledge;
  logic        ring_acknowledged;
  logic [1:0]  acknowledge_low_cycles;

  // trigger side
  logic        trig_request;
  logic        trig_acknowledge;
  logic        trig_start;

  // hold the request fields
  // They have no reset, so a ring reset cannot change them under a live request.
  always_ff @(posedge ring_clk) begin
    if (ring_start) begin
      held_write <= ring_write;
      held_table <= ring_table;
      held_addr <= ring_addr;
      held_wdata <= ring_wdata;
    end
  end

  // raise the request, drop it at the acknowledge
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_request <= 1'b0;
    end else if (ring_start) begin
      ring_request <= 1'b1;
    end else if (ring_acknowledged) begin
      ring_request <= 1'b0;
    end
  end

  // synchronize the acknowledge
  // It resets high, so the low count after a ring reset starts only on real samples.
  bc_sync #(
    .RESET_VALUE(1'b1)
  ) u_acknowledge_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .d(trig_acknowledge),
    .q(ring_acknowledge)
  );

  assign ring_acknowledged = ring_request && ring_acknowledge;

  // take the read data with the acknowledge
  always_ff @(posedge ring_clk) begin
    if (ring_acknowledged) begin
      ring_rdata <= trig_rdata;
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_done <= 1'b0;
    end else begin
      ring_done <= ring_acknowledged;
    end
  end

  // count ring cycles with the acknowledge low
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      acknowledge_low_cycles <= 2'd0;
    end else if (ring_acknowledge) begin
      acknowledge_low_cycles <= 2'd0;
    end else if (acknowledge_low_cycles != 2'd2) begin
      acknowledge_low_cycles <= acknowledge_low_cycles + 2'd1;
    end
  end

  // stay busy until the acknowledge has been low two cycles
  assign ring_busy = ring_request || (acknowledge_low_cycles != 2'd2);

  // synchronize the request
  bc_sync #(
    .RESET_VALUE(1'b0)
  ) u_request_sync (
    .clk(trig_clk),
    .rst_n(trig_rst_n),
    .d(ring_request),
    .q(trig_request)
  );

  // start on a request while idle
  assign trig_start = trig_request && !trig_op_live && !trig_acknowledge;

  // copy the held fields on gated clocks, at most six flip-flops a gate
  logic [2:0] command_clk;

  for (genvar group = 0; group < 3; group++) begin : g_command
    bc_clock_gate u_clock_gate (
      .clk(trig_clk),
      .enable(trig_start),
      .scan_en(scan_en),
      .gated_clk(command_clk[group])
    );
  end

  always_ff @(posedge command_clk[0]) begin
    trig_write <= held_write;
    trig_table <= held_table;
    trig_addr[3:0] <= held_addr[3:0];
  end

  always_ff @(posedge command_clk[1]) begin
    trig_addr[9:4] <= held_addr[9:4];
  end

  always_ff @(posedge command_clk[2]) begin
    trig_addr[15:10] <= held_addr[15:10];
  end

  for (genvar group = 0; group < 6; group++) begin : g_wdata
    localparam int LOW = group * 32 / 6;
    localparam int HIGH = (group + 1) * 32 / 6 - 1;

    logic gated_clk;

    bc_clock_gate u_clock_gate (
      .clk(trig_clk),
      .enable(trig_start),
      .scan_en(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      trig_wdata[HIGH:LOW] <= held_wdata[HIGH:LOW];
    end
  end

  always_ff @(posedge trig_clk or negedge trig_rst_n) begin
    if (!trig_rst_n) begin
      trig_op_valid <= 1'b0;
    end else begin
      trig_op_valid <= trig_start;
    end
  end

  // keep the operation live while the request stays high
  // The clear is synchronous because this bit gates the table write enable (DR-12).
  always_ff @(posedge trig_clk) begin
    if (!trig_rst_n) begin
      trig_op_live <= 1'b0;
    end else if (trig_start) begin
      trig_op_live <= 1'b1;
    end else if (trig_op_done || !trig_request) begin
      trig_op_live <= 1'b0;
    end
  end

  // acknowledge a finished operation until the request falls
  always_ff @(posedge trig_clk or negedge trig_rst_n) begin
    if (!trig_rst_n) begin
      trig_acknowledge <= 1'b0;
    end else if (trig_op_live && trig_op_done) begin
      trig_acknowledge <= 1'b1;
    end else if (!trig_request) begin
      trig_acknowledge <= 1'b0;
    end
  end

endmodule
