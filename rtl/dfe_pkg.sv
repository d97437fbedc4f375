// Shared constants, halfband coefficients and context word map of the lane datapath.
package dfe_pkg;

  // SAMPLE WIDTHS
  localparam int IN_W = 14;
  localparam int CIC_W = 18;
  localparam int HB_W = 16;              // halfband input and output, Farrow window
  localparam int OUT_W = 14;
  localparam int ACC_W = 24;             // eta, phi, timing step, carrier frequency
  localparam int MU_W = 12;
  localparam int TRECIP_W = 18;
  localparam int SINE_W = 13;
  localparam int HB_SUM_W = 35;          // halfband accumulator, 2^17 gain plus sign and headroom
  localparam int HB_SHIFT = 17;

  // SETTINGS WORD 0
  localparam int CFG_RATIO_LSB = 0;
  localparam int CFG_BYPASS_BIT = 4;
  localparam int CFG_TSTEP_LSB = 32;
  localparam int CFG_TRECIP_LSB = 64;
  localparam int CFG_CFREQ_LSB = 96;

  // TIMING STEP LIMITS
  localparam logic [ACC_W-1:0] STEP_MIN = 24'h40_0000;
  localparam logic [ACC_W-1:0] STEP_MAX = 24'hFF_FFFF;

  // PIPELINE DEPTHS
  // A register at depth d takes a slot d edges after the slot is on the lane_datapath inputs.
  localparam int DEPTH_IN = 1;                        // input register
  localparam int DEPTH_CIC_COMB = DEPTH_IN + 2;       // integrators one stage earlier
  localparam int DEPTH_HB = DEPTH_CIC_COMB + 2;       // halfband history
  localparam int DEPTH_NCO = DEPTH_HB + 1;            // eta and phi
  localparam int DEPTH_HB_OUT = DEPTH_HB + 5;
  localparam int DEPTH_WINDOW = DEPTH_HB_OUT + 1;
  localparam int DEPTH_FARROW_OUT = DEPTH_WINDOW + 8;
  localparam int DEPTH_OUT = DEPTH_FARROW_OUT + 5;

  // LATENCIES SEEN BY LANE CONTROL
  // Counted in cycles from the cycle in which in_first is 1. The timing step takes three
  // stages ahead of the token and the carrier frequency two.
  localparam int LAT_CORR = DEPTH_NCO - 4;        // corr_t is sampled, corr_c one cycle later
  localparam int LAT_TO_NCO = DEPTH_NCO - 1;      // the token is at the timing NCO input
  localparam int LAT_CFG_FREE = DEPTH_NCO;        // cfg_free pulses
  localparam int LAT_OUT = DEPTH_OUT;             // a sample's output, if any, is on out_*

  // HALFBAND COEFFICIENTS
  // Taps at distance 1, 3, 5, ... from the centre, scaled by 2^17. The centre tap is 2^16.
  localparam int CSD_DIGITS = 4;         // non-zero digits per coefficient at most

  function automatic int hb_coef(int taps, int index);
    case (taps)
      19: begin
        case (index)
          0: return 40576;
          1: return -10784;
          2: return 3970;
          3: return -1200;
          default: return 170;
        endcase
      end
      23: begin
        case (index)
          0: return 40951;
          1: return -11744;
          2: return 5140;
          3: return -2186;
          4: return 751;
          default: return -139;
        endcase
      end
      27: begin
        case (index)
          0: return 41184;
          1: return -12328;
          2: return 5920;
          3: return -2976;
          4: return 1376;
          5: return -520;
          default: return 118;
        endcase
      end
      default: begin
        case (index)
          0: return 41344;
          1: return -12736;
          2: return 6464;
          3: return -3572;
          4: return 1924;
          5: return -944;
          6: return 386;
          default: return -102;
        endcase
      end
    endcase
  endfunction

  function automatic int hb_center(int taps);
    return (taps - 1) / 2;
  endfunction

  function automatic int hb_odd_taps(int taps);
    return (taps + 1) / 4;
  endfunction

  function automatic int hb_groups(int taps);
    return (hb_odd_taps(taps) + 1) / 2;
  endfunction

  // Canonical signed digit of value at a bit position (non-adjacent form): -1, 0 or 1.
  function automatic int csd_digit(int value, int position);
    int rest;
    int digit;
    rest = value;
    digit = 0;
    for (int bit_index = 0; bit_index <= position; bit_index++) begin
      digit = 0;
      if (rest % 2 != 0) begin
        digit = 2 - (((rest % 4) + 4) % 4);
        rest = rest - digit;
      end
      rest = rest / 2;
    end
    return digit;
  endfunction

  // Sign (0 if there is none) and position of the n-th non-zero digit, counted from the LSB.
  function automatic int csd_sign(int value, int n);
    int found;
    int digit;
    found = 0;
    for (int position = 0; position < 20; position++) begin
      digit = csd_digit(value, position);
      if (digit != 0) begin
        if (found == n) begin
          return digit;
        end
        found++;
      end
    end
    return 0;
  endfunction

  function automatic int csd_shift(int value, int n);
    int found;
    found = 0;
    for (int position = 0; position < 20; position++) begin
      if (csd_digit(value, position) != 0) begin
        if (found == n) begin
          return position;
        end
        found++;
      end
    end
    return 0;
  endfunction

  // Constant that restores the offsets of the halfband terms. Every CSD term and the centre
  // tap enter the adder tree as unsigned offset-binary values, so no term needs sign extension.
  function automatic logic [HB_SUM_W-1:0] hb_offset(int taps);
    longint total;
    int coef;
    int sign;
    int shift;
    total = 64'sd1 <<< (HB_SHIFT - 1);
    total = total - (64'sd1 <<< (HB_SHIFT - 1 + HB_W - 1));
    for (int index = 0; index < hb_odd_taps(taps); index++) begin
      coef = hb_coef(taps, index);
      for (int digit = 0; digit < CSD_DIGITS; digit++) begin
        sign = csd_sign(coef, digit);
        shift = csd_shift(coef, digit);
        if (sign != 0) begin
          total = total - (64'sd1 <<< (HB_W + shift));
        end
        if (sign < 0) begin
          total = total + (64'sd1 <<< shift);
        end
      end
    end
    return total[HB_SUM_W-1:0];
  endfunction

  // CONTEXT WORD MAP
  // State word j is context word 4 + j. Word 0 holds the CIC, words 1 to hb_words the
  // halfband history, halfband phase, eta and phi, and the last word the Farrow window.
  // A history entry and a window sample are 32 bits with Q over I.

  // word 0, CIC (acc is int2 - d1)
  localparam int CIC_INT1_I_LSB = 0;
  localparam int CIC_INT1_Q_LSB = 18;
  localparam int CIC_PHASE_LSB = 36;
  localparam int CIC_ACC_I_LSB = 38;
  localparam int CIC_ACC_Q_LSB = 56;
  localparam int CIC_D2_I_LSB = 74;
  localparam int CIC_D2_Q_LSB = 92;
  localparam int CIC_STATE_BITS = 110;

  // words 1 to hb_words, offsets from bit 0 of word 1
  function automatic int hb_history_lsb(int entry);
    return 32 * (entry - 1);
  endfunction

  function automatic int hb_phase_pos(int taps);
    return 32 * (taps - 1);
  endfunction

  function automatic int hb_state_bits(int taps);
    return 32 * (taps - 1) + 1;
  endfunction

  function automatic int eta_lsb(int taps);
    return hb_state_bits(taps);
  endfunction

  function automatic int phi_lsb(int taps);
    return hb_state_bits(taps) + ACC_W;
  endfunction

  function automatic int hb_words(int taps);
    return (hb_state_bits(taps) + 2 * ACC_W + 127) / 128;
  endfunction

  // last word, Farrow window
  localparam int WINDOW_X1_LSB = 0;
  localparam int WINDOW_X2_LSB = 32;
  localparam int WINDOW_X3_LSB = 64;
  localparam int WINDOW_BITS = 96;

  function automatic int state_words(int taps);
    return hb_words(taps) + 2;
  endfunction

  // Depth of the last register of a state word to swap, so ctx_free can follow.
  function automatic int word_depth(int taps, int word);
    if (word == 0) begin
      return DEPTH_CIC_COMB;
    end
    if (word > hb_words(taps)) begin
      return DEPTH_WINDOW;
    end
    if (128 * word > hb_state_bits(taps)) begin
      return DEPTH_NCO;
    end
    return DEPTH_HB;
  endfunction

  // QUARTER-WAVE SINE
  // round(8191 sin(2 pi (i + 0.5) / 1024)), i = 0 to 255
  function automatic logic [SINE_W-1:0] quarter_sine(logic [7:0] index);
    case (index)
      8'd0: return 13'd25;
      8'd1: return 13'd75;
      8'd2: return 13'd126;
      8'd3: return 13'd176;
      8'd4: return 13'd226;
      8'd5: return 13'd276;
      8'd6: return 13'd327;
      8'd7: return 13'd377;
      8'd8: return 13'd427;
      8'd9: return 13'd477;
      8'd10: return 13'd527;
      8'd11: return 13'd578;
      8'd12: return 13'd628;
      8'd13: return 13'd678;
      8'd14: return 13'd728;
      8'd15: return 13'd778;
      8'd16: return 13'd828;
      8'd17: return 13'd878;
      8'd18: return 13'd928;
      8'd19: return 13'd978;
      8'd20: return 13'd1028;
      8'd21: return 13'd1077;
      8'd22: return 13'd1127;
      8'd23: return 13'd1177;
      8'd24: return 13'd1227;
      8'd25: return 13'd1276;
      8'd26: return 13'd1326;
      8'd27: return 13'd1376;
      8'd28: return 13'd1425;
      8'd29: return 13'd1475;
      8'd30: return 13'd1524;
      8'd31: return 13'd1573;
      8'd32: return 13'd1623;
      8'd33: return 13'd1672;
      8'd34: return 13'd1721;
      8'd35: return 13'd1770;
      8'd36: return 13'd1819;
      8'd37: return 13'd1868;
      8'd38: return 13'd1917;
      8'd39: return 13'd1966;
      8'd40: return 13'd2015;
      8'd41: return 13'd2063;
      8'd42: return 13'd2112;
      8'd43: return 13'd2160;
      8'd44: return 13'd2209;
      8'd45: return 13'd2257;
      8'd46: return 13'd2305;
      8'd47: return 13'd2354;
      8'd48: return 13'd2402;
      8'd49: return 13'd2450;
      8'd50: return 13'd2498;
      8'd51: return 13'd2545;
      8'd52: return 13'd2593;
      8'd53: return 13'd2641;
      8'd54: return 13'd2688;
      8'd55: return 13'd2736;
      8'd56: return 13'd2783;
      8'd57: return 13'd2830;
      8'd58: return 13'd2877;
      8'd59: return 13'd2924;
      8'd60: return 13'd2971;
      8'd61: return 13'd3018;
      8'd62: return 13'd3065;
      8'd63: return 13'd3111;
      8'd64: return 13'd3158;
      8'd65: return 13'd3204;
      8'd66: return 13'd3250;
      8'd67: return 13'd3296;
      8'd68: return 13'd3342;
      8'd69: return 13'd3388;
      8'd70: return 13'd3434;
      8'd71: return 13'd3479;
      8'd72: return 13'd3525;
      8'd73: return 13'd3570;
      8'd74: return 13'd3615;
      8'd75: return 13'd3660;
      8'd76: return 13'd3705;
      8'd77: return 13'd3750;
      8'd78: return 13'd3795;
      8'd79: return 13'd3839;
      8'd80: return 13'd3883;
      8'd81: return 13'd3928;
      8'd82: return 13'd3972;
      8'd83: return 13'd4015;
      8'd84: return 13'd4059;
      8'd85: return 13'd4103;
      8'd86: return 13'd4146;
      8'd87: return 13'd4189;
      8'd88: return 13'd4233;
      8'd89: return 13'd4275;
      8'd90: return 13'd4318;
      8'd91: return 13'd4361;
      8'd92: return 13'd4403;
      8'd93: return 13'd4446;
      8'd94: return 13'd4488;
      8'd95: return 13'd4530;
      8'd96: return 13'd4572;
      8'd97: return 13'd4613;
      8'd98: return 13'd4655;
      8'd99: return 13'd4696;
      8'd100: return 13'd4737;
      8'd101: return 13'd4778;
      8'd102: return 13'd4819;
      8'd103: return 13'd4859;
      8'd104: return 13'd4900;
      8'd105: return 13'd4940;
      8'd106: return 13'd4980;
      8'd107: return 13'd5020;
      8'd108: return 13'd5059;
      8'd109: return 13'd5099;
      8'd110: return 13'd5138;
      8'd111: return 13'd5177;
      8'd112: return 13'd5216;
      8'd113: return 13'd5254;
      8'd114: return 13'd5293;
      8'd115: return 13'd5331;
      8'd116: return 13'd5369;
      8'd117: return 13'd5407;
      8'd118: return 13'd5445;
      8'd119: return 13'd5482;
      8'd120: return 13'd5519;
      8'd121: return 13'd5556;
      8'd122: return 13'd5593;
      8'd123: return 13'd5630;
      8'd124: return 13'd5666;
      8'd125: return 13'd5702;
      8'd126: return 13'd5738;
      8'd127: return 13'd5774;
      8'd128: return 13'd5810;
      8'd129: return 13'd5845;
      8'd130: return 13'd5880;
      8'd131: return 13'd5915;
      8'd132: return 13'd5950;
      8'd133: return 13'd5984;
      8'd134: return 13'd6018;
      8'd135: return 13'd6052;
      8'd136: return 13'd6086;
      8'd137: return 13'd6120;
      8'd138: return 13'd6153;
      8'd139: return 13'd6186;
      8'd140: return 13'd6219;
      8'd141: return 13'd6251;
      8'd142: return 13'd6284;
      8'd143: return 13'd6316;
      8'd144: return 13'd6348;
      8'd145: return 13'd6379;
      8'd146: return 13'd6411;
      8'd147: return 13'd6442;
      8'd148: return 13'd6473;
      8'd149: return 13'd6503;
      8'd150: return 13'd6534;
      8'd151: return 13'd6564;
      8'd152: return 13'd6594;
      8'd153: return 13'd6624;
      8'd154: return 13'd6653;
      8'd155: return 13'd6682;
      8'd156: return 13'd6711;
      8'd157: return 13'd6740;
      8'd158: return 13'd6768;
      8'd159: return 13'd6797;
      8'd160: return 13'd6824;
      8'd161: return 13'd6852;
      8'd162: return 13'd6880;
      8'd163: return 13'd6907;
      8'd164: return 13'd6934;
      8'd165: return 13'd6960;
      8'd166: return 13'd6987;
      8'd167: return 13'd7013;
      8'd168: return 13'd7039;
      8'd169: return 13'd7064;
      8'd170: return 13'd7089;
      8'd171: return 13'd7114;
      8'd172: return 13'd7139;
      8'd173: return 13'd7164;
      8'd174: return 13'd7188;
      8'd175: return 13'd7212;
      8'd176: return 13'd7236;
      8'd177: return 13'd7259;
      8'd178: return 13'd7282;
      8'd179: return 13'd7305;
      8'd180: return 13'd7328;
      8'd181: return 13'd7350;
      8'd182: return 13'd7372;
      8'd183: return 13'd7394;
      8'd184: return 13'd7415;
      8'd185: return 13'd7436;
      8'd186: return 13'd7457;
      8'd187: return 13'd7478;
      8'd188: return 13'd7498;
      8'd189: return 13'd7519;
      8'd190: return 13'd7538;
      8'd191: return 13'd7558;
      8'd192: return 13'd7577;
      8'd193: return 13'd7596;
      8'd194: return 13'd7615;
      8'd195: return 13'd7633;
      8'd196: return 13'd7651;
      8'd197: return 13'd7669;
      8'd198: return 13'd7686;
      8'd199: return 13'd7704;
      8'd200: return 13'd7721;
      8'd201: return 13'd7737;
      8'd202: return 13'd7754;
      8'd203: return 13'd7770;
      8'd204: return 13'd7785;
      8'd205: return 13'd7801;
      8'd206: return 13'd7816;
      8'd207: return 13'd7831;
      8'd208: return 13'd7846;
      8'd209: return 13'd7860;
      8'd210: return 13'd7874;
      8'd211: return 13'd7888;
      8'd212: return 13'd7901;
      8'd213: return 13'd7914;
      8'd214: return 13'd7927;
      8'd215: return 13'd7939;
      8'd216: return 13'd7952;
      8'd217: return 13'd7964;
      8'd218: return 13'd7975;
      8'd219: return 13'd7986;
      8'd220: return 13'd7997;
      8'd221: return 13'd8008;
      8'd222: return 13'd8019;
      8'd223: return 13'd8029;
      8'd224: return 13'd8038;
      8'd225: return 13'd8048;
      8'd226: return 13'd8057;
      8'd227: return 13'd8066;
      8'd228: return 13'd8075;
      8'd229: return 13'd8083;
      8'd230: return 13'd8091;
      8'd231: return 13'd8099;
      8'd232: return 13'd8106;
      8'd233: return 13'd8113;
      8'd234: return 13'd8120;
      8'd235: return 13'd8126;
      8'd236: return 13'd8132;
      8'd237: return 13'd8138;
      8'd238: return 13'd8144;
      8'd239: return 13'd8149;
      8'd240: return 13'd8154;
      8'd241: return 13'd8159;
      8'd242: return 13'd8163;
      8'd243: return 13'd8167;
      8'd244: return 13'd8171;
      8'd245: return 13'd8174;
      8'd246: return 13'd8177;
      8'd247: return 13'd8180;
      8'd248: return 13'd8182;
      8'd249: return 13'd8184;
      8'd250: return 13'd8186;
      8'd251: return 13'd8188;
      8'd252: return 13'd8189;
      8'd253: return 13'd8190;
      8'd254: return 13'd8191;
      default: return 13'd8191;
    endcase
  endfunction

endpackage
