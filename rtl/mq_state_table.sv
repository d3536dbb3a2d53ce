// MQ probability state table

module mq_state_table (
  input  logic [5:0]  state,
  output logic [15:0] qe,
  output logic [15:0] qe_norm,
  output logic [3:0]  qe_shift,
  output logic [5:0]  next_mps,
  output logic [5:0]  next_lps,
  output logic        switch_mps,
  output logic [15:0] qe_next_mps,
  output logic [15:0] qe_next_lps
);

  logic [80:0] row;

  // Qe, NMPS, NLPS and SWITCH are those of ITU-T T.800 | ISO/IEC 15444-1, JPEG 2000
  // image coding system: core coding system, Annex C, Table C.2. Each row adds the
  // normalised Qe with its shift count and the Qe of both successor states, so the
  // interval loop needs no lookup after its subtraction.
  // Columns: Qe, Qe normalised, shift, NMPS, NLPS, SWITCH, Qe(NMPS), Qe(NLPS)
  always_comb begin
    case (state)
      6'd0: row = {16'h5601, 16'hAC02, 4'd1, 6'd1, 6'd1, 1'b1, 16'h3401, 16'h3401};
      6'd1: row = {16'h3401, 16'hD004, 4'd2, 6'd2, 6'd6, 1'b0, 16'h1801, 16'h5601};
      6'd2: row = {16'h1801, 16'hC008, 4'd3, 6'd3, 6'd9, 1'b0, 16'h0AC1, 16'h3801};
      6'd3: row = {16'h0AC1, 16'hAC10, 4'd4, 6'd4, 6'd12, 1'b0, 16'h0521, 16'h1C01};
      6'd4: row = {16'h0521, 16'hA420, 4'd5, 6'd5, 6'd29, 1'b0, 16'h0221, 16'h1101};
      6'd5: row = {16'h0221, 16'h8840, 4'd6, 6'd38, 6'd33, 1'b0, 16'h0111, 16'h0521};
      6'd6: row = {16'h5601, 16'hAC02, 4'd1, 6'd7, 6'd6, 1'b1, 16'h5401, 16'h5601};
      6'd7: row = {16'h5401, 16'hA802, 4'd1, 6'd8, 6'd14, 1'b0, 16'h4801, 16'h5601};
      6'd8: row = {16'h4801, 16'h9002, 4'd1, 6'd9, 6'd14, 1'b0, 16'h3801, 16'h5601};
      6'd9: row = {16'h3801, 16'hE004, 4'd2, 6'd10, 6'd14, 1'b0, 16'h3001, 16'h5601};
      6'd10: row = {16'h3001, 16'hC004, 4'd2, 6'd11, 6'd17, 1'b0, 16'h2401, 16'h4801};
      6'd11: row = {16'h2401, 16'h9004, 4'd2, 6'd12, 6'd18, 1'b0, 16'h1C01, 16'h3801};
      6'd12: row = {16'h1C01, 16'hE008, 4'd3, 6'd13, 6'd20, 1'b0, 16'h1601, 16'h3001};
      6'd13: row = {16'h1601, 16'hB008, 4'd3, 6'd29, 6'd21, 1'b0, 16'h1101, 16'h2801};
      6'd14: row = {16'h5601, 16'hAC02, 4'd1, 6'd15, 6'd14, 1'b1, 16'h5401, 16'h5601};
      6'd15: row = {16'h5401, 16'hA802, 4'd1, 6'd16, 6'd14, 1'b0, 16'h5101, 16'h5601};
      6'd16: row = {16'h5101, 16'hA202, 4'd1, 6'd17, 6'd15, 1'b0, 16'h4801, 16'h5401};
      6'd17: row = {16'h4801, 16'h9002, 4'd1, 6'd18, 6'd16, 1'b0, 16'h3801, 16'h5101};
      6'd18: row = {16'h3801, 16'hE004, 4'd2, 6'd19, 6'd17, 1'b0, 16'h3401, 16'h4801};
      6'd19: row = {16'h3401, 16'hD004, 4'd2, 6'd20, 6'd18, 1'b0, 16'h3001, 16'h3801};
      6'd20: row = {16'h3001, 16'hC004, 4'd2, 6'd21, 6'd19, 1'b0, 16'h2801, 16'h3401};
      6'd21: row = {16'h2801, 16'hA004, 4'd2, 6'd22, 6'd19, 1'b0, 16'h2401, 16'h3401};
      6'd22: row = {16'h2401, 16'h9004, 4'd2, 6'd23, 6'd20, 1'b0, 16'h2201, 16'h3001};
      6'd23: row = {16'h2201, 16'h8804, 4'd2, 6'd24, 6'd21, 1'b0, 16'h1C01, 16'h2801};
      6'd24: row = {16'h1C01, 16'hE008, 4'd3, 6'd25, 6'd22, 1'b0, 16'h1801, 16'h2401};
      6'd25: row = {16'h1801, 16'hC008, 4'd3, 6'd26, 6'd23, 1'b0, 16'h1601, 16'h2201};
      6'd26: row = {16'h1601, 16'hB008, 4'd3, 6'd27, 6'd24, 1'b0, 16'h1401, 16'h1C01};
      6'd27: row = {16'h1401, 16'hA008, 4'd3, 6'd28, 6'd25, 1'b0, 16'h1201, 16'h1801};
      6'd28: row = {16'h1201, 16'h9008, 4'd3, 6'd29, 6'd26, 1'b0, 16'h1101, 16'h1601};
      6'd29: row = {16'h1101, 16'h8808, 4'd3, 6'd30, 6'd27, 1'b0, 16'h0AC1, 16'h1401};
      6'd30: row = {16'h0AC1, 16'hAC10, 4'd4, 6'd31, 6'd28, 1'b0, 16'h09C1, 16'h1201};
      6'd31: row = {16'h09C1, 16'h9C10, 4'd4, 6'd32, 6'd29, 1'b0, 16'h08A1, 16'h1101};
      6'd32: row = {16'h08A1, 16'h8A10, 4'd4, 6'd33, 6'd30, 1'b0, 16'h0521, 16'h0AC1};
      6'd33: row = {16'h0521, 16'hA420, 4'd5, 6'd34, 6'd31, 1'b0, 16'h0441, 16'h09C1};
      6'd34: row = {16'h0441, 16'h8820, 4'd5, 6'd35, 6'd32, 1'b0, 16'h02A1, 16'h08A1};
      6'd35: row = {16'h02A1, 16'hA840, 4'd6, 6'd36, 6'd33, 1'b0, 16'h0221, 16'h0521};
      6'd36: row = {16'h0221, 16'h8840, 4'd6, 6'd37, 6'd34, 1'b0, 16'h0141, 16'h0441};
      6'd37: row = {16'h0141, 16'hA080, 4'd7, 6'd38, 6'd35, 1'b0, 16'h0111, 16'h02A1};
      6'd38: row = {16'h0111, 16'h8880, 4'd7, 6'd39, 6'd36, 1'b0, 16'h0085, 16'h0221};
      6'd39: row = {16'h0085, 16'h8500, 4'd8, 6'd40, 6'd37, 1'b0, 16'h0049, 16'h0141};
      6'd40: row = {16'h0049, 16'h9200, 4'd9, 6'd41, 6'd38, 1'b0, 16'h0025, 16'h0111};
      6'd41: row = {16'h0025, 16'h9400, 4'd10, 6'd42, 6'd39, 1'b0, 16'h0015, 16'h0085};
      6'd42: row = {16'h0015, 16'hA800, 4'd11, 6'd43, 6'd40, 1'b0, 16'h0009, 16'h0049};
      6'd43: row = {16'h0009, 16'h9000, 4'd12, 6'd44, 6'd41, 1'b0, 16'h0005, 16'h0025};
      6'd44: row = {16'h0005, 16'hA000, 4'd13, 6'd45, 6'd42, 1'b0, 16'h0001, 16'h0015};
      6'd45: row = {16'h0001, 16'h8000, 4'd15, 6'd45, 6'd43, 1'b0, 16'h0001, 16'h0009};
      6'd46: row = {16'h5601, 16'hAC02, 4'd1, 6'd46, 6'd46, 1'b0, 16'h5601, 16'h5601};
      default: row = '0;
    endcase
  end

  assign qe = row[80:65];
  assign qe_norm = row[64:49];
  assign qe_shift = row[48:45];
  assign next_mps = row[44:39];
  assign next_lps = row[38:33];
  assign switch_mps = row[32];
  assign qe_next_mps = row[31:16];
  assign qe_next_lps = row[15:0];

endmodule
