# usage: VIEWS_VIEW=lef|ss|ff VIEWS_ODB=... VIEWS_PLATFORM=... VIEWS_OUT=... [VIEWS_SPEF=... VIEWS_SDC=... VIEWS_MODEL=...]
#   openroad -exit scripts/write_views.tcl
set view $::env(VIEWS_VIEW)

# platform files as the flow's make prints them (NAME: value)
set platform [dict create]
set file [open $::env(VIEWS_PLATFORM)]
foreach line [split [read $file] \n] {
  if {[regexp {^(\w+): (.*)$} $line -> name value]} {
    dict set platform $name [string trim $value]
  }
}
close $file
foreach name {SLOW_LIB_FILES FAST_LIB_FILES PLATFORM_DIR} {
  if {![dict exists $platform $name] || [dict get $platform $name] eq ""} {
    error "$name not found in $::env(VIEWS_PLATFORM)"
  }
}

# corner libraries
set corner_libs [dict create ss SLOW_LIB_FILES ff FAST_LIB_FILES]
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
    # The abstract covers the bounding box of the block's shapes on every used layer, and the
    # lowest shapes stop short of the die edge. An obstruction over the die, which is not
    # saved, widens that box to the whole outline.
    set die [$block getDieArea]
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M1] [$die xMin] [$die yMin] [$die xMax] [$die yMax]
    foreach name {core_clk fab_clk} {
      [$block findBTerm $name] setSigType CLOCK
    }
    write_abstract_lef -bloat_occupied_layers $::env(VIEWS_OUT)/aec.lef
    puts [format "aec.lef: %.3f x %.3f um, %d pins" [expr {[$die dx] / 1000.0}] [expr {[$die dy] / 1000.0}] \
      [llength [$block getBTerms]]]

    # the SRAM views are abstracts, so the block's GDS holds no layout of them
    set macros {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        dict incr macros [[$inst getMaster] getName]
      }
    }
    puts "macros [join [lmap {master count} $macros {format "%d %s" $count $master}] {, }]"
  }

  ss -
  ff {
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

    read_spef $::env(VIEWS_SPEF)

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
      error "[llength $bare] loaded drivers have no parasitics in [file tail $::env(VIEWS_SPEF)]: [lrange $bare 0 9]"
    }
    puts "[file tail $::env(VIEWS_SPEF)]: every loaded driver annotated, $unloaded drivers without a load"

    # Inputs get an ideal transition instead of the driving cell in the SDC, because
    # write_timing_model counts the clock port's driver into every arc. The driving cell is left
    # out while the file is sourced, since set_input_transition does not remove one once set.
    set ::aec_corner $view
    rename set_driving_cell sdc_set_driving_cell
    proc set_driving_cell {args} {}
    source $::env(VIEWS_SDC)
    rename set_driving_cell {}
    rename sdc_set_driving_cell set_driving_cell
    set_input_transition 0 [all_inputs]
    foreach clock [all_clocks] {
      set_propagated_clock $clock
    }
    set_operating_conditions -analysis_type on_chip_variation

    write_timing_model -library_name aec_$view -cell_name aec $::env(VIEWS_MODEL)
    puts "[file tail $::env(VIEWS_MODEL)]: [llength [dict get $platform [dict get $corner_libs $view]]] libraries, [llength [all_inputs]] inputs, [llength [all_outputs]] outputs"

    # leakage does not depend on activity, so the default activity serves
    with_output_to_variable power { report_power }
    if {![regexp -line {^Total\s+\S+\s+\S+\s+(\S+)} $power -> leakage]
        || ![regexp -line {^Macro\s+\S+\s+\S+\s+(\S+)} $power -> macro_leakage]} {
      error "no leakage in report_power"
    }
    puts [format "leakage at %s: %.3f mW, %.3f mW of it the SRAMs'" [string toupper $view] \
      [expr {$leakage * 1e3}] [expr {$macro_leakage * 1e3}]]
  }

  default {
    error "unknown view $view"
  }
}
