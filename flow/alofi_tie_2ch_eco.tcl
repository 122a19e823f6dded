# Revision 3 of the derivative: settings of the metal-only change

# The change reads and rewires the routed 1.3 database and takes its gates
# from the spare clusters. flow/metal_eco.tcl reads this file after the
# derivative's settings.

# Nets that the change joins, found on the 1.3 database by query
# Each entry is a name, a query and a guard. A query is one of:
#   output REGISTER       the output net of a register
#   pin CELL PIN          the net on a pin of a cell
#   input QUERY PIN       the net on pin PIN of the cell that drives QUERY
#   load QUERY MASTER     the output net of the one load of QUERY of that master
# A query's argument may be a name defined above it. A guard is
#   driver MASTER         the net's driver is of that master (glob)
#   address               the net's input cone holds only ring_in_addr ports
set eco_nets {
  valid_n       {output u_ingress.main_valid_q}                     {driver SDFH*}
  last_n        {output u_ingress.main_q[51]}                       {driver SDFH*}
  falling       {output u_ingress.main_q[48]}                       {driver SDFH*}
  polarity      {load falling INVx*}                                {driver INV*}
  in_valid_n    {load valid_n AO21x*}                               {driver AO21*}
  open_n0       {input in_valid_n A1}                               {driver OR3*}
  open_n1       {input in_valid_n A2}                               {driver OR3*}
  drain         {output u_clk_ctrl.intake_q}                        {driver SDFH*}
  ctrl_write    {input {pin u_ring_node.enable_q[0] D} A1}          {driver INV*}
  ctrl_hold     {input {pin u_ring_node.enable_q[0] D} B2}          {driver OA21*}
  ctrl_addr_n   {input ctrl_hold A1}                                {address}
  rise_data     {input {pin u_ring_node.ring_data_q[5] D} A2}       {driver AND2*}
  read5         {input {pin u_ring_node.ring_data_q[5] D} B2}       {driver INV*}
  read5_n       {input read5 A}                                     {driver AND3*}
  read8         {input {pin u_ring_node.ring_data_q[8] D} B2}       {driver INV*}
  read8_n       {input read8 A}                                     {driver AND3*}
  read9         {input {pin u_ring_node.ring_data_q[9] D} B1}       {driver INV*}
  id_addr_n     {input {input read9 A} D}                           {address}
  snapshot_load {pin u_ring_node.u_snapshot_gate.u_icg ENA}         {}
  config_load   {pin u_clk_ctrl.u_cfg_gate.u_icg ENA}               {}
}

# Registers by channel, for the split of the drain
# The drain closes every channel's FILL bank, and revision 3 adds a close of
# one channel. The loads of the drain's repeater tree are sorted by the
# registers that they reach: those of one channel take that channel's drain,
# the others keep the shared one. A load that reaches both channels (the
# record's last flag ORed with the drain) is the shared gate, which takes
# channel 0's drain, while its channel 1 loads move to a copy from spares.
set eco_channel_registers {
  0 {u_replay.state_q[0]* u_replay.state_q[1]* u_replay.hold_q[0]* u_replay.hold_q[1]* u_replay.fill_select_q[0]*}
  1 {u_replay.state_q[2]* u_replay.state_q[3]* u_replay.hold_q[2]* u_replay.hold_q[3]* u_replay.fill_select_q[1]*}
}

