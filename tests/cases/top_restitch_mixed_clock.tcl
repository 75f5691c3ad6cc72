# The tree stage's database with one core_clk scan flop moved onto a leaf of
# the axi_clk tree, so that its run mixes the two clocks. The restitch must
# stop on it.
source flow/common.tcl
source flow/top_settings.tcl

read_physical_views
read_lef $::env(ENGINE_VIEWS)/tgen_engine.lef
read_db $::env(INPUT)
set block [ord::get_db_block]

# Roots of the register trees, as the tree stage names them
set roots [dict create \
  axi [$block findInst clkbuf_0_axi_clk] \
  core [[[$block findNet core_clk_regs] getFirstOutput] getInst] \
  core_east [$block findInst core_clk_east_tap]]

set flop ""
set axi_leaf ""
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  set leaf [[$net getFirstOutput] getInst]
  if {$flop eq "" && [string match *core_clk_regs [$leaf getName]]} {
    set flop $inst
  }
  if {$axi_leaf eq "" && [string match *axi_clk [$leaf getName]]} {
    set axi_leaf $net
  }
}
if {$flop eq "" || $axi_leaf eq ""} {
  error "no core_clk flop or no axi_clk leaf"
}
set clock_pin [$flop findITerm CLK]
$clock_pin disconnect
$clock_pin connect $axi_leaf
puts "moved [$flop getName] onto [$axi_leaf getName]"

source flow/top_restitch.tcl
puts "restitch ended"
