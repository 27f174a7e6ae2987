# usage: VIEWS_VIEW=lef|spef|slow|fast VIEWS_ODB=... VIEWS_PLATFORM=... VIEWS_OUT=... openroad -exit scripts/write_views.tcl
# The Liberty views read the SPEF already in VIEWS_OUT.
set root [file normalize [file join [file dirname [info script]] ..]]
set view $::env(VIEWS_VIEW)
set out $::env(VIEWS_OUT)

# platform files as the flow's make prints them (NAME: value)
set platform [dict create]
set file [open $::env(VIEWS_PLATFORM)]
foreach line [split [read $file] \n] {
  if {[regexp {^(\w+): (.*)$} $line -> name value]} {
    dict set platform $name [string trim $value]
  }
}
close $file
foreach name {SLOW_LIB_FILES FAST_LIB_FILES RCX_RULES PLATFORM_DIR} {
  if {![dict exists $platform $name] || [dict get $platform $name] eq ""} {
    error "$name not found in $::env(VIEWS_PLATFORM)"
  }
}

# corner libraries
set corner_libs [dict create slow SLOW_LIB_FILES fast FAST_LIB_FILES]
set corner_tags [dict create slow ss fast ff]
if {[dict exists $corner_libs $view]} {
  source [file join [dict get $platform PLATFORM_DIR] liberty_suppressions.tcl]
  foreach library [dict get $platform [dict get $corner_libs $view]] {
    read_liberty $library
  }
}

read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]

switch $view {
  lef {
    write_abstract_lef -bloat_occupied_layers $out/aec.lef
    set die [$block getDieArea]
    puts [format "aec.lef: %.3f x %.3f um, %d pins" [expr {[$die dx] / 1000.0}] [expr {[$die dy] / 1000.0}] \
      [llength [$block getBTerms]]]
  }

  spef {
    # same extraction as the flow's final report
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file [dict get $platform RCX_RULES]
    write_spef $out/aec.spef
    if {![file exists $out/aec.spef]} {
      error "OpenRCX wrote no SPEF for [$block getName], which has no routed nets"
    }
  }

  slow -
  fast {
    set missing {}
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {[[$inst getMaster] getType] in {CORE CORE_TIEHIGH CORE_TIELOW BLOCK}
          && ![llength [get_lib_cells -quiet */$master]]} {
        lappend missing $master
      }
    }
    if {[llength $missing]} {
      error "no $view Liberty for [lsort -unique $missing]"
    }

    read_spef $out/aec.spef

    # every driver with a load must be annotated, or its net is timed without wire
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    set bare {}
    set unloaded 0
    foreach line [split $annotation \n] {
      set name [string trim $line]
      if {$name eq "" || [string match Found* $name]} {
        continue
      }
      if {[llength [get_ports -quiet $name]]} {
        set net [get_nets -quiet $name]
      } else {
        set net [get_nets -quiet -of_objects [get_pins $name]]
      }
      if {$net ne "" && [llength [sta::net_load_pins $net]]} {
        lappend bare $name
      } else {
        incr unloaded
      }
    }
    if {[llength $bare]} {
      error "[llength $bare] loaded drivers have no parasitics in aec.spef: [lrange $bare 0 9]"
    }
    puts "aec.spef: every loaded driver annotated, $unloaded drivers without a load"

    # Inputs get an ideal transition instead of the driving cell in func.sdc, because
    # write_timing_model counts the clock port's driver into every arc. The driving cell is left
    # out while the file is sourced, since set_input_transition does not remove one once set.
    set ::clock_tree_built 1
    rename set_driving_cell sdc_set_driving_cell
    proc set_driving_cell {args} {}
    source [file join $root constraints func.sdc]
    rename set_driving_cell {}
    rename sdc_set_driving_cell set_driving_cell
    set_input_transition 0 [all_inputs]

    set tag [dict get $corner_tags $view]
    write_timing_model -library_name aec_$tag -cell_name aec $out/aec_$tag.lib
    puts "aec_$tag.lib: [llength [dict get $platform [dict get $corner_libs $view]]] libraries, [llength [all_inputs]] inputs, [llength [all_outputs]] outputs"
  }

  default {
    error "unknown view $view"
  }
}
