# Command-handshake repair of revision 3: settings of the metal-only change

# The change reads and rewires the routed revision 3 database and takes its
# gates from the spare cells that revision 3 left free. flow/metal_eco.tcl
# reads this file after the derivative's settings.

# Nets that the change joins, found on the revision 3 database by query
# The queries and guards are those of the revision 3 settings. The scan flops
# have only an inverted output, so the request's true value is taken from the
# inverter on its flop, and the snapshot bits and the clk domain's
# out-of-reset flag are used inverted. The ring domain's reset is the
# inverter on its synchronizer's flop.
set eco_nets {
  request       {load {output u_ring_node.u_cfg_send.req_q} INVx*}   {driver INV*}
  alive_n       {output u_ring_node.u_clk_status_sync.sync_q[1]}     {driver SDFH*}
  reset         {load {output u_ring_rst_sync.reset_q} INVx*}        {driver INV*}
  start_state_n {output u_ring_node.start_pending_q}                 {driver SDFH*}
  clear_state_n {output u_ring_node.clear_pending_q}                 {driver SDFH*}
  start_next    {pin u_ring_node.start_pending_q D}                  {}
  clear_next    {pin u_ring_node.clear_pending_q D}                  {}
  start_snap_n  {output u_ring_node.snapshot_q[1]}                   {driver SDFH*}
  clear_snap_n  {output u_ring_node.snapshot_q[0]}                   {driver SDFH*}
}

# Spare gates of the change, in the order in which they are chosen
# The entries are those of the revision 3 settings. Each pending flag's D
# becomes its old next state ORed with the abandoned transfer's snapshot bit,
# in one OAI22 fed by the inverted old next state. The pending flags have a
# synchronous reset, so the reset joins the abandon term, which both flags
# share.
set eco_gates {
  abandon_raw_n nand2 {A request B alive_n}                                          {}                     {}
  abandon       nor2  {A abandon_raw_n B reset}                                      {}                     {}
  abandon_n     inv   {A abandon}                                                    {}                     {}
  start_next_n  inv   {A start_next}                                                 {}                     {}
  start_return  oai22 {A1 abandon_n A2 start_snap_n B1 start_next_n B2 start_next_n} {pin start_state_n D}  {}
  clear_next_n  inv   {A clear_next}                                                 {}                     {}
  clear_return  oai22 {A1 abandon_n A2 clear_snap_n B1 clear_next_n B2 clear_next_n} {pin clear_state_n D}  {}
}

# Each gate is placed by the logic that it joins
set eco_anchors {}

# Paths timed before and after the change, written as in the revision 3 settings
set eco_probes_before {
  "start pending, next state" {-to {register u_ring_node.start_pending_q D}}
  "clear pending, next state" {-to {register u_ring_node.clear_pending_q D}}
}
set eco_probes_after {
  "start pending, next state"      {-to {register u_ring_node.start_pending_q D}}
  "clear pending, next state"      {-to {register u_ring_node.clear_pending_q D}}
  "abandoned transfer into start"  {-through {role abandon} -to {register u_ring_node.start_pending_q D}}
  "abandoned transfer into clear"  {-through {role abandon} -to {register u_ring_node.clear_pending_q D}}
  "snapshot bit back into start"   {-from {register u_ring_node.snapshot_q[1] CLK} -to {register u_ring_node.start_pending_q D}}
  "snapshot bit back into clear"   {-from {register u_ring_node.snapshot_q[0] CLK} -to {register u_ring_node.clear_pending_q D}}
}

# Title line of the list of spares taken
set eco_spare_title "Spare cells taken by the command-handshake repair of revision 3, written by flow/metal_eco.tcl"
