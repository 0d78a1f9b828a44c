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

# Give the interfaces of a mode by side and clock
# In shift every port is timed against the clock of its side, the resets
# included, and each chain's scan ports against the chain's clock: chains 0
# to 3 and 7 on clk_core, 4 on clk_cfg, 5 on clk_in and 6 on clk_nand.
proc mode_interfaces {mode} {
  switch -- $mode {
    func {
      return {
        ingest    West  clk_in   in_*
        channel   East  clk_nand ch*
        sequencer North clk_core seq_*
        config    South clk_cfg  cfg_*
      }
    }
    shift {
      return {
        ingest     West  clk_in   {in_* rst_in_n}
        channel    East  clk_nand {ch* rst_nand_n}
        sequencer  North clk_core {seq_* rst_core_n}
        config     South clk_cfg  {cfg_* rst_cfg_n}
        scan_core  South clk_core {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[7]
                                   scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[7]}
        scan_cfg   South clk_cfg  {scan_in[4] scan_out[4]}
        scan_ingest South clk_in  {scan_in[5] scan_out[5]}
        scan_nand  South clk_nand {scan_in[6] scan_out[6]}
      }
    }
  }
  error "unknown mode $mode"
}
set interfaces [mode_interfaces func]

# Read the clocks and port budgets of one mode from the limits
# Only the keys of [[timing.clock]] and [[timing.port]] tables are read, and
# an entry whose modes leave out the mode is skipped.
proc read_limits {path {mode func}} {
  set limits [dict create]
  set kind ""
  set entry {}
  set file [open $path]
  foreach line [concat [split [read $file] "\n"] {{[end]}}] {
    set line [string trim $line]
    if {[string match {\[*} $line]} {
      if {$kind ne "" && (![dict exists $entry modes] || $mode in [dict get $entry modes])} {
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

# Give the limits entry of a clock or of an interface's ports
# A clock or interface without an entry of its own, or whose port entry sets
# no budget, takes the entry named "*".
proc clock_limit {limits clock} {
  if {[dict exists $limits clock $clock]} {
    return [dict get $limits clock $clock]
  }
  return [dict get $limits clock *]
}

proc port_limit {limits pattern} {
  if {[dict exists $limits port $pattern input_ns]} {
    return [dict get $limits port $pattern]
  }
  return [dict get $limits port *]
}

# Set each clock's uncertainty from the limits
# The flat session and the model's wrapper then count the same uncertainty,
# whatever the mode's SDC sets.
proc apply_uncertainty {limits} {
  foreach clock [get_clocks *] {
    lassign [dict get [clock_limit $limits [get_name $clock]] uncertainty_ns] hold setup
    set_clock_uncertainty -setup $setup $clock
    set_clock_uncertainty -hold $hold $clock
  }
}

# Apply the uncertainty that the mode's SDC sets between two clocks
# The flat session reads the SDC, whose set_clock_uncertainty -from -to lines
# outlast apply_uncertainty, so the model's session must carry them too, or a
# port that one clock times into the other's registers is compared with
# different uncertainty. Returns the number of lines applied; a line that
# names -from or -to and does not parse fails.
proc apply_interclock_uncertainty {sdc_file} {
  if {![file readable $sdc_file]} {
    fail "cannot read $sdc_file"
    return 0
  }
  set channel [open $sdc_file]
  set applied 0
  foreach line [split [read $channel] "\n"] {
    if {![string match "set_clock_uncertainty*" [string trim $line]]} {
      continue
    }
    if {[string first "-from" $line] < 0 && [string first "-to" $line] < 0} {
      continue
    }
    if {![regexp {^\s*set_clock_uncertainty\s+-(setup|hold)\s+([0-9.]+)\s+-from\s+\[get_clocks\s+(\w+)\]\s+-to\s+\[get_clocks\s+(\w+)\]\s*$} \
        $line -> kind value from to]} {
      fail "cannot read the uncertainty line: [string trim $line]"
      continue
    }
    set_clock_uncertainty -$kind $value -from [get_clocks $from] -to [get_clocks $to]
    incr applied
  }
  close $channel
  return $applied
}

# Set each interface's budget against the mean register clock arrival
# The budgets count from the mean clock arrival at the block's registers,
# which is the offset given for each clock.
proc apply_budgets {limits offsets} {
  foreach {interface side clock pattern} $::interfaces {
    set budget [port_limit $limits $pattern]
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

# Find the worst setup and hold slack of every port in the interfaces
# Gives {port {setup S hold S}}, with INF where no path is timed, so that a
# model arc off an interface's worst path is compared too.
proc each_port_slacks {} {
  set slacks [dict create]
  foreach {interface side clock pattern} $::interfaces {
    foreach port [get_ports -quiet $pattern] {
      set option [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
      foreach {check delay} {setup max hold min} {
        set worst INF
        foreach path_end [find_timing_paths $option $port -path_delay $delay -group_path_count 1] {
          set slack [get_property $path_end slack]
          if {$worst eq "INF" || $slack < $worst} {
            set worst $slack
          }
        }
        dict set slacks [get_name $port] $check $worst
      }
    }
  }
  return $slacks
}
