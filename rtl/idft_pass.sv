module idft_pass
  import idft_plan_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic [4:0]  prb_count,
  output logic        busy,
  output logic        odd_passes,

  output logic        read_req,
  output logic        read_home,
  output logic [7:0]  read_addr,
  input  logic [31:0] home_rdata,
  input  logic [31:0] other_rdata,

  output logic        write_req,
  output logic        write_home,
  output logic [7:0]  write_addr,
  output logic [31:0] write_data
);

  // plan of the block, looked up once from the PRB count at the start
  radix_list_t radices;
  span_list_t  spans;
  logic [1:0]  passes;
  logic [28:0] twiddle_step;
  logic [7:0]  block_length;

  always_ff @(posedge clk) begin
    if (start) begin
      radices <= plan_radices(prb_count);
      spans <= plan_spans(prb_count);
      passes <= plan_passes(prb_count);
      twiddle_step <= plan_twiddle_step(prb_count);
    end
  end

  assign block_length = spans[0];
  assign odd_passes = passes[0];

  // parameters of a pass, once for the reads and once for the butterfly and the writes
  logic [1:0] read_pass;
  logic [2:0] read_radix;
  logic [2:0] previous_radix;
  logic [7:0] read_span;
  logic [7:0] read_sub_span;
  logic [7:0] previous_stride;
  logic [1:0] pass;
  logic [2:0] radix;
  logic [7:0] span;
  logic [7:0] sub_span;

  always_comb begin
    read_radix = radices[0];
    previous_radix = 3'd4;
    read_span = spans[1];
    read_sub_span = spans[2];
    previous_stride = 8'd1;
    case (read_pass)
      2'd1: begin
        read_radix = radices[1];
        previous_radix = radices[0];
        read_span = spans[2];
        read_sub_span = spans[3];
        previous_stride = 8'd4;
      end
      2'd2: begin
        read_radix = radices[2];
        previous_radix = radices[1];
        read_span = spans[3];
        read_sub_span = spans[4];
        previous_stride = {3'd0, radices[0], 2'd0};
      end
      default: ;
    endcase
  end

  // The butterfly and the writes take their parameters one cycle after the pass changes, when the previous
  // pass has drained and the new one has not reached the butterfly yet.
  always_ff @(posedge clk) begin
    radix <= radices[0];
    span <= spans[1];
    sub_span <= spans[2];
    case (pass)
      2'd1: begin
        radix <= radices[1];
        span <= spans[2];
        sub_span <= spans[3];
      end
      2'd2: begin
        radix <= radices[2];
        span <= spans[3];
        sub_span <= spans[4];
      end
      default: ;
    endcase
  end

  assign read_home = read_pass[0];
  assign write_home = ~pass[0];

  // pass sequencing
  logic       reading;
  logic       read_start;
  logic       pass_start;
  logic       last_read;
  logic       last_write;
  logic       pass_writes_done;
  logic [4:0] drain;

  // The reads of the next pass start while the current one drains, DRAIN_CYCLES plus the radix after its last
  // read address, so that the first read comes in the cycle after the last write. A change of the pipeline
  // depth must change DRAIN_CYCLES, and the assertion below fails if it is too small.
  localparam int DRAIN_CYCLES = 15;

  assign read_start = start | (busy & drain == 5'd1 & read_pass != passes - 2'd1);
  assign pass_start = start | (busy & pass_writes_done & pass != passes - 2'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      reading <= 1'b0;
      read_pass <= '0;
      pass <= '0;
      drain <= '0;
    end else begin
      if (start) begin
        busy <= 1'b1;
        pass <= '0;
      end else if (pass_start) begin
        pass <= pass + 2'd1;
      end else if (busy && pass_writes_done) begin
        busy <= 1'b0;
      end
      if (start) begin
        read_pass <= '0;
      end else if (read_start) begin
        read_pass <= read_pass + 2'd1;
      end
      if (read_start) begin
        reading <= 1'b1;
      end else if (last_read) begin
        reading <= 1'b0;
      end
      if (start) begin
        drain <= '0;
      end else if (last_read) begin
        drain <= 5'(DRAIN_CYCLES) + 5'(read_radix);
      end else if (drain != 5'd0) begin
        drain <= drain - 5'd1;
      end
    end
  end

  // a read of the next pass must not overtake a write of the current one
  always_ff @(posedge clk) begin
    if (rst_n && read_req) begin
      assert (read_pass == pass);
    end
  end

  // read order: blocks of span, then k0, then the butterfly inputs q
  logic [7:0] block_base;
  logic [2:0] block_index;
  logic [7:0] block_step;
  logic [5:0] k0;
  logic [2:0] q;
  logic [7:0] q_offset;
  logic       group_end;
  logic       block_end;

  assign group_end = q == read_radix - 3'd1;
  assign block_end = group_end && k0 == 6'(read_sub_span - 8'd1);
  assign last_read = reading && block_end && block_base + read_span == block_length;

  always_ff @(posedge clk) begin
    if (read_start) begin
      block_base <= '0;
      block_index <= '0;
      block_step <= '0;
      k0 <= '0;
      q <= '0;
      q_offset <= '0;
    end else if (reading) begin
      if (group_end) begin
        q <= '0;
        q_offset <= '0;
        if (block_end) begin
          k0 <= '0;
          block_base <= block_base + read_span;
          if (block_index == previous_radix - 3'd1) begin
            block_index <= '0;
            block_step <= '0;
          end else begin
            block_index <= block_index + 3'd1;
            block_step <= block_step + previous_stride;
          end
        end else begin
          k0 <= k0 + 6'd1;
        end
      end else begin
        q <= q + 3'd1;
        q_offset <= q_offset + read_sub_span;
      end
    end
  end

  // twiddle index of the pending twiddle of the previous stage
  logic [9:0] read_valid;
  logic [7:0] address_pipe [4];
  logic [5:0] within_block;
  logic [6:0] step_pipe;
  logic [7:0] twiddle_index;
  logic [3:0] zero_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= '0;
    end else begin
      read_valid <= {read_valid[8:0], reading};
    end
  end

  always_ff @(posedge clk) begin
    address_pipe[0] <= block_base + q_offset + 8'(k0);
    within_block <= 6'(q_offset + 8'(k0));
    step_pipe <= 7'(block_step);
    for (int i = 1; i < 4; i++) begin
      address_pipe[i] <= address_pipe[i-1];
    end
  end

  always_ff @(posedge clk) begin
    twiddle_index <= 8'(within_block * step_pipe);
  end

  always_ff @(posedge clk) begin
    zero_pipe <= {zero_pipe[2:0], twiddle_index == 8'd0};
  end

  // phase = (index * R + 2^15) >> 16
  logic signed [34:0] phase_high;
  logic signed [34:0] phase_low;
  logic [31:0]        phase_product;
  logic [15:0]        phase;
  logic signed [15:0] twiddle_cos;
  logic signed [15:0] twiddle_sin;

  comb_multiplier #(.A_WIDTH(30), .B_WIDTH(9)) u_phase (
    .clk          (clk),
    .a            ({1'b0, twiddle_step}),
    .b            ({1'b0, twiddle_index}),
    .high_product (phase_high),
    .low_product  (phase_low)
  );

  assign phase_product = 32'(phase_high <<< 4) + 32'(phase_low);

  always_ff @(posedge clk) begin
    phase <= 16'((phase_product + 32'd32768) >> 16);
  end

  sincos u_sincos (
    .clk     (clk),
    .phase   (phase),
    .cos_out (twiddle_cos),
    .sin_out (twiddle_sin)
  );

  // the read comes one cycle after the twiddle index, in step with the registered twiddle factors
  assign read_req = read_valid[3];
  assign read_addr = address_pipe[3];

  // twiddle multiply, an index of zero multiplies by exactly one
  logic [31:0]        read_data [2];
  logic signed [16:0] factor_cos [2];
  logic signed [16:0] factor_sin [2];
  logic signed [24:0] high_rc;
  logic signed [24:0] high_is;
  logic signed [24:0] high_rs;
  logic signed [24:0] high_ic;
  logic signed [24:0] low_rc;
  logic signed [24:0] low_is;
  logic signed [24:0] low_rs;
  logic signed [24:0] low_ic;
  logic signed [33:0] twiddled_real_sum;
  logic signed [33:0] twiddled_imag_sum;
  logic signed [16:0] twiddled_real;
  logic signed [16:0] twiddled_imag;

  // The read data is registered once, away from the bank selection. The data and each factor have one copy
  // for the real and one for the imaginary products.
  localparam int REAL = 0;
  localparam int IMAG = 1;

  always_ff @(posedge clk) begin
    for (int part = 0; part < 2; part++) begin
      read_data[part] <= read_home ? home_rdata : other_rdata;
      factor_cos[part] <= zero_pipe[3] ? 17'sd32768 : 17'(twiddle_cos);
      factor_sin[part] <= zero_pipe[3] ? 17'sd0 : 17'(twiddle_sin);
    end
  end

  comb_multiplier #(.A_WIDTH(16), .B_WIDTH(17)) u_rc (
    .clk          (clk),
    .a            (read_data[REAL][15:0]),
    .b            (factor_cos[REAL]),
    .high_product (high_rc),
    .low_product  (low_rc)
  );

  comb_multiplier #(.A_WIDTH(16), .B_WIDTH(17)) u_is (
    .clk          (clk),
    .a            (read_data[REAL][31:16]),
    .b            (factor_sin[REAL]),
    .high_product (high_is),
    .low_product  (low_is)
  );

  comb_multiplier #(.A_WIDTH(16), .B_WIDTH(17)) u_rs (
    .clk          (clk),
    .a            (read_data[IMAG][15:0]),
    .b            (factor_sin[IMAG]),
    .high_product (high_rs),
    .low_product  (low_rs)
  );

  comb_multiplier #(.A_WIDTH(16), .B_WIDTH(17)) u_ic (
    .clk          (clk),
    .a            (read_data[IMAG][31:16]),
    .b            (factor_cos[IMAG]),
    .high_product (high_ic),
    .low_product  (low_ic)
  );

  always_ff @(posedge clk) begin
    twiddled_real_sum <= (34'(high_rc) <<< 8) + 34'(low_rc) - (34'(high_is) <<< 8) - 34'(low_is);
    twiddled_imag_sum <= (34'(high_rs) <<< 8) + 34'(low_rs) + (34'(high_ic) <<< 8) + 34'(low_ic);
  end

  always_ff @(posedge clk) begin
    twiddled_real <= 17'((twiddled_real_sum + 34'sd16384 - (twiddled_real_sum < 0 ? 34'sd1 : 34'sd0)) >>> 15);
    twiddled_imag <= 17'((twiddled_imag_sum + 34'sd16384 - (twiddled_imag_sum < 0 ? 34'sd1 : 34'sd0)) >>> 15);
  end

  // butterfly
  logic               butterfly_valid;
  logic signed [15:0] butterfly_real;
  logic signed [15:0] butterfly_imag;

  idft_butterfly u_butterfly (
    .clk       (clk),
    .rst_n     (rst_n),
    .radix     (radix),
    .clear     (pass_start),
    .in_valid  (read_valid[9]),
    .in_real   (twiddled_real),
    .in_imag   (twiddled_imag),
    .out_valid (butterfly_valid),
    .out_real  (butterfly_real),
    .out_imag  (butterfly_imag)
  );

  // write order follows the butterfly's emission order
  logic [7:0] write_base;
  logic [5:0] write_k0;
  logic [2:0] emit;
  logic [2:0] output_index;
  logic [7:0] output_offset;
  logic       write_group_end;
  logic       write_block_end;

  always_comb begin
    output_index = emit;
    if (radix == 3'd4) begin
      case (emit)
        3'd2: output_index = 3'd3;
        3'd3: output_index = 3'd2;
        default: ;
      endcase
    end
    if (radix == 3'd5) begin
      case (emit)
        3'd2: output_index = 3'd4;
        3'd3: output_index = 3'd2;
        3'd4: output_index = 3'd3;
        default: ;
      endcase
    end
    case (output_index)
      3'd1: output_offset = sub_span;
      3'd2: output_offset = sub_span << 1;
      3'd3: output_offset = (sub_span << 1) + sub_span;
      3'd4: output_offset = sub_span << 2;
      default: output_offset = '0;
    endcase
  end

  assign write_group_end = emit == radix - 3'd1;
  assign write_block_end = write_group_end && write_k0 == 6'(sub_span - 8'd1);
  assign last_write = butterfly_valid && write_block_end && write_base + span == block_length;

  always_ff @(posedge clk) begin
    if (pass_start) begin
      write_base <= '0;
      write_k0 <= '0;
      emit <= '0;
    end else if (butterfly_valid) begin
      if (write_group_end) begin
        emit <= '0;
        if (write_block_end) begin
          write_k0 <= '0;
          write_base <= write_base + span;
        end else begin
          write_k0 <= write_k0 + 6'd1;
        end
      end else begin
        emit <= emit + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_req <= 1'b0;
      pass_writes_done <= 1'b0;
    end else begin
      write_req <= butterfly_valid;
      pass_writes_done <= last_write;
    end
  end

  always_ff @(posedge clk) begin
    write_addr <= write_base + output_offset + 8'(write_k0);
    write_data <= {butterfly_imag, butterfly_real};
  end

endmodule
