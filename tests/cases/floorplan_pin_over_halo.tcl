# fails: no signal pin within 66.4 um of the west end
# a stream pin moved onto the part of the spine edge over the top's halo SRAMs
read_db $::env(CASE_IN)
place_pin -pin_name {stream0_data[0]} -layer M5 -location {30.0 0.096} -pin_size {0.024 0.192} \
  -force_to_die_boundary
write_db $::env(CASE_OUT)
