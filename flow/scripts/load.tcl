source $::env(PLATFORM_TCL)

# CORNERS
define_corners slow fast
foreach lib $::env(WC_NLDM_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(BC_NLDM_LIB_FILES) {
  read_liberty -corner fast $lib
}

# The register file has one typical view, so both corners read it.
foreach lib $::env(ADDITIONAL_LIBS) {
  read_liberty -corner slow $lib
  read_liberty -corner fast $lib
}

# Scan flops, clock gates and SLVT cells are open to the resizer, although synthesis was barred from them.
proc apply_dont_use {} {
  set cells {}
  foreach pattern $::env(DONT_USE_CELLS) {
    if {$pattern ni {SDF* ICG* *_ASAP7_75t_SL}} {
      lappend cells $pattern
    }
  }
  set_dont_use $cells
}
