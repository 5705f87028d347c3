# Flow checks

# read an SDC and fail on a name that matches nothing
proc read_constraints {file} {
  utl::teeStringBegin
  set failed [catch {read_sdc $file} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    error "constraints: $file: $message"
  }
  set misses [regexp -all -line {^\[WARNING STA-[0-9]+\] .* not found\.?$} $log]
  if {$misses > 0} {
    error "constraints: $misses names in $file match nothing"
  }
  puts "check: $file read, every name matched"
}

# fail on unconstrained endpoints, unclocked registers and loops
proc check_constrained {} {
  utl::teeStringBegin
  check_setup -verbose
  set log [string trim [utl::teeStringEnd]]
  if {$log ne ""} {
    error "constraints: check_setup is not clean"
  }
  puts "check: every endpoint constrained"
}

# fail on an instance whose supply pins are not connected
proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        continue
      }
      if {[$iterm getNet] eq "NULL"} {
        incr open
        if {$open <= 10} {
          puts "  open supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if {$open > 0} {
    error "supplies: $open supply pins are not connected"
  }
  puts "check: every supply pin connected"
}

# fail on a macro outside the core or overlapping another
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set bad 0
  foreach macro $macros {
    set box [$macro getBBox]
    if {![$macro isPlaced]
        || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "  macro [$macro getName] is unplaced or outside the core"
      incr bad
    }
    foreach other $macros {
      if {$other eq $macro || [string compare [$other getName] [$macro getName]] < 0} {
        continue
      }
      set obox [$other getBBox]
      if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax]
          && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
        puts "  macros [$macro getName] and [$other getName] overlap"
        incr bad
      }
    }
  }
  if {$bad > 0} {
    error "macros: $bad illegal macro placements"
  }
  puts "check: [llength $macros] macros legal"
}

# fail on any illegal cell placement
proc check_legal {} {
  set violations [check_placement -verbose]
  if {$violations > 0} {
    error "placement: $violations violations"
  }
  puts "check: placement legal"
}
