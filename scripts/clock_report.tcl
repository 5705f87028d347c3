# Clock tree, clock arrival and power units of a level

# stop with a reason
proc fail {message} {
  puts "clock_report FAIL: $message"
  exit 1
}

foreach name {CLOCK_REPORT_PART LEVEL DB SDC OUTPUT FLOW_HOME} {
  if {![info exists ::env($name)]} {
    puts "clock_report FAIL: $name is not set"
    exit 2
  }
}
set part $::env(CLOCK_REPORT_PART)
set level $::env(LEVEL)
set root [file normalize [file join [file dirname [info script]] ..]]
if {$level ni {egcf_tile egcf_top}} {
  fail "LEVEL must be egcf_tile or egcf_top, not $level"
}
if {$part ni {structure arrivals}} {
  fail "CLOCK_REPORT_PART must be structure or arrivals, not $part"
}
foreach file [list $::env(DB) $::env(SDC)] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

# instance or pin name without the netlist's escapes
proc plain {name} {
  return [string map {\\ {}} $name]
}

# clocks and their ports, from the constraints
proc clock_ports {sdc} {
  set channel [open $sdc]
  set text [read $channel]
  close $channel
  set pairs {}
  foreach {line clock port} [regexp -all -inline -line {^create_clock -name (\S+) .*\[get_ports (\S+)\]} $text] {
    lappend pairs $clock $port
  }
  if {[llength $pairs] == 0} {
    fail "no create_clock on a port in $sdc"
  }
  return $pairs
}

# trace every clock network from its port
# Fills ::tree (instance: clock, kind, master) and ::sinks (pin: clock,
# group, inversions, database name). Buffers and inverters pass the clock
# on, and a clock gate passes it from CLK to GCLK. A register clock pin or
# a macro pin ends a branch. Any other load stops the report, since its
# arrival would need a rule of its own.
proc trace_clocks {block pairs} {
  set ::tree [dict create]
  set ::sinks [dict create]
  foreach {clock port} $pairs {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      fail "clock port $port is missing or unconnected"
    }
    set queue [list [list [$bterm getNet] 0]]
    while {[llength $queue] > 0} {
      lassign [lindex $queue 0] net inversions
      set queue [lrange $queue 1 end]
      foreach other [$net getBTerms] {
        if {[$other getIoType] eq "OUTPUT"} {
          fail "$clock reaches the output port [$other getName]"
        }
      }
      foreach iterm [$net getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] ne "INPUT"} {
          continue
        }
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        set name [$inst getName]
        set pin "[plain $name]/[$mterm getName]"
        if {[[$inst getMaster] isBlock]} {
          set group [expr {$master_name eq "egcf_tile" ? "tile" : "register_file"}]
          dict set ::sinks $pin [list $clock $group $inversions $name/[$mterm getName]]
        } elseif {[string match ICG* $master_name]} {
          if {[$mterm getName] ne "CLK"} {
            fail "$clock reaches the enable $pin of a clock gate"
          }
          dict set ::tree [plain $name] [list $clock gate $master_name]
          lappend queue [list [[$inst findITerm GCLK] getNet] $inversions]
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master_name]} {
          set inverting [regexp {^(INV|CKINV)} $master_name]
          set kind [expr {$inverting ? "inverter" : "buffer"}]
          if {!$inverting && [string match clock_delay* $name]} {
            set kind delay
          }
          dict set ::tree [plain $name] [list $clock $kind $master_name]
          set output [[$inst getFirstOutput] getNet]
          if {$output ne "NULL"} {
            lappend queue [list $output [expr {$inversions + $inverting}]]
          }
        } elseif {[$mterm getSigType] eq "CLOCK"} {
          if {![regexp {^(SDFH|DFFH|DFFASRH)} $master_name]} {
            fail "$clock reaches $pin of $master_name, which is not a rising-edge flop"
          }
          dict set ::sinks $pin [list $clock register $inversions $name/[$mterm getName]]
        } else {
          fail "$clock reaches the data pin $pin of $master_name"
        }
      }
    }
  }
  puts "clock_report: [dict size $::tree] clock-tree cells, [dict size $::sinks] clock pins"
}

set output [open $::env(OUTPUT).partial w]
puts $output [list level $level $part $::env(DB)]

