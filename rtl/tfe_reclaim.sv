// ============================================================================
// tfe_reclaim.sv : page counts, tail page and lap drops
// ============================================================================
module tfe_reclaim #(
  parameter int NUM_BANKS = 16
) (
  input  logic                   clk,
  input  logic                   rst,

  input  logic [12:0]            head,
  input  logic                   page_enter,
  input  logic [7:0]             page_enter_page,

  input  logic                   count_inc,
  input  logic [7:0]             count_inc_page,
  input  logic [8*NUM_BANKS-1:0] count_inc_select,
  input  logic                   count_dec,
  input  logic [7:0]             count_dec_page,
  input  logic [8*NUM_BANKS-1:0] count_dec_select,
  input  logic [7:0]             next_inc_page,
  input  logic [7:0]             next_dec_page,
  input  logic                   hold,
  input  logic [7:0]             hold_page,

  output logic [7:0]             tail,
  output logic [12:0]            tail_word,
  output logic                   lap_drop,
  output logic [7:0]             lap_page,
  output logic                   lap_drop_dec_page,
  output logic [15:0]            lap_drop_group,
  output logic [15:0][7:0]       lap_page_group
);

  localparam int NUM_PAGES = 8 * NUM_BANKS;

  logic [NUM_PAGES-1:0][8:0] count;
  logic [8:0] count_next [NUM_PAGES];
  logic [7:0] tail_plus1;
  logic [7:0] tail_plus2;
  logic [7:0] tail_plus3;
  logic [7:0] tail_before;
  logic       tail_moved;
  logic [3:0] inc_ahead;
  logic [3:0] dec_ahead;
  logic       inc_tail;
  logic       inc_follow;
  logic       inc_after;
  logic       dec_tail;
  logic       dec_follow;
  logic       dec_after;
  logic [8:0] tail_count;
  logic [8:0] follow_count;
  logic [8:0] tail_count_next;
  logic [8:0] follow_count_next;
  logic [8:0] after_count_next;
  logic [7:0] guard_page;
  logic       advance;
  logic [NUM_PAGES-1:0] lap_select;
  logic       lap_drop_next;

  function automatic logic [7:0] page_step(input logic [7:0] page);
    page_step = (page == 8'(NUM_PAGES - 1)) ? 8'd0 : page + 8'd1;
  endfunction

  // Count update of one page. The increment and decrement are formed from
  // the count alone, so the late enables of K4 only select among them.
  function automatic logic [8:0] count_step(
    input logic [8:0] value,
    input logic       clear,
    input logic       up,
    input logic       down
  );
    logic [8:0] plus;
    logic [8:0] minus;
    plus  = value + 9'd1;
    minus = value - 9'd1;
    if (clear)
      count_step = 9'd0;
    else if (up & ~down)
      count_step = plus;
    else if (down & ~up)
      count_step = minus;
    else
      count_step = value;
  endfunction

  // ==========================================================================
  // Page counts
  // ==========================================================================
  // Each count takes its own bits of the one-hot page selects, which are
  // registered a cycle ahead of the update, so no page index reaches all
  // counts through a decoder. Events of consecutive cycles on one page
  // each update the registered count, so they need no merge.
  for (genvar page = 0; page < NUM_PAGES; page++) begin : g_page
    assign count_next[page] = count_step(count[page], lap_drop & lap_select[page],
                                         count_inc & count_inc_select[page], count_dec & count_dec_select[page]);

    always_ff @(posedge clk) begin
      if (rst)
        count[page] <= 9'd0;
      else
        count[page] <= count_next[page];
    end
  end

  // ==========================================================================
  // Tail loop
  // ==========================================================================
  // The counts of the tail page and the one after it are kept in registers
  // with this cycle's updates applied, so the loop holds only the zero test,
  // the head compare and the pointer step. The count two pages ahead is
  // fetched from the array into the follower on each advance.
  // An open on its way to its first count holds its start page.
  assign advance = (tail_count == 9'd0) & (tail != head[12:5]) & ~(hold & (tail == hold_page));

  // The K4 pages are compared in K3 with the tail and the three pages after
  // it. The tail moves at most one page a cycle, so a move registered with
  // the compares shifts the hits by one page.
  always_ff @(posedge clk) begin
    inc_ahead[0] <= (next_inc_page == tail);
    inc_ahead[1] <= (next_inc_page == tail_plus1);
    inc_ahead[2] <= (next_inc_page == tail_plus2);
    inc_ahead[3] <= (next_inc_page == tail_plus3);
    dec_ahead[0] <= (next_dec_page == tail);
    dec_ahead[1] <= (next_dec_page == tail_plus1);
    dec_ahead[2] <= (next_dec_page == tail_plus2);
    dec_ahead[3] <= (next_dec_page == tail_plus3);
  end

  assign inc_tail   = tail_moved ? inc_ahead[1] : inc_ahead[0];
  assign inc_follow = tail_moved ? inc_ahead[2] : inc_ahead[1];
  assign inc_after  = tail_moved ? inc_ahead[3] : inc_ahead[2];
  assign dec_tail   = tail_moved ? dec_ahead[1] : dec_ahead[0];
  assign dec_follow = tail_moved ? dec_ahead[2] : dec_ahead[1];
  assign dec_after  = tail_moved ? dec_ahead[3] : dec_ahead[2];

  // A lap drop is raised only while the tail count is not zero, which also
  // stops the advance, so it always clears the tail page it was decided on.
  assign tail_count_next   = count_step(tail_count, lap_drop, count_inc & inc_tail, count_dec & dec_tail);
  assign follow_count_next = count_step(follow_count, 1'b0, count_inc & inc_follow, count_dec & dec_follow);
  assign after_count_next  = count_step(count[tail_plus2], 1'b0, count_inc & inc_after, count_dec & dec_after);

  always_ff @(posedge clk) begin
    if (rst)
      tail_moved <= 1'b0;
    else
      tail_moved <= advance;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tail_before  <= 8'(NUM_PAGES - 1);
      tail         <= 8'd0;
      tail_plus1   <= 8'd1;
      tail_plus2   <= 8'd2;
      tail_plus3   <= 8'd3;
      tail_count   <= 9'd0;
      follow_count <= 9'd0;
    end else if (advance) begin
      tail_before  <= tail;
      tail         <= tail_plus1;
      tail_plus1   <= tail_plus2;
      tail_plus2   <= tail_plus3;
      tail_plus3   <= page_step(tail_plus3);
      tail_count   <= follow_count_next;
      follow_count <= after_count_next;
    end else begin
      tail_count   <= tail_count_next;
      follow_count <= follow_count_next;
    end
  end

`ifndef SYNTHESIS
  // The checks of this unit start once its reset has acted: until then its
  // flops and macros hold their power-up contents.
  bit checks_on;

  initial checks_on = 1'b0;

  always @(posedge clk) begin
    if (rst)
      checks_on <= 1'b1;
  end

  // Update of one count by full page compares
  function automatic logic [8:0] page_update(
    input logic [8:0] value,
    input logic [7:0] page,
    input logic       clear,
    input logic [7:0] clear_page,
    input logic       inc,
    input logic [7:0] inc_page,
    input logic       dec,
    input logic [7:0] dec_page
  );
    page_update = count_step(value, clear & (clear_page == page), inc & (inc_page == page), dec & (dec_page == page));
  endfunction

  // The registered hits give the updates of the full page compares.
  always_ff @(posedge clk) begin
    if (checks_on & ~rst & (tail_count_next != page_update(tail_count, tail, lap_drop, lap_page,
                                               count_inc, count_inc_page, count_dec, count_dec_page)))
      $error("tfe_reclaim: tail count update differs from the page compare");
    if (checks_on & ~rst & (follow_count_next != page_update(follow_count, tail_plus1, lap_drop, lap_page,
                                                 count_inc, count_inc_page, count_dec, count_dec_page)))
      $error("tfe_reclaim: follow count update differs from the page compare");
    if (checks_on & ~rst & (after_count_next != page_update(count[tail_plus2], tail_plus2, lap_drop, lap_page,
                                                count_inc, count_inc_page, count_dec, count_dec_page)))
      $error("tfe_reclaim: after count update differs from the page compare");
    if (checks_on & ~rst & lap_drop & (lap_page != tail))
      $error("tfe_reclaim: lap drop on page %0d away from the tail %0d", lap_page, tail);
    if (checks_on & ~rst & (lap_drop_dec_page != (lap_drop & (lap_page == count_dec_page))))
      $error("tfe_reclaim: lap drop decrement page hit differs from the page compare");
  end
`endif

  assign tail_word = {tail, 5'd0};

  // ==========================================================================
  // Guard page
  // ==========================================================================
  // Entering page p frees page p+1 if the tail still holds it. A tail count
  // of zero means the tail is already leaving that page. The entered page is
  // compared with the page before the tail, which keeps the page step off
  // the lap drop path.
  assign guard_page    = page_step(page_enter_page);
  assign lap_drop_next = page_enter & (page_enter_page == tail_before) & (tail_count != 9'd0);

  // Lap drop on the page that the K4 decrement leaves
  always_ff @(posedge clk) begin
    if (rst)
      lap_drop_dec_page <= 1'b0;
    else
      lap_drop_dec_page <= lap_drop_next & (next_dec_page == tail);
  end

  // Kept like the copies below, or synthesis merges it into one of them.
  (* keep *)
  always_ff @(posedge clk) begin
    if (rst)
      lap_drop <= 1'b0;
    else
      lap_drop <= lap_drop_next;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    lap_page <= guard_page;
  end

  // Lap page one-hot for the counts
  always_ff @(posedge clk) begin
    for (int page = 0; page < NUM_PAGES; page++) begin
      lap_select[page] <= (guard_page == 8'(page));
    end
  end

`ifndef SYNTHESIS
  // The one-hot selects name the same page as the indexes.
  always_ff @(posedge clk) begin
    if (checks_on & ~rst & count_inc & (count_inc_select != (NUM_PAGES'(1) << count_inc_page)))
      $error("tfe_reclaim: increment select does not match page %0d", count_inc_page);
    if (checks_on & ~rst & count_dec & (count_dec_select != (NUM_PAGES'(1) << count_dec_page)))
      $error("tfe_reclaim: decrement select does not match page %0d", count_dec_page);
    if (checks_on & ~rst & lap_drop & (lap_select != (NUM_PAGES'(1) << lap_page)))
      $error("tfe_reclaim: lap select does not match page %0d", lap_page);
  end
`endif

  // Table copies
  // Each group of 16 table entries has its own copy of the lap drop, loaded
  // on the same edge as lap_drop, so no one flop drives the whole table.
  for (genvar group = 0; group < 16; group++) begin : g_lap_copy
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst)
        lap_drop_group[group] <= 1'b0;
      else
        lap_drop_group[group] <= lap_drop_next;
    end

    (* keep *)
    always_ff @(posedge clk) begin
      lap_page_group[group] <= guard_page;
    end
  end

endmodule
