set odb_file $::env(ISOLATION_ODB)
set upf_file $::env(ISOLATION_UPF)
set region_name $::env(ISOLATION_REGION)
set report_file $::env(ISOLATION_REPORT)
set liberty_files $::env(ISOLATION_LIBERTY)

set lines {}
set failures {}

proc note {text} {
  lappend ::lines $text
}

proc fail {text} {
  lappend ::failures $text
}

# UPF READER
# The power intent is Tcl, so it is evaluated in a safe interpreter that knows
# only the commands below. Any other command stops the check.
namespace eval upf {
  variable version ""
  variable supply_ports {}
  variable supply_nets {}
  variable port_nets {}
  variable supply_sets {}
  variable domains {}
  variable states {}
  variable strategies {}

  proc options {command arguments flags keys} {
    set result [dict create positional {}]
    while {[llength $arguments]} {
      set arguments [lassign $arguments word]
      if {$word in $flags} {
        dict set result $word 1
      } elseif {$word in $keys} {
        if {![llength $arguments]} {
          error "$command: $word has no value"
        }
        set arguments [lassign $arguments value]
        dict lappend result $word $value
      } elseif {[string match -* $word]} {
        error "$command: unknown option $word"
      } else {
        dict lappend result positional $word
      }
    }
    if {[llength [dict get $result positional]] != 1} {
      error "$command: expected one name, got '[dict get $result positional]'"
    }
    return $result
  }

  proc upf_version {args} {
    variable version
    set version [lindex [dict get [options upf_version $args {} {}] positional] 0]
  }

  proc create_supply_port {args} {
    variable supply_ports
    set parsed [options create_supply_port $args {} {-direction -domain}]
    dict set supply_ports [dict get $parsed positional] 1
  }

  proc create_supply_net {args} {
    variable supply_nets
    set parsed [options create_supply_net $args {-resolve} {-domain}]
    dict set supply_nets [dict get $parsed positional] 1
  }

  proc connect_supply_net {args} {
    variable supply_nets
    variable port_nets
    set parsed [options connect_supply_net $args {} {-ports}]
    set net [dict get $parsed positional]
    if {![dict exists $supply_nets $net]} {
      error "connect_supply_net: $net is not a supply net"
    }
    foreach port [join [dict get $parsed -ports]] {
      dict set port_nets $port $net
    }
  }

  proc create_supply_set {args} {
    variable supply_nets
    variable supply_sets
    set parsed [options create_supply_set $args {-update} {-function}]
    set name [dict get $parsed positional]
    foreach function [dict get $parsed -function] {
      lassign $function role net
      if {![dict exists $supply_nets $net]} {
        error "create_supply_set $name: $net is not a supply net"
      }
      dict set supply_sets $name $role $net
    }
  }

  proc create_power_domain {args} {
    variable supply_sets
    variable domains
    set parsed [options create_power_domain $args {-include_scope -update} {-elements -supply}]
    set name [dict get $parsed positional]
    dict set domains $name elements [join [dict get $parsed -elements]]
    foreach supply [dict get $parsed -supply] {
      lassign $supply role set
      if {![dict exists $supply_sets $set]} {
        error "create_power_domain $name: $set is not a supply set"
      }
      dict set domains $name $role $set
    }
  }

  proc add_power_state {args} {
    variable states
    set parsed [options add_power_state $args {-supply -domain -update} {-state}]
    set object [dict get $parsed positional]
    foreach state [dict get $parsed -state] {
      set state_options [options "add_power_state $object" $state {-legal -illegal -update} \
        {-supply_expr -logic_expr -simstate}]
      dict set states $object [dict get $state_options positional] $state_options
    }
  }

  proc set_isolation {args} {
    variable strategies
    set keys {-domain -elements -applies_to -isolation_supply -clamp_value
      -isolation_signal -isolation_sense -location -instance}
    set parsed [options set_isolation $args {-update} $keys]
    set name [dict get $parsed positional]
    foreach key $keys {
      if {[dict exists $parsed $key]} {
        dict set strategies $name $key [lindex [dict get $parsed $key] end]
      }
    }
  }
}

