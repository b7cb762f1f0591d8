# Moves the top's obj_tvalid from the east edge to the south edge. The
# floorplan check must reject the database that this writes.
read_db $::env(GOOD_ODB)
place_pin -pin_name obj_tvalid -layer M5 -location {150.0 0.0} -pin_size {0.024 0.4} -force_to_die_boundary
write_db $::env(CHECK_ODB)
