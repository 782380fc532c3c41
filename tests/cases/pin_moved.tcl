place_pin -pin_name bm_valid -layer M4 -location {0 10} -pin_size {0.320 0.024} -force_to_die_boundary
