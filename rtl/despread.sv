module despread
  import pucch_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [31:0] in_data,
  input  logic        in_first,
  input  logic        in_last,
  input  block_info_t in_info,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [31:0] out_data,
  output logic        out_last,
  output logic [7:0]  out_tag
);

  // three stages that move together: input register, cover sum, output register
  logic advance;
  logic accept;

  assign advance = ~out_valid | out_ready;
  assign in_ready = advance;
  assign accept = in_valid & advance;

  // index and segment of the cover, counted per point
  logic [2:0] index_count;
  logic [1:0] segment_count;
  logic [2:0] index;
  logic [1:0] segment;
  logic       segment_end;

  assign index = in_first ? 3'd0 : index_count;
  assign segment = in_first ? 2'd0 : segment_count;
  assign segment_end = in_info.occ_len4 ? index == 3'd2 : index == 3'd5;

  always_ff @(posedge clk) begin
    if (accept) begin
      index_count <= segment_end ? 3'd0 : index + 3'd1;
      segment_count <= segment_end ? segment + 2'd1 : segment;
    end
  end

  logic        input_valid;
  logic [31:0] input_data;
  logic        input_last;
  logic [7:0]  input_tag;
  logic        input_format4;
  logic        input_occ_len4;
  logic [1:0]  input_occ_idx;
  logic [2:0]  input_index;
  logic [1:0]  input_segment;
  logic        input_final;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else if (advance) begin
      input_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      input_data <= in_data;
      input_last <= in_last & in_info.last_block;
      input_tag <= in_info.tag;
      input_format4 <= in_info.format4;
      input_occ_len4 <= in_info.occ_len4;
      input_occ_idx <= in_info.occ_idx;
      input_index <= index;
      input_segment <= segment;
      input_final <= in_info.occ_len4 ? segment == 2'd3 : segment == 2'd1;
    end
  end

  // conj(cover) is a rotation by occ_idx * segment quarter turns (twice that for two segments)
  logic [1:0]         turns;
  logic signed [15:0] in_real;
  logic signed [15:0] in_imag;
  logic signed [17:0] rotated_real;
  logic signed [17:0] rotated_imag;
  logic signed [17:0] sum_real;
  logic signed [17:0] sum_imag;
  logic signed [17:0] partial_real [6];
  logic signed [17:0] partial_imag [6];

  assign in_real = input_data[15:0];
  assign in_imag = input_data[31:16];

  always_comb begin
    turns = 2'(input_occ_idx * input_segment);
    if (!input_occ_len4) begin
      turns = {turns[0], 1'b0};
    end
    case (turns)
      2'd0: begin
        rotated_real = 18'(in_real);
        rotated_imag = 18'(in_imag);
      end
      2'd1: begin
        rotated_real = -18'(in_imag);
        rotated_imag = 18'(in_real);
      end
      2'd2: begin
        rotated_real = -18'(in_real);
        rotated_imag = -18'(in_imag);
      end
      default: begin
        rotated_real = 18'(in_imag);
        rotated_imag = -18'(in_real);
      end
    endcase
  end

  assign sum_real = input_segment == 2'd0 ? rotated_real : partial_real[input_index] + rotated_real;
  assign sum_imag = input_segment == 2'd0 ? rotated_imag : partial_imag[input_index] + rotated_imag;

  always_ff @(posedge clk) begin
    if (advance && input_valid && input_format4 && !input_final) begin
      partial_real[input_index] <= sum_real;
      partial_imag[input_index] <= sum_imag;
    end
  end

  // format 3 points pass, format 4 points leave in the final segment
  logic               cover_valid;
  logic [31:0]        cover_data;
  logic               cover_last;
  logic [7:0]         cover_tag;
  logic               cover_format4;
  logic               cover_occ_len4;
  logic signed [17:0] cover_real;
  logic signed [17:0] cover_imag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cover_valid <= 1'b0;
    end else if (advance) begin
      cover_valid <= input_valid & (~input_format4 | input_final);
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      cover_data <= input_data;
      cover_last <= input_last;
      cover_tag <= input_tag;
      cover_format4 <= input_format4;
      cover_occ_len4 <= input_occ_len4;
      cover_real <= sum_real;
      cover_imag <= sum_imag;
    end
  end

  // division by the spreading factor, ties away from zero
  logic        [1:0]  shift;
  logic signed [17:0] half;
  logic signed [17:0] scaled_real;
  logic signed [17:0] scaled_imag;
  logic        [31:0] despread_point;

  assign shift = cover_occ_len4 ? 2'd2 : 2'd1;
  assign half = cover_occ_len4 ? 18'sd2 : 18'sd1;
  assign scaled_real = (cover_real + half - (cover_real < 0 ? 18'sd1 : 18'sd0)) >>> shift;
  assign scaled_imag = (cover_imag + half - (cover_imag < 0 ? 18'sd1 : 18'sd0)) >>> shift;

  always_comb begin
    despread_point[15:0] = scaled_real[15:0];
    if (scaled_real > 18'sd32767) despread_point[15:0] = 16'h7fff;
    if (scaled_real < -18'sd32768) despread_point[15:0] = 16'h8000;
    despread_point[31:16] = scaled_imag[15:0];
    if (scaled_imag > 18'sd32767) despread_point[31:16] = 16'h7fff;
    if (scaled_imag < -18'sd32768) despread_point[31:16] = 16'h8000;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= cover_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      out_data <= cover_format4 ? despread_point : cover_data;
      out_last <= cover_last;
      out_tag <= cover_tag;
    end
  end

endmodule
