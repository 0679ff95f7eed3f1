module desc_queue
  import pucch_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        s_desc_valid,
  output logic        s_desc_ready,
  input  logic [63:0] s_desc_data,

  output logic        queue_valid,
  input  logic        queue_ready,
  output desc_t       queue_desc,
  output logic        queue_error,
  output logic        queue_more
);

  localparam int DEPTH = 4;

  // pin registers
  logic        pin_valid;
  logic        pin_ready;
  logic [63:0] pin_data;
  logic        pin_transfer;

  always_ff @(posedge clk) begin
    pin_valid <= s_desc_valid;
    pin_data <= s_desc_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_ready <= 1'b0;
    end
    else begin
      pin_ready <= s_desc_ready;
    end
  end

  assign pin_transfer = pin_valid & pin_ready;

  // field checks
  desc_t      pin_desc;
  logic [4:0] prb_count;
  logic [4:0] symbol_end;
  logic [9:0] prb_end0;
  logic [9:0] prb_end1;
  logic [2:0] cover_length;
  logic       field_error;

  assign pin_desc = desc_t'(pin_data);
  assign prb_count = {1'b0, pin_desc.prb_count_m1} + 5'd1;
  assign symbol_end = {1'b0, pin_desc.start_symbol} + {1'b0, pin_desc.symbol_count};
  assign prb_end0 = {1'b0, pin_desc.prb_start0} + {5'd0, prb_count};
  assign prb_end1 = {1'b0, pin_desc.prb_start1} + {5'd0, prb_count};
  assign cover_length = pin_desc.occ_len4 ? 3'd4 : 3'd2;

  always_comb begin
    field_error = 1'b0;
    if (!prb_count_allowed(prb_count)) begin
      field_error = 1'b1;
    end
    if (pin_desc.symbol_count < 4'd4 || pin_desc.symbol_count > 4'd14) begin
      field_error = 1'b1;
    end
    if (symbol_end > 5'd14) begin
      field_error = 1'b1;
    end
    if (pin_desc.hop_mode == 2'd3) begin
      field_error = 1'b1;
    end
    if (pin_desc.slot >= 8'd160) begin
      field_error = 1'b1;
    end
    if (prb_end0 > 10'd275) begin
      field_error = 1'b1;
    end
    if (pin_desc.hopping && prb_end1 > 10'd275) begin
      field_error = 1'b1;
    end
    if (pin_desc.format4 && (pin_desc.prb_count_m1 != 4'd0 || {1'b0, pin_desc.occ_idx} >= cover_length)) begin
      field_error = 1'b1;
    end
  end

  // check stage
  logic  check_valid;
  desc_t check_desc;
  logic  check_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
    end
    else begin
      check_valid <= pin_transfer;
    end
  end

  always_ff @(posedge clk) begin
    check_desc <= pin_desc;
    check_error <= field_error;
  end

  // fifo
  desc_t      entry_desc [DEPTH];
  logic       entry_error [DEPTH];
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [2:0] count;
  logic       pop;
  logic [2:0] count_next;
  logic [3:0] committed;

  assign pop = queue_valid & queue_ready;
  assign count_next = count + {2'd0, check_valid} - {2'd0, pop};

  always_ff @(posedge clk) begin
    if (check_valid) begin
      entry_desc[write_pointer] <= check_desc;
      entry_error[write_pointer] <= check_error;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end
    else begin
      if (check_valid) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count_next;
    end
  end

  assign queue_valid = count != 3'd0;
  assign queue_desc = entry_desc[read_pointer];
  assign queue_error = entry_error[read_pointer];
  assign queue_more = count > 3'd1;

  // ready counts the descriptor in the pin register and one more in flight
  logic ready;

  assign committed = {1'b0, count_next} + {3'd0, pin_transfer} + {3'd0, ready};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end
    else begin
      ready <= committed < 4'(DEPTH);
    end
  end

  // The reset comes straight from its pin register, and the port drops ready in the first cycle of reset.
  assign s_desc_ready = ready & rst_n;

endmodule
