# Path classes that a new floorplan moves

proc stop {text} {
  puts "FAIL  move classes cannot run: $text"
  exit 1
}

if {![info exists ::env(FLOW_IN)]} { stop "FLOW_IN names no database" }
if {![file readable $::env(FLOW_IN)]} { stop "no database $::env(FLOW_IN)" }
if {![info exists ::env(CHECK_DIR)]} { stop "CHECK_DIR names no output folder" }
set started [clock seconds]
set work $::env(CHECK_DIR)
file mkdir $work

# Name the layout by the DEF beside the database
set def [file rootname $::env(FLOW_IN)].def
if {![file readable $def]} { stop "no DEF $def beside the database" }
if {[catch {exec md5sum $def} sum]} { stop "md5sum of $def: $sum" }
set def_md5 [lindex $sum 0]
puts "info  $::env(FLOW_IN), [file tail $def] md5 $def_md5"

# Define the classes by their legs
# A leg runs from a start to an end, each "ports PATTERNS" or
# "cells PATTERNS ?clock?". A clock keeps only the registers of that clock.
# No path runs straight from a macro to a lane or from the ingest to a
# macro, since the stores register every bank input and output, so such a
# class is measured as its legs through the store's registers.
set classes {
  {1 {pixel inputs to the ingest, pix_tready out} {
    {{ports {pix_tvalid pix_tdata[*] pix_tlast pix_tuser}} {cells u_ingest.*}}
    {{cells u_ingest.pix_tready*} {ports pix_tready}}
  }}
  {2 {ingest to the frame banks} {
    {{cells u_ingest.*} {cells u_frame_store.*}}
    {{cells u_frame_store.*} {cells u_frame_store.group*.bank*.u_sram.u_macro}}
  }}
  {3 {frame and depth banks to the lanes} {
    {{cells u_frame_store.group*.bank*.u_sram.u_macro} {cells u_frame_store.*}}
    {{cells u_depth_store.bank*.u_sram.u_macro} {cells u_depth_store.*}}
    {{cells u_frame_store.*} {cells lane*.u_lane.*}}
    {{cells u_depth_store.*} {cells lane*.u_lane.*}}
  }}
  {4 {lanes to the accumulators and the solver} {
    {{cells lane*.u_lane.*} {cells u_accum.*}}
    {{cells u_accum.*} {cells u_solver.*}}
    {{cells u_solver.*} {cells lane*.u_lane.*}}
  }}
  {5 {depth update and record to the packer} {
    {{cells {lane*.u_lane.u_depth_update.* lane*.u_lane.u_result_delay.*}} {cells u_stream.*}}
    {{cells {u_stream.record* u_stream.u_record_math.* u_stream.frame_count*}} {cells u_stream.fifo*}}
    {{cells u_solver.*} {cells u_stream.*}}
  }}
  {6 {packer to the result outputs} {
    {{cells u_stream.*} {ports {res_tdata[*] res_tvalid res_tlast res_tuser}}}
  }}
  {7 {res_tready to its registers} {
    {{ports res_tready} {cells u_stream.*}}
  }}
  {8 {APB bank, crossings and irq} {
    {{ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}} {cells u_regs.*}}
    {{cells u_regs.*} {ports {apb_prdata[*] apb_pready apb_pslverr}}}
    {{cells u_regs.*} {ports irq}}
    {{cells * pclk} {cells u_regs.* clk}}
    {{cells * clk} {cells u_regs.* pclk}}
  }}
  {9 {bank's clk side: record, malformed, configuration} {
    {{cells u_stream.*} {cells u_regs.*}}
    {{cells u_ingest.*} {cells u_regs.*}}
    {{cells u_regs.* clk} {cells u_control.*}}
  }}
  {10 {read addresses and depth writes into the banks} {
    {{cells u_control.*} {cells {u_frame_store.* u_depth_store.*}}}
    {{cells lane*.u_lane.*} {cells {u_frame_store.* u_depth_store.*}}}
    {{cells u_depth_store.*} {cells u_depth_store.bank*.u_sram.u_macro}}
  }}
  {11 {control to the ingest and the packer} {
    {{cells u_ingest.*} {cells u_control.*}}
    {{cells u_control.*} {cells {u_ingest.* u_stream.*}}}
    {{cells u_stream.*} {cells u_control.*}}
  }}
  {12 {reset synchronizer to the handshake outputs and scan outputs} {
    {{cells u_clk_reset.*} {ports {pix_tready res_tvalid}}}
    {{cells *} {ports {scan_out[*]}}}
  }}
}

