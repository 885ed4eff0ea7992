# ---------------------------------------------------------------------------
# layout_boxes.tcl  Instance boxes of a database for the layout picture
# ---------------------------------------------------------------------------
# openroad -exit -no_init layout_boxes.tcl with DATABASE and BOXES set

read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(BOXES) w]

# die outline
set die [$block getDieArea]
puts $out [format "die %.3f %.3f %.3f %.3f" \
  [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]

# placement blockages
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $out [format "blockage %.3f %.3f %.3f %.3f" \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# instances by kind
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind [expr {$name eq "rx_lane" ? "lane" : "macro"}]
  } elseif {[string match "TAPCELL*" $name] || [string match "FILL*" $name] || [string match "DECAP*" $name]} {
    continue
  } else {
    set kind cell
  }
  set box [$inst getBBox]
  puts $out [format "%s %.3f %.3f %.3f %.3f" $kind \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
close $out
