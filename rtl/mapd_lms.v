// MAPD LMS estimator

module mapd_lms #(
  parameter LANES = 4
) (
  input  wire                clk,
  input  wire                rst,
  input  wire                scan_en,

  input  wire                configured,
  input  wire [59:0]         seed_isi_i,
  input  wire [59:0]         seed_isi_q,
  input  wire [143:0]        seed_ici,
  input  wire [3:0]          step,
  input  wire                freeze,
  output reg                 init_done,

  input  wire                cancel_valid,
  input  wire [39:0]         cancel_received,
  input  wire [5:0]          cancel_position,
  input  wire [15:0]         cancel_pair,
  input  wire [23:0]         cancel_neighbors,

  input  wire [15:0]         tap_epoch,
  output reg  [143:0]        tap_set,

  input  wire [LANES-1:0]    dec_valid,
  input  wire [LANES-1:0]    dec_bit,
  input  wire [7*LANES-1:0]  dec_step,
  input  wire [8*LANES-1:0]  dec_pair,
  input  wire [LANES-1:0]    dec_dim,

  input  wire [LANES-1:0]    table_req,
  input  wire [6*LANES-1:0]  table_addr,
  output reg  [LANES-1:0]    table_grant,
  output reg  [LANES-1:0]    table_rvalid,
  output wire [255:0]        table_rdata,

  output wire [15:0]         updates_done,
  output reg  [31:0]         epoch_count,
  output reg                 overrun
);

  localparam IDLE = 2'd0;
  localparam ACCUMULATE = 2'd1;
  localparam UPDATE = 2'd2;
  localparam RING = 2'd3;

  integer lane;
  integer index;

  assign updates_done = epoch_count[15:0];

  // Window store, a ring of four block pairs
  reg [39:0] window_received [0:31];
  reg [11:0] window_neighbors [0:31];
  reg [5:0]  window_before [0:3];
  reg [5:0]  window_after [0:3];
  reg [3:0]  window_step [0:3];
  reg        window_freeze [0:3];
  reg [19:0] decisions_i [0:3];
  reg [19:0] decisions_q [0:3];
  reg [3:0]  window_busy;
  reg [3:0]  window_collected;
  reg [3:0]  done_i;
  reg [3:0]  done_q;
  reg [3:0]  sampled_step;
  reg        sampled_freeze;

  wire [1:0] capture_slot = cancel_pair[1:0];
  wire       capture = cancel_valid & (cancel_position >= 6'd48);
  wire [4:0] capture_entry = {capture_slot, cancel_position[2:0]};

  // Sample step and freeze at the first symbol of each block pair
  always @(posedge clk) begin
    if (cancel_valid && cancel_position == 6'd0) begin
      sampled_step <= step;
      sampled_freeze <= freeze;
    end
  end

  // Capture the last 16 decided symbols
  always @(posedge clk) begin
    if (capture) begin
      window_received[capture_entry] <= cancel_received;
      window_neighbors[capture_entry] <= cancel_neighbors[17:6];
    end
    if (capture && cancel_position == 6'd48) begin
      window_before[capture_slot] <= cancel_neighbors[5:0];
      window_step[capture_slot] <= sampled_step;
      window_freeze[capture_slot] <= sampled_freeze;
    end
    if (capture && cancel_position == 6'd55) begin
      window_after[capture_slot] <= cancel_neighbors[23:18];
    end
  end

  // Register the lane decisions
  reg [LANES-1:0]   decision_valid;
  reg [LANES-1:0]   decision_bit;
  reg [7*LANES-1:0] decision_step;
  reg [8*LANES-1:0] decision_pair;
  reg [LANES-1:0]   decision_dim;

  always @(posedge clk) begin
    if (rst) begin
      decision_valid <= {LANES{1'b0}};
    end else begin
      decision_valid <= dec_valid;
    end
    decision_bit <= dec_bit;
    decision_step <= dec_step;
    decision_pair <= dec_pair;
    decision_dim <= dec_dim;
  end

  // Collect decisions of steps 100 to 119
  reg  [1:0] state;
  reg        window_release;
  reg  [15:0] update_index;
  wire [1:0]  update_slot = update_index[1:0];

  always @(posedge clk) begin
    for (lane = 0; lane < LANES; lane = lane + 1) begin
      if (decision_valid[lane] && decision_step[7 * lane +: 7] >= 7'd100 && decision_step[7 * lane +: 7] <= 7'd119) begin
        if (decision_dim[lane]) begin
          decisions_q[decision_pair[8 * lane +: 2]][decision_step[7 * lane +: 7] - 7'd100] <= decision_bit[lane];
        end else begin
          decisions_i[decision_pair[8 * lane +: 2]][decision_step[7 * lane +: 7] - 7'd100] <= decision_bit[lane];
        end
      end
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      window_busy <= 4'd0;
      window_collected <= 4'd0;
      done_i <= 4'd0;
      done_q <= 4'd0;
    end else begin
      if (capture && cancel_position == 6'd48) begin
        window_busy[capture_slot] <= 1'b1;
        window_collected[capture_slot] <= 1'b0;
        done_i[capture_slot] <= 1'b0;
        done_q[capture_slot] <= 1'b0;
      end
      if (capture && cancel_position == 6'd55) begin
        window_collected[capture_slot] <= 1'b1;
      end
      for (lane = 0; lane < LANES; lane = lane + 1) begin
        if (decision_valid[lane] && decision_step[7 * lane +: 7] == 7'd100) begin
          if (decision_dim[lane]) begin
            done_q[decision_pair[8 * lane +: 2]] <= 1'b1;
          end else begin
            done_i[decision_pair[8 * lane +: 2]] <= 1'b1;
          end
        end
      end
      if (window_release) begin
        window_busy[update_slot] <= 1'b0;
      end
    end
  end

  // Flag a window overwritten before its update ran
  // A decision can find its slot free or holding another pair only after such
  // an overwrite, so a decision without its window needs no term of its own.
  wire window_overwrite = capture && cancel_position == 6'd48 && window_busy[capture_slot];

  // Flag a lane's table fetch of an epoch that is not written yet
  // While the rate rule holds, updates_done leads the fetched epoch by 0 to 7,
  // and the first early fetch makes the difference negative, so the low five
  // bits of the lane's table address give the sign.
  reg     epoch_unwritten;
  reg     [4:0] epoch_lead;
  integer fetch_lane;

  always @(*) begin
    epoch_unwritten = 1'b0;
    for (fetch_lane = 0; fetch_lane < LANES; fetch_lane = fetch_lane + 1) begin
      epoch_lead = epoch_count[4:0] - table_addr[6 * fetch_lane +: 5];
      if (table_req[fetch_lane] && table_grant[fetch_lane] && epoch_lead[4]) begin
        epoch_unwritten = 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      overrun <= 1'b0;
    end else begin
      overrun <= window_overwrite || epoch_unwritten;
    end
  end

  // Taps in update order: h_I[0..4], h_Q[0..4], then the ICI taps
  reg [263:0] taps;
  reg         initializing;
  reg [4:0]   feed_count;
  reg         feed_valid;
  reg [3:0]   update_count;
  reg         level_start;
  reg [4:0]   level_epoch;

  reg  [3:0]  update_step;
  reg         update_freeze;
  wire        window_ready = window_busy[update_slot] & window_collected[update_slot] & done_i[update_slot] & done_q[update_slot];
  wire [15:0] new_epoch = initializing ? 16'd0 : update_index + 16'd1;

  // Register the step and freeze of the pending update, whose slot is steady long before the update runs
  always @(posedge clk) begin
    update_step <= window_step[update_slot];
    update_freeze <= window_freeze[update_slot];
  end

  // Add three words into a carry word and a sum word
  function [33:0] compress;
    input [16:0] first;
    input [16:0] second;
    input [16:0] third;
    reg   [16:0] majority;
    begin
      majority = (first & second) | (first & third) | (second & third);
      compress = {majority[15:0], 1'b0, first ^ second ^ third};
    end
  endfunction

  // Compress words 0 to 2 of a group
  function [33:0] compress_group;
    input [50:0] words;
    begin
      compress_group = compress(words[16:0], words[33:17], words[50:34]);
    end
  endfunction

  // Select a tap, its negation or zero by one decision
  function [12:0] term;
    input        present;
    input        negative;
    input [11:0] tap;
    input [12:0] negated;
    begin
      if (!present) begin
        term = 13'd0;
      end else if (negative) begin
        term = negated;
      end else begin
        term = {tap[11], tap};
      end
    end
  endfunction

  // Negate every tap
  // The negations lag the taps by one cycle, which the IDLE cycle before each accumulation and level build covers.
  reg [285:0] negated_taps;

  always @(posedge clk) begin
    for (index = 0; index < 22; index = index + 1) begin
      negated_taps[13 * index +: 13] <= 13'd0 - {taps[12 * index + 11], taps[12 * index +: 12]};
    end
  end

  // Stage A, read one window symbol
  reg        read_valid;
  reg [4:0]  read_x_i;
  reg [4:0]  read_x_q;
  reg [9:0]  read_sample_i;
  reg [9:0]  read_sample_q;
  reg [17:0] read_neighbors;

  reg  [3:0]  symbol;
  wire [4:0]  entry = {update_slot, symbol[3:1]};
  wire [39:0] entry_samples = window_received[entry];
  wire [11:0] entry_neighbors = window_neighbors[entry];
  wire [11:0] before_neighbors = window_neighbors[entry - 5'd1];
  wire [11:0] after_neighbors = window_neighbors[entry + 5'd1];
  wire [5:0]  symbol_before = (symbol == 4'd0) ? window_before[update_slot] : before_neighbors[11:6];
  wire [5:0]  symbol_after = (symbol == 4'd15) ? window_after[update_slot] : after_neighbors[5:0];
  wire [19:0] window_i = decisions_i[update_slot];
  wire [19:0] window_q = decisions_q[update_slot];

  always @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= feed_valid;
    end
    for (index = 0; index < 5; index = index + 1) begin
      read_x_i[index] <= window_i[symbol + 4 - index];
      read_x_q[index] <= window_q[symbol + 4 - index];
    end
    if (symbol[0]) begin
      read_sample_i <= entry_samples[29:20];
      read_sample_q <= entry_samples[39:30];
      read_neighbors <= {symbol_after, entry_neighbors[11:6], entry_neighbors[5:0]};
    end else begin
      read_sample_i <= entry_samples[9:0];
      read_sample_q <= entry_samples[19:10];
      read_neighbors <= {entry_neighbors[11:6], entry_neighbors[5:0], symbol_before};
    end
  end

  wire [19:0] read_samples = {read_sample_q, read_sample_i};
  wire [9:0]  read_x = {read_x_q, read_x_i};

  // Side band through stages B to E
  reg        partial_valid;
  reg        reduced_valid;
  reg        split_valid;
  reg        error_valid;
  reg [9:0]  partial_x;
  reg [9:0]  reduced_x;
  reg [9:0]  split_x;
  reg [9:0]  error_x;
  reg [17:0] partial_neighbors;
  reg [17:0] reduced_neighbors;
  reg [17:0] split_neighbors;
  reg [17:0] error_neighbors;

  always @(posedge clk) begin
    if (rst) begin
      partial_valid <= 1'b0;
      reduced_valid <= 1'b0;
      split_valid <= 1'b0;
      error_valid <= 1'b0;
    end else begin
      partial_valid <= read_valid;
      reduced_valid <= partial_valid;
      split_valid <= reduced_valid;
      error_valid <= split_valid;
    end
    partial_x <= read_x;
    reduced_x <= partial_x;
    split_x <= reduced_x;
    error_x <= split_x;
    partial_neighbors <= read_neighbors;
    reduced_neighbors <= partial_neighbors;
    split_neighbors <= reduced_neighbors;
    error_neighbors <= split_neighbors;
  end

  // Errors E = 4y - estimate - leakage, 17 bits
  // The 18 operands enter with the sign that they have in E, and every carry runs through at most 9 bits in a cycle.
  genvar dimension;
  genvar tap;
  genvar neighbor;
  genvar offset;
  genvar group;

  generate
    for (dimension = 0; dimension < 2; dimension = dimension + 1) begin : estimate
      localparam ISI_BASE = 5 * dimension;

      wire [9:0]   sample = read_samples[10 * dimension +: 10];
      wire [4:0]   x = read_x[5 * dimension +: 5];
      wire [305:0] operands;

      assign operands[16:0] = {{5{sample[9]}}, sample, 2'b00};

      // Stage B, ISI terms
      for (tap = 0; tap < 5; tap = tap + 1) begin : isi
        localparam INDEX = ISI_BASE + tap;

        wire [12:0] value = term(1'b1, ~x[tap], taps[12 * INDEX +: 12], negated_taps[13 * INDEX +: 13]);

        assign operands[17 * (1 + tap) +: 17] = {{4{value[12]}}, value};
      end

      // Stage B, ICI terms in tap order from operand 6
      for (neighbor = 0; neighbor < 2; neighbor = neighbor + 1) begin : side
        for (offset = 0; offset < 3; offset = offset + 1) begin : lag
          localparam REAL_TAP = 10 + neighbor * 6 + offset * 2;
          localparam IMAG_TAP = REAL_TAP + 1;

          wire        present = read_neighbors[6 * offset + 3 * neighbor + 2];
          wire        bit_i = read_neighbors[6 * offset + 3 * neighbor];
          wire        bit_q = read_neighbors[6 * offset + 3 * neighbor + 1];
          wire [12:0] real_term;
          wire [12:0] imag_term;

          if (dimension == 0) begin : in_phase
            assign real_term = term(present, ~bit_i, taps[12 * REAL_TAP +: 12], negated_taps[13 * REAL_TAP +: 13]);
            assign imag_term = term(present, bit_q, taps[12 * IMAG_TAP +: 12], negated_taps[13 * IMAG_TAP +: 13]);
          end else begin : quadrature
            assign real_term = term(present, ~bit_q, taps[12 * REAL_TAP +: 12], negated_taps[13 * REAL_TAP +: 13]);
            assign imag_term = term(present, ~bit_i, taps[12 * IMAG_TAP +: 12], negated_taps[13 * IMAG_TAP +: 13]);
          end

          assign operands[17 * (REAL_TAP - 4) +: 17] = {{4{real_term[12]}}, real_term};
          assign operands[17 * (IMAG_TAP - 4) +: 17] = {{4{imag_term[12]}}, imag_term};
        end
      end

      // Stage B, reduce 18 operands to 6
      wire [203:0] first_level;
      wire [135:0] second_level;
      reg  [101:0] partial;

      for (group = 0; group < 6; group = group + 1) begin : first
        assign first_level[34 * group +: 34] = compress_group(operands[51 * group +: 51]);
      end

      for (group = 0; group < 4; group = group + 1) begin : second
        assign second_level[34 * group +: 34] = compress_group(first_level[51 * group +: 51]);
      end

      always @(posedge clk) begin
        partial <= {second_level[135:102], compress_group(second_level[101:51]), compress_group(second_level[50:0])};
      end

      // Stage C, reduce 6 to 2
      wire [67:0] third_level = {compress_group(partial[101:51]), compress_group(partial[50:0])};
      wire [50:0] fourth_level = {third_level[67:51], compress_group(third_level[50:0])};
      reg  [33:0] reduced;

      always @(posedge clk) begin
        reduced <= compress_group(fourth_level);
      end

      // Stage D, add the low 9 bits
      reg [9:0] low;
      reg [7:0] high_sum;
      reg [7:0] high_carry;

      always @(posedge clk) begin
        low <= {1'b0, reduced[8:0]} + {1'b0, reduced[25:17]};
        high_sum <= reduced[16:9];
        high_carry <= reduced[33:26];
      end

      // Stage E, add the high 8 bits
      reg [16:0] error;

      always @(posedge clk) begin
        error <= {high_sum + high_carry + {7'd0, low[9]}, low[8:0]};
      end
    end
  endgenerate

  wire [16:0] error_i = estimate[0].error;
  wire [16:0] error_q = estimate[1].error;
  wire [33:0] errors = {error_q, error_i};

  // Stage F, signed errors for each gradient
  // A negated error enters as its complement, and its missing 1 goes into the free low bit of the carry word.
  reg         addend_valid;
  reg [169:0] isi_addend;
  reg [9:0]   isi_increment;
  reg [101:0] real_first_addend;
  reg [101:0] real_second_addend;
  reg [101:0] imag_first_addend;
  reg [101:0] imag_second_addend;
  reg [11:0]  real_first_increment;
  reg [11:0]  real_second_increment;
  reg [11:0]  imag_first_increment;
  reg [11:0]  imag_second_increment;

  wire [169:0] isi_selected;
  wire [101:0] real_first_selected;
  wire [101:0] real_second_selected;
  wire [101:0] imag_first_selected;
  wire [101:0] imag_second_selected;
  wire [11:0]  real_first_negative;
  wire [11:0]  real_second_negative;
  wire [11:0]  imag_first_negative;
  wire [11:0]  imag_second_negative;

  // Complement an error when negative, or give zero when absent
  function [16:0] signed_error;
    input        present;
    input        negative;
    input [16:0] error;
    begin
      signed_error = (error ^ {17{negative}}) & {17{present}};
    end
  endfunction

  generate
    for (tap = 0; tap < 10; tap = tap + 1) begin : isi_select
      assign isi_selected[17 * tap +: 17] = signed_error(1'b1, error_x[tap], errors[17 * (tap / 5) +: 17]);
    end

    // GR += E_I dI + E_Q dQ and GI += E_Q dI - E_I dQ
    for (neighbor = 0; neighbor < 2; neighbor = neighbor + 1) begin : ici_select
      for (offset = 0; offset < 3; offset = offset + 1) begin : lag
        localparam PAIR = neighbor * 3 + offset;

        wire present = error_neighbors[6 * offset + 3 * neighbor + 2];
        wire bit_i = error_neighbors[6 * offset + 3 * neighbor];
        wire bit_q = error_neighbors[6 * offset + 3 * neighbor + 1];

        assign real_first_selected[17 * PAIR +: 17] = signed_error(present, bit_i, error_i);
        assign real_second_selected[17 * PAIR +: 17] = signed_error(present, bit_q, error_q);
        assign imag_first_selected[17 * PAIR +: 17] = signed_error(present, bit_i, error_q);
        assign imag_second_selected[17 * PAIR +: 17] = signed_error(present, ~bit_q, error_i);
        assign real_first_negative[PAIR] = present & bit_i;
        assign real_second_negative[PAIR] = present & bit_q;
        assign imag_first_negative[PAIR] = present & bit_i;
        assign imag_second_negative[PAIR] = present & ~bit_q;
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (rst) begin
      addend_valid <= 1'b0;
    end else begin
      addend_valid <= error_valid;
    end
    isi_addend <= isi_selected;
    isi_increment <= error_x;
    real_first_addend <= real_first_selected;
    real_second_addend <= real_second_selected;
    imag_first_addend <= imag_first_selected;
    imag_second_addend <= imag_second_selected;
    real_first_increment <= real_first_negative;
    real_second_increment <= real_second_negative;
    imag_first_increment <= imag_first_negative;
    imag_second_increment <= imag_second_negative;
  end

  // Stage G, gradient sums in carry-save form
  // No carry runs through a gradient during the accumulation, and the ring head is resolved during the update.
  reg  [209:0] isi_sum;
  reg  [209:0] isi_carry;
  reg  [263:0] ici_sum;
  reg  [263:0] ici_carry;
  wire [209:0] next_isi_sum;
  wire [209:0] next_isi_carry;
  wire [263:0] next_ici_sum;
  wire [263:0] next_ici_carry;

  // Add a signed error to an ISI gradient of 21 bits
  function [41:0] accumulate_isi;
    input [20:0] sum;
    input [20:0] carry;
    input [16:0] addend;
    input        increment;
    reg   [20:0] wide;
    reg   [20:0] majority;
    begin
      wide = {{4{addend[16]}}, addend};
      majority = (sum & carry) | (sum & wide) | (carry & wide);
      accumulate_isi = {majority[19:0], increment, sum ^ carry ^ wide};
    end
  endfunction

  // Add a signed error to an ICI gradient of 22 bits
  function [43:0] accumulate_ici;
    input [21:0] sum;
    input [21:0] carry;
    input [16:0] addend;
    input        increment;
    reg   [21:0] wide;
    reg   [21:0] majority;
    begin
      wide = {{5{addend[16]}}, addend};
      majority = (sum & carry) | (sum & wide) | (carry & wide);
      accumulate_ici = {majority[20:0], increment, sum ^ carry ^ wide};
    end
  endfunction

  generate
    for (tap = 0; tap < 10; tap = tap + 1) begin : isi_gradient
      assign {next_isi_carry[21 * tap +: 21], next_isi_sum[21 * tap +: 21]} =
          accumulate_isi(isi_sum[21 * tap +: 21], isi_carry[21 * tap +: 21], isi_addend[17 * tap +: 17], isi_increment[tap]);
    end

    // Ring order is cr[-1], ci[-1], cr[0], ci[0], cr[+1], ci[+1] of each neighbor
    for (tap = 0; tap < 6; tap = tap + 1) begin : ici_gradient
      wire [43:0] real_first;
      wire [43:0] imag_first;

      assign real_first = accumulate_ici(ici_sum[44 * tap +: 22], ici_carry[44 * tap +: 22], real_first_addend[17 * tap +: 17], real_first_increment[tap]);
      assign {next_ici_carry[44 * tap +: 22], next_ici_sum[44 * tap +: 22]} =
          accumulate_ici(real_first[21:0], real_first[43:22], real_second_addend[17 * tap +: 17], real_second_increment[tap]);

      assign imag_first = accumulate_ici(ici_sum[44 * tap + 22 +: 22], ici_carry[44 * tap + 22 +: 22], imag_first_addend[17 * tap +: 17], imag_first_increment[tap]);
      assign {next_ici_carry[44 * tap + 22 +: 22], next_ici_sum[44 * tap + 22 +: 22]} =
          accumulate_ici(imag_first[21:0], imag_first[43:22], imag_second_addend[17 * tap +: 17], imag_second_increment[tap]);
    end
  endgenerate

  // Clear, accumulate, or rotate the ISI and ICI rings during the update
  always @(posedge clk) begin
    if (state == ACCUMULATE && feed_count == 5'd0 && !feed_valid) begin
      isi_sum <= 210'd0;
      isi_carry <= 210'd0;
      ici_sum <= 264'd0;
      ici_carry <= 264'd0;
    end else if (addend_valid) begin
      isi_sum <= next_isi_sum;
      isi_carry <= next_isi_carry;
      ici_sum <= next_ici_sum;
      ici_carry <= next_ici_carry;
    end else if (state == UPDATE) begin
      if (update_count < 4'd10) begin
        isi_sum <= {isi_sum[20:0], isi_sum[209:21]};
        isi_carry <= {isi_carry[20:0], isi_carry[209:21]};
      end
      ici_sum <= {ici_sum[21:0], ici_sum[263:22]};
      ici_carry <= {ici_carry[21:0], ici_carry[263:22]};
    end
  end

  // Resolve the low 11 bits of each ring head
  reg        head_isi_valid;
  reg        head_ici_valid;
  reg [11:0] head_isi_low;
  reg [11:0] head_ici_low;
  reg [9:0]  head_isi_sum;
  reg [9:0]  head_isi_carry;
  reg [10:0] head_ici_sum;
  reg [10:0] head_ici_carry;

  always @(posedge clk) begin
    if (rst) begin
      head_isi_valid <= 1'b0;
      head_ici_valid <= 1'b0;
    end else begin
      head_isi_valid <= state == UPDATE && update_count < 4'd10;
      head_ici_valid <= state == UPDATE;
    end
    head_isi_low <= {1'b0, isi_sum[10:0]} + {1'b0, isi_carry[10:0]};
    head_ici_low <= {1'b0, ici_sum[10:0]} + {1'b0, ici_carry[10:0]};
    head_isi_sum <= isi_sum[20:11];
    head_isi_carry <= isi_carry[20:11];
    head_ici_sum <= ici_sum[21:11];
    head_ici_carry <= ici_carry[21:11];
  end

  // Resolve the high bits
  reg        gradient_isi_valid;
  reg        gradient_ici_valid;
  reg [20:0] gradient_isi;
  reg [21:0] gradient_ici;

  always @(posedge clk) begin
    if (rst) begin
      gradient_isi_valid <= 1'b0;
      gradient_ici_valid <= 1'b0;
    end else begin
      gradient_isi_valid <= head_isi_valid;
      gradient_ici_valid <= head_ici_valid;
    end
    gradient_isi <= {head_isi_sum + head_isi_carry + {9'd0, head_isi_low[11]}, head_isi_low[10:0]};
    gradient_ici <= {head_ici_sum + head_ici_carry + {10'd0, head_ici_low[11]}, head_ici_low[10:0]};
  end

  // Saturate to 12 bits
  function [11:0] saturate12;
    input [21:0] value;
    begin
      if (value[21] && value[20:11] != 10'h3FF) begin
        saturate12 = 12'h800;
      end else if (!value[21] && value[20:11] != 10'h000) begin
        saturate12 = 12'h7FF;
      end else begin
        saturate12 = value[11:0];
      end
    end
  endfunction

  // Saturate to 8 bits
  function [7:0] saturate8;
    input [11:0] value;
    begin
      if (value[11] && value[10:7] != 4'hF) begin
        saturate8 = 8'h80;
      end else if (!value[11] && value[10:7] != 4'h0) begin
        saturate8 = 8'h7F;
      end else begin
        saturate8 = value[7:0];
      end
    end
  endfunction

  // Clamp a shifted gradient to 14 bits, which saturates a 12-bit tap the same way
  function [13:0] clamp14;
    input [21:0] value;
    begin
      if (value[21] && value[20:13] != 8'hFF) begin
        clamp14 = 14'h2000;
      end else if (!value[21] && value[20:13] != 8'h00) begin
        clamp14 = 14'h1FFF;
      end else begin
        clamp14 = value[13:0];
      end
    end
  endfunction

  // Shift each gradient by a multiple of 4 of the step
  reg        coarse_isi_valid;
  reg        coarse_ici_valid;
  reg [20:0] coarse_isi;
  reg [21:0] coarse_ici;

  always @(posedge clk) begin
    if (rst) begin
      coarse_isi_valid <= 1'b0;
      coarse_ici_valid <= 1'b0;
    end else begin
      coarse_isi_valid <= gradient_isi_valid;
      coarse_ici_valid <= gradient_ici_valid;
    end
    coarse_isi <= $signed(gradient_isi) >>> {update_step[3:2], 2'b00};
    coarse_ici <= $signed(gradient_ici) >>> {update_step[3:2], 2'b00};
  end

  // Decode the rest of the step once for each ring, so that every select drives a single shifter
  reg [3:0] fine_isi;
  reg [3:0] fine_ici;

  always @(posedge clk) begin
    fine_isi <= 4'b0001 << update_step[1:0];
    fine_ici <= 4'b0001 << update_step[1:0];
  end

  // Shift right by 0 to 3 bits with a one-hot select
  function [21:0] shift_fine;
    input [21:0] value;
    input [3:0]  select;
    begin
      shift_fine = ({22{select[0]}} & value) |
                   ({22{select[1]}} & {value[21], value[21:1]}) |
                   ({22{select[2]}} & {{2{value[21]}}, value[21:2]}) |
                   ({22{select[3]}} & {{3{value[21]}}, value[21:3]});
    end
  endfunction

  // Shift by the rest of the step and clamp
  reg        shift_isi;
  reg        shift_ici;
  reg [13:0] shifted_isi;
  reg [13:0] shifted_ici;

  always @(posedge clk) begin
    if (rst) begin
      shift_isi <= 1'b0;
      shift_ici <= 1'b0;
    end else begin
      shift_isi <= coarse_isi_valid;
      shift_ici <= coarse_ici_valid;
    end
    shifted_isi <= clamp14(shift_fine({coarse_isi[20], coarse_isi}, fine_isi));
    shifted_ici <= clamp14(shift_fine(coarse_ici, fine_ici));
  end

  // Add the low 7 bits of the tap at each ring head and its shifted gradient
  reg        tap_isi_valid;
  reg        tap_ici_valid;
  reg [7:0]  tap_isi_low;
  reg [7:0]  tap_ici_low;
  reg [4:0]  tap_isi_high;
  reg [4:0]  tap_ici_high;
  reg [6:0]  step_isi_high;
  reg [6:0]  step_ici_high;

  always @(posedge clk) begin
    if (rst) begin
      tap_isi_valid <= 1'b0;
      tap_ici_valid <= 1'b0;
    end else begin
      tap_isi_valid <= shift_isi;
      tap_ici_valid <= shift_ici;
    end
    tap_isi_low <= {1'b0, taps[6:0]} + {1'b0, shifted_isi[6:0]};
    tap_ici_low <= {1'b0, taps[126:120]} + {1'b0, shifted_ici[6:0]};
    tap_isi_high <= taps[11:7];
    tap_ici_high <= taps[131:127];
    step_isi_high <= shifted_isi[13:7];
    step_ici_high <= shifted_ici[13:7];
  end

  // Add the high bits, saturate and collect the new taps in ring order
  wire [7:0]  sum_isi_high = {{3{tap_isi_high[4]}}, tap_isi_high} + {step_isi_high[6], step_isi_high} + {7'd0, tap_isi_low[7]};
  wire [7:0]  sum_ici_high = {{3{tap_ici_high[4]}}, tap_ici_high} + {step_ici_high[6], step_ici_high} + {7'd0, tap_ici_low[7]};
  wire [14:0] sum_isi = {sum_isi_high, tap_isi_low[6:0]};
  wire [14:0] sum_ici = {sum_ici_high, tap_ici_low[6:0]};
  reg  [119:0] updated_isi;
  reg  [143:0] updated_ici;
  reg          commit_taps;

  always @(posedge clk) begin
    if (tap_isi_valid) begin
      updated_isi <= {saturate12({{7{sum_isi[14]}}, sum_isi}), updated_isi[119:12]};
    end
    if (tap_ici_valid) begin
      updated_ici <= {saturate12({{7{sum_ici[14]}}, sum_ici}), updated_ici[143:12]};
    end
  end

  // Commit the new taps when the last ICI tap is in, since the ICI ring is the longer one
  always @(posedge clk) begin
    if (rst) begin
      commit_taps <= 1'b0;
    end else begin
      commit_taps <= tap_ici_valid && !shift_ici;
    end
  end

  // Rotate each ring to present its taps in turn, and replace them all unless the pair is frozen
  always @(posedge clk) begin
    if (state == IDLE && configured && !init_done && !initializing) begin
      taps <= {seed_ici, seed_isi_q, seed_isi_i};
    end else if (commit_taps) begin
      if (!update_freeze) begin
        taps <= {updated_ici, updated_isi};
      end
    end else begin
      if (shift_isi) begin
        taps[119:0] <= {taps[11:0], taps[119:12]};
      end
      if (shift_ici) begin
        taps[263:120] <= {taps[131:120], taps[263:132]};
      end
    end
  end

  wire update_busy = head_isi_valid | head_ici_valid | gradient_isi_valid | gradient_ici_valid | coarse_isi_valid | coarse_ici_valid |
                     shift_isi | shift_ici | tap_isi_valid | tap_ici_valid | commit_taps;

  // ICI tap sets of the last eight epochs
  reg [143:0] tap_ring [0:7];
  wire        ring_write = state == RING && !update_busy;

  always @(posedge clk) begin
    if (ring_write) begin
      tap_ring[new_epoch[2:0]] <= taps[263:120];
    end
  end

  // Register the set that the canceller loads next, so that its negation starts from a flop
  always @(posedge clk) begin
    tap_set <= tap_ring[tap_epoch[2:0]];
  end

  always @(posedge clk) begin
    if (!rst && ring_write) begin
      assert ($signed(new_epoch - tap_epoch) < 8)
        else $error("ICI tap set of epoch %0d overwritten before use", tap_epoch);
    end
  end

  // Accumulate, update, store the ICI set and start the level build
  always @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      initializing <= 1'b0;
      feed_count <= 5'd0;
      feed_valid <= 1'b0;
      update_count <= 4'd0;
      window_release <= 1'b0;
      level_start <= 1'b0;
      update_index <= 16'd0;
    end else begin
      window_release <= 1'b0;
      level_start <= 1'b0;
      if (initializing && init_done) begin
        initializing <= 1'b0;
      end
      case (state)
        IDLE: begin
          feed_count <= 5'd0;
          if (configured && !init_done && !initializing) begin
            initializing <= 1'b1;
            state <= RING;
          end else if (init_done && window_ready) begin
            state <= ACCUMULATE;
          end
        end
        ACCUMULATE: begin
          if (feed_count < 5'd16) begin
            feed_valid <= 1'b1;
            symbol <= feed_count[3:0];
            feed_count <= feed_count + 5'd1;
          end else begin
            feed_valid <= 1'b0;
            if (feed_count == 5'd16) begin
              window_release <= 1'b1;
              feed_count <= 5'd17;
            end
            if (!read_valid && !partial_valid && !reduced_valid && !split_valid && !error_valid && !addend_valid) begin
              update_count <= 4'd0;
              state <= UPDATE;
            end
          end
        end
        UPDATE: begin
          update_count <= update_count + 4'd1;
          if (update_count == 4'd11) begin
            state <= RING;
          end
        end
        RING: begin
          if (ring_write) begin
            level_start <= 1'b1;
            level_epoch <= new_epoch[4:0];
            state <= IDLE;
            if (!initializing) begin
              update_index <= update_index + 16'd1;
            end
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Level build, two levels of each dimension a cycle
  localparam LEVEL_IDLE = 2'd0;
  localparam LEVEL_FEED = 2'd1;
  localparam LEVEL_WRITE_I = 2'd2;
  localparam LEVEL_WRITE_Q = 2'd3;

  reg [1:0]   level_state;
  reg [4:0]   level_count;
  reg         level_feed;
  reg         level_initial;
  reg [255:0] word_i;
  reg [255:0] word_q;

  reg  [3:0] level_index;

  always @(posedge clk) begin
    if (!rst && level_start) begin
      assert (level_state == LEVEL_IDLE)
        else $error("LMS level build started while the previous one runs");
    end
    if (!rst && (shift_isi || shift_ici || commit_taps)) begin
      assert (!level_feed && level_state != LEVEL_FEED)
        else $error("LMS taps changed during a level build");
    end
  end

  // Level stage 1, signed taps
  reg level1_valid;
  reg level2_valid;
  reg level3_valid;
  reg level4_valid;

  always @(posedge clk) begin
    if (rst) begin
      level1_valid <= 1'b0;
      level2_valid <= 1'b0;
      level3_valid <= 1'b0;
      level4_valid <= 1'b0;
    end else begin
      level1_valid <= level_feed;
      level2_valid <= level1_valid;
      level3_valid <= level2_valid;
      level4_valid <= level3_valid;
    end
  end

  generate
    for (dimension = 0; dimension < 2; dimension = dimension + 1) begin : level
      localparam BASE = 5 * dimension;
      localparam LAST = BASE + 4;

      reg [51:0] signed_taps;

      for (tap = 0; tap < 4; tap = tap + 1) begin : signed_tap
        always @(posedge clk) begin
          signed_taps[13 * tap +: 13] <= term(1'b1, level_index[3 - tap], taps[12 * (BASE + tap) +: 12], negated_taps[13 * (BASE + tap) +: 13]);
        end
      end

      // Level stage 2, three levels of carry-save adders
      // Tap 4 enters with a plus for the even index and with a minus for the odd one.
      wire [67:0] operands;

      for (tap = 0; tap < 4; tap = tap + 1) begin : extend
        assign operands[17 * tap +: 17] = {{4{signed_taps[13 * tap + 12]}}, signed_taps[13 * tap +: 13]};
      end

      wire [16:0] last = {{5{taps[12 * LAST + 11]}}, taps[12 * LAST +: 12]};
      wire [16:0] negated_last = {{4{negated_taps[13 * LAST + 12]}}, negated_taps[13 * LAST +: 13]};
      wire [33:0] first = compress_group(operands[50:0]);
      wire [33:0] common = compress(first[16:0], first[33:17], operands[67:51]);
      wire [33:0] even_words = compress(common[16:0], common[33:17], last);
      wire [33:0] odd_words = compress(common[16:0], common[33:17], negated_last);

      // The sums fit in 15 bits
      reg [29:0] even;
      reg [29:0] odd;

      always @(posedge clk) begin
        even <= {even_words[31:17], even_words[14:0]};
        odd <= {odd_words[31:17], odd_words[14:0]};
      end

      // Level stage 3, add the low 8 bits
      reg [8:0]  even_low;
      reg [8:0]  odd_low;
      reg [13:0] even_high;
      reg [13:0] odd_high;

      always @(posedge clk) begin
        even_low <= {1'b0, even[7:0]} + {1'b0, even[22:15]};
        odd_low <= {1'b0, odd[7:0]} + {1'b0, odd[22:15]};
        even_high <= {even[29:23], even[14:8]};
        odd_high <= {odd[29:23], odd[14:8]};
      end

      // Level stage 4, add the high 7 bits and drop the low 4
      reg [10:0] even_level;
      reg [10:0] odd_level;

      always @(posedge clk) begin
        even_level <= {even_high[6:0] + even_high[13:7] + {6'd0, even_low[8]}, even_low[7:4]};
        odd_level <= {odd_high[6:0] + odd_high[13:7] + {6'd0, odd_low[8]}, odd_low[7:4]};
      end
    end
  endgenerate

  // Shift two levels into each word, level 0 ends in bits 7:0
  always @(posedge clk) begin
    if (level4_valid) begin
      word_i <= {saturate8({level[0].odd_level[10], level[0].odd_level}), saturate8({level[0].even_level[10], level[0].even_level}), word_i[255:16]};
      word_q <= {saturate8({level[1].odd_level[10], level[1].odd_level}), saturate8({level[1].even_level[10], level[1].even_level}), word_q[255:16]};
    end
  end

  // Step the high half of the count by a flag registered a cycle ahead, which is current because the count steps at most once in four cycles
  reg low_count_full;

  always @(posedge clk) begin
    low_count_full <= epoch_count[15:0] == 16'hFFFF;
  end

  // Sequence the build and the two table writes
  always @(posedge clk) begin
    if (rst) begin
      level_state <= LEVEL_IDLE;
      level_count <= 5'd0;
      level_feed <= 1'b0;
      level_initial <= 1'b0;
      init_done <= 1'b0;
      epoch_count <= 32'd0;
    end else begin
      case (level_state)
        LEVEL_IDLE: begin
          level_count <= 5'd0;
          if (level_start) begin
            level_initial <= initializing;
            level_state <= LEVEL_FEED;
          end
        end
        LEVEL_FEED: begin
          if (level_count < 5'd16) begin
            level_feed <= 1'b1;
            level_index <= level_count[3:0];
            level_count <= level_count + 5'd1;
          end else begin
            level_feed <= 1'b0;
            if (!level_feed && !level1_valid && !level2_valid && !level3_valid && !level4_valid) begin
              level_state <= LEVEL_WRITE_I;
            end
          end
        end
        LEVEL_WRITE_I: begin
          level_state <= LEVEL_WRITE_Q;
        end
        default: begin
          level_state <= LEVEL_IDLE;
          if (level_initial) begin
            init_done <= 1'b1;
          end else begin
            epoch_count[15:0] <= epoch_count[15:0] + 16'd1;
            if (low_count_full) begin
              epoch_count[31:16] <= epoch_count[31:16] + 16'd1;
            end
          end
        end
      endcase
    end
  end

  // Branch table port, estimator writes first, then lanes in index order
  reg             table_enable;
  reg             table_write;
  reg             table_write_q;
  reg [5:0]       table_address;
  reg [LANES-1:0] grant_delay;
  reg [LANES-1:0] pick;
  reg [5:0]       pick_address;

  wire level_write = level_state == LEVEL_WRITE_I || level_state == LEVEL_WRITE_Q;

  // Skip a lane granted in this cycle, because its request is still high. Hold every lane until epoch 0 is written.
  always @(*) begin
    pick = {LANES{1'b0}};
    pick_address = 6'd0;
    for (lane = LANES - 1; lane >= 0; lane = lane - 1) begin
      if (table_req[lane] && !table_grant[lane] && init_done) begin
        pick = {LANES{1'b0}};
        pick[lane] = 1'b1;
        pick_address = table_addr[6 * lane +: 6];
      end
    end
    if (level_write) begin
      pick = {LANES{1'b0}};
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      table_enable <= 1'b0;
      table_write <= 1'b0;
      table_grant <= {LANES{1'b0}};
      grant_delay <= {LANES{1'b0}};
      table_rvalid <= {LANES{1'b0}};
    end else begin
      table_enable <= level_write | (|pick);
      table_write <= level_write;
      table_grant <= pick;
      grant_delay <= table_grant;
      table_rvalid <= grant_delay;
    end
    table_write_q <= level_state == LEVEL_WRITE_Q;
    if (level_write) begin
      table_address <= {level_state == LEVEL_WRITE_Q, level_epoch};
    end else begin
      table_address <= pick_address;
    end
  end

  mapd_sram_64x256 u_table (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .enable       (table_enable),
    .write_enable (table_write),
    .address      (table_address),
    .write_data   (table_write_q ? word_q : word_i),
    .read_data    (table_rdata)
  );

endmodule