# Take other classes where a file names them
if {[info exists ::env(MOVE_CLASSES_DEFS)] && $::env(MOVE_CLASSES_DEFS) ne ""} {
  if {![file readable $::env(MOVE_CLASSES_DEFS)]} { stop "no class file $::env(MOVE_CLASSES_DEFS)" }
  source $::env(MOVE_CLASSES_DEFS)
  puts "info  classes from $::env(MOVE_CLASSES_DEFS)"
}

# Open the routed layout at SS
set timing_corners {SS}
set clock_tree_built 1
source flow/open.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set period [get_property [get_clocks clk] period]
set apb_period [get_property [get_clocks pclk] period]
puts [format "info  constraints constraints/func.sdc, clk at %.1f ps, pclk at %.1f ps" $period $apb_period]

# Load the parasitics of the routed wires
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  if {![file readable $::env(CHECK_SPEF)]} { stop "no parasitics file $::env(CHECK_SPEF)" }
  read_spef $::env(CHECK_SPEF)
  set parasitics "read from $::env(CHECK_SPEF)"
} else {
  set routed 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} { set routed 1; break }
  }
  if {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $work/move_classes.spef
    read_spef $work/move_classes.spef
    set parasitics "extracted from the routed wires"
  } else {
    estimate_parasitics -placement
    set parasitics "estimated from the placement (no routed wires)"
  }
}
puts "info  parasitics $parasitics, propagated clocks"

# List the registers of each clock, for legs that name one
foreach clock [all_clocks] {
  set name [get_name $clock]
  set registers($name) {}
  foreach cell [all_registers -clock $name] { dict set registers($name) [get_full_name $cell] 1 }
}

# Turn a start or end into design objects
# Returns an error text in place of objects when the spec does not parse
# or a pattern matches nothing.
proc objects_of {spec} {
  if {[llength $spec] ni {2 3} || [lindex $spec 0] ni {ports cells}} {
    return [list error "unparsed \"$spec\", not ports or cells with patterns and a clock"]
  }
  lassign $spec kind patterns clock
  if {$clock ne "" && ![info exists ::registers($clock)]} {
    return [list error "unparsed \"$spec\", no clock $clock"]
  }
  set found {}
  foreach pattern $patterns {
    if {[catch {get_$kind -quiet $pattern} matched]} {
      return [list error "unparsed pattern $kind $pattern: $matched"]
    }
    if {$clock ne ""} {
      set matched [lmap cell $matched {
        if {![dict exists $::registers($clock) [get_full_name $cell]]} continue
        set cell
      }]
    }
    if {[llength $matched] == 0} {
      return [list error "$kind $pattern[expr {$clock eq "" ? "" : " on $clock"}] matches nothing"]
    }
    lappend found {*}$matched
  }
  return [list ok $found]
}

# Find the placed position of a pin or port in um
proc place_of {pin} {
  if {[get_property $pin is_port]} {
    lassign [[$::block findBTerm [get_full_name $pin]] getFirstPinLocation] ok x y
  } else {
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]
}

proc distance {from to} {
  lassign [place_of $from] x0 y0
  lassign [place_of $to] x1 y1
  expr {abs($x1 - $x0) + abs($y1 - $y0)}
}

proc median {values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  if {$count == 0} { return 0.0 }
  set half [expr {$count / 2}]
  if {$count % 2} { return [lindex $sorted $half] }
  expr {([lindex $sorted $half-1] + [lindex $sorted $half]) / 2.0}
}

proc drives {pin} {
  set port [get_property $pin is_port]
  set direction [get_property $pin direction]
  expr {($port && $direction eq "input") || (!$port && $direction eq "output")}
}

