module gs_recip_seed (
  input  logic [4:0]  index,
  output logic [16:0] seed
);

  // (2^32 + D) div (2 D) with D = 2^15 + 2^10 index + 2^9
  always_comb begin
    unique case (index)
      5'd0:  seed = 17'd64528;
      5'd1:  seed = 17'd62602;
      5'd2:  seed = 17'd60787;
      5'd3:  seed = 17'd59075;
      5'd4:  seed = 17'd57456;
      5'd5:  seed = 17'd55924;
      5'd6:  seed = 17'd54471;
      5'd7:  seed = 17'd53092;
      5'd8:  seed = 17'd51782;
      5'd9:  seed = 17'd50534;
      5'd10: seed = 17'd49345;
      5'd11: seed = 17'd48210;
      5'd12: seed = 17'd47127;
      5'd13: seed = 17'd46091;
      5'd14: seed = 17'd45100;
      5'd15: seed = 17'd44151;
      5'd16: seed = 17'd43240;
      5'd17: seed = 17'd42367;
      5'd18: seed = 17'd41528;
      5'd19: seed = 17'd40721;
      5'd20: seed = 17'd39946;
      5'd21: seed = 17'd39199;
      5'd22: seed = 17'd38480;
      5'd23: seed = 17'd37787;
      5'd24: seed = 17'd37118;
      5'd25: seed = 17'd36472;
      5'd26: seed = 17'd35849;
      5'd27: seed = 17'd35246;
      5'd28: seed = 17'd34664;
      5'd29: seed = 17'd34100;
      5'd30: seed = 17'd33554;
      5'd31: seed = 17'd33026;
      default: seed = 17'd0;
    endcase
  end

endmodule
