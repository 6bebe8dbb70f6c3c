// ----------------------------------------------------------------------
// rtr_packet.sv
// One data packet as offered and as expected
// ----------------------------------------------------------------------

class rtr_packet;

  int          id;
  int          source;
  int          vc;
  int          target        = -1;
  logic [7:0]  group         = '0;
  bit          deleted       = 0;
  bit          started       = 0;
  bit          optional      = 0;
  int          received      = 0;
  logic [35:0] words[$];
  logic [35:0] expected[$];

  // Lane controller state
  int          pause_at      = -1;
  longint      header_cycle  = -1;
  longint      arrival_cycle = -1;
  longint      end_rx_cycle  = -1;
  int          ahead         = -1;

  // Route by the new value of a table row written while the packet waits
  bit          either_row    = 0;
  bit          early         = 0;
  int          new_target    = -1;
  bit          new_deleted   = 0;
  logic [35:0] new_expected[$];

  // Latency bound in cycles, 0 when the packet is not measured, and
  // whether the packet must take exactly that many
  int          latency_limit = 0;
  bit          latency_exact = 0;

  // Output timing, in cycles of the first and the latest word at tx
  longint      first_cycle   = -1;
  longint      last_cycle    = -1;
  bit          burst_check   = 0;

  // Cycle in which the packet before it on its channel ended at tx, and
  // the packet end of another channel that its header waits behind
  longint      head_cycle    = -1;
  longint      wait_start    = -1;

  function new(int id, int source, int vc);
    this.id     = id;
    this.source = source;
    this.vc     = vc;
    target      = -1;
  endfunction

  // An adaptive group route leaves on any member until its first word
  // has left, and on that output after it.
  function bit routes_to(int port);
    if (group != '0 && !started)
      return group[port];
    if (either_row && !started && new_target == port)
      return 1;
    return target == port;
  endfunction

  function string describe();
    return $sformatf("packet %0d (input %0d vc %0d -> output %0d, %0d words, %0d received)",
                     id, source, vc, target, expected.size(), received);
  endfunction

endclass
