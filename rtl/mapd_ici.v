// MAPD ICI canceller

module mapd_ici (
  input  wire         clk,
  input  wire         rst,

  input  wire         sample_valid,
  input  wire [39:0]  sample_data,
  input  wire [3:0]   left_decision,
  input  wire         left_decision_valid,
  input  wire [3:0]   right_decision,
  input  wire         right_decision_valid,

  input  wire [143:0] tap_set,
  output reg  [15:0]  tap_epoch,
  input  wire [15:0]  updates_done,

  output reg          cancel_valid,
  output wire [39:0]  cancel_data,
  output reg  [39:0]  cancel_received,
  output reg  [5:0]   cancel_position,
  output reg  [15:0]  cancel_pair,
  output reg  [23:0]  cancel_neighbors,
  output reg          overrun
);

  // Select a tap, its negation or zero
  function [12:0] term;
    input        use_tap;
    input        use_negated;
    input [11:0] tap;
    input [12:0] negated;
    begin
      term = ({13{use_tap}} & {tap[11], tap}) | ({13{use_negated}} & negated);
    end
  endfunction

  // Add three words into a carry word and a sum word
  function [31:0] compress;
    input [15:0] first;
    input [15:0] second;
    input [15:0] third;
    reg   [15:0] majority;
    begin
      majority = (first & second) | (first & third) | (second & third);
      compress = {majority[14:0], 1'b0, first ^ second ^ third};
    end
  endfunction

  // Compress words 0 to 2 of a group
  function [31:0] compress_group;
    input [47:0] words;
    begin
      compress_group = compress(words[15:0], words[31:16], words[47:32]);
    end
  endfunction

  // Saturate to 10 bits
  function [9:0] saturate10;
    input [13:0] value;
    begin
      if (value[13] && value[12:9] != 4'b1111) begin
        saturate10 = 10'h200;
      end else if (!value[13] && value[12:9] != 4'b0000) begin
        saturate10 = 10'h1FF;
      end else begin
        saturate10 = value[9:0];
      end
    end
  endfunction

  // Own samples wait for the neighbor decisions of the same pin cycle
  reg        delay1_valid;
  reg        delay2_valid;
  reg        delay3_valid;
  reg [39:0] delay1_data;
  reg [39:0] delay2_data;
  reg [39:0] delay3_data;

  always @(posedge clk) begin
    if (rst) begin
      delay1_valid <= 1'b0;
      delay2_valid <= 1'b0;
      delay3_valid <= 1'b0;
    end else begin
      delay1_valid <= sample_valid;
      delay2_valid <= delay1_valid;
      delay3_valid <= delay2_valid;
    end
    delay1_data <= sample_data;
    delay2_data <= delay1_data;
    delay3_data <= delay2_data;
  end

  // Neighbor decisions per symbol as {right present, Q, I, left present, Q, I}
  wire [5:0] arrival_slot0 = {right_decision_valid, right_decision[1:0], left_decision_valid, left_decision[1:0]};
  wire [5:0] arrival_slot1 = {right_decision_valid, right_decision[3:2], left_decision_valid, left_decision[3:2]};

  // Look-ahead hold of one valid cycle
  reg        hold_valid;
  reg [39:0] hold_data;
  reg [5:0]  hold_slot0;
  reg [5:0]  hold_slot1;
  reg [5:0]  previous_slot1;
  reg [5:0]  position;
  reg [15:0] pair;
  reg [15:0] next_pair;

  reg         emit_valid;
  reg [39:0]  emit_data;
  reg [23:0]  emit_neighbors;
  reg [95:0]  emit_select;
  reg [5:0]   emit_position;
  reg [15:0]  emit_pair;
  reg [143:0] taps;
  reg [155:0] negated_taps;

  wire        emit = delay3_valid & hold_valid;
  wire [23:0] next_neighbors = {arrival_slot0, hold_slot1, hold_slot0, previous_slot1};
  wire [95:0] next_select;

  always @(posedge clk) begin
    if (rst) begin
      hold_valid <= 1'b0;
      previous_slot1 <= 6'd0;
      emit_valid <= 1'b0;
      position <= 6'd0;
      pair <= 16'd0;
    end else begin
      emit_valid <= emit;
      if (delay3_valid) begin
        hold_valid <= 1'b1;
      end
      if (emit) begin
        previous_slot1 <= hold_slot1;
        if (position == 6'd55) begin
          position <= 6'd0;
          pair <= pair + 16'd1;
        end else begin
          position <= position + 6'd1;
        end
      end
    end
    if (delay3_valid) begin
      hold_data <= delay3_data;
      hold_slot0 <= arrival_slot0;
      hold_slot1 <= arrival_slot1;
    end
    if (emit) begin
      emit_data <= hold_data;
      emit_neighbors <= next_neighbors;
      emit_select <= next_select;
      emit_position <= position;
      emit_pair <= pair;
    end
  end

  // Tap set of the block pair
  integer tap_index;

  always @(posedge clk) begin
    if (emit && position == 6'd0) begin
      taps <= tap_set;
      for (tap_index = 0; tap_index < 12; tap_index = tap_index + 1) begin
        negated_taps[13 * tap_index +: 13] <= 13'd0 - {tap_set[12 * tap_index + 11], tap_set[12 * tap_index +: 12]};
      end
    end
  end

  // Epoch of the next block pair
  always @(posedge clk) begin
    if (rst) begin
      next_pair <= 16'd0;
      tap_epoch <= 16'd0;
    end else begin
      if (emit && position == 6'd0) begin
        next_pair <= next_pair + 16'd1;
      end
      if (next_pair < 16'd8) begin
        tap_epoch <= 16'd0;
      end else begin
        tap_epoch <= next_pair - 16'd7;
      end
    end
  end

  // Flag a tap set used before its epoch was written
  // While the rate rule holds, updates_done leads tap_epoch by 0 to 7, and the
  // first late epoch makes the difference -1, so its low five bits give the sign.
  wire [4:0] epoch_lead = updates_done[4:0] - tap_epoch[4:0];

  always @(posedge clk) begin
    if (rst) begin
      overrun <= 1'b0;
    end else begin
      overrun <= emit && position == 6'd0 && epoch_lead[4];
    end
  end

  // Side band through the arithmetic pipeline
  reg        stage1_valid;
  reg        stage2_valid;
  reg        stage3_valid;
  reg [39:0] stage1_data;
  reg [39:0] stage2_data;
  reg [39:0] stage3_data;
  reg [23:0] stage1_neighbors;
  reg [23:0] stage2_neighbors;
  reg [23:0] stage3_neighbors;
  reg [5:0]  stage1_position;
  reg [5:0]  stage2_position;
  reg [5:0]  stage3_position;
  reg [15:0] stage1_pair;
  reg [15:0] stage2_pair;
  reg [15:0] stage3_pair;

  always @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      cancel_valid <= 1'b0;
    end else begin
      stage1_valid <= emit_valid;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      cancel_valid <= stage3_valid;
    end
    stage1_data <= emit_data;
    stage2_data <= stage1_data;
    stage3_data <= stage2_data;
    stage1_neighbors <= emit_neighbors;
    stage2_neighbors <= stage1_neighbors;
    stage3_neighbors <= stage2_neighbors;
    cancel_neighbors <= stage3_neighbors;
    cancel_received <= stage3_data;
    stage1_position <= emit_position;
    stage2_position <= stage1_position;
    stage3_position <= stage2_position;
    cancel_position <= stage3_position;
    stage1_pair <= emit_pair;
    stage2_pair <= stage1_pair;
    stage3_pair <= stage2_pair;
    cancel_pair <= stage3_pair;
  end

  // Cancel each sample, field f is slot f/2 and dimension f%2
  // The tree adds 4y + 3 and the negated leakage terms, and (4y + 3 - L) >>> 2 equals y - (L >>> 2).
  // Every carry runs through at most 8 bits in a cycle.
  genvar field;
  genvar neighbor;
  genvar offset;
  genvar group;

  generate
    for (field = 0; field < 4; field = field + 1) begin : sample
      localparam SLOT = field / 2;
      localparam DIMENSION = field % 2;

      wire [9:0]   own = emit_data[10 * field +: 10];
      wire [207:0] operands;

      assign operands[207:192] = {{4{own[9]}}, own, 2'b11};

      // Decode the negated leakage terms a stage ahead, because one decision feeds up to eight terms
      // Operand 2i is the real tap i and 2i + 1 the imaginary one.
      for (neighbor = 0; neighbor < 2; neighbor = neighbor + 1) begin : side
        for (offset = 0; offset < 3; offset = offset + 1) begin : lag
          localparam SYMBOL = SLOT + offset;
          localparam REAL_TAP = neighbor * 6 + offset * 2;
          localparam IMAG_TAP = REAL_TAP + 1;
          localparam REAL_SELECT = 2 * (12 * field + REAL_TAP);
          localparam IMAG_SELECT = 2 * (12 * field + IMAG_TAP);

          wire        present = next_neighbors[6 * SYMBOL + 3 * neighbor + 2];
          wire        bit_i = next_neighbors[6 * SYMBOL + 3 * neighbor];
          wire        bit_q = next_neighbors[6 * SYMBOL + 3 * neighbor + 1];
          wire        real_negative;
          wire        imag_negative;
          wire [12:0] real_term;
          wire [12:0] imag_term;

          if (DIMENSION == 0) begin : in_phase
            assign real_negative = ~bit_i;
            assign imag_negative = bit_q;
          end else begin : quadrature
            assign real_negative = ~bit_q;
            assign imag_negative = ~bit_i;
          end

          assign next_select[REAL_SELECT +: 2] = {present & real_negative, present & ~real_negative};
          assign next_select[IMAG_SELECT +: 2] = {present & imag_negative, present & ~imag_negative};

          assign real_term = term(emit_select[REAL_SELECT], emit_select[REAL_SELECT + 1], taps[12 * REAL_TAP +: 12], negated_taps[13 * REAL_TAP +: 13]);
          assign imag_term = term(emit_select[IMAG_SELECT], emit_select[IMAG_SELECT + 1], taps[12 * IMAG_TAP +: 12], negated_taps[13 * IMAG_TAP +: 13]);

          assign operands[16 * REAL_TAP +: 16] = {{3{real_term[12]}}, real_term};
          assign operands[16 * IMAG_TAP +: 16] = {{3{imag_term[12]}}, imag_term};
        end
      end

      // Reduce 13 operands to 9
      wire [143:0] first_level;

      for (group = 0; group < 4; group = group + 1) begin : first
        assign first_level[32 * group +: 32] = compress_group(operands[48 * group +: 48]);
      end
      assign first_level[143:128] = operands[207:192];

      // Reduce 9 to 6
      reg [95:0] partial;

      always @(posedge clk) begin
        partial <= {compress_group(first_level[143:96]), compress_group(first_level[95:48]), compress_group(first_level[47:0])};
      end

      // Reduce 6 to 2
      wire [63:0] second_level = {compress_group(partial[95:48]), compress_group(partial[47:0])};
      wire [47:0] third_level = {second_level[63:48], compress_group(second_level[47:0])};
      reg  [31:0] reduced;

      always @(posedge clk) begin
        reduced <= compress_group(third_level);
      end

      // Add the low bytes
      reg [8:0] low;
      reg [7:0] high_sum;
      reg [7:0] high_carry;

      always @(posedge clk) begin
        low <= {1'b0, reduced[7:0]} + {1'b0, reduced[23:16]};
        high_sum <= reduced[15:8];
        high_carry <= reduced[31:24];
      end

      // Add the high bytes, shift and saturate
      wire [7:0] high = high_sum + high_carry + {7'd0, low[8]};
      reg  [9:0] cancelled;

      always @(posedge clk) begin
        cancelled <= saturate10({high, low[7:2]});
      end

      assign cancel_data[10 * field +: 10] = cancelled;
    end
  endgenerate

endmodule