# Trace a worst path: delays, distances and port budgets
# The path's points give the arcs after the start, and its report the
# launching arc and the budgets. A report searches the paths anew, which
# frees every path found before it, so the points are read first.
proc trace {end} {
  set from [get_property $end startpoint]
  set to [get_property $end endpoint]
  set path_slack [expr {[$end slack] * 1e12}]
  set wire 0.0
  set cell 0.0
  set along 0.0
  set points [$end points]
  for {set k 1} {$k < [llength $points]} {incr k} {
    set previous [lindex $points $k-1]
    set point [lindex $points $k]
    set delay [expr {([$point arrival] - [$previous arrival]) * 1e12}]
    if {[drives [$previous pin]] && ![drives [$point pin]]} {
      set wire [expr {$wire + $delay}]
      set along [expr {$along + [distance [$previous pin] [$point pin]]}]
    } else {
      set cell [expr {$cell + $delay}]
    }
  }

  with_output_to_variable text {
    report_checks -path_delay max -from $from -to $to -fields {input_pins} -digits 3
  }
  set launch ""
  set clocks {}
  set budget {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock network delay} $line -> delay]} {
      lappend clocks $delay
    } elseif {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+(?:[v^]\s+)?(input|output) external delay} $line -> delay time kind]} {
      set budget [list $kind [expr {abs($delay)}]]
    } elseif {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[v^]\s+(\S+)} $line -> delay time pin] && $launch eq ""
              && $pin eq [get_full_name $from]} {
      set launch $delay
    } elseif {[regexp {^\s*(-?[\d.]+)\s+slack} $line -> reported]} {
      set slack $reported
    }
  }
  if {$launch eq "" || ![info exists slack] || abs($slack - $path_slack) > 0.05} {
    return [list status error text "the report of [get_full_name $from] -> [get_full_name $to] does not match its path"]
  }
  if {![get_property $from is_port]} { set cell [expr {$cell + $launch}] }
  set port ""
  if {[get_property $from is_port]} { set port [get_full_name $from] }
  if {[get_property $to is_port]} { set port [get_full_name $to] }
  if {$port ne "" && $budget eq ""} {
    return [list status error text "the report of [get_full_name $from] -> [get_full_name $to] gives no port delay"]
  }
  list status ok slack $path_slack from [get_full_name $from] to [get_full_name $to] wire $wire cell $cell \
    direct [distance $from $to] along $along port $port budget $budget clocks $clocks text $text
}

# Measure every leg
set failures 0
set end_lines {}
foreach class $classes {
  lassign $class number title legs
  set worst($number) ""
  set class_ends($number) {}
  set class_failures($number) 0
  if {[llength $class] != 3 || [llength $legs] == 0} {
    puts "FAIL  class $number: unparsed, not a number, a title and legs"
    incr failures
    continue
  }
  set letter 0
  foreach leg $legs {
    set label $number[string index abcdefghijklmnopqrstuvwxyz $letter]
    incr letter
    lassign $leg from_spec to_spec
    set leg_spec($label) [list $from_spec $to_spec]
    set leg_count($label) 0
    set leg_distances($label) {}
    set bad 0
    if {[llength $leg] != 2} {
      puts "FAIL  leg $label: unparsed, not a start and an end"
      set bad 1
    }
    foreach side {from to} spec [list $from_spec $to_spec] {
      if {$bad} break
      lassign [objects_of $spec] status objects
      if {$status ne "ok"} {
        puts "FAIL  leg $label: $objects"
        set bad 1
      }
      set side_objects($side) $objects
    }
    if {$bad} {
      incr failures
      incr class_failures($number)
      continue
    }

    set ends [find_timing_paths -path_delay max -from $side_objects(from) -to $side_objects(to) \
      -group_path_count 10000000 -endpoint_path_count 1]
    set scan 0
    set leg_end ""
    set leg_slack ""
    foreach end $ends {
      set to [get_property $end endpoint]
      # Leave the scan links out, since they carry no function
      if {![get_property $to is_port] && [get_property $to lib_pin_name] eq "SI"} {
        incr scan
        continue
      }
      set from [get_property $end startpoint]
      set slack [expr {[$end slack] * 1e12}]
      set reach [distance $from $to]
      set to_name [get_full_name $to]
      incr leg_count($label)
      lappend leg_distances($label) $reach
      if {$leg_slack eq "" || $slack < $leg_slack} {
        set leg_slack $slack
        set leg_end $end
      }
      if {![dict exists $class_ends($number) $to_name] || $slack < [lindex [dict get $class_ends($number) $to_name] 0]} {
        dict set class_ends($number) $to_name [list $slack $reach]
      }
      lappend end_lines [format "%8.1f %7.1f  %-4s %s -> %s" $slack $reach $label [get_full_name $from] $to_name]
    }
    if {$leg_count($label) == 0} {
      puts "FAIL  leg $label: no path from $from_spec to $to_spec"
      incr failures
      incr class_failures($number)
      continue
    }
    set traced($label) [trace $leg_end]
    if {[dict get $traced($label) status] ne "ok"} {
      puts "FAIL  leg $label: [dict get $traced($label) text]"
      incr failures
      incr class_failures($number)
      unset traced($label)
      continue
    }
    if {$worst($number) eq "" || $leg_slack < [dict get $traced($worst($number)) slack]} {
      set worst($number) $label
    }
    puts [format "pass  leg %-4s %6d ends, worst %8.1f ps%s" $label $leg_count($label) $leg_slack \
      [expr {$scan ? ", $scan scan links left out" : ""}]]
  }
}

