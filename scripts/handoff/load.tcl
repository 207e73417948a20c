# Routed database at one corner

foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
source $::env(RC_FILE)

# Read the corner's parasitics, or extract them where none are given
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
  read_spef $::env(SPEF_FILE)
} else {
  extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
}
