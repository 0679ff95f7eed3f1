package pucch_pkg;

  // sizes
  localparam int TAG_W = 8;
  localparam int RING_ADDR_W = 12;
  localparam int RING_WORD_W = 273;
  localparam int VEC_W = 256;
  localparam int RES_W = 192;
  localparam int JOB_SLOTS = 8;
  localparam int SLOT_W = 3;
  localparam int HOP_SLOTS = 4;

  // job descriptor, one 64-bit word
  typedef struct packed {
    logic [1:0] occ_idx;
    logic       occ_len4;
    logic [1:0] hop_mode;
    logic [7:0] slot;
    logic [9:0] hopping_id;
    logic       add_dmrs;
    logic       hopping;
    logic [3:0] symbol_count;
    logic [3:0] start_symbol;
    logic [8:0] prb_start1;
    logic [8:0] prb_start0;
    logic [3:0] prb_count_m1;
    logic       format4;
    logic [7:0] tag;
  } desc_t;

  localparam logic [1:0] HOP_NONE = 2'd0;
  localparam logic [1:0] HOP_GROUP = 2'd1;
  localparam logic [1:0] HOP_SEQUENCE = 2'd2;

  // one hop of one job, as dispatched by job_ctrl to every stage
  typedef struct packed {
    logic [SLOT_W-1:0]      slot;
    logic [TAG_W-1:0]       tag;
    logic                   hop;
    logic [4:0]             prb_count;
    logic [3:0]             sym_first;
    logic [2:0]             sym_count;
    logic [6:0]             dmrs_mask;
    logic [RING_ADDR_W-1:0] ring_base;
    logic [1:0]             est_slot;
    logic [1:0]             use_slot;
    logic                   format4;
    logic                   occ_len4;
    logic [1:0]             occ_idx;
    logic                   last_hop;
    logic [23:0]            diag_load;
    logic [3:0]             cov_shift;
  } hop_cmd_t;

  // report record, job_ctrl to rpt_out
  typedef struct packed {
    logic [15:0] sinr1;
    logic [15:0] sinr0;
    logic        parity_error;
    logic        pivot_clamped;
    logic        tuser_mismatch;
    logic        tlast_late;
    logic        tlast_early;
    logic        missing_data;
    logic        desc_error;
    logic [TAG_W-1:0] tag;
  } report_t;

  // side information that travels with every output block
  typedef struct packed {
    logic [TAG_W-1:0] tag;
    logic [4:0]       prb_count;
    logic             format4;
    logic             occ_len4;
    logic [1:0]       occ_idx;
    logic             last_block;
  } block_info_t;

  // allowed PRB counts: 1 2 3 4 5 6 8 9 10 12 15 16
  function automatic logic prb_count_allowed(input logic [4:0] count);
    case (count)
      5'd1, 5'd2, 5'd3, 5'd4, 5'd5, 5'd6, 5'd8, 5'd9, 5'd10, 5'd12, 5'd15, 5'd16: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  // round half away from zero after an arithmetic right shift
  function automatic logic signed [63:0] round_shift(input logic signed [63:0] value, input int shift);
    logic signed [63:0] magnitude;
    logic signed [63:0] half;
    if (shift <= 0) return value <<< (-shift);
    half = 64'sd1 <<< (shift - 1);
    if (value < 0) begin
      magnitude = -value;
      return -((magnitude + half) >>> shift);
    end
    return (value + half) >>> shift;
  endfunction

  // saturate to a signed width
  function automatic logic signed [63:0] saturate(input logic signed [63:0] value, input int width);
    logic signed [63:0] high;
    logic signed [63:0] low;
    high = (64'sd1 <<< (width - 1)) - 1;
    low = -(64'sd1 <<< (width - 1));
    if (value > high) return high;
    if (value < low) return low;
    return value;
  endfunction

endpackage
