# PORT FIGURES
# Times the block's ports as its timing model describes them, so that the routed
# netlist and the model give the same figures if the model is right. Each input is
# timed against each clock with zero delay at the port: its setup requirement is the
# data arrival plus the setup time less the clock arrival at the register, and its
# hold requirement the clock arrival plus the hold time less the data arrival. Each
# output's clock-to-output is its arrival with zero output delay. The models carry no
# derate or uncertainty, so neither is applied on either side.
# Writes port,figure,clock,value rows in ns and pF; prefix is the ports' prefix.
proc port_figures {prefix file} {
  set_timing_derate -early 1.0 -cell_delay
  set_timing_derate -late 1.0 -cell_delay
  set_timing_derate -early 1.0 -net_delay
  set_timing_derate -late 1.0 -net_delay
  set_clock_uncertainty 0 [all_clocks]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }

  set out [open $file w]
  puts $out "port,figure,clock,value"
  set length [string length $prefix]
  foreach port [lsort -command compare_names [get_ports $prefix*]] {
    set full [get_full_name $port]
    set name [string range $full $length end]
    set direction [get_property $port direction]

    # INPUTS
    if {$direction eq "input"} {
      puts $out [format "%s,capacitance,,%.5f" $name [expr {[port_load $full] * 1e12}]]
      if {$full in $clock_ports} {
        continue
      }
      foreach clock [all_clocks] {
        set clock_name [get_name $clock]
        unset_input_delay $port
        set_input_delay 0 -clock $clock $port
        foreach {figure side} {setup max hold min} {
          foreach path_end [find_timing_paths -from $port -to $clock -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
            if {![$path_end is_check]} continue
            set arrival [$path_end data_arrival_time]
            set clock_arrival [$path_end target_clk_delay]
            set margin [$path_end margin]
            set value [expr {$figure eq "setup" ? $arrival + $margin - $clock_arrival : $clock_arrival + $margin - $arrival}]
            puts $out [format "%s,%s,%s,%.5f" $name $figure $clock_name [expr {$value * 1e9}]]
          }
        }
      }
      unset_input_delay $port
    }

    # OUTPUTS
    if {$direction eq "output"} {
      foreach clock [all_clocks] {
        set clock_name [get_name $clock]
        unset_output_delay $port
        set_output_delay 0 -clock $clock $port
        foreach {figure side} {output_max max output_min min} {
          foreach path_end [find_timing_paths -from $clock -to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
            if {![$path_end is_output_delay]} continue
            puts $out [format "%s,%s,%s,%.5f" $name $figure $clock_name [expr {[$path_end data_arrival_time] * 1e9}]]
          }
        }
      }
      unset_output_delay $port
    }
  }
  close $out
}

# Pin and wire capacitance on the port's net, which the model gives as the pin's
# capacitance.
proc port_load {name} {
  set net [get_nets $name]
  set scene [sta::cmd_scene]
  return [expr {[$net pin_capacitance $scene max] + [$net wire_capacitance $scene max]}]
}

# PORT ENVIRONMENT
# The SDC's clocks, case analysis, driving cells, loads and the false hold paths from
# its ports are read from the block's SDC line by line. Its port delays, derates,
# uncertainty and max delays are left out, because the model carries none of them. A
# prefix maps the SDC's port names to the ports of one instance in a top.
proc port_environment {sdc prefix} {
  set ::port_prefix $prefix
  if {$prefix ne ""} {
    foreach command {get_ports all_inputs all_outputs} {
      rename ::$command ::handoff_$command
    }
    proc ::get_ports {args} {
      set names {}
      foreach pattern [lindex $args end] {
        lappend names $::port_prefix$pattern
      }
      return [::handoff_get_ports {*}[lrange $args 0 end-1] $names]
    }
    proc ::all_inputs {args} {
      return [prefixed [::handoff_all_inputs {*}$args]]
    }
    proc ::all_outputs {args} {
      return [prefixed [::handoff_all_outputs {*}$args]]
    }
  }

  set file [open $sdc]
  set count 0
  foreach line [split [read $file] \n] {
    if {[regexp {^(create_clock|set_case_analysis|set_load) } $line]
        || [regexp {^set_false_path -hold -from \[get_ports } $line]} {
      uplevel #0 $line
      incr count
    }
  }
  close $file

  if {$prefix ne ""} {
    foreach command {get_ports all_inputs all_outputs} {
      rename ::$command {}
      rename ::handoff_$command ::$command
    }
  }
  if {$count == 0 || [llength [all_clocks]] == 0} {
    error "$sdc gave no clock"
  }
  set_propagated_clock [all_clocks]
}

proc prefixed {ports} {
  set found {}
  foreach port $ports {
    if {[string match $::port_prefix* [get_full_name $port]]} {
      lappend found $port
    }
  }
  return $found
}

proc compare_names {a b} {
  return [string compare [get_full_name $a] [get_full_name $b]]
}
