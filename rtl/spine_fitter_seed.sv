// -----------------------------------------------------------------------------
// spine_fitter_seed.sv : reciprocal seed table of the fitter
// -----------------------------------------------------------------------------
module spine_fitter_seed (
  input  logic [6:0] index,
  output logic [7:0] seed
);

  // Entry i is round(2^17 / (257 + 2i)) less its leading one (bit 8)
  always_comb begin
    case (index)
      7'd0   : seed = 8'd254;
      7'd1   : seed = 8'd250;
      7'd2   : seed = 8'd246;
      7'd3   : seed = 8'd242;
      7'd4   : seed = 8'd239;
      7'd5   : seed = 8'd235;
      7'd6   : seed = 8'd231;
      7'd7   : seed = 8'd228;
      7'd8   : seed = 8'd224;
      7'd9   : seed = 8'd221;
      7'd10  : seed = 8'd217;
      7'd11  : seed = 8'd214;
      7'd12  : seed = 8'd210;
      7'd13  : seed = 8'd207;
      7'd14  : seed = 8'd204;
      7'd15  : seed = 8'd201;
      7'd16  : seed = 8'd198;
      7'd17  : seed = 8'd194;
      7'd18  : seed = 8'd191;
      7'd19  : seed = 8'd188;
      7'd20  : seed = 8'd185;
      7'd21  : seed = 8'd182;
      7'd22  : seed = 8'd179;
      7'd23  : seed = 8'd177;
      7'd24  : seed = 8'd174;
      7'd25  : seed = 8'd171;
      7'd26  : seed = 8'd168;
      7'd27  : seed = 8'd165;
      7'd28  : seed = 8'd163;
      7'd29  : seed = 8'd160;
      7'd30  : seed = 8'd157;
      7'd31  : seed = 8'd155;
      7'd32  : seed = 8'd152;
      7'd33  : seed = 8'd150;
      7'd34  : seed = 8'd147;
      7'd35  : seed = 8'd145;
      7'd36  : seed = 8'd142;
      7'd37  : seed = 8'd140;
      7'd38  : seed = 8'd138;
      7'd39  : seed = 8'd135;
      7'd40  : seed = 8'd133;
      7'd41  : seed = 8'd131;
      7'd42  : seed = 8'd128;
      7'd43  : seed = 8'd126;
      7'd44  : seed = 8'd124;
      7'd45  : seed = 8'd122;
      7'd46  : seed = 8'd120;
      7'd47  : seed = 8'd117;
      7'd48  : seed = 8'd115;
      7'd49  : seed = 8'd113;
      7'd50  : seed = 8'd111;
      7'd51  : seed = 8'd109;
      7'd52  : seed = 8'd107;
      7'd53  : seed = 8'd105;
      7'd54  : seed = 8'd103;
      7'd55  : seed = 8'd101;
      7'd56  : seed = 8'd99;
      7'd57  : seed = 8'd97;
      7'd58  : seed = 8'd95;
      7'd59  : seed = 8'd94;
      7'd60  : seed = 8'd92;
      7'd61  : seed = 8'd90;
      7'd62  : seed = 8'd88;
      7'd63  : seed = 8'd86;
      7'd64  : seed = 8'd84;
      7'd65  : seed = 8'd83;
      7'd66  : seed = 8'd81;
      7'd67  : seed = 8'd79;
      7'd68  : seed = 8'd78;
      7'd69  : seed = 8'd76;
      7'd70  : seed = 8'd74;
      7'd71  : seed = 8'd73;
      7'd72  : seed = 8'd71;
      7'd73  : seed = 8'd69;
      7'd74  : seed = 8'd68;
      7'd75  : seed = 8'd66;
      7'd76  : seed = 8'd64;
      7'd77  : seed = 8'd63;
      7'd78  : seed = 8'd61;
      7'd79  : seed = 8'd60;
      7'd80  : seed = 8'd58;
      7'd81  : seed = 8'd57;
      7'd82  : seed = 8'd55;
      7'd83  : seed = 8'd54;
      7'd84  : seed = 8'd52;
      7'd85  : seed = 8'd51;
      7'd86  : seed = 8'd50;
      7'd87  : seed = 8'd48;
      7'd88  : seed = 8'd47;
      7'd89  : seed = 8'd45;
      7'd90  : seed = 8'd44;
      7'd91  : seed = 8'd43;
      7'd92  : seed = 8'd41;
      7'd93  : seed = 8'd40;
      7'd94  : seed = 8'd39;
      7'd95  : seed = 8'd37;
      7'd96  : seed = 8'd36;
      7'd97  : seed = 8'd35;
      7'd98  : seed = 8'd33;
      7'd99  : seed = 8'd32;
      7'd100 : seed = 8'd31;
      7'd101 : seed = 8'd30;
      7'd102 : seed = 8'd28;
      7'd103 : seed = 8'd27;
      7'd104 : seed = 8'd26;
      7'd105 : seed = 8'd25;
      7'd106 : seed = 8'd23;
      7'd107 : seed = 8'd22;
      7'd108 : seed = 8'd21;
      7'd109 : seed = 8'd20;
      7'd110 : seed = 8'd19;
      7'd111 : seed = 8'd18;
      7'd112 : seed = 8'd16;
      7'd113 : seed = 8'd15;
      7'd114 : seed = 8'd14;
      7'd115 : seed = 8'd13;
      7'd116 : seed = 8'd12;
      7'd117 : seed = 8'd11;
      7'd118 : seed = 8'd10;
      7'd119 : seed = 8'd9;
      7'd120 : seed = 8'd8;
      7'd121 : seed = 8'd7;
      7'd122 : seed = 8'd6;
      7'd123 : seed = 8'd5;
      7'd124 : seed = 8'd4;
      7'd125 : seed = 8'd3;
      7'd126 : seed = 8'd2;
      7'd127 : seed = 8'd1;
    endcase
  end

endmodule
