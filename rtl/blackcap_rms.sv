// Blackcap-RMS top level

module blackcap_rms
  import bc_pkg::*;
(
  input  logic        trig_clk,
  input  logic        trig_rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        hit_inner_valid,
  input  logic [23:0] hit_inner_data,
  output logic        hit_inner_ready,
  input  logic        hit_middle_valid,
  input  logic [23:0] hit_middle_data,
  output logic        hit_middle_ready,
  input  logic        hit_outer_valid,
  input  logic [23:0] hit_outer_data,
  output logic        hit_outer_ready,
  output logic        dec_valid,
  output logic [39:0] dec_record,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,
  input  logic        scan_en,
  input  logic        scan_mode,
  // scan insertion connects the chains
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]  scan_out
);

  localparam int INNER = 0;
  localparam int MIDDLE = 1;
  localparam int OUTER = 2;
  localparam int WEST_ENGINES = (NUM_ENGINES + 1) / 2;

  // resets
  logic trig_reset_n;
  logic ring_reset_n;

  // ingest and event control
  logic [1:0]      first_check;
  logic [1:0]      first_slot_free;
  logic [2:0]      first_accept;
  logic [2:0][2:0] first_slot;
  logic [2:0][5:0] first_tag;
  logic [2:0]      port_open;
  logic [2:0]      port_close;
  logic [2:0][5:0] port_tag;
  logic [2:0]      port_hit_overflow;
  logic            outer_row_overflow;
  logic [2:0][7:0] slot_busy;
  logic            pending_next;
  logic            start_valid;
  logic [5:0]      start_tag;
  logic [3:0]      start_status;
  logic            retire_valid;
  logic [5:0]      retire_tag;
  logic [5:0]      retire_status;
  logic            finish_now;
  logic [7:0]      clear_slots;

  // pair search
  logic [1:0]       search_admit;
  logic [1:0]       search_bypass;
  logic [1:0]       search_waiting;
  logic [1:0][5:0]  waiting_tag;
  logic [1:0]       search_hit;
  logic [1:0][11:0] search_position;
  logic [1:0]       search_close;
  logic             table_valid;
  logic             table_loaded;
  logic [5:0]       table_tag;
  logic             range_next;
  logic             range_valid;
  logic [5:0]       range_middle;
  logic [6:0]       range_first;
  logic [6:0]       range_last;
  logic             table_release;

  // buffers
  logic        inner_wr_en;
  logic [8:0]  inner_wr_addr;
  logic [15:0] inner_wr_data;
  logic        inner_rd_en;
  logic [8:0]  inner_rd_addr;
  logic [15:0] inner_rd_data;
  logic        middle_wr_en;
  logic [8:0]  middle_wr_addr;
  logic [15:0] middle_wr_data;
  logic        middle_rd_en;
  logic [8:0]  middle_rd_addr;
  logic [15:0] middle_rd_data;
  logic        outer_wr_en;
  logic [10:0] outer_wr_addr;
  logic [15:0] outer_wr_data;
  logic        occupancy_write;
  logic [7:0]  occupancy_row;
  logic [3:0]  occupancy_count;

  // seed issue and engine path
  seed_t                        issue_seed;
  logic [7:0]                   issue_row_addr;
  logic [127:0]                 row_data;
  logic [3:0]                   row_count;
  logic [NUM_ENGINES-1:0][15:0] engine_hit;
  logic [NUM_ENGINES-1:0]       engine_hit_valid;
  seed_t [1:0]                  group_seed;
  logic [1:0][14:0]             group_sag_window;
  logic [1:0][15:0]             group_curv_threshold;
  logic [NUM_ENGINES-1:0]       engine_flag;
  logic [NUM_ENGINES-1:0][15:0] engine_curvature;

  // configuration
  logic        gen_table_rd;
  logic [8:0]  gen_table_addr;
  logic [31:0] table_rd_data;
  logic [12:0] cfg_pair_lo;
  logic [12:0] cfg_pair_hi;
  logic [7:0]  cfg_ext_offset;
  logic [2:0]  cfg_bend_shift;
  logic [14:0] cfg_sag_window;
  logic [15:0] cfg_curv_threshold;
  logic        ring_start;
  logic        ring_write;
  logic        ring_table;
  logic [15:0] ring_addr;
  logic [31:0] ring_wdata;
  logic        ring_busy;
  logic        ring_done;
  logic [31:0] ring_rdata;
  logic        op_valid;
  logic        op_write;
  logic        op_table;
  logic [15:0] op_addr;
  logic [31:0] op_wdata;
  logic        op_live;
  logic        op_done;
  logic [31:0] op_rdata;

  // tie the scan outputs until scan insertion
  assign scan_out = '0;

  // reset synchronizers
  bc_reset_sync u_trig_reset_sync (
    .clk(trig_clk),
    .rst_in_n(trig_rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(trig_reset_n)
  );

  bc_reset_sync u_ring_reset_sync (
    .clk(ring_clk),
    .rst_in_n(ring_rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(ring_reset_n)
  );

  // hit ingest, one per layer
  bc_hit_ingest #(
    .LAYER(INNER)
  ) u_ingest_inner (
    .clk(trig_clk),
    .rst_n(trig_reset_n),
    .scan_en(scan_en),
    .hit_valid(hit_inner_valid),
    .hit_data(hit_inner_data),
    .hit_ready(hit_inner_ready),
    .slot_busy(slot_busy[INNER]),
    .pending_next(pending_next),
    .first_check(first_check[INNER]),
    .first_tag(first_tag[INNER]),
    .first_slot_free(first_slot_free[INNER]),
    .first_accept(first_accept[INNER]),
    .port_open(port_open[INNER]),
    .port_close(port_close[INNER]),
    .port_tag(port_tag[INNER]),
    .port_hit_overflow(port_hit_overflow[INNER]),
    .port_row_overflow(),
    .search_admit(search_admit[INNER]),
    .search_bypass(search_bypass[INNER]),
    .search_hit(search_hit[INNER]),
    .search_position(search_position[INNER]),
    .search_close(search_close[INNER]),
    .occupancy_write(),
    .occupancy_row(),
    .occupancy_count(4'd0),
    .wr_en(inner_wr_en),
    .wr_addr(inner_wr_addr),
    .wr_data(inner_wr_data)
  );

  bc_hit_ingest #(
    .LAYER(MIDDLE)
  ) u_ingest_middle (
    .clk(trig_clk),
    .rst_n(trig_reset_n),
    .scan_en(scan_en),
    .hit_valid(hit_middle_valid),
    .hit_data(hit_middle_data),
    .hit_ready(hit_middle_ready),
    .slot_busy(slot_busy[MIDDLE]),
    .pending_next(pending_next),
    .first_check(first_check[MIDDLE]),
    .first_tag(first_tag[MIDDLE]),
    .first_slot_free(first_slot_free[MIDDLE]),
    .first_accept(first_accept[MIDDLE]),
    .port_open(port_open[MIDDLE]),
    .port_close(port_close[MIDDLE]),
    .port_tag(port_tag[MIDDLE]),
    .port_hit_overflow(port_hit_overflow[MIDDLE]),
    .port_row_overflow(),
    .search_admit(search_admit[MIDDLE]),
    .search_bypass(search_bypass[MIDDLE]),
    .search_hit(search_hit[MIDDLE]),
    .search_position(search_position[MIDDLE]),
    .search_close(search_close[MIDDLE]),
    .occupancy_write(),
    .occupancy_row(),
    .occupancy_count(4'd0),
    .wr_en(middle_wr_en),
    .wr_addr(middle_wr_addr),
    .wr_data(middle_wr_data)
  );

  bc_hit_ingest #(
    .LAYER(OUTER)
  ) u_ingest_outer (
    .clk(trig_clk),
    .rst_n(trig_reset_n),
    .scan_en(scan_en),
    .hit_valid(hit_outer_valid),
    .hit_data(hit_outer_data),
    .hit_ready(hit_outer_ready),
    .slot_busy(slot_busy[OUTER]),
    .pending_next(pending_next),
    .first_check(),
    .first_tag(first_tag[OUTER]),
    .first_slot_free(),
    .first_accept(first_accept[OUTER]),
    .port_open(port_open[OUTER]),
    .port_close(port_close[OUTER]),
    .port_tag(port_tag[OUTER]),
    .port_hit_overflow(port_hit_overflow[OUTER]),
    .port_row_overflow(outer_row_overflow),
    .search_admit(1'b0),
    .search_bypass(1'b0),
    .search_hit(),
    .search_position(),
    .search_close(),
    .occupancy_write(occupancy_write),
    .occupancy_row(occupancy_row),
    .occupancy_count(occupancy_count),
    .wr_en(outer_wr_en),
    .wr_addr(outer_wr_addr),
    .wr_data(outer_wr_data)
  );

  // first words: slot from the registered header of the offered word
  assign first_slot[INNER] = first_tag[INNER][2:0];
  assign first_slot[MIDDLE] = first_tag[MIDDLE][2:0];
  assign first_slot[OUTER] = first_tag[OUTER][2:0];
  assign waiting_tag[INNER] = first_tag[INNER];
  assign waiting_tag[MIDDLE] = first_tag[MIDDLE];

  // hit buffers
  bc_sram_2p_512x16 u_inner_buffer (
    .clk(trig_clk),
    .scan_mode(scan_mode),
    .wr_en(inner_wr_en),
    .wr_addr(inner_wr_addr),
    .wr_data(inner_wr_data),
    .rd_en(inner_rd_en),
    .rd_addr(inner_rd_addr),
    .rd_data(inner_rd_data)
  );

  bc_sram_2p_512x16 u_middle_buffer (
    .clk(trig_clk),
    .scan_mode(scan_mode),
    .wr_en(middle_wr_en),
    .wr_addr(middle_wr_addr),
    .wr_data(middle_wr_data),
    .rd_en(middle_rd_en),
    .rd_addr(middle_rd_addr),
    .rd_data(middle_rd_data)
  );

  bc_outer_bank u_outer_bank (
    .clk(trig_clk),
    .rst_n(trig_reset_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .occupancy_write(occupancy_write),
    .occupancy_row(occupancy_row),
    .occupancy_count(occupancy_count),
    .clear_slots(clear_slots),
    .wr_en(outer_wr_en),
    .wr_addr(outer_wr_addr),
    .wr_data(outer_wr_data),
    .rd_en(issue_seed.valid),
    .rd_addr(issue_row_addr),
    .row_data(row_data),
    .row_count(row_count)
  );

  // event control
  bc_event_ctrl #(
    .NUM_ENGINES(NUM_ENGINES)
  ) u_event_ctrl (
    .clk(trig_clk),
    .rst_n(trig_reset_n),
    .scan_en(scan_en),
    .first_accept(first_accept),
    .first_slot(first_slot),
    .port_open(port_open),
    .port_close(port_close),
    .port_tag(port_tag),
    .port_hit_overflow(port_hit_overflow),
    .search_waiting(search_waiting),
    .waiting_tag(waiting_tag),
    .port_row_overflow(outer_row_overflow),
    .slot_busy(slot_busy),
    .pending_next(pending_next),
    .start_valid(start_valid),
    .start_tag(start_tag),
    .start_status(start_status),
    .retire_valid(retire_valid),
    .retire_tag(retire_tag),
    .retire_status(retire_status),
    .finish_now(finish_now),
    .issue_seed(issue_seed),
    .clear_slots(clear_slots)
  );

  // pair search
  bc_pair_search u_pair_search (
    .clk(trig_clk),
    .rst_n(trig_reset_n),
    .scan_en(scan_en),
    .cfg_pair_lo(cfg_pair_lo),
    .cfg_pair_hi(cfg_pair_hi),
    .inner_check(first_check[INNER]),
    .inner_check_tag(first_tag[INNER]),
    .inner_slot_free(first_slot_free[INNER]),
    .inner_admit(search_admit[INNER]),
    .inner_bypass(search_bypass[INNER]),
    .middle_check(first_check[MIDDLE]),
    .middle_check_tag(first_tag[MIDDLE]),
    .middle_slot_free(first_slot_free[MIDDLE]),
    .middle_admit(search_admit[MIDDLE]),
    .middle_bypass(search_bypass[MIDDLE]),
    .inner_waiting(search_waiting[INNER]),
    .middle_waiting(search_waiting[MIDDLE]),
    .inner_hit(search_hit[INNER]),
    .inner_position(search_position[INNER]),
    .inner_close(search_close[INNER]),
    .middle_hit(search_hit[MIDDLE]),
    .middle_position(search_position[MIDDLE]),
    .middle_close(search_close[MIDDLE]),
    .retire_valid(retire_valid),
    .retire_tag(retire_tag),
    .table_valid(table_valid),
    .table_loaded(table_loaded),
    .table_tag(table_tag),
    .range_next(range_next),
    .range_valid(range_valid),
    .range_middle(range_middle),
    .range_first(range_first),
    .range_last(range_last),
    .table_release(table_release)
  );

  // seed generator
  bc_seed_gen #(
    .NUM_ENGINES(NUM_ENGINES)
  ) u_seed_gen (
    .clk(trig_clk),
    .rst_n(trig_reset_n),
    .scan_en(scan_en),
    .cfg_pair_lo(cfg_pair_lo),
    .cfg_ext_offset(cfg_ext_offset),
    .cfg_bend_shift(cfg_bend_shift),
    .start_valid(start_valid),
    .start_tag(start_tag),
    .start_status(start_status),
    .retire_valid(retire_valid),
    .retire_tag(retire_tag),
    .retire_status(retire_status),
    .finish_now(finish_now),
    .table_valid(table_valid),
    .table_loaded(table_loaded),
    .table_tag(table_tag),
    .range_next(range_next),
    .range_valid(range_valid),
    .range_middle(range_middle),
    .range_first(range_first),
    .range_last(range_last),
    .table_release(table_release),
    .inner_rd_en(inner_rd_en),
    .inner_rd_addr(inner_rd_addr),
    .inner_rd_data(inner_rd_data),
    .middle_rd_en(middle_rd_en),
    .middle_rd_addr(middle_rd_addr),
    .middle_rd_data(middle_rd_data),
    .gen_table_rd(gen_table_rd),
    .gen_table_addr(gen_table_addr),
    .table_rd_data(table_rd_data),
    .issue_seed(issue_seed),
    .issue_row_addr(issue_row_addr)
  );

  // outer row to the engines
  bc_row_path #(
    .NUM_ENGINES(NUM_ENGINES)
  ) u_row_path (
    .clk(trig_clk),
    .rst_n(trig_reset_n),
    .rd_phase(issue_seed.phase),
    .row_data(row_data),
    .row_count(row_count),
    .engine_hit(engine_hit),
    .engine_hit_valid(engine_hit_valid)
  );

  // seed broadcast
  bc_bcast #(
    .NUM_ENGINES(NUM_ENGINES)
  ) u_bcast (
    .clk(trig_clk),
    .rst_n(trig_reset_n),
    .issue_seed(issue_seed),
    .cfg_sag_window(cfg_sag_window),
    .cfg_curv_threshold(cfg_curv_threshold),
    .group_seed(group_seed),
    .group_sag_window(group_sag_window),
    .group_curv_threshold(group_curv_threshold)
  );

  // triplet engines, west group first
  for (genvar index = 0; index < NUM_ENGINES; index++) begin : g_engine
    localparam int GROUP = (index < WEST_ENGINES) ? 0 : 1;

    bc_engine #(
      .INDEX(index)
    ) u_engine (
      .clk(trig_clk),
      .rst_n(trig_reset_n),
      .scan_en(scan_en),
      .seed(group_seed[GROUP]),
      .sag_window(group_sag_window[GROUP]),
      .curv_threshold(group_curv_threshold[GROUP]),
      .hit(engine_hit[index]),
      .hit_valid(engine_hit_valid[index]),
      .flag(engine_flag[index]),
      .curvature(engine_curvature[index])
    );
  end

  // reduction and decision record
  bc_reduce #(
    .NUM_ENGINES(NUM_ENGINES)
  ) u_reduce (
    .clk(trig_clk),
    .rst_n(trig_reset_n),
    .scan_en(scan_en),
    .seed(group_seed[0]),
    .flag(engine_flag),
    .curvature(engine_curvature),
    .dec_valid(dec_valid),
    .dec_record(dec_record)
  );

  // configuration ring
  bc_ring_node u_ring_node (
    .clk(ring_clk),
    .rst_n(ring_reset_n),
    .trig_rst_n(trig_reset_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .ring_start(ring_start),
    .ring_write(ring_write),
    .ring_table(ring_table),
    .ring_addr(ring_addr),
    .ring_wdata(ring_wdata),
    .ring_busy(ring_busy),
    .ring_done(ring_done),
    .ring_rdata(ring_rdata)
  );

  bc_cdc_handshake u_handshake (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_reset_n),
    .ring_start(ring_start),
    .ring_write(ring_write),
    .ring_table(ring_table),
    .ring_addr(ring_addr),
    .ring_wdata(ring_wdata),
    .ring_busy(ring_busy),
    .ring_done(ring_done),
    .ring_rdata(ring_rdata),
    .trig_clk(trig_clk),
    .trig_rst_n(trig_reset_n),
    .scan_en(scan_en),
    .trig_op_valid(op_valid),
    .trig_write(op_write),
    .trig_table(op_table),
    .trig_addr(op_addr),
    .trig_wdata(op_wdata),
    .trig_op_live(op_live),
    .trig_op_done(op_done),
    .trig_rdata(op_rdata)
  );

  bc_cfg_regs u_cfg_regs (
    .clk(trig_clk),
    .rst_n(trig_reset_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .op_valid(op_valid),
    .op_write(op_write),
    .op_table(op_table),
    .op_addr(op_addr),
    .op_wdata(op_wdata),
    .op_live(op_live),
    .op_done(op_done),
    .op_rdata(op_rdata),
    .gen_table_rd(gen_table_rd),
    .gen_table_addr(gen_table_addr),
    .table_rd_data(table_rd_data),
    .cfg_pair_lo(cfg_pair_lo),
    .cfg_pair_hi(cfg_pair_hi),
    .cfg_ext_offset(cfg_ext_offset),
    .cfg_bend_shift(cfg_bend_shift),
    .cfg_sag_window(cfg_sag_window),
    .cfg_curv_threshold(cfg_curv_threshold),
    .dec_valid(dec_valid),
    .dec_record(dec_record)
  );

endmodule