if {$part eq "structure"} {
  read_db $::env(DB)
  set block [ord::get_db_block]
  trace_clocks $block [clock_ports $::env(SDC)]

  # name the units by the first level of the hierarchy
  if {$level eq "egcf_top"} {
    set units {
      stream[*].u_gearbox gearboxes
      stream[*].u_sram register_file_wrappers
      u_sequencer read_sequencer
      u_timer crossing_timer
      u_packer output_packer
      u_config configuration_ring
      u_core_reset_sync reset_synchronizers
      u_ring_reset_sync reset_synchronizers
    }
  } else {
    set units {
      window window
      local_maximum local_maximum
      window_sums window_sums
      gen_point[*].gen_variable[*].ratio_test ratio_tests
      seed_extract seed_extract
      seed_control seed_control
      object_select object_select
      object_sequencer object_sequencer
    }
  }

  # sort an instance into its first-pass bucket, or "repair" for a repair cell
  # Names follow the flow: OpenROAD's repair cells (place, wire, input, ...),
  # the timing ECO's slew repeaters (eco_slew_), hold buffers, the tree's
  # clock_ cells and Yosys's _N_ and $_ names for the level's own logic
  # outside the units.
  set repair_pattern {^((place|wire|load_slew|input|output|rebuffer|split|clone|eco_slew_)[0-9]+|scan_en_port_buffer[0-9]*)$}
  proc first_bucket {inst} {
    set master [$inst getMaster]
    set name [plain [$inst getName]]
    set tail [lindex [split $name /] end]
    if {[$master isBlock]} {
      switch -- [$master getName] {
        egcf_tile { return tiles }
        fakeregfile_64x64 { return register_files }
      }
      fail "macro $name of unknown master [$master getName]"
    }
    if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
      return taps_and_fillers
    }
    if {[dict exists $::tree $name]} {
      return clock_tree
    }
    if {[regexp {^hold[0-9]+$} $tail]} {
      return hold_buffers
    }
    if {[regexp $::repair_pattern $tail]} {
      return repair
    }
    return [unit_of $name]
  }

  # unit of a cell by its name, "own_logic" outside the units
  proc unit_of {name} {
    set parts [split $name /]
    if {[llength $parts] == 1} {
      if {[regexp {^_[0-9]+_$} $name] || [string first {$_} $name] >= 0} {
        return own_logic
      }
      if {[string match clock_* $name]} {
        fail "$name is named as a clock-tree cell but is not on a clock network"
      }
      fail "unknown instance $name"
    }
    regsub -all {\[[0-9]+\]} [lindex $parts 0] {[*]} prefix
    if {![dict exists $::units $prefix]} {
      fail "instance $name is in no known unit ($prefix)"
    }
    return [dict get $::units $prefix]
  }

  # cells that a repair chain passes through
  proc transparent {inst} {
    set tail [lindex [split [plain [$inst getName]] /] end]
    return [expr {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
      && ([regexp {^hold[0-9]+$} $tail] || [regexp $::repair_pattern $tail])}]
  }

  # unit an end of a repair chain belongs to: a unit, "tile", "port" or ""
  proc end_unit {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      return [expr {[$master getName] eq "egcf_tile" ? "tile" : "register_file_wrappers"}]
    }
    set name [plain [$inst getName]]
    if {[dict exists $::tree $name]} {
      return clock_tree
    }
    set bucket [first_bucket $inst]
    if {$bucket in {repair hold_buffers taps_and_fillers}} {
      return ""
    }
    return $bucket
  }

  # bucket of a repair cell by what it connects
  # A chain of repair and hold buffers that reaches a tile pin repeats the
  # signal to the tiles. Otherwise the cell goes to the unit of its loads
  # when they share one, else to the unit of the chain's driver.
  proc repair_bucket {inst} {
    set loads {}
    set touches_tile 0
    set queue {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend queue [$iterm getNet]
      }
    }
    set seen [dict create]
    while {[llength $queue] > 0} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      if {[dict exists $seen $net]} {
        continue
      }
      dict set seen $net 1
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
          lappend loads port
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        if {[transparent $load]} {
          set next [[$load getFirstOutput] getNet]
          if {$next ne "NULL"} {
            lappend queue $next
          }
          continue
        }
        set unit [end_unit $load]
        if {$unit eq "tile"} {
          set touches_tile 1
        } elseif {$unit ne ""} {
          lappend loads $unit
        }
      }
    }

    # walk up the chain to its driver
    set driver ""
    set current $inst
    for {set step 0} {$step < 1000 && [transparent $current]} {incr step} {
      set input ""
      foreach iterm [$current getITerms] {
        if {[$iterm isInputSignal]} {
          set input [$iterm getNet]
          break
        }
      }
      if {$input eq "" || $input eq "NULL"} {
        break
      }
      set source ""
      foreach iterm [$input getITerms] {
        if {[$iterm isOutputSignal]} {
          set source [$iterm getInst]
        }
      }
      if {$source eq ""} {
        set driver port
        foreach bterm [$input getBTerms] {
          set driver port:[$bterm getName]
        }
        break
      }
      if {![transparent $source]} {
        set driver [end_unit $source]
        break
      }
      set current $source
    }
    if {$driver eq "tile"} {
      set touches_tile 1
    }

    if {$touches_tile} {
      return [list repeaters_to_tiles tile]
    }
    set units [lsort -unique [lsearch -all -inline -not -exact $loads port]]
    if {[llength $units] == 1} {
      return [list [lindex $units 0] loads]
    }
    if {$driver ne "" && ![string match port* $driver]} {
      return [list $driver driver]
    }
    set name [plain [$inst getName]]
    if {[string first / $name] >= 0} {
      return [list [unit_of $name] hierarchy]
    }
    return [list other_repair_buffers [expr {$driver eq "" ? "none" : $driver}]]
  }

  # put every instance in one bucket
  set counts [dict create]
  foreach inst [$block getInsts] {
    set bucket [first_bucket $inst]
    set how -
    if {$bucket eq "repair"} {
      lassign [repair_bucket $inst] bucket how
    }
    dict incr counts $bucket
    puts $output [list instance $bucket [[$inst getMaster] getName] [plain [$inst getName]] $how]
  }
  dict for {bucket count} $counts {
    puts "clock_report: $bucket $count"
  }

  # list the clock-tree cells and clock pins
  dict for {name entry} $::tree {
    puts $output [list tree {*}$entry $name]
  }
  dict for {pin entry} $::sinks {
    puts $output [list sink {*}[lrange $entry 0 1] $pin]
  }

  # count the hold-repair cells of each stage against the stage before
  # Stage databases are read with odb alone, one at a time.
  set previous {}
  foreach entry $::env(STAGE_DBS) {
    if {![regexp {^([^=]+)=(.+)$} $entry -> label path]} {
      fail "stage entry $entry is not label=path"
    }
    if {![file readable $path]} {
      fail "cannot read the $label database $path"
    }
    set database [odb::dbDatabase_create]
    odb::read_db $database $path
    set holds {}
    foreach inst [[[$database getChip] getBlock] getInsts] {
      set name [plain [$inst getName]]
      if {[regexp {^hold[0-9]+$} [lindex [split $name /] end]]} {
        lappend holds $name
      }
    }
    odb::dbDatabase_destroy $database
    set holds [lsort -unique $holds]
    set added 0
    foreach name $holds {
      if {[lsearch -sorted -exact $previous $name] < 0} {
        incr added
      }
    }
    set removed 0
    foreach name $previous {
      if {[lsearch -sorted -exact $holds $name] < 0} {
        incr removed
      }
    }
    puts $output [list stage $label [llength $holds] $added $removed $path]
    puts "clock_report: stage $label: [llength $holds] hold cells, $added added, $removed removed"
    set previous $holds
  }
}

