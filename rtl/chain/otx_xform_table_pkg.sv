// ============================================================================
// otx_xform_table_pkg.sv    Twiddle cosine table, written by otx_xform_table_gen.py
// ============================================================================

package otx_xform_table_pkg;

  // ==========================================================================
  // Quarter wave
  // ==========================================================================

  // Entries are round(2^30 cos(pi k / 256)). The generator checks that
  // rounding them again to 2^W gives round(2^W cos) exactly for W = 8 to 16.
  function automatic int quarter_cosine(input int k);
    quarter_cosine = 0;
    case (k)
        0:    quarter_cosine = 1073741824;
        1:    quarter_cosine = 1073660973;
        2:    quarter_cosine = 1073418433;
        3:    quarter_cosine = 1073014240;
        4:    quarter_cosine = 1072448455;
        5:    quarter_cosine = 1071721163;
        6:    quarter_cosine = 1070832474;
        7:    quarter_cosine = 1069782521;
        8:    quarter_cosine = 1068571464;
        9:    quarter_cosine = 1067199483;
       10:    quarter_cosine = 1065666786;
       11:    quarter_cosine = 1063973603;
       12:    quarter_cosine = 1062120190;
       13:    quarter_cosine = 1060106826;
       14:    quarter_cosine = 1057933813;
       15:    quarter_cosine = 1055601479;
       16:    quarter_cosine = 1053110176;
       17:    quarter_cosine = 1050460278;
       18:    quarter_cosine = 1047652185;
       19:    quarter_cosine = 1044686319;
       20:    quarter_cosine = 1041563127;
       21:    quarter_cosine = 1038283080;
       22:    quarter_cosine = 1034846671;
       23:    quarter_cosine = 1031254418;
       24:    quarter_cosine = 1027506862;
       25:    quarter_cosine = 1023604567;
       26:    quarter_cosine = 1019548121;
       27:    quarter_cosine = 1015338134;
       28:    quarter_cosine = 1010975242;
       29:    quarter_cosine = 1006460100;
       30:    quarter_cosine = 1001793390;
       31:    quarter_cosine = 996975812;
       32:    quarter_cosine = 992008094;
       33:    quarter_cosine = 986890984;
       34:    quarter_cosine = 981625251;
       35:    quarter_cosine = 976211688;
       36:    quarter_cosine = 970651112;
       37:    quarter_cosine = 964944360;
       38:    quarter_cosine = 959092290;
       39:    quarter_cosine = 953095785;
       40:    quarter_cosine = 946955747;
       41:    quarter_cosine = 940673101;
       42:    quarter_cosine = 934248793;
       43:    quarter_cosine = 927683790;
       44:    quarter_cosine = 920979082;
       45:    quarter_cosine = 914135678;
       46:    quarter_cosine = 907154608;
       47:    quarter_cosine = 900036924;
       48:    quarter_cosine = 892783698;
       49:    quarter_cosine = 885396022;
       50:    quarter_cosine = 877875009;
       51:    quarter_cosine = 870221790;
       52:    quarter_cosine = 862437520;
       53:    quarter_cosine = 854523370;
       54:    quarter_cosine = 846480531;
       55:    quarter_cosine = 838310216;
       56:    quarter_cosine = 830013654;
       57:    quarter_cosine = 821592095;
       58:    quarter_cosine = 813046808;
       59:    quarter_cosine = 804379079;
       60:    quarter_cosine = 795590213;
       61:    quarter_cosine = 786681534;
       62:    quarter_cosine = 777654384;
       63:    quarter_cosine = 768510122;
       64:    quarter_cosine = 759250125;
       65:    quarter_cosine = 749875788;
       66:    quarter_cosine = 740388522;
       67:    quarter_cosine = 730789757;
       68:    quarter_cosine = 721080937;
       69:    quarter_cosine = 711263525;
       70:    quarter_cosine = 701339000;
       71:    quarter_cosine = 691308855;
       72:    quarter_cosine = 681174602;
       73:    quarter_cosine = 670937767;
       74:    quarter_cosine = 660599890;
       75:    quarter_cosine = 650162530;
       76:    quarter_cosine = 639627258;
       77:    quarter_cosine = 628995660;
       78:    quarter_cosine = 618269338;
       79:    quarter_cosine = 607449906;
       80:    quarter_cosine = 596538995;
       81:    quarter_cosine = 585538248;
       82:    quarter_cosine = 574449320;
       83:    quarter_cosine = 563273883;
       84:    quarter_cosine = 552013618;
       85:    quarter_cosine = 540670223;
       86:    quarter_cosine = 529245404;
       87:    quarter_cosine = 517740883;
       88:    quarter_cosine = 506158392;
       89:    quarter_cosine = 494499676;
       90:    quarter_cosine = 482766489;
       91:    quarter_cosine = 470960600;
       92:    quarter_cosine = 459083786;
       93:    quarter_cosine = 447137835;
       94:    quarter_cosine = 435124548;
       95:    quarter_cosine = 423045732;
       96:    quarter_cosine = 410903207;
       97:    quarter_cosine = 398698801;
       98:    quarter_cosine = 386434353;
       99:    quarter_cosine = 374111709;
      100:    quarter_cosine = 361732726;
      101:    quarter_cosine = 349299266;
      102:    quarter_cosine = 336813204;
      103:    quarter_cosine = 324276419;
      104:    quarter_cosine = 311690799;
      105:    quarter_cosine = 299058239;
      106:    quarter_cosine = 286380643;
      107:    quarter_cosine = 273659918;
      108:    quarter_cosine = 260897982;
      109:    quarter_cosine = 248096755;
      110:    quarter_cosine = 235258165;
      111:    quarter_cosine = 222384147;
      112:    quarter_cosine = 209476638;
      113:    quarter_cosine = 196537583;
      114:    quarter_cosine = 183568930;
      115:    quarter_cosine = 170572633;
      116:    quarter_cosine = 157550647;
      117:    quarter_cosine = 144504935;
      118:    quarter_cosine = 131437462;
      119:    quarter_cosine = 118350194;
      120:    quarter_cosine = 105245103;
      121:    quarter_cosine = 92124163;
      122:    quarter_cosine = 78989349;
      123:    quarter_cosine = 65842639;
      124:    quarter_cosine = 52686014;
      125:    quarter_cosine = 39521455;
      126:    quarter_cosine = 26350943;
      127:    quarter_cosine = 13176464;
      128:    quarter_cosine = 0;
      default: quarter_cosine = 0;
    endcase
  endfunction

  function automatic int quarter_round(input int width, input int k);
    quarter_round = (quarter_cosine(k) + (1 << (30 - width - 1))) >>> (30 - width);
  endfunction

  // ==========================================================================
  // Full circle, angle in units of 2 pi / 512
  // ==========================================================================

  function automatic int twiddle_cosine(input int width, input int angle);
    int folded;
    int offset;
    folded = angle % 512;
    offset = folded % 128;
    case (folded / 128)
      0:       twiddle_cosine = quarter_round(width, offset);
      1:       twiddle_cosine = -quarter_round(width, 128 - offset);
      2:       twiddle_cosine = -quarter_round(width, offset);
      default: twiddle_cosine = quarter_round(width, 128 - offset);
    endcase
  endfunction

  function automatic int twiddle_sine(input int width, input int angle);
    twiddle_sine = twiddle_cosine(width, angle + 384);
  endfunction

  function automatic int bit_reverse7(input int value);
    bit_reverse7 = 0;
    for (int bit_index = 0; bit_index < 7; bit_index++) begin
      bit_reverse7 = bit_reverse7 | (((value >> bit_index) & 1) << (6 - bit_index));
    end
  endfunction

endpackage
