module road_coefficients (
    input  logic              core_clk,
    input  logic [6:0]        angle,
    output logic signed [8:0] sine,
    output logic signed [8:0] cosine
);

    function automatic logic [7:0] quarter_wave(input logic [6:0] step);
        case (step)
            7'd0: quarter_wave = 8'd0;
            7'd1: quarter_wave = 8'd4;
            7'd2: quarter_wave = 8'd9;
            7'd3: quarter_wave = 8'd13;
            7'd4: quarter_wave = 8'd18;
            7'd5: quarter_wave = 8'd22;
            7'd6: quarter_wave = 8'd27;
            7'd7: quarter_wave = 8'd31;
            7'd8: quarter_wave = 8'd35;
            7'd9: quarter_wave = 8'd40;
            7'd10: quarter_wave = 8'd44;
            7'd11: quarter_wave = 8'd48;
            7'd12: quarter_wave = 8'd53;
            7'd13: quarter_wave = 8'd57;
            7'd14: quarter_wave = 8'd61;
            7'd15: quarter_wave = 8'd65;
            7'd16: quarter_wave = 8'd69;
            7'd17: quarter_wave = 8'd73;
            7'd18: quarter_wave = 8'd77;
            7'd19: quarter_wave = 8'd81;
            7'd20: quarter_wave = 8'd85;
            7'd21: quarter_wave = 8'd89;
            7'd22: quarter_wave = 8'd93;
            7'd23: quarter_wave = 8'd97;
            7'd24: quarter_wave = 8'd101;
            7'd25: quarter_wave = 8'd104;
            7'd26: quarter_wave = 8'd108;
            7'd27: quarter_wave = 8'd111;
            7'd28: quarter_wave = 8'd115;
            7'd29: quarter_wave = 8'd118;
            7'd30: quarter_wave = 8'd122;
            7'd31: quarter_wave = 8'd125;
            7'd32: quarter_wave = 8'd128;
            7'd33: quarter_wave = 8'd131;
            7'd34: quarter_wave = 8'd134;
            7'd35: quarter_wave = 8'd137;
            7'd36: quarter_wave = 8'd140;
            7'd37: quarter_wave = 8'd143;
            7'd38: quarter_wave = 8'd145;
            7'd39: quarter_wave = 8'd148;
            7'd40: quarter_wave = 8'd151;
            7'd41: quarter_wave = 8'd153;
            7'd42: quarter_wave = 8'd155;
            7'd43: quarter_wave = 8'd158;
            7'd44: quarter_wave = 8'd160;
            7'd45: quarter_wave = 8'd162;
            7'd46: quarter_wave = 8'd164;
            7'd47: quarter_wave = 8'd165;
            7'd48: quarter_wave = 8'd167;
            7'd49: quarter_wave = 8'd169;
            7'd50: quarter_wave = 8'd170;
            7'd51: quarter_wave = 8'd172;
            7'd52: quarter_wave = 8'd173;
            7'd53: quarter_wave = 8'd174;
            7'd54: quarter_wave = 8'd176;
            7'd55: quarter_wave = 8'd177;
            7'd56: quarter_wave = 8'd178;
            7'd57: quarter_wave = 8'd178;
            7'd58: quarter_wave = 8'd179;
            7'd59: quarter_wave = 8'd180;
            7'd60: quarter_wave = 8'd180;
            7'd61: quarter_wave = 8'd181;
            7'd62: quarter_wave = 8'd181;
            7'd63: quarter_wave = 8'd181;
            7'd64: quarter_wave = 8'd181;
            default: quarter_wave = 8'd0;
        endcase
    endfunction

    // quadrant from the two top bits of the phase
    function automatic logic signed [8:0] phase_sine(input logic [7:0] phase);
        logic [6:0] step;
        logic [8:0] magnitude;
        step = phase[6] ? (7'd64 - {1'b0, phase[5:0]}) : {1'b0, phase[5:0]};
        magnitude = {1'b0, quarter_wave(step)};
        return phase[7] ? -signed'(magnitude) : signed'(magnitude);
    endfunction

    always_ff @(posedge core_clk) begin
        sine <= phase_sine({1'b0, angle});
        cosine <= phase_sine({1'b0, angle} + 8'd64);
    end

endmodule
