// Hann window table

module welch_window (
  input  logic [5:0]  index,
  output logic [14:0] weight
);

  logic [5:0] folded;

  // mirror the upper half onto the table
  assign folded = index[5] ? 6'd0 - index : index;

  always_comb begin
    case (folded)
      6'd0:    weight = 15'd0;
      6'd1:    weight = 15'd79;
      6'd2:    weight = 15'd315;
      6'd3:    weight = 15'd705;
      6'd4:    weight = 15'd1247;
      6'd5:    weight = 15'd1935;
      6'd6:    weight = 15'd2761;
      6'd7:    weight = 15'd3719;
      6'd8:    weight = 15'd4799;
      6'd9:    weight = 15'd5990;
      6'd10:   weight = 15'd7281;
      6'd11:   weight = 15'd8660;
      6'd12:   weight = 15'd10114;
      6'd13:   weight = 15'd11628;
      6'd14:   weight = 15'd13187;
      6'd15:   weight = 15'd14778;
      6'd16:   weight = 15'd16384;
      6'd17:   weight = 15'd17989;
      6'd18:   weight = 15'd19580;
      6'd19:   weight = 15'd21139;
      6'd20:   weight = 15'd22653;
      6'd21:   weight = 15'd24107;
      6'd22:   weight = 15'd25486;
      6'd23:   weight = 15'd26777;
      6'd24:   weight = 15'd27968;
      6'd25:   weight = 15'd29048;
      6'd26:   weight = 15'd30006;
      6'd27:   weight = 15'd30832;
      6'd28:   weight = 15'd31520;
      6'd29:   weight = 15'd32062;
      6'd30:   weight = 15'd32452;
      6'd31:   weight = 15'd32688;
      default: weight = 15'd32767;
    endcase
  end

endmodule
