// ============================================================================
// nosean_tfe.sv : Nosean-TFE top level
// ============================================================================
module nosean_tfe #(
  parameter int NUM_BANKS = 16
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  input  logic         in_last,

  input  logic         ack_valid,
  output logic         ack_ready,
  input  logic [63:0]  ack_data,

  output logic         eg0_valid,
  input  logic         eg0_ready,
  output logic [127:0] eg0_data,
  output logic [7:0]   eg0_conn,
  output logic [31:0]  eg0_seq,
  output logic [10:0]  eg0_len,
  output logic         eg0_last,
  output logic         eg0_abort,

  output logic         eg1_valid,
  input  logic         eg1_ready,
  output logic [127:0] eg1_data,
  output logic [7:0]   eg1_conn,
  output logic [31:0]  eg1_seq,
  output logic [10:0]  eg1_len,
  output logic         eg1_last,
  output logic         eg1_abort,

  output logic         eg2_valid,
  input  logic         eg2_ready,
  output logic [127:0] eg2_data,
  output logic [7:0]   eg2_conn,
  output logic [31:0]  eg2_seq,
  output logic [10:0]  eg2_len,
  output logic         eg2_last,
  output logic         eg2_abort,

  output logic         eg3_valid,
  input  logic         eg3_ready,
  output logic [127:0] eg3_data,
  output logic [7:0]   eg3_conn,
  output logic [31:0]  eg3_seq,
  output logic [10:0]  eg3_len,
  output logic         eg3_last,
  output logic         eg3_abort,

  input  logic         rr_clk,
  input  logic         rr_rst_n,
  input  logic         rr_in_valid,
  input  logic [63:0]  rr_in_data,
  output logic         rr_out_valid,
  output logic [63:0]  rr_out_data,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

  localparam int NUM_SLICES = (NUM_BANKS + 1) / 2;
  localparam int WEST_BANKS = NUM_BANKS / 2;

  // Scan chains are stitched after synthesis.
  assign scan_out = 17'd0;

  // ==========================================================================
  // Resets
  // ==========================================================================
  logic        rst;
  logic        rst_ahead;
  logic [15:0] rst_table;
  logic        rr_rst;
  logic        rr_rst_ahead;

  tfe_reset_sync #(
    .COPIES (16)
  ) u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_ahead (rst_ahead),
    .rst       (rst),
    .rst_copy  (rst_table)
  );

  tfe_reset_sync u_ring_reset (
    .clk       (rr_clk),
    .rst_n_in  (rr_rst_n),
    .scan_mode (scan_mode),
    .rst_ahead (rr_rst_ahead),
    .rst       (rr_rst),
    .rst_copy  ()
  );

  // ==========================================================================
  // Ingress
  // ==========================================================================
  logic [NUM_BANKS-1:0] wr_bank_mask;
  logic [7:0]   wr_row;
  logic [127:0] wr_data_left;
  logic [127:0] wr_data_right;
  logic [12:0]  head;
  logic [12:0]  head_sched;
  logic         head_moved;
  logic         msg_start;
  logic [12:0]  msg_start_word;
  logic         page_enter;
  logic [7:0]   page_enter_page;

  tfe_ingress #(
    .NUM_BANKS (NUM_BANKS)
  ) u_ingress (
    .clk             (clk),
    .rst             (rst),
    .rst_ahead       (rst_ahead),
    .scan_en         (scan_en),
    .in_valid        (in_valid),
    .in_ready        (in_ready),
    .in_data         (in_data),
    .in_last         (in_last),
    .wr_bank_mask    (wr_bank_mask),
    .wr_row          (wr_row),
    .wr_data_left    (wr_data_left),
    .wr_data_right   (wr_data_right),
    .head            (head),
    .head_sched      (head_sched),
    .head_moved      (head_moved),
    .msg_start       (msg_start),
    .msg_start_word  (msg_start_word),
    .page_enter      (page_enter),
    .page_enter_page (page_enter_page)
  );

  // ==========================================================================
  // Crossbar and banks
  // ==========================================================================
  logic [3:0][NUM_BANKS-1:0]  req_mask;
  logic [3:0][7:0]            req_row;
  logic [3:0]                 grant;
  logic [NUM_BANKS-1:0]       bank_en;
  logic [NUM_BANKS-1:0]       bank_we;
  logic [NUM_BANKS-1:0][7:0]  bank_row;
  logic [NUM_BANKS-1:0][1:0]  bank_lane;
  logic [2*NUM_SLICES-1:0]         rd_valid;
  logic [2*NUM_SLICES-1:0][1:0]    rd_lane;
  logic [2*NUM_SLICES-1:0][127:0]  rd_data;
  logic [NUM_SLICES-1:0][3:0][127:0] lane_part;
  logic [3:0][127:0]          lane_data;

  tfe_xbar_arb #(
    .NUM_BANKS (NUM_BANKS)
  ) u_arb (
    .clk       (clk),
    .rst       (rst),
    .wr_bank_mask (wr_bank_mask),
    .wr_row    (wr_row),
    .req_mask  (req_mask),
    .req_row   (req_row),
    .grant     (grant),
    .bank_en   (bank_en),
    .bank_we   (bank_we),
    .bank_row  (bank_row),
    .bank_lane (bank_lane)
  );

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank
    tfe_bank u_bank (
      .clk       (clk),
      .rst       (rst),
      .scan_en   (scan_en),
      .wr_en     (bank_we[bank]),
      .wr_row    (bank_row[bank]),
      .wr_data   ((bank < WEST_BANKS) ? wr_data_left : wr_data_right),
      .rd_en     (bank_en[bank]),
      .rd_row    (bank_row[bank]),
      .rd_lane   (bank_lane[bank]),
      .rd_valid  (rd_valid[bank]),
      .rd_lane_q (rd_lane[bank]),
      .rd_data   (rd_data[bank])
    );
  end

  // An odd bank count leaves the last slice with one bank.
  for (genvar bank = NUM_BANKS; bank < 2 * NUM_SLICES; bank++) begin : g_empty
    assign rd_valid[bank] = 1'b0;
    assign rd_lane[bank]  = 2'd0;
    assign rd_data[bank]  = 128'd0;
  end

  for (genvar slice = 0; slice < NUM_SLICES; slice++) begin : g_slice
    tfe_xbar_slice u_slice (
      .rd_valid  (rd_valid[2*slice +: 2]),
      .rd_lane   (rd_lane[2*slice +: 2]),
      .rd_data   (rd_data[2*slice +: 2]),
      .lane_part (lane_part[slice])
    );
  end

  always_comb begin
    lane_data = '0;
    for (int slice = 0; slice < NUM_SLICES; slice++) begin
      lane_data = lane_data | lane_part[slice];
    end
  end

  // ==========================================================================
  // Lanes
  // ==========================================================================
  logic [12:0]       tail_word;
  logic [3:0]        slot_free;
  logic [3:0]        slot_load;
  logic [7:0]        slot_conn;
  logic [12:0]       slot_word;
  logic [6:0]        slot_words;
  logic [31:0]       slot_seq;
  logic [7:0]        query_conn;
  logic [3:0]        query_hit;
  logic [3:0]        resend_valid;
  logic [3:0][7:0]   resend_conn;
  logic [3:0]        resend_take;
  logic [3:0][7:0]   cur_conn;
  logic [3:0][7:0]   slot_conn_q;
  logic [3:0]        table_cur_dropped;
  logic [3:0]        table_slot_dropped;
  logic              load_dropped;
  logic [3:0]        eg_valid;
  logic [3:0]        eg_ready;
  logic [3:0][127:0] eg_data;
  logic [3:0][7:0]   eg_conn;
  logic [3:0][31:0]  eg_seq;
  logic [3:0][10:0]  eg_len;
  logic [3:0]        eg_last;
  logic [3:0]        eg_abort;
  logic [3:0]        seg_done;

  assign eg_ready = {eg3_ready, eg2_ready, eg1_ready, eg0_ready};

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    tfe_lane #(
      .NUM_BANKS (NUM_BANKS)
    ) u_lane (
      .clk          (clk),
      .rst          (rst),
      .rst_ahead    (rst_ahead),
      .scan_en      (scan_en),
      .slot_free    (slot_free[lane]),
      .slot_load    (slot_load[lane]),
      .slot_conn    (slot_conn),
      .slot_word    (slot_word),
      .slot_words   (slot_words),
      .slot_seq     (slot_seq),
      .query_conn   (query_conn),
      .query_hit    (query_hit[lane]),
      .resend_valid (resend_valid[lane]),
      .resend_conn  (resend_conn[lane]),
      .resend_take  (resend_take[lane]),
      .cur_conn     (cur_conn[lane]),
      .table_cur_dropped  (table_cur_dropped[lane]),
      .slot_conn_q        (slot_conn_q[lane]),
      .table_slot_dropped (table_slot_dropped[lane]),
      .load_dropped       (load_dropped),
      .tail_word    (tail_word),
      .head         (head),
      .req_mask     (req_mask[lane]),
      .req_row      (req_row[lane]),
      .grant        (grant[lane]),
      .lane_data    (lane_data[lane]),
      .eg_valid     (eg_valid[lane]),
      .eg_ready     (eg_ready[lane]),
      .eg_data      (eg_data[lane]),
      .eg_conn      (eg_conn[lane]),
      .eg_seq       (eg_seq[lane]),
      .eg_len       (eg_len[lane]),
      .eg_last      (eg_last[lane]),
      .eg_abort     (eg_abort[lane]),
      .seg_done     (seg_done[lane])
    );

