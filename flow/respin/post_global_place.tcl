if {$::env(NBE_BANK_MUXES)} {
  source [file join [file dirname [info script]] bank_muxes.tcl]
}
source $::env(NBE_SPARE_TCL)
