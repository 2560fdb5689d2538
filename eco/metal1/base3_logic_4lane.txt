# ==============================================================================
# base3_logic_4lane.txt  -  metal revision 1 of the derivative, base revision 3
# ==============================================================================
# Gate-level form of the patched RTL at four lanes, on spare cells. Signals
# are named by the pins that drive or load them in the derivative's routed
# netlist of base revision 3, which synthesis named apart from the first
# revision's. Each term of the description of base revision 2 was found again
# by the Boolean function of its cone over flops and ports
# (scripts/eco_cones.py).

layers  M1 M7

# REVISION reads metal revision 1.
revision  0

# ------------------------------------------------------------------------------
# Write to 0x08
# ------------------------------------------------------------------------------
# The read decode has an OR that is low only for address 0x08; the write
# strobe is the one that the configuration registers' gates take; the write is
# dropped while the ring reset's synchronizer holds the ring side in reset (its
# inverted output is high).
cell  address      inv    A=driver:u_ring_node._0879_/Y
cell  write_n      nand2  A=address/Y  B=driver:u_ring_node._0658_/Y
cell  write_live   nor2   A=write_n/Y  B=driver:u_ring_reset.stages[1]$_DFF_PN0_/QN

# ------------------------------------------------------------------------------
# Request gate
# ------------------------------------------------------------------------------
# Opened by the status gate's enable (ring reset or capture) or by the write.
cell  status_n     inv    A=driver:u_cfg_sync.u_status_gate._02_/Y
cell  enable       nand2  A=status_n/Y  B=write_n/Y
cell  gate         icg    CLK=tree:port:ring_clk  ENA=enable/Y  SE=load:u_cfg_sync.u_status_gate.u_cell/SE

# ------------------------------------------------------------------------------
# Request bits, held copies and clear terms, a lane each
# ------------------------------------------------------------------------------
# next = !status_enable & request | write_live & data; the held copy stores the
# inverted request, and its inverted output is the clear term of the AO32.
# The sticky bit's true value, an inverter of its flop's output, also feeds
# the snapshot, which must still see the bit at the take, so an inverter of
# the clear term takes over the sticky bit's own input only.
cell  data_0       nand2  A=write_live/Y  B=driver:input963/Y
cell  next_0       oai21  A1=driver:u_cfg_sync.u_status_gate._02_/Y  A2=request_0/QN  B=data_0/Y
cell  request_0    flop   CLK=gate/GCLK  D=next_0/Y  SE=load:u_cfg_sync.u_status_gate.u_cell/SE
cell  keep_0       flop   CLK=tree:driver:u_cfg_sync.u_held_gate.u_cell/GCLK  D=request_0/QN  SE=load:u_cfg_sync.u_held_gate.u_cell/SE
cell  clear_0      ao32   A1=driver:u_cfg_sync._1715_/Y  A2=driver:_3129_/Y  A3=keep_0/QN  B1=driver:u_cfg_sync.error_sticky[0]$_SDFF_PP0_/QN  B2=driver:u_cfg_sync.error_sticky[0]$_SDFF_PP0_/QN
cell  hold_0       inv    A=clear_0/Y
rewire  u_cfg_sync._2903_/B2  hold_0/Y

# The request flops are clocked behind their gate, so the ring data inputs of
# lanes 1 and 2 reach them through a delay cell: without it their hold at FF
# was -5.0 and -0.1 ps (make metal1-paths).
cell  delay_1      hold   A=driver:input974/Y
cell  data_1       nand2  A=write_live/Y  B=delay_1/Y
cell  next_1       oai21  A1=driver:u_cfg_sync.u_status_gate._02_/Y  A2=request_1/QN  B=data_1/Y
cell  request_1    flop   CLK=gate/GCLK  D=next_1/Y  SE=load:u_cfg_sync.u_status_gate.u_cell/SE
cell  keep_1       flop   CLK=tree:driver:u_cfg_sync.u_held_gate.u_cell/GCLK  D=request_1/QN  SE=load:u_cfg_sync.u_held_gate.u_cell/SE
cell  clear_1      ao32   A1=driver:u_cfg_sync._1715_/Y  A2=driver:_3129_/Y  A3=keep_1/QN  B1=driver:u_cfg_sync.error_sticky[1]$_SDFF_PP0_/QN  B2=driver:u_cfg_sync.error_sticky[1]$_SDFF_PP0_/QN
cell  hold_1       inv    A=clear_1/Y
rewire  u_cfg_sync._2904_/B2  hold_1/Y

cell  delay_2      hold   A=driver:input985/Y
cell  data_2       nand2  A=write_live/Y  B=delay_2/Y
cell  next_2       oai21  A1=driver:u_cfg_sync.u_status_gate._02_/Y  A2=request_2/QN  B=data_2/Y
cell  request_2    flop   CLK=gate/GCLK  D=next_2/Y  SE=load:u_cfg_sync.u_status_gate.u_cell/SE
cell  keep_2       flop   CLK=tree:driver:u_cfg_sync.u_held_gate.u_cell/GCLK  D=request_2/QN  SE=load:u_cfg_sync.u_held_gate.u_cell/SE
cell  clear_2      ao32   A1=driver:u_cfg_sync._1715_/Y  A2=driver:_3129_/Y  A3=keep_2/QN  B1=driver:u_cfg_sync.error_sticky[2]$_SDFF_PP0_/QN  B2=driver:u_cfg_sync.error_sticky[2]$_SDFF_PP0_/QN
cell  hold_2       inv    A=clear_2/Y
rewire  u_cfg_sync._2905_/B2  hold_2/Y

cell  data_3       nand2  A=write_live/Y  B=driver:input996/Y
cell  next_3       oai21  A1=driver:u_cfg_sync.u_status_gate._02_/Y  A2=request_3/QN  B=data_3/Y
cell  request_3    flop   CLK=gate/GCLK  D=next_3/Y  SE=load:u_cfg_sync.u_status_gate.u_cell/SE
cell  keep_3       flop   CLK=tree:driver:u_cfg_sync.u_held_gate.u_cell/GCLK  D=request_3/QN  SE=load:u_cfg_sync.u_held_gate.u_cell/SE
cell  clear_3      ao32   A1=driver:u_cfg_sync._1715_/Y  A2=driver:_3129_/Y  A3=keep_3/QN  B1=driver:u_cfg_sync.error_sticky[3]$_SDFF_PP0_/QN  B2=driver:u_cfg_sync.error_sticky[3]$_SDFF_PP0_/QN
cell  hold_3       inv    A=clear_3/Y
rewire  u_cfg_sync._2906_/B2  hold_3/Y

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
# Ring-clock flops join the ring chain only, each run after a flop of its own
# leaf, since the chains are stitched leaf by leaf.
# The request flops are clocked behind their gate, so the link into the first
# of them, from a flop on the gate's own leaf, fails hold at FF without a delay
# cell (-5.2 ps at the first attempt).
cell  entry_delay  hold
scan  ring_clk  gate/CLK    request_0 request_1 request_2 request_3  delay=entry_delay
scan  ring_clk  keep_0/CLK  keep_0 keep_1 keep_2 keep_3
