# MEMORY CLOCK PINS
# The tree builder would give the line buffer and the queue macros a tree of their own, which
# arrives well before the registers around them. Their clock pins leave the clock net for the
# build and join the register tree afterwards (top_cts.tcl).
set ::memory_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ni {fakeram7_64x256 fakeregfile_32x46}} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk wclk rclk}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend ::memory_clock_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "cts: [llength $::memory_clock_pins] memory clock pins held back from the tree"