proc read_upf_file {file} {
  set interpreter [interp create -safe]
  foreach command {upf_version create_supply_port create_supply_net connect_supply_net
    create_supply_set create_power_domain add_power_state set_isolation} {
    $interpreter alias $command upf::$command
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {[catch {$interpreter eval $text} message]} {
    error "$file: $message ([lindex [split $::errorInfo \n] end])"
  }
  interp delete $interpreter
}

# NETLIST HELPERS
proc net_name {net} {
  expr {$net eq "NULL" ? "(none)" : [$net getName]}
}

proc drivers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

proc signal_iterms {inst direction} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
    if {[[$iterm getMTerm] getIoType] eq $direction} {
      lappend found $iterm
    }
  }
  return $found
}

proc liberty_cell {inst} {
  sta::find_liberty_cell [[$inst getMaster] getName]
}

proc is_buffer {inst} {
  set cell [liberty_cell $inst]
  expr {$cell ne "NULL" && $cell ne "" && [$cell is_buffer]}
}

# A Liberty function such as (A * B) or !(A + B), evaluated for the given pin
# values. The postfix negation A' is refused rather than read wrongly.
proc evaluate {function values} {
  if {[string first ' $function] >= 0} {
    error "function $function uses a postfix negation"
  }
  set tokens [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*|[()!*&+|^]|[01]} $function]
  set expression ""
  set previous ""
  foreach token $tokens {
    set operand_start [expr {[regexp {^[A-Za-z_01(!]} $token]}]
    if {$operand_start && [regexp {^([A-Za-z0-9_]+|\))$} $previous]} {
      append expression " && "
    }
    switch -- $token {
      * - & { append expression " && " }
      + - | { append expression " || " }
      ^ { append expression " ^ " }
      ! { append expression "!" }
      ( - ) - 0 - 1 { append expression $token }
      default {
        if {![dict exists $values $token]} {
          error "function $function uses $token"
        }
        append expression [dict get $values $token]
      }
    }
    set previous $token
  }
  expr "($expression) ? 1 : 0"
}

# The driver of a net, followed back through buffers. Returns the net that no
# buffer drives and the buffers passed.
proc trace_back {net} {
  set buffers {}
  while {[llength $buffers] < 100} {
    set sources [drivers $net]
    if {[llength $sources] != 1} break
    set inst [[lindex $sources 0] getInst]
    if {![is_buffer $inst]} break
    set inputs [signal_iterms $inst INPUT]
    lappend buffers [$inst getName]
    set net [[lindex $inputs 0] getNet]
    if {$net eq "NULL"} break
  }
  list $net $buffers
}

proc plain_name {name} {
  string map {\\ "" / .} $name
}

proc inside {box boxes} {
  foreach outer $boxes {
    if {[$box xMin] >= [$outer xMin] && [$box yMin] >= [$outer yMin]
        && [$box xMax] <= [$outer xMax] && [$box yMax] <= [$outer yMax]} {
      return 1
    }
  }
  return 0
}

