# ============================================================================
# extract.tcl
# Parasitics of the routed database
# ============================================================================

# A session of its own, because extraction drops the router's patches from
# the database that it reads
source flow/common.tcl

# The routed database by default; the fix stage names its own
set stage route
if {[info exists ::env(EXTRACT_STAGE)]} {
  set stage $::env(EXTRACT_STAGE)
}
read_db $build_dir/$stage.odb
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$stage.spef
