# HOLD PATHS THROUGH A SHARED NET
# Hold repair puts one buffer ahead of every load under the hold margin on
# a net, and takes it out again when the design's worst setup slack falls.
# After global route in trial L8 the hold misses left were west edge
# registers behind lane inputs whose port buffers also feed setup-critical
# decoder inputs. On the worst hold paths, a load pin on such a net gets a
# buffer of its own, so that hold repair pads its branch alone (on L8's
# first database, hold -12.6 ps to -7.4 ps). A net counts as shared where
# another load has less setup slack than three times the path's hold
# shortfall (delay cells are about that much slower at the slow corner).
proc ::ore_isolate_hold_paths {prefix margin} {
  set block [ord::get_db_block]

  # The paths are read out by name before any other timing query, which
  # leaves the path objects stale (OpenROAD crashed on them).
  set paths {}
  foreach end [find_timing_paths -path_delay min -group_path_count 200 -slack_max $margin -sort_by_slack] {
    set names {}
    foreach pin [[$end path] pins] {
      lappend names [get_full_name $pin]
    }
    lappend paths [list [get_property $end slack] $names]
  }

  # The pins are listed before any buffer goes in. Ports and drivers are
  # passed over, looked up in the database by name.
  set chosen {}
  foreach path $paths {
    lassign $path slack names
    set room [expr {3.0 * ($margin - $slack)}]
    foreach name $names {
      set slash [string last / $name]
      if {$slash < 0 || [dict exists $chosen $name]} continue
      set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} continue
      set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
      if {$iterm eq "NULL" || ![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
      set shared 0
      foreach other [$net getITerms] {
        if {$other eq $iterm || ![$other isInputSignal]} continue
        set setup [get_property [get_pins "[[$other getInst] getName]/[[$other getMTerm] getName]"] slack_max]
        if {[string is double -strict $setup] && $setup < $room} {
          set shared 1
          break
        }
      }
      if {$shared} {
        dict set chosen $name [list [get_pins $name] $iterm]
      }
    }
  }

  set count 0
  dict for {name objects} $chosen {
    lassign $objects pin iterm
    lassign [$iterm getAvgXY] found x y
    insert_buffer -load_pins $pin -buffer_cell BUFx2_ASAP7_75t_R \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name $prefix -net_name ${prefix}_net
    incr count
  }
  if {$count > 0} {
    detailed_placement
  }
  utl::info FLW 990 "$count load pins on hold paths given their own buffer beside a setup-critical load."
}
