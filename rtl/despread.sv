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

  logic              accept;
  logic [3:0]        position;
  logic [2:0]        index;
  logic [1:0]        segment;
  logic              final_segment;
  logic [1:0]        turns;
  logic signed [17:0] rotated_real;
  logic signed [17:0] rotated_imag;
  logic signed [17:0] sum_real;
  logic signed [17:0] sum_imag;
  logic signed [17:0] partial_real [6];
  logic signed [17:0] partial_imag [6];
  logic signed [15:0] in_real;
  logic signed [15:0] in_imag;

  assign in_ready = ~out_valid | out_ready;
  assign accept = in_valid & in_ready;
  assign in_real = in_data[15:0];
  assign in_imag = in_data[31:16];

  // point position in the block
  always_ff @(posedge clk) begin
    if (accept) begin
      position <= in_first ? 4'd1 : position + 4'd1;
    end
  end

  // segment and index within the segment of the cover
  always_comb begin
    logic [3:0] current;
    current = in_first ? 4'd0 : position;
    if (in_info.occ_len4) begin
      segment = 2'(current / 4'd3);
      index = 3'(current % 4'd3);
      final_segment = current >= 4'd9;
    end else begin
      segment = 2'(current / 4'd6);
      index = 3'(current % 4'd6);
      final_segment = current >= 4'd6;
    end
  end

  // conj(cover) is a rotation by occ_idx * segment quarter turns (twice that for two segments)
  always_comb begin
    turns = 2'(in_info.occ_idx * segment);
    if (!in_info.occ_len4) begin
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

  assign sum_real = segment == 2'd0 ? rotated_real : partial_real[index] + rotated_real;
  assign sum_imag = segment == 2'd0 ? rotated_imag : partial_imag[index] + rotated_imag;

  always_ff @(posedge clk) begin
    if (accept && in_info.format4 && !final_segment) begin
      partial_real[index] <= sum_real;
      partial_imag[index] <= sum_imag;
    end
  end

  // division by the spreading factor, ties away from zero
  logic        [1:0]  shift;
  logic signed [17:0] half;
  logic signed [17:0] scaled_real;
  logic signed [17:0] scaled_imag;
  logic        [31:0] despread_point;

  assign shift = in_info.occ_len4 ? 2'd2 : 2'd1;
  assign half = in_info.occ_len4 ? 18'sd2 : 18'sd1;
  assign scaled_real = (sum_real + half - (sum_real < 0 ? 18'sd1 : 18'sd0)) >>> shift;
  assign scaled_imag = (sum_imag + half - (sum_imag < 0 ? 18'sd1 : 18'sd0)) >>> shift;

  always_comb begin
    despread_point[15:0] = scaled_real[15:0];
    if (scaled_real > 18'sd32767) despread_point[15:0] = 16'h7fff;
    if (scaled_real < -18'sd32768) despread_point[15:0] = 16'h8000;
    despread_point[31:16] = scaled_imag[15:0];
    if (scaled_imag > 18'sd32767) despread_point[31:16] = 16'h7fff;
    if (scaled_imag < -18'sd32768) despread_point[31:16] = 16'h8000;
  end

  // output register, format 3 points pass and format 4 points leave in the final segment
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (in_ready) begin
      out_valid <= in_valid & (~in_info.format4 | final_segment);
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      out_data <= in_info.format4 ? despread_point : in_data;
      out_last <= in_last & in_info.last_block;
      out_tag <= in_info.tag;
    end
  end

endmodule
