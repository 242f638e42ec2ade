# kit, design and constraint loading for the stage scripts

set kit_dir $::env(FLOW_HOME)/platforms/asap7

# threshold flavours of the level, as synthesis used them
set vt_tags [lmap vt $::env(ASAP7_USE_VT) {string map {VT {}} $vt}]

proc corner_tag {corner} {
  return [dict get {slow SS typical TT fast FF} $corner]
}

proc kit_liberty_files {corner} {
  global kit_dir vt_tags
  set tag [corner_tag $corner]
  set files {}
  foreach vt $vt_tags {
    lappend files $kit_dir/lib/NLDM/asap7sc7p5t_AO_${vt}VT_${tag}_nldm_211120.lib.gz
    lappend files $kit_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz
    lappend files $kit_dir/lib/NLDM/asap7sc7p5t_OA_${vt}VT_${tag}_nldm_211120.lib.gz
    lappend files $kit_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz
    lappend files $kit_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
  }
  return $files
}

# one corner a session, so that every view and report sees one set of tables
proc read_kit_liberty {corner {scene {}}} {
  source $::kit_dir/liberty_suppressions.tcl
  set macro_libs [string map [list %CORNER% $corner] [env_or_empty MACRO_LIBS]]
  foreach file [concat [kit_liberty_files $corner] $macro_libs] {
    if {$scene eq ""} {
      read_liberty $file
    } else {
      read_liberty -corner $scene $file
    }
  }
}

proc read_kit_lef {} {
  global kit_dir vt_tags
  read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_tags {
    read_lef $kit_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach file [env_or_empty MACRO_LEFS] {
    read_lef $file
  }
}

proc env_or_empty {name} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return {}
}

# warnings from the SDC (an object that matches nothing) stop the flow
proc read_constraints {sdc} {
  tee -variable log [list read_sdc $sdc]
  set misses [regexp -all -inline -line {^.*\[WARNING STA-\d+\].*$} $log]
  if {[llength $misses]} {
    error "$sdc: [llength $misses] warnings while reading constraints:\n[join $misses \n]"
  }
}

proc set_parasitic_models {} {
  source $::kit_dir/setRC.tcl
}

proc open_stage {odb corner {sdc ""}} {
  set_thread_count $::env(THREADS)
  read_kit_liberty $corner
  read_db $odb
  read_constraints [expr {$sdc eq "" ? $::env(SDC_FLOW) : $sdc}]
  set_parasitic_models
}

# Repair after the tree needs hold at the fast corner and setup at the slow
# one in the same session.
proc open_stage_corners {odb {sdc ""}} {
  set_thread_count $::env(THREADS)
  define_corners slow fast
  foreach corner {slow fast} {
    read_kit_liberty $corner $corner
  }
  read_db $odb
  read_constraints [expr {$sdc eq "" ? $::env(SDC_FLOW) : $sdc}]
  set_parasitic_models
}

proc save_stage {odb} {
  file mkdir [file dirname $odb]
  write_db $odb
}
