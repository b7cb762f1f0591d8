# Moves the setup arc of req_valid in a Liberty view of the top 50 ps later.
# The hand-off comparison must reject the view.
set channel [open $::env(GOOD_LIBERTY)]
set lines [split [read $channel] \n]
close $channel

set pin ""
set arc ""
set moved 0
set edited {}
foreach line $lines {
  if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> name]} {
    set pin $name
  } elseif {[regexp {timing_type : (\w+);} $line -> type]} {
    set arc $type
  } elseif {$pin eq "req_valid" && $arc eq "setup_rising"
            && [regexp {^(\s*values\(")([-0-9.]+)("\);.*)$} $line -> head value tail]} {
    set line "$head[format %.5f [expr {$value + 50.0}]]$tail"
    incr moved
  }
  lappend edited $line
}

if {$moved != 2} {
  error "expected the rise and fall setup of req_valid, moved $moved values"
}
set channel [open $::env(CHECK_LIBERTY) w]
puts -nonewline $channel [join $edited \n]
close $channel
puts "req_valid setup moved 50 ps in $moved values"
