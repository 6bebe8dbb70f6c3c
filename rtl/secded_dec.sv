// ----------------------------------------------------------------------
// secded_dec.sv
// SEC-DED (48,41) decoder and corrector
// ----------------------------------------------------------------------

module secded_dec (
  input  logic [47:0] code,
  output logic [40:0] data,
  output logic        corrected,
  output logic        uncorrectable
);

  // ----------------------------------------------------------------------
  // Check matrix
  // ----------------------------------------------------------------------

  // Same column order as secded_enc.
  function automatic logic [41*6-1:0] column_table();
    int found;
    int ones;
    column_table = '0;
    found = 0;
    for (int weight = 2; weight <= 4; weight++) begin
      for (int value = 1; value < 64; value++) begin
        ones = 0;
        for (int position = 0; position < 6; position++) begin
          ones += (value >> position) & 1;
        end
        if (ones == weight && found < 41) begin
          column_table[found*6 +: 6] = 6'(value);
          found++;
        end
      end
    end
  endfunction

  localparam logic [41*6-1:0] COLUMNS = column_table();

  // ----------------------------------------------------------------------
  // Syndrome
  // ----------------------------------------------------------------------

  logic [40:0] received;
  logic [5:0]  syndrome;
  logic        parity_error;

  assign received = code[47:7];

  always_comb begin
    syndrome = code[5:0];
    for (int index = 0; index < 41; index++) begin
      for (int row = 0; row < 6; row++) begin
        if (COLUMNS[index*6 + row]) begin
          syndrome[row] = syndrome[row] ^ received[index];
        end
      end
    end
  end

  assign parity_error = ^code;

  // ----------------------------------------------------------------------
  // Correction
  // ----------------------------------------------------------------------

  logic [40:0] flip;
  logic        check_bit;
  logic        located;

  always_comb begin
    for (int index = 0; index < 41; index++) begin
      flip[index] = parity_error && (syndrome == COLUMNS[index*6 +: 6]);
    end
  end

  // A syndrome of weight 0 or 1 points at the parity bit or a check bit.
  // Any other syndrome with odd parity that matches no column comes from
  // three or more flipped bits.
  assign check_bit     = (syndrome & (syndrome - 6'd1)) == 6'd0;
  assign located       = check_bit || (|flip);
  assign data          = received ^ flip;
  assign corrected     = parity_error && located;
  assign uncorrectable = (!parity_error && syndrome != 6'd0) || (parity_error && !located);

endmodule
