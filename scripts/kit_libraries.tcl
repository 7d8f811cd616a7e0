# =============================================================================
# kit_libraries.tcl
# Slow-corner Liberty files of cells and kit macros
# =============================================================================
# Hardened blocks of the project are left out, since they stand as black
# boxes wherever a level instantiates them.

source flow/lib/asap7.tcl

set files [liberty_files SS]
foreach macro $argv {
  if {[is_kit_macro $macro]} {
    lappend files [macro_liberty $macro SS]
  }
}

puts [join $files \n]
