module vpu_exp_pow2 (
  input  logic [26:0] fixed,
  input  logic        one,
  output logic [9:0]  exponent,
  output logic [16:0] significand
);

  logic [28:0] entry;
  logic [16:0] base;
  logic [11:0] slope;
  logic [24:0] correction;
  logic [16:0] mantissa;

  // base round(2^(16 + i/32)) and slope to the next base
  always_comb begin
    case (fixed[17:13])
      5'd0: entry = {17'd65536, 12'd1435};
      5'd1: entry = {17'd66971, 12'd1467};
      5'd2: entry = {17'd68438, 12'd1498};
      5'd3: entry = {17'd69936, 12'd1532};
      5'd4: entry = {17'd71468, 12'd1564};
      5'd5: entry = {17'd73032, 12'd1600};
      5'd6: entry = {17'd74632, 12'd1634};
      5'd7: entry = {17'd76266, 12'd1670};
      5'd8: entry = {17'd77936, 12'd1706};
      5'd9: entry = {17'd79642, 12'd1744};
      5'd10: entry = {17'd81386, 12'd1783};
      5'd11: entry = {17'd83169, 12'd1821};
      5'd12: entry = {17'd84990, 12'd1861};
      5'd13: entry = {17'd86851, 12'd1901};
      5'd14: entry = {17'd88752, 12'd1944};
      5'd15: entry = {17'd90696, 12'd1986};
      5'd16: entry = {17'd92682, 12'd2029};
      5'd17: entry = {17'd94711, 12'd2074};
      5'd18: entry = {17'd96785, 12'd2120};
      5'd19: entry = {17'd98905, 12'd2165};
      5'd20: entry = {17'd101070, 12'd2213};
      5'd21: entry = {17'd103283, 12'd2262};
      5'd22: entry = {17'd105545, 12'd2311};
      5'd23: entry = {17'd107856, 12'd2362};
      5'd24: entry = {17'd110218, 12'd2413};
      5'd25: entry = {17'd112631, 12'd2467};
      5'd26: entry = {17'd115098, 12'd2520};
      5'd27: entry = {17'd117618, 12'd2576};
      5'd28: entry = {17'd120194, 12'd2631};
      5'd29: entry = {17'd122825, 12'd2690};
      5'd30: entry = {17'd125515, 12'd2748};
      5'd31: entry = {17'd128263, 12'd2809};
      default: entry = {17'd65536, 12'd1435};
    endcase
  end

  assign base = entry[28:12];
  assign slope = entry[11:0];
  assign correction = slope * fixed[12:0];
  assign mantissa = base + {5'd0, correction[24:13]};

  always_comb begin
    if (one) begin
      exponent = 10'd127;
      significand = 17'h10000;
    end else begin
      exponent = {fixed[26], fixed[26:18]} + 10'd127;
      significand = mantissa;
    end
  end

endmodule
