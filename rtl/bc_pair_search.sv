// Pair search

module bc_pair_search (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [12:0] cfg_pair_lo,
  input  logic [12:0] cfg_pair_hi,
  input  logic        inner_check,
  input  logic [5:0]  inner_check_tag,
  input  logic        inner_slot_free,
  output logic        inner_admit,
  output logic        inner_bypass,
  input  logic        middle_check,
  input  logic [5:0]  middle_check_tag,
  input  logic        middle_slot_free,
  output logic        middle_admit,
  output logic        middle_bypass,
  output logic        inner_waiting,
  output logic        middle_waiting,
  input  logic        inner_hit,
  input  logic [11:0] inner_position,
  input  logic        inner_close,
  input  logic        middle_hit,
  input  logic [11:0] middle_position,
  input  logic        middle_close,
  input  logic        retire_valid,
  input  logic [5:0]  retire_tag,
  output logic        table_valid,
  output logic        table_loaded,
  output logic [5:0]  table_tag,
  input  logic        range_next,
  output logic        range_valid,
  output logic [5:0]  range_middle,
  output logic [6:0]  range_first,
  output logic [6:0]  range_last,
  input  logic        table_release
);

  localparam int HITS = bc_pkg::MAX_HITS;

  // test whether tag a is older than tag b
  function automatic logic tag_older(input logic [5:0] a, input logic [5:0] b);
    logic [5:0] distance;
    distance = b - a;
    return (distance != 6'd0) && (distance <= 6'd32);
  endfunction

  // limit a key to 0 to 4096
  function automatic logic [12:0] limit_key(input logic signed [14:0] value);
    logic [12:0] key;
    if (value < 15'sd0) begin
      key = 13'd0;
    end else if (value > 15'sd4096) begin
      key = 13'd4096;
    end else begin
      key = value[12:0];
    end
    return key;
  endfunction

  // count the ones of a thermometer code
  function automatic logic [6:0] thermometer_count(input logic [HITS-1:0] below);
    logic [6:0] count;
    count[6] = below[HITS-1];
    for (int level = 0; level < 6; level++) begin
      count[level] = 1'b0;
      for (int block = 1; block < (HITS >> level); block += 2) begin
        count[level] = count[level] | (below[(block << level) - 1] & ~below[((block + 1) << level) - 1]);
      end
    end
    return count;
  endfunction

  // encode a one-hot vector
  function automatic logic [5:0] one_hot_index(input logic [HITS-1:0] one_hot);
    logic [5:0] index;
    index = 6'd0;
    for (int bit_index = 0; bit_index < HITS; bit_index++) begin
      index = index | (6'(bit_index) & {6{one_hot[bit_index]}});
    end
    return index;
  endfunction

  // read the range of the lowest entry that is set, in a tree of selects
  typedef struct packed {
    logic       valid;
    logic [5:0] middle;
    logic [6:0] first;
    logic [6:0] last;
  } range_t;

  // search state
  logic       search_known;
  logic       search_open;
  logic [5:0] search_tag;
  logic       inner_joined;
  logic       middle_joined;
  logic       inner_closed;
  logic       middle_closed;
  logic       inner_newer;
  logic       middle_newer;
  logic       arriving_busy;
  logic       issuing_valid;
  logic [5:0] issuing_tag;

  // staged hits, one cycle after the port registers
  logic        inner_staged;
  logic [11:0] inner_staged_position;
  logic        inner_staged_close;
  logic [12:0] inner_key_lo;
  logic [12:0] inner_key_hi;
  logic        middle_staged;
  logic [11:0] middle_staged_position;
  logic        middle_staged_close;
  logic [12:0] middle_key_lo;
  logic [12:0] middle_key_hi;

  // arriving event
  logic [6:0]            inner_count;
  logic [HITS-1:0]       inner_held;
  logic [HITS-1:0]       middle_held;
  logic                  opened;
  logic [HITS-1:0][11:0] inner_positions;
  logic [HITS-1:0][11:0] middle_positions;
  logic [HITS-1:0][6:0]  arriving_first;
  logic [HITS-1:0][6:0]  arriving_last;
  logic [HITS-1:0]       arriving_nonempty;

  // middle hit being counted
  logic            counted_valid;
  logic [HITS-1:0] counted_entry;
  logic [HITS-1:0] counted_below_lo;
  logic [HITS-1:0] counted_below_hi;

  // issuing event
  logic [HITS-1:0][6:0] issuing_first;
  logic [HITS-1:0][6:0] issuing_last;
  logic [HITS-1:0]      remaining;

  // decisions of this cycle
  logic inner_done;
  logic middle_done;
  logic retire_arriving;
  logic retire_issuing;
  logic close_normal;
  logic arriving_waiting;
  logic issuing_free;
  logic copy_now;
  logic search_closing;
  logic search_closed;
  logic arriving_free;
  logic inner_same;
  logic inner_older;
  logic inner_later;
  logic inner_open_request;
  logic inner_join;
  logic middle_same;
  logic middle_older;
  logic middle_later;
  logic middle_open_request;
  logic middle_join;
  logic middle_blocked;
  logic inner_opens;
  logic middle_opens;
  logic open_now;

  // arriving hit datapath
  logic signed [14:0] inner_sum_lo;
  logic signed [14:0] inner_sum_hi;
  logic signed [14:0] middle_sum_lo;
  logic signed [14:0] middle_sum_hi;
  logic [HITS-1:0]    inner_write;
  logic [HITS-1:0]    middle_write;
  logic [HITS-1:0]    below_lo;
  logic [HITS-1:0]    below_hi;
  logic [HITS-1:0]    partner_lo;
  logic [HITS-1:0]    partner_hi;
  logic [HITS-1:0]    first_load;
  logic [HITS-1:0]    last_load;
  logic [6:0]         new_first;
  logic [6:0]         new_last;
  logic               new_nonempty;
  logic [5:0]         counted_middle;
  logic [6:0]         inner_count_next;
  logic [HITS-1:0]    inner_held_next;
  logic [HITS-1:0]    middle_held_next;
  logic [HITS-1:0][6:0] first_next;
  logic [HITS-1:0][6:0] last_next;
  logic [HITS-1:0]      nonempty_next;

  // range read
  range_t          read_tree [2 * HITS - 1];
  range_t          read_range;
  logic            late_count;
  logic            late_keep;
  logic [HITS-1:0] read_entry;
  logic [HITS-1:0] issuing_load;
  logic [HITS-1:0] remaining_next;

  // close the search tag
  // The closes are staged with the hits, so that a tag closes only after
  // its last hits have been compared.
  assign inner_done = inner_closed | inner_staged_close | (inner_newer & ~inner_joined);
  assign middle_done = middle_closed | middle_staged_close | (middle_newer & ~middle_joined);
  assign close_normal = search_open & inner_done & middle_done;
  assign retire_arriving = retire_valid & arriving_busy & (retire_tag == search_tag);
  assign retire_issuing = retire_valid & issuing_valid & (retire_tag == issuing_tag);
  assign search_closing = search_open & (close_normal | retire_arriving);
  assign search_closed = ~search_open | search_closing;

  // move the closed ranges to the issuing table
  assign arriving_waiting = arriving_busy & ~search_open;
  assign issuing_free = ~issuing_valid | table_release | retire_issuing;
  assign copy_now = (close_normal | arriving_waiting) & ~retire_arriving & issuing_free;
  assign arriving_free = ~arriving_busy | copy_now | retire_arriving;

  // compare the inner tag with the search tag
  assign inner_same = inner_check_tag == search_tag;
  assign inner_older = tag_older(inner_check_tag, search_tag);
  assign inner_later = ~inner_same & ~inner_older;
  assign inner_open_request = inner_check & (~search_known | (search_closed & inner_later));
  assign inner_join = inner_check & search_known & ~search_closed & inner_same;
  assign inner_bypass = inner_check & search_known & (inner_older | (search_closed & inner_same));
  assign inner_admit = inner_join | (inner_open_request & arriving_free);

  // compare the middle tag
  // When both layers offer different new tags, the inner tag opens first.
  assign middle_same = middle_check_tag == search_tag;
  assign middle_older = tag_older(middle_check_tag, search_tag);
  assign middle_later = ~middle_same & ~middle_older;
  assign middle_open_request = middle_check & (~search_known | (search_closed & middle_later));
  assign middle_join = middle_check & search_known & ~search_closed & middle_same;
  assign middle_bypass = middle_check & search_known & (middle_older | (search_closed & middle_same));
  assign middle_blocked = inner_open_request & (inner_check_tag != middle_check_tag);
  assign middle_admit = middle_join | (middle_open_request & arriving_free & ~middle_blocked);

  // report a newer first word that cannot open the search
  // Either the arriving table holds a closed event that waits for the
  // issuing table, or, for the middle layer, an inner word with another
  // tag comes first and waits for its slot. If the layer has no head in
  // event control, only a decision can free the table or the slot, and
  // none is taken, so event control takes the tag shown here in place of
  // that layer's head.
  assign inner_waiting = inner_open_request & ~arriving_free;
  assign middle_waiting = middle_open_request & (~arriving_free | (middle_blocked & ~inner_slot_free));

  // open a new search tag
  // A first word whose slot is free opens or joins the search even while the
  // ready rule holds it back, so that no closing transfer reaches the search
  // state through pending_next. The word transfers later with the same tag,
  // and the search cannot close that tag before the layer has closed it.
  assign inner_opens = inner_slot_free & inner_admit & inner_open_request;
  assign middle_opens = middle_slot_free & middle_admit & middle_open_request;
  assign open_now = inner_opens | middle_opens;

  // update the search state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_known <= 1'b0;
      search_open <= 1'b0;
      search_tag <= 6'd0;
      inner_joined <= 1'b0;
      middle_joined <= 1'b0;
      inner_closed <= 1'b0;
      middle_closed <= 1'b0;
      inner_newer <= 1'b0;
      middle_newer <= 1'b0;
    end else begin
      inner_newer <= inner_check & ~search_closed & inner_later;
      middle_newer <= middle_check & ~search_closed & middle_later;
      if (open_now) begin
        search_known <= 1'b1;
        search_open <= 1'b1;
        search_tag <= inner_opens ? inner_check_tag : middle_check_tag;
        inner_joined <= inner_slot_free & inner_admit;
        middle_joined <= middle_slot_free & middle_admit;
        inner_closed <= 1'b0;
        middle_closed <= 1'b0;
      end else begin
        search_open <= search_open & ~search_closing;
        inner_joined <= inner_joined | (inner_slot_free & inner_join);
        middle_joined <= middle_joined | (middle_slot_free & middle_join);
        inner_closed <= inner_closed | inner_staged_close;
        middle_closed <= middle_closed | middle_staged_close;
      end
    end
  end

  // track table ownership
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arriving_busy <= 1'b0;
      issuing_valid <= 1'b0;
      issuing_tag <= 6'd0;
      table_loaded <= 1'b0;
    end else begin
      arriving_busy <= open_now | (arriving_busy & ~copy_now & ~retire_arriving);
      issuing_valid <= copy_now | (issuing_valid & ~table_release & ~retire_issuing);
      table_loaded <= copy_now;
      if (copy_now) begin
        issuing_tag <= search_tag;
      end
    end
  end

  // compute the keys of the hits in the port registers
  // The keys are limited to 0 to 4096 so that one unsigned compare with a
  // held 12-bit position gives the signed window test.
  assign inner_sum_lo = $signed({3'b000, inner_position}) + $signed({{2{cfg_pair_hi[12]}}, cfg_pair_hi}) + 15'sd1;
  assign inner_sum_hi = $signed({3'b000, inner_position}) + $signed({{2{cfg_pair_lo[12]}}, cfg_pair_lo});
  assign middle_sum_lo = $signed({3'b000, middle_position}) - $signed({{2{cfg_pair_hi[12]}}, cfg_pair_hi});
  assign middle_sum_hi = $signed({3'b000, middle_position}) - $signed({{2{cfg_pair_lo[12]}}, cfg_pair_lo}) + 15'sd1;

  // stage the hits and closes with their keys
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inner_staged <= 1'b0;
      inner_staged_close <= 1'b0;
      middle_staged <= 1'b0;
      middle_staged_close <= 1'b0;
    end else begin
      inner_staged <= inner_hit;
      inner_staged_close <= inner_close;
      middle_staged <= middle_hit;
      middle_staged_close <= middle_close;
    end
  end

  always_ff @(posedge clk) begin
    inner_staged_position <= inner_position;
    inner_key_lo <= limit_key(inner_sum_lo);
    inner_key_hi <= limit_key(inner_sum_hi);
    middle_staged_position <= middle_position;
    middle_key_lo <= limit_key(middle_sum_lo);
    middle_key_hi <= limit_key(middle_sum_hi);
  end

  // count and mark the staged hits
  // The held hits are cleared one cycle after a new tag opens. The first hit
  // of the new event is staged three cycles after the open, and no hit of
  // the closed event comes after the open.
  assign inner_count_next = opened ? 7'd0 : inner_count + {6'd0, inner_staged};
  assign inner_held_next = opened ? '0 : inner_held | inner_write;
  assign middle_held_next = opened ? '0 : middle_held | middle_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      opened <= 1'b0;
      inner_count <= 7'd0;
    end else begin
      opened <= open_now;
      inner_count <= inner_count_next;
    end
  end

  // write each hit after the held ones
  assign inner_write = {HITS{inner_staged}} & ~inner_held & {inner_held[HITS-2:0], 1'b1};
  assign middle_write = {HITS{middle_staged}} & ~middle_held & {middle_held[HITS-2:0], 1'b1};

  // compare the staged middle hit with every held inner hit
  // The staged inner hit takes the place of the next inner entry, so a pair
  // whose hits are staged in the same cycle is counted once.
  always_comb begin
    for (int index = 0; index < HITS; index++) begin
      if (inner_held[index]) begin
        below_lo[index] = {1'b0, inner_positions[index]} < middle_key_lo;
        below_hi[index] = {1'b0, inner_positions[index]} < middle_key_hi;
      end else begin
        below_lo[index] = inner_write[index] & ({1'b0, inner_staged_position} < middle_key_lo);
        below_hi[index] = inner_write[index] & ({1'b0, inner_staged_position} < middle_key_hi);
      end
    end
  end

  // hold the compare for the count in the next cycle
  // The middle hit is held from this edge on, so an inner hit staged in the
  // next cycle pairs with it through the partner compare.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counted_valid <= 1'b0;
      counted_entry <= '0;
    end else begin
      counted_valid <= middle_staged;
      counted_entry <= middle_write;
    end
  end

  always_ff @(posedge clk) begin
    counted_below_lo <= below_lo;
    counted_below_hi <= below_hi;
  end

  // count the inner hits below the bounds of the counted middle hit
  assign new_first = thermometer_count(counted_below_lo);
  assign new_last = thermometer_count(counted_below_hi);
  assign new_nonempty = |(counted_below_hi & ~counted_below_lo);

  // compare the staged inner hit with every held middle hit
  always_comb begin
    for (int index = 0; index < HITS; index++) begin
      partner_lo[index] = inner_staged & middle_held[index] & ({1'b0, middle_positions[index]} >= inner_key_lo);
      partner_hi[index] = inner_staged & middle_held[index] & ({1'b0, middle_positions[index]} >= inner_key_hi);
    end
  end

  // compute the next ranges
  // An inner hit staged in the cycle of the count comes after every inner
  // hit in the count, so its bound takes precedence.
  always_comb begin
    for (int index = 0; index < HITS; index++) begin
      if (partner_lo[index]) begin
        first_next[index] = inner_count + 7'd1;
      end else if (counted_entry[index]) begin
        first_next[index] = new_first;
      end else begin
        first_next[index] = arriving_first[index];
      end
      if (partner_hi[index]) begin
        last_next[index] = inner_count + 7'd1;
      end else if (counted_entry[index]) begin
        last_next[index] = new_last;
      end else begin
        last_next[index] = arriving_last[index];
      end
      if (counted_entry[index]) begin
        nonempty_next[index] = new_nonempty | (partner_hi[index] & ~partner_lo[index]);
      end else begin
        nonempty_next[index] = arriving_nonempty[index] | (partner_hi[index] & ~partner_lo[index]);
      end
    end
  end

  // load the arriving ranges that change
  // A bound moves only for a partner compare or the counted entry, and the
  // flag only for partner_hi or the counted entry. With its load low, each
  // field's next value in the code above is the held one. A load is a
  // 13-bit compare and two gates deep.
  assign first_load = partner_lo | counted_entry;
  assign last_load = partner_hi | counted_entry;

  // count a middle hit after the copy
  // A middle hit compared in the cycle of the copy is counted in the next
  // cycle, straight into the issuing table. No inner hit is staged then.
  assign late_count = table_loaded & counted_valid;

  // copy the ranges to the issuing table
  // A middle hit compared in this cycle is not yet counted, so its range
  // joins the remaining ones in the next cycle. copy_now is about seven
  // gates deep, from two 6-bit tag compares.
  assign issuing_load = {HITS{copy_now}} | ({HITS{late_count}} & counted_entry);

  // read the lowest remaining range
  // Leaf 63 + n holds entry n, and each node takes its lower child when that
  // one is valid, so six levels of selects find the lowest entry.
  always_comb begin
    for (int index = 0; index < HITS; index++) begin
      read_tree[HITS - 1 + index].valid = remaining[index];
      read_tree[HITS - 1 + index].middle = 6'(index);
      read_tree[HITS - 1 + index].first = issuing_first[index];
      read_tree[HITS - 1 + index].last = issuing_last[index];
    end
    for (int node = HITS - 2; node >= 0; node--) begin
      read_tree[node] = read_tree[2 * node + 1].valid ? read_tree[2 * node + 1] : read_tree[2 * node + 2];
    end
  end

  // read the late middle hit when no other range remains
  // Its entry comes after every other held middle hit.
  always_comb begin
    read_range = read_tree[0];
    if (!read_tree[0].valid) begin
      read_range.valid = late_count & new_nonempty;
      read_range.middle = counted_middle;
      read_range.first = new_first;
      read_range.last = new_last;
    end
  end

  assign counted_middle = one_hot_index(counted_entry);
  assign range_valid = read_range.valid;
  assign range_middle = read_range.middle;
  assign range_first = read_range.first;
  assign range_last = read_range.last;

  // remove each range as it is read
  assign read_entry = {{(HITS - 1){1'b0}}, range_next & read_tree[0].valid} << read_tree[0].middle;
  assign late_keep = late_count & ~(range_next & ~read_tree[0].valid);

  // The remaining flags stay on the free clock: a read's load comes from
  // range_next, about twelve gates deep through the seed generator, and as
  // a gate enable it missed setup by 0.194 ns in trial t2. They load in 16%
  // of the workload's cycles.
  always_comb begin
    if (copy_now) begin
      remaining_next = nonempty_next & middle_held;
    end else begin
      remaining_next = (remaining & ~read_entry) | ({HITS{late_keep}} & counted_entry & nonempty_next);
    end
  end

  always_ff @(posedge clk) begin
    remaining <= remaining_next;
  end

  // gate the clock of each entry's words and ranges
  // Each gate clocks at most seven flip-flops, within the fanout limit of 8.
  for (genvar index = 0; index < HITS; index++) begin : g_entry
    logic       inner_clk_lo;
    logic       inner_clk_hi;
    logic       middle_clk_lo;
    logic       middle_clk_hi;
    logic       arriving_first_clk;
    logic       arriving_last_clk_lo;
    logic       arriving_last_clk_hi;
    logic       issuing_first_clk;
    logic       issuing_last_clk;
    logic [5:0] inner_position_lo;
    logic [5:0] inner_position_hi;
    logic [5:0] middle_position_lo;
    logic [5:0] middle_position_hi;
    logic [6:0] arriving_first_bound;
    logic [3:0] arriving_last_bound_lo;
    logic [2:0] arriving_last_bound_hi;
    logic       arriving_nonempty_flag;
    logic [6:0] issuing_first_bound;
    logic [6:0] issuing_last_bound;

    // store the inner position on its write
    bc_clock_gate u_inner_gate_lo (
      .clk(clk),
      .enable(inner_write[index]),
      .scan_en(scan_en),
      .gated_clk(inner_clk_lo)
    );

    bc_clock_gate u_inner_gate_hi (
      .clk(clk),
      .enable(inner_write[index]),
      .scan_en(scan_en),
      .gated_clk(inner_clk_hi)
    );

    always_ff @(posedge inner_clk_lo) begin
      inner_position_lo <= inner_staged_position[5:0];
    end

    always_ff @(posedge inner_clk_hi) begin
      inner_position_hi <= inner_staged_position[11:6];
    end

    assign inner_positions[index] = {inner_position_hi, inner_position_lo};

    // store the middle position on its write
    bc_clock_gate u_middle_gate_lo (
      .clk(clk),
      .enable(middle_write[index]),
      .scan_en(scan_en),
      .gated_clk(middle_clk_lo)
    );

    bc_clock_gate u_middle_gate_hi (
      .clk(clk),
      .enable(middle_write[index]),
      .scan_en(scan_en),
      .gated_clk(middle_clk_hi)
    );

    always_ff @(posedge middle_clk_lo) begin
      middle_position_lo <= middle_staged_position[5:0];
    end

    always_ff @(posedge middle_clk_hi) begin
      middle_position_hi <= middle_staged_position[11:6];
    end

    assign middle_positions[index] = {middle_position_hi, middle_position_lo};

    // store the arriving range
    bc_clock_gate u_arriving_first_gate (
      .clk(clk),
      .enable(first_load[index]),
      .scan_en(scan_en),
      .gated_clk(arriving_first_clk)
    );

    bc_clock_gate u_arriving_last_gate_lo (
      .clk(clk),
      .enable(last_load[index]),
      .scan_en(scan_en),
      .gated_clk(arriving_last_clk_lo)
    );

    bc_clock_gate u_arriving_last_gate_hi (
      .clk(clk),
      .enable(last_load[index]),
      .scan_en(scan_en),
      .gated_clk(arriving_last_clk_hi)
    );

    always_ff @(posedge arriving_first_clk) begin
      arriving_first_bound <= first_next[index];
    end

    always_ff @(posedge arriving_last_clk_lo) begin
      arriving_last_bound_lo <= last_next[index][3:0];
    end

    always_ff @(posedge arriving_last_clk_hi) begin
      arriving_last_bound_hi <= last_next[index][6:4];
      arriving_nonempty_flag <= nonempty_next[index];
    end

    assign arriving_first[index] = arriving_first_bound;
    assign arriving_last[index] = {arriving_last_bound_hi, arriving_last_bound_lo};
    assign arriving_nonempty[index] = arriving_nonempty_flag;

    // store the issuing range
    bc_clock_gate u_issuing_first_gate (
      .clk(clk),
      .enable(issuing_load[index]),
      .scan_en(scan_en),
      .gated_clk(issuing_first_clk)
    );

    bc_clock_gate u_issuing_last_gate (
      .clk(clk),
      .enable(issuing_load[index]),
      .scan_en(scan_en),
      .gated_clk(issuing_last_clk)
    );

    always_ff @(posedge issuing_first_clk) begin
      issuing_first_bound <= first_next[index];
    end

    always_ff @(posedge issuing_last_clk) begin
      issuing_last_bound <= last_next[index];
    end

    assign issuing_first[index] = issuing_first_bound;
    assign issuing_last[index] = issuing_last_bound;
  end

  // gate the clock of the held bits in groups of six
  localparam int GROUP = 6;
  localparam int GROUPS = (HITS + GROUP - 1) / GROUP;

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    localparam int LOW = group * GROUP;
    localparam int HIGH = (LOW + GROUP < HITS) ? LOW + GROUP - 1 : HITS - 1;

    logic            inner_held_load;
    logic            middle_held_load;
    logic            inner_held_clk;
    logic            middle_held_clk;
    logic [HIGH:LOW] inner_held_bits;
    logic [HIGH:LOW] middle_held_bits;

    // load the held bits on an open or a write
    assign inner_held_load = opened | (|inner_write[HIGH:LOW]);
    assign middle_held_load = opened | (|middle_write[HIGH:LOW]);

    bc_clock_gate u_inner_held_gate (
      .clk(clk),
      .enable(inner_held_load),
      .scan_en(scan_en),
      .gated_clk(inner_held_clk)
    );

    bc_clock_gate u_middle_held_gate (
      .clk(clk),
      .enable(middle_held_load),
      .scan_en(scan_en),
      .gated_clk(middle_held_clk)
    );

    always_ff @(posedge inner_held_clk or negedge rst_n) begin
      if (!rst_n) begin
        inner_held_bits <= '0;
      end else begin
        inner_held_bits <= inner_held_next[HIGH:LOW];
      end
    end

    always_ff @(posedge middle_held_clk or negedge rst_n) begin
      if (!rst_n) begin
        middle_held_bits <= '0;
      end else begin
        middle_held_bits <= middle_held_next[HIGH:LOW];
      end
    end

    assign inner_held[HIGH:LOW] = inner_held_bits;
    assign middle_held[HIGH:LOW] = middle_held_bits;
  end

  assign table_valid = issuing_valid;
  assign table_tag = issuing_tag;

endmodule
