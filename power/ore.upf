upf_version 2.1

# SUPPLY PORTS AND NETS
# The regulator that switches VDD_SW stands outside the chip, so VDD_SW enters
# on its own bumps and the design holds no switch cell. The partition's supply
# pins keep the names VDD and VSS of its layout.
create_supply_port VDD_AON
create_supply_port VDD_SW
create_supply_port VSS

create_supply_net VDD_AON
create_supply_net VDD_SW
create_supply_net VSS

connect_supply_net VDD_AON -ports {VDD_AON}
connect_supply_net VDD_SW -ports {VDD_SW u_lanes/VDD}
connect_supply_net VSS -ports {VSS u_lanes/VSS}

create_supply_set SS_AON -function {power VDD_AON} -function {ground VSS}
create_supply_set SS_SW -function {power VDD_SW} -function {ground VSS}

# POWER DOMAINS
create_power_domain PD_TOP -elements {.} -supply {primary SS_AON}
create_power_domain PD_LANES -elements {u_lanes} -supply {primary SS_SW}

# POWER STATES
add_power_state SS_AON -supply \
  -state {ON -supply_expr {power == `{FULL_ON, 0.7} && ground == `{FULL_ON, 0.0}} -simstate NORMAL}

add_power_state SS_SW -supply \
  -state {ON -supply_expr {power == `{FULL_ON, 0.7} && ground == `{FULL_ON, 0.0}} -simstate NORMAL} \
  -state {OFF -supply_expr {power == `{OFF} && ground == `{FULL_ON, 0.0}} -simstate CORRUPT}

add_power_state PD_LANES -domain \
  -state {ON -logic_expr {SS_SW == ON}} \
  -state {OFF -logic_expr {SS_SW == OFF}}

# ISOLATION
# The clamps are already in the RTL (ore_iso_clamp, one AND cell a bit), so
# the strategy names each clamp cell with the partition port it isolates, and
# no tool adds another. The bits of a clamp follow the concatenation on its d
# input, whose last signal takes bit 0.
#
# The enable iso_n is the output of the register clamp_enable_q in the east
# strip beside the clamps, forced high by test_mode, which releases the clamps
# for scan shift with VDD_SW on.
proc clamp_cells {clamp signals} {
  set pairs {}
  set bit 0
  foreach signal [lreverse $signals] {
    if {[regexp {^(\w+)\[(\d+)\]$} $signal -> port width]} {
      for {set index 0} {$index < $width} {incr index} {
        lappend pairs [list "$clamp/g_bit\[$bit\]/u_and" "u_lanes/$port\[$index\]"]
        incr bit
      }
    } else {
      lappend pairs [list "$clamp/g_bit\[$bit\]/u_and" "u_lanes/$signal"]
      incr bit
    }
  }
  return $pairs
}

set clamps [concat \
  [clamp_cells u_clamp_object {obj_tvalid obj_tdata[256] obj_tkeep[32] obj_tuser[18] obj_tlast}] \
  [clamp_cells u_clamp_credit {beat_credit[3] object_credit[3] rsp_credit}] \
  [clamp_cells u_clamp_scan {scan_out[2]}]]

set_isolation ISO_LANES -domain PD_LANES \
  -applies_to outputs \
  -isolation_supply SS_AON \
  -clamp_value 0 \
  -isolation_signal iso_n \
  -isolation_sense low \
  -location parent \
  -instance $clamps
