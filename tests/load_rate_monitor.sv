// Register bank load rates in the bench

`define TB_SEED bc_tb.dut.u_seed_gen
`define TB_EVENT bc_tb.dut.u_event_ctrl
`define TB_OUTER bc_tb.dut.u_outer_bank
`define TB_REDUCE bc_tb.dut.u_reduce
`define TB_CFG bc_tb.dut.u_cfg_regs
`define TB_HANDSHAKE bc_tb.dut.u_handshake

module load_rate_monitor;

  import bc_pkg::*;

  logic trig_clk;
  logic trig_active;
  logic ring_clk;
  logic ring_active;

  // count the cycles out of reset of each clock
  assign trig_clk = bc_tb.dut.trig_clk;
  assign trig_active = bc_tb.dut.trig_reset_n;
  assign ring_clk = bc_tb.dut.ring_clk;
  assign ring_active = bc_tb.dut.ring_reset_n;

  // seed generator: held state
  load_rate_bank #(.UNIT("seed_gen"), .NAME("armed_tag"), .WIDTH(6)) u_seed_armed_tag (
    .clk(trig_clk),
    .active(trig_active),
    .value(`TB_SEED.armed_tag),
    .load(`TB_SEED.table_loaded)
  );

  load_rate_bank #(.UNIT("seed_gen"), .NAME("event_tag_status"), .WIDTH(10)) u_seed_event (
    .clk(trig_clk),
    .active(trig_active),
    .value({`TB_SEED.event_tag, `TB_SEED.event_status}),
    .load(`TB_SEED.start_valid)
  );

  load_rate_bank #(.UNIT("seed_gen"), .NAME("current_valid"), .WIDTH(1)) u_seed_current_valid (
    .clk(trig_clk),
    .active(trig_active),
    .value(`TB_SEED.current_valid),
    .load(`TB_SEED.load_range | (`TB_SEED.emit_pair & `TB_SEED.pair_last))
  );

  load_rate_bank #(.UNIT("seed_gen"), .NAME("pair_count"), .WIDTH(8)) u_seed_pair_count (
    .clk(trig_clk),
    .active(trig_active),
    .value(`TB_SEED.pair_count),
    .load(`TB_SEED.emit_pair)
  );

  load_rate_bank #(.UNIT("seed_gen"), .NAME("current_middle_end"), .WIDTH(13)) u_seed_current_range (
    .clk(trig_clk),
    .active(trig_active),
    .value({`TB_SEED.current_middle, `TB_SEED.current_end}),
    .load(`TB_SEED.load_range)
  );

  load_rate_bank #(.UNIT("seed_gen"), .NAME("current_inner"), .WIDTH(7)) u_seed_current_inner (
    .clk(trig_clk),
    .active(trig_active),
    .value(`TB_SEED.current_inner),
    .load(`TB_SEED.load_range | `TB_SEED.emit_pair)
  );

  load_rate_bank #(.UNIT("seed_gen"), .NAME("gen_table_addr"), .WIDTH(9)) u_seed_table_addr (
    .clk(trig_clk),
    .active(trig_active),
    .value(`TB_SEED.gen_table_addr),
    .load(`TB_SEED.valid_c & `TB_SEED.stage_c.pair)
  );

  load_rate_bank #(.UNIT("seed_gen"), .NAME("issue_fields"), .WIDTH(45)) u_seed_issue (
    .clk(trig_clk),
    .active(trig_active),
    .value({`TB_SEED.issue_pair, `TB_SEED.issue_tag, `TB_SEED.issue_status, `TB_SEED.issue_pos_inner,
            `TB_SEED.issue_pos_middle, `TB_SEED.issue_row_addr}),
    .load(`TB_SEED.valid_e)
  );

  // seed generator: registers loaded every cycle
  load_rate_bank #(.UNIT("seed_gen"), .NAME("control"), .WIDTH(9)) u_seed_control (
    .clk(trig_clk),
    .active(trig_active),
    .value({`TB_SEED.armed, `TB_SEED.running, `TB_SEED.table_release, `TB_SEED.valid_b, `TB_SEED.valid_c,
            `TB_SEED.valid_d, `TB_SEED.valid_e, `TB_SEED.gen_table_rd, `TB_SEED.issue_valid}),
    .load(1'b1)
  );

  load_rate_bank #(.UNIT("seed_gen"), .NAME("stage_tokens"), .WIDTH(15), .GROUPS(4)) u_seed_stage (
    .clk(trig_clk),
    .active(trig_active),
    .value({`TB_SEED.stage_b, `TB_SEED.stage_c, `TB_SEED.stage_d, `TB_SEED.stage_e}),
    .load(4'b1111)
  );

  load_rate_bank #(.UNIT("seed_gen"), .NAME("buffer_capture"), .WIDTH(28)) u_seed_capture (
    .clk(trig_clk),
    .active(trig_active),
    .value({`TB_SEED.inner_hit_c, `TB_SEED.middle_hit_c}),
    .load(1'b1)
  );

  load_rate_bank #(.UNIT("seed_gen"), .NAME("position_pipe"), .WIDTH(29), .GROUPS(2)) u_seed_positions (
    .clk(trig_clk),
    .active(trig_active),
    .value({`TB_SEED.pos_inner_d, `TB_SEED.pos_middle_d, `TB_SEED.bin_d,
            `TB_SEED.pos_inner_e, `TB_SEED.pos_middle_e, `TB_SEED.bin_e}),
    .load(2'b11)
  );

  load_rate_bank #(.UNIT("seed_gen"), .NAME("issue_correction"), .WIDTH(32)) u_seed_correction (
    .clk(trig_clk),
    .active(trig_active),
    .value({`TB_SEED.issue_factor, `TB_SEED.issue_offset}),
    .load(1'b1)
  );

  load_rate_bank #(.UNIT("seed_gen"), .NAME("issue_last"), .WIDTH(1)) u_seed_issue_last (
    .clk(trig_clk),
    .active(trig_active),
    .value(`TB_SEED.issue_last),
    .load(1'b1)
  );

  // event control: queues
  logic [2:0][3:0]   write_pointers;
  logic [2:0][3:0]   read_pointers;
  logic [23:0][5:0]  entry_tags;
  logic [23:0][2:0]  entry_flags;
  logic [23:0]       entry_opens;
  logic [23:0]       entry_flag_loads;

  for (genvar layer = 0; layer < 3; layer++) begin : g_queue
    logic [2:0] tail;
    assign write_pointers[layer] = `TB_EVENT.g_queue[layer].write_pointer;
    assign read_pointers[layer] = `TB_EVENT.g_queue[layer].read_pointer;
    assign tail = `TB_EVENT.g_queue[layer].write_pointer[2:0] - 3'd1;
    for (genvar entry = 0; entry < 8; entry++) begin : g_entry
      localparam int INDEX = layer * 8 + entry;
      logic open_here;
      logic close_here;
      assign entry_tags[INDEX] = `TB_EVENT.g_queue[layer].entry_tag[entry];
      assign entry_flags[INDEX] = {`TB_EVENT.g_queue[layer].entry_closed[entry],
                                   `TB_EVENT.g_queue[layer].entry_hit_overflow[entry],
                                   `TB_EVENT.g_queue[layer].entry_row_overflow[entry]};
      assign open_here = `TB_EVENT.port_open[layer] & (`TB_EVENT.g_queue[layer].write_pointer[2:0] == 3'(entry));
      assign close_here = ~`TB_EVENT.port_open[layer] & `TB_EVENT.port_close[layer] & (tail == 3'(entry));
      assign entry_opens[INDEX] = open_here;
      assign entry_flag_loads[INDEX] = open_here | close_here;
    end
  end

  load_rate_bank #(.UNIT("event_ctrl"), .NAME("write_pointer"), .WIDTH(4), .GROUPS(3)) u_event_write_pointer (
    .clk(trig_clk),
    .active(trig_active),
    .value(write_pointers),
    .load(`TB_EVENT.port_open)
  );

  load_rate_bank #(.UNIT("event_ctrl"), .NAME("read_pointer"), .WIDTH(4), .GROUPS(3)) u_event_read_pointer (
    .clk(trig_clk),
    .active(trig_active),
    .value(read_pointers),
    .load(`TB_EVENT.remove)
  );

  load_rate_bank #(.UNIT("event_ctrl"), .NAME("entry_tag"), .WIDTH(6), .GROUPS(24)) u_event_entry_tag (
    .clk(trig_clk),
    .active(trig_active),
    .value(entry_tags),
    .load(entry_opens)
  );

  load_rate_bank #(.UNIT("event_ctrl"), .NAME("entry_flags"), .WIDTH(3), .GROUPS(24)) u_event_entry_flags (
    .clk(trig_clk),
    .active(trig_active),
    .value(entry_flags),
    .load(entry_flag_loads)
  );

  // event control: start and retirement
  load_rate_bank #(.UNIT("event_ctrl"), .NAME("start_tag_status"), .WIDTH(10)) u_event_start (
    .clk(trig_clk),
    .active(trig_active),
    .value({`TB_EVENT.start_tag, `TB_EVENT.start_status}),
    .load(`TB_EVENT.start_now)
  );

  load_rate_bank #(.UNIT("event_ctrl"), .NAME("retire_tag_status"), .WIDTH(12)) u_event_retire (
    .clk(trig_clk),
    .active(trig_active),
    .value({`TB_EVENT.retire_tag, `TB_EVENT.retire_status}),
    .load(`TB_EVENT.retire_now)
  );

  load_rate_bank #(.UNIT("event_ctrl"), .NAME("slot_busy"), .WIDTH(24)) u_event_slot_busy (
    .clk(trig_clk),
    .active(trig_active),
    .value(`TB_EVENT.slot_busy),
    .load(1'b1)
  );

  load_rate_bank #(.UNIT("event_ctrl"), .NAME("control"), .WIDTH(13)) u_event_control (
    .clk(trig_clk),
    .active(trig_active),
    .value({`TB_EVENT.clear_slots, `TB_EVENT.issuing, `TB_EVENT.decided_last, `TB_EVENT.start_waiting,
            `TB_EVENT.start_valid, `TB_EVENT.retire_valid}),
    .load(1'b1)
  );

  // outer bank: occupancy rows
  logic [255:0] occupancy_loads;

  for (genvar row = 0; row < 256; row++) begin : g_row
    assign occupancy_loads[row] = `TB_OUTER.clear_slots[row / 32]
                                | (`TB_OUTER.occupancy_write & (`TB_OUTER.occupancy_row == 8'(row)));
  end

  load_rate_bank #(.UNIT("outer_bank"), .NAME("occupancy_row"), .WIDTH(4), .GROUPS(256)) u_outer_occupancy (
    .clk(trig_clk),
    .active(trig_active),
    .value(`TB_OUTER.occupancy),
    .load(occupancy_loads)
  );

  load_rate_bank #(.UNIT("outer_bank"), .NAME("row_count"), .WIDTH(4)) u_outer_row_count (
    .clk(trig_clk),
    .active(trig_active),
    .value(`TB_OUTER.row_count),
    .load(1'b1)
  );

  // reduction
  load_rate_bank #(.UNIT("reduce"), .NAME("dec_record"), .WIDTH(40)) u_reduce_record (
    .clk(trig_clk),
    .active(trig_active),
    .value(`TB_REDUCE.dec_record),
    .load(`TB_REDUCE.end_pipe[10])
  );

  load_rate_bank #(.UNIT("reduce"), .NAME("seed_pipe"), .WIDTH(12), .GROUPS(8)) u_reduce_seed_pipe (
    .clk(trig_clk),
    .active(trig_active),
    .value({`TB_REDUCE.tag_pipe, `TB_REDUCE.status_pipe}),
    .load(8'hFF)
  );

  load_rate_bank #(.UNIT("reduce"), .NAME("group_best"), .WIDTH(34), .GROUPS(2)) u_reduce_group (
    .clk(trig_clk),
    .active(trig_active),
    .value({`TB_REDUCE.group_count, `TB_REDUCE.group_magnitude, `TB_REDUCE.group_curvature}),
    .load(2'b11)
  );

  load_rate_bank #(.UNIT("reduce"), .NAME("event_best"), .WIDTH(43)) u_reduce_event (
    .clk(trig_clk),
    .active(trig_active),
    .value({`TB_REDUCE.event_any, `TB_REDUCE.event_count, `TB_REDUCE.event_magnitude, `TB_REDUCE.event_curvature}),
    .load(1'b1)
  );

  load_rate_bank #(.UNIT("reduce"), .NAME("control"), .WIDTH(9)) u_reduce_control (
    .clk(trig_clk),
    .active(trig_active),
    .value({`TB_REDUCE.end_pipe, `TB_REDUCE.dec_valid}),
    .load(1'b1)
  );

  // configuration registers
  logic register_write;

  assign register_write = `TB_CFG.register_write & `TB_CFG.register_page;

  load_rate_bank #(.UNIT("cfg_regs"), .NAME("cfg_pair_lo"), .WIDTH(13)) u_cfg_pair_lo (
    .clk(trig_clk),
    .active(trig_active),
    .value(`TB_CFG.cfg_pair_lo),
    .load(register_write & (`TB_CFG.register_index == REG_PAIR_LO))
  );

  load_rate_bank #(.UNIT("cfg_regs"), .NAME("cfg_pair_hi"), .WIDTH(13)) u_cfg_pair_hi (
    .clk(trig_clk),
    .active(trig_active),
    .value(`TB_CFG.cfg_pair_hi),
    .load(register_write & (`TB_CFG.register_index == REG_PAIR_HI))
  );

  load_rate_bank #(.UNIT("cfg_regs"), .NAME("cfg_ext_offset"), .WIDTH(8)) u_cfg_ext_offset (
    .clk(trig_clk),
    .active(trig_active),
    .value(`TB_CFG.cfg_ext_offset),
    .load(register_write & (`TB_CFG.register_index == REG_EXT_OFFSET))
  );

  load_rate_bank #(.UNIT("cfg_regs"), .NAME("cfg_bend_shift"), .WIDTH(3)) u_cfg_bend_shift (
    .clk(trig_clk),
    .active(trig_active),
    .value(`TB_CFG.cfg_bend_shift),
    .load(register_write & (`TB_CFG.register_index == REG_BEND_SHIFT))
  );

  load_rate_bank #(.UNIT("cfg_regs"), .NAME("cfg_sag_window"), .WIDTH(15)) u_cfg_sag_window (
    .clk(trig_clk),
    .active(trig_active),
    .value(`TB_CFG.cfg_sag_window),
    .load(register_write & (`TB_CFG.register_index == REG_SAG_WINDOW))
  );

  load_rate_bank #(.UNIT("cfg_regs"), .NAME("cfg_curv_threshold"), .WIDTH(16)) u_cfg_curv_threshold (
    .clk(trig_clk),
    .active(trig_active),
    .value(`TB_CFG.cfg_curv_threshold),
    .load(register_write & (`TB_CFG.register_index == REG_CURV_THRESHOLD))
  );

  load_rate_bank #(.UNIT("cfg_regs"), .NAME("op_rdata"), .WIDTH(32)) u_cfg_rdata (
    .clk(trig_clk),
    .active(trig_active),
    .value(`TB_CFG.op_rdata),
    .load((`TB_CFG.register_op & ~`TB_CFG.op_write) | `TB_CFG.table_read_wait)
  );

  load_rate_bank #(.UNIT("cfg_regs"), .NAME("counters"), .WIDTH(104)) u_cfg_counters (
    .clk(trig_clk),
    .active(trig_active),
    .value({`TB_CFG.events, `TB_CFG.inner_overflows, `TB_CFG.middle_overflows, `TB_CFG.outer_overflows,
            `TB_CFG.row_overflows, `TB_CFG.pair_overflows, `TB_CFG.mismatches}),
    .load(1'b1)
  );

  load_rate_bank #(.UNIT("cfg_regs"), .NAME("control"), .WIDTH(3)) u_cfg_control (
    .clk(trig_clk),
    .active(trig_active),
    .value({`TB_CFG.table_pending, `TB_CFG.table_read_wait, `TB_CFG.op_done}),
    .load(1'b1)
  );

  // handshake: trig_clk side
  load_rate_bank #(.UNIT("cdc_handshake"), .NAME("trig_operation"), .WIDTH(50)) u_handshake_operation (
    .clk(trig_clk),
    .active(trig_active),
    .value({`TB_HANDSHAKE.trig_write, `TB_HANDSHAKE.trig_table, `TB_HANDSHAKE.trig_addr, `TB_HANDSHAKE.trig_wdata}),
    .load(`TB_HANDSHAKE.trig_start)
  );

  load_rate_bank #(.UNIT("cdc_handshake"), .NAME("trig_control"), .WIDTH(3)) u_handshake_trig_control (
    .clk(trig_clk),
    .active(trig_active),
    .value({`TB_HANDSHAKE.trig_op_valid, `TB_HANDSHAKE.trig_op_live, `TB_HANDSHAKE.trig_acknowledge}),
    .load(1'b1)
  );

  // handshake: ring_clk side, counted in ring_clk cycles
  load_rate_bank #(.UNIT("cdc_handshake"), .NAME("ring_held"), .WIDTH(50)) u_handshake_held (
    .clk(ring_clk),
    .active(ring_active),
    .value({`TB_HANDSHAKE.held_write, `TB_HANDSHAKE.held_table, `TB_HANDSHAKE.held_addr, `TB_HANDSHAKE.held_wdata}),
    .load(`TB_HANDSHAKE.ring_start)
  );

  load_rate_bank #(.UNIT("cdc_handshake"), .NAME("ring_rdata"), .WIDTH(32)) u_handshake_rdata (
    .clk(ring_clk),
    .active(ring_active),
    .value(`TB_HANDSHAKE.ring_rdata),
    .load(`TB_HANDSHAKE.ring_acknowledged)
  );

  load_rate_bank #(.UNIT("cdc_handshake"), .NAME("ring_control"), .WIDTH(4)) u_handshake_ring_control (
    .clk(ring_clk),
    .active(ring_active),
    .value({`TB_HANDSHAKE.ring_request, `TB_HANDSHAKE.ring_done, `TB_HANDSHAKE.acknowledge_low_cycles}),
    .load(1'b1)
  );

endmodule

bind bc_tb load_rate_monitor u_load_rate_monitor ();
