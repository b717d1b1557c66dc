// One 8b/10b encoder with running disparity in and out.
module encoder_8b10b (
  input  logic [7:0] data,
  input  logic k,                // K28.y control character
  input  logic rd_in,            // 1 for positive running disparity
  output logic [9:0] code,       // bit 0 is a, bit 9 is j
  output logic rd_out
);

  logic [4:0] low;
  logic [2:0] high;
  logic [5:0] six_neg;           // abcdei for negative disparity, a in bit 5
  logic six_unbalanced;
  logic six_alternate;
  logic [5:0] six;
  logic rd_mid;
  logic alt_seven;
  logic [3:0] four_neg;          // fghj for negative disparity, f in bit 3
  logic four_unbalanced;
  logic four_alternate;
  logic [3:0] four;

  assign low = data[4:0];
  assign high = data[7:5];

  // 5B/6B
  always_comb begin
    case (low)
      5'd0: six_neg = 6'b100111;
      5'd1: six_neg = 6'b011101;
      5'd2: six_neg = 6'b101101;
      5'd3: six_neg = 6'b110001;
      5'd4: six_neg = 6'b110101;
      5'd5: six_neg = 6'b101001;
      5'd6: six_neg = 6'b011001;
      5'd7: six_neg = 6'b111000;
      5'd8: six_neg = 6'b111001;
      5'd9: six_neg = 6'b100101;
      5'd10: six_neg = 6'b010101;
      5'd11: six_neg = 6'b110100;
      5'd12: six_neg = 6'b001101;
      5'd13: six_neg = 6'b101100;
      5'd14: six_neg = 6'b011100;
      5'd15: six_neg = 6'b010111;
      5'd16: six_neg = 6'b011011;
      5'd17: six_neg = 6'b100011;
      5'd18: six_neg = 6'b010011;
      5'd19: six_neg = 6'b110010;
      5'd20: six_neg = 6'b001011;
      5'd21: six_neg = 6'b101010;
      5'd22: six_neg = 6'b011010;
      5'd23: six_neg = 6'b111010;
      5'd24: six_neg = 6'b110011;
      5'd25: six_neg = 6'b100110;
      5'd26: six_neg = 6'b010110;
      5'd27: six_neg = 6'b110110;
      5'd28: six_neg = 6'b001110;
      5'd29: six_neg = 6'b101110;
      5'd30: six_neg = 6'b011110;
      5'd31: six_neg = 6'b101011;
    endcase
    if (k) begin
      six_neg = 6'b001111;
    end
  end

  assign six_unbalanced = k | (low inside {5'd0, 5'd1, 5'd2, 5'd4, 5'd8, 5'd15, 5'd16, 5'd23,
                                           5'd24, 5'd27, 5'd29, 5'd30, 5'd31});

  // D.7 is balanced but still has two forms
  assign six_alternate = six_unbalanced | (low == 5'd7 && !k);
  assign six = (rd_in && six_alternate) ? ~six_neg : six_neg;
  assign rd_mid = rd_in ^ six_unbalanced;

  // 3B/4B
  assign alt_seven = (!rd_mid && (low == 5'd17 || low == 5'd18 || low == 5'd20))
                   | (rd_mid && (low == 5'd11 || low == 5'd13 || low == 5'd14));

  always_comb begin
    case (high)
      3'd0: four_neg = 4'b1011;
      3'd1: four_neg = k ? 4'b0110 : 4'b1001;
      3'd2: four_neg = k ? 4'b1010 : 4'b0101;
      3'd3: four_neg = 4'b1100;
      3'd4: four_neg = 4'b1101;
      3'd5: four_neg = k ? 4'b0101 : 4'b1010;
      3'd6: four_neg = k ? 4'b1001 : 4'b0110;
      3'd7: four_neg = (k || alt_seven) ? 4'b0111 : 4'b1110;
    endcase
  end

  assign four_unbalanced = (high == 3'd0) | (high == 3'd4) | (high == 3'd7);
  assign four_alternate = four_unbalanced | k | (high == 3'd3);
  assign four = (rd_mid && four_alternate) ? ~four_neg : four_neg;
  assign rd_out = rd_mid ^ four_unbalanced;

  // CODE BIT ORDER
  assign code = {four[0], four[1], four[2], four[3],
                 six[0], six[1], six[2], six[3], six[4], six[5]};

endmodule
