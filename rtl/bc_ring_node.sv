// Configuration ring node

module bc_ring_node (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        trig_rst_n,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_start,
  output logic        ring_write,
  output logic        ring_table,
  output logic [15:0] ring_addr,
  output logic [31:0] ring_wdata,
  input  logic        ring_busy,
  input  logic        ring_done,
  input  logic [31:0] ring_rdata
);

  import bc_pkg::*;

  localparam int LAST_BYTE = RING_FRAME_BYTES - 1;

  // frame buffer states
  typedef enum logic [2:0] {
    MAIN_FREE,
    MAIN_RECEIVE,
    MAIN_HOLD,
    MAIN_WAIT,
    MAIN_READY,
    MAIN_SEND
  } main_state_t;

  typedef enum logic [1:0] {
    PASS_FREE,
    PASS_RECEIVE,
    PASS_READY,
    PASS_SEND
  } pass_state_t;

  typedef enum logic [1:0] {
    TARGET_MAIN,
    TARGET_PASS,
    TARGET_DROP
  } target_t;

  // trigger domain state
  logic        trig_running;
  logic        trig_down;

  // input side
  logic [2:0]  in_index;
  target_t     in_target;
  target_t     first_target;
  target_t     byte_target;
  logic        first_byte;
  logic        last_byte;
  logic        main_take;
  logic        pass_take;

  // frame buffers
  main_state_t main_state;
  pass_state_t pass_state;
  logic [7:0]  main_bytes [RING_FRAME_BYTES];
  logic [7:0]  pass_bytes [RING_FRAME_BYTES];
  logic        main_reset_seen;
  logic        main_reset_now;
  logic        main_done_set;
  logic        main_did;

  // output side
  logic        send_main;
  logic        send_pass;
  logic        send_last;
  logic        out_sending;
  logic        out_from_pass;
  logic [2:0]  out_index;
  logic        out_fill;
  logic [7:0]  out_byte;
  logic [7:0]  read_byte;

  // synchronize the trigger domain reset
  // It resets to "running": a ring reset alone must not mark the next frame as not done.
  bc_sync #(
    .RESET_VALUE(1'b1)
  ) u_trig_state_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(trig_rst_n),
    .q(trig_running)
  );

  assign trig_down = !trig_running;

  // route each frame by its first byte
  assign first_byte = ring_in_valid && (in_index == 3'd0);
  assign last_byte = ring_in_valid && (in_index == 3'(LAST_BYTE));

  always_comb begin
    if (main_state == MAIN_FREE) begin
      first_target = TARGET_MAIN;
    end else if (pass_state == PASS_FREE) begin
      first_target = TARGET_PASS;
    end else begin
      first_target = TARGET_DROP;
    end
  end

  always_comb begin
    if (in_index == 3'd0) begin
      byte_target = first_target;
    end else begin
      byte_target = in_target;
    end
  end

  assign main_take = ring_in_valid && (byte_target == TARGET_MAIN);
  assign pass_take = ring_in_valid && (byte_target == TARGET_PASS);

  // count the bytes of each input frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_index <= 3'd0;
      in_target <= TARGET_DROP;
    end else if (ring_in_valid) begin
      if (last_byte) begin
        in_index <= 3'd0;
      end else begin
        in_index <= in_index + 3'd1;
      end
      if (first_byte) begin
        in_target <= first_target;
      end
    end
  end

  // store the bytes
  always_ff @(posedge clk) begin
    if (main_take) begin
      main_bytes[in_index] <= ring_in_data;
    end
    if (pass_take) begin
      pass_bytes[in_index] <= ring_in_data;
    end
  end

  // note a trigger reset seen while the frame is in the node
  assign main_reset_now = main_reset_seen || trig_down;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      main_reset_seen <= 1'b0;
    end else if (first_byte && (first_target == TARGET_MAIN)) begin
      main_reset_seen <= trig_down;
    end else begin
      main_reset_seen <= main_reset_now;
    end
  end

  // start the operation of a frame that is not done yet
  assign main_done_set = main_bytes[0][RING_DONE_BIT];
  assign ring_start = (main_state == MAIN_HOLD) && !main_done_set && !main_reset_now && !ring_busy;
  assign ring_write = main_bytes[0][RING_WRITE_BIT];
  assign ring_table = main_bytes[0][RING_TABLE_BIT];
  assign ring_addr = {main_bytes[1], main_bytes[2]};
  assign ring_wdata = {main_bytes[3], main_bytes[4], main_bytes[5], main_bytes[6]};

  // step the main buffer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      main_state <= MAIN_FREE;
    end else begin
      case (main_state)
        MAIN_FREE: begin
          if (main_take) begin
            main_state <= MAIN_RECEIVE;
          end
        end
        MAIN_RECEIVE: begin
          if (main_take && last_byte) begin
            main_state <= MAIN_HOLD;
          end
        end
        MAIN_HOLD: begin
          if (main_done_set || main_reset_now) begin
            main_state <= MAIN_READY;
          end else if (!ring_busy) begin
            main_state <= MAIN_WAIT;
          end
        end
        // leave at once on a trigger reset; the handshake finishes on its own
        MAIN_WAIT: begin
          if (ring_done || main_reset_now) begin
            main_state <= MAIN_READY;
          end
        end
        MAIN_READY: begin
          if (send_main) begin
            main_state <= MAIN_SEND;
          end
        end
        MAIN_SEND: begin
          if (send_last && !out_from_pass) begin
            main_state <= MAIN_FREE;
          end
        end
        default: begin
          main_state <= MAIN_FREE;
        end
      endcase
    end
  end

  // mark a frame whose operation finished before any trigger reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      main_did <= 1'b0;
    end else if (first_byte && (first_target == TARGET_MAIN)) begin
      main_did <= 1'b0;
    end else if ((main_state == MAIN_WAIT) && ring_done && !main_reset_now) begin
      main_did <= 1'b1;
    end
  end

  // step the pass buffer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_state <= PASS_FREE;
    end else begin
      case (pass_state)
        PASS_FREE: begin
          if (pass_take) begin
            pass_state <= PASS_RECEIVE;
          end
        end
        PASS_RECEIVE: begin
          if (pass_take && last_byte) begin
            pass_state <= PASS_READY;
          end
        end
        PASS_READY: begin
          if (send_pass) begin
            pass_state <= PASS_SEND;
          end
        end
        PASS_SEND: begin
          if (send_last && out_from_pass) begin
            pass_state <= PASS_FREE;
          end
        end
        default: begin
          pass_state <= PASS_FREE;
        end
      endcase
    end
  end

  // send the frames in arrival order
  // A passed frame always follows a frame in the main buffer, and it leaves as soon as that
  // frame has left, before the main buffer can hold a later frame.
  assign send_main = !out_sending && (main_state == MAIN_READY);
  assign send_pass = !out_sending && (pass_state == PASS_READY) && (main_state == MAIN_FREE);
  assign send_last = out_sending && (out_index == 3'(LAST_BYTE));

  // select the next output byte
  always_comb begin
    case (out_index)
      3'd3: read_byte = ring_rdata[31:24];
      3'd4: read_byte = ring_rdata[23:16];
      3'd5: read_byte = ring_rdata[15:8];
      default: read_byte = ring_rdata[7:0];
    endcase
  end

  always_comb begin
    if (send_main) begin
      out_byte = main_bytes[0];
      out_byte[RING_DONE_BIT] = main_done_set || (main_did && !main_reset_now);
    end else if (send_pass) begin
      out_byte = pass_bytes[0];
    end else if (out_from_pass) begin
      out_byte = pass_bytes[out_index];
    end else if (out_fill && (out_index >= 3'd3)) begin
      out_byte = read_byte;
    end else begin
      out_byte = main_bytes[out_index];
    end
  end

  // send seven bytes in consecutive cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_sending <= 1'b0;
      out_from_pass <= 1'b0;
      out_index <= 3'd0;
      out_fill <= 1'b0;
      ring_out_valid <= 1'b0;
      ring_out_data <= 8'd0;
    end else if (send_main || send_pass) begin
      out_sending <= 1'b1;
      out_from_pass <= send_pass;
      out_index <= 3'd1;
      out_fill <= send_main && main_did && !main_reset_now && !ring_write;
      ring_out_valid <= 1'b1;
      ring_out_data <= out_byte;
    end else if (out_sending) begin
      if (send_last) begin
        out_sending <= 1'b0;
        out_index <= 3'd0;
      end else begin
        out_index <= out_index + 3'd1;
      end
      ring_out_valid <= 1'b1;
      ring_out_data <= out_byte;
    end else begin
      ring_out_valid <= 1'b0;
    end
  end

endmodule
