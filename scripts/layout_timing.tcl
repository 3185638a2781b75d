# ============================================================================
# layout_timing.tcl
# Routed layout of one mode at every corner, for own checks
# ============================================================================

foreach name {CHECK_DEF CHECK_SPEF CHECK_MODE CHECK_SDC CHECK_CORNERS} {
  if {![info exists ::env($name)]} {
    error "environment variable $name is not set"
  }
}
foreach file [list $::env(CHECK_DEF) $::env(CHECK_SPEF) $::env(CHECK_SDC)] {
  if {![file exists $file]} {
    error "no file $file"
  }
}

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set macro_masters {fakeram_256x64 fakeram7_128x64}

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}
read_def $::env(CHECK_DEF)

# ----------------------------------------------------------------------------
# Libraries by corner
# ----------------------------------------------------------------------------

# The macros have a typical view only, which every corner shares.
proc corner_libraries {process} {
  global platform_dir macro_masters
  set files {}
  foreach tag {LVT SLVT RVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
      set name $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${tag}_${process}_nldm_$date.lib
      if {[file exists $name.gz]} {
        lappend files $name.gz
      } elseif {[file exists $name]} {
        lappend files $name
      } else {
        error "no Liberty file $name"
      }
    }
  }
  foreach master $macro_masters {
    lappend files $platform_dir/lib/NLDM/$master.lib
  }
  return $files
}

set corners $::env(CHECK_CORNERS)
foreach corner $corners {
  foreach file [corner_libraries $corner] {
    read_liberty $file
  }
}

# ----------------------------------------------------------------------------
# Parasitics and scenes
# ----------------------------------------------------------------------------

# One extraction of the routed layout serves every corner.
read_spef -name routed $::env(CHECK_SPEF)

# One mode a session, because with two modes in one session the timer drops
# the port drivers of the mode that was read first.
set mode $::env(CHECK_MODE)
set_mode $mode
foreach corner $corners {
  define_scene $corner -mode $mode -liberty [corner_libraries $corner] -spef routed
}

# Port budgets count from the mean clock arrival of the built tree.
set ::clock_tree_built 1
read_sdc -mode $mode $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
