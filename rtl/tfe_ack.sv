// ============================================================================
// tfe_ack.sv : acknowledge pipeline, configuration events and opens
// ============================================================================
module tfe_ack #(
  parameter int NUM_BANKS = 16
) (
  input  logic         clk,
  input  logic         rst,

  input  logic         ack_valid,
  output logic         ack_ready,
  input  logic [63:0]  ack_data,

  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic         cmd_open,
  input  logic [7:0]   cmd_conn,
  input  logic [31:0]  cmd_open_seq,
  input  logic [12:0]  cmd_open_wnd,
  output logic         open_pending,
  output logic         open_answered,

  input  logic         msg_start,
  input  logic [12:0]  msg_start_word,
  output logic         probe_request,
  output logic [7:0]   probe_conn,
  input  logic         probe_clear,
  output logic         open_take,
  output logic [7:0]   open_conn,
  output logic [31:0]  open_seq,
  output logic [12:0]  open_word,
  output logic [12:0]  open_wnd,

  input  logic         drop_valid,
  input  logic [7:0]   drop_conn,

  input  logic [12:0]  head,
  input  logic         lap_drop,
  input  logic [7:0]   lap_page,

  output logic [1:0]   a_rd_en,
  output logic [6:0]   a_rd_addr,
  input  logic [63:0]  a_rd_data_even,
  input  logic [63:0]  a_rd_data_odd,
  output logic [1:0]   a_wr_en,
  output logic [6:0]   a_wr_addr,
  output logic [63:0]  a_wr_data,

  output logic [7:0]   table_conn,
  input  logic         table_open,
  input  logic         table_dropped,
  input  logic [1:0]   table_rewind_gen,
  input  logic [1:0]   table_rewind_seen,
  output logic         table_wr,
  output logic         table_wr_open,
  output logic         table_wr_dropped,
  output logic [12:0]  table_wr_una_word,
  output logic [12:0]  table_wr_wnd_words,
  output logic [1:0]   table_wr_rewind_gen,

  output logic         count_inc,
  output logic [7:0]   count_inc_page,
  output logic         count_dec,
  output logic [7:0]   count_dec_page,
  output logic         hold,
  output logic [7:0]   hold_page,

  output logic         count_ack_ignored,
  output logic         count_ack_beyond_head,
  output logic         count_ack_discarded,
  output logic         count_protocol_error
);

  localparam int RING_WORDS = 256 * NUM_BANKS;

  // Event kinds
  localparam logic [2:0] KIND_ACK     = 3'd0;
  localparam logic [2:0] KIND_TIMEOUT = 3'd1;
  localparam logic [2:0] KIND_IGNORED = 3'd2;
  localparam logic [2:0] KIND_OPEN    = 3'd3;
  localparam logic [2:0] KIND_CLOSE   = 3'd4;
  localparam logic [2:0] KIND_DROP    = 3'd5;

  // Ack state word
  typedef struct packed {
    logic [31:0] una_seq;
    logic [12:0] una_word;
    logic [12:0] wnd_words;
    logic [1:0]  dup_count;
  } ack_state_t;

  // ==========================================================================
  // Pending open
  // ==========================================================================
  // An open first closes the connection and is accepted only after that
  // close has passed both pipelines and no lane holds the connection. It
  // then takes effect at the next message start. Commands wait meanwhile.
  logic        prep_valid;
  logic        prep_clear;
  logic [2:0]  prep_wait;
  logic        prep_start;
  logic        pend_valid;
  logic [31:0] pend_seq;
  logic [12:0] pend_wnd;
  logic        cmd_take;
  logic        close_take;
  logic        drop_take;
  logic        config_slot;

  assign prep_start  = ~rst & cmd_valid & cmd_open & ~pend_valid & (~prep_valid | (probe_conn != cmd_conn));
  assign cmd_ready   = ~rst & ~pend_valid & (cmd_open ? prep_clear & (probe_conn == cmd_conn) : ~prep_valid);
  assign cmd_take    = cmd_valid & cmd_ready;
  assign close_take  = (cmd_take & ~cmd_open) | prep_start;
  assign open_take   = pend_valid & msg_start;
  assign drop_take   = drop_valid & ~open_take & ~close_take;
  assign config_slot = open_take | close_take | drop_take;
  assign ack_ready   = ~rst & ~config_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      prep_valid <= 1'b0;
      prep_clear <= 1'b0;
      prep_wait  <= 3'd0;
    end else if (prep_start) begin
      prep_valid <= 1'b1;
      prep_clear <= 1'b0;
      prep_wait  <= 3'd7;
    end else if (cmd_take) begin
      prep_valid <= 1'b0;
      prep_clear <= 1'b0;
    end else begin
      if (prep_wait != 3'd0)
        prep_wait <= prep_wait - 3'd1;
      if (probe_request & probe_clear)
        prep_clear <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (prep_start)
      probe_conn <= cmd_conn;
  end

  always_ff @(posedge clk) begin
    if (rst)
      pend_valid <= 1'b0;
    else if (cmd_take & cmd_open)
      pend_valid <= 1'b1;
    else if (open_take)
      pend_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (cmd_take & cmd_open) begin
      pend_seq <= cmd_open_seq;
      pend_wnd <= cmd_open_wnd;
    end
  end

  assign probe_request = prep_valid & ~prep_clear & (prep_wait == 3'd0);
  assign open_pending  = prep_valid | pend_valid;
  assign open_answered = pend_valid;
  assign open_conn     = probe_conn;
  assign open_seq      = pend_seq;
  assign open_word     = msg_start_word;
  assign open_wnd      = pend_wnd;

  // ==========================================================================
  // K0 event register
  // ==========================================================================
  logic        k0_valid;
  logic [2:0]  k0_kind;
  logic [7:0]  k0_conn;
  logic [3:0]  k0_shift;
  logic [15:0] k0_field;
  logic [31:0] k0_number;
  logic [12:0] k0_word;
  logic [2:0]  ack_kind;

  always_comb begin
    case (ack_data[63:62])
      2'd0:    ack_kind = KIND_ACK;
      2'd1:    ack_kind = KIND_TIMEOUT;
      default: ack_kind = KIND_IGNORED;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst)
      k0_valid <= 1'b0;
    else
      k0_valid <= config_slot | (ack_valid & ack_ready);
  end

  always_ff @(posedge clk) begin
    if (open_take) begin
      k0_kind   <= KIND_OPEN;
      k0_conn   <= probe_conn;
      k0_number <= pend_seq;
      k0_field  <= {3'd0, pend_wnd};
      k0_word   <= msg_start_word;
    end else if (close_take) begin
      k0_kind   <= KIND_CLOSE;
      k0_conn   <= cmd_conn;
    end else if (drop_take) begin
      k0_kind   <= KIND_DROP;
      k0_conn   <= drop_conn;
    end else begin
      k0_kind   <= ack_kind;
      k0_conn   <= ack_data[61:54];
      k0_shift  <= ack_data[51:48];
      k0_field  <= ack_data[47:32];
      k0_number <= ack_data[31:0];
    end
  end

  assign a_rd_en   = {k0_valid & k0_conn[0], k0_valid & ~k0_conn[0]};
  assign a_rd_addr = k0_conn[7:1];

  // ==========================================================================
  // K1 state read and bypass
  // ==========================================================================
  logic        k1_valid;
  logic [2:0]  k1_kind;
  logic [7:0]  k1_conn;
  logic [3:0]  k1_shift;
  logic [15:0] k1_field;
  logic [31:0] k1_number;
  logic [12:0] k1_word;
  ack_state_t  k1_state;
  ack_state_t  k1_array;

  logic        k2_valid;
  logic [2:0]  k2_kind;
  logic [7:0]  k2_conn;
  logic [3:0]  k2_shift;
  logic [15:0] k2_field;
  logic [31:0] k2_number;
  logic [12:0] k2_word;
  ack_state_t  k2_state;
  ack_state_t  k2_next;

  logic        k3_valid;
  logic [2:0]  k3_kind;
  logic [7:0]  k3_conn;
  ack_state_t  k3_state;
  logic        k3_beyond;
  logic        k3_rewind;
  logic        k3_moved;
  logic [7:0]  k3_old_page;

  logic        k4_valid;
  logic [7:0]  k4_conn;
  ack_state_t  k4_state;

  always_ff @(posedge clk) begin
    if (rst)
      k1_valid <= 1'b0;
    else
      k1_valid <= k0_valid;
  end

  always_ff @(posedge clk) begin
    k1_kind   <= k0_kind;
    k1_conn   <= k0_conn;
    k1_shift  <= k0_shift;
    k1_field  <= k0_field;
    k1_number <= k0_number;
    k1_word   <= k0_word;
  end

  assign k1_array = k1_conn[0] ? a_rd_data_odd[59:0] : a_rd_data_even[59:0];

  // Newest value first: K2 result, K3 write, then the write landing with the read
  always_comb begin
    if (k2_valid & (k2_conn == k1_conn))
      k1_state = k2_next;
    else if (k3_valid & (k3_conn == k1_conn))
      k1_state = k3_state;
    else if (k4_valid & (k4_conn == k1_conn))
      k1_state = k4_state;
    else
      k1_state = k1_array;
  end

  // ==========================================================================
  // K2 update
  // ==========================================================================
  logic [31:0] delta;
  logic [12:0] room;
  logic        beyond;
  logic        duplicate;
  logic [13:0] una_sum;
  logic [12:0] una_next;
  logic [30:0] window_bytes;
  logic [12:0] window_words;
  logic [1:0]  dup_step;
  logic        rewind;

  always_ff @(posedge clk) begin
    if (rst)
      k2_valid <= 1'b0;
    else
      k2_valid <= k1_valid;
  end

  always_ff @(posedge clk) begin
    k2_kind   <= k1_kind;
    k2_conn   <= k1_conn;
    k2_shift  <= k1_shift;
    k2_field  <= k1_field;
    k2_number <= k1_number;
    k2_word   <= k1_word;
    k2_state  <= k1_state;
  end

  // Distance to the head and the acknowledged words
  assign delta     = k2_number - k2_state.una_seq;
  assign room      = (head >= k2_state.una_word) ? head - k2_state.una_word
                                                 : head + 13'(RING_WORDS) - k2_state.una_word;
  assign beyond    = delta[31] | (|delta[30:17]) | (delta[16:4] > room);
  assign duplicate = delta[31:4] == 28'd0;
  assign una_sum   = {1'b0, k2_state.una_word} + {1'b0, delta[16:4]};
  assign una_next  = (una_sum >= 14'(RING_WORDS)) ? 13'(una_sum - 14'(RING_WORDS)) : una_sum[12:0];

  // Window in words, clamped to the ring
  assign window_bytes = 31'(k2_field) << k2_shift;
  assign window_words = (window_bytes[30:4] > 27'(RING_WORDS)) ? 13'(RING_WORDS) : window_bytes[16:4];

  assign dup_step = k2_state.dup_count + 2'd1;

  always_comb begin
    k2_next = k2_state;
    rewind  = 1'b0;
    case (k2_kind)
      KIND_ACK: begin
        if (~beyond) begin
          k2_next.wnd_words = window_words;
          if (duplicate) begin
            if (dup_step == 2'd3) begin
              rewind            = 1'b1;
              k2_next.dup_count = 2'd0;
            end else begin
              k2_next.dup_count = dup_step;
            end
          end else begin
            k2_next.una_seq   = k2_state.una_seq + {delta[31:4], 4'd0};
            k2_next.una_word  = una_next;
            k2_next.dup_count = 2'd0;
          end
        end
      end
      KIND_TIMEOUT: begin
        rewind            = 1'b1;
        k2_next.dup_count = 2'd0;
      end
      KIND_OPEN: begin
        k2_next.una_seq   = k2_number;
        k2_next.una_word  = k2_word;
        k2_next.wnd_words = k2_field[12:0];
        k2_next.dup_count = 2'd0;
      end
      default: begin
      end
    endcase
  end

  // ==========================================================================
  // K3 write
  // ==========================================================================
  logic       live;
  logic       apply;
  logic [1:0] gen_next;

  always_ff @(posedge clk) begin
    if (rst)
      k3_valid <= 1'b0;
    else
      k3_valid <= k2_valid;
  end

  always_ff @(posedge clk) begin
    k3_kind     <= k2_kind;
    k3_conn     <= k2_conn;
    k3_state    <= k2_next;
    k3_beyond   <= beyond;
    k3_rewind   <= rewind;
    k3_moved    <= k2_next.una_word[12:5] != k2_state.una_word[12:5];
    k3_old_page <= k2_state.una_word[12:5];
  end

  assign table_conn = k3_conn;

  // A drop in this very cycle counts as well (lap drop on the old page tag).
  assign live = table_open & ~table_dropped & ~(lap_drop & (lap_page == k3_old_page));

  always_comb begin
    apply = 1'b0;
    case (k3_kind)
      KIND_ACK:     apply = live & ~k3_beyond;
      KIND_TIMEOUT: apply = live;
      KIND_OPEN:    apply = 1'b1;
      default:      apply = 1'b0;
    endcase
  end

  // Rewinds merge while one is still unseen by the scheduler
  assign gen_next = (k3_rewind & (table_rewind_gen == table_rewind_seen)) ? table_rewind_gen + 2'd1
                                                                          : table_rewind_gen;

  always_comb begin
    table_wr            = 1'b0;
    table_wr_open       = 1'b1;
    table_wr_dropped    = 1'b0;
    table_wr_una_word   = k3_state.una_word;
    table_wr_wnd_words  = k3_state.wnd_words;
    table_wr_rewind_gen = gen_next;
    count_inc           = 1'b0;
    count_inc_page      = k3_state.una_word[12:5];
    count_dec           = 1'b0;
    count_dec_page      = k3_old_page;
    if (k3_valid) begin
      case (k3_kind)
        KIND_ACK, KIND_TIMEOUT: begin
          table_wr  = apply;
          count_inc = apply & k3_moved;
          count_dec = apply & k3_moved;
        end
        KIND_OPEN: begin
          table_wr            = 1'b1;
          table_wr_rewind_gen = 2'd0;
          count_inc           = 1'b1;
        end
        KIND_CLOSE: begin
          table_wr         = 1'b1;
          table_wr_open    = 1'b0;
          table_wr_dropped = 1'b1;
          count_dec        = live;
        end
        KIND_DROP: begin
          table_wr         = live;
          table_wr_dropped = 1'b1;
          count_dec        = live;
        end
        default: begin
        end
      endcase
    end
  end

  assign a_wr_en   = {2{k3_valid & apply}} & {k3_conn[0], ~k3_conn[0]};
  assign a_wr_addr = k3_conn[7:1];
  assign a_wr_data = {4'd0, k3_state};

  // Counters
  always_ff @(posedge clk) begin
    if (rst) begin
      count_ack_ignored     <= 1'b0;
      count_ack_beyond_head <= 1'b0;
      count_ack_discarded   <= 1'b0;
      count_protocol_error  <= 1'b0;
    end else begin
      count_ack_ignored     <= k3_valid & (k3_kind == KIND_IGNORED);
      count_ack_beyond_head <= k3_valid & (k3_kind == KIND_ACK) & live & k3_beyond;
      count_ack_discarded   <= k3_valid & ((k3_kind == KIND_ACK) | (k3_kind == KIND_TIMEOUT)) & ~live;
      count_protocol_error  <= k3_valid & (k3_kind == KIND_DROP) & live;
    end
  end

  // ==========================================================================
  // K4 write landing
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst)
      k4_valid <= 1'b0;
    else
      k4_valid <= k3_valid;
  end

  always_ff @(posedge clk) begin
    k4_conn  <= k3_conn;
    k4_state <= k3_state;
  end

  // ==========================================================================
  // Start page hold
  // ==========================================================================
  // The oldest open in flight holds its start page against the tail.
  always_comb begin
    hold      = 1'b0;
    hold_page = k0_word[12:5];
    if (k3_valid & (k3_kind == KIND_OPEN)) begin
      hold      = 1'b1;
      hold_page = k3_state.una_word[12:5];
    end else if (k2_valid & (k2_kind == KIND_OPEN)) begin
      hold      = 1'b1;
      hold_page = k2_word[12:5];
    end else if (k1_valid & (k1_kind == KIND_OPEN)) begin
      hold      = 1'b1;
      hold_page = k1_word[12:5];
    end else if (k0_valid & (k0_kind == KIND_OPEN)) begin
      hold      = 1'b1;
      hold_page = k0_word[12:5];
    end
  end

endmodule
