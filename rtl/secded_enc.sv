// ----------------------------------------------------------------------
// secded_enc.sv
// SEC-DED (48,41) encoder
// ----------------------------------------------------------------------

module secded_enc (
  input  logic [40:0] data,
  output logic [47:0] code
);

  // ----------------------------------------------------------------------
  // Check matrix
  // ----------------------------------------------------------------------

  // Data bits take the 6-bit syndromes of weight 2, then 3, then 4, in
  // ascending order. The low weights keep each check tree at 16 to 20 inputs.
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
  // Check bits
  // ----------------------------------------------------------------------

  logic [5:0] check;
  logic       parity;

  always_comb begin
    check = '0;
    for (int index = 0; index < 41; index++) begin
      for (int row = 0; row < 6; row++) begin
        if (COLUMNS[index*6 + row]) begin
          check[row] = check[row] ^ data[index];
        end
      end
    end
  end

  assign parity = ^{data, check};
  assign code   = {data, parity, check};

endmodule
