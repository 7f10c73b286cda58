// MAPD corner turn

module mapd_cornerturn #(
  parameter LANES = 4
) (
  input  wire                  clk,
  input  wire                  rst,

  input  wire                  cancel_valid,
  input  wire [39:0]           cancel_data,
  input  wire [5:0]            cancel_position,
  output reg                   warmup_done,

  output reg  [LANES-1:0]      smp_valid,
  output reg  [LANES-1:0]      smp_first,
  output reg  [20*LANES-1:0]   smp_data,

  input  wire [LANES-1:0]      llr_avail,
  output reg  [LANES-1:0]      llr_rd,
  input  wire [LANES-1:0]      llr_rvalid,
  input  wire [24*LANES-1:0]   llr_rdata,

  output reg                   llr_valid,
  output reg  [23:0]           llr_data,

  output reg  [31:0]           pair_count,
  output reg  [31:0]           llr_count
);

  localparam LANE_BITS = 3;

  // Add a small offset to a lane index modulo LANES
  function [LANE_BITS-1:0] lane_plus;
    input [LANE_BITS-1:0] lane;
    input [LANE_BITS-1:0] offset;
    reg   [LANE_BITS:0]   sum;
    begin
      sum = {1'b0, lane} + {1'b0, offset};
      if (sum >= LANES) begin
        lane_plus = sum - LANES;
      end else begin
        lane_plus = sum[LANE_BITS-1:0];
      end
    end
  endfunction

  // Lanes of the blocks that the incoming pair feeds
  reg [LANE_BITS-1:0] lane_current_i;
  reg [LANE_BITS-1:0] lane_current_q;
  reg [LANE_BITS-1:0] lane_previous_i;
  reg [LANE_BITS-1:0] lane_previous_q;
  reg [LANE_BITS-1:0] lane_next_i;
  reg [LANE_BITS-1:0] lane_next_q;
  reg                 previous_exists;

  always @(posedge clk) begin
    if (rst) begin
      lane_previous_i <= lane_plus(3'd0, LANES - 2);
      lane_previous_q <= lane_plus(3'd0, LANES - 1);
      lane_current_i <= 3'd0;
      lane_current_q <= 3'd1;
      lane_next_i <= 3'd2;
      lane_next_q <= lane_plus(3'd0, 3'd3);
      previous_exists <= 1'b0;
    end else if (cancel_valid && cancel_position == 6'd55) begin
      lane_previous_i <= lane_current_i;
      lane_previous_q <= lane_current_q;
      lane_current_i <= lane_next_i;
      lane_current_q <= lane_next_q;
      lane_next_i <= lane_plus(lane_next_i, 3'd2);
      lane_next_q <= lane_plus(lane_next_q, 3'd2);
      previous_exists <= 1'b1;
    end
  end

  // Block membership of the incoming pair
  wire to_previous = cancel_valid & previous_exists & (cancel_position <= 6'd3);
  wire to_next = cancel_valid & (cancel_position >= 6'd52);
  wire next_first = cancel_position == 6'd52;
  wire [19:0] data_i = {cancel_data[29:20], cancel_data[9:0]};
  wire [19:0] data_q = {cancel_data[39:30], cancel_data[19:10]};

  // Blocks j and j + 3 share a lane below four lanes, and their samples overlap
  always @(posedge clk) begin
    if (!rst && (to_previous || to_next)) begin
      assert (LANES >= 4)
        else $error("Corner turn cannot deal overlapping blocks to %0d lanes", LANES);
    end
  end

  // Warm-up zeros of block pair 0
  reg [2:0] warmup_count;

  always @(posedge clk) begin
    if (rst) begin
      warmup_count <= 3'd0;
      warmup_done <= 1'b0;
    end else if (!warmup_done) begin
      warmup_count <= warmup_count + 3'd1;
      if (warmup_count == 3'd3) begin
        warmup_done <= 1'b1;
      end
    end
  end

  wire warmup = ~warmup_done;

  // Deal samples to the lanes
  integer lane;

  always @(posedge clk) begin
    for (lane = 0; lane < LANES; lane = lane + 1) begin
      if (rst) begin
        smp_valid[lane] <= 1'b0;
        smp_first[lane] <= 1'b0;
      end else if (warmup) begin
        smp_valid[lane] <= lane < 2;
        smp_first[lane] <= lane < 2 && warmup_count == 3'd0;
      end else if (cancel_valid && lane == lane_current_i) begin
        smp_valid[lane] <= 1'b1;
        smp_first[lane] <= 1'b0;
      end else if (cancel_valid && lane == lane_current_q) begin
        smp_valid[lane] <= 1'b1;
        smp_first[lane] <= 1'b0;
      end else if (to_previous && (lane == lane_previous_i || lane == lane_previous_q)) begin
        smp_valid[lane] <= 1'b1;
        smp_first[lane] <= 1'b0;
      end else if (to_next && (lane == lane_next_i || lane == lane_next_q)) begin
        smp_valid[lane] <= 1'b1;
        smp_first[lane] <= next_first;
      end else begin
        smp_valid[lane] <= 1'b0;
        smp_first[lane] <= 1'b0;
      end

      if (warmup) begin
        smp_data[20 * lane +: 20] <= 20'd0;
      end else if (lane == lane_current_i || (to_previous && lane == lane_previous_i) || (to_next && lane == lane_next_i)) begin
        smp_data[20 * lane +: 20] <= data_i;
      end else begin
        smp_data[20 * lane +: 20] <= data_q;
      end
    end
  end

  // Count block pairs started
  reg pair_started;

  always @(posedge clk) begin
    if (rst) begin
      pair_started <= 1'b0;
      pair_count <= 32'd0;
    end else begin
      pair_started <= (warmup && warmup_count == 3'd0) || (to_next && next_first);
      if (pair_started) begin
        pair_count <= pair_count + 32'd1;
      end
    end
  end

  // Lanes of the block pair being read
  reg [LANE_BITS-1:0] read_lane_i;
  reg [LANE_BITS-1:0] read_lane_q;
  reg [4:0]           issued_i;
  reg [4:0]           issued_q;
  reg [1:0]           outstanding_i;
  reg [1:0]           outstanding_q;
  reg [1:0]           guard;

  reg [23:0] fifo_i [0:3];
  reg [23:0] fifo_q [0:3];
  reg [2:0]  count_i;
  reg [2:0]  count_q;
  reg [1:0]  write_pointer_i;
  reg [1:0]  write_pointer_q;
  reg [1:0]  read_pointer;
  reg        half;

  wire returned_i = llr_rvalid[read_lane_i];
  wire returned_q = llr_rvalid[read_lane_q];
  wire [23:0] word_i = llr_rdata[24 * read_lane_i +: 24];
  wire [23:0] word_q = llr_rdata[24 * read_lane_q +: 24];

  wire output_ready = (count_i != 3'd0) & (count_q != 3'd0);
  wire pop = output_ready & half;

  // Reuse the credit of a word that returns in this cycle
  wire [1:0] open_i = outstanding_i - {1'b0, returned_i};
  wire [1:0] open_q = outstanding_q - {1'b0, returned_q};
  wire [2:0] space_i = {1'b0, outstanding_i} + count_i - {2'd0, pop};
  wire [2:0] space_q = {1'b0, outstanding_q} + count_q - {2'd0, pop};
  wire issue_i = llr_avail[read_lane_i] & (issued_i != 5'd28) & (open_i != 2'd3) & (space_i < 3'd4) & (guard == 2'd0);
  wire issue_q = llr_avail[read_lane_q] & (issued_q != 5'd28) & (open_q != 2'd3) & (space_q < 3'd4) & (guard == 2'd0);
  wire pair_read = (issued_i == 5'd28) & (issued_q == 5'd28) & (outstanding_i == 2'd0) & (outstanding_q == 2'd0);


  // Issue reads, at most three ahead of the returned words
  // A read returns four cycles after its issue, so three reads in flight let
  // the buffer refill faster than the output drains it (one word a dimension
  // every two cycles) and cover the gap between two block pairs. The lane
  // holds three requests at most.
  always @(posedge clk) begin
    for (lane = 0; lane < LANES; lane = lane + 1) begin
      if (rst) begin
        llr_rd[lane] <= 1'b0;
      end else begin
        llr_rd[lane] <= (issue_i && lane == read_lane_i) || (issue_q && lane == read_lane_q);
      end
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      read_lane_i <= 3'd0;
      read_lane_q <= 3'd1;
      issued_i <= 5'd0;
      issued_q <= 5'd0;
      outstanding_i <= 2'd0;
      outstanding_q <= 2'd0;
      guard <= 2'd0;
    end else begin
      outstanding_i <= outstanding_i + {1'b0, issue_i} - {1'b0, returned_i};
      outstanding_q <= outstanding_q + {1'b0, issue_q} - {1'b0, returned_q};
      if (pair_read) begin
        read_lane_i <= lane_plus(read_lane_i, 3'd2);
        read_lane_q <= lane_plus(read_lane_q, 3'd2);
        issued_i <= 5'd0;
        issued_q <= 5'd0;
        guard <= 2'd2;
      end else begin
        issued_i <= issued_i + {4'd0, issue_i};
        issued_q <= issued_q + {4'd0, issue_q};
        if (guard != 2'd0) begin
          guard <= guard - 2'd1;
        end
      end
    end
  end

  // Word buffers of each dimension
  always @(posedge clk) begin
    if (rst) begin
      count_i <= 3'd0;
      count_q <= 3'd0;
      write_pointer_i <= 2'd0;
      write_pointer_q <= 2'd0;
      read_pointer <= 2'd0;
      half <= 1'b0;
    end else begin
      count_i <= count_i + {2'd0, returned_i} - {2'd0, pop};
      count_q <= count_q + {2'd0, returned_q} - {2'd0, pop};
      if (returned_i) begin
        write_pointer_i <= write_pointer_i + 2'd1;
      end
      if (returned_q) begin
        write_pointer_q <= write_pointer_q + 2'd1;
      end
      if (output_ready) begin
        half <= ~half;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
    end
    if (returned_i) begin
      fifo_i[write_pointer_i] <= word_i;
    end
    if (returned_q) begin
      fifo_q[write_pointer_q] <= word_q;
    end
  end

  // Output two symbols a cycle
  wire [23:0] head_i = fifo_i[read_pointer];
  wire [23:0] head_q = fifo_q[read_pointer];

  // LLRs leave in -31 to +31: the decoder that takes llr_data codes each LLR
  // as a sign and a 5-bit magnitude, so -32 leaves as -31 (release 1.4). The
  // LLRs inside the lanes keep -32.
  function [5:0] clamp_llr;
    input [5:0] value;
    begin
      if (value == 6'b100000) begin
        clamp_llr = 6'b100001;
      end else begin
        clamp_llr = value;
      end
    end
  endfunction

  always @(posedge clk) begin
    if (rst) begin
      llr_valid <= 1'b0;
    end else begin
      llr_valid <= output_ready;
    end
    if (half) begin
      llr_data <= {clamp_llr(head_q[23:18]), clamp_llr(head_i[23:18]), clamp_llr(head_q[17:12]), clamp_llr(head_i[17:12])};
    end else begin
      llr_data <= {clamp_llr(head_q[11:6]), clamp_llr(head_i[11:6]), clamp_llr(head_q[5:0]), clamp_llr(head_i[5:0])};
    end
  end

  // Count output cycles
  always @(posedge clk) begin
    if (rst) begin
      llr_count <= 32'd0;
    end else if (llr_valid) begin
      llr_count <= llr_count + 32'd1;
    end
  end

endmodule