if {$part eq "arrivals"} {
  foreach name {MODE CORNER SPEF} {
    if {![info exists ::env($name)]} {
      fail "$name is not set"
    }
  }
  set mode $::env(MODE)
  set corner $::env(CORNER)
  set spef $::env(SPEF)
  if {![file readable $spef]} {
    fail "cannot read $spef"
  }
  read_db $::env(DB)
  set block [ord::get_db_block]

  # find the flavours in the database
  set flavours {}
  foreach inst [$block getInsts] {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> tag]} {
      dict set flavours ${tag}VT 1
    }
  }
  set ::env(FLOW_VT) [dict keys $flavours]
  source [file join $root flow common platform.tcl]
  source [file join $root flow common checks.tcl]

  # read the flop Liberty without the clock gates' conditional fall arc in shift mode
  # The shift constraints hold scan_en at 1, which makes the condition of the
  # kit's falling-only CLK to GCLK arc true, and OpenSTA then disables the
  # gate's unconditional arc, so no rising edge would reach a gated flop.
  # The Vt stage times shift mode on the same copies. CLOCK_REPORT_KIT_LIBERTY
  # reads the kit's files as they are, for the self-test.
  if {$mode eq "shift" && ![info exists ::env(CLOCK_REPORT_KIT_LIBERTY)]} {
    set mended_dir [file join [file dirname $::env(OUTPUT)] liberty]
    file mkdir $mended_dir
    rename liberty_files kit_liberty_files
    proc liberty_files {flavour suffix} {
      set files {}
      foreach file [kit_liberty_files $flavour $suffix] {
        if {![string match *_SEQ_* [file tail $file]]} {
          lappend files $file
          continue
        }
        set channel [open $file]
        set text [read $channel]
        close $channel
        set count [regsub -all {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} \
          $text {\1} text]
        if {$count == 0} {
          fail "no clock gate arc to mend in $file"
        }
        set copy [file join $::mended_dir [file tail $file]]
        set channel [open $copy w]
        puts -nonewline $channel $text
        close $channel
        puts "clock_report: $count clock gate arcs mended in [file tail $file]"
        lappend files $copy
      }
      return $files
    }
  }
  read_timing_views $corner
  if {$level eq "egcf_top"} {
    if {![info exists ::env(TILE_VIEWS)]} {
      fail "TILE_VIEWS is not set"
    }
    set tile_lib [file join $::env(TILE_VIEWS) egcf_tile_[string tolower $corner_suffix($corner)].lib]
    foreach file [list $library_dir/fakeregfile_64x64.lib $tile_lib] {
      if {![file readable $file]} {
        fail "cannot read $file"
      }
      read_liberty $file
    }
  }

  # read the constraints of the built tree
  set ::clock_tree_built 1
  read_constraints $::env(SDC)
  set_propagated_clock [all_clocks]

  # read the parasitics with the divider that the SPEF names
  set channel [open $spef]
  set divider /
  for {set line 0} {$line < 50 && [gets $channel text] >= 0} {incr line} {
    if {[regexp {^\*DIVIDER\s+(\S)} $text -> divider]} {
      break
    }
  }
  close $channel
  sta::set_path_divider $divider
  read_spef $spef
  puts $output [list parasitics $spef]
  sta::set_path_divider /
  utl::teeStringBegin
  report_parasitic_annotation
  set annotation [utl::teeStringEnd]
  if {![regexp {Found 0 unannotated drivers} $annotation]} {
    fail "$spef leaves drivers unannotated: [string trim $annotation]"
  }

  # match the timer's registers with the traced clock pins
  set pairs [clock_ports $::env(SDC)]
  trace_clocks $block $pairs
  set registers [dict create]
  foreach pin [all_registers -clock_pins] {
    dict set registers [plain [get_full_name $pin]] 1
  }
  foreach pin [dict keys $registers] {
    if {![dict exists $::sinks $pin]} {
      fail "register clock pin $pin is on no clock network traced from a clock port"
    }
  }
  dict for {pin entry} $::sinks {
    if {[lindex $entry 1] eq "register" && ![dict exists $registers $pin]} {
      fail "$pin ends a clock branch but the timer does not count it as a register"
    }
  }

  # measure the arrival at every clock pin from its clock's port
  # Each figure is midway between the early and the late arrival of the
  # rising edge at the pin, less the same edge at the port.
  proc finite {value} {
    return [expr {[string is double -strict $value] && abs($value) < 1e20}]
  }
  set ports [dict create {*}$pairs]
  set missing 0
  set measured 0
  dict for {pin entry} $::sinks {
    lassign $entry clock group inversions database_name
    set port_pin [sta::get_port_pin [get_ports [dict get $ports $clock]]]
    set edge [expr {$inversions % 2 ? "fall" : "rise"}]
    set sta_pin [sta::find_pin $database_name]
    if {$sta_pin eq "NULL" || $sta_pin eq ""} {
      fail "the timer has no pin $database_name"
    }
    set early [get_property $sta_pin arrival_min_rise]
    set late [get_property $sta_pin arrival_max_rise]
    set port_early [get_property $port_pin arrival_min_$edge]
    set port_late [get_property $port_pin arrival_max_$edge]
    if {![finite $early] || ![finite $late] || ![finite $port_early] || ![finite $port_late]} {
      puts $output [list missing $clock $group $pin]
      incr missing
      if {$missing <= 10} {
        puts "clock_report: no $clock arrival at $pin"
      }
      continue
    }
    puts $output [list arrival $clock $group $pin [expr {$early - $port_early}] [expr {$late - $port_late}]]
    incr measured
  }

  # write the constraints' own mean, which the summary holds the register mean to
  foreach {clock port} $pairs {
    puts $output [list mean $clock [mean_clock_arrival $clock]]
  }
  puts "clock_report: $measured clock pins with an arrival, $missing without"
}

puts $output [list end]
close $output
file rename -force $::env(OUTPUT).partial $::env(OUTPUT)
puts "clock_report: wrote $::env(OUTPUT)"
if {$part eq "arrivals" && $missing > 0} {
  fail "$missing clock pins have no arrival in $mode mode at $corner"
}
