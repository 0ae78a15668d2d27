# ============================================================================
# dump_straps.tcl
# Top supply straps for the bump feed points
# ============================================================================

# Writes one line a strap: net, layer, x and y bounds in um
set odb_file $::env(STRAPS_ODB)
set out_file $::env(STRAPS_OUT)
set layer_name $::env(STRAPS_LAYER)

read_db $odb_file
set block [ord::get_db_block]
set die [$block getDieArea]
set stream [open $out_file w]
puts $stream [format "die %.3f %.3f" [expr {[$die xMax] / 1e3}] [expr {[$die yMax] / 1e3}]]
set count 0
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} {
        continue
      }
      puts $stream [format "%s %s %.3f %.3f %.3f %.3f" $name $layer_name \
        [expr {[$box xMin] / 1e3}] [expr {[$box yMin] / 1e3}] \
        [expr {[$box xMax] / 1e3}] [expr {[$box yMax] / 1e3}]]
      incr count
    }
  }
}
close $stream
if {$count == 0} {
  error "no $layer_name straps on VDD or VSS"
}
puts "Straps on $layer_name: $count"
