upf_version 2.1

# SUPPLY PORTS AND NETS
# The supply pins keep the names VDD and VSS of the partition's layout. VDD is
# the switched rail VDD_SW, which the top connects to it.
create_supply_port VDD
create_supply_port VSS

create_supply_net VDD_SW
create_supply_net VSS

connect_supply_net VDD_SW -ports {VDD}
connect_supply_net VSS -ports {VSS}

create_supply_set SS_SW -function {power VDD_SW} -function {ground VSS}

# POWER DOMAIN
# The outputs are isolated by clamps in the parent, so the partition has no
# isolation strategy of its own.
create_power_domain PD_LANES -elements {.} -supply {primary SS_SW}

# POWER STATES
add_power_state SS_SW -supply \
  -state {ON -supply_expr {power == `{FULL_ON, 0.7} && ground == `{FULL_ON, 0.0}} -simstate NORMAL} \
  -state {OFF -supply_expr {power == `{OFF} && ground == `{FULL_ON, 0.0}} -simstate CORRUPT}

add_power_state PD_LANES -domain \
  -state {ON -logic_expr {SS_SW == ON}} \
  -state {OFF -logic_expr {SS_SW == OFF}}
