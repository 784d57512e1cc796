// Pair search

module bc_pair_search (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [12:0] cfg_pair_lo,
  input  logic [12:0] cfg_pair_hi,
  input  logic        inner_check,
  input  logic [5:0]  inner_check_tag,
  input  logic        inner_accept,
  output logic        inner_admit,
  output logic        inner_bypass,
  input  logic        middle_check,
  input  logic [5:0]  middle_check_tag,
  input  logic        middle_accept,
  output logic        middle_admit,
  output logic        middle_bypass,
  input  logic [11:0] inner_offer_position,
  input  logic [11:0] middle_offer_position,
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
  output logic [63:0] table_nonempty,
  input  logic [63:0] range_select,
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

  // issuing event
  logic [HITS-1:0][6:0] issuing_first;
  logic [HITS-1:0][6:0] issuing_last;
  logic [HITS-1:0]      issuing_nonempty;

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
  logic [12:0]        inner_key_lo;
  logic [12:0]        inner_key_hi;
  logic [12:0]        middle_key_lo;
  logic [12:0]        middle_key_hi;
  logic [HITS-1:0]    inner_write;
  logic [HITS-1:0]    middle_write;
  logic [HITS-1:0]    below_lo;
  logic [HITS-1:0]    below_hi;
  logic [HITS-1:0]    partner_lo;
  logic [HITS-1:0]    partner_hi;
  logic [6:0]         new_first;
  logic [6:0]         new_last;
  logic               new_nonempty;
  logic [6:0]         inner_count_next;
  logic [HITS-1:0][6:0] first_next;
  logic [HITS-1:0][6:0] last_next;
  logic [HITS-1:0]      nonempty_next;

  // close the search tag
  assign inner_done = inner_closed | inner_close | (inner_newer & ~inner_joined);
  assign middle_done = middle_closed | middle_close | (middle_newer & ~middle_joined);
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

  // open a new search tag
  assign inner_opens = inner_accept & inner_admit & inner_open_request;
  assign middle_opens = middle_accept & middle_admit & middle_open_request;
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
        inner_joined <= inner_accept & inner_admit;
        middle_joined <= middle_accept & middle_admit;
        inner_closed <= 1'b0;
        middle_closed <= 1'b0;
      end else begin
        search_open <= search_open & ~search_closing;
        inner_joined <= inner_joined | (inner_accept & inner_join);
        middle_joined <= middle_joined | (middle_accept & middle_join);
        inner_closed <= inner_closed | inner_close;
        middle_closed <= middle_closed | middle_close;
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

  // count and mark the arriving hits
  // The held hits are cleared one cycle after a new tag opens. The first hit
  // of the new event reaches the search two cycles after the open, and no
  // hit of the closed event comes after the open.
  assign inner_count_next = opened ? 7'd0 : inner_count + {6'd0, inner_hit};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      opened <= 1'b0;
      inner_count <= 7'd0;
      inner_held <= '0;
      middle_held <= '0;
    end else begin
      opened <= open_now;
      inner_count <= inner_count_next;
      inner_held <= opened ? '0 : inner_held | inner_write;
      middle_held <= opened ? '0 : middle_held | middle_write;
    end
  end

  // compute the keys of the offered hits
  // The keys are limited to 0 to 4096 so that one unsigned compare with a
  // held 12-bit position gives the signed window test. They are registered
  // from the offered word every cycle, so in the cycle after a transfer they
  // belong to the word in the port register.
  assign inner_sum_lo = $signed({3'b000, inner_offer_position}) + $signed({{2{cfg_pair_hi[12]}}, cfg_pair_hi}) + 15'sd1;
  assign inner_sum_hi = $signed({3'b000, inner_offer_position}) + $signed({{2{cfg_pair_lo[12]}}, cfg_pair_lo});
  assign middle_sum_lo = $signed({3'b000, middle_offer_position}) - $signed({{2{cfg_pair_hi[12]}}, cfg_pair_hi});
  assign middle_sum_hi = $signed({3'b000, middle_offer_position}) - $signed({{2{cfg_pair_lo[12]}}, cfg_pair_lo}) + 15'sd1;

  always_ff @(posedge clk) begin
    inner_key_lo <= limit_key(inner_sum_lo);
    inner_key_hi <= limit_key(inner_sum_hi);
    middle_key_lo <= limit_key(middle_sum_lo);
    middle_key_hi <= limit_key(middle_sum_hi);
  end

  // write each hit after the held ones
  assign inner_write = {HITS{inner_hit}} & ~inner_held & {inner_held[HITS-2:0], 1'b1};
  assign middle_write = {HITS{middle_hit}} & ~middle_held & {middle_held[HITS-2:0], 1'b1};

  // compare the arriving middle hit with every held inner hit
  // The arriving inner hit takes the place of the next inner entry, so a pair
  // whose hits arrive in the same cycle is counted once.
  always_comb begin
    for (int index = 0; index < HITS; index++) begin
      if (inner_held[index]) begin
        below_lo[index] = {1'b0, inner_positions[index]} < middle_key_lo;
        below_hi[index] = {1'b0, inner_positions[index]} < middle_key_hi;
      end else begin
        below_lo[index] = inner_write[index] & ({1'b0, inner_position} < middle_key_lo);
        below_hi[index] = inner_write[index] & ({1'b0, inner_position} < middle_key_hi);
      end
    end
  end

  assign new_first = thermometer_count(below_lo);
  assign new_last = thermometer_count(below_hi);
  assign new_nonempty = |(below_hi & ~below_lo);

  // compare the arriving inner hit with every held middle hit
  always_comb begin
    for (int index = 0; index < HITS; index++) begin
      partner_lo[index] = inner_hit & middle_held[index] & ({1'b0, middle_positions[index]} >= inner_key_lo);
      partner_hi[index] = inner_hit & middle_held[index] & ({1'b0, middle_positions[index]} >= inner_key_hi);
    end
  end

  // compute the next ranges
  always_comb begin
    for (int index = 0; index < HITS; index++) begin
      if (middle_write[index]) begin
        first_next[index] = new_first;
        last_next[index] = new_last;
        nonempty_next[index] = new_nonempty;
      end else begin
        first_next[index] = partner_lo[index] ? inner_count + 7'd1 : arriving_first[index];
        last_next[index] = partner_hi[index] ? inner_count + 7'd1 : arriving_last[index];
        nonempty_next[index] = arriving_nonempty[index] | (partner_hi[index] & ~partner_lo[index]);
      end
    end
  end

  // store the arriving event
  always_ff @(posedge clk) begin
    for (int index = 0; index < HITS; index++) begin
      if (inner_write[index]) begin
        inner_positions[index] <= inner_position;
      end
      if (middle_write[index]) begin
        middle_positions[index] <= middle_position;
      end
    end
    arriving_first <= first_next;
    arriving_last <= last_next;
    arriving_nonempty <= nonempty_next;
  end

  // copy the ranges to the issuing table
  always_ff @(posedge clk) begin
    if (copy_now) begin
      issuing_first <= first_next;
      issuing_last <= last_next;
      for (int index = 0; index < HITS; index++) begin
        issuing_nonempty[index] <= nonempty_next[index] & (middle_held[index] | middle_write[index]);
      end
    end
  end

  // read one range
  always_comb begin
    range_first = 7'd0;
    range_last = 7'd0;
    for (int index = 0; index < HITS; index++) begin
      range_first = range_first | (issuing_first[index] & {7{range_select[index]}});
      range_last = range_last | (issuing_last[index] & {7{range_select[index]}});
    end
  end

  assign table_valid = issuing_valid;
  assign table_tag = issuing_tag;
  assign table_nonempty = issuing_nonempty;

endmodule
