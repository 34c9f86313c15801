module vpu_f19_recip (
  input  logic [18:0] x,
  output logic        sign,
  output logic [9:0]  exponent,
  output logic [16:0] significand,
  output logic        saturate
);

  logic [7:0]  x_exponent;
  logic [9:0]  x_fraction;
  logic [28:0] entry;
  logic [17:0] base;
  logic [10:0] step;
  logic [14:0] correction;
  logic [17:0] mantissa;

  // all-ones exponent reads as the largest finite value
  always_comb begin
    if (x[17:10] == 8'hFF) begin
      x_exponent = 8'd254;
      x_fraction = 10'h3FF;
    end else begin
      x_exponent = x[17:10];
      x_fraction = x[9:0];
    end
  end

  // base round(2^23 / (64 + i)) and step to the next base
  always_comb begin
    case (x_fraction[9:4])
      6'd0: entry = {18'd131072, 11'd2016};
      6'd1: entry = {18'd129056, 11'd1956};
      6'd2: entry = {18'd127100, 11'd1897};
      6'd3: entry = {18'd125203, 11'd1841};
      6'd4: entry = {18'd123362, 11'd1788};
      6'd5: entry = {18'd121574, 11'd1737};
      6'd6: entry = {18'd119837, 11'd1688};
      6'd7: entry = {18'd118149, 11'd1641};
      6'd8: entry = {18'd116508, 11'd1596};
      6'd9: entry = {18'd114912, 11'd1552};
      6'd10: entry = {18'd113360, 11'd1512};
      6'd11: entry = {18'd111848, 11'd1472};
      6'd12: entry = {18'd110376, 11'd1433};
      6'd13: entry = {18'd108943, 11'd1397};
      6'd14: entry = {18'd107546, 11'd1361};
      6'd15: entry = {18'd106185, 11'd1327};
      6'd16: entry = {18'd104858, 11'd1295};
      6'd17: entry = {18'd103563, 11'd1263};
      6'd18: entry = {18'd102300, 11'd1232};
      6'd19: entry = {18'd101068, 11'd1204};
      6'd20: entry = {18'd99864, 11'd1174};
      6'd21: entry = {18'd98690, 11'd1148};
      6'd22: entry = {18'd97542, 11'd1121};
      6'd23: entry = {18'd96421, 11'd1096};
      6'd24: entry = {18'd95325, 11'd1071};
      6'd25: entry = {18'd94254, 11'd1047};
      6'd26: entry = {18'd93207, 11'd1024};
      6'd27: entry = {18'd92183, 11'd1002};
      6'd28: entry = {18'd91181, 11'd981};
      6'd29: entry = {18'd90200, 11'd959};
      6'd30: entry = {18'd89241, 11'd940};
      6'd31: entry = {18'd88301, 11'd920};
      6'd32: entry = {18'd87381, 11'd901};
      6'd33: entry = {18'd86480, 11'd882};
      6'd34: entry = {18'd85598, 11'd865};
      6'd35: entry = {18'd84733, 11'd847};
      6'd36: entry = {18'd83886, 11'd830};
      6'd37: entry = {18'd83056, 11'd815};
      6'd38: entry = {18'd82241, 11'd798};
      6'd39: entry = {18'd81443, 11'd783};
      6'd40: entry = {18'd80660, 11'd768};
      6'd41: entry = {18'd79892, 11'd754};
      6'd42: entry = {18'd79138, 11'd740};
      6'd43: entry = {18'd78398, 11'd726};
      6'd44: entry = {18'd77672, 11'd712};
      6'd45: entry = {18'd76960, 11'd700};
      6'd46: entry = {18'd76260, 11'd687};
      6'd47: entry = {18'd75573, 11'd675};
      6'd48: entry = {18'd74898, 11'd663};
      6'd49: entry = {18'd74235, 11'd651};
      6'd50: entry = {18'd73584, 11'd640};
      6'd51: entry = {18'd72944, 11'd628};
      6'd52: entry = {18'd72316, 11'd618};
      6'd53: entry = {18'd71698, 11'd608};
      6'd54: entry = {18'd71090, 11'd597};
      6'd55: entry = {18'd70493, 11'd588};
      6'd56: entry = {18'd69905, 11'd578};
      6'd57: entry = {18'd69327, 11'd568};
      6'd58: entry = {18'd68759, 11'd559};
      6'd59: entry = {18'd68200, 11'd550};
      6'd60: entry = {18'd67650, 11'd541};
      6'd61: entry = {18'd67109, 11'd533};
      6'd62: entry = {18'd66576, 11'd524};
      6'd63: entry = {18'd66052, 11'd516};
      default: entry = {18'd131072, 11'd2016};
    endcase
  end

  assign base = entry[28:11];
  assign step = entry[10:0];
  assign correction = step * x_fraction[3:0];
  assign mantissa = base - {7'd0, correction[14:4]};

  // recip(0) is the largest finite value
  assign saturate = (x_exponent == 8'd0);
  assign sign = x[18] & ~saturate;

  always_comb begin
    if (mantissa[17]) begin
      exponent = 10'd254 - {2'd0, x_exponent};
      significand = 17'h10000;
    end else begin
      exponent = 10'd253 - {2'd0, x_exponent};
      significand = mantissa[16:0];
    end
  end

endmodule
