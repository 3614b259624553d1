module alc_twiddle_rom (
  input  logic        clk,
  input  logic [8:0]  index,
  input  logic [1:0]  mode,
  output logic [16:0] twiddle_re,
  output logic [16:0] twiddle_im
);

  import alc_pkg::*;

  // table value T(i) = round(32768 sin(2 pi i / 512)), i = 0 to 128
  // typed from the reference model's table, and compared with it by the model's tests
  function automatic logic [16:0] quarter_wave(input logic [7:0] i);
    case (i)
      8'd0: quarter_wave = 17'd0;
      8'd1: quarter_wave = 17'd402;
      8'd2: quarter_wave = 17'd804;
      8'd3: quarter_wave = 17'd1206;
      8'd4: quarter_wave = 17'd1608;
      8'd5: quarter_wave = 17'd2009;
      8'd6: quarter_wave = 17'd2411;
      8'd7: quarter_wave = 17'd2811;
      8'd8: quarter_wave = 17'd3212;
      8'd9: quarter_wave = 17'd3612;
      8'd10: quarter_wave = 17'd4011;
      8'd11: quarter_wave = 17'd4410;
      8'd12: quarter_wave = 17'd4808;
      8'd13: quarter_wave = 17'd5205;
      8'd14: quarter_wave = 17'd5602;
      8'd15: quarter_wave = 17'd5998;
      8'd16: quarter_wave = 17'd6393;
      8'd17: quarter_wave = 17'd6787;
      8'd18: quarter_wave = 17'd7180;
      8'd19: quarter_wave = 17'd7571;
      8'd20: quarter_wave = 17'd7962;
      8'd21: quarter_wave = 17'd8351;
      8'd22: quarter_wave = 17'd8740;
      8'd23: quarter_wave = 17'd9127;
      8'd24: quarter_wave = 17'd9512;
      8'd25: quarter_wave = 17'd9896;
      8'd26: quarter_wave = 17'd10279;
      8'd27: quarter_wave = 17'd10660;
      8'd28: quarter_wave = 17'd11039;
      8'd29: quarter_wave = 17'd11417;
      8'd30: quarter_wave = 17'd11793;
      8'd31: quarter_wave = 17'd12167;
      8'd32: quarter_wave = 17'd12540;
      8'd33: quarter_wave = 17'd12910;
      8'd34: quarter_wave = 17'd13279;
      8'd35: quarter_wave = 17'd13646;
      8'd36: quarter_wave = 17'd14010;
      8'd37: quarter_wave = 17'd14373;
      8'd38: quarter_wave = 17'd14733;
      8'd39: quarter_wave = 17'd15091;
      8'd40: quarter_wave = 17'd15447;
      8'd41: quarter_wave = 17'd15800;
      8'd42: quarter_wave = 17'd16151;
      8'd43: quarter_wave = 17'd16500;
      8'd44: quarter_wave = 17'd16846;
      8'd45: quarter_wave = 17'd17190;
      8'd46: quarter_wave = 17'd17531;
      8'd47: quarter_wave = 17'd17869;
      8'd48: quarter_wave = 17'd18205;
      8'd49: quarter_wave = 17'd18538;
      8'd50: quarter_wave = 17'd18868;
      8'd51: quarter_wave = 17'd19195;
      8'd52: quarter_wave = 17'd19520;
      8'd53: quarter_wave = 17'd19841;
      8'd54: quarter_wave = 17'd20160;
      8'd55: quarter_wave = 17'd20475;
      8'd56: quarter_wave = 17'd20788;
      8'd57: quarter_wave = 17'd21097;
      8'd58: quarter_wave = 17'd21403;
      8'd59: quarter_wave = 17'd21706;
      8'd60: quarter_wave = 17'd22006;
      8'd61: quarter_wave = 17'd22302;
      8'd62: quarter_wave = 17'd22595;
      8'd63: quarter_wave = 17'd22884;
      8'd64: quarter_wave = 17'd23170;
      8'd65: quarter_wave = 17'd23453;
      8'd66: quarter_wave = 17'd23732;
      8'd67: quarter_wave = 17'd24008;
      8'd68: quarter_wave = 17'd24279;
      8'd69: quarter_wave = 17'd24548;
      8'd70: quarter_wave = 17'd24812;
      8'd71: quarter_wave = 17'd25073;
      8'd72: quarter_wave = 17'd25330;
      8'd73: quarter_wave = 17'd25583;
      8'd74: quarter_wave = 17'd25833;
      8'd75: quarter_wave = 17'd26078;
      8'd76: quarter_wave = 17'd26320;
      8'd77: quarter_wave = 17'd26557;
      8'd78: quarter_wave = 17'd26791;
      8'd79: quarter_wave = 17'd27020;
      8'd80: quarter_wave = 17'd27246;
      8'd81: quarter_wave = 17'd27467;
      8'd82: quarter_wave = 17'd27684;
      8'd83: quarter_wave = 17'd27897;
      8'd84: quarter_wave = 17'd28106;
      8'd85: quarter_wave = 17'd28311;
      8'd86: quarter_wave = 17'd28511;
      8'd87: quarter_wave = 17'd28707;
      8'd88: quarter_wave = 17'd28899;
      8'd89: quarter_wave = 17'd29086;
      8'd90: quarter_wave = 17'd29269;
      8'd91: quarter_wave = 17'd29448;
      8'd92: quarter_wave = 17'd29622;
      8'd93: quarter_wave = 17'd29792;
      8'd94: quarter_wave = 17'd29957;
      8'd95: quarter_wave = 17'd30118;
      8'd96: quarter_wave = 17'd30274;
      8'd97: quarter_wave = 17'd30425;
      8'd98: quarter_wave = 17'd30572;
      8'd99: quarter_wave = 17'd30715;
      8'd100: quarter_wave = 17'd30853;
      8'd101: quarter_wave = 17'd30986;
      8'd102: quarter_wave = 17'd31114;
      8'd103: quarter_wave = 17'd31238;
      8'd104: quarter_wave = 17'd31357;
      8'd105: quarter_wave = 17'd31471;
      8'd106: quarter_wave = 17'd31581;
      8'd107: quarter_wave = 17'd31686;
      8'd108: quarter_wave = 17'd31786;
      8'd109: quarter_wave = 17'd31881;
      8'd110: quarter_wave = 17'd31972;
      8'd111: quarter_wave = 17'd32058;
      8'd112: quarter_wave = 17'd32138;
      8'd113: quarter_wave = 17'd32214;
      8'd114: quarter_wave = 17'd32286;
      8'd115: quarter_wave = 17'd32352;
      8'd116: quarter_wave = 17'd32413;
      8'd117: quarter_wave = 17'd32470;
      8'd118: quarter_wave = 17'd32522;
      8'd119: quarter_wave = 17'd32568;
      8'd120: quarter_wave = 17'd32610;
      8'd121: quarter_wave = 17'd32647;
      8'd122: quarter_wave = 17'd32679;
      8'd123: quarter_wave = 17'd32706;
      8'd124: quarter_wave = 17'd32729;
      8'd125: quarter_wave = 17'd32746;
      8'd126: quarter_wave = 17'd32758;
      8'd127: quarter_wave = 17'd32766;
      8'd128: quarter_wave = 17'd32768;
      default: quarter_wave = 17'd0;
    endcase
  endfunction

  logic [1:0]  quadrant;
  logic [6:0]  offset;
  logic [7:0]  cos_index;
  logic [7:0]  sin_index;
  logic [16:0] cos_mag_q;
  logic [16:0] sin_mag_q;
  logic [1:0]  quadrant_q;
  logic [1:0]  mode_q;
  logic [16:0] cos_value;
  logic [16:0] sin_value;
  logic [16:0] window;

  // table lookup
  assign quadrant = index[8:7];
  assign offset = index[6:0];
  assign cos_index = quadrant[0] ? {1'b0, offset} : 8'd128 - {1'b0, offset};
  assign sin_index = quadrant[0] ? 8'd128 - {1'b0, offset} : {1'b0, offset};

  always_ff @(posedge clk) begin
    cos_mag_q <= quarter_wave(cos_index);
    sin_mag_q <= quarter_wave(sin_index);
    quadrant_q <= quadrant;
    mode_q <= mode;
  end

  // signs by quadrant
  assign cos_value = (quadrant_q == 2'd1 || quadrant_q == 2'd2) ? -cos_mag_q : cos_mag_q;
  assign sin_value = quadrant_q[1] ? -sin_mag_q : sin_mag_q;
  // (32768 + C) / 2 rounded down
  assign window = 17'd16384 + {cos_value[16], cos_value[16:1]};

  always_ff @(posedge clk) begin
    case (mode_q)
      TWIDDLE_FORWARD: begin
        twiddle_re <= cos_value;
        twiddle_im <= -sin_value;
      end
      TWIDDLE_INVERSE: begin
        twiddle_re <= cos_value;
        twiddle_im <= sin_value;
      end
      default: begin
        twiddle_re <= window;
        twiddle_im <= 17'd0;
      end
    endcase
  end

endmodule
