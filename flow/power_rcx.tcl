# ============================================================================
# power_rcx.tcl
# OpenRCX extraction of a power-stage layout
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

foreach name {POWER_DEF POWER_SPEF} {
  if {![info exists ::env($name)]} {
    error "environment variable $name is not set"
  }
}

read_def $::env(POWER_DEF)
source $platform_dir/setRC.tcl

define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(POWER_SPEF)
