# ==============================================================================
# base3_logic.txt  -  metal revision 1 of base revision 3
# ==============================================================================
# Gate-level form of the patched RTL at three lanes, on spare cells. Signals
# are named by the pins that drive or load them in base revision 3's routed
# netlists, which synthesis named alike in both revisions. Each term of the
# description of base revision 2 was found again by the Boolean function of
# its cone over flops and ports (scripts/eco_cones.py).

layers  M1 M7

# REVISION reads metal revision 1.
revision  0

# ------------------------------------------------------------------------------
# Write to 0x08
# ------------------------------------------------------------------------------
# The read decode's OR is low only for address 0x08; the write strobe is the
# one that the configuration registers' gates take; the write is dropped while
# the ring reset's synchronizer holds the ring side in reset (its inverted
# output is high).
cell  address      inv    A=driver:u_ring_node._0735_/Y
cell  write_n      nand2  A=address/Y  B=driver:u_ring_node._0600_/Y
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
# inverted request, and its inverted output is the clear term of the AO32,
# which ORs the take into the sticky flop's feedback.
cell  data_0       nand2  A=write_live/Y  B=driver:input667/Y
cell  next_0       oai21  A1=driver:u_cfg_sync.u_status_gate._02_/Y  A2=request_0/QN  B=data_0/Y
cell  request_0    flop   CLK=gate/GCLK  D=next_0/Y  SE=load:u_cfg_sync.u_status_gate.u_cell/SE
cell  keep_0       flop   CLK=tree:driver:u_cfg_sync.u_held_gate.u_cell/GCLK  D=request_0/QN  SE=load:u_cfg_sync.u_held_gate.u_cell/SE
cell  clear_0      ao32   A1=driver:u_cfg_sync._1495_/Y  A2=driver:_4190_/Y  A3=keep_0/QN  B1=driver:u_cfg_sync.error_sticky[0]$_SDFF_PP0_/QN  B2=driver:u_cfg_sync.error_sticky[0]$_SDFF_PP0_/QN
rewire  u_cfg_sync._2144_/A1  clear_0/Y

cell  data_1       nand2  A=write_live/Y  B=driver:input678/Y
cell  next_1       oai21  A1=driver:u_cfg_sync.u_status_gate._02_/Y  A2=request_1/QN  B=data_1/Y
cell  request_1    flop   CLK=gate/GCLK  D=next_1/Y  SE=load:u_cfg_sync.u_status_gate.u_cell/SE
cell  keep_1       flop   CLK=tree:driver:u_cfg_sync.u_held_gate.u_cell/GCLK  D=request_1/QN  SE=load:u_cfg_sync.u_held_gate.u_cell/SE
cell  clear_1      ao32   A1=driver:u_cfg_sync._1495_/Y  A2=driver:_4190_/Y  A3=keep_1/QN  B1=driver:u_cfg_sync.error_sticky[1]$_SDFF_PP0_/QN  B2=driver:u_cfg_sync.error_sticky[1]$_SDFF_PP0_/QN
rewire  u_cfg_sync._2146_/A1  clear_1/Y

cell  data_2       nand2  A=write_live/Y  B=driver:input689/Y
cell  next_2       oai21  A1=driver:u_cfg_sync.u_status_gate._02_/Y  A2=request_2/QN  B=data_2/Y
cell  request_2    flop   CLK=gate/GCLK  D=next_2/Y  SE=load:u_cfg_sync.u_status_gate.u_cell/SE
cell  keep_2       flop   CLK=tree:driver:u_cfg_sync.u_held_gate.u_cell/GCLK  D=request_2/QN  SE=load:u_cfg_sync.u_held_gate.u_cell/SE
cell  clear_2      ao32   A1=driver:u_cfg_sync._1495_/Y  A2=driver:_4190_/Y  A3=keep_2/QN  B1=driver:u_cfg_sync.error_sticky[2]$_SDFF_PP0_/QN  B2=driver:u_cfg_sync.error_sticky[2]$_SDFF_PP0_/QN
rewire  u_cfg_sync._2211_/A1  clear_2/Y

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
# Ring-clock flops join the ring chain only, each run after a flop of its own
# leaf, since the chains are stitched leaf by leaf.
scan  ring_clk  gate/CLK    request_0 request_1 request_2
scan  ring_clk  keep_0/CLK  keep_0 keep_1 keep_2