`ifndef SYNTHESIS
    // The registered dropped flags give what a direct read of the table would.
    // The checks of the top start with the connection table's, once the
    // reset has acted.
    always_ff @(posedge clk) begin
      if (u_table.checks_on & ~rst & (u_table.open[cur_conn[lane]] !== 1'bx)
          & (u_lane.cur_dropped !== u_table.dropped[cur_conn[lane]]))
        $error("nosean_tfe: lane %0d dropped flag of connection %0d differs from the table", lane, cur_conn[lane]);
      if (u_table.checks_on & ~rst & (u_table.open[slot_conn_q[lane]] !== 1'bx)
          & (u_lane.slot_dropped !== u_table.dropped[slot_conn_q[lane]]))
        $error("nosean_tfe: lane %0d slot dropped flag of connection %0d differs from the table", lane,
               slot_conn_q[lane]);
    end
`endif
  end

  assign eg0_valid = eg_valid[0];
  assign eg0_data  = eg_data[0];
  assign eg0_conn  = eg_conn[0];
  assign eg0_seq   = eg_seq[0];
  assign eg0_len   = eg_len[0];
  assign eg0_last  = eg_last[0];
  assign eg0_abort = eg_abort[0];

  assign eg1_valid = eg_valid[1];
  assign eg1_data  = eg_data[1];
  assign eg1_conn  = eg_conn[1];
  assign eg1_seq   = eg_seq[1];
  assign eg1_len   = eg_len[1];
  assign eg1_last  = eg_last[1];
  assign eg1_abort = eg_abort[1];

  assign eg2_valid = eg_valid[2];
  assign eg2_data  = eg_data[2];
  assign eg2_conn  = eg_conn[2];
  assign eg2_seq   = eg_seq[2];
  assign eg2_len   = eg_len[2];
  assign eg2_last  = eg_last[2];
  assign eg2_abort = eg_abort[2];

  assign eg3_valid = eg_valid[3];
  assign eg3_data  = eg_data[3];
  assign eg3_conn  = eg_conn[3];
  assign eg3_seq   = eg_seq[3];
  assign eg3_len   = eg_len[3];
  assign eg3_last  = eg_last[3];
  assign eg3_abort = eg_abort[3];

  // ==========================================================================
  // State macros
  // ==========================================================================
  logic [1:0]        s_rd_en;
  logic [6:0]        s_rd_addr;
  logic [1:0][63:0]  s_rd_data;
  logic [1:0]        s_wr_en;
  logic [6:0]        s_wr_addr;
  logic [63:0]       s_wr_data;
  logic [63:0]       s_wr_mask;
  logic [1:0]        a_rd_en;
  logic [6:0]        a_rd_addr;
  logic [1:0][63:0]  a_rd_data;
  logic [1:0]        a_wr_en;
  logic [6:0]        a_wr_addr;
  logic [63:0]       a_wr_data;

  for (genvar half = 0; half < 2; half++) begin : g_state
    tfe_state_ram u_send (
      .rclk      (clk),
      .wclk      (clk),
      .ren_in    (s_rd_en[half]),
      .wen_in    (s_wr_en[half]),
      .raddr_in  (s_rd_addr),
      .waddr_in  (s_wr_addr),
      .wdata_in  (s_wr_data),
      .wmask_in  (s_wr_mask),
      .rdata_out (s_rd_data[half])
    );

    tfe_state_ram u_ack (
      .rclk      (clk),
      .wclk      (clk),
      .ren_in    (a_rd_en[half]),
      .wen_in    (a_wr_en[half]),
      .raddr_in  (a_rd_addr),
      .waddr_in  (a_wr_addr),
      .wdata_in  (a_wr_data),
      .wmask_in  ({64{1'b1}}),
      .rdata_out (a_rd_data[half])
    );
  end

  // ==========================================================================
  // Connection table and reclamation
  // ==========================================================================
  logic [255:0] eligible;
  logic         table_wr;
  logic [7:0]   table_conn_next;
  logic         table_write_ahead;
  logic [7:0]   table_wr_conn;
  logic         table_wr_open;
  logic         table_wr_dropped;
  logic [7:0]   table_wr_page;
  logic [255:0] table_wr_select;
  logic [15:0]  table_wr_force;
  logic [15:0]  table_wr_if_live;
  logic [15:0]  table_wr_group_open;
  logic [15:0]  table_wr_group_dropped;
  logic [15:0]  table_wr_group_rewind;
  logic [15:0]  table_wr_group_clear;
  logic [15:0]  table_wr_group_window;
  logic [15:0][12:0] table_wr_group_una_word;
  logic [15:0][12:0] table_wr_group_wnd_words;
  logic         table_open;
  logic         table_dropped;
  logic         seen_valid;
  logic [7:0]   seen_conn;
  logic [1:0]   seen_value;
  logic [15:0]  select_group;
  logic [15:0]  select_member;
  logic         block_valid;
  logic         unblock_valid;
  logic [15:0][3:0] pick_member;
  logic [3:0]   pick_group;
  logic         pick_open;
  logic         pick_dropped;
  logic [12:0]  pick_una_word;
  logic [12:0]  pick_wnd_words;
  logic [1:0]   pick_rewind_gen;
  logic [7:0]   status_conn;
  logic [31:0]  status_word;
  logic         status_open_valid;
  logic         status_open_started;
  logic [7:0]   status_open_conn;
  logic [12:0]  status_open_word;
  logic [12:0]  status_open_wnd;
  logic         lap_count;
  logic         lap_drop;
  logic [7:0]   lap_page;
  logic [15:0]  lap_drop_group;
  logic [15:0][7:0] lap_page_group;
  logic [7:0]   tail;
  logic         count_inc;
  logic [7:0]   count_inc_page;
  logic         count_dec;
  logic [7:0]   count_dec_page;
  logic [8*NUM_BANKS-1:0] count_inc_select;
  logic [8*NUM_BANKS-1:0] count_dec_select;
  logic [7:0]   next_inc_page;
  logic [7:0]   next_dec_page;
  logic         lap_drop_dec_page;
  logic         hold;
  logic [7:0]   hold_page;

  tfe_conn_table u_table (
    .clk                  (clk),
    .rst                  (rst),
    .rst_group            (rst_table),
    .wr_valid             (table_wr),
    .wr_open              (table_wr_open),
    .wr_dropped           (table_wr_dropped),
    .wr_page              (table_wr_page),
    .wr_select            (table_wr_select),
    .wr_force             (table_wr_force),
    .wr_if_live           (table_wr_if_live),
    .wr_group_open        (table_wr_group_open),
    .wr_group_dropped     (table_wr_group_dropped),
    .wr_group_rewind      (table_wr_group_rewind),
    .wr_group_clear       (table_wr_group_clear),
    .wr_group_window      (table_wr_group_window),
    .wr_group_una_word    (table_wr_group_una_word),
    .wr_group_wnd_words   (table_wr_group_wnd_words),
    .seen_valid           (seen_valid),
    .seen_value           (seen_value),
    .select_group         (select_group),
    .select_member        (select_member),
    .block_valid          (block_valid),
    .unblock_valid        (unblock_valid),
    .head_moved           (head_moved),
    .lap_drop             (lap_drop),
    .lap_page             (lap_page),
    .lap_drop_group       (lap_drop_group),
    .lap_page_group       (lap_page_group),
    .lap_count            (lap_count),
    .pick_member          (pick_member),
    .pick_group           (pick_group),
    .pick_open            (pick_open),
    .pick_dropped         (pick_dropped),
    .pick_una_word        (pick_una_word),
    .pick_wnd_words       (pick_wnd_words),
    .pick_rewind_gen      (pick_rewind_gen),
    .ack_conn_next        (table_conn_next),
    .ack_write_ahead      (table_write_ahead),
    .ack_open             (table_open),
    .ack_dropped          (table_dropped),
    .status_conn          (status_conn),
    .status_open_valid    (status_open_valid),
    .status_open_started  (status_open_started),
    .status_open_conn     (status_open_conn),
    .status_open_word     (status_open_word),
    .status_open_wnd      (status_open_wnd),
    .status_head          (head),
    .status_word          (status_word),
    .lane_cur_conn        (cur_conn),
    .lane_slot_conn       (slot_conn_q),
    .load_conn            (slot_conn),
    .lane_cur_dropped     (table_cur_dropped),
    .lane_slot_dropped    (table_slot_dropped),
    .load_dropped         (load_dropped),
    .eligible             (eligible)
  );

  tfe_reclaim #(
    .NUM_BANKS (NUM_BANKS)
  ) u_reclaim (
    .clk               (clk),
    .rst               (rst),
    .head              (head),
    .page_enter        (page_enter),
    .page_enter_page   (page_enter_page),
    .count_inc         (count_inc),
    .count_inc_page    (count_inc_page),
    .count_inc_select  (count_inc_select),
    .count_dec         (count_dec),
    .count_dec_page    (count_dec_page),
    .count_dec_select  (count_dec_select),
    .next_inc_page     (next_inc_page),
    .next_dec_page     (next_dec_page),
    .hold              (hold),
    .hold_page         (hold_page),
    .tail              (tail),
    .tail_word         (tail_word),
    .lap_drop          (lap_drop),
    .lap_page          (lap_page),
    .lap_drop_dec_page (lap_drop_dec_page),
    .lap_drop_group    (lap_drop_group),
    .lap_page_group    (lap_page_group)
  );

  // ==========================================================================
  // Pick and acknowledge pipelines
  // ==========================================================================
  logic [6:0]   mss_words;
  logic         cmd_valid;
  logic         cmd_ready;
  logic         cmd_open;
  logic [7:0]   cmd_conn;
  logic [31:0]  cmd_open_seq;
  logic [12:0]  cmd_open_wnd;
  logic         open_pending;
  logic         probe_request;
  logic [7:0]   probe_conn;
  logic         probe_clear;
  logic         open_take;
  logic [7:0]   open_conn;
  logic [31:0]  open_seq;
  logic [12:0]  open_word;
  logic         drop_valid;
  logic [7:0]   drop_conn;
  logic         count_ack_ignored;
  logic         count_ack_beyond_head;
  logic         count_ack_discarded;
  logic         count_protocol_error;

  tfe_sched #(
    .NUM_BANKS (NUM_BANKS)
  ) u_sched (
    .clk             (clk),
    .rst             (rst),
    .eligible        (eligible),
    .mss_words       (mss_words),
    .head            (head_sched),
    .head_moved      (head_moved),
    .tail_word       (tail_word),
    .pick_member     (pick_member),
    .pick_group      (pick_group),
    .pick_open       (pick_open),
    .pick_dropped    (pick_dropped),
    .pick_una_word   (pick_una_word),
    .pick_wnd_words  (pick_wnd_words),
    .pick_rewind_gen (pick_rewind_gen),
    .table_wr        (table_wr),
    .table_wr_conn   (table_wr_conn),
    .table_wr_open   (table_wr_open),
    .table_wr_dropped (table_wr_dropped),
    .table_wr_page   (table_wr_page),
    .lap_drop        (lap_drop),
    .lap_page        (lap_page),
    .seen_valid      (seen_valid),
    .seen_conn       (seen_conn),
    .seen_value      (seen_value),
    .select_group    (select_group),
    .select_member   (select_member),
    .block_valid     (block_valid),
    .unblock_valid   (unblock_valid),
    .s_rd_en         (s_rd_en),
    .s_rd_addr       (s_rd_addr),
    .s_rd_data_even  (s_rd_data[0]),
    .s_rd_data_odd   (s_rd_data[1]),
    .s_wr_en         (s_wr_en),
    .s_wr_addr       (s_wr_addr),
    .s_wr_data       (s_wr_data),
    .s_wr_mask       (s_wr_mask),
    .open_take       (open_take),
    .open_conn       (open_conn),
    .open_seq        (open_seq),
    .open_word       (open_word),
    .probe_request   (probe_request),
    .probe_conn      (probe_conn),
    .probe_clear     (probe_clear),
    .drop_valid      (drop_valid),
    .drop_conn       (drop_conn),
    .slot_free       (slot_free),
    .slot_load       (slot_load),
    .slot_conn       (slot_conn),
    .slot_word       (slot_word),
    .slot_words      (slot_words),
    .slot_seq        (slot_seq),
    .query_conn      (query_conn),
    .query_hit       (query_hit),
    .resend_valid    (resend_valid),
    .resend_conn     (resend_conn),
    .resend_take     (resend_take)
  );

`ifndef SYNTHESIS
  // The split pick read and the followed live state give what a direct read
  // of the table would.
  always_ff @(posedge clk) begin
    if (u_table.checks_on & ~rst & u_sched.p1_valid & ~u_sched.p1_config) begin
      if ({pick_open, pick_dropped, pick_una_word, pick_wnd_words, pick_rewind_gen} !=
          {u_table.open[u_sched.p1_conn], u_table.dropped[u_sched.p1_conn], u_table.una_word[u_sched.p1_conn],
           u_table.wnd_words[u_sched.p1_conn], u_table.rewind_gen[u_sched.p1_conn]})
        $error("nosean_tfe: pick read of connection %0d differs from the table", u_sched.p1_conn);
    end
    if (u_table.checks_on & ~rst & (slot_load != ({4{u_sched.p5_load & u_table.open[slot_conn] & ~u_table.dropped[slot_conn]}}
                              & u_sched.p5_lane)))
      $error("nosean_tfe: slot load of connection %0d differs from the table", slot_conn);
  end
`endif

  tfe_ack #(
    .NUM_BANKS (NUM_BANKS)
  ) u_ack (
    .clk                   (clk),
    .rst                   (rst),
    .rst_ahead             (rst_ahead),
    .ack_valid             (ack_valid),
    .ack_ready             (ack_ready),
    .ack_data              (ack_data),
    .cmd_valid             (cmd_valid),
    .cmd_ready             (cmd_ready),
    .cmd_open              (cmd_open),
    .cmd_conn              (cmd_conn),
    .cmd_open_seq          (cmd_open_seq),
    .cmd_open_wnd          (cmd_open_wnd),
    .open_pending          (open_pending),
    .status_open_valid     (status_open_valid),
    .status_open_started   (status_open_started),
    .status_open_conn      (status_open_conn),
    .status_open_word      (status_open_word),
    .status_open_wnd       (status_open_wnd),
    .msg_start             (msg_start),
    .msg_start_word        (msg_start_word),
    .probe_request         (probe_request),
    .probe_conn            (probe_conn),
    .probe_clear           (probe_clear),
    .open_take             (open_take),
    .open_conn             (open_conn),
    .open_seq              (open_seq),
    .open_word             (open_word),
    .drop_valid            (drop_valid),
    .drop_conn             (drop_conn),
    .head                  (head),
    .lap_drop_dec_page     (lap_drop_dec_page),
    .a_rd_en               (a_rd_en),
    .a_rd_addr             (a_rd_addr),
    .a_rd_data_even        (a_rd_data[0]),
    .a_rd_data_odd         (a_rd_data[1]),
    .a_wr_en               (a_wr_en),
    .a_wr_addr             (a_wr_addr),
    .a_wr_data             (a_wr_data),
    .table_conn_next       (table_conn_next),
    .table_write_ahead     (table_write_ahead),
    .table_open            (table_open),
    .table_dropped         (table_dropped),
    .table_wr              (table_wr),
    .table_wr_conn         (table_wr_conn),
    .table_wr_open         (table_wr_open),
    .table_wr_dropped      (table_wr_dropped),
    .table_wr_page         (table_wr_page),
    .table_wr_select       (table_wr_select),
    .group_force           (table_wr_force),
    .group_if_live         (table_wr_if_live),
    .group_open            (table_wr_group_open),
    .group_dropped         (table_wr_group_dropped),
    .group_rewind          (table_wr_group_rewind),
    .group_clear           (table_wr_group_clear),
    .group_window          (table_wr_group_window),
    .group_una_word        (table_wr_group_una_word),
    .group_wnd_words       (table_wr_group_wnd_words),
    .count_inc             (count_inc),
    .count_inc_page        (count_inc_page),
    .count_inc_select      (count_inc_select),
    .count_dec             (count_dec),
    .count_dec_page        (count_dec_page),
    .count_dec_select      (count_dec_select),
    .next_inc_page         (next_inc_page),
    .next_dec_page         (next_dec_page),
    .hold                  (hold),
    .hold_page             (hold_page),
    .count_ack_ignored     (count_ack_ignored),
    .count_ack_beyond_head (count_ack_beyond_head),
    .count_ack_discarded   (count_ack_discarded),
    .count_protocol_error  (count_protocol_error)
  );

  // ==========================================================================
  // Register ring
  // ==========================================================================
  logic        req_toggle;
  logic [21:0] req_address;
  logic        req_write;
  logic [31:0] req_data;
  logic        ring_down;
  logic        ring_up;
  logic        ack_toggle;
  logic [31:0] reg_ack_data;
  logic [1:0]  ack_status;
  logic        core_down;

  tfe_rr_node u_rr_node (
    .clk          (rr_clk),
    .rst          (rr_rst),
    .rst_ahead    (rr_rst_ahead),
    .rr_in_valid  (rr_in_valid),
    .rr_in_data   (rr_in_data),
    .rr_out_valid (rr_out_valid),
    .rr_out_data  (rr_out_data),
    .req_toggle   (req_toggle),
    .req_address  (req_address),
    .req_write    (req_write),
    .req_data     (req_data),
    .ring_down    (ring_down),
    .ring_up      (ring_up),
    .ack_toggle   (ack_toggle),
    .ack_data     (reg_ack_data),
    .ack_status   (ack_status),
    .core_down    (core_down)
  );

  tfe_regs #(
    .NUM_BANKS (NUM_BANKS)
  ) u_regs (
    .clk                   (clk),
    .rst                   (rst),
    .req_toggle            (req_toggle),
    .req_address           (req_address),
    .req_write             (req_write),
    .req_data              (req_data),
    .ring_down             (ring_down),
    .ring_up               (ring_up),
    .ack_toggle            (ack_toggle),
    .ack_data              (reg_ack_data),
    .ack_status            (ack_status),
    .core_down             (core_down),
    .mss_words             (mss_words),
    .cmd_valid             (cmd_valid),
    .cmd_ready             (cmd_ready),
    .cmd_open              (cmd_open),
    .cmd_conn              (cmd_conn),
    .cmd_open_seq          (cmd_open_seq),
    .cmd_open_wnd          (cmd_open_wnd),
    .head                  (head),
    .tail_page             (tail),
    .open_pending          (open_pending),
    .count_ack_ignored     (count_ack_ignored),
    .count_ack_beyond_head (count_ack_beyond_head),
    .count_ack_discarded   (count_ack_discarded),
    .count_lap_drop        (lap_count),
    .count_protocol_error  (count_protocol_error),
    .count_message_in      (msg_start),
    .count_segment_out     (seg_done),
    .status_conn           (status_conn),
    .status_word           (status_word)
  );

endmodule
