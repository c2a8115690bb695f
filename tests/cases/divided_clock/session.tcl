# Divided clock case timing session

set library $::env(CASE_LIBRARY)
foreach corner {slow fast} {
  set flavor [expr { $corner eq "slow" ? "SS" : "FF" }]
  set ::env([string toupper $corner]_LIB_FILES) [list \
    $library/asap7sc7p5t_AO_RVT_${flavor}_nldm_211120.lib.gz \
    $library/asap7sc7p5t_SIMPLE_RVT_${flavor}_nldm_211120.lib.gz \
    $library/asap7sc7p5t_OA_RVT_${flavor}_nldm_211120.lib.gz \
    $library/asap7sc7p5t_INVBUF_RVT_${flavor}_nldm_220122.lib.gz \
    $library/asap7sc7p5t_SEQ_RVT_${flavor}_nldm_220123.lib]
}
set session $::env(CASE_SESSION)

# libraries as each kind of session loads them
if { $session eq "single" } {
  set corners [list $::env(CASE_CORNER)]
  foreach lib $::env([string toupper $::env(CASE_CORNER)]_LIB_FILES) {
    read_liberty $lib
  }
} elseif { $session eq "corners" } {
  set corners {slow fast}
  define_corners slow fast
  foreach corner $corners {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
      read_liberty -corner $corner $lib
    }
  }
} else {
  set corners {slow fast}
  set ::env(CORNER_MODES) "slow fast"
  source $::env(CASE_CORNER_MODES)
  foreach lib [concat $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)] {
    read_liberty $lib
  }
}

# placed design
set platform $::env(CASE_PLATFORM)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_verilog $::env(CASE_VERILOG)
link_design divided_case
initialize_floorplan -die_area {0 0 20 20} -core_area {1 1 19 19} -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5
global_placement -skip_io -density 0.5
detailed_placement

# constraints, then wire parasitics, as load_design reads them
if { [info exists ::env(CASE_FIRST_SDC)] } {
  set ::env(CASE_NO_HALF_CLOCK) 1
  read_sdc $::env(CASE_SDC)
  unset ::env(CASE_NO_HALF_CLOCK)
} else {
  read_sdc $::env(CASE_SDC)
}
source $platform/setRC.tcl
estimate_parasitics -placement

# constraints read again, as after the tree
if { [info exists ::env(CASE_READ_AGAIN)] } {
  if { [info exists ::env(CASE_AGAIN_UNCERTAINTY)] } {
    set ::env(CASE_HOLD_UNCERTAINTY) $::env(CASE_AGAIN_UNCERTAINTY)
  }
  if { $session eq "modes" && [info exists ::env(CASE_SET_MODE)] } {
    # read again the way that lands every read in the last scene's mode
    foreach corner $corners {
      set_mode $corner
      source $::env(CASE_SDC)
    }
    corner_modes_check
  } elseif { $session eq "modes" } {
    corner_modes_source $::env(CASE_SDC)
  } else {
    source $::env(CASE_SDC)
  }
  estimate_parasitics -placement
}

# hold repair
if { [info exists ::env(CASE_REPAIR)] } {
  repair_timing -hold -hold_margin 0
  set added 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match hold* [$inst getName]] } {
      incr added
    }
  }
  puts "case: added $added"
}

# hold into the divided clock
foreach corner $corners {
  if { $session eq "modes" } {
    corner_modes_use $corner
  }
  set scene [expr { $session eq "single" ? {} : [list -scenes $corner] }]
  set paths [find_timing_paths -path_delay min -to [get_pins u_capture/D] {*}$scene]
  if { [llength $paths] == 0 } {
    puts "case: $corner none"
  } else {
    puts [format "case: %s %.2f" $corner [get_property [lindex $paths 0] slack]]
  }
}
if { $session eq "modes" && [info exists ::env(CASE_REPORT)] } {
  corner_modes_report_generated case
}
