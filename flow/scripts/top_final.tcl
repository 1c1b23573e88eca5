# SUPPLY LAYERS
# The platform gives M8 and M9 no resistance, which stops the drop analysis. These are the
# extraction rules' sheet values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-1

# NET NAMES
# After scan stitching a tie net can keep the name of the scan output that it drove before
# (scan_out[16] in the first routed runs). A netlist reads such a net as the port's own, with
# two drivers, so it is renamed.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if {$net ne "NULL" && [$net getName] ne [[$bterm getNet] getName]} {
    set name "[regsub -all {[^A-Za-z0-9]+} [$bterm getName] _]held"
    puts "final: net [$net getName] renamed $name"
    $net rename $name
  }
}
