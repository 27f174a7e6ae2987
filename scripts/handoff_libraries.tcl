# usage: tclsh scripts/handoff_libraries.tcl PLATFORM FOLDER
# PLATFORM is the flow's make output (NAME: value); its library lists are pointed at the copies in FOLDER.
lassign $argv platform_file folder

# The clock gate's falling arc is conditioned on (ENA) + (!ENA * SE), and OpenSTA then times no
# clock through a gate whose SE is held at 1. In shift the gated registers would lose their clock
# and the mean arrival would move. The condition is dropped from the gate's clock arcs, as sign-off reads them.
set condition {when : "(ENA) + (!ENA * SE)";}

set file [open $platform_file]
set text [read $file]
close $file

set patched 0
set lines {}
foreach line [split $text \n] {
  if {[regexp {^(SLOW_LIB_FILES|FAST_LIB_FILES): (.*)$} $line -> name libraries]} {
    set copies {}
    foreach library $libraries {
      if {[string match *.gz $library]} {
        lappend copies $library
        continue
      }
      set source [open $library]
      set content [read $source]
      close $source
      if {[string first $condition $content] < 0} {
        lappend copies $library
        continue
      }
      set group ""
      set type ""
      set removed 0
      set kept {}
      foreach row [split $content \n] {
        if {[regexp {^\s*(\w+)\s*\(.*\)\s*\{} $row -> opened]} {
          set group $opened
          set type ""
        }
        regexp {^\s*timing_type\s*:\s*(\w+)} $row -> type
        if {$group eq "timing" && [string match combinational* $type] && [string trim $row] eq $condition} {
          incr removed
          continue
        }
        lappend kept $row
      }
      set copy [file join $folder [file tail $library]]
      set target [open $copy w]
      puts -nonewline $target [join $kept \n]
      close $target
      puts "[file tail $library]: $removed clock gate conditions dropped"
      incr patched $removed
      lappend copies $copy
    }
    set line "$name: [join $copies]"
  }
  lappend lines $line
}
if {$patched == 0} {
  puts "FAIL no clock gate condition found in the libraries of $platform_file"
  exit 1
}

set file [open $platform_file w]
puts -nonewline $file [join $lines \n]
close $file
