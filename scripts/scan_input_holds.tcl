read_db $::env(DATABASE)
set block [ord::get_db_block]
set total 0
foreach bterm [$block getBTerms] {
  if {![string match {scan_in*} [$bterm getName]]} continue
  set count 0
  set nets [list [$bterm getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]; set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match HB* $master]} {
        if {[string match hold* [$inst getName]]} {incr count}
        foreach out [$inst getITerms] { if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] } }
      }
    }
  }
  incr total $count
  puts -nonewline "[$bterm getName]=$count "
}
puts "\ntotal $total"
