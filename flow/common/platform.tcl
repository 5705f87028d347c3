# ASAP7 views

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set library_dir $platform_dir/lib/NLDM

# Vt flavours in use, the first one for flops
set vt_flavours $::env(FLOW_VT)

# flavour of the clock tree's cells
# A flavour that only the tree uses is read as well, and kept from repair.
set clock_flavour [expr {[info exists ::env(FLOW_CLOCK_VT)] ? $::env(FLOW_CLOCK_VT) : [lindex $vt_flavours 0]}]
set view_flavours [lsort -unique [concat $vt_flavours [list $clock_flavour]]]

# Liberty corner of each analysis corner
array set corner_suffix {slow SS fast FF typical TT}

# Liberty files of one flavour and corner, as the platform lists them
proc liberty_files {flavour suffix} {
  global library_dir
  set files {}
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    lappend files $library_dir/asap7sc7p5t_${group}_${flavour}_${suffix}_nldm_$release.lib.gz
  }
  lappend files $library_dir/asap7sc7p5t_SEQ_${flavour}_${suffix}_nldm_220123.lib
  return $files
}

# cells excluded from sizing and buffering
# The platform's list, with the scan flops allowed so that repair can size them.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* SDFL* DFFHQx4*}
if {$clock_flavour ni $vt_flavours} {
  lappend dont_use_cells *_ASAP7_75t_[string map {VT {}} $clock_flavour]
}

# short tag of a flavour (RVT -> R)
proc vt_tag {flavour} {
  return [string map {VT {}} $flavour]
}

# read the technology and the cell LEF of every flavour
proc read_cell_views {} {
  global platform_dir view_flavours
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach flavour $view_flavours {
    read_lef $platform_dir/lef/asap7sc7p5t_28_[vt_tag $flavour]_1x_220121a.lef
  }
}

# read the cell LEF of a flavour that a database read from an earlier stage lacks
proc read_missing_cell_views {} {
  global platform_dir view_flavours
  foreach flavour $view_flavours {
    set tag [vt_tag $flavour]
    if {[[ord::get_db] findMaster BUFx2_ASAP7_75t_$tag] eq "NULL"} {
      read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
    }
  }
}

# define the corners and read each one's Liberty
proc read_timing_views {corners} {
  global view_flavours corner_suffix
  source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
  define_corners {*}$corners
  foreach corner $corners {
    foreach flavour $view_flavours {
      foreach file [liberty_files $flavour $corner_suffix($corner)] {
        read_liberty -corner $corner $file
      }
    }
  }
}
