# Hand-off views of the final layout
#
# VIEW_KIND selects what one session writes:
#   abstract  the LEF abstract, the SPEF and the SDC of the func mode
#   shift     the SDC of the shift mode
#   SS, FF    the Liberty timing model of the func mode at that corner
# VIEW_OUT is the path of the views without their endings.
# Each corner's timing model is written in a session of its own, with only
# that corner's libraries loaded: with several corners loaded, a fast model
# would take the slow corner's clock-to-output and hide hold misses at the
# top level.

set view_kind $::env(VIEW_KIND)
set view_out $::env(VIEW_OUT)
set clock_tree_built 1

if {$view_kind in {SS FF}} {
  set timing_corners [list $view_kind]
  # Leave the input driving cell out of the timing model
  # Its delay would enter every arc from an input, and the top level times
  # its own driver in front of the port.
  rename set_driving_cell set_driving_cell_of_block
  proc set_driving_cell {args} {
    puts "views: driving cell left out of the timing model"
  }
}
if {$view_kind eq "shift"} {
  # Read the shift mode's constraints where the flow reads the func mode's
  rename read_sdc read_sdc_of_block
  proc read_sdc {args} {
    read_sdc_of_block {*}[string map {constraints/func.sdc constraints/shift.sdc} $args]
  }
}
source flow/open.tcl
set block [ord::get_db_block]

# Extract the routed wires for the timing model and the SPEF
proc extract_final {} {
  global platform
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
}

# Give a written view the project's own header
# The header names the generator. Its first line is the writer's own stamp,
# which this replaces; lines are otherwise kept as written, but for the
# replacements that edits lists as {old new} pairs of whole lines.
proc rewrite_view {file header edits} {
  set stream [open $file]
  set lines [split [read $stream] \n]
  close $stream
  set lines [lreplace $lines 0 0 $header]
  foreach {old new} $edits {
    set at [lsearch -exact $lines $old]
    if {$at < 0} {
      puts "views: $file has no line '$old'"
      exit 1
    }
    set lines [lreplace $lines $at $at $new]
  }
  set stream [open $file w]
  puts -nonewline $stream [join $lines \n]
  close $stream
}

# Collect the x extents of the block's own metal on one layer
# Wires, vias, supply straps, ports and any cell geometry on the layer count.
proc layer_extents {layer} {
  set block [ord::get_db_block]
  set extents {}
  set shape [odb::dbShape]
  set walker [odb::dbWireShapeItr]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $walker begin $wire
      while {[$walker next $shape]} {
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} { set via [$shape getVia] }
          lassign [$shape getViaXY] x y
          foreach box [$via getBoxes] {
            if {[$box getTechLayer] eq $layer} { lappend extents [list [expr {$x + [$box xMin]}] [expr {$x + [$box xMax]}]] }
          }
        } elseif {[$shape getTechLayer] eq $layer} {
          lappend extents [list [$shape xMin] [$shape xMax]]
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        set boxes [expr {[$sbox isVia] ? [$sbox getViaBoxes] : [list $sbox]}]
        foreach box $boxes {
          if {[$box getTechLayer] eq $layer} { lappend extents [list [$box xMin] [$box xMax]] }
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] eq $layer} { lappend extents [list [$box xMin] [$box xMax]] }
      }
    }
  }
  # A cell with geometry on the layer blocks its whole width
  set masters_on_layer {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![dict exists $masters_on_layer $name]} {
      set found 0
      foreach box [$master getObstructions] {
        if {[$box getTechLayer] eq $layer} { set found 1 }
      }
      foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
          foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] eq $layer} { set found 1 }
          }
        }
      }
      dict set masters_on_layer $name $found
    }
    if {[dict get $masters_on_layer $name]} {
      set box [$inst getBBox]
      lappend extents [list [$box xMin] [$box xMax]]
    }
  }
  return $extents
}

