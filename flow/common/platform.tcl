# ASAP7 views

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set library_dir $platform_dir/lib/NLDM

# Vt flavours in use, the first one for flops and clock cells
set vt_flavours $::env(FLOW_VT)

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

# short tag of a flavour (RVT -> R)
proc vt_tag {flavour} {
  return [string map {VT {}} $flavour]
}

# read the technology and the cell LEF of every flavour
proc read_cell_views {} {
  global platform_dir vt_flavours
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach flavour $vt_flavours {
    read_lef $platform_dir/lef/asap7sc7p5t_28_[vt_tag $flavour]_1x_220121a.lef
  }
}

# define the corners and read each one's Liberty
proc read_timing_views {corners} {
  global vt_flavours corner_suffix
  source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
  define_corners {*}$corners
  foreach corner $corners {
    foreach flavour $vt_flavours {
      foreach file [liberty_files $flavour $corner_suffix($corner)] {
        read_liberty -corner $corner $file
      }
    }
  }
}
