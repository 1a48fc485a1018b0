# ============================================================================
# layout.tcl
# Newest layout of the build with its parasitics
# ============================================================================

set build_dir $::env(BUILD_DIR)

# Stages oldest first, and those that have a clock tree
set layout_stages     {place cts route final}
set clock_tree_stages {cts route final}
set routed_stages     {route final}

# Liberty of each corner, standard cells first
set corner_libraries {
  slow {STDCELL_SLOW_LIB SRAM_SLOW_LIB}
  fast {STDCELL_FAST_LIB SRAM_FAST_LIB}
}

# ----------------------------------------------------------------------------
# Stage and parasitics
# ----------------------------------------------------------------------------

# The newest stage whose DEF is no older than that of the stage before it.
# A DEF left over from an earlier build is passed over.
proc newest_layout {} {
  set ::passed_over {}
  set chosen ""
  set chosen_time 0
  foreach stage $::layout_stages {
    set def $::build_dir/$stage.def
    if {![file exists $def]} continue
    if {[file mtime $def] < $chosen_time} {
      lappend ::passed_over "$stage, older than $chosen"
      continue
    }
    set chosen $stage
    set chosen_time [file mtime $def]
  }
  if {$chosen eq ""} {
    error "no placed layout in $::build_dir"
  }
  return $chosen
}

# Extracted parasitics of a stage at one corner, or of all corners in one
# file, if the flow wrote them after the stage's DEF
proc stage_parasitics {stage corner} {
  foreach name [list ${stage}_$corner.spef $stage.$corner.spef $stage.spef] {
    set path $::build_dir/$name
    if {[file exists $path] && [file mtime $path] >= [file mtime $::build_dir/$stage.def]} {
      return $path
    }
  }
  return ""
}

# A routed stage without parasitics from the flow is extracted here, once
# for each DEF. The file is written under another name and then moved, so
# that a second check never reads half of it.
proc extracted_parasitics {stage} {
  set spef $::env(CHECKS_DIR)/$stage.spef
  set def $::build_dir/$stage.def
  if {![file exists $spef] || [file mtime $spef] < [file mtime $def]} {
    file mkdir $::env(CHECKS_DIR)
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef.[pid]
    file rename -force $spef.[pid] $spef
  }
  return $spef
}

# ----------------------------------------------------------------------------
# Opening
# ----------------------------------------------------------------------------

proc open_layout {corners} {
  set stage [newest_layout]
  set several [expr {[llength $corners] > 1}]

  read_lef $::env(TECH_LEF)
  read_lef $::env(STDCELL_LEF)
  read_lef $::env(SRAM_LEF)

  if {$several} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    foreach variable [dict get $::corner_libraries $corner] {
      if {$several} {
        read_liberty -corner $corner $::env($variable)
      } else {
        read_liberty $::env($variable)
      }
    }
  }

  read_def $::build_dir/$stage.def

  # Parasitics: the flow's files where it wrote them for every corner, else
  # extracted here from a routed layout, else estimated from placement
  set files {}
  foreach corner $corners {
    lappend files [stage_parasitics $stage $corner]
  }
  if {"" ni $files} {
    set ::parasitics "extracted by the flow, [join [lsort -unique $files] {, }]"
  } elseif {$stage in $::routed_stages} {
    set spef [extracted_parasitics $stage]
    set files [lrepeat [llength $corners] $spef]
    set ::parasitics "extracted from the routed wires with the platform's rules, $spef, one set for all corners"
  } else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    set files {}
    set ::parasitics "estimated from placement"
  }
  if {[llength $files]} {
    foreach corner $corners file $files {
      if {$several} {
        read_spef -corner $corner $file
      } else {
        read_spef $file
      }
    }
  }

  # Port budgets in the SDC count from the tree's mean arrival once it is
  # built, and the sign-off procedures that it sources look for this flag.
  set ::clock_tree [expr {$stage in $::clock_tree_stages}]
  if {$::clock_tree} {
    set ::clock_tree_built 1
  }
  read_sdc $::env(SDC_FUNC)
  if {$::clock_tree} {
    set_propagated_clock [all_clocks]
  }

  set ::layout_stage $stage
  puts "layout:      $stage, $::build_dir/$stage.def"
  foreach text $::passed_over {
    puts "passed over: $text"
  }
  puts "parasitics:  $::parasitics"
  puts "clock tree:  [expr {$::clock_tree ? {built, clocks propagated} : {none yet}}]"
  puts "constraints: $::env(SDC_FUNC)"
  return $stage
}
