# Shift-mode timing views and checks

# read the flop Liberty without the clock gates' conditional fall arc
# The shift constraints hold scan_en at 1 on its port, as sign-off does. At
# every clock gate the condition of the kit's falling-only CLK to GCLK arc is
# then true, and OpenSTA disables the gate's unconditional arc for it, so no
# rising edge would reach a gated flop. Once this is called, every read of
# the timing views takes copies of the flop files, written to the folder, in
# which that arc has no condition.
proc read_mended_clock_gates {folder} {
  file mkdir $folder
  set ::mended_dir $folder
  rename ::liberty_files ::kit_liberty_files
  rename ::mended_liberty_files ::liberty_files
}

# Liberty files of one flavour and corner, the flop file mended
proc mended_liberty_files {flavour suffix} {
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
      error "shift: no clock gate arc to mend in $file"
    }
    set copy [file join $::mended_dir [file tail $file]]
    set channel [open $copy w]
    puts -nonewline $channel $text
    close $channel
    puts "shift: $count clock gate arcs mended in [file tail $file]"
    lappend files $copy
  }
  return $files
}

# fail unless the session times the shift mode
# Every SE pin of the scan flops and clock gates must hold 1, and every
# register clock pin must see a clock and both of its edges, since a pin that
# sees only one edge has lost its clock in a clock gate.
proc check_shift_mode {} {
  set enables [get_pins -of_objects [concat [get_cells -filter "ref_name =~ SDFH*"] \
    [get_cells -filter "ref_name =~ ICG*"]] -filter "name == SE"]
  set free 0
  foreach pin $enables {
    if {[sta::pin_sim_logic_value $pin] ne "1"} {
      incr free
    }
  }
  if {$free > 0} {
    error "shift: $free of [llength $enables] scan enable pins are not held at 1"
  }
  puts "check: all [llength $enables] scan enable pins held at 1"

  sta::worst_slack_cmd max
  set pins [all_registers -clock_pins]
  set unclocked {}
  foreach pin $pins {
    set edges 0
    if {[llength [get_property $pin clocks]] > 0} {
      set vertex [lindex [$pin vertices] 0]
      foreach edge {rise fall} {
        set paths [$vertex path_iterator $edge max]
        incr edges [$paths has_next]
        $paths finish
      }
    }
    if {$edges < 2} {
      lappend unclocked [get_full_name $pin]
    }
  }
  if {[llength $unclocked] > 0} {
    foreach name [lrange $unclocked 0 4] {
      puts "  not clocked: $name"
    }
    error "shift: [llength $unclocked] of [llength $pins] register clock pins are not clocked"
  }
  puts "check: all [llength $pins] register clock pins clocked"
  check_constrained
}
