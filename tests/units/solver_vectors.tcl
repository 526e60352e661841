# Solver vectors from the reference model
#   tclsh tests/units/solver_vectors.tcl MODEL CASES_DIR OUTPUT CASE...

if {[llength $argv] < 4} {
  puts stderr "usage: solver_vectors.tcl MODEL CASES_DIR OUTPUT CASE..."
  exit 2
}
lassign $argv model cases_dir output
set case_names [lrange $argv 3 end]

# Take the register reset values from the interface specification's table
proc reset_registers {} {
  set path [file join [file dirname [info script]] .. .. doc interface.rst]
  set file [open $path r]
  set registers [dict create]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^0x([0-9A-Fa-f]{3})\s+(LEVEL[0-2]|DAMPING)\s+RW\s+0x([0-9A-Fa-f]{8})\s} $line -> address name value]} {
      dict set registers [format 0x%03x [scan $address %x]] [format 0x%08x [scan $value %x]]
    }
  }
  close $file
  if {[dict size $registers] != 4} {
    error "no reset values for LEVEL0 to LEVEL2 and DAMPING in $path"
  }
  return $registers
}

# Apply the case's writes up to a frame
proc registers_at {config_path frame} {
  set registers [reset_registers]
  set file [open $config_path r]
  foreach line [split [read $file] "\n"] {
    if {![regexp {^([0-9a-fA-F]{2})([0-9a-fA-F]{3})([0-9a-fA-F]{8})$} [string trim $line] -> write_frame address data]} {
      continue
    }
    set key [format 0x%03x [scan $address %x]]
    if {[scan $write_frame %x] <= $frame && [dict exists $registers $key]} {
      dict set registers $key [format 0x%08x [scan $data %x]]
    }
  }
  close $file
  return $registers
}

# Turn one pass of the dump into vector lines
proc pass_lines {case config_path record} {
  set frame [dict get $record frame]
  set level [dict get $record level]
  set registers [registers_at $config_path $frame]
  set level_word [dict get $registers [format 0x%03x [expr {0x30 + 4 * $level}]]]
  set normal_shift [expr {($level_word >> 10) & 31}]
  set update_shift [expr {($level_word >> 16) & 7}]
  set damping [expr {[dict get $registers 0x03c] & 0x7fffffff}]
  set column [dict get $record failed_column]

  if {[llength [dict get $record acc]] != 27 || [llength [dict get $record d]] != 6
      || [llength [dict get $record e]] != 15 || [llength [dict get $record l]] != 15
      || [llength [dict get $record theta]] != 6} {
    error "case $case frame $frame level $level: incomplete dump"
  }
  set v [dict get $record v]
  if {$column < 6} {
    set v {0 0 0 0 0 0}
  } elseif {[llength $v] != 6} {
    error "case $case frame $frame level $level: no substitution values"
  }

  set lines {}
  lappend lines "pass $frame $level [dict get $record pass] $normal_shift $update_shift $damping $column"
  lappend lines "acc [dict get $record acc]"
  lappend lines "d [dict get $record d]"
  lappend lines "e [dict get $record e]"
  lappend lines "l [dict get $record l]"
  lappend lines "v $v"
  lappend lines "theta [dict get $record theta]"
  return $lines
}

set output_lines [list "// Estimation passes of the reference model, written by tests/units/solver_vectors.tcl"]
lappend output_lines "// Each case starts from zero motion."
lappend output_lines "// pass FRAME LEVEL PASS NORMAL_SHIFT UPDATE_SHIFT DAMPING FAILED_COLUMN (6 when the solve succeeds)"
set total 0

foreach case $case_names {
  set config_path [file join $cases_dir $case lanes2 config.hex]
  if {![file exists $config_path]} {
    puts stderr "solver_vectors: no configuration at $config_path"
    exit 1
  }
  puts "solver_vectors: running case $case"
  if {[catch {exec $model run $case --lanes 2 --dump} dump]} {
    puts stderr "solver_vectors: the model failed on case $case"
    puts stderr $dump
    exit 1
  }

  # Read the dump line by line
  set records {}
  set record {}
  foreach line [split $dump "\n"] {
    if {[regexp {^dump frame (\d+) level (\d+) pass (\d+)} $line -> frame level pass]} {
      if {$record ne {}} {
        lappend records $record
      }
      set record [dict create frame $frame level $level pass $pass acc {} d {} e {} l {} v {} theta {} failed_column 6]
    } elseif {$record eq {}} {
      continue
    } elseif {[regexp {^\s+acc\[\s*\d+\] ([0-9a-f]{12}) } $line -> word]} {
      dict lappend record acc $word
    } elseif {[regexp {^\s+D\[\d\] (-?\d+)$} $line -> value]} {
      dict lappend record d $value
    } elseif {[regexp {^\s+E\[\d\]\s+(.*)$} $line -> values]} {
      foreach value $values {
        dict lappend record e $value
      }
    } elseif {[regexp {^\s+L\[\d\]\s+(.*)$} $line -> values]} {
      foreach value $values {
        dict lappend record l $value
      }
    } elseif {[regexp {^\s+solve failed at column (\d)} $line -> column]} {
      dict set record failed_column $column
    } elseif {[regexp {^\s+y\[\d\]\s+-?\d+\s+z\[\d\]\s+-?\d+\s+v\[\d\]\s+(-?\d+)$} $line -> value]} {
      dict lappend record v $value
    } elseif {[regexp {^\s+theta((\s+-?\d+){6})$} $line -> values]} {
      dict set record theta [list {*}$values]
      lappend records $record
      set record {}
    }
  }

  lappend output_lines "case $case"
  foreach record $records {
    lappend output_lines {*}[pass_lines $case $config_path $record]
  }
  puts "solver_vectors: case $case gave [llength $records] passes"
  incr total [llength $records]
}

if {$total == 0} {
  puts stderr "solver_vectors: the model dumped no passes"
  exit 1
}
set file [open $output w]
puts $file [join $output_lines "\n"]
close $file
puts "solver_vectors: wrote $total passes to $output"
