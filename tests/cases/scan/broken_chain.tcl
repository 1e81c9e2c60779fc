# Opens the scan input of one flop of the quadrant, which breaks its chain
# in all four quadrants of the top

set block [ord::get_db_block]
set names {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] ne "NULL"} {
    lappend names [$inst getName]
  }
}
set victim [lindex [lsort $names] [expr {[llength $names] / 2}]]
[[$block findInst $victim] findITerm SI] disconnect
puts "scan input of $victim opened"
