module idft
  import pucch_pkg::*;
  import idft_plan_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [31:0] in_data,
  input  logic        in_first,
  input  logic        in_last,
  input  block_info_t in_info,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [31:0] out_data,
  output logic        out_first,
  output logic        out_last,
  output block_info_t out_info
);

  localparam int FIFO_DEPTH = 4;

  // pair roles: one pair collects and outputs, the other runs the passes
  logic        collect_pair;
  logic [1:0]  home;
  logic [1:0]  collected;
  logic [1:0]  transformed;
  block_info_t pair_info [2];
  logic        transform_pair;
  logic        swap;
  logic        transform_start;
  logic        transform_busy;
  logic        transform_busy_last;
  logic        transform_odd;
  logic        output_complete;

  assign transform_pair = ~collect_pair;

  // collection of the input block
  typedef enum logic [1:0] {
    COLLECT_IDLE,
    COLLECT_FILL,
    COLLECT_STAGE
  } collect_state_t;

  collect_state_t collect_state;
  logic [7:0]     in_count;
  logic [7:0]     block_length;
  logic [7:0]     quarter;
  logic [7:0]     three_quarters;
  logic           accept;
  logic           stage_ready;
  logic           stage_arrival;
  logic [1:0]     stage_spacing;
  logic [7:0]     stage_writes;
  logic [7:0]     stage_length;
  logic [7:0]     stage_quarter;
  logic           stage_write_valid;
  logic           stage_pair;
  logic           stage_block_done;
  logic           stage_last_started;
  logic [1:0]     stage_complete;

  always_comb begin
    in_ready = 1'b0;
    case (collect_state)
      COLLECT_IDLE,
      COLLECT_FILL: in_ready = ~swap;
      COLLECT_STAGE: in_ready = stage_ready;
      default: ;
    endcase
  end

  assign accept = in_valid & in_ready;
  // a new block's first arrival waits until the writes of the previous block's stage are done
  assign stage_ready = ~output_reading && stage_spacing == 2'd0 && in_count != block_length &&
                       (stage_pair == collect_pair || stage_writes == 8'd0);
  assign stage_arrival = accept && collect_state == COLLECT_STAGE;

  always_ff @(posedge clk) begin
    if (accept && collect_state == COLLECT_IDLE) begin
      pair_info[collect_pair] <= in_info;
      block_length <= (8'(in_info.prb_count) << 3) + (8'(in_info.prb_count) << 2);
      quarter <= (8'(in_info.prb_count) << 1) + 8'(in_info.prb_count);
      three_quarters <= (8'(in_info.prb_count) << 3) + 8'(in_info.prb_count);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      collect_state <= COLLECT_IDLE;
      in_count <= '0;
      stage_spacing <= '0;
      stage_writes <= '0;
    end else begin
      if (swap) begin
        collect_state <= COLLECT_IDLE;
        in_count <= '0;
      end else begin
        case (collect_state)
          COLLECT_IDLE: begin
            if (accept) begin
              collect_state <= COLLECT_FILL;
              in_count <= 8'd1;
            end
          end
          COLLECT_FILL: begin
            if (accept) begin
              in_count <= in_count + 8'd1;
              if (in_count == three_quarters - 8'd1) begin
                collect_state <= COLLECT_STAGE;
              end
            end
          end
          COLLECT_STAGE: begin
            if (accept) begin
              in_count <= in_count + 8'd1;
            end
          end
          default: ;
        endcase
      end
      if (stage_arrival) begin
        stage_spacing <= 2'd3;
      end else if (stage_spacing != 2'd0) begin
        stage_spacing <= stage_spacing - 2'd1;
      end
      if (stage_block_done) begin
        stage_writes <= '0;
      end else if (stage_write_valid) begin
        stage_writes <= stage_writes + 8'd1;
      end
    end
  end

  // first three quarters are stored in the home bank as they come
  logic        fill_write;
  logic [7:0]  fill_addr;
  logic [31:0] fill_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_write <= 1'b0;
    end else begin
      fill_write <= accept && collect_state != COLLECT_STAGE;
    end
  end

  always_ff @(posedge clk) begin
    fill_addr <= collect_state == COLLECT_IDLE ? 8'd0 : in_count;
    fill_data <= in_data;
  end

  // radix-4 first stage on each point of the last quarter, with the three earlier points read back
  logic [5:0]  arrival_pipe;
  logic [31:0] arrival_data;
  logic [31:0] arrival_data_hold;
  logic [7:0]  arrival_k0;
  logic [7:0]  arrival_k0_hold;
  logic        stage_read;
  logic [7:0]  stage_read_addr;
  logic [31:0] home_rdata_collect;
  logic [31:0] other_rdata_collect;
  logic [31:0] stage_read_data;
  logic [31:0] early [2];
  logic signed [16:0] work_real [4];
  logic signed [16:0] work_imag [4];
  logic [7:0]  work_k0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_pipe <= '0;
    end else begin
      arrival_pipe <= {arrival_pipe[4:0], stage_arrival};
    end
  end

  always_ff @(posedge clk) begin
    if (stage_arrival) begin
      stage_length <= block_length;
      stage_quarter <= quarter;
      arrival_data <= in_data;
      arrival_k0 <= in_count - three_quarters;
      stage_read_addr <= in_count - three_quarters;
    end else if (arrival_pipe[0] || arrival_pipe[1]) begin
      stage_read_addr <= stage_read_addr + stage_quarter;
    end
    if (arrival_pipe[3]) begin
      early[0] <= stage_read_data;
      arrival_data_hold <= arrival_data;
      arrival_k0_hold <= arrival_k0;
    end
    if (arrival_pipe[4]) begin
      early[1] <= stage_read_data;
    end
    if (arrival_pipe[5]) begin
      work_real[0] <= 17'($signed(early[0][15:0])) + 17'($signed(stage_read_data[15:0]));
      work_imag[0] <= 17'($signed(early[0][31:16])) + 17'($signed(stage_read_data[31:16]));
      work_real[1] <= 17'($signed(early[0][15:0])) - 17'($signed(stage_read_data[15:0]));
      work_imag[1] <= 17'($signed(early[0][31:16])) - 17'($signed(stage_read_data[31:16]));
      work_real[2] <= 17'($signed(early[1][15:0])) + 17'($signed(arrival_data_hold[15:0]));
      work_imag[2] <= 17'($signed(early[1][31:16])) + 17'($signed(arrival_data_hold[31:16]));
      work_real[3] <= 17'($signed(early[1][15:0])) - 17'($signed(arrival_data_hold[15:0]));
      work_imag[3] <= 17'($signed(early[1][31:16])) - 17'($signed(arrival_data_hold[31:16]));
      work_k0 <= arrival_k0_hold;
    end
  end

  assign stage_read = arrival_pipe[0] | arrival_pipe[1] | arrival_pipe[2];

  // the read data is registered once, away from the bank selection
  always_ff @(posedge clk) begin
    stage_read_data <= home_rdata_collect;
  end

  // the stage may finish its writes after the swap, so it keeps its own pair
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_pair <= 1'b0;
    end else if (stage_arrival) begin
      stage_pair <= collect_pair;
    end
  end

  assign stage_block_done = stage_write_valid && stage_writes == stage_length - 8'd1;

  // The passes may start as the last butterfly of the stage takes its inputs. Their first read comes seven
  // cycles after this flag, one cycle after the stage's last write.
  assign stage_last_started = arrival_pipe[5] && arrival_k0_hold == stage_quarter - 8'd1;

  // four outputs per arrival, X_k = sum of w_q * j^(qk), halved
  logic               stage_emit_active;
  logic [1:0]         stage_emit;
  logic signed [17:0] stage_sum_real;
  logic signed [17:0] stage_sum_imag;
  logic signed [17:0] stage_half_real;
  logic signed [17:0] stage_half_imag;
  logic               stage_sum_valid;
  logic [7:0]         stage_sum_addr;
  logic [7:0]         stage_write_addr;
  logic [31:0]        stage_write_data;
  logic [7:0]         stage_offset;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_emit_active <= 1'b0;
      stage_emit <= '0;
    end else if (arrival_pipe[5]) begin
      stage_emit_active <= 1'b1;
      stage_emit <= '0;
    end else if (stage_emit_active) begin
      stage_emit <= stage_emit + 2'd1;
      if (stage_emit == 2'd3) begin
        stage_emit_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (arrival_pipe[5]) begin
      stage_offset <= '0;
    end else if (stage_emit_active) begin
      stage_offset <= stage_offset + stage_quarter;
    end
  end

  // with a = w0 + w2, b = w0 - w2, c = w1 + w3, d = w1 - w3: X0 = a + c, X1 = b + jd, X2 = a - c, X3 = b - jd
  always_ff @(posedge clk) begin
    case (stage_emit)
      2'd0: begin
        stage_sum_real <= 18'(work_real[0]) + 18'(work_real[2]);
        stage_sum_imag <= 18'(work_imag[0]) + 18'(work_imag[2]);
      end
      2'd1: begin
        stage_sum_real <= 18'(work_real[1]) - 18'(work_imag[3]);
        stage_sum_imag <= 18'(work_imag[1]) + 18'(work_real[3]);
      end
      2'd2: begin
        stage_sum_real <= 18'(work_real[0]) - 18'(work_real[2]);
        stage_sum_imag <= 18'(work_imag[0]) - 18'(work_imag[2]);
      end
      default: begin
        stage_sum_real <= 18'(work_real[1]) + 18'(work_imag[3]);
        stage_sum_imag <= 18'(work_imag[1]) - 18'(work_real[3]);
      end
    endcase
    stage_sum_addr <= work_k0 + stage_offset;
  end

  assign stage_half_real = (stage_sum_real + 18'sd1 - (stage_sum_real < 0 ? 18'sd1 : 18'sd0)) >>> 1;
  assign stage_half_imag = (stage_sum_imag + 18'sd1 - (stage_sum_imag < 0 ? 18'sd1 : 18'sd0)) >>> 1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_sum_valid <= 1'b0;
      stage_write_valid <= 1'b0;
    end else begin
      stage_sum_valid <= stage_emit_active;
      stage_write_valid <= stage_sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage_write_addr <= stage_sum_addr;
    stage_write_data[15:0] <= stage_half_real > 18'sd32767 ? 16'h7fff :
                              (stage_half_real < -18'sd32768 ? 16'h8000 : stage_half_real[15:0]);
    stage_write_data[31:16] <= stage_half_imag > 18'sd32767 ? 16'h7fff :
                               (stage_half_imag < -18'sd32768 ? 16'h8000 : stage_half_imag[15:0]);
  end

  // passes
  logic        pass_read;
  logic        pass_read_home;
  logic [7:0]  pass_read_addr;
  logic        pass_write;
  logic        pass_write_home;
  logic [7:0]  pass_write_addr;
  logic [31:0] pass_write_data;
  logic [31:0] home_rdata_transform;
  logic [31:0] other_rdata_transform;

  idft_pass u_pass (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (transform_start),
    .prb_count   (pair_info[transform_pair].prb_count),
    .busy        (transform_busy),
    .odd_passes  (transform_odd),
    .read_req    (pass_read),
    .read_home   (pass_read_home),
    .read_addr   (pass_read_addr),
    .home_rdata  (home_rdata_transform),
    .other_rdata (other_rdata_transform),
    .write_req   (pass_write),
    .write_home  (pass_write_home),
    .write_addr  (pass_write_addr),
    .write_data  (pass_write_data)
  );

  // output of the transformed block in digit-reversed read order, scaled by the block's gain
  block_info_t output_info;
  logic        output_reading;
  logic [7:0]  output_count;
  logic [7:0]  output_position;
  logic [1:0]  digit0;
  logic [2:0]  digit [3];
  radix_list_t output_radices;
  span_list_t  output_spans;
  radix_list_t output_last_digit;
  logic [7:0]  output_offset [4];
  logic [15:0] output_gain [2];
  logic [7:0]  output_length_less_one;
  logic        output_read;
  logic [7:0]  output_read_addr;
  logic [2:0]  credits;
  logic        output_step;
  logic [7:0]  next_position;
  logic [2:0]  carry_digit;

  // plan of the block that is read out, with the position step for each carry, taken at the swap
  assign output_radices = plan_radices(pair_info[transform_pair].prb_count);
  assign output_spans = plan_spans(pair_info[transform_pair].prb_count);

  always_ff @(posedge clk) begin
    if (swap) begin
      for (int i = 0; i < 3; i++) begin
        output_last_digit[i] <= output_radices[i] - 3'd1;
      end
      output_offset[0] <= output_spans[1];
      output_offset[1] <= output_spans[1] + output_spans[2] - output_spans[0];
      output_offset[2] <= output_spans[2] + output_spans[3] - output_spans[0];
      output_offset[3] <= output_spans[3] + output_spans[4] - output_spans[0];
      output_length_less_one <= output_spans[0] - 8'd1;
      for (int part = 0; part < 2; part++) begin
        output_gain[part] <= plan_output_gain(pair_info[transform_pair].prb_count);
      end
    end
  end

  assign output_step = output_reading && credits != 3'd0;

  // lowest digit that does not wrap takes the carry
  always_comb begin
    carry_digit = 3'd4;
    if (digit[2] != output_last_digit[2]) carry_digit = 3'd3;
    if (digit[1] != output_last_digit[1]) carry_digit = 3'd2;
    if (digit[0] != output_last_digit[0]) carry_digit = 3'd1;
    if (digit0 != 2'd3) carry_digit = 3'd0;
    next_position = output_position + output_offset[carry_digit > 3'd3 ? 2'd3 : 2'(carry_digit)];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_reading <= 1'b0;
    end else if (swap) begin
      output_reading <= transformed[transform_pair];
    end else if (output_step && output_count == output_length_less_one) begin
      output_reading <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (swap) begin
      output_info <= pair_info[transform_pair];
      output_count <= '0;
      output_position <= '0;
      digit0 <= '0;
      digit <= '{3'd0, 3'd0, 3'd0};
    end else if (output_step) begin
      output_count <= output_count + 8'd1;
      output_position <= next_position;
      digit0 <= digit0 + 2'd1;
      for (int i = 0; i < 3; i++) begin
        if (carry_digit == 3'(i + 1)) begin
          digit[i] <= digit[i] + 3'd1;
        end else if (carry_digit > 3'(i + 1)) begin
          digit[i] <= '0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_read <= 1'b0;
    end else begin
      output_read <= output_step;
    end
  end

  always_ff @(posedge clk) begin
    output_read_addr <= output_position;
  end

  logic [5:0]         output_pipe;
  logic [1:0]         output_flags [6];
  logic [31:0]        output_data [2];
  logic signed [31:0] scaled_real;
  logic signed [31:0] scaled_imag;
  logic signed [31:0] rounded_real;
  logic signed [31:0] rounded_imag;
  logic [31:0]        output_point;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_pipe <= '0;
    end else begin
      output_pipe <= {output_pipe[4:0], output_step};
    end
  end

  always_ff @(posedge clk) begin
    output_flags[0] <= {output_count == output_length_less_one, output_count == 8'd0};
    for (int i = 1; i < 6; i++) begin
      output_flags[i] <= output_flags[i-1];
    end
  end

  // the read data is registered once, away from the bank selection, with a copy for each multiplier
  always_ff @(posedge clk) begin
    for (int part = 0; part < 2; part++) begin
      output_data[part] <= other_rdata_collect;
    end
  end

  logic signed [23:0] gain_high_real;
  logic signed [23:0] gain_high_imag;
  logic signed [24:0] gain_low_real;
  logic signed [24:0] gain_low_imag;

  comb_multiplier #(.A_WIDTH(16), .B_WIDTH(16)) u_gain_real (
    .clk          (clk),
    .a            (output_data[0][15:0]),
    .b            (output_gain[0]),
    .high_product (gain_high_real),
    .low_product  (gain_low_real)
  );

  comb_multiplier #(.A_WIDTH(16), .B_WIDTH(16)) u_gain_imag (
    .clk          (clk),
    .a            (output_data[1][31:16]),
    .b            (output_gain[1]),
    .high_product (gain_high_imag),
    .low_product  (gain_low_imag)
  );

  always_ff @(posedge clk) begin
    scaled_real <= (32'(gain_high_real) <<< 8) + 32'(gain_low_real);
    scaled_imag <= (32'(gain_high_imag) <<< 8) + 32'(gain_low_imag);
  end

  assign rounded_real = (scaled_real + 32'sd8192 - (scaled_real < 0 ? 32'sd1 : 32'sd0)) >>> 14;
  assign rounded_imag = (scaled_imag + 32'sd8192 - (scaled_imag < 0 ? 32'sd1 : 32'sd0)) >>> 14;
  assign output_point[15:0] = rounded_real > 32'sd32767 ? 16'h7fff :
                              (rounded_real < -32'sd32768 ? 16'h8000 : rounded_real[15:0]);
  assign output_point[31:16] = rounded_imag > 32'sd32767 ? 16'h7fff :
                               (rounded_imag < -32'sd32768 ? 16'h8000 : rounded_imag[15:0]);

  // output queue with credits for the reads in flight
  logic [33:0] fifo [FIFO_DEPTH];
  logic [1:0]  fifo_write;
  logic [1:0]  fifo_read;
  logic [2:0]  fifo_count;
  logic        point_leaves;

  assign point_leaves = out_valid & out_ready;
  assign out_valid = fifo_count != 3'd0;
  assign out_data = fifo[fifo_read][31:0];
  assign out_first = fifo[fifo_read][32];
  assign out_last = fifo[fifo_read][33];
  assign out_info = output_info;

  always_ff @(posedge clk) begin
    if (output_pipe[5]) begin
      fifo[fifo_write] <= {output_flags[5], output_point};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_write <= '0;
      fifo_read <= '0;
      fifo_count <= '0;
      credits <= 3'(FIFO_DEPTH);
    end else begin
      if (output_pipe[5]) begin
        fifo_write <= fifo_write + 2'd1;
      end
      if (point_leaves) begin
        fifo_read <= fifo_read + 2'd1;
      end
      fifo_count <= fifo_count + 3'(output_pipe[5]) - 3'(point_leaves);
      credits <= credits - 3'(output_step) + 3'(point_leaves);
    end
  end

  assign output_complete = ~output_reading & credits == 3'(FIFO_DEPTH);

  // framing of the input block
  always_ff @(posedge clk) begin
    if (rst_n && accept && collect_state == COLLECT_IDLE) begin
      assert (in_first);
    end
    if (rst_n && accept && collect_state != COLLECT_IDLE && in_count == block_length - 8'd1) begin
      assert (in_last);
    end
  end

  // the passes never read a pair whose radix-4 stage is still writing
  always_ff @(posedge clk) begin
    if (rst_n && pass_read && stage_write_valid) begin
      assert (stage_pair != transform_pair);
    end
  end

  // role swap once the collecting pair is finished and the passes are idle
  logic collect_finished;
  logic transform_idle;

  logic collect_complete;

  assign collect_complete = collect_state == COLLECT_STAGE && in_count == block_length;
  assign collect_finished = collect_complete || (collect_state == COLLECT_IDLE && !in_valid);
  assign transform_idle = ~transform_busy & ~collected[transform_pair] & ~transform_start;
  assign swap = output_complete && collect_finished && transform_idle &&
                (collect_complete || transformed[transform_pair]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      collect_pair <= 1'b0;
      home <= '0;
      collected <= '0;
      transformed <= '0;
      stage_complete <= '0;
      transform_start <= 1'b0;
      transform_busy_last <= 1'b0;
    end else begin
      transform_busy_last <= transform_busy;
      transform_start <= collected[transform_pair] & stage_complete[transform_pair] & ~transform_busy &
                         ~transform_start;
      if (stage_last_started) begin
        stage_complete[stage_pair] <= 1'b1;
      end
      if (transform_start) begin
        stage_complete[transform_pair] <= 1'b0;
      end
      if (swap) begin
        collect_pair <= ~collect_pair;
        transformed[transform_pair] <= 1'b0;
        if (collect_complete) begin
          collected[collect_pair] <= 1'b1;
        end
      end
      if (transform_busy_last && !transform_busy) begin
        collected[transform_pair] <= 1'b0;
        transformed[transform_pair] <= 1'b1;
        if (transform_odd) begin
          home[transform_pair] <= ~home[transform_pair];
        end
      end
    end
  end

  // bank ports
  logic [3:0]  bank_ce;
  logic [3:0]  bank_we;
  logic [7:0]  bank_addr [4];
  logic [31:0] bank_wdata [4];
  logic [31:0] bank_rdata [4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic pair;
      logic is_home;
      pair = 1'(i >> 1);
      is_home = 1'(i) == home[pair];
      bank_ce[i] = 1'b0;
      bank_we[i] = 1'b0;
      bank_addr[i] = '0;
      bank_wdata[i] = '0;
      if (pair == collect_pair && is_home && fill_write) begin
        bank_ce[i] = 1'b1;
        bank_we[i] = 1'b1;
        bank_addr[i] = fill_addr;
        bank_wdata[i] = fill_data;
      end
      if (pair == collect_pair && !is_home && output_read) begin
        bank_ce[i] = 1'b1;
        bank_addr[i] = output_read_addr;
      end
      if (pair == stage_pair && is_home && stage_read) begin
        bank_ce[i] = 1'b1;
        bank_addr[i] = stage_read_addr;
      end
      if (pair == stage_pair && !is_home && stage_write_valid) begin
        bank_ce[i] = 1'b1;
        bank_we[i] = 1'b1;
        bank_addr[i] = stage_write_addr;
        bank_wdata[i] = stage_write_data;
      end
      if (pair == transform_pair) begin
        if (is_home == pass_read_home && pass_read) begin
          bank_ce[i] = 1'b1;
          bank_addr[i] = pass_read_addr;
        end
        if (is_home == pass_write_home && pass_write) begin
          bank_ce[i] = 1'b1;
          bank_we[i] = 1'b1;
          bank_addr[i] = pass_write_addr;
          bank_wdata[i] = pass_write_data;
        end
      end
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_bank
    sram_256x32 u_store (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (bank_ce[i]),
      .we      (bank_we[i]),
      .addr    (bank_addr[i]),
      .wdata   (bank_wdata[i]),
      .rdata   (bank_rdata[i])
    );
  end

  assign home_rdata_collect = bank_rdata[{stage_pair, home[stage_pair]}];
  assign other_rdata_collect = bank_rdata[{collect_pair, ~home[collect_pair]}];
  assign home_rdata_transform = bank_rdata[{transform_pair, home[transform_pair]}];
  assign other_rdata_transform = bank_rdata[{transform_pair, ~home[transform_pair]}];

endmodule
