// ----------------------------------------------------------------------------
// cr_sine.sv  Cosine and sine of a 9-bit phase
// ----------------------------------------------------------------------------
module cr_sine (
  input  logic [8:0]        phase,
  output logic signed [8:0] cosine,
  output logic signed [8:0] sine
);

  logic [1:0] quadrant;
  logic [6:0] offset;
  logic [7:0] sine_index;
  logic [7:0] cosine_index;
  logic [7:0] sine_magnitude;
  logic [7:0] cosine_magnitude;

  assign quadrant     = phase[8:7];
  assign offset       = phase[6:0];
  assign sine_index   = {1'b0, offset};
  assign cosine_index = 8'd128 - {1'b0, offset};

  function automatic logic [7:0] quarter_sine(input logic [7:0] index);
    logic [7:0] magnitude;
    // round(255 sin(2 pi index / 512))
    case (index)
      8'd0  : magnitude = 8'd0;
      8'd1  : magnitude = 8'd3;
      8'd2  : magnitude = 8'd6;
      8'd3  : magnitude = 8'd9;
      8'd4  : magnitude = 8'd13;
      8'd5  : magnitude = 8'd16;
      8'd6  : magnitude = 8'd19;
      8'd7  : magnitude = 8'd22;
      8'd8  : magnitude = 8'd25;
      8'd9  : magnitude = 8'd28;
      8'd10 : magnitude = 8'd31;
      8'd11 : magnitude = 8'd34;
      8'd12 : magnitude = 8'd37;
      8'd13 : magnitude = 8'd41;
      8'd14 : magnitude = 8'd44;
      8'd15 : magnitude = 8'd47;
      8'd16 : magnitude = 8'd50;
      8'd17 : magnitude = 8'd53;
      8'd18 : magnitude = 8'd56;
      8'd19 : magnitude = 8'd59;
      8'd20 : magnitude = 8'd62;
      8'd21 : magnitude = 8'd65;
      8'd22 : magnitude = 8'd68;
      8'd23 : magnitude = 8'd71;
      8'd24 : magnitude = 8'd74;
      8'd25 : magnitude = 8'd77;
      8'd26 : magnitude = 8'd80;
      8'd27 : magnitude = 8'd83;
      8'd28 : magnitude = 8'd86;
      8'd29 : magnitude = 8'd89;
      8'd30 : magnitude = 8'd92;
      8'd31 : magnitude = 8'd95;
      8'd32 : magnitude = 8'd98;
      8'd33 : magnitude = 8'd100;
      8'd34 : magnitude = 8'd103;
      8'd35 : magnitude = 8'd106;
      8'd36 : magnitude = 8'd109;
      8'd37 : magnitude = 8'd112;
      8'd38 : magnitude = 8'd115;
      8'd39 : magnitude = 8'd117;
      8'd40 : magnitude = 8'd120;
      8'd41 : magnitude = 8'd123;
      8'd42 : magnitude = 8'd126;
      8'd43 : magnitude = 8'd128;
      8'd44 : magnitude = 8'd131;
      8'd45 : magnitude = 8'd134;
      8'd46 : magnitude = 8'd136;
      8'd47 : magnitude = 8'd139;
      8'd48 : magnitude = 8'd142;
      8'd49 : magnitude = 8'd144;
      8'd50 : magnitude = 8'd147;
      8'd51 : magnitude = 8'd149;
      8'd52 : magnitude = 8'd152;
      8'd53 : magnitude = 8'd154;
      8'd54 : magnitude = 8'd157;
      8'd55 : magnitude = 8'd159;
      8'd56 : magnitude = 8'd162;
      8'd57 : magnitude = 8'd164;
      8'd58 : magnitude = 8'd167;
      8'd59 : magnitude = 8'd169;
      8'd60 : magnitude = 8'd171;
      8'd61 : magnitude = 8'd174;
      8'd62 : magnitude = 8'd176;
      8'd63 : magnitude = 8'd178;
      8'd64 : magnitude = 8'd180;
      8'd65 : magnitude = 8'd183;
      8'd66 : magnitude = 8'd185;
      8'd67 : magnitude = 8'd187;
      8'd68 : magnitude = 8'd189;
      8'd69 : magnitude = 8'd191;
      8'd70 : magnitude = 8'd193;
      8'd71 : magnitude = 8'd195;
      8'd72 : magnitude = 8'd197;
      8'd73 : magnitude = 8'd199;
      8'd74 : magnitude = 8'd201;
      8'd75 : magnitude = 8'd203;
      8'd76 : magnitude = 8'd205;
      8'd77 : magnitude = 8'd207;
      8'd78 : magnitude = 8'd208;
      8'd79 : magnitude = 8'd210;
      8'd80 : magnitude = 8'd212;
      8'd81 : magnitude = 8'd214;
      8'd82 : magnitude = 8'd215;
      8'd83 : magnitude = 8'd217;
      8'd84 : magnitude = 8'd219;
      8'd85 : magnitude = 8'd220;
      8'd86 : magnitude = 8'd222;
      8'd87 : magnitude = 8'd223;
      8'd88 : magnitude = 8'd225;
      8'd89 : magnitude = 8'd226;
      8'd90 : magnitude = 8'd228;
      8'd91 : magnitude = 8'd229;
      8'd92 : magnitude = 8'd231;
      8'd93 : magnitude = 8'd232;
      8'd94 : magnitude = 8'd233;
      8'd95 : magnitude = 8'd234;
      8'd96 : magnitude = 8'd236;
      8'd97 : magnitude = 8'd237;
      8'd98 : magnitude = 8'd238;
      8'd99 : magnitude = 8'd239;
      8'd100: magnitude = 8'd240;
      8'd101: magnitude = 8'd241;
      8'd102: magnitude = 8'd242;
      8'd103: magnitude = 8'd243;
      8'd104: magnitude = 8'd244;
      8'd105: magnitude = 8'd245;
      8'd106: magnitude = 8'd246;
      8'd107: magnitude = 8'd247;
      8'd108: magnitude = 8'd247;
      8'd109: magnitude = 8'd248;
      8'd110: magnitude = 8'd249;
      8'd111: magnitude = 8'd249;
      8'd112: magnitude = 8'd250;
      8'd113: magnitude = 8'd251;
      8'd114: magnitude = 8'd251;
      8'd115: magnitude = 8'd252;
      8'd116: magnitude = 8'd252;
      8'd117: magnitude = 8'd253;
      8'd118: magnitude = 8'd253;
      8'd119: magnitude = 8'd253;
      8'd120: magnitude = 8'd254;
      8'd121: magnitude = 8'd254;
      8'd122: magnitude = 8'd254;
      8'd123: magnitude = 8'd255;
      8'd124: magnitude = 8'd255;
      8'd125: magnitude = 8'd255;
      8'd126: magnitude = 8'd255;
      8'd127: magnitude = 8'd255;
      8'd128: magnitude = 8'd255;
      default: magnitude = 8'd255;
    endcase
    return magnitude;
  endfunction

  assign sine_magnitude   = quarter_sine(sine_index);
  assign cosine_magnitude = quarter_sine(cosine_index);

  // Quadrant
  always_comb begin
    case (quadrant)
      2'd0: begin
        cosine = $signed({1'b0, cosine_magnitude});
        sine   = $signed({1'b0, sine_magnitude});
      end
      2'd1: begin
        cosine = -$signed({1'b0, sine_magnitude});
        sine   = $signed({1'b0, cosine_magnitude});
      end
      2'd2: begin
        cosine = -$signed({1'b0, cosine_magnitude});
        sine   = -$signed({1'b0, sine_magnitude});
      end
      default: begin
        cosine = $signed({1'b0, sine_magnitude});
        sine   = -$signed({1'b0, cosine_magnitude});
      end
    endcase
  end

endmodule
