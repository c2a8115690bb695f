# Per-corner timing modes

# With both corners in one mode, OpenSTA takes a generated clock's source
# path from the first corner alone, so a divided clock gets the slow latency
# up to its divider at the fast corner too. This file gives each corner a
# mode of its own with the same constraints, so that each corner times the
# divided clock as a session of that corner alone does, while the repair
# still sees both corners. It is sourced as PLATFORM_TCL at the start of
# load_design, with CORNERS empty and LIB_FILES holding both corners'
# Liberty. The scenes must exist before the layer parasitics are set: the
# estimator sizes its tables by the scenes at that point, and a scene added
# later stops it with an assertion, as does a scene defined beside those of
# define_corners.

if { [info exists ::env(CORNER_MODES_PLATFORM_TCL)] && $::env(CORNER_MODES_PLATFORM_TCL) ne "" } {
  source $::env(CORNER_MODES_PLATFORM_TCL)
}

# Make a corner's mode the one that commands act on. Once the scenes exist,
# set_mode and read_sdc -mode both land in the mode of the last scene
# defined, so the command scene is switched instead.
proc corner_modes_use { corner } {
  if { [info exists ::corner_modes_defined] } {
    sta::set_cmd_scene [sta::find_scene $corner]
  }
}

# Read a constraint file into every corner's mode, and define the scenes on
# the first call, which is load_design's own read_sdc.
proc corner_modes_read { args } {
  foreach corner $::env(CORNER_MODES) {
    corner_modes_use $corner
    ::corner_modes_plain_read_sdc -mode $corner {*}$args
  }
  if { ![info exists ::corner_modes_defined] } {
    foreach corner $::env(CORNER_MODES) {
      set libs $::env([string toupper $corner]_LIB_FILES)
      define_scene $corner -mode $corner -liberty $libs
    }
    set ::corner_modes_defined 1
    utl::info FLW 951 "corner_modes: scenes [get_scenes *] in modes [get_modes *]"
  }
  corner_modes_check
  corner_modes_use [lindex $::env(CORNER_MODES) 0]
}

# Source a constraint script again in every corner's mode. Sign-off's port
# budget script refuses a second input delay with a reference pin on a port,
# and it cannot tell another mode's clock from a replaced one, so its record
# of such delays is kept for each mode apart.
proc corner_modes_source { sdc } {
  foreach corner $::env(CORNER_MODES) {
    corner_modes_use $corner
    if { [info exists ::clock_arrival::referenced] } {
      set ::clock_arrival::referenced [expr { [info exists ::corner_modes_referenced($corner)]
                                              ? $::corner_modes_referenced($corner) : {} }]
    }
    uplevel #0 [list source $sdc]
    if { [info exists ::clock_arrival::referenced] } {
      set ::corner_modes_referenced($corner) $::clock_arrival::referenced
    }
    set_propagated_clock [all_clocks]
  }
  corner_modes_check
  corner_modes_use [lindex $::env(CORNER_MODES) 0]
}

# Stop unless every mode holds the same constraints.
proc corner_modes_check { } {
  set first ""
  foreach corner $::env(CORNER_MODES) {
    corner_modes_use $corner
    set file [file join [pwd] "corner_modes_[pid]_$corner.sdc"]
    write_sdc $file
    set stream [open $file]
    set text [read $stream]
    close $stream
    file delete $file
    # Leave out write_sdc's header, whose time stamp can differ by a second
    # between the modes.
    regsub -all -line -- {^#.*$} $text {} text
    # Each corner picks its own reference pin for the port budgets, as a
    # session of that corner alone does, so those pins are left out.
    regsub -all -- {-reference_pin \[get_pins (\{[^\}]*\}|[^\]\{]*)\]} $text {-reference_pin PIN} text
    if { $first eq "" } {
      set first $text
      set first_corner $corner
    } elseif { $text ne $first } {
      set lines [split $text "\n"]
      set first_lines [split $first "\n"]
      set index 0
      while { [lindex $lines $index] eq [lindex $first_lines $index] } {
        incr index
      }
      utl::error FLW 954 "corner_modes: the constraints of $corner differ from those of $first_corner:\
        '[lindex $first_lines $index]' against '[lindex $lines $index]'"
    }
  }
}

# Print each corner's worst hold into every generated clock, so that the run
# record can set it against a session of that corner alone.
proc corner_modes_report_generated { label } {
  foreach corner $::env(CORNER_MODES) {
    corner_modes_use $corner
    foreach clock [all_clocks] {
      if { ![get_property $clock is_generated] } {
        continue
      }
      set name [get_property $clock full_name]
      set paths [find_timing_paths -path_delay min -to [get_clocks $name] -scenes $corner]

      # A mode that times no path into a generated clock has lost its source
      # path, and a repair in it would leave that clock's registers alone.
      if { [llength $paths] == 0 } {
        utl::error FLW 952 "corner_modes: $label $corner times no hold path into $name"
      }
      set path [lindex $paths 0]
      utl::info FLW 953 [format "corner_modes: %s %s hold WNS into %s %.1f ps at %s" \
        $label $corner $name [get_property $path slack] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
  corner_modes_use [lindex $::env(CORNER_MODES) 0]
}

# Reroute load_design's read_sdc through the modes.
if { [info exists ::env(CORNER_MODES)] && $::env(CORNER_MODES) ne ""
     && [info commands ::corner_modes_plain_read_sdc] eq "" } {
  rename ::read_sdc ::corner_modes_plain_read_sdc
  proc ::read_sdc { args } {
    if { [lsearch -exact $args -mode] >= 0 } {
      return [::corner_modes_plain_read_sdc {*}$args]
    }
    corner_modes_read {*}$args
  }
}
