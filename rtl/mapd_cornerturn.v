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

  // Block pairs being read, one in each buffer
  // While the output drains one buffer, the next pair's reads fill the other
  // from that pair's own two lanes, so the output runs on across a pair
  // boundary and a lane's read port serves its pair ahead of the output.
  reg                 issue_buffer;
  reg [LANE_BITS-1:0] issue_lane_i;
  reg [LANE_BITS-1:0] issue_lane_q;
  reg [4:0]           issued_i;
  reg [4:0]           issued_q;
  reg [LANE_BITS-1:0] buffer_lane_i [0:1];
  reg [LANE_BITS-1:0] buffer_lane_q [0:1];
  reg [1:0]           outstanding_i [0:1];
  reg [1:0]           outstanding_q [0:1];

  reg [23:0] fifo_i [0:7];
  reg [23:0] fifo_q [0:7];
  reg [2:0]  count_i [0:1];
  reg [2:0]  count_q [0:1];
  reg [1:0]  write_pointer_i [0:1];
  reg [1:0]  write_pointer_q [0:1];
  reg        output_buffer;
  reg [1:0]  read_pointer;
  reg [4:0]  popped;
  reg        half;

  // Route each returned word to its buffer by lane
  // The two pairs in flight use four different lanes. A buffer with no read
  // outstanding takes nothing, so a lane that its earlier pair used cannot
  // write into it.
  wire [1:0] returned_i;
  wire [1:0] returned_q;

  assign returned_i[0] = llr_rvalid[buffer_lane_i[0]] & (outstanding_i[0] != 2'd0);
  assign returned_i[1] = llr_rvalid[buffer_lane_i[1]] & (outstanding_i[1] != 2'd0);
  assign returned_q[0] = llr_rvalid[buffer_lane_q[0]] & (outstanding_q[0] != 2'd0);
  assign returned_q[1] = llr_rvalid[buffer_lane_q[1]] & (outstanding_q[1] != 2'd0);

  wire output_ready = (count_i[output_buffer] != 3'd0) & (count_q[output_buffer] != 3'd0);
  wire pop = output_ready & half;

  // Issue reads, at most three ahead of the returned words and four ahead of the output
  // A read returns four cycles after its issue, so three reads in flight let
  // a buffer refill faster than the output drains it (one word of each
  // dimension every two cycles). The lane holds three requests at most.
  wire issue_pop = pop & (output_buffer == issue_buffer);
  wire [1:0] open_i = outstanding_i[issue_buffer] - {1'b0, returned_i[issue_buffer]};
  wire [1:0] open_q = outstanding_q[issue_buffer] - {1'b0, returned_q[issue_buffer]};
  wire [2:0] space_i = {1'b0, outstanding_i[issue_buffer]} + count_i[issue_buffer] - {2'd0, issue_pop};
  wire [2:0] space_q = {1'b0, outstanding_q[issue_buffer]} + count_q[issue_buffer] - {2'd0, issue_pop};
  wire issue_i = llr_avail[issue_lane_i] & (issued_i != 5'd28) & (open_i != 2'd3) & (space_i < 3'd4);
  wire issue_q = llr_avail[issue_lane_q] & (issued_q != 5'd28) & (open_q != 2'd3) & (space_q < 3'd4);

  // Take the next pair once this one is issued and the output has left the other buffer
  wire next_pair = (issued_i == 5'd28) & (issued_q == 5'd28) & (output_buffer == issue_buffer);

  always @(posedge clk) begin
    for (lane = 0; lane < LANES; lane = lane + 1) begin
      if (rst) begin
        llr_rd[lane] <= 1'b0;
      end else begin
        llr_rd[lane] <= (issue_i && lane == issue_lane_i) || (issue_q && lane == issue_lane_q);
      end
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      issue_buffer <= 1'b0;
      issue_lane_i <= 3'd0;
      issue_lane_q <= 3'd1;
      issued_i <= 5'd0;
      issued_q <= 5'd0;
      buffer_lane_i[0] <= 3'd0;
      buffer_lane_q[0] <= 3'd1;
      buffer_lane_i[1] <= 3'd2;
      buffer_lane_q[1] <= lane_plus(3'd0, 3'd3);
    end else if (next_pair) begin
      issue_buffer <= ~issue_buffer;
      issue_lane_i <= lane_plus(issue_lane_i, 3'd2);
      issue_lane_q <= lane_plus(issue_lane_q, 3'd2);
      issued_i <= 5'd0;
      issued_q <= 5'd0;
      buffer_lane_i[~issue_buffer] <= lane_plus(issue_lane_i, 3'd2);
      buffer_lane_q[~issue_buffer] <= lane_plus(issue_lane_q, 3'd2);
    end else begin
      issued_i <= issued_i + {4'd0, issue_i};
      issued_q <= issued_q + {4'd0, issue_q};
    end
  end

  // Word buffers of each dimension, two pairs deep
  integer buffer;

  always @(posedge clk) begin
    for (buffer = 0; buffer < 2; buffer = buffer + 1) begin
      if (rst) begin
        outstanding_i[buffer] <= 2'd0;
        outstanding_q[buffer] <= 2'd0;
        count_i[buffer] <= 3'd0;
        count_q[buffer] <= 3'd0;
        write_pointer_i[buffer] <= 2'd0;
        write_pointer_q[buffer] <= 2'd0;
      end else begin
        outstanding_i[buffer] <= outstanding_i[buffer] + {1'b0, issue_i && issue_buffer == buffer} - {1'b0, returned_i[buffer]};
        outstanding_q[buffer] <= outstanding_q[buffer] + {1'b0, issue_q && issue_buffer == buffer} - {1'b0, returned_q[buffer]};
        count_i[buffer] <= count_i[buffer] + {2'd0, returned_i[buffer]} - {2'd0, pop && output_buffer == buffer};
        count_q[buffer] <= count_q[buffer] + {2'd0, returned_q[buffer]} - {2'd0, pop && output_buffer == buffer};
        if (returned_i[buffer]) begin
          write_pointer_i[buffer] <= write_pointer_i[buffer] + 2'd1;
        end
        if (returned_q[buffer]) begin
          write_pointer_q[buffer] <= write_pointer_q[buffer] + 2'd1;
        end
      end
      if (returned_i[buffer]) begin
        fifo_i[{buffer[0], write_pointer_i[buffer]}] <= llr_rdata[24 * buffer_lane_i[buffer] +: 24];
      end
      if (returned_q[buffer]) begin
        fifo_q[{buffer[0], write_pointer_q[buffer]}] <= llr_rdata[24 * buffer_lane_q[buffer] +: 24];
      end
    end
  end

  // Drain one buffer a pair at a time
  // A pair is 28 words of each dimension, a multiple of four, so the read
  // pointer starts each buffer at its first word.
  always @(posedge clk) begin
    if (rst) begin
      output_buffer <= 1'b0;
      read_pointer <= 2'd0;
      popped <= 5'd0;
      half <= 1'b0;
    end else begin
      if (output_ready) begin
        half <= ~half;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
        if (popped == 5'd27) begin
          popped <= 5'd0;
          output_buffer <= ~output_buffer;
        end else begin
          popped <= popped + 5'd1;
        end
      end
    end
  end

  // Output two symbols a cycle
  wire [23:0] head_i = fifo_i[{output_buffer, read_pointer}];
  wire [23:0] head_q = fifo_q[{output_buffer, read_pointer}];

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
