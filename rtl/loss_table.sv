// Doppler loss correction with the folded CORDIC gains, by 1/256 turn.
module loss_table (
  input  logic [6:0]  index,   // |half-packet angle| >> 12
  output logic [13:0] start,   // correction at the segment start, 2^15 scale
  output logic [7:0]  slope    // rise over the segment
);

  // Each start is raised by half a fraction step, so that the truncated
  // fraction lands on the middle of its step. Past a quarter turn the
  // correction holds its quarter-turn value.
  always_comb begin
    case (index)
      7'd0: begin
        start = 14'd7338;
        slope = 8'd1;
      end
      7'd1: begin
        start = 14'd7338;
        slope = 8'd2;
      end
      7'd2: begin
        start = 14'd7341;
        slope = 8'd4;
      end
      7'd3: begin
        start = 14'd7344;
        slope = 8'd5;
      end
      7'd4: begin
        start = 14'd7350;
        slope = 8'd7;
      end
      7'd5: begin
        start = 14'd7356;
        slope = 8'd8;
      end
      7'd6: begin
        start = 14'd7365;
        slope = 8'd10;
      end
      7'd7: begin
        start = 14'd7374;
        slope = 8'd11;
      end
      7'd8: begin
        start = 14'd7385;
        slope = 8'd13;
      end
      7'd9: begin
        start = 14'd7398;
        slope = 8'd14;
      end
      7'd10: begin
        start = 14'd7412;
        slope = 8'd16;
      end
      7'd11: begin
        start = 14'd7428;
        slope = 8'd17;
      end
      7'd12: begin
        start = 14'd7445;
        slope = 8'd19;
      end
      7'd13: begin
        start = 14'd7464;
        slope = 8'd20;
      end
      7'd14: begin
        start = 14'd7485;
        slope = 8'd22;
      end
      7'd15: begin
        start = 14'd7507;
        slope = 8'd24;
      end
      7'd16: begin
        start = 14'd7531;
        slope = 8'd25;
      end
      7'd17: begin
        start = 14'd7556;
        slope = 8'd27;
      end
      7'd18: begin
        start = 14'd7583;
        slope = 8'd29;
      end
      7'd19: begin
        start = 14'd7611;
        slope = 8'd30;
      end
      7'd20: begin
        start = 14'd7642;
        slope = 8'd32;
      end
      7'd21: begin
        start = 14'd7674;
        slope = 8'd34;
      end
      7'd22: begin
        start = 14'd7708;
        slope = 8'd36;
      end
      7'd23: begin
        start = 14'd7744;
        slope = 8'd37;
      end
      7'd24: begin
        start = 14'd7781;
        slope = 8'd39;
      end
      7'd25: begin
        start = 14'd7820;
        slope = 8'd41;
      end
      7'd26: begin
        start = 14'd7862;
        slope = 8'd43;
      end
      7'd27: begin
        start = 14'd7905;
        slope = 8'd45;
      end
      7'd28: begin
        start = 14'd7950;
        slope = 8'd47;
      end
      7'd29: begin
        start = 14'd7997;
        slope = 8'd49;
      end
      7'd30: begin
        start = 14'd8047;
        slope = 8'd51;
      end
      7'd31: begin
        start = 14'd8098;
        slope = 8'd54;
      end
      7'd32: begin
        start = 14'd8152;
        slope = 8'd56;
      end
      7'd33: begin
        start = 14'd8208;
        slope = 8'd58;
      end
      7'd34: begin
        start = 14'd8266;
        slope = 8'd60;
      end
      7'd35: begin
        start = 14'd8326;
        slope = 8'd63;
      end
      7'd36: begin
        start = 14'd8389;
        slope = 8'd65;
      end
      7'd37: begin
        start = 14'd8455;
        slope = 8'd68;
      end
      7'd38: begin
        start = 14'd8522;
        slope = 8'd70;
      end
      7'd39: begin
        start = 14'd8593;
        slope = 8'd73;
      end
      7'd40: begin
        start = 14'd8666;
        slope = 8'd76;
      end
      7'd41: begin
        start = 14'd8742;
        slope = 8'd79;
      end
      7'd42: begin
        start = 14'd8821;
        slope = 8'd82;
      end
      7'd43: begin
        start = 14'd8903;
        slope = 8'd85;
      end
      7'd44: begin
        start = 14'd8988;
        slope = 8'd88;
      end
      7'd45: begin
        start = 14'd9076;
        slope = 8'd91;
      end
      7'd46: begin
        start = 14'd9167;
        slope = 8'd95;
      end
      7'd47: begin
        start = 14'd9262;
        slope = 8'd98;
      end
      7'd48: begin
        start = 14'd9360;
        slope = 8'd102;
      end
      7'd49: begin
        start = 14'd9462;
        slope = 8'd105;
      end
      7'd50: begin
        start = 14'd9567;
        slope = 8'd109;
      end
      7'd51: begin
        start = 14'd9677;
        slope = 8'd113;
      end
      7'd52: begin
        start = 14'd9790;
        slope = 8'd117;
      end
      7'd53: begin
        start = 14'd9908;
        slope = 8'd122;
      end
      7'd54: begin
        start = 14'd10029;
        slope = 8'd126;
      end
      7'd55: begin
        start = 14'd10156;
        slope = 8'd131;
      end
      7'd56: begin
        start = 14'd10287;
        slope = 8'd136;
      end
      7'd57: begin
        start = 14'd10423;
        slope = 8'd141;
      end
      7'd58: begin
        start = 14'd10564;
        slope = 8'd146;
      end
      7'd59: begin
        start = 14'd10711;
        slope = 8'd152;
      end
      7'd60: begin
        start = 14'd10863;
        slope = 8'd158;
      end
      7'd61: begin
        start = 14'd11021;
        slope = 8'd164;
      end
      7'd62: begin
        start = 14'd11185;
        slope = 8'd170;
      end
      7'd63: begin
        start = 14'd11355;
        slope = 8'd177;
      end
      default: begin
        start = 14'd11526;
        slope = 8'd0;
      end
    endcase
  end

endmodule
