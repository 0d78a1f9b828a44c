# Port budgets for the view checks

set failures 0

proc fail {message} {
  global failures check_name
  incr failures
  puts "$check_name: FAIL $message"
}

proc finish {} {
  global failures check_name
  puts "$check_name: [expr {$failures ? "FAIL, $failures failed" : "pass"}]"
  exit [expr {$failures ? 1 : 0}]
}

proc ns {value} {
  expr {[string is double -strict $value] ? [format %.3f $value] : $value}
}

# Interfaces by side and clock
set interfaces {
  ingest    West  clk_in   in_*
  channel   East  clk_nand ch*
  sequencer North clk_core seq_*
  config    South clk_cfg  cfg_*
}

# Read the functional clocks and port budgets of the limits
# Only the keys of [[timing.clock]] and [[timing.port]] tables are read, and
# an entry whose modes leave out func is skipped.
proc read_limits {path} {
  set limits [dict create]
  set kind ""
  set entry {}
  set file [open $path]
  foreach line [concat [split [read $file] "\n"] {{[end]}}] {
    set line [string trim $line]
    if {[string match {\[*} $line]} {
      if {$kind ne "" && (![dict exists $entry modes] || "func" in [dict get $entry modes])} {
        dict set limits $kind [dict get $entry name] $entry
      }
      set kind [expr {$line eq {[[timing.clock]]} ? "clock" : ($line eq {[[timing.port]]} ? "port" : "")}]
      set entry {}
    } elseif {$kind ne "" && [regexp {^(\w+)\s*=\s*(.*)$} $line -> key value]} {
      dict set entry $key [string map {\" "" , " " [ "" ] ""} $value]
    }
  }
  close $file
  return $limits
}

# Give the Liberty files of a corner
# The cells are the platform's, as the flow and sign-off read them. The kit's
# own copy is a later revision with other delays.
proc corner_libraries {corner} {
  set flow_home /opt/orfs/flow
  if {[info exists ::env(FLOW_HOME)]} {
    set flow_home $::env(FLOW_HOME)
  }
  set names [dict create \
    slow {slow_1p08V_125C slow_1p08V_125C} \
    fast {fast_1p32V_m40C fast_1p32V_m55C} \
    typ {typ_1p20V_25C typ_1p20V_25C}]
  if {![dict exists $names $corner]} {
    error "unknown corner $corner"
  }
  lassign [dict get $names $corner] cells macros
  set libraries [list $flow_home/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cells.lib]
  foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
    lappend libraries $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_$macros.lib
  }
  return $libraries
}

# Load the outputs
proc load_outputs {limits} {
  set_load [expr {[dict get $limits port * load_ff] / 1000.0}] [all_outputs]
}

# Drive the data inputs
# The clock ports keep an ideal edge, as the models are written, because the
# top's clock tree drives them and not the specification's sg13g2_buf_2.
proc drive_inputs {limits} {
  set_driving_cell -lib_cell [dict get $limits port * driver] -pin X [all_inputs -no_clocks]
}

# Set each interface's budget against the mean register clock arrival
# The budgets count from the mean clock arrival at the block's registers,
# which is the offset given for each clock.
proc apply_budgets {limits offsets} {
  foreach {interface side clock pattern} $::interfaces {
    set budget [dict get $limits port $pattern]
    set offset [dict get $offsets $clock]
    lassign [dict get $budget input_ns] input_min input_max
    lassign [dict get $budget output_ns] output_min output_max
    set inputs [get_ports -quiet $pattern -filter "direction==input"]
    set outputs [get_ports -quiet $pattern -filter "direction==output"]
    set_input_delay -max [expr {$input_max + $offset}] -clock $clock $inputs
    set_input_delay -min [expr {$input_min + $offset}] -clock $clock $inputs
    set_output_delay -max [expr {$output_max - $offset}] -clock $clock $outputs
    set_output_delay -min [expr {$output_min - $offset}] -clock $clock $outputs
  }
}

# Find the worst port slack of each interface
# Gives {interface {input_setup S input_hold S output_setup S output_hold S}},
# with INF where no path is timed. Paths are searched rather than the ports'
# slack read, which OpenSTA gives as minus the arrival on an unread input.
proc port_slacks {} {
  set slacks [dict create]
  foreach {interface side clock pattern} $::interfaces {
    foreach {direction option} {input -from output -to} {
      set ports [get_ports -quiet $pattern -filter "direction==$direction"]
      foreach {check delay} {setup max hold min} {
        set worst INF
        if {[llength $ports]} {
          foreach path_end [find_timing_paths $option $ports -path_delay $delay -group_path_count 1] {
            set slack [get_property $path_end slack]
            if {$worst eq "INF" || $slack < $worst} {
              set worst $slack
            }
          }
        }
        dict set slacks $interface ${direction}_$check $worst
      }
    }
  }
  return $slacks
}
