// Hit ingest

module bc_hit_ingest #(
  parameter int LAYER = 0,
  localparam int OUTER = 2,
  localparam int WRITE_ADDR_W = (LAYER == OUTER) ? 11 : 9
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    hit_valid,
  input  logic [23:0]             hit_data,
  output logic                    hit_ready,
  input  logic [7:0]              slot_busy,
  input  logic                    pending_next,
  output logic                    first_check,
  output logic [5:0]              first_tag,
  output logic                    first_slot_free,
  output logic                    first_accept,
  output logic                    port_open,
  output logic                    port_close,
  output logic [5:0]              port_tag,
  output logic                    port_hit_overflow,
  output logic                    port_row_overflow,
  input  logic                    search_admit,
  input  logic                    search_bypass,
  output logic                    search_hit,
  output logic [11:0]             search_position,
  output logic                    search_close,
  output logic                    occupancy_write,
  output logic [7:0]              occupancy_row,
  // read by the outer layer only
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]              occupancy_count,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                    wr_en,
  output logic [WRITE_ADDR_W-1:0] wr_addr,
  output logic [15:0]             wr_data
);

  // transfer state
  logic        discard;
  logic        in_event;
  logic        port_valid;
  logic        port_first;
  logic [23:0] port_word;

  // offered word, seen while not taken
  logic       offer_seen;
  logic       offer_closing;
  logic [5:0] offer_tag;

  // event state
  logic [6:0] hit_count;
  logic       hit_overflow;
  logic [2:0] event_slot;

  // this cycle
  logic                    transfer;
  logic                    closing_word;
  logic                    expecting_first;
  logic                    slot_free;
  logic                    search_ok;
  logic                    first_allowed;
  logic                    ready_pending;
  logic                    ready_idle;
  logic                    ready_next;
  logic                    port_hit;
  logic [6:0]              count_base;
  logic                    overflow_base;
  logic [2:0]              slot_base;
  logic                    keep;
  logic                    write_now;
  logic [WRITE_ADDR_W-1:0] write_addr;
  logic                    gated_clk;

  // decode the offered word
  assign transfer = hit_valid & hit_ready;
  assign closing_word = hit_data[22] | hit_data[23];
  assign expecting_first = ~discard & ~in_event;

  // register the header of a word that is offered and not taken
  // The formatter holds the word until it transfers, so in the next cycle
  // these registers describe the word on the port. The first-word checks
  // below use them, so that a hit port reaches only these registers, the
  // port register and ready, each through a few gates.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offer_seen <= 1'b0;
      offer_closing <= 1'b0;
      offer_tag <= 6'd0;
    end else begin
      offer_seen <= hit_valid & ~hit_ready;
      offer_closing <= closing_word;
      offer_tag <= hit_data[21:16];
    end
  end

  // check the first word of an event
  // The check comes one cycle after the word is first offered, from the
  // registered header, so the first word transfers two cycles after it is
  // first offered at the earliest.
  assign first_check = offer_seen & expecting_first & ~hit_ready;
  assign first_tag = offer_tag;
  assign slot_free = ~slot_busy[offer_tag[2:0]];
  assign first_slot_free = slot_free;
  assign search_ok = (LAYER == OUTER) | search_admit | search_bypass;
  assign first_allowed = first_check & slot_free & search_ok;
  assign first_accept = first_allowed & (~offer_closing | ~pending_next);

  // compute ready for the next cycle
  // While an event is pending, ready rises only for a word already seen to
  // be a hit word and falls after each transfer, so each word takes two
  // cycles and closing words wait. Ready is split into a part that holds
  // while an event is pending and a part that needs no event pending.
  // pending_next comes from registers of event control and does not see
  // the closing transfers of this cycle. A layer whose closing word
  // transfers keeps ready low in the next cycle, so an event completed in
  // this cycle cannot be followed by a second one before pending is seen.
  always_comb begin
    if (discard) begin
      ready_pending = ~(transfer & closing_word);
      ready_idle = 1'b0;
    end else if (transfer) begin
      ready_pending = 1'b0;
      ready_idle = ~closing_word;
    end else if (in_event) begin
      ready_pending = hit_valid & ~closing_word;
      ready_idle = 1'b1;
    end else begin
      ready_pending = hit_ready | (first_allowed & ~offer_closing);
      ready_idle = first_allowed;
    end
  end

  assign ready_next = ready_pending | (ready_idle & ~pending_next);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_ready <= 1'b0;
      discard <= 1'b1;
      in_event <= 1'b0;
      port_valid <= 1'b0;
      port_first <= 1'b0;
    end else begin
      hit_ready <= ready_next;
      port_valid <= transfer & ~discard;
      if (transfer) begin
        discard <= discard & ~closing_word;
        in_event <= ~discard & ~closing_word;
        port_first <= expecting_first;
      end
    end
  end

  // handle the word in the port register
  assign port_hit = port_valid & ~port_word[23];
  assign count_base = port_first ? 7'd0 : hit_count;
  assign overflow_base = ~port_first & hit_overflow;
  assign slot_base = port_first ? port_word[18:16] : event_slot;
  assign keep = port_hit & ~count_base[6];

  // report the event to event control
  assign port_open = port_valid & port_first;
  assign port_close = port_valid & (port_word[22] | port_word[23]);
  assign port_tag = port_word[21:16];
  assign port_hit_overflow = overflow_base | (port_hit & count_base[6]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_count <= 7'd0;
      hit_overflow <= 1'b0;
      event_slot <= 3'd0;
    end else if (port_valid) begin
      hit_count <= count_base + {6'd0, keep};
      hit_overflow <= port_hit_overflow;
      event_slot <= slot_base;
    end
  end

  if (LAYER == OUTER) begin : g_outer

    logic row_overflow;
    logic row_full;

    // drop the ninth and later hits of a row
    assign row_full = occupancy_count[3];
    assign port_row_overflow = (~port_first & row_overflow) | (keep & row_full);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        row_overflow <= 1'b0;
      end else if (port_valid) begin
        row_overflow <= port_row_overflow;
      end
    end

    // write to the next free slot of the row
    assign occupancy_row = {slot_base, port_word[11:7]};
    assign write_now = keep & ~row_full;
    assign occupancy_write = write_now;
    assign write_addr = {occupancy_row, occupancy_count[2:0]};
    assign search_hit = 1'b0;
    assign search_position = 12'd0;
    assign search_close = 1'b0;

  end else begin : g_inner_middle

    logic to_search;

    // follow the search decision for the event
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        to_search <= 1'b0;
      end else if (first_accept) begin
        to_search <= search_admit;
      end
    end

    // write at the hit index of the event
    assign port_row_overflow = 1'b0;
    assign write_now = keep;
    assign occupancy_write = 1'b0;
    assign occupancy_row = 8'd0;
    assign write_addr = {slot_base, count_base[5:0]};
    assign search_hit = keep & to_search;
    assign search_position = port_word[11:0];
    assign search_close = port_close & to_search;

  end

  // gate the port and write registers
  // The gate opens whenever ready is high, with or without valid, so that
  // no hit port reaches the gate's enable. port_word is read only while
  // port_valid is set.
  bc_clock_gate u_clock_gate (
    .clk(clk),
    .enable(hit_ready | write_now),
    .scan_en(scan_en),
    .gated_clk(gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    port_word <= hit_data;
    wr_addr <= write_addr;
    wr_data <= port_word[15:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_en <= 1'b0;
    end else begin
      wr_en <= write_now;
    end
  end

endmodule
