// ============================================================================
// footprint_half_step.sv
// Footprint stage 11 adds for one plane and axis
// ============================================================================

module footprint_half_step (
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0][35:0] product,
  // verilator lint_on UNUSEDSIGNAL
  input  logic             delta_negative,
  input  logic [23:0]      centre_mag,
  input  logic             centre_negative,
  output logic [23:0]      delta,
  output logic [23:0]      centre
);

  // verilator lint_off UNUSEDSIGNAL
  logic [35:0] total;
  // verilator lint_on UNUSEDSIGNAL

  assign total  = product[0] + product[1];
  assign delta  = total[35:12] ^ {24{delta_negative}};
  assign centre = (centre_mag ^ {24{centre_negative}}) + {23'd0, centre_negative};

endmodule
