# Moves the clock-to-output tables of upd_ready in an early view of the top
# 50 ps earlier. The hand-off comparison must reject the view.
set channel [open $::env(GOOD_LIBERTY)]
set lines [split [read $channel] \n]
close $channel

set pin ""
set arc ""
set table ""
set moved 0
set edited {}
foreach line $lines {
  if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> name]} {
    set pin $name
  } elseif {[regexp {timing_type : (\w+);} $line -> type]} {
    set arc $type
  } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\s*\(} $line -> name]} {
    set table $name
  }
  if {$pin eq "upd_ready" && $arc eq "rising_edge" && $table in {cell_rise cell_fall}
      && [regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head values tail]} {
    set line "$head[join [lmap value [split $values ,] {format %.5f [expr {$value - 50.0}]}] ,]$tail"
    incr moved
  }
  lappend edited $line
}

if {$moved != 2} {
  error "expected the rise and fall clock-to-output tables of upd_ready, moved $moved"
}
set channel [open $::env(CHECK_LIBERTY) w]
puts -nonewline $channel [join $edited \n]
close $channel
puts "upd_ready clock to output moved 50 ps earlier in $moved tables"
