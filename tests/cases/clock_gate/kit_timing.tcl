# Gated case timed with the kit's own Liberty

read_db $::env(CASE_ODB)
read_liberty $::env(CASE_LIBERTY)
read_spef $::env(CASE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CASE_SDC)
set_propagated_clock [all_clocks]
sta::find_timing

# print arrivals and slacks, one pin a line
foreach name $::env(CASE_PINS) {
  set pin [sta::find_pin $name]
  set values {}
  foreach property {arrival_max_rise arrival_max_fall slack_min_rise slack_min_fall slack_max_rise slack_max_fall} {
    lappend values [get_property $pin $property]
  }
  puts "pin $name [join $values { }]"
}