proc check {} {
  global odb_file upf_file region_name liberty_files

  # POWER INTENT
  read_upf_file $upf_file
  set domains $upf::domains
  set supply_sets $upf::supply_sets
  note "power intent      $upf_file (UPF $upf::version)"

  set top_domain ""
  set switched {}
  dict for {domain fields} $domains {
    if {![dict exists $fields primary]} {
      fail "UPF: domain $domain has no primary supply"
      continue
    }
    set primary [dict get $fields primary]
    if {"." in [dict get $fields elements]} {
      set top_domain $domain
    }
    if {[dict exists $upf::states $primary]} {
      dict for {state state_options} [dict get $upf::states $primary] {
        if {[dict exists $state_options -supply_expr]
            && [regexp {power\s*==\s*`\{\s*OFF} [dict get $state_options -supply_expr]]} {
          lappend switched $domain
          break
        }
      }
    }
  }
  if {$top_domain eq ""} {
    error "the UPF has no domain for the top scope"
  }
  if {![llength $switched]} {
    error "the UPF has no domain whose supply has an OFF state"
  }

  # DESIGN
  if {![file exists $odb_file]} {
    error "$odb_file does not exist"
  }
  read_db $odb_file
  foreach file $liberty_files {
    read_liberty $file
  }
  set block [ord::get_db_block]
  note "database          $odb_file"

  foreach net [dict keys $upf::supply_nets] {
    if {[$block findNet $net] eq "NULL"} {
      fail "supply net $net of the UPF is not in the database"
    }
  }

  # The supply ports of the top are pins of the layout, where the bumps
  # connect.
  foreach port [dict keys $upf::supply_ports] {
    if {![dict exists $upf::port_nets $port]} {
      fail "UPF supply port $port is connected to no supply net"
      continue
    }
    set net [$block findNet [dict get $upf::port_nets $port]]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]]} {
      note "supply port       $port, pin of [$net getName]"
    } else {
      fail "UPF supply port $port has no pin in the layout: [$net getName] has none"
    }
  }

  set region [$block findRegion $region_name]
  if {$region eq "NULL"} {
    error "the database has no region $region_name"
  }
  set region_boxes [$region getBoundaries]

  # SUPPLY CONNECTIONS
  # Every instance takes the primary supply of its domain, except where the
  # UPF connects one of its pins to a named net.
  set domain_of {}
  foreach domain [dict keys $domains] {
    if {$domain eq $top_domain} continue
    foreach element [dict get $domains $domain elements] {
      if {[$block findInst $element] eq "NULL"} {
        fail "UPF element $element of $domain is not an instance in the database"
      }
      dict set domain_of $element $domain
    }
  }

  set supply_failures {}
  set supply_counts {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set domain [expr {[dict exists $domain_of $name] ? [dict get $domain_of $name] : $top_domain}]
    set primary [dict get $domains $domain primary]
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set pin [[$iterm getMTerm] getName]
      if {[dict exists $upf::port_nets $name/$pin]} {
        set expected [dict get $upf::port_nets $name/$pin]
      } else {
        set expected [dict get $supply_sets $primary [expr {$type eq "POWER" ? "power" : "ground"}]]
      }
      set actual [net_name [$iterm getNet]]
      if {$actual ne $expected} {
        dict lappend supply_failures "[string tolower $type] pins of $domain on $actual, not $expected" $name/$pin
      } else {
        dict incr supply_counts "$domain $type $expected"
      }
    }
  }
  dict for {key count} $supply_counts {
    lassign $key domain type net
    note [format "%-17s %s, %d %s pins of %s" supply $net $count [string tolower $type] $domain]
  }
  dict for {text pins} $supply_failures {
    set shown [lrange $pins 0 4]
    if {[llength $pins] > 5} {
      lappend shown "and [expr {[llength $pins] - 5}] more"
    }
    fail "[llength $pins] $text: [join $shown {, }]"
  }

  # ISOLATION STRATEGY
  foreach domain $switched {
    set strategy ""
    dict for {name fields} $upf::strategies {
      if {[dict get $fields -domain] eq $domain && [dict exists $fields -applies_to]
          && [dict get $fields -applies_to] in {outputs both}} {
        set strategy $name
      }
    }
    if {$strategy eq ""} {
      fail "UPF: no isolation strategy for the outputs of $domain"
      continue
    }
    set fields [dict get $upf::strategies $strategy]
    foreach key {-clamp_value -isolation_signal -isolation_supply -location} {
      if {![dict exists $fields $key]} {
        error "UPF: $strategy has no $key"
      }
    }
    set clamp_value [dict get $fields -clamp_value]
    set signal [dict get $fields -isolation_signal]
    set sense [expr {[dict exists $fields -isolation_sense] ? [dict get $fields -isolation_sense] : "high"}]
    set location [dict get $fields -location]
    set isolation_power [dict get $supply_sets [dict get $fields -isolation_supply] power]
    if {$clamp_value ni {0 1}} {
      error "UPF: clamp value $clamp_value of $strategy is not checked here"
    }
    if {$location ne "parent"} {
      error "UPF: $strategy places its cells in $location, and only parent is checked here"
    }
    set active [expr {$sense eq "high" ? 1 : 0}]
    set mapped {}
    if {[dict exists $fields -instance]} {
      foreach pair [dict get $fields -instance] {
        lassign $pair cell port
        dict set mapped $port [plain_name $cell]
      }
    }
    note "isolation         $strategy on $domain: [dict get $fields -applies_to], clamp $clamp_value,\
      $signal active $sense, in the $location on $isolation_power, [dict size $mapped] cells named"

    # Isolation signal
    set enable_net [$block findNet $signal]
    if {$enable_net eq "NULL"} {
      error "isolation signal $signal is not a net of the database"
    }
    set enable_sources [drivers $enable_net]
    if {[llength $enable_sources] != 1} {
      fail "isolation signal $signal has [llength $enable_sources] drivers"
      set enable_inputs {}
    } else {
      set enable_driver [[lindex $enable_sources 0] getInst]
      note "isolation signal  $signal, driven by [$enable_driver getName] ([[$enable_driver getMaster] getName])"
      set enable_inputs [lmap iterm [signal_iterms $enable_driver INPUT] {net_name [$iterm getNet]}]
    }

    # Nets leaving the domain
    set leaving 0
    set clamps {}
    set buffers {}
    set copies {}
    foreach element [dict get $domains $domain elements] {
      set inst [$block findInst $element]
      if {$inst eq "NULL"} continue
      foreach iterm [signal_iterms $inst OUTPUT] {
        set pin $element/[[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
          note "unconnected       $pin"
          continue
        }
        incr leaving
        set clamp_found ""
        foreach bterm [$net getBTerms] {
          fail "$pin reaches the port [$bterm getName] without a clamp"
        }
        foreach sink [$net getITerms] {
          if {$sink eq $iterm} continue
          set sink_inst [$sink getInst]
          set sink_name [$sink_inst getName]
          set master [[$sink_inst getMaster] getName]
          set where "$pin reaches $sink_name/[[$sink getMTerm] getName] ($master)"
          if {[dict exists $domain_of $sink_name]} {
            fail "$where, inside a switched domain"
            continue
          }
          set cell [liberty_cell $sink_inst]
          if {$cell eq "NULL" || $cell eq ""} {
            fail "$where, which has no Liberty view"
            continue
          }
          set outputs [signal_iterms $sink_inst OUTPUT]
          set inputs [signal_iterms $sink_inst INPUT]
          if {[llength $outputs] != 1 || [llength $inputs] != 2} {
            fail "$where, which is not a two-input clamp"
            continue
          }
          set other [lindex $inputs [expr {[lindex $inputs 0] eq $sink ? 1 : 0}]]
          if {[$other getNet] eq [$sink getNet]} {
            fail "$where on both inputs"
            continue
          }
          set function [[$cell find_liberty_port [[[lindex $outputs 0] getMTerm] getName]] function]
          set data_pin [[$sink getMTerm] getName]
          set enable_pin [[$other getMTerm] getName]
          set clamps_right 1
          foreach data {0 1} {
            set isolated [evaluate $function [dict create $data_pin $data $enable_pin $active]]
            set passed [evaluate $function [dict create $data_pin $data $enable_pin [expr {1 - $active}]]]
            if {$isolated != $clamp_value || $passed != $data} {
              set clamps_right 0
            }
          }
          if {!$clamps_right} {
            fail "$where, whose function $function is no clamp to $clamp_value with $enable_pin active $sense"
            continue
          }
          lassign [trace_back [$other getNet]] root passed_buffers
          if {$root ne $enable_net} {
            set copy 0
            set root_sources [expr {$root eq "NULL" ? {} : [drivers $root]}]
            if {[llength $root_sources] == 1 && [info exists enable_driver]} {
              set root_driver [[lindex $root_sources 0] getInst]
              set root_inputs [lmap input [signal_iterms $root_driver INPUT] {net_name [$input getNet]}]
              if {[$root_driver getMaster] eq [$enable_driver getMaster] && $root_inputs eq $enable_inputs} {
                set copy 1
                dict set copies [$root_driver getName] 1
              }
            }
            if {!$copy} {
              fail "$where, whose $enable_pin comes from [net_name $root], not the isolation signal $signal"
              continue
            }
          }
          foreach buffer $passed_buffers {
            dict set buffers $buffer 1
          }
          if {$clamp_found ne ""} {
            fail "$pin has a second clamp $sink_name"
          }
          set clamp_found $sink_name
          dict set clamps $sink_name $pin
        }
        if {$clamp_found eq ""} {
          fail "$pin has no clamp"
        }
        if {[dict exists $mapped $pin]} {
          set named [dict get $mapped $pin]
          if {$clamp_found eq ""} {
            fail "$pin: the UPF clamp $named does not clamp this net"
          } elseif {[plain_name $clamp_found] ne $named} {
            fail "$pin: the UPF clamp $named is not the clamp $clamp_found of this net"
          }
        } elseif {[dict size $mapped]} {
          fail "$pin has no clamp cell in the UPF"
        }
      }
    }
    foreach port [dict keys $mapped] {
      set element [join [lrange [split $port /] 0 end-1] /]
      set inst [$block findInst $element]
      if {$inst eq "NULL" || [$inst findITerm [lindex [split $port /] end]] eq "NULL"} {
        fail "UPF clamp [dict get $mapped $port] is for $port, which is not a pin in the database"
      }
    }
    if {$leaving == 0} {
      fail "no net leaves $domain"
    }
    if {[dict size $buffers]} {
      note "enable buffers    $signal reaches the clamps through [dict size $buffers] buffers\
        inserted by the flow: [lsort [dict keys $buffers]]"
    }
    if {[dict size $copies]} {
      note "enable copies     the flow copied the driver of $signal: [lsort [dict keys $copies]]"
    }

    # Clamp placement and supply
    set in_strip 0
    set on_supply 0
    foreach name [lsort [dict keys $clamps]] {
      set inst [$block findInst $name]
      set box [$inst getBBox]
      if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        fail "clamp $name is not placed"
      } elseif {[inside $box $region_boxes]} {
        incr in_strip
      } else {
        set dbu [$block getDbUnitsPerMicron]
        fail [format "clamp %s at (%.3f %.3f) is outside the region %s" $name \
          [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] $region_name]
      }
      set supplies [lmap iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "POWER"} continue
        net_name [$iterm getNet]
      }]
      if {$supplies eq [list $isolation_power]} {
        incr on_supply
      } else {
        fail "clamp $name is on '$supplies', not the isolation supply $isolation_power"
      }
    }

    note [format "%-17s %d" "nets leaving" $leaving]
    note [format "%-17s %d" "clamps" [dict size $clamps]]
    note [format "%-17s %d" "clamps in strip" $in_strip]
    note [format "%-17s %d" "clamps on $isolation_power" $on_supply]
  }
}

# RUN
if {[catch check message]} {
  fail "the check could not run: $message"
}

# Names are written without the escapes of the database, as in the RTL.
set report [concat $lines [lmap line $failures {string cat "FAIL: " $line}]]
set report [lmap line $report {string map {\\ ""} $line}]
lappend report [expr {[llength $failures] ? "FAIL" : "PASS"}]

set channel [open $report_file w]
puts $channel [join $report \n]
close $channel
puts [join $report \n]
if {[llength $failures]} {
  exit 1
}
