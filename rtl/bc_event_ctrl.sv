// Event control

module bc_event_ctrl
#(
  parameter int NUM_ENGINES = bc_pkg::NUM_ENGINES
) (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,
  input  logic [2:0]     first_accept,
  input  logic [2:0][2:0] first_slot,
  input  logic [2:0]     port_open,
  input  logic [2:0]     port_close,
  input  logic [2:0][5:0] port_tag,
  input  logic [2:0]     port_hit_overflow,
  input  logic [1:0]     search_waiting,
  input  logic [1:0][5:0] waiting_tag,
  input  logic           port_row_overflow,
  output logic [2:0][7:0] slot_busy,
  output logic           pending_next,
  output logic           start_valid,
  output logic [5:0]     start_tag,
  output logic [3:0]     start_status,
  output logic           retire_valid,
  output logic [5:0]     retire_tag,
  output logic [5:0]     retire_status,
  input  logic           finish_now,
  // the release takes valid, last, tag and status
  /* verilator lint_off UNUSEDSIGNAL */
  input  bc_pkg::seed_t  issue_seed,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]     clear_slots
);

  import bc_pkg::*;

  localparam int LAYERS = 3;
  localparam int INNER = 0;
  localparam int MIDDLE = 1;
  localparam int OUTER = 2;
  localparam int DEPTH = 8;

  // wait one cycle after each decision below eight engines
  localparam logic SPACED = NUM_ENGINES < ROW_SLOTS;

  // test whether tag a is not newer than tag b
  function automatic logic tag_not_newer(input logic [5:0] a, input logic [5:0] b);
    logic [5:0] distance;
    distance = b - a;
    return distance <= 6'd32;
  endfunction

  // decision state
  logic issuing;
  logic decided_last;
  logic start_waiting;

  // this cycle
  logic [LAYERS-1:0][5:0] head_tag;
  logic [LAYERS-1:0]      head_hit_overflow;
  logic [LAYERS-1:0]      head_row_overflow;
  logic [LAYERS-1:0]      head_present;
  logic [LAYERS-1:0]      present;
  logic [LAYERS-1:0][5:0] compare_tag;
  logic [LAYERS-1:0]      head_closed;
  logic [LAYERS-1:0]      head_oldest;
  logic [LAYERS-1:0]      closed_soon;
  logic [LAYERS-1:0]      remove;
  logic [LAYERS-1:0][7:0] accept_slots;
  logic [LAYERS-1:0][7:0] retire_slots;
  logic [7:0]             release_slots;
  logic                   heads_present;
  logic                   heads_complete;
  logic                   oldest_closed;
  logic                   tags_equal;
  logic                   decide;
  logic                   start_now;
  logic                   retire_now;
  logic [5:0]             oldest_tag;
  logic                   inner_oldest;
  logic                   middle_oldest;
  logic                   outer_oldest;
  logic                   inner_taken;
  logic                   middle_taken;
  logic                   outer_taken;
  logic                   inner_middle_equal;
  logic                   inner_outer_equal;
  logic                   middle_outer_equal;
  logic                   release_now;

  // queues, one per layer
  for (genvar layer = 0; layer < LAYERS; layer++) begin : g_queue
    logic [DEPTH-1:0][5:0] entry_tag;
    logic       entry_closed [DEPTH];
    logic       entry_hit_overflow [DEPTH];
    logic       entry_row_overflow [DEPTH];
    logic [3:0] write_pointer;
    logic [3:0] read_pointer;
    logic [2:0] tail;
    logic       row_overflow;
    logic       write_clk;
    logic       read_clk;

    // advance the pointers, each on its own gated clock
    // The gates also open in reset, so that the pointers take their reset
    // value at the clock edges of a reset, as on the free clock.
    bc_clock_gate u_write_gate (
      .clk(clk),
      .enable(~rst_n | port_open[layer]),
      .scan_en(scan_en),
      .gated_clk(write_clk)
    );

    always_ff @(posedge write_clk or negedge rst_n) begin
      if (!rst_n) begin
        write_pointer <= 4'd0;
      end else begin
        write_pointer <= write_pointer + 4'd1;
      end
    end

    bc_clock_gate u_read_gate (
      .clk(clk),
      .enable(~rst_n | remove[layer]),
      .scan_en(scan_en),
      .gated_clk(read_clk)
    );

    always_ff @(posedge read_clk or negedge rst_n) begin
      if (!rst_n) begin
        read_pointer <= 4'd0;
      end else begin
        read_pointer <= read_pointer + 4'd1;
      end
    end

    // open an entry at the tail, or close the last one
    assign tail = write_pointer[2:0] - 3'd1;
    assign row_overflow = (layer == OUTER) & port_row_overflow;

    // take the tag of an opened entry on the entry's gated clock
    for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
      logic open_here;
      logic tag_clk;

      assign open_here = port_open[layer] & (write_pointer[2:0] == 3'(entry));

      bc_clock_gate u_tag_gate (
        .clk(clk),
        .enable(open_here),
        .scan_en(scan_en),
        .gated_clk(tag_clk)
      );

      always_ff @(posedge tag_clk) begin
        entry_tag[entry] <= port_tag[layer];
      end
    end

    // keep the flags of each entry on the free clock
    // They are two or three flip-flops an entry, too few for a gate.
    always_ff @(posedge clk) begin
      if (port_open[layer]) begin
        entry_closed[write_pointer[2:0]] <= port_close[layer];
        entry_hit_overflow[write_pointer[2:0]] <= port_hit_overflow[layer];
        entry_row_overflow[write_pointer[2:0]] <= row_overflow;
      end else if (port_close[layer]) begin
        entry_closed[tail] <= 1'b1;
        entry_hit_overflow[tail] <= port_hit_overflow[layer];
        entry_row_overflow[tail] <= row_overflow;
      end
    end

    // read the head
    assign head_tag[layer] = entry_tag[read_pointer[2:0]];
    assign head_hit_overflow[layer] = entry_hit_overflow[read_pointer[2:0]];
    assign head_row_overflow[layer] = entry_row_overflow[read_pointer[2:0]];
    assign head_present[layer] = write_pointer != read_pointer;
    assign head_closed[layer] = head_present[layer] & entry_closed[read_pointer[2:0]];
    assign closed_soon[layer] = head_closed[layer] | port_close[layer];
  end

  // stand in for a missing head of the inner or middle layer
  // A layer that lost the events ahead of it has no head, and its first
  // word with a newer tag can wait on the search: for the arriving table,
  // which waits for the issuing table, or, on the middle layer, behind an
  // inner word that waits for its slot. Only a decision frees the table or
  // the slot, and with a head missing none is taken. The tag that the
  // layer shows then stands in for its head, one cycle later, so that the
  // older heads of the other layers can retire. While an event issues, the
  // table and the slots free themselves, so no tag stands in then. A shown
  // tag is newer than every head of the other layers, so it never starts
  // or retires.
  logic [1:0]      shown;
  logic [1:0][5:0] shown_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shown <= 2'b00;
    end else begin
      shown[INNER] <= ~head_present[INNER] & search_waiting[INNER] & ~issuing;
      shown[MIDDLE] <= ~head_present[MIDDLE] & search_waiting[MIDDLE] & ~issuing;
    end
  end

  always_ff @(posedge clk) begin
    shown_tag <= waiting_tag;
  end

  assign present[INNER] = head_present[INNER] | shown[INNER];
  assign present[MIDDLE] = head_present[MIDDLE] | shown[MIDDLE];
  assign present[OUTER] = head_present[OUTER];
  assign compare_tag[INNER] = head_present[INNER] ? head_tag[INNER] : shown_tag[INNER];
  assign compare_tag[MIDDLE] = head_present[MIDDLE] ? head_tag[MIDDLE] : shown_tag[MIDDLE];
  assign compare_tag[OUTER] = head_tag[OUTER];

  // find the oldest head tag
  // With no oldest tag (tags spread round the circle) the inner tag is taken.
  assign inner_oldest = tag_not_newer(compare_tag[INNER], compare_tag[MIDDLE]) & tag_not_newer(compare_tag[INNER], compare_tag[OUTER]);
  assign middle_oldest = tag_not_newer(compare_tag[MIDDLE], compare_tag[INNER]) & tag_not_newer(compare_tag[MIDDLE], compare_tag[OUTER]);
  assign outer_oldest = tag_not_newer(compare_tag[OUTER], compare_tag[INNER]) & tag_not_newer(compare_tag[OUTER], compare_tag[MIDDLE]);

  always_comb begin
    if (inner_oldest) begin
      oldest_tag = compare_tag[INNER];
    end else if (middle_oldest) begin
      oldest_tag = compare_tag[MIDDLE];
    end else if (outer_oldest) begin
      oldest_tag = compare_tag[OUTER];
    end else begin
      oldest_tag = compare_tag[INNER];
    end
  end

  // mark the heads that carry the oldest tag
  // The marks are formed from the pairwise compares rather than from
  // oldest_tag, so that the path into pending_next stays short.
  assign inner_taken = inner_oldest | ~(middle_oldest | outer_oldest);
  assign middle_taken = ~inner_taken & middle_oldest;
  assign outer_taken = ~inner_taken & ~middle_oldest;
  assign inner_middle_equal = compare_tag[INNER] == compare_tag[MIDDLE];
  assign inner_outer_equal = compare_tag[INNER] == compare_tag[OUTER];
  assign middle_outer_equal = compare_tag[MIDDLE] == compare_tag[OUTER];
  assign head_oldest[INNER] = inner_taken | (middle_taken & inner_middle_equal) | (outer_taken & inner_outer_equal);
  assign head_oldest[MIDDLE] = middle_taken | (inner_taken & inner_middle_equal) | (outer_taken & middle_outer_equal);
  assign head_oldest[OUTER] = outer_taken | (inner_taken & inner_outer_equal) | (middle_taken & middle_outer_equal);

  // decide when every layer has a head or a shown tag and the oldest heads
  // are closed
  // Each layer sends its tags in order, so a head older than the head of
  // another layer can never be matched. It is retired as soon as it is
  // closed, without waiting for the newer heads. With equal tags every
  // head is oldest, so an event starts only when complete. No decision
  // follows a retirement at once, so that the search has freed the retired
  // range table before the next event starts.
  assign heads_present = &present;
  assign heads_complete = &head_present;
  assign oldest_closed = &(head_closed | ~head_oldest);
  assign tags_equal = inner_middle_equal & middle_outer_equal;
  assign decide = heads_present & oldest_closed & ~issuing & ~retire_valid & ~(SPACED & decided_last);
  assign start_now = decide & tags_equal & heads_complete;
  assign retire_now = decide & ~tags_equal;

  // remove the started or retired heads
  always_comb begin
    for (int layer = 0; layer < LAYERS; layer++) begin
      remove[layer] = start_now | (retire_now & head_oldest[layer] & head_present[layer]);
    end
  end

  // predict pending for the next cycle
  // pending_next is seen from the cycle after the last closing word
  // transfers, when that word is in its port register, so that no hit
  // port reaches the ingests through event control. The ready rule sees
  // the event as pending from the second cycle after the transfer. In the
  // cycle between, the layer that completed the event has ready low after
  // its closing word, so no second event can complete then. A retirement
  // counts as pending in its own cycle, also one made before the newer
  // heads have closed, while the next heads are compared.
  assign pending_next = (&closed_soon) | (issuing & ~finish_now) | start_now | retire_now;

  // free slots after the last row read, and retired slots at once
  // The outer occupancy is cleared one cycle after the slot is freed. The
  // first write of a new event in the slot comes at least three cycles later.
  assign release_now = issue_seed.valid & issue_seed.last & ~issue_seed.status[STATUS_MISMATCH];

  assign release_slots = {7'd0, release_now} << issue_seed.tag[2:0];

  for (genvar layer = 0; layer < LAYERS; layer++) begin : g_slots
    assign accept_slots[layer] = {7'd0, first_accept[layer]} << first_slot[layer];
    assign retire_slots[layer] = {7'd0, retire_now & remove[layer]} << head_tag[layer][2:0];
  end


  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_busy <= '0;
      clear_slots <= '0;
    end else begin
      clear_slots <= release_slots | retire_slots[OUTER];
      for (int layer = 0; layer < LAYERS; layer++) begin
        slot_busy[layer] <= (slot_busy[layer] & ~release_slots & ~retire_slots[layer]) | accept_slots[layer];
      end
    end
  end

  // hand starts and retirements to the generator
  // A start reaches the generator two cycles after the decision, so that the
  // search has loaded the ranges of an event whose inner or middle layer
  // closed last.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      decided_last <= 1'b0;
      start_waiting <= 1'b0;
      start_valid <= 1'b0;
      retire_valid <= 1'b0;
    end else begin
      issuing <= start_now | (issuing & ~finish_now);
      decided_last <= decide;
      start_waiting <= start_now;
      start_valid <= start_waiting;
      retire_valid <= retire_now;
    end
  end

  // hold the start and the retirement on gated clocks
  logic start_tag_clk;
  logic start_status_clk;
  logic retire_tag_clk;
  logic retire_status_clk;

  bc_clock_gate u_start_tag_gate (
    .clk(clk),
    .enable(start_now),
    .scan_en(scan_en),
    .gated_clk(start_tag_clk)
  );

  bc_clock_gate u_start_status_gate (
    .clk(clk),
    .enable(start_now),
    .scan_en(scan_en),
    .gated_clk(start_status_clk)
  );

  bc_clock_gate u_retire_tag_gate (
    .clk(clk),
    .enable(retire_now),
    .scan_en(scan_en),
    .gated_clk(retire_tag_clk)
  );

  bc_clock_gate u_retire_status_gate (
    .clk(clk),
    .enable(retire_now),
    .scan_en(scan_en),
    .gated_clk(retire_status_clk)
  );

  always_ff @(posedge start_tag_clk) begin
    start_tag <= head_tag[INNER];
  end

  always_ff @(posedge start_status_clk) begin
    start_status <= {head_row_overflow[OUTER], head_hit_overflow[OUTER], head_hit_overflow[MIDDLE], head_hit_overflow[INNER]};
  end

  always_ff @(posedge retire_tag_clk) begin
    retire_tag <= oldest_tag;
  end

  always_ff @(posedge retire_status_clk) begin
    retire_status[STATUS_INNER_OVERFLOW] <= remove[INNER] & head_hit_overflow[INNER];
    retire_status[STATUS_MIDDLE_OVERFLOW] <= remove[MIDDLE] & head_hit_overflow[MIDDLE];
    retire_status[STATUS_OUTER_OVERFLOW] <= remove[OUTER] & head_hit_overflow[OUTER];
    retire_status[STATUS_ROW_OVERFLOW] <= remove[OUTER] & head_row_overflow[OUTER];
    retire_status[STATUS_PAIR_OVERFLOW] <= 1'b0;
    retire_status[STATUS_MISMATCH] <= 1'b1;
  end

endmodule
