// ----------------------------------------------------------------------
// rtr_frame.sv
// One broadcast frame as offered and as expected
// ----------------------------------------------------------------------

class rtr_frame;

  int          id;
  int          source;
  logic [35:0] words[2];
  bit   [7:0]  targets      = '0;
  bit   [7:0]  started      = '0;
  bit   [7:0]  finished     = '0;
  bit          must_deliver = 0;

  function new(int id, int source, logic [35:0] first, logic [35:0] second);
    this.id     = id;
    this.source = source;
    words[0]    = first;
    words[1]    = second;
  endfunction

  function bit is_time();
    return words[0][7:0] == rtr_pkg::BCAST_TIME;
  endfunction

  function string describe();
    return $sformatf("frame %0d (input %0d, type %02h, targets %08b, done %08b)",
                     id, source, words[0][7:0], targets, finished);
  endfunction

endclass
