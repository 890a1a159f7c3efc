# both blocks' views in one session, as a chip reads them
set work_dir $::env(WORK_DIR)
set blocks {}
source $work_dir/blocks.tcl
set failures 0

proc fail {text} {
  puts "two blocks: FAIL $text"
  incr ::failures
}

proc pass {text} {
  puts "two blocks: PASS $text"
}

proc same_names {what found expected} {
  if {[lsort $found] eq [lsort $expected]} {
    return 1
  }
  set missing [lmap name $expected { if {$name in $found} continue; set name }]
  set extra [lmap name $found { if {$name in $expected} continue; set name }]
  fail "$what: [llength $missing] pins of the pin order missing, such as {[lindex $missing 0]},\
    [llength $extra] others, such as {[lindex $extra 0]}"
  return 0
}

read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
read_lef $::env(SRAM_LEF)
read_liberty $::env(STDCELL_SLOW_LIB)
read_liberty $::env(SRAM_SLOW_LIB)

# netlists
# They are linked before the blocks' models are read, since a Liberty cell of
# the same name would take the place of the netlist's module.
set linked 1
foreach block $blocks {
  if {[catch {read_verilog [lindex $block 7]} error]} {
    fail "[lindex $block 7] does not read: $error"
    set linked 0
  }
}
if {$linked && [catch {
  read_verilog $work_dir/two_blocks.v
  link_design -hier two_blocks
} error]} {
  fail "the netlists do not link under one top: $error"
  set linked 0
}
foreach block $blocks {
  lassign $block cell ports width height lef slow fast netlist names
  if {!$linked} {
    fail "$cell: no netlist module, since the netlists did not link"
    continue
  }
  set instance [get_cells -quiet u_$cell]
  if {[llength $instance] != 1} {
    fail "$cell: no instance u_$cell in the linked top"
    continue
  }
  set module [get_property $instance ref_name]
  set pins [lmap pin [get_pins -quiet u_$cell/*] { string range [get_full_name $pin] [string length u_$cell/] end }]
  if {$module ne $cell} {
    fail "$cell: u_$cell is an instance of $module"
  } elseif {[llength $pins] != $ports} {
    fail "$cell: the module of $netlist has [llength $pins] ports, not $ports"
  } elseif {[same_names "$cell netlist" $pins $names]} {
    pass "$cell: module $cell of $netlist, $ports ports as its pin order"
  }
}

# LEF abstracts
# A LEF whose library name, the file's base name, is already loaded is left
# out with a warning alone, so each read must add a library.
foreach block $blocks {
  set lef [lindex $block 4]
  set libraries [llength [[ord::get_db] getLibs]]
  if {[catch {read_lef $lef} error]} {
    fail "$lef does not read: $error"
  } elseif {[llength [[ord::get_db] getLibs]] != $libraries + 1} {
    fail "$lef adds no library: one of the name [file rootname [file tail $lef]] is already loaded"
  }
}
set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
foreach block $blocks {
  lassign $block cell ports width height lef slow fast netlist names
  set masters {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[$master getName] eq $cell} {
        lappend masters [list [$library getName] $master]
      }
    }
  }
  if {[llength $masters] != 1} {
    fail "$cell: [llength $masters] LEF macros of that name, in {[lmap item $masters { lindex $item 0 }]}, not one"
    continue
  }
  set master [lindex $masters 0 1]
  set size [format "%.2f x %.2f" [expr {[$master getWidth] / double($units)}] [expr {[$master getHeight] / double($units)}]]
  set signals {}
  set supplies {}
  foreach term [$master getMTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
      lappend supplies [$term getName]
    } else {
      lappend signals [$term getName]
    }
  }
  if {[$master getType] ne "BLOCK"} {
    fail "$cell: the macro of $lef is of class [$master getType], not BLOCK"
  } elseif {$size ne [format "%.2f x %.2f" $width $height]} {
    fail "$cell: the macro of $lef is $size um, not [format "%.2f x %.2f" $width $height]"
  } elseif {[lsort $supplies] ne {VDD VSS}} {
    fail "$cell: the macro of $lef has the supply pins {$supplies}, not VDD and VSS"
  } elseif {[llength $signals] != $ports} {
    fail "$cell: the macro of $lef has [llength $signals] signal pins, not $ports"
  } elseif {[same_names "$cell LEF" $signals $names]} {
    pass "$cell: LEF macro $cell of $lef, $size um, $ports signal pins as its pin order, VDD and VSS"
  }
}

# Liberty models
foreach block $blocks {
  foreach liberty [lrange $block 5 6] {
    if {[catch {read_liberty $liberty} error]} {
      fail "$liberty does not read: $error"
    }
  }
}
foreach block $blocks {
  lassign $block cell ports width height lef slow fast netlist names
  set models [get_lib_cells -quiet */$cell]
  set libraries [lmap model $models { get_name [get_property $model library] }]
  if {[lsort $libraries] ne [list ${cell}_fast ${cell}_slow]} {
    fail "$cell: Liberty cells of that name in the libraries {$libraries}, not ${cell}_slow and ${cell}_fast alone"
    continue
  }
  foreach model $models library $libraries {
    # bus ports are listed beside their bits, which carry the pins
    set pins [lmap pin [get_lib_pins -of_objects $model] { get_property $pin name }]
    set bits [lmap pin $pins { if {[lsearch -glob $pins "$pin\\\[*"] >= 0} continue; set pin }]
    if {[llength $bits] != $ports} {
      fail "$cell: the Liberty cell of $library has [llength $bits] pins, not $ports"
    } elseif {[same_names "$cell Liberty $library" $bits $names]} {
      pass "$cell: Liberty cell $cell of library $library, $ports pins as its pin order"
    }
  }
}

if {[llength $blocks] != 2} {
  fail "[llength $blocks] blocks read, not two"
}
if {$failures} {
  puts "two blocks: FAIL $failures findings in the netlists, LEF abstracts and Liberty models"
  exit 1
}
puts "two blocks: PASS [join [lmap block $blocks { lindex $block 0 }] { and }] are distinct cells in netlist, LEF and Liberty"