# Keep the report of every leg's worst path
set paths [open $work/move_classes_paths.txt w]
foreach label [lsort -dictionary [array names traced]] {
  puts $paths "Leg $label"
  puts $paths [dict get $traced($label) text]
}
close $paths

# Write the table
set report [open $work/move_classes.txt w]
set run [expr {[info exists ::env(MOVE_CLASSES_RUN)] && $::env(MOVE_CLASSES_RUN) ne "" ? ", run $::env(MOVE_CLASSES_RUN)" : ""}]
puts $report "Path classes that the pin edges and SRAM places move$run"
puts $report "Database $::env(FLOW_IN), [file tail $def] md5 $def_md5"
puts $report [format "Setup at SS under constraints/func.sdc, clk at %.1f ps and pclk at %.1f ps, parasitics %s, propagated clocks." \
  $period $apb_period $parasitics]
puts $report ""
puts $report "Times are in ps and distances in um between placed pins. Ends counts a class's endpoints, scan inputs left out."
puts $report "Wire and cell are the net and cell arcs of the worst path, from the launching clock pin on, without"
puts $report "an input port's modelled driver. A net's load shows in its driver's cell arc, so wire holds only the"
puts $report "nets' own RC delay. Direct is the worst path's start to end, along the sum over its nets from driver"
puts $report "to load (the hops inside cells left out), and median the direct distance of every endpoint's worst"
puts $report "path. The APB ports time against pclk, and the crossings against their max delay of one clk period."
puts $report ""
puts $report [format "%-56s %6s %8s %7s %7s %7s %7s %7s" class ends slack wire cell direct along median]
foreach class $classes {
  lassign $class number title
  set name [format "%-3s %s" $number $title]
  set reaches [lmap {to entry} $class_ends($number) { lindex $entry 1 }]
  if {$worst($number) eq "" || $class_failures($number)} {
    puts $report [format "%-56s %6d %8s  FAIL, a leg without a measured path" $name [llength $reaches] -]
    continue
  }
  set path $traced($worst($number))
  puts $report [format "%-56s %6d %8.1f %7.1f %7.1f %7.1f %7.1f %7.1f" $name [llength $reaches] \
    [dict get $path slack] [dict get $path wire] [dict get $path cell] [dict get $path direct] [dict get $path along] \
    [median $reaches]]
  puts $report [format "    %s: %s -> %s" $worst($number) [dict get $path from] [dict get $path to]]
}

puts $report ""
puts $report "Legs"
puts $report [format "%-4s %-70s %-54s %6s %8s %7s" leg start end ends slack median]
foreach label [lsort -dictionary [array names leg_spec]] {
  set sides [lmap spec $leg_spec($label) { concat [lindex $spec 0] [join [lindex $spec 1]] [lrange $spec 2 end] }]
  if {![info exists traced($label)]} {
    puts $report [format "%-4s %-70s %-54s %6d %8s  FAIL" $label {*}$sides $leg_count($label) -]
    continue
  }
  puts $report [format "%-4s %-70s %-54s %6d %8.1f %7.1f" $label {*}$sides $leg_count($label) \
    [dict get $traced($label) slack] [median $leg_distances($label)]]
}

puts $report ""
puts $report "Port budgets on each port leg's worst path: the constraint's delay and the clock network delays"
puts $report "of launch and capture. An input delay counts from the launch, an output delay back from the capture."
puts $report [format "%-4s %-24s %-7s %7s %8s %8s %8s" leg port kind delay launch capture slack]
foreach label [lsort -dictionary [array names traced]] {
  set path $traced($label)
  if {[dict get $path port] eq ""} continue
  lassign [dict get $path budget] kind delay
  set arrivals [lmap time [lrange [concat [dict get $path clocks] - -] 0 1] {
    expr {[string is double -strict $time] ? [format %.1f $time] : $time}
  }]
  puts $report [format "%-4s %-24s %-7s %7.1f %8s %8s %8.1f" $label [dict get $path port] $kind $delay {*}$arrivals \
    [dict get $path slack]]
}
close $report

# List every endpoint with its leg
set list [open $work/move_classes_ends.txt w]
puts $list [join [lsort -real -index 0 $end_lines] "\n"]
close $list
puts "info  table in $work/move_classes.txt, worst paths in move_classes_paths.txt, every end in move_classes_ends.txt"
puts "info  [expr {[clock seconds] - $started}] s"

if {$failures} {
  puts "FAIL  move classes: $failures failures"
  exit 1
}
puts "PASS  move classes: [llength $classes] classes, every leg with a path"
