// 8b/10b decoder with running disparity check.
// The 6b and 4b sub-blocks are decoded by table and checked against the running
// disparity at their start, which then follows the received code even after an
// error. A code group that is not in the code table for the current running
// disparity (wrong column, bad sub-block, or an x.7 in the wrong form) is flagged.
module dec8b10b (
  input  logic       clk,
  input  logic       reset,
  input  logic       symbol_valid,
  input  logic [9:0] symbol,         // abcdei fghj, a first on the wire
  output logic       byte_valid,
  output logic [7:0] value,          // HGF EDCBA
  output logic       control,        // K code group
  output logic       code_error
);

  // 5b/6b table, both columns
  function automatic logic [4:0] decode6(input logic [5:0] code);
    case (code)
      6'b100111, 6'b011000: return 5'd0;
      6'b011101, 6'b100010: return 5'd1;
      6'b101101, 6'b010010: return 5'd2;
      6'b110001:            return 5'd3;
      6'b110101, 6'b001010: return 5'd4;
      6'b101001:            return 5'd5;
      6'b011001:            return 5'd6;
      6'b111000, 6'b000111: return 5'd7;
      6'b111001, 6'b000110: return 5'd8;
      6'b100101:            return 5'd9;
      6'b010101:            return 5'd10;
      6'b110100:            return 5'd11;
      6'b001101:            return 5'd12;
      6'b101100:            return 5'd13;
      6'b011100:            return 5'd14;
      6'b010111, 6'b101000: return 5'd15;
      6'b011011, 6'b100100: return 5'd16;
      6'b100011:            return 5'd17;
      6'b010011:            return 5'd18;
      6'b110010:            return 5'd19;
      6'b001011:            return 5'd20;
      6'b101010:            return 5'd21;
      6'b011010:            return 5'd22;
      6'b111010, 6'b000101: return 5'd23;
      6'b110011, 6'b001100: return 5'd24;
      6'b100110:            return 5'd25;
      6'b010110:            return 5'd26;
      6'b110110, 6'b001001: return 5'd27;
      6'b001110, 6'b001111, 6'b110000: return 5'd28;
      6'b101110, 6'b010001: return 5'd29;
      6'b011110, 6'b100001: return 5'd30;
      6'b101011, 6'b010100: return 5'd31;
      default:              return 5'd0;
    endcase
  endfunction

  // 3b/4b table, both columns and both x.7 forms
  function automatic logic [2:0] decode4(input logic [3:0] code);
    case (code)
      4'b1011, 4'b0100: return 3'd0;
      4'b1001:          return 3'd1;
      4'b0101:          return 3'd2;
      4'b1100, 4'b0011: return 3'd3;
      4'b1101, 4'b0010: return 3'd4;
      4'b1010:          return 3'd5;
      4'b0110:          return 3'd6;
      default:          return 3'd7;
    endcase
  endfunction

  logic [5:0] code6;
  logic [3:0] code4;
  logic       disparity;               // running disparity, 1 = positive
  logic       middle_disparity, end_disparity;
  logic       error6, error4, error7;
  logic       k28, alternate7, primary7, need_alternate7, k_other;
  logic [2:0] ones6;
  logic [2:0] ones4;
  logic [4:0] low_value;
  logic [2:0] high_value;

  // The code group is registered on entry. Synthesis maps the tables to a ROM and
  // would otherwise merge the register that drives the input into it, which puts
  // that stage and the tables into one cycle.
  logic [9:0] held;
  logic       held_valid;

  always_ff @(posedge clk) begin
    held       <= symbol;
    held_valid <= symbol_valid && !reset;
  end

  assign code6 = held[9:4];
  assign code4 = held[3:0];
  assign ones6 = 3'(code6[0]) + 3'(code6[1]) + 3'(code6[2]) + 3'(code6[3]) + 3'(code6[4]) + 3'(code6[5]);
  assign ones4 = 3'(code4[0]) + 3'(code4[1]) + 3'(code4[2]) + 3'(code4[3]);

  // 6b sub-block
  always_comb begin
    error6 = 1'b0;
    middle_disparity = disparity;
    case (ones6)
      3'd4: begin
        error6 = disparity || code6 == 6'b111100;
        middle_disparity = 1'b1;
      end
      3'd2: begin
        error6 = !disparity || code6 == 6'b000011;
        middle_disparity = 1'b0;
      end
      3'd3: error6 = (code6 == 6'b111000 && disparity) || (code6 == 6'b000111 && !disparity);
      default: begin
        error6 = 1'b1;
        middle_disparity = ones6 > 3'd3;
      end
    endcase
  end

  // 4b sub-block
  always_comb begin
    error4 = 1'b0;
    end_disparity = middle_disparity;
    case (ones4)
      3'd3: begin
        error4 = middle_disparity;
        end_disparity = 1'b1;
      end
      3'd1: begin
        error4 = !middle_disparity;
        end_disparity = 1'b0;
      end
      3'd2: error4 = (code4 == 4'b1100 && middle_disparity) || (code4 == 4'b0011 && !middle_disparity);
      default: begin
        error4 = 1'b1;
        end_disparity = ones4 > 3'd2;
      end
    endcase
  end

  // K28 and the x.7 forms
  assign low_value  = decode6(code6);
  assign k28        = code6 == 6'b001111 || code6 == 6'b110000;
  assign alternate7 = code4 == 4'b0111 || code4 == 4'b1000;
  assign primary7   = code4 == 4'b1110 || code4 == 4'b0001;
  assign need_alternate7 = middle_disparity ? (low_value == 5'd11 || low_value == 5'd13 || low_value == 5'd14)
                                            : (low_value == 5'd17 || low_value == 5'd18 || low_value == 5'd20);
  assign k_other = !k28 && alternate7 && !need_alternate7 &&
                   (low_value == 5'd23 || low_value == 5'd27 || low_value == 5'd29 || low_value == 5'd30);

  // K28 after 110000 carries its 4b sub-block inverted
  assign high_value = decode4(code6 == 6'b110000 ? ~code4 : code4);

  always_comb begin
    if (k28)
      error7 = primary7;
    else
      error7 = (alternate7 && !need_alternate7 && !k_other) || (primary7 && need_alternate7);
  end

  always_ff @(posedge clk)
    if (reset) begin
      byte_valid <= 1'b0;
      disparity  <= 1'b0;
      code_error <= 1'b0;
    end else begin
      byte_valid <= held_valid;
      if (held_valid) begin
        value      <= {high_value, low_value};
        control    <= k28 || k_other;
        code_error <= error6 || error4 || error7;
        disparity  <= end_disparity;
      end
    end

endmodule