# Write the LEF abstract with the reserved layer open where the block is not
# The abstract blocks every layer that the block uses over the whole die,
# except the reserved layer, which it blocks only over the block's own metal
# there (merged across gaps too narrow for a wire of the top level). The
# reserved stripes, a third of the tracks, stay open for the top's routes.
proc write_m7_open_abstract {file} {
  global reserved_layer
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set layer [$tech findLayer $reserved_layer]
  set extents [lsort -integer -index 0 [layer_extents $layer]]
  if {[llength $extents] == 0} {
    puts "views: no $reserved_layer metal found in the block"
    exit 1
  }
  # A gap holds a top-level wire only with the spacing on both sides
  set narrowest [expr {[$layer getWidth] + 2 * [$layer getSpacing]}]
  set merged {}
  lassign [lindex $extents 0] low high
  foreach extent [lrange $extents 1 end] {
    lassign $extent next_low next_high
    if {$next_low - $high < $narrowest} {
      set high [expr {max($high, $next_high)}]
    } else {
      lappend merged [list $low $high]
      lassign $extent low high
    }
  }
  lappend merged [list $low $high]
  set rects {}
  foreach extent $merged {
    lassign $extent low high
    lappend rects [format "     RECT  %.3f %.3f %.3f %.3f ;" [expr {double(max($low, [$die xMin])) / $dbu}] \
      [expr {double([$die yMin]) / $dbu}] [expr {double(min($high, [$die xMax])) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
  }
  puts "views: $reserved_layer blocked in [llength $rects] stripes over [llength $extents] shapes of the block"

  # Drop the reservation obstructions, or the abstract would block the
  # reserved stripes as used
  foreach obstruction [$block getObstructions] {
    if {[[$obstruction getBBox] getTechLayer] eq $layer} { odb::dbObstruction_destroy $obstruction }
  }
  write_abstract_lef -bloat_occupied_layers $file.whole
  set stream [open $file.whole]
  set text [read $stream]
  close $stream
  file delete $file.whole
  set obs [string first "  OBS\n" $text]
  set whole_layer [format "    LAYER %s ;\n     RECT  %s %s %s %s ;\n" $reserved_layer \
    [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
  regsub -all {\.0 } $whole_layer { } whole_layer
  set at [string first $whole_layer $text $obs]
  if {$obs < 0 || $at < 0} {
    puts "views: the abstract has no whole-die obstruction on $reserved_layer to open"
    exit 1
  }
  set opened "    LAYER $reserved_layer ;\n[join $rects \n]\n"
  set text [string replace $text $at [expr {$at + [string length $whole_layer] - 1}] $opened]
  set stream [open $file w]
  puts -nonewline $stream $text
  close $stream
  rewrite_view $file "# LEF abstract of tateyama_emu, generated from the final layout by flow/views.tcl (make views); do not edit" {}
}

switch $view_kind {
  abstract {
    write_m7_open_abstract $view_out.lef
    write_sdc -no_timestamp ${view_out}_func.sdc
    rewrite_view ${view_out}_func.sdc "# Constraints of tateyama_emu in the func mode, as the final layout was timed, generated by flow/views.tcl (make views); do not edit" {}
    extract_final
    write_spef $view_out.spef
  }
  shift {
    write_sdc -no_timestamp ${view_out}_shift.sdc
    rewrite_view ${view_out}_shift.sdc "# Constraints of tateyama_emu in the shift mode, as the final layout was timed, generated by flow/views.tcl (make views); do not edit" {}
  }
  SS - FF {
    extract_final
    set spef ${view_out}_[string tolower $view_kind].spef
    write_spef $spef
    read_spef $spef
    file delete $spef
    report_worst_slack -max
    report_worst_slack -min
    set lib ${view_out}_[string tolower $view_kind].lib
    write_timing_model -library_name tateyama_emu_[string tolower $view_kind] -cell_name tateyama_emu $lib
    # The cell's area is its footprint, the die, for a hard macro
    set stream [open $lib]
    set cell_area [regexp -inline -line {^    area : [0-9.]+;$} [read $stream]]
    close $stream
    set die [$block getDieArea]
    set dbu [$block getDbUnitsPerMicron]
    set footprint [format "    area : %.3f;" [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]]
    rewrite_view $lib "/* Timing model of tateyama_emu in the func mode at $view_kind, generated from the final layout by flow/views.tcl (make views); do not edit */" \
      [list [lindex $cell_area 0] $footprint]
  }
  default {
    puts "views: unknown view kind $view_kind"
    exit 1
  }
}
