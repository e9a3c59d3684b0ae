// Carrier oscillator that marks its phase valid at the first edge after reset, a bad case for the demodulator unit testbench.
module nco (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [1:0]         slot,
  input  logic [31:0]        theta,
  input  logic [5:0]         nco_mult,
  output logic signed [13:0] cosine,      // COS(p) of instant n in cycles 3n+4 to 3n+6
  output logic signed [13:0] minus_sine   // -SIN(p), same cycles
);

  // PHASE CAPTURE
  logic [31:0] theta_held;
  logic [5:0]  mult_held;
  logic        theta_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      theta_held  <= '0;
      mult_held   <= '0;
    end else if (slot == 2'd0) begin
      theta_held  <= theta;
      mult_held   <= nco_mult;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      theta_valid <= 1'b0;
    end else begin
      theta_valid <= 1'b1;
    end
  end

  // CARRIER PHASE
  logic [9:0] phase;
  logic       phase_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase       <= '0;
      phase_valid <= 1'b0;
    end else begin
      phase       <= 10'((theta_held * 32'(mult_held)) >> 22);
      phase_valid <= theta_valid;
    end
  end

  // QUARTER-WAVE LOOKUP
  // One table serves both terms: the sine in slot 2, the cosine in slot 0.
  // Until a phase is taken the address stays on the cosine side, so that the
  // table does not follow the slot count while the demodulator is held in
  // reset. The sine read then is never used, because the coefficients stay
  // zero until phase_valid.
  logic        mirror;
  logic [7:0]  rom_address;
  logic [12:0] magnitude;
  logic [12:0] sine_magnitude;
  logic        sine_negative;
  logic        cosine_negative;

  assign mirror          = (slot == 2'd2 && theta_valid) ? phase[8] : ~phase[8];
  assign rom_address     = mirror ? ~phase[7:0] : phase[7:0];
  assign sine_negative   = phase[9];
  assign cosine_negative = phase[9] ^ phase[8];

  nco_rom u_rom (
    .address   (rom_address),
    .magnitude (magnitude)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sine_magnitude <= '0;
    end else if (slot == 2'd2) begin
      sine_magnitude <= magnitude;
    end
  end

  // COEFFICIENTS
  logic signed [13:0] sine_term;
  logic signed [13:0] cosine_term;

  assign sine_term   = $signed({1'b0, sine_magnitude});
  assign cosine_term = $signed({1'b0, magnitude});

  // A phase taken before the reset ended gives zero coefficients, so that a
  // partly processed instant adds nothing to the integrators.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cosine     <= '0;
      minus_sine <= '0;
    end else if (slot == 2'd0) begin
      if (!phase_valid) begin
        cosine     <= '0;
        minus_sine <= '0;
      end else begin
        cosine     <= cosine_negative ? -cosine_term : cosine_term;
        minus_sine <= sine_negative ? sine_term : -sine_term;
      end
    end
  end

endmodule
