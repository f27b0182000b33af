module sine_table (
    input  logic [7:0]        phase,
    output logic signed [8:0] value
);

    logic [6:0] index;
    logic [7:0] magnitude;

    // quadrant folding
    assign index = phase[6] ? 7'd64 - {1'b0, phase[5:0]} : {1'b0, phase[5:0]};

    // quarter wave
    always_comb begin
        case (index)
            7'd0: magnitude = 8'd0;
            7'd1: magnitude = 8'd4;
            7'd2: magnitude = 8'd9;
            7'd3: magnitude = 8'd13;
            7'd4: magnitude = 8'd18;
            7'd5: magnitude = 8'd22;
            7'd6: magnitude = 8'd27;
            7'd7: magnitude = 8'd31;
            7'd8: magnitude = 8'd35;
            7'd9: magnitude = 8'd40;
            7'd10: magnitude = 8'd44;
            7'd11: magnitude = 8'd48;
            7'd12: magnitude = 8'd53;
            7'd13: magnitude = 8'd57;
            7'd14: magnitude = 8'd61;
            7'd15: magnitude = 8'd65;
            7'd16: magnitude = 8'd69;
            7'd17: magnitude = 8'd73;
            7'd18: magnitude = 8'd77;
            7'd19: magnitude = 8'd81;
            7'd20: magnitude = 8'd85;
            7'd21: magnitude = 8'd89;
            7'd22: magnitude = 8'd93;
            7'd23: magnitude = 8'd97;
            7'd24: magnitude = 8'd101;
            7'd25: magnitude = 8'd104;
            7'd26: magnitude = 8'd108;
            7'd27: magnitude = 8'd111;
            7'd28: magnitude = 8'd115;
            7'd29: magnitude = 8'd118;
            7'd30: magnitude = 8'd122;
            7'd31: magnitude = 8'd125;
            7'd32: magnitude = 8'd128;
            7'd33: magnitude = 8'd131;
            7'd34: magnitude = 8'd134;
            7'd35: magnitude = 8'd137;
            7'd36: magnitude = 8'd140;
            7'd37: magnitude = 8'd143;
            7'd38: magnitude = 8'd145;
            7'd39: magnitude = 8'd148;
            7'd40: magnitude = 8'd151;
            7'd41: magnitude = 8'd153;
            7'd42: magnitude = 8'd155;
            7'd43: magnitude = 8'd158;
            7'd44: magnitude = 8'd160;
            7'd45: magnitude = 8'd162;
            7'd46: magnitude = 8'd164;
            7'd47: magnitude = 8'd165;
            7'd48: magnitude = 8'd167;
            7'd49: magnitude = 8'd169;
            7'd50: magnitude = 8'd170;
            7'd51: magnitude = 8'd172;
            7'd52: magnitude = 8'd173;
            7'd53: magnitude = 8'd174;
            7'd54: magnitude = 8'd176;
            7'd55: magnitude = 8'd177;
            7'd56: magnitude = 8'd178;
            7'd57: magnitude = 8'd178;
            7'd58: magnitude = 8'd179;
            7'd59: magnitude = 8'd180;
            7'd60: magnitude = 8'd180;
            7'd61: magnitude = 8'd181;
            7'd62: magnitude = 8'd181;
            7'd63: magnitude = 8'd181;
            7'd64: magnitude = 8'd181;
            default: magnitude = 8'd0;
        endcase
    end

    assign value = phase[7] ? -$signed({1'b0, magnitude}) : $signed({1'b0, magnitude});

endmodule