# Spare gates of the change, in the order in which they are chosen
# Each entry is a role, the spare kind, its input pins with the net or role
# that each joins, and what its output takes over. A flop comes with its own
# cluster's clock gate, whose enable is the ENA entry. Kinds are the cluster
# roles (flop, inv, buf, nand2, nor2, aoi22, oai22), and an input named high
# or low stays on the cluster's own tie. Takeovers are
#   pin QUERY PIN         pin PIN of the cell that drives QUERY
#   loads NET             every load of a net
#   drain CHANNEL         that channel's loads on the drain tree
#   intake CHANNEL        likewise on the tree's inverted nets, with channel
#                         0 also taking the shared gate's tree pin
#   shared CHANNEL        the shared gate's loads of that channel
# The clock of a flop picks among clusters on that clock. The keep term
# lies on the intake's ready path, so it takes the AND-OR gate of the
# cluster beside the intake, whose two-input NOR gates serve the edge and the
# last-record terms.
set eco_gates {
  rise        flop  {D rise_data ENA ctrl_write}                      {}                                   ring_clk
  rise_true   inv   {A rise.QN}                                       {}                                   {}
  rise_snap   flop  {D rise_true ENA snapshot_load}                   {}                                   ring_clk
  snap_true   inv   {A rise_snap.QN}                                  {}                                   {}
  ctrl_read   oai22 {A1 rise.QN A2 ctrl_addr_n B1 read5_n B2 read5_n} {pin {pin u_ring_node.ring_data_q[5] D} B2} {}
  id_read     nand2 {A read8_n B id_addr_n}                           {pin {pin u_ring_node.ring_data_q[8] D} B2} {}
  rise_copy   flop  {D snap_true ENA config_load}                     {}                                   clk
  discard     nor2  {A rise_copy.QN B polarity}                       {}                                   {}
  last_valid  nor2  {A valid_n B last_n}                              {}                                   {}
  close_n     nand2 {A discard B last_valid}                          {}                                   {}
  keep_n      aoi22 {A1 in_valid_n A2 high B1 discard B2 high}        {}                                   {}
  keep        inv   {A keep_n}                                        {loads in_valid_n}                   {}
  drain0      oai22 {A1 intake A2 intake B1 open_n0 B2 close_n}       {drain 0}                            {}
  intake0     inv   {A drain0}                                        {intake 0}                           {}
  drain1      oai22 {A1 intake A2 intake B1 open_n1 B2 close_n}       {drain 1}                            {}
  intake1     inv   {A drain1}                                        {intake 1}                           {}
  last        inv   {A last_n}                                        {}                                   {}
  close1      nor2  {A last B drain1}                                 {shared 1}                           {}
}

# Where a gate's place is judged from
# A flop of the clk domain is placed beside the logic that reads it, so the
# copy of RISE goes beside the intake's keep term rather than beside the
# clock gate of the applied configuration at the centre of the core.
set eco_anchors {
  rise_copy {in_valid_n polarity}
}

# Paths timed before and after the change
# Each probe is a label and its path options, whose objects are one of
#   net NAME              a net of eco_nets, or intake after the drain split
#   register NAME PIN     a pin of a register
#   role ROLE             the output net of a role's spare
#   cell ROLE PIN         a pin of a role's spare
#   gate ROLE PIN         a pin of the clock gate that comes with a flop role
# Only nets and registers exist before the change.
set eco_probes_before {
  "intake keep and ready" {-through {net in_valid_n}}
  "drain into the banks"  {-through {net intake}}
  "ring read mux, bit 5"  {-to {register u_ring_node.ring_data_q[5] D}}
  "ring read mux, bit 8"  {-to {register u_ring_node.ring_data_q[8] D}}
}
set eco_probes_after {
  "intake keep and ready"       {-through {role keep}}
  "drain into channel 0"        {-through {role drain0}}
  "drain into channel 1"        {-through {role drain1}}
  "RISE into the intake"        {-through {role discard}}
  "ring read mux, bit 5"        {-to {register u_ring_node.ring_data_q[5] D}}
  "ring read mux, bit 8"        {-to {register u_ring_node.ring_data_q[8] D}}
  "crossing leg"                {-from {cell rise_snap CLK} -to {cell rise_copy D}}
  "load enable of the clk copy" {-to {gate rise_copy ENA}}
}

# Title line of the list of spares taken
set eco_spare_title "Spare cells taken by the metal-only change of revision 3, written by flow/metal_eco.tcl"
