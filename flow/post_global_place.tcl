# regions
# The channel cells were held in their segments during global placement.
source $::env(FLOW_DIR)/regions.tcl
group_channel_cells $::env(REGION_MAP)

# synchronizer stages
# The placer pulls the two stages of a synchronizer toward their other
# connections, and repair then buffers the wire between them. Each first
# stage is moved beside the register it feeds, so the pair resolves within
# one short wire, and legalization places it in the nearest free site.
set block [ord::get_db_block]
set moved 0
foreach inst [$block getInsts] {
  if { ![regexp {_sync/stage} [$inst getName]] } {
    continue
  }
  set loads {}
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  if { [llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] != "D" } {
    continue
  }
  lassign [[[lindex $loads 0] getInst] getLocation] x y
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth]}] $y
  incr moved
}
utl::info FLW 933 "$moved synchronizer first stages moved beside their second stage"


# Port buffers and the buffers that timing-driven placement kept are in the top
# level, so those that serve one channel segment join its group here.
assign_new_cells_to_regions
