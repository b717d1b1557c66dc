// 8b/10b decoder for one symbol with code and running-disparity checks.
module decoder_8b10b (
  input  logic [9:0] code,        // bit 0 is code bit a, bit 9 is code bit j
  input  logic rd_in,             // running disparity before the symbol, 1 for positive
  output logic [7:0] data,
  output logic k,
  output logic code_error,
  output logic disp_error,
  output logic rd_out
);

  // Allowed running disparity of a sub-block: bit 1 negative, bit 0 positive.
  localparam logic [1:0] NEG = 2'b10;
  localparam logic [1:0] POS = 2'b01;
  localparam logic [1:0] ANY = 2'b11;
  localparam logic [1:0] NONE = 2'b00;

  logic [5:0] abcdei;
  logic [3:0] fghj;

  assign abcdei = {code[0], code[1], code[2], code[3], code[4], code[5]};
  assign fghj = {code[6], code[7], code[8], code[9]};

  // 5B/6B SUB-BLOCK
  logic [4:0] x;
  logic [1:0] side6;

  always_comb begin
    case (abcdei)
      6'b100111: {x, side6} = {5'd0, NEG};
      6'b011000: {x, side6} = {5'd0, POS};
      6'b011101: {x, side6} = {5'd1, NEG};
      6'b100010: {x, side6} = {5'd1, POS};
      6'b101101: {x, side6} = {5'd2, NEG};
      6'b010010: {x, side6} = {5'd2, POS};
      6'b110001: {x, side6} = {5'd3, ANY};
      6'b110101: {x, side6} = {5'd4, NEG};
      6'b001010: {x, side6} = {5'd4, POS};
      6'b101001: {x, side6} = {5'd5, ANY};
      6'b011001: {x, side6} = {5'd6, ANY};
      6'b111000: {x, side6} = {5'd7, NEG};
      6'b000111: {x, side6} = {5'd7, POS};
      6'b111001: {x, side6} = {5'd8, NEG};
      6'b000110: {x, side6} = {5'd8, POS};
      6'b100101: {x, side6} = {5'd9, ANY};
      6'b010101: {x, side6} = {5'd10, ANY};
      6'b110100: {x, side6} = {5'd11, ANY};
      6'b001101: {x, side6} = {5'd12, ANY};
      6'b101100: {x, side6} = {5'd13, ANY};
      6'b011100: {x, side6} = {5'd14, ANY};
      6'b010111: {x, side6} = {5'd15, NEG};
      6'b101000: {x, side6} = {5'd15, POS};
      6'b011011: {x, side6} = {5'd16, NEG};
      6'b100100: {x, side6} = {5'd16, POS};
      6'b100011: {x, side6} = {5'd17, ANY};
      6'b010011: {x, side6} = {5'd18, ANY};
      6'b110010: {x, side6} = {5'd19, ANY};
      6'b001011: {x, side6} = {5'd20, ANY};
      6'b101010: {x, side6} = {5'd21, ANY};
      6'b011010: {x, side6} = {5'd22, ANY};
      6'b111010: {x, side6} = {5'd23, NEG};
      6'b000101: {x, side6} = {5'd23, POS};
      6'b110011: {x, side6} = {5'd24, NEG};
      6'b001100: {x, side6} = {5'd24, POS};
      6'b100110: {x, side6} = {5'd25, ANY};
      6'b010110: {x, side6} = {5'd26, ANY};
      6'b110110: {x, side6} = {5'd27, NEG};
      6'b001001: {x, side6} = {5'd27, POS};
      6'b001110: {x, side6} = {5'd28, ANY};
      6'b101110: {x, side6} = {5'd29, NEG};
      6'b010001: {x, side6} = {5'd29, POS};
      6'b011110: {x, side6} = {5'd30, NEG};
      6'b100001: {x, side6} = {5'd30, POS};
      6'b101011: {x, side6} = {5'd31, NEG};
      6'b010100: {x, side6} = {5'd31, POS};
      6'b001111: {x, side6} = {5'd28, NEG};
      6'b110000: {x, side6} = {5'd28, POS};
      default: {x, side6} = {5'd0, NONE};
    endcase
  end

  logic k28;
  logic k28_plus;
  logic flip6;

  assign k28_plus = abcdei == 6'b110000;
  assign k28 = k28_plus || (abcdei == 6'b001111);

  // D.7 is balanced although it depends on the disparity.
  assign flip6 = (side6 == NEG || side6 == POS) && (abcdei != 6'b111000) && (abcdei != 6'b000111);

  // 3B/4B SUB-BLOCK
  // K28 with positive disparity is the complement of its negative form, so its
  // 4b part is complemented and looked up in the other column.
  logic [3:0] fghj_look;
  logic [2:0] y;
  logic [1:0] side4;

  assign fghj_look = k28_plus ? ~fghj : fghj;

  always_comb begin
    case (fghj_look)
      4'b1011: {y, side4} = {3'd0, NEG};
      4'b0100: {y, side4} = {3'd0, POS};
      4'b1001: {y, side4} = {3'd1, ANY};
      4'b0101: {y, side4} = {3'd2, ANY};
      4'b1100: {y, side4} = {3'd3, NEG};
      4'b0011: {y, side4} = {3'd3, POS};
      4'b1101: {y, side4} = {3'd4, NEG};
      4'b0010: {y, side4} = {3'd4, POS};
      4'b1010: {y, side4} = {3'd5, ANY};
      4'b0110: {y, side4} = {3'd6, ANY};
      4'b1110: {y, side4} = {3'd7, NEG};
      4'b0001: {y, side4} = {3'd7, POS};
      4'b0111: {y, side4} = {3'd7, NEG};
      4'b1000: {y, side4} = {3'd7, POS};
      default: {y, side4} = {3'd0, NONE};
    endcase
  end

  logic primary7;
  logic alternate7;
  logic flip4;

  assign primary7 = (fghj_look == 4'b1110) || (fghj_look == 4'b0001);
  assign alternate7 = (fghj_look == 4'b0111) || (fghj_look == 4'b1000);
  assign flip4 = (side4 == NEG || side4 == POS) && (fghj != 4'b1100) && (fghj != 4'b0011);

  // A7 RULES
  logic a7_neg;                   // D.x.A7 after a negative 6b end
  logic a7_pos;
  logic k_x7;

  assign a7_neg = (x == 5'd17) || (x == 5'd18) || (x == 5'd20);
  assign a7_pos = (x == 5'd11) || (x == 5'd13) || (x == 5'd14);
  assign k_x7 = !k28 && ((x == 5'd23) || (x == 5'd27) || (x == 5'd29) || (x == 5'd30));

  // COLUMN CHECKS
  // The symbol is checked for both starting disparities, so the chain through
  // the decoders of one word is a single select per symbol.
  logic look_neg;                 // 1: the 4b lookup column is positive, starting negative
  logic look_pos;
  logic fits_neg;
  logic fits_pos;
  logic ok_neg;
  logic ok_pos;

  assign look_neg = k28_plus ? !flip6 : flip6;
  assign look_pos = k28_plus ? flip6 : !flip6;

  logic in_neg;
  logic in_pos;
  logic a7_at_neg;
  logic a7_at_pos;

  assign in_neg = look_neg ? side4[0] : side4[1];
  assign in_pos = look_pos ? side4[0] : side4[1];
  assign a7_at_neg = look_neg ? a7_pos : a7_neg;
  assign a7_at_pos = look_pos ? a7_pos : a7_neg;
  assign fits_neg = in_neg && !(primary7 && (k28 || a7_at_neg)) && !(alternate7 && !(k28 || k_x7 || a7_at_neg));
  assign fits_pos = in_pos && !(primary7 && (k28 || a7_at_pos)) && !(alternate7 && !(k28 || k_x7 || a7_at_pos));
  assign ok_neg = side6[1] && fits_neg;
  assign ok_pos = side6[0] && fits_pos;

  // OUTPUTS
  logic end_neg;                  // disparity after the symbol, starting negative
  logic end_pos;
  logic ok_here;
  logic ok_other;

  assign end_neg = flip6 ^ flip4;
  assign end_pos = !flip6 ^ flip4;
  assign ok_here = rd_in ? ok_pos : ok_neg;
  assign ok_other = rd_in ? ok_neg : ok_pos;

  assign data = {y, x};
  assign k = k28 || (k_x7 && alternate7);
  assign code_error = !ok_neg && !ok_pos;
  assign disp_error = !ok_here && ok_other;

  always_comb begin
    if (ok_here)
      rd_out = rd_in ? end_pos : end_neg;
    else if (ok_other)
      rd_out = rd_in ? end_neg : end_pos;
    else
      rd_out = rd_in;
  end

endmodule
