// ----------------------------------------------------------------------
// in_port_round_robin.sv
// Round-robin choice starting after the last winner
// ----------------------------------------------------------------------

module in_port_round_robin #(
  parameter int WIDTH      = 4,
  parameter int INDEX_BITS = 3
) (
  input  logic [WIDTH-1:0]      request,
  input  logic [INDEX_BITS-1:0] last,
  output logic                  any,
  output logic [INDEX_BITS-1:0] winner
);

  logic [WIDTH-1:0]      upper;
  logic [INDEX_BITS-1:0] upper_winner;
  logic [INDEX_BITS-1:0] lower_winner;

  always_comb begin
    for (int index = 0; index < WIDTH; index++) begin
      upper[index] = request[index] && (INDEX_BITS'(index) > last);
    end
  end

  always_comb begin
    upper_winner = '0;
    lower_winner = '0;
    for (int index = WIDTH - 1; index >= 0; index--) begin
      if (upper[index]) begin
        upper_winner = INDEX_BITS'(index);
      end
      if (request[index]) begin
        lower_winner = INDEX_BITS'(index);
      end
    end
  end

  assign any    = |request;
  assign winner = (|upper) ? upper_winner : lower_winner;

endmodule
