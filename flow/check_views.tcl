# Read-back check of the hand-off views
# One corner's cells are enough, since the netlist is only linked.
set timing_corner slow_1p08V_125C
source flow/settings.tcl
set views build/views
if {[info exists ::env(VIEWS_FOLDER)]} {
  set views $::env(VIEWS_FOLDER)
}
set failures 0
proc check {condition message} {
  global failures
  if {[uplevel 1 [list expr $condition]]} {
    puts "views: ok, $message"
  } else {
    puts "views: FAIL $message"
    incr failures
  }
}

# count the pads of each port and supply in the pad list
set signals {}
set pad_counts {}
set pad_list [open doc/pad_list.rst]
foreach line [split [read $pad_list] \n] {
  if {[regexp {^\d+\s.*\su_pad\S*\s+\S+\s+`*([^`\s]+)`*\s+(signal|supply)\s*$} $line -> name kind]} {
    dict incr pad_counts $name
    if {$kind eq "signal"} {
      lappend signals $name
    }
  }
}
close $pad_list
set pad_count [tcl::mathop::+ {*}[dict values $pad_counts]]
check {$pad_count == 68} "the pad list gives $pad_count pads on [dict size $pad_counts] ports and supplies"

# link the netlist
read_verilog $views/$design.v
link_design $design
set block [ord::get_db_block]
set ports [lsort [lmap bterm [$block getBTerms] {$bterm getName}]]
check {$ports eq [lsort $signals]} "$views/$design.v links with [llength [$block getInsts]] cells and [llength $ports] ports"

# read the abstract
read_lef $views/$design.lef
set master [[ord::get_db] findMaster $design]
check {$master ne "NULL"} "$views/$design.lef holds the macro $design"
if {$master ne "NULL"} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  check {$width == $die_size && $height == $die_size} "the abstract is $width x $height um, the die $die_size um"
  set pins {}
  foreach mterm [$master getMTerms] {
    dict set pins [$mterm getName] [llength [$mterm getMPins]]
  }
  set pin_count [tcl::mathop::+ {*}[dict values $pins]]
  set same [expr {[dict size $pins] == [dict size $pad_counts]}]
  dict for {name count} $pad_counts {
    if {![dict exists $pins $name] || [dict get $pins $name] != $count} {
      set same 0
      puts "views: $name has [expr {[dict exists $pins $name] ? [dict get $pins $name] : 0}] pins in the abstract, $count pads in the pad list"
    }
  }
  check $same "the abstract has $pin_count pins on [dict size $pins] ports and supplies, as the pad list"
}

# read each timing model
foreach corner [list $slow_corner $fast_corner] {
  set library ${design}_$corner
  read_liberty $views/$library.lib
  set cell [get_lib_cells -quiet $library/$design]
  check {[llength $cell] == 1} "$views/$library.lib holds the cell $design"
  # Buses are listed beside their bits and are left out.
  set listed [lmap pin [get_lib_pins -quiet $library/$design/*] {get_property $pin name}]
  set names {}
  foreach name $listed {
    if {"$name\[0\]" ni $listed} {
      lappend names $name
    }
  }
  set names [lsort $names]
  check {$names eq [lsort [dict keys $pad_counts]]} "$views/$library.lib has [llength $names] pins, as the pad list's ports and supplies"
}

if {$failures} {
  puts "views: FAIL $failures read-back checks"
  exit 1
}
puts "views: read-back PASS"
