module re_ingest
  import pucch_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   s_re_tvalid,
  output logic                   s_re_tready,
  input  logic [63:0]            s_re_tdata,
  input  logic [20:0]            s_re_tuser,
  input  logic                   s_re_tlast,

  input  logic                   parity_invert,

  output logic                   lookup_valid,
  output logic [TAG_W-1:0]       lookup_tag,
  input  logic                   lookup_done,
  input  logic                   lookup_hit,
  input  logic [SLOT_W-1:0]      lookup_slot,
  input  desc_t                  lookup_desc,
  input  logic [RING_ADDR_W-1:0] lookup_base,

  output logic                   reserve_valid,
  output logic [SLOT_W-1:0]      reserve_slot,
  input  logic                   reserve_done,

  output logic                   hop_done,
  output logic [SLOT_W-1:0]      hop_slot,
  output logic                   hop_index,
  output logic                   symbol_done,
  output logic [2:0]             symbol_offset,
  output logic                   res_done,
  output logic [SLOT_W-1:0]      res_slot,
  output logic                   res_tlast_early,
  output logic                   res_tlast_late,
  output logic                   res_tuser_mismatch,

  output logic                   ring_wr_valid,
  input  logic                   ring_wr_ready,
  output logic [RING_ADDR_W-1:0] ring_wr_addr,
  output logic [RING_WORD_W-1:0] ring_wr_data,

  output logic [31:0]            drop_count,
  input  logic                   drop_clear
);

  localparam int DEPTH = 7;
  localparam int POINTER_W = $clog2(DEPTH);
  localparam int BEAT_W = 64 + 21 + 1;

  // pin registers
  logic        pin_valid;
  logic        pin_ready;
  logic [63:0] pin_data;
  logic [20:0] pin_user;
  logic        pin_last;
  logic        pin_transfer;

  always_ff @(posedge clk) begin
    pin_valid <= s_re_tvalid;
    pin_data <= s_re_tdata;
    pin_user <= s_re_tuser;
    pin_last <= s_re_tlast;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_ready <= 1'b0;
    end
    else begin
      pin_ready <= s_re_tready;
    end
  end

  assign pin_transfer = pin_valid & pin_ready;

  // beat fifo
  logic [BEAT_W-1:0] fifo_beat [DEPTH];
  logic              fifo_first [DEPTH];
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [3:0]        count;
  logic [3:0]        count_next;
  logic [4:0]        committed;
  logic              after_last;
  logic              pop;
  logic              head_valid;
  logic              head_first;
  logic [63:0]       head_data;
  logic [7:0]        head_tag;
  logic [3:0]        head_symbol;
  logic [8:0]        head_prb;
  logic              head_last;
  logic [3:0]        first_count;
  logic [BEAT_W-1:0] head_beat;

  // The pointers wrap at DEPTH - 1, and the read is written out so that no index can pass the last entry.
  always_comb begin
    head_beat = fifo_beat[0];
    head_first = fifo_first[0];
    for (int e = 1; e < DEPTH; e++) begin
      if (read_pointer == POINTER_W'(e)) begin
        head_beat = fifo_beat[e];
        head_first = fifo_first[e];
      end
    end
  end

  assign head_valid = count != 4'd0;
  assign {head_last, head_tag, head_symbol, head_prb, head_data} = head_beat;
  assign count_next = count + {3'd0, pin_transfer} - {3'd0, pop};

  always_ff @(posedge clk) begin
    if (pin_transfer) begin
      fifo_beat[write_pointer] <= {pin_last, pin_user, pin_data};
      fifo_first[write_pointer] <= after_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      after_last <= 1'b1;
      first_count <= '0;
    end
    else begin
      if (pin_transfer) begin
        write_pointer <= write_pointer == POINTER_W'(DEPTH - 1) ? '0 : write_pointer + 1'b1;
        after_last <= pin_last;
      end
      if (pop) begin
        read_pointer <= read_pointer == POINTER_W'(DEPTH - 1) ? '0 : read_pointer + 1'b1;
      end
      count <= count_next;
      first_count <= first_count + {3'd0, pin_transfer & after_last} - {3'd0, pop & head_first};
    end
  end

  // ready counts the beat in the pin register and one more that may be in flight
  logic ready;

  assign committed = {1'b0, count_next} + {4'd0, pin_transfer} + {4'd0, ready};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end
    else begin
      ready <= committed < 5'(DEPTH);
    end
  end

  // The reset comes straight from its pin register, and the port drops ready in the first cycle of reset.
  assign s_re_tready = ready & rst_n;

  // job lookup
  // A lookup starts as soon as a resource's first beat enters the fifo, so its answer is normally back before that
  // beat reaches the head and resources follow each other without a gap.
  logic                   result_valid;
  logic                   result_hit;
  logic                   result_error;
  logic [SLOT_W-1:0]      result_slot;
  logic [TAG_W-1:0]       result_tag;
  logic [3:0]             result_prb_last;
  logic [3:0]             result_symbol_last;
  logic [3:0]             result_hop0_last;
  logic [8:0]             result_start0;
  logic [8:0]             result_start1;
  logic                   result_hopping;
  logic [RING_ADDR_W-1:0] result_base;
  logic                   result_take;
  logic                   start_early;
  logic                   start_at_head;
  logic                   waiting;

  assign start_early = pin_transfer & after_last & (first_count == 4'd0) & ~lookup_valid & ~result_valid;
  assign start_at_head = waiting & head_valid & ~lookup_valid & ~result_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
      result_valid <= 1'b0;
    end
    else begin
      if (start_early || start_at_head) begin
        lookup_valid <= 1'b1;
      end
      else if (lookup_done) begin
        lookup_valid <= 1'b0;
      end
      if (lookup_valid && lookup_done) begin
        result_valid <= 1'b1;
      end
      else if (result_take) begin
        result_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_early) begin
      lookup_tag <= pin_user[20:13];
    end
    else if (start_at_head) begin
      lookup_tag <= head_tag;
    end
    if (lookup_valid && lookup_done) begin
      result_hit <= lookup_hit;
      result_error <= lookup_desc.hop_mode == 2'd3;
      result_slot <= lookup_slot;
      result_tag <= lookup_desc.tag;
      result_prb_last <= lookup_desc.prb_count_m1;
      result_symbol_last <= lookup_desc.symbol_count - 4'd1;
      result_hop0_last <= {1'b0, lookup_desc.symbol_count[3:1]} - 4'd1;
      result_start0 <= lookup_desc.prb_start0;
      result_start1 <= lookup_desc.prb_start1;
      result_hopping <= lookup_desc.hopping;
      result_base <= lookup_base;
    end
  end

  // resource state
  typedef enum logic [2:0] {
    WAIT,
    RUN,
    DROP,
    DISCARD,
    LATE
  } mode_t;

  mode_t                  mode;
  logic [SLOT_W-1:0]      job_slot;
  logic [TAG_W-1:0]       job_tag;
  logic [3:0]             prb_last;
  logic [3:0]             symbol_last;
  logic [3:0]             hop0_last;
  logic [8:0]             start0;
  logic [8:0]             start1;
  logic                   hopping;
  logic [1:0]             beat;
  logic [3:0]             subcarrier;
  logic [3:0]             prb_index;
  logic [3:0]             symbol;
  logic [8:0]             prb;
  logic [RING_ADDR_W-1:0] address;
  logic                   mismatch;
  logic                   in_hop1;
  logic                   hop1_granted;
  logic                   hop1_wait;

  assign waiting = mode == WAIT;
  assign hop1_wait = in_hop1 & ~hop1_granted;

  // the first beat of a resource is taken straight from the lookup result
  logic                   first;
  logic [TAG_W-1:0]       context_tag;
  logic [SLOT_W-1:0]      context_slot;
  logic [3:0]             context_prb_last;
  logic [3:0]             context_symbol_last;
  logic [3:0]             context_hop0_last;
  logic [8:0]             context_start0;
  logic [8:0]             context_start1;
  logic                   context_hopping;
  logic [1:0]             context_beat;
  logic [3:0]             context_subcarrier;
  logic [3:0]             context_prb_index;
  logic [3:0]             context_symbol;
  logic [8:0]             context_prb;
  logic [RING_ADDR_W-1:0] context_address;
  logic                   context_mismatch;

  assign first = waiting;
  assign context_tag = first ? result_tag : job_tag;
  assign context_slot = first ? result_slot : job_slot;
  assign context_prb_last = first ? result_prb_last : prb_last;
  assign context_symbol_last = first ? result_symbol_last : symbol_last;
  assign context_hop0_last = first ? result_hop0_last : hop0_last;
  assign context_start0 = first ? result_start0 : start0;
  assign context_start1 = first ? result_start1 : start1;
  assign context_hopping = first ? result_hopping : hopping;
  assign context_beat = first ? 2'd0 : beat;
  assign context_subcarrier = first ? 4'd0 : subcarrier;
  assign context_prb_index = first ? 4'd0 : prb_index;
  assign context_symbol = first ? 4'd0 : symbol;
  assign context_prb = first ? result_start0 : prb;
  assign context_address = first ? result_base : address;
  assign context_mismatch = first ? 1'b0 : mismatch;

  // beat decisions
  logic write_free;
  logic store;
  logic vector_end;
  logic symbol_end;
  logic hop_end;
  logic resource_end;
  logic beat_mismatch;
  logic mismatch_seen;
  logic drop;
  logic discard;
  logic late;

  // The ring word is read from the assembly registers, so no beat is stored while a write waits.
  assign write_free = ~ring_wr_valid | ring_wr_ready;
  assign store = head_valid && write_free &&
                 ((first && result_valid && result_hit && !result_error) || (mode == RUN && !hop1_wait));
  assign drop = head_valid && ((first && result_valid && !result_hit) || mode == DROP);
  assign discard = head_valid && ((first && result_valid && result_hit && result_error) || mode == DISCARD);
  assign late = head_valid && mode == LATE;
  assign result_take = first && head_valid && result_valid && (store || drop || discard);
  assign pop = store | drop | discard | late;

  assign vector_end = context_beat == 2'd3;
  assign symbol_end = vector_end && context_subcarrier == 4'd11 && context_prb_index == context_prb_last;
  assign hop_end = symbol_end && (context_symbol == context_hop0_last || context_symbol == context_symbol_last);
  assign resource_end = symbol_end && context_symbol == context_symbol_last;
  assign beat_mismatch = head_tag != context_tag || head_symbol != context_symbol || head_prb != context_prb;
  assign mismatch_seen = context_mismatch | beat_mismatch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode <= WAIT;
    end
    else begin
      if (store) begin
        if (head_last) begin
          mode <= WAIT;
        end
        else if (resource_end) begin
          mode <= LATE;
        end
        else begin
          mode <= RUN;
        end
      end
      else if (drop || discard) begin
        mode <= head_last ? WAIT : (drop ? DROP : DISCARD);
      end
      else if (late && head_last) begin
        mode <= WAIT;
      end
    end
  end

  // space for hop 1
  // The request goes out at the first beat of the last vector of hop 0, four beats before the space is needed, and
  // is withdrawn when TLAST ends the resource first. No beat of hop 1 is stored before the grant.
  logic request_point;

  assign request_point = mode == RUN && symbol == hop0_last && prb_index == prb_last && subcarrier == 4'd11 &&
                         beat == 2'd0;
  assign reserve_slot = job_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserve_valid <= 1'b0;
      in_hop1 <= 1'b0;
      hop1_granted <= 1'b0;
    end
    else begin
      if (reserve_done || (store && head_last)) begin
        reserve_valid <= 1'b0;
      end
      else if (store && request_point) begin
        reserve_valid <= 1'b1;
      end
      if (result_take) begin
        in_hop1 <= 1'b0;
        hop1_granted <= 1'b0;
      end
      else begin
        if (store && symbol_end && context_symbol == context_hop0_last) begin
          in_hop1 <= 1'b1;
        end
        if (reserve_done) begin
          hop1_granted <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (result_take) begin
      job_slot <= result_slot;
      job_tag <= result_tag;
      prb_last <= result_prb_last;
      symbol_last <= result_symbol_last;
      hop0_last <= result_hop0_last;
      start0 <= result_start0;
      start1 <= result_start1;
      hopping <= result_hopping;
    end
    if (store) begin
      mismatch <= mismatch_seen;
      beat <= context_beat + 2'd1;
      if (vector_end) begin
        address <= context_address + 1'b1;
        subcarrier <= context_subcarrier == 4'd11 ? 4'd0 : context_subcarrier + 4'd1;
      end
      else begin
        address <= context_address;
        subcarrier <= context_subcarrier;
      end
      if (symbol_end) begin
        prb_index <= 4'd0;
        symbol <= context_symbol + 4'd1;
        prb <= (context_hopping && context_symbol >= context_hop0_last) ? context_start1 : context_start0;
      end
      else if (vector_end && context_subcarrier == 4'd11) begin
        prb_index <= context_prb_index + 4'd1;
        symbol <= context_symbol;
        prb <= context_prb + 9'd1;
      end
      else begin
        prb_index <= context_prb_index;
        symbol <= context_symbol;
        prb <= context_prb;
      end
    end
  end

  // vector assembly and parity
  logic [191:0] vector_low;
  logic [11:0]  parity_low;
  logic [3:0]   beat_parity;
  logic [63:0]  vector_high;
  logic [3:0]   parity_high;
  logic         address_parity;
  logic         address_parity_early;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      beat_parity[c] = ^head_data[16*c +: 16] ^ parity_invert;
    end
  end

  // The address of a vector is in its register from the store of its first beat on, so its parity is taken from
  // there ahead of the last beat.
  always_ff @(posedge clk) begin
    address_parity_early <= ^address;
  end

  always_ff @(posedge clk) begin
    if (store && !vector_end) begin
      vector_low[64*context_beat +: 64] <= head_data;
      parity_low[4*context_beat +: 4] <= beat_parity;
    end
  end

  // ring write
  logic              write_hop_end;
  logic              write_hop;
  logic [SLOT_W-1:0] write_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_wr_valid <= 1'b0;
    end
    else begin
      if (store && vector_end) begin
        ring_wr_valid <= 1'b1;
      end
      else if (ring_wr_ready) begin
        ring_wr_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (store && vector_end) begin
      ring_wr_addr <= context_address;
      vector_high <= head_data;
      parity_high <= beat_parity;
      address_parity <= address_parity_early ^ parity_invert;
      write_hop_end <= hop_end;
      write_hop <= context_symbol > context_hop0_last;
      write_slot <= context_slot;
    end
  end

  assign ring_wr_data = {address_parity, parity_high, parity_low, vector_high, vector_low};

  // progress pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hop_done <= 1'b0;
      res_done <= 1'b0;
    end
    else begin
      hop_done <= ring_wr_valid & ring_wr_ready & write_hop_end;
      res_done <= ((store || discard || late) && head_last);
    end
  end

  always_ff @(posedge clk) begin
    hop_slot <= write_slot;
    hop_index <= write_hop;
    if (store || discard || late) begin
      res_slot <= context_slot;
      res_tlast_early <= store && !resource_end;
      res_tlast_late <= late;
      res_tuser_mismatch <= late ? mismatch : (store && mismatch_seen);
    end
  end

  // symbol pulses, with the slot and hop index of the hop pulses and the symbol's offset in its hop
  logic       write_symbol_end;
  logic [2:0] write_offset;

  always_ff @(posedge clk) begin
    if (store && vector_end) begin
      write_symbol_end <= symbol_end;
      write_offset <= 3'(context_symbol > context_hop0_last ? context_symbol - context_hop0_last - 4'd1 :
                                                                 context_symbol);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      symbol_done <= 1'b0;
    end
    else begin
      symbol_done <= ring_wr_valid & ring_wr_ready & write_symbol_end;
    end
    symbol_offset <= write_offset;
  end

  // dropped beats of resources without a waiting job, counted a cycle later
  // The clear comes from the configuration domain at the far end of the block and is registered here first.
  logic dropped;
  logic clear;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropped <= 1'b0;
      clear <= 1'b0;
      drop_count <= '0;
    end
    else begin
      dropped <= drop;
      clear <= drop_clear;
      if (clear) begin
        drop_count <= '0;
      end
      else if (dropped) begin
        drop_count <= drop_count + 32'd1;
      end
    end
  end

endmodule
