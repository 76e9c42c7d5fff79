source flow/settings.tcl

# A session with CORNER set writes that corner's timing model and loads only its
# libraries, because with several corners loaded every model takes the slow corner's
# clock-to-output. Without CORNER it writes the constraints of MODE and, in func mode,
# the physical views.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]
set mode   [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set handoff_dir $flow_dir/handoff
foreach name $corners {
  set spef($name) $flow_dir/6_final_$name.spef
  if {![file exists $spef($name)]} {
    stop "$spef($name) is missing"
  }
}
file mkdir $handoff_dir

# VIEW CHECK
proc check_views {names} {
  global handoff_dir
  foreach name $names {
    set file $handoff_dir/$name
    if {![file exists $file]} {
      stop "$file was not written"
    }
    if {[file size $file] == 0} {
      stop "$file is empty"
    }
    puts [format "%-20s %12d bytes" $name [file size $file]]
  }
}

# TIMING MODEL
if {$corner ne ""} {
  if {$corner ni $corners} {
    stop "unknown corner $corner"
  }
  set view ${design_name}_$corner.lib
  file delete $handoff_dir/$view
  set corners [list $corner]
  read_checkpoint 6_final
  set ::clock_tree_built 1

  # write_timing_model adds the clock port's driving cell to every arc, so the SDC's
  # driving cells are skipped while it is read.
  rename set_driving_cell flow_set_driving_cell
  proc set_driving_cell {args} {}
  read_constraints func
  rename set_driving_cell {}
  rename flow_set_driving_cell set_driving_cell

  # A SPEF node of a net that shares its name with an instance is taken for a pin of
  # that instance and dropped, so a partly annotated driver stops the model.
  read_spef -corner $corner $spef($corner)
  sta::redirect_string_begin
  report_parasitic_annotation
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] || $partial} {
    stop "$spef($corner) leaves drivers partly annotated:\n$annotation"
  }

  write_timing_model -scene $corner -library_name ${design_name}_$corner -cell_name $design_name $handoff_dir/$view

  # EARLY VIEW
  # The model writer gives each output one table, from its latest path, and the top
  # would read that for hold too. Outputs fed from several registers, such as
  # reg_rdata, arrive up to 0.08 ns earlier on their fastest path. A second view for
  # read_liberty -min moves each output table by the difference between the earliest
  # and the latest arrival at the SDC's load, timed without derates as the writer
  # times the first. The load only acts on the output stage, which both paths share,
  # and OpenSTA did not follow a changed load on a routed port here.
  set min_view ${design_name}_${corner}_min.lib
  file delete $handoff_dir/$min_view
  set_timing_derate -early 1.0 -cell_delay
  set_timing_derate -late 1.0 -cell_delay
  set_timing_derate -early 1.0 -net_delay
  set_timing_derate -late 1.0 -net_delay
  set file [open $handoff_dir/$view]
  set text [read $file]
  close $file
  set lines {}
  set pin ""
  set direction ""
  foreach line [split $text \n] {
    if {[regexp {^library \((\S+)\)} $line -> name]} {
      set line "library (${name}_min) \{"
    } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
      set pin $name
      set direction ""
    } elseif {[regexp {^\s*direction : (\S+);} $line -> direction]} {
    } elseif {[regexp {^\s*(cell_rise|cell_fall)\(} $line -> table] && $direction eq "output"} {
      set transition [expr {$table eq "cell_rise" ? "rise" : "fall"}]
    } elseif {[regexp {^(\s*)values\("([^"]+)"\)} $line -> indent values] && [info exists transition]} {
      set port [get_ports $pin]
      foreach side {min max} {
        set path_end [find_timing_paths -${transition}_to $port -path_delay $side -group_path_count 1]
        if {[llength $path_end] != 1} {
          stop "$pin has no $transition path"
        }
        set arrival($side) [$path_end data_arrival_time]
      }
      set shift [expr {($arrival(min) - $arrival(max)) * 1e9}]
      set arrivals {}
      foreach value [split $values ,] {
        lappend arrivals [format %.5f [expr {$value + $shift}]]
      }
      set line [format {%svalues("%s");} $indent [join $arrivals ,]]
      unset transition
    }
    lappend lines $line
  }
  set file [open $handoff_dir/$min_view w]
  puts -nonewline $file [join $lines \n]
  close $file
  check_views [list $view $min_view]
  exit
}

# CONSTRAINTS
set sdc_view ${design_name}_$mode.sdc
set physical_views [list $design_name.lef $design_name.v]
foreach name $corners {
  lappend physical_views ${design_name}_$name.spef
}
set views [expr {$mode eq "func" ? [concat $sdc_view $physical_views] : $sdc_view}]
foreach view $views {
  file delete $handoff_dir/$view
}
read_checkpoint 6_final
set ::clock_tree_built 1
read_constraints $mode
write_sdc -no_timestamp $handoff_dir/$sdc_view
if {$mode ne "func"} {
  check_views $views
  exit
}

# ABSTRACT
# -bloat_occupied_layers also covers TopMetal1, where the block has nothing but its
# supply pins, so only the obstructions on the routing layers are kept.
set lef $handoff_dir/$design_name.lef
write_abstract_lef -bloat_occupied_layers $lef
set file [open $lef]
set text [read $file]
close $file
set at [string first "\n  OBS\n" $text]
if {$at < 0} {
  stop "$lef has no obstructions"
}
set obstructions [string range $text $at end]
foreach {entry layer} [regexp -all -inline {\n    LAYER (\S+) ;\n[^\n]*} $obstructions] {
  if {$layer ni $track_layers} {
    set obstructions [string map [list $entry ""] $obstructions]
  }
}
set file [open $lef w]
puts -nonewline $file "[string range $text 0 [expr {$at - 1}]]$obstructions"
close $file

# NETLIST
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] eq "CORE_SPACER"} {
      lappend physical_cells [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_cells $handoff_dir/$design_name.v

# PARASITICS
# cp, because Tcl's file copy copies a link as a link.
foreach name $corners {
  exec cp $spef($name) $handoff_dir/${design_name}_$name.spef
}

check_views $views
