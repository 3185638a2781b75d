# ============================================================================
# power_extraction.tcl
# Sign-off extraction inside a power-stage session
# ============================================================================

# The layout goes out as DEF to OpenRCX, as sign-off extracts it, and the
# parasitics come back for both corners. The router's own extraction read
# up to 10 ps more setup slack than sign-off on release 1.1.
if {![info exists ::env(POWER_EXTRACTOR)]} {
  error "environment variable POWER_EXTRACTOR is not set"
}
set rcx_script [file join [file dirname [info script]] power_rcx.tcl]

proc extract_final {name} {
  global build_dir rcx_script
  write_def $build_dir/$name.def
  exec env CORNER=SS POWER_DEF=$build_dir/$name.def POWER_SPEF=$build_dir/$name.spef \
    {*}$::env(POWER_EXTRACTOR) $rcx_script > $build_dir/logs/power_rcx.log 2>@1
  foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/$name.spef
  }
}
