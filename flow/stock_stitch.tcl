# Stock scan stitch

proc stitch_is_cell { inst property } {
  set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
  return [expr { $cell != "" && [get_property [lindex $cell 0] $property] }]
}

# Trace a clock pin back to the first cell that is neither a buffer, an
# inverter nor a clock gate, and count the inversions on the way.
proc stitch_tree { iterm } {
  set inversions 0
  set net [$iterm getNet]
  while { $net != "NULL" } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [list [$bterm getName] $inversions]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
        break
      }
    }
    if { $driver == "" } {
      return [list "undriven:[$net getName]" $inversions]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [stitch_is_cell $inst is_inverter] } {
      incr inversions
    } elseif { ![stitch_is_cell $inst is_buffer] && ![string match ICG* $master] } {
      return [list "[$inst getName]/[[$driver getMTerm] getName]" $inversions]
    }
    set input [$inst findITerm [expr { [string match ICG* $master] ? "CLK" : "A" }]]
    set net [$input getNet]
  }
  return [list "undriven" $inversions]
}

proc stitch_json_string { text } {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

# read the placed database
foreach lib $::env(STITCH_LIBS) {
  read_liberty $lib
}
read_db $::env(STITCH_IN)
set block [ord::get_db_block]
read_sdc $::env(FLOW_SDC)

# The stock stitcher takes the first clock that reaches a flop, and with
# test_mode free both trees would land on test_clk, so test_mode is held at 0.
set_case_analysis 0 [get_ports $::env(TEST_MODE_PORT)]

# The chain spec must name every scan port of the RTL.
set ports_before {}
set scan_ports 0
foreach bterm [$block getBTerms] {
  lappend ports_before [$bterm getName]
  if { [string match "scan_in\\\[*" [$bterm getName]] } {
    incr scan_ports
  }
}
if { $scan_ports != $::env(STITCH_CHAINS) } {
  utl::error FLW 930 "stock_stitch: the chain spec has $::env(STITCH_CHAINS) chains, the block $scan_ports scan_in ports"
}

# Plan the chains at the spec's length, and lengthen them until the plan fits
# the scan ports that the RTL declares.
set chain_ports $::env(STITCH_CHAINS)
set max_length $::env(STITCH_MAX_LENGTH)
while { 1 } {
  set_dft_config -max_length $max_length -clock_mixing no_mix \
    -scan_enable_name_pattern $::env(SCAN_ENABLE_PORT) \
    -scan_in_name_pattern "scan_in\[{}\]" \
    -scan_out_name_pattern "scan_out\[{}\]"
  tee -variable plan -quiet { report_dft_plan -verbose }
  set planned [regexp -all -line {^\s*Scan chain} $plan]
  puts "stock_stitch: max length $max_length gives $planned chains"
  if { $planned == 0 } {
    utl::error FLW 931 "stock_stitch: report_dft_plan found no chain:\n$plan"
  }
  if { $planned <= $chain_ports } {
    break
  }
  incr max_length
}
set plan_file [open $::env(STITCH_PLAN) w]
puts $plan_file "max_length $max_length (spec $::env(STITCH_MAX_LENGTH)), $planned chains for $chain_ports ports"
puts $plan_file $plan
close $plan_file
report_dft_config

# stitch
execute_dft_plan

# The stock command uses the RTL's ports here; any port it adds is an error.
foreach bterm [$block getBTerms] {
  if { [lsearch -exact $ports_before [$bterm getName]] < 0 } {
    utl::error FLW 932 "stock_stitch: execute_dft_plan added port [$bterm getName]"
  }
}

# remove ties left without loads
set removed 0
foreach inst [$block getInsts] {
  if { ![string match TIE* [[$inst getMaster] getName]] } {
    continue
  }
  set used 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || ![$iterm isOutputSignal] } {
      continue
    }
    if { [llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1 } {
      set used 1
    }
  }
  if { !$used } {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && [$iterm isOutputSignal] } {
        $iterm disconnect
        odb::dbNet_destroy $net
      }
    }
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "stock_stitch: $removed unused tie cells removed"

# trace the chains from their scan-in ports
set chains {}
set stitched [dict create]
for { set index 0 } { $index < $chain_ports } { incr index } {
  set port [$block findBTerm "scan_in\[$index\]"]
  if { $port == "NULL" } {
    utl::error FLW 933 "stock_stitch: no port scan_in\[$index\]"
  }
  set net [$port getNet]
  set elements {}
  set scan_out ""
  while { $net != "NULL" } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "OUTPUT" && [string match scan_out* [$bterm getName]] } {
        set scan_out [$bterm getName]
      }
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if { [[$iterm getMTerm] getName] == "SI" } {
        lappend loads $iterm
      }
    }
    if { [llength $loads] > 1 } {
      utl::error FLW 934 "stock_stitch: net [$net getName] drives [llength $loads] scan inputs"
    }
    if { [llength $loads] == 0 } {
      break
    }
    set inst [[lindex $loads 0] getInst]
    if { [dict exists $stitched [$inst getName]] } {
      utl::error FLW 935 "stock_stitch: [$inst getName] is stitched twice"
    }
    dict set stitched [$inst getName] 1
    lassign [stitch_tree [$inst findITerm CLK]] tree inversions
    set edge [expr { [string match SDFL* [[$inst getMaster] getName]] ? "falling" : "rising" }]
    if { $inversions % 2 } {
      set edge [expr { $edge eq "rising" ? "falling" : "rising" }]
    }
    lappend elements [list [$inst getName] $tree $edge]
    set net [[$inst findITerm QN] getNet]
  }
  if { [llength $elements] == 0 } {
    puts "stock_stitch: scan_in\[$index\] is unused"
    continue
  }
  if { $scan_out eq "" } {
    utl::error FLW 936 "stock_stitch: the chain from scan_in\[$index\] reaches no scan_out port"
  }
  lappend chains [list "scan_in\[$index\]" $scan_out $elements]
}

# flops left out
set unstitched {}
foreach inst [$block getInsts] {
  if { [string match SDF* [[$inst getMaster] getName]] && ![dict exists $stitched [$inst getName]] } {
    lappend unstitched [$inst getName]
  }
}

# write the chain report
set out [open $::env(STITCH_REPORT) w]
puts $out "\{\"max_length\": $max_length, \"chains\": \["
set chain_texts {}
foreach chain $chains {
  lassign $chain scan_in scan_out elements
  set element_texts {}
  foreach element $elements {
    lassign $element name tree edge
    lappend element_texts "\{\"name\": [stitch_json_string $name], \"tree\": [stitch_json_string $tree], \"edge\": \"$edge\"\}"
  }
  lappend chain_texts "\{\"scan_in\": [stitch_json_string $scan_in], \"scan_out\": [stitch_json_string $scan_out], \"elements\": \[\n[join $element_texts ",\n"]\]\}"
}
puts $out [join $chain_texts ",\n"]
set unstitched_texts {}
foreach name $unstitched {
  lappend unstitched_texts [stitch_json_string $name]
}
puts $out "\], \"unstitched\": \[[join $unstitched_texts ", "]\]\}"
close $out
puts "stock_stitch: [llength $chains] chains, [dict size $stitched] flops stitched, [llength $unstitched] left out"

write_db $::env(STITCH_OUT)
