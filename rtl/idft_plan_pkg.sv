package idft_plan_pkg;

  typedef logic [2:0] radix_list_t [3];
  typedef logic [7:0] span_list_t [5];

  // number of passes after the radix-4 collection stage
  function automatic logic [1:0] plan_passes(input logic [4:0] prb_count);
    case (prb_count)
      5'd1: return 2'd1;
      5'd2: return 2'd2;
      5'd3: return 2'd2;
      5'd4: return 2'd2;
      5'd5: return 2'd2;
      5'd6: return 2'd3;
      5'd8: return 2'd3;
      5'd9: return 2'd3;
      5'd10: return 2'd3;
      5'd12: return 2'd3;
      5'd15: return 2'd3;
      5'd16: return 2'd3;
      default: return 2'd1;
    endcase
  endfunction

  // radices of those passes, in order
  function automatic radix_list_t plan_radices(input logic [4:0] prb_count);
    case (prb_count)
      5'd1: return '{3'd3, 3'd1, 3'd1};
      5'd2: return '{3'd3, 3'd2, 3'd1};
      5'd3: return '{3'd3, 3'd3, 3'd1};
      5'd4: return '{3'd4, 3'd3, 3'd1};
      5'd5: return '{3'd5, 3'd3, 3'd1};
      5'd6: return '{3'd3, 3'd3, 3'd2};
      5'd8: return '{3'd4, 3'd3, 3'd2};
      5'd9: return '{3'd3, 3'd3, 3'd3};
      5'd10: return '{3'd5, 3'd3, 3'd2};
      5'd12: return '{3'd4, 3'd3, 3'd3};
      5'd15: return '{3'd5, 3'd3, 3'd3};
      5'd16: return '{3'd4, 3'd4, 3'd3};
      default: return '{3'd3, 3'd1, 3'd1};
    endcase
  endfunction

  // block length read by each stage, then 1 after the last
  function automatic span_list_t plan_spans(input logic [4:0] prb_count);
    case (prb_count)
      5'd1: return '{8'd12, 8'd3, 8'd1, 8'd1, 8'd1};
      5'd2: return '{8'd24, 8'd6, 8'd2, 8'd1, 8'd1};
      5'd3: return '{8'd36, 8'd9, 8'd3, 8'd1, 8'd1};
      5'd4: return '{8'd48, 8'd12, 8'd3, 8'd1, 8'd1};
      5'd5: return '{8'd60, 8'd15, 8'd3, 8'd1, 8'd1};
      5'd6: return '{8'd72, 8'd18, 8'd6, 8'd2, 8'd1};
      5'd8: return '{8'd96, 8'd24, 8'd6, 8'd2, 8'd1};
      5'd9: return '{8'd108, 8'd27, 8'd9, 8'd3, 8'd1};
      5'd10: return '{8'd120, 8'd30, 8'd6, 8'd2, 8'd1};
      5'd12: return '{8'd144, 8'd36, 8'd9, 8'd3, 8'd1};
      5'd15: return '{8'd180, 8'd45, 8'd9, 8'd3, 8'd1};
      5'd16: return '{8'd192, 8'd48, 8'd12, 8'd3, 8'd1};
      default: return '{8'd12, 8'd3, 8'd1, 8'd1, 8'd1};
    endcase
  endfunction

  // twiddle phase step, floor((2^32 + M/2) / M)
  function automatic logic [28:0] plan_twiddle_step(input logic [4:0] prb_count);
    case (prb_count)
      5'd1: return 29'd357913941;
      5'd2: return 29'd178956971;
      5'd3: return 29'd119304647;
      5'd4: return 29'd89478485;
      5'd5: return 29'd71582788;
      5'd6: return 29'd59652324;
      5'd8: return 29'd44739243;
      5'd9: return 29'd39768216;
      5'd10: return 29'd35791394;
      5'd12: return 29'd29826162;
      5'd15: return 29'd23860929;
      5'd16: return 29'd22369621;
      default: return 29'd0;
    endcase
  endfunction

  // output gain 2^E / sqrt(M) in units of 2^-14
  function automatic logic [15:0] plan_output_gain(input logic [4:0] prb_count);
    case (prb_count)
      5'd1: return 16'd18919;
      5'd2: return 16'd13377;
      5'd3: return 16'd21845;
      5'd4: return 16'd18919;
      5'd5: return 16'd16921;
      5'd6: return 16'd15447;
      5'd8: return 16'd13377;
      5'd9: return 16'd25225;
      5'd10: return 16'd11965;
      5'd12: return 16'd21845;
      5'd15: return 16'd19539;
      5'd16: return 16'd18919;
      default: return 16'd0;
    endcase
  endfunction
endpackage
